Synthesized netlist and the constraints
=======================================

The complete RTL at two lanes (commit 1f3ac23) was synthesized by ``make
synth`` with the functional SDC at the slow corner, and the early sign-off
then judged both modes' constraints on that netlist. The run decided that the
constraints hold as written, and it fixed the crossing entries of the sign-off
configuration.

Synthesis took 19 s of wall time on four threads (44 s of CPU, 0.9 GB).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 182,415
   * - Buffers
     - 10,946
   * - Inverters
     - 27,091
   * - Tie cells
     - 2
   * - Registers
     - 27,381
   * - Clock gates
     - 43
   * - Macros
     - 13
   * - Logic cells (buffers and ties aside)
     - 171,467
   * - Cell area, macros included
     - 3.526 mm2
   * - Standard-cell area
     - 2.781 mm2
   * - Buffer area
     - 0.103 mm2
   * - Macro area
     - 0.745 mm2

Synthesis estimates the clock of 6.25 ns met with 0.11 ns to spare, with its
own estimate of wires, clock tree and port buffers. The latest path runs from
a configuration register (``u_config.cfg[170]``) into the reprojection
pipeline of lane 0. Under ideal clocks with wires by fan-out alone and no
buffering, the same netlist reads -1.53 ns, a figure that leaves all
buffering to layout. Hold is not timed in synthesis.

Early sign-off
--------------

``signoff run signoff/tce.toml --early build/synth/tce.v`` passed lock, sdc,
constrained and exceptions in both modes and at all three corners, in 146 s
with four cores::

   PASS  constrained  19 of 19 items passed, 145 s
   PASS  exceptions   3 of 3 items passed, 145 s
   PASS  sdc          23 of 23 items passed, 145 s
   figures: timed_endpoints=56660 exceptions=8 excepted_endpoints=814 max_delays_ns=6.25

The crossing query of the constraints found these endpoints in functional
mode, every one of them a planned crossing:

.. list-table::
   :header-rows: 1

   * - Launch clock
     - Endpoints
     - Count
   * - clk_peak
     - first stages of the synchronizers into clk_core
     - 27
   * - clk_peak
     - read registers of the three dual-clock FIFOs (``r_data``)
     - 132
   * - clk_core
     - first stages of the synchronizers into clk_peak
     - 30
   * - clk_core
     - the barrier's last-row register (``u_barrier.last_row``)
     - 12

The FIFO words and the last-row register are not behind a synchronizer of
their own, so the sign-off configuration lists them as qualified crossings
with their reasons.

Not checked
-----------

The crossings check needs the final netlist and was not run. Scan chains were
not stitched, so the scan ports drove nothing. The layout tool's own
``check_setup`` lists the two reset synchronizers' first stages as
unconstrained, because the reset pins carry a maximum delay and no input
delay. Sign-off's constrained check accepts that form for an asynchronous
input.
