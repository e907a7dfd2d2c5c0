Four-state reset check
======================

``make xcheck`` runs ``tests/xcheck/reset_x_tb.sv`` in the simulator in four
states, first on the RTL and then on the synthesis netlist. Every register
starts unknown. The stream inputs carry unknown data, user and last bits with
tvalid low, and scan_in is unknown. Both resets are held for 64 clk_core
cycles and released, then rst_core_n and rst_peak_n are each asserted alone
for 64 cycles of their own clock. From 20 clk_core cycles after the first
assertion to the end, the outputs below are sampled at every falling edge of
both clocks and must be 0 or 1, and every cam_x_tready must have risen within
1,000 clk_core cycles after each reset.

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
   * - cam_a_tready, cam_b_tready, cam_c_tready
     - clk_peak
   * - pt_tvalid, pt_tlast
     - clk_core
   * - scan_out (tied low in the RTL, chain outputs after stitching)
     - none

The 20-cycle start covers the reset's path to the outputs. rst_core_n
reaches the core only after clk_peak has acknowledged it, which takes about
three clk_peak cycles and three clk_core cycles (about 50 ns) before pt_tvalid
is reset.

Both runs use the kit's Verilog models of the three SRAM macros and of the
standard cells with timing blocks left out, including the kit's model of the
clock-gate cell, and no project model.

Results
-------

Run at commit 243473e with the synthesis netlist of that commit (two lanes,
inferred clock gates, 148,708 cells).

.. list-table::
   :header-rows: 1

   * - Design
     - Samples
     - Unknown
     - Result
     - Run time
   * - RTL
     - 5,224
     - 0
     - pass
     - under 1 s
   * - synthesis netlist
     - 5,224
     - 0
     - pass
     - 2 s
   * - RTL copy with the reset of pt_tvalid removed from tce_egress
     - 5,224
     - 84
     - fail (exit 2 from make)
     - under 1 s

The failing copy was made in the build folder from the RTL with the line
``pt_tvalid <= 1'b0;`` deleted from the reset branch of ``tce_egress``. It
reports an unknown pt_tvalid from the first sample at 125 ns until the core
leaves reset, after which the handshake loads pt_tvalid. The bench printed::

   unknown control output at 125.000 ns on clk_core: cam_tready 000 pt_tvalid x pt_tlast 0 scan_out 0000000000000000
   xcheck: 5224 samples, 84 unknown
   xcheck: FAIL

The simulator's own lines of that run are kept in ``tools/logs/xcheck.txt``.

Not checked
-----------

The placed netlist was not run. Outputs are not checked while a stream carries
traffic, and pt_tdata is left out because it is data, qualified by pt_tvalid.
The check that every tready rises was not itself run on a failing design.
