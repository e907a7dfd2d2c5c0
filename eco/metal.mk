# metal change of release 1.2
# The end record's revision field and saturated flag are wired from 1.1's
# spare cells on both routed revisions of 1.1, in the metal and via layers
# alone: no cell is added, moved, resized or flipped, and no fill changes.
METAL_DIR := build/layout/metal
METAL_SETTINGS := SPARE_PREFIX METAL_CLOCK_LEAVES METAL_CLOCK_FANOUT SCAN_IN_PORT
METAL_REVISIONS := $(TOP) $(TOP)_eco
METAL_START_$(TOP) := $(ROUTE_DIR)/$(TOP).odb
METAL_START_$(TOP)_eco := $(ECO_DIR)/$(TOP).odb
METAL_SDC_$(TOP) := $(FLOW_SDC)
METAL_SDC_$(TOP)_eco := $(ECO_SDC)
METAL_STITCH_REPORT := $(PLACE_DIR)/$(TOP).log

.PHONY: metal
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
