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

Both pictures were drawn with the generator of the commit that adds them.
``layout.png`` comes from the base GDS merged at 06:55 UTC, before the last
rebuild of the route stage, whose GDS had not been merged again when the
picture was drawn. ``layout_eco.png`` comes from the ECO's GDS of 09:14 UTC,
and shows the point output in the east quarter.
