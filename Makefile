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

# flops map to DFFHQN only, whose scan twin is SDFH; the swap comes after the floorplan
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

SYNTH_DIR := $(BUILD)/synth
SYNTH_STAMP := $(STAMPS)/synth
NETLIST := $(SYNTH_DIR)/jtx_slice.v

.PHONY: all kit check-stack check-stack-selftest synth FORCE
all: check-stack synth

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

FORCE:
