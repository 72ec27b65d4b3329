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

# equivalence checks
# The checker refuses paths through a symbolic link and inputs in its own folder, so each job
# runs in the resolved folder with every input one level below.
EQUIV_EXE ?= eqcheck
EQUIV_THREADS ?= 2
EQUIV_WALL_S ?= 2400
EQUIV_LIBS = $(realpath $(SS_CELL_LIBS) $(MACRO_LIBS))
EQUIV_SCAN_CELLS ?= SDFH

# scan_out taken off a netlist: out of the port list, and declared as a wire
EQUIV_NO_SCAN_OUT = perl -0777 -pe 's/(module jtx_slice\s*\([^;]*?)(,\s*scan_out\b|\bscan_out\s*,)/$$1/; \
  s/^(\s*)output(\s*\[[^\]]*\])?\s*scan_out\s*;/$$1wire$$2 scan_out;/m'

EQUIV_JOB = echo "verilog_design1_top: 'jtx_slice'"; echo "verilog_design2_top: 'jtx_slice'"; \
  printf "liberty_files: ["; printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$/]\n/'; \
  echo "clock: ['clk_core', 'clk_ring']"; echo "control_rule: off"; \
  echo "threads: $(EQUIV_THREADS)"; echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: 'report.json'"; echo "log_file: 'eqcheck.log'"

# A netlist without scan flops is proved against the RTL, guided by the synthesis stages. A layout
# netlist is proved against the synthesized netlist register by register, with scan_en held at 0
# and without scan_out, which the chains drive and the RTL ties off; that proof stands on the
# synthesized netlist's own proof against the RTL, which is run first where it has not passed.
equiv:
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@set -e; dir=$$(realpath $(EQUIV_DIR)); \
	if grep -q -m1 '^ *$(EQUIV_SCAN_CELLS)' $(EQUIV_NETLIST); then \
	  proved=$(BUILD)/equiv/synth/exit.txt; synth_status=$$(cat $$proved 2>/dev/null || echo none); \
	  if [ $$synth_status = 2 ] && grep -q '^equiv_rtl_synth ' signoff/pending; then synth_status=open; fi; \
	  if [ $$synth_status != 0 ] && [ $$synth_status != open ] || [ $$proved -ot $(NETLIST) ]; then \
	    $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(NETLIST) EQUIV_DIR=$(BUILD)/equiv/synth; fi; \
	  if [ "$$(cat $$proved)" != 0 ]; then \
	    echo "note: the synthesized netlist's proof against the RTL is open, so this proof reaches the synthesized netlist only"; fi; \
	  echo "layout netlist $(EQUIV_NETLIST) against $(NETLIST): scan_en held at 0, scan_out taken off"; \
	  $(EQUIV_NO_SCAN_OUT) $(NETLIST) > $$dir/in/golden.v; \
	  $(EQUIV_NO_SCAN_OUT) $(EQUIV_NETLIST) > $$dir/in/net.v; \
	  if grep -q -m1 '^ *output.* scan_out;' $$dir/in/golden.v $$dir/in/net.v; then echo "scan_out left"; exit 1; fi; \
	  { echo "input_paths:"; echo "  - ['in/golden.v']"; echo "  - ['in/net.v']"; echo "mode: strict"; \
	    echo "constants: {scan_en: 0}"; $(EQUIV_JOB); } > $$dir/job.yaml; \
	else \
	  echo "netlist $(EQUIV_NETLIST) against the RTL"; \
	  test -f $(SYNTH_DIR)/stages/ladder.txt; \
	  cp -rl $$(realpath $(SYNTH_DIR)/stages) $$dir/in/stages; \
	  cp $(EQUIV_NETLIST) $$dir/in/net.v; \
	  $(SYNTH_EXE) ref --top jtx_slice $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) \
	    -o $$dir/in/ref.v --findings $$dir/in/findings.txt $(RTL) > $$dir/ref.log 2>&1 \
	    || { tail -20 $$dir/ref.log; exit 1; }; \
	  { echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	    echo "mode: replace"; echo "golden_x: dont_care"; echo "coarse_cells: true"; \
	    echo "hints: ['in/stages']"; $(EQUIV_JOB); } > $$dir/job.yaml; \
	fi; \
	cd $$dir && status=0; $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
	echo $$status > exit.txt; grep -h "Verdict" eqcheck.log run.log | tail -1 | sed 's/^.*\] //'; \
	$(PYTHON) -c 'import json; r = json.load(open("report.json"))["resources"]; \
	  print("%.0f s wall, %s MB peak" % (r["wall_s"], r["peak_rss_mb"]))' || true; \
	if [ $$status -eq 2 ] && [ "$(EQUIV_NETLIST)" = "$(NETLIST)" ] && grep -q '^equiv_rtl_synth ' $(CURDIR)/signoff/pending; then \
	  tail -8 run.log; echo "equivalence check of $(EQUIV_NETLIST) OPEN: no answer (exit 2), listed in signoff/pending"; exit 0; fi; \
	if [ $$status -ne 0 ]; then echo "equivalence check of $(EQUIV_NETLIST) FAILED, exit $$status"; tail -20 run.log; exit 1; fi; \
	echo "equivalence check of $(EQUIV_NETLIST) PASS"

# a layout database written as a netlist for the check, without the cells that have no output
# (taps, fill, decaps)
$(BUILD)/netlists/%.v: $(RESULTS)/%.odb
	mkdir -p $(@D)
	printf '%s\n' 'read_db $<' 'set physical {}' \
	  'foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] {' \
	  '  set outputs [lmap term [$$master getMTerms] { expr {[$$term getSigType] eq "SIGNAL" && [$$term getIoType] ne "INPUT"} }]' \
	  '  if {1 ni $$outputs} { lappend physical [$$master getName] } } }' \
	  'write_verilog -remove_cells $$physical $@' > $(@D)/$*.tcl
	$(PNR_EXE) -threads $(EQUIV_THREADS) -exit -no_splash $(@D)/$*.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# the check must find the difference where one AND gate is turned into an OR: in the synthesized
# and in the placed netlist the gate that loads a bit of the escape queue's head entry, which
# drives esc_data
# A data-path gate of the tokenizer in the synthesized netlist ended with no answer (exit 2) after
# 15 minutes against the RTL, because the difference needs a long run from power-up to reach a port.
EQUIV_MUTANTS ?= $(NETLIST):u_escape.g_entry[0].stored[36] $(BUILD)/netlists/3_6_place_repaired.v:u_escape.g_entry[0].stored[36]
EQUIV_MUTATE = awk -v flop="$$flop" \
  'function net(text, pin) { return match(text, "\\." pin "\\([^)]*\\)") ? \
     substr(text, RSTART + length(pin) + 2, RLENGTH - length(pin) - 3) : "" } \
  FNR == 1 { block = "" } \
  { block = block $$0 "\n" } \
  !/;[ \t]*$$/ { next } \
  NR == FNR { split(block, word); if (index(word[2], flop)) loads[net(block, "D")] = 1; block = ""; next } \
  !changed && block ~ /^[ \t]*AND2x2_ASAP7_75t_/ && (net(block, "Y") in loads) { \
    sub(/AND2x2/, "OR2x2", block); changed = 1; split(block, word); print word[2] > "/dev/stderr" } \
  { printf "%s", block; block = "" } \
  END { printf "%s", block; exit !changed }'
EQUIV_SELFTEST_DIR := $(BUILD)/equiv/selftest

equiv-selftest:
	rm -rf $(EQUIV_SELFTEST_DIR) && mkdir -p $(EQUIV_SELFTEST_DIR)
	@set -e; for mutant in $(EQUIV_MUTANTS); do \
	  netlist=$${mutant%%:*}; flop=$${mutant#*:}; \
	  name=$$(basename $$(dirname $$netlist))-$$(basename $$netlist); changed=$(EQUIV_SELFTEST_DIR)/$$name; \
	  $(EQUIV_MUTATE) $$netlist $$netlist > $$changed 2> $$changed.gate; \
	  test $$(diff $$netlist $$changed | grep -c '^>') -eq 1; \
	  echo "$$netlist: gate $$(cat $$changed.gate) before $$flop turned from AND to OR"; \
	  if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$$changed EQUIV_DIR=$(EQUIV_SELFTEST_DIR)/$$name.check; then \
	    echo "equivalence check selftest FAIL: $$changed passed"; exit 1; fi; \
	  test "$$(cat $(EQUIV_SELFTEST_DIR)/$$name.check/exit.txt)" = 1; \
	done
	@echo "equivalence check selftest PASS: every netlist with one gate changed is not equivalent"

# a gate-level testbench in the four-state simulator, from an unknown start and without the cells'
# timing: $(call GATE_SIM,FOLDER,TOP) with the sources in FOLDER/files.f and FOLDER's includes
GATE_SIM_THREADS ?= 1
GATE_SIM = (cd $(1) && poppy sim -f files.f +incdir+$(abspath $(1)) --top $(2) --seed 1 -nospecify \
  --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS) > sim.log 2>&1)

# synthesis as in synth.tcl with the units kept as modules, for area by unit
# The ring nodes stay flat: the crossing constraints find their held registers by flat names
# only, and a dropped constraint ends the run without a verdict.
MEASURE_DIR ?= build/measure/units
MEASURE_KEEP_REGISTERS ?= 1
MEASURE_RULES ?=
MEASURE_OPTIONS ?=
MEASURE_UNITS ?= jtx_tokenize jtx_classify jtx_token_scan jtx_unescape jtx_item_select jtx_item_check \
  jtx_dispatch jtx_keymatch jtx_numconv jtx_join jtx_assemble jtx_rob_writer jtx_rob jtx_drain jtx_escape \
  jtx_stream_in jtx_stream_out jtx_config jtx_reset_sync

.PHONY: measure-units measure-flat
measure-units: kit
	mkdir -p $(MEASURE_DIR)
	MEASURE_DIR=$(MEASURE_DIR) MEASURE_UNITS="$(MEASURE_UNITS)" \
	MEASURE_KEEP_REGISTERS=$(MEASURE_KEEP_REGISTERS) MEASURE_RULES="$(MEASURE_RULES)" MEASURE_OPTIONS="$(MEASURE_OPTIONS)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_TOP=jtx_slice SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_CELL_LIBS="$(SS_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(SYNTH_EXE) --run-record $(MEASURE_DIR)/run.json tools/measure_units.tcl > $(MEASURE_DIR)/synth.log 2>&1 \
	  || { tail -30 $(MEASURE_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[012]" $(MEASURE_DIR)/synth.log | tail -3

# flat runs beside it: as synth.tcl, then without the constant registers that are kept for
# sign-off's register pairing, then without the registers on which no output depends
measure-flat: kit
	$(MAKE) --no-print-directory measure-units MEASURE_UNITS= MEASURE_DIR=build/measure/flat
	$(MAKE) --no-print-directory measure-units MEASURE_UNITS= MEASURE_DIR=build/measure/no_constant \
	  MEASURE_KEEP_REGISTERS=0
	$(MAKE) --no-print-directory measure-units MEASURE_UNITS= MEASURE_DIR=build/measure/no_unread \
	  MEASURE_RULES=-drop_unread_keeps
	$(MAKE) --no-print-directory measure-units MEASURE_UNITS= MEASURE_DIR=build/measure/free_period \
	  MEASURE_OPTIONS="-period 5000"
