# Project layout checks on the final GDS of both levels

LAYOUT_CHECKS_DIR = $(abspath $(or $(BUILD),build))/checks/layout
LAYOUT_RULES = klayout -b -r $(CURDIR)/scripts/layout_rules.py

.PHONY: layout-checks check-layout-rules-chan check-layout-rules-top check-layout-rules-fault

layout-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-layout-rules-chan || status=1; \
	$(MAKE) --no-print-directory check-layout-rules-top || status=1; \
	$(MAKE) --no-print-directory check-layout-rules-fault || status=1; \
	exit $$status

# Wire widths and short-edge gaps over the whole die
# The top's GDS holds the partition's, merged at each copy by the flow.
check-layout-rules-chan:
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	LAYOUT_GDS="$(CHAN_RESULTS)/6_final.gds" LAYOUT_TOP=wfm_channel LAYOUT_LAYERS="M2 M3 M4 M5" \
	  LAYOUT_REPORT=$(LAYOUT_CHECKS_DIR)/wfm_channel.rpt $(LAYOUT_RULES)

check-layout-rules-top:
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	LAYOUT_GDS="$(TOP_RESULTS)/6_final.gds" LAYOUT_TOP=bosten_wfm LAYOUT_LAYERS="M2 M3 M4 M5 M6 M7" \
	  LAYOUT_REPORT=$(LAYOUT_CHECKS_DIR)/bosten_wfm.rpt $(LAYOUT_RULES)

# The check once on a bad input, where it must fail
check-layout-rules-fault:
	bash scripts/layout_rules_fault.sh $(LAYOUT_CHECKS_DIR)/fault
