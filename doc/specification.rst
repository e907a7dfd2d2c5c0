Huetel-TCE specification
========================

Huetel-TCE is the trinocular correspondence engine of the laser-line scanner
chip. Three synchronized cameras each deliver up to eight subpixel peaks per
sensor row. The engine corrects every peak through a per-camera distortion and
rectification grid, files it under its rectified row, pairs camera A and
camera B peaks on the same rectified row within a disparity window, reprojects
each pair into camera C, confirms it against camera C's peaks for that row, and
triangulates the confirmed pairs into 3D points. It is one flat hard block in
IHP SG13G2 with 13 SRAM macros, closed at 160 MHz.

The ports, stream formats, register map and end record are given in the
interface description (``interface.rst``). This document gives the function,
the arithmetic, the row flow, clocking and resets, the units, and the main
sizes and margins.

Notation
--------

All quantities are integers in two's complement. ``a >>> n`` is an arithmetic
shift right (floor division by 2\ :sup:`n`), ``floor(a / b)`` is integer
division rounded down, and ``sat24(v)`` limits ``v`` to -2\ :sup:`23` to
2\ :sup:`23` - 1. A peak column is a 16-bit unsigned value in 12.4 format
(pixels times 16). The value 16'hFFFF is an empty slot. A row is a sensor
row number within a profile, 0 to ``LAST_ROW``.

Function
--------

Profiles and rows
~~~~~~~~~~~~~~~~~

A profile is ``LAST_ROW`` + 1 sensor rows from each camera, numbered 0 to
``LAST_ROW``. Each stream input normalizes its camera's rows so that the core
always receives exactly that many rows per profile (see `Malformed input`_).
Configuration is applied between profiles only.

Grid correction
~~~~~~~~~~~~~~~

Each camera has a grid of 16 x 16 nodes. Node ``n = gy * 16 + gx`` holds a
column offset ``dx`` (bits 15:0) and a row offset ``dy`` (bits 31:16), both
signed 12.4 values. For a peak at column ``x`` in sensor row ``s``:

* ``gx = x[15:12]``, ``fx = x[11:0]``, ``gy = s[11:8]``, ``fy = s[7:0]``
* ``gx1 = min(gx + 1, 15)``, ``gy1 = min(gy + 1, 15)``
* for each of ``dx`` and ``dy``, with ``N(row, col)`` the node's field:

  * ``top = N(gy, gx) * 4096 + (N(gy, gx1) - N(gy, gx)) * fx``
  * ``bottom = N(gy1, gx) * 4096 + (N(gy1, gx1) - N(gy1, gx)) * fx``
  * ``value = top * 256 + (bottom - top) * fy``
  * ``offset = (value + 2^19) >>> 20``

The corrected column is ``xr = x + dx``. The row offset in whole rows is
``k = (dy + 8) >>> 4``. The peak is dropped, and flag ``range`` of its camera
is set, if ``xr`` is below 0 or above 16'hFFFE, or if ``k`` is outside -3 to
+3. Otherwise the peak belongs to rectified row ``r = s + k``. A peak whose
rectified row falls outside 0 to ``LAST_ROW`` is dropped without a flag.

Empty slots are skipped. After a core reset every grid node is zero, so the
correction leaves peaks unchanged until a grid is loaded.

Rectified rows
~~~~~~~~~~~~~~

Each camera files its corrected peaks under their rectified rows. A rectified
row holds eight slots, filled in the order in which its peaks were corrected
(sensor row ascending, slot ascending within a sensor row). A ninth or later
peak is dropped and sets flag ``overflow`` of its camera. Unfilled slots are
empty. Rectified row ``r`` is complete once sensor row ``r + 3`` has been
corrected, or once sensor row ``LAST_ROW`` has been corrected. Rectified rows
leave in order 0 to ``LAST_ROW``, each exactly once per profile.

Pairs
~~~~~

For rectified row ``r`` with A slots ``a[0..7]`` and B slots ``b[0..7]``, the
64 slots ``(i, j)`` are taken in the order ``i * 8 + j``. Slot ``(i, j)`` holds
a valid pair when ``a[i]`` and ``b[j]`` are not empty and the disparity
``d = a[i] - b[j]`` (17-bit signed) lies within ``DISP_MIN`` to ``DISP_MAX``.

Reprojection into camera C
~~~~~~~~~~~~~~~~~~~~~~~~~~

For a valid pair, with ``u = a[i]``, ``v = r * 16`` and ``w = d``:

* ``tX = HX0 * u + HX1 * v + HX2 * w + HX3 * 16``, and ``tY`` and ``tZ``
  alike with ``HY*`` and ``HZ*``
* ``den = tZ >>> 8``. The pair has no match unless 2^15 <= ``den`` < 2^17.
* ``rec = floor(2^33 / den)``
* ``nx = tX >>> 14`` and ``ny = tY >>> 14``. The pair has no match unless
  both lie within -2^23 to 2^23 - 1.
* ``xc = (nx * rec) >>> 23`` and ``yc = (ny * rec) >>> 23``, the predicted
  camera C column and row in 12.4 format
* ``rc = (yc + 8) >>> 4``, the predicted rectified C row

With the reset values of the ``H`` registers, ``xc = u`` and ``rc = r``.

The C row is looked up only if ``r - 191 <= rc <= r + 60`` and
``0 <= rc <= LAST_ROW``. Otherwise the pair has no match. For the C slots
``c[0..7]`` of rectified C row ``rc`` of the same profile, slot ``k`` matches
when ``c[k]`` is not empty and ``e_k = |c[k] - xc| <= TOLERANCE``. The best
match is the smallest ``e_k``, and the lowest ``k`` among equals. The pair's
result is its match flag, ``e`` (the best ``e_k``) and ``xm = c[k]``.

Selection
~~~~~~~~~

For each A slot ``i`` of a row, the survivor is the matching pair ``(i, j)``
with the smallest ``e``, and the lowest ``j`` among equals. An A slot without
a matching pair has no survivor. A row therefore has at most eight survivors.

Triangulation
~~~~~~~~~~~~~

Camera C's measurement refines the A-B disparity by a linearized three-view
least-squares step with a configured gain. For each survivor:

* ``t = xm - xc``
* ``dr = d + ((GAIN * t) >>> 16)``, then limited to 16 to 65535
* ``invd = floor(2^27 / dr)``
* ``Z = min((KZ * invd) >> 24, 2^23 - 1)``
* ``xn = ((u - CX) * KX) >>> 16`` and ``yn = ((v - CY) * KY) >>> 16``
* ``X = sat24((xn * Z) >>> 12)`` and ``Y = sat24((yn * Z) >>> 12)``
* ``residual = min(e, 4094)``

The point record carries ``X``, ``Y``, ``Z``, ``residual`` and row ``r``. A
residual of 4094 is saturated, and any point record that carries it sets the
global flag ``saturated`` in its profile's end record.

Output order
~~~~~~~~~~~~

Points leave in row order, and within a row in A slot order. After the last
point of a profile comes its end record, which carries the profile's flags,
its point count and the block's revision (8'h01 from release 1.2 on). The
output is a pure function of the three input streams and the configuration:
back-pressure, bank conflicts and the phase of the two clocks change its
timing, never its content.

Malformed input
~~~~~~~~~~~~~~~

Each stream input checks every beat against the row it expects. The outcomes
are listed in the interface description. In short, a gap in the row tags is
filled with empty rows, a repeated or backward row is dropped, a beat past the
second of a row is dropped, rows past ``LAST_ROW`` are dropped, a profile that
ends early is filled with empty rows up to ``LAST_ROW``, and configuration on
camera B or C, or inside a profile on camera A, is dropped. Each event sets a
flag of its camera in the profile's end record.

Configuration
~~~~~~~~~~~~~

Configuration arrives in packets on camera A, between the last row of one
profile and the first row of the next, or between the end of a reset and the
first profile. A packet starts with a header beat (address 16'h0000) and ends
with the beat that has ``tlast`` set. Beats that reach the core outside a
packet, such as the rest of a packet cut by a reset, are discarded through
their ``tlast`` and set the global flag ``discarded``.

Packets are applied in the core only while no profile is open there. While a
packet is pending, the stream inputs hold every camera at its next first-row
beat until the core has applied every packet accepted so far. Without a
pending packet, profiles follow each other without a drain.

Each ingress unit holds grid rows ``gy`` and ``gy + 1`` of its camera and
prefetches row ``gy + 2``. It fetches the band again after a grid write and
after a profile that reached grid row 1, and it holds the first row of the
next profile until grid rows 0 and 1 are loaded. A sensor row that crosses
into the next grid row waits until that row has been prefetched.

Row flow and the C window
-------------------------

Rectified rows of all profiles are numbered by a running 16-bit sequence
count, which starts at 0 after a reset of either domain and advances by
``LAST_ROW`` + 1 at each profile. Camera A, B and C rows of the same profile
and row have the same sequence number ``q``.

The C window holds 256 rectified C rows. Row ``q`` is stored in slot
``q mod 256``, which is bank ``q mod 4`` and word ``(q mod 256) >>> 2`` of that
bank. A slot holds row ``q`` only if ``q`` has been written and fewer than 256
rows have been written since. A lookup that finds otherwise reads as eight
empty slots. With the rules below a lookup within the valid range always finds
its row.

Three rules keep the window consistent:

* Release. Sensor row ``s`` of camera A or B (sequence ``S``) leaves its delay
  only when the C rows up to sequence ``S + 57`` have been written, or when
  every C row of its profile has been written. Rectified row ``r`` of A and B
  is complete after sensor row ``r + 3``, so it always finds C rows up to
  ``r + 60``.
* Write. Rectified C row ``q`` is written only when every A and B rectified
  row up to ``q - 64`` has finished verification, that is every window read of
  its pairs has been captured. Row ``q`` replaces row ``q - 256``, which no
  pair still in flight can reach, because such a pair's row is at least
  ``q - 63`` and its lookup reaches down only 191 rows. While row ``r`` is
  verified, the next C row to be written is ``r + 63`` at most, which lies in
  another bank than ``r``, so traffic whose pairs all look up their own row
  leaves the write a free bank cycle.
* Bank cycle. A C row write takes a bank cycle in which no lane has been
  granted that bank. After waiting eight cycles it is forced, and lanes that
  request that bank in that cycle are stalled. A forced write that displaces a
  read counts as a bank conflict.

The release and write rules cannot wait on each other: writing C row ``q``
needs A row ``q - 64``, whose release needed only C rows up to ``q - 4``.

The release rule also bounds, at the ports, how far cameras A and B can run
ahead of camera C. The A and B inputs each hold up to three beats between the
port and the delay (two in the port buffer and one in the output register),
and the delay takes the first beat of sensor row ``m`` only after row
``m - 64`` has left it. Row ``m - 64`` of the same profile leaves after C
rectified row ``m - 7`` has been written, which needs C sensor row ``m - 4``.
A beat of camera A or B is therefore accepted only when the beat three
before it in the same stream belongs to a row ``m`` below 64, or camera C has
sent sensor row ``m - 4`` of that profile in full, or all of that profile.

Bank allocation and verify
--------------------------

The candidate unit issues the slot stream of consecutive rows as groups of
``LANES`` slots, one slot per lane, one group per cycle. A group may span two
rows, so a row of 64 slots takes 64 / ``LANES`` cycles. Slots without a valid
pair pass as bubbles.

Each lane reprojects its slot (``tce_lane``, a fixed-latency pipeline) and
presents the result to its issue register. In the cycle after issue, the
arbiter compares the requested C rows of the group, merges equal rows onto
one read, grants one row per bank (lowest lane first), and stalls the group
until all of its rows have been granted. A granted lane keeps a granted flag,
so its row is not read twice. The loop from issue register through row
compare and grant back to the issue register's enable closes in one cycle.

The stall is registered once and holds the candidate issue, the skid buffers
and every lane stage up to the issue register. A skid entry ahead of each
issue register absorbs the registered stall's cycle, so skid and issue
register hold two groups. Stages after the grant never stall: a granted read
completes, is captured in its lane with its own slot coordinates, and waits
in the lane's result register until the whole group has its results. The
group is then reduced to its survivors in issue order, straight into the
eight-entry survivor queue. A group that closes an A slot reserves one queue
entry when it leaves the issue register, and one that also ends a profile
reserves two, so the issue proceeds only while the queue has room for every
group in flight, and back-pressure from the triangulator and ``pt_tready``
never discards a read. A reservation that is not used is returned.

A group continues into the next row only if that row is already loaded.
Otherwise the rest of the row leaves with its remaining lanes empty and the
next row starts at lane 0. This can happen only when 64 is not a multiple of
``LANES``. Slots without a valid pair, and pairs that fail a range check,
pass through the lanes as bubbles. Rows of one group lie within 253 sequence
numbers of each other, so the merge compares the low eight bits of the C
sequence numbers.

Verify from the issue register to the result register takes six cycles
without conflicts: grant and address, SRAM read, capture at the macro, return
through the crossbar to the lane, the distances to the eight C slots, and the
choice of the nearest. The last two were one stage at first, which placed
0.51 ns over the period at the slow corner. The
return crossbar carries 4 banks x 128 bits to ``LANES`` lanes.

Throughput
~~~~~~~~~~

Without bank conflicts a row takes 64 / ``LANES`` core cycles (16 at four
lanes), and rows follow each other with no bubble. At 160 MHz and 2,048-row
profiles this is 160e6 / (2048 x 64 / ``LANES``) profiles per second (4,883 at
four lanes). A conflict costs one cycle per extra row in a bank within a
group. Every other unit is sized for six lanes: ingress corrects one peak per
cycle (at most eight cycles per row), and the triangulator takes one survivor
per cycle.

Latency
~~~~~~~

The latency of a row is given for an idle engine, one that has sent every
record of the earlier rows and holds no other row in flight. Rectified row
``r`` of cameras A and B is complete once sensor row ``r + 3`` has been
corrected, and that sensor row leaves its delay once the C rows up to
``r + 60`` have been written. While cameras A and B run ahead of camera C, as
the port bound allows, the last input that row ``r`` waits for is therefore
camera C's beat that ends C sensor row ``r + 63``, which completes C row
``r + 60``. For ``r`` = ``LAST_ROW`` - 63 this is the profile's last C
beat, which completes C rows ``r + 60`` to ``LAST_ROW`` at once, and C row
``r + 60`` is still the first of them to be written. The rows after
``LAST_ROW`` - 63 leave their delays only with the whole C profile, behind
that row, so none of them can meet an idle engine.

The latency is counted from edge X. Camera C's input takes the beat into its
port buffer at the ``clk_peak`` edge P at which ``cam_c_tvalid`` and
``cam_c_tready`` are high, moves it into its output register at P + 1 and
writes it into the camera C FIFO at P + 2 (``clk_peak`` edges), where the
FIFO's Gray write pointer changes. Edge X is the first ``clk_core`` edge after
P + 2, at which the first stage of the pointer's synchronizer takes the new
pointer. The port buffer holds no earlier beat and the FIFO has room, because
the engine is idle.

The table gives the edge after X at which each register on the row's path
loads, at two lanes. A unit that works on several items gives the edge of
the item that the row waits for.

.. list-table::
   :header-rows: 1

   * - Edge after X
     - Unit
     - Register
   * - 1
     - camera C FIFO
     - second synchronizer stage
   * - 2
     - camera C FIFO
     - read register
   * - 3
     - ingress C
     - beat register
   * - 4 to 8
     - ingress C
     - stages 1 to 5
   * - 9
     - ingress C
     - output, row end of C sensor row ``r + 63``
   * - 10
     - rectifier C
     - row count, C row ``r + 60`` complete
   * - 11
     - rectifier C
     - output register
   * - 12
     - window
     - write pending
   * - 13
     - window
     - C row write, written count past C row ``r + 60``
   * - 14
     - delays A and B
     - written count
   * - 15
     - delays A and B
     - release of sensor row ``r + 3``
   * - 16 to 19
     - delays A and B
     - reads of words 0 to 3 of the row
   * - 19 and 21
     - delays A and B
     - output buffer, first beat and second beat with the row end
   * - 22
     - ingress A and B
     - beat register, second beat
   * - 23 to 27
     - ingress A and B
     - stages 1 to 5
   * - 28
     - ingress A and B
     - output, row end of sensor row ``r + 3``
   * - 29
     - rectifiers A and B
     - row count, row ``r`` complete
   * - 30
     - rectifiers A and B
     - output register
   * - 31
     - candidates
     - row buffer
   * - 32 to 35
     - candidates
     - issue register, groups 0 to 3 (slots 0 to 7)
   * - 36 to 49
     - lanes
     - 14 front stages of group 3 (products, sum, range, eight divide
       stages, projection, prediction, window check)
   * - 50
     - lanes
     - issue register of group 3
   * - 51 to 56
     - window and lanes
     - verify of group 3, from grant and address to the result register
   * - 57
     - select
     - segment register
   * - 58
     - select
     - survivor queue, survivor of A slot 0
   * - 59 to 74
     - triangulator
     - stages 1 to 16
   * - 75
     - egress
     - output queue
   * - 76
     - egress
     - output register, ``pt_tvalid`` high
   * - 77
     -
     - record taken with ``pt_tready`` high

Group 3 holds slot 7 (A slot 0 and B slot 7), the last pair of A slot 0. With
``LANES`` lanes that is group floor(7 / ``LANES``), and the first record of
row ``r`` is taken at edge X + 74 + floor(7 / ``LANES``), that is X + 77 at
two lanes. The figure holds when A slot 0 of row ``r`` has a survivor, C
sensor row ``r + 63`` has at most one peak, sensor row ``r + 3`` of cameras
A and B has at most two, and that row has been written into both delays
before the C beat is taken. More peaks in those rows add cycles in the
ingress units. A first synchronizer stage that resolves late takes the
pointer one ``clk_core`` edge after X, which adds one cycle.

Edge X follows P + 2 by at most one ``clk_core`` cycle, so at 6.25 ns the
record is taken more than 501.25 ns and at most 507.5 ns after edge P
(472.9 to 478.8 ns at 5.882 ns).

The row whose sensor row ``r + 3`` is the first of a grid row (``r + 3`` a
multiple of 256, such as rectified row 253) takes the same 77 cycles. Its
first issue in each ingress unit shifts the band and waits for the next grid
row, but on an idle engine that row was prefetched long before, after the
previous crossing or the band fetch at the start of the profile. The later
issues of that sensor row do not wait for the fetch of the following grid
row, which takes about 20 cycles from the crossing.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``clk_peak``
     - 10.0 ns (40 ns in shift)
     - stream inputs, profile barrier, write ports of the two delay macros,
       write sides of the three dual-clock FIFOs
   * - ``clk_core``
     - 6.25 ns (40 ns in shift)
     - everything else, including the read ports of the delay macros

The clocks are asynchronous. Every crossing is a two-port delay macro with
Gray-coded row pointers through two-flop synchronizers, a flop-based
dual-clock FIFO with Gray pointers (camera C peaks, configuration, profile
status), a single-bit level through a two-flop synchronizer, or a quasi-static
register sampled under a synchronized qualifier (``LAST_ROW`` into the
stream inputs, sampled when the profile barrier opens). Every crossing path is
bounded by a maximum delay of 6.25 ns.

Resets
~~~~~~

Each domain has its own reset pin (``rst_core_n``, ``rst_peak_n``), active low
and asynchronous at the pin. Each passes a two-flop synchronizer in its own
domain and then acts as a synchronous reset.

A reset of ``clk_peak`` alone resets the stream inputs, the barrier and the
write sides of every crossing, so every ``cam_x_tready`` is low. The core
sees the reset through its own synchronizer and, while it lasts, holds the
read sides of the crossings and the whole datapath from ingress to the
triangulator in reset. This aborts the open profile: rows in flight are
discarded, the window is emptied and the sequence count restarts. Records
already in the output queue are still sent, and ``pt_tvalid`` keeps its
AXI4-Stream behaviour throughout. If profiles were open in the core, the
output queue then receives one end record with flag ``aborted`` set, and with
flag ``saturated`` if a saturated point record of that profile entered the
queue before it. The configuration registers and the grids are kept. A
configuration packet that was open in the core when the reset came sets
``cfg_incomplete``, which stays set until a whole packet has been applied.

A reset of ``clk_core`` takes effect in the core only after ``clk_peak`` has
seen ``rst_core_n`` through its own synchronizer and lowered every
``cam_x_tready``, so no beat is accepted while the core is in reset. The
stream inputs and the write sides of the crossings stay in reset until
``rst_core_n`` is released, and the core resets everything, configuration
included: every register takes its reset value, ``pt_tvalid`` is low, and the
grids are cleared to zero (256 cycles) before the barrier can open. Note that
a core reset needs ``clk_peak`` running.

After either reset the stream inputs drop row beats until a first-row beat,
and accept configuration on camera A. After a reset of ``clk_peak`` alone,
``cam_x_tready`` rises two to three ``clk_peak`` cycles after the reset pin is
released.

After a reset of ``clk_core``, the rise of ``cam_x_tready`` is counted from
edge E, the first ``clk_core`` edge at which the first stage of the core's
reset synchronizer takes ``rst_core_n`` high. The core leaves its reset one
cycle after E, clears the grids in 256 cycles and raises its readiness at
edge E + 258. The first ``clk_peak`` edge after that takes the readiness into
the first stage of its synchronizer, the second stage releases the stream
inputs from reset, and the third edge raises ``cam_x_tready``. With Tc = 6.25
ns and Tp = 10 ns, the rise therefore comes more than 258 Tc + 2 Tp and at
most 258 Tc + 3 Tp after E, that is after more than 1,632.5 ns and at most
1,642.5 ns, at every phase of the two clocks.
A first synchronizer stage that resolves late adds one cycle of its clock:
one ``clk_peak`` cycle at the upper end (1,652.5 ns), and, for the core's
synchronizer, one ``clk_core`` cycle between the release and E. Edge E
follows the release of the pin by at most one ``clk_core`` cycle, so the
rise comes 1,632.5 ns to 1,648.75 ns after the release, and at most
1,665.0 ns with both synchronizers late. The bound holds when
``rst_core_n`` was low for at least four ``clk_peak`` and eleven ``clk_core``
cycles (109 ns), so that the core had acknowledged the reset before the
release. After a shorter pulse the core's reset is stretched to eight cycles
after the acknowledgement, and the rise comes later.
A beat offered in the first cycle after the release is held by its source
until then, and is then taken as the first beat after the reset.

Modes
~~~~~

There are two modes, ``func`` and ``shift``. Shift runs both clocks at 25 MHz
with ``scan_en`` and ``test_mode`` at 1. The flops are full scan in 16 chains
(14 on ``clk_core``, 2 on ``clk_peak``). Clock gates are integrated gating
cells whose test enable is ``test_mode``, so they are open in shift. The reset
synchronizers are bypassed by ``test_mode``, so the tester controls reset.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Work
   * - ``tce_resets``
     - both
     - reset synchronizers and the core reset handshake
   * - ``tce_stream_rx`` (3)
     - ``clk_peak``
     - beat reception, row checks, empty-row fill, configuration beats (A)
   * - ``tce_barrier``
     - ``clk_peak``
     - profile barrier, profile status, ``LAST_ROW`` sampling
   * - ``tce_delay`` (2)
     - both
     - 64-row delay of A and B raw rows in the two-port macros, release rule
   * - ``tce_cdc_fifo`` (3)
     - both
     - camera C beats, configuration beats and profile status into ``clk_core``
   * - ``tce_config``
     - ``clk_core``
     - packet checks, registers, grid writes and clearing
   * - ``tce_ingress`` (3)
     - ``clk_core``
     - grid correction with a prefetched band of grid nodes
   * - ``tce_rectify`` (3)
     - ``clk_core``
     - filing of corrected peaks under rectified rows
   * - ``tce_verify``
     - ``clk_core``
     - candidates, lanes, window and select
   * - ``tce_candidates``
     - ``clk_core``
     - pair test and issue of ``LANES`` slots per cycle
   * - ``tce_lane`` (``LANES``)
     - ``clk_core``
     - reprojection, C row request, compare against eight C slots
   * - ``tce_window``
     - ``clk_core``
     - C window banks, bank allocation, C row writes, return crossbar
   * - ``tce_select``
     - ``clk_core``
     - result buffer, best match per A slot, survivor queue
   * - ``tce_triangulator``
     - ``clk_core``
     - pipelined refinement and triangulation, one survivor per cycle
   * - ``tce_egress``
     - ``clk_core``
     - output queue, end records, ``pt_*`` handshake

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 3
     - grid of each camera, one node per word
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 2
     - 64-row delay of A and B, four words per row, written on ``clk_peak``
       and read on ``clk_core``
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 8
     - C window, in pairs forming four banks of 64 words x 128 bits

Every SRAM is reached only through its wrapper. Every read is captured in a
register at the macro's pins with no logic in between, and the next cycle
does the work. BIST pins are tied inactive, ``A_DLY`` and ``B_DLY`` are tied
to 1, and bit masks are all ones.

Timing budget
-------------

At ``clk_core`` the 6.25 ns period loses 0.19 ns of setup uncertainty, a scan
flop's 0.41 ns clock-to-output and 0.35 ns setup, 5% derate on the data path
and on about 1.9 ns of clock tree that launch and capture do not share. About
4.8 ns of logic and wire remain for each stage at the slow corner. The kit has
no full-adder cell, so every product wider than 24 x 16 bits is split over two
stages.

Every SRAM read uses the whole cycle for access and capture. The slow-corner
access time is 5.13 to 5.57 ns over the Liberty tables, about 5.33 ns for the
two-port macro at 0.19 ns clock slew and 6 fF. With 5% derate, 0.35 ns setup
and 0.19 ns uncertainty the capture needs 6.14 ns before clock derates, so the
SRAM clock pins may be clocked up to 0.3 ns ahead of their capture flops,
within the 0.6 ns skew limit, as far as each read needs. Input hold at the slow corner is up to 1.05 ns on the
data and mask pins, so every driven SRAM input needs hold delay, and the early
SRAM clock reduces it. The kit's SRAM fast views are characterized at -55 C
and the standard cells at -40 C; sign-off times both at the fast corner.

Every port is registered at the boundary with only buffers between pin and
flop. The peak inputs have 4.0 ns outside the block in both directions
(``tready`` included) and the point output 2.5 ns, both counted from the mean
clock arrival at the port registers. A registered port path uses well under
half the period, so the later budgets of 5.0 ns and 3.0 ns are met by the
same paths.

Window margins
--------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
     - Reason
   * - rectified row complete
     - after sensor row ``r + 3``
     - row offsets are limited to -3 to +3
   * - release of A and B sensor row ``S``
     - C rows up to ``S + 57`` written
     - rectified row ``S - 3`` then sees C rows up to ``r + 60``
   * - lookup range of a pair in row ``r``
     - ``r - 191`` to ``r + 60``
     - the 256-row window less the rows in flight
   * - write of C row ``q``
     - A and B rows up to ``q - 64`` verified
     - row ``q - 256`` is below every lookup still in flight, and ``q`` is
       in another bank than the row being verified
   * - rows in flight between write and release
     - 3
     - ``q - 4`` is the last C row that row ``q - 64``'s release needed
   * - delay depth
     - 64 rows
     - 61 rows between a sensor row's arrival and its release, three spare

At full rate the window rule costs no cycles: the C stream runs about 60 rows
ahead of A and B, and the write of C row ``q`` waits for A row ``q - 64``.
With the plan's ``q - 65`` the row written next always fell in the bank of
the row being verified, so on traffic whose pairs look up their own row every
write was forced and every row took 17 cycles (16.75 on the workload run).

Size
----

The plan estimated about 105,000 placed cells and 1.9 mm2 of cells at four
lanes, with a lane near 17,000 cells. At two lanes the synthesized netlist
has 149,205 cells (28,047 registers, 1,822 clock gates) and 2.572 mm2 of
cells (synthesis of commit e3e9924), and with the clock gating of release
1.1 147,390 cells (2,579 clock gates) and 2.575 mm2 (commit 339f487). The first full synthesis measured a lane
at about 31,700 cells, because each lane holds eleven products of 24 x 17 to
24 x 19 bits split over two stages and an exact pipelined reciprocal. The
rest of the engine is about 119,000 cells, mainly through the three grid
bands of 1,536 flops each, the three rectified-row buffers and the 32-entry
output queue. Two lanes is the count nearest the estimate within the range of
2 to 6. The sign-off size bar is 1.5 times the locked cell count of 210,000,
which is a ceiling against gross growth and not the planned size.

Floorplan
---------

The die is a rectangle of 1.6:1 (1.59 to 1.61) with the long edge south and
a margin of about 20 um round the core, sized for 62% starting utilization
(cells and macros over the core). 481 rows of 3.78 um and 6,128 sites of
0.48 um give a core of 2,941.44 x 1,818.18 um (5,348,067 um2), and the
margins of 20.16 and 22.68 um (whole sites and rows) a die of 2,981.76 x
1,863.54 um, 5,556,629 um2, ratio 1.6001. The netlist, 2.559 mm2 of cells
and 0.745 mm2 of macros, starts at 61.8% of this core, and the floorplan
check holds a later netlist to 62% within half a point.

The macros with their 10 um halos and the cut rows take 0.946 mm2 of the
core, and the rows left hold 4.402 mm2. Of these, 0.499 mm2 lie under the
partial blockages of the channels, the spine and the strip gaps. Global
placement places 2.892 mm2 of movable cells (after scan, ties and the fixed
spare cells) in a free room of 4.098 mm2 (the open rows, the capped rows at
their caps, less the fixed cells), and timing-driven repair adds about
4.8%. ``PLACE_DENSITY`` is therefore 2.892 x 1.048 / 4.098 = 0.740, so that
the placer keeps the target it is given. The caps follow the congestion map
of a placement of the same logic in a smaller die
(``runs/compact_floorplan.rst``): 60% in the channels of banks 0, 1 and 3,
40% in bank 2's channel, where the read data of bank 2 and the lanes'
compare rows meet the return multiplexers, 50% in the spine, and 30% and
50% in the gaps of the south strip from the west.

Every pin is on the south edge. From the west corner they are in the stream
hub's order: camera A, camera B, camera C, then the point output. The east
quarter, from 2,236.32 um on the 2,981.76 um south edge, is cut into 170
slots of 4.32 um. It carries only clock, reset and scan pins (38) in its
eastern slots and keeps the other 132 free, at least 99 of them for the
point output of the later pin move. The 342 stream pins spread over the west
three quarters at 6.24 um (13 tracks).

The window is two columns of two banks each, flush with the north edge on
either side of a 460 um spine. Each bank is a pair of 64x64 macros facing a
channel of about 110 um that holds the capture registers, the address and
write-data registers and their hold delay. The spine holds the arbiter, the
C row write scheduling and the return multiplexers, and no macro. The south
strip holds delay A, delay B and grid C with 60 um gaps, pins facing south,
and grids A and B sit back to back on the delays with pins facing north,
2 um above them so that the two macros' Metal4 supply pins do not touch. The
stream inputs, the write ports of the delays, the read captures, the C FIFO,
ingress C and egress lie between the strip and the pins. Placement density in
channels, gaps and the spine is limited by partial blockages so that the
routes fit.

Spare cells
-----------

Spare cells let a small logic fix be made by a change of the metal layers
alone. A cluster holds three NAND2, three NOR2, two inverters, two buffers, a
multiplexer, an AND-OR-invert and an OR-AND-invert gate and two plain flops
with reset, and five tie cells for their inputs, 20 cells and 243 um2 in
all. Clusters stand on a grid of 210 by 180 um over the core, 14 by 10
points. A point is left out where its cluster would lie
within 30 um of a macro (the 10 um halo and the capture rows), in a passage
narrower than 130 um between two macros or within 230 um of its ends, or in
a placement region. The passage rule keeps clear the window channels, the
strip gaps and, at half the spine's width from the channel mouths, the rows
of the spine that carry the return crossbar.

The clusters are placed and fixed on their grid before global placement,
which places the logic round them, so their number does not depend on the
placement density. 40 of the 140 points fall to these rules, which leaves
100 clusters: 2,000 cells and 24,313 um2, 0.5% of the core. The spare check
holds that count. Spare flops have no scan input, so no chain takes
them. Gates and tie cells are dont_touch. The flops are not, because the
tree builder stops on a dont_touch flop, and their clock pin is tied low, so
that no tree reaches them. The integration notes say how a fix uses them.

Clock tree and power
--------------------

``clk_core`` enters in the east quarter, runs in a buffered trunk to the
middle of the die and is balanced from there over flops and SRAM clock pins,
with at most 3.0 ns insertion delay and 0.6 ns skew. Skew is the spread of
the clock's arrival at the sinks that launch and capture data, the clock
pins of flops and SRAMs, at the slow corner on the routed and extracted
layout. Each SRAM clock pin is clocked ahead of the mean arrival at its
capture flops through its own buffer beside the pin, fed from the tree at
the point that gives its lead. The lead is set from the read capture slack
that a first lead of 0.2 ns gives: the read keeps 0.25 ns, with a lead of 0
to 0.3 ns, so that an SRAM whose read has time to spare is not clocked early
and does not widen the skew.
The write-data registers of each window bank lie along its 784 um channel
behind one clock gate, which stands in the middle of its registers so that
its branch reaches both ends alike. ``clk_peak`` serves the
south band and the delay write ports. Both trees keep the kit's fanout limit
of 8.

A clock gate's clock pin is a branch point of the tree. The gate is not
copied, and the tree builder buffers its gated branch like any other, from a
root of ``sg13g2_buf_4``. Its enable is timed against its own clock pin by
the setup and hold checks of the integrated clock gate, in both modes.

Power at the workload of the testbench, at the typical corner, is at most
134 mW. A register is clocked only on the cycles on which it loads. Each
lane stage loads only with a valid item of the stage before it, each word of
a dual-clock FIFO and each FIFO read register has a clock gate opened by its
own write or load, and the configuration registers sit behind one gate
opened in reset and on applied beats. Synthesis infers the other gates from
register enables of eight bits or more.

The power grid is Metal1 followpins, vertical TopMetal1 straps with stacked
vias to Metal1, and horizontal Metal5 straps over the SRAMs, which reach
their Metal4 supply pins. The block's supply pins are its TopMetal1 straps.
The top's TopMetal2 straps, horizontal on a 100 um pitch, cross them and feed
the block at the crossings. Static drop is at most 3% per rail. Metal fill is
left to the chip.

The rows are filled with the kit's decap cells wherever a gap is four sites
wide or more (``sg13g2_decap_8``, then ``sg13g2_decap_4``) and with plain
fill cells in the rest. Fill goes in before each detailed route, in the route
stages and in each round of the ECO, so that the router sees the decap cells'
Metal1. The integration notes give their capacitance and leakage.

Pin-move revision
-----------------

The stream hub's revised floorplan moves the point output into the east
quarter of the south edge and tightens both stream budgets. The change is
made as an engineering change order (ECO) on the routed base and delivered
as a second revision, ``tce_eco``; the base revision ships without it.

- Pins: the 99 pins of the point output (``pt_tdata[95:0]``, ``pt_tlast``,
  ``pt_tvalid``, ``pt_tready``) move into the 99 westmost free slots of the
  east quarter, 4.32 um apart, in the base's bus order and with the base's
  Metal4 shape. Every other pin keeps its shape and place.
- Budgets in functional mode: 5.0 ns on the peak streams (``cam_*`` inputs
  and ``tready`` outputs, against ``clk_peak``) and 3.0 ns on the point
  stream (``pt_*``, both directions, against ``clk_core``). Scan shift keeps
  its 40% tester timing. The ECO's SDC is ``eco/tce_eco_func.sdc``, with
  ``eco/tce_eco_shift.sdc`` for shift.
- Frozen: the clock buffers, the clock gates and their placement, and
  every flop on its clock leaf. No flop is added or removed. At most 3% of
  the base's placed cells may be added or moved, the two counted together.
  Sizes may change.
- Buffering: each moved pin keeps its port buffer, which moves with it,
  and each moved net gets one ``sg13g2_buf_4``: beside the output flop,
  which keeps its scan and enable loads on a short net, or beside the input
  port buffer toward the loads of ``pt_tready``. Setup and hold are then
  repaired in functional mode at the slow and fast corners on the extracted
  wires, with every clock net and clock cell held, and the changed nets are
  routed again.

The RTL, the constraints and the scripts of the base are unchanged, so make
rebuilds the base first and applies ``eco/eco.tcl`` to its routed database.
Measured on the routed base of commit cf0231f (``make eco``, 8 threads):
117 cells added, 100 moved, 2 resized and none removed, 0.122% of the
base's 178,005 placed cells; 0 router DRC violations. At the ECO budgets
the worst setup slack to the point outputs is +1.559 ns and from
``pt_tready`` +0.233 ns at the slow corner, against +1.329 ns and
+0.205 ns with the pins in the base's place (layout tool, extracted wires);
sign-off's figures are in the README.

Speed grade of 170 MHz
----------------------

A faster grade would close the same function at clk_core 5.882 ns on the
outline, pins, macro placement and power grid of release 2.0, so that only
the timing views change. Clocks, modes, corners, uncertainties, port budgets
in ns, the insertion and skew limits and the die bound stay. Release 2.0
meets the 160 MHz target and is not signed off at 5.882 ns. The decision run
of the grade missed its bars three times (``runs/grade_170.rst``), so the
grade is not built.

The budgets of the grade are derived as follows.

.. list-table::
   :header-rows: 1

   * - Budget
     - 160 MHz (6.25 ns)
     - 170 MHz (5.882 ns)
   * - logic and wire per stage
     - about 4.8 ns
     - about 4.45 ns
   * - read capture of a grid, window and delay SRAM
     - 5.94, 5.97 and 6.14 ns
     - the same, so a lead of 0.06, 0.09 and 0.26 ns
   * - planned SRAM lead, with branch derate and margin
     - up to 0.3 ns
     - 0.15, 0.2 and 0.35 ns
   * - earliest SRAM clock pin before the latest flop
     - within 0.6 ns
     - within 0.55 ns
   * - point output in the pin-move revision
     - 3.06 ns
     - 2.69 ns
   * - power at the workload
     - 131.35 mW, limit 134 mW
     - about 139.6 mW, limit 142 mW
   * - ``cam_x_tready`` after E
     - 1,632.5 to 1,642.5 ns
     - 1,537.6 to 1,547.6 ns

The stage budget is the period less 0.19 ns of uncertainty, 0.41 ns of
scan-flop clock-to-output, 0.35 ns of setup and 5% derate on the data path
and on about 1.9 ns of unshared clock tree. A read capture needs the derated
slow-corner access at 0.19 ns of clock slew (about 5.40, 5.43 and 5.60 ns),
setup and uncertainty, and the SRAM clock pin leads its capture flops by the
excess over the period. Each SRAM clock pin has a buffer beside it, which
gives it 0.03 to 0.05 ns of slew in the grade's layouts, so the access at
0.19 ns is an upper figure. The skew limit counts SRAM pins, and 0.05 ns of
it is kept as margin. The point output in the pin-move revision has the
period less 3.0 ns outside and the uncertainty. Power scales with the clock
at the same energy per clk_core cycle, leaving about 2.4 mW for repair, the
tree and any added flop. The lanes' slot delay (about 9 mW while the lanes
are busy) is the saving in reserve.

The rise of ``cam_x_tready`` after a core reset follows the section on
resets with Tc = 5.882 ns. It comes more than 258 Tc + 2 Tp and at most
258 Tc + 3 Tp after edge E, 1,557.6 ns with a late first stage of the
readiness synchronizer, and 1,537.6 to 1,553.4 ns after the release of the
pin (1,569.3 ns with both synchronizers late), when ``rst_core_n`` was low
for at least four ``clk_peak`` and eleven ``clk_core`` cycles (104.7 ns).
``make reset_phase CORE_PERIOD=5.882`` holds the RTL to it.
