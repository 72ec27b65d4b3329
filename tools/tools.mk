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
