# metal change of release 1.2
# The end record's revision field and saturated flag are wired from 1.1's
# spare cells on both routed revisions of 1.1, in the metal and via layers
# alone: no cell is added, moved, resized or flipped, and no fill changes.
METAL_DIR := $(LAYOUT_DIR)/metal
METAL_SETTINGS := SPARE_PREFIX METAL_CLOCK_LEAVES METAL_CLOCK_FANOUT METAL_CLOCK_MARGIN SCAN_IN_PORT
METAL_REVISIONS := $(TOP) $(TOP)_eco
METAL_START_$(TOP) := $(ROUTE_DIR)/$(TOP).odb
METAL_START_$(TOP)_eco := $(ECO_DIR)/$(TOP).odb
METAL_SDC_$(TOP) := $(FLOW_SDC)
METAL_SDC_$(TOP)_eco := $(ECO_SDC)
METAL_STITCH_REPORT := $(PLACE_DIR)/$(TOP).log

.PHONY: metal
all: metal
metal: $(foreach revision,$(METAL_REVISIONS),$(METAL_DIR)/$(revision)/$(TOP).gds)

define metal_revision
$(METAL_DIR)/$(1)/$(TOP).sha256: eco/metal.tcl flow/open.tcl scripts/lef_via_resistance.tcl $(METAL_START_$(1)) \
                                 $(METAL_SDC_$(1)) $(METAL_STITCH_REPORT) constraints/tce_shared.sdc FORCE
	$$(call content_stamp,$$(call stage_words,$(KIT_SETTINGS) $(ROUTE_SETTINGS) $(METAL_SETTINGS)))

$(METAL_DIR)/$(1)/$(TOP).odb: $(METAL_DIR)/$(1)/$(TOP).sha256
	@echo "layout: metal change of $(1) into $$@"
	@FLOW_SDC='$(METAL_SDC_$(1))' LAYOUT_INPUT='$(METAL_START_$(1))' LAYOUT_OUTPUT='$$@' \
	  LAYOUT_REPORTS='$(METAL_DIR)/$(1)/' METAL_STITCH_REPORT='$(METAL_STITCH_REPORT)' \
	  $$(LAYOUT) eco/metal.tcl > $(METAL_DIR)/$(1)/$(TOP).log 2>&1 \
	  || { tail -n 40 $(METAL_DIR)/$(1)/$(TOP).log; echo "metal change failed: see $(METAL_DIR)/$(1)/$(TOP).log"; exit 1; }
	@grep -a -E '^metal:' $(METAL_DIR)/$(1)/$(TOP).log

$(METAL_DIR)/$(1)/$(TOP).def $(METAL_DIR)/$(1)/$(TOP).v $(METAL_DIR)/$(1)/scan_chains.txt: $(METAL_DIR)/$(1)/$(TOP).odb ;

$(METAL_DIR)/$(1)/$(TOP).gds: $(METAL_DIR)/$(1)/$(TOP).def flow/gds.py
	@echo "gds: $$@"
	@$(PYTHON_EXE) flow/gds.py --def $$< --top $(TOP) --map $(LAYER_MAP) --out $$@ \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) > $(METAL_DIR)/$(1)/gds.log 2>&1 \
	  || { tail -n 20 $(METAL_DIR)/$(1)/gds.log; echo "gds failed: see $(METAL_DIR)/$(1)/gds.log"; exit 1; }
	@cat $(METAL_DIR)/$(1)/gds.log
endef
$(foreach revision,$(METAL_REVISIONS),$(eval $(call metal_revision,$(revision))))

# own checks of the metal-changed revisions
.PHONY: check_metal_route check_metal_spares check_metal_clock_tree check_metal_changes equivalence_eco

# Each passes with no router DRC violation.
check_metal_route: $(foreach revision,$(METAL_REVISIONS),$(METAL_DIR)/$(revision)/$(TOP).odb)
	@for revision in $(METAL_REVISIONS); do \
	  log=$(METAL_DIR)/$$revision/$(TOP).log; \
	  grep -a -E '^metal: [0-9]+ router DRC violations' $$log > $(METAL_DIR)/$$revision/drc_count.txt \
	    || { echo "check_metal_route: no DRC count in $$log"; exit 1; }; \
	  echo "$$revision: $$(cat $(METAL_DIR)/$$revision/drc_count.txt)"; \
	  grep -q '^metal: 0 router DRC violations' $(METAL_DIR)/$$revision/drc_count.txt || exit 1; \
	done

# The spare check with the spares in use taken from the stage's list, and
# the same spares in the same use on both revisions.
check_metal_spares: $(foreach revision,$(METAL_REVISIONS),$(METAL_DIR)/$(revision)/$(TOP).odb)
	@for revision in $(METAL_REVISIONS); do \
	  echo "check_metal_spares: $$revision"; \
	  $(MAKE) --no-print-directory check_spares SPARE_CHECK_INPUT=$(METAL_DIR)/$$revision/$(TOP).odb SPARE_REPAIR=0 \
	    SPARE_CHECK_LOG=$(METAL_DIR)/$$revision/check_spares.log SPARE_USED=$(METAL_DIR)/$$revision/spares_used.tsv \
	    || exit 1; \
	done
	@if cmp -s $(METAL_DIR)/$(TOP)/check_spares.csv $(METAL_DIR)/$(TOP)_eco/check_spares.csv; then \
	  echo "ok    both revisions use the same spares, on the same places, in the same roles"; \
	else \
	  diff $(METAL_DIR)/$(TOP)/check_spares.csv $(METAL_DIR)/$(TOP)_eco/check_spares.csv | head -n 10; \
	  echo "FAIL  the revisions' spares differ"; exit 1; \
	fi

check_metal_clock_tree: $(foreach revision,$(METAL_REVISIONS),$(METAL_DIR)/$(revision)/$(TOP).odb)
	@$(MAKE) --no-print-directory check_clock_tree CLOCK_TREE_INPUT=$(METAL_DIR)/$(TOP)/$(TOP).odb \
	  CLOCK_TREE_LOG=$(METAL_DIR)/$(TOP)/check_clock_tree.log
	@$(MAKE) --no-print-directory check_clock_tree CLOCK_TREE_INPUT=$(METAL_DIR)/$(TOP)_eco/$(TOP).odb \
	  CLOCK_TREE_LOG=$(METAL_DIR)/$(TOP)_eco/check_clock_tree.log CLOCK_TREE_SDC_STEM=eco/$(TOP)_eco

# The pin-move revision against the base, both with the metal change.
check_metal_changes: $(METAL_DIR)/$(TOP)/$(TOP).def $(METAL_DIR)/$(TOP)_eco/$(TOP).def
	$(PYTHON) scripts/count_changes.py --start $(METAL_DIR)/$(TOP)/$(TOP).def --final $(METAL_DIR)/$(TOP)_eco/$(TOP).def \
	  --skip $(FILL_CELLS) $(MACROS) --limit $(ECO_CHANGE_LIMIT) --out $(METAL_DIR)/$(TOP)_eco/changes.tsv

# The pin-move revision's netlist against the RTL, as for the base.
equivalence_eco: $(METAL_DIR)/$(TOP)_eco/$(TOP).v
	$(call prove_equivalence,$(EQUIVALENCE_DIR)/eco,$<,$(EQUIVALENCE_HINTS))

# scan on both revisions
# The flag's spare mux and flop are one element of the chain that the stage
# lengthened, and its own chain report gives the lengths. The bad input is
# the base revision with that mux's select tied low.
METAL_FLOORPLAN_FLAGS_$(TOP) := --routed
METAL_FLOORPLAN_FLAGS_$(TOP)_eco := --eco
.PHONY: scan_sim_metal check_floorplan_metal scan_metal_bad
scan_sim_metal: $(foreach revision,$(METAL_REVISIONS),$(METAL_DIR)/$(revision)/$(TOP).odb)
	@for revision in $(METAL_REVISIONS); do \
	  echo "scan_sim_metal: $$revision"; \
	  $(MAKE) --no-print-directory scan_sim SCAN_DIR=build/scan_sim_metal/$$revision \
	    SCAN_NETLIST=$(METAL_DIR)/$$revision/$(TOP).v SCAN_REPORT=$(METAL_DIR)/$$revision/scan_chains.txt || exit 1; \
	done

check_floorplan_metal: $(foreach revision,$(METAL_REVISIONS),$(METAL_DIR)/$(revision)/$(TOP).odb)
	@$(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(METAL_DIR)/$(TOP)/$(TOP).def \
	  FLOORPLAN_REPORT=$(METAL_DIR)/$(TOP)/scan_chains.txt FLOORPLAN_FLAGS='$(METAL_FLOORPLAN_FLAGS_$(TOP))'
	@$(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(METAL_DIR)/$(TOP)_eco/$(TOP).def \
	  FLOORPLAN_REPORT=$(METAL_DIR)/$(TOP)_eco/scan_chains.txt FLOORPLAN_FLAGS='$(METAL_FLOORPLAN_FLAGS_$(TOP)_eco)'

scan_metal_bad: $(METAL_DIR)/$(TOP)/$(TOP).odb
	@$(MAKE) --no-print-directory check_floorplan_spare_bad scan_sim_spare_bad \
	  ELEMENT_NETLIST=$(METAL_DIR)/$(TOP)/$(TOP).v ELEMENT_DEF=$(METAL_DIR)/$(TOP)/$(TOP).def \
	  ELEMENT_REPORT=$(METAL_DIR)/$(TOP)/scan_chains.txt SELECT_LOW_DIR=build/scan_metal_bad
