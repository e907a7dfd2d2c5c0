# kit views
# Views are those that sign-off times and reads with: the flow platform's copy
# where it has one (technology and cell LEF, cell Liberty, the 64x64 macro's
# LEF), else the kit's. The macros' Liberty is always the kit's, because the
# platform's copy of the 64x64 timing gives A_DOUT its capacitance limit as a
# quoted string, which reads as zero.
export KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT_DIR)/$(3)/$(1)/$(2))
export TECH_LEF = $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
export SC_LEF = $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
export MACRO_LEFS = $(foreach macro,$(MACROS),$(call view,lef,$(macro).lef,sg13g2_sram))
export SLOW_LIB_FILES = $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell) \
  $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell) \
  $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell) \
  $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
export CELL_GDS = $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell)
export MACRO_GDS = $(foreach macro,$(MACROS),$(call view,gds,$(macro).gds,sg13g2_sram))
export LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export RC_FILE = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# floorplan
# core for 62% starting utilization at 1.6:1
export CORE_ROWS = 481
export CORE_SITES = 6128
export CORE_MARGIN = 20
export PLACE_SITE = CoreSite
export TRACK_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# scan insertion
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = clk_core 14 clk_peak 2
export SYNC_FIRST_STAGE = stage1
export SCAN_OUT_BUFFER = sg13g2_buf_2
export TEST_MODE_PORT = test_mode
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export CLOCK_GATE_TEST_PIN = SCE

# macro placement
export MACRO_HALO = 10
export WINDOW_MACRO = RM_IHPSG13_1P_64x64_c2_bm_bist
export WINDOW_INSTANCE = u_window
export WINDOW_BANK_REGEX = bank[^0-9]*([0-9]+)
export WINDOW_HIGH_REGEX = [._](hi|high)[._]
export WINDOW_LOW_REGEX = [._](lo|low)[._]
export WINDOW_SPINE = 460
export WINDOW_CHANNEL = 110
export WINDOW_BANK_GAP = 20
export DELAY_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
export DELAY_INSTANCES = u_delay_a u_delay_b
export GRID_MACRO = RM_IHPSG13_1P_256x32_c2_bm_bist
export GRID_INSTANCES = u_ingress_a u_ingress_b u_ingress_c
export STRIP_GAP = 60
export STRIP_WEST_GAP = 120
export STRIP_BAND = 150
export STRIP_STACK_GAP = 2
export CHANNEL_DENSITY = 60 60 40 60
export GAP_DENSITY = 30 50
export SPINE_DENSITY = 50

# pins
export IO_PIN_LAYER = Metal4
export IO_STREAM_GROUPS = cam_a_ cam_b_ cam_c_ pt_
export IO_EAST_PORTS = clk_core clk_peak rst_core_n rst_peak_n test_mode scan_en scan_in scan_out
export IO_SLOT_PITCH = 4.32
export IO_FREE_SLOTS = 99
export IO_CORNER_SPACE = 10

# power grid
export PDN_RAIL_WIDTH = 0.44
export PDN_STRAP_WIDTH = 2.2
export PDN_STRAP_PITCH = 75.6
export PDN_STRAP_OFFSET = 10
export PDN_SRAM_STRAP_WIDTH = 1.6
export PDN_SRAM_STRAP_PITCH = 16
export PDN_SRAM_STRAP_OFFSET = 4

# placement
export PLACE_DENSITY = 0.74
export PLACE_SEED = 1
export ECO_PORT_GROUP = pt_
export ECO_FLOP_REGION = 240 60
export CAPTURE_ROWS = 3
export TIE_LOW_PORT = sg13g2_tielo/L_LO
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# spare cells
export SPARE_PREFIX = spare_
export SPARE_CELLS = sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_inv_1 2 sg13g2_buf_2 2 sg13g2_mux2_1 1 \
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_dfrbpq_1 2
export SPARE_TIES = sg13g2_tielo/L_LO sg13g2_tiehi/L_HI
export SPARE_HIGH_PINS = RESET_B
export SPARE_TIE_FANOUT = 8
export SPARE_PITCH = 210 180
export SPARE_CLUSTERS = 100
export SPARE_ROW_WIDTH = 18
export SPARE_WINDOW = 40
export SPARE_MACRO_SPACE = 20
export SPARE_PASSAGE = 130
export SPARE_MOUTH = 230

# clock tree
export CLOCK_ROOT_BUFFER = sg13g2_buf_4
export DEEP_GATED_ROOT_BUFFER = sg13g2_buf_16
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE = 8
export SRAM_CLOCK_LEAD = 0.2
export SRAM_CLOCK_LEAD_MAX = 0.3
export SRAM_CAPTURE_SLACK = 0.25
export BALANCED_GATES = *u_window*u_wdata_gate*
export SRAM_CLOCK_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export SRAM_TAP_REACH = 600
export HOLD_MARGIN = 0.1

# routing
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export ROUTE_SETUP_MARGIN = 0.1
export ROUTE_HOLD_MARGIN = 0.05
export ROUTE_CAP_MARGIN = 15
export ROUTE_SLEW_MARGIN = 10
export RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
