Integration notes
=================

Huetel-TCE is delivered as one flat hard block for the scanner chip's top
level, in two revisions with the same logic: ``tce``, the base, and
``tce_eco``, in which the point output's pins sit in the east quarter of the
south edge and the stream budgets are those of the stream hub's revised
floorplan. This note lists what the top must provide and what it can rely
on. The ports and their behaviour are in the interface description, and the
function in the specification.

Choosing a revision
-------------------

Both revisions have the same outline, ports, clocks, resets, power and
function, and the same scan chains; a top takes the one that matches its
stream hub. ``tce`` fits the hub whose point stream leaves from the south
edge west of the east quarter; ``tce_eco`` fits the revised hub, which takes
the point stream from the east quarter and gives both streams the wider
budgets. The top reads one revision's views only, and its cell and library
names are ``tce`` in both, so the two cannot be placed in one top.

Placement and pins
------------------

The block is a rectangle of 1.6:1 with its long edge to the south, 2,981.76
by 1,863.54 um. Every pin is on the south edge on Metal4, 4.32 um apart.

- ``tce``: from the west corner the pins follow the stream hub's order:
  camera A, camera B, camera C and then the point output. The east quarter
  of the edge, from x = 2,236.32 um, holds the clocks, resets,
  ``test_mode``, ``scan_en`` and the scan chain pins, and keeps 99 free
  slots (132 in all). The top keeps its own wires off those slots.
- ``tce_eco``: the cameras, clocks, resets and scan pins are where ``tce``
  has them. The 99 point output pins (``pt_tdata[95:0]``, ``pt_tlast``,
  ``pt_tvalid``, ``pt_tready``) take the 99 westmost free slots of the
  east quarter, from x = 2,238.72 to 2,662.08 um, in the base's bus order,
  and their old slots are empty.

Each revision's LEF abstract gives the exact pin shapes. The top should
route the streams straight north into the block from the hub.

Signals of the block use Metal1 to Metal5. TopMetal1 carries the block's
supply straps, which are also its supply pins. TopMetal2 belongs to the top,
which must not route over the block on lower layers.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Budget outside the block, ``tce``
     - Budget outside the block, ``tce_eco``
   * - ``clk_peak``
     - 10.0 ns
     - 40 ns
     - 4.0 ns on every ``cam_*`` input and output
     - 5.0 ns on every ``cam_*`` input and output
   * - ``clk_core``
     - 6.25 ns
     - 40 ns
     - 2.5 ns on every ``pt_*`` input and output
     - 3.0 ns on every ``pt_*`` input and output

In shift mode every port of both revisions has 40% of the 40 ns period.

The two clocks are asynchronous. Port budgets count from the mean arrival of
each clock at the block's port registers, so the top balances its clock
trees against the block's insertion delay (at most 3.0 ns for ``clk_core``).
Every port is registered at the boundary. Each port is timed with a
``sg13g2_buf_4`` driver and a 15 fF load.

Resets and test
---------------

``rst_core_n`` and ``rst_peak_n`` are active low and asynchronous at the pins.
They may be asserted and released at any time, each alone or together, and
need no relation to either clock. A pulse acts only if a ``clk_peak`` edge
samples it low, so one shorter than a ``clk_peak`` cycle may be ignored. A reset of ``clk_core`` needs ``clk_peak``
running, because the core takes its reset only after the peak side has
stopped the stream inputs. ``test_mode`` must be 0 in functional use. In scan
test it is 1, which opens every clock gate and hands both resets straight to
the flops, and ``scan_en`` selects shift.

Power
-----

The block is fed from the top's TopMetal2 straps where they cross its
TopMetal1 straps. The block's own analysis assumes horizontal TopMetal2
straps on a 100 um pitch. Static drop in the block is held to 3% of the
supply, and the top must keep its own share of the drop within the chip's
budget, since the two add. Metal fill is left to the chip.

Decap cells in the rows hold 2.82 nF between VDD and VSS in the base and
2.81 nF in the ECO revision, counted from the kit's transistor models at the
typical corner without wiring. Their leakage is 0.063 mW at that corner
(``runs/decap_fill.rst``).

Views
-----

``make views`` writes the hand-off views of each revision from its routed
database into a folder of its own, ``build/views/tce`` and
``build/views/tce_eco``; nothing built is committed. Each folder holds:

- ``tce.gds``, the routed layout merged with the kit's cell and SRAM
  layouts;
- ``tce.lef``, the abstract;
- ``tce_slow.lib``, ``tce_typ.lib`` and ``tce_fast.lib``, Liberty timing
  models (libraries ``tce_<corner>`` and ``tce_eco_<corner>``), each
  written in a session with only that corner's cell and SRAM views, from
  the revision's functional SDC without its driving-cell lines, so that the
  top adds its own driver once;
- ``tce.v``, the final netlist;
- ``tce_typ.spef``, ``tce_slow.spef`` and ``tce_fast.spef``;
- ``tce_spares.csv``, the spare cells (see below);
- the SDC of both modes at that revision's budgets, in the folders they
  came from, since one sources another by its path
  (``constraints/tce_func.sdc`` and ``tce_shift.sdc`` for ``tce``,
  ``eco/tce_eco_func.sdc`` and ``tce_eco_shift.sdc`` for ``tce_eco``, with
  ``constraints/tce_shared.sdc``). They source the sign-off helper
  ``sdc.tcl`` for the port budgets from the mean clock arrival; a top whose
  tools lack it replaces those lines by ``-clock`` delays.

Extraction. The typical SPEF is OpenROAD's OpenRCX extraction of the
routed DEF with the kit's nominal rules, after every cut layer is set to the
technology LEF's resistance, as sign-off extracts it. The slow and fast
SPEFs carry the same values with the capacitance unit scaled by 1.12 and
0.88 and the resistance unchanged, as sign-off's corners do. On both
revisions every net of the views' SPEFs has the capacitance and resistance
of sign-off's (``make compare_spef``, ``runs/views.rst``). That extractor
leaves out the router's small patches of metal, so short nets carry
slightly less capacitance than drawn.

Timing models. Each model's setup and hold arcs contain the block's paths
at the SDC's 5% derates, while its clock-to-output arcs are nominal and
take the top's own derates. A top that times the block at 5% OCV gets the
block's port figures within 5 ps at the slow corner. A top that times
without derates gets the slow model's latest clock-to-output up to 0.19 ns
short and its earliest up to 0.19 ns long, both in the top's favour
(``make compare_port_arcs``, ``runs/views.rst``). The typical and fast
models were not compared.

Spare cells
-----------

Both revisions carry the same spare cells in the same places, so that a
small logic fix after tape-out can be made by a change of the metal layers
alone. They are 100 clusters on a grid of 210 by 180 um over the
standard-cell area, clear of the macros, the window channels, the strip gaps
and the rows of the spine at the height of the channels. Each cluster holds
20 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied to
   * - ``sg13g2_nand2_1``
     - 3
     - low
   * - ``sg13g2_nor2_1``
     - 3
     - low
   * - ``sg13g2_inv_1``
     - 2
     - low
   * - ``sg13g2_buf_2``
     - 2
     - low
   * - ``sg13g2_mux2_1``
     - 1
     - low
   * - ``sg13g2_a21oi_1``
     - 1
     - low
   * - ``sg13g2_o21ai_1``
     - 1
     - low
   * - ``sg13g2_dfrbpq_1``
     - 2
     - ``RESET_B`` high, ``D`` and ``CLK`` low
   * - ``sg13g2_tielo``
     - 4
     - drives up to 8 spare inputs each
   * - ``sg13g2_tiehi``
     - 1
     - drives the two ``RESET_B`` pins

Every spare output is open. The spare flops are plain flops, on no scan
chain and on no clock tree, so they never change state. ``tce_spares.csv``
lists one cell a line: instance, cell, cluster, lower-left corner in um,
orientation, for each input the cell that drives it, and the role of a
spare that a metal change put to use (empty for a free spare, as every
spare of this release is). All spare names
begin with ``spare_``, the cluster number follows, then the cell.

Release 1.2 used 23 spares of release 1.1 for the revision field and the
``saturated`` flag of the end record (``runs/metal_change.rst``). Release
2.0 has that logic in its synthesized netlist and every spare free.

A metal-only change touches Metal1 to Metal5 and Via1 to Via4 outside the
cells, and leaves every base layer and the TopMetal1 supply grid as they
are. To use a spare gate, the wires from its tie cell to the inputs that the
fix needs are removed and the new signals are routed to those pins, and the
net to be driven is cut from its old driver and routed to the spare's
output. A tie cell that is left driving nothing stays in place. The nearest
spare of the right cell is found in the list by its place.

A spare flop needs three connections. ``CLK`` is taken off its
``sg13g2_tielo`` and joined to a leaf net of its clock's tree near the
cluster, one with fewer than 8 loads, because every leaf keeps the kit's
fanout limit of 8. ``RESET_B`` is taken off the ``sg13g2_tiehi`` and joined
to the synchronized reset of that clock domain if the fix needs a reset, and
``D`` is cut from its tie cell like a gate input. The new sink moves the
leaf's arrival a little, so the clock tree check and sign-off timing are run
again.

A spare flop put to use keeps its ``spare_`` name and is scanned. It goes on
one of the shortest ``clk_core`` chains behind the spare mux of its cluster,
whose ``S`` is on ``scan_en``, ``A1`` on the scan input of the chain flop
that it goes ahead of, ``A0`` on the new register's next state, and ``X`` on
the spare flop's ``D``. The spare flop's ``Q`` then drives that chain flop's
``SCD`` besides its functional loads. The chain is one flop longer, and the
change writes a chain report in the lines of the stitch step (``stitch:
chain 0 on clk_core, 1848 flops``), which the scan checks and the scan
patterns of the chip must take. A spare flop that is clocked but stands on
no chain fails the scan checks.

Such a change is made as a script on the routed database of the revision, as
the pin move is, with the changed nets routed again and the cells held in
place. Sign-off then compares the result with its start, with the base
layers frozen.

What the top provides
---------------------

- ``clk_core`` at 6.25 ns and ``clk_peak`` at 10.0 ns on their east-quarter
  pins, balanced against the block's insertion delay (``clk_core`` at most
  3.0 ns; 2.615 ns measured on the routed base of release 2.0,
  ``runs/clock_tree.rst``).
- Stream drivers and loads within the revision's budgets, a ``sg13g2_buf_4``
  driver and 15 fF load as the block assumes.
- Supply on TopMetal2 straps over the block's TopMetal1 straps.
- ``test_mode`` and ``scan_en`` at 0 in functional use, and the scan
  tester's 40 ns clocks in test.
