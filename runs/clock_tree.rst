Clock trees
===========

The clock tree stage (``flow/cts.tcl``) builds both trees on the placed
design, hangs the SRAM clock pins back on the ``clk_core`` tree ahead of
their capture flops, reads the SDC again with the tree built, and repairs
setup and hold at the slow and fast corners. ``make check_clock_tree``
(``scripts/check_clock_tree.tcl``) then measures ``clk_core`` at the slow
corner over every sink: the flops, the clock gates' clock pins and the SRAM
clock pins. Its limits are 3.0 ns of insertion delay and 0.6 ns of skew,
both on late arrivals with the SDC's derates.

The runs used the placement of the two-lane netlist with the SRAM read
captures fixed at the macro pins (commit 015a099) and 8 threads. The figures
below are late arrivals at the slow corner on placement estimates. Each
trial differed from the one before in the one point named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flops (ns)
     - Clock gates (ns)
     - SRAMs (ns)
     - Skew (ns)
     - Insertion (ns)
   * - tree builder alone, fanout 8
     - 2.436 to 2.598
     - 1.213 to 2.212
     - 1.587 to 2.490
     - 1.385
     - 2.598
   * - gates copied to 8 flops each, trunk of eight hand-placed buffers
     - 2.867 to 3.017
     - 2.213 to 2.810
     - taken off
     - 0.804
     - 3.017
   * - the same trunk held in place
     - 2.725 to 2.876
     - 2.086 to 2.671
     - taken off
     - 0.790
     - 2.876
   * - no hand-placed trunk
     - 2.020 to 2.174
     - 1.337 to 1.918
     - taken off
     - 0.837
     - 2.174
   * - gates also copied by spread (80 um), SRAM taps, repair
     - 2.068 to 2.310
     - 1.728 to 2.090
     - 1.718 to 1.954
     - 0.592
     - 2.310
   * - the flow of commit 56c33a3 (taps by net and size, 600 um reach)
     - 2.054 to 2.285
     - 1.715 to 2.059
     - 1.727 to 1.799
     - 0.569
     - 2.285

Clock gates
-----------

The tree builder balances a clock gate as one sink, so the gate's clock pin
is early by the delay of everything behind it. The two lane front gates
clock 2,064 flops each and sat 1.2 to 1.4 ns ahead of the flops, and the 41
other gates with more than eight flops 0.8 ns ahead. Copying every such gate
until each copy clocks at most eight flops left single gates whose few flops
lay far apart (``clockgate$_830`` had one of its seven flops 900 um from the
rest) as the earliest sinks. Gates are now also copied until each copy's
flops span at most 80 um (width plus height), which gave 3,071 copies of 644
gates in the last run. A gate then stays one buffer and one gate delay
ahead of its flops, 0.35 to 0.45 ns, and that lead takes most of the skew
budget. The copies share their gate's inputs, so the function is unchanged.

Trunk
-----

A trunk of eight ``sg13g2_buf_16`` every 300 um, north from the
``clk_core`` pin at x = 2,804 um to the middle height and west to the middle
of the die, added 0.70 ns of insertion delay against the tree builder's own
buffering of the same wire. Left free, the builder moved the trunk buffers
into the middle and chained them; held in place, the path was still slower.
The flow keeps the builder's buffered root wire as the trunk.

SRAM clock pins
---------------

The 13 ``clk_core`` SRAM pins are taken off the clock before the tree is
built. Afterwards each gets a buffer beside its pin, fed from the tree net
and of the size (``sg13g2_buf_2``, ``_4`` or ``_8``) that, timed one by one,
bring the pin nearest to 0.35 ns ahead of the mean arrival at its capture
flops. Candidate nets lie ahead of the gates, within 600 um of the pin and
below the fanout limit. With 400 um and no fanout test the leads ranged from
0.09 ns (delay B) to 0.47 ns, and five tree buffers drove nine loads, which
sign-off's fanout check failed. The stage now prints, for example::

   cts: u_verify.u_window.u_bank\[0\].u_high.u_macro clock at 1.775 ns, 0.350 ns ahead of its 64 capture flops
   cts: u_ingress_b.u_grid.u_macro clock at 1.741 ns, 0.378 ns ahead of its 32 capture flops
   cts: u_delay_b.u_sram.u_macro clock at 1.782 ns, 0.335 ns ahead of its 32 capture flops

and every lead is between 0.335 and 0.389 ns.

Check on a bad input
--------------------

The check was run on the placed database, which has no tree, and on a file
that does not exist. Both failed, with exit status 2 from make::

   Error: check_clock_tree.tcl, 63 clock tree: clk_core reaches its sinks through no buffer, so build/layout/place/tce.odb holds no tree
   Error: check_clock_tree.tcl, 8 clock tree: cannot read build/layout/cts/missing.odb

Not measured here: the trees after routing, where the extracted clock wires
are faster than the placement estimate (a leaf flop at 1.12 ns against
about 2.1 ns), and the SRAM leads on extracted wires.
