Early sign-off of the placed design
===================================

The netlist of commit ebb3ed3 was floorplanned, scan-stitched and placed by
``make place`` into a build folder of its own, with the layout's technology
LEF, cell LEF and Liberty set on the command line to the views that
sign-off reads (the committed layout settings name the kit's, whose DEF does
not load in sign-off, see the record of synthesis on the views of sign-off).
``signoff run --early`` then judged both modes on the placed DEF.

The first run failed the sdc check in functional mode::

   FAIL  sdc          21 of 23 items passed, 214 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 11 more: no [[timing.port]] gives input_ns (the SDC has [0, 2.5] ns as written at slow_1p08V_125C)
           fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 11 more: no [[timing.port]] gives output_ns (the SDC has [0, 2.5] ns as written at slow_1p08V_125C)

The functional SDC had given the scan ports the stream budgets of their
chain's clock, but the specification gives them no budget in this mode, and
sign-off refuses a port delay without one. The synthesized netlist had not
shown it, because its scan ports drive nothing. Leaving the delays out is no
cure: timing does not follow scan_en through the scan flop, so each scan_in
bit still reaches its chain's first flop, and each scan_out bit is an
endpoint. Both directions now get the 6.25 ns bound of an asynchronous pin
with no hold check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Scan ports with budgets
     - Scan ports bounded
   * - sdc
     - 21 of 23 passed
     - 23 of 23 passed
   * - constrained
     - 19 of 19 passed
     - 19 of 19 passed
   * - exceptions
     - 3 of 3 passed
     - 3 of 3 passed
   * - Exceptions
     - 8
     - 12
   * - Excepted endpoints
     - 814
     - 878
   * - Timed endpoints
     - 111,450
     - 111,450

The chain heads confirm the constraints' assignment of chains to clocks:
``scan_in[0]`` reaches a flop of ingress B (clk_core) and ``scan_in[14]`` a
flop of receiver A (clk_peak).

Times on four threads, for the landing checks: bench checks 9 s, synthesis
16 s, floorplan and placement 33 to 53 s, early sign-off of the placed DEF
234 s, floorplan check 268 s. The layout tool's own ``check_setup`` still
lists the reset and scan ports as lacking port delays, which is their
intended form.

Slack, hold and congestion of the placement were not judged here.
