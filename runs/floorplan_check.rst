Floorplan check on a bad placement
==================================

``scripts/check_floorplan.py`` holds a placed DEF and ``flow/settings.mk`` to
the floorplan and scan targets of the specification. It was run on
``tests/cases/floorplan_bad.def``, a copy of the four-lane placement (RTL of
commit ec173aa) cut down to its macros and pins, with four faults put in: the
low macro of bank 0 turned to R0, the halo of delay B removed,
``cam_b_tdata[0]`` moved to the north edge and ``pt_tvalid`` moved into the
east quarter. The copy has no nets, and ``tests/cases/floorplan_bad.v`` is a
netlist of one buffer and one macro::

   python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
     --settings flow/settings.mk --netlist tests/cases/floorplan_bad.v

It exited with status 1 and named every fault, and also the missing chains,
the point output pins without their flops and the netlist too small for the
outline::

   FAIL starting utilization 0.72%, 62.0% wanted
   FAIL macro u_delay_b.u_sram.u_macro has halo None, 10.0 um wanted
   FAIL low window macro (pins north, to its channel) u_verify.u_window.u_bank[0].u_low.u_macro is N, FS wanted
   FAIL 1 pins off the south edge, such as cam_b_tdata[0]
   FAIL 1 pins in the east quarter, such as pt_tvalid
   FAIL 98 output pins of pt_ are driven by no flop, such as pt_tdata[0]
   FAIL scan_in[0] drives nothing
   ...
   FAIL scan_in[15] drives nothing
   FAIL no scan flops
   0 passed, 23 failed: floorplan check

A missing input file gives status 2 (``FAIL cannot read /nonexistent.def: No
such file or directory``).

Two faults were not caught as such. The east quarter still showed 151 free
slots together, because the moved pin lies west of them, and the check
reports that group as passed while it lists the pin itself as a miss. The
density of channels, gaps and spine reads 0% on a DEF without cells, which
passes the upper limits that the check applies.

The check now also takes the chain report (``--report``, the placement log
or a metal change's report), so the command above needs it as well.
