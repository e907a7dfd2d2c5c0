The 170 MHz grade
=================

The grade closes the logic of release 2.0 at clk_core 5.882 ns on 2.0's
outline, pins and macro placement. This record holds the timing assessment
of both 2.0 revisions at that period, the trial synthesis, and the decision
run, which missed its bars three times. Main therefore stays at 160 MHz, and
the sign-off of release 2.0 against the limits of the grade lists the period
and the crossing bound in ``tb/pending``.

Every run below was made on the builds of commit 2ac8a41 (release 2.0 at
6.25 ns) or on a working tree built from it, at 8 threads, with the locked
limits of the grade. The figures are the slow corner with 5% OCV and the
clk_core uncertainty of 0.19 ns.

Assessment of release 2.0 at 5.882 ns
-------------------------------------

Sign-off's slack check (``signoff run ... --only slack``, each revision in
its own folder) extracted both routed revisions of the main build. ``make
grade_timing`` then timed each revision with its slow-corner SPEF
(``GRADE_SPEF_BASE`` and ``GRADE_SPEF_ECO``) and the constraints of the
grade (the functional and shift SDCs with every 6.25 ns bound at 5.882 ns):
``scripts/timing_classes.tcl`` writes each endpoint's worst setup path, and
``scripts/timing_classes.py`` groups the endpoints by class. The grouping
exits 1 on a table without the endpoint columns (run once on such a table).
A path is a crossing when its clocks differ or it starts at an asynchronous
input, a port path when it starts or ends at a port, a read capture when it
starts at an SRAM, part of the allocation loop when it starts at a lane's
issue register or the window's grant and write state, an SRAM input or a
clock-gate enable by its endpoint, and otherwise a logic stage of the unit
of its endpoint.

Functional mode, base revision: 718 of 59,743 endpoints fail, worst
-0.195 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst (ns)
     - Worst path
   * - SRAM read captures
     - 672
     - 656
     - -0.195
     - ``u_ingress_b.u_grid.u_macro/A_DOUT[3]`` to ``grid_captured[3]``
   * - lane logic stages
     - 11,771
     - 48
     - -0.191
     - ``compare_row[65]`` to ``choose_near[4]`` (lane 1)
   * - ingress B, A, C logic stages
     - 13,511
     - 14
     - -0.071
     - ``u_ingress_b.s3_top[29]`` to ``s4_step[56]``
   * - candidates, triangulator
     - 4,334
     - 0
     - +0.010
     - ``issue_index`` to ``slot_pair[0]``
   * - port paths
     - 755
     - 0
     - +0.193
     - ``pt_tready`` to ``u_egress.pt_tdata[87]``
   * - clock-gate enables
     - 1,980
     - 0
     - +0.326
     - ``u_ingress_c.out_offset[1]`` to ``clockgate$_768/GATE``
   * - bank allocation loop
     - 1,081
     - 0
     - +0.345
     - lane 0 ``issue_valid`` to ``u_window.c_written[15]``
   * - SRAM inputs
     - 817
     - 0
     - +2.334
     - ``u_delay_b.beats_held[0]`` to ``B_MEN``
   * - crossings and asynchronous inputs
     - 206
     - 0
     - +2.883
     - ``u_config_fifo.storage[0].word[32]`` to ``r_data[32]``

The lane failures are the compare stage (``compare_row`` and ``compare_xc``
to ``choose_near``, -0.191 ns) and the lane products fed from the
configuration registers (``cfg`` to ``x_d_low`` and ``x_row``, -0.12 ns).
The pin-move revision fails at 752 endpoints, worst -0.214 ns: the same
classes, and 32 port paths from ``pt_tready`` to the output register. Shift
mode has no failing endpoint in either revision (worst +2.883 ns).

Endpoints slower in the pin move (G4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/grade_170_losses.tsv`` (written by ``scripts/timing_classes.py
--losses``) lists the 562 endpoints whose pin-move slack is below their base
slack and below +0.3 ns. Only 96 lost more than 0.02 ns, all of them paths
from ``pt_tready`` to the egress output register, which lost 0.340 to
0.708 ns (``pt_tdata[87]``: +0.193 ns in the base, -0.214 ns in the pin
move). 0.5 ns of that is the wider budget of the pin move (3.0 against
2.5 ns), the rest the wire to the east quarter. The path ran through the
load-enable and data-select logic of the register (a ``sg13g2_a22oi_1``
driving 0.044 pF took 0.512 ns). A 3.0 base needs at least 0.40 to 0.77 ns
on these endpoints.

Trial synthesis
---------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Buffers
     - Registers
     - Cell area (um2)
   * - 2.0, synthesized at 6.25 ns
     - 146,869
     - 4,334
     - 28,048
     - 3,308,901
   * - 2.0 RTL synthesized at 5.882 ns
     - 148,612
     - 7,026
     - 28,048
     - 3,333,740
   * - grade RTL synthesized at 6.25 ns
     - 146,483
     - 4,473
     - 28,132
     - 3,311,736

The counts include the 13 macros (sign-off counts 146,856 for 2.0).
Synthesis at 5.882 ns spent 1,743 cells, most of the cell budget, on
buffers, and its estimate missed only at a delay read (-0.02 ns). Its
netlist placed no faster than 2.0's at the same period (+0.111 ns both, with
the planned SRAM leads), so attempts 2 and 3 synthesized at 6.25 ns
(``SYNTH_CORE_PERIOD``) and left the grade to layout.

The grade's RTL changes two paths of the assessment. The lane registers the
bounds of the tolerance window with the row (``compare_low`` and
``compare_high``, 84 flops), so that a slot is near by two comparisons
beside the distance, not after it (-350 cells). The egress forms the next
word and the load request of the output register from registered state, so
that ``pt_tready`` only selects between the held and the next word
(-36 cells). With a 6.25 ns bench clock (the grade's bench clock fails the
locked bench, below), the locked bench passed all 16 items, coverage was
97.5% of lines and 96.5% of branches, and the mutant bars 96.7% (29 of 30)
and 80% (16 of 20), with the same survivors as 2.0.

Decision run
------------

Each attempt took its netlist through placement, the clock tree stage and
global route in a build folder of its own, on 2.0's floorplan. Attempt 3's
changes to the flow, constraints, RTL and ``design.json`` are kept in
``runs/grade_170_attempt3.patch``, the difference of its working tree from
commit 4c4a732. Applied with ``git apply``, it rebuilds attempt 3 with ``make
build/layout/route/1_global.odb`` after ``SYNTH_CORE_PERIOD=6.25 make synth``
(synthesis reads the period from its environment, and the later stages
must not). Placed setup
times each SRAM clock pin at its planned lead (0.15 ns grids, 0.2 ns window,
0.35 ns delays) as a negative latency. The tree stage sets each lead from
the read slack after the tree, with the earliest SRAM pin at most 0.55 ns
ahead of the latest flop in place of 2.0's fixed cap of 0.3 ns. The
reference is main's 2.0 build on this machine (at 6.25 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Placed setup (ns)
     - Latest flop after the tree (ns)
     - Worst after the tree (ns)
     - Global-route setup (ns)
     - Edges / tracks over capacity
     - Channel mouths (gcells / tracks)
   * - 2.0 at 6.25 ns (reference)
     - +0.195
     - 2.606
     - +0.203
     - +0.141
     - 1,204 / 2,506
     - 86 / 301
   * - 1: 2.0 RTL at 5.882 ns
     - +0.111
     - 2.724
     - -0.043
     - -0.087
     - 1,587 / 3,684
     - 120 / 552
   * - 2: grade RTL, captures delayed as tree skew
     - +0.111
     - 3.462
     - -0.057
     - -0.209
     - 1,953 / 4,116
     - 158 / 416
   * - 3: grade RTL, captures delayed by buffers
     - +0.111
     - 2.908
     - -0.034
     - -0.024
     - 1,453 / 3,356
     - 91 / 266

No run overflowed. Attempt 1 moved every SRAM pin to the skew bound and
still missed: the tree came out 0.12 ns later at its late end than 2.0's
(the result registers of lane 1, 2.67 to 2.73 ns), so the bound held every
SRAM pin at about 2.17 ns, and the window reads missed by 0.087 ns after
global route. Attempt 2 gave the capture flops of each read a planned delay that
the tree builder was to build as skew. It built the whole tree later, to
3.462 ns, over the 3.0 ns insertion limit. Attempt 3 delayed the capture
flops by buffers after the tree (0.15 ns window, 0.23 to 0.26 ns grids,
0.34 to 0.36 ns delays, 185 buffers) and raised the cap of bank 3's channel
to 40%, as bank 2's. It came closest: -0.024 ns after global route (tns
-0.418 ns), with window reads of bank 0 as its worst paths. It still misses four bars: the delay captures
became the latest flops (2.912 ns), so the skew over flop and SRAM pins was
0.557 ns against the bound of 0.55 ns and the insertion 2.912 ns against the
limit of 3.0 ns; window reads stayed below 0 after the tree; and 1,453 edges
were over capacity against 2.0's 1,204.

Placement probes, each only the place stage (GRT-9010 after placement)

.. list-table::
   :header-rows: 1

   * - Probe
     - Placed setup (ns)
     - Edges / tracks over capacity
   * - 2.0 at 6.25 ns (reference)
     - +0.195
     - 437 / 1,109
   * - 2.0 netlist at 5.882 ns, seed 1
     - +0.111
     - 444 / 1,219
   * - 2.0 netlist at 5.882 ns, seed 2
     - +0.111
     - 1,165 / 2,482
   * - grade RTL (egress only), seed 1 and seed 2
     - +0.099 and +0.111
     - 1,211 / 2,577 and 1,403 / 2,951
   * - grade RTL, seed 1 (attempt 2 without capture delays)
     - +0.069
     - 1,515 / 2,876
   * - grade RTL, capture delays and bank 3 cap (attempt 3)
     - +0.111
     - 1,353 / 3,129
   * - grade RTL, global placement without timing
     - +0.038
     - 1,061 / 2,461

The congestion after placement varies with the seed as much as between
the netlists: 2.0's own netlist gives 444 or 1,165 edges. 2.0's floorplan
figures are a favourable draw, and a bar taken from a single draw of them
cannot separate the grade's changes from noise. Where the grade's
placements crowd is always the same: both ends of the channels of the
east banks, where the window's read data leaves for the lanes. During
global placement, the unbuffered return path from a bank's capture
registers to a lane's ``compare_row`` reads -0.24 ns, and timing-driven
placement weights it and draws cells to those ends.

Cause and outcome
-----------------

The grade's logic closes after global route within 0.024 ns, but not its
clock. With the SRAMs led from a tree whose late end lies 0.1 to 0.3 ns
later than 2.0's, the window and delay reads need more lead than the skew
bound of 0.55 ns leaves, and delaying their capture flops makes these the
latest sinks. Three attempts missed, so main stays at 160 MHz on release
2.0. A next plan would need to build the late end of the tree earlier (the
trunk from the east quarter and the branches behind the lanes' result gates),
size the capture delays to the room under the latest flop, and judge
congestion against several placements of 2.0 rather than one.

The bench of release 2.0 cannot pass at 5.882 ns. It releases
``rst_core_n`` by a nonblocking assignment at a clk_core edge t and counts
the rise of ``cam_x_tready`` from t + Tc, as if the design took the release
at the next edge. The design takes it at t itself, because its clock reaches
the first stage of the core's reset synchronizer through gate models a delta
after the bench's own clock. At 5.882 ns and the bench's reset phase,
t = 185.283 ns and the rise at 1,727.371 ns comes 1,542.1 ns after t, inside
the specification's bound of 1,537.6 to 1,547.6 ns, but reads 1,536.2 ns
from t + Tc, so every one of the 12 runs fails. (This record first gave the
cause as a release 0.365 ns before an edge; the release is at the edge.) At
6.25 ns the same count reads 1,634.2 ns, which still lies inside the bound.
``make reset_phase`` at 5.882 ns (``CORE_PERIOD=5.882``), whose releases
fall between edges, holds the RTL to the bound at 136 release phases:
every rise came 1,537.626 to 1,547.494 ns after E. Coverage and mutants
need passing bench runs, so no sign-off of the grade could pass with that
bench. Release 2.1 drives every bench input 0.4 of a period after its
clock's edge, so that E is the next clk_core edge after the release, and
that bench passes every run at 5.882 ns on the RTL
(``runs/testbench_2_1.rst``).

Not run
-------

- Power of the grade (G3). Sign-off's power check on attempt 3's placed
  netlist stopped twice: at 5.882 ns its workload run fails the locked
  bench, and with a 6.25 ns bench clock its extraction found no routed net,
  since the check needs a routed layout.
- The pin-move ECO on any attempt, so the G4 endpoints were not timed in a
  grade layout.
- Detailed routing, since no attempt met the global-route bar.
