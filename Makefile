# CURSA-EQ build

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
CHECK_PYTHON ?= python3

# Kit layouts for the GDS
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LYT := $(KIT_DIR)/KLayout/asap7.lyt
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_CELL_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fakeram.*
GDS_SCRIPT := scripts/def_to_gds.py

BUILD := build
STAGES := floorplan place cts route eco finish
previous_place := floorplan
previous_cts := place
previous_route := cts
previous_eco := route
previous_finish := eco
LEVELS := subcarrier_eq cursa_eq
CORNERS := SS FF TT

# Speed grades
# The 1.125 GHz grade builds each level under its module's name. Another
# grade builds the same module from the same netlist as LEVEL_GRADE, in a
# folder of its own, with constraints/grade_GRADE.sdc read ahead of the
# level's constraints and flow/LEVEL/setup_GRADE.tcl after its settings.
GRADES := 1g2
GRADE_LEVELS := $(foreach grade,$(GRADES),$(addsuffix _$(grade),$(LEVELS)))
grade_of = $(firstword $(foreach grade,$(GRADES),$(if $(filter %_$(grade),$(1)),$(grade))))

# Derivatives
# A derivative builds the same RTL with the defines of its design
# description (designs/LEVEL_NAME.json), so it has a netlist of its own as
# well as its own folder, settings (flow/LEVEL/setup_NAME.tcl) and outline.
# The flow takes a derivative's name where it takes a grade's.
DERIVATIVES := t3
DERIVATIVE_DEFINES_t3 := CURSA_NUM_TAPS=3
DERIVATIVE_LEVELS := $(foreach derivative,$(DERIVATIVES),$(addsuffix _$(derivative),$(LEVELS)))
derivative_of = $(firstword $(foreach derivative,$(DERIVATIVES),$(if $(filter %_$(derivative),$(1)),$(derivative))))

# A variant is a grade or a derivative.
VARIANTS := $(GRADES) $(DERIVATIVES)
VARIANT_LEVELS := $(GRADE_LEVELS) $(DERIVATIVE_LEVELS)
variant_of = $(firstword $(foreach variant,$(VARIANTS),$(if $(filter %_$(variant),$(1)),$(variant))))
module_of = $(if $(call variant_of,$(1)),$(patsubst %_$(call variant_of,$(1)),%,$(1)),$(1))
variant_suffix = $(if $(call variant_of,$(1)),_$(call variant_of,$(1)))
# The level whose synthesis a level lays out
netlist_level = $(if $(call derivative_of,$(1)),$(1),$(call module_of,$(1)))
# Defines of a level's design, read from its design description
design_defines = $(CHECK_PYTHON) scripts/design_defines.py designs/$(1).json

.PHONY: all FORCE
all: place-subcarrier_eq

# Level inputs
# A level reads rtl/LEVEL.f where that list exists, else every RTL file, and
# synthesis picks the modules below its top.
rtl_files = $(if $(wildcard rtl/$(1).f),$(shell grep -v '^\s*\#' rtl/$(1).f),$(sort $(wildcard rtl/*.sv)))
sdc_file = $(wildcard constraints/$(call module_of,$(1)).drivers.sdc) $(addprefix constraints/grade_,$(addsuffix .sdc,$(call grade_of,$(1)))) \
	$(or $(wildcard constraints/$(call module_of,$(1)).func.sdc),$(BUILD)/flowtest/$(1).func.sdc)

MACROS_subcarrier_eq := fakeram7_64x28
BLACKBOXES_subcarrier_eq :=
SCAN_PORTS_subcarrier_eq := scan_out
CLOCKS_subcarrier_eq := clk

MACROS_cursa_eq := fakeregfile_128x64 fakeram7_64x28
BLACKBOXES_cursa_eq := subcarrier_eq
SCAN_PORTS_cursa_eq := scan_out
CLOCKS_cursa_eq := clk ring_clk

# Design descriptions of a grade or a derivative
# designs/LEVEL_VARIANT.json is generated from designs/LEVEL.json by
# scripts/grade_design.py, with a grade's clk period, which the sign-off
# benches run at, and its constraints, or with a derivative's defines.
# make grade-designs writes them again, and grade-designs-current fails
# where a committed one differs.
GRADE_PERIOD_NS_1g2 := 0.833
grade_designs := $(foreach level,$(VARIANT_LEVELS),designs/$(level).json)
grade_design = $(CHECK_PYTHON) scripts/grade_design.py designs/$(call module_of,$(1)).json \
	$(if $(call grade_of,$(1)),--clock clk --period-ns $(GRADE_PERIOD_NS_$(call grade_of,$(1))) \
		--grade-sdc constraints/grade_$(call grade_of,$(1)).sdc) \
	$(addprefix --define ,$(DERIVATIVE_DEFINES_$(call derivative_of,$(1))))

.PHONY: grade-designs grade-designs-current
grade-designs:
	$(foreach level,$(VARIANT_LEVELS),$(call grade_design,$(level)) --out designs/$(level).json &&) true

grade-designs-current:
	@mkdir -p $(BUILD)/grade_designs
	@$(foreach level,$(VARIANT_LEVELS),$(call grade_design,$(level)) --out $(BUILD)/grade_designs/$(level).json > /dev/null \
		&& { cmp -s designs/$(level).json $(BUILD)/grade_designs/$(level).json \
			|| { echo "grade_design: FAIL designs/$(level).json differs from what scripts/grade_design.py writes"; exit 1; }; } &&) true
	@echo "grade_design: $(grade_designs) are current"

# Each variant's level takes the module's macros, blocks, ports and clocks
$(foreach level,$(VARIANT_LEVELS),$(foreach kind,MACROS BLACKBOXES SCAN_PORTS CLOCKS,\
	$(eval $(kind)_$(level) := $($(kind)_$(call module_of,$(level))))))

-include flow/cursa_eq.mk

# Content stamps
# A stamp holds the hash of a step's inputs and is rewritten only when that
# hash changes, so a step reruns on new content and never on a new date.
define stamp
	@mkdir -p $(dir $@)
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) inputs changed"; fi
endef

# Stage databases
# The finish stage writes final.odb and final.def. The ECO stage is optional:
# a level without flow/LEVEL/eco.tcl goes straight from route to finish.
output_finish := final
stage_db = $(or $(output_$(1)),$(1))
stage_before = $(if $(and $(filter eco,$(previous_$(2))),$(if $(wildcard flow/$(call module_of,$(1))/eco.tcl),,skip)),$(previous_eco),$(previous_$(2)))

# Layout stages of a level
# A level whose layout is a change in metal only on a released base
# (LAYOUT_LEVEL = metal) has no stages of its own. Its .mk file gives the
# rules of its final layout.
layout_stages = $(if $(filter metal,$(LAYOUT_$(1))),,$(STAGES))

# Rules of one level
define level_rules
$(1)_dir := $(BUILD)/$(1)
$(1)_module := $(call module_of,$(1))
$(1)_grade := $(call variant_of,$(1))
$(1)_netlist := $(BUILD)/$(call netlist_level,$(1))/synth/$$($(1)_module).v
$(1)_rtl = $$(call rtl_files,$$($(1)_module))
$(1)_sdc = $$(call sdc_file,$(1))
$(1)_flow = $$(wildcard flow/common/*.tcl) flow/$$($(1)_module)/setup.tcl $$(if $$($(1)_grade),flow/$$($(1)_module)/setup_$$($(1)_grade).tcl)
$(1)_env = LEVEL=$$($(1)_module) GRADE=$$($(1)_grade) FLOW_DIR=flow BUILD_DIR=$$(abspath $$($(1)_dir)) \
	FROZEN_REFERENCE=$$(if $$(call derivative_of,$(1)),,$$(abspath signoff/$$($(1)_module).frozen.def)) \
	NETLIST=$$($(1)_netlist) SDC="$$($(1)_sdc)" THREADS=$(THREADS)

.PHONY: synth-$(1) views-$(1) equiv-$(1) check-$(1) clean-$(1)

# A level synthesizes with the defines of its design description, which
# the stamp holds, so a derivative's netlist is its own.
ifeq ($(1),$(call netlist_level,$(1)))
$$($(1)_dir)/stamps/synth: FORCE
	@$(call design_defines,$(1)) > /dev/null
	$$(call stamp,$$($(1)_rtl) $$($(1)_sdc) $(SYNTH_SCRIPT) tools/tools.mk flow/common/kit.tcl $(BLOCK_LIBERTY_$(1)),$(1) $(MACROS_$(1)) $(BLACKBOXES_$(1)) $$$$($(call design_defines,$(1))))

$$($(1)_netlist): $$($(1)_dir)/stamps/synth
	@mkdir -p $$(@D)
	@printf '%s\n' $$($(1)_rtl) > $$(@D)/rtl.f
	@defines="$$$$($(call design_defines,$(1)))" || exit 1; echo "synth: $(1)$$$${defines:+ with $$$$defines}"
	@rm -rf $$(@D)/stages
	defines="$$$$($(call design_defines,$(1)))" && env SYNTH_TOP=$$($(1)_module) SYNTH_OUT=$$(@D) SYNTH_RTL_LIST=$$(@D)/rtl.f \
		SYNTH_SDC="$$($(1)_sdc)" SYNTH_DEFINES="$$$$defines" \
		SYNTH_MACROS="$(MACROS_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
		SYNTH_BLOCK_LIBERTY="$(BLOCK_LIBERTY_$(1))" \
		FLOW_COMMON=flow/common THREADS=$(THREADS) \
		$(SYNTH) $(SYNTH_SCRIPT) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; rm -f $$@; exit 1; }
	@grep -h 'FLOW-040' $$(@D)/synth.log
	@cp $$@ $$($(1)_dir)/synth.v

endif

synth-$(1): $$($(1)_netlist)

$$($(1)_dir)/stamps/floorplan: $$($(1)_netlist) FORCE
	$$(call stamp,$$< $$($(1)_sdc) $$($(1)_flow) $$(wildcard $$(addprefix flow/$$($(1)_module)/,floorplan.tcl pdn.tcl) signoff/$$($(1)_module).frozen.def) $$(EXTRA_floorplan_$(1)),$(1))

$$(foreach stage,$$(wordlist 2,$$(words $$(call layout_stages,$(1))),$$(call layout_stages,$(1))),$$(eval $$(call stage_stamp,$(1),$$(stage))))
$$(foreach stage,$$(call layout_stages,$(1)),$$(eval $$(call stage_rule,$(1),$$(stage))))

views-$(1): $$($(1)_dir)/$$($(1)_module)_SS.lib

# The views rule writes the abstract and every corner's view together.
$$(addprefix $$($(1)_dir)/$$($(1)_module),.lef _FF.lib _TT.lib): $$($(1)_dir)/$$($(1)_module)_SS.lib

$$($(1)_dir)/stamps/views: $$($(1)_dir)/$$(VIEW_STAGE_$(1)).odb FORCE
	$$(call stamp,$$< $$($(1)_sdc) $$($(1)_flow) flow/common/views.tcl,$(1))

$$($(1)_dir)/$$($(1)_module)_SS.lib: $$($(1)_dir)/stamps/views
	@for corner in $(CORNERS); do \
		echo "views: $(1) $$$$corner"; \
		env $$($(1)_env) CORNER=$$$$corner VIEW_STAGE=$$(VIEW_STAGE_$(1)) \
			$(PNR) -log $$($(1)_dir)/views_$$$$corner.log flow/common/views.tcl > /dev/null 2>&1 \
			|| { tail -20 $$($(1)_dir)/views_$$$$corner.log; exit 1; }; \
	done
	@echo "views: $(1) netlist and constraints"
	@cp $$($(1)_dir)/$$(VIEW_STAGE_$(1)).v $$($(1)_dir)/$$($(1)_module).v
	@cp $$(wildcard constraints/$$($(1)_module).*.sdc) $$(filter constraints/grade_%,$$($(1)_sdc)) $$($(1)_dir)/

# GDS: the routed DEF streamed with the cells' layouts
# Macros without a layout (the kit's fakerams) stay empty cells, as black boxes.
.PHONY: gds-$(1)
gds-$(1): $$($(1)_dir)/final.gds

$$($(1)_dir)/stamps/gds: $$($(1)_dir)/final.odb \
		$$(foreach block,$(BLACKBOXES_$(1)),$(BUILD)/$$(block)$(call variant_suffix,$(1))/final.gds) FORCE
	$$(call stamp,$$($(1)_dir)/final.def $(GDS_SCRIPT) $$(foreach block,$(BLACKBOXES_$(1)),$(BUILD)/$$(block)$(call variant_suffix,$(1))/final.gds),$(1))

$$($(1)_dir)/final.gds: $$($(1)_dir)/stamps/gds
	@echo "gds: $(1)"
	$(PYTHON_EXE) $(GDS_SCRIPT) --def $$($(1)_dir)/final.def --out $$@ --tech $(KIT_LYT) \
		--lef $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(foreach macro,$(MACROS_$(1)),$(KIT_DIR)/lef/$(macro).lef) \
			$$(foreach block,$(BLACKBOXES_$(1)),$(BUILD)/$$(block)$(call variant_suffix,$(1))/$$(block).lef) \
		--gds $(KIT_CELL_GDS) $$(foreach block,$(BLACKBOXES_$(1)),$(BUILD)/$$(block)$(call variant_suffix,$(1))/final.gds) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' > $$($(1)_dir)/gds.log 2>&1 \
		|| { tail -20 $$($(1)_dir)/gds.log; rm -f $$@; exit 1; }
	@tail -1 $$($(1)_dir)/gds.log

equiv-$(1): $$($(1)_dir)/$$(EQUIV_STAGE_$(1)).odb
	defines="$$$$($(call design_defines,$(1)))" && env EQUIV_TOP=$$($(1)_module) EQUIV_DEFINES="$$$$defines" \
		EQUIV_RTL_LIST=$(BUILD)/$(call netlist_level,$(1))/synth/rtl.f EQUIV_NETLIST=$$($(1)_dir)/$$(EQUIV_STAGE_$(1)).v \
		EQUIV_STAGES=$(BUILD)/$(call netlist_level,$(1))/synth/stages EQUIV_DIR=$$($(1)_dir)/equiv \
		EQUIV_MACROS="$(MACROS_$(1))" EQUIV_BLACKBOXES="$(BLACKBOXES_$(1))" \
		EQUIV_REMOVE_PORTS="$(SCAN_PORTS_$(1))" EQUIV_CONSTANTS="scan_en: 0" EQUIV_CLOCKS="$(CLOCKS_$(1))" \
		EQUIV_IGNORED_CELLS="$(PHYSICAL_CELLS)" THREADS=$(THREADS) \
		$(EQUIV)

check-$(1): $$($(1)_dir)/place.odb
	env $$($(1)_env) $(PNR) -log $$($(1)_dir)/check_floorplan.log scripts/check_floorplan.tcl

clean-$(1):
	rm -rf $$($(1)_dir)
endef

# Stamp of a later stage: the database before it and its script
define stage_stamp
$$($(1)_dir)/stamps/$(2): $$($(1)_dir)/$(call stage_db,$(call stage_before,$(1),$(2))).odb FORCE
	$$(call stamp,$$< $$($(1)_sdc) $$($(1)_flow) $$(wildcard flow/$$($(1)_module)/$(2).tcl) $$(EXTRA_$(2)_$(1)),$(1))
endef

# Layout stage: one session that saves a database and a DEF
define stage_rule
.PHONY: $(2)-$(1)
$(2)-$(1): $$($(1)_dir)/$(call stage_db,$(2)).odb

$$($(1)_dir)/$(call stage_db,$(2)).odb: $$($(1)_dir)/stamps/$(2)
	@test -f flow/$$($(1)_module)/$(2).tcl || { echo "$(2)-$(1): flow/$$($(1)_module)/$(2).tcl is not written yet"; exit 1; }
	@echo "$(2): $(1)"
	env $$($(1)_env) $(PNR) -log $$($(1)_dir)/$(2).log flow/$$($(1)_module)/$(2).tcl > /dev/null 2>&1 \
		|| { tail -30 $$($(1)_dir)/$(2).log; rm -f $$@; exit 1; }
	@grep -h '^$(2): ' $$($(1)_dir)/$(2).log
endef

VIEW_STAGE_subcarrier_eq ?= final
EQUIV_STAGE_subcarrier_eq ?= place
VIEW_STAGE_cursa_eq ?= place
EQUIV_STAGE_cursa_eq ?= place
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L

$(foreach variant,$(VARIANTS),$(foreach level,$(LEVELS),\
	$(eval VIEW_STAGE_$(level)_$(variant) ?= $(VIEW_STAGE_$(level)))$(eval EQUIV_STAGE_$(level)_$(variant) ?= $(EQUIV_STAGE_$(level)))))
$(foreach level,$(LEVELS) $(VARIANT_LEVELS),$(eval $(call level_rules,$(level))))

# Unit picture of the partition
# doc/images/subcarrier_eq.png is a generated file: this rule writes it from
# the routed DEF with scripts/unit_picture.py (cells coloured by unit, the
# capture RAMs outlined, spare_* cells highlighted). It reads the DEF as it
# is and builds no layout, so run finish-subcarrier_eq first.
# The 1.2 GHz grade's partition is drawn the same way, as
# doc/images/subcarrier_eq_1g2.png.
.PHONY: picture-subcarrier_eq picture-subcarrier_eq_1g2
picture-subcarrier_eq: doc/images/subcarrier_eq.png
picture-subcarrier_eq_1g2: doc/images/subcarrier_eq_1g2.png

doc/images/subcarrier_eq.png doc/images/subcarrier_eq_1g2.png: doc/images/%.png: $(BUILD)/%/final.def scripts/unit_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/unit_picture.py --def $< --out $@ --width 1200 \
		--lef $(KIT_CELL_LEFS) $(foreach macro,$(MACROS_subcarrier_eq),$(KIT_DIR)/lef/$(macro).lef)

# The derivative's partition is drawn placed, as doc/images/subcarrier_eq_t3_placed.png,
# and routed, as doc/images/subcarrier_eq_t3.png.
.PHONY: picture-subcarrier_eq_t3
picture-subcarrier_eq_t3: doc/images/subcarrier_eq_t3_placed.png doc/images/subcarrier_eq_t3.png

doc/images/subcarrier_eq_t3.png: $(BUILD)/subcarrier_eq_t3/final.def scripts/unit_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/unit_picture.py --def $< --out $@ --width 1200 \
		--title "subcarrier_eq_t3, routed, 95.5 x 50.8 um: standard cells by unit (generated by scripts/unit_picture.py)" \
		--lef $(KIT_CELL_LEFS) $(foreach macro,$(MACROS_subcarrier_eq),$(KIT_DIR)/lef/$(macro).lef)

doc/images/subcarrier_eq_t3_placed.png: $(BUILD)/subcarrier_eq_t3/place.def scripts/unit_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/unit_picture.py --def $< --out $@ --width 1200 \
		--title "subcarrier_eq_t3, placed, 95.5 x 50.8 um: standard cells by unit (generated by scripts/unit_picture.py)" \
		--lef $(KIT_CELL_LEFS) $(foreach macro,$(MACROS_subcarrier_eq),$(KIT_DIR)/lef/$(macro).lef)

# Floorplan check
# The bad case must fail, so the check is seen to catch a broken layout.
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: check-subcarrier_eq check-floorplan-bad

check-floorplan-bad:
	@mkdir -p $(BUILD)/flowtest
	@for case in check_floorplan_bad check_floorplan_unparsed check_floorplan_off_track; do \
		echo "check-floorplan-bad: expecting a failure on tests/cases/$$case"; \
		if env LEVEL=subcarrier_eq FLOW_DIR=flow BUILD_DIR=$(abspath tests/cases)/$$case \
			$(PNR) scripts/check_floorplan.tcl > $(BUILD)/flowtest/$$case.log 2>&1; then \
			echo "check-floorplan-bad: $$case passed, which it must not"; exit 1; \
		fi; \
		grep -h '^FAIL' $(BUILD)/flowtest/$$case.log | head -3; \
	done
	@grep -q "off the kit's tracks" $(BUILD)/flowtest/check_floorplan_off_track.log \
		|| { echo "check-floorplan-bad: the RAM pins off the tracks were not seen"; exit 1; }
	@echo "check-floorplan-bad: every bad case failed as expected"

FORCE:

# Project checks
# These measure what the sign-off command leaves out: flat timing over both
# levels, the flat clock, hold buffers, the layout targets, the spare cells,
# scan shift and unknown outputs after reset. They read each level's final
# layout, netlist and the flow's SPEF. With CHECK_FROM=signoff they read the
# netlists, DEFs and parasitics that the sign-off runs wrote instead.
# CHECK_STAGE=place runs them on an earlier stage where its files exist.
# CHECK_GRADE names a speed grade other than the 1.125 GHz one, whose
# levels and results are then read, with its constraints ahead of the
# level's. CHECK_VARIANT names a grade or a derivative (CHECK_VARIANT=t3):
# a derivative's levels are read with their own constraints, bump map,
# limits and chain lengths, and its RTL checks take its design description.
# Each variant keeps its results in a folder of its own.
CHECK_GRADE ?=
CHECK_VARIANT ?= $(CHECK_GRADE)
check_suffix := $(if $(CHECK_VARIANT),_$(CHECK_VARIANT))
check_level = $(1)$(check_suffix)
check_grade_sdc := $(if $(filter $(CHECK_VARIANT),$(GRADES)),constraints/grade_$(CHECK_VARIANT).sdc)
check_derivative := $(filter $(CHECK_VARIANT),$(DERIVATIVES))
# The top whose die, bump map and limits a variant takes: a grade keeps the
# 1.125 GHz grade's die.
check_die_level := $(if $(check_derivative),cursa_eq_$(check_derivative),cursa_eq)
CHECK_DIR := $(BUILD)/checks$(check_suffix)
CHECK_CORNERS := SS FF
CHECK_FROM ?= build
CHECK_STAGE ?= final
CHECK_TIMEOUT := timeout 3600
SIGNOFF_OUT := $(BUILD)/signoff
ifeq ($(CHECK_FROM),signoff)
check_netlist = $(SIGNOFF_OUT)/$(call check_level,$(1))/layout/final.v
check_layout = $(SIGNOFF_OUT)/$(call check_level,$(1))/layout/final.def
check_spef = $(SIGNOFF_OUT)/$(call check_level,$(1))/parasitics/$(2).spef
else
check_netlist = $(BUILD)/$(call check_level,$(1))/$(CHECK_STAGE).v
check_layout = $(BUILD)/$(call check_level,$(1))/$(CHECK_STAGE).odb
check_spef = $(BUILD)/$(call check_level,$(1))/$(1)_$(2).spef
endif

# Level of the RTL checks
# The period sweep, its crossing cases and xcheck-rtl read the files and
# defines of designs/$(CHECK_RTL_LEVEL).json. CHECK_RTL_LEVEL=cursa_eq_t3
# runs them on the three-tap derivative, whose results and logs then carry
# its name after the check's.
CHECK_RTL_LEVEL ?= $(if $(check_derivative),cursa_eq_$(check_derivative),cursa_eq)
rtl_suffix := $(if $(filter-out cursa_eq,$(CHECK_RTL_LEVEL)),_$(CHECK_RTL_LEVEL))

# Hold the simulator to $(THREADS) cores, because it starts a thread for
# every core that it may use.
CHECK_SIM = taskset -c 0-$(shell expr $(THREADS) - 1) $(SIM)

flat_env = CHECK_CORNER=$(1) CHECK_DIR=$(abspath $(CHECK_DIR)) CHECK_SDC_GRADE=$(check_grade_sdc) \
	CHECK_TOP_NETLIST=$(call check_netlist,cursa_eq) CHECK_PARTITION_NETLIST=$(call check_netlist,subcarrier_eq) \
	CHECK_TOP_SPEF=$(call check_spef,cursa_eq,$(1)) CHECK_PARTITION_SPEF=$(call check_spef,subcarrier_eq,$(1))
layout_env = CHECK_LEVEL=$(1) CHECK_DB=$(call check_layout,$(1)) CHECK_DIR=$(abspath $(CHECK_DIR)) \
	CHECK_LIMITS=$(abspath signoff/$(check_die_level).limits.toml) \
	CHECK_VARIANT_SETUP=$(if $(check_derivative),$(abspath flow/$(1)/setup_$(check_derivative).tcl)) \
	CHECK_PARTITION_LEF=$(abspath $(BUILD)/$(call check_level,subcarrier_eq)/subcarrier_eq.lef)
macro_models := $(foreach macro,fakeram7_64x28 fakeregfile_128x64,--model model/macros/$(macro).sv)

# Run one check
# Its own lines are shown as it runs and all its output goes to the log.
# The status is kept apart, since the shell's pipeline gives only the last.
define run_check
	@mkdir -p $(CHECK_DIR)
	@{ ( $(3) ) 2>&1; echo $$? > $(2).status; } | tee $(2) | grep --line-buffered '^$(1): ' || true; \
	status=$$(cat $(2).status); rm -f $(2).status; \
	if [ "$$status" != 0 ]; then echo "$(1): exit $$status, log in $(2)"; exit 1; fi
endef

.PHONY: checks checks-bad flat-timing clock-report hold-buffers layout-targets spare-cells scan-shift xcheck
# The RTL side-by-side runs belong to the 1.125 GHz grade alone. The
# derivative's pins are checked against the four-tap part's edges and order.
checks: flat-timing clock-report hold-buffers layout-targets spare-cells scan-shift xcheck bump-map static-drop \
	drc-clip ram-gate-shift $(if $(CHECK_VARIANT),,period-sweep crossing-bench status-take-proof ram-gates-held) \
	$(if $(check_derivative),pin-order)

# Flat timing and the flat clock, one session a corner
.PHONY: $(foreach corner,$(CHECK_CORNERS),flat-timing-$(corner) clock-report-$(corner))
flat-timing: $(foreach corner,$(CHECK_CORNERS),flat-timing-$(corner))
clock-report: $(foreach corner,$(CHECK_CORNERS),clock-report-$(corner))

$(foreach corner,$(CHECK_CORNERS),flat-timing-$(corner)): flat-timing-%:
	$(call run_check,flat_timing,$(CHECK_DIR)/flat_timing_$*.log,env $(call flat_env,$*) $(CHECK_TIMEOUT) $(PNR) scripts/flat_timing.tcl)

$(foreach corner,$(CHECK_CORNERS),clock-report-$(corner)): clock-report-%:
	$(call run_check,clock_report,$(CHECK_DIR)/clock_report_$*.log,env $(call flat_env,$*) $(CHECK_TIMEOUT) $(PNR) scripts/clock_report.tcl)

# Hold of the phase inputs at the east registers (run r18), not part of checks
# Times the routed top at each corner with the sign-off parasitics, once with
# the hold cells and once with them removed, and writes the terms of each
# port's hold path to $(CHECK_DIR)/east_hold_CORNER_{with,without}.txt.
EAST_HOLD_DB ?= $(BUILD)/cursa_eq/final.odb
EAST_HOLD_SPEF_DIR ?= $(SIGNOFF_OUT)/cursa_eq/parasitics
EAST_HOLD_VIEWS ?= $(BUILD)/subcarrier_eq
EAST_HOLD_PORTS ?= phase*
.PHONY: east-hold $(foreach corner,$(CHECK_CORNERS),east-hold-$(corner))
east-hold: $(foreach corner,$(CHECK_CORNERS),east-hold-$(corner))

$(foreach corner,$(CHECK_CORNERS),east-hold-$(corner)): east-hold-%:
	@mkdir -p $(CHECK_DIR)
	@for cells in with without; do \
		env EAST_HOLD_CORNER=$* EAST_HOLD_DB=$(abspath $(EAST_HOLD_DB)) \
			EAST_HOLD_SPEF=$(abspath $(EAST_HOLD_SPEF_DIR))/$*.spef EAST_HOLD_VIEWS=$(abspath $(EAST_HOLD_VIEWS)) \
			EAST_HOLD_PORTS='$(EAST_HOLD_PORTS)' EAST_HOLD_REMOVE=$$(test $$cells = with; echo $$?) \
			EAST_HOLD_OUT=$(abspath $(CHECK_DIR))/east_hold_$*_$$cells.txt \
			$(PNR) scripts/east_hold.tcl > $(CHECK_DIR)/east_hold_$*_$$cells.log 2>&1 \
			|| { tail -5 $(CHECK_DIR)/east_hold_$*_$$cells.log; exit 1; }; \
		head -1 $(CHECK_DIR)/east_hold_$*_$$cells.txt; \
	done

# Endpoints of each timing exception, not part of checks
# Lists, one file a mode, the endpoints that each exception of the top's
# constraints covers, on the netlist and partition view given (the build's
# by default). exception-compare sets the lists in EXCEPT_DIR against those
# of an earlier release in EXCEPT_BASE.
EXCEPT_NETLIST ?= $(call check_netlist,cursa_eq)
EXCEPT_PARTITION_LIB ?= $(BUILD)/subcarrier_eq/subcarrier_eq_SS.lib
EXCEPT_DIR ?= $(CHECK_DIR)/exceptions
EXCEPT_BASE ?=
EXCEPT_NAMES ?= base this
EXCEPT_MODES := func shift
except_env = EXCEPT_MODE=$(1) EXCEPT_NETLIST=$(abspath $(EXCEPT_NETLIST)) \
	EXCEPT_PARTITION_LIB=$(abspath $(EXCEPT_PARTITION_LIB)) EXCEPT_OUT=$(abspath $(EXCEPT_DIR))/$(1).tsv

.PHONY: exception-endpoints exception-compare $(foreach mode,$(EXCEPT_MODES),exception-endpoints-$(mode))
exception-endpoints: $(foreach mode,$(EXCEPT_MODES),exception-endpoints-$(mode))

$(foreach mode,$(EXCEPT_MODES),exception-endpoints-$(mode)): exception-endpoints-%:
	@mkdir -p $(EXCEPT_DIR)
	$(call run_check,exception_endpoints,$(EXCEPT_DIR)/$*.log,env $(call except_env,$*) $(CHECK_TIMEOUT) $(PNR) scripts/exception_endpoints.tcl)

exception-compare:
	@test -n "$(EXCEPT_BASE)" || { echo "exception_compare: FAIL set EXCEPT_BASE to the lists of the earlier release"; exit 1; }
	@for mode in $(EXCEPT_MODES); do \
		$(CHECK_PYTHON) scripts/exception_compare.py --names $(EXCEPT_NAMES) \
			$(EXCEPT_BASE)/$$mode.tsv $(EXCEPT_DIR)/$$mode.tsv > $(EXCEPT_DIR)/compare_$$mode.txt; \
		status=$$?; cat $(EXCEPT_DIR)/compare_$$mode.txt; test $$status = 0 || exit 1; \
	done

# Setup paths by unit and stage, not part of checks
# Classifies the worst path to each endpoint under PATH_MARGIN ps at the
# slow corner, on a stage of PATH_LEVEL (a grade level too), by unit and
# pipeline stage. PATH_BUILD may name another folder of that level's stages,
# and PATH_SPEF parasitics to read in place of the flow's estimate. The
# table is build/checks/path_table_NAME.txt, NAME given by PATH_NAME or
# made of the level, the stage and whether a SPEF was read.
PATH_LEVEL ?= subcarrier_eq_1g2
PATH_STAGE ?= cts
PATH_MARGIN ?= 0
PATH_BUILD ?= $(BUILD)/$(PATH_LEVEL)
PATH_SPEF ?=
PATH_AREA_CEILING_subcarrier_eq := 2897
path_name = $(or $(PATH_NAME),$(PATH_LEVEL)_$(PATH_STAGE)$(if $(PATH_SPEF),_spef))
path_env = $($(PATH_LEVEL)_env) BUILD_DIR=$(abspath $(PATH_BUILD)) PATH_STAGE=$(PATH_STAGE) PATH_MARGIN=$(PATH_MARGIN) \
	PATH_SPEF=$(if $(PATH_SPEF),$(abspath $(PATH_SPEF))) PATH_OUT=$(abspath $(CHECK_DIR))/path_table_$(path_name).txt \
	PATH_AREA_CEILING=$(PATH_AREA_CEILING_$(call module_of,$(PATH_LEVEL)))

.PHONY: path-table
path-table:
	$(call run_check,path_table,$(CHECK_DIR)/path_table_$(path_name).log,env $(path_env) $(CHECK_TIMEOUT) $(PNR) scripts/path_table.tcl)

# Global route of a stage, not part of checks
# Routes CONGESTION_STAGE of CONGESTION_LEVEL globally with the route stage's
# adjustments and shows the router's overflow counts and layer usage, so
# that a floorplan is judged before detailed routing. It judges nothing.
CONGESTION_LEVEL ?= cursa_eq_t3
CONGESTION_STAGE ?= cts
congestion_log = $(BUILD)/$(CONGESTION_LEVEL)/congestion_$(CONGESTION_STAGE).log

.PHONY: congestion
congestion:
	env $($(CONGESTION_LEVEL)_env) CONGESTION_STAGE=$(CONGESTION_STAGE) $(PNR) -log $(congestion_log) \
		scripts/congestion.tcl > /dev/null 2>&1 || { tail -5 $(congestion_log); exit 1; }
	@grep -h 'GRT-9038\|^Total \|^M[2-9] .*%' $(congestion_log) | tail -12
	@grep -h '^congestion:' $(congestion_log)

# Partition port timing on both extractions, not part of checks
# Times the partition's ports at each corner on the flow's SPEF, on which its
# Liberty views are written, and on the sign-off run's own SPEF, one session
# each, and sets them side by side in $(PORT_DIR)/port_extraction.txt. A
# grade's constraints go ahead of the partition's in PORT_SDC.
PORT_LAYOUT ?= $(BUILD)/$(call check_level,subcarrier_eq)
PORT_SIGNOFF ?= $(SIGNOFF_OUT)/$(call check_level,subcarrier_eq)
PORT_SDC ?= $(check_grade_sdc) constraints/subcarrier_eq.func.sdc
PORT_DIR ?= $(CHECK_DIR)/port_extraction
PORT_CORNERS := SS FF TT
port_netlist_flow = $(PORT_LAYOUT)/final.v
port_spef_flow = $(PORT_LAYOUT)/subcarrier_eq_$(1).spef
port_netlist_signoff = $(PORT_SIGNOFF)/layout/final.v
port_spef_signoff = $(PORT_SIGNOFF)/parasitics/$(1).spef
port_env = PORT_CORNER=$(1) PORT_EXTRACTION=$(2) PORT_NETLIST=$(abspath $(port_netlist_$(2))) \
	PORT_SPEF=$(abspath $(call port_spef_$(2),$(1))) PORT_SDC="$(abspath $(PORT_SDC))" PORT_OUT=$(abspath $(PORT_DIR))
port_sessions := $(foreach corner,$(PORT_CORNERS),port-extraction-$(corner)-flow port-extraction-$(corner)-signoff)

.PHONY: port-extraction $(port_sessions)
port-extraction: $(port_sessions)
	$(call run_check,port_extraction,$(PORT_DIR)/table.log,env PORT_STEP=table PORT_CORNERS="$(PORT_CORNERS)" \
		PORT_OUT=$(abspath $(PORT_DIR)) $(PNR) scripts/port_extraction.tcl)

$(port_sessions): port-extraction-%:
	@mkdir -p $(PORT_DIR)
	$(call run_check,port_extraction,$(PORT_DIR)/$*.log,env $(call port_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
		$(CHECK_TIMEOUT) $(PNR) scripts/port_extraction.tcl)

# Hold buffers and layout targets
# The partition runs first, because the top adds its four copies.
.PHONY: hold-buffers-subcarrier_eq hold-buffers-cursa_eq layout-targets-subcarrier_eq layout-targets-cursa_eq
hold-buffers: hold-buffers-cursa_eq
layout-targets: layout-targets-cursa_eq
hold-buffers-cursa_eq: hold-buffers-subcarrier_eq
layout-targets-cursa_eq: layout-targets-subcarrier_eq

hold-buffers-subcarrier_eq hold-buffers-cursa_eq: hold-buffers-%:
	$(call run_check,hold_buffers,$(CHECK_DIR)/hold_buffers_$*.log,env $(call layout_env,$*) $(CHECK_TIMEOUT) $(PNR) scripts/hold_buffers.tcl)

layout-targets-subcarrier_eq layout-targets-cursa_eq: layout-targets-%:
	$(call run_check,layout_targets,$(CHECK_DIR)/layout_targets_$*.log,env $(call layout_env,$*) $(CHECK_TIMEOUT) $(PNR) scripts/layout_targets.tcl)

# Spare cells of each level
# The partition runs first, because the top adds its four copies to the
# table.
.PHONY: spare-cells-subcarrier_eq spare-cells-cursa_eq
spare-cells: spare-cells-cursa_eq
spare-cells-cursa_eq: spare-cells-subcarrier_eq

spare-cells-subcarrier_eq spare-cells-cursa_eq: spare-cells-%:
	$(call run_check,spare_cells,$(CHECK_DIR)/spare_cells_$*.log,env $(call layout_env,$*) $(CHECK_TIMEOUT) $(PNR) scripts/spare_cells.tcl)

# Scan shift through every chain of each level
.PHONY: scan-shift-subcarrier_eq scan-shift-cursa_eq
scan-shift: scan-shift-subcarrier_eq scan-shift-cursa_eq

# Chain lengths of the specification (Scan and clock gating, and the
# three-tap derivative's in Three-tap derivative). A grade has its module's.
SCAN_LENGTHS_subcarrier_eq := 1303,1304
SCAN_LENGTHS_cursa_eq := 1303,1304,1303,1304,1303,1304,1303,1304,1486,261
SCAN_LENGTHS_subcarrier_eq_t3 := 1087,1088
SCAN_LENGTHS_cursa_eq_t3 := 1087,1088,1087,1088,1087,1088,1087,1088,1486,261
scan_lengths = $(or $(SCAN_LENGTHS_$(call check_level,$(1))),$(SCAN_LENGTHS_$(1)))

scan-shift-subcarrier_eq:
	$(call run_check,scan_shift,$(CHECK_DIR)/scan_shift_subcarrier_eq.log,\
		$(CHECK_PYTHON) scripts/scan_shift.py --top subcarrier_eq --out $(CHECK_DIR)/scan_shift/subcarrier_eq \
			--lengths $(call scan_lengths,subcarrier_eq) \
			$(macro_models) --bench scripts/scan_shift_tb.sv $(call check_netlist,subcarrier_eq) \
		&& $(CHECK_TIMEOUT) $(CHECK_SIM) -f $(CHECK_DIR)/scan_shift/subcarrier_eq/files.f)

scan-shift-cursa_eq:
	$(call run_check,scan_shift,$(CHECK_DIR)/scan_shift_cursa_eq.log,\
		$(CHECK_PYTHON) scripts/scan_shift.py --top cursa_eq --out $(CHECK_DIR)/scan_shift/cursa_eq \
			--lengths $(call scan_lengths,cursa_eq) \
			$(macro_models) --bench scripts/scan_shift_tb.sv \
			$(call check_netlist,cursa_eq) $(call check_netlist,subcarrier_eq) \
		&& $(CHECK_TIMEOUT) $(CHECK_SIM) -f $(CHECK_DIR)/scan_shift/cursa_eq/files.f)

# RAM clock gates in shift, both levels together
# Every RAM enable is held low, so only the test enable can open a gate.
ram_gate_shift = $(CHECK_PYTHON) scripts/scan_shift.py --label ram_gate_shift --top cursa_eq --out $(1) \
		$(macro_models) --bench scripts/ram_gate_shift_tb.sv $(2) \
	&& $(CHECK_PYTHON) scripts/ram_gate_shift.py --top cursa_eq --out $(1) $(2) \
	&& $(CHECK_TIMEOUT) $(CHECK_SIM) -f $(1)/files.f

.PHONY: ram-gate-shift
ram-gate-shift:
	$(call run_check,ram_gate_shift,$(CHECK_DIR)/ram_gate_shift.log,\
		$(call ram_gate_shift,$(CHECK_DIR)/ram_gate_shift,$(call check_netlist,cursa_eq) $(call check_netlist,subcarrier_eq)))

# Unknown outputs after reset, on the RTL and on the final netlists
# The RTL is that of CHECK_RTL_LEVEL's design description, with its defines.
.PHONY: xcheck-rtl xcheck-netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(call run_check,xcheck,$(CHECK_DIR)/xcheck_rtl$(rtl_suffix).log,\
		$(CHECK_PYTHON) scripts/scan_shift.py --label xcheck --out $(CHECK_DIR)/xcheck/rtl$(rtl_suffix) \
			$(macro_models) --bench tests/xcheck_tb.sv --design designs/$(CHECK_RTL_LEVEL).json \
		&& $(CHECK_TIMEOUT) $(CHECK_SIM) -f $(CHECK_DIR)/xcheck/rtl$(rtl_suffix)/files.f)

xcheck-netlist:
	$(call run_check,xcheck,$(CHECK_DIR)/xcheck_netlist.log,\
		$(CHECK_PYTHON) scripts/scan_shift.py --label xcheck --out $(CHECK_DIR)/xcheck/netlist \
			$(macro_models) --bench tests/xcheck_tb.sv \
			$(call check_netlist,cursa_eq) $(call check_netlist,subcarrier_eq) \
		&& $(CHECK_TIMEOUT) $(CHECK_SIM) -f $(CHECK_DIR)/xcheck/netlist/files.f)

# Two versions of a level on its benches
# SIDE_CHANGED is a tree whose rtl/ files replace the project's own. Both
# versions run every bench of SIDE_LEVEL side by side, with the defines of
# its design description, and the check fails when any output of the level
# differs at any clock edge.
SIDE_LEVEL ?= subcarrier_eq
side_name = $(subst /,_,$(patsubst /%,%,$(patsubst %/,%,$(1))))
side_by_side = $(CHECK_PYTHON) tests/side_by_side.py --level $(1) --changed $(2) \
	--out $(abspath $(CHECK_DIR))/side_by_side/$(call side_name,$(2))_$(1) --simulator "$(CHECK_SIM)" $(3)

# Mutant trees
# tests/cases/NAME holds the RTL file that a mutant changes (file) and the sed
# script that changes it (mutant.sed). The tree is written from the
# project's own file, so the mutant follows the RTL, and a script that no
# longer changes anything stops the check.
mutant_tree = $(CHECK_DIR)/mutants/$(1)
make_mutant = mkdir -p $(call mutant_tree,$(1))/rtl && file=$$(cat tests/cases/$(1)/file) \
	&& sed -f tests/cases/$(1)/mutant.sed rtl/$$file > $(call mutant_tree,$(1))/rtl/$$file \
	&& if cmp -s rtl/$$file $(call mutant_tree,$(1))/rtl/$$file; then \
		echo "side_by_side: FAIL, tests/cases/$(1)/mutant.sed changes nothing in rtl/$$file"; exit 1; fi
mutant_side_by_side = $(make_mutant) && $(call side_by_side,$(2),$(call mutant_tree,$(1)),$(3))

.PHONY: side-by-side ram-gates-held
side-by-side:
	@test -n "$(SIDE_CHANGED)" || { echo "side_by_side: FAIL, no tree given as SIDE_CHANGED"; exit 1; }
	$(call run_check,side_by_side,$(CHECK_DIR)/side_by_side_$(call side_name,$(SIDE_CHANGED)).log,\
		$(call side_by_side,$(SIDE_LEVEL),$(SIDE_CHANGED)))

# Top bench over a range of clk periods
# Every run of the top bench runs on the RTL of CHECK_RTL_LEVEL at each
# period of PERIOD_SWEEP, $(THREADS) side by side. The bench judges the
# control crossing by the specification's bound, so no verdict may turn on
# the ratio of the clocks.
PERIOD_SWEEP ?= 0.800:0.900:0.010,0.833,0.889
PERIOD_SWEEP_RUNS ?=
period_sweep = $(CHECK_PYTHON) tests/period_sweep.py --level $(CHECK_RTL_LEVEL) --simulator "$(CHECK_SIM)" --jobs $(THREADS)

.PHONY: period-sweep
period-sweep:
	$(call run_check,period_sweep,$(CHECK_DIR)/period_sweep$(rtl_suffix).log,$(period_sweep) --periods $(PERIOD_SWEEP) \
		$(addprefix --run ,$(PERIOD_SWEEP_RUNS)) --out $(CHECK_DIR)/period_sweep$(rtl_suffix))

# Crossings on their own bench
# tests/crossing_tb.sv drives the control and status crossings alone and
# judges the words at their boundaries by the bounds of the specification,
# at each period of PERIOD_SWEEP and each seed of CROSSING_SEEDS, which sets
# the phase of ring_clk. crossing-steps delays the main side's request of
# tests/cases/crossing_late by each of CROSSING_DELAYS clk cycles and gives
# the delay from which each period breaks the bound.
CROSSING_SEEDS ?= 1:8
CROSSING_DELAYS ?= 0:12
VERILATOR ?= verilator
crossing_bench = $(CHECK_PYTHON) tests/crossing_bench.py --simulator "$(CHECK_SIM)" --jobs $(THREADS) \
	--seeds $(CROSSING_SEEDS) --periods $(or $(1),$(PERIOD_SWEEP))
crossing_bench_case = $(make_mutant) && $(call crossing_bench,$(2)) --changed $(call mutant_tree,$(1)) \
	--out $(abspath $(CHECK_DIR))/crossing_bench/$(1)

.PHONY: crossing-bench crossing-bench-verilator crossing-steps
crossing-bench:
	$(call run_check,crossing_bench,$(CHECK_DIR)/crossing_bench.log,$(crossing_bench) --out $(CHECK_DIR)/crossing_bench/rtl)

crossing-bench-verilator:
	$(call run_check,crossing_bench,$(CHECK_DIR)/crossing_bench_verilator.log,$(crossing_bench) --verilator "$(VERILATOR)" \
		--out $(CHECK_DIR)/crossing_bench/verilator)

crossing-steps:
	$(call run_check,crossing_bench,$(CHECK_DIR)/crossing_steps.log,$(crossing_bench) --delays $(CROSSING_DELAYS) \
		--out $(CHECK_DIR)/crossing_bench/steps)

# Status take at every edge
# tests/cases/status_take_every_edge takes the status word at every ring_clk
# edge while the acknowledge is high. The model checker compares its ring
# copy with the RTL's under the clocks and minimum reset lengths of the
# specification, and the check passes only on a proof that the two never
# differ and on a trace that reaches a ring copy cleared after a word crossed.
take_proof_dir = $(abspath $(CHECK_DIR))/status_take_proof/$(1)
take_proof = $(make_mutant) && mkdir -p $(call take_proof_dir,$(1)) \
	&& cp tests/status_take_proof.sby tests/status_take_proof.sv tests/clock_gate_cell.sv rtl/synchronizer.sv \
		rtl/clock_gate.sv rtl/status_crossing.sv $(call take_proof_dir,$(1)) \
	&& sed 's/^module status_crossing \#(/module status_crossing_changed \#(/' $(call mutant_tree,$(1))/rtl/status_crossing.sv \
		> $(call take_proof_dir,$(1))/status_crossing_changed.sv \
	&& cd $(call take_proof_dir,$(1)) && TMPDIR=/tmp $(CHECK_TIMEOUT) sby -f status_take_proof.sby \
	&& echo "status_take_proof: PASS, tests/cases/$(1) keeps the ring copy of the RTL"

.PHONY: status-take-proof
status-take-proof:
	$(call run_check,status_take_proof,$(CHECK_DIR)/status_take_proof.log,$(call take_proof,status_take_every_edge))

# Broken control crossings
# tests/cases/crossing_* change the crossing against the specification: a
# word later than 8 ring_clk periods, an earlier word kept (loads dropped,
# only the first load taken, or a write served while the request is up not
# loaded), a bit changed on its way. The top bench
# must fail each, at both grades' periods, with the message that names the
# fault.
# A case whose message differs between the periods runs once at each, with the period as the second argument.
CROSSING_PERIODS := 0.833,0.889
crossing_case = $(make_mutant) && $(period_sweep) --periods $(or $(2),$(CROSSING_PERIODS)) --changed $(call mutant_tree,$(1)) \
	--out $(abspath $(CHECK_DIR))/crossing/$(1)$(if $(2),_$(2))

# RAM clock gates held open cost power and must change no output
ram-gates-held:
	$(call run_check,side_by_side,$(CHECK_DIR)/side_by_side_capture_gate_open.log,\
		$(call mutant_side_by_side,capture_gate_open,subcarrier_eq))
	$(call run_check,side_by_side,$(CHECK_DIR)/side_by_side_capture_gate_test.log,\
		$(call mutant_side_by_side,capture_gate_test,subcarrier_eq))
	$(call run_check,side_by_side,$(CHECK_DIR)/side_by_side_tap_store_gate_open.log,\
		$(call mutant_side_by_side,tap_store_gate_open,cursa_eq))
	$(call run_check,side_by_side,$(CHECK_DIR)/side_by_side_tap_store_gate_test.log,\
		$(call mutant_side_by_side,tap_store_gate_test,cursa_eq))

# Benches of a level with its design description's defines
# Every run of BENCH_LEVEL's benches, the extra benches of its sign-off
# configuration included, in the simulator. The three-tap derivative's
# descriptions define CURSA_NUM_TAPS, so this is the quick check of its
# models and benches ahead of the sign-off command's own build.
BENCH_LEVEL ?= subcarrier_eq_t3
bench_runs = $(CHECK_PYTHON) tests/bench_runs.py --simulator "$(CHECK_SIM)" --jobs $(THREADS)

.PHONY: bench-runs four-tap-compare bench-bad

bench-runs:
	$(call run_check,bench_runs,$(CHECK_DIR)/bench_runs_$(BENCH_LEVEL).log,\
		$(bench_runs) --level $(BENCH_LEVEL) --out $(CHECK_DIR)/bench_runs/$(BENCH_LEVEL))

# Four-tap runs against release 1.5
# The top bench's runs at both grades' periods and the partition bench's
# runs, on this tree and on the RTL, models and benches of release 1.5, must
# print the same lines. The release is taken out of git into a folder of its
# own under the comparison's. It showed that the derivative's define left
# the four-tap part as it was. The STEP reset and the status crossing have
# changed the top's function since, so 10 of the top's runs now differ by
# design, and the comparison is no longer part of the continuous
# integration.
FOUR_TAP_RELEASE := 8da490f
four_tap_compare = $(CHECK_PYTHON) tests/four_tap_compare.py --release $(FOUR_TAP_RELEASE) \
	--simulator "$(CHECK_SIM)" --jobs $(THREADS)

four-tap-compare:
	$(call run_check,four_tap_compare,$(CHECK_DIR)/four_tap_compare.log,$(four_tap_compare) --out $(BUILD)/four_tap_compare)

# Bad cases of the derivative's benches
# A partition that uses tap 3, or returns a gradient for it, must fail the
# partition bench at three taps, a filter that finds its taps at NUM_TAPS*f
# must fail the top bench, a
# partition bench that prints one line more must fail the four-tap
# comparison, and a bench built without the define must fail the
# derivative's goal. Each runs one run or one bench, so that the target
# stays cheap.
t3_no_define_log = $(bad_dir)/t3_no_define.log
t3_no_define_checks := design,bench,goals

bench-bad:
	$(call expect_failure,bench_runs,tests/cases/t3_tap3_used,model expects,$(call make_mutant,t3_tap3_used) \
		&& $(bench_runs) --level subcarrier_eq_t3 --bench subcarrier_eq_tb --run seed=1 \
			--changed $(call mutant_tree,t3_tap3_used) --out $(bad_dir)/bench_runs/t3_tap3_used)
	$(call expect_failure,bench_runs,tests/cases/t3_tap3_gradient,model expects 1 3 0000 0000,$(call make_mutant,t3_tap3_gradient) \
		&& $(bench_runs) --level subcarrier_eq_t3 --bench subcarrier_eq_tb --run seed=1 \
			--changed $(call mutant_tree,t3_tap3_gradient) --out $(bad_dir)/bench_runs/t3_tap3_gradient)
	$(call expect_failure,bench_runs,tests/cases/t3_tap_stride,design and model disagree,$(call make_mutant,t3_tap_stride) \
		&& $(bench_runs) --level cursa_eq_t3 --run workload \
			--changed $(call mutant_tree,t3_tap_stride) --out $(bad_dir)/bench_runs/t3_tap_stride)
	$(call expect_failure,four_tap_compare,tests/cases/four_tap_extra_line,line 2 changed,\
		mkdir -p $(bad_dir)/four_tap_extra_line \
		&& sed -f tests/cases/four_tap_extra_line/bench.sed $$(cat tests/cases/four_tap_extra_line/file) \
			> $(bad_dir)/four_tap_extra_line/subcarrier_eq_tb.sv \
		&& $(four_tap_compare) --bench subcarrier_eq:subcarrier_eq_tb --periods 0.889 --run seed=1 \
			--replace $$(cat tests/cases/four_tap_extra_line/file)=$(bad_dir)/four_tap_extra_line/subcarrier_eq_tb.sv \
			--out $(bad_dir)/four_tap_compare)
	@echo "bench-bad: t3_no_define, expecting the goal bench_taps_per_filter to fail"
	$(call expect_signoff_failure,bench-bad,tests/cases/t3_no_define/subcarrier_eq_t3.toml,$(t3_no_define_checks),\
		$(t3_no_define_log),\(fail\|error\) bench_taps_per_filter,^\(PASS\|FAIL\|ERROR\)\|bench_taps_per_filter:\|^SIGNOFF)
	@echo "bench-bad: every bad case failed as it must"

# Static drop at the specification's macro power
# Each partition draws what its own sign-off run recorded.
DROP_MACRO_MW = fakeregfile_128x64 1.5 fakeram7_64x28 0.8 \
	subcarrier_eq $(shell grep -h '^$(call check_level,subcarrier_eq),power_mw,' runs/signoff.csv | cut -d, -f3)
DROP_POWER ?= $(or $(wildcard $(SIGNOFF_OUT)/$(call check_level,cursa_eq)/power/instances.tsv),none)
drop_env = DROP_BUMPS=signoff/$(check_die_level).bumps.toml DROP_MACRO_MW="$(DROP_MACRO_MW)" \
	DROP_DIR=$(abspath $(CHECK_DIR))/static_drop

.PHONY: static-drop bump-map
static-drop:
	$(call run_check,static_drop,$(CHECK_DIR)/static_drop.log,env $(drop_env) DROP_DB=$(call check_layout,cursa_eq) \
		DROP_LEFS=$(BUILD)/$(call check_level,subcarrier_eq)/subcarrier_eq.lef \
		DROP_LIBS=$(BUILD)/$(call check_level,subcarrier_eq)/subcarrier_eq_TT.lib \
		DROP_SDC="$(check_grade_sdc) constraints/cursa_eq.func.sdc" DROP_POWER=$(DROP_POWER) $(CHECK_TIMEOUT) $(PNR) scripts/static_drop.tcl)

# Bump map against the die
# The options of each map are those on its second line. The derivative's
# die takes an 8 by 4 map with square pitch and at least 14 bumps a rail.
BUMP_ARGS_cursa_eq := --pitch 27
BUMP_ARGS_cursa_eq_t3 := --pitch 27 --pitch-y 27 --least 14
bump-map:
	$(call run_check,bump_map,$(CHECK_DIR)/bump_map.log,mkdir -p $(CHECK_DIR) && $(CHECK_PYTHON) scripts/bump_map.py \
		--def $(or $(FLOORPLAN_DEF_$(check_die_level)),$(BUILD)/$(check_die_level)/floorplan.def) \
		--lef $(addprefix $(KIT_DIR)/lef/,$(addsuffix .lef,$(MACROS_cursa_eq))) \
		$(BUMP_ARGS_$(check_die_level)) --out $(CHECK_DIR)/bumps.toml \
		&& tail -n +3 signoff/$(check_die_level).bumps.toml > $(CHECK_DIR)/bumps.committed \
		&& if tail -n +3 $(CHECK_DIR)/bumps.toml | cmp -s - $(CHECK_DIR)/bumps.committed; then \
			echo "bump_map: the committed map matches the die"; \
		else echo "bump_map: FAIL signoff/$(check_die_level).bumps.toml is not the map of this die"; exit 1; fi)

# Power breakdown of the sign-off runs
# Reads what make signoff wrote under $(SIGNOFF_OUT). POWER_BASE names the
# sign-off folder of an earlier release to set side by side, and
# POWER_BASE_LABEL its name in the tables (for example 1.2). With
# CHECK_VARIANT the variant's levels are read, and set beside the base's
# levels of the same grade, or for a derivative beside the four-tap levels.
POWER_BASE ?=
POWER_BASE_LABEL ?= base
POWER_LABEL ?= new
power_base_level = $(if $(check_derivative),$(1),$(call check_level,$(1)))
power_runs = $(addsuffix /$(call power_base_level,$(1)),$(POWER_BASE)) $(SIGNOFF_OUT)/$(call check_level,$(1)) \
	$(if $(POWER_BASE),--label $(POWER_BASE_LABEL)) --label $(POWER_LABEL)

.PHONY: power-breakdown $(addprefix power-breakdown-,$(LEVELS))
power-breakdown: $(addprefix power-breakdown-,$(LEVELS))

$(addprefix power-breakdown-,$(LEVELS)): power-breakdown-%:
	$(call run_check,power_breakdown,$(CHECK_DIR)/power_breakdown_$*.log,$(CHECK_PYTHON) scripts/power_breakdown.py \
		$(call power_runs,$*) --out $(CHECK_DIR)/power_$*.rst --json)

# Kit deck on a clip around the partition's capture RAMs
# Release 1.2's clip cuts an M4 wire on its east side and keeps the via pad
# that the wire overlapped, which is then too short for M4.W.5. That rule is
# excused within 0.5 um of a cut side, and nowhere else.
DRC_CLIP_GDS ?= $(BUILD)/$(call check_level,subcarrier_eq)/final.gds
DRC_CLIP_ALLOW ?= M4.W.5

.PHONY: drc-clip
drc-clip:
	$(call run_check,drc_clip,$(CHECK_DIR)/drc_clip.log,$(CHECK_PYTHON) scripts/drc_clip.py $(DRC_CLIP_GDS) \
		--threads $(THREADS) --allow-rules $(DRC_CLIP_ALLOW) --out $(CHECK_DIR)/drc_clip)

# DRC on windows of other seeds
# The sign-off drc of an ASAP7 die checks a sample of its 10 um windows,
# drawn from the run's seed. drc-seeds runs the drc of signoff/DRC_LEVEL.toml
# again with each seed of DRC_SEEDS, and drc-coverage counts the windows of
# the die that the level's sign-off run and every seed run checked. Each seed
# runs in a folder of its own, because a run empties its folder first.
DRC_LEVEL ?=
DRC_SEEDS ?= 2 3
DRC_SEED_DIR := $(BUILD)/drc_seeds
drc_seed_out = $(DRC_SEED_DIR)/$(DRC_LEVEL)/seed$(1)
DRC_LAYOUT = $(BUILD)/$(DRC_LEVEL)/final.def
drc_level_check = test -n "$(DRC_LEVEL)" || { echo "$(1): FAIL set DRC_LEVEL to one of $(LEVELS) $(GRADE_LEVELS)"; exit 1; }; \
	test -f signoff/$(DRC_LEVEL).toml || { echo "$(1): FAIL there is no signoff/$(DRC_LEVEL).toml"; exit 1; }

.PHONY: drc-seeds drc-coverage $(foreach seed,$(DRC_SEEDS),drc-seed-$(seed))
drc-seeds: $(foreach seed,$(DRC_SEEDS),drc-seed-$(seed))

# Run the drc with one seed
# The run's own exit status is kept as well as its drc line, since a run
# that stops early prints no drc line at all.
$(foreach seed,$(DRC_SEEDS),drc-seed-$(seed)): drc-seed-%:
	@$(call drc_level_check,drc_seeds)
	@mkdir -p $(DRC_SEED_DIR)/$(DRC_LEVEL)
	@echo "drc_seeds: $(DRC_LEVEL) seed $*, log in $(call drc_seed_out,$*).log"
	@signoff run signoff/$(DRC_LEVEL).toml --only drc --seed $* -j $(THREADS) --out $(call drc_seed_out,$*) \
		> $(call drc_seed_out,$*).log 2>&1; status=$$?; \
	grep -h '^\(PASS\|FAIL\|ERROR\)  *drc\|^SIGNOFF' $(call drc_seed_out,$*).log | sed 's/^/drc_seeds: $(DRC_LEVEL) seed $*: /'; \
	if [ $$status != 0 ] || ! grep -q '^PASS  *drc' $(call drc_seed_out,$*).log; then \
		tail -5 $(call drc_seed_out,$*).log; echo "drc_seeds: FAIL $(DRC_LEVEL) seed $* (exit $$status)"; exit 1; \
	fi

# Count the windows that the runs checked
# With DRC_PARTITION_DEF, the partition's DEF, the windows are also counted
# by class, and every window of the classes in DRC_REGIONS must be checked.
DRC_PARTITION_DEF ?=
DRC_REGIONS ?= channel,ram

drc-coverage:
	@$(call drc_level_check,drc_coverage)
	$(call run_check,drc_windows,$(CHECK_DIR)/drc_coverage_$(DRC_LEVEL).log,$(CHECK_PYTHON) scripts/drc_windows.py \
		--def $(DRC_LAYOUT) --require-pass \
		$(if $(DRC_PARTITION_DEF),--regions $(DRC_PARTITION_DEF) --require-regions $(DRC_REGIONS)) \
		$(SIGNOFF_OUT)/$(DRC_LEVEL)/drc $(foreach seed,$(DRC_SEEDS),$(call drc_seed_out,$(seed))/drc))

# Pin edges and order of the derivative
# Each derivative level keeps every pin of its four-tap level on the same
# edge and in the same order, which signoff/LEVEL.frozen.def holds.
PIN_ORDER_STAGE ?= place

.PHONY: pin-order pin-order-bad $(addprefix pin-order-,$(DERIVATIVE_LEVELS))
pin-order: $(addprefix pin-order-,$(DERIVATIVE_LEVELS))

$(addprefix pin-order-,$(DERIVATIVE_LEVELS)): pin-order-%: $(BUILD)/%/$(PIN_ORDER_STAGE).odb
	$(call run_check,pin_order,$(CHECK_DIR)/pin_order_$*.log,$(CHECK_PYTHON) scripts/pin_order.py \
		signoff/$(call module_of,$*).frozen.def $(BUILD)/$*/$(PIN_ORDER_STAGE).def)

pin-order-bad:
	$(call expect_failure,pin_order,tests/cases/pin_order_swapped,order differs,$(CHECK_PYTHON) scripts/pin_order.py \
		signoff/subcarrier_eq.frozen.def tests/cases/pin_order_swapped/layout.def)
	$(call expect_failure,pin_order,tests/cases/pin_order_lef_direction,differ in direction,$(CHECK_PYTHON) scripts/pin_order.py \
		tests/cases/pin_order_lef_direction/reference.lef tests/cases/pin_order_lef_direction/layout.lef)

# Bad inputs
# Every check must fail on its own bad case, so that it is seen to catch
# the fault it looks for.

# A sign-off run that must fail with a message
# The arguments are the label, the configuration, the checks, the log (its
# folder without .log is the run's), the message and the lines to show.
define expect_signoff_failure
	@mkdir -p $(dir $(4))
	@if signoff run $(2) --only $(3) -j $(THREADS) --out $(basename $(4)) > $(4) 2>&1; then \
		echo "$(1): signoff run $(2) --only $(3) passed, which it must not"; exit 1; \
	fi; \
	if ! grep -q '$(5)' $(4); then \
		echo "$(1): signoff run $(2) failed without '$(5)', see $(4)"; exit 1; \
	fi; \
	grep -h '$(6)' $(4)
endef
bad_dir := $(CHECK_DIR)/bad
bad_scan_lengths := 1303,1304,1303,1304,1303,1304,1303,1304,1468,245
bad_small := tests/cases/flat_timing_slack
bad_outline := tests/cases/layout_targets_outline
bad_outline_env := env CHECK_LEVEL=cursa_eq CHECK_DIR=$(abspath $(bad_dir)) CHECK_DB=$(bad_outline)/cursa_eq.def \
	CHECK_PARTITION_LEF=$(bad_outline)/subcarrier_eq.lef CHECK_PARTITION_FIGURES=$(bad_outline)/layout_targets_subcarrier_eq.txt
bad_spares := tests/cases/spare_cells_broken
bad_spares_env := env CHECK_LEVEL=subcarrier_eq CHECK_SPARE_CLUSTERS=2 CHECK_DIR=$(abspath $(bad_dir)) \
	CHECK_DB=$(bad_spares)/subcarrier_eq.def
bad_gate := tests/cases/ram_gate_shift_se_low
bad_windows := tests/cases/drc_windows_unchecked
bad_seeds := tests/cases/drc_seeds_failed
bad_regions := tests/cases/drc_windows_regions
bad_defines := tests/cases/design_defines_list
bad_seeds_make = $(MAKE) --no-print-directory drc-coverage DRC_LEVEL=cursa_eq SIGNOFF_OUT=$(bad_seeds) \
	DRC_SEED_DIR=$(bad_seeds)/drc_seeds DRC_LAYOUT=$(bad_seeds)/layout.def CHECK_DIR=$(bad_dir)
define expect_failure
	@mkdir -p $(bad_dir)
	@echo "checks-bad: $(1), expecting a failure on $(2)"
	@if ( $(4) ) > $(bad_dir)/$(1).log 2>&1; then \
		echo "checks-bad: $(1) passed on $(2), which it must not"; exit 1; \
	fi; \
	if ! grep -q '$(3)' $(bad_dir)/$(1).log; then \
		echo "checks-bad: $(1) failed on $(2) without '$(3)', see $(bad_dir)/$(1).log"; exit 1; \
	fi; \
	grep -h '^$(1): FAIL' $(bad_dir)/$(1).log | tail -2
endef

checks-bad:
	$(call expect_failure,flat_timing,$(bad_small),worst slack,env CHECK_CORNER=SS CHECK_MODES=func CHECK_DIR=$(abspath $(bad_dir)) \
		CHECK_TOP_NETLIST=$(bad_small)/cursa_eq.v CHECK_PARTITION_NETLIST=$(bad_small)/subcarrier_eq.v \
		CHECK_TOP_SPEF=$(bad_small)/cursa_eq.spef CHECK_PARTITION_SPEF=$(bad_small)/subcarrier_eq.spef \
		CHECK_SDC_DIR=$(bad_small) $(PNR) scripts/flat_timing.tcl)
	$(call expect_failure,clock_report,tests/cases/clock_report_skew,FAIL: skew,env CHECK_CORNER=SS CHECK_DIR=$(abspath $(bad_dir)) \
		CHECK_TOP_NETLIST=$(bad_small)/cursa_eq.v CHECK_PARTITION_NETLIST=$(bad_small)/subcarrier_eq.v \
		CHECK_TOP_SPEF=$(bad_small)/cursa_eq.spef CHECK_PARTITION_SPEF=tests/cases/clock_report_skew/subcarrier_eq.spef \
		CHECK_SDC=tests/cases/clock_report_skew/cursa_eq.func.sdc $(PNR) scripts/clock_report.tcl)
	$(call expect_failure,hold_buffers,tests/cases/hold_buffers_over,hold buffers are,env CHECK_LEVEL=subcarrier_eq CHECK_DIR=$(abspath $(bad_dir)) \
		CHECK_DB=tests/cases/hold_buffers_over/subcarrier_eq.def $(PNR) scripts/hold_buffers.tcl)
	$(call expect_failure,layout_targets,tests/cases/layout_targets_slvt,SLVT share,env CHECK_LEVEL=subcarrier_eq CHECK_DIR=$(abspath $(bad_dir)) \
		CHECK_DB=tests/cases/layout_targets_slvt/subcarrier_eq.def $(PNR) scripts/layout_targets.tcl)
	$(call expect_failure,layout_targets,$(bad_outline),FAIL: die aspect,$(bad_outline_env) $(PNR) scripts/layout_targets.tcl)
	$(call expect_failure,layout_targets,$(bad_outline),FAIL: west column is,$(bad_outline_env) $(PNR) scripts/layout_targets.tcl)
	$(call expect_failure,layout_targets,$(bad_outline),overlaps u_subcarrier3,$(bad_outline_env) $(PNR) scripts/layout_targets.tcl)
	$(call expect_failure,spare_cells,$(bad_spares),FAIL: spare_c01 lacks xor2,$(bad_spares_env) $(PNR) scripts/spare_cells.tcl)
	$(call expect_failure,spare_cells,$(bad_spares),spare_c01_nand2/B is floating,$(bad_spares_env) $(PNR) scripts/spare_cells.tcl)
	$(call expect_failure,spare_cells,$(bad_spares),spare_c00_flop0 is clocked,$(bad_spares_env) $(PNR) scripts/spare_cells.tcl)
	$(call expect_failure,spare_cells,$(bad_spares),register reg_far is,$(bad_spares_env) $(PNR) scripts/spare_cells.tcl)
	$(call expect_failure,spare_cells,$(bad_spares),expected at least 3,$(subst CHECK_SPARE_CLUSTERS=2,CHECK_SPARE_CLUSTERS=3,$(bad_spares_env)) \
		$(PNR) scripts/spare_cells.tcl)
	$(call expect_failure,scan_shift,tests/cases/scan_shift_stuck,lose or invert bits,\
		$(CHECK_PYTHON) scripts/scan_shift.py --top scan_case --out $(bad_dir)/scan_shift \
			--bench scripts/scan_shift_tb.sv tests/cases/scan_shift_stuck/scan_case.v \
		&& $(CHECK_TIMEOUT) $(CHECK_SIM) -f $(bad_dir)/scan_shift/files.f)
	$(call expect_failure,ram_gate_shift,$(bad_gate),saw no edges,mkdir -p $(bad_dir)/ram_gate_shift \
		&& sed -f $(bad_gate)/se_low.sed $(call check_netlist,cursa_eq) > $(bad_dir)/ram_gate_shift/cursa_eq.v \
		&& sed -f $(bad_gate)/se_low.sed $(call check_netlist,subcarrier_eq) > $(bad_dir)/ram_gate_shift/subcarrier_eq.v \
		&& $(call ram_gate_shift,$(bad_dir)/ram_gate_shift,$(addprefix $(bad_dir)/ram_gate_shift/,cursa_eq.v subcarrier_eq.v)))
	$(call expect_failure,xcheck,tests/cases/xcheck_unreset,unknown control outputs,\
		$(CHECK_PYTHON) scripts/scan_shift.py --label xcheck --out $(bad_dir)/xcheck \
			--bench tests/xcheck_tb.sv tests/cases/xcheck_unreset/cursa_eq.sv \
		&& $(CHECK_TIMEOUT) $(CHECK_SIM) -f $(bad_dir)/xcheck/files.f)
	$(call expect_failure,side_by_side,tests/cases/capture_gate_late,samples differ,\
		$(call mutant_side_by_side,capture_gate_late,subcarrier_eq,--run workload))
	$(call expect_failure,flat_timing,a missing netlist,missing input,env CHECK_DIR=$(abspath $(bad_dir)) \
		CHECK_TOP_NETLIST=$(bad_dir)/missing.v $(PNR) scripts/flat_timing.tcl)
	$(call expect_failure,exception_endpoints,tests/cases/exception_endpoints_empty,match no endpoint,\
		env EXCEPT_NETLIST=$(bad_small)/cursa_eq.v EXCEPT_PARTITION_LIB=tests/cases/exception_endpoints_empty/subcarrier_eq_SS.lib \
		EXCEPT_SDC=tests/cases/exception_endpoints_empty/cursa_eq.func.sdc EXCEPT_OUT=$(abspath $(bad_dir))/exception_endpoints.tsv \
		$(PNR) scripts/exception_endpoints.tcl)
	$(call expect_failure,exception_endpoints,a missing netlist,missing input,\
		env EXCEPT_NETLIST=$(bad_dir)/missing.v $(PNR) scripts/exception_endpoints.tcl)
	$(call expect_failure,port_extraction,a missing SPEF,missing input .*missing.spef,env PORT_CORNER=SS PORT_EXTRACTION=flow \
		PORT_NETLIST=$(bad_small)/subcarrier_eq.v PORT_SPEF=$(bad_dir)/missing.spef PORT_SDC=constraints/subcarrier_eq.func.sdc \
		PORT_OUT=$(abspath $(bad_dir))/port_extraction $(PNR) scripts/port_extraction.tcl)
	$(call expect_failure,port_extraction,$(bad_small),no port matches,env PORT_CORNER=SS PORT_EXTRACTION=flow \
		PORT_NETLIST=$(bad_small)/subcarrier_eq.v PORT_SPEF=$(bad_small)/subcarrier_eq.spef PORT_SDC=constraints/subcarrier_eq.func.sdc \
		PORT_OUT=$(abspath $(bad_dir))/port_extraction $(PNR) scripts/port_extraction.tcl)
	$(call expect_failure,exception_compare,tests/cases/exception_compare_unparsed,unreadable line,\
		$(CHECK_PYTHON) scripts/exception_compare.py tests/cases/exception_compare_unparsed/before.tsv \
			tests/cases/exception_compare_unparsed/after.tsv)
	$(call expect_failure,static_drop,tests/cases/static_drop_far,over the limit,env DROP_DB=tests/cases/static_drop_far/layout.def \
		DROP_BUMPS=tests/cases/static_drop_far/bumps.toml DROP_MACRO_MW="fakeram7_64x28 0.8" \
		DROP_DIR=$(abspath $(bad_dir))/static_drop $(PNR) scripts/static_drop.tcl)
	$(call expect_failure,static_drop,a missing layout,missing input,env DROP_DB=$(bad_dir)/missing.odb \
		DROP_BUMPS=signoff/cursa_eq.bumps.toml DROP_MACRO_MW="fakeram7_64x28 0.8" \
		DROP_DIR=$(abspath $(bad_dir))/static_drop $(PNR) scripts/static_drop.tcl)
	$(call expect_failure,bump_map,tests/cases/static_drop_bump_far,over the pitch,$(CHECK_PYTHON) scripts/bump_map.py \
		--def tests/cases/static_drop_bump_far/floorplan.def --lef $(KIT_DIR)/lef/fakeram7_64x28.lef \
		--pitch 30 --least 4 --out $(bad_dir)/bumps.toml)
	$(call expect_failure,scan_shift,release 1.1 chain lengths,differ from the specification,\
		$(CHECK_PYTHON) scripts/scan_shift.py --top cursa_eq --out $(bad_dir)/scan_lengths $(macro_models) \
			--bench scripts/scan_shift_tb.sv --lengths $(bad_scan_lengths) \
			$(call check_netlist,cursa_eq) $(call check_netlist,subcarrier_eq))
	$(call expect_failure,drc_windows,$(bad_windows),crossed windows not checked,$(CHECK_PYTHON) scripts/drc_windows.py \
		--die 20 10 --windows 2 $(bad_windows)/drc --def $(bad_windows)/eco.def --nets $(bad_windows)/nets.txt --require-all)
	$(call expect_failure,drc_windows,$(bad_seeds) seed 2,runs did not pass,$(bad_seeds_make) DRC_SEEDS=2)
	$(call expect_failure,drc_windows,$(bad_seeds) without seed 3,no drc folder,$(bad_seeds_make) DRC_SEEDS="2 3")
	$(call expect_failure,drc_windows,$(bad_seeds) seed 4,cannot read,$(bad_seeds_make) DRC_SEEDS=4)
	$(call expect_failure,drc_windows,$(bad_seeds) seed 5,is not the version of,$(bad_seeds_make) DRC_SEEDS=5)
	$(call expect_failure,drc_windows,$(bad_regions),channel and capture RAM classes not checked,\
		$(MAKE) --no-print-directory drc-coverage DRC_LEVEL=cursa_eq SIGNOFF_OUT=$(bad_regions) DRC_SEEDS= \
			DRC_LAYOUT=$(bad_regions)/layout.def DRC_PARTITION_DEF=$(bad_regions)/partition.def CHECK_DIR=$(bad_dir))
	$(call expect_failure,power_breakdown,tests/cases/power_breakdown_truncated,line 4: 4 columns,$(CHECK_PYTHON) \
		scripts/power_breakdown.py tests/cases/power_breakdown_truncated --out $(bad_dir)/power_breakdown.rst)
	$(MAKE) --no-print-directory frozen-bad
	$(call expect_failure,path_table,a stage that was never built,missing input,\
		env $(path_env) PATH_STAGE=unbuilt PATH_OUT=$(abspath $(bad_dir))/path_table.txt $(PNR) scripts/path_table.tcl)
	$(call expect_failure,period_sweep,tests/cases/crossing_late,later than the 8 ring_clk periods,\
		$(call crossing_case,crossing_late))
	$(call expect_failure,period_sweep,tests/cases/crossing_late_edge at 0.833 ns,later than the 8 ring_clk periods,\
		$(call crossing_case,crossing_late_edge,0.833))
	$(call expect_failure,period_sweep,tests/cases/crossing_late_edge at 0.889 ns,the ring copy never held,\
		$(call crossing_case,crossing_late_edge,0.889))
	$(call expect_failure,period_sweep,tests/cases/crossing_kept_earlier,the main domain kept control word,\
		$(call crossing_case,crossing_kept_earlier))
	$(call expect_failure,period_sweep,tests/cases/crossing_single_load,the main domain kept control word,\
		$(call crossing_case,crossing_single_load))
	$(call expect_failure,period_sweep,tests/cases/crossing_bit_changed,the ring copy never held,\
		$(call crossing_case,crossing_bit_changed))
	$(call expect_failure,period_sweep,tests/cases/crossing_dropped_write,the main domain kept control word,\
		$(call crossing_case,crossing_dropped_write))
	$(call expect_failure,crossing_bench,tests/cases/crossing_late_9 over the period sweep,later than the 8 ring_clk periods,\
		$(call crossing_bench_case,crossing_late_9))
	$(call expect_failure,crossing_bench,tests/cases/crossing_late_10 over the period sweep,later than the 8 ring_clk periods,\
		$(call crossing_bench_case,crossing_late_10))
	$(call expect_failure,crossing_bench,tests/cases/crossing_kept_earlier,kept the earlier word,\
		$(call crossing_bench_case,crossing_kept_earlier,$(CROSSING_PERIODS)))
	$(call expect_failure,crossing_bench,tests/cases/crossing_went_back,the main domain went back,\
		$(call crossing_bench_case,crossing_went_back,$(CROSSING_PERIODS)))
	$(call expect_failure,crossing_bench,tests/cases/crossing_bit_changed,which the ring copy never held,\
		$(call crossing_bench_case,crossing_bit_changed,$(CROSSING_PERIODS)))
	$(call expect_failure,crossing_bench,tests/cases/status_ack_late,older than the 8 ring_clk periods,\
		$(call crossing_bench_case,status_ack_late,$(CROSSING_PERIODS)))
	$(call expect_failure,crossing_bench,tests/cases/status_went_back,the ring side went back,\
		$(call crossing_bench_case,status_went_back,$(CROSSING_PERIODS)))
	$(call expect_failure,crossing_bench,tests/cases/status_ring_clear,in the first ring_clk cycle after a ring reset,\
		$(call crossing_bench_case,status_ring_clear,$(CROSSING_PERIODS)))
	$(call expect_failure,crossing_bench,tests/cases/crossing_unbuilt,without a verdict,\
		$(call crossing_bench_case,crossing_unbuilt,$(CROSSING_PERIODS)))
	$(call expect_failure,status_take_proof,tests/cases/status_ring_clear,Assert failed,$(call take_proof,status_ring_clear))
	$(call expect_failure,period_sweep,a period list that cannot be read,cannot read the period list,\
		$(period_sweep) --periods 0.8:0.9 --out $(bad_dir)/period_sweep)
	$(call expect_failure,period_sweep,$(bad_defines),cannot read the defines,\
		$(period_sweep) --design $(bad_defines)/cursa_eq_t3.json --periods 0.889 --out $(bad_dir)/period_sweep)
	$(call expect_failure,side_by_side,$(bad_defines),cannot read the defines,$(CHECK_PYTHON) tests/side_by_side.py \
		--level cursa_eq_t3 --design $(bad_defines)/cursa_eq_t3.json --changed $(bad_defines) \
		--out $(bad_dir)/side_by_side --simulator "$(CHECK_SIM)")
	$(call expect_failure,xcheck,$(bad_defines),cannot read the defines,$(CHECK_PYTHON) scripts/scan_shift.py --label xcheck \
		--out $(bad_dir)/xcheck_defines $(macro_models) --bench tests/xcheck_tb.sv --design $(bad_defines)/cursa_eq_t3.json)
	$(call expect_failure,clock_report,the east-edge registers against a target of 250 ps,off its target,\
		env $(call flat_env,SS) CHECK_DIR=$(abspath $(bad_dir)) CHECK_EAST_TARGET=250 $(PNR) scripts/clock_report.tcl)
	$(call expect_failure,grade_design,a clock that the design lacks,has 0 clocks on port,$(CHECK_PYTHON) scripts/grade_design.py \
		designs/subcarrier_eq.json --clock ring_clk --period-ns 0.833 --grade-sdc constraints/grade_1g2.sdc \
		--out $(bad_dir)/grade_design.json)
	$(call expect_failure,drc_clip,tests/cases/drc_clip_narrow_m4,M4.W.1 1. M4.W.3 2,$(CHECK_PYTHON) scripts/drc_clip.py \
		tests/cases/drc_clip_narrow_m4/narrow_m4.gds --box 0 0 4 2 --threads $(THREADS) --out $(bad_dir)/drc_clip)
	$(call expect_failure,drc_clip,a missing layout,missing input,$(CHECK_PYTHON) scripts/drc_clip.py \
		$(bad_dir)/missing.gds --out $(bad_dir)/drc_clip)
	$(MAKE) --no-print-directory pin-order-bad
	@echo "checks-bad: every check failed on its bad input, as it must"

# Frozen reference of release 1.2
# A respin keeps the die, the rows, the pins and the macro places of release
# 1.2 (commit ca0b555). signoff/LEVEL.frozen.def is written from that
# release's final.def of each level, which must have the SHA-256 below.
# FROZEN_FROM names the folder that release 1.2 was built in.
FROZEN_FROM ?= $(BUILD)
FROZEN_SHA256_subcarrier_eq := 1220c2da3d8610307f8f7d90a22e7afab54547d303980c65dfa765cd36b7b910
FROZEN_SHA256_cursa_eq := eecd6decf7b6da71a8a82e2bb473d07da2f92175b466b18799c2aeb01ec556f0
frozen_bad_log := $(bad_dir)/frozen_moved_pin.log

.PHONY: frozen-reference frozen-bad

frozen-reference:
	$(foreach level,$(LEVELS),$(CHECK_PYTHON) scripts/frozen_reference.py $(FROZEN_FROM)/$(level)/final.def \
		--sha256 $(FROZEN_SHA256_$(level)) --out signoff/$(level).frozen.def &&) true

# Show the frozen check failing on the partition with its clk pin moved 0.144 um along the edge
# The moved layout is this build's final.def of the partition, so the check
# compares it with the committed reference as it does the real layout.
frozen-bad:
	@mkdir -p $(BUILD)/frozen_moved_pin $(bad_dir)
	$(CHECK_PYTHON) scripts/frozen_reference.py $(BUILD)/subcarrier_eq/final.def \
		--move-pin clk 0.144 --out $(BUILD)/frozen_moved_pin/final.def
	@echo "frozen-bad: expecting the frozen check to fail on the moved clk pin"
	$(call expect_signoff_failure,frozen-bad,tests/cases/frozen_moved_pin/subcarrier_eq.toml,frozen,\
		$(frozen_bad_log),fail pins: 1 changes: clk ,frozen\|fail )

# Sign-off
# Every level is built to GDS with its views, each gets a whole sign-off run
# in its own folder, and the project's checks then read what those runs
# wrote. A stage that is not written yet stops the build with its name. The
# runs and checks all go on past a failure, so that one pass shows every
# miss, and the target fails if any of them failed.
# Both speed grades and the derivative are signed off, each partition ahead
# of its top.
SIGNOFF_LEVELS := subcarrier_eq cursa_eq $(GRADE_LEVELS) $(DERIVATIVE_LEVELS)
SIGNOFF_BUILD ?= $(foreach level,$(SIGNOFF_LEVELS),gds-$(level) views-$(level))
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

# Each failure is written to a file, because the sub-make stands on its own
# line so that make -n does not start the sign-off runs.
signoff_failures := $(CHECK_DIR)/signoff_failures

# Runs side by side
# SIGNOFF_JOBS sign-off runs, or the checks of as many variants, run at once,
# each with THREADS threads, and each one's output is printed whole when it
# ends. The partitions go first, because a top's run reads its partition's
# report.
SIGNOFF_JOBS ?= 1
signoff_partitions := $(filter subcarrier_eq%,$(SIGNOFF_LEVELS))
signoff_tops := $(filter cursa_eq%,$(SIGNOFF_LEVELS))

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_LEVELS)) signoff-checks $(addprefix signoff-checks-,$(VARIANTS))
$(addprefix signoff-run-,$(SIGNOFF_LEVELS)): signoff-run-%:
	@echo "signoff: $*"
	@signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$* -j $(THREADS) $(SIGNOFF_ARGS) \
		|| echo "sign-off run of $*" >> $(signoff_failures)

signoff-checks:
	@$(MAKE) -j 1 -k checks CHECK_FROM=signoff || echo "project checks" >> $(signoff_failures)

$(addprefix signoff-checks-,$(VARIANTS)): signoff-checks-%:
	@$(MAKE) -j 1 -k checks CHECK_FROM=signoff CHECK_VARIANT=$* || echo "project checks of $*" >> $(signoff_failures)

.PHONY: signoff
signoff:
	$(MAKE) $(SIGNOFF_BUILD)
	@mkdir -p $(CHECK_DIR)
	@rm -f $(signoff_failures)
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) --output-sync=target $(addprefix signoff-run-,$(signoff_partitions))
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) --output-sync=target $(addprefix signoff-run-,$(signoff_tops))
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) --output-sync=target signoff-checks $(addprefix signoff-checks-,$(VARIANTS))
	$(MAKE) checks-bad || echo "bad cases of the project checks" >> $(signoff_failures)
	@for level in $(SIGNOFF_LEVELS); do \
		echo "signoff: $$level $$($(CHECK_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
			$(SIGNOFF_OUT)/$$level/report.json 2>/dev/null || echo 'without a report')"; \
	done
	@if [ -s $(signoff_failures) ]; then \
		echo "signoff: FAIL in"; sed 's/^/signoff:   /' $(signoff_failures); exit 1; \
	fi
	@echo "signoff: every sign-off run passed or is open on its pending rows alone, and every check passed"

# Continuous integration
# The test command of the README. It runs the sign-off command's function
# checks on both levels and on the derivative's partition, the partition's
# flow through placement with its gate and floorplan check, the equivalence
# of that netlist, the early constraint checks of every level, the crossing
# bench with the status take proof and the bad cases of the derivative's
# benches.
CI_OUT := $(BUILD)/ci
CI_BENCH_LEVELS := subcarrier_eq cursa_eq subcarrier_eq_t3

.PHONY: ci ci-parts ci-bench ci-flow ci-early gate-subcarrier_eq $(addprefix ci-bench-,$(CI_BENCH_LEVELS) grades) ci-sweep

# The function checks of the two levels, the crossing sweep and the flow run
# side by side, since the top bench's build and mutant runs take most of the
# time. Each part keeps its own output together.
ci:
	@mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory -j 4 --output-sync=target ci-parts
	@echo "ci: PASS"

ci-parts: ci-bench ci-flow ci-early grade-designs-current bench-bad

ci-bench: $(addprefix ci-bench-,$(CI_BENCH_LEVELS) grades) ci-sweep

$(addprefix ci-bench-,$(CI_BENCH_LEVELS)):
	@mkdir -p $(CI_OUT)
	signoff run signoff/$(patsubst ci-bench-%,%,$@).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out $(CI_OUT)/bench_$(patsubst ci-bench-%,%,$@)

# The other variants' levels: lock and design
ci-bench-grades:
	$(foreach level,$(filter-out $(CI_BENCH_LEVELS),$(VARIANT_LEVELS)),signoff run signoff/$(level).toml --only lock,design -j $(THREADS) --out $(CI_OUT)/design_$(level) &&) true

ci-sweep:
	$(MAKE) --no-print-directory period-sweep PERIOD_SWEEP=0.833,0.889 PERIOD_SWEEP_RUNS=test=converge CHECK_DIR=$(CI_OUT)
	$(MAKE) --no-print-directory crossing-bench CHECK_DIR=$(CI_OUT)
	$(MAKE) --no-print-directory status-take-proof CHECK_DIR=$(CI_OUT)

ci-flow: gate-subcarrier_eq equiv-subcarrier_eq check-subcarrier_eq check-floorplan-bad gate-bad \
	equiv-subcarrier_eq_t3 equiv-bad-subcarrier_eq_t3 pin-order-subcarrier_eq_t3 pin-order-bad

# Show that the derivative's netlist differs from the RTL built without its define
.PHONY: equiv-bad-subcarrier_eq_t3
equiv-bad-subcarrier_eq_t3: $(BUILD)/subcarrier_eq_t3/$(EQUIV_STAGE_subcarrier_eq_t3).odb
	$(call expect_failure,equiv,the derivative's netlist against the RTL without CURSA_NUM_TAPS,not equivalent,\
		env EQUIV_TOP=subcarrier_eq EQUIV_DEFINES= EQUIV_RTL_LIST=$(BUILD)/subcarrier_eq_t3/synth/rtl.f \
		EQUIV_NETLIST=$(BUILD)/subcarrier_eq_t3/$(EQUIV_STAGE_subcarrier_eq_t3).v \
		EQUIV_STAGES=$(BUILD)/subcarrier_eq_t3/synth/stages EQUIV_DIR=$(bad_dir)/equiv_without_define \
		EQUIV_MACROS="$(MACROS_subcarrier_eq)" EQUIV_REMOVE_PORTS="$(SCAN_PORTS_subcarrier_eq)" EQUIV_CONSTANTS="scan_en: 0" \
		EQUIV_CLOCKS="$(CLOCKS_subcarrier_eq)" EQUIV_IGNORED_CELLS="$(PHYSICAL_CELLS)" THREADS=$(THREADS) $(EQUIV))

gate-subcarrier_eq: $(BUILD)/subcarrier_eq/place.odb
	@echo "gate: subcarrier_eq"
	$(subcarrier_eq_env) $(PNR) -log $(BUILD)/subcarrier_eq/gate.log scripts/ci_gate.tcl > /dev/null 2>&1 || { grep 'gate:' $(BUILD)/subcarrier_eq/gate.log; exit 1; }
	@grep 'gate:' $(BUILD)/subcarrier_eq/gate.log
	@if grep -E '$(PNR_UNMATCHED)' $(BUILD)/subcarrier_eq/gate.log; then echo "gate: FAIL (a constraint matches nothing)"; exit 1; fi

# Show that the gate fails on constraints with open outputs and a dead name
gate-bad: $(BUILD)/subcarrier_eq/place.odb
	@echo "gate: bad constraints, expected to fail"
	@if env LEVEL=subcarrier_eq FLOW_DIR=flow BUILD_DIR=$(abspath $(BUILD)/subcarrier_eq) \
		SDC="constraints/subcarrier_eq.drivers.sdc tests/cases/gate_bad/subcarrier_eq.func.sdc" \
		$(PNR) -log $(BUILD)/subcarrier_eq/gate_bad.log scripts/ci_gate.tcl > /dev/null 2>&1; then \
		echo "gate-bad: the gate passed a bad input"; exit 1; fi
	@grep 'gate: fault' $(BUILD)/subcarrier_eq/gate_bad.log
	@grep -E '$(PNR_UNMATCHED)' $(BUILD)/subcarrier_eq/gate_bad.log || { echo "gate-bad: the dead name was not seen"; exit 1; }
	@echo "gate-bad: failed as expected"

# The placement stage writes its DEF beside its database. The tops are
# judged on their netlists, since CI builds no partition views.
ci-early: $(BUILD)/subcarrier_eq/place.odb $(BUILD)/cursa_eq/synth/cursa_eq.v \
		$(BUILD)/subcarrier_eq_t3/place.odb $(BUILD)/cursa_eq_t3/synth/cursa_eq.v
	signoff run signoff/subcarrier_eq.toml --early $(BUILD)/subcarrier_eq/place.def -j $(THREADS) --out $(CI_OUT)/early_subcarrier_eq
	signoff run signoff/cursa_eq.toml --early $(BUILD)/cursa_eq/synth/cursa_eq.v -j $(THREADS) --out $(CI_OUT)/early_cursa_eq
	signoff run signoff/subcarrier_eq_t3.toml --early $(BUILD)/subcarrier_eq_t3/place.def -j $(THREADS) --out $(CI_OUT)/early_subcarrier_eq_t3
	signoff run signoff/cursa_eq_t3.toml --early $(BUILD)/cursa_eq_t3/synth/cursa_eq.v -j $(THREADS) --out $(CI_OUT)/early_cursa_eq_t3

# Hand-off views
include scripts/handoff.mk
