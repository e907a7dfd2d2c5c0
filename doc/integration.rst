Integration notes
=================

Huetel-TCE is delivered as one flat hard block for the scanner chip's top
level. This note lists what the top must provide and what it can rely on.
The ports and their behaviour are in the interface description, and the
function in the specification.

Placement and pins
------------------

The block is a rectangle of 1.6:1 with its long edge to the south. Every pin
is on the south edge on Metal4. From the west corner they follow the stream
hub's order: camera A, camera B, camera C and then the point output. The east
quarter of the edge holds the clocks, resets, ``test_mode``, ``scan_en`` and
the scan chain pins, and keeps 99 free slots for a later move of the point
output into that quarter. The top should route the streams straight north
into the block from the hub, and keep its own wires off the free slots.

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
     - Budget outside the block
   * - ``clk_peak``
     - 10.0 ns
     - 40 ns
     - 4.0 ns on every ``cam_*`` input and output
   * - ``clk_core``
     - 6.25 ns
     - 40 ns
     - 2.5 ns on every ``pt_*`` input and output

The two clocks are asynchronous. Port budgets count from the mean arrival of
each clock at the block's port registers, so the top balances its clock
trees against the block's insertion delay (at most 3.0 ns for ``clk_core``).
Every port is registered at the boundary. Each port is timed with a
``sg13g2_buf_4`` driver and a 15 fF load.

Resets and test
---------------

``rst_core_n`` and ``rst_peak_n`` are active low and asynchronous at the pins.
They may be asserted and released at any time, each alone or together, and
need no relation to either clock. A reset of ``clk_core`` needs ``clk_peak``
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

Views
-----

``make views`` writes the hand-off views from the routed database into
``build/layout/views``: the LEF abstract, Liberty timing models for the slow,
typical and fast corners, the final netlist, the extracted parasitics (SPEF,
from the kit's nominal extraction rules) and the constraints (SDC) of both
modes. The GDS is ``build/layout/route/tce.gds``. The Liberty models are written from constraints without the
driving-cell lines, one corner at a time, so that each view carries its own
corner's clock-to-output times.
