Whole sign-off runs
===================

The first five runs are ``signoff run signoff/tce.toml -j 8 --record`` on a
copy of the build (``-D build=...``), so that the flow could go on while the
run read its synthesis netlist, routed DEF and GDS. The record and release
runs of both revisions are the sections "Release 1.0" and "Release 1.1".
Both modes (``func``, ``shift``) are timed at the slow, typical and fast
corners. The kit deck's extra rules are left out, as the configuration says.

First run, routed database of commit 1c16e12
--------------------------------------------

The first run read the build folder itself, and the flow wrote a new routed
DEF while it ran, so its layout results are not used. It showed one fault
that does not depend on the timing of the files: the clock tree step named
each SRAM clock tap and its output net alike (``sram_clock_tap_1``), and the
netlist reader of the sign-off command refuses a wire and a cell of one
name::

   ERROR rtl  ... final.v:666755: ERROR: Cannot add cell `\sram_clock_tap_1'
     because a signal with the same name was already created

Commit 8ca1c3a names the nets apart.

Second run, commit 03fd73c (snapshot of the build at that commit)
-----------------------------------------------------------------

27 checks passed. Two failed::

   FAIL  crossings    5 of 7 items passed
         fail reset/rst_core_n: rst_peak_n to u_barrier.barrier_open: stage 1 of 2
         (u_barrier.barrier_open) must feed one flip-flop of its own clock and nothing else ...
   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row tce:ir: remove the row

The crossing check found the raw ``rst_peak_n`` reaching 1,678 ``clk_peak``
flops in functional mode. Synthesis had built the test-mode bypass of the
reset synchronizer (``test_mode ? ~pin : ~stage2``) of gates, and in that
form the pin entered a NAND with the second stage, so it reached the reset
logic of the whole domain whatever ``test_mode`` was. Commit e3e9924 makes
the bypass a multiplexer cell that synthesis keeps, so that with
``test_mode`` low the pin reaches only the first stage.

The static drop passed (1.38 mV, 0.11% of the supply, with the feed points
of ``signoff/tce_power.toml``), so only the pending row was stale; it was
removed.

.. list-table:: Figures of the second run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.069 / +1.902 / +2.502 ns
   * - hold slack, func, slow / typical / fast
     - +0.109 / +0.086 / +0.070 ns
   * - worst hold slack (shift, fast)
     - +0.022 ns
   * - clk_core mean latency, register skew
     - 1.946 ns, 0.321 ns
   * - placed cells, utilization
     - 183,565, 76.6%
   * - router violations, DRC markers
     - 0, 0
   * - power at the workload
     - 168.6 mW (clock 67.8 mW)
   * - static drop
     - 1.38 mV (0.11%)

Third and fourth runs, commits e3e9924 and 5225458
--------------------------------------------------

The third run was stopped by the machine at 21 minutes, when a second whole
run had been started by mistake beside it and memory ran out. It had passed
every check it reached. The fourth run, on the same design, passed the reset
crossings and failed twice::

   FAIL  crossings    6 of 7 items passed
         fail other/rst_core_n: rst_peak_n: matches no crossing that an earlier
         entry has not taken
   FAIL  lvs          0 of 3 items passed
         fail gds/wires: 2768012 shapes of the database are missing from the GDS

Sign-off does not search the shift mode for crossings, so the entry for the
shift mode matched nothing; commit 4e17157 removes it. The GDS beside the
routed DEF was the one of the route before the reset change, because the
GDS stage did not see the new DEF; commit 4e17157 makes the DEF count as
remade with its database. The run was stopped once both causes were known.

Fifth run, commit 4e17157
-------------------------

The fifth run read a snapshot of the build made at commit 4e17157 (RTL as
frozen at e3e9924) and wrote ``runs/signoff.csv``::

   PASS  crossings    6 of 6 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The command passes every check. The block is still not signed off, because
two of the project's own checks miss: the clock tree check (``clk_core``
skew 0.606 ns over all sinks, clock gates included, against 0.6 ns) and the
equivalence proof of the routed netlist (975 points undecided in 1,800 s).
Both stand in ``signoff/pending``.

.. list-table:: Figures of the fifth run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow corner
     - +0.272 ns
   * - hold slack, func, slow / fast
     - +0.161 / +0.070 ns
   * - worst hold slack (shift, fast)
     - +0.019 ns
   * - clk_core mean latency, register skew, port register skew
     - 1.924 ns, 0.315 ns, 0.100 ns
   * - synthesized / placed cells, utilization
     - 149,192 / 184,789, 76.4%
   * - router violations, DRC markers
     - 0, 0
   * - power at the workload
     - 171.1 mW (clock 70.2 mW)
   * - static drop
     - 2.50 mV (0.21%)
   * - run time at 8 threads
     - 37 min 49 s


Release 1.0
-----------

The sign-off command compares a release run's main figures with
``runs/signoff.csv`` and refuses to write that file in a release run, so the
record and the release were two runs.

Record. ``make signoff THREADS=8`` on a clean clone of commit 2cb0d7e, with
build/ linked to an empty folder, rebuilt both revisions and passed every own
check. Its sign-off runs had been given ``--release --record`` together and
stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``. On that build, ``signoff run
signoff/tce.toml`` and ``signoff/tce_eco.toml`` with ``-j 6 --only
bench,size,placement,routing,power,slack,exceptions,constrained,frozen,goals
--record`` passed every check they ran and wrote the figures of both levels
(commit 827a330).

Release. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone
of commit 827a330 (the code of 2cb0d7e and the record), with build/ linked to
an empty folder, started at 15:55 UTC. It rebuilt synthesis, both layouts,
the views and the pictures, passed every own check (scan shift on the placed
and routed netlists and on the ECO's, four-state reset check, floorplan
checks of both revisions, clock tree check of both and its bad copy, router
DRC counts, changed cells, equivalence of the routed base in 33 s and of the
ECO in 28 s), and then ran both release runs::

   SIGNOFF PASS tce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tce_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table:: Figures of the release runs
   :header-rows: 1

   * - Figure
     - ``tce``
     - ``tce_eco``
   * - setup slack, worst (slow corner)
     - +0.204 ns (delay A read capture)
     - +0.162 ns (``pt_tready`` at its 3.0 ns budget)
   * - hold slack, worst (fast corner, both modes)
     - +0.080 ns
     - +0.080 ns
   * - clk_core mean latency, register skew, port register skew
     - 2.336 ns, 0.339 ns, 0.138 ns
     - 2.337 ns, 0.339 ns, 0.138 ns
   * - line and branch coverage
     - 97.5%, 96.3%
     - 97.5%, 96.3%
   * - mutants, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - DRC (main rules, 590 KLayout rules), LVS
     - 0 markers, LVS passes (317,667 instances, 179,001 nets)
     - 0 markers, LVS passes (317,708 instances, 179,118 nets)
   * - static drop VDD, VSS
     - 0.12% (1.40 mV), 0.21% (2.57 mV)
     - 0.10% (1.24 mV), 0.21% (2.57 mV)
   * - power at the workload (clock)
     - 149.0 mW (48.3 mW; 70.2 mW with the gate copies)
     - 149.0 mW (48.3 mW)
   * - placed cells, utilization
     - 178,005, 74.4%
     - 178,122, 74.4%
   * - run time at 8 threads
     - 35 min
     - 32 min

``tce_eco`` also passed ``frozen`` (logic, clock tree, outline and pins
unchanged against the routed base, the 99 point output pins excepted) and
the goal on the changed share, 0.121% of at most 3%. The whole ``make
signoff`` ended at 17:12 UTC with ``signoff: every own check and the
sign-off command passed on tce and tce_eco`` and exit 0.

The surviving mutants are 19 (all) and 92, 96, 102 and 110 (control), as in
``runs/mutants.rst``. The release leaves out the kit deck's extra DRC rules
above 10,000 cells; ``runs/drc_full.rst`` records the run with them.

Release 1.1
-----------

Record. ``signoff run signoff/tce.toml -j 4 --only
bench,size,placement,routing,power,slack,exceptions,constrained,goals
--record`` and the same for ``signoff/tce_eco.toml`` with ``frozen`` added,
on the build of commit 7bc5db9, passed every check they ran and wrote the
figures of both levels (commit 57b118a): ``tce`` 129.25 mW, setup
+0.034 ns, hold +0.075 ns; ``tce_eco`` 129.26 mW, setup +0.086 ns, hold
+0.075 ns, 0.148% of the cells changed.

First release run. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
clean clone of commit 57b118a passed every own check and then failed the
electrical check of ``tce``::

   FAIL  electrical   17 of 19 items passed, 350 s
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer22318/Y 305.4 fF (at most 300),
           u_verify.u_lane[1].u_pipe.compare_row[15]$_DFFE_PP_/Q 305.3 fF (at most 300)

The route stage repairs on the nominal extraction, and sign-off's slow
corner takes 1.12 times its capacitance. Commit 190ad30 gives the route
stage's and the ECO's load repair margins of 15% of the capacitance limit
and 10% of the slew limit, which put two buffers in. On that build
``--only electrical,slack`` passed for both levels (19 of 19 and 30 of 30
items; ``tce_eco`` setup +0.126 ns). The run was stopped by hand.

Second release run, on a clean clone of commit 190ad30: lost. A sign-off
process of the first run, which the stop had missed, still wrote into the
new clone's output folder, so the second run's ``tce`` sign-off refused to
start (``holds files that signoff did not write``), and its ``tce_eco``
sign-off ended when the disk filled.

Third release run. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
clean clone of commit 190ad30, with build/ linked to an empty folder,
started at 01:21 UTC. Its routed DEFs of both revisions are byte for byte
those of the working build. It passed every own check (scan shift on the
placed, routed and ECO netlists, four-state reset check, floorplan checks
and their bad case, clock tree checks of both revisions and their bad
copy, spare checks and their bad copy, router DRC counts, changed cells,
equivalence of both routed netlists and the refutation of the inverted
flop), then::

   SIGNOFF PASS tce: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tce_eco: 31 passed; not applicable: rebuilt, levels, faults

and the view comparisons (largest port-arc difference 0.006 ns), and ended
at 02:51 UTC with ``signoff: every own check and the sign-off command passed
on tce and tce_eco`` and exit 0.

.. list-table:: Figures of the release runs
   :header-rows: 1

   * - Figure
     - ``tce``
     - ``tce_eco``
   * - power at the workload (clock, sequential)
     - 129.25 mW (47.66, 60.10 mW)
     - 129.27 mW (47.67, 60.07 mW)
   * - setup, hold (worst)
     - +0.034 ns, +0.075 ns
     - +0.126 ns, +0.075 ns
   * - coverage, mutants
     - 97.5%, 96.3%; 28 of 30, 16 of 20
     - the same
   * - DRC (590 main rules), LVS
     - 0 markers, passes
     - 0 markers, passes
   * - static drop
     - 0.15% (1.79 mV)
     - 0.15% (1.79 mV)
   * - placed cells, changed share
     - 178,645
     - 178,776, 0.147%
   * - clk_core insertion, skew (own check)
     - 2.725 ns, 0.596 ns
     - 2.726 ns, 0.596 ns

The release leaves out the kit deck's extra rules and density, as its notes
say (``runs/drc_full.rst``).

Release 1.2
-----------

Whole run. ``signoff run signoff/tce.toml -j 8`` on the build of commit
b732c22 (the metal change, with the first frozen table) passed 30 checks
and failed ``frozen`` alone. The table listed Metal1 to Metal5 and Via1 to
Via4 as the layers the change may touch, but the check compares the layers
it lists and found the change's nets on each of them (``layer/Metal2: 55
changes``, ``layer/Metal5: 19 changes``). Commit 9ce5498 lists the layers
that must stay, TopVia1 to TopMetal2, beside the kept base layers, pins, pin
order and outline; ``--only frozen`` then passed 8 of 8 items on both
revisions, and the whole run of ``tce_eco`` on that build passed every check
that it reached before it was lost to the out-of-memory handler beside the
record run of ``tce``.

Record. ``signoff run signoff/tce.toml -j 6 --only
bench,size,placement,routing,power,slack,exceptions,constrained,goals,frozen
--record`` on the build of commit 9ce5498, and the same for
``signoff/tce_eco.toml`` on the same layouts (commit 8460dc3 changes only CI
and the proof threads), each passed every check it ran and wrote its
figures (commits 933be3f and 94827e6):

.. list-table:: Figures of the record runs
   :header-rows: 1

   * - Figure
     - ``tce``
     - ``tce_eco``
   * - power at the workload
     - 129.26 mW
     - 129.28 mW
   * - setup, hold (worst)
     - +0.034 ns, +0.075 ns
     - +0.126 ns, +0.075 ns
   * - cells added, removed, resized, moved against 1.1
     - 0, 0, 0, 0 (57 nets routed again)
     - 0, 0, 0, 0
   * - synthesized cells (``rtl/``)
     - 146,856
     - the same

Release 2.0
-----------

Record. ``signoff run signoff/tce.toml -j 6 --only
bench,size,placement,routing,power,slack,exceptions,constrained,goals,frozen
--record`` on the build of commit 367a3e1, and the same for
``signoff/tce_eco.toml`` beside it, passed every check they ran and wrote
their figures to ``runs/signoff.csv`` (commit 27436fd): ``tce`` 131.35 mW,
setup +0.173 ns, hold +0.097 ns; ``tce_eco`` 131.36 mW, setup +0.121 ns,
hold +0.097 ns, 0.127% of cells changed, and its frozen table (logic, clock
tree, outline and pins against the routed base, ``pt_*`` excepted) passed
5 of 5 items.

Release. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone
of commit 27436fd with build/ linked to an empty folder, from 18:34 UTC.
It rebuilt both revisions from the synthesis, and every own check passed:
the four-state reset check on the RTL and the synthesis, the bound of
``cam_*_tready`` after a core reset and its narrowed copy, the scan shift of
the placed, routed and ECO netlists (16 chains, 28,048 flops), the floorplan
check of the placed and routed base and of the ECO with the bad inputs of a
plain flop, a tied spare-mux select and a start above 67.3%, the clock tree
(insertion 2.615 ns, skew 0.484 ns) and its early-flop copy, router DRC 0 on
the base and the ECO, 0.127% of cells changed by the ECO, the spare check on
both (62 clusters) with its spoiled and missing-cluster copies, and the
proofs of the synthesis (33 s), the routed base (31 s) and the ECO netlist
(29 s) against the RTL with the inverted flop input refuted in frame 11.

``tce``: ``SIGNOFF PASS`` with 30 checks (frozen, rebuilt, levels and faults
not applicable). Power 131.35 mW, setup +0.173 ns, hold +0.097 ns, DRC 0 of
the 590 main rules (the extra rules are left out above 10,000 cells), LVS
passes, static drop 0.115% (1.38 mV at the 667 and 684 feed points of
``signoff/tce_power.toml``), lines 97.5% and branches 96.5%, mutants 29 of
30 and 16 of 20, the record within 2% (23 of 23 figures).

``tce_eco``: ``SIGNOFF PASS`` with 31 checks (frozen included: logic,
clock tree, outline and pins against the routed base, 99 ``pt_*`` pins
excepted). Power 131.36 mW, setup +0.121 ns, hold +0.097 ns, 0.127% of cells
changed, DRC 0, LVS passes, static drop 0.115%, the same coverage and
mutants. Its clock tree check reads 2.621 ns and 0.490 ns. The run ended at
20:31 UTC with ``signoff: every own check and the sign-off command passed
on tce and tce_eco`` and exit 0.

The views of both revisions passed the release commit's comparisons:
parasitics equal to sign-off's at the median at all three corners, and the
slow models within 0.007 ns of the routed block with the SDC's derates
(0.193 ns without). ``make compare_port_arcs_corners`` and its ``_eco``
twin, added after the release commit, were then run on the release build:
with derates the models lie within 0.005 ns (typical), 0.007 ns (slow) and
0.004 ns (fast) of the block for ``tce``, and within 0.005, 0.006 and
0.004 ns for ``tce_eco``; without derates the largest differences are
0.119, 0.193 and 0.079 ns.

Release 2.1
-----------

Record. ``signoff run signoff/tce.toml -j 4 --only
bench,size,placement,routing,power,slack,exceptions,constrained,goals
--record`` on commit 2855c20 with the build of release 2.0's RTL, and the
same for ``signoff/tce_eco.toml`` with ``frozen`` added on commit a30dc43
in a clone with the same build, passed every check they ran. Of the
figures, only the power at the workload moved, since the testbench now
drives its inputs 0.4 of a period after the edge: ``tce`` 131.348 to
131.349 mW, ``tce_eco`` 131.358 to 131.359 mW. Setup (+0.173 and
+0.121 ns), hold (+0.097 ns), cell counts, areas and the 0.127% of cells
changed by the pin move are unchanged.

Release run. ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
clone of commit 1b6f9c9 with build/ linked to an empty folder ran from
04:57 to 06:56 UTC and ended with ``signoff: every own check and the
sign-off command passed on tce and tce_eco`` and exit 0. The own checks
gave the figures of release 2.0 (xcheck, ``reset_phase`` 1,632.996 to
1,641.746 ns at 136 phases, scan shift of 28,048 flops in 16 chains, router
DRC 0 on both, 0.127% of cells changed, 62 spare clusters, clock tree
2.615 / 0.484 ns and 2.621 / 0.490 ns, proofs of the synthesis 32 s, the
routed base 31 s and the ECO netlist 32 s, the inverted flop refuted in
frame 11), and every bad input failed as it must, the seven runs of ``make
bench_bad`` and the two of ``make reset_phase_bad`` among them.

``tce``: ``SIGNOFF PASS`` with 30 checks. Power 131.35 mW, setup
+0.173 ns, hold +0.097 ns, DRC 0 of the 590 main rules, LVS passes, static
drop 0.115% (1.38 mV), lines 97.5% and branches 96.5%, mutants 30 of 30 and
17 of 20 (survivors 96, 102 and 111), gatesim 24 of 24, the record within
2% (23 of 23 figures).

``tce_eco``: ``SIGNOFF PASS`` with 31 checks (frozen included). Power
131.36 mW, setup +0.121 ns, hold +0.097 ns, 0.127% of cells changed, DRC 0,
LVS passes, static drop 0.115%, the same coverage and mutants.

The views passed their comparisons: parasitics equal to sign-off's at the
median at all three corners, and the port arcs with the SDC's derates within
0.005, 0.007 and 0.004 ns (typical, slow, fast) of the routed block for
``tce`` and 0.005, 0.006 and 0.004 ns for ``tce_eco``.

Digests of the routed layouts of this run (GDS times left out), equal to
those of the 2.0 rebuild in ``runs/drc_full.rst``::

   a24346905207b123d876a382745bef7184289ce81e6cb2fe3aaf33bafe66314b  base.def
   0f12befef3dad3a62e10998917f34247c4d3ece179ab62005eeb767864f0fbce  base.gds
   42047e9217fc99537bc248de712eb4b33c6efc42797ae8782ed3b465351438a8  eco.def
   b82cf5d9240e3410af780dea6bebc36c4b457fc27a8a9ee10596dca9c0ee7784  eco.gds

Release 2.2
-----------

One clean clone of commit f1b3327, build/ linked to an empty folder. ``make
signoff THREADS=8 SIGNOFF_FLAGS="--release --record"`` rebuilt both
revisions from 18:50 UTC and ran every own check; sign-off refused the two
flags together ("CI and releases compare figures with the record; write it
in a run of your own"), so its two sign-off runs did not run, and the make
was stopped during the marker check. The own checks all passed and every
bad input failed as it must: xcheck, ``reset_phase`` 1,632.996 to
1,641.746 ns at 136 phases, the eight runs of ``make bench_bad`` (the new
``abort_flag_dropped`` among them), scan shift of 28,051 flops in 16 chains
on the placed and routed netlists, floorplan (die 2,981.76 x 1,863.54 um,
start 61.79%; the grown netlist fails at 62.64%), router DRC 0 on both,
0.140% of cells changed by the pin move, 100 spare clusters, clock tree
2.815 ns insertion and 0.572 ns skew on both revisions, proofs of the
synthesis and both routed netlists, the inverted flop refuted. The routed
DEF of both revisions has the digests of the main build of commit b135ddd.

Record. ``signoff run signoff/tce.toml -j 5 --record -D build=...`` on that
build gave ``SIGNOFF PASS tce: 29 passed`` (frozen, rebuilt, levels and
faults not applicable, record written): power 131.48 mW, setup +0.137 ns,
hold +0.090 ns, DRC 0 counted markers of 590 rules, LVS, static drop 0.156%
(1.87 mV), lines 97.5% and branches 96.5%, mutants 30 of 30 and 17 of 20
(survivors 96, 102 and 111), gatesim 24 of 24, 6,752 s. Its ``wells``
report lists 260 uncounted ``NW.b1`` markers, 130 in each of grids A and B,
as before (``runs/drc_full.rst``). The same run of ``tce_eco`` beside it
passed lock, design, bench, coverage, size, placement, structure, antenna,
grid, equiv and crossings and was then stopped by the out-of-memory handler
(a 14.5 GB process) about 20:18 UTC; its figures were not written. A
second run, ``signoff run signoff/tce_eco.toml -j 12 --record --only
lock,frozen,size,placement,parasitics,corners,slack,power,goals``, passed
every check it ran but ``goals``, which found no bench figure since the
bench was not in the run: power 131.52 mW, setup +0.130 ns, hold +0.090 ns,
0.140% of cells changed, frozen 5 of 5. Its ten figures were written.

Record of ``tce_eco``, whole. ``signoff run signoff/tce_eco.toml -j 8
--record`` in the main checkout at commit e21c710, whose build has the
layout digests below, with nothing else running on the machine (23:07 to
00:15 UTC, 4,062 s; its largest process held 18.2 GB, and the whole run
about 35 GB at its power, LVS and DRC checks): ``SIGNOFF PASS tce_eco: 30
passed`` (rebuilt, levels and faults not applicable, 22 figures written).
Power 131.52 mW, setup +0.130 ns, hold +0.090 ns, 0.140% of cells changed,
frozen 5 of 5, DRC 0 counted markers of 590 rules, LVS, static drop 0.157%
(1.89 mV) on VDD and 0.10% on VSS, lines 97.5% and branches 96.5%, mutants
30 of 30 and 17 of 20 (survivors 96, 102 and 111), gatesim 24 of 24, bench
16 of 16. Its ``wells`` report lists the same 260 uncounted ``NW.b1``
markers in grids A and B (``runs/drc_full.rst``, section "Release 2.2").
The commits after f1b3327 change only documents, records, ``tb/pending``
and an analysis script.

Release bars. On the same main build, each run alone on the machine:
``signoff run signoff/tce.toml --release -j 8`` at commit 10758dd (00:19 to
01:29 UTC, 4,216 s, largest process 14.6 GB) gave ``SIGNOFF PASS tce: 30
passed`` (frozen, rebuilt, levels and faults not applicable), the record's
23 figures met: power 131.48 mW, setup +0.137 ns, hold +0.090 ns, DRC 0
counted markers of 590 rules, LVS, static drop 0.156% (1.87 mV), mutants 30
of 30 and 17 of 20, gatesim 24 of 24. ``signoff run signoff/tce_eco.toml
--release -j 8`` at commit 3ad14ee (01:29 to 02:47 UTC, 4,698 s, largest
process 18.6 GB) gave ``SIGNOFF PASS tce_eco: 31 passed`` (rebuilt, levels
and faults not applicable), the record's 24 figures met, with the figures of
its record run above. Both ``wells`` reports list the 260 uncounted
``NW.b1`` markers of grids A and B; the project's ``tool:`` row in
``tb/pending`` is not a sign-off row and took no part in either verdict.

Deck. ``make drc_markers THREADS=4`` and ``make drc_markers_eco
THREADS=4`` on the same build: ``PASS 0 markers in 1 reports of 187
rules, 0 inside the 13 macros`` for both, in 3,443 and 3,057 s.

Views. With the record run's parasitics, ``make compare_spef
compare_port_arcs_corners`` passed for ``tce``: parasitics equal to
sign-off's at the median at all three corners, port arcs with the SDC's
derates within 0.008, 0.011 and 0.006 ns (typical, slow, fast). With the
parasitics of the second ``tce_eco`` run, ``make compare_spef_eco
compare_port_arcs_corners_eco`` passed for ``tce_eco`` with the same
figures.

Digests of the routed layouts (GDS times left out)::

   4aacddbaa3966338d948cfae4f6a0b3d69dd4059ebe4e8f0b4efb71550a584db  base.def
   135408cf348faa72b1a03783900a6ddde89f287cb1ed2e8c083f1ef24ace13be  base.gds
   e7581d07723d10fe1462c1f3235635e00239b055dd2bd1ccfa5753aaf17d35a8  eco.def
   e4e5992a3b5bd73907cef053a379832e2122f61c59f8b7752ae0c7eea78cd2ba  eco.gds
