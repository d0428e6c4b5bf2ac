# Channel partition flow settings
export WFM_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export DESIGN_NAME = wfm_channel
export DESIGN_NICKNAME = wfm_channel
export PLATFORM = asap7

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(WFM_ROOT)/rtl/wfm_pkg.sv \
  $(sort $(wildcard $(WFM_ROOT)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(WFM_ROOT)/rtl/channel/*.sv))
export SDC_FILE ?= $(WFM_ROOT)/flow/sdc/wfm_channel/full.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis at the slow corner, LVT first so that flops and clock cells are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(WFM_ROOT)/flow/common/synth.tcl
export WFM_ICG_CELL = ICGx1_ASAP7_75t_L

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Outline from the synthesized area at 54% utilization, written by size.tcl
export WFM_UTILIZATION = 0.54
export WFM_ASPECT = 3.0
export WFM_CORE_MARGIN = 1.08
export WFM_SIZE_FILE = $(WORK_HOME)/size.mk
-include $(WFM_SIZE_FILE)

# Floorplan: scan swap, macros, pin sides, grid
export POST_FLOORPLAN_TCL = $(WFM_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(WFM_ROOT)/flow/wfm_channel/macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export POST_MACRO_PLACE_TCL = $(WFM_ROOT)/flow/wfm_channel/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PDN_TCL = $(WFM_ROOT)/flow/wfm_channel/pdn.tcl
export POST_PDN_TCL = $(WFM_ROOT)/flow/common/pdn_pads.tcl
export PRE_IO_PLACEMENT_TCL = $(WFM_ROOT)/flow/wfm_channel/pin_clearance.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement, with scan chains stitched by location after the first pass
# Repair aims 25% under the slew limit (240 ps), because the partition's last
# repair, after global routing, reads slews that extraction raises by up to
# 77 ps (Bosten-WFM plan, Slew margin).
export SLEW_MARGIN = 25
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(WFM_ROOT)/flow/common/port_buffers.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WFM_ROOT)/flow/common/scan_stitch.tcl
export WFM_SCAN_CHAINS = 4
# Port cells beside their pins after global placement (flow/common/port_cells.tcl)
export POST_GLOBAL_PLACE_TCL = $(WFM_ROOT)/flow/common/port_cells.tcl
export WFM_CLOCK_PORTS = ^(fclk|lclk_hi|lclk_lo|scan_clk)$$
export WFM_PORT_CELL_REACH = 5.0
export PRE_RESIZE_TCL = $(WFM_ROOT)/flow/common/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(WFM_ROOT)/flow/common/connect.tcl

# Clock tree and routing
export PRE_CTS_TCL = $(WFM_ROOT)/flow/wfm_channel/cts_prepare.tcl
export WFM_SRAM_WRITE_TAP_LEVELS = 2
export WFM_FLOW_SDC ?= $(WFM_ROOT)/flow/sdc/wfm_channel/full.sdc
# Shift hold repair moves the clock on this pin by the top's delivery window
export WFM_SHIFT_SKEWED_PIN = scan_clk
include $(WFM_ROOT)/flow/common/late.mk
