# Hand-off views, included by the root Makefile after flow.mk

HANDOFF = $(abspath $(or $(BUILD),build))/handoff
HANDOFF_THREADS ?= 2

# Final stages ahead of the views
# A results folder given on the make command line (a reference run, for
# example) is taken as it stands, and no stage runs for it.
HANDOFF_CHAN_AFTER = $(if $(filter command line,$(origin CHAN_RESULTS)),,chan-final)
HANDOFF_TOP_AFTER = $(if $(filter command line,$(origin TOP_RESULTS)),,top-final)

# Liberty of each corner
# The partition's lists with the clock gate copies from icg_liberty.sh, as the
# top's flow reads them, so that no register behind a held-open gate drops out
# of a view. The top adds its pool macro here and the partition's view of the
# mode in the sessions.
HANDOFF_SEQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
handoff_libs = $(foreach file,$(call flow_setting,wfm_channel,$(1)_LIB_FILES),$(if $(findstring _SEQ_,$(notdir $(file))),$(TOP_LIB_DIR)/$(notdir $(file)),$(file)))
HANDOFF_POOL_LIB = $(KIT_LIB_DIR)/fakeregfile_128x64.lib
HANDOFF_ENV = WFM_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  WFM_VIEW_MAX_TRANSITION=$(VIEW_MAX_TRANSITION) \
  WFM_KIT_SLOW_LIBS='$(call handoff_libs,SLOW)' WFM_KIT_TYPICAL_LIBS='$(call handoff_libs,TYPICAL)' \
  WFM_KIT_FAST_LIBS='$(call handoff_libs,FAST)'
HANDOFF_TOP_ENV = WFM_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  WFM_VIEW_MAX_TRANSITION=$(VIEW_MAX_TRANSITION) \
  WFM_KIT_SLOW_LIBS='$(call handoff_libs,SLOW) $(HANDOFF_POOL_LIB)' \
  WFM_KIT_TYPICAL_LIBS='$(call handoff_libs,TYPICAL) $(HANDOFF_POOL_LIB)' \
  WFM_KIT_FAST_LIBS='$(call handoff_libs,FAST) $(HANDOFF_POOL_LIB)' \
  WFM_CHAN_VIEWS=$(HANDOFF)/wfm_channel
HANDOFF_SCRIPTS = $(addprefix $(CURDIR)/flow/common/,handoff.sh handoff_views.tcl physical_cells.tcl icg_liberty.sh \
  view_limits.tcl)

.PHONY: handoff handoff-chan handoff-top

handoff: handoff-chan handoff-top

# Partition views
handoff-chan: $(HANDOFF_CHAN_AFTER) $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(HANDOFF)
	@$(STAGE) $(HANDOFF)/wfm_channel.stamp $(HANDOFF)/wfm_channel/wfm_channel_shift_fast.lib \
	  $(addprefix $(CHAN_RESULTS)/,6_final.odb 6_final.gds 6_final.spef) \
	  $(HANDOFF_SCRIPTS) $(wildcard $(CURDIR)/flow/sdc/wfm_channel/*) -- \
	  env $(HANDOFF_ENV) WFM_RESULTS=$(CHAN_RESULTS) \
	    bash $(CURDIR)/flow/common/handoff.sh wfm_channel $(HANDOFF)/wfm_channel

# Top views, timed with the partition's views of each mode
handoff-top: handoff-chan $(HANDOFF_TOP_AFTER)
	@$(STAGE) $(HANDOFF)/bosten_wfm.stamp $(HANDOFF)/bosten_wfm/bosten_wfm_shift_fast.lib \
	  $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.spef) $(HANDOFF)/wfm_channel.stamp \
	  $(HANDOFF_SCRIPTS) $(wildcard $(CURDIR)/flow/sdc/bosten_wfm/*) -- \
	  env $(HANDOFF_TOP_ENV) WFM_RESULTS=$(TOP_RESULTS) \
	    bash $(CURDIR)/flow/common/handoff.sh bosten_wfm $(HANDOFF)/bosten_wfm

# Read-back of the views
# Each level's ports are timed by its Liberty in a wrapper, with both levels'
# LEF and Liberty loaded, and by its routed netlist with SPEF. At every port
# the view may give at most HANDOFF_TOLERANCE ps more slack than the netlist
# and at most HANDOFF_PESSIMISM ps less. The names in the netlist and the
# SPEF must match the layout's DEF.
HANDOFF_TOLERANCE ?= 10
HANDOFF_PESSIMISM ?= 25
HANDOFF_CHECK = $(abspath $(or $(BUILD),build))/checks/handoff
HANDOFF_LEFS = $(call flow_setting,wfm_channel,TECH_LEF) $(call flow_setting,wfm_channel,SC_LEF) \
  $(call flow_setting,wfm_channel,ADDITIONAL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
HANDOFF_CHECK_ENV = $(HANDOFF_TOP_ENV) WFM_TOLERANCE=$(HANDOFF_TOLERANCE) WFM_PESSIMISM=$(HANDOFF_PESSIMISM) \
  WFM_LEFS='$(HANDOFF_LEFS)'

.PHONY: check-handoff check-handoff-chan check-handoff-top

check-handoff:
	status=0; $(MAKE) --no-print-directory check-handoff-chan || status=1; \
	  $(MAKE) --no-print-directory check-handoff-top || status=1; exit $$status

check-handoff-chan: $(HANDOFF_SEQ_LIBS)
	@env $(HANDOFF_CHECK_ENV) WFM_DEF=$(CHAN_RESULTS)/6_final.def \
	  bash $(CURDIR)/scripts/handoff_check.sh wfm_channel $(HANDOFF) $(HANDOFF_CHECK)/wfm_channel

check-handoff-top: $(HANDOFF_SEQ_LIBS)
	@env $(HANDOFF_CHECK_ENV) WFM_DEF=$(TOP_RESULTS)/6_final.def \
	  bash $(CURDIR)/scripts/handoff_check.sh bosten_wfm $(HANDOFF) $(HANDOFF_CHECK)/bosten_wfm
