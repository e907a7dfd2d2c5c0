include flow/settings.mk

LAYOUT_DIR := build/layout
FLOORPLAN_DIR := $(LAYOUT_DIR)/floorplan
PLACE_DIR := $(LAYOUT_DIR)/place
CTS_DIR := $(LAYOUT_DIR)/cts
ROUTE_DIR := $(LAYOUT_DIR)/route
VIEWS_DIR := build/views

PYTHON_EXE ?= $(PYTHON)

# inputs of the layout
# NETLIST may name another netlist with the same top ports and macros.
NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC := constraints/tce_func.sdc
SHIFT_SDC := constraints/tce_shift.sdc
export TOP NETLIST FLOW_SDC SHIFT_SDC MACROS

.PHONY: floorplan place cts global_route route gds picture check_floorplan check_clock_tree check_route
floorplan: $(FLOORPLAN_DIR)/$(TOP).odb
place: $(PLACE_DIR)/$(TOP).odb
cts: $(CTS_DIR)/$(TOP).odb
global_route: $(ROUTE_DIR)/1_global.odb
route: $(ROUTE_DIR)/$(TOP).odb
gds: $(ROUTE_DIR)/$(TOP).gds
picture: $(PLACE_DIR)/$(TOP).png $(ROUTE_DIR)/$(TOP).png runs/layout.png runs/layout_eco.png runs/spare_cells.png
all: gds eco picture views

# settings that each stage reads
KIT_SETTINGS := KIT_DIR TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB_FILES FAST_LIB_FILES RC_FILE DONT_USE_CELLS
FLOORPLAN_SETTINGS := CORE_ROWS CORE_SITES CORE_MARGIN PLACE_SITE \
  TRACK_LAYERS TRACK_PITCH_X TRACK_PITCH_Y
SCAN_SETTINGS := SCAN_ENABLE_PORT SCAN_IN_PORT SCAN_OUT_PORT SCAN_CHAINS \
  SYNC_FIRST_STAGE SCAN_OUT_BUFFER TEST_MODE_PORT CLOCK_GATE_CELL CLOCK_GATE_TEST_PIN
MACRO_SETTINGS := MACRO_HALO WINDOW_MACRO WINDOW_INSTANCE WINDOW_BANK_REGEX \
  WINDOW_HIGH_REGEX WINDOW_LOW_REGEX WINDOW_SPINE WINDOW_CHANNEL WINDOW_BANK_GAP \
  DELAY_MACRO DELAY_INSTANCES GRID_MACRO GRID_INSTANCES STRIP_GAP STRIP_WEST_GAP STRIP_BAND STRIP_STACK_GAP \
  CHANNEL_DENSITY GAP_DENSITY SPINE_DENSITY
PIN_SETTINGS := IO_PIN_LAYER IO_STREAM_GROUPS IO_EAST_PORTS IO_SLOT_PITCH IO_FREE_SLOTS \
  IO_CORNER_SPACE
PDN_SETTINGS := PDN_RAIL_WIDTH PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_STRAP_OFFSET PDN_SRAM_STRAP_WIDTH \
  PDN_SRAM_STRAP_PITCH PDN_SRAM_STRAP_OFFSET
PLACE_SETTINGS := PLACE_DENSITY PLACE_SEED ECO_PORT_GROUP ECO_FLOP_REGION CAPTURE_ROWS TIE_LOW_PORT MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS
SPARE_SETTINGS := SPARE_PREFIX SPARE_CELLS SPARE_TIES SPARE_HIGH_PINS SPARE_TIE_FANOUT SPARE_PITCH \
  SPARE_ROW_WIDTH SPARE_WINDOW SPARE_MACRO_SPACE SPARE_PASSAGE SPARE_MOUTH

CTS_SETTINGS := MACRO_HALO CLOCK_ROOT_BUFFER DEEP_GATED_ROOT_BUFFER CTS_BUFFERS \
  CTS_CLUSTER_SIZE SRAM_CLOCK_LEAD SRAM_CLOCK_LEAD_MAX SRAM_CAPTURE_SLACK BALANCED_GATES SRAM_CLOCK_BUFFERS SRAM_TAP_REACH HOLD_MARGIN
ROUTE_SETTINGS := HOLD_MARGIN ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN \
  ROUTE_CAP_MARGIN ROUTE_SLEW_MARGIN RCX_RULES

stage_words = $(LAYOUT_VERSION) $(foreach name,$(1),$(name)=$($(name)))

# $(call layout_step,SCRIPT,INPUT,OUTPUT) runs flow/SCRIPT.tcl from INPUT to OUTPUT
define layout_step
	@mkdir -p $(dir $(3))
	@echo "layout: $(1) into $(3)"
	@LAYOUT_INPUT='$(2)' LAYOUT_OUTPUT='$(3)' LAYOUT_REPORTS='$(dir $(3))' \
	  $(LAYOUT) flow/$(1).tcl > $(basename $(3)).log 2>&1 \
	  || { tail -n 40 $(basename $(3)).log; echo "$(1) failed: see $(basename $(3)).log"; exit 1; }
endef

# floorplan
$(FLOORPLAN_DIR)/1_init.sha256: flow/floorplan.tcl $(NETLIST) $(FLOW_SDC) \
                                constraints/tce_shared.sdc tools/tools.mk FORCE
	$(call content_stamp,$(call stage_words,$(KIT_SETTINGS) $(FLOORPLAN_SETTINGS)))

$(FLOORPLAN_DIR)/1_init.odb: $(FLOORPLAN_DIR)/1_init.sha256
	$(call layout_step,floorplan,,$@)
	@grep '^floorplan:' $(basename $@).log

$(FLOORPLAN_DIR)/2_scan.sha256: flow/scan.tcl $(FLOORPLAN_DIR)/1_init.odb FORCE
	$(call content_stamp,$(call stage_words,$(KIT_SETTINGS) $(SCAN_SETTINGS)))

$(FLOORPLAN_DIR)/2_scan.odb: $(FLOORPLAN_DIR)/2_scan.sha256
	$(call layout_step,scan,$(FLOORPLAN_DIR)/1_init.odb,$@)
	@grep '^scan:' $(basename $@).log

$(FLOORPLAN_DIR)/3_macros.sha256: flow/macros.tcl $(FLOORPLAN_DIR)/2_scan.odb FORCE
	$(call content_stamp,$(call stage_words,$(MACRO_SETTINGS)))

$(FLOORPLAN_DIR)/3_macros.odb: $(FLOORPLAN_DIR)/3_macros.sha256
	$(call layout_step,macros,$(FLOORPLAN_DIR)/2_scan.odb,$@)

$(FLOORPLAN_DIR)/4_pins.sha256: flow/pins.tcl $(FLOORPLAN_DIR)/3_macros.odb FORCE
	$(call content_stamp,$(call stage_words,$(PIN_SETTINGS)))

$(FLOORPLAN_DIR)/4_pins.odb: $(FLOORPLAN_DIR)/4_pins.sha256
	$(call layout_step,pins,$(FLOORPLAN_DIR)/3_macros.odb,$@)

$(FLOORPLAN_DIR)/$(TOP).sha256: flow/pdn.tcl $(FLOORPLAN_DIR)/4_pins.odb FORCE
	$(call content_stamp,$(call stage_words,$(PDN_SETTINGS)))

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/$(TOP).sha256
	$(call layout_step,pdn,$(FLOORPLAN_DIR)/4_pins.odb,$@)

# placement
$(PLACE_DIR)/$(TOP).sha256: flow/place.tcl flow/stitch.tcl flow/spares.tcl flow/open.tcl \
                            $(FLOORPLAN_DIR)/$(TOP).odb $(FLOW_SDC) constraints/tce_shared.sdc FORCE
	$(call content_stamp,$(call stage_words,$(KIT_SETTINGS) $(SCAN_SETTINGS) $(PLACE_SETTINGS) $(SPARE_SETTINGS)))

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/$(TOP).sha256
	$(call layout_step,place,$(FLOORPLAN_DIR)/$(TOP).odb,$@)
	@grep -E '^place:|^spares:|^worst slack|^tns|utilization' $(basename $@).log

$(PLACE_DIR)/$(TOP).def: $(PLACE_DIR)/$(TOP).odb ;

# clock trees
$(CTS_DIR)/$(TOP).sha256: flow/cts.tcl flow/open.tcl $(PLACE_DIR)/$(TOP).odb $(FLOW_SDC) \
                          constraints/tce_shared.sdc FORCE
	$(call content_stamp,$(call stage_words,$(KIT_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS)))

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/$(TOP).sha256
	$(call layout_step,cts,$(PLACE_DIR)/$(TOP).odb,$@)
	@grep -E '^cts:|^worst slack|^tns' $(basename $@).log

# insertion delay and skew of clk_core at the slow corner, on the routed and
# extracted database unless CLOCK_TREE_INPUT names another
# The kit's extraction rules are nominal. The slow corner takes their
# capacitance times 1.12 and their resistance as it is, as sign-off's slow
# corner parasitics do.
CLOCK_TREE_INPUT ?= $(ROUTE_DIR)/$(TOP).odb
CLOCK_TREE_C_SCALE := 1.12
CLOCK_TREE_R_SCALE := 1
CLOCK_TREE_LOG ?= $(ROUTE_DIR)/check_clock_tree.log
# each mode's SDC is CLOCK_TREE_SDC_STEM_MODE.sdc
CLOCK_TREE_SDC_STEM ?= constraints/$(TOP)
check_clock_tree: $(CLOCK_TREE_INPUT)
	@for mode in func shift; do \
	  log=$(basename $(CLOCK_TREE_LOG))_$$mode.log; \
	  LAYOUT_INPUT='$(CLOCK_TREE_INPUT)' CLOCK_TREE_MODE=$$mode CLOCK_TREE_SDC=$(CLOCK_TREE_SDC_STEM)_$$mode.sdc \
	    CLOCK_TREE_SPEF=$(basename $(CLOCK_TREE_LOG)).spef CLOCK_TREE_C_SCALE=$(CLOCK_TREE_C_SCALE) CLOCK_TREE_R_SCALE=$(CLOCK_TREE_R_SCALE) PYTHON=$(PYTHON) \
	    $(LAYOUT) scripts/check_clock_tree.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(info|ok|FAIL|Error)|passed, ' $$log; \
	  test $$status -eq 0 -a -n "$$(grep -E '^[0-9]+ passed, 0 failed' $$log)" || exit 1; \
	done

# The check must fail on a copy of the routed database in which one flop
# hangs on the clock port's net, ahead of every leaf.
CLOCK_TREE_BAD_DIR := build/layout/clock_tree_bad
.PHONY: check_clock_tree_bad
$(CLOCK_TREE_BAD_DIR)/early_flop.odb: $(ROUTE_DIR)/$(TOP).odb tests/clock_tree/early_flop.tcl
	@mkdir -p $(@D)
	@LAYOUT_INPUT='$<' LAYOUT_OUTPUT='$@' $(LAYOUT) tests/clock_tree/early_flop.tcl > $(@D)/early_flop.log 2>&1 \
	  || { tail -n 20 $(@D)/early_flop.log; echo "early flop copy not written"; exit 1; }
	@grep '^early flop:' $(@D)/early_flop.log

check_clock_tree_bad: $(CLOCK_TREE_BAD_DIR)/early_flop.odb
	@if $(MAKE) --no-print-directory check_clock_tree CLOCK_TREE_INPUT=$< \
	     CLOCK_TREE_LOG=$(CLOCK_TREE_BAD_DIR)/check_clock_tree.log; then \
	  echo "check_clock_tree_bad: the check passed a flop clocked from the clock port"; exit 1; \
	elif grep -q '^FAIL clk_core skew' $(CLOCK_TREE_BAD_DIR)/check_clock_tree_func.log; then \
	  echo "check_clock_tree_bad: the check fails on the early flop by its skew, as it must"; \
	else \
	  echo "check_clock_tree_bad: the check failed, but not by its skew line"; exit 1; \
	fi

# routing
$(ROUTE_DIR)/1_global.sha256: flow/global_route.tcl flow/open.tcl $(CTS_DIR)/$(TOP).odb $(FLOW_SDC) \
                              constraints/tce_shared.sdc FORCE
	$(call content_stamp,$(call stage_words,$(KIT_SETTINGS) $(PLACE_SETTINGS) $(ROUTE_SETTINGS)))

$(ROUTE_DIR)/1_global.odb: $(ROUTE_DIR)/1_global.sha256
	$(call layout_step,global_route,$(CTS_DIR)/$(TOP).odb,$@)
	@grep -E '^global_route:|^worst slack|^tns' $(basename $@).log

$(ROUTE_DIR)/$(TOP).sha256: flow/route.tcl flow/open.tcl scripts/lef_via_resistance.tcl $(ROUTE_DIR)/1_global.odb $(SHIFT_SDC) FORCE
	$(call content_stamp,$(call stage_words,$(KIT_SETTINGS) $(PLACE_SETTINGS) $(ROUTE_SETTINGS)))

$(ROUTE_DIR)/$(TOP).odb: $(ROUTE_DIR)/$(TOP).sha256
	$(call layout_step,route,$(ROUTE_DIR)/1_global.odb,$@)
	@grep -E '^route:|^worst slack|^tns' $(basename $@).log

$(ROUTE_DIR)/$(TOP).def $(ROUTE_DIR)/$(TOP).v: $(ROUTE_DIR)/$(TOP).odb

# A routed design passes with no router DRC violation.
check_route: $(ROUTE_DIR)/$(TOP).odb
	@grep -a -E '^route: [0-9]+ router DRC violations' $(ROUTE_DIR)/$(TOP).log > $(ROUTE_DIR)/drc_count.txt \
	  || { echo "check_route: no DRC count in $(ROUTE_DIR)/$(TOP).log"; exit 1; }
	@cat $(ROUTE_DIR)/drc_count.txt
	@grep -q '^route: 0 router DRC violations' $(ROUTE_DIR)/drc_count.txt

# decap cells at the typical corner
# Capacitance and leakage of each decap master come from the kit's transistor
# netlist and models, since its Liberty gives leakage alone and its LEF
# neither. The simulator wants the kit's start-up file in its working folder.
DECAP_DIR := build/decap
DECAP_DECK ?= scripts/decap_capacitance.spice
.PHONY: decap_capacitance
decap_capacitance: $(DECAP_DECK)
	@mkdir -p $(DECAP_DIR)
	@cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(DECAP_DIR)/
	@cd $(DECAP_DIR) && PDK=ihp-sg13g2 ngspice -b $(abspath $<) > ngspice.log 2>&1 \
	  || { tail -n 20 ngspice.log; echo "decap_capacitance failed: see $(DECAP_DIR)/ngspice.log"; exit 1; }
	@grep '^decap:' $(DECAP_DIR)/ngspice.log
	@test $$(grep -c -E '^decap: sg13g2_decap_[48] [0-9.]+E-1[45] F at 1 MHz' $(DECAP_DIR)/ngspice.log) -eq 2 \
	  || { echo "decap_capacitance: no capacitance for both decap cells, see $(DECAP_DIR)/ngspice.log"; exit 1; }

# spare cells on the routed database
# The check holds every cluster to SPARE_CELLS with its ties, every input to
# a spare tie cell and every output open, and lists the spares beside its
# log. It then runs the repair steps and a buffer removal on the database in
# memory, which must leave every spare as it was.
SPARE_CHECK_INPUT ?= $(ROUTE_DIR)/$(TOP).odb
SPARE_CHECK_LOG ?= $(ROUTE_DIR)/check_spares.log
SPARE_REPAIR ?= 1
SPARE_USED ?=
.PHONY: check_spares check_spares_bad
check_spares: $(SPARE_CHECK_INPUT)
	@LAYOUT_INPUT='$(SPARE_CHECK_INPUT)' SPARE_REPAIR=$(SPARE_REPAIR) SPARE_LIST='$(basename $(SPARE_CHECK_LOG)).csv' \
	  SPARE_USED='$(SPARE_USED)' \
	  $(LAYOUT) scripts/check_spares.tcl > $(SPARE_CHECK_LOG) 2>&1; \
	  status=$$?; grep -E '^(ok|FAIL|info)|passed, |Error' $(SPARE_CHECK_LOG); \
	  test $$status -eq 0 -a -n "$$(grep -E '^[0-9]+ passed, 0 failed' $(SPARE_CHECK_LOG))"

# The check must fail on a copy of the routed database with one spare input
# cut from its tie cell and one spare resized.
SPARE_BAD_DIR := build/layout/spares_bad
$(SPARE_BAD_DIR)/broken.odb: $(ROUTE_DIR)/$(TOP).odb tests/spares/broken_spare.tcl
	@mkdir -p $(@D)
	@LAYOUT_INPUT='$<' LAYOUT_OUTPUT='$@' $(LAYOUT) tests/spares/broken_spare.tcl > $(@D)/broken_spare.log 2>&1 \
	  || { tail -n 20 $(@D)/broken_spare.log; echo "broken spare copy not written"; exit 1; }
	@grep '^broken spare:' $(@D)/broken_spare.log

check_spares_bad: $(SPARE_BAD_DIR)/broken.odb
	@if $(MAKE) --no-print-directory check_spares SPARE_CHECK_INPUT=$< SPARE_REPAIR=0 \
	     SPARE_CHECK_LOG=$(SPARE_BAD_DIR)/check_spares.log; then \
	  echo "check_spares_bad: the check passed the spoiled spares"; exit 1; \
	elif grep -q '^FAIL .*clusters of' $(SPARE_BAD_DIR)/check_spares.log \
	     && grep -q '^FAIL .*spare input tied' $(SPARE_BAD_DIR)/check_spares.log; then \
	  echo "check_spares_bad: the check fails on the resized spare and the cut input, as it must"; \
	else \
	  echo "check_spares_bad: the check failed, but not on both spoiled spares"; exit 1; \
	fi

# The check must fail on a copy of the routed database with one cluster gone.
$(SPARE_BAD_DIR)/missing.odb: $(ROUTE_DIR)/$(TOP).odb tests/spares/missing_cluster.tcl
	@mkdir -p $(@D)
	@LAYOUT_INPUT='$<' LAYOUT_OUTPUT='$@' $(LAYOUT) tests/spares/missing_cluster.tcl > $(@D)/missing_cluster.log 2>&1 \
	  || { tail -n 20 $(@D)/missing_cluster.log; echo "missing cluster copy not written"; exit 1; }
	@grep '^missing cluster:' $(@D)/missing_cluster.log

.PHONY: check_spares_missing
check_spares_missing: $(SPARE_BAD_DIR)/missing.odb
	@if $(MAKE) --no-print-directory check_spares SPARE_CHECK_INPUT=$< SPARE_REPAIR=0 \
	     SPARE_CHECK_LOG=$(SPARE_BAD_DIR)/check_spares_missing.log; then \
	  echo "check_spares_missing: the check passed a design with a cluster missing"; exit 1; \
	elif grep -q '^FAIL .*spare clusters, [0-9]* wanted' $(SPARE_BAD_DIR)/check_spares_missing.log; then \
	  echo "check_spares_missing: the check fails on the cluster count, as it must"; \
	else \
	  echo "check_spares_missing: the check failed, but not on the cluster count"; exit 1; \
	fi

# GDS
# The open layout viewer's Python module merges the routed DEF with the
# drawn cells and macros.
# The route stage writes its DEF beside the database, so make looks at the
# DEF again once the database has been remade.
$(ROUTE_DIR)/$(TOP).def: $(ROUTE_DIR)/$(TOP).odb ;

$(ROUTE_DIR)/$(TOP).gds: $(ROUTE_DIR)/$(TOP).def flow/gds.py
	@echo "gds: $@"
	@$(PYTHON_EXE) flow/gds.py --def $< --top $(TOP) --map $(LAYER_MAP) --out $@ \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) > $(ROUTE_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(ROUTE_DIR)/gds.log; echo "gds failed: see $(ROUTE_DIR)/gds.log"; exit 1; }
	@cat $(ROUTE_DIR)/gds.log

# A picture of the placed DEF, drawn by the open tool because the layout tool
# draws none.
$(PLACE_DIR)/$(TOP).png: $(PLACE_DIR)/$(TOP).def flow/picture.tcl
	@test -n '$(OPENROAD)' || { echo "OPENROAD is not set: tools/tools.mk defines the picture tool"; exit 1; }
	@LAYOUT_INPUT='$<' LAYOUT_OUTPUT='$@' QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(PLACE_DIR)/picture.log; echo "picture failed: see $(PLACE_DIR)/picture.log"; exit 1; }

$(ROUTE_DIR)/$(TOP).png: $(ROUTE_DIR)/$(TOP).gds flow/route_picture.py
	@$(PYTHON_EXE) flow/route_picture.py --gds $< --out $@ > $(ROUTE_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(ROUTE_DIR)/picture.log; echo "picture failed: see $(ROUTE_DIR)/picture.log"; exit 1; }

# floorplan pictures of the routed base and of the ECO, for the documents
# Macros are labelled by their part of the floorplan, and the pins by group.
LAYOUT_PICTURE := flow/layout_picture.py --cell-lef $(SC_LEF) --fill $(FILL_CELLS) \
  --macro window=$(WINDOW_MACRO) delay=$(DELAY_MACRO) grid=$(GRID_MACRO) \
  --channels-of $(WINDOW_MACRO) --channel $(WINDOW_CHANNEL) \
  --pin-groups $(IO_STREAM_GROUPS) --other-pins "clock, reset, scan"

runs/layout.png: $(ROUTE_DIR)/$(TOP).gds flow/layout_picture.py
	@$(PYTHON_EXE) $(LAYOUT_PICTURE) --gds $< --out $@

runs/layout_eco.png: $(LAYOUT_DIR)/eco/$(TOP).gds flow/layout_picture.py
	@$(PYTHON_EXE) $(LAYOUT_PICTURE) --gds $< --out $@

# the routed base with its spare clusters marked, for their run record
runs/spare_cells.png: $(ROUTE_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP)/$(TOP)_spares.csv flow/layout_picture.py
	@$(PYTHON_EXE) $(LAYOUT_PICTURE) --gds $< --spares $(VIEWS_DIR)/$(TOP)/$(TOP)_spares.csv --out $@

# supply feed points of sign-off's drop analysis
# The committed file is renewed from the placed DEF, whose straps follow the
# core.
.PHONY: power_sources
power_sources: signoff/tce_power.toml
all: signoff/tce_power.toml

signoff/tce_power.toml: $(PLACE_DIR)/$(TOP).def scripts/power_sources.py
	@$(PYTHON) scripts/power_sources.py $< $@.new && mv $@.new $@
	@head -n 1 $@

# floorplan targets on the placed design
# The chains are held to the lengths of the chain report. FLOORPLAN_DEF,
# FLOORPLAN_REPORT and FLOORPLAN_FLAGS name another design, such as a routed
# one (--routed) with the report of its metal change.
FLOORPLAN_DEF ?= $(PLACE_DIR)/$(TOP).def
FLOORPLAN_REPORT ?= $(PLACE_DIR)/$(TOP).log
FLOORPLAN_FLAGS ?=
check_floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --report $(FLOORPLAN_REPORT) \
	  --settings flow/settings.mk --netlist $(NETLIST) $(FLOORPLAN_FLAGS)

# the same targets on the routed base
.PHONY: check_floorplan_routed
check_floorplan_routed: $(ROUTE_DIR)/$(TOP).def
	@$(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(ROUTE_DIR)/$(TOP).def FLOORPLAN_FLAGS=--routed

# hand-off views
# Each revision's views go into a folder of their own. The open tool extracts
# the routed DEF first, as sign-off does. Every corner is then timed in a
# session of its own, the typical one first, which also writes the LEF
# abstract and the netlist. The SDC files keep their folders, because one
# sources another by its path.
VIEW_CORNERS := typ slow fast
VIEW_SETTINGS := $(KIT_SETTINGS) RCX_RULES TYP_LIB_FILES FAST_LIB_FILES VIEW_CORNERS

# $(call write_views,LIBRARY,LAYOUT FOLDER,MODE SDC,SDC FILES) writes the views beside the target
define write_views
	@rm -f $(@D)/*.spef $(@D)/*.lib
	@echo "views: $(1) extraction"
	@LAYOUT_INPUT='$(2)/$(TOP).def' LAYOUT_OUTPUT='$(@D)/$(TOP)_typ.spef' \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/views_extract.tcl > $(@D)/extract.log 2>&1 \
	  || { tail -n 20 $(@D)/extract.log; echo "extraction failed: see $(@D)/extract.log"; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: $(1) $$corner"; \
	  VIEW_CORNER=$$corner VIEW_DIR='$(@D)' VIEW_LIBRARY='$(1)' VIEW_SDC='$(3)' \
	  LAYOUT_INPUT='$(2)/$(TOP).odb' $(LAYOUT) flow/views.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -n 20 $(@D)/$$corner.log; echo "views failed: see $(@D)/$$corner.log"; exit 1; }; \
	done
	@cp $(2)/$(TOP).gds $(@D)/$(TOP).gds
	@cp --parents $(4) $(@D)/
	@ls -l $(@D) $(addprefix $(@D)/,$(sort $(dir $(4))))
endef

VIEWS_LAYOUT := $(ROUTE_DIR)
VIEWS_ECO_LAYOUT := $(LAYOUT_DIR)/eco

.PHONY: views views_base views_eco
views: views_base views_eco
views_base: $(VIEWS_DIR)/$(TOP)/$(TOP)_fast.lib $(VIEWS_DIR)/$(TOP)/$(TOP)_spares.csv
views_eco: $(VIEWS_DIR)/$(TOP)_eco/$(TOP)_fast.lib $(VIEWS_DIR)/$(TOP)_eco/$(TOP)_spares.csv

# list of the spare cells, written by the spare check without its repair runs
# $(call write_spares,LAYOUT FOLDER) writes the target and its log
define write_spares
	@mkdir -p $(@D)
	@LAYOUT_INPUT='$(1)/$(TOP).odb' SPARE_REPAIR=0 SPARE_LIST='$@' SPARE_USED='$(wildcard $(1)/spares_used.tsv)' \
	  $(LAYOUT) scripts/check_spares.tcl > $(@D)/spares.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(@D)/spares.log; rm -f $@; echo "spare list failed: see $(@D)/spares.log"; exit 1; }
	@grep '^info' $(@D)/spares.log
endef

$(VIEWS_DIR)/$(TOP)/$(TOP)_spares.csv: $(VIEWS_LAYOUT)/$(TOP).odb scripts/check_spares.tcl
	$(call write_spares,$(VIEWS_LAYOUT))

$(VIEWS_DIR)/$(TOP)_eco/$(TOP)_spares.csv: $(VIEWS_ECO_LAYOUT)/$(TOP).odb scripts/check_spares.tcl
	$(call write_spares,$(VIEWS_ECO_LAYOUT))

# base revision
BASE_VIEW_SDC := constraints/tce_func.sdc constraints/tce_shift.sdc constraints/tce_shared.sdc
$(VIEWS_DIR)/$(TOP)/views.sha256: flow/views.tcl flow/views_extract.tcl scripts/lef_via_resistance.tcl \
                                  $(VIEWS_LAYOUT)/$(TOP).odb $(VIEWS_LAYOUT)/$(TOP).def $(VIEWS_LAYOUT)/$(TOP).gds \
                                  $(BASE_VIEW_SDC) FORCE
	$(call content_stamp,$(call stage_words,$(VIEW_SETTINGS)))

$(VIEWS_DIR)/$(TOP)/$(TOP)_fast.lib: $(VIEWS_DIR)/$(TOP)/views.sha256
	$(call write_views,$(TOP),$(VIEWS_LAYOUT),constraints/tce_func.sdc,$(BASE_VIEW_SDC))

# pin-move ECO, on the ECO's routed database
# Its shift SDC sources the base's, which sources the shared one.
ECO_VIEW_SDC := eco/tce_eco_func.sdc eco/tce_eco_shift.sdc constraints/tce_shift.sdc constraints/tce_shared.sdc
$(VIEWS_DIR)/$(TOP)_eco/views.sha256: flow/views.tcl flow/views_extract.tcl scripts/lef_via_resistance.tcl \
                                      $(VIEWS_ECO_LAYOUT)/$(TOP).odb $(VIEWS_ECO_LAYOUT)/$(TOP).def $(VIEWS_ECO_LAYOUT)/$(TOP).gds \
                                      $(ECO_VIEW_SDC) FORCE
	$(call content_stamp,$(call stage_words,$(VIEW_SETTINGS)))

$(VIEWS_DIR)/$(TOP)_eco/$(TOP)_fast.lib: $(VIEWS_DIR)/$(TOP)_eco/views.sha256
	$(call write_views,$(TOP)_eco,$(VIEWS_ECO_LAYOUT),eco/tce_eco_func.sdc,$(ECO_VIEW_SDC))

# views' parasitics against sign-off's
# Sign-off writes its SPEFs in a run that includes its parasitics check. At
# each corner the median ratio of a net's total capacitance, and of its
# resistance, must lie within 1% of 1.
SIGNOFF_PARASITICS ?= build/signoff/$(TOP)/parasitics
SPEF_VIEWS ?= $(VIEWS_DIR)/$(TOP)
SPEF_CORNERS := typ:typ_1p20V_25C slow:slow_1p08V_125C fast:fast_1p32V_m40C
.PHONY: compare_spef compare_spef_eco
compare_spef:
	@for pair in $(SPEF_CORNERS); do \
	  views=$(SPEF_VIEWS)/$(TOP)_$${pair%%:*}.spef; signoff=$(SIGNOFF_PARASITICS)/$${pair#*:}.spef; \
	  test -f $$views -a -f $$signoff || { echo "compare_spef: $$views or $$signoff is missing"; exit 1; }; \
	  echo "compare_spef: $${pair%%:*} corner"; \
	  $(PYTHON) scripts/compare_spef.py $$views $$signoff || exit 1; \
	done

compare_spef_eco:
	@$(MAKE) --no-print-directory compare_spef SPEF_VIEWS=$(VIEWS_DIR)/$(TOP)_eco \
	  SIGNOFF_PARASITICS=build/signoff/$(TOP)_eco/parasitics

# port arcs of the timing models against the routed block
# Both are timed at ARCS_CORNER with the revision's functional SDC, at the
# ports against their own clocks and with no clock uncertainty, the block
# with sign-off's SPEF of that corner. The SDC's derates act on the model's
# delay arcs as a top's do, and the model must then lie within ARCS_LIMIT of
# the block. The model is also timed without derates, for the record, with
# no limit.
ARCS_CORNER ?= slow
ARCS_SPEF_CORNER = $(patsubst $(ARCS_CORNER):%,%,$(filter $(ARCS_CORNER):%,$(SPEF_CORNERS)))
ARCS_VIEWS ?= $(VIEWS_DIR)/$(TOP)
ARCS_DATABASE ?= $(VIEWS_LAYOUT)/$(TOP).odb
ARCS_SDC ?= constraints/tce_func.sdc
ARCS_PARASITICS ?= $(SIGNOFF_PARASITICS)
ARCS_SPEF = $(ARCS_PARASITICS)/$(ARCS_SPEF_CORNER).spef
ARCS_MODEL = $(ARCS_VIEWS)/$(TOP)_$(ARCS_CORNER).lib
ARCS_LIMIT ?= 0.02
ARCS_DIR = $(VIEWS_DIR)/port_arcs/$(notdir $(ARCS_VIEWS))/$(ARCS_CORNER)

# $(call time_port_arcs,NAME,SETTINGS) writes ARCS_DIR/NAME.tsv
define time_port_arcs
	@PORT_ARCS_SDC='$(ARCS_SDC)' PORT_ARCS_OUT='$(ARCS_DIR)/$(1).tsv' PORT_ARCS_CORNER='$(ARCS_CORNER)' $(2) \
	  $(LAYOUT) scripts/port_arcs.tcl > $(ARCS_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(ARCS_DIR)/$(1).log; echo "compare_port_arcs: $(1) not timed, see $(ARCS_DIR)/$(1).log"; exit 1; }
endef

.PHONY: compare_port_arcs compare_port_arcs_eco compare_port_arcs_corners compare_port_arcs_corners_eco
compare_port_arcs:
	@test -f $(ARCS_SPEF) -a -f $(ARCS_MODEL) -a -f $(ARCS_DATABASE) \
	  || { echo "compare_port_arcs: $(ARCS_SPEF), $(ARCS_MODEL) or $(ARCS_DATABASE) is missing"; exit 1; }
	@mkdir -p $(ARCS_DIR)
	@echo "compare_port_arcs: $(notdir $(ARCS_VIEWS)) at the $(ARCS_CORNER) corner"
	@$(PYTHON) scripts/compare_port_arcs.py wrapper --netlist $(ARCS_VIEWS)/$(TOP).v --cell $(TOP) \
	  --top views_top --out $(ARCS_DIR)/wrapper.v
	$(call time_port_arcs,block,LAYOUT_INPUT='$(ARCS_DATABASE)' PORT_ARCS_SPEF='$(ARCS_SPEF)')
	$(call time_port_arcs,model,PORT_ARCS_MODEL='$(ARCS_MODEL)' \
	  PORT_ARCS_WRAPPER='$(ARCS_DIR)/wrapper.v' PORT_ARCS_TOP=views_top)
	$(call time_port_arcs,model_underated,PORT_ARCS_MODEL='$(ARCS_MODEL)' \
	  PORT_ARCS_WRAPPER='$(ARCS_DIR)/wrapper.v' PORT_ARCS_TOP=views_top PORT_ARCS_UNDERATED=1)
	@echo "compare_port_arcs: model without derates"
	@$(PYTHON) scripts/compare_port_arcs.py compare --block $(ARCS_DIR)/block.tsv --model $(ARCS_DIR)/model_underated.tsv
	@echo "compare_port_arcs: model with the SDC's derates"
	@$(PYTHON) scripts/compare_port_arcs.py compare --block $(ARCS_DIR)/block.tsv --model $(ARCS_DIR)/model.tsv \
	  --limit $(ARCS_LIMIT)

compare_port_arcs_eco:
	@$(MAKE) --no-print-directory compare_port_arcs ARCS_VIEWS=$(VIEWS_DIR)/$(TOP)_eco \
	  ARCS_DATABASE=$(VIEWS_ECO_LAYOUT)/$(TOP).odb ARCS_SDC=eco/tce_eco_func.sdc \
	  ARCS_PARASITICS=build/signoff/$(TOP)_eco/parasitics

# every corner of the views
compare_port_arcs_corners:
	@for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory compare_port_arcs ARCS_CORNER=$$corner || exit 1; \
	done

compare_port_arcs_corners_eco:
	@for corner in $(VIEW_CORNERS); do \
	  $(MAKE) --no-print-directory compare_port_arcs_eco ARCS_CORNER=$$corner || exit 1; \
	done
