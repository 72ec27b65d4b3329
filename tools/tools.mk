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
