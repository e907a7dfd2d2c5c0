Placement of the two-lane netlist
=================================

The synthesized netlist of commit ebb3ed3 (two lanes, 182,439 cells, 27,381
registers, 2.786 mm2 of cells and 0.745 mm2 of macros) was taken through
``make place picture`` with 8 threads, with the settings of commit 2ecedfb.
The run decided the spine density and gives the first figures at placement.
Timing is read at the slow corner (1.08 V, 125 C) with ideal clocks and the
functional SDC, whose uncertainties (0.19 ns on ``clk_core``, 0.30 ns on
``clk_peak``) and 5% derates apply.

.. image:: place.png

The picture shows placement density in 40 um bins, red near 70% and blue
near 20%, with the flow of commit b6c543f. The window columns sit flush with
the north edge beside the spine, and the strip of delay A, delay B and grid C
stands 120 um off the west edge with grids A and B on the delays. The small
box on the south edge is the region of the point output flops.

Floorplan
---------

The floorplan stage prints its derivation::

   floorplan: cells 2786314 um2, 13 macros 744912 um2
   floorplan: core target (2786314 + 744912) / 0.62 = 5695526 um2
   floorplan: margins 20.16 x 22.68 um, 496 rows of 3.78, 6317 sites of 0.48
   floorplan: core 3032.16 x 1874.88 um, 5684936 um2
   floorplan: die 3072.48 x 1920.24 um, ratio 1.6000
   floorplan: starting utilization 62.12%

The 20 um margin is rounded up to whole sites (20.16 um) and rows
(22.68 um), since rows start on the row grid from the die corner. The scan
stage swapped all 27,381 flops for scan flops (26,762 ``sg13g2_sdfrbpq_1``,
619 ``sg13g2_sdfrbpq_2``). The stitch after global placement built 16 chains:
1,799 to 1,800 flops on each of the 14 ``clk_core`` chains and 1,093 to 1,094
on the two ``clk_peak`` chains. Of the 59 synchronizer first stages none
ended a chain. ``scan_en`` reaches every scan flop through 4,805 buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Wall time, floorplan stages
     - about 1 s each
   * - Wall time, placement (global, stitch, repair, legalization)
     - 18 s, 22 s with the congestion route
   * - Starting utilization (netlist cells and macros over the core)
     - 62.12%
   * - Utilization after placement (scan flops and repair buffers included)
     - 70.8%
   * - Setup WNS / TNS
     - -0.222 ns / -4.34 ns
   * - Hold WNS / TNS (before any hold repair)
     - -0.695 ns / -283.2 ns
   * - Global-route overflow over the adjusted capacity
     - 1,476 tracks, all within the raw capacity
   * - Slew, capacitance and fanout violations
     - none

The setup misses are in the reprojection lanes, from a compare register
through the lane's result logic::

   u_verify.u_lane[0].u_pipe.result_xm[3]$_DFF_P_/D     5.70    5.92   -0.22 (VIOLATED)
   u_verify.u_lane[0].u_pipe.result_xm[0]$_DFF_P_/D     5.73    5.92   -0.19 (VIOLATED)
   u_verify.u_lane[1].u_pipe.divide[0].remainder_previous[15]$_DFF_P_/D  5.70  5.88  -0.18 (VIOLATED)

Every hold miss is an SRAM data input, whose hold at the slow corner is about
1 ns, as the plan expects. Hold delay belongs to the clock-tree stage::

   u_verify.u_window.u_bank[2].u_high.u_macro/A_DIN[23]    0.99    0.30   -0.70 (VIOLATED)

The crowded routing sits at the mouths of channels 0 and 2 into the spine,
about 1,450 to 1,600 um up, where each bank's read and write data meet the
return multiplexers. It is the risk that the plan names for the channel
mouths. The placed density is 37 to 39% in the channels, 37% in the spine and
27 to 31% in the strip gaps.

Spine density
-------------

With 65% allowed in the spine, three placement seeds gave the figures below,
and 50% was then tried on the same three seeds. The lower limit gave better
timing on average and about the same overflow, so the spine is now limited to
50%. Three draws a setting are few; the spread between seeds is as large as
the difference between the settings.

.. list-table::
   :header-rows: 1

   * - Spine limit
     - Seed
     - Setup WNS
     - Setup TNS
     - Overflow (tracks)
   * - 65%
     - 1 / 2 / 3
     - -0.684 / -0.617 / -0.633 ns
     - -29.9 / -7.5 / -11.5 ns
     - 1,291 / 263 / 877
   * - 50%
     - 1 / 2 / 3
     - -0.222 / -0.591 / -0.300 ns
     - -4.3 / -18.8 / -8.2 ns
     - 1,476 / 539 / 564

Scan flop sizing
----------------

The layout's dont-use list keeps the scan flops (``sg13g2_sdf*``) from
synthesis, so that placement cannot size them. Freeing all but
``sg13g2_sdfrbp_2`` was tried on the same floorplan and three seeds. It gave
-1.017 / -0.492 / -0.345 ns of WNS and -46.8 / -22.2 / -9.2 ns of TNS, worse
on average than the figures above, so the list stays as it is at placement.
The lane 0 compare path was the worst in every draw. It runs through about 35
cells from ``compare_row`` to ``result_xm``, with a flop driving 0.10 pF of
wire at the start, and is the first candidate for timing repair or a
pipeline change.

Point output flops
------------------

The plan keeps the flops behind the point output pins at the east end of
their pin group, so that the later move of these pins into the east quarter
finds them within reach. Placement now holds the 98 flops that drive
``pt_*`` outputs in a region of 240 x 60 um centred on the east end of the
group (x = 2,141 um, the east quarter starting at 2,304 um). They were placed
between x = 2,022 and 2,244 um. Over three seeds the region cost nothing that
the spread between draws does not hide:

.. list-table::
   :header-rows: 1

   * - Seed
     - Setup WNS
     - Setup TNS
     - Overflow (tracks)
   * - 1 / 2 / 3
     - -0.410 / -0.230 / -0.540 ns
     - -16.5 / -10.3 / -12.8 ns
     - 4,151 / 0 / 946

The overflow of seed 1 sits at the mouths of the east column's channels into
the spine, not at the region.

Power grid
----------

With the SRAM grid on the macros' own 10 um halo, the grid builder left the
first Metal1 rail above delay A (y = 321 um, x 710 to 873 um) without a via
to the TopMetal1 straps over two strap pitches, and dropped one Metal5 to
TopMetal1 via at the delay's edge. A 2 um halo for the SRAM grid cleared
both, and both supply nets pass ``check_power_grid``. The static drop was not
analysed.

Checks
------

``make check_floorplan`` passed on this placement::

   ok   starting utilization 62.12% (netlist cells 2786314 um2, macros 744912 um2)
   info placed utilization 70.77% (cells and macros over the core)
   ok   macros: window flush north beside a 460.00 um spine, strip at 173.88 um
   ok   keep-outs: no row or cell in a halo, no capped channel mouth
   ok   pins: all on the south edge, camera A, B, C, then the point output from the west
   ok   pins: east quarter holds 38 pins and 137 free slots
   ok   chains: 16, clk_core 1799 to 1800 flops, clk_peak 1093 to 1094 flops
   ok   scan_en reaches every scan flop through a buffer tree
   1 passed, 0 failed: floorplan check

The early sign-off on this DEF (``signoff run signoff/tce.toml --early
build/layout/place/tce.def``) could not read it. Sign-off loads the kit's
default views, which are the flow platform's technology LEF, and that LEF
names the TopMetal1 via rule ``viagen56`` where the kit's own LEF, which the
layout reads, names it ``viaTop1Array``::

   ERROR placement    0 of 1 items passed, 4 s
           error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

A trial configuration, not committed, that adds a ``[platform]`` table with
the kit's technology and cell LEFs (``lef``, technology first) passed every
check that an early run makes::

   PASS  exceptions   3 of 3 items passed, 212 s
   PASS  constrained  19 of 19 items passed, 212 s
   PASS  sdc          23 of 23 items passed, 212 s
   SIGNOFF PARTIAL tce_pdk_lef (not signed off): 4 passed; not applicable: placement

The sign-off configuration needs that table before the early step of CI can
pass on a placed DEF.

Not run here: timing repair, the clock tree, hold repair, detailed routing,
the IR-drop analysis and the fast corner. The first stitch looked for a
``stage2`` register beside each ``stage1``, which synthesis names after the
synchronizer's output (``q``), and so saw only 1 of the 59 first stages; the
name ``stage1`` alone now marks them (commit dcf0e96).
