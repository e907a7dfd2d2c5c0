Decap fill
==========

Release 1.0 filled the rows with 139,649 plain fill cells and no decap cell,
because the fill step of the global route stage said that the kit's decap
cells break rule M1.b. No run had shown that. The rows are now filled with
``sg13g2_decap_8`` and ``sg13g2_decap_4`` wherever a gap takes one, and with
``sg13g2_fill_2`` and ``sg13g2_fill_1`` in the rest, in both revisions.

Fill setting and order
----------------------

``FILL_CELLS`` in ``flow/settings.mk`` is ``sg13g2_decap_8 sg13g2_decap_4
sg13g2_fill_2 sg13g2_fill_1``. The layout tool's fill step takes the list
widest first (7, 4, 2 and 1 sites), so every gap of four sites or more gets
decap cells and at most three sites of plain fill. Fill goes in before
detailed routing wherever the flow routes.

- The global route stage fills after its repair, before the route stage's
  first detailed route.
- The route stage removes the fill for its hold repair and fills again
  before it routes the changed nets.
- Each of the ECO's two rounds (pin move, repair) now fills after its
  incremental global route and before its detailed route. It filled after
  the detailed route before, which with decap cells in the list would have
  put their Metal1 beside wires that the router had not seen.

The ECO's changed-cell count (``make check_eco_changes``) skips every master
of ``FILL_CELLS``, the decap cells too. Counted with the decap masters, the
same ECO gives 631 added, 626 removed and 25 resized cells, almost all
decap cells that the ECO's fill placed anew beside its edits, over 267,157
placed cells.

Checking the claim
------------------

Two layouts of the base were held to sign-off's DRC (``signoff run
signoff/tce.toml --only drc -j 4 -D build=SNAPSHOT``, the kit deck's 590
main rules, no extra rules, as in a release run), and the ECO built on the
first of them (``make eco THREADS=4`` at commit a50dc6e) with
``signoff/tce_eco.toml``. The machine was shared with other runs. Two DRC
runs were cut short by the out-of-memory handler and were run again.

1. Decap fill before detailed routing: the flow as now committed (build of
   commit 6190108, ``make gds THREADS=4``).
2. Decap fill after detailed routing, as a stock flow places it: the routed
   base of commit 469a590 (release 1.0's layout, plain fill), with its fill
   removed and the decap list placed by the same fill step, joined to the
   supplies and written as DEF with no routing change. The GDS was merged
   by ``flow/gds.py`` as ``make gds`` does. The script was a one-off in the
   build folder and is not kept.

.. list-table::
   :header-rows: 1

   * - Layout
     - Main rules (front, back, wells)
     - Markers
     - Time
   * - 1, first attempt
     - back end 540 rules with 0 markers and wells with 260 ``NW.b1``, front
       end killed by the out-of-memory handler at rule ``GFil.d``
     - check errored
     - 1,294 s
   * - 1, second attempt (with ``--only drc,routing``)
     - 41, 540, 9 rules
     - 0 counted (``PASS  drc  3 of 3 items passed``)
     - 1,660 s
   * - 2
     - 41, 540, 9 rules
     - 0 counted (``PASS  drc  3 of 3 items passed``)
     - 1,264 s
   * - ECO of layout 1 (``signoff/tce_eco.toml``), first attempt
     - killed by the out-of-memory handler with the run's own process
     - no result
     - about 11 minutes
   * - ECO of layout 1, second attempt (``-j 2``)
     - 41, 540, 9 rules
     - 0 counted (``PASS  drc  3 of 3 items passed``)
     - 2,191 s

The 260 ``NW.b1`` markers of the wells report lie inside the grid SRAMs of
ingress A and B in every run, as in release 1.0 (``runs/drc_full.rst``), and
are not counted. No report holds an ``M1.b`` marker, in either order or in
the ECO, so the claim does not hold for this layout.

The cause was looked for in the cell layouts and the routing. In the kit's
GDS and LEF (the flow platform's copy, the same file as the kit's), the
decap cells' Metal1 apart from the rails keeps 0.13 um from both edges of
``sg13g2_decap_4`` and 0.155 to 0.185 um from the edges of
``sg13g2_decap_8``. The nearest Metal1 to a cell edge in any other cell of
the library is 0.105 um (``sg13g2_and2_1``). Any abutment therefore leaves
at least 0.235 um, above the 0.18 um of ``M1.b`` and the 0.22 um that wide
Metal1 needs. The router routes on Metal2 to Metal5 and puts Metal1 only
under its Via1 cuts: release 1.0's DEF holds 644,340 Via1 landings (0.29 by
0.21 um) and no Metal1 wire. A decap cell placed after routing could meet
such a landing only where one hangs over its own cell's edge, and layout 2
shows that none does closely enough to break the rule. Fill before detailed
routing is kept all the same, because the router then checks its landings
against the decap cells' Metal1 as well.

Sign-off's routing check, which holds all wires, pins and fill to the
technology LEF's rules and traces shorts, passed on layout 1 (``PASS
routing  6 of 6 items passed``, 2,082 s: 0 violations, 0 shorts, 0 opens of
178,984 signal nets), and on its ECO (``PASS  routing  6 of 6 items
passed``, 1,246 s: 0 violations, 0 shorts, 0 opens of 179,101 signal
nets). On layout 2 it was stopped in its second tile to free
memory for the other runs, so the LEF rules were not judged there.

Cells, capacitance and leakage
------------------------------

Counts are of the routed DEFs. Capacitance comes from ``make
decap_capacitance`` (commit de000e6, ngspice 45), which runs ngspice on the kit's transistor netlist of
each decap cell (``sg13g2_stdcell.spice``) with the kit's typical models
(``mos_tt``, 25 C) at 1.2 V and reads the small-signal capacitance between
VDD and VSS at 1 MHz and 100 MHz (the same at both):
``sg13g2_decap_4`` 17.92 fF and ``sg13g2_decap_8`` 35.47 fF. Liberty and
LEF give no capacitance for them. The figure is the transistors' alone,
without wiring or wells. Leakage is the typical Liberty's
``cell_leakage_power`` (``sg13g2_stdcell_typ_1p20V_25C.lib``), 395.59 pW
and 791.198 pW, times the count. The same simulation gives 395.6 pW and
802.7 pW.

.. list-table::
   :header-rows: 1

   * - Master
     - 1.0 base
     - 1.1 base
     - 1.1 ECO
   * - ``sg13g2_decap_8``
     - 0
     - 69,373
     - 69,231
   * - ``sg13g2_decap_4``
     - 0
     - 19,794
     - 19,824
   * - ``sg13g2_fill_8``
     - 58,299
     - 0
     - 0
   * - ``sg13g2_fill_4``
     - 22,743
     - 0
     - 0
   * - ``sg13g2_fill_2``
     - 27,344
     - 24,823
     - 24,811
   * - ``sg13g2_fill_1``
     - 31,263
     - 28,944
     - 28,974
   * - decap capacitance
     - 0
     - 2.816 nF (2.461 + 0.355)
     - 2.811 nF
   * - decap leakage, typical corner
     - 0
     - 0.0627 mW (0.0549 + 0.0078)
     - 0.0626 mW
   * - decap area
     - 0
     - 1,024,750 um2, 19.2% of the core
     - 1,023,164 um2

The leakage adds about 0.04% to release 1.0's 149.0 mW at the workload.
Sign-off's power check was not run on the decap fill.

Routing and timing
------------------

``make gds eco THREADS=4`` at commits 6190108 and a50dc6e, against release
1.0's logs (commit 469a590, the same build folder before the change). The
global route stage's timing report is byte for byte release 1.0's, because
fill comes after its repair. The route stage's detailed routing took 23 s
in place of 9 s.

.. list-table::
   :header-rows: 1

   * - Figure (layout tool, extracted wires)
     - 1.0 base
     - 1.1 base
     - 1.0 ECO
     - 1.1 ECO
   * - worst setup slack, slow corner
     - +0.215 ns
     - +0.215 ns
     - +0.215 ns
     - +0.215 ns
   * - setup from ``pt_tready``, slow corner
     - (base budget)
     - (base budget)
     - +0.233 ns
     - +0.222 ns
   * - worst hold slack
     - +0.100 ns
     - +0.100 ns
     - +0.098 ns (fast)
     - +0.098 ns (fast)
   * - router DRC violations
     - 0
     - 0
     - 0
     - 0
   * - hold buffers inserted after routing
     - 1,156 + 217
     - 1,144 + 214
     - not applicable
     - not applicable
   * - cells added or moved by the ECO
     - (base)
     - (base)
     - 0.122%
     - 0.122% (117 added, 100 moved, 3 resized)

Sign-off's slack check (``signoff run ... --only slack -j 4`` on the
snapshots of layout 1 and its ECO) against release 1.0's figures of record
(``runs/signoff.rst``):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.0 base
     - 1.1 base
     - 1.0 ECO
     - 1.1 ECO
   * - worst setup slack, slow corner
     - +0.204 ns
     - +0.204 ns (SRAM read of delay A)
     - +0.162 ns
     - +0.158 ns (``pt_tready`` to ``u_egress.pt_tlast``)
   * - worst hold slack, fast corner
     - +0.080 ns
     - +0.080 ns (``u_config.grid_wdata[12]`` to grid A)
     - +0.080 ns
     - +0.081 ns
   * - items passed
     - 30 of 30
     - 30 of 30 (528 s)
     - 30 of 30
     - 30 of 30 (474 s)

The base times as before. The ECO's worst path is the same one, 4 ps
slower, within its limit. The ECO's rounds now route their changed nets
with the decap cells already in place, and the layout tool also reads
``pt_tready`` 11 ps slower (+0.222 against +0.233 ns). The difference was
not traced further.

Own checks on the 1.1 build: ``check_clock_tree`` gives insertion 2.706 ns
and skew 0.498 ns (release 1.0: 2.705 and 0.498 ns), ``check_clock_tree_bad``
still fails on its early flop, ``check_floorplan_eco`` passes,
``scan_sim_routed`` and ``scan_sim_eco`` shift 28,047 flops through all 16
chains of the routed netlists, and
``equivalence`` (36 s) and ``equivalence_eco`` (33 s) prove both routed
netlists equal to the RTL, the checker dropping every fill and decap cell
(142,934 in the base).

Not run
-------

Sign-off's ``lvs``, ``power`` and ``ir`` checks, the kit deck's extra DRC
rules and a whole sign-off of either revision were not run with the decap
fill, nor was ``.ci/run`` as a whole. Its layout steps were run one by one
as make targets and sign-off checks, as listed above. The decap cells are
the kit's own layouts, which the ``lvs`` check takes as right, and the
``routing`` check found no short between their supply Metal1 and a wire.
