Synthesis on the views of sign-off
==================================

Sign-off times the block with the flow platform's copies of the cell Liberty,
the cell and technology LEFs and the 64x64 macro's views, and takes the two
256x32 macros from the kit. The first synthesis read every view from the kit,
whose cell Liberty is a later revision (0.1.4 against 0.1.3) with other
timing tables, and whose technology LEF calls its via rules ``viaTop1Array``
and ``viaTop2Array`` where the platform's has ``viagen56`` and ``viagen67``.
The same difference stopped the early sign-off of a placed DEF that the
layout had built on the kit's technology LEF::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Synthesis now reads the platform's copy of each view where one exists, else
the kit's, so that it builds for the tables that sign-off times with. The RTL
is that of commit 1f3ac23 at two lanes in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit views
     - Sign-off views
   * - Cells
     - 182,415
     - 182,439
   * - Buffers
     - 10,946
     - 10,012
   * - Inverters
     - 27,091
     - 28,563
   * - Logic cells (buffers and ties aside)
     - 171,467
     - 172,425
   * - Standard-cell area
     - 2.781 mm2
     - 2.785 mm2
   * - Estimated slack at 6.25 ns
     - 0.11 ns
     - 0.21 ns
   * - Slack under ideal clocks, no buffering
     - -1.53 ns
     - -1.22 ns
   * - Wall time, four threads
     - 19 s
     - 16 s

The early sign-off on the new netlist passed lock, sdc, constrained and
exceptions again (56,660 timed endpoints, 814 excepted, 162 s with four
cores).

The layout's settings still name the kit's technology and cell LEFs and cell
Liberty, so its placed DEF does not load in sign-off until they follow the
same rule. The early sign-off of a placed DEF was therefore not run.
