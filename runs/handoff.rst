Hand-off target: dry run and a run on the views in build/
=========================================================

``make handoff`` collects the netlist, GDS, LEF, SPEF, SDC by mode, pin order
and port budgets of both levels and both revisions, and the bank's Liberty
at SS, TT and FF, in ``build/handoff/``. Each file depends on the make target
that builds it, and ``MANIFEST.tsv`` names the stage log and input stamp of
the run that made it. The layouts were being rebuilt while the target was
written, so it was only run dry and on the views that stood in ``build/``,
into a scratch folder. No layout was built for it.

What was run
------------

``make -n handoff`` lists the stages in the intended order: base bank, ECO
bank, base top, ECO top, the constraints, the pin orders and budgets, and
the manifest. Every stage from synthesis on shows up as rebuilt, because
the content stamps run on every call and a dry run does not write them. The
only new layout step is the top's abstract (``flow/top_abstract.tcl``),
which no target made before.

On the checkout with uncommitted files, the real target stops before
anything is built::

   handoff: the checkout has uncommitted changes
   make: *** [handoff.mk:159: handoff] Error 1

``make -k handoff HANDOFF_REBUILD=no HANDOFF=build/h_handoff/handoff`` took
the views as they stood. It made 34 of the 38 files and failed on the four
that no run has made::

   handoff: build/views/quelea_agg/quelea_agg.lef is missing
   handoff: build/eco/quelea_agg/final.gds is missing
   handoff: build/eco/views/quelea_agg/quelea_agg.lef is missing
   handoff: build/eco/quelea_agg/final.spef is missing

The top's abstract script was run once by hand on the base top's final
database into the scratch folder. It took 2 s and wrote a LEF of
368.064 x 194.13 um with 462 pins and M1 to M7 blocked over the whole die.
With that LEF, and with the ECO top's entries pointed at the base top's
files, the manifest step wrote all 38 rows.

The ECO bank's pin order equals the base bank's line for line, and so does
that of the ECO top's DEF left by its failed run.

``make pin-orders HANDOFF_REBUILD=no`` wrote ``doc/pins/`` from the base
DEFs of 23:55 (bank) and 03:45 (top).

.. list-table::
   :header-rows: 1

   * - level
     - signal pins
     - sides
     - budget rows (func and shift)
   * - ``agg_bank``
     - 323
     - all south, M5
     - 32
   * - ``quelea_agg``
     - 460
     - 165 west, 263 east on M4, 16 north and 16 south on M5
     - 28

Missing or stale
----------------

.. list-table::
   :header-rows: 1

   * - view
     - state in build/
   * - top abstract, both revisions
     - never made, since the rule is new
   * - ECO top GDS, SPEF and database
     - never made, since the top ECO's one layout run did not route
   * - ECO top netlist and DEF
     - left by that failed run and not equal to the patched RTL, so only a
       rebuilt ECO top may be handed off
   * - base bank final database (23:55)
     - older than its routed database (00:30), so make will run the finish
       step again
   * - ECO bank GDS (log of 00:39)
     - older than the ECO bank's final database (01:10), so make will write
       it again

A full ``make handoff`` will therefore fail at the ECO top until that ECO is
made.

Checks on bad inputs
--------------------

Each step stops with an error and writes nothing on a bad input.

.. list-table::
   :header-rows: 1

   * - input
     - message
   * - bank DEF with ``clk_core`` moved 20 um into the die
     - ``pin clk_core at (36288 19958) (36312 20042) touches no edge``
   * - bank DEF that declares 326 pins and holds 325
     - ``PINS declares 326 pins and holds 325``
   * - configuration without an entry for the scan ports
     - ``port scan_in[30] has no [[timing.port]] entry in mode func``
   * - pin order with a direction changed to ``inout``
     - ``cannot read: west 6 scan_in[24] inout M4 66.252``
   * - manifest with the top abstract's stage log removed
     - ``handoff: build/h_handoff/abstract_nolog/quelea_agg.log is missing``

The first four come from the scripts, the last from the manifest step.

Clean checkout
--------------

``make handoff CPUS=14`` ran in a clean clone at ``1f765f8`` (tree
``19657bf``, now commit ``adea57d``), after ``make signoff-layouts`` had
built every layout there from an empty ``build/`` (record "Release 1.0:
sign-off from a clean checkout"). It made both top abstracts through their
rules (2 s each) and collected the views:

::

   pin_order: quelea_agg: 460 signal pins (165 west, 16 south, 263 east, 16 north), 2 supply pins -> build/handoff/eco/quelea_agg/quelea_agg.pins.txt
   port_budgets: 28 rows for modes func, shift -> build/handoff/eco/quelea_agg/quelea_agg.budgets.txt
   handoff: 38 files in build/handoff, listed in build/handoff/MANIFEST.tsv

The folder holds 704 MB: for each revision the bank's netlist, GDS, LEF,
Liberty at SS, TT and FF, SPEF, SDC of both modes, pin order and budgets,
and the top's netlist, merged GDS, LEF, SPEF, SDC, pin order and budgets.
Every manifest row names commit ``1f765f8``. The pin orders of each
revision's bank and top are equal apart from their source line, so the ECOs
move no pin, and the base ones equal ``doc/pins`` as written again from the
final layouts (``4d46a46``). The earlier ``doc/pins`` came from layouts
before the supply grid's change (top die 368.06 um wide, six bank straps).

Not checked: the views were not read back by another tool, apart from the
sign-off runs that read the same files in ``build/``.

Release 1.2 preparation
-----------------------

``make handoff CPUS=14 THREADS=1`` ran in the working checkout at
``3959bcc`` (clean tree; not a fresh clone), on the layouts of that commit
(the bank's of ``de9a916``, the top's of ``ccfc1f8``). A first call with
uncommitted files stopped as it should (``handoff: the checkout has
uncommitted changes``). The second collected 53 files (1.1 GB): the base
and ECO revisions as before (11 bank and 8 top files each), and ECO 3 with
9 bank files (netlist, GDS, LEF, Liberty at SS, TT and FF, SPEF, SDC of
both modes) and 6 top files (netlist, GDS with the ECO 3 banks, LEF, SPEF,
SDC of both modes). ECO 3 has no pin order or budgets of its own: its bank
keeps the ECO bank's pins ([frozen] pins and pin_order in its sign-off),
and its top is the ECO top's layout. The base pin orders equal
``doc/pins``.

Not checked: as before, the views were not read back by another tool.
