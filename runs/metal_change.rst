Metal change of release 1.2
============================

Release 1.2 adds the block's revision to bits 39:32 of every end record and
the ``saturated`` global flag (bit 27) on the spare cells of release 1.1.
``eco/metal.tcl`` applies the change to both routed revisions of 1.1 as the
``make metal`` stage. It connects spare gates, spare flops and their tie
cells, and destroys and reroutes only the wires of the nets it touched.
No cell is added, removed, moved, resized or flipped, no fill is touched and
no antenna diode is inserted. The same spares serve both revisions.

Logic
-----

The 1.1 netlist already holds the terms the flag needs. The clear and reset
of the ``discarded`` flag (net ``_074575_``, low while a core reset, an end
record or an aborted end record is written) is the flag's clear, the record
write (``_014657_``) and the end marker gate its set, and the end-record
select of the queue's write data (``_073172_``) feeds both record bits.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Cluster
   * - residual 4094 on a point record written (13-gate decode of
       ``out_record[83:72]``, ``out_end`` and the record write)
     - 8 ``nand2_1``, 5 ``nor2_1``
     - 22, 23, 35, 36, 47
   * - next state of the flag: ``(flag | set) & ~clear``
     - ``o21ai_1``, ``inv_1``
     - 22
   * - scan mux, select on the scan_en tree
     - ``mux2_1``
     - 22
   * - flag register on ``clknet_leaf_515_clk_core``, reset high
     - ``dfrbpq_1``
     - 22
   * - scan output towards ``u_egress.entry[2004]``
     - 2 ``buf_2``
     - 22
   * - queue write data bit 27 ORed with select and flag
     - ``a21oi_1``, ``inv_1``
     - 22
   * - queue write data bit 32 ORed with select
     - ``nor2_1``, ``inv_1``
     - 23

The stage writes the list of spares it used with their roles and nets
(``spares_used.tsv``); the views' spare list (``tce_spares.csv``) marks them in
its ``use`` column.

Clock and scan
--------------

The nearest ungated leaf with room under the fanout limit, leaf 201, also
fed clock gates, so it clocked the flag at 2.008 ns while every other flop
and SRAM clock pin is clocked from 2.130 ns on, and the skew check read
0.718 ns (slow corner, capacitance times 1.12). The stage
now takes only leaves that drive flops alone and whose flops arrive at least
0.15 ns inside the spread of every flop. Leaf 515 clocks its flops at
2.229 ns against a spread of 2.043 to 2.618 ns (the layout tool's
extraction, before the change).

The flag sits ahead of ``u_egress.entry[2004]`` on chain 11, which grows from
1,847 to 1,848 flops. That flop is clocked behind a queue entry gate 0.23 ns
after the flag, and a direct wire left +0.028 ns of hold at the fast corner.
One spare buffer gave +0.069 ns, two give +0.118 ns.

Results
-------

``make metal THREADS=8`` on the build of commit b732c22 (both revisions in
70 s):

=====================================  ===========  ===========
Figure (layout tool)                   ``tce``      ``tce_eco``
=====================================  ===========  ===========
spares connected                       23           23
nets routed again                      55           55
router DRC violations                  0            0
antenna violations                     0            0
slow setup, worst                      +0.088 ns    +0.166 ns
fast hold, worst                       +0.092 ns    +0.092 ns
=====================================  ===========  ===========

The worst paths are the base's. The own checks on the same build:

- ``make check_metal_clock_tree``: insertion 2.727 ns and skew 0.597 ns
  in both modes and on both revisions (1.1: 2.725 and 0.596 ns).
- ``make scan_sim_metal``: all 16 chains shift on both revisions, 28,048
  flops. ``make check_floorplan_metal`` passes on both; ``make
  scan_metal_bad`` fails both checks on the mux's select tied low.
- The proof of the routed netlists against the 1.2 RTL: equal for ``tce``
  (176 s at 8 threads) and ``tce_eco`` (237 s at 4 threads).

Masks
-----

The touched nets lose their whole wire and are routed again, so their old
and new shapes lie on Metal1 to Metal5 and Via1 to Via4. These nine layers
are the masks that change. The sign-off frozen check holds every other layer
to 1.1's (base layers, TopMetal1 and TopMetal2 with their vias). Keeping the
touched nets' old wires in place, which could spare Metal5 and Via4, was not
tried.
