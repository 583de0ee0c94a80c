Release 1.2: sign-off from a clean checkout (in preparation)
============================================================

Layouts from a clean clone
--------------------------

A clean clone at ``ee3b361`` with an empty ``build/`` built every layout
and view that the six runs read with ``make signoff-layouts`` (bank 4
threads, top 8, ECO steps 3) in about 20 minutes. Against the layouts of the
working checkout, from which the recorded runs of this preparation came,
every DEF, synthesized netlist, bank timing view and the ECO 3 mask list are
equal byte for byte (base, ECO and ECO 3 banks and tops). The six GDS files
differ only in the dates of their library and structure records: with those
two record types left out, each one's SHA-256 is the same.

Trial of the banks' release bars
--------------------------------

Before the release commit, the same clone, moved to ``40b4564`` (documents,
make files and bench mutants only; ``make signoff-layouts`` found nothing to
redo), ran the three banks' whole runs with ``--release`` side by side (5
jobs each). They are a trial and not the release runs, which must come
from ``make signoff`` at the release commit:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup / hold
     - record
   * - ``agg_bank --release``
     - SIGNOFF PASS, 29 passed
     - +80.5 / +13.1 ps
     - 17 of 17
   * - ``agg_bank-eco --release``
     - SIGNOFF PASS, 30 passed
     - +29.0 / +13.4 ps
     - 17 of 17
   * - ``agg_bank-eco3 --release``
     - SIGNOFF FAIL: mutants (25 of 30 caught, 26 needed; the pending row
       does not serve at a release)
     - +28.4 / +13.4 ps
     - 17 of 17

The release runs (``make signoff SIGNOFF_FLAGS=--release PHASED=1`` on such
a clone at the release commit) have not run yet. ``agg_bank-eco3`` will end
OPEN at best on its pending mutant bar, which a release run fails, and with
it ``quelea_agg-eco3``'s levels check.

Release 1.1: sign-off from a clean checkout
===========================================

Release 1.1 re-lays the top with a delay stage at each bank's clock pin
(record "Top back end", section "Bank leaves centred on the top's
registers"), remakes ECO 1 on it, and changes the bench (records
"Skewed-key test: a third spilling set" and "Bench: wide sums and the
overflow flag"). The RTL and the bank are those of release 1.0.

Recorded runs
-------------

A clean clone at ``06e0cbd`` built every layout with ``make
signoff-layouts`` (bank 4 threads, top 8, ECO steps 3). The bank, its views
and the top's placement came out byte for byte those of release 1.0, and the
top's ``final.def`` equal to the trial of the tree step. The clone then took
the bench fix (``6d7ffc9``), which changes no layout input, and ran

::

   make signoff RECORD="agg_bank agg_bank-eco quelea_agg quelea_agg-eco" ECO_CPUS=8-14 SIGNOFF_JOBS=7

All four runs ended SIGNOFF PASS and wrote their figures (committed in
``70a0492``), and every own check passed, ``clock-metrics-top`` included;
``make signoff`` ended with no failed step.

Release runs
------------

A second clean clone built every layout again at ``70a0492`` with ``make
signoff-layouts``; its top equals the first clone's byte for byte. The
clone was then moved to the release commit ``814efc9``, which changes
documents and records only, and ran

::

   make signoff SIGNOFF_FLAGS=--release ECO_CPUS=8-14 SIGNOFF_JOBS=7

in which ``signoff-layouts`` found nothing to redo. Each run compared its
figures with the record:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - IR drop, worst rail
     - record
   * - ``agg_bank --release``
     - SIGNOFF PASS, 29 checks
     - +85.4
     - +11.8
     - 67.7
     - 0.74% (limit 1.2%)
     - 17 of 17
   * - ``quelea_agg --release``
     - SIGNOFF PASS, 30 checks
     - +51.1
     - +9.2
     - 562.8
     - 0.54% (limit 0.8%)
     - 18 of 18
   * - ``agg_bank-eco --release``
     - SIGNOFF PASS, 30 checks
     - +31.2
     - +11.9
     - 67.8
     - 0.74% (limit 1.2%)
     - 17 of 17
   * - ``quelea_agg-eco --release``
     - SIGNOFF PASS, 31 checks
     - +50.3
     - +9.2
     - 565.2
     - 0.54% (limit 0.8%)
     - 18 of 18

The mutant checks drew as before and kept the recorded survivors: 19, 24
and 29 on the top, 19, 24 and 26 on the ECO top (27 of 30 and 20 of 20 each),
and 5, 10, 12, 18 and control 109 on both banks. The faults of 19 and 26 are
killed by ``make bench-mutant-sums``, which sign-off does not run.

The same ``make signoff`` then ran the own checks, and every one passed;
its log ends with no failed step (excerpt):

::

   === signoff-top
   SIGNOFF PASS quelea_agg: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   === signoff-eco-top
   SIGNOFF PASS quelea_agg-eco: 31 passed; not applicable: antenna, rebuilt, faults
   === check-chains-top
   chains quelea_agg (build/quelea_agg/5_place.def): 32 chains, 0 checks failed: PASS
   === reset-x
   RESET X PASS: row_tready rose 137 core cycles after reset, no control output unknown over 400 cycles
   === flat-timing
   SS func: setup 41.0 ps (top to bank 190.0, bank to top 121.0, inside banks 81.9), hold 38.1 ps ...  PASS
   FF func: setup 222.2 ps (top to bank 659.6, bank to top 607.3, inside banks 491.2), hold 8.7 ps ...  PASS
   === flat-timing-eco
   SS func: setup 17.4 ps (top to bank 190.1, bank to top 120.9, inside banks 17.4), hold 38.1 ps ...  PASS
   FF func: setup 222.7 ps (top to bank 659.7, bank to top 606.1, inside banks 488.0), hold 8.7 ps ...  PASS
   === clock-metrics-bank
   clock plan agg_bank: 0 figures outside the plan, 0 missing, 0 other faults: PASS
   === clock-metrics-top
   quelea_agg SS func clk_core skew_ps 61 (plan 0 to 75)  PASS
   clock plan quelea_agg: 0 figures outside the plan, 0 missing, 0 other faults: PASS

The floorplan, chain, threshold, scan-shift and four-state checks gave the
same results as in release 1.0 (below).

CI (``.ci/run`` with an empty ``HOME``, ``THREADS=4 CPUS=0-3``) passed on a
clean clone at ``814efc9``, beside the release runs: 14 passed, 0 failed, in
22.2 minutes.

``make handoff CPUS=14`` then ran in the release clone: 38 files in
``build/handoff`` with their manifest, and the pin orders that it wrote equal
``doc/pins`` as committed. The top's picture in the README was drawn from
the release clone's ``final.def`` with ``flow/top_picture.tcl`` and scaled
by ``make doc-pictures``' command.

Release 1.0: sign-off from a clean checkout
-------------------------------------------

The release runs come from a clean clone of the repository with an empty
``build/``. ``make signoff`` built every layout and view of both levels and
both revisions there, then ran the four whole sign-off runs with
``--release`` and the project's own checks:

::

   make signoff SIGNOFF_FLAGS=--release RECORD=quelea_agg-eco ECO_CPUS=8-14 SIGNOFF_JOBS=8

The clone was made at ``e876d31``. Its first try built the top from views
that the top wrote itself from the bank's placed database, because make
looked for the bank's published views when it started, before the bank was
built; its clock tree differed from the recorded top (1,167 against 1,225
tree buffers). ``87aba5b`` made the top depend on the published views, and
the layouts were built again at that commit. The runs then went at
``adea57d`` (the clone's hash was ``1f765f8``; the history was split later
so that the tools' changes stand in commits of their own, and both commits
have the tree ``19657bf``). From that commit to the release commit only
records, documents, the pin orders, the tools' notes, a make include of
bench runs, two new bench files and the equivalence script changed.

Layouts
~~~~~~~

Each level's layout steps ran at the thread count that made the recorded
layouts (bank 4, top 8, ECO steps 3). Every final file compared equal to the
closure pass's, byte for byte: the bank's ``final.def`` and ``final.spef``,
its views at SS, TT and FF, the top's ``6_cts.def``, ``final.def``,
``final.spef`` and ``final.v``, the ECO bank's and the ECO top's ``final.def``,
the ECO top's netlists and the ECO bank's views. The GDS files differ only
in their time stamps. By the files' times, the bank took about 2 minutes
from synthesis to GDS and views, the top about 13 from its floorplan to
GDS, and the two ECOs about 4.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - IR drop, worst rail
     - record
   * - ``agg_bank --release``
     - SIGNOFF PASS, 29 checks
     - +85.4
     - +11.8
     - 67.7
     - 0.74% (limit 1.2%)
     - 17 of 17 figures equal the record
   * - ``quelea_agg --release``
     - SIGNOFF PASS, 30 checks
     - +26.8
     - +6.3
     - 562.6
     - 0.54% (limit 0.8%)
     - 18 of 18 figures equal the record
   * - ``agg_bank-eco --release``
     - SIGNOFF PASS, 30 checks
     - +31.2
     - +11.9
     - 67.8
     - 0.74% (limit 1.2%)
     - 17 of 17 figures equal the record
   * - ``quelea_agg-eco --release`` (own run, below)
     - SIGNOFF PASS, 31 checks
     - +25.9
     - +6.3
     - 565.0
     - 0.54% (limit 0.8%)
     - 18 of 18 figures equal the record

Sign-off refuses ``--record`` together with ``--release`` ("CI and releases
compare figures with the record; write it in a run of your own"), and the
ECO top had no recorded figures yet. A whole run with ``--record`` on the
same build went first (commit ``7191d70``, out
``build/eco/signoff/quelea_agg_record``, 7 jobs on CPUs 8-14, 62 minutes):
SIGNOFF PASS, 30 checks, setup +25.9 ps, hold +6.3 ps, 565.0 mW, IR 0.54%,
1 cell added, 0 removed, 0 resized, 0 moved, 39 nets rerouted. Its figures
were committed in ``9af9a03``.

ECO top release run
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/quelea_agg_eco.toml -j 7 --release`` then ran on the
same build from a clean clone at ``9af9a03`` (CPUs 8-14, 75 minutes):

::

   PASS  frozen       4 of 4 items passed, 967 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS quelea_agg-eco: 31 passed; not applicable: antenna, rebuilt, faults

The mutant check kept the survivors of the recorded run (19, 24 and 26; see
the record "Top ECO: alternating allocator priority").

Own checks
~~~~~~~~~~

The same ``make signoff`` then ran the own checks on the release build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, bank and top
     - pass (bank 79.06 x 54.27 um, M6 band 283 of 848 tracks; top
       channels at most 10.80 um)
   * - scan chains, bank and top
     - pass (2 and 32 chains, longest 1,195 and 1,131 flops)
   * - threshold mix
     - pass (SLVT 0% at both levels)
   * - scan shift, bank
     - pass (2 chains, 0 wrong bits)
   * - four-state reset
     - pass (``row_tready`` rose 137 core cycles after reset)
   * - flat timing, base
     - pass (SS setup +23.7 ps, FF hold +5.5 ps)
   * - flat timing, ECO revision
     - pass (SS setup +16.7 ps, FF hold +5.5 ps)
   * - clock plan, bank
     - pass (insertion 172.6 / 128.0 / 103.6 ps at SS / TT / FF, skew at
       most 13.8 ps, slew at most 48.2 ps)
   * - clock plan, top
     - fail: ``clk_core`` skew 75.4 ps at SS against 75 ps in both modes;
       insertion 369.6 / 236.8 ps, FF skew 53.7 ps, slew 45.2 ps
   * - signoff-eco-top
     - fail: the ``--record`` refusal above

``make signoff`` therefore ended with ``signoff: failed: signoff-eco-top
clock-metrics-top``. The first is replaced by the two ECO top runs of this
record; the second is the open item of the top's clock skew.

CI (``.ci/run`` with an empty ``HOME``, ``THREADS=4 CPUS=0-3``) passed on a
clean clone at ``8b30d8a``: 13 passed, 0 failed, in 17.5 minutes, and again
at ``0f159c1``, the release commit before this record's last line: 13
passed, 0 failed, in 17.9 minutes.

Hand-off
~~~~~~~~

``make handoff CPUS=14`` ran in the same clean clone after the layouts, at
``1f765f8`` (the manifest's commit, tree ``19657bf``, now ``adea57d``): 38 files in ``build/handoff`` with their manifest (record
"Hand-off target"). The pin orders that it wrote equal ``doc/pins`` as
committed in ``4d46a46``.
