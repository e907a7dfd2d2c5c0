include = ["signoff/tce_eco.limits.toml", "signoff/tce.limits.toml", "signoff/tce_power.toml"]
design = "design.json"

# a run may read a copy of the build (signoff run ... -D build=DIR)
[vars]
build = "build"

# The ECO changes no logic, so the base's synthesis netlist is the reference.
[files]
synth = "$build/synth/tce.v"
def = "$build/layout/eco/tce.def"
gds = "$build/layout/eco/tce.gds"

# The extra rules of the kit's deck take over an hour on this die, as they
# do for a release run, which leaves them out above 10,000 cells.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["eco/tce_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/tce_eco_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The kit's timing views, because the flow platform's copy gives A_DOUT its
# capacitance limit as a quoted string that reads as zero.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_peak_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters its domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*.stage1"]
reason = "two-flop synchronizers carry Gray-coded pointers and single-bit levels between the clocks"

[[crossing]]
scheme = "qualified"
from = ["*.storage*"]
reason = "a dual-clock FIFO word is read only after the write pointer, Gray-coded through its synchronizer, shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_config.cfg"]
to = ["u_barrier.last_row"]
reason = "the barrier loads the last-row setting only as it opens, once the applied count has come through its synchronizer, and the core changes the setting only between profiles"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan, and the test enables of the clock gates that synthesis infers are connected to test_mode there"

# The routed base is the start. The ECO moves the point output pins and
# keeps the logic, the clock tree, the outline and every other pin.
[frozen]
start = "$build/layout/route/tce.def"
keep = ["logic", "clock_tree", "outline", "pins"]
except = ["pt_*"]
reason = "the revised floorplan of the stream hub moves the 99 point output pins into the east quarter of the south edge"
