Releases: sign-off from a clean checkout
========================================

Release 1.3 at b316eac
----------------------

A clean clone of the release commit ``b316eac`` with an empty ``build/``
ran, on 2026-12-26 from 01:59 to 03:57,

::

   make signoff SIGNOFF_FLAGS=--release PHASED=1

in 1 h 58 min, beside CI on another clean clone for its first 14 min.
``signoff-layouts`` rebuilt every layout and view from the
committed files, and the DEF files of all five layouts, the synthesized
netlists and the top's final netlist equal the working checkout's byte for
byte (the recorded runs' layouts). The clone lies outside the folder that
holds the specification's lock, so the lock check reads N/A in these runs;
``make ci`` and the recorded runs compared it.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - mutants
   * - ``agg_bank``
     - SIGNOFF PASS, 28 passed
     - +80.5
     - +13.1
     - 67.9
     - 28 of 30, control 20 of 20
   * - ``agg_bank-eco``
     - SIGNOFF PASS, 29 passed
     - +29.0
     - +13.4
     - 68.0
     - 28 of 30, control 20 of 20
   * - ``agg_bank-eco3``
     - SIGNOFF PASS, 29 passed
     - +29.0
     - +13.3
     - 68.0
     - 27 of 30, control 19 of 20
   * - ``quelea_agg``
     - SIGNOFF PASS, 29 passed
     - +65.9
     - +11.1
     - 565.1
     - 27 of 30
   * - ``quelea_agg-eco``
     - SIGNOFF PASS, 30 passed
     - +65.9
     - +11.1
     - 566.6
     - 27 of 30
   * - ``quelea_agg-eco3``
     - SIGNOFF PASS, 29 passed
     - +65.9
     - +11.1
     - 566.7
     - 27 of 30

::

   SIGNOFF PASS agg_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS agg_bank-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS agg_bank-eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS quelea_agg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS quelea_agg-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF PASS quelea_agg-eco3: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every own check passed (``check-floorplan-bank``, ``-top``,
``check-chains-bank``, ``-top``, ``check-vt``, ``scan-shift-bank``,
``reset-x``, ``flat-timing``, ``-eco``, ``-eco3``, ``clock-metrics-bank``,
``-top``, ``check-spares-routed`` and ``check-spares-eco3``), with no line in
``build/signoff/failed``, so ``make signoff`` ended with no failed step::

   flat timing (ECO 3): SS func setup 31.7 ps, FF func hold 11.1 ps, 4 sessions, 0 failed: PASS
   clock plan quelea_agg: 0 figures outside the plan, 0 missing, 0 other faults: PASS
   spare check: PASS

The tops' power here counts every bank with the power of its own bench's
workload run (67.9 to 68.0 mW), so the base and ECO tops read 2.1 and 1.2 mW
more than in their recorded runs, which counted the banks at the 67.7 and
67.8 mW of their earlier runs on the top's bench.

Release 1.2 at 19bfc14 and 3bef97b
----------------------------------

The release command again at 3bef97b
------------------------------------

After the release, ECO 3's layout script was changed to keep the bank's
masks above M4 (commit ``cd9290b``, record "ECO 3 in metal", section "Masks
and clock"), and the two ECO 3 designs were recorded again (``3bef97b``).
A clean clone at ``3bef97b`` with an empty ``build/`` (a link to a new
folder under ``/var/cache``) then ran, on 2026-12-25 from 18:38 to 20:32,

::

   make signoff SIGNOFF_FLAGS=--release PHASED=1

in 1 h 53 min. ``signoff-layouts`` rebuilt every layout and view from the
committed files. Every DEF equals the working checkout's byte for byte;
those of the base and ECO banks and tops also equal the release's at
``19bfc14``, so only the ECO 3 bank's layout differs from the release's.
Its GDS holds the same shapes as the working checkout's (KLayout's layout
comparison); the files differ in their dates. Its mask list reads
``changed V1 M1 V2 M2 V3 M3 M4; unchanged V4 V5 M5 M6``.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - record
   * - ``agg_bank --release``
     - SIGNOFF PASS, 29 passed
     - +80.5
     - +13.1
     - 67.7
     - 17 of 17
   * - ``agg_bank-eco --release``
     - SIGNOFF PASS, 30 passed
     - +29.0
     - +13.4
     - 67.8
     - 17 of 17
   * - ``agg_bank-eco3 --release``
     - SIGNOFF FAIL: mutants; 29 passed
     - +29.0
     - +13.3
     - 67.8
     - 17 of 17
   * - ``quelea_agg --release``
     - SIGNOFF PASS, 30 passed
     - +20.9
     - +10.6
     - 562.8
     - 18 of 18
   * - ``quelea_agg-eco --release``
     - SIGNOFF PASS, 31 passed
     - +20.9
     - +10.6
     - 565.1
     - 18 of 18
   * - ``quelea_agg-eco3 --release``
     - SIGNOFF FAIL: levels; 29 passed
     - +20.9
     - +10.6
     - 565.2
     - 18 of 18

The verdicts are the release's: ``agg_bank-eco3`` failed its mutant bar
alone (25 of 30, survivors 1, 5, 11, 13 and 19; control 19 of 20, survivor
109) and ``quelea_agg-eco3``
its levels check alone. Every own check passed; flat timing of the ECO 3
revision read setup +10.4 ps at SS (inside the banks +31.7 ps) and hold
+10.6 ps at FF, and the ECO 3 bank's published insertion was within 0.09 ps
of the ECO bank's. ``make signoff`` ended as at the release:

::

   signoff: failed: signoff-eco3-bank signoff-eco3-top
   make: *** [signoff.mk:43: signoff] Error 1

So the ECO 3 revision is still not signed off, and ``make signoff`` still
does not end clean.

``make handoff CPUS=0-13`` then ran in the same clone: 53 files in
``build/handoff`` with their manifest, the ECO 3 bank's netlist, GDS, LEF
and timing views among them, each naming ``3bef97b``. The pin orders and
port budgets that it wrote equal ``doc/pins`` below their first line.

Release runs
------------

A clean clone at the release commit ``19bfc14`` with an empty ``build/``
(a link to a new folder under ``/var/cache``) ran, on 2026-12-25,

::

   make signoff SIGNOFF_FLAGS=--release PHASED=1

``signoff-layouts`` built every layout and view of both levels and all
three revisions from the committed files first (bank 4 threads, top 8, ECO
steps 3; 12:42 to 12:48), ECO 3's mask list included: it names V1 to V5 and
M1 to M6 as changed and no clock net changed, as recorded. The three banks
then ran side by side (5 jobs each), the base and ECO tops side by side (7
each), the ECO 3 top alone (14), and the own checks after them; the whole
command took 1 h 48 min. An earlier start of the same command in the same
clone, earlier the same day, was ended by a restart of the machine during its
second phase and left no result (its first phase had ended as this one's
did); this run started again from an empty ``build/``.

Each run compared its figures with the record (``record`` below, items
equal to ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - IR drop, worst rail
     - mutants (all; control)
     - record
   * - ``agg_bank --release``
     - SIGNOFF PASS, 29 passed
     - +80.5
     - +13.1
     - 67.7
     - 0.74% (limit 1.2%)
     - 26 of 30; 20 of 20
     - 17 of 17
   * - ``agg_bank-eco --release``
     - SIGNOFF PASS, 30 passed
     - +29.0
     - +13.4
     - 67.8
     - 0.74% (limit 1.2%)
     - 26 of 30; 20 of 20
     - 17 of 17
   * - ``agg_bank-eco3 --release``
     - SIGNOFF FAIL: mutants; 29 passed
     - +28.4
     - +13.4
     - 67.8
     - 0.74% (limit 1.2%)
     - 25 of 30 (26 needed); 19 of 20
     - 17 of 17
   * - ``quelea_agg --release``
     - SIGNOFF PASS, 30 passed
     - +20.9
     - +10.6
     - 562.8
     - 0.54% (limit 0.8%)
     - 27 of 30; 20 of 20
     - 18 of 18
   * - ``quelea_agg-eco --release``
     - SIGNOFF PASS, 31 passed
     - +20.9
     - +10.6
     - 565.1
     - 0.54% (limit 0.8%)
     - 27 of 30; 20 of 20
     - 18 of 18
   * - ``quelea_agg-eco3 --release``
     - SIGNOFF FAIL: levels; 29 passed
     - +20.9
     - +10.6
     - 565.2
     - 0.54% (limit 0.8%)
     - 27 of 30; 20 of 20
     - 18 of 18

``agg_bank-eco3`` failed only its mutant bar, the row that
``signoff/pending`` lists and that a release run does not accept: survivor
1 (``history_count_ones`` stuck at 0, the forwarded count's saturation),
the ECO bank's survivors 5, 11, 13 and 19, and control 109 (the history
register's clock gate enable stuck at 1). ``quelea_agg-eco3`` failed only
its levels check, which reads that bank's report (``fail agg_bank:
build/eco3/signoff/agg_bank/report.json says FAIL``). The ECO 3 bank's
frozen check, with base_layers, passed (5 of 5), and the layouts' own
comparison of its published clock insertion with the ECO bank's found at
most 0.54 ps at SS and 0.35 ps at FF (at most 1 ps). The other four
kept the recorded survivors: 5, 10, 12 and 18 on both banks; 19, 24 and 29
on the top; 19, 24 and 26 on the ECO top; 19, 24 and 28 on the ECO 3 top.

The own checks all passed (excerpt of the log):

::

   === check-floorplan-bank
   m6_band      22.13 um from the port edge, 283 of 848 M6 tracks free (33.4%, at least 33.3%, setting 33.3%), 63 under supply straps, 0 signal nets on M6 in it  PASS
   === check-chains-bank
   chains agg_bank (build/agg_bank/5_place.def): 2 chains, 0 checks failed: PASS
   === check-chains-top
   chains quelea_agg (build/quelea_agg/5_place.def): 32 chains, 0 checks failed: PASS
   === check-vt
   vt: 2 netlists, 0 failed: PASS
   === scan-shift-bank
   scan shift agg_bank (build/agg_bank/5_place.v): 2 chains: PASS
   === reset-x
   RESET X PASS: row_tready rose 137 core cycles after reset, no control output unknown over 400 cycles
   === flat-timing
   SS func: setup 10.4 ps (top to bank 489.8, bank to top 184.8, inside banks 83.1), hold 38.6 ps ...  PASS
   FF func: setup 229.8 ps (top to bank 790.2, bank to top 635.8, inside banks 489.2), hold 10.6 ps ...  PASS
   === flat-timing-eco
   SS func: setup 10.3 ps (top to bank 493.3, bank to top 184.4, inside banks 31.7), hold 38.6 ps ...  PASS
   FF func: setup 230.4 ps (top to bank 791.6, bank to top 635.7, inside banks 488.9), hold 10.6 ps ...  PASS
   === flat-timing-eco3
   SS func: setup 9.2 ps (top to bank 493.8, bank to top 183.8, inside banks 31.0), hold 38.6 ps ...  PASS
   FF func: setup 230.0 ps (top to bank 792.0, bank to top 635.3, inside banks 489.3), hold 10.6 ps ...  PASS
   === clock-metrics-bank
   clock plan agg_bank: 0 figures outside the plan, 0 missing, 0 other faults: PASS
   === clock-metrics-top
   clock plan quelea_agg: 0 figures outside the plan, 0 missing, 0 other faults: PASS
   === check-spares-routed
   agg_bank: spare check: PASS
   agg_bank_eco: spare check: PASS
   quelea_agg: spare check: PASS
   quelea_agg_eco: spare check: PASS
   === check-spares-eco3
   agg_bank_eco3: spare check: PASS

``make signoff`` ended with two failed steps, so it did not pass end to
end:

::

   signoff: failed: signoff-eco3-bank signoff-eco3-top
   make: *** [signoff.mk:43: signoff] Error 1

So release 1.2 signs off the base and ECO revisions at both levels; the ECO
3 revision is not signed off.

CI (``.ci/run`` with an empty ``HOME``, ``THREADS=4 CPUS=8-11``) passed on
a second clean clone of ``19bfc14``, beside the layouts of the release
clone: 16 passed, 0 failed, in 12 minutes.

``make handoff CPUS=14`` then ran in the release clone: 53 files in
``build/handoff`` with their manifest. The pin orders and port budgets that
it wrote for the base and ECO revisions equal ``doc/pins`` as committed
below their first line, which names the file they were written from.

The sign-off command's closing notes were corrected after release 1.2: a
partition's timing view is to be written in a session of its own for each
corner, since with several corners loaded the fast view takes the slow
delays and hides hold misses at the top. The flow already writes each
corner's view in its own session (``flow/views.tcl``, one ``CORNER`` a
call, and ``flow/bank_abstract.tcl`` for the top's copies). On 2026-12-25
the release clone's views were read for one arc, ``spl_valid``'s
clock-to-output rise at the smallest load, to see that each corner has its
own delays:

.. list-table::
   :header-rows: 1

   * - view
     - SS
     - TT
     - FF
   * - base bank
     - 348.9 ps
     - 244.8 ps
     - 184.9 ps
   * - ECO 3 bank
     - 350.2 ps
     - 245.7 ps
     - 185.5 ps

Only this one arc was compared; the views were not rewritten, and the top's
hold at FF stands on sign-off's runs and flat timing above.

Preparation: layouts from a clean clone
---------------------------------------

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

The release runs below replace this trial.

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
