# Project checks on the routed layouts, included after the Makefile

# Read this fragment once, whether the Makefile includes it or make is given it
ifndef STA_CHECKS_MK
STA_CHECKS_MK := 1

CHECKS = $(abspath $(or $(BUILD),build))/checks
CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
CHECK_SESSIONS = bash $(CURDIR)/scripts/flat_timing.sh
PARTITION_COPIES := u_chan0 u_chan1 u_chan2 u_chan3

# Ask the flow's configuration of a level for one setting
# The checks read the kit's own sequential views, where the top's flow reads
# copies with the clock gates' held-open condition dropped: the timing checks
# release held gate enables themselves.
flow_setting = $(shell env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -s --no-print-directory \
  -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CHECKS)/settings WFM_LIB_DIR=$(KIT_LIB_DIR) print-$(2) | sed -n 's/^$(2): //p')

# Liberty of the flat design at each corner
# Both levels' lists, less the partition's timing views, since every partition
# copy is read as its own netlist.
CHAN_VIEW_LIBS = %/wfm_channel_slow.lib %/wfm_channel_fast.lib %/wfm_channel_typical.lib
FLAT_SLOW_LIBS = $(sort $(filter-out $(CHAN_VIEW_LIBS),$(call flow_setting,wfm_channel,SLOW_LIB_FILES) \
  $(call flow_setting,bosten_wfm,SLOW_LIB_FILES)))
FLAT_FAST_LIBS = $(sort $(filter-out $(CHAN_VIEW_LIBS),$(call flow_setting,wfm_channel,FAST_LIB_FILES) \
  $(call flow_setting,bosten_wfm,FAST_LIB_FILES)))

BOUNDARY_SPEF = $(CHECKS)/boundary/boundary.spef
CHECK_ENV = WFM_ROOT=$(CURDIR) WFM_CHAN_RESULTS=$(CHAN_RESULTS) WFM_TOP_RESULTS=$(TOP_RESULTS) \
  WFM_SLOW_LIBS='$(FLAT_SLOW_LIBS)' WFM_FAST_LIBS='$(FLAT_FAST_LIBS)' WFM_BOUNDARY_SPEF=$(BOUNDARY_SPEF)

# Join the two halves of every net across a partition edge
STITCH = mkdir -p $(dir $(BOUNDARY_SPEF)) && python3 $(CURDIR)/scripts/flat_timing_stitch.py \
  --top $(TOP_RESULTS)/6_final.spef --partition $(CHAN_RESULTS)/6_final.spef \
  --instances $(PARTITION_COPIES) --out $(BOUNDARY_SPEF)

.PHONY: sta-checks check-flat-timing check-flat-timing-chan check-flat-timing-top \
  check-utilization check-utilization-chan check-utilization-top \
  check-skew check-skew-chan check-skew-top check-gray-skew check-gray-skew-chan \
  check-ir check-ir-chan check-ir-top

# Every check, partition first
# A failing check does not stop the rest, and the target fails at the end.
STA_CHECKS := check-floorplan-final-chan check-floorplan-final-top check-flat-timing-chan check-flat-timing-top check-utilization-chan \
  check-utilization-top check-skew-chan check-skew-top check-gray-skew-chan \
  check-ir-chan check-ir-top

sta-checks:
	@failed=""; \
	for target in $(STA_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "FAIL  sta-checks:$$failed"; \
	  exit 1; \
	fi; \
	echo "PASS  sta-checks: $(words $(STA_CHECKS)) checks"

# Flat timing in every mode at SS and FF
# The top compares hold inside each copy with the partition's own run, so the
# partition runs first, and its failure does not stop the top.
FLAT_MODES := full half shift
FLAT_ENV = $(CHECK_ENV) WFM_HOLD_MARGIN=$(call flow_setting,wfm_channel,HOLD_SLACK_MARGIN) \
  WFM_CHAN_FIGURES=$(CHECKS)/flat_timing/wfm_channel
FLAT_CHAN = $(FLAT_ENV) $(CHECK_SESSIONS) $(CURDIR)/scripts/flat_timing.tcl \
  wfm_channel $(CHECKS)/flat_timing/wfm_channel $(FLAT_MODES)
FLAT_TOP = $(STITCH) && $(FLAT_ENV) $(CHECK_SESSIONS) $(CURDIR)/scripts/flat_timing.tcl \
  bosten_wfm $(CHECKS)/flat_timing/bosten_wfm $(FLAT_MODES)

check-flat-timing:
	status=0; $(FLAT_CHAN) || status=1; $(FLAT_TOP) || status=1; exit $$status

check-flat-timing-chan:
	$(FLAT_CHAN)

check-flat-timing-top:
	$(FLAT_TOP)

# Utilization, channels between partitions and SLVT share
FLOOR_CHAN = mkdir -p $(CHECKS)/utilization && set -o pipefail && \
  WFM_LEVEL=wfm_channel WFM_RESULTS=$(CHAN_RESULTS) \
  WFM_FILL_CELLS='$(call flow_setting,wfm_channel,FILL_CELLS)' \
  $(CHECK_OPENROAD) $(CURDIR)/scripts/floor_figures.tcl 2>&1 | tee $(CHECKS)/utilization/wfm_channel.log
FLOOR_TOP = mkdir -p $(CHECKS)/utilization && set -o pipefail && \
  WFM_LEVEL=bosten_wfm WFM_RESULTS=$(TOP_RESULTS) WFM_CHAN_RESULTS=$(CHAN_RESULTS) \
  WFM_FILL_CELLS='$(call flow_setting,bosten_wfm,FILL_CELLS)' \
  $(CHECK_OPENROAD) $(CURDIR)/scripts/floor_figures.tcl 2>&1 | tee $(CHECKS)/utilization/bosten_wfm.log

check-utilization:
	status=0; ( $(FLOOR_CHAN) ) || status=1; ( $(FLOOR_TOP) ) || status=1; exit $$status

check-utilization-chan:
	$(FLOOR_CHAN)

check-utilization-top:
	$(FLOOR_TOP)

# Clock skew and insertion delay with propagated clocks
# Shift is left out, because no skew or insertion target applies to scan_clk.
SKEW_MODES := full half
SKEW_CHAN = $(CHECK_ENV) $(CHECK_SESSIONS) $(CURDIR)/scripts/clock_skew.tcl \
  wfm_channel $(CHECKS)/skew/wfm_channel $(SKEW_MODES)
SKEW_TOP = $(STITCH) && $(CHECK_ENV) $(CHECK_SESSIONS) $(CURDIR)/scripts/clock_skew.tcl \
  bosten_wfm $(CHECKS)/skew/bosten_wfm $(SKEW_MODES)

check-skew:
	status=0; $(SKEW_CHAN) || status=1; $(SKEW_TOP) || status=1; exit $$status

check-skew-chan:
	$(SKEW_CHAN)

check-skew-top:
	$(SKEW_TOP)

# Gray pointer bit skew
# Every Gray bus lies inside the partition, and the top adds only delay that
# all bits of a bus share.
check-gray-skew: check-gray-skew-chan

check-gray-skew-chan:
	$(CHECK_ENV) $(CHECK_SESSIONS) $(CURDIR)/scripts/gray_skew.tcl \
	  wfm_channel $(CHECKS)/gray_skew/wfm_channel $(SKEW_MODES)

# Static IR drop at the typical corner on the bench's workload
# Each level takes the activity that its own sign-off simulated, so sign-off
# runs first. The top takes each partition copy's power and drop from the
# partition's run, so the partition runs first.
FLAT_TYPICAL_LIBS = $(sort $(filter-out $(CHAN_VIEW_LIBS),$(call flow_setting,wfm_channel,TYPICAL_LIB_FILES) \
  $(call flow_setting,bosten_wfm,ADDITIONAL_LIBS)))
CHAN_ACTIVITY ?= $(abspath $(or $(BUILD),build))/signoff/wfm_channel/activity/activity.tcl
TOP_ACTIVITY ?= $(abspath $(or $(BUILD),build))/signoff/bosten_wfm/activity/activity.tcl
IR_ENV = WFM_ROOT=$(CURDIR) WFM_SET_RC=$(call flow_setting,wfm_channel,SET_RC_TCL) \
  WFM_POWER_NETS='$(call flow_setting,wfm_channel,PWR_NETS_VOLTAGES)' \
  WFM_GROUND_NETS='$(call flow_setting,wfm_channel,GND_NETS_VOLTAGES)' \
  WFM_SUPPLY_VOLTAGE=$(call flow_setting,wfm_channel,TC_VOLTAGE) WFM_CHAN_FIGURES=$(CHECKS)/ir/wfm_channel \
  WFM_GRID_OPENROAD='$(CHECK_OPENROAD)'
IR_CHAN = mkdir -p $(CHECKS)/ir/wfm_channel && set -o pipefail && \
  $(IR_ENV) WFM_LEVEL=wfm_channel WFM_RESULTS=$(CHAN_RESULTS) WFM_OUT=$(CHECKS)/ir/wfm_channel \
  WFM_ACTIVITY=$(CHAN_ACTIVITY) WFM_LIBS='$(FLAT_TYPICAL_LIBS)' \
  $(CHECK_OPENROAD) $(CURDIR)/scripts/ir_drop.tcl 2>&1 | tee $(CHECKS)/ir/wfm_channel/ir_drop.log
IR_TOP = mkdir -p $(CHECKS)/ir/bosten_wfm && set -o pipefail && \
  $(IR_ENV) WFM_LEVEL=bosten_wfm WFM_RESULTS=$(TOP_RESULTS) WFM_OUT=$(CHECKS)/ir/bosten_wfm \
  WFM_ACTIVITY=$(TOP_ACTIVITY) WFM_LIBS='$(FLAT_TYPICAL_LIBS) $(CHAN_VIEWS)/wfm_channel_typical.lib' \
  $(CHECK_OPENROAD) $(CURDIR)/scripts/ir_drop.tcl 2>&1 | tee $(CHECKS)/ir/bosten_wfm/ir_drop.log

check-ir:
	status=0; ( $(IR_CHAN) ) || status=1; ( $(IR_TOP) ) || status=1; exit $$status

check-ir-chan:
	$(IR_CHAN)

check-ir-top:
	$(IR_TOP)

endif
