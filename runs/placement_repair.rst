Setup repair at placement
=========================

Placement of the two-lane netlist (148,597 cells, 28,047 registers, 1,822
clock gates) had only design repair, and the worst ``clk_core`` path missed
by 0.60 ns. It ran from one divider stage of lane 0's reciprocal to the next,
and its start flop drove 0.175 pF of wire with a 1.1 ns slew, because the
scan flops are kept out of sizing and nothing else rebuffered the net::

   u_verify.u_lane[0].u_pipe.divide[2].state.remainder[7]$_DFF_P_/Q   0.175 pF  1.006  1.006 ^
   ...
   u_verify.u_lane[0].u_pipe.divide[3].state.remainder[8]$_DFF_P_/D            6.224
                                                                              -0.602   slack (VIOLATED)

Placement now estimates the wires again after design repair and runs setup
repair (``repair_timing -setup -skip_pin_swap``) before legalization
(commit 600869b). Timing is read at the slow corner with ideal clocks, the
functional SDC's uncertainties and the 5% derates, scan flops and clock gates
in place. Every run used 8 threads and the floorplan of the same netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core WNS / TNS (ns)
     - clk_peak WNS (ns)
     - Hold WNS (ns)
     - Overflow (tracks)
     - Area (um2)
   * - design repair only, seed 1
     - -0.602 / -6.00
     - 1.875
     - -0.695
     - 1,807
     - 3,837,479
   * - setup repair, logic kept, seed 1 (the flow)
     - -0.189 / -1.56
     - 3.006
     - -0.688
     - 2,085
     - 3,828,399
   * - setup repair, cones rebuilt, seed 1
     - -0.188 / -1.59
     - 2.874
     - -0.687
     - 1,720
     - 3,826,563
   * - setup repair, cones rebuilt, seed 2
     - 0.026 / 0
     - 2.630
     - -0.684
     - 1,210
     - 3,825,924

The targets at placement were -0.31 ns on ``clk_core`` and -0.5 ns on
``clk_peak``. Both are met. Letting repair rebuild logic cones (339 of them
on seed 1) gained 1 ps, so the flow keeps the netlist's logic, which the
equivalence proof of the placed netlist then follows without rebuilt cones.
The placement stage takes 26 s to the written database and 51 s with the
congestion route.

Remaining misses
----------------

All 19 ``clk_core`` endpoints that still miss are SRAM read captures, 13 in
the window banks and 6 in the delays. No logic path misses::

   u_verify.u_window.u_bank[2].u_low.u_macro/A_DOUT[30]   5.420  5.420 ^
   rebuffer11195/X (sg13g2_buf_1)                          0.145  5.565 ^
   rebuffer28685/Y (sg13g2_inv_4)        0.147 pF          0.147  5.712 v
   rebuffer28686/Y (sg13g2_inv_4)                          0.201  5.913 ^
   u_verify.u_window.u_bank[2].captured[30]$_DFF_P_/D             5.913
                                                                 -0.189   slack (VIOLATED)

These wait for the SRAM clock pins to be clocked 0.3 to 0.4 ns ahead of
their capture flops in the clock tree stage. Two things lengthen them and
are open. The capture flop is not at the macro's pins but at the end of
0.147 pF of wire, and every window macro output gets a buffer at the pin,
because the flow platform's slow Liberty of the 64x64 macro gives
``A_DOUT`` a maximum capacitance of ``"6.4e-14"`` (a quoted string, read as
almost 0 pF), where the kit's view has 0.064 pF. Design repair reports the
limit unmet at all 512 window outputs, and the placed design's electrical
report lists them.

The worst logic path has 0.022 ns of slack. It runs through grid
correction A, from ``u_ingress_a.s1_x[14]`` to
``u_ingress_a.s2_bottom_step[16]`` through 32 cells (2 of them buffers) after the flop and
arrives at 5.660 ns. The lane reciprocal path of the first run now has
0.442 ns.

Not run here: the clock tree, hold repair, the fast corner and routing. Hold
misses at placement are all SRAM data inputs and are left to the clock tree
stage. Seed 2 was run with rebuilt cones only.
