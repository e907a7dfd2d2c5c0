Routing of the two-lane netlist
===============================

The clock tree database goes through two routing stages. ``global_route``
routes the nets on the gcell grid, repairs setup and hold on the global
routes (setup with 0.1 ns of margin), adds antenna diodes and fills the rows
with fill cells (no decap cells). ``route`` routes in detail on Metal2 to
Metal5, extracts, repairs hold once more on the extracted wires, routes the
changed nets again and writes ``build/layout/route/tce.odb``, ``tce.def`` and
``tce.v``.
``make gds`` then merges the DEF with the kit's cell and macro layouts into
``build/layout/route/tce.gds``, with the 380 signal pins on Metal4 (pin and
text purposes) and the supply straps on TopMetal1.

.. image:: route.png

Every run used 8 threads. Timing in the table is read at the slow corner on
extracted wires, with the functional SDC read again after the tree (port
budgets from the mean clock arrival), the uncertainties and the 5% derates.
The layout tool's own figure comes first, and sign-off's
(``signoff run --only slack,electrical,clocks``) where it was run. Hold is
the worst over the corners and both modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Router DRC
   * - 1: first route, grids flush on the delays
     - +0.264
     - -0.392
     - 60
   * - 2: grids 2 um above the delays, hold repair after routing
     - +0.009 / sign-off +0.042
     - +0.069 / sign-off -0.020
     - 0
   * - 3: port buffers, SRAM taps under the fanout limit
     - +0.196 / sign-off +0.208
     - +0.077 / sign-off +0.053
     - 0
   * - 4: a tie cell per constant-low load, every gate's test enable on
       ``test_mode``
     - -0.237
     - +0.058
     - 0
   * - 5: setup repair after routing as well
     - +0.328 / sign-off -0.531
     - +0.058
     - 0
   * - 6: setup repair at global routing with 0.1 ns margin, hold alone
       after routing (commit 2b9c3bd)
     - -0.212 / sign-off +0.069
     - +0.057 / sign-off +0.022
     - 0
   * - 7: clock gates not copied, SRAM lead 0.25 ns, a second hold repair
       under the shift SDC (commit eef24de)
     - +0.216 / sign-off +0.204
     - +0.089 / sign-off +0.007
     - 0
   * - 8: extraction with the technology LEF's cut resistance
     - +0.215 / sign-off +0.204
     - +0.100 / sign-off +0.007
     - 0
   * - 9: the functional SDC's scan port exceptions taken back before the
       shift repair (commit cf0231f)
     - +0.215 / sign-off +0.204
     - +0.100 / sign-off +0.080
     - 0

Shorts between the stacked macros
---------------------------------

The first route left 60 Metal4 shorts, all on the line y = 310.85 um where
grids A and B sat on delays A and B. Both macros bring their supply pins up
to that edge on Metal4, so VDD of one touched VSS of the other. The grids
now stand 2 um above the delays (``STRIP_STACK_GAP``, commit 1113629), and
the floorplan check holds that gap.

Hold into the SRAMs
-------------------

The clock tree stage repairs hold with 0.1 ns of margin on placement
estimates, yet the first route missed hold by 0.392 ns at the slow corner
into grid C::

   u_config.grid_wdata[6]$_DFFE_PP_/Q   0.314   1.433 ^
   u_ingress_c.u_grid.u_macro/A_DIN[6]           1.549 ^
   library hold time                    0.888    1.941
                                                -0.392   slack (VIOLATED)

The extracted clock wires are about twice as fast as the placement estimate
(a leaf flop at 1.12 ns against 2.1 ns), which moves the SRAM clock against
the flops that drive its inputs. The route stage now repairs hold on the
extracted wires and routes the changed nets again.

Setup after routing
-------------------

The fourth run fell to -0.237 ns on a 32-cell path of grid correction C
(``u_ingress_c.s1_x[14]`` to ``s2_top_step[15]``), within the spread between
placements. The fifth run repaired setup on the extracted wires too, and the
layout tool then read +0.328 ns, but sign-off read -0.531 ns and seven loads
over 300 fF. A buffer that the repair had added drove 378 fF of wire, which
the layout tool's extraction of the routed database gave as none::

   u_verify.u_window.u_bank[1].captured[40]$_DFF_P_/Q   214.2 fF   1.237   3.308 ^
   load_slew40854/X (sg13g2_buf_1)                      378.5 fF   1.465   5.384 v
   u_verify.u_lane[1].u_pipe.compare_row[40]$_DFF_P_/D                     7.990 ^
                                                                          -0.531   slack (VIOLATED)

Setup is now repaired only at global routing, with a margin of 0.1 ns. The
layout tool's worst path after routing is in lane 1, 30 cells from
``compare_xc[5]``, whose scan flop drives 0.158 pF with a 0.99 ns slew, to
``choose_near[5]``, arriving at 7.829 ns. Sign-off reads the design as
passing, with its worst setup path in grid correction B.

Sign-off
--------

Sign-off on the DEF of the second run failed three items, which the third
run mends:

.. list-table::
   :header-rows: 1

   * - Item
     - Second run
     - Cause and fix
   * - fanout, every mode and corner
     - 5 pins at 9 (at most 8)
     - SRAM taps on full tree nets; taps now only on nets below the limit
   * - port_buffers
     - 132 ports meet logic
     - ``buffer_ports`` at placement
   * - hold, shift, fast
     - -0.020 ns, ``scan_in[12]`` to a scan input
     - the input buffer adds the delay

On the DEF of the sixth run the slack and electrical groups passed::

   pass setup/func/slow_1p08V_125C: 0.06928 ns (at least 0), u_ingress_b.s1_x[13]$_DFFE_PP_/Q to u_ingress_b.s2_bottom_step[32]$_DFFE_PP_/D
   pass hold/func/slow_1p08V_125C: 0.11983 ns (at least 0), u_verify.u_window.u_bank[2].wdata[26]$_DFF_P_/Q to u_verify.u_window.u_bank[2].u_low.u_macro/A_DIN[26]
   pass hold/shift/fast_1p32V_m40C: 0.022346 ns (at least 0), scan_in[13] to u_ingress_c.band_next[208]$_DFFE_PP_/SCD
   pass capacitance/func/slow_1p08V_125C: 0 pins over; worst rebuffer29102/X 292.3 fF (at most 300)

On the DEF of the third run the clocks group passed too, with 2.00 ns of
mean ``clk_core`` arrival, 0.261 ns of register skew and 55 ps of clock
slew.

Congestion
----------

Global routing leaves no edge over its raw capacity, but in the fifth run
981 gcell edges exceed the capacity that the layer adjustments leave (0.65 on
Metal2, 0.5 on Metal3, 0.15 above) by 2,805 tracks in all, at most 13 on one
edge (2,908 tracks in the sixth run). Two
thirds of it lies in the mouth of channel 2 into the spine (x 1,600 to
1,900 um, y 1,400 to 1,500 um), where bank 2's capture and write-data nets
meet the lanes' compare rows. The detailed route closes there without a
violation. Timing repair at global routing adds about 370 tracks.

On the DEF of the sixth run the clocks group passed as well, with 1.95 ns of
mean ``clk_core`` arrival, 0.321 ns of register skew and 59 ps of clock slew.

Equivalence of the routed netlist with the RTL (``make equivalence
LAST_DATABASE=build/layout/route/tce.odb``) did not finish. The synthesis
netlist was proved in 27 s, but the routed one ended after the 1,800 s budget
with 870 compare points undecided (the first of them ``_11954_[0]``), where
the placed netlist had been proved in 43 s. The routed netlist adds the
3,071 clock gate copies, the clock trees and the hold buffers. Another proof
was started in the same output folder 24 minutes into this one, so the run
is to be repeated alone before its cause is judged.

Not run here: the sign-off decks (DRC, LVS, antennas) and the static drop.

Hold of the scan inputs
-----------------------

In runs 7 and 8 sign-off's worst hold was +0.007 ns in shift mode at the
fast corner, from ``scan_in[13]`` through its port buffer to
``u_egress.entry[1584]``, the first flop of chain 13. The route stage's
second hold repair reads the shift SDC over the functional one, and the
functional SDC's ``set_false_path -hold -from [get_ports scan_in*]`` stayed
in force, so the repair never saw the path. A probe in the flow's own
session (routed base of run 8, slow and fast corners, LEF cut resistance,
shift SDC) reported no timed path to that pin; with the functional
exceptions on ``scan_in``, ``scan_out`` and the reset pins taken back
(``unset_path_exceptions``) it reported the same path and slack as
sign-off, +0.0070 ns. The route stage now takes them back before its shift
repair, which inserted 217 hold buffers against 207, and sign-off's worst
hold became +0.080 ns (``u_config.grid_wdata[12]`` to the grid SRAM of ingress
A, func and shift, fast
corner). The figures of runs 7 to 9 are from ``signoff run signoff/tce.toml
--only slack,electrical`` at 4 cores, 30 of 30 slack and 19 of 19 electrical
items passing in each.
