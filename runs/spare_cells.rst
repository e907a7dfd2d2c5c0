Spare cells
===========

Release 1.0 had no spare cells, so any logic fix after tape-out would have
needed every mask. Release 1.1 places clusters of spare gates, flops and
tie cells on a regular grid in both revisions (85 clusters in the release
build, 89 in the first runs below), so that a small fix can be
made in the metal layers alone. The rules and sizes are in the
specification, the use of the spares in the integration notes.

The clusters are inserted by ``flow/spares.tcl``, which the place stage runs
right after the scan chains are stitched, while the global placement still
shows where the logic is dense. The settings are the ``SPARE_*`` group of
``flow/settings.mk``. Each cluster is laid in rows around its grid point and
fixed (FIRM), and the legalizer then moves the logic off it.

.. image:: spare_cells.png
   :width: 480

The picture (``make runs/spare_cells.png``) marks each cluster on the routed
base.

Runs
----

All figures come from the worktree at commit 9007975 (spares in the place
stage) and its checks at commits c66e9b9 and e6125f5, and for the ECO also
at commit 66661e9, on 2026-12-22, with
build/ seeded by a complete build of commit 469a590, which is the "before"
column. Commands, one at a time with ``THREADS=4``::

   make gds eco
   make check_spares check_spares_bad scan_sim scan_sim_routed scan_sim_eco
   make check_floorplan check_floorplan_bad scan_sim_bad
   make check_route check_eco_route check_eco_changes check_floorplan_eco check_spares_eco
   make equivalence equivalence_eco check_clock_tree views
   signoff run signoff/tce.toml -j 4 --only design,structure,electrical,placement,constrained,clocks,slack,crossings --out ...
   signoff run signoff/tce_eco.toml -j 4 --only structure,electrical,placement,constrained,clocks,slack,frozen --out ...

The place stage reported::

   spares: 89 clusters of 20 cells, 1780 cells and 21639 um2 in all; 40 grid points left out by macros and passages, 11 by density
   spares: grid point at (545.9, 481.8) um left out, density 0.89 over 0.80

The first try, at a pitch of 220 by 180 um and with no rule for the ends of
a passage, also gave 89 clusters. One of them stood in the spine at the
height of channels 1 and 3, two in front of those channels' outer ends and
two in line with the gap between the delays. The spine's cell density there
was 32% to 41%, under the 50% cap of its blockage, so density alone did not
keep them out. The passage rule now also clears 230 um in front of both
ends of each passage (``SPARE_MOUTH``), which took those five, and the pitch
went to 210 um to keep 1% of the cells. The global route that the place
stage runs on the placed design (``build/layout/place/congestion.rpt``)
puts 509 of its 517 crowded edges where no cluster now stands: 329 at the
mouths of channels 2 and 3 into the spine (x = 1,600 to 1,900 um) and 180 in
and below the two strip gaps.

Results
-------

.. list-table:: Base revision, before and after
   :header-rows: 1

   * - Figure
     - Before (469a590)
     - After (9007975)
     - Source
   * - spare cells
     - 0
     - 1,780 (89 clusters), 21,639 um2
     - place log
   * - placed cells (fill aside)
     - 178,005
     - 179,934
     - ``make check_eco_changes``
   * - cell area, placed / routed
     - 3,831,326 / 3,979,960 um2
     - 3,853,097 / 4,003,195 um2
     - place and route logs
   * - utilization, placed / routed
     - 72% / 74%
     - 72% / 75%
     - place and route logs, floorplan check
   * - global route
     - no overflow, 1,006 edges over the adjusted capacity
     - no overflow, 888 edges over the adjusted capacity
     - ``build/layout/route/1_global.log``
   * - router DRC violations
     - 0
     - 0
     - ``make check_route``
   * - setup, layout tool, slow
     - +0.215 ns
     - +0.334 ns
     - route log
   * - hold, layout tool
     - +0.100 ns
     - +0.094 ns
     - route log
   * - setup, sign-off
     - +0.204 ns (release)
     - +0.310 ns
     - ``--only slack``
   * - hold, sign-off
     - +0.080 ns (release)
     - +0.083 ns
     - ``--only slack``
   * - clk_core insertion / skew
     - 2.705 / 0.498 ns (release)
     - 2.518 / 0.568 ns
     - ``make check_clock_tree``
   * - routed netlist proved
     - 33 s (release)
     - 42 s
     - ``make equivalence``

.. list-table:: ECO revision, before and after
   :header-rows: 1

   * - Figure
     - Before (469a590)
     - After (9007975)
     - After (66661e9)
   * - router DRC violations
     - 0
     - 0
     - 0
   * - cells added, moved, resized, removed
     - 117, 100, 2, 0
     - 113, 99, 2, 0
     - 113, 99, 3, 0
   * - changed share of placed cells
     - 0.122%
     - 0.118%
     - 0.118%
   * - setup, layout tool, slow
     - +0.215 ns
     - +0.135 ns (``pt_tready``)
     - +0.210 ns (``pt_tready``)
   * - hold, layout tool, fast
     - +0.098 ns
     - +0.092 ns
     - +0.092 ns
   * - setup, sign-off
     - +0.162 ns (release)
     - +0.096 ns (``pt_tready``)
     - +0.198 ns
   * - hold, sign-off
     - +0.080 ns (release)
     - +0.083 ns
     - +0.083 ns
   * - netlist proved
     - 28 s (release)
     - 38 s
     - 38 s

The ECO lost setup at first. Its worst path runs from ``pt_tready``, moved
into the east quarter, through four buffers that placement had strung on
it, to the ``pt_tdata`` flops. On the base with spares that path had
+0.324 ns before the pin move and +0.135 ns after it (1.0: +0.205 and
-0.021 ns). The ECO repaired setup with the route stage's margin of 0.1 ns,
so in 1.0 the path was repaired and here it was not, and sign-off, whose
extraction finds it about 0.04 ns later, gave +0.096 ns::

   5.2536   input external delay (3.0 ns after the mean clock arrival)
   7.6085   data arrival time at u_egress.pt_tdata[24]$_DFFE_PP_/D
   0.0956   slack (MET)

The ECO now repairs setup with ``ECO_SETUP_MARGIN`` of 0.2 ns (commit
66661e9). That resized one buffer on the path (``rebuffer19259``) and gave
+0.210 ns in the layout tool, with no other change to the cell count, and
+0.198 ns at sign-off.

Sign-off on the routed base passed all eight checks that were run:
design, placement, structure (0 unlisted latches, loops, constant outputs,
unread inputs, undriven nets and pins), crossings, electrical (19 items),
slack (30 items), constrained (0 register clock pins without a clock, 0
unconstrained endpoints) and clocks (28,062 clock pins). None of them needed
an entry for the spares. On the ECO of commit 66661e9, placement,
structure, frozen (logic, clock tree, outline and pins against the routed
base), electrical, slack, constrained and clocks passed in the same way. The
equivalence proof of each revision's routed netlist ended EQUIVALENT, with
the 178 spare flops among the 30,047 stores of the netlist and the spare
gates among the instances that feed no compare point.

The own checks on the routed base::

   ok    89 clusters of spare_*, 1780 cells, each with the cells of SPARE_CELLS and its ties
   ok    every spare input tied by a tie cell of its cluster, RESET_B high, the rest low
   ok    every spare output open
   ok    no spare pin on a clock net
   ok    1780 spares unchanged by repair_design and repair_timing
   ok    1780 spares, 178 of them buffers, unchanged by remove_buffers
   ok   flops: 28047 scan flops, 178 spare flops (spare_*) off the chains, no other flop
   scan: 178 spare flops (spare_*) left off the chains
   scan: PASS

``remove_buffers`` without a list took 24,666 buffers out of the database in
memory, the clock and scan enable trees among them, and left the 178 spare
buffers. ``make check_spares_eco`` found the ECO's list equal to the base's,
and the ECO's changed-cell count names no spare.

The bad inputs failed as they must. ``check_floorplan_bad`` and
``scan_sim_bad`` take flop 101 of chain 6 (``u_ingress_c.s4_step[4]``) back
to ``sg13g2_dfrbpq_1`` and close the chain round it::

   FAIL 1 flops are no scan flops and stand on no chain, such as u_ingress_c.s4_step[4]$_DFFE_PP_
   scan: 28047 flops in the netlist besides the spares, 28046 of them on a chain

Chain 6 still shifted without error at its shorter length, so the count is
what fails. ``check_spares_bad`` cuts one spare NAND input from its tie cell
and makes one spare inverter ``sg13g2_inv_2``. The check fails two of its
seven items, the cluster contents and the ties::

   FAIL  89 clusters of spare_*, 1780 cells, each with the cells of SPARE_CELLS and its ties, such as 0 (...)
   FAIL  every spare input tied by a tie cell of its cluster, RESET_B high, the rest low, such as spare_0_nand2_1_0/B is not tied low by a spare tie cell

Open and not checked
--------------------

- clk_core skew rose from 0.498 to 0.568 ns against the 0.6 ns limit. The
  spread over the flops is unchanged (0.353 ns), and the earliest SRAM clock
  pin (``u_delay_b`` ``B_CLK`` at 1.950 ns) now sets it. The tree is built anew
  on the changed placement, and this run did not try to win the margin back.
- Sign-off's ``equiv``, ``rtl``, ``gatesim``, ``routing``, ``antenna``,
  ``drc``, ``lvs``, ``power`` and ``ir`` were not run on the layouts with
  spares, nor ``design`` and ``crossings`` on the ECO, nor a whole sign-off
  of either revision. ``runs/signoff.csv`` still holds the
  release figures, so its ``record`` check needs a ``--record`` run.
- The pictures ``runs/layout.png`` and ``runs/layout_eco.png`` were not
  drawn again.
- No metal-only change was tried on a spare.

Release 1.1 build
-----------------

With the clock-gated netlist of release 1.1 (commit 339f487) the same rules
give fewer clusters, because more grid points lie in dense spots. The
release run of commit 57b118a (``runs/signoff.rst``) reported::

   spares: 85 clusters of 20 cells, 1700 cells and 20666 um2 in all; 40 grid points left out by macros and passages, 15 by density

and its own checks passed on both revisions: ``check_spares`` (9 of 9
items, 1,700 spares unchanged by repair and by ``remove_buffers``),
``check_spares_eco`` (the ECO's list equal to the base's),
``check_spares_bad`` (fails on the cluster contents and the cut tie, as it
must), the floorplan check (28,047 scan flops, 170 spare flops off the
chains, no other flop) and ``check_floorplan_bad`` and ``scan_sim_bad``
(each fails on the one plain flop). Sign-off's whole runs of both revisions
took the spares without an entry. The 1,700 cells are 1.0% of the 178,643
placed cells.
