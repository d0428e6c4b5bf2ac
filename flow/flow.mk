# Physical flow targets, included by the root Makefile

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must point at the OpenROAD-flow-scripts flow folder)
endif

FLOW_BUILD ?= $(abspath $(or $(BUILD),build))/flow
CHAN_WORK ?= $(FLOW_BUILD)/wfm_channel
TOP_WORK ?= $(FLOW_BUILD)/bosten_wfm

# Threads: CI runs take 4, full runs 8
CI_CORES := 4
RUN_CORES := 8
CORES ?= $(RUN_CORES)

# Constraints from flow/sdc
CHAN_SDC ?= $(CURDIR)/flow/sdc/wfm_channel/full.sdc
CHAN_VIEW_SDC ?= $(CURDIR)/flow/sdc/wfm_channel/view.sdc

# The top is built on the partition's views of this stage: the routed
# partition by default, its placement for CI
CHAN_ABSTRACT_SOURCE ?= 6_final
CHAN_ABSTRACT_AFTER = $(if $(filter 6_final,$(CHAN_ABSTRACT_SOURCE)),chan-final,chan-place)
CHAN_ABSTRACT_INPUT = $(if $(filter 6_final,$(CHAN_ABSTRACT_SOURCE)),final,place)
TOP_SDC ?= $(CURDIR)/flow/sdc/bosten_wfm/full.sdc

include $(CURDIR)/flow/common/cells.mk

STAGE := $(CURDIR)/flow/common/stage.sh
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(CORES) DONT_USE_CELLS='$(WFM_DONT_USE)'

CHAN_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/wfm_channel/config.mk \
  WORK_HOME=$(CHAN_WORK) SDC_FILE=$(CHAN_SDC)
CHAN_RESULTS = $(CHAN_WORK)/results/asap7/wfm_channel/base

CHAN_VIEWS = $(CHAN_RESULTS)/views_$(CHAN_ABSTRACT_SOURCE)

# Sequential views for the top's sessions, with the clock gates' held-open
# condition dropped (flow/common/icg_liberty.sh)
TOP_LIB_DIR = $(FLOW_BUILD)/lib
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SEQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF,$(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(TOP_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib $(CURDIR)/flow/common/icg_liberty.sh
	bash $(CURDIR)/flow/common/icg_liberty.sh $< $@

TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/bosten_wfm/config.mk \
  WORK_HOME=$(TOP_WORK) SDC_FILE=$(TOP_SDC) CHAN_VIEWS=$(CHAN_VIEWS) WFM_LIB_DIR=$(TOP_LIB_DIR)
TOP_RESULTS = $(TOP_WORK)/results/asap7/bosten_wfm/base

CHAN_RTL = $(CURDIR)/rtl/wfm_pkg.sv $(sort $(wildcard $(CURDIR)/rtl/lib/*.sv $(CURDIR)/rtl/channel/*.sv))
TOP_RTL = $(CHAN_RTL) $(sort $(wildcard $(CURDIR)/rtl/top/*.sv))
SYNTH_SCRIPTS = $(addprefix $(CURDIR)/flow/common/,cells.mk stage.sh synth.tcl size.tcl scan.tcl)
FLOORPLAN_SCRIPTS = $(addprefix $(CURDIR)/flow/common/,floorplan.tcl scan.tcl scan_swap.tcl pdn_pads.tcl)
PLACE_SCRIPTS = $(addprefix $(CURDIR)/flow/common/,scan.tcl scan_stitch.tcl connect.tcl scan_enable.tcl port_buffers.tcl \
  port_cells.tcl supply_tie.tcl)
PLACE_REPORTS = $(addprefix $(CURDIR)/flow/common/,picture.tcl place_report.tcl slack.tcl)

.PHONY: chan-synth chan-floorplan chan-gp chan-place chan-abstract chan-ci \
  top-synth top-floorplan top-place check-floorplan-chan check-floorplan-top

# Partition stages
chan-synth:
	@mkdir -p $(CHAN_WORK)
	$(STAGE) $(CHAN_WORK)/synth.stamp $(CHAN_RESULTS)/1_synth.odb \
	  $(CHAN_RTL) $(SYNTH_SCRIPTS) $(CURDIR)/flow/wfm_channel/config.mk $(CHAN_SDC) \
	  $(wildcard $(CURDIR)/flow/sdc/wfm_channel/*) -- \
	  bash -c "$(CHAN_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	    $(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/size.tcl RUN_LOG_NAME_STEM=1_size"

chan-floorplan: chan-synth
	$(STAGE) $(CHAN_WORK)/floorplan.stamp $(CHAN_RESULTS)/2_floorplan.odb \
	  $(CHAN_WORK)/synth.stamp $(FLOORPLAN_SCRIPTS) $(addprefix $(CURDIR)/flow/wfm_channel/,config.mk macros.tcl pins.tcl pdn.tcl) -- \
	  $(CHAN_ORFS) do-floorplan

chan-gp: chan-floorplan
	$(STAGE) $(CHAN_WORK)/gp.stamp $(CHAN_RESULTS)/3_3_place_gp.odb \
	  $(CHAN_WORK)/floorplan.stamp $(PLACE_SCRIPTS) $(CURDIR)/flow/wfm_channel/pin_clearance.tcl -- \
	  $(CHAN_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

chan-place: chan-gp
	$(STAGE) $(CHAN_WORK)/place.stamp $(CHAN_RESULTS)/3_place.odb \
	  $(CHAN_WORK)/gp.stamp $(PLACE_SCRIPTS) $(PLACE_REPORTS) -- \
	  bash -c "$(CHAN_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	    env QT_QPA_PLATFORM=offscreen $(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=3_picture && \
	    $(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_figures"

# Write each timing view in a session of its own
# The kit's signal transition limit, which the views give their input pins
VIEW_MAX_TRANSITION := 320
CHAN_VIEW_RUN = $(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/wfm_channel/abstract.tcl \
  WFM_VIEW_SDC=$(CHAN_VIEW_SDC) ABSTRACT_SOURCE=$(CHAN_ABSTRACT_SOURCE) WFM_VIEW_DIR=$(CHAN_VIEWS) \
  WFM_VIEW_MAX_TRANSITION=$(VIEW_MAX_TRANSITION)

chan-abstract: $(CHAN_ABSTRACT_AFTER)
	@mkdir -p $(CHAN_VIEWS)
	$(STAGE) $(CHAN_WORK)/abstract_$(CHAN_ABSTRACT_SOURCE).stamp $(CHAN_VIEWS)/wfm_channel.lef \
	  $(CHAN_WORK)/$(CHAN_ABSTRACT_INPUT).stamp $(CURDIR)/flow/wfm_channel/abstract.tcl \
	  $(CURDIR)/flow/common/view_limits.tcl \
	  $(wildcard $(CURDIR)/flow/sdc/wfm_channel/*) -- \
	  bash -c "$(CHAN_VIEW_RUN) RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow && \
	    $(CHAN_VIEW_RUN) RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast && \
	    $(CHAN_VIEW_RUN) RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical"

# CI: synthesis, floorplan and global placement of the partition, then the
# constraint, macro and supply gate and the floorplan rules
chan-ci: CORES = $(CI_CORES)
chan-ci: chan-gp
	$(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
	  WFM_CHECK_STAGE=3_3_place_gp
	$(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_gp WFM_CHECK_STAGE=3_3_place_gp

check-floorplan-chan: chan-place
	$(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan WFM_CHECK_STAGE=3_place

# Top stages, placed with the partition's abstract
top-synth: chan-abstract $(TOP_SEQ_LIBS)
	@mkdir -p $(TOP_WORK)
	$(STAGE) $(TOP_WORK)/synth.stamp $(TOP_RESULTS)/1_synth.odb \
	  $(TOP_RTL) $(SYNTH_SCRIPTS) $(addprefix $(CURDIR)/flow/bosten_wfm/,config.mk synth_memories.tcl) $(TOP_SDC) \
	  $(wildcard $(CURDIR)/flow/sdc/bosten_wfm/*) \
	  $(CHAN_WORK)/abstract_$(CHAN_ABSTRACT_SOURCE).stamp -- \
	  bash -c "$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/size.tcl RUN_LOG_NAME_STEM=1_size"

top-floorplan: top-synth
	$(STAGE) $(TOP_WORK)/floorplan.stamp $(TOP_RESULTS)/2_floorplan.odb \
	  $(TOP_WORK)/synth.stamp $(FLOORPLAN_SCRIPTS) $(CURDIR)/flow/common/icg_liberty.sh \
	  $(addprefix $(CURDIR)/flow/bosten_wfm/,config.mk macros.tcl pins.tcl tapcell.tcl pdn.tcl) -- \
	  $(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(STAGE) $(TOP_WORK)/place.stamp $(TOP_RESULTS)/3_place.odb \
	  $(TOP_WORK)/floorplan.stamp $(PLACE_SCRIPTS) $(PLACE_REPORTS) \
	  $(addprefix $(CURDIR)/flow/bosten_wfm/,place_ports.tcl pre_resize.tcl) $(CURDIR)/flow/common/supply_tie.tcl -- \
	  bash -c "$(TOP_ORFS) do-place && \
	    env QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=3_picture && \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_figures"

check-floorplan-top: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan WFM_CHECK_STAGE=3_place

# The same rules on the routed and final database of each level
.PHONY: check-floorplan-final-chan check-floorplan-final-top
check-floorplan-final-chan: chan-final
	$(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final WFM_CHECK_STAGE=6_final

check-floorplan-final-top: top-final
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final WFM_CHECK_STAGE=6_final

# Placed timing in every mode, one session a mode
MODES := full half shift

chan-modes: chan-place
	$(foreach mode,$(MODES),$(CHAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/mode_timing.tcl \
	  RUN_LOG_NAME_STEM=3_timing_$(mode) WFM_MODE=$(mode) WFM_MODE_SDC=$(CURDIR)/flow/sdc/wfm_channel/$(mode).sdc &&) true

top-modes: top-place
	$(foreach mode,$(MODES),$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/mode_timing.tcl \
	  RUN_LOG_NAME_STEM=3_timing_$(mode) WFM_MODE=$(mode) WFM_MODE_SDC=$(CURDIR)/flow/sdc/bosten_wfm/$(mode).sdc &&) true

# Clock tree, routing and final stages
# The constraints are read again after the tree, when the flow has unset
# SDC_FILE, so they pass as WFM_FLOW_SDC. A session of its own then repairs
# hold on the shift constraints. Metrics are skipped because report_checks
# -from never ends on inputs that gate or select a clock ahead of a port
# budget's reference pin.
CHAN_LATE_ORFS = $(CHAN_ORFS) WFM_FLOW_SDC=$(CHAN_SDC) SKIP_REPORT_METRICS=1 \
  WFM_SHIFT_SDC=$(CURDIR)/flow/sdc/wfm_channel/shift.sdc
TOP_LATE_ORFS = $(TOP_ORFS) WFM_FLOW_SDC=$(TOP_SDC) SKIP_REPORT_METRICS=1 \
  WFM_SHIFT_SDC=$(CURDIR)/flow/sdc/bosten_wfm/shift.sdc
CTS_SCRIPTS = $(addprefix $(CURDIR)/flow/common/,late.mk cts_prepare.tcl cts_repair.tcl shift_hold.tcl shift_case.tcl \
  route_report.tcl slack.tcl)
FINAL_REPORTS = $(addprefix $(CURDIR)/flow/common/,route_report.tcl route_picture.tcl slack.tcl)

.PHONY: chan-cts chan-route chan-final top-cts top-route top-final

# late_stages LEVEL WORK RESULTS ORFS TREE_INPUTS ROUTE_INPUTS AFTER_SHIFT ECO PINS:
# the tree, routing and final stages of one level; AFTER_SHIFT, if given, is a
# script that the tree stage runs after the shift session, ECO, if given,
# names the ECO stage that the final stage then follows, and PINS, if given,
# names the top cell and the block cells whose pins the final stage draws on
# the drawing layers (flow/common/gds_pins.py)
define late_stages
$(1)-cts: $(1)-place
	$$(STAGE) $(2)/cts.stamp $(3)/4_cts.odb \
	  $(2)/place.stamp $$(CTS_SCRIPTS) $(5) -- \
	  bash -c "$$($(4)) do-cts && \
	    $$($(4)) run RUN_SCRIPT=$$(CURDIR)/flow/common/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold && \
	    $(if $(7),$$($(4)) run RUN_SCRIPT=$(7) RUN_LOG_NAME_STEM=4_3_$$(basename $$(notdir $(7))) &&) \
	    $$($(4)) run RUN_SCRIPT=$$(CURDIR)/flow/common/route_report.tcl \
	      RUN_LOG_NAME_STEM=4_figures WFM_REPORT_STAGE=4_cts"

$(1)-route: $(1)-cts
	$$(STAGE) $(2)/route.stamp $(3)/5_route.odb \
	  $(2)/cts.stamp $(6) -- \
	  $$($(4)) do-route

$(1)-final: $(1)-$(if $(8),eco,route)
	$$(STAGE) $(2)/final.stamp $(3)/6_final.gds \
	  $(2)/$(if $(8),eco,route).stamp $$(FINAL_REPORTS) $(if $(9),$$(CURDIR)/flow/common/gds_pins.py) -- \
	  bash -c "env QT_QPA_PLATFORM=offscreen $$($(4)) do-final && \
	    $$($(4)) do-gds && \
	    $(if $(9),env GDS_PINS_FILE=$(3)/6_final.gds GDS_PINS_TOP=$(firstword $(9)) GDS_PINS_BLOCKS='$(wordlist 2,9,$(9))' \
	      klayout -b -r $$(CURDIR)/flow/common/gds_pins.py &&) \
	    $$($(4)) run RUN_SCRIPT=$$(CURDIR)/flow/common/route_report.tcl \
	      RUN_LOG_NAME_STEM=6_figures WFM_REPORT_STAGE=6_final && \
	    env QT_QPA_PLATFORM=offscreen $$($(4)) run RUN_SCRIPT=$$(CURDIR)/flow/common/route_picture.tcl \
	      RUN_LOG_NAME_STEM=6_picture"
endef

$(eval $(call late_stages,chan,$(CHAN_WORK),$(CHAN_RESULTS),CHAN_LATE_ORFS,$(addprefix $(CURDIR)/flow/wfm_channel/,cts_prepare.tcl config.mk)))
$(eval $(call late_stages,top,$(TOP_WORK),$(TOP_RESULTS),TOP_LATE_ORFS,$(addprefix $(CURDIR)/flow/bosten_wfm/,cts_prepare.tcl cts_repair.tcl fclk_trim.tcl setup_after_shift.tcl scan_clock.tcl scan_gap.tcl strip_row.tcl config.mk) $(CURDIR)/flow/common/clock_chain.tcl,$(CURDIR)/flow/bosten_wfm/grt_layers.tcl,$(CURDIR)/flow/bosten_wfm/setup_after_shift.tcl,eco,bosten_wfm wfm_channel))

# The top's ECO on the routed database: threshold-voltage swaps on the paths
# that extracted timing still fails, with no wire moved (flow/common/eco_vt.tcl).
# It starts from the router's 5_3_fillcell.odb each time and writes
# 5_route.odb, which the final stage reads.
# A second session then gives the hold misses that the swaps leave a delay
# cell each and routes the nets that change (flow/common/eco_hold.tcl).
ECO_SCRIPTS = $(addprefix $(CURDIR)/flow/common/,eco_vt.tcl eco_extract.tcl eco_common.tcl slack.tcl clock_chain.tcl \
  eco_hold.tcl eco_hold_find.tcl eco_session.tcl eco_shift_cells.tcl shift_case.tcl supply_tie.tcl) \
  $(addprefix $(CURDIR)/flow/bosten_wfm/,eco_clock_balance.tcl eco_scan_gaps.tcl scan_gap.tcl config.mk) \
  $(CHAN_VIEWS)/wfm_channel_slow_fclk.txt

.PHONY: top-eco
top-eco: top-route
	$(STAGE) $(TOP_WORK)/eco.stamp $(TOP_RESULTS)/5_4_eco.spef \
	  $(TOP_WORK)/route.stamp $(ECO_SCRIPTS) $(wildcard $(CURDIR)/flow/sdc/bosten_wfm/*) -- \
	  bash -c "$(TOP_LATE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	    $(TOP_LATE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold"
