Huetel-TCE interface
====================

Huetel-TCE has three AXI4-Stream peak inputs on ``clk_peak``, one AXI4-Stream
point output on ``clk_core``, and no register port. Configuration arrives in
packets on camera A's stream, and every profile closes with an end record that
carries its status flags.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 160 MHz
   * - ``clk_peak``
     - in
     - 1
     -
     - peak clock from the front-end, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``, ``rst_peak_n``
     - in
     - 1
     -
     - resets of the two domains, active low, asynchronous at the pin
   * - ``cam_a_tdata``, ``cam_b_tdata``, ``cam_c_tdata``
     - in
     - 64
     - ``clk_peak``
     - four peak columns, slot 0 in bits 15:0, or a configuration beat
   * - ``cam_x_tuser``
     - in
     - 14
     - ``clk_peak``
     - bits 11:0 row within the profile, bits 13:12 beat type
   * - ``cam_x_tlast``
     - in
     - 1
     - ``clk_peak``
     - last beat of a row or of a configuration packet
   * - ``cam_x_tvalid``, ``cam_x_tready``
     - in, out
     - 1
     - ``clk_peak``
     - handshake
   * - ``pt_tdata``
     - out
     - 96
     - ``clk_core``
     - point record or end record
   * - ``pt_tlast``
     - out
     - 1
     - ``clk_core``
     - set on the end record of a profile
   * - ``pt_tvalid``, ``pt_tready``
     - out, in
     - 1
     - ``clk_core``
     - handshake
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable, static test mode (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains 0 to 13 on ``clk_core``, 14 and 15 on ``clk_peak``

Every input and output is registered at the boundary.

Peak streams
------------

A peak column is a 16-bit unsigned 12.4 value. 16'hFFFF is an empty slot.

.. list-table:: Beat types (``tuser[13:12]``)
   :header-rows: 1

   * - Type
     - Meaning
   * - 0
     - row
   * - 1
     - first row of a profile
   * - 2
     - last row of a profile
   * - 3
     - configuration (camera A only)

A row is one or two beats of four slots, at most eight peaks, and every
sensor row is sent. An empty row is one beat of empty slots. A row ends at the
beat with ``tlast`` set, at its second beat, or at a beat with another row
tag, which then takes its outcome from the table below. Camera A and B inputs
take one beat per two cycles on average, and each input's two-entry port
buffer can take two beats on consecutive cycles. Camera C takes one beat per
cycle.

Each stream input expects rows 0 to ``LAST_ROW`` in order. Between profiles
it waits for a first-row beat, and holds that beat in its output register
until all three inputs hold one and, if a configuration packet is pending,
until the core has applied it, and ``tready`` falls once its two-entry port
buffer is full. The outcome of every other beat is given in the table
below. The profile's end record carries the flag named there, for the camera
that saw the beat. Events between two profiles count for the later one. A
reset of ``clk_peak`` clears the flags of events before it.

.. list-table:: Stream input outcomes
   :header-rows: 1

   * - Beat
     - Outcome
     - Flag
   * - row beat with the expected row tag
     - first beat of that row
     -
   * - row beat (type 0 to 2) with the tag of the open row, before the row has
       ended
     - second beat of that row (its type is ignored)
     -
   * - beat with the tag of the open row after the row has ended
     - dropped
     - ``extra``
   * - row tag ahead of the expected row, up to ``LAST_ROW``
     - the missing rows are filled as empty rows, then the beat starts its row
     - ``gap``
   * - row tag behind the expected row
     - dropped
     - ``backward``
   * - row tag above ``LAST_ROW``
     - dropped
     - ``outside``
   * - last-row beat (type 2) below ``LAST_ROW``
     - its row is taken, then the rest of the profile is filled with empty
       rows and the profile closes
     - ``short``
   * - first-row beat inside a profile
     - the profile is filled with empty rows up to ``LAST_ROW`` and closes,
       and the beat waits at the barrier
     - ``short``
   * - row ``LAST_ROW`` ends without a last-row beat
     - the profile closes
     -
   * - row beat between profiles
     - dropped
     - ``outside``
   * - configuration beat on camera A between profiles
     - accepted
     -
   * - configuration beat on camera A inside a profile, or on camera B or C
     - dropped
     - ``config``

A first-row beat may carry any row tag. The profile then starts at row 0, and
rows below the tag are filled as a gap. A first-row beat tagged above
``LAST_ROW`` opens the profile and is then dropped as ``outside``.

A dropped beat leaves the open row open. A last-row beat closes the profile
when its row ends, so the second beat of a two-beat last row is kept. Flag
``short`` is set only when rows are filled: a first-row beat that arrives
while row ``LAST_ROW`` is open closes the profile without a flag. Row beats
dropped after a reset, while the inputs wait for a first-row beat, set
``outside`` for the next profile.

Point output
------------

.. list-table:: Point record
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - X, signed
   * - 47:24
     - Y, signed
   * - 71:48
     - Z, signed (never negative)
   * - 83:72
     - residual, 0 to 4094 (1/16 pixel)
   * - 95:84
     - rectified row

Every profile that reaches the core ends with an end record, which has
``pt_tlast`` set and residual 12'hFFF; one aborted end record ends every
profile that a reset of ``clk_peak`` finds open in the core.

.. list-table:: End record
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - camera A flags
   * - 15:8
     - camera B flags
   * - 23:16
     - camera C flags
   * - 31:24
     - global flags
   * - 39:32
     - revision of the block, 8'h01 (8'h00 in releases 1.0 and 1.1)
   * - 47:40
     - zero
   * - 71:48
     - number of point records of the profile, saturating at 2^24 - 1
   * - 83:72
     - 12'hFFF
   * - 95:84
     - ``LAST_ROW`` of the profile

.. list-table:: Camera flags (one byte per camera)
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``gap``
     - rows were filled because a row tag skipped ahead
   * - 1
     - ``backward``
     - a beat with a backward row tag was dropped
   * - 2
     - ``extra``
     - a beat past the end of its row was dropped
   * - 3
     - ``config``
     - a configuration beat was dropped
   * - 4
     - ``outside``
     - a row beat between profiles, or with a tag above ``LAST_ROW``, was
       dropped
   * - 5
     - ``short``
     - the profile closed before row ``LAST_ROW`` and was filled with empty
       rows
   * - 6
     - ``overflow``
     - a rectified row received more than eight peaks
   * - 7
     - ``range``
     - a corrected peak was dropped because its column or row offset was out
       of range

.. list-table:: Global flags (bits 31:24)
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``aborted``
     - a reset of ``clk_peak`` aborted the profile
   * - 1
     - ``cfg_incomplete``
     - a reset of ``clk_peak`` cut a configuration packet, and no whole
       packet has been applied since (the state at the end record)
   * - 2
     - ``discarded``
     - configuration beats outside a packet were discarded since the previous
       end record
   * - 3
     - ``saturated``
     - a point record of the profile carried the saturated residual 4094
   * - 7:4
     - zero
     -

An aborted profile's end record carries only the flags that the core had
collected, bits 6 and 7 of each camera and the global flags. Its
``saturated`` flag covers the point records that entered the output queue
before it. Flags ``discarded`` and ``saturated`` are cleared as the end
record enters the output queue, aborted or not, and by a reset of
``clk_core``.

Configuration
-------------

A configuration beat carries a register address in ``tdata[47:32]`` and a
value in ``tdata[31:0]``. Bits 63:48 are ignored. A packet is a header beat at
address 16'h0000, then any number of register beats, and ends at the beat with
``tlast`` set (a header with ``tlast`` is an empty packet). Writes to
addresses that the map does not list are ignored. Values take effect for the
next profile that enters the core. Writes take effect one by one as the core
takes them, so those ahead of a reset's cut are kept. A header inside an open
packet is ignored, but its ``tlast`` ends the packet.
While the core discards beats up to a ``tlast``, a header is discarded too.
An empty packet counts as a whole packet and clears ``cfg_incomplete``. A
reset of ``clk_peak`` closes the core's open packet and ends a discard. At
most seven packets can wait for the core to apply them, where a run of beats
that the core will discard up to its ``tlast`` counts as a packet. While
seven wait, camera A takes no more configuration beats than its port buffer
holds. A packet, or a run of beats that the core discards, ends before camera
A's next first-row beat. A reset of ``clk_peak`` discards the packets that
have not reached the core, without a flag, so they are sent again.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 16'h0000
     - ``HEADER``
     -
     -
     - starts a packet
   * - 16'h0001
     - ``LAST_ROW``
     - 11:0
     - 2047
     - last sensor row of a profile, 63 to 4095 (a smaller value is taken as
       63)
   * - 16'h0002
     - ``DISP_MIN``
     - 16:0, signed
     - 16
     - smallest disparity of a pair, 12.4
   * - 16'h0003
     - ``DISP_MAX``
     - 16:0, signed
     - 16383
     - largest disparity of a pair, 12.4
   * - 16'h0004
     - ``TOLERANCE``
     - 15:0
     - 32
     - largest distance of a C peak from the prediction, 12.4
   * - 16'h0010 to 16'h0012
     - ``HX0`` to ``HX2``
     - 23:0, signed
     - 24'h10_0000, 0, 0
     - reprojection, column numerator
   * - 16'h0013
     - ``HX3``
     - 31:0, signed
     - 0
     -
   * - 16'h0014 to 16'h0016
     - ``HY0`` to ``HY2``
     - 23:0, signed
     - 0, 24'h10_0000, 0
     - reprojection, row numerator
   * - 16'h0017
     - ``HY3``
     - 31:0, signed
     - 0
     -
   * - 16'h0018 to 16'h001A
     - ``HZ0`` to ``HZ2``
     - 23:0, signed
     - 0, 0, 0
     - reprojection, denominator
   * - 16'h001B
     - ``HZ3``
     - 31:0, signed
     - 32'h0010_0000
     -
   * - 16'h0020
     - ``GAIN``
     - 17:0, signed
     - 0
     - refinement gain, 2.16
   * - 16'h0021
     - ``KZ``
     - 23:0
     - 24'h10_0000
     - depth scale
   * - 16'h0022
     - ``KX``
     - 17:0, signed
     - 18'h1_0000
     - X scale, 2.16
   * - 16'h0023
     - ``KY``
     - 17:0, signed
     - 18'h1_0000
     - Y scale, 2.16
   * - 16'h0024
     - ``CX``
     - 15:0
     - 0
     - principal column, 12.4
   * - 16'h0025
     - ``CY``
     - 15:0
     - 0
     - principal row, 12.4
   * - 16'h1000 to 16'h10FF
     - ``GRID_A``
     - 31:0
     - 0
     - grid node ``n`` of camera A: ``dy`` in 31:16, ``dx`` in 15:0
   * - 16'h1100 to 16'h11FF
     - ``GRID_B``
     - 31:0
     - 0
     - grid of camera B
   * - 16'h1200 to 16'h12FF
     - ``GRID_C``
     - 31:0
     - 0
     - grid of camera C

Bits above a register's width are ignored. Grids are cleared to zero by a
reset of ``clk_core``. Registers and grids keep their values through a reset
of ``clk_peak``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - lanes of one group request the same C row
     - one read serves them all, no stall
   * - lanes of one group request different rows in one bank
     - the lowest lane is granted first, the group holds one cycle per extra
       row, results keep issue order
   * - C row write against lane reads of the same bank
     - the write waits for a cycle in which no lane has been granted that
       bank, and after eight cycles takes the bank and stalls that cycle's
       requests to it; it never meets a read of the same row (write rule)
   * - configuration write against ingress grid band reads
     - never meet, because packets are applied only while no profile is open
       in the core, and each ingress unit holds the next profile's first row
       until its band has been fetched again
   * - configuration beat against a row beat on camera A
     - only one is at the head of the stream; the table of outcomes applies
   * - ``pt_tready`` low for a long time
     - the engine stalls back to the stream inputs without losing data
   * - point record with residual 4094 and the end record of its profile
     - records enter the output queue one per cycle and leave in that order,
       so an end record's ``saturated`` flag is set exactly when such a point
       record left before it and after the previous end record or the last
       reset of ``clk_core``
   * - reset of ``clk_peak`` alone
     - the open profile is aborted (see the specification's reset section);
       queued records and the ``pt_*`` handshake continue
   * - reset of ``clk_core`` alone
     - every ``cam_x_tready`` is low before the core enters reset, and stays
       low until the core and the grid clear are done; the stream inputs
       restart at the next first-row beat
   * - first cycle after either reset
     - ``cam_x_tready`` is low; it rises two to three ``clk_peak`` cycles
       after the release of a ``clk_peak`` reset, or once the grid clear is
       done after a ``clk_core`` reset, and a beat held by its source is then
       taken as the first beat after the reset
