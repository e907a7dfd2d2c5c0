Clock trees
===========

The clock tree stage (``flow/cts.tcl``) builds both trees on the placed
design, hangs the SRAM clock pins back on the ``clk_core`` tree ahead of
their capture flops, reads the SDC again with the tree built, and repairs
setup and hold at the slow and fast corners. ``make check_clock_tree``
(``scripts/check_clock_tree.tcl``) measures ``clk_core`` against 3.0 ns of
insertion delay and 0.6 ns of skew, on late arrivals with the SDC's derates.

The first part of this record is the development of the tree on placement
estimates, when the check counted the clock gates' clock pins among the
sinks. The second part, "On the routed database", gives the present
definition and the figures of record.

The first runs used the placement of the two-lane netlist with the SRAM read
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

On the routed database
----------------------

Definition. Skew is the spread of ``clk_core``'s arrival over the sinks that
launch and capture data: the clock pins of flops and of SRAMs. A clock
gate's clock pin is a branch point of the tree, and the check prints its
arrival as information only. The gate's own timing is held by the
clock-gating setup and hold checks on its enable, which the timer derives
from the ``sg13g2_slgcp_1`` Liberty; the check reports their worst slack in
each mode and fails on a negative one.

Measurement. The check reads the routed database, sets every cut layer to
the technology LEF's resistance (the database holds a tenth of it, see
below), extracts the wires with the kit's rules, scales the capacitance by
1.12 and keeps the resistance, as sign-off's slow-corner parasitics do, and
reads the result back as a SPEF. It runs once in each mode with that mode's
SDC (``func``, ``shift``). CI runs it after routing (step ``clock_check``),
and ``make signoff`` runs it on both revisions.

Gate copies. Until commit f458e9d the tree stage copied every gate with more
than eight flops, or flops spread over 80 um, to keep gate pins inside the
skew band. The runs below decided their removal. All of them read the
database's reduced via resistance and scaled resistance and capacitance by
1.11 each, so they compare with one another but not with the figures of
record further down.

.. list-table::
   :header-rows: 1

   * - Run (routed base, 8 threads)
     - Insertion (ns)
     - Skew, flops and SRAMs (ns)
     - Clock buffers and inverters, gates
     - Gating setup / hold, func (ns)
   * - copies, SRAM lead 0.35 ns (main before f458e9d)
     - 2.118
     - 0.581
     - 9,513 and 4,737 gate pins (644 gates, 2,979 copies)
     - +0.758 / +0.624
   * - A: no copies, lead 0.35 ns
     - 2.603
     - 0.654 (fails)
     - not recorded
     - +1.028 / not recorded
   * - B: as A, with the tree builder's ``-max_skew 0.15``
     - 2.915
     - 0.642 (fails)
     - not recorded
     - not recorded
   * - C: no copies, lead 0.25 ns (commit f458e9d)
     - 2.592
     - 0.476
     - 5,529 and 1,770
     - +1.116 / +0.763

Without copies the clock-gating setup slack grew (+1.116 ns against
+0.758 ns), so no copy was needed for it, and the tree builder keeps the
kit's fanout limit of 8 on the gated branches by buffering them, so no copy
was needed for that either. The skew in A came from the SRAM clock pins,
clocked 0.35 ns ahead of flops that now arrive later; a lead of 0.25 ns (C)
brought them inside the band with the SRAM reads still met (sign-off's
``--only slack,electrical`` on C: setup +0.204 ns at the slow corner).
With the copies gone the routed netlist is proved equal to the RTL in 38 s
(``runs/equivalence.rst``). Clock power at the workload was 70.2 of
171.1 mW with the copies (whole run 5); the figure without them is in
``runs/signoff.rst``.

Via resistance. The route stage, the ECO and this check first extracted
with the database's cut resistance: 2.0 ohm on Via1 to Via4, where the
technology LEF gives 20, and 0.002 ohm once a session sources the flow's
RC settings. Sign-off's extraction sets the LEF's values first. The check
and the extractions for timing in the route stage and the ECO now do the
same through ``scripts/lef_via_resistance.tcl``. With it the clock arrives
about 0.13 ns later at the leaves (insertion 2.592 to 2.726 ns on the same
tree, both with the 1.11 scaling). The route stage's hold repair now works on the same arrivals as
sign-off: a probe on the routed base in the flow's own session, shift SDC
and fast corner, gave the same worst hold path and slack as sign-off
(``scan_in[13]`` to ``u_egress.entry[1584]``, +0.0070 ns) once the
functional SDC's exceptions on the scan ports were taken back, which the
route stage now does before its shift repair (``runs/route.rst``).

Figures of record, base revision, routed, commit of this record's flow at 8
threads (``build/layout/route/check_clock_tree_func.log`` and ``_shift.log``):

.. code-block:: text

   info  parasitics extracted from the routed wires, capacitance times 1.12, resistance times 1
   info  flop   25860 pins, arrival 2.351 to 2.705 ns
   info  macro     13 pins, arrival 2.208 to 2.338 ns
   info  gate    1770 pins, arrival 1.224 to 2.262 ns
   info  clock gating setup worst slack 1.072 ns at clockgate$_748/GATE
   info  clock gating hold  worst slack 0.787 ns at u_verify.u_window.u_bank[3].u_capture_gate.u_cell/GATE
   ok   clk_core insertion delay 2.705 ns, limit 3.0 ns
   ok   clk_core skew 0.498 ns over flop and SRAM clock pins, limit 0.6 ns
   ok   clock gating func setup slack 1.072 ns
   ok   clock gating func hold slack 0.787 ns
   ok   clock gating shift setup slack 18.344 ns
   ok   clock gating shift hold slack 0.787 ns

The 1,770 gates are the ``sg13g2_slgcp_1`` cells that synthesis inferred;
the timer times each one's enable against its clock pin in both modes, and
the worst slacks above come from those checks.

SRAM clock leads on the same extraction, against the mean arrival at each
macro's capture flops (``info  sram`` lines of the same run):

.. code-block:: text

   u_delay_a.u_sram.u_macro                    clock 2.208 ns, 0.263 ns ahead of its 32 capture flops
   u_delay_b.u_sram.u_macro                    clock 2.248 ns, 0.286 ns ahead of its 32 capture flops
   u_ingress_a.u_grid.u_macro                  clock 2.301 ns, 0.206 ns ahead of its 32 capture flops
   u_ingress_b.u_grid.u_macro                  clock 2.277 ns, 0.243 ns ahead of its 32 capture flops
   u_ingress_c.u_grid.u_macro                  clock 2.280 ns, 0.250 ns ahead of its 32 capture flops
   u_verify.u_window.u_bank[0].u_low.u_macro   clock 2.227 ns, 0.256 ns ahead of its 64 capture flops
   u_verify.u_window.u_bank[0].u_high.u_macro  clock 2.338 ns, 0.143 ns ahead of its 64 capture flops
   u_verify.u_window.u_bank[1].u_low.u_macro   clock 2.267 ns, 0.250 ns ahead of its 64 capture flops
   u_verify.u_window.u_bank[1].u_high.u_macro  clock 2.257 ns, 0.260 ns ahead of its 64 capture flops
   u_verify.u_window.u_bank[2].u_low.u_macro   clock 2.246 ns, 0.236 ns ahead of its 64 capture flops
   u_verify.u_window.u_bank[2].u_high.u_macro  clock 2.258 ns, 0.221 ns ahead of its 64 capture flops
   u_verify.u_window.u_bank[3].u_low.u_macro   clock 2.319 ns, 0.250 ns ahead of its 64 capture flops
   u_verify.u_window.u_bank[3].u_high.u_macro  clock 2.307 ns, 0.257 ns ahead of its 64 capture flops

The tree stage aims each lead at 0.25 ns on placement estimates; on the
extracted wires they spread from 0.143 to 0.286 ns.

The ECO revision holds the clock tree, and ``make check_clock_tree_eco``
measures it on the ECO's routed database with the ECO's SDC; its figures
are in ``runs/eco.rst``.

Check on a bad input
--------------------

``make check_clock_tree_bad`` copies the routed database with one flop
(``u_c_fifo.g_write_sync[0].u_sync.q``) taken off its leaf and hung on the
``clk_core`` port's net, routes both nets again, and runs the check on the
copy. The target passes only if the check fails by its skew line. On this
commit's base::

   early flop: u_c_fifo.g_write_sync\[0\].u_sync.q$_DFF_P_ now on clk_core, both nets routed again
   FAIL clk_core insertion delay 3.032 ns, limit 3.0 ns
   FAIL clk_core skew 2.561 ns over flop and SRAM clock pins, limit 0.6 ns
   check_clock_tree_bad: the check fails on the early flop by its skew, as it must

CI runs it as step ``clock_check_bad``.

Release 1.1
-----------

The clock gating of release 1.1 (``runs/power.rst``) put 2,512 inferred
gates on the tree, most of them on the lanes, and the spare cells changed the
placement under it. Each row below is a build of the working tree at
8 threads, measured by ``make check_clock_tree`` on the routed database in
functional mode.

.. list-table::
   :header-rows: 1

   * - Build
     - Flops (ns)
     - SRAMs (ns)
     - Insertion (ns)
     - Skew (ns)
   * - P1: gated lanes, FIFOs and configuration, roots ``sg13g2_buf_16``
     - not kept
     - not kept
     - 2.394
     - 0.618
   * - P2: roots ``sg13g2_buf_4``
     - not kept
     - not kept
     - 2.733
     - 0.538
   * - P2 with spare cells and decap fill (CI dry run of commit 09d338d)
     - 2.244 to 2.820
     - 2.094 to 2.291
     - 2.820
     - 0.726
   * - the same with the tree builder's skew bound at 0.3 ns
     - 2.586 to 3.109
     - 2.439 to 2.772
     - 3.109
     - 0.670
   * - deep gated roots ``sg13g2_buf_16``, SRAM lead 0.2 ns (commit 8c200c6)
     - 2.266 to 2.725
     - 2.130 to 2.344
     - 2.725
     - 0.596

In the build of commit 09d338d the 131 latest flops all hung behind a few
gates with trees of their own. The latest were the 128 write-data flops of
window bank 2, which lie along a 784 um macro: their gate drove a root of
``sg13g2_buf_4``, then two more levels of buffers, and they arrived at
2.803 to 2.820 ns against a median of 2.387 ns over all flops. The earliest
pin was an SRAM clock, 0.32 ns ahead of its captures where the tree stage
had aimed at 0.25 ns.

The tree builder's own skew bound made the whole tree later and the skew no
better, so it was left out. The tree stage now gives the 187 gated roots that
drive further tree buffers an ``sg13g2_buf_16`` and leaves the roots that
drive flops alone at ``sg13g2_buf_4``, and the SRAM clock pins aim 0.2 ns
ahead of their captures. That brought the write-data flops of bank 2 to
2.725 ns and the earliest SRAM pin to 2.130 ns, and the skew to 0.596 ns,
4 ps inside the limit. The margin is small, and a change of placement can
take it away again.

Release 2.0
-----------

The compact outline does not shorten the two terms that set 1.x's skew: the
SRAM clock pins, led 0.2 ns ahead of their captures, were the earliest sinks,
and the write-data flops of window bank 2, behind one gate along a 784 um
channel, the latest. The tree stage now sets each SRAM's lead from its read
capture slack (at most 0.3 ns, the read keeps 0.25 ns, no lead where the
read has more) and moves each bank's write-data gate to the middle of its
registers before the tree is built. The gates had stood 559 to 863 um from
that middle, at their enable logic.

Both builds below are the 2.0 placement of main's flow at 8 threads, routed,
and measured by ``make check_clock_tree`` in functional mode. The first sets
``SRAM_CLOCK_LEAD_MAX=0.2 SRAM_CAPTURE_SLACK=10 BALANCED_GATES=none``, which
gives every SRAM the 0.2 ns lead of 1.x and leaves the gates where placement
put them.

.. list-table::
   :header-rows: 1

   * - Build
     - Flops (ns)
     - SRAMs (ns)
     - Insertion (ns)
     - Skew (ns)
     - Routed setup (layout tool)
   * - 1.x tree stage on the 2.0 placement
     - 2.265 to 2.650
     - 2.165 to 2.356
     - 2.650
     - 0.485
     - +0.213 ns
   * - per-SRAM leads, balanced write-data roots (main)
     - 2.235 to 2.615
     - 2.131 to 2.395
     - 2.615
     - 0.484
     - +0.190 ns

The latest flop moved from bank 2's address register (2.650 ns) to a lane
register (2.615 ns), so the balanced roots took 35 ps off the late end. The
leads followed the read slacks of the tree stage: 0 to 0.05 ns for ingress
C's grid and bank 0's low macro, whose reads had 0.40 to 0.46 ns, and 0.28
ns for delay B, whose read had 0.19 ns. Delay B's pin is now the earliest
sink (2.131 ns), so the early end moved by about as much as the late end,
and the skew stayed at 0.484 ns, 0.116 ns inside the limit against 1.x's
4 ps. The clock gating checks pass with +0.652 ns of setup and +0.772 ns of
hold in functional mode.
