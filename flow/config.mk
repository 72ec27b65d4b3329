export DESIGN_NAME = jtx_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(JTX_ROOT)/build/kit/asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# netlist and constraints come from the synthesis step
export VERILOG_FILES = $(JTX_ROOT)/build/flow/synth/jtx_slice.v
export SDC_FILE = $(JTX_ROOT)/constraints/jtx_slice_func.sdc
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)

export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# floorplan: outline and placements from the floorplan script
FLOORPLAN_DIR = $(JTX_ROOT)/build/flow/floorplan
export FLOORPLAN_DIR
include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(JTX_ROOT)/flow/io.tcl
export POST_FLOORPLAN_TCL = $(JTX_ROOT)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(JTX_ROOT)/flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(JTX_ROOT)/flow/keepout.tcl
export POST_GLOBAL_PLACE_TCL = $(JTX_ROOT)/flow/scan.tcl
export PRE_DETAIL_PLACE_TCL = $(JTX_ROOT)/flow/port_padding.tcl
export SKIP_REPORT_METRICS = 1
export DONT_BUFFER_PORTS = 1

# the SRAM views carry no layout: their cells stay empty in the GDS
export GDS_ALLOW_EMPTY = fake.*
