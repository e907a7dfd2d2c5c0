stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,commit,date
synthesis,0.11,,,,,3526079,1f3ac23,2026-12-22
synthesis,0.21,,,,,3530047,ebb3ed3,2026-12-22
place,-3.855,-413.078,-0.593,,,4962515,ec173aa,2026-12-22
place,-0.523,-33.195,-0.715,3944,,4962515,ec173aa,2026-12-22
place,-0.277,-23.880,-0.697,711,,4962515,ec173aa,2026-12-22
place,-0.684,-29.912,-0.690,1291,,4024561,ebb3ed3,2026-12-22
place,-0.222,-4.336,-0.695,1476,,4023429,ebb3ed3,2026-12-22
place,-1.017,-46.814,-0.701,1611,,4023948,ebb3ed3,2026-12-22
place,-0.410,-16.545,-0.700,4151,,4025583,ebb3ed3,2026-12-22
place,-0.189,-1.555,-0.688,2085,,3828399,600869b,2026-12-22
place,-0.188,-1.586,-0.687,1720,,3826563,600869b,2026-12-22
place,0.026,0.000,-0.684,1210,,3825924,600869b,2026-12-22
place,0.195,0.000,-0.691,1693,,3825792,015a099,2026-12-22
route,0.264,,-0.392,,60,,015a099,2026-12-22
route,0.009,0.000,0.069,2654,0,4067633,1113629,2026-12-22
route,0.196,0.000,0.077,,0,,0510253,2026-12-22
cts,0.176,0.000,0.100,,,4072520,56c33a3,2026-12-22
route,-0.237,-4.508,0.058,2805,0,,56c33a3,2026-12-22
global_route,-0.117,-0.126,0.096,2805,,,29a1784,2026-12-22
route,0.328,0.000,0.058,2805,0,4085843,29a1784,2026-12-22
global_route,-0.079,-0.079,0.097,2908,,,2b9c3bd,2026-12-22
route,-0.212,-0.328,0.057,2908,0,4081915,2b9c3bd,2026-12-22
signoff,0.272,0.000,0.019,,0,3343690,4e17157,2026-12-22
route,0.216,0.000,0.089,,0,,eef24de,2026-12-22
signoff_slack,0.204,0.000,0.007,,,,eef24de,2026-12-22
route,0.215,0.000,0.100,,0,,cf0231f,2026-12-22
signoff_slack,0.204,0.000,0.080,,,,cf0231f,2026-12-22
eco,0.215,0.000,0.098,,0,,2cb0d7e,2026-12-22
signoff_slack_eco,0.162,0.000,0.080,,,,2cb0d7e,2026-12-22
signoff_record,0.204,0.000,0.080,,0,3235048,2cb0d7e,2026-12-22
signoff_record_eco,0.162,0.000,0.080,,0,3236620,2cb0d7e,2026-12-22
signoff_release,0.204,0.000,0.080,,0,3235048,827a330,2026-12-22
signoff_release_eco,0.162,0.000,0.080,,0,3236620,827a330,2026-12-22
drc_full,,,,,0,,cf0231f,2026-12-22
route,0.334,0.000,0.094,,0,4003195,9007975,2026-12-22
signoff_slack,0.310,0.000,0.083,,,3258283,9007975,2026-12-22
eco,0.135,0.000,0.092,,0,4004728,9007975,2026-12-22
signoff_slack_eco,0.096,0.000,0.083,,,3259816,9007975,2026-12-22
eco,0.210,0.000,0.092,,0,4004730,66661e9,2026-12-22
signoff_slack_eco,0.198,0.000,0.083,,,3259818,66661e9,2026-12-22
route,0.215,0.000,0.100,,0,,6190108,2026-12-22
eco,0.215,0.000,0.098,,0,,a50dc6e,2026-12-22
drc_decap_late_fill,,,,,0,,469a590,2026-12-22
drc_decap,,,,,0,,6190108,2026-12-22
drc_decap_eco,,,,,0,,a50dc6e,2026-12-22
signoff_slack,0.204,0.000,0.080,,,,6190108,2026-12-22
signoff_slack_eco,0.158,0.000,0.081,,,,a50dc6e,2026-12-22
signoff_release_1.1,0.034,0.000,0.075,,0,,190ad30,2026-12-23
signoff_release_1.1_eco,0.126,0.000,0.075,,0,,190ad30,2026-12-23
metal_change,0.088,0.000,0.092,,0,,b732c22,2026-12-23
metal_change_eco,0.166,0.000,0.092,,0,,b732c22,2026-12-23
signoff_record_1.2,0.034,0.000,0.075,,0,,933be3f,2026-12-23
signoff_record_1.2_eco,0.126,0.000,0.075,,0,,94827e6,2026-12-23
drc_extra_1.2,,,,,0,,b732c22,2026-12-23
signoff_release_1.2,0.034,0.000,0.075,,0,,94827e6,2026-12-23
signoff_release_1.2_eco,0.126,0.000,0.075,,0,,94827e6,2026-12-23
drc_extra_1.2_eco,,,,,0,,b732c22,2026-12-23
place_2.0_run1,0.195,0.000,-0.689,2295,,3844406,b54f152,2026-12-23
place_2.0_run2,0.195,0.000,-0.703,1109,,3840772,b54f152,2026-12-23
global_route_2.0_run2,-0.009,-0.009,0.083,2409,,,b54f152,2026-12-23
cts_2.0,0.203,0.000,0.100,,,3996081,367a3e1,2026-12-23
global_route_2.0,0.141,0.000,0.088,2506,,,367a3e1,2026-12-23
route_2.0,0.190,0.000,0.101,,0,4022409,367a3e1,2026-12-23
record_2.0,0.173,,0.097,,,,367a3e1,2026-12-23
record_2.0_eco,0.121,,0.097,,,,367a3e1,2026-12-23
signoff_release_2.0,0.173,0.000,0.097,,0,,27436fd,2026-12-23
signoff_release_2.0_eco,0.121,0.000,0.097,,0,,27436fd,2026-12-23
ci_dry_2.0,,,,,,,41dff2b,2026-12-23
grade_170_assessment,-0.195,,,,,,2ac8a41,2026-12-23
grade_170_assessment_eco,-0.214,,,,,,2ac8a41,2026-12-23
grade_170_trial_synthesis,,,,,,3333740,2ac8a41,2026-12-23
grade_170_attempt1_global_route,-0.087,-7.493,0.094,0,,,2ac8a41,2026-12-23
grade_170_attempt2_global_route,-0.209,-18.887,0.087,0,,,2ac8a41,2026-12-23
grade_170_attempt3_global_route,-0.024,-0.418,0.097,0,,,4c4a732,2026-12-24
drc_extra_rules_2.0,,,,,0,,2ac8a41,2026-12-24
drc_extra_rules_2.0_eco,,,,,0,,2ac8a41,2026-12-24
ci_dry_2.0_grade,,,,,,,34f1a75,2026-12-24
record_2.1,0.173,,0.097,,,,2855c20,2026-12-24
record_2.1_eco,0.121,,0.097,,,,a30dc43,2026-12-24
signoff_release_2.1,0.173,0.000,0.097,,0,,1b6f9c9,2026-12-24
signoff_release_2.1_eco,0.121,0.000,0.097,,0,,1b6f9c9,2026-12-24
ci_dry_2.1,,,,,,,9605607,2026-12-24
record_2.2,0.137,,0.090,,0,,f1b3327,2026-12-24
drc_markers_2.2,,,,,0,,f1b3327,2026-12-24
drc_markers_2.2_eco,,,,,0,,f1b3327,2026-12-24
ci_dry_2.2,,,,,,,f1b3327,2026-12-24
record_2.2_eco,0.130,,0.090,,,,f1b3327,2026-12-24
record_2.2_eco_whole,0.130,,0.090,,0,,e21c710,2026-12-25
signoff_release_2.2,0.137,,0.090,,0,,10758dd,2026-12-25
signoff_release_2.2_eco,0.130,,0.090,,0,,3ad14ee,2026-12-25
ci_dry_2.2_release,,,,,,,3ad14ee,2026-12-25
