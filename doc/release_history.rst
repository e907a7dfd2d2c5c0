Release history
===============

Every release of Huetel-TCE holds both revisions, ``tce`` and ``tce_eco``,
with their hand-off views, built from one commit. A release is rebuilt from
a clone of its commit with build/ linked to an empty folder, and signed off
against the limits of its own commit: the lock of release 2.2 bounds the
die to 5,500,000 to 5,600,000 um2, outside which 2.0 and 2.1 lie, as the
lock of 2.0 bounded it at 5,200,000 um2, and 1.0 exceeds the later power
goal. The newest release comes first.

Release 2.2
-----------

Release 2.2 is commit f1b3327, a new mask set of both revisions at the
limits of its commit (clk_core 6.25 ns, power at most 134 mW, die 5,500,000
to 5,600,000 um2).

- An aborted end record carries the range and overflow flags that the core
  had collected for every profile open in it. Each rectifier now hands
  egress the flags of its open profile and of a profile whose end it has
  taken but whose last row has not left, and egress adds those waiting in
  its flag queues. Before, the record carried only the flags already handed
  over, so a reset of ``clk_peak`` before a profile's last row left gave
  camera flags 8'h00. The bench cases ``abort_mid_profile`` and
  ``abort_end_taken`` fail on the RTL of 2.1 and pass on 2.2's.
- The outline is again that of releases 1.0 to 1.2: 481 rows and 6,128
  sites, die 2,981.76 x 1,863.54 um (5,556,629 um2), where the netlist
  starts at 61.8%. ``PLACE_DENSITY`` is 0.74, derived from the free room,
  and the spare grid holds 100 clusters.
- ``make drc_markers`` runs the kit deck's main rules on each revision's
  whole GDS and fails on any marker, inside the macros too
  (``runs/drc_full.rst``, section "Release 2.2").
- The documents state the rules the block follows on streams,
  configuration and resets where they had been missing or wrong.

Build
~~~~~

Release 2.2 is built by ``make THREADS=8`` on a clone of its commit with
build/ linked to an empty folder, as the README says.

Figures
~~~~~~~

The README gives the targets against the results of the runs on one clean
clone of commit f1b3327 with build/ linked to an empty folder: the own
checks of ``make signoff THREADS=8``, whole sign-off runs with ``--record``
and the DRC marker and view checks (``runs/signoff.rst``, section "Release
2.2"). ``tce`` gave ``SIGNOFF PASS``. The whole run of ``tce_eco`` beside
it was stopped by the out-of-memory handler, so ``tce_eco`` ran whole again
alone on the main build, whose routed layouts have the same digests:
``SIGNOFF PASS`` (30 checks). At the release bars, each run alone on that
build, ``tce`` gave ``SIGNOFF PASS`` (30 checks) and ``tce_eco`` ``SIGNOFF
PASS`` (31 checks), every figure of the record met. The later commits on
which these ran change no input of the build. Sign-off's ``wells`` report
still lists 260 ``NW.b1`` markers in grids A and B, which lie only in the
layout that sign-off derives from the GDS (``runs/drc_full.rst``, section
"Release 2.2").

Release 2.1
-----------

Release 2.1 is commit 1b6f9c9. Its RTL, flow and settings are release
2.0's, so it rebuilds 2.0's layouts and uses 2.0's masks, and it is signed
off again against the limits of release 2.0 (clk_core 6.25 ns, crossings
within 6.25 ns, power at most 134 mW). What changed is the testbench:

- Every input reaches its pin 0.4 of its clock's period after the edge at
  which the bench sets it, so that the RTL and the netlists take it at the
  next edge alike, and edge E of a core reset is the next clk_core edge
  after the release at any period. The bench of 2.0 released
  ``rst_core_n`` at an edge that the design already sampled, and read the
  tready rise one clk_core cycle short.
- ``+core_phase`` releases the core reset at each of the eight phases of E
  against clk_peak at 6.25 ns. The lower end of the tready bound is checked
  after every core reset and the upper end after every pulse long enough
  for it, with the new case ``reset_core_long`` (18 cycles). The clk_peak
  reset's bound is checked at both ends.
- The specification states the latency of a row on an idle engine,
  74 + floor(7 / ``LANES``) clk_core cycles, and the cases ``latency`` and
  ``latency_grid`` check it, which catches mutants 19 and 92.
- ``make bench_bad`` and ``make reset_phase_bad`` move each end of a bound
  by the phase spacing, and each of their runs must fail.

Build
~~~~~

Release 2.1 is built by ``make THREADS=8`` on a clone of its commit with
build/ linked to an empty folder, as the README says.

Figures
~~~~~~~

The README gives the targets against the results of the record and release
runs (``runs/signoff.rst``, section "Release 2.1", and
``runs/testbench_2_1.rst``). The release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on
a clean clone of commit 1b6f9c9 with build/ linked to an empty folder, gave
``SIGNOFF PASS`` for ``tce`` (30 checks) and ``tce_eco`` (31 checks) after
every own check, ``make bench_bad`` included. Its routed DEF and GDS of both
revisions have the digests of the 2.0 rebuild on which the kit deck's extra
DRC rules ran (``runs/drc_full.rst``, section "Release 2.0"), so those
results stand for 2.1.

The 170 MHz grade
-----------------

A grade of release 2.0 at clk_core 5.882 ns was assessed and taken through
three decision runs through placement, the clock tree and global route. The
best came within 0.024 ns of setup after global route but left the skew
over the SRAM pins at 0.557 ns against the planned 0.55 ns, and no run met
the congestion bar, so the grade was not built (``runs/grade_170.rst``,
specification section "Speed grade of 170 MHz"). The bench of release 2.0
could not pass at that period, and that of release 2.1 passes every run on
the RTL there (``runs/testbench_2_1.rst``).

Release 2.0
-----------

Release 2.0 is the logic of release 1.2 (end record revision 8'h01 and the
``saturated`` flag included) laid out again as a new mask set in a die of
2,878.56 x 1,799.28 um, 5,179,336 um2, 6.8% less than the 5,556,629 um2 of
releases 1.0 to 1.2. The units, the 13 macros, the clocks, modes, budgets,
pin order and pin edge are those of 1.2. The outline and the placement
settings are derived in the specification (section "Floorplan") and were
decided by the run of ``runs/compact_floorplan.rst``. The spare clusters
are fixed on their grid before placement (62), each SRAM's clock lead
follows its read slack, and the bank write-data gates stand in the middle of
their registers (``runs/clock_tree.rst``).

Build
~~~~~

Release 2.0 is built by ``make THREADS=8`` on a clone of its commit with
build/ linked to an empty folder, as the README says.

Figures
~~~~~~~

The README gives the targets against the results of the record and release
runs. The release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on
a clean clone of commit 27436fd, gave ``SIGNOFF PASS`` for ``tce`` (30
checks) and ``tce_eco`` (31 checks) after every own check
(``runs/signoff.rst``, section "Release 2.0"). The kit deck's extra DRC
rules ran later on the rebuilt layouts of the same commit
(``runs/drc_full.rst``, section "Release 2.0").

From the commit that locked the limits of the 170 MHz grade until release
2.1, which returned to 2.0's limits, a sign-off of 2.0's layouts failed the
SDC check on the 6.25 ns period and crossing bound, and ``tb/pending``
listed these. A sign-off of commit 27436fd against that commit's own limits
passes as above.

Release 1.2
-----------

Release 1.2 is commit 94827e6. It changes the end record alone. Bits 39:32
carry the block's revision, 8'h01, and global flag 3, ``saturated``, is set
when a point record of the profile carried the saturated residual 4094
(``doc/interface.rst``).

The change is made in the metal layers alone, wired from 23 of 1.1's spare
cells on both revisions. Every cell of 1.1, fill and decap cells included,
keeps its master, place and orientation (``runs/metal_change.rst``). The
masks that change are Metal1 to Metal5 and Via1 to Via4. Every base layer,
TopVia1, TopMetal1, TopVia2 and TopMetal2 stay 1.1's, as sign-off's frozen
check holds them against each revision's 1.1 routed layout, so 1.1's base
masks stay usable for both revisions.

Build
~~~~~

::

   git clone REPOSITORY tce-1.2
   cd tce-1.2
   git checkout 94827e6
   make THREADS=8

The base stages rebuild 1.1's layouts byte for byte from 1.1's RTL, which is
kept in ``base/rtl``, and ``make check_base_layouts`` compares them with the
digests of 1.1's release build.

Figures
~~~~~~~

Figures marked "record" come from the ``--record`` runs on the build of
commit 9ce5498, those marked "release" from ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of commit 94827e6 with build/
linked to an empty folder.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``tce``
     - ``tce_eco``
     - Run
   * - Sign-off
     - ``SIGNOFF PASS``, release bars, empty ``tb/pending``
     - ``SIGNOFF PASS``, 31 checks, ``--release``
     - ``SIGNOFF PASS``, 31 checks, ``--release``
     - release
   * - Metal-only change on 1.1
     - no cell added, removed, moved or resized; base layers, pins, pin
       order, outline and top metals held
     - 0 cells changed, 57 nets routed again, frozen check passes
     - 0 cells changed, frozen check passes
     - record, release
   * - Layouts of 1.1 rebuilt
     - routed DEF and GDS equal to 1.1's release build
     - equal
     - equal
     - ``make check_base_layouts``, release
   * - Power at the workload, typical corner
     - at most 134 mW
     - 129.26 mW
     - 129.28 mW
     - record
   * - Throughput, row of 64 candidates
     - 64 / ``LANES`` core cycles (``row_issue_ratio`` at most 1.015)
     - 32 cycles at two lanes (ratio 1.0), 2,441 profiles of 2,048 rows/s
     - the same
     - record
   * - Setup at 6.25 ns and 10 ns, slow corner, 5% OCV
     - slack at least 0
     - +0.034 ns (ingress C grid interpolation, as in 1.1)
     - +0.126 ns
     - record
   * - Hold, both modes, three corners
     - slack at least 0
     - +0.075 ns (fast corner)
     - +0.075 ns (fast corner)
     - record
   * - Port budgets, functional mode
     - ``cam_*`` 4.0 ns, ``pt_*`` 2.5 ns (``tce``); 5.0 and 3.0 ns
       (``tce_eco``)
     - met (slack above)
     - met (slack above)
     - record
   * - Router violations, DRC (main rules), LVS, antennas
     - none
     - 0, 0 markers of 590 rules, LVS passes, antenna check passes
     - the same
     - release
   * - DRC with the kit's extra rules
     - none
     - 0 markers of 862 rules (260 ``NW.b1`` inside the kit's grid SRAMs,
       as in 1.0)
     - 0 markers of 862 rules (the same 260 ``NW.b1``), run alone after
       the release
     - ``runs/drc_full.rst``
   * - Cells added or moved by the pin move, against the base
     - at most 3% of the base's placed cells
     - not applicable
     - 0.147% (131 added, 131 moved, 86 resized)
     - ``make check_metal_changes``
   * - clk_core insertion delay, routed, slow corner
     - at most 3.0 ns
     - 2.727 ns
     - 2.727 ns
     - ``make check_metal_clock_tree``, release
   * - clk_core skew over flop and SRAM clock pins
     - at most 0.6 ns
     - 0.597 ns
     - 0.597 ns
     - ``make check_metal_clock_tree``, release
   * - Equivalence of the routed netlist to the 1.2 RTL
     - proved; a bad netlist refuted
     - proved; 1.1's routed netlist refuted (frame 2330) and an inverted
       flop input refuted (frame 11), each with a counterexample
     - proved
     - ``make equivalence``, ``equivalence_eco``, ``equivalence_bad``,
       ``equivalence_base_bad``, release
   * - Scan shift through all 16 chains
     - every chain and flop, the flag included
     - 28,048 flops, chain 11 at 1,848
     - 28,048 flops
     - ``make scan_sim_metal``, release
   * - Static IR drop
     - at most 3% per rail
     - 0.15% (1.79 mV)
     - 0.15% (1.79 mV)
     - record
   * - Line and branch coverage, mutants
     - 90%; 85% of 30 and 70% of 20 in control logic
     - 97.5% lines, 96.5% branches; 29 of 30, 16 of 20
     - the same
     - record
   * - CI
     - passes within about 35 minutes
     - 31 of 32 steps in 2,358 s (39 minutes, beside the release run) at
       commit 94827e6; the failed step, the refutation of 1.1's netlist,
       was replaced by that of an inverted flop input (118 s)
     - in the same run
     - CI dry run

Runs
~~~~

The whole run, the fix of the frozen table and the record runs are in
``runs/signoff.rst`` (section "Release 1.2"). The release run is described
under "Status" below, and its rows are in ``runs/runs.csv``. The DRC run with
the kit's extra rules and the lost run on ``tce_eco`` are in
``runs/drc_full.rst`` (section "Release 1.2"). The metal change, its spares
and its masks are in ``runs/metal_change.rst``, and the new cases and the
mutant draw in ``runs/mutants.rst`` (section "Release 1.2").

Status
~~~~~~

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
commit 94827e6, with build/ linked to an empty folder, ran from 11:51 to
13:37 UTC. It rebuilt 1.1's layouts with their digests, made the metal
change on both, and passed every own check and the view comparisons. Among
those checks were the refutations of 1.1's netlist and of an inverted flop
input, under the names that later commits swap. It gave ``SIGNOFF PASS``
with the release bars for ``tce`` and ``tce_eco`` (31 checks each) with
``tb/pending`` empty. Later commits change documents, run records and the
names of the two refutation targets. The RTL changes in
``rtl/tce_egress.sv`` alone (commit 2f5a82f), and the testbench and its
cases follow it (``runs/mutants.rst``, ``tests/cases/README.rst``).

What the sign-off runs did not judge, and what stays open:

- The refutation of 1.1's routed netlist against the 1.2 RTL (``make
  equivalence_base_bad``) passed in the release run, with a counterexample
  at ``pt_tdata[32]`` in frame 2330 after 420 s. It ended undecided after
  210 s in CI's dry run beside the release run, because the first
  difference needs a whole profile through the pipeline. CI therefore runs
  the inverted flop of ``make equivalence_bad`` (refuted in frame 11) as the
  proof's bad input, and ``make signoff`` runs both.
- The kit deck's extra rules ran on both revisions of 1.2 (0 markers of
  862 rules each). The first run on the pin-move revision was stopped by
  the out-of-memory handler beside the release run, by design ahead of the
  release run's processes, and a later run alone on the machine passed
  (``runs/drc_full.rst``). On release 1.1 they were not run to the end on
  either revision. Four attempts were stopped or lost, the last two to the
  disk and to the out-of-memory handler (``runs/drc_full.rst``). 1.2 keeps
  1.1's base layers, so the run on 1.2 covers them.
- The margins stay those of 1.1. On ``tce`` the worst setup path has
  +0.034 ns, and the clock tree check reads 0.597 ns of skew against
  0.6 ns.
- The change rerouted the 57 nets it touched whole, so nine masks change.
  Keeping the touched nets' old wires, which could have spared Metal5 and
  Via4, was not tried.
- Sign-off's bench allows twelve runs, so four of the new cases play after
  a 1.1 case in the same run. The bound on ``cam_*_tready`` after a core
  reset (258 clk_core and 2 clk_peak cycles) holds at the clock phase of the
  runs but was seen 3.3 ns short at another phase, and needs a decision in
  the specification (``runs/mutants.rst``).
- The draw has no mutant on the flag's clear or reset. Those rest on the
  bench's checks of every end record and on scratch copies of the RTL that
  each failed one new case. Mutant 19 of the whole draw and 92, 96, 102 and
  111 of the control logic survive (``runs/mutants.rst``).
- Metal density was not checked, and metal fill is left to the chip. The
  metal stage, the route stage and the clock tree check time the layout
  tool's own extraction. Only the slow timing models were compared with the
  routed block.
- The lanes' slot delay still takes about 9 mW while the lanes are busy
  (``runs/power.rst``). The pin-move ECO of 1.1 repaired timing in
  functional mode only.

Release 1.1
-----------

Release 1.1 is commit 190ad30. It lowers the power at the workload by
clocking only the registers that load, and adds spare cells and decoupling
fill. It keeps release 1.0's outline, rows, macro places and pins. Commit
190ad30 adds two load-repair buffers to the layout of commit 7bc5db9.

Its routed layouts are also the base stages of every later commit, which
rebuild them from ``base/rtl`` and compare them with the digests of 1.1's
release build (``base/layout_1_1.sha256``).

Build
~~~~~

::

   git clone REPOSITORY tce-1.1
   cd tce-1.1
   git checkout 190ad30
   make THREADS=8

Figures
~~~~~~~

Figures marked "record" come from the ``--record`` runs of sign-off's
figure checks on the build of commit 7bc5db9, those marked "release" from
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
commit 190ad30 with build/ linked to an empty folder. The release run found
its figures within the record's 2%. Its power is 129.25 mW (``tce``) and
129.27 mW (``tce_eco``), and its ``tce_eco`` setup slack +0.126 ns.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``tce``
     - ``tce_eco``
     - Run
   * - Sign-off
     - ``SIGNOFF PASS``, release bars, empty ``tb/pending``
     - ``SIGNOFF PASS``, 30 checks, ``--release``
     - ``SIGNOFF PASS``, 31 checks, ``--release``
     - release
   * - Power at the workload, typical corner
     - at most 134 mW
     - 129.2 mW
     - 129.3 mW
     - record
   * - Throughput, row of 64 candidates
     - 64 / ``LANES`` core cycles (``row_issue_ratio`` at most 1.015)
     - 32 cycles at two lanes (ratio 1.0), 2,441 profiles of 2,048 rows/s
     - the same
     - record
   * - Setup at 6.25 ns and 10 ns, slow corner, 5% OCV
     - slack at least 0
     - +0.034 ns (ingress C grid interpolation)
     - +0.086 ns
     - record
   * - Hold, both modes, three corners
     - slack at least 0
     - +0.075 ns (fast corner)
     - +0.075 ns (fast corner)
     - record
   * - Port budgets, functional mode
     - ``cam_*`` 4.0 ns, ``pt_*`` 2.5 ns (``tce``); 5.0 and 3.0 ns
       (``tce_eco``)
     - met (slack above)
     - met (slack above)
     - record
   * - Router violations, DRC (main rules), LVS
     - none
     - 0, 0 markers of 590 rules, LVS passes
     - 0, 0 markers of 590 rules, LVS passes
     - release
   * - DRC with the kit's extra rules
     - none
     - not run to the end (``runs/drc_full.rst``)
     - not run to the end
     - ``runs/drc_full.rst``
   * - Cells added or moved by the ECO
     - at most 3% of the base's placed cells
     - not applicable
     - 0.148% (131 added, 134 moved, 89 resized)
     - record; ``make check_eco_changes``
   * - clk_core insertion delay, routed, slow corner
     - at most 3.0 ns
     - 2.725 ns
     - 2.726 ns
     - ``make check_clock_tree`` and ``_eco``, release
   * - clk_core skew over flop and SRAM clock pins
     - at most 0.6 ns
     - 0.596 ns
     - 0.596 ns
     - ``make check_clock_tree`` and ``_eco``, release
   * - Equivalence of the routed netlist to the RTL
     - proved
     - proved
     - proved
     - ``make equivalence`` and ``equivalence_eco``, release
   * - Scan shift through all 16 chains
     - every chain and flop
     - 28,047 flops, placed and routed netlists
     - 28,047 flops, routed netlist
     - ``make scan_sim``, ``scan_sim_routed``, ``scan_sim_eco``, release
   * - Synthesized cells and area
     - area at most about 1% over 1.0's 3,315,884 um2
     - 147,390 cells, 3,319,886 um2 (+0.12%), 2,579 clock gates
     - the same netlist
     - synthesis of commit 339f487
   * - Outline
     - at most 5,600,000 um2, width to height 1.59 to 1.61, 1.0's die
     - 2,981.76 x 1,863.54 um, 5,556,629 um2, 1.6001
     - the same
     - record
   * - Static IR drop
     - at most 3% per rail
     - 0.15% (1.79 mV)
     - 0.15% (1.79 mV)
     - release
   * - Line and branch coverage, mutants
     - 90%; 85% of 30 and 70% of 20 in control logic
     - 97.5% lines, 96.3% branches; 28 of 30, 16 of 20
     - the same
     - release
   * - CI
     - passes within about 30 minutes
     - 23 of 24 steps passed in 1,868 s at commit 09d338d; the clock check
       that failed there was mended in commit 8c200c6
     - in the same run
     - CI dry run

Power by class at the workload, in mW, at the typical corner
(``runs/power.rst``). The 1.0 column is 1.0's release run.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0
     - 1.1 ``tce``
     - 1.1 ``tce_eco``
   * - sequential
     - 79.7
     - 60.1
     - 60.1
   * - clock
     - 48.3
     - 47.7
     - 47.7
   * - combinational
     - 11.4
     - 11.9
     - 12.0
   * - macro
     - 9.6
     - 9.6
     - 9.6
   * - leakage
     - 0.04
     - 0.10
     - 0.10
   * - total
     - 149.0
     - 129.2
     - 129.3

Both revisions carry the same spare and decoupling cells.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Record
   * - spare cells in 85 clusters (NAND2, NOR2, inverters, buffers, a
       multiplexer, AND-OR, OR-AND, two flops with reset and their ties)
     - 1,700 (1,275 gates and flops, 425 tie cells), 1.0% of 178,643 placed
       cells
     - ``runs/spare_cells.rst``, ``build/views/*/tce_spares.csv``
   * - ``sg13g2_decap_8`` and ``sg13g2_decap_4`` in the rows before
       detailed routing, plain fill in the rest
     - 66,775 ``decap_8`` and 19,847 ``decap_4`` in ``tce`` (2.72 nF,
       0.061 mW of leakage at the typical corner); 66,606 and 19,917 in
       ``tce_eco`` (2.72 nF)
     - ``runs/decap_fill.rst``

Runs
~~~~

The record run and the three release runs, of which the first failed, the
second was lost and the third gave the release figures above, are in
``runs/signoff.rst`` (section "Release 1.1"). The attempts with the kit's extra DRC rules are in
``runs/drc_full.rst`` (section "Release 1.1"). The power changes are in
``runs/power.rst`` (section "Changes"), the spare cells in
``runs/spare_cells.rst`` and the decap fill in ``runs/decap_fill.rst``. The
clock tree and the mutant draw of 1.1 are in ``runs/clock_tree.rst`` and
``runs/mutants.rst`` (section "Release 1.1" of each).

Release 1.0
-----------

Release 1.0 is commit 827a330. It holds both revisions, the base and the
pin-move ECO on its routed database, with their hand-off views.

Build
~~~~~

::

   git clone REPOSITORY tce-1.0
   cd tce-1.0
   git checkout 827a330
   make THREADS=8

Figures and runs
~~~~~~~~~~~~~~~~

The release run and its figures are in ``runs/signoff.rst`` (section
"Release 1.0"), and its power by class in ``runs/power.rst`` (section
"Release 1.0"). The limits have since gained the power goal of at most
134 mW, which 1.0 does not meet at 149.0 mW, so 1.0 is signed off only
against the limits of its own commit.
