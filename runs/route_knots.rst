Knot rounds in the route steps, tried on routes cut short
=========================================================

The bank's route step (``flow/route.tcl``) ends with rounds for knots: if
the router's first call leaves violations other than the register files'
own obstruction markers, the step tries again before it stops with an
error. Release 1.2 added those rounds when a three-marker knot on M5 over
the register files survived two further plain calls of the router; the
nets in the knot lost their wires and were routed from new guides
(``spares_relay.rst``). The final bank then routed clean in its first call,
so the rounds had not run since they were written, and the README listed
that.

How they were tried
-------------------

``make probe-route-knots`` copies the routed bank's clock-tree database
(``6_cts.odb``) and runs the route step with the router's first call cut
short by ``-droute_end_iter`` (1 and 5 iterations), so that it leaves
knots; the rest of the step is unchanged. ``KNOT_ROUTE`` names the route
script to try. A step that ends with violations is reported ``open`` and
fails the target, and so does a script without the router's first call
to cut (seen once: ``KNOT_ROUTE=flow/finish.tcl`` ends in "no first router
call in flow/finish.tcl"). The target is not part of any build. Runs at four
threads, on the clock-tree database of release 1.2's bank (the same bytes
in the release clone at ``19bfc14`` and in this checkout).

Before: two rounds of new guides (route step at ``4ab8672``)
------------------------------------------------------------

``make probe-route-knots KNOT_ROUTE=<route.tcl of 4ab8672>`` stops after
the first route that stays open, so the second ran with ``KNOT_ITERS=5``:

::

   probe-route-knots: first call cut after 1 iterations (build/probe_knots/iter1)
   route: 188 violations left, round 1 routes 112 nets again
   route: 68 violations left, round 2 routes 39 nets again
   route: 64 violations left by the router, 6 between register-file obstructions
   probe-route-knots: iterations 1: open
   probe-route-knots: first call cut after 5 iterations (build/probe_knots/iter5)
   route: 53 violations left, round 1 routes 31 nets again
   route: 33 violations left, round 2 routes 23 nets again
   route: 35 violations left by the router, 6 between register-file obstructions
   probe-route-knots: iterations 5: open

The rounds run as written: they read the nets from the router's report,
take their wires off and route them from new guides. But on these routes
they do not close the knots, and the step stops with its error, as it
should. Two scratch sessions outside make (their scripts are not kept) read
further: from the state that the old rounds left on the route cut after
five iterations, one plain call of the router closed it (35 markers to
none but the six obstruction markers); and on the route cut after five
iterations, two plain calls alone closed it too (59, 41, then none). So
each kind of round opens knots that the other leaves.

After: four rounds, alternating
-------------------------------

The route step now alternates, for up to four rounds: the nets of the
knots routed again from new guides, then a plain further call of the
router. ``make probe-route-knots`` at this commit:

::

   probe-route-knots: first call cut after 1 iterations (build/probe_knots/iter1)
   route: 188 violations left, round 1 routes 112 nets again
   route: 68 violations left, round 2 calls the router again
   route: 56 violations left, round 3 routes 34 nets again
   route: 42 violations left, round 4 calls the router again
   route: 0 violations left by the router, 6 between register-file obstructions
   probe-route-knots: iterations 1: closed
   probe-route-knots: first call cut after 5 iterations (build/probe_knots/iter5)
   route: 53 violations left, round 1 routes 31 nets again
   route: 33 violations left, round 2 calls the router again
   route: 30 violations left, round 3 routes 20 nets again
   route: 0 violations left by the router, 6 between register-file obstructions
   probe-route-knots: iterations 5: closed

Both routes cut short close. The change does not alter the bank's layout:
its first call still routes clean, so no round runs, and ``make
route-bank`` rebuilt ``7_route.odb`` and ``7_route.def`` byte for byte
equal to the release's (sha256 ``822ed51f...`` and ``66f3f625...``). So
no later stage, view or sign-off run of release 1.2 changes.

The top's route step takes the same rounds
------------------------------------------

The rounds and the count of the router's markers now stand in
``flow/route_knots.tcl``, which both route steps source. The bank's step
sets apart the markers between two register files, as before; the top's
counts every marker, as its own count did. ``make probe-route-knots-top``
tries the top's step (``flow/top_route.tcl``) in the same way, on a copy
of the top's clock-tree database with the bank's timing views beside it,
at eight threads.

Runs of 2026-12-25 on the databases of release 1.2 (the clone at
``19bfc14``; the working tree held ``flow/route_knots.tcl`` and the
changed ``flow/route.tcl``, ``flow/top_route.tcl``, ``flow/bank_back.mk``
and ``flow/top.mk`` of the commit that adds this section). The top's
step first, with the route script of ``1039b7b``, which had no rounds,
then with the new one; the clock-leaf lines of the log are left out:

::

   make probe-route-knots-top KNOT_ITERS=5 KNOT_TOP_ROUTE=<top_route.tcl of 1039b7b>
   probe-route-knots: first call cut after 5 iterations (build/probe_knots/top/iter5)
   route: 309 violations left by the router
   probe-route-knots: iterations 5: open

   make probe-route-knots-top
   probe-route-knots: first call cut after 1 iterations (build/probe_knots/top/iter1)
   route: 11665 violations left, round 1 routes 4857 nets again
   route: 0 violations left by the router
   probe-route-knots: iterations 1: closed
   probe-route-knots: first call cut after 5 iterations (build/probe_knots/top/iter5)
   route: 309 violations left, round 1 routes 298 nets again
   route: 0 violations left by the router
   probe-route-knots: iterations 5: closed

At the top one round of new guides closed both routes cut short, the one
after a single iteration with 11,665 markers on 4,857 nets. The bank's
probe, run again beside it at four threads with the shared file, printed
the same lines as above, both closed.

Neither release layout changes. ``make route-bank`` and ``make route-top``
ran their steps again with the shared file and rebuilt ``7_route.odb`` and
``7_route.def`` byte for byte equal to the release's: bank sha256
``822ed51f...`` and ``66f3f625...``, top ``3ef1c05b...`` and
``accea5a8...``. Both first calls route clean, so no round runs, and no
later stage, view or sign-off run of release 1.2 changes.

What this does not show
-----------------------

The knot that the rounds were written for, on an earlier placement with the
spares, is not reproduced: its database is not kept. Routes cut short are
not knots left by a finished call, which are fewer and denser; the
three-marker knot above was of that kind. At the top, no finished call of
the router has left a marker in release 1.2's runs, so the rounds have not
met a top knot of that kind either.
