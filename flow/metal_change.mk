# Change in metal only of release 1.5 (kept, not part of the build)
#
# Releases 1.5 and 1.6 laid out the four-tap tops of both grades as a
# change in metal only on the layout of release 1.4.1. The tops are now laid
# out afresh by the stages of the Makefile, so neither the Makefile nor the
# continuous integration includes this file. Its rules, with
# scripts/eco_patch.py, scripts/eco_route.py, scripts/eco_timing.tcl,
# scripts/route_diff.py, scripts/mask_diff.py and flow/cursa_eq/metal.tcl,
# run as they stand at commit 56bb133, where flow/cursa_eq.mk includes them
# (the Layout flow document, section Changes in metal only).

# Change in metal only
# Release 1.5 is a change in metal only at the top of both grades, on the
# layout of release 1.4.1 (commit ccb96b9, run 34). The base is rebuilt from
# that commit in build/base, each level's final.def must have the hash of the
# release record before the patch is made, and the tops have no layout
# stages of their own. The Layout flow document (Changes in metal only)
# gives the procedure.
LAYOUT_cursa_eq := metal
LAYOUT_cursa_eq_1g2 := metal
BASE_COMMIT := ccb96b9
BASE_SHA256_subcarrier_eq := 2b324b6ea0780b18e37a9d1f53834d34d73a7a10fe3725c8d610375e25dbb914
BASE_SHA256_cursa_eq := ca32666cf839c065a2a59d7f25e2d8bdd32db891805ace016760f3cf01f78010
BASE_SHA256_subcarrier_eq_1g2 := 8a50ea018aa74ccd2b217649826fb0cdd89ae15e08372e3e91ec3e873146eb81
BASE_SHA256_cursa_eq_1g2 := ec70b2292545b144c4e3c1f42b31945dc20b7a88dc621e5388263b4cdfcf7297

# Layers that the change may use
# The spares' pins are on M1, and M2 to M4 reach them from the touched nets
# through the channels (METAL_REACH, routed on METAL_ROUTE_LAYERS). The
# touched nets keep their base wiring, and 19 of them at 1.125 GHz and 12 at
# 1.2 GHz (clock leaves, scan enable branches and long nets) have wiring on
# M5 to M7, which the router either takes anew or joins from above, when its
# top layer is M4. So the named set is the reach with every
# layer of the touched nets' kept wiring, which the scratch step computes
# and checks against this list, naming the nets behind each layer
# (build/LEVEL/metal/scratch.log). Every other layer goes into the frozen
# check's layers of each top.
METAL_REACH := M1,V1,M2,V2,M3,V3,M4
METAL_LAYERS_cursa_eq := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7
METAL_LAYERS_cursa_eq_1g2 := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7
METAL_ROUTE_LAYERS := M2-M4

# Spares that the route could not reach
# The 1.2 GHz grade's first route left markers on M2 at the input of
# spare_c22_oa22, between that input's wire and the spare's tie, which
# keeps its two middle pins. Two routes of the timing-driven patch in a row
# left three markers on M2 between the nets on B1 and B2 of spare_c24_ao22,
# whichever nets those pins took.
METAL_EXCLUDE_cursa_eq :=
METAL_EXCLUDE_cursa_eq_1g2 := spare_c22_oa22 spare_c24_ao22

# Clock periods of each grade, for the order in which cones take spares
METAL_PERIODS_cursa_eq := clk=0.889 ring_clk=10
METAL_PERIODS_cursa_eq_1g2 := clk=0.833 ring_clk=10

METAL_LEVELS := $(foreach level,cursa_eq cursa_eq_1g2,$(if $(filter metal,$(LAYOUT_$(level))),$(level)))
BASE_LEVELS := subcarrier_eq cursa_eq subcarrier_eq_1g2 cursa_eq_1g2

ifneq ($(METAL_LEVELS),)
FLOORPLAN_DEF_cursa_eq := $(base_build)/cursa_eq/floorplan.def

.PHONY: base base-hashes
base: $(base_dir)/checked

# Rebuild the base
# The release's tree is taken from the repository's history into a folder
# of its own and built there with its own Makefile and an empty build
# folder. A tree of another commit is removed first. A base that is built
# already is left as it is, since each step of the release's Makefile runs
# only on inputs that changed.
$(base_dir)/stamps/base: FORCE
	$(call stamp,flow/cursa_eq.mk,$(BASE_COMMIT))

$(base_dir)/checked: $(base_dir)/stamps/base
	@if [ "$$(cat $(base_dir)/src/.commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
		echo "base: taking the tree of $(BASE_COMMIT) into $(base_dir)/src"; \
		rm -rf $(base_dir)/src && mkdir -p $(base_dir)/src && \
		git archive $(BASE_COMMIT) | tar -x -C $(base_dir)/src && echo $(BASE_COMMIT) > $(base_dir)/src/.commit \
		|| { rm -rf $(base_dir)/src; exit 1; }; \
	fi
	@echo "base: building release $(BASE_COMMIT) in $(base_dir)/src"
	$(MAKE) -C $(base_dir)/src BUILD=build SIGNOFF_ARGS= \
		views-subcarrier_eq gds-subcarrier_eq gds-cursa_eq views-subcarrier_eq_1g2 gds-subcarrier_eq_1g2 gds-cursa_eq_1g2 \
		> $(base_dir)/make.log 2>&1 || { tail -20 $(base_dir)/make.log; exit 1; }
	@$(MAKE) --no-print-directory base-hashes
	@touch $@

# Compare the base with the release record
base_hash = actual=$$(sha256sum $(base_build)/$(1)/final.def 2>/dev/null | cut -d' ' -f1); \
	if [ "$$actual" != "$(BASE_SHA256_$(1))" ]; then \
		echo "base: FAIL $(1) final.def has SHA-256 $${actual:-(no file)}, the release record gives $(BASE_SHA256_$(1))"; \
		exit 1; \
	fi; \
	echo "base: $(1) final.def matches the release record ($(BASE_SHA256_$(1)))"

base-hashes:
	@$(foreach level,$(BASE_LEVELS),$(call base_hash,$(level)) &&) true

# Change in metal only of one top
# $(1) is the level, cursa_eq or cursa_eq_1g2. Its patch, scratch layout and
# route are in build/LEVEL/metal, and the stage ends with the level's own
# final.odb, final.def and final.v.
define metal_rules
$(1)_metal := $$(BUILD)/$(1)/metal
$(1)_base := $$(base_build)/$(1)
$(1)_partition := $$(base_build)/subcarrier_eq$$(call variant_suffix,$(1))

.PHONY: patch-$(1) metal-$(1) finish-$(1)

# Form the patch
# The new registers and the changed next-state cones of the new netlist
# are mapped onto the base's free spares, and every patched next state is
# proved equal to the new netlist's. Both grades lay out the same netlist.
$(1)_patch_args = --base $$($(1)_base)/final.v --new $$(BUILD)/cursa_eq/synth/cursa_eq.v \
	--def $$($(1)_base)/final.def --top cursa_eq --liberty $$(patch_liberty) $$($(1)_partition)/subcarrier_eq_SS.lib \
	--zero scan_en test_mode --scan-ports scan_out --periods $$(METAL_PERIODS_$(1))

# Leave out the spares that the base's wires shut in
# Every place of a via on such a spare's pin is crossed by an M2 wire of a
# net that the change may not move, so the router could not reach it.
$$($(1)_metal)/shut.txt: $$(base_dir)/checked $$($(1)_base)/final.def scripts/eco_route.py
	@mkdir -p $$(@D)
	$$(PYTHON_EXE) scripts/eco_route.py shut --base $$($(1)_base)/final.def --lef $$($(1)_lefs) --out $$@ \
		> $$($(1)_metal)/shut.log 2>&1 || { tail -20 $$($(1)_metal)/shut.log; rm -f $$@; exit 1; }
	@tail -1 $$($(1)_metal)/shut.log

$$(BUILD)/$(1)/stamps/patch: $$(base_dir)/checked $$(BUILD)/cursa_eq/synth/cursa_eq.v $$($(1)_metal)/shut.txt FORCE
	@$$(MAKE) --no-print-directory base-hashes
	$$(call stamp,$$($(1)_base)/final.v $$($(1)_base)/final.def $$($(1)_partition)/subcarrier_eq_SS.lib \
		$$(BUILD)/cursa_eq/synth/cursa_eq.v $$($(1)_metal)/shut.txt scripts/eco_patch.py,$(1) patch $$(METAL_PERIODS_$(1)) $$(METAL_EXCLUDE_$(1)))

$$($(1)_metal)/patch.tcl: $$(BUILD)/$(1)/stamps/patch
	@mkdir -p $$(@D)
	@echo "patch: $(1)"
	$$(PYTHON_EXE) scripts/eco_patch.py $$($(1)_patch_args) --tcl $$@ --report $$($(1)_metal)/patch.json \
		--exclude $$$$(cat $$($(1)_metal)/shut.txt) $$(METAL_EXCLUDE_$(1)) > $$($(1)_metal)/patch.log 2>&1 \
		|| { tail -20 $$($(1)_metal)/patch.log; rm -f $$@; exit 1; }
	@grep -h 'new registers\|gates to map\|spares used\|proved\|buffered' $$($(1)_metal)/patch.log

patch-$(1): $$($(1)_metal)/patch.tcl

# Fix every untouched net
# The scratch layout holds every net that the patch does not touch as a
# special net with its own wires and vias, and the touched nets with their
# new connections and the wiring that they keep.
$(1)_lefs = $$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $$(foreach macro,$$(MACROS_cursa_eq),$$(KIT_DIR)/lef/$$(macro).lef) \
	$$($(1)_views).lef

$$(BUILD)/$(1)/stamps/scratch: $$($(1)_metal)/patch.tcl FORCE
	$$(call stamp,$$< $$($(1)_base)/final.def $$($(1)_views).lef scripts/eco_route.py,$(1) $$(METAL_LAYERS_$(1)) $$(METAL_REACH))

$$($(1)_metal)/scratch.def: $$(BUILD)/$(1)/stamps/scratch
	@echo "scratch: $(1)"
	$$(PYTHON_EXE) scripts/eco_route.py prepare --base $$($(1)_base)/final.def --patch $$($(1)_metal)/patch.tcl \
		--lef $$($(1)_lefs) --layers $$(METAL_LAYERS_$(1)) --reach $$(METAL_REACH) --out $$@ --touched $$($(1)_metal)/touched.txt \
		--report $$($(1)_metal)/touched.json > $$($(1)_metal)/scratch.log 2>&1 \
		|| { tail -20 $$($(1)_metal)/scratch.log; rm -f $$@; exit 1; }
	@grep -h 'nets touched\|dropped\|wrote' $$($(1)_metal)/scratch.log

# Route the touched nets
$(1)_metal_env = $$($(1)_env) METAL_BASE=$$(abspath $$($(1)_base)) METAL_PATCH=$$(abspath $$($(1)_metal)/patch.tcl) \
	METAL_ROUTE_LAYERS=$$(METAL_ROUTE_LAYERS) METAL_LAYERS=$$(METAL_LAYERS_$(1))

$$(BUILD)/$(1)/stamps/route_metal: $$($(1)_metal)/scratch.def FORCE
	$$(call stamp,$$< flow/cursa_eq/metal.tcl $$($(1)_flow) $$($(1)_views).lef,$(1) $$(METAL_ROUTE_LAYERS) $$(METAL_LAYERS_$(1)))

$$($(1)_metal)/routed.def: $$(BUILD)/$(1)/stamps/route_metal
	@echo "route: $(1) touched nets"
	env $$($(1)_metal_env) METAL_STEP=route $$(PNR) -log $$($(1)_metal)/route.log flow/cursa_eq/metal.tcl > /dev/null 2>&1 \
		|| { tail -30 $$($(1)_metal)/route.log; rm -f $$@; exit 1; }
	@grep -h '^metal: ' $$($(1)_metal)/route.log

# Splice the route into the base
$$($(1)_metal)/spliced.def: $$($(1)_metal)/routed.def scripts/eco_route.py
	$$(PYTHON_EXE) scripts/eco_route.py splice --base $$($(1)_base)/final.def --routed $$< \
		--scratch $$($(1)_metal)/scratch.def --touched $$($(1)_metal)/touched.txt --layers $$(METAL_LAYERS_$(1)) \
		--out $$@ > $$($(1)_metal)/splice.log 2>&1 || { tail -20 $$($(1)_metal)/splice.log; rm -f $$@; exit 1; }
	@cat $$($(1)_metal)/splice.log

# Save the level's layout
$$(BUILD)/$(1)/final.odb: $$($(1)_metal)/spliced.def
	@echo "metal: $(1)"
	env $$($(1)_metal_env) METAL_STEP=save $$(PNR) -log $$(BUILD)/$(1)/metal.log flow/cursa_eq/metal.tcl > /dev/null 2>&1 \
		|| { tail -30 $$(BUILD)/$(1)/metal.log; rm -f $$@; exit 1; }
	@grep -h '^metal: ' $$(BUILD)/$(1)/metal.log

$$(BUILD)/$(1)/final.def $$(BUILD)/$(1)/final.v: $$(BUILD)/$(1)/final.odb

metal-$(1) finish-$(1): $$(BUILD)/$(1)/final.odb
endef
$(foreach level,$(METAL_LEVELS),$(eval $(call metal_rules,$(level))))

# Checks of the change, run with the project's checks of each grade
# base-hashes covers both grades at once, so it runs with the 1.125 GHz
# grade's checks alone.
METAL_CHECKS := $(if $(CHECK_GRADE),,base-hashes) partition-unchanged eco-timing route-diff mask-diff drc-windows
metal_level = $(call check_level,cursa_eq)
metal_partition = $(call check_level,subcarrier_eq)

# Time the change on the sign-off parasitics
# The worst setup and hold paths through the spares in use and the slew and
# load limits on their nets, one corner a session, on the SPEF that the
# top's sign-off run extracted.
.PHONY: eco-timing eco-timing-SS eco-timing-FF
eco-timing: eco-timing-SS eco-timing-FF
eco_timing_env = ECO_CORNER=$(1) ECO_DB=$(BUILD)/$(metal_level)/final.odb ECO_VIEWS=$(BUILD)/$(metal_partition) \
	ECO_SPEF=$(SIGNOFF_OUT)/$(metal_level)/parasitics/$(1).spef ECO_REPORT=$(abspath $(CHECK_DIR))/eco_timing_$(1).txt \
	ECO_SDC="$(check_grade_sdc) constraints/cursa_eq.func.sdc"

eco-timing-SS eco-timing-FF: eco-timing-%:
	$(call run_check,eco_timing,$(CHECK_DIR)/eco_timing_$*.log,env $(call eco_timing_env,$*) $(CHECK_TIMEOUT) $(PNR) scripts/eco_timing.tcl)

# Cells, wires and masks against the base
# route_diff fails on any cell, pin, row or die edge that differs, and on
# any net that differs from the base but is not on the metal stage's list of
# touched nets, or is on it and does not differ. mask_diff fails on any
# layer that changed outside the named layers of the level.
.PHONY: route-diff mask-diff drc-windows
rerouted_nets = $(CHECK_DIR)/rerouted_nets.txt

route-diff:
	$(call run_check,route_diff,$(CHECK_DIR)/route_diff.log,$(PYTHON_EXE) scripts/route_diff.py \
		$(base_build)/$(metal_level)/final.def $(BUILD)/$(metal_level)/final.def --nets-out $(rerouted_nets) \
		--expect-nets $(BUILD)/$(metal_level)/metal/touched.txt)

mask-diff:
	$(call run_check,mask_diff,$(CHECK_DIR)/mask_diff.log,$(PYTHON_EXE) scripts/mask_diff.py \
		$(base_build)/$(metal_level)/final.gds $(BUILD)/$(metal_level)/final.gds --expect-only $(METAL_LAYERS_$(metal_level)))

# DRC windows of the changed metal
# The sign-off run checks a sample of the windows. make drc-seeds runs the
# top's drc again with each seed of DRC_SEEDS (the Makefile's rule, here on
# the top and six seeds by default), and drc-windows counts the windows that
# the rerouted nets cross and those of them that some run checked, the
# sign-off run's and every seed's.
DRC_LEVEL ?= $(metal_level)
DRC_SEEDS ?= 1 2 3 4 5 6

drc-windows: route-diff
	$(call run_check,drc_windows,$(CHECK_DIR)/drc_windows.log,$(PYTHON_EXE) scripts/drc_windows.py \
		--die 246.948 123.9 --windows 325 $(SIGNOFF_OUT)/$(metal_level)/drc $(wildcard $(BUILD)/drc_seeds/$(metal_level)/seed*/drc) \
		--def $(BUILD)/$(metal_level)/final.def --nets $(rerouted_nets))

# Compare the partition with the release
# The partition does not change in a change in metal only at the top, so
# its final.def must be the release's, byte for byte, at each grade.
PARTITION_DEF ?= $(BUILD)/$(metal_partition)/final.def
.PHONY: partition-unchanged
partition-unchanged:
	@actual=$$(sha256sum $(PARTITION_DEF) 2>/dev/null | cut -d' ' -f1); \
	if [ -z "$(BASE_SHA256_$(metal_partition))" ] || [ "$$actual" != "$(BASE_SHA256_$(metal_partition))" ]; then \
		echo "partition_unchanged: FAIL $(PARTITION_DEF) has SHA-256 $${actual:-(no file)}, release $(BASE_COMMIT) has $(BASE_SHA256_$(metal_partition))"; \
		exit 1; \
	fi; \
	echo "partition_unchanged: $(PARTITION_DEF) is the final.def of release $(BASE_COMMIT)"

# Bad inputs of the change's checks, at the grade of CHECK_GRADE
# checks-bad runs them at the 1.125 GHz grade, and make metal-bad
# CHECK_GRADE=1g2 at the other.
bad_masks := tests/cases/mask_diff_front_end

.PHONY: metal-bad
metal-bad:
	$(call expect_failure,base,a wrong release hash of $(metal_level),FAIL $(metal_level) final.def has SHA-256,\
		$(MAKE) --no-print-directory base-hashes BASE_SHA256_$(metal_level)=$(subst a,b,$(BASE_SHA256_$(metal_level))))
	$(call expect_failure,partition_unchanged,the top's final.def at $(metal_level),FAIL,\
		$(MAKE) --no-print-directory partition-unchanged PARTITION_DEF=$(BUILD)/$(metal_level)/final.def)
	$(call expect_failure,eco_patch,$(metal_level) spares without and2 or its stand-ins,cone of .* needs a spare of kind \(and2\|ao22\|oa22\),\
		$(PYTHON_EXE) scripts/eco_patch.py $($(metal_level)_patch_args) --tcl $(bad_dir)/patch.tcl \
			--report $(bad_dir)/patch.json --exclude 'spare_*_and2' 'spare_*_ao22' 'spare_*_oa22')
	$(call expect_failure,route_diff,an untouched wire moved in $(metal_level),differs from the base and is not in,\
		$(CHECK_PYTHON) tests/cases/route_diff_untouched/move_wire.py $(BUILD)/$(metal_level)/final.def \
			--touched $(BUILD)/$(metal_level)/metal/touched.txt --out $(bad_dir)/route_diff_untouched.def \
		&& $(CHECK_PYTHON) scripts/route_diff.py $(base_build)/$(metal_level)/final.def $(bad_dir)/route_diff_untouched.def \
			--expect-nets $(BUILD)/$(metal_level)/metal/touched.txt)
	$(call expect_failure,eco_route,a route of $(metal_level) with a wire taken out,wiring of 1 touched nets falls apart,\
		$(CHECK_PYTHON) tests/cases/splice_open/drop_wire.py $(BUILD)/$(metal_level)/metal/routed.def \
			--out $(bad_dir)/routed_open.def \
		&& $(CHECK_PYTHON) scripts/eco_route.py splice --base $(base_build)/$(metal_level)/final.def \
			--routed $(bad_dir)/routed_open.def --scratch $(BUILD)/$(metal_level)/metal/scratch.def \
			--touched $(BUILD)/$(metal_level)/metal/touched.txt --layers $(METAL_LAYERS_$(metal_level)) \
			--out $(bad_dir)/spliced_open.def)
	$(call expect_failure,metal,a patch of $(metal_level) that adds a cell,the base holds .* cells and the layout,\
		mkdir -p $(bad_dir)/metal_added_cell/metal \
		&& cat $(BUILD)/$(metal_level)/metal/patch.tcl tests/cases/metal_added_cell/added_cell.tcl > $(bad_dir)/metal_added_cell/patch.tcl \
		&& ln -sf $(abspath $(BUILD)/$(metal_level)/metal/spliced.def) $(bad_dir)/metal_added_cell/metal/spliced.def \
		&& env $($(metal_level)_metal_env) BUILD_DIR=$(abspath $(bad_dir)/metal_added_cell) \
			METAL_DIR=$(abspath $(bad_dir)/metal_added_cell/metal) PARTITION_VIEWS=$(abspath $(BUILD)/$(metal_partition)) \
			METAL_PATCH=$(abspath $(bad_dir)/metal_added_cell/patch.tcl) METAL_STEP=save $(PNR) flow/cursa_eq/metal.tcl)
	$(call expect_failure,eco_timing,a slew limit of 20 ps,pins over a slew or load limit,\
		env $(call eco_timing_env,SS) ECO_REPORT=$(abspath $(bad_dir))/eco_timing.txt \
			ECO_EXTRA_SDC=tests/cases/eco_timing_slew/tight.sdc $(PNR) scripts/eco_timing.tcl)
	$(call expect_failure,route_diff,tests/cases/route_diff_moved,data_buf moved,$(CHECK_PYTHON) scripts/route_diff.py \
		tests/cases/route_diff_moved/base.def tests/cases/route_diff_moved/eco.def --nets-out $(bad_dir)/route_diff_nets.txt)
	$(call expect_failure,route_diff,tests/cases/route_diff_unparsed,cannot read,$(CHECK_PYTHON) scripts/route_diff.py \
		tests/cases/route_diff_moved/base.def tests/cases/route_diff_unparsed/eco.def)
	$(call expect_failure,mask_diff,$(bad_masks),outside the expected ones: GATE,$(CHECK_PYTHON) scripts/mask_diff.py \
		$(bad_masks)/base.gds $(bad_masks)/eco.gds --expect-only $(METAL_LAYERS_cursa_eq))
	$(call expect_failure,mask_diff,a missing layout,missing ECO,$(CHECK_PYTHON) scripts/mask_diff.py \
		$(bad_masks)/base.gds $(bad_dir)/missing.gds)
	@echo "metal-bad: every check of the change at $(metal_level) failed on its bad input"

# Liberty of the patch, the partition's view added by each level
patch_liberty = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
	$(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach macro,$(MACROS_cursa_eq),$(KIT_DIR)/lib/NLDM/$(macro).lib)
endif
