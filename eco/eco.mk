# pin-move ECO on the routed base
# The point output moves into the east quarter of the south edge and both
# stream budgets tighten. The base's RTL, constraints and scripts stay as they
# are, and the ECO is a stage of its own on the routed base database.
ECO_DIR := build/layout/eco
ECO_SDC := eco/tce_eco_func.sdc
export ECO_BUFFER := sg13g2_buf_4
export ECO_SETUP_MARGIN := 0.2
ECO_CHANGE_LIMIT ?= 3
ECO_SETTINGS := ECO_PORT_GROUP IO_PIN_LAYER IO_SLOT_PITCH ECO_BUFFER ECO_SETUP_MARGIN

.PHONY: eco check_eco_route check_eco_changes eco_slack check_floorplan_eco
eco: $(ECO_DIR)/$(TOP).gds

$(ECO_DIR)/$(TOP).sha256: eco/eco.tcl flow/open.tcl scripts/lef_via_resistance.tcl $(ROUTE_DIR)/$(TOP).odb $(ECO_SDC) \
                          constraints/tce_shared.sdc FORCE
	$(call content_stamp,$(call stage_words,$(KIT_SETTINGS) $(PLACE_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS)))

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/$(TOP).sha256
	@echo "layout: eco into $@"
	@FLOW_SDC='$(ECO_SDC)' LAYOUT_INPUT='$(ROUTE_DIR)/$(TOP).odb' LAYOUT_OUTPUT='$@' LAYOUT_REPORTS='$(ECO_DIR)/' \
	  $(LAYOUT) eco/eco.tcl > $(ECO_DIR)/$(TOP).log 2>&1 \
	  || { tail -n 40 $(ECO_DIR)/$(TOP).log; echo "eco failed: see $(ECO_DIR)/$(TOP).log"; exit 1; }
	@grep -E '^eco:' $(ECO_DIR)/$(TOP).log

$(ECO_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).v: $(ECO_DIR)/$(TOP).odb ;

$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/$(TOP).def flow/gds.py
	@echo "gds: $@"
	@$(PYTHON_EXE) flow/gds.py --def $< --top $(TOP) --map $(LAYER_MAP) --out $@ \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/gds.log; echo "gds failed: see $(ECO_DIR)/gds.log"; exit 1; }
	@cat $(ECO_DIR)/gds.log

# A routed ECO passes with no router DRC violation.
check_eco_route: $(ECO_DIR)/$(TOP).odb
	@grep -a -E '^eco: [0-9]+ router DRC violations' $(ECO_DIR)/$(TOP).log > $(ECO_DIR)/drc_count.txt \
	  || { echo "check_eco_route: no DRC count in $(ECO_DIR)/$(TOP).log"; exit 1; }
	@cat $(ECO_DIR)/drc_count.txt
	@grep -q '^eco: 0 router DRC violations' $(ECO_DIR)/drc_count.txt

# cells added and moved, as a share of the base's placed cells
check_eco_changes: $(ECO_DIR)/$(TOP).def $(ROUTE_DIR)/$(TOP).def
	$(PYTHON) scripts/count_changes.py --start $(ROUTE_DIR)/$(TOP).def --final $(ECO_DIR)/$(TOP).def \
	  --skip $(FILL_CELLS) $(MACROS) --limit $(ECO_CHANGE_LIMIT) --out $(ECO_DIR)/changes.tsv

eco_slack: $(ECO_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).gds
	signoff run signoff/tce_eco.toml -j $(THREADS) --only slack --out build/ci/eco_slack

check_floorplan_eco: $(ECO_DIR)/$(TOP).def
	@$(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(ECO_DIR)/$(TOP).def FLOORPLAN_FLAGS=--eco

# The base's own checks on the ECO: the clock tree on its routed database
# with the ECO's SDC, and the scan shift through every chain of its netlist,
# whose chains are the base's.
.PHONY: check_clock_tree_eco scan_sim_eco
check_clock_tree_eco: $(ECO_DIR)/$(TOP).odb
	@$(MAKE) --no-print-directory check_clock_tree CLOCK_TREE_INPUT=$(ECO_DIR)/$(TOP).odb \
	  CLOCK_TREE_LOG=$(ECO_DIR)/check_clock_tree.log CLOCK_TREE_SDC_STEM=eco/$(TOP)_eco

scan_sim_eco: $(ECO_DIR)/$(TOP).v
	@$(MAKE) --no-print-directory scan_sim SCAN_DIR=build/scan_sim_eco SCAN_NETLIST=$(ECO_DIR)/$(TOP).v

# The spare check on the ECO, whose spares must also be the base's: the same
# cells in the same places on the same ties.
.PHONY: check_spares_eco
check_spares_eco: $(ECO_DIR)/$(TOP).odb
	@test -f $(ROUTE_DIR)/check_spares.csv || { echo "check_spares_eco: no list of the base's spares, run make check_spares first"; exit 1; }
	@$(MAKE) --no-print-directory check_spares SPARE_CHECK_INPUT=$(ECO_DIR)/$(TOP).odb SPARE_CHECK_LOG=$(ECO_DIR)/check_spares.log
	@if cmp -s $(ROUTE_DIR)/check_spares.csv $(ECO_DIR)/check_spares.csv; then \
	  echo "ok    the ECO's spares are the base's, on the same places and ties"; \
	else \
	  diff $(ROUTE_DIR)/check_spares.csv $(ECO_DIR)/check_spares.csv | head -n 10; \
	  echo "FAIL  the ECO's spares differ from the base's"; exit 1; \
	fi

# The ECO netlist is proved against the RTL as the base's is.
.PHONY: equivalence_eco
equivalence_eco: $(ECO_DIR)/$(TOP).v
	$(call prove_equivalence,$(EQUIVALENCE_DIR)/eco,$<,$(EQUIVALENCE_HINTS))
