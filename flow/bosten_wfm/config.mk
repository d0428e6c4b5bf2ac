# Top level flow settings
export WFM_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
export DESIGN_NAME = bosten_wfm
export DESIGN_NICKNAME = bosten_wfm
export PLATFORM = asap7

# Sources and constraints
# The partition enters as its abstract (LEF and one Liberty view per corner),
# written by the partition's flow into CHAN_VIEWS. Its RTL and its
# own SRAM wrapper stay out of the top's sources, and synthesis takes the
# Liberty view as a black box.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(WFM_ROOT)/rtl/wfm_pkg.sv \
  $(filter-out %/wfm_sram_2c_64x64.sv,$(sort $(wildcard $(WFM_ROOT)/rtl/lib/*.sv))) \
  $(sort $(wildcard $(WFM_ROOT)/rtl/top/*.sv))
export SDC_FILE ?= $(WFM_ROOT)/flow/sdc/bosten_wfm/full.sdc
export CHAN_VIEWS ?= $(WORK_HOME)/../wfm_channel/results/asap7/wfm_channel/base/views_6_final
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(CHAN_VIEWS)/wfm_channel.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(CHAN_VIEWS)/wfm_channel_slow.lib
export GDS_ALLOW_EMPTY = fake.*
# The partition's own GDS, merged into the top's at each copy
export ADDITIONAL_GDS = $(abspath $(CHAN_VIEWS)/../6_final.gds)

# Synthesis at the slow corner, LVT first so that flops and clock cells are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT = $(WFM_ROOT)/flow/common/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(WFM_ROOT)/flow/bosten_wfm/synth_memories.tcl
export WFM_ICG_CELL = ICGx1_ASAP7_75t_L

# Timing corners for repair, each with the partition's view of that corner
# The sequential views come from flow/common/icg_liberty.sh, which the build
# runs before synthesis. The kit's views pass no rising edge through a clock
# gate whose enable is held at 1, and u_free_gate's is tied high, so the free
# fclk branch (AHB slave, wake logic, reset synchronizers) would go untimed in
# every repair session.
export CORNERS = slow fast
export WFM_LIB_DIR ?= $(WORK_HOME)/../lib
WFM_SEQ_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(WFM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
WFM_NOT_SEQ = $(foreach file,$(1),$(if $(findstring _SEQ_,$(notdir $(file))),,$(file)))
export SLOW_LIB_FILES = $(call WFM_NOT_SEQ,$(WC_NLDM_LIB_FILES)) $(call WFM_SEQ_LIBS,SS) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(CHAN_VIEWS)/wfm_channel_slow.lib
export FAST_LIB_FILES = $(call WFM_NOT_SEQ,$(BC_NLDM_LIB_FILES)) $(call WFM_SEQ_LIBS,FF) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(CHAN_VIEWS)/wfm_channel_fast.lib

# Outline from the partition's size and the top's synthesized area at 54%
export WFM_UTILIZATION = 0.54
export WFM_CORE_MARGIN = 1.08
export WFM_PARTITION_GAP = 3.024
# Partition origins on a common multiple of the M3 (36 nm) and M5 (48 nm) pitches
export WFM_PARTITION_STEP = 0.144
export WFM_SIZE_FILE = $(WORK_HOME)/size.mk
-include $(WFM_SIZE_FILE)
# Band of rows under the partitions for the PHY-side port buffers
# The die stays as sized. The core starts WFM_CORE_BOTTOM above the die's
# bottom edge instead of WFM_CORE_MARGIN, and the partitions stand
# WFM_BAND_ROWS rows and WFM_BAND_CLEARANCE above the core's bottom
# (flow/bosten_wfm/macros.tcl), where flow/bosten_wfm/tapcell.tcl gives the
# rows back after the macro row halo has cut them. Each port that meets a
# partition's pin then gets its buffer at the die's edge
# (flow/bosten_wfm/pre_resize.tcl).
export WFM_CORE_BOTTOM = 0.270
# Seven rows, because the partition's PHY pins stand up to 34 to a 1.35 um
# stretch of its edge. With three rows (run top-15) detailed placement moved
# the buffers a median 2.9 um and up to 8.5 um from their ports, and global
# routing overflowed on the jogs (4,184).
export WFM_BAND_ROWS = 7
export WFM_BAND_CLEARANCE = 0.3
ifneq ($(words $(CORE_AREA)),0)
export CORE_AREA := $(word 1,$(CORE_AREA)) $(WFM_CORE_BOTTOM) $(word 3,$(CORE_AREA)) $(word 4,$(CORE_AREA))
endif

# Floorplan: scan swap, macros, pin sides, grid
export POST_FLOORPLAN_TCL = $(WFM_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(WFM_ROOT)/flow/bosten_wfm/macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export TAPCELL_TCL = $(WFM_ROOT)/flow/bosten_wfm/tapcell.tcl
export POST_MACRO_PLACE_TCL = $(WFM_ROOT)/flow/bosten_wfm/pins.tcl
# The left edge's ports on M4 alone: the M6 supply straps reach the die's
# edges, and run top-9's pin placer put scan_out[11] and scan_out[12] on M6
# between a VSS and a VDD strap, where the router left three spacing faults.
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PDN_TCL = $(WFM_ROOT)/flow/bosten_wfm/pdn.tcl
export POST_PDN_TCL = $(WFM_ROOT)/flow/common/pdn_pads.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement, with scan chains stitched by location after the first pass
# Repair after placement aims 20% under the slew and load limits, because on
# extracted wires the first routed top broke the slew limit on 181 pins, up to
# 656 ps against 320 ps behind the pool's 64-load free-list inverter.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(WFM_ROOT)/flow/bosten_wfm/place_ports.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(WFM_ROOT)/flow/common/scan_stitch.tcl
export WFM_SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(WFM_ROOT)/flow/common/connect.tcl
# Port cells beside their pins once the band buffers are in (flow/common/port_cells.tcl)
export PRE_RESIZE_TCL = $(WFM_ROOT)/flow/bosten_wfm/pre_resize.tcl
export WFM_CLOCK_PORTS = ^(fclk|scan_clk|lclk_(hi|lo)[0-3])$$
export WFM_PORT_CELL_REACH = 5.0
export POST_DETAIL_PLACE_TCL = $(WFM_ROOT)/flow/common/connect.tcl

# Clock tree and routing
export PRE_CTS_TCL = $(WFM_ROOT)/flow/bosten_wfm/cts_prepare.tcl
export PRE_GLOBAL_ROUTE_TCL = $(WFM_ROOT)/flow/bosten_wfm/grt_layers.tcl
# No repair after global routing at the top. Its buffers land in the crowded
# top-left corner, and the incremental route after them did not converge in
# 35 minutes. Sign-off shows what is left.
export SKIP_INCREMENTAL_REPAIR = 1
# Detailed routing stops after its passes 0 to 8. Passes 0 to 2 rip up and
# route every net: at the top's cell density (72 to 91% in the strip above
# the SRAMs after the tree) they took 50, 78 and 60 minutes on run top-7 (8
# threads) and left 14,619, 3,060 and 2,264 violations. The passes after them
# reroute only the regions with violations, and took the partition from 281
# to 3 in four minutes. A detailed_route on a routed database starts again
# from pass 0 (tried on top-7's route: track assignment and a full pass 0),
# so the passes have to run in the route stage itself.
export DETAILED_ROUTE_END_ITERATION = 8
# Markers after every pass, so that the record can show where the first
# passes' violations sit. These arguments replace the flow's own.
export DETAILED_ROUTE_ARGS = -droute_end_iter $(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1
export WFM_FLOW_SDC ?= $(WFM_ROOT)/flow/sdc/bosten_wfm/full.sdc
# Setup repair aims 20 ps high, because the hold buffers that follow it on
# the pool's SRAM inputs took 14 ps of fclk setup back in the first top run.
export SETUP_SLACK_MARGIN = 20
# No gate cloning in repair: a clone of an input's port cell is connected to
# the port's kept net, and repair stops there (ODB-0373)
export SKIP_GATE_CLONING = 1
# The ECO's slew rounds aim 20 ps under the 320 ps limit on extracted wires
# (Bosten-WFM plan, Slew margin)
export WFM_ECO_SLEW_TARGET = 300
# The ECO's clock balance on extracted wires (flow/bosten_wfm/eco_clock_balance.tcl):
# fclk skew across the hierarchy 8 ps under the 100 ps target, since its
# partition latencies come from the views' constraints, which drive the fclk
# pin ideally; each scan_clk pin no later than 3 ps before its fclk pin at FF
export WFM_ECO_CLOCK_BALANCE = $(WFM_ROOT)/flow/bosten_wfm/eco_clock_balance.tcl
export WFM_ECO_FCLK_SKEW_TARGET = 92
export WFM_ECO_SCAN_PIN_TOLERANCE = 2
include $(WFM_ROOT)/flow/common/late.mk
# Repair after the tree with the kit's delay cells for hold (cts_repair.tcl
# here, which then runs the shared one)
export POST_CTS_TCL = $(WFM_ROOT)/flow/bosten_wfm/cts_repair.tcl
# Clock adjustments after the tree (flow/bosten_wfm/cts_repair.tcl and
# flow/bosten_wfm/fclk_trim.tcl), in ps of late arrival at SS on placement
# estimates: gated branches later than the gated registers' mean by more than
# the ceiling lose delay buffers, as long as they stay no earlier than the
# mean less the floor. The partitions' SRAM clocks take fclk about 75 ps
# before the top's mean after routing (top-16), and flat fclk skew has 100 ps.
export WFM_FCLK_TRIM_CEILING = 15
export WFM_FCLK_TRIM_FLOOR = 60
export WFM_FREE_BRANCH_LEAD = 20
# Aim of each scan_clk pin against its partition's fclk pin at FF, in ps early
# (flow/bosten_wfm/scan_clock.tcl)
export WFM_SCAN_PIN_LEAD = 5
# Shift session after the tree: scan_clk's own distribution to the partitions
export WFM_SHIFT_PREPARE = $(WFM_ROOT)/flow/bosten_wfm/scan_clock.tcl
