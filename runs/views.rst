Layout pictures and hand-off views
==================================

Layout pictures
---------------

``runs/layout.png`` and ``runs/layout_eco.png`` are drawn by
``flow/layout_picture.py`` (``make picture``) from the routed GDS of each
revision. The macros are filled and labelled by their part of the
floorplan, the window channels and the spine are outlined, the south-edge
pins are coloured by group, and standard-cell density is shown in 40 um
bins from the cells' LEF areas, fill cells left out. Wide shapes of the top
cell (the TopMetal1 and the SRAMs' Metal5 straps) are drawn faintly, and no
signal wire is drawn.

Both pictures were drawn by ``make picture`` from the routed GDS of each
revision built at commit f5270fd's flow (route stage of commit cf0231f);
``make`` draws them again from a clean checkout.

Hand-off views
--------------

``make views`` writes ``build/views/tce`` and ``build/views/tce_eco``
from each revision's routed database. The open tool first extracts the
routed DEF into the typical SPEF, and each corner is then timed in a
session of its own (``typ`` first, which writes the LEF and the netlist).
On the databases built from commit 469a590, ``make views THREADS=4`` at
commit 55cac3e took 3 min 53 s for both revisions, GDS merge included:

.. code-block:: text

   tce.gds        206.0 MB   (tce_eco: 206.1 MB)
   tce.lef        170 kB
   tce.v           28.8 MB
   tce_slow.lib     1.29 MB   library tce_slow     (tce_eco_slow)
   tce_typ.lib      1.29 MB   library tce_typ      (tce_eco_typ)
   tce_fast.lib     1.29 MB   library tce_fast     (tce_eco_fast)
   tce_typ.spef   197.6 MB, tce_slow.spef and tce_fast.spef the same with C_UNIT 1.12 and 0.88 PF
   constraints/tce_func.sdc, tce_shift.sdc, tce_shared.sdc
   (tce_eco: eco/tce_eco_func.sdc, eco/tce_eco_shift.sdc, constraints/tce_shift.sdc, tce_shared.sdc)

The layout tool warns that ``write_timing_model`` leaves out path
exceptions with ``-through`` or ``-to``, so a model may be tighter than the
block.

Parasitics against sign-off's
-----------------------------

The views' SPEF used to come from the layout tool's own extractor, run on
the routed database with the kit's OpenRCX rules after every cut layer was
set to the technology LEF's resistance. Sign-off extracts the routed DEF
with OpenROAD's OpenRCX, the same rules and the same cut resistances, at its
defaults (coupling threshold 0.1 fF, merge resistance 50 ohm), and writes
its slow and fast SPEFs as the typical one with the capacitance unit set to
1.12 and 0.88, as the views do. ``scripts/compare_spef.py`` (``make
compare_spef``) reads two SPEFs and prints, over the nets in both, the
median and the 10th and 90th percentiles of the per-net ratio of total,
ground and coupling capacitance and of summed resistance. It fails when the
median of total capacitance or of resistance is more than 1% from 1.

Against the typical SPEF of ``signoff run signoff/tce.toml --only
parasitics,slack`` on the routed base, the old views failed:

.. code-block:: text

   compare_spef: 178919 nets in build/views/tce/tce_typ.spef, 178919 in .../parasitics/typ_1p20V_25C.spef, 178919 in both
   total capacitance      median 1.0831  10th 1.0080  90th 1.2604  sums 1479.75 / 1433.75  over 178919 nets  FAIL
   ground capacitance     median 0.8594  10th 0.6109  90th 1.2407  sums 730.433 / 1046.36  over 178919 nets
   coupling capacitance   median 1.8252  10th 1.0990  90th 7.3801  sums 749.322 / 387.39  over 162443 nets
   resistance             median 0.9956  10th 0.9924  90th 0.9975  sums 3.2182e+07 / 3.23145e+07  over 178919 nets  ok

Resistance agreed, so the cut resistance was not the cause, and the
corner scaling was the same on both sides. The excess was a near-constant
amount per net rather than a share: nets of 0.5 to 1 fF had a median of
24% more, nets of 32 to 64 fF none. A least-squares fit of each net's
excess over its DEF wiring (r² 0.65) gave about 0.12 fF for each of the
router's RECT patches, 0.07 fF for each Via1 and 0.008 fF per micron of
Metal2, about 5% of that wire's capacitance.

Each setting of the layout tool's extraction that could differ was tried on
the routed base. OpenROAD's defaults, which sign-off keeps (coupling reach
10 tracks, context depth 5, coupling threshold 0.1 fF, merge resistance
50 ohm, process corner 0), gave the same SPEF as no setting at all, so the
layout tool has the same defaults. Other values
and the tool's older engines moved the median but kept the excess on small
nets (``tools/logs/extraction.txt``):

.. list-table::
   :header-rows: 1

   * - Layout tool's extraction of the routed base
     - Median ratio of total capacitance
     - 10th to 90th percentile
   * - defaults, or sign-off's settings named
     - 1.0831
     - 1.0080 to 1.2604
   * - routed DEF with the LEFs, in place of the database
     - 1.0831
     - 1.0080 to 1.2604
   * - coupling reach of 1 track
     - 1.0101 (sum 7% under)
     - 0.8910 to 1.1962
   * - context depth of 0
     - 0.9400
     - 0.8747 to 1.0792
   * - its older extraction engine
     - 1.0342
     - 0.9815 to 1.1977
   * - routed DEF without its 204,729 RECT patches
     - 1.0641
     - 1.0015 to 1.1984

OpenROAD's extraction of that same DEF without the patches gave exactly
sign-off's SPEF, so sign-off's extractor leaves the router's patches out,
and the layout tool's counts them and more capacitance at each via landing.
No setting of the layout tool matches that, so the views' extraction now
runs in OpenROAD (``flow/views_extract.tcl``) on the routed DEF, with the
LEF's cut resistance and the kit's rules, and the layout tool reads its
SPEF for the timing models. The patches are real metal, so sign-off's
figures, and now the views', are slightly low on short nets.

``make compare_spef`` (commit 55cac3e), against the parasitics of
``signoff run signoff/tce.toml --only parasitics,slack`` and
``signoff/tce_eco.toml --only parasitics`` on the same databases,
2026-12-22:

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Nets
     - Median ratio, total capacitance (10th, 90th)
     - Median ratio, resistance
   * - ``tce``, typical, old views
     - 178,919
     - 1.0831 (1.0080, 1.2604)
     - 0.9956
   * - ``tce``, typical, slow and fast
     - 178,919
     - 1.0000 (1.0000, 1.0000)
     - 1.0000
   * - ``tce_eco``, typical, slow and fast
     - 179,036
     - 1.0000 (1.0000, 1.0000)
     - 1.0000

The SPEFs are the same net for net. The route stage, the ECO and the clock
tree check still time their own extraction by the layout tool, whose
capacitance is the higher one; that was not changed here.

Timing models against sign-off's timing
---------------------------------------

``make compare_port_arcs`` (``scripts/port_arcs.tcl`` and
``scripts/compare_port_arcs.py``) times the slow timing model under a
wrapper and the routed block with sign-off's slow SPEF, both with the
revision's functional SDC, its 5% derates and driving cells, every data
port delay set to 0 against its own clock at the pins, and no clock
uncertainty. Each figure is then what one Liberty arc stands for: setup
and hold of an input, and the latest and earliest clock-to-output delay.
The block, timed in the same way but with the SDC's own budgets, gives
sign-off's slack on the port paths (``pt_tready`` to ``u_egress.pt_tdata[7]``
+0.6248 ns, ``cam_c_tvalid`` to ``u_rx_c.held[1]`` +3.7994 ns, as in
sign-off's slow report). The target fails if the model, with the derates,
is more than 20 ps from the block on any figure.

The model's setup and hold already contain the block's derated paths,
while its clock-to-output arcs are nominal delays, which the top's own
derates then scale. A top that times the block at 5% OCV therefore gets the
block's figures. Timed without derates, the model gives outputs 0.12 to
0.19 ns early and its latest outputs that much too short, and the check
fails on it (``compare_port_arcs: FAIL, the model is more than 0.02 ns from
the block``).

Figures at the slow corner, ``make compare_port_arcs`` and ``make
compare_port_arcs ARCS_VIEWS=build/views/tce_eco ...`` (commit f02c71c,
2026-12-22), in ns. The block's figure is the worst over the group's
ports, and the differences are the model's less the block's, port by port:

.. list-table::
   :header-rows: 1

   * - Ports (count), figure
     - ``tce`` block
     - ``tce`` model, with derates
     - Largest difference, with derates and without
     - ``tce_eco`` block
     - Largest difference, with derates and without
   * - ``cam_*`` inputs (240), setup to ``clk_peak``
     - 0.564
     - 0.563
     - -0.002, -0.005
     - 0.560
     - -0.002, -0.005
   * - ``cam_*`` inputs (240), hold to ``clk_peak``
     - 0.853
     - 0.855
     - +0.002, -0.005
     - 0.856
     - +0.002, -0.005
   * - ``pt_tready``, setup to ``clk_core``
     - 0.482
     - 0.481
     - -0.001, -0.006
     - 0.445
     - -0.002, -0.006
   * - ``pt_tready``, hold to ``clk_core``
     - 1.683
     - 1.684
     - +0.001, -0.004
     - 1.474
     - +0.002, -0.002
   * - ``pt_tdata``, ``pt_tlast``, ``pt_tvalid`` (98), latest output
     - 4.096
     - 4.100
     - +0.005, -0.191
     - 3.815
     - +0.005, -0.177
   * - the same, earliest output
     - 2.904
     - 2.905
     - +0.003, +0.191
     - 2.913
     - +0.003, +0.180
   * - ``cam_*_tready`` (3), latest output
     - 2.606
     - 2.609
     - +0.003, -0.121
     - 2.609
     - +0.003, -0.121
   * - the same, earliest output
     - 1.995
     - 1.997
     - +0.003, +0.123
     - 1.998
     - +0.003, +0.123

A slow model written from the old views' SPEF, timed the same way with
derates, differed from the block by up to 36 ps (``pt_tready`` setup, 36 ps
more) and by 7 to 17 ps at the median of each group, because of the extra
capacitance.

Not checked: the typical and fast models, hold at the fast corner, the
shift mode's models, the reset and scan ports (whose paths carry
``set_max_delay`` exceptions), and a top timed flat against one that reads
the models. The models were compared with the block timed in the layout
tool on sign-off's SPEF, not with the sign-off command's own session, whose
reports give slack with the port budgets only.
