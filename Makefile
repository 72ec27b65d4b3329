SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

BUILD := build/flow
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT := build/kit/asap7
STAMPS := $(BUILD)/stamps

RTL ?= rtl/jtx_pkg.sv $(filter-out rtl/jtx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/jtx_slice_func.sdc
SHIFT_SDC := constraints/jtx_slice_shift.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) constraints/jtx_slice_common.sdc

# kit views
KIT_TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
VTS := L R SL
CELL_LEFS := $(foreach vt,$(VTS),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS := fakeram_256x64 fakeram_256x128 fakeregfile_128x64
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)
cell_libs = $(foreach vt,LVT RVT SLVT,\
  $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_CELL_LIBS := $(call cell_libs,SS)
FF_CELL_LIBS := $(call cell_libs,FF)

# flops map to DFFHQN only, whose scan twin is SDFH; the swap comes after the floorplan
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
LAYOUT_DONT_USE := $(DONT_USE) ICG*

SYNTH_DIR := $(BUILD)/synth
SYNTH_STAMP := $(STAMPS)/synth
NETLIST := $(SYNTH_DIR)/jtx_slice.v

.PHONY: all kit check-stack check-stack-selftest synth floorplan place check-floorplan check-floorplan-selftest \
  image image-route picture early FORCE
all: check-stack synth floorplan place check-floorplan

FLOORPLAN_DIR := $(BUILD)/floorplan
RESULTS := $(BUILD)/orfs/results/asap7/jtx_slice/base
FLOW_SCRIPTS := flow/config.mk flow/io.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl

include tools/tools.mk

# seven-layer platform
$(STAMPS)/kit: FORCE
	@$(PYTHON) flow/stamp.py $@ flow/stack.py $(KIT_SOURCE)/lef/asap7_tech_1x_201209.lef \
	  $(KIT_SOURCE)/rcx_patterns.rules $(KIT_SOURCE)/config.mk -- $(KIT_SOURCE)

$(KIT)/.built: $(STAMPS)/kit
	$(PYTHON) flow/stack.py --kit $(KIT_SOURCE) --out $(KIT)
	touch $@

kit: $(KIT)/.built

check-stack: kit
	$(PYTHON) flow/check_stack.py --platform $(KIT) --extra $(wildcard flow/*.tcl)

# the check must reject the stock LEF, which still holds M8 and M9, and a loosened M5 spacing
check-stack-selftest: kit
	mkdir -p build/kit/selftest
	! $(PYTHON) flow/check_stack.py --platform $(KIT) \
	  --tech $(KIT_SOURCE)/lef/asap7_tech_1x_201209.lef > build/kit/selftest/stock.log
	grep -q "VIA VIA78 reaches" build/kit/selftest/stock.log
	sed '/^LAYER M5/,/^END M5/s/^ SPACING 0.024 ;/ SPACING 0.020 ;/' $(KIT_TECH_LEF) > build/kit/selftest/loose.lef
	! $(PYTHON) flow/check_stack.py --platform $(KIT) --tech build/kit/selftest/loose.lef > build/kit/selftest/loose.log
	grep -q "M5 SPACING" build/kit/selftest/loose.log
	@echo "stack check selftest PASS: stock and loosened LEFs rejected"

# synthesis
$(SYNTH_STAMP): FORCE | kit
	@$(PYTHON) flow/stamp.py $@ $(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(STAMPS)/kit \
	  -- "$(DONT_USE)" "$(SYNTH_EFFORT)" "$(RTL)"

synth: $(NETLIST)

# floorplan: outline, macros, pins, scan flops, taps and grid
$(STAMPS)/floorplan: FORCE | synth
	@$(PYTHON) flow/stamp.py $@ $(NETLIST) $(SDC_FILES) flow/floorplan.py flow/pins_south.txt $(FLOW_SCRIPTS) \
	  tools/tools.mk $(STAMPS)/kit -- "$(LAYOUT_DONT_USE)"

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(PYTHON) flow/floorplan.py --netlist $(NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(FLOORPLAN_DIR)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(FUNC_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $(RESULTS)/1_2_yosys.sdc $(RESULTS)/1_synth.sdc
	$(ORFS) do-2_1_floorplan
	cp $(RESULTS)/1_2_yosys.sdc $(RESULTS)/2_1_floorplan.sdc
	cp $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(RESULTS)/1_2_yosys.sdc $(RESULTS)/2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# placement: port band, scan chains and scan_en tree after the first global placement
PLACE_DIR := $(BUILD)/place
PLACED_DEF := $(PLACE_DIR)/jtx_slice.def

$(STAMPS)/place: FORCE | floorplan
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/floorplan flow/keepout.tcl flow/scan.tcl flow/place_repair.tcl flow/port_padding.tcl \
	  flow/place_report.tcl

$(PLACED_DEF): $(STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	  do-3_place do-3_place.sdc
	mkdir -p $(PLACE_DIR)
	REPAIR_LIBS="$(SS_CELL_LIBS) $(MACRO_LIBS)" REPAIR_ODB=$(RESULTS)/3_place.odb REPAIR_SDC=$(FUNC_SDC) \
	REPAIR_PLATFORM=$(KIT) REPAIR_DONT_USE="$(LAYOUT_DONT_USE) SDF* DFF*" REPAIR_OUT=$(RESULTS)/3_6_place_repaired.odb \
	  $(PNR_RUN) flow/place_repair.tcl > $(PLACE_DIR)/repair.log 2>&1 || { tail -20 $(PLACE_DIR)/repair.log; exit 1; }
	REPORT_LIBS="$(SS_CELL_LIBS) $(MACRO_LIBS)" REPORT_ODB=$(RESULTS)/3_6_place_repaired.odb REPORT_SDC=$(FUNC_SDC) \
	REPORT_PLATFORM=$(KIT) REPORT_FILE=$(PLACE_DIR)/figures.txt REPORT_PATHS=$(PLACE_DIR)/paths.rpt REPORT_DEF=$@ \
	  $(PNR_RUN) flow/place_report.tcl > $(PLACE_DIR)/report.log 2>&1 || { tail -20 $(PLACE_DIR)/report.log; exit 1; }
	cat $(PLACE_DIR)/figures.txt

place: $(PLACED_DEF)

CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --plan $(FLOORPLAN_DIR)/plan.json --platform-config $(KIT)/config.mk --pending signoff/pending

check-floorplan: place
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF) --stitched

# the check must reject a macro turned R180 and two south pins swapped in the order
check-floorplan-selftest: place
	mkdir -p $(PLACE_DIR)/selftest
	sed -E '0,/ fakeram_256x128 \+ (FIXED|PLACED|FIRM) (.*) N ;/s// fakeram_256x128 + \1 \2 S ;/' $(PLACED_DEF) > $(PLACE_DIR)/selftest/broken.def
	sed '1{h;d};2{G}' flow/pins_south.txt > $(PLACE_DIR)/selftest/pins_south.txt
	! $(CHECK_FLOORPLAN) --def $(PLACE_DIR)/selftest/broken.def --pins-south $(PLACE_DIR)/selftest/pins_south.txt \
	  --stitched > $(PLACE_DIR)/selftest/check.log
	grep -q "FAIL macros R0 or MY" $(PLACE_DIR)/selftest/check.log
	grep -q "FAIL south edge carries the committed order" $(PLACE_DIR)/selftest/check.log
	@echo "floorplan check selftest PASS: turned macro and swapped pins rejected"

# layout picture of the placed design
image: $(PLACE_DIR)/jtx_slice.png
$(PLACE_DIR)/jtx_slice.png: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=0.5 IMAGE_LEFS="$(KIT_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	IMAGE_DEF=$(PLACED_DEF) IMAGE_PNG=$@ openroad -no_splash -exit flow/image.tcl > $(PLACE_DIR)/image.log 2>&1

# placement picture: units, macros by table, port band, M6 and M7 straps and feed points
picture: $(PLACE_DIR)/units.png
$(PLACE_DIR)/units.png: $(PLACED_DEF) flow/draw_placement.py
	$(PYTHON) flow/draw_placement.py --def $(PLACED_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --plan $(FLOORPLAN_DIR)/plan.json --png $@

# constraints and taps of the placed design, by the sign-off command
early: $(PLACED_DEF)
	test -f signoff/jtx_slice.toml
	signoff run signoff/jtx_slice.toml --early $(PLACED_DEF) --out $(BUILD)/early

# stages after placement: each reads the last stage's database and saves its own
STAGE_ENV = STAGE_SLOW_LIBS="$(SS_CELL_LIBS) $(MACRO_LIBS)" STAGE_FAST_LIBS="$(FF_CELL_LIBS) $(MACRO_LIBS)" \
  STAGE_SDC=$(FUNC_SDC) STAGE_PLATFORM=$(KIT) STAGE_DONT_USE="$(LAYOUT_DONT_USE) SDF* DFF*" \
  STAGE_HOOKS=$(CURDIR)/tools/hooks STAGE_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) STAGE_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN)

# Sign-off read a port path 2.7 ps below the routed repair's slack (run 07), so the repair on
# extracted wires aims 10 ps above zero.
ROUTED_SETUP_MARGIN := 10
ROUTED_HOLD_MARGIN := 0
STAGE_RUN = run() { log=$$1; script=$$2; shift 2; mkdir -p $$(dirname $$log); \
  env $(STAGE_ENV) "$$@" $(PNR_RUN) $$script > $$log 2>&1 || { tail -30 $$log; exit 1; }; }; run

# clock trees, the macros on the register tree, repair after the tree and hold repair at both corners
CTS_DIR := $(BUILD)/cts
CTS_ODB := $(RESULTS)/4_cts.odb

$(STAMPS)/cts: FORCE | place
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/place flow/cts.tcl $(FUNC_SDC) tools/hooks/clock_tree_balance.tcl

$(CTS_ODB): $(STAMPS)/cts
	$(STAGE_RUN) $(CTS_DIR)/cts.log flow/cts.tcl STAGE_IN=$(RESULTS)/3_6_place_repaired.odb STAGE_OUT=$@
	grep -E "^(worst slack|tns)" $(CTS_DIR)/cts.log | tail -3

cts: $(CTS_ODB)

# global routing with repair on its wires, and antenna repair
GRT_DIR := $(BUILD)/grt
GRT_ODB := $(RESULTS)/5_1_grt.odb

$(STAMPS)/grt: FORCE | cts
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/cts flow/global_route.tcl

$(GRT_ODB): $(STAMPS)/grt
	$(STAGE_RUN) $(GRT_DIR)/grt.log flow/global_route.tcl STAGE_IN=$(CTS_ODB) STAGE_REPORTS=$(GRT_DIR) STAGE_OUT=$@
	grep -E "^(worst slack|tns)|GRT-9010" $(GRT_DIR)/grt.log | tail -4

grt: $(GRT_ODB)

# detailed routing, then repair on extracted wires
ROUTE_DIR := $(BUILD)/route
ROUTE_ODB := $(RESULTS)/5_route.odb

$(STAMPS)/route: FORCE | grt
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/grt flow/detail_route.tcl tools/hooks/routed_repair.tcl \
	  -- $(ROUTED_SETUP_MARGIN) $(ROUTED_HOLD_MARGIN)

$(ROUTE_ODB): $(STAMPS)/route
	$(STAGE_RUN) $(ROUTE_DIR)/route.log flow/detail_route.tcl STAGE_IN=$(GRT_ODB) STAGE_REPORTS=$(ROUTE_DIR) \
	  STAGE_OUT_ROUTED=$(RESULTS)/5_2_route.odb STAGE_OUT=$@
	grep -E "^(worst slack|tns)" $(ROUTE_DIR)/route.log | tail -3

route: $(ROUTE_ODB)

# ECO on the routed database: the nets of the last violations are routed again, then a last repair
ECO_DIR := $(BUILD)/eco
ECO_ODB := $(RESULTS)/5_3_eco.odb

$(STAMPS)/eco: FORCE | route
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/route flow/eco.tcl tools/hooks/routed_repair.tcl \
	  -- $(ROUTED_SETUP_MARGIN) $(ROUTED_HOLD_MARGIN)

$(ECO_ODB): $(STAMPS)/eco
	$(STAGE_RUN) $(ECO_DIR)/eco.log flow/eco.tcl STAGE_IN=$(ROUTE_ODB) STAGE_REPORTS=$(ECO_DIR) STAGE_OUT=$@
	grep -E "^(eco:|worst slack|tns)" $(ECO_DIR)/eco.log

eco: $(ECO_ODB)

# fillers, final checks and the hand-off netlist, parasitics and constraints
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(RESULTS)/6_final.def

$(STAMPS)/final: FORCE | eco
	@$(PYTHON) flow/stamp.py $@ $(STAMPS)/eco flow/finish.tcl tools/hooks/wiring_check.tcl

$(FINAL_DEF): $(STAMPS)/final
	$(STAGE_RUN) $(FINAL_DIR)/final.log flow/finish.tcl STAGE_IN=$(ECO_ODB) STAGE_REPORTS=$(FINAL_DIR) STAGE_RESULTS=$(RESULTS)
	grep -E "^(worst slack|tns|wiring faults)" $(FINAL_DIR)/final.log

final: $(FINAL_DEF)

# figures of the routed design: utilization at the floorplan and after routing, clock latencies on the
# extracted wires at each corner, one session a corner, and the M6 and M7 track table
FLOORPLAN_LOG := $(BUILD)/orfs/logs/asap7/jtx_slice/base/2_1_floorplan.log
FIGURES_SPEF_SLOW ?= $(RESULTS)/6_final.spef
FIGURES_SPEF_FAST ?= $(RESULTS)/6_final.spef
FIGURES_RUN = run() { corner=$$1; libs=$$2; spef=$$3; log=$(FINAL_DIR)/latency_$$corner.log; \
  FIGURES_LIBS="$$libs" FIGURES_ODB=$(RESULTS)/6_final.odb FIGURES_SDC=$(FUNC_SDC) FIGURES_SPEF=$$spef \
  FIGURES_CORNER=$$corner FIGURES_OUT=$(FINAL_DIR)/latency_$$corner.txt \
  $(PNR_RUN) flow/clock_latency.tcl > $$log 2>&1 || { tail -5 $$log; echo "figures: $$corner latency failed"; exit 1; }; }; run

figures: $(FINAL_DEF)
	rm -f $(FINAL_DIR)/figures.txt $(FINAL_DIR)/latency_slow.txt $(FINAL_DIR)/latency_fast.txt
	@$(FIGURES_RUN) slow "$(SS_CELL_LIBS) $(MACRO_LIBS)" $(FIGURES_SPEF_SLOW)
	@$(FIGURES_RUN) fast "$(FF_CELL_LIBS) $(MACRO_LIBS)" $(FIGURES_SPEF_FAST)
	$(PYTHON) flow/final_figures.py --def $(FINAL_DEF) --tech $(KIT_TECH_LEF) --tracks $(KIT)/openRoad/make_tracks.tcl \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --floorplan-log $(FLOORPLAN_LOG) \
	  --latency $(FINAL_DIR)/latency_slow.txt $(FINAL_DIR)/latency_fast.txt --out $(FINAL_DIR)/figures.txt

# the routed design held to its targets, misses allowed only where signoff/pending lists them
CHECK_ROUTE = $(PYTHON) flow/check_route.py --final-log $(FINAL_DIR)/final.log --drc $(FINAL_DIR)/final_drc.rpt \
  --figures $(FINAL_DIR)/figures.txt

check-route: figures
	$(CHECK_ROUTE) --log $(ECO_DIR)/eco.log --pending signoff/pending

# the check must reject negative setup slack that pending doesn't list
check-route-selftest: figures
	mkdir -p $(FINAL_DIR)/selftest
	sed 's/^worst slack max .*/worst slack max -12.5/' $(ECO_DIR)/eco.log > $(FINAL_DIR)/selftest/eco.log
	grep -v '^routed_setup_wns' signoff/pending > $(FINAL_DIR)/selftest/pending
	! $(CHECK_ROUTE) --log $(FINAL_DIR)/selftest/eco.log --pending $(FINAL_DIR)/selftest/pending \
	  > $(FINAL_DIR)/selftest/check.log
	grep -q "FAIL worst setup slack (ps): -12.5" $(FINAL_DIR)/selftest/check.log
	sed 's/^slvt_share_pct .*/slvt_share_pct 35.4/' $(FINAL_DIR)/figures.txt > $(FINAL_DIR)/selftest/figures.txt
	! $(PYTHON) flow/check_route.py --final-log $(FINAL_DIR)/final.log --drc $(FINAL_DIR)/final_drc.rpt \
	  --figures $(FINAL_DIR)/selftest/figures.txt --log $(ECO_DIR)/eco.log --pending signoff/pending \
	  > $(FINAL_DIR)/selftest/slvt.log
	grep -q "FAIL SLVT share of logic cells (%): 35.4" $(FINAL_DIR)/selftest/slvt.log
	@echo "route check selftest PASS: negative setup slack and an SLVT share over 35% rejected"

# GDS: the cells' and macros' layouts merged under the routed DEF
GDS := $(RESULTS)/6_final.gds

$(GDS): $(FINAL_DEF)
	$(ORFS) do-gds > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	ls -l $@

gds: $(GDS)

# layout picture of the routed design
image-route: $(FINAL_DIR)/jtx_slice.png
$(FINAL_DIR)/jtx_slice.png: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=0.5 IMAGE_LEFS="$(KIT_TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$@ openroad -no_splash -exit flow/image.tcl > $(FINAL_DIR)/image.log 2>&1
	convert $@ -resize 75% -colors 48 PNG8:$(FINAL_DIR)/jtx_slice_small.png

# the same picture of the routed design, without its signal wires
floorplan-picture: $(FINAL_DIR)/floorplan.png
$(FINAL_DIR)/floorplan.png: $(FINAL_DEF) flow/draw_placement.py
	$(PYTHON) flow/draw_placement.py --def $(FINAL_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --plan $(FLOORPLAN_DIR)/plan.json --png $@
	ls -l $@

.PHONY: cts grt route eco final figures gds floorplan-picture check-route check-route-selftest

# hand-off views from the final database of this build, or of the flow folder that VIEWS_FLOW names
# (such as an earlier run's build/flow): abstract, timing model at each corner, netlist, parasitics,
# constraints of each mode and the GDS
VIEWS_FLOW ?= $(BUILD)
VIEWS_RESULTS = $(VIEWS_FLOW)/orfs/results/asap7/jtx_slice/base
VIEWS_PLAN = $(VIEWS_FLOW)/floorplan/plan.json
VIEWS_DIR := build/views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_THREADS := 4
TT_CELL_LIBS := $(call cell_libs,TT)
VIEWS_FILES := $(VIEWS_DIR)/jtx_slice.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/jtx_slice_$(corner).lib) \
  $(VIEWS_DIR)/jtx_slice.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/jtx_slice_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/jtx_slice_$(mode).sdc) $(VIEWS_DIR)/jtx_slice.gds
VIEWS_RUN = run() { log=$$1; script=$$2; shift 2; mkdir -p $$(dirname $$log); \
  env VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_ODB=$(VIEWS_RESULTS)/6_final.odb VIEWS_SPEF=$(VIEWS_RESULTS)/6_final.spef \
  "$$@" $(PNR_RUN) $$script > $$log 2>&1 || { tail -20 $$log; exit 1; }; }; run

# the layout tool runs on as many threads as the scripts set, and the flow's stages keep their own
$(VIEWS_FILES) $(VIEWS_DIR)/model/jtx_slice_func.sdc: private PNR_THREADS = $(VIEWS_THREADS)

$(RESULTS)/6_final.spef $(RESULTS)/6_final.v: $(FINAL_DEF)
$(FLOORPLAN_DIR)/plan.json: $(RESULTS)/2_floorplan.odb

views: $(VIEWS_FILES)
	@ls -lL $(VIEWS_FILES)

# abstract: outline, pins, supply pins on the fed M7 straps, obstructions on M1 to M7
$(VIEWS_DIR)/jtx_slice.lef: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_PLAN) flow/abstract.tcl flow/views.py
	$(VIEWS_RUN) $(VIEWS_DIR)/abstract/abstract.log flow/abstract.tcl VIEWS_OUT=$(VIEWS_DIR)/abstract/jtx_slice.lef
	$(PYTHON) flow/views.py lef --abstract $(VIEWS_DIR)/abstract/jtx_slice.lef --plan $(VIEWS_PLAN) --out $@

# The models are written from the functional constraints without set_driving_cell, which would
# count the clock driver into every arc, and each corner in a session of its own, since with
# several corners loaded every model gets the slow clock-to-output.
$(VIEWS_DIR)/model/jtx_slice_func.sdc: $(SDC_FILES)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/jtx_slice_common.sdc > $(@D)/jtx_slice_common.sdc
	cp $(FUNC_SDC) $@
	! grep -q set_driving_cell $(@D)/jtx_slice_common.sdc $@

$(VIEWS_DIR)/jtx_slice_%.lib: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef $(VIEWS_PLAN) \
  $(VIEWS_DIR)/model/jtx_slice_func.sdc flow/timing_model.tcl flow/views.py | kit
	$(VIEWS_RUN) $(VIEWS_DIR)/model/$*.log flow/timing_model.tcl VIEWS_CORNER=$* VIEWS_LIBS="$($*_CELL_LIBS) $(MACRO_LIBS)" \
	  VIEWS_SDC=$(VIEWS_DIR)/model/jtx_slice_func.sdc VIEWS_OUT=$(VIEWS_DIR)/model/jtx_slice_$*.lib
	grep "^worst slack" $(VIEWS_DIR)/model/$*.log
	$(PYTHON) flow/views.py liberty --model $(VIEWS_DIR)/model/jtx_slice_$*.lib --log $(VIEWS_DIR)/model/$*.log \
	  --plan $(VIEWS_PLAN) --out $@

# constraints of each mode as read on the routed tree at SS, with the port delays' reference pins
$(VIEWS_DIR)/jtx_slice_%.sdc: $(VIEWS_RESULTS)/6_final.odb $(VIEWS_RESULTS)/6_final.spef $(SDC_FILES) flow/mode_sdc.tcl | kit
	$(VIEWS_RUN) $(VIEWS_DIR)/sdc/$*.log flow/mode_sdc.tcl VIEWS_LIBS="$(SS_CELL_LIBS) $(MACRO_LIBS)" \
	  VIEWS_SDC=constraints/jtx_slice_$*.sdc VIEWS_OUT=$@
	grep "^worst slack" $(VIEWS_DIR)/sdc/$*.log

# netlist with scan, parasitics and GDS as the flow wrote them; the kit has one set of extraction
# rules, so every corner gets the same parasitics
$(VIEWS_DIR)/jtx_slice.v: $(VIEWS_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/jtx_slice_%.spef: $(VIEWS_RESULTS)/6_final.spef
	mkdir -p $(@D)
	ln -sf $(abspath $<) $@

$(VIEWS_DIR)/jtx_slice.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	ln -sf $(abspath $<) $@

# committed views held to the pin order, the pin sides and the port budgets, or those of CHECKED_VIEWS
CHECKED_VIEWS ?= views
CHECK_VIEWS = $(PYTHON) flow/check_views.py --pins-south flow/pins_south.txt --sdc $(FUNC_SDC) --pending signoff/pending

check-views:
	$(CHECK_VIEWS) --lef $(CHECKED_VIEWS)/jtx_slice.lef \
	  $(foreach corner,$(VIEWS_CORNERS),--liberty $(CHECKED_VIEWS)/jtx_slice_$(corner).lib)

# the check must reject two south pins swapped, and an input whose setup is 400 ps longer
VIEWS_SELFTEST_DIR := $(VIEWS_DIR)/selftest

check-views-selftest:
	rm -rf $(VIEWS_SELFTEST_DIR) && mkdir -p $(VIEWS_SELFTEST_DIR)
	sed -e 's/\bs_axis_tdata\[40\]/SWAPPED/g; s/\bs_axis_tdata\[41\]/s_axis_tdata[40]/g; s/SWAPPED/s_axis_tdata[41]/g' \
	  views/jtx_slice.lef > $(VIEWS_SELFTEST_DIR)/swapped.lef
	test $$(diff views/jtx_slice.lef $(VIEWS_SELFTEST_DIR)/swapped.lef | grep -c '^>') -eq 4
	! $(CHECK_VIEWS) --lef $(VIEWS_SELFTEST_DIR)/swapped.lef --liberty views/jtx_slice_SS.lib \
	  > $(VIEWS_SELFTEST_DIR)/swapped.log
	grep "FAIL south edge carries the committed order" $(VIEWS_SELFTEST_DIR)/swapped.log
	perl -pe '$$pin = 1 if /pin\("s_axis_tdata\[100\]"\)/; $$arc = 1 if $$pin && /setup_rising/; $$arc = $$pin = 0 if $$arc && /^      \}/; s/(-?\d+(?:\.\d+)?)(?=[,"])/$$1 + 400/ge if $$arc && /^ *(values\(|")/' \
	  views/jtx_slice_SS.lib > $(VIEWS_SELFTEST_DIR)/longer.lib
	test $$(diff views/jtx_slice_SS.lib $(VIEWS_SELFTEST_DIR)/longer.lib | grep -c '^>') -eq 16
	! $(CHECK_VIEWS) --lef views/jtx_slice.lef --liberty $(VIEWS_SELFTEST_DIR)/longer.lib \
	  > $(VIEWS_SELFTEST_DIR)/longer.log
	grep "FAIL .*s_axis_tdata\[100\]" $(VIEWS_SELFTEST_DIR)/longer.log
	@echo "view check selftest PASS: swapped pins and a longer setup rejected"

.PHONY: views check-views check-views-selftest

FORCE:

# reference model and generated cases
.PHONY: check-model cases lint unit bench bench-sim signoff-bench signoff-mutants signoff-coverage ci
check-model:
	cd model && $(PYTHON) test_model.py

cases:
	$(PYTHON) tests/cases/gen_cases.py
	git diff --exit-code --stat tests/cases

# lint of the RTL: a port left open, an implicit net or a net with two drivers stops the build
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-LATCH -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-WIDTHEXPAND \
	  -Wno-WIDTHTRUNC -Wno-CMPCONST -Werror-PINMISSING -Werror-IMPLICIT -Werror-MULTIDRIVEN -Werror-UNDRIVEN \
	  --top-module jtx_slice $(RTL) models/ICGx1_ASAP7_75t_R.v $(filter models/fake%,$(wildcard models/*.v))

# top-level testbench: every run must end in BENCH PASS
BENCH_DIR := build/bench
BENCH_FILES := $(RTL) $(wildcard models/*.v) tb/jtx_slice_tb.sv tb/jtx_slice_profile.sv

$(BENCH_DIR)/obj/Vjtx_slice_tb: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module jtx_slice_tb \
	  -Mdir $(BENCH_DIR)/obj $(abspath $(BENCH_FILES)) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# the runs and their arguments are those of design.json, which sign-off also runs, and the dense
# and unknown-key rate runs, which sign-off's limit of twelve runs leaves out
BENCH_EXTRA := "+test=dense +ring_ns=2.5" "+test=unknown +ring_ns=2.5"
BENCH_ARGS = { $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; \
  printf '%s\n' $(BENCH_EXTRA); }

bench: $(BENCH_DIR)/obj/Vjtx_slice_tb
	@failed=0; runs=0; while read -r args; do \
	  run=$$(echo "$$args" | sed 's/^+test=\([a-z0-9_]*\).*/\1/'); runs=$$((runs + 1)); \
	  $(BENCH_DIR)/obj/Vjtx_slice_tb $$args +period_ns=0.711 > $(BENCH_DIR)/$$run.log 2>&1; \
	  if grep -qx "BENCH PASS" $(BENCH_DIR)/$$run.log; then echo "pass $$run"; \
	  else echo "FAIL $$run"; tail -5 $(BENCH_DIR)/$$run.log; failed=$$((failed + 1)); fi; \
	  grep "^FIGURE" $(BENCH_DIR)/$$run.log || true; \
	done < <($(BENCH_ARGS)); echo "$$((runs - failed)) passed, $$failed failed"; test $$failed -eq 0

# unit testbenches, each built from the whole RTL and the models with its own top
UNIT_DIR := build/unit
UNIT_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4
UNIT_FILES = $(abspath $(RTL) $(wildcard models/*.v))
UNIT_PASSED = f() { grep -qx "BENCH PASS" $$1 && ! grep -q "BENCH FAIL" $$1 && echo "pass $$1"; }; f

unit:
	mkdir -p $(UNIT_DIR)
	bash tb/unit/jtx_assemble_run.sh $(UNIT_DIR)/assemble | tee $(UNIT_DIR)/assemble.log
	grep -q " 0 failed" $(UNIT_DIR)/assemble.log
	$(UNIT_BUILD) --top-module jtx_ring_tb -Mdir $(UNIT_DIR)/ring $(UNIT_FILES) $(abspath tb/unit/jtx_ring_tb.sv) \
	  > $(UNIT_DIR)/ring.build.log 2>&1
	for seed in 1 2; do $(UNIT_DIR)/ring/Vjtx_ring_tb +seed=$$seed > $(UNIT_DIR)/ring.$$seed.log 2>&1; \
	  $(UNIT_PASSED) $(UNIT_DIR)/ring.$$seed.log || exit 1; done
	$(UNIT_BUILD) --top-module jtx_wrappers_tb -Mdir $(UNIT_DIR)/wrappers $(UNIT_FILES) $(abspath tb/unit/jtx_wrappers_tb.sv) \
	  > $(UNIT_DIR)/wrappers.build.log 2>&1
	$(UNIT_DIR)/wrappers/Vjtx_wrappers_tb > $(UNIT_DIR)/wrappers.log 2>&1; $(UNIT_PASSED) $(UNIT_DIR)/wrappers.log
	$(PYTHON) tests/unit/tokenize_cases.py $(UNIT_DIR)/tokenize_cases --seed 1 --count 300 > /dev/null
	$(UNIT_BUILD) --top-module jtx_tokenize_tb -Mdir $(UNIT_DIR)/tokenize $(UNIT_FILES) $(abspath tb/unit/jtx_tokenize_tb.sv) \
	  > $(UNIT_DIR)/tokenize.build.log 2>&1
	$(UNIT_DIR)/tokenize/Vjtx_tokenize_tb +cases=$(UNIT_DIR)/tokenize_cases +valid=80 +ready=70 +seed=2 \
	  > $(UNIT_DIR)/tokenize.log 2>&1; $(UNIT_PASSED) $(UNIT_DIR)/tokenize.log
	$(PYTHON) tests/unit/tokenize_cases.py $(UNIT_DIR)/tokenize_reset_cases --reset-prefix > /dev/null
	$(UNIT_DIR)/tokenize/Vjtx_tokenize_tb +cases=$(UNIT_DIR)/tokenize_reset_cases +reset_prefix +valid=80 +ready=70 +seed=3 \
	  > $(UNIT_DIR)/tokenize_reset.log 2>&1; $(UNIT_PASSED) $(UNIT_DIR)/tokenize_reset.log
	$(PYTHON) tests/unit/tokenize_cases.py $(UNIT_DIR)/list_cases --lists --seed 1 --count 300 > /dev/null
	for rates in "100 100" "80 70" "50 40"; do set -- $$rates; log=$(UNIT_DIR)/tokenize_lists.$$1.$$2.log; \
	  $(UNIT_DIR)/tokenize/Vjtx_tokenize_tb +cases=$(UNIT_DIR)/list_cases +valid=$$1 +ready=$$2 +seed=2 > $$log 2>&1; \
	  $(UNIT_PASSED) $$log || exit 1; done
	$(PYTHON) tb/unit/jtx_match_cases.py --out $(UNIT_DIR)/match_cases --seed 1 > /dev/null
	$(UNIT_BUILD) --top-module jtx_match_tb -Mdir $(UNIT_DIR)/match $(UNIT_FILES) $(abspath tb/unit/jtx_match_tb.sv) \
	  > $(UNIT_DIR)/match.build.log 2>&1
	$(UNIT_DIR)/match/Vjtx_match_tb +case=$(UNIT_DIR)/match_cases +seed=1 +ready=70 +gap=20 \
	  > $(UNIT_DIR)/match.log 2>&1; $(UNIT_PASSED) $(UNIT_DIR)/match.log
	$(UNIT_DIR)/match/Vjtx_match_tb +case=$(UNIT_DIR)/match_cases +seed=1 +ready=70 +gap=20 +unresulted_key \
	  > $(UNIT_DIR)/match.unresulted.log 2>&1; grep -q "key pushed without a result" $(UNIT_DIR)/match.unresulted.log
	@echo "pass $(UNIT_DIR)/match.unresulted.log: a key without its result is reported"

# sign-off subsets, each with its own folder because a run empties it
signoff-bench: kit
	signoff run signoff/jtx_slice.toml --only lock,design,bench --out build/signoff/bench

signoff-mutants: kit
	signoff run signoff/jtx_slice.toml --only mutants --out build/signoff/mutants

signoff-coverage: kit
	signoff run signoff/jtx_slice.toml --only coverage --out build/signoff/coverage

# equivalence with the RTL: the synthesized netlist, or the one that EQUIV_NETLIST names, such as
# build/flow/netlists/3_6_place_repaired.v, which is written from the placed database
EQUIV_NETLIST ?= $(NETLIST)
EQUIV_NAME = $(if $(filter $(NETLIST),$(EQUIV_NETLIST)),synth,$(basename $(notdir $(EQUIV_NETLIST))))
EQUIV_DIR ?= $(BUILD)/equiv/$(EQUIV_NAME)

.PHONY: equiv equiv-place equiv-route equiv-selftest
equiv: $(EQUIV_NETLIST) | synth

equiv-place: place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/netlists/3_6_place_repaired.v

equiv-route: final
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(BUILD)/netlists/6_final.v

$(RESULTS)/3_6_place_repaired.odb: $(PLACED_DEF)
$(RESULTS)/6_final.odb: $(FINAL_DEF)

equiv-selftest: synth $(BUILD)/netlists/3_6_place_repaired.v

# gate-level runs on the routed netlist, or on the one that GATE_NETLIST names
# The kit gives its cell models in RVT alone, so the LVT and SLVT cells get copies renamed at run
# time. The project's own SRAM models replace the kit's.
GATE_NETLIST ?= $(BUILD)/netlists/6_final.v
GATE_DIR := build/gate
GATE_KIT_MODELS := $(sort $(wildcard $(KIT_SOURCE)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(KIT_SOURCE)/verilog/stdcell/empty.v
GATE_VT_MODELS := $(foreach vt,L SL,$(foreach model,$(GATE_KIT_MODELS),$(GATE_DIR)/cells/$(basename $(notdir $(model)))_$(vt).v))
GATE_MODELS = $(GATE_KIT_MODELS) $(GATE_VT_MODELS) $(filter models/fake%,$(wildcard models/*.v))
GATE_NETLIST_TOOL = $(PYTHON) tb/gate/netlist.py --models $(GATE_DIR)/models.f

$(GATE_DIR)/models.f: $(GATE_KIT_MODELS) $(filter models/fake%,$(wildcard models/*.v))
	mkdir -p $(GATE_DIR)/cells
	@for model in $(GATE_KIT_MODELS); do for vt in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(GATE_DIR)/cells/$$(basename $$model .v)_$$vt.v; done; done
	printf '%s\n' $(abspath $(GATE_MODELS)) > $@

# sources of one run: $(call gate_files,FOLDER,TESTBENCH)
gate_files = mkdir -p $(1) && { cat $(GATE_DIR)/models.f; printf '%s\n' $(abspath $(GATE_NETLIST) $(2)); } > $(1)/files.f

# the simulator's verdict and the testbench's last line must agree
gate_verdict = status=0; $(call GATE_SIM,$(1),$(2)) || status=$$?; \
  grep -E "$(3) (PASS|FAIL)" $(1)/sim.log | sed 's/^.*$(3)/$(3)/'; \
  if [ $$status -ne 0 ] || ! grep -q "$(3) PASS" $(1)/sim.log; then \
    echo "$(4) of $(GATE_NETLIST) FAILED, exit $$status, log $(1)/sim.log"; exit 1; fi; \
  echo "$(4) of $(GATE_NETLIST) PASS"

# scan shift: every chain traced back from scan_out, then a pattern shifted through all 17 at once
SCAN_SIM_DIR ?= $(GATE_DIR)/scan

.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest
scan-sim: $(GATE_NETLIST) $(GATE_DIR)/models.f
	$(call gate_files,$(SCAN_SIM_DIR),tb/gate/scan_shift_tb.sv)
	$(GATE_NETLIST_TOOL) --netlist $(GATE_NETLIST) chains --out $(SCAN_SIM_DIR)/scan_chains.svh > $(SCAN_SIM_DIR)/trace.log
	sed -n '/^chain/!p' $(SCAN_SIM_DIR)/trace.log
	@$(call gate_verdict,$(SCAN_SIM_DIR),scan_shift_tb,SCAN SHIFT,scan shift simulation)

# the run must fail where the middle flop of chain 8 takes its scan input from chain 9
SCAN_SELFTEST_DIR := $(GATE_DIR)/scan-selftest

scan-sim-selftest: $(GATE_NETLIST) $(GATE_DIR)/models.f
	mkdir -p $(SCAN_SELFTEST_DIR)
	$(GATE_NETLIST_TOOL) --netlist $(GATE_NETLIST) break-chain --chain 8 --other 9 --out $(SCAN_SELFTEST_DIR)/broken.v
	@set -e; if $(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(SCAN_SELFTEST_DIR)/broken.v \
	  SCAN_SIM_DIR=$(SCAN_SELFTEST_DIR)/run > $(SCAN_SELFTEST_DIR)/run.log 2>&1; then \
	  echo "scan shift selftest FAIL: the broken chain passed"; exit 1; fi; \
	grep "SCAN SHIFT FAIL" $(SCAN_SELFTEST_DIR)/run/sim.log | sed 's/^.*SCAN/SCAN/'; \
	grep -E "^chain 8: .* [1-9][0-9]* wrong" $(SCAN_SELFTEST_DIR)/run/sim.log; \
	if grep -E "^chain ([0-79]|1[0-6]): .* ([1-9][0-9]* wrong|[1-9][0-9]* unknown)" $(SCAN_SELFTEST_DIR)/run/sim.log; then \
	  echo "scan shift selftest FAIL: a chain other than 8 failed"; exit 1; fi
	@echo "scan shift selftest PASS: the run fails on chain 8 fed from chain 9"

# reset: both resets in the power-up order, then every control output known in every cycle
RESET_SIM_DIR ?= $(GATE_DIR)/reset

reset-sim: $(GATE_NETLIST) $(GATE_DIR)/models.f
	$(call gate_files,$(RESET_SIM_DIR),tb/gate/reset_tb.sv)
	@$(call gate_verdict,$(RESET_SIM_DIR),reset_tb,RESET SIM,reset simulation)

# the run must fail where the register behind m_axis_tvalid takes its D input from its own output
RESET_SELFTEST_DIR := $(GATE_DIR)/reset-selftest

reset-sim-selftest: $(GATE_NETLIST) $(GATE_DIR)/models.f
	mkdir -p $(RESET_SELFTEST_DIR)
	$(GATE_NETLIST_TOOL) --netlist $(GATE_NETLIST) unreset --port m_axis_tvalid --out $(RESET_SELFTEST_DIR)/unreset.v
	@set -e; if $(MAKE) --no-print-directory reset-sim GATE_NETLIST=$(RESET_SELFTEST_DIR)/unreset.v \
	  RESET_SIM_DIR=$(RESET_SELFTEST_DIR)/run > $(RESET_SELFTEST_DIR)/run.log 2>&1; then \
	  echo "reset simulation selftest FAIL: the unreset output passed"; exit 1; fi; \
	grep "RESET SIM FAIL" $(RESET_SELFTEST_DIR)/run/sim.log | sed 's/^.*RESET/RESET/'; \
	grep "^m_axis_tvalid unknown" $(RESET_SELFTEST_DIR)/run/sim.log
	@echo "reset simulation selftest PASS: the run fails on m_axis_tvalid without its reset"

# continuous integration: checks of the sources and the committed views, the flow through routing with
# its checks, the early sign-off on the placed design, and the equivalence, scan shift and reset runs of
# the routed netlist
ci: check-model lint unit check-stack check-stack-selftest check-views check-views-selftest bench bench-sim \
  signoff-bench signoff-mutants signoff-coverage \
  place check-floorplan check-floorplan-selftest early feed-points final figures check-route check-route-selftest \
  equiv equiv-route scan-sim scan-sim-selftest reset-sim reset-sim-selftest

# sign-off's power sources are the floorplan's feed points: the committed file must be the one that
# the floorplan gives
feed-points: $(FLOORPLAN_DIR)/plan.json
	$(PYTHON) flow/feed_points.py --plan $< --out $(FLOORPLAN_DIR)/feed_points.toml
	cmp $(FLOORPLAN_DIR)/feed_points.toml signoff/feed_points.toml || \
	  { echo "signoff/feed_points.toml differs from the floorplan's feed points: copy $(FLOORPLAN_DIR)/feed_points.toml"; exit 1; }

.PHONY: feed-points

# area by unit and by register group, from the measurement syntheses
MEASURE := build/measure
MEASURE_NETLIST ?= $(MEASURE)/flat/jtx_slice.v
MEASURE_LIBS = $(SS_CELL_LIBS) $(MACRO_LIBS)

measure-area: measure-units measure-flat
	$(PYTHON) flow/unit_area.py --netlist $(MEASURE)/units/jtx_slice_flat.v --liberty $(MEASURE_LIBS) \
	  --out $(MEASURE)/unit_area.txt
	$(PYTHON) flow/dead_registers.py --netlist $(MEASURE_NETLIST) --liberty $(MEASURE_LIBS) \
	  --constant-record $(MEASURE)/no_constant/registers.txt --out $(MEASURE)/dead_registers.txt \
	  --list $(MEASURE)/dead_registers.list
	$(PYTHON) flow/register_inputs.py --netlist $(MEASURE_NETLIST) --liberty $(MEASURE_LIBS) \
	  --out $(MEASURE)/register_inputs.txt
	grep -oE '^ *DFF[A-Za-z0-9_]+ +[^ ]+' $(MEASURE_NETLIST) | awk '{print $$2}' > $(MEASURE)/flops.txt
	$(PYTHON) flow/flop_purpose.py $(MEASURE)/flops.txt flow/flop_purpose.tsv --groups $(MEASURE)/flop_groups.tsv \
	  > $(MEASURE)/flop_purpose.txt

.PHONY: measure-area

# the whole sign-off: the layout and its views rebuilt where their inputs changed, the sign-off
# command, then the project's own checks; the last line says whether everything passed
SIGNOFF_DIR := build/signoff
SIGNOFF_ARGS ?= -j 3
SIGNOFF_CHECKS := check-floorplan check-route figures equiv equiv-route scan-sim reset-sim check-views

.PHONY: signoff
signoff: gds views
	@mkdir -p $(SIGNOFF_DIR); failed=""; \
	signoff run signoff/jtx_slice.toml --out $(SIGNOFF_DIR)/full $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/full.log 2>&1; \
	verdict=$$(grep "^SIGNOFF " $(SIGNOFF_DIR)/full.log | tail -1); echo "$${verdict:-SIGNOFF: no verdict}"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=" signoff";; esac; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_DIR)/$$check.log 2>&1; then echo "pass $$check"; \
	  else echo "FAIL $$check (log $(SIGNOFF_DIR)/$$check.log)"; failed="$$failed $$check"; fi; \
	done; \
	if [ -z "$$failed" ]; then echo "MAKE SIGNOFF PASS: sign-off and $(words $(SIGNOFF_CHECKS)) own checks"; \
	else echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi

# throughput over long draws of the workload's mix and over a mix of shorter fields, with the
# profile's stall causes; these runs stay out of the sign-off bench, which is limited to 12 runs
THROUGHPUT_MIXES := workload_mix short_mix
THROUGHPUT_RUNS = $(foreach mix,$(THROUGHPUT_MIXES),$(sort $(notdir $(wildcard tests/cases/$(mix)_*))))
THROUGHPUT_SUMMARY = awk -v mix=$(1) '/^input [0-9]+ bytes/ { bytes += $$2 } /^FIGURE cycles/ { cycles += $$3 } \
  /^FIGURE input_bytes_per_cycle/ { runs++; sum += $$3; if (runs == 1 || $$3 < low) low = $$3; if (runs == 1 || $$3 > high) high = $$3 } \
  /^PROFILE (input_stall_cycles|stall_)/ { if (!($$2 in stall)) order[++causes] = $$2; stall[$$2] += $$3 } \
  END { if (runs == 0 || cycles == 0) { print mix ": no figures"; exit 1 } \
    printf "%s: %d runs, %d bytes in %d cycles, %.3f bytes a cycle (runs %.3f to %.3f, mean %.3f)\n", \
      mix, runs, bytes, cycles, bytes / cycles, low, high, sum / runs; \
    line = mix " stalls:"; for (c = 1; c <= causes; c++) line = line " " order[c] " " stall[order[c]]; print line }' \
  $(foreach run,$(filter $(1)_%,$(THROUGHPUT_RUNS)),$(BENCH_DIR)/$(run).log)

.PHONY: throughput
throughput: $(BENCH_DIR)/obj/Vjtx_slice_tb
	@test -n "$(THROUGHPUT_RUNS)" || { echo "no throughput cases: run $(PYTHON) tests/cases/gen_mix.py"; exit 1; }
	@failed=0; for run in $(THROUGHPUT_RUNS); do log=$(BENCH_DIR)/$$run.log; \
	  $(BENCH_DIR)/obj/Vjtx_slice_tb +test=$$run +ring_ns=2.5 +profile +period_ns=0.711 > $$log 2>&1; \
	  if grep -qx "BENCH PASS" $$log && grep -q "^PROFILE input_stall_cycles" $$log; then echo "pass $$run"; \
	  else echo "FAIL $$run"; tail -5 $$log; failed=$$((failed + 1)); fi; \
	  grep "^FIGURE" $$log || true; \
	  grep -E "^PROFILE (input_stall_cycles|stall_)" $$log | sed 's/^PROFILE //' | paste -sd ' ' || true; \
	done; \
	$(foreach mix,$(THROUGHPUT_MIXES),$(call THROUGHPUT_SUMMARY,$(mix)) || failed=$$((failed + 1));) \
	echo "$$failed failed"; test $$failed -eq 0
