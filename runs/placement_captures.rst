SRAM read captures at the macro pins
====================================

After setup repair at placement every ``clk_core`` miss was an SRAM read
capture, and the worst of them had a buffer, 0.147 pF of wire and two
inverters between ``A_DOUT`` and the flop, about 0.49 ns after the 5.42 ns
read. The specification wants each read captured in a register at the
macro's pins with no logic in between.

Placement now finds the capture flops by tracing from the macro output pins
(a flop whose D is the only load of an output pin), and fixes each one before
global placement in the first free row outside the macro's halo, as near its
pin as the rows allow (up to three rows, ``CAPTURE_ROWS``). The net from the
pin to the flop is kept from repair. The stage prints::

   place: 672 sram read capture flops fixed beside their macro pins

All 672 were found (64 for each window macro, 32 for each grid and delay).
The run used the two-lane netlist of the time, 8 threads and seed 1, and
read timing at the slow corner with ideal clocks, the uncertainties and the
5% derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Captures placed freely
     - Captures fixed at the pins
   * - clk_core setup WNS / TNS
     - -0.189 / -1.56 ns
     - +0.195 / 0 ns
   * - Worst path
     - bank 2 low ``A_DOUT[30]`` to its capture, 5.913 ns
     - delay A ``B_DOUT[19]`` to its capture, 5.531 ns
   * - Hold WNS (before the tree)
     - -0.688 ns
     - -0.691 ns
   * - Overflow over the adjusted capacity
     - 2,085 tracks
     - 1,693 tracks

The worst path is now the read itself::

   u_delay_a.u_sram.u_macro/B_DOUT[19]   0.006 pF   5.531   5.531 ^
   u_delay_a.captured_word[19]$_DFF_P_/D            5.531
   library setup time                     -0.333    5.727
                                                    0.195   slack (MET)

The placement density in the four channels rose from 37 to 39% to 44 to
47%, under their 50% limit.
