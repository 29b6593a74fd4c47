# Hand-off views

# Folders
# HANDOFF_FROM names a folder of levels that were built and signed off
# already. The views are then taken from it as they are, and nothing is
# built. The parasitics come from the sign-off runs in its signoff folder.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_FROM ?=
# A variant (a speed grade or a derivative) has a folder of its own.
HANDOFF_LEVELS := subcarrier_eq cursa_eq $(GRADE_LEVELS) $(DERIVATIVE_LEVELS)
HANDOFF_GRADES := base $(VARIANTS)
HANDOFF_CORNERS := SS TT FF
HANDOFF_CLOCK_CORNERS := SS FF
HANDOFF_PYTHON ?= python3
handoff_source = $(or $(HANDOFF_FROM),$(BUILD))
handoff_signoff = $(handoff_source)/signoff
handoff_work = $(CHECK_DIR)/handoff
handoff_manifest = $(HANDOFF_DIR)/manifest.txt

# Build every level
# The top's GDS merges the partition's, so the partition's must exist first.
ifeq ($(HANDOFF_FROM),)
handoff_builds := $(foreach level,$(HANDOFF_LEVELS),finish-$(level) views-$(level) gds-$(level))
else
handoff_builds :=
endif

# Views of one level
# Each entry is the file that is taken and its name in the hand-off. A
# grade's level goes in a folder of its own, with the views named after the
# module. The constraints are the copies that the views rule made, the
# grade's own among them, with the Tcl files that they source. The SPEF
# files are those that the level's sign-off run extracted and timed, not the
# flow's own, whose vias carry no resistance.
handoff_sourced = $(foreach file,$(notdir $(wildcard constraints/*.tcl)),\
	$(if $(shell grep -l '$(file)' constraints/$(1).*.sdc 2>/dev/null),$(file)))
handoff_constraints = $(notdir $(wildcard constraints/$(call module_of,$(1)).*.sdc) $(filter constraints/grade_%,$(call sdc_file,$(1)))) \
	$(call handoff_sourced,$(call module_of,$(1)))
handoff_views = $(addprefix $(handoff_source)/$(1)/,final.gds:$(call module_of,$(1)).gds \
	$(addsuffix :$(call module_of,$(1)).lef,$(call module_of,$(1)).lef) final.v:$(call module_of,$(1)).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(call module_of,$(1))_$(corner).lib:$(call module_of,$(1))_$(corner).lib) \
	$(foreach file,$(call handoff_constraints,$(1)),$(file):$(file))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_signoff)/$(1)/parasitics/$(corner).spef:$(call module_of,$(1))_$(corner).spef)
handoff_clock_name = clock_report_$(if $(filter base,$(1)),,$(1)_)$(2).txt
handoff_expected = $(foreach level,$(HANDOFF_LEVELS),$(foreach view,$(call handoff_views,$(level)),$(level)/$(lastword $(subst :, ,$(view))))) \
	$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CLOCK_CORNERS),$(call handoff_clock_name,$(grade),$(corner))))

# Check the sign-off runs
# Each must exist with its netlist and the parasitics of every corner, and
# must have timed the final.def that is handed off. A level rebuilt since
# its sign-off run stops the hand-off here.
.PHONY: handoff handoff-bad handoff-signoff $(foreach corner,$(HANDOFF_CLOCK_CORNERS),handoff-clock-$(corner))

handoff-signoff: $(handoff_builds)
	@echo "handoff: checking the sign-off runs in $(handoff_signoff)"
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py --check-signoff --source $(handoff_source) \
		--signoff $(handoff_signoff) $(addprefix --grade ,$(VARIANTS)) $(handoff_expected) \
		|| { echo "handoff: the views need a sign-off run of each level's final layout (make signoff)"; exit 1; }

# Clock report, one session a corner and grade
# It reads what the project checks read after make signoff, the sign-off
# runs' netlists and parasitics, so that its figures are the signed-off ones.
# A limit miss still gives a whole table, which is handed off with its
# result line, so the report goes on with exit 1. Exit 2 means that the
# table could not be completed, and stops the hand-off.
handoff_suffix = $(if $(filter base,$(1)),,_$(1))
handoff_clock_env = CHECK_CORNER=$(2) CHECK_DIR=$(abspath $(handoff_work))/$(1) \
	CHECK_SDC_GRADE=$(if $(filter $(1),$(GRADES)),constraints/grade_$(1).sdc) \
	CHECK_TOP_NETLIST=$(handoff_signoff)/cursa_eq$(call handoff_suffix,$(1))/layout/final.v \
	CHECK_PARTITION_NETLIST=$(handoff_signoff)/subcarrier_eq$(call handoff_suffix,$(1))/layout/final.v \
	CHECK_TOP_SPEF=$(handoff_signoff)/cursa_eq$(call handoff_suffix,$(1))/parasitics/$(2).spef \
	CHECK_PARTITION_SPEF=$(handoff_signoff)/subcarrier_eq$(call handoff_suffix,$(1))/parasitics/$(2).spef
handoff_clock_targets := $(foreach grade,$(HANDOFF_GRADES),$(addprefix handoff-clock-$(grade)-,$(HANDOFF_CLOCK_CORNERS)))

$(handoff_clock_targets): handoff-clock-%: handoff-signoff
	@$(foreach level,$(HANDOFF_LEVELS),$(if $(filter final,$(VIEW_STAGE_$(level))),,\
		echo "handoff: views of $(level) come from the $(VIEW_STAGE_$(level)) stage, not from final"; exit 1;))
	@grade=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	mkdir -p $(handoff_work)/$$grade; rm -f $(handoff_work)/$$grade/clock_report_$$corner.txt; \
	echo "handoff: clock report of grade $$grade at $$corner on the sign-off runs in $(handoff_signoff)"
	@env $(call handoff_clock_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) $(CHECK_TIMEOUT) $(PNR) \
		scripts/clock_report.tcl > $(handoff_work)/clock_report_$*.log 2>&1; status=$$?; \
	grep -h '^clock_report: \(PASS\|FAIL\)' $(handoff_work)/clock_report_$*.log; \
	if [ $$status -gt 1 ] || [ ! -f $(handoff_work)/$(word 1,$(subst -, ,$*))/clock_report_$(word 2,$(subst -, ,$*)).txt ]; then \
		echo "handoff: the clock report $* is incomplete (exit $$status), log in $(handoff_work)/clock_report_$*.log"; \
		exit 1; \
	fi

# Collect and list the views
# A missing file is reported and left for the manifest script, which fails
# on it, so that one run names every missing view. Each derivative's
# abstract is then read back against the four-tap part's, as an integrator
# would swap one for the other: the same pins, directions, edges and order.
handoff: $(handoff_clock_targets) handoff-bad
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level))
	@echo "handoff: collecting views from $(handoff_source) into $(HANDOFF_DIR)"
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach view,$(call handoff_views,$(level)),\
		$(call handoff_copy,$(firstword $(subst :, ,$(view))),$(HANDOFF_DIR)/$(level)/$(lastword $(subst :, ,$(view))))))
	@$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CLOCK_CORNERS),\
		$(call handoff_copy,$(handoff_work)/$(grade)/clock_report_$(corner).txt,$(HANDOFF_DIR)/$(call handoff_clock_name,$(grade),$(corner)))))
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --manifest $(handoff_manifest) \
		--source $(handoff_source) --signoff $(handoff_signoff) $(if $(HANDOFF_FROM),--as-found) $(addprefix --grade ,$(VARIANTS)) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' \
		$(handoff_expected)
	@$(foreach level,$(DERIVATIVE_LEVELS),\
		$(CHECK_PYTHON) scripts/pin_order.py $(HANDOFF_DIR)/$(call module_of,$(level))/$(call module_of,$(level)).lef \
			$(HANDOFF_DIR)/$(level)/$(call module_of,$(level)).lef > $(HANDOFF_DIR)/readback_$(level).txt \
		|| { cat $(HANDOFF_DIR)/readback_$(level).txt; echo "handoff: the abstract of $(level) leaves the four-tap part's pins"; exit 1; }; \
		grep -h 'outline\|PASS\|layer' $(HANDOFF_DIR)/readback_$(level).txt | sed 's/^/handoff: /';)
	@echo "handoff: views and manifest in $(HANDOFF_DIR)"

define handoff_copy
if [ -f $(1) ]; then cp $(1) $(2); else echo "handoff: missing $(1)"; fi;
endef

# Bad inputs of the manifest
# The first case lacks a SPEF and holds an incomplete clock report, and the
# manifest script must fail on both. In the second, the partition's sign-off
# run timed another layout and lacks the TT parasitics, and the top
# has no sign-off run at all. The third holds two tops changed in metal
# only, whose runs record the base's final.def as well: the 1.125 GHz top's
# source holds the base's layout, and the 1.2 GHz top's run records the
# base's alone.
handoff_bad_case := tests/cases/handoff_missing_view
handoff_bad_log = $(CHECK_DIR)/bad/handoff_manifest.log
handoff_stale_case := tests/cases/handoff_signoff_missing
handoff_stale_log = $(CHECK_DIR)/bad/handoff_signoff.log
handoff_metal_case := tests/cases/handoff_metal_base
handoff_metal_log = $(CHECK_DIR)/bad/handoff_metal.log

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
		--signoff $(handoff_stale_case)/signoff $(addprefix --grade ,$(VARIANTS)) $(foreach level,$(HANDOFF_LEVELS),\
			$(foreach corner,$(HANDOFF_CORNERS),$(level)/$(call module_of,$(level))_$(corner).spef)) \
		> $(handoff_stale_log) 2>&1; then \
		echo "handoff-bad: the sign-off check passed runs that are stale or missing"; exit 1; \
	fi
	@grep -q 'subcarrier_eq: the sign-off run timed another layout' $(handoff_stale_log) \
		&& grep -q 'subcarrier_eq/parasitics/TT.spef: missing' $(handoff_stale_log) \
		&& grep -q 'cursa_eq/report.json: missing' $(handoff_stale_log) \
		&& grep -q 'cursa_eq/parasitics/SS.spef: missing' $(handoff_stale_log) \
		|| { echo "handoff-bad: the expected faults were not named, see $(handoff_stale_log)"; exit 1; }
	@grep -h 'FAIL' $(handoff_stale_log)
	@echo "handoff-bad: expecting a failure on $(handoff_metal_case)"
	@if $(HANDOFF_PYTHON) scripts/handoff_manifest.py --check-signoff --source $(handoff_metal_case) \
		--signoff $(handoff_metal_case)/signoff $(addprefix --grade ,$(VARIANTS)) cursa_eq/cursa_eq_SS.spef \
		$(foreach grade,$(GRADES),cursa_eq_$(grade)/cursa_eq_SS.spef) > $(handoff_metal_log) 2>&1; then \
		echo "handoff-bad: the sign-off check took a base's layout for the top's own"; exit 1; \
	fi
	@grep -q 'signoff/cursa_eq: the sign-off run timed another layout' $(handoff_metal_log) \
		&& grep -q 'cursa_eq_1g2/report.json: records no layout of cursa_eq_1g2 under build/cursa_eq_1g2/final.def' $(handoff_metal_log) \
		|| { echo "handoff-bad: the expected faults were not named, see $(handoff_metal_log)"; exit 1; }
	@grep -h 'FAIL' $(handoff_metal_log)

checks-bad: handoff-bad
