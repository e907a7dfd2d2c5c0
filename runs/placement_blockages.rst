Partial blockages and the legalizer
===================================

The floorplan limits placement density in the window channels (50%), the
strip gaps (40%) and the spine with partial placement blockages. The first
placements kept these blockages until detailed placement. Global placement
honoured their density, but the legalizer treated every partial blockage as a
hard one and moved all cells out of the channels and the spine, up to 730 um
away. The logic that the plan puts there (capture registers, arbiter, write
scheduling, return multiplexers) then sat round the window's southern edge.

The run used the four-lane netlist of the RTL at commit ec173aa (245,527
cells, 3.605 mm2 of cells and 0.745 mm2 of macros), ``make place`` with 8
threads, the timing-driven global placement, stitching, ``repair_design`` and
detailed placement of ``flow/place.tcl``. The second row removes the
blockages once global placement has used them (commit 6a3b0fa). Both read
slow-corner timing with ideal clocks, the uncertainties and the 5% derates of
the functional SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Blockages kept
     - Blockages removed before legalization
   * - Cells in channel 0 / in the spine
     - 0 / 0
     - 1,398 / 7,350
   * - Legalization displacement, mean / max
     - 28.3 um / 733.5 um
     - 2.1 um / 139.7 um
   * - Wire length added by legalization
     - 23%
     - 2%
   * - Setup WNS / TNS
     - -3.855 ns / -413.1 ns
     - -0.523 ns / -33.2 ns
   * - Hold WNS (no repair yet)
     - -0.593 ns
     - -0.715 ns

The detailed placement report of the first run::

   average displacement       28.3 u
   max displacement          733.5 u
   original HPWL        12548493.8 u
   legalized HPWL       15468169.6 u
   delta HPWL                   23 %

The blockages now shape global placement only. The floorplan check measures
the placed density in each channel, gap and the spine against the blockage's
limit (5 points of slack for legalization), so a blockage that stops working
shows there. Later stages that legalize again (clock tree, timing repair) see
no blockages, and their density in these areas is not checked yet.
