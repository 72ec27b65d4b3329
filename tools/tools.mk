# Tools: synthesis, place and route. Every command line that names them lives here.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
PNR_THREADS ?= 8

SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium

# synthesis from the RTL list, the slow libraries and the functional constraints
$(SYNTH_DIR)/jtx_slice.v: $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_TOP=jtx_slice SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_CELL_LIBS="$(SS_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[012]" $(SYNTH_DIR)/synth.log | tail -3

# layout steps: the stock flow's stages with the layout tool as its engine
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  JTX_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(BUILD)/orfs FLOW_VARIANT=base \
  OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(PNR_THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

# a script of our own in the layout tool, with the flow's environment
PNR_RUN = $(PNR_EXE) -threads $(PNR_THREADS) -exit -no_splash

# the testbench in the four-state simulator
SIM_DIR := build/bench-sim
bench-sim:
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(abspath $(RTL) $(wildcard models/*.v) tb/jtx_slice_tb.sv) > $(SIM_DIR)/files.f
	@failed=0; runs=0; while read -r args; do \
	  run=$$(echo "$$args" | sed 's/^+test=\([a-z0-9_]*\).*/\1/'); runs=$$((runs + 1)); \
	  poppy sim -f $(SIM_DIR)/files.f --top jtx_slice_tb --seed 1 $$args +period_ns=0.711 > $(SIM_DIR)/$$run.log 2>&1; \
	  if grep -qx "BENCH PASS" $(SIM_DIR)/$$run.log; then echo "pass $$run (four-state)"; \
	  else echo "FAIL $$run (four-state)"; tail -5 $(SIM_DIR)/$$run.log; failed=$$((failed + 1)); fi; \
	done < <($(BENCH_ARGS)); echo "$$((runs - failed)) passed, $$failed failed (four-state)"; test $$failed -eq 0
