Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan and working concrete cases through them. A second reading added cases
S1 to S4. Each finding below held for the plan. The fix is part of the
specification, and the last column names the testbench run (``+test=NAME``)
or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stall on the losing lane alone lets the lanes behind it run on. Four
       lanes asking for rows 100, 104, 108 and 112 (all bank 0) overflow a
       two-entry skid and lose a pair, and the granted lanes leave results out
       of issue order.
     - serious
     - The group advances only when all its rows are granted. Granted lanes
       keep a flag and are not read twice. The registered stall holds the
       issue and the lanes up to the issue register, and the skid buffer
       covers its cycle.
     - ``conflicts``, ``mixed`` (every pair checked once and in order against
       the model)
   * - R2
     - A triangulator at one pair per two cycles needs 16 cycles for a row of
       eight survivors, so it limits the rate at four lanes and caps five and
       six lanes.
     - serious
     - One triangulation per cycle. Groups may span rows.
     - ``workload`` (eight points on every row, ``row_cycles`` equal to
       64 / ``LANES``)
   * - R3
     - Configuration held until the profile ends deadlocks: a 768-beat grid
       reload between rows fills the configuration FIFO, camera A stops, and
       the C row that A's release needs never arrives.
     - serious
     - Configuration is accepted only between profiles (and before the first
       profile). Inside a profile, and on cameras B and C, it is dropped and
       flagged. Grid bands are fetched again before the barrier opens.
     - ``config_mid``
   * - R4
     - A reset of ``clk_peak`` alone leaves the core on a profile that can
       never finish, so it gets no ``pt_tlast``.
     - serious
     - The core discards the open profile, empties the window, restarts the
       sequence count and queues an end record marked aborted. Configuration
       and grids are kept.
     - ``reset_peak``, and ``random`` for a reset while ``pt_tready``
       toggles
   * - R5
     - A south strip of grids A and B and both delays is 2,419 um wide and
       fits only above 1.52 mm2 of cells.
     - serious
     - Grids A and B sit back to back on the delays. The strip holds delay A,
       delay B and grid C (1,943 um).
     - floorplan check in CI, ``signoff run --early`` on the placed DEF
   * - R6
     - Grid C at the spine's north end covers most of two channel mouths,
       leaving 258 tracks for about 268 wires.
     - serious
     - No macro in the spine. Grid C moves to the south strip. Channels are
       about 110 um.
     - global route with the congestion map at the channel mouths
   * - R7
     - The SRAM read capture does not close: a 5.33 ns read, 5% derate,
       0.35 ns setup and 0.19 ns uncertainty use 6.14 ns of 6.25 before clock
       derates. Input hold is up to 1.05 ns.
     - moderate
     - SRAM clock pins run 0.3 to 0.4 ns ahead of their capture flops, within
       the 0.6 ns skew, and captures sit at the pins.
     - sign-off timing of every SRAM capture and input hold at both corners
   * - R8
     - A 5.3 ns logic budget leaves 0.46 ns for a scan flop's 0.41 ns
       clock-to-output and 0.35 ns setup, and clock OCV costs 0.19 ns.
     - moderate
     - 4.8 ns per stage, and multipliers of 24 x 16 over two stages.
     - placed slow-corner timing with scan flops and derates
   * - R9
     - A forced C row write steals a bank cycle. Traffic that uses all four
       banks in every group leaves no idle cycle, so every row takes 17
       cycles.
     - moderate
     - A forced write that displaces a read counts as a conflict. The
       throughput workload is conflict-free with idle bank cycles, and a
       second run measures mixed traffic.
     - ``workload``, ``mixed`` (``mixed_row_cycles``)
   * - R10
     - Beats are accepted while ``clk_core`` is in reset, because the peak
       side learns of the reset later than the core. A peak reset inside a
       grid packet leaves a half-written grid without warning.
     - moderate
     - The core enters reset only after the peak side has lowered every
       ``tready``. A cut packet sets ``cfg_incomplete`` until a whole packet
       is applied.
     - ``reset_core``, ``reset_peak`` (beats accepted in reset: 0),
       ``cut_packet``
   * - R11
     - One missing or mis-tagged row corrupts later rows, and a third beat
       overwrites the next row's delay slot.
     - moderate
     - Row tags are checked at each input. Gaps are filled with empty rows,
       backward rows and extra beats are dropped, each with a flag.
     - ``malformed``
   * - R12
     - The delay takes 32 bits per ``clk_peak`` cycle, and a one-beat row
       left words from 64 rows earlier in the delay.
     - minor
     - Cameras A and B take one beat per two cycles, and a one-beat row is
       padded to four words of empty slots.
     - ``malformed`` (an eight-peak row, then a one-beat row 64 rows later)
   * - S1
     - Peaks were paired by sensor row. An A peak on sensor row 100 with a
       row offset of +3 and its B partner on row 104 with -1 both lie on
       rectified row 103, but were never paired.
     - serious
     - Each camera files corrected peaks under rectified row ``s + k`` in an
       eight-row buffer, with ``k`` from -3 to +3. Overflow and range are
       flagged. The release rule moves to ``S + 57`` so that the window
       margins of ``r - 191`` and ``r + 60`` hold for rectified rows.
     - ``rectify``
   * - S2
     - A group stall that holds every lane stage also freezes reads already
       granted. Lane 0's row read in cycle 2 returns while its return
       register is held, and the bank's capture register is overwritten.
     - serious
     - The stall holds only the issue, the skid buffers and the lane stages up
       to the issue register. Granted reads complete and wait in each lane's
       result register. The issue proceeds only with room in the result
       buffer for every group in flight.
     - ``conflicts``, ``backpressure``
   * - S3
     - Configuration sent after reset and before the first profile was
       dropped, because no last-row beat had been seen, so the first profile
       ran on reset values and an uninitialized grid.
     - serious
     - Configuration is also accepted from the end of a reset to the first
       first-row beat. Packets start with a header beat, so the rest of a
       packet cut by a reset is discarded through its ``tlast``. Grids are
       cleared by a core reset.
     - ``boundaries``, ``cut_packet``
   * - S4
     - A ``clk_peak`` reset lowered ``pt_tvalid`` while a record waited for
       ``pt_tready`` on the running ``clk_core`` interface.
     - moderate
     - The point output keeps running through a ``clk_peak`` reset. Only a
       core reset forces ``pt_tvalid`` low.
     - ``reset_peak`` (``pt_*`` held stable while waiting)

Implementation review
---------------------

A reading of the routed base and its records after the fifth whole
sign-off found the faults I1 to I7 below. I8 to I10 were found by the runs
that closed them, and I11 onwards by the work on release 1.1. C1 to C6
are faults in the plan of release 2.0, G1 to G5 in the plan of the
170 MHz grade, and H1 to H5 in the plan of release 2.1. Each row
gives the failing case as found, the fix, and the check or run record that
shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The clock tree check counted the clock pins of clock gates as skew
       sinks and ran only on the clock tree database with placement
       estimates: 0.606 ns over all sinks against 0.6 ns, with no figure
       after routing.
     - moderate
     - Skew is measured over flop and SRAM clock pins on the routed,
       extracted database at the slow corner's maximum RC, in both modes.
       Gate arrivals are printed as information, and the gates are held by
       their clock-gating setup and hold checks. The specification gives
       the definition.
     - ``make check_clock_tree``, CI step ``clock_check``,
       ``runs/clock_tree.rst``
   * - I2
     - 3,071 copies of 644 clock gates kept gate pins inside the skew band,
       cost clock power, and left 975 compare points of the routed netlist
       undecided within 1,800 s.
     - moderate
     - The tree stage no longer copies gates. Without copies the
       clock-gating setup slack grew and the fanout limit holds, and the
       SRAM lead fell from 0.35 to 0.25 ns to keep the skew band.
     - ``runs/clock_tree.rst`` (runs A, B, C)
   * - I3
     - CI proved the placed netlist, not the routed one that is handed
       over.
     - moderate
     - ``make equivalence`` proves the routed netlist, the job allows no
       copied gate, and CI runs it after routing; ``make equivalence_bad``
       shows that the proof refutes an inverted flop input with a
       counterexample.
     - CI step ``equivalence``, ``runs/equivalence.rst``
   * - I4
     - ``make check_size`` copied a check that the sign-off command makes,
       and the ``size_limit`` pending row read the locked cell ceiling as
       the planned size.
     - minor
     - The target, its CI step, its case and the row are removed. The
       specification gives the measured size against the estimate.
     - ``runs/size_check.rst``
   * - I5
     - Six mutants survived with no test: the release rule of delay B, the
       core reset release, the ingress wait for its grid band, the end
       record's completion and the fixed issue latency among them.
     - moderate
     - Port-level checks of the release rule and of the core reset release
       were added to the bench from the specification's rules; the
       remaining survivors are argued one by one.
     - ``runs/mutants.rst``
   * - I6
     - The whole runs leave out the kit deck's extra DRC rules.
     - minor
     - The drc check was run once with the extra rules on the routed base.
     - ``runs/drc_full.rst``
   * - I7
     - The README's layout picture showed the top signal layer only.
     - minor
     - ``flow/layout_picture.py`` draws macros, channels, spine, pin groups
       and cell density from each revision's GDS.
     - ``runs/views.rst``, ``runs/layout.png``, ``runs/layout_eco.png``
   * - I8
     - The routed database holds a tenth of the technology LEF's cut
       resistance, and a session that reads the flow's RC settings a
       thousandth of an ohm. The route stage, the ECO and the clock tree
       check extracted with it, so the clock arrived about 0.13 ns early
       at the leaves.
     - moderate
     - Every extraction for timing or for a figure of record first sets
       the LEF's cut resistance, as sign-off's extraction does
       (``scripts/lef_via_resistance.tcl``).
     - ``runs/clock_tree.rst``
   * - I9
     - The route stage's second hold repair read the shift SDC over the
       functional one, whose false paths from ``scan_in`` and to
       ``scan_out`` stayed, so scan input hold was never repaired; sign-off
       found +0.007 ns from ``scan_in[13]`` (shift, fast corner).
     - moderate
     - The functional SDC's exceptions on the scan and reset ports are
       taken back before the shift SDC is read.
     - ``runs/route.rst``
   * - I10
     - The scan chain trace stopped at the first hold delay cell, so the
       shift simulation could not run on a routed netlist.
     - minor
     - The trace follows the kit's hold delay cells as it follows buffers;
       the shift simulation now runs on the ECO's routed netlist.
     - ``make scan_sim_eco``, ``runs/scan_sim.rst``
   * - I11
     - Release 1.0 took 149.0 mW at the workload. The lanes' 6,112 stage
       registers had no enable and took every clock edge, although the lanes
       are idle on 35% of the workload's cycles. The FIFO words and the
       configuration registers start paths to the other clock, on which the
       constraints make an exception, so synthesis left their enables as
       multiplexers and clocked them on every edge (1,352 bits).
     - moderate
     - Each lane stage loads only with a valid item, each FIFO word and read
       register has a clock gate of its own, and the configuration registers
       sit behind one gate opened in reset and on applied beats.
     - sign-off power check, ``runs/power.rst`` (P1)
   * - I12
     - With the lanes gated, the tree builder put its root buffer,
       ``sg13g2_buf_16``, at the root of every gated net with a tree; 689 of
       them took 6.6 mW, and the clock tree check read 0.618 ns of skew
       against 0.6 ns.
     - moderate
     - The root buffer is ``sg13g2_buf_4``: 0.538 ns of skew, 1.3 mW less.
     - ``make check_clock_tree``, ``runs/power.rst`` (P2)
   * - I13
     - A first form of the FIFO words wrote one array from a process per
       word. The sign-off command's prover read it as a memory with eight
       write clocks, which it cannot model, and tried no surviving mutant
       for equivalence.
     - minor
     - Each word is a register of its own, read through a packed vector;
       the mutant proofs run again.
     - sign-off mutants check
   * - I14
     - The clock tree check stopped on an antenna diode that the route
       stage put on a clock net.
     - minor
     - The check counts antenna diodes on clock nets as loads.
     - ``make check_clock_tree``
   * - I15
     - The fill step left out the kit's decap cells because, it said, they
       break rule M1.b. No run had shown that. Sign-off's DRC found no
       marker with decap cells filled before detailed routing, nor with
       them placed after routing on release 1.0's layout, and their Metal1
       keeps at least 0.13 um from the cell edges.
     - minor
     - The rows are filled with ``sg13g2_decap_8`` and ``sg13g2_decap_4``
       before detailed routing and with plain fill in the rest, in the
       route stage and in each round of the ECO. The changed-cell count
       skips the decap masters.
     - sign-off drc check, ``runs/decap_fill.rst``
   * - I16
     - The block had no spare cells, so any logic change after tape-out
       needed every layer.
     - moderate
     - Clusters of spare gates and flops with their tie cells are placed
       on a grid after scan stitching and held through repair and the ECO.
       The floorplan check and the scan shift leave them out and still fail
       on a functional flop off the chains.
     - ``make check_spares``, ``check_spares_bad``, ``check_floorplan_bad``,
       ``scan_sim_bad``, ``runs/spare_cells.rst``
   * - I17
     - The views' SPEF gave a median 8.3% more capacitance per net than
       sign-off's, because the layout tool's extractor counts the router's
       small metal patches and more capacitance at Via1 landings, and none of
       its options closed the gap.
     - moderate
     - The views' parasitics come from the open extractor that sign-off
       runs, and equal sign-off's at the median at all three corners.
     - ``make compare_spef``, ``compare_port_arcs``, ``runs/views.rst``
   * - I18
     - With the spare cells in the placement, the clock tree check read
       0.726 ns of skew: the write-data flops of window bank 2 sat three
       levels behind their gate and a root of ``sg13g2_buf_4``, at 2.820 ns,
       and an SRAM pin at 2.094 ns.
     - moderate
     - Gated roots that drive further tree buffers take ``sg13g2_buf_16``,
       and the SRAM pins aim 0.2 ns ahead of their captures: 0.596 ns.
     - ``make check_clock_tree``, ``runs/clock_tree.rst``
   * - I19
     - With the spare cells, the ECO's moved ``pt_tready`` path came out at
       +0.135 ns in the layout tool, above the repair margin of 0.1 ns, and
       sign-off found +0.096 ns.
     - minor
     - The ECO repairs setup with a margin of its own, 0.2 ns.
     - ``runs/spare_cells.rst``, sign-off slack check of ``tce_eco``
   * - I20
     - The first release run of 1.1 failed its electrical check: two nets
       reached 305 fF against 300 fF at the slow corner, whose capacitance
       is 1.12 times the nominal extraction that the route stage repairs
       on.
     - moderate
     - The route stage and the ECO repair loads with margins of 15% of the
       capacitance limit and 10% of the slew limit; two buffers went in.
     - sign-off electrical check, ``runs/signoff.rst``
   * - I21
     - The synthesis stage hashes design.json and the RTL it lists, so with
       the change of release 1.2 in ``rtl/`` the next build would have
       synthesized, placed and routed a new netlist and changed every base
       mask.
     - serious
     - The base stages take 1.1's RTL, kept in ``base/rtl`` for the one file
       that differs. The synthesis of ``rtl/`` is sign-off's reference and
       the proofs'. The rebuilt routed DEF and GDS of both revisions are
       compared with digests of 1.1's release build, and a copy with one
       cell moved fails.
     - ``make check_base_layouts``, ``check_base_layouts_bad``
   * - I22
     - Every end record changes in 1.2, so every case's expected records
       change, and against a locked testbench and cases the lock check
       would fail at once.
     - serious
     - The testbench and its cases are no longer locked. Every case of 1.1
       stays with expectations regenerated by the model, and new cases
       cover the flag and the match tolerance. No check was removed.
     - sign-off lock, design, bench, coverage and mutants checks
   * - I23
     - Without a frozen table, the base revision's sign-off would never
       judge the property that makes 1.2 a metal-only release, and the
       pin-move revision's table (logic and clock tree against the base)
       would fail on the new register and clock sink. A comparison of cells
       or layers by the project would repeat a sign-off check.
     - serious
     - Each revision's configuration takes its own 1.1 routed layout as the
       frozen start and keeps base layers, pins, pin order and outline,
       with the changed metal and via layers listed.
     - sign-off frozen check of ``tce`` and ``tce_eco``
   * - I24
     - The new flop is a plain spare behind a spare mux. The chain trace,
       the floorplan check and the scan shift followed SCD pins and counted
       every spare flop as off the chains, so the lengthened chain would
       have failed all three.
     - serious
     - A spare mux selected by scan_en that drives a spare flop is one
       chain element, chain lengths come from the metal stage's report, and
       the checks still fail on a plain flop off a chain and on the mux's
       select tied low. The flag went on chain 11, one of the 1,847-flop
       clk_core chains.
     - ``make scan_sim_metal``, ``check_floorplan_metal``, ``scan_metal_bad``,
       ``check_floorplan_bad``
   * - I25
     - The nearest clock leaf to the egress is a queue entry gate, open only
       when its entry is written, and no gate of 1.1 opens in reset. The
       flag would have been set only by records landing in that entry, and
       would have missed its clear and its reset. The first ungated leaf
       tried fed clock gates too and clocked the flag 0.12 ns ahead of every
       flop (skew 0.718 ns).
     - serious
     - The flag takes an ungated leaf that drives flops alone, whose
       arrival lies at least 0.15 ns inside the spread of every flop's
       arrival, and two spare buffers on its scan output keep hold on the
       gated flop that follows it on the chain.
     - bench cases ``saturated``, ``saturated_abort``, ``saturated_reset``;
       proofs of both routed netlists; ``make check_metal_clock_tree``;
       sign-off hold at the fast corner
   * - C1
     - The 1.x outline rule is 62% starting utilization, and the floorplan
       check failed above 62.6%. The same netlist in the die of release 2.0
       starts at 66.5%, so the first 2.0 placement would have failed the
       check, and nothing said which rule holds.
     - serious
     - The 62% start and the 5.557 mm2 die belong to 1.x. The specification
       derives 2.0's outline from its die bound (464 rows, 5,913 sites) and
       its start from the netlist (66.5%), and the check holds at most
       67.3%.
     - ``make check_floorplan``, ``check_floorplan_start_bad`` (the netlist
       grown by 45,360 um2 starts at 67.39% and fails)
   * - C2
     - Macros with halos and the capped channel, spine and gap rows do not
       shrink, so the whole cut falls on the open rows, and the cells of
       global placement exceed the room that ``PLACE_DENSITY`` 0.70 gives,
       so the placer raises the density to a uniform figure that ignores
       the caps.
     - serious
     - Die bound 5.2 mm2. The specification derives the open-row area
       (3.533 mm2) and ``PLACE_DENSITY`` (0.82), the caps follow the
       congestion map of the first 2.0 placement, and a decision run at
       placement and global route came before main's build moved.
     - ``runs/compact_floorplan.rst``: tracks over capacity 2,409 against
       1.x's 4,933 at global route, 86 gcells at the channel mouths against
       147, no overflow, placed setup +0.195 ns
   * - C3
     - Spare clusters were dropped where placed cells filled more than 80%
       of a 40 um window. At 2.0's density most grid points would have gone,
       exactly where the logic is, and the spare check passed with any
       number of clusters.
     - moderate
     - Clusters are placed and fixed on their grid before global placement.
       The specification gives the count (62), and the spare check holds
       it.
     - ``make check_spares``, ``check_spares_eco``, ``check_spares_missing``
       (a copy without cluster 0 fails on the count)
   * - C4
     - The skew of 1.x comes from the SRAM clock pins, led 0.2 ns ahead of
       their captures, and from the gated write-data branches of the banks
       along the 784 um window macros. Neither shrinks with the die, so a
       smaller die gives no lower skew by itself.
     - moderate
     - The limits stay 3.0 ns and 0.6 ns. Each SRAM's lead is set from its
       read capture slack (0 to 0.3 ns, 0.25 ns kept), and each bank's
       write-data gate stands in the middle of its registers. The skew terms
       are recorded with and without both on the 2.0 placement.
     - ``make check_clock_tree``, ``runs/clock_tree.rst`` (0.484 ns, latest
       flop 2.615 ns against 2.650 ns), sign-off timing of every read
   * - C5
     - Removing the metal stage breaks what hangs on it: CI's slack and
       proof steps needed the metal step, ``equivalence_eco`` proved the
       metal-changed netlist, the refutation of 1.1's netlist would pass
       once the routed netlist is the 1.2 RTL's own synthesis, and
       ``tce.toml`` named the metal stage with a frozen table against 1.1.
     - moderate
     - ``equivalence_eco`` proves the ECO netlist from the ECO stage's make
       include, CI's slack and proof steps need the ECO step, the 1.1
       digests and the refutation of 1.1's netlist leave main with the 1.2
       line, ``tce.toml`` has no frozen table, and ``tce_eco.toml`` holds
       logic, clock tree, outline and pins against the 2.0 base.
     - CI dry run of the commit that switched the build; whole sign-off of
       both revisions
   * - C6
     - ``signoff/tce_power.toml`` was output of the feed-point script run by
       hand. Its feed points reached x = 2,903 um, outside the smaller die,
       and nothing renewed it.
     - minor
     - ``make power_sources`` renews it from the placed DEF, and ``make``
       runs that rule.
     - sign-off IR check of both revisions
   * - G1
     - The decision run's bar for the 170 MHz grade, placed setup within 5%
       of the period, passes 2.0's own netlist unchanged: its worst placed
       path is a read capture, which places at -0.173 ns with ideal clocks
       and routes at about -0.195 ns. With ideal clocks every read capture
       fails and hides the logic stages.
     - serious
     - Placed setup is judged with each SRAM clock pin at its planned lead,
       and the run goes through the tree (skew at most 0.55 ns, every read
       capture at 0 or better) and global route (setup at least 0,
       congestion no worse than 2.0's).
     - ``runs/grade_170.rst``: three attempts, best -0.024 ns after global
       route; the grade is not built
   * - G2
     - 2.0 synthesizes to 146,856 cells against about 150,000 that one level
       fits on this machine, and a register row across the lanes' split
       products would take about 1,760 scan flops.
     - serious
     - Each RTL change states its cells and cell-free fixes come first. The
       trial synthesis at 5.882 ns gave 148,612 cells (1,743 more, mostly
       buffers) for no placed gain, so the grade synthesized at 6.25 ns; its
       two RTL changes took 386 cells off.
     - ``runs/grade_170.rst``, trial synthesis
   * - G3
     - 2.0's 131.35 mW scales to about 139.6 mW at 5.882 ns, 2.4 mW under
       the grade's 142 mW, and at the old 134 mW the grade fails before any
       change.
     - serious
     - The lock gives 142 mW with its reason, the margin is derived in the
       specification and the slot delay is the named saving.
     - Not measured: the power check needs a routed layout, and its
       workload run fails the locked bench's reset check at 5.882 ns
       (``runs/grade_170.rst``)
   * - G4
     - The plan assessed only the base. The pin move signs off 52 ps below
       its base, and the ECO keeps the tree and at most 3% of the cells.
     - serious
     - Both 2.0 revisions are timed at 5.882 ns and the endpoints that the
       pin move made slower are listed: 96 paths from ``pt_tready`` to the
       output register lost 0.34 to 0.71 ns. The egress output register
       takes ``pt_tready`` only on its data select in the grade's RTL.
     - ``make grade_timing``, ``runs/grade_170_losses.tsv``
   * - G5
     - The delays' lead was sized from the ideal-clock arrival. At 0.19 ns
       of clock slew the two-port read needs 6.14 ns, a lead of 0.26 ns and
       about 0.35 ns with its branch derate, the whole planned cap.
     - minor
     - Leads are set from the read slack after the tree, the skew bound of
       0.55 ns limits them in place of a cap, and the specification states
       the SRAM pin slew (0.03 to 0.05 ns behind each tap).
     - ``runs/grade_170.rst``: the bound, not the cap, held every SRAM in
       attempts 1 and 3
   * - H1
     - The bench released ``rst_core_n`` by a nonblocking assignment at a
       clk_core edge t and took E as t + Tc, but the design samples the
       release at t, since its clock passes gate models a delta later. At
       5.882 ns: t = 185.283 ns, rise 1,542.1 ns after t (inside 1,537.6 to
       1,547.6 ns) but 1,536.2 ns after t + Tc. Taking E as the next edge
       without moving the release changes nothing, and releases at more
       phases at 6.25 ns fail the lower end at five of eight.
     - serious
     - Every bench input, resets included, reaches its pin 0.4 of its
       clock's period after the edge, clear of the other clock's rising
       edges, and E is the next clk_core edge. ``+core_phase`` puts E on
       each of the eight phases at 6.25 ns.
     - ``runs/testbench_2_1.rst``: 1,632.996 to 1,641.746 ns on the RTL and
       both netlists; every run passes on the RTL at 5.882 ns
   * - H2
     - ``reset_core`` and ``saturated_reset`` hold ``rst_core_n`` low for
       four clk_core cycles (25 ns), below the 108.75 ns for which the upper
       end holds. The core's reset is stretched, and the rise comes about
       1,686 ns after E against at most 1,642.5 ns, so both ends after every
       reset would fail those runs.
     - serious
     - Lower end after every core reset, upper end after a measured pulse of
       at least four clk_peak and eleven clk_core cycles; the new case
       ``reset_core_long`` has an 18-cycle core reset in mid-traffic, in the
       ``reset_core`` run.
     - Bench runs with ``reset_core_long`` (1,637.996 ns after its reset);
       ``make bench_bad``, upper end lowered
   * - H3
     - The bound is one clk_peak cycle wide, so narrowing it by one cycle
       leaves it empty and fails any bench. E one clk_core cycle late still
       passes three of the eight phases at 6.25 ns.
     - moderate
     - Each end moves by the phase spacing (1.25 ns at 6.25 ns) in a run at
       the lowest or highest phase, and each bad input names its run; the
       same for ``make reset_phase_bad`` and the clk_peak reset's bound.
     - ``make bench_bad`` (five inputs, each failing on its run),
       ``make reset_phase_bad`` (14 and 16 of 136 releases miss)
   * - H4
     - Mutant 92 adds about 20 cycles once per grid-row crossing to ingress
       B, which needs at most 8 cycles per row, while the lanes take 32
       cycles per row at two lanes. No traffic lets ingress B set the rate,
       so a rate case cannot catch it, nor mutant 19, which moves every
       group one cycle earlier.
     - moderate
     - The specification states the latency on an idle engine, 74 +
       floor(7 / ``LANES``) clk_core cycles from edge X to a row's first
       record, from a table of the registers on the path, and the cases
       ``latency`` and ``latency_grid`` measure it on rectified row 0 and
       on row 253 after a grid-row crossing.
     - Mutants check: 19 (76 cycles) and 92 (95 cycles) caught, 30 of 30
       and 17 of 20; ``make bench_bad``, one cycle more and one less
       (``runs/mutants.rst``)
   * - H5
     - Mutant 111 is argued away only with ``test_mode`` low, and a proof
       with ``test_mode`` free refutes it. The mutants check already tries a
       proof of every survivor, so a project proof would copy a sign-off
       step.
     - moderate
     - No project proof. 111 is recorded as differing only with
       ``test_mode`` high, where the specification defines no function, and
       96 and 102 keep their arguments and stay listed.
     - ``runs/mutants.rst``, section "Release 2.1"
