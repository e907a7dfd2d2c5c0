South strip off the west edge
=============================

Every SRAM blocks Metal1 to Metal4, and Metal5 runs east to west, so no wire
crosses a macro from south to north. Wires between the band along the south
edge (stream receivers, delay write ports and read captures) and the logic
above the strip pass only through the strip gaps, west of delay A or east of
grid C. The first floorplan put delay A flush with the west edge of the core,
which left the wires round its west end only the 20 um die margin.

The runs used the four-lane netlist of the RTL at commit ec173aa, ``make
place`` with 8 threads and the settings of the time, and read the global
route that ``flow/place.tcl`` runs after writing the placed design. Overflow
counts the tracks above the capacity left by the layer adjustments (0.65 on
Metal2, 0.5 on Metal3, 0.15 above); every crowded edge still had free tracks
within its raw capacity.

.. list-table::
   :header-rows: 1

   * - West gap of the strip
     - Overflow (tracks)
     - Worst 100 um bins
     - Setup WNS / TNS
   * - 0 um (flush)
     - 3,944
     - x 0 to 100 um, y 100 to 300 um, the die margin beside delay A
     - -0.523 ns / -33.2 ns
   * - 60 um
     - 2,998
     - the same bins, now inside the new gap
     - -1.283 ns / -105.7 ns
   * - 120 um
     - 711
     - the strip gaps and the window's channel mouths
     - -0.277 ns / -23.9 ns

The strip now stands 120 um off the west edge (``STRIP_WEST_GAP``, commit
743b1d9). With the two-lane core (3,032 um wide) it ends at 2,083 um, inside
the west three quarters. The timing differences rest on one placement each
and are mostly draw-to-draw spread (see the placement record), so only the
overflow decided this change.
