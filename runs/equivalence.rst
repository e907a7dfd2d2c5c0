Equivalence of the netlists with the RTL
========================================

``make equivalence`` proves two netlists equal to the RTL with the
equivalence checker. The first is the synthesis netlist. The second is
written by the layout tool from the last database of the flow, which is the
placed one today. It holds the scan flops, the 16 stitched chains and the
repair buffers. The reference is written from the RTL files that
``design.json`` lists. Each proof runs in its own folder under
the equivalence build folder with the synthesis hints, 4 threads and a budget of
1,800 s. Only exit 0 passes. An undecided result fails the target like a
difference.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - clocks
     - clk_core, clk_peak
     - both clocks of the design
   * - held inputs
     - scan_en = 0, test_mode = 0
     - functional mode, with the scan multiplexers and the reset bypass off
   * - removed output
     - scan_out, on both sides
     - tied low in the RTL, driven by the chains after stitching
   * - registers
     - free, one-way (the netlist from power-up against the RTL)
     - synthesis inserts clock gates and the layout replaces every flop
   * - clock gates
     - compared as register enables
     - synthesis turns enables of eight bits or more into gating cells
   * - pulse and crossing guards
     - off
     - two asynchronous clocks, so glitches and crossings are not judged here
   * - macros
     - 13 boxes compared at their pins
     - SRAM contents are not modelled

Results
-------

Run at commit 445c75b. The synthesis netlist has 148,708 cells, 28,047
registers and 1,822 clock gates. The placed database was built for this run in
the equivalence folder's ``layout`` by ``make place`` from that netlist, with the layout
scripts as they stood in the checkout. Its netlist has 167,211 instances and
28,047 scan flops on 16 chains, with scan_en reaching them through 5,031
buffers.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Reference
     - Exit
     - Result
     - Wall time
     - Peak memory
   * - synthesis
     - arrays as memories, hint folders given twice
     - 2
     - undecided, 26,572 registers without partner, budget spent
     - 1,792 s
     - 6.2 GB
   * - synthesis
     - arrays as memories
     - 2
     - undecided, 25,708 registers without partner
     - 904 s
     - 2.5 GB
   * - synthesis
     - arrays as registers
     - 0
     - equivalent
     - 41 s
     - 2.3 GB
   * - placed, 16 chains
     - arrays as registers
     - 0
     - equivalent
     - 43 s
     - 2.4 GB
   * - placed, one NAND2 changed to a NOR2
     - arrays as registers
     - 2
     - undecided, 32 differing register inputs named
     - 228 s
     - 2.5 GB

The whole target took 1 min 44 s, of which writing the placed netlist took
under a second.

Cause and fix
-------------

The first reference was written straight from the sources. It kept the FIFO
storage, the grid bands and the other unpacked arrays as memories, while
synthesis reads them as registers counted over the whole array (for example
``u_rx_a.entry_user[1]``). The checker then found a partner for almost no
register and ended without an answer. In the first run the synthesis stage
folder was also given beside the hint folder, which already contains it, and
the checker refused the repeated stage list. The reference is now written
by a synthesis script that reads the arrays as synthesis does, and only the
hint folder is given. Both netlists were then proved in under a minute each.

The hint folders are copied into the proof folder before the run. During
this work synthesis was rerun twice in the shared build folder by other
targets, which rewrote the hints while a proof was reading them.

The bad input was a copy of the placed netlist with instance ``_121852_``
(a NAND2 on ``u_ingress_b.s4_fy``) changed to a NOR2. The checker named
differing inputs of 32 registers in that path but found no trace to a port
and ended with exit 2, so the target fails. A real fault can therefore
appear as an undecided result rather than as exit 1.

Routed netlist
--------------

The tree stage once copied clock gates (3,071 copies of 644 gates), and with
those copies the proof of the routed netlist left 975 compare points
undecided when its 1,800 s budget ran out, even with the job's allowance for
copied gates. The copies were removed at their cause (``runs/clock_tree.rst``),
and ``make equivalence`` now proves the netlist written from the routed
database, which holds the scan flops, the chains, the clock tree, the repair
and hold buffers, the antenna diodes and the fill cells. The job no longer
allows copied gates.

.. list-table::
   :header-rows: 1

   * - Netlist (4 threads)
     - Exit
     - Verdict
     - Time
   * - synthesis
     - 0
     - equivalent
     - 29 s
   * - routed base
     - 0
     - equivalent
     - 34 s
   * - routed ECO (``make equivalence_eco``)
     - 0
     - equivalent
     - 28 s
   * - routed base, one AND2 changed to an OR2 (``make equivalence_bad``)
     - 2
     - undecided, no relation between the registers found
     - 833 s

The checker drops the 139,649 fill cells of the routed netlist (``fill_1``
to ``fill_8``) and lets off the five antenna diodes, which only load a net;
it says so in its verdict line. The bad input was instance ``_122327_``,
changed from ``sg13g2_and2_1`` to ``sg13g2_or2_1`` by
``tests/equivalence/change_cell.py`` in the routed netlist of commit eef24de.
The proof fails on it, as it must, though as an undecided result (exit 2)
after 833 s, not with a counterexample; only exit 0 passes. It is not part
of CI because of that time.

CI runs the proof of the routed netlist after routing (step
``equivalence``) and the proof of the ECO's netlist (step
``eco_equivalence``).

Not checked
-----------

The scan path is not compared, since scan_en and test_mode are held at 0;
the shift simulations cover it (``make scan_sim``, ``scan_sim_routed`` and
``scan_sim_eco``). Glitches on clocks and resets and the clock-domain
crossings are not judged by this check; sign-off's crossings check judges
the crossings.
