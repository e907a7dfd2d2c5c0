stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,commit,date
synthesis,0.11,,,,,3526079,1f3ac23,2026-12-22
synthesis,0.21,,,,,3530047,ebb3ed3,2026-12-22
