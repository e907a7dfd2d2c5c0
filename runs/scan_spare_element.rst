Spare flop on a scan chain
==========================

Release 1.2 adds a register in the metal layers alone, on a spare flop of
release 1.1. The spare flops are plain flops, so full scan holds only if the
new register is put on a chain. It goes on one of the shortest ``clk_core``
chains (1,847 flops, chains 0 to 5 and 7 to 12) behind the spare mux of its
cluster, and the metal change writes its own chain report, in which that
chain is one flop longer. The scan chain trace (``tests/scan/scan_chains.py``),
the scan shift simulation and the floorplan check take the mux and the flop
as one chain element:

.. list-table::
   :header-rows: 1

   * - Pin
     - Connection
   * - mux ``S``
     - ``scan_en``, through buffers, delay cells or inverter pairs
   * - mux ``A0``
     - functional next state
   * - mux ``A1``
     - scan input of the element (the output of the chain element before it,
       or ``scan_in``)
   * - mux ``X``
     - ``D`` of the spare flop, directly
   * - flop ``Q``
     - scan output of the element, to the next ``SCD`` or ``scan_out``, and
       the functional loads

Both checks hold every chain to the length and clock of the chain report
named on their command line, which is the placement log by default
(``SCAN_REPORT``, ``FLOORPLAN_REPORT``). They fail on:

- a plain flop that is no spare and stands on no chain, as before
- a spare flop whose ``CLK`` is not on a tie-low net and that stands on no
  chain
- a spare mux of an element whose select does not come from ``scan_en``, or
  comes from it inverted

The floorplan check now also reads routed DEFs (``--routed``, as ``--eco``
does), leaving out the wires and the fill cells and not holding the
placement density to the blockages of global placement.

Test copies
-----------

No metal change exists yet, so ``tests/scan/spare_element.py`` writes a
copy of a routed netlist, its DEF and its chain report with one element
spliced in. It takes the first shortest ``clk_core`` chain, puts the element
ahead of the chain flop that lies nearest to a cluster with an unused flop and
mux, selects on that flop's scan enable net and clocks the spare flop from a
leaf of the chain with fewer than 8 loads. The mux's ``A0`` takes the spare
flop's own ``Q``, so the flop holds its value in function. On the routed
base of release 1.1 it wrote::

   spare element: spare_83_dfrbpq_1_0 behind spare_83_mux2_1_0 on chain 0 at position 974 of 1848, ahead of \u_rectify_a.slot_peaks[279]$_DFFE_PP_, 12.8 um away
   spare element: clock from leaf clknet_leaf_1__001250_ (4 loads), select on net8160, scan input \u_rectify_a.slot_peaks[405]

``tests/scan/select_low.py`` takes any netlist, DEF and report that contain
an element, finds the first mux that selects on ``scan_en`` and moves its
select to the least loaded tie-low net of its cluster::

   select low: select of spare_83_mux2_1_0 (ahead of spare_83_dfrbpq_1_0 on chain 0) moved from net8160 to spare_83_low_3

``spare_element.py --clock-only`` writes a third copy in which the spare
flop is only clocked from the leaf, on no chain, with the report unchanged.
The DEF copies keep their wires as they were, so they serve the
connectivity checks alone.

Runs
----

The layout stages of this branch were not run, because its RTL is release
1.2. Every check ran at commit 367b130 on a complete build of release 1.1
kept outside the worktree and only read (``R`` below), with the inputs named
by variables. Every call had ``THREADS=4 NETLIST=$R/synth/tce.v``::

   make check_floorplan FLOORPLAN_DEF=$R/layout/place/tce.def FLOORPLAN_REPORT=$R/layout/place/tce.log
   make check_floorplan FLOORPLAN_DEF=$R/layout/route/tce.def FLOORPLAN_REPORT=$R/layout/place/tce.log FLOORPLAN_FLAGS=--routed
   make check_floorplan FLOORPLAN_DEF=$R/layout/eco/tce.def FLOORPLAN_REPORT=$R/layout/place/tce.log FLOORPLAN_FLAGS=--eco
   make scan_sim SCAN_DIR=build/scan_sim SCAN_NETLIST=$R/scan_sim/tce_placed.v SCAN_REPORT=$R/layout/place/tce.log
   make scan_sim SCAN_DIR=build/scan_sim_routed SCAN_NETLIST=$R/layout/route/tce.v SCAN_REPORT=$R/layout/place/tce.log
   make scan_sim SCAN_DIR=build/scan_sim_eco SCAN_NETLIST=$R/layout/eco/tce.v SCAN_REPORT=$R/layout/place/tce.log
   make check_floorplan_bad scan_sim_bad PLAIN_FLOP_NETLIST=$R/scan_sim/tce_placed.v \
     PLAIN_FLOP_DEF=$R/layout/place/tce.def PLAIN_FLOP_REPORT=$R/layout/place/tce.log
   make check_floorplan_spare scan_sim_spare check_floorplan_spare_bad scan_sim_spare_bad \
     ELEMENT_SOURCE_NETLIST=$R/layout/route/tce.v ELEMENT_SOURCE_DEF=$R/layout/route/tce.def \
     ELEMENT_SOURCE_REPORT=$R/layout/place/tce.log

The same four element targets ran on the ECO's routed netlist and DEF with
``ELEMENT_FLOORPLAN_FLAGS=--eco``, and the clock-only copy went through
``make check_floorplan`` (``--routed``) and ``make scan_sim`` with its own
files.

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - Floorplan check
     - Scan shift
     - Wanted
   * - 1.1 placed
     - pass (12 s)
     - pass, 28,047 flops (7 s)
     - pass
   * - 1.1 routed base
     - pass (14 s)
     - pass, 28,047 flops (7 s)
     - pass
   * - 1.1 routed ECO
     - pass (15 s)
     - pass, 28,047 flops (7 s)
     - pass
   * - plain flop off chain 6 (``check_floorplan_bad``, ``scan_sim_bad``)
     - fail on the plain flop alone (16 s)
     - fail, 28,047 flops, 28,046 on a chain (7 s)
     - fail
   * - element on chain 0 of the base (``check_floorplan_spare``, ``scan_sim_spare``)
     - pass (21 s)
     - pass, 28,048 flops (7 s)
     - pass
   * - the same, select on a tie-low net (``check_floorplan_spare_bad``, ``scan_sim_spare_bad``)
     - fail on the select alone (19 s)
     - fail, select named, 1,888 output and 1,750 flop errors on chain 0 (7 s)
     - fail
   * - element on chain 0 of the ECO, good and bad
     - pass (22 s), and fail on the select alone (21 s)
     - pass (8 s), and fail with the select named (9 s)
     - pass, fail
   * - spare flop clocked, on no chain
     - fail on the spare flop alone (21 s)
     - fail, 28,048 flops, 28,047 on a chain (8 s)
     - fail

Times include writing the copies. The element passed with these lines::

   ok   chains: 16 as reported, clk_core 1847 to 1848 flops, clk_peak 1093 to 1094 flops
   ok   flops: 28047 scan flops, 1 spare flops on chains behind their spare mux, 169 unused spare flops (spare_*) off the chains, no other flop
   ok   scan_en reaches every scan flop and 1 spare mux selects through a buffer tree
   scan: 0 clk_core 1848 1888 0 0
   scan: 3735 cycles of 40.0 ns, 28048 flops in 16 chains
   scan: PASS

The spare flop is flop 974 of chain 0 in the shift simulation, so its bit
is checked at the end of both patterns like every other. With its select
tied low::

   FAIL spare mux spare_83_mux2_1_0 on chain 0 selects on sg13g2_tielo spare_83_tie_low_3, not on scan_en
   scan: chain 0: the select of spare_83_mux2_1_0 comes from cell sg13g2_tielo spare_83_tie_low_3, not from scan_en
   scan: chain 0 flop 974 after cycle 1863 holds x, expected 0
   scan: 0 clk_core 1848 1888 1888 1750

The first trial of the select rule in the floorplan check followed buffers
and delay cells only, and failed the good copy on
``sg13g2_inv_1 rebuffer8418``, because repair puts inverter pairs on the
``scan_en`` tree. The check now follows inverters and fails only on an odd
number of them, as the chain trace already did.

Not checked
-----------

The metal change of release 1.2 has not been checked, since it does not exist
yet. Its netlist, DEF and report go to the element targets through
``ELEMENT_NETLIST``, ``ELEMENT_DEF`` and ``ELEMENT_REPORT``, and to the
plain targets through ``SCAN_NETLIST``, ``SCAN_REPORT``,
``FLOORPLAN_DEF`` and ``FLOORPLAN_REPORT``. The default targets that start
from this branch's own layout (``check_floorplan_routed``,
``scan_sim_routed``, ``make signoff``) and CI were not run.

The copies were not routed or timed. Hold on the new scan path (the mux's
delay and the new leaf's arrival) is left to sign-off timing of the shift
mode, because the simulation has no delays, and the copy's ``A0`` is not
the real next-state logic. An element counts only when the mux's ``X``
drives the flop's ``D`` directly, so a buffer between them would show as a
broken chain. A select on ``scan_en`` through an odd number of inverters and
a spare flop on a chain without a spare mux have no bad input of their own.
The clock-only copy has no make target.
