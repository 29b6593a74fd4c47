# CURSA-EQ build

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

BUILD := build
STAGES := floorplan place cts route finish
previous_place := floorplan
previous_cts := place
previous_route := cts
previous_finish := route
LEVELS := subcarrier_eq cursa_eq
CORNERS := SS FF TT

.PHONY: all FORCE
all: place-subcarrier_eq

# Level inputs
# A level reads rtl/LEVEL.f where that list exists, else every RTL file, and
# synthesis picks the modules below its top.
rtl_files = $(if $(wildcard rtl/$(1).f),$(shell grep -v '^\s*\#' rtl/$(1).f),$(sort $(wildcard rtl/*.sv)))
sdc_file = $(wildcard constraints/$(1).drivers.sdc) $(or $(wildcard constraints/$(1).func.sdc),$(BUILD)/flowtest/$(1).func.sdc)

MACROS_subcarrier_eq := fakeram7_64x28
BLACKBOXES_subcarrier_eq :=
SCAN_PORTS_subcarrier_eq := scan_out

MACROS_cursa_eq := fakeregfile_128x64 fakeram7_64x28
BLACKBOXES_cursa_eq := subcarrier_eq
SCAN_PORTS_cursa_eq := scan_out

-include flow/cursa_eq.mk

# Content stamps
# A stamp holds the hash of a step's inputs and is rewritten only when that
# hash changes, so a step reruns on new content and never on a new date.
define stamp
	@mkdir -p $(dir $@)
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) inputs changed"; fi
endef

# Rules of one level
define level_rules
$(1)_dir := $(BUILD)/$(1)
$(1)_rtl = $$(call rtl_files,$(1))
$(1)_sdc = $$(call sdc_file,$(1))
$(1)_flow = $$(wildcard flow/common/*.tcl) flow/$(1)/setup.tcl
$(1)_env = LEVEL=$(1) FLOW_DIR=flow BUILD_DIR=$$(abspath $$($(1)_dir)) \
	NETLIST=$$($(1)_dir)/synth/$(1).v SDC="$$($(1)_sdc)" THREADS=$(THREADS)

.PHONY: synth-$(1) views-$(1) equiv-$(1) check-$(1) clean-$(1)

$$($(1)_dir)/stamps/synth: FORCE
	$$(call stamp,$$($(1)_rtl) $$($(1)_sdc) $(SYNTH_SCRIPT) tools/tools.mk flow/common/kit.tcl $(BLOCK_LIBERTY_$(1)),$(1) $(MACROS_$(1)) $(BLACKBOXES_$(1)))

$$($(1)_dir)/synth/$(1).v: $$($(1)_dir)/stamps/synth
	@mkdir -p $$(@D)
	@printf '%s\n' $$($(1)_rtl) > $$(@D)/rtl.f
	@echo "synth: $(1)"
	@rm -rf $$(@D)/stages
	env SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_RTL_LIST=$$(@D)/rtl.f SYNTH_SDC="$$($(1)_sdc)" \
		SYNTH_MACROS="$(MACROS_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
		SYNTH_BLOCK_LIBERTY="$(BLOCK_LIBERTY_$(1))" \
		FLOW_COMMON=flow/common THREADS=$(THREADS) \
		$(SYNTH) $(SYNTH_SCRIPT) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; rm -f $$@; exit 1; }
	@grep -h 'FLOW-040' $$(@D)/synth.log
	@cp $$@ $$($(1)_dir)/synth.v

synth-$(1): $$($(1)_dir)/synth/$(1).v

$$($(1)_dir)/stamps/floorplan: $$($(1)_dir)/synth/$(1).v FORCE
	$$(call stamp,$$< $$($(1)_sdc) $$($(1)_flow) $$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl) $$(EXTRA_floorplan_$(1)),$(1))

$$(foreach stage,$(wordlist 2,$(words $(STAGES)),$(STAGES)),$$(eval $$(call stage_stamp,$(1),$$(stage))))
$$(foreach stage,$(STAGES),$$(eval $$(call stage_rule,$(1),$$(stage))))

views-$(1): $$($(1)_dir)/$(1)_SS.lib

$$($(1)_dir)/stamps/views: $$($(1)_dir)/$$(VIEW_STAGE_$(1)).odb FORCE
	$$(call stamp,$$< $$($(1)_sdc) $$($(1)_flow) flow/common/views.tcl,$(1))

$$($(1)_dir)/$(1)_SS.lib: $$($(1)_dir)/stamps/views
	@for corner in $(CORNERS); do \
		echo "views: $(1) $$$$corner"; \
		env $$($(1)_env) CORNER=$$$$corner VIEW_STAGE=$$(VIEW_STAGE_$(1)) \
			$(PNR) -log $$($(1)_dir)/views_$$$$corner.log flow/common/views.tcl > /dev/null 2>&1 \
			|| { tail -20 $$($(1)_dir)/views_$$$$corner.log; exit 1; }; \
	done

equiv-$(1): $$($(1)_dir)/$$(EQUIV_STAGE_$(1)).odb
	env EQUIV_TOP=$(1) EQUIV_RTL_LIST=$$($(1)_dir)/synth/rtl.f EQUIV_NETLIST=$$($(1)_dir)/$$(EQUIV_STAGE_$(1)).v \
		EQUIV_STAGES=$$($(1)_dir)/synth/stages EQUIV_DIR=$$($(1)_dir)/equiv \
		EQUIV_MACROS="$(MACROS_$(1))" EQUIV_BLACKBOXES="$(BLACKBOXES_$(1))" \
		EQUIV_REMOVE_PORTS="$(SCAN_PORTS_$(1))" EQUIV_CONSTANTS="scan_en: 0" \
		EQUIV_IGNORED_CELLS="$(PHYSICAL_CELLS)" THREADS=$(THREADS) \
		$(EQUIV)

check-$(1): $$($(1)_dir)/place.odb
	env $$($(1)_env) $(PNR) -log $$($(1)_dir)/check_floorplan.log scripts/check_floorplan.tcl

clean-$(1):
	rm -rf $$($(1)_dir)
endef

# Stamp of a later stage: the database before it and its script
define stage_stamp
$$($(1)_dir)/stamps/$(2): $$($(1)_dir)/$(previous_$(2)).odb FORCE
	$$(call stamp,$$< $$($(1)_sdc) $$($(1)_flow) $$(wildcard flow/$(1)/$(2).tcl) $$(EXTRA_$(2)_$(1)),$(1))
endef

# Layout stage: one session that saves a database and a DEF
define stage_rule
.PHONY: $(2)-$(1)
$(2)-$(1): $$($(1)_dir)/$(2).odb

$$($(1)_dir)/$(2).odb: $$($(1)_dir)/stamps/$(2)
	@test -f flow/$(1)/$(2).tcl || { echo "$(2)-$(1): flow/$(1)/$(2).tcl is not written yet"; exit 1; }
	@echo "$(2): $(1)"
	env $$($(1)_env) $(PNR) -log $$($(1)_dir)/$(2).log flow/$(1)/$(2).tcl > /dev/null 2>&1 \
		|| { tail -30 $$($(1)_dir)/$(2).log; rm -f $$@; exit 1; }
	@grep -h '^$(2): ' $$($(1)_dir)/$(2).log
endef

VIEW_STAGE_subcarrier_eq ?= place
EQUIV_STAGE_subcarrier_eq ?= place
VIEW_STAGE_cursa_eq ?= place
EQUIV_STAGE_cursa_eq ?= place
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Floorplan check
# The bad case must fail, so the check is seen to catch a broken layout.
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: check-subcarrier_eq check-floorplan-bad

check-floorplan-bad:
	@mkdir -p $(BUILD)/flowtest
	@for case in check_floorplan_bad check_floorplan_unparsed; do \
		echo "check-floorplan-bad: expecting a failure on tests/cases/$$case"; \
		if env LEVEL=subcarrier_eq FLOW_DIR=flow BUILD_DIR=$(abspath tests/cases)/$$case \
			$(PNR) scripts/check_floorplan.tcl > $(BUILD)/flowtest/$$case.log 2>&1; then \
			echo "check-floorplan-bad: $$case passed, which it must not"; exit 1; \
		fi; \
		grep -h '^FAIL' $(BUILD)/flowtest/$$case.log | head -3; \
	done
	@echo "check-floorplan-bad: both bad cases failed as expected"

FORCE:
