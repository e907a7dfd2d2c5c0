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
the extracted wires, with every clock net and clock cell under dont_touch.
Hold repair added 17 buffers and resized one delay cell, and setup repair had
nothing to do.

Run
---

``make eco THREADS=4 -o build/layout/route/tce.odb`` at commit a6b5e54 (ECO
script of commit bd148c2), on the routed base that the route stage of commit
0e5f99f wrote. The ``-o`` keeps make from rebuilding the base, which other
work had changed in the checkout. The router left 0 DRC violations, and
``check_antennas`` found none. The stage took 28 s and the GDS merge 25 s.

.. list-table:: Cells and nets
   :header-rows: 1

   * - Figure
     - ``make check_eco_changes``
     - sign-off ``frozen`` and ``goals``
   * - cells added
     - 116
     - 116
   * - cells moved
     - 100
     - 99
   * - cells resized
     - 1
     - 1
   * - cells removed
     - 0
     - 0
   * - nets rerouted
     - 333 (from the layout log)
     - 356
   * - placed cells
     - 184,872 (base)
     - 184,988 (ECO)
   * - added and moved
     - 0.117%
     - 0.116%

The own count also takes the antenna diode of ``pt_tready`` as moved. With
``ECO_CHANGE_LIMIT=0`` the check fails as it must::

   FAIL 0.117% of the placed cells added or moved, at most 0%

Port paths
----------

Worst slack at the ECO budgets, from the layout tool on extracted wires at
nominal RC (``build/layout/eco/tce.log``), before the pins moved and after the
ECO.

.. list-table:: Worst slack at the ECO budgets (ns)
   :header-rows: 1

   * - Check
     - Corner
     - Base
     - ECO
   * - setup to ``pt_*`` outputs
     - slow
     - 1.459
     - 1.870
   * - setup from ``pt_tready``
     - slow
     - 0.514
     - 0.332
   * - hold to ``pt_*`` outputs
     - fast
     - 0.142
     - 0.155
   * - hold from ``pt_tready``
     - fast
     - 0.141
     - 0.222
   * - setup, whole design
     - slow
     - 0.363
     - 0.332
   * - hold, whole design
     - fast
     - 0.096
     - 0.096

The output paths gain because the port flops stand nearer the new slots than
the old pins. ``pt_tready`` now crosses about 450 um back to the egress logic
and loses 0.18 ns::

   pt_tready (in)                            4.870
   input30436/X (sg13g2_buf_1)       0.111   4.981
   eco_port_buffer41810/X (sg13g2_buf_4)  0.183   5.165
   ...
   u_egress.pt_tdata[43]$_DFFE_PP_/D         7.066   slack 0.332

Sign-off
--------

``signoff run signoff/tce_eco.toml -j 4 --only slack,placement,routing``
(``build/h_eco/so_1``) ran on an identical ECO of the earlier copy of the same
base, whose layout log gave the same slacks. Slack passed 30 of 30 items,
placement and routing passed:

.. list-table:: Sign-off slack of the ECO (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - 0.272
     - 0.216
   * - func
     - fast
     - 1.950
     - 0.075
   * - shift
     - slow
     - 3.592
     - 0.170
   * - shift
     - fast
     - 5.313
     - 0.019

``signoff run signoff/tce_eco.toml -j 4 --only frozen,goals,placement``
(``build/h_eco/so_3``) on the make target's DEF passed ``frozen`` (logic,
clock tree, outline and pins, with 99 pin changes excepted) and the goal
``changed_cells_pct`` at 0.116%. The goals ``row_issue_ratio`` and
``bench_profiles_per_s`` failed there because the bench was not run.

``make check_floorplan_eco`` passed. Its channel densities after routing (54
to 59%) are printed but not judged, because the blockages bound global
placement only.

Not run
-------

No whole sign-off run of tce_eco was made, so the decks, electrical, clocks,
crossings and equivalence checks of the ECO are open. ``make equivalence_eco``
was started at 2 threads with the 1,800 s budget, and its result is not in
this record. The repair times functional mode only, so shift mode rests on the
sign-off figures above.
