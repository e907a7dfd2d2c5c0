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

``make views`` on the same databases wrote ``build/views/tce`` and
``build/views/tce_eco`` in under two minutes, each corner in a session of
its own (``typ`` first, which extracts and writes the LEF and the netlist):

.. code-block:: text

   tce.gds        205.7 MB   (tce_eco: 205.8 MB)
   tce.lef        170 kB
   tce.v           28.8 MB
   tce_slow.lib     1.29 MB   library tce_slow     (tce_eco_slow)
   tce_typ.lib      1.29 MB   library tce_typ      (tce_eco_typ)
   tce_fast.lib     1.29 MB   library tce_fast     (tce_eco_fast)
   tce_typ.spef   292 MB, tce_slow.spef and tce_fast.spef the same with C_UNIT 1.12 and 0.88 PF
   constraints/tce_func.sdc, tce_shift.sdc, tce_shared.sdc
   (tce_eco: eco/tce_eco_func.sdc, eco/tce_eco_shift.sdc, constraints/tce_shift.sdc, tce_shared.sdc)

The layout tool warns that ``write_timing_model`` leaves out path
exceptions with ``-through`` or ``-to``, so a model may be tighter than the
block. The views' typical SPEF was compared with the typical parasitics of
sign-off's ``--only slack,electrical`` run on the same routed base: over
178,919 nets the views give a median of 8% more total capacitance per net
(10th to 90th percentile 1% to 26% more), because the layout tool's
extractor is not sign-off's, although both use the kit's OpenRCX rules and
the LEF's cut resistance. The Liberty models were not compared with a top
timed flat, and no top read them here.
