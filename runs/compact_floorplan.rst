Decision run of the compact floorplan
=====================================

Release 2.0 lays the logic of release 1.2 out in a core of 464 rows and
5,913 sites (die 2,878.56 x 1,799.28 um, 5,179,336 um2), 6.8% less die than
1.x's 5,556,629 um2. The specification derives the outline, the start, the
open-row area and the density target (section "Floorplan"). Before main's
build moved to it, the synthesis of ``rtl/`` was laid out on the new core
through placement, the clock tree and global route in a build folder of its
own, and judged against 1.x on the bars of the plan: no overflow, edges over
the adjusted capacity and the congestion at the channel mouths no worse than
1.x's, and placed slow-corner setup within 5% of the period (at least
-0.31 ns).

The 1.x reference is the routed base of the main build of commit 6b4e191,
which is 1.1's layout (and 1.2's base layers). The congestion figures are the
layout tool's ``GRT-9010`` lines of the global route after placement and of
the global route stage, and the gcells over capacity summed by part of the
floorplan with ``scripts/congestion_map.py``. Placed setup is the place
stage's worst slack at the slow corner with ideal clocks.

Runs
----

Both runs were builds of the working tree at 8 threads before commit
b54f152. Run 2 has that commit's floorplan and placement settings, and its
clock tree stage was still 1.x's. Run 1 differs from run 2 only in the caps
and the density target.

Run 1 took 1.x's caps (50% in the channels and the spine, 40% in the strip
gaps) and 1.x's ``PLACE_DENSITY`` of 0.70. The placer found the target below
the free room (``GPL-0302``) and raised it to a uniform 0.78, and its
minimum feasible density after timing-driven repair was 0.8115. The run
already met every bar. Its map put the congestion at the spine-side mouth of
bank 2's channel and along that channel, where bank 2's read data
(``captured``) and the lanes' compare rows meet the return multiplexers, and
in the gap between delay A and delay B. The other three channels had 8 to 26
gcells over, bank 2's channel 472 of its about 1,650, and the gap between
delay B and grid C none.

Run 2 set the caps from that map and the density from the free room:

- Bank 2's channel, 28% of whose gcells were over, goes from 50% to 40%.
  Channels 0, 1 and 3, each under 2% over, go to 60%, so that they take
  cells that would otherwise crowd the open rows. The spine, 2% over and
  only at bank 2's mouth, stays at 50%.
- The gap between delay A and delay B (37% of its gcells over) goes to 30%,
  the clean gap between delay B and grid C to 50%.
- ``PLACE_DENSITY`` is the cell area of global placement with the timing
  repair's growth (4.4% in run 1) over the free room: 2,895,487 um2 x 1.044
  / 3,737,174 um2 = 0.809, rounded up to 0.82, so that the placer no longer
  raises it silently. Run 2's placer reported a minimum feasible density of
  0.8084.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.x
     - Run 1
     - Run 2
   * - Global route after placement, edges / tracks over capacity
     - 1,527 / 3,948
     - 1,061 / 2,295
     - 437 / 1,109
   * - The same, channel mouths, gcells / tracks
     - 124 / 396
     - 76 / 322
     - 54 / 218
   * - Global route stage, edges / tracks over capacity
     - 1,857 / 4,933
     - 1,425 / 3,163
     - 1,161 / 2,409
   * - After its repair
     - 1,987 / 5,763
     - 1,793 / 3,973
     - 1,328 / 2,787
   * - Global route stage, channel mouths, gcells / tracks
     - 147 / 457
     - 86 / 334
     - 86 / 313
   * - Overflow (edges without a free track)
     - none
     - none
     - none
   * - Placed setup WNS, slow corner, ideal clocks
     - +0.195 ns
     - +0.195 ns
     - +0.195 ns
   * - Target density as placed
     - 0.71 (raised from 0.70)
     - 0.78 (raised from 0.70)
     - 0.82

Run 2 meets every bar with margin and became main's default build. Its map
is ``runs/congestion_2_0.png`` and 1.x's ``runs/congestion_1_x.png``, both of
the global route stage. The open rows are denser than in 1.x (placed
utilization 77.2% of the core against 72%), but the congestion fell, mainly
because the caps now follow the map: run 1 with 1.x's caps already had 40%
fewer tracks over capacity after placement than 1.x, and the new caps halved
that again. No second or third floorplan was needed.

After the decision run, the clock tree stage gained the per-SRAM leads and
the balanced write-data roots (``runs/clock_tree.rst``, section "Release
2.0"). With them, main's global route stage has 1,204 edges and 2,506 tracks
over capacity (1,482 and 2,932 after repair), 86 gcells and 301 tracks at
the mouths, and +0.141 ns of setup.

Not checked here: the routed density in the capped areas is reported by
the floorplan check (channels 50 to 66%, spine 43%, gaps 25 to 26%) but held
only at placement, as in 1.x.
