Pin-move ECO (tce_eco)
======================

The revised floorplan of the stream hub moves the 99 pins of the point output
(``pt_tdata[95:0]``, ``pt_tlast``, ``pt_tready``, ``pt_tvalid``) into the east
quarter of the south edge and tightens the port budgets to 5.0 ns for the peak
streams and 3.0 ns for the point stream. ``eco/eco.tcl`` applies the change to
the routed base database in two rounds, each closed by an incremental global
route and a detailed route.

In the first round the pins go into the 99 westmost free slots of the east
quarter (2,238.72 to 2,662.08 um, 4.32 um apart), in the base's bus order and
with the base's Metal4 shape. The port buffers and the antenna diode of
``pt_tready`` go with their pins. Each moved net gets one ``sg13g2_buf_4``:
beside the output flop, which then keeps its scan and enable loads on a short
net, or beside the input port buffer toward the loads of ``pt_tready``. In the
second round setup and hold are repaired in functional mode at both corners on
the extracted wires (cut layers at the technology LEF's resistance), with
every clock net and clock cell under dont_touch.

.. image:: layout_eco.png
   :width: 480

The picture (``make picture``) shows the point output (``pt``) in the east
quarter beside the clock, reset and scan pins, and its old slots empty.

Run
---

``make eco`` in CI's dry run on a clean clone of commit 2cb0d7e (8 threads),
on the base that the same run routed. The ECO's DEF was byte for byte the
one that the working checkout built from the same commit. The stage took
22 s and the GDS merge under half a minute. The router left 0 DRC
violations.

.. list-table:: Cells and nets
   :header-rows: 1

   * - Figure
     - ``make check_eco_changes``
   * - cells added
     - 117 (99 net buffers, 18 from repair)
   * - cells moved
     - 100 (99 port buffers and the antenna diode of ``pt_tready``)
   * - cells resized
     - 2
   * - cells removed
     - 0
   * - nets routed again
     - 297 in the pin move, 41 after repair (layout log)
   * - placed cells of the base
     - 178,005
   * - added and moved
     - 0.122% (limit 3%)

With ``ECO_CHANGE_LIMIT=0`` the check fails as it must::

   FAIL 0.117% of the placed cells added or moved, at most 0%

(that run was on the earlier base of commit a6b5e54).

Port paths
----------

Worst slack at the ECO budgets, from the layout tool on extracted wires at
nominal RC (``build/layout/eco/tce.log`` of the same run), with the pins in
the base's place, right after the move, and after repair.

.. list-table:: Worst slack at the ECO budgets (ns)
   :header-rows: 1

   * - Check
     - Corner
     - Base pins
     - Moved
     - ECO
   * - setup to ``pt_*`` outputs
     - slow
     - 1.329
     - 1.561
     - 1.559
   * - setup from ``pt_tready``
     - slow
     - 0.205
     - -0.021
     - 0.233
   * - hold to ``pt_*`` outputs
     - fast
     - 0.145
     - 0.158
     - 0.159
   * - hold from ``pt_tready``
     - fast
     - 0.165
     - 0.247
     - 0.249
   * - setup, whole design
     - slow
     - 0.205
     - -0.021
     - 0.215
   * - hold, whole design
     - fast
     - 0.098
     - 0.098
     - 0.098

The output paths gain because the port flops stand nearer the new slots than
the old pins. ``pt_tready`` now crosses about 450 um back to the egress
logic; repair mended the -0.021 ns that the move left. Sign-off's slack check
on the ECO's DEF (CI step ``eco_slack``, 30 of 30 items) gives +0.162 ns of
setup on that path at the slow corner::

   pt_tready (in)                                 5.480
   input30436/X (sg13g2_buf_1)            0.112   5.592
   eco_port_buffer42672/X (sg13g2_buf_4)  0.181   5.772
   ...
   u_egress.pt_tlast$_DFFE_PP_/D                  7.842   slack 0.162

and +0.080 ns of hold (``u_config.grid_wdata[12]`` to the grid SRAM of
ingress A, fast corner), the same as the base.

Own checks on the ECO
---------------------

In the same commit's checkout (``make`` targets, 4 threads):
``check_floorplan_eco`` passes (point output in the east quarter's western
slots in bus order, the other groups as in the base), ``check_clock_tree_eco``
gives the base's figures (insertion 2.705 ns, skew 0.498 ns, clock-gating
setup +1.070 ns and hold +0.787 ns in func), ``scan_sim_eco`` shifts 28,047
flops through all 16 chains, and ``equivalence_eco`` proves the ECO's
netlist equal to the RTL in 28 s.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
commit 827a330 ran the whole sign-off of ``tce_eco`` with the release bars
after the base's, on the ECO that the same make built::

   PASS  frozen       5 of 5 items passed
   PASS  slack        30 of 30 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS tce_eco: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` found the logic, the clock tree, the outline and the pins
unchanged against the routed base, with the 99 point output pins excepted;
the goal ``changed_cells_pct`` is 0.121% (at most 3). Setup +0.162 ns
(``pt_tready`` to ``u_egress.pt_tlast``, slow corner), hold +0.080 ns (fast
corner, both modes); the other figures are in ``runs/signoff.rst``.

Not judged
----------

The ECO repairs timing in functional mode only; shift mode rests on the
base's repair and on sign-off's figures above. The extra DRC rules were run
on the base only (``runs/drc_full.rst``).

