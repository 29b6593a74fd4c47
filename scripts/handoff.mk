# Hand-off views

# Folders
# HANDOFF_FROM names a folder of levels that were built and signed off
# already. The views are then taken from it as they are, and nothing is
# built. The parasitics come from the sign-off runs in its signoff folder.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_FROM ?=
HANDOFF_LEVELS := subcarrier_eq cursa_eq
HANDOFF_CORNERS := SS TT FF
HANDOFF_CLOCK_CORNERS := SS FF
HANDOFF_PYTHON ?= python3
handoff_source = $(or $(HANDOFF_FROM),$(BUILD))
handoff_signoff = $(handoff_source)/signoff
handoff_work = $(CHECK_DIR)/handoff
handoff_manifest = $(HANDOFF_DIR)/manifest.txt

# Build both levels
# The top's GDS merges the partition's, so the partition's must exist first.
ifeq ($(HANDOFF_FROM),)
handoff_builds := $(foreach level,$(HANDOFF_LEVELS),finish-$(level) views-$(level) gds-$(level))
$(BUILD)/cursa_eq/stamps/gds: $(BUILD)/subcarrier_eq/final.gds
else
handoff_builds :=
endif

# Views of one level
# Each entry is the file that is taken and its name in the hand-off. The
# constraints are the copies that the views rule made, with the Tcl files
# that they source. The SPEF files are those that the level's sign-off run
# extracted and timed, not the flow's own, whose vias carry no resistance.
handoff_sourced = $(foreach file,$(notdir $(wildcard constraints/*.tcl)),\
	$(if $(shell grep -l '$(file)' constraints/$(1).*.sdc 2>/dev/null),$(file)))
handoff_views = $(addprefix $(handoff_source)/$(1)/,final.gds:$(1).gds $(1).lef:$(1).lef final.v:$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib:$(1)_$(corner).lib) \
	$(foreach file,$(notdir $(wildcard constraints/$(1).*.sdc)) $(call handoff_sourced,$(1)),$(file):$(file))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_signoff)/$(1)/parasitics/$(corner).spef:$(1)_$(corner).spef)
handoff_expected = $(foreach level,$(HANDOFF_LEVELS),$(foreach view,$(call handoff_views,$(level)),$(level)/$(lastword $(subst :, ,$(view))))) \
	$(foreach corner,$(HANDOFF_CLOCK_CORNERS),clock_report_$(corner).txt)

# Check the sign-off runs
# Each must exist with its netlist and the parasitics of every corner, and
# must have timed the final.def that is handed off. A level rebuilt since
# its sign-off run stops the hand-off here.
.PHONY: handoff handoff-bad handoff-signoff $(foreach corner,$(HANDOFF_CLOCK_CORNERS),handoff-clock-$(corner))

handoff-signoff: $(handoff_builds)
	@echo "handoff: checking the sign-off runs in $(handoff_signoff)"
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py --check-signoff --source $(handoff_source) \
		--signoff $(handoff_signoff) $(handoff_expected) \
		|| { echo "handoff: the views need a sign-off run of each level's final layout (make signoff)"; exit 1; }

# Clock report, one session a corner
# It reads what the project checks read after make signoff, the sign-off
# runs' netlists and parasitics, so that its figures are the signed-off ones.
# A limit miss still gives a whole table, which is handed off with its
# result line, so the report goes on with exit 1. Exit 2 means that the
# table could not be completed, and stops the hand-off.
handoff_clock_env = CHECK_CORNER=$(1) CHECK_DIR=$(abspath $(handoff_work)) \
	CHECK_TOP_NETLIST=$(handoff_signoff)/cursa_eq/layout/final.v \
	CHECK_PARTITION_NETLIST=$(handoff_signoff)/subcarrier_eq/layout/final.v \
	CHECK_TOP_SPEF=$(handoff_signoff)/cursa_eq/parasitics/$(1).spef \
	CHECK_PARTITION_SPEF=$(handoff_signoff)/subcarrier_eq/parasitics/$(1).spef

$(foreach corner,$(HANDOFF_CLOCK_CORNERS),handoff-clock-$(corner)): handoff-clock-%: handoff-signoff
	@$(foreach level,$(HANDOFF_LEVELS),$(if $(filter final,$(VIEW_STAGE_$(level))),,\
		echo "handoff: views of $(level) come from the $(VIEW_STAGE_$(level)) stage, not from final"; exit 1;))
	@mkdir -p $(handoff_work)
	@rm -f $(handoff_work)/clock_report_$*.txt
	@echo "handoff: clock report at $* on the sign-off runs in $(handoff_signoff)"
	@env $(call handoff_clock_env,$*) $(CHECK_TIMEOUT) $(PNR) scripts/clock_report.tcl \
		> $(handoff_work)/clock_report_$*.log 2>&1; status=$$?; \
	grep -h '^clock_report: \(PASS\|FAIL\)' $(handoff_work)/clock_report_$*.log; \
	if [ $$status -gt 1 ] || [ ! -f $(handoff_work)/clock_report_$*.txt ]; then \
		echo "handoff: the clock report at $* is incomplete (exit $$status), log in $(handoff_work)/clock_report_$*.log"; \
		exit 1; \
	fi

# Collect and list the views
# A missing file is reported and left for the manifest script, which fails
# on it, so that one run names every missing view.
handoff: $(foreach corner,$(HANDOFF_CLOCK_CORNERS),handoff-clock-$(corner)) handoff-bad
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level))
	@echo "handoff: collecting views from $(handoff_source) into $(HANDOFF_DIR)"
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach view,$(call handoff_views,$(level)),\
		$(call handoff_copy,$(firstword $(subst :, ,$(view))),$(HANDOFF_DIR)/$(level)/$(lastword $(subst :, ,$(view))))))
	@$(foreach corner,$(HANDOFF_CLOCK_CORNERS),\
		$(call handoff_copy,$(handoff_work)/clock_report_$(corner).txt,$(HANDOFF_DIR)/clock_report_$(corner).txt))
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --manifest $(handoff_manifest) \
		--source $(handoff_source) --signoff $(handoff_signoff) $(if $(HANDOFF_FROM),--as-found) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' \
		$(handoff_expected)
	@echo "handoff: views and manifest in $(HANDOFF_DIR)"

define handoff_copy
if [ -f $(1) ]; then cp $(1) $(2); else echo "handoff: missing $(1)"; fi;
endef

# Bad inputs of the manifest
# The first case lacks a SPEF and holds an incomplete clock report, and the
# manifest script must fail on both. In the second, the partition's sign-off
# run timed another layout and lacks the TT parasitics, and the top
# has no sign-off run at all.
handoff_bad_case := tests/cases/handoff_missing_view
handoff_bad_log = $(CHECK_DIR)/bad/handoff_manifest.log
handoff_stale_case := tests/cases/handoff_signoff_missing
handoff_stale_log = $(CHECK_DIR)/bad/handoff_signoff.log

handoff-bad:
	@mkdir -p $(dir $(handoff_bad_log))
	@echo "handoff-bad: expecting a failure on $(handoff_bad_case)"
	@if $(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir $(handoff_bad_case) \
		--manifest $(CHECK_DIR)/bad/handoff_manifest.txt --source $(handoff_bad_case) \
		subcarrier_eq/subcarrier_eq_SS.spef subcarrier_eq/subcarrier_eq_FF.spef clock_report_SS.txt \
		> $(handoff_bad_log) 2>&1; then \
		echo "handoff-bad: the manifest passed a folder without a SPEF"; exit 1; \
	fi
	@grep -q 'subcarrier_eq_FF.spef: missing' $(handoff_bad_log) && grep -q 'clock_report_SS.txt: Result: INCOMPLETE' $(handoff_bad_log) \
		|| { echo "handoff-bad: the expected faults were not named, see $(handoff_bad_log)"; exit 1; }
	@grep -h 'FAIL' $(handoff_bad_log)
	@echo "handoff-bad: expecting a failure on $(handoff_stale_case)"
	@if $(HANDOFF_PYTHON) scripts/handoff_manifest.py --check-signoff --source $(handoff_stale_case) \
		--signoff $(handoff_stale_case)/signoff $(foreach level,$(HANDOFF_LEVELS),\
			$(foreach corner,$(HANDOFF_CORNERS),$(level)/$(level)_$(corner).spef)) \
		> $(handoff_stale_log) 2>&1; then \
		echo "handoff-bad: the sign-off check passed runs that are stale or missing"; exit 1; \
	fi
	@grep -q 'subcarrier_eq: the sign-off run timed another layout' $(handoff_stale_log) \
		&& grep -q 'subcarrier_eq/parasitics/TT.spef: missing' $(handoff_stale_log) \
		&& grep -q 'cursa_eq/report.json: missing' $(handoff_stale_log) \
		&& grep -q 'cursa_eq/parasitics/SS.spef: missing' $(handoff_stale_log) \
		|| { echo "handoff-bad: the expected faults were not named, see $(handoff_stale_log)"; exit 1; }
	@grep -h 'FAIL' $(handoff_stale_log)

checks-bad: handoff-bad
