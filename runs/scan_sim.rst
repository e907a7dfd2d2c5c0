Scan shift simulation of the placed netlist
===========================================

``make scan_sim`` writes the netlist of the placed database, traces every
chain back from its ``scan_out`` pin through buffers and inverters, and
simulates the netlist with the kit's cell and SRAM models, timing blocks left
out. Both clocks run at 40 ns with ``scan_en`` and ``test_mode`` high and
both reset pins high. Each chain shifts its own pseudo-random pattern for the
longest chain plus 16 cycles, then a second pattern for the longest chain
plus 23 cycles. Every ``scan_out`` must show its chain's input delayed by
exactly the length that the stitch step printed in the placement log, from
the first cycle at which that input can arrive. At the end of each pattern
every flop of every chain must hold the bit that its position gives. The
traced chains must match the printed lengths, start at their own ``scan_in``
and hold every scan flop of the netlist.

First run
---------

The first run took the database placed from the two-lane netlist with 43
instantiated clock gates and 27,381 flops. All 16 chains passed:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
     - Compared cycles
     - Errors
   * - 0, 2, 4, 7, 9, 11
     - ``clk_core``
     - 1,799
     - 1,841
     - 0
   * - 1, 3, 5, 6, 8, 10, 12, 13
     - ``clk_core``
     - 1,800
     - 1,840
     - 0
   * - 14, 15
     - ``clk_peak``
     - 1,093, 1,094
     - 2,547, 2,546
     - 0

The run is 3,639 cycles and takes about 8 s of simulation, plus 3 s for the
trace and under 1 s for the netlist.

Inferred clock gates
--------------------

The next run took the database placed from the netlist whose synthesis
infers clock gates (28,047 flops, 1,822 clock gates, chains of 1,847 and
1,848 flops on ``clk_core`` and 1,093 and 1,094 on ``clk_peak``). Repair had
put 252 buffers and 204 inverters, in pairs, on the scan paths. Every chain
failed from its first compared cycle::

   scan: chain 14 cycle 1092: scan_out x, expected 1, the input of cycle 0
   scan: chain 0 cycle 1846: scan_out x, expected 0, the input of cycle 0
   scan: chain 0 flop 1 after cycle 1863 holds x, expected 1
   scan: 0 clk_core 1847 1889 1889 3694
   scan: 14 clk_peak 1093 2643 2643 2186

The trace was complete, so the chains are stitched as reported. The cause is
in the clock gates. Synthesis ties the test enable (``SCE``) of all 1,779
gates that it infers to a low tie cell, and only the 43 instantiated gates
take ``test_mode``. In shift those gates pass the clock only when their
functional enable is high, so the flops behind them do not shift. The enable
is unknown in simulation and arbitrary on silicon.

A copy of the netlist in which the 1,779 test enables were moved from the
tie cell to ``test_mode`` passed all 16 chains (3,735 cycles, 8 s). The scan
step now connects the test enable of every gating cell to ``test_mode``
(commit 36d39aa) and prints ``scan: 1779 of 1822 clock gates get their test
enable from test_mode``. The database placed after it passed all 16 chains
with the same lengths::

   scan: 0 clk_core 1847 1889 0 0
   scan: 14 clk_peak 1093 2643 0 0
   scan: 3735 cycles of 40.0 ns, 28047 flops in 16 chains
   scan: PASS

.. list-table::
   :header-rows: 1

   * - Netlist
     - Clock gates with ``test_mode``
     - Chains passing
   * - placed, inferred clock gates
     - 43 of 1,822
     - 0 of 16
   * - the same, test enables moved to ``test_mode`` in a copy
     - 1,822 of 1,822
     - 16 of 16
   * - placed after the scan step's fix
     - 1,822 of 1,822
     - 16 of 16

Broken copies
-------------

Copies of the netlist with the test enables moved were written with
``tests/scan/scan_chains.py --break`` and simulated with
``make scan_sim SCAN_NETLIST=...``. Both failed:

.. list-table::
   :header-rows: 1

   * - Copy
     - Trace
     - Output errors
     - Flop errors
   * - scan inputs of position 101 of chains 3 and 5 swapped, so both keep
       1,847 flops
     - chain 3 starts at ``scan_in[5]`` and chain 5 at ``scan_in[3]``
     - 935 on each
     - 1,843 on each
   * - scan input of position 101 of chain 3 left open
     - 1,747 flops, open scan input
     - 1,889 (``scan_out[3]`` stays unknown)
     - 3,494

The swap keeps both lengths, so only the separate pattern of each chain
shows it at the outputs. A third copy, in which one scan input of chain 4
skips the second inverter of its pair, passed as it should, with 1,577 flops
and ``scan_out[4]`` holding inverted data.

Not checked
-----------

The simulation has no delays, so shift timing (hold between neighbours of a
chain across clock gates and domains) is left to the sign-off timing of the
shift mode. Capture cycles (``scan_en`` low) and the reset pins under tester
control are not simulated.

Routed netlists
---------------

The routed netlists carry the route stage's hold delay cells
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``) on the chains. The first run on the
ECO's routed netlist (``make scan_sim_eco``) traced only part of chains 2 to
13 (22 to 1,007 flops of about 1,847) because the trace stopped at the first
delay cell, and the simulation failed with 6,329 errors against the traced
order. The trace now follows the delay cells as it follows buffers. On the
routed base of commit cf0231f both ``make scan_sim_routed`` and ``make
scan_sim_eco`` then passed, each with 28,047 flops in 16 chains shifted
over 3,735 cycles of 40 ns (``build/scan_sim_eco/sim.log``)::

   scan: 3735 cycles of 40.0 ns, 28047 flops in 16 chains
   scan: PASS

Spare flops on a chain
----------------------

A spare flop that a metal change puts to use stands on a chain behind the
spare mux of its cluster. The trace takes the pair as one chain element,
and the lengths come from the chain report named by ``SCAN_REPORT``. The
runs on a copy with such an element, and on one whose mux select is tied
low, are in ``runs/scan_spare_element.rst``.
