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
   * - routed base, one AND2 changed to an OR2 (old bad input)
     - 2
     - undecided, no relation between the registers found
     - 833 s
   * - routed base, ``pt_tdata[0]`` flop loading the complement of its D
       input (``make equivalence_bad``)
     - 1
     - not equal, counterexample at ``pt_tdata[0]`` in frame 11
     - 114 s
   * - the same with a 30 s budget
     - 2
     - undecided, budget spent
     - 30 s

The checker drops the 139,649 fill cells of the routed netlist (``fill_1``
to ``fill_8``) and lets off the five antenna diodes, which only load a net;
it says so in its verdict line.

Bad input
---------

The first bad input was instance ``_122327_``, changed from
``sg13g2_and2_1`` to ``sg13g2_or2_1`` in the routed netlist of commit
eef24de. The checker named differing inputs of 50 registers in its cone
but found no run from power-up that carried the difference to a port, and
ended undecided (exit 2) after 833 s. The target passed on that, because it
passed on any failure of the proof, so it could not tell a proof that finds
faults from one that gives up.

The bad input is now made by ``tests/equivalence/invert_flop.py``. It
follows ``pt_tdata[0]`` back through its output buffer to the egress output
flop (``u_egress.pt_tdata[0]$_DFFE_PP_``, a scan flop whose D input is the
load multiplexer) and puts an ``sg13g2_inv_1`` between the D net and the
flop. The port is then wrong one cycle after any load and after any hold,
so a short run shows it at a port. The equivalence script writes an outcome
to ``result.txt``, and ``make equivalence_bad`` passes only on ``refuted``:
exit 1 with a failing point in the checker's report and the trace of the
run. An undecided, refused or equal result fails the target. Run on the
routed netlist of the build of commit 469a590 (``make equivalence_bad
THREADS=4``, commit 4c9ab22, 2026-12-22):

.. code-block:: text

   invert_flop: \u_egress.pt_tdata[0]$_DFFE_PP_ (sg13g2_sdfrbpq_1) behind pt_tdata[0], through 1 buffers, now loads the complement of _093794_ in build/equivalence/tce_changed.v
   equivalence_bad: the proof refutes the inverted flop input with a counterexample, as it must

The checker ended with exit 1 after 114 s and reported that the netlists
differ at ``pt_tdata[0]`` in frame 11 of its trace, whose waves it wrote to
``trace.vcd``. Its own lines are in ``tools/logs/equivalence.txt``.
It named the inserted inverter and the cell that drives its input as the
suspects. The whole target took 1 min 57 s, in about 2.6 GB. With
``EQUIVALENCE_BUDGET=30`` the same proof ran out of time (exit 2), and the
target failed with ``equivalence_bad: the proof failed without a
counterexample``, as it must.

CI runs the proof of the routed netlist after routing (step
``equivalence``), then this bad input (step ``equivalence_bad``), and the
proof of the ECO's netlist (step ``eco_equivalence``). The bad input was not
run in a whole CI run here; its 2 minutes come on top of the 1,450 s of
steps of the last dry run.

Not checked
-----------

The scan path is not compared, since scan_en and test_mode are held at 0;
the shift simulations cover it (``make scan_sim``, ``scan_sim_routed`` and
``scan_sim_eco``). Glitches on clocks and resets and the clock-domain
crossings are not judged by this check; sign-off's crossings check judges
the crossings.
