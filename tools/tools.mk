# versions, which go into the stage stamps
SYNTHESIS_VERSION := $(shell gatesyn --version 2>&1 | head -n 1)
LAYOUT_VERSION := $(shell laypnr --version 2>&1 | head -n 1)
SIMULATOR_VERSION := $(shell poppy --version 2>&1 | head -n 1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>&1 | head -n 1)

# synthesis
# $(call synthesize,OUT,SDC,RTL) writes OUT/$(TOP).v, its reports and OUT/synth.log
SYNTHESIS_SCRIPT := tools/synth.tcl
define synthesize
	@mkdir -p $(1)
	@echo "synthesis of $(TOP) into $(1)"
	@SYNTH_TOP='$(TOP)' SYNTH_RTL='$(3)' SYNTH_MACROS='$(MACROS)' SYNTH_SDC='$(2)' \
	  SYNTH_OUT='$(1)' SYNTH_THREADS='$(THREADS)' \
	  gatesyn $(SYNTHESIS_SCRIPT) > $(1)/synth.log 2>&1 \
	  || { tail -n 40 $(1)/synth.log; echo "synthesis failed: see $(1)/synth.log"; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(1)/synth.log || true
endef

# layout stages
# $(LAYOUT) SCRIPT runs one OpenROAD Tcl script in the layout tool and exits.
LAYOUT := laypnr -no_init -no_splash -threads $(THREADS) -exit

# simulation
# $(SIMULATE) FILES.. --top TB compiles and runs a testbench in four states.
# $(SIMULATE_CELLS) does the same with the kit's cell models, whose timing
# blocks are left out, on at most THREADS threads. The simulator takes every
# core unless told.
SIMULATE := poppy sim
SIMULATE_CELLS := $(SIMULATE) -nospecify --threads $(THREADS)

# equivalence
# $(EQUIVALENCE) JOB.yaml proves the job's two netlists equal; only exit 0 passes.
# $(call prove_equivalence,OUT,NETLIST,HINTS) writes the reference of the RTL
# and the job into OUT and proves NETLIST against it, on EQUIVALENCE_THREADS.
# THREADS stays the build's, since the synthesis stamp holds it.
EQUIVALENCE_THREADS ?= $(THREADS)
EQUIVALENCE := eqcheck --config
define prove_equivalence
	@EQUIVALENCE='$(EQUIVALENCE)' $(PYTHON) tools/equivalence.py --out $(1) --netlist $(2) --hints $(3) \
	  --remove $(EQUIVALENCE_REMOVED) --hold $(EQUIVALENCE_HELD) \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET)
endef

# installed tools
# CI's first step: every tool that a step runs must be on this machine.
REQUIRED_TOOLS := signoff gatesyn laypnr poppy eqcheck openroad klayout
.PHONY: tools_present
tools_present:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed on this machine"; exit 1; }; \
	done
	@echo "tools: $(REQUIRED_TOOLS) found"
