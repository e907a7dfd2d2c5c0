TOP := tce
THREADS ?= 4
PYTHON ?= python3
OPENROAD ?= openroad

# design files, as design.json lists them
design_list = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["$(1)"]))')
RTL_FILES := $(call design_list,files)
MACROS := $(call design_list,macros)

CONSTRAINTS := constraints/tce_func.sdc constraints/tce_shift.sdc constraints/tce_shared.sdc
SIGNOFF_HELPER := /opt/signoff/sdc.tcl

include tools/tools.mk

.DEFAULT_GOAL := all
.PHONY: all synth ci signoff clean FORCE
FORCE:

# content stamps
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds the hashes of the prerequisites and the words given to it, and
# is rewritten only when these differ, so a touched but unchanged file
# rebuilds nothing. A stage lists its stamp as its only prerequisite.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: design.json $(RTL_FILES) $(CONSTRAINTS) $(SIGNOFF_HELPER) \
                            $(SYNTHESIS_SCRIPT) tools/tools.mk FORCE
	$(call content_stamp,$(SYNTHESIS_VERSION) threads=$(THREADS) macros=$(MACROS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),constraints/tce_func.sdc,$(RTL_FILES))
	@cat $(SYNTH_DIR)/$(TOP).counts

# layout
# The layout stages (floorplan to routing and the hand-off views) are defined
# in flow/flow.mk, which adds its last stage to 'all'. Synthesis and cleaning
# do without it.
LAYOUT_FREE_GOALS := synth clean
ifeq ($(wildcard flow/flow.mk),)
ifneq ($(filter-out $(LAYOUT_FREE_GOALS),$(or $(MAKECMDGOALS),all)),)
$(error flow/flow.mk is missing, so the layout stages are not defined; only 'make synth' works without it)
endif
else
include flow/flow.mk
include eco/eco.mk
endif

all: synth

# equivalence
# The synthesis netlist is proved against the RTL first, then the netlist of
# the routed base, which holds the scan flops, the chains, the repair buffers
# and the spares. Scan is held off, and scan_out, which the RTL ties low, is
# compared on neither side.
EQUIVALENCE_DIR := build/equivalence
LAST_DATABASE ?= $(ROUTE_DIR)/$(TOP).odb
LAST_NETLIST := $(EQUIVALENCE_DIR)/$(TOP)_last.v
EQUIVALENCE_HINTS := $(SYNTH_DIR)/hints
EQUIVALENCE_REMOVED := scan_out
EQUIVALENCE_HELD := scan_en=0 test_mode=0
EQUIVALENCE_BUDGET ?= 1800
.PHONY: equivalence
equivalence: $(SYNTH_NETLIST) $(LAST_DATABASE)
	$(call prove_equivalence,$(EQUIVALENCE_DIR)/synth,$(SYNTH_NETLIST),$(EQUIVALENCE_HINTS))
	@mkdir -p $(EQUIVALENCE_DIR)
	@LAYOUT_INPUT='$(LAST_DATABASE)' LAYOUT_OUTPUT='$(LAST_NETLIST)' \
	  $(LAYOUT) scripts/write_netlist.tcl > $(EQUIVALENCE_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIVALENCE_DIR)/write_netlist.log; echo "netlist of $(LAST_DATABASE) not written"; exit 1; }
	$(call prove_equivalence,$(EQUIVALENCE_DIR)/last,$(LAST_NETLIST),$(EQUIVALENCE_HINTS))

# bad inputs of the proof
# $(call expect_refuted,TARGET,PROOF FOLDER,WHAT) passes only on a refutation
# with a counterexample, never on an undecided or refused run.
define expect_refuted
	@if $(MAKE) --no-print-directory $(1); then \
	  echo "$(1): the proof passed $(3)"; exit 1; \
	elif grep -q '^outcome	refuted$$' $(2)/result.txt 2> /dev/null; then \
	  echo "$(1): the proof refutes $(3) with a counterexample, as it must"; \
	else \
	  echo "$(1): the proof failed without a counterexample"; \
	  grep -E '^(exit|outcome)' $(2)/result.txt 2> /dev/null; exit 1; \
	fi
endef

# The proof must refute a copy of the last netlist in which the flop behind
# pt_tdata[0] loads the complement of its D input.
EQUIVALENCE_BAD_PORT := pt_tdata[0]
.PHONY: equivalence_changed equivalence_bad
equivalence_changed:
	@test -f $(LAST_NETLIST) || { echo "equivalence_changed: $(LAST_NETLIST) is missing, run make equivalence first"; exit 1; }
	@$(PYTHON) tests/equivalence/invert_flop.py --netlist $(LAST_NETLIST) --port '$(EQUIVALENCE_BAD_PORT)' \
	  --out $(EQUIVALENCE_DIR)/$(TOP)_changed.v
	$(call prove_equivalence,$(EQUIVALENCE_DIR)/changed,$(EQUIVALENCE_DIR)/$(TOP)_changed.v,$(EQUIVALENCE_HINTS))

equivalence_bad:
	$(call expect_refuted,equivalence_changed,$(EQUIVALENCE_DIR)/changed,a netlist with an inverted flop input)

# four-state reset check
# Every control output must be 0 or 1 from the time the resets have acted,
# on the RTL and on the synthesis netlist. Both runs use the kit's models of
# the SRAMs and cells, the clock gate among them.
XCHECK_DIR := build/xsim
XCHECK_BENCH := tests/xcheck/reset_x_tb.sv
XCHECK_RTL ?= $(RTL_FILES)
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call xcheck_run,NAME,DESIGN_FILES) passes on exit 0 with the bench's pass line
define xcheck_run
	@mkdir -p $(XCHECK_DIR)/$(1)
	@echo "xcheck: $(1)"
	@$(SIMULATE_CELLS) --top reset_x_tb $(XCHECK_BENCH) $(2) $(KIT_MODELS) > $(XCHECK_DIR)/$(1)/sim.log 2>&1 \
	  && grep -q '^xcheck: PASS' $(XCHECK_DIR)/$(1)/sim.log \
	  || { tail -n 20 $(XCHECK_DIR)/$(1)/sim.log; echo "xcheck: $(1) failed, see $(XCHECK_DIR)/$(1)/sim.log"; exit 1; }
	@grep '^xcheck:' $(XCHECK_DIR)/$(1)/sim.log
endef

.PHONY: xcheck
xcheck: $(SYNTH_NETLIST)
	$(call xcheck_run,rtl,$(XCHECK_RTL))
	$(call xcheck_run,synth,$(SYNTH_NETLIST))

# tready after a core reset
# The RTL takes releases of rst_core_n at every phase against both clocks, and
# each rise of cam_*_tready must lie within the specification's bound. The
# releases fall on as many phases against clk_peak as the two periods allow,
# PHASE_SPACING apart (1.25 ns at 6.25 ns). Each bad run moves one end of the
# bound by that spacing and must see it missed by some releases, not all.
RESET_PHASE_DIR := build/reset_phase
RESET_PHASE_BENCH := tests/reset_phase/tready_rise_tb.sv
CORE_PERIOD ?= $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')
PHASE_SPACING := $(shell $(PYTHON) -c 'import math; print(math.gcd(round($(CORE_PERIOD) * 1000), 10000) / 1000)')

# $(call reset_phase_run,NAME,PLUSARGS) leaves its log in RESET_PHASE_DIR/NAME.log
define reset_phase_run
	@mkdir -p $(RESET_PHASE_DIR)
	@$(SIMULATE_CELLS) --top tready_rise_tb $(RESET_PHASE_BENCH) $(RTL_FILES) $(KIT_MODELS) +core_period=$(CORE_PERIOD) $(2) \
	  > $(RESET_PHASE_DIR)/$(1).log 2>&1; echo "exit $$?" >> $(RESET_PHASE_DIR)/$(1).log
	@grep '^tready_rise:' $(RESET_PHASE_DIR)/$(1).log | grep -v ' FAIL release' || true
endef

# $(call reset_phase_narrowed,NAME,PLUSARGS) passes when some releases miss the narrowed bound and others meet it
define reset_phase_narrowed
	$(call reset_phase_run,$(1),$(2))
	@misses=$$(sed -n 's/^tready_rise: FAIL, \([0-9]*\) releases outside.*/\1/p' $(RESET_PHASE_DIR)/$(1).log); \
	if [ -n "$$misses" ] && [ "$$misses" -lt 136 ]; then \
	  echo "reset_phase_bad: $(1) bound missed by $$misses of 136 releases, as it must be"; \
	else \
	  echo "reset_phase_bad: $(1) bound not missed by some releases only ($${misses:-none})"; exit 1; \
	fi
endef

.PHONY: reset_phase reset_phase_bad
reset_phase: $(RESET_PHASE_BENCH) $(RTL_FILES)
	$(call reset_phase_run,bound)
	@grep -q '^tready_rise: PASS' $(RESET_PHASE_DIR)/bound.log && grep -q '^exit 0' $(RESET_PHASE_DIR)/bound.log

reset_phase_bad: $(RESET_PHASE_BENCH) $(RTL_FILES)
	$(call reset_phase_narrowed,lower_raised,+low_raise_ns=$(PHASE_SPACING))
	$(call reset_phase_narrowed,upper_lowered,+high_cut_ns=$(PHASE_SPACING))

# bad inputs of the testbench's reset checks
# Each run of the testbench on the RTL moves one end of a bound, or edge E,
# and must fail on that check. At 6.25 ns the rectify run releases the core
# at the phase of the lowest tready reading and malformed at the highest, and
# the readings after a clk_peak reset sit 6 ns above the lower end and 4 ns
# below the upper end, so those ends move by 6.5 and 4.5 ns. The latency
# runs expect one cycle more or less than the specification's figure. The
# abort run clears camera B's overflow flag in the aborted end record, which
# the case requires.
BENCH_BAD_DIR := build/bench_bad
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
COMMA := ,

# $(call bench_bad_run,NAME,PLUSARGS,MESSAGE) passes when the run fails with MESSAGE
define bench_bad_run
	@mkdir -p $(BENCH_BAD_DIR)
	@$(SIMULATE_CELLS) --top tce_tb $(BENCH_FILES) $(RTL_FILES) $(KIT_MODELS) $(2) +period_ns=$(CORE_PERIOD) \
	  > $(BENCH_BAD_DIR)/$(1).log 2>&1; echo "exit $$?" >> $(BENCH_BAD_DIR)/$(1).log
	@if grep -q '^BENCH FAIL' $(BENCH_BAD_DIR)/$(1).log && grep -q '$(3)' $(BENCH_BAD_DIR)/$(1).log; then \
	  echo "bench_bad: $(1) fails as it must: $$(grep -m 1 '$(3)' $(BENCH_BAD_DIR)/$(1).log)"; \
	else \
	  echo "bench_bad: $(1) did not fail on its check, see $(BENCH_BAD_DIR)/$(1).log"; exit 1; \
	fi
endef

.PHONY: bench_bad
bench_bad: $(BENCH_FILES) $(RTL_FILES)
	$(call bench_bad_run,lower_raised,+test=rectify +core_phase=1 +lower_raise_ns=$(PHASE_SPACING),after edge E$(COMMA) not more than)
	$(call bench_bad_run,upper_lowered,+test=malformed +core_phase=2 +upper_cut_ns=$(PHASE_SPACING),after edge E$(COMMA) more than)
	$(call bench_bad_run,edge_late,+test=rectify +core_phase=1 +e_late_cycles=1,after edge E$(COMMA) not more than)
	$(call bench_bad_run,peak_lower_raised,+test=cut_packet +core_phase=6 +peak_lower_raise_ns=6.5,after the release of rst_peak_n$(COMMA) outside)
	$(call bench_bad_run,peak_upper_lowered,+test=cut_packet +core_phase=6 +peak_upper_cut_ns=4.5,after the release of rst_peak_n$(COMMA) outside)
	$(call bench_bad_run,latency_late,+test=latency +latency_extra_cycles=1,clk_core cycles after edge X at [0-9.]* ns$(COMMA) not 78)
	$(call bench_bad_run,latency_grid_early,+test=latency_grid +latency_extra_cycles=-1,clk_core cycles after edge X at [0-9.]* ns$(COMMA) not 76)
	$(call bench_bad_run,abort_flag_dropped,+test=abort_end_taken +abort_flag_drop=004000,without all of the flags)

# kit deck markers, inside the macros too
# Sign-off counts no marker inside a macro and runs the deck partly in tiles.
# Here the deck's main rules run on each revision's whole GDS in one piece,
# split by rule table, and every marker of their reports fails the check. The
# off-grid and angle tables are left out, as sign-off leaves them out: the
# off-grid table marks the Metal1 pin shapes (datatype 2, no mask) that the
# kit draws inside its single-port macros. The bad input is a clip round
# grid A with two n-well boxes 1 um apart drawn inside the macro.
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DRC_MARKERS_DIR := build/drc_markers
DRC_MARKERS_BAD_MACRO := u_ingress_a.u_grid.u_macro
define drc_markers_run
	@rm -rf $(DRC_MARKERS_DIR)/$(1) && mkdir -p $(DRC_MARKERS_DIR)/$(1)
	@cd $(DRC_MARKERS_DIR)/$(1) && $$PYTHON_EXE $(KIT_DRC) --path=$(abspath $(2)) --topcell=$(3) $(4) \
	  --run_dir=$(abspath $(DRC_MARKERS_DIR)/$(1)) > deck.log 2>&1; \
	  status=$$?; ls *.lyrdb > /dev/null 2>&1 || { tail -n 20 deck.log; echo "$(1): the deck wrote no report (exit $$status)"; exit 1; }; \
	  if [ $$status -ne 0 ] && ! grep -q 'KLayout DRC Check Failed: Violations' deck.log; then \
	    tail -n 20 deck.log; echo "$(1): the deck stopped with exit $$status"; exit 1; fi
	@$(PYTHON) scripts/drc_markers.py $(DRC_MARKERS_DIR)/$(1)/*.lyrdb --def $(5) --lef $(MACRO_LEFS) \
	  > $(DRC_MARKERS_DIR)/$(1)/markers.txt; status=$$?; cat $(DRC_MARKERS_DIR)/$(1)/markers.txt; exit $$status
endef

.PHONY: drc_markers drc_markers_eco drc_markers_bad
drc_markers: $(ROUTE_DIR)/$(TOP).gds
	$(call drc_markers_run,base,$<,$(TOP),--disable_extra_rules --no_density --no_offgrid --no_angle --mp=$(THREADS),$(ROUTE_DIR)/$(TOP).def)

drc_markers_eco: $(ECO_DIR)/$(TOP).gds
	$(call drc_markers_run,eco,$<,$(TOP),--disable_extra_rules --no_density --no_offgrid --no_angle --mp=$(THREADS),$(ECO_DIR)/$(TOP).def)

$(DRC_MARKERS_DIR)/bad.gds: $(ROUTE_DIR)/$(TOP).gds tests/drc/add_nwell_gap.py
	@mkdir -p $(@D)
	@$$PYTHON_EXE tests/drc/add_nwell_gap.py --gds $< --def $(ROUTE_DIR)/$(TOP).def \
	  --instance $(DRC_MARKERS_BAD_MACRO) --top $(TOP) --out $@

drc_markers_bad: $(DRC_MARKERS_DIR)/bad.gds
	@if $(MAKE) --no-print-directory drc_markers_bad_run; then \
	  echo "drc_markers_bad: the check passed n-well boxes 1 um apart inside $(DRC_MARKERS_BAD_MACRO)"; exit 1; \
	elif grep -q '^marker .* in $(DRC_MARKERS_BAD_MACRO)$$' $(DRC_MARKERS_DIR)/bad/markers.txt; then \
	  echo "drc_markers_bad: the check fails on markers inside $(DRC_MARKERS_BAD_MACRO), as it must"; \
	else \
	  echo "drc_markers_bad: the check failed, but with no marker inside $(DRC_MARKERS_BAD_MACRO)"; exit 1; \
	fi

.PHONY: drc_markers_bad_run
drc_markers_bad_run:
	$(call drc_markers_run,bad,$(DRC_MARKERS_DIR)/bad.gds,$(TOP)_clip,--table=nwell,$(ROUTE_DIR)/$(TOP).def)

# timing of both revisions at the 170 MHz grade
# Each revision's routed database is timed with sign-off's slow-corner SPEF,
# from a run of its slack check, and with its constraints at the grade, every
# 6.25 ns bound at 5.882 ns. The endpoints are then grouped by class, and
# those that the pin move made slower are listed (runs/grade_170.rst).
GRADE_DIR := build/grade
GRADE_SPEF_BASE ?= build/signoff/tce/parasitics/slow_1p08V_125C.spef
GRADE_SPEF_ECO ?= build/signoff/tce_eco/parasitics/slow_1p08V_125C.spef
GRADE_LOSS_BELOW := 0.3

# $(call grade_timing_run,NAME,DATABASE,SPEF,SDC)
define grade_timing_run
	@LAYOUT_INPUT='$(2)' TIMING_SPEF='$(3)' TIMING_SDC='$(4)' TIMING_OUT=$(GRADE_DIR)/$(1).tsv \
	  TIMING_PATHS=$(GRADE_DIR)/$(1)_paths.rpt $(LAYOUT) scripts/timing_classes.tcl > $(GRADE_DIR)/$(1).log 2>&1 \
	  || { tail -n 20 $(GRADE_DIR)/$(1).log; exit 1; }
endef

.PHONY: grade_timing
grade_timing: $(ROUTE_DIR)/$(TOP).odb $(ECO_DIR)/$(TOP).odb
	@mkdir -p $(GRADE_DIR)/constraints $(GRADE_DIR)/eco
	@for sdc in constraints/*.sdc eco/*.sdc; do sed 's/6\.25/5.882/g' $$sdc > $(GRADE_DIR)/$$sdc; done
	$(call grade_timing_run,base_func,$(ROUTE_DIR)/$(TOP).odb,$(GRADE_SPEF_BASE),$(GRADE_DIR)/constraints/tce_func.sdc)
	$(call grade_timing_run,base_shift,$(ROUTE_DIR)/$(TOP).odb,$(GRADE_SPEF_BASE),$(GRADE_DIR)/constraints/tce_shift.sdc)
	$(call grade_timing_run,eco_func,$(ECO_DIR)/$(TOP).odb,$(GRADE_SPEF_ECO),$(GRADE_DIR)/eco/tce_eco_func.sdc)
	$(call grade_timing_run,eco_shift,$(ECO_DIR)/$(TOP).odb,$(GRADE_SPEF_ECO),$(GRADE_DIR)/eco/tce_eco_shift.sdc)
	$(PYTHON) scripts/timing_classes.py $(GRADE_DIR)/base_shift.tsv $(GRADE_DIR)/eco_shift.tsv
	$(PYTHON) scripts/timing_classes.py $(GRADE_DIR)/base_func.tsv $(GRADE_DIR)/eco_func.tsv \
	  --below $(GRADE_LOSS_BELOW) --losses $(GRADE_DIR)/losses.tsv

# scan shift simulation
# The placed netlist shifts two pseudo-random patterns through every chain in
# shift mode. Each chain must delay its pattern by the length that the chain
# report gives, and every flop of the chain must hold its bit. The report is
# the placement log, whose stitch step prints one line a chain, unless
# SCAN_REPORT names another report in the same lines, such as that of a
# metal change.
SCAN_DIR := build/scan_sim
PLACED_NETLIST := build/scan_sim/$(TOP)_placed.v
PLACE_REPORT := $(PLACE_DIR)/$(TOP).log
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_REPORT ?= $(PLACE_REPORT)

$(PLACE_REPORT): $(PLACE_DIR)/$(TOP).odb

$(PLACED_NETLIST): $(PLACE_DIR)/$(TOP).odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@LAYOUT_INPUT='$<' LAYOUT_OUTPUT='$@' $(LAYOUT) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(@D)/write_netlist.log; echo "netlist of $< not written"; exit 1; }

.PHONY: scan_sim
scan_sim: $(SCAN_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) tests/scan/scan_chains.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	  --spare-prefix $(SPARE_PREFIX) --out $(SCAN_DIR)/scan_chains.svh
	@$(SIMULATE_CELLS) --top scan_tb -I $(SCAN_DIR) tests/scan/scan_tb.sv $(SCAN_NETLIST) $(KIT_MODELS) \
	  > $(SCAN_DIR)/sim.log 2>&1 && grep -q '^scan: PASS' $(SCAN_DIR)/sim.log \
	  || { grep '^scan:' $(SCAN_DIR)/sim.log | tail -n 40; echo "scan_sim failed, see $(SCAN_DIR)/sim.log"; exit 1; }
	@grep -E '^scan: (chain clock|[0-9]+ clk|[0-9]+ cycles|PASS)' $(SCAN_DIR)/sim.log

# The same shift through the routed netlist, whose chains carry the route
# stage's hold delay cells.
.PHONY: scan_sim_routed
scan_sim_routed: $(ROUTE_DIR)/$(TOP).v
	@$(MAKE) --no-print-directory scan_sim SCAN_DIR=build/scan_sim_routed SCAN_NETLIST=$(ROUTE_DIR)/$(TOP).v

# A copy of the placed design in which one flop of a chain is the plain flop
# that scan insertion would have left, and the chain closes round it. Both
# the floorplan check and the scan shift simulation must fail on that flop,
# while they pass the unused spare flops, which are plain too.
PLAIN_FLOP_DIR := build/scan_bad
PLAIN_FLOP_NETLIST ?= $(PLACED_NETLIST)
PLAIN_FLOP_DEF ?= $(PLACE_DIR)/$(TOP).def
PLAIN_FLOP_REPORT ?= $(PLACE_REPORT)
.PHONY: check_floorplan_bad scan_sim_bad
$(PLAIN_FLOP_DIR)/$(TOP).def: $(PLAIN_FLOP_NETLIST) $(PLAIN_FLOP_DEF) $(PLAIN_FLOP_REPORT) \
                              tests/scan/plain_flop.py tests/scan/scan_chains.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/scan/plain_flop.py --netlist $(PLAIN_FLOP_NETLIST) --report $(PLAIN_FLOP_REPORT) \
	  --def $(PLAIN_FLOP_DEF) --spare-prefix $(SPARE_PREFIX) --out $(@D)

check_floorplan_bad: $(PLAIN_FLOP_DIR)/$(TOP).def
	@if $(PYTHON) scripts/check_floorplan.py --def $< --report $(PLAIN_FLOP_DIR)/$(TOP).log \
	     --settings flow/settings.mk --netlist $(NETLIST) > $(PLAIN_FLOP_DIR)/check_floorplan.log; then \
	  echo "check_floorplan_bad: the check passed a plain flop off the chains"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $(PLAIN_FLOP_DIR)/check_floorplan.log)" = 1 ] \
	     && grep '^FAIL 1 flops are no scan flops' $(PLAIN_FLOP_DIR)/check_floorplan.log; then \
	  echo "check_floorplan_bad: the check fails on the plain flop alone, as it must"; \
	else \
	  grep '^FAIL' $(PLAIN_FLOP_DIR)/check_floorplan.log; \
	  echo "check_floorplan_bad: the check failed, but not on the plain flop alone"; exit 1; \
	fi

# The floorplan check must fail on the start of a netlist grown by about one
# point of the core's area.
START_BAD_DIR := build/start_bad
.PHONY: check_floorplan_start_bad
$(START_BAD_DIR)/$(TOP).v: $(NETLIST) tests/floorplan/grow_netlist.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/floorplan/grow_netlist.py --netlist $(NETLIST) --out $@ --master sg13g2_buf_16 --count 1000

check_floorplan_start_bad: $(START_BAD_DIR)/$(TOP).v $(PLACE_DIR)/$(TOP).def
	@if $(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/$(TOP).def --report $(PLACE_DIR)/$(TOP).log \
	     --settings flow/settings.mk --netlist $< > $(START_BAD_DIR)/check_floorplan.log; then \
	  echo "check_floorplan_start_bad: the check passed a start above its bound"; exit 1; \
	elif grep '^FAIL starting utilization' $(START_BAD_DIR)/check_floorplan.log; then \
	  echo "check_floorplan_start_bad: the check fails on the starting utilization, as it must"; \
	else \
	  grep '^FAIL' $(START_BAD_DIR)/check_floorplan.log; \
	  echo "check_floorplan_start_bad: the check failed, but not on the starting utilization"; exit 1; \
	fi

scan_sim_bad: $(PLAIN_FLOP_DIR)/$(TOP).def
	@if $(MAKE) --no-print-directory scan_sim SCAN_DIR=$(PLAIN_FLOP_DIR)/sim SCAN_NETLIST=$(PLAIN_FLOP_DIR)/$(TOP).v \
	     SCAN_REPORT=$(PLAIN_FLOP_DIR)/$(TOP).log; then \
	  echo "scan_sim_bad: the simulation passed a plain flop off the chains"; exit 1; \
	elif grep 'besides the unused spares' $(PLAIN_FLOP_DIR)/sim/sim.log; then \
	  echo "scan_sim_bad: the simulation fails on the plain flop, as it must"; \
	else \
	  echo "scan_sim_bad: the simulation failed, but not on the plain flop"; exit 1; \
	fi

# spare flop on a chain
# A spare flop put to use by a metal change stands on a shortest clk_core
# chain behind the spare mux of its cluster, whose select is scan_en, and the
# change writes its own chain report. Both checks take the mux and the flop as
# one chain element. By default they run on a copy of the routed base with one
# element spliced in. ELEMENT_NETLIST, ELEMENT_DEF and ELEMENT_REPORT name a
# metal change's own outputs instead, and ELEMENT_FLOORPLAN_FLAGS=--eco the
# pin-move revision.
ELEMENT_DIR := build/scan_element
ELEMENT_SOURCE_NETLIST ?= $(ROUTE_DIR)/$(TOP).v
ELEMENT_SOURCE_DEF ?= $(ROUTE_DIR)/$(TOP).def
ELEMENT_SOURCE_REPORT ?= $(PLACE_REPORT)
ELEMENT_NETLIST ?= $(ELEMENT_DIR)/$(TOP).v
ELEMENT_DEF ?= $(ELEMENT_DIR)/$(TOP).def
ELEMENT_REPORT ?= $(ELEMENT_DIR)/$(TOP).log
ELEMENT_FLOORPLAN_FLAGS ?= --routed
.PHONY: check_floorplan_spare scan_sim_spare
$(ELEMENT_DIR)/$(TOP).def: $(ELEMENT_SOURCE_NETLIST) $(ELEMENT_SOURCE_DEF) $(ELEMENT_SOURCE_REPORT) \
                           tests/scan/spare_element.py tests/scan/design_edits.py tests/scan/scan_chains.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/scan/spare_element.py --netlist $(ELEMENT_SOURCE_NETLIST) --def $(ELEMENT_SOURCE_DEF) \
	  --report $(ELEMENT_SOURCE_REPORT) --spare-prefix $(SPARE_PREFIX) --out $(@D)

$(ELEMENT_DIR)/$(TOP).v $(ELEMENT_DIR)/$(TOP).log: $(ELEMENT_DIR)/$(TOP).def ;

check_floorplan_spare: $(ELEMENT_DEF) $(ELEMENT_REPORT)
	@$(MAKE) --no-print-directory check_floorplan FLOORPLAN_DEF=$(ELEMENT_DEF) FLOORPLAN_REPORT=$(ELEMENT_REPORT) \
	  FLOORPLAN_FLAGS='$(ELEMENT_FLOORPLAN_FLAGS)'

scan_sim_spare: $(ELEMENT_NETLIST) $(ELEMENT_REPORT)
	@$(MAKE) --no-print-directory scan_sim SCAN_DIR=$(ELEMENT_DIR)/sim SCAN_NETLIST=$(ELEMENT_NETLIST) \
	  SCAN_REPORT=$(ELEMENT_REPORT)

# A copy of the design with an element in which the select of its mux is
# moved from scan_en to a tie-low net. Both checks must fail on that select.
SELECT_LOW_DIR := build/scan_element_bad
.PHONY: check_floorplan_spare_bad scan_sim_spare_bad
$(SELECT_LOW_DIR)/$(TOP).def: $(ELEMENT_NETLIST) $(ELEMENT_DEF) $(ELEMENT_REPORT) \
                              tests/scan/select_low.py tests/scan/design_edits.py tests/scan/scan_chains.py
	@mkdir -p $(@D)
	@$(PYTHON) tests/scan/select_low.py --netlist $(ELEMENT_NETLIST) --def $(ELEMENT_DEF) --report $(ELEMENT_REPORT) \
	  --spare-prefix $(SPARE_PREFIX) --out $(@D)

check_floorplan_spare_bad: $(SELECT_LOW_DIR)/$(TOP).def
	@if $(PYTHON) scripts/check_floorplan.py --def $< --report $(SELECT_LOW_DIR)/$(TOP).log \
	     --settings flow/settings.mk --netlist $(NETLIST) $(ELEMENT_FLOORPLAN_FLAGS) > $(SELECT_LOW_DIR)/check_floorplan.log; then \
	  echo "check_floorplan_spare_bad: the check passed a spare mux that selects on a tie-low net"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $(SELECT_LOW_DIR)/check_floorplan.log)" = 1 ] \
	     && grep '^FAIL spare mux .* selects on sg13g2_tielo .*, not on scan_en' $(SELECT_LOW_DIR)/check_floorplan.log; then \
	  echo "check_floorplan_spare_bad: the check fails on the tied select alone, as it must"; \
	else \
	  grep '^FAIL' $(SELECT_LOW_DIR)/check_floorplan.log; \
	  echo "check_floorplan_spare_bad: the check failed, but not on the tied select alone"; exit 1; \
	fi

scan_sim_spare_bad: $(SELECT_LOW_DIR)/$(TOP).def
	@if $(MAKE) --no-print-directory scan_sim SCAN_DIR=$(SELECT_LOW_DIR)/sim SCAN_NETLIST=$(SELECT_LOW_DIR)/$(TOP).v \
	     SCAN_REPORT=$(SELECT_LOW_DIR)/$(TOP).log; then \
	  echo "scan_sim_spare_bad: the simulation passed a spare mux that selects on a tie-low net"; exit 1; \
	elif grep 'the select of .* comes from cell sg13g2_tielo .*, not from scan_en' $(SELECT_LOW_DIR)/sim/sim.log; then \
	  echo "scan_sim_spare_bad: the simulation fails on the tied select, as it must"; \
	else \
	  echo "scan_sim_spare_bad: the simulation failed, but not on the tied select"; exit 1; \
	fi

# checks of every landing, as .ci/run runs them
ci:
	@bash .ci/run --no-install

# whole sign-off
# Both revisions are rebuilt from the checkout first: the base to GDS, the
# pin-move ECO on its routed database, and the hand-off views of each. The
# project's own checks then run on both, and the sign-off command judges
# each revision. A failing own check stops nothing else, so every miss is
# seen, and the target fails at the end. SIGNOFF_FLAGS passes flags such as
# --release or --record to both sign-off runs. The views are compared with
# sign-off's parasitics once its runs have written them, and the kit deck's
# markers are counted last, since that run takes longest.
OWN_CHECKS := xcheck reset_phase reset_phase_bad bench_bad scan_sim scan_sim_routed check_floorplan check_floorplan_routed \
  check_floorplan_start_bad check_clock_tree check_clock_tree_bad check_route equivalence equivalence_bad \
  check_spares check_spares_bad check_spares_missing check_floorplan_bad scan_sim_bad \
  check_floorplan_spare scan_sim_spare check_floorplan_spare_bad scan_sim_spare_bad
ECO_CHECKS := check_eco_route check_eco_changes check_floorplan_eco check_clock_tree_eco scan_sim_eco equivalence_eco \
  check_spares_eco
VIEW_CHECKS := compare_spef compare_spef_eco compare_port_arcs_corners compare_port_arcs_corners_eco
DRC_CHECKS := drc_markers_bad drc_markers drc_markers_eco
SIGNOFF_FLAGS ?=
signoff: all
	@failed=; for check in $(OWN_CHECKS) $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check THREADS=$(THREADS) || failed="$$failed $$check"; \
	done; \
	for level in $(TOP) $(TOP)_eco; do \
	  signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off:$$level"; \
	done; \
	for check in $(VIEW_CHECKS) $(DRC_CHECKS); do \
	  $(MAKE) --no-print-directory $$check THREADS=$(THREADS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every own check and the sign-off command passed on $(TOP) and $(TOP)_eco"

clean:
	rm -rf build/synth build/ci
