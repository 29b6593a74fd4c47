# Top stages

# The stage rules themselves come from the Makefile's level rules. This file
# adds the partition's views to the top's inputs, and the top's pictures.

# Cells without a layout
# The sample buffers' register files have no layout in the kit either, so
# they stay empty cells in the GDS, as the RAMs do.
GDS_ALLOW_EMPTY := fake(ram|regfile).*

# Partition views
# The top reads build/subcarrier_eq by default. PARTITION_VIEWS may name
# another folder of the partition's views, for example one kept from an
# earlier layout.
# Each grade's top reads the partition of its own grade.
export PARTITION_VIEWS ?=
define top_views
$(1)_views = $$(or $$(PARTITION_VIEWS),$$(BUILD)/subcarrier_eq$(call grade_suffix,$(1)))/subcarrier_eq

EXTRA_floorplan_$(1) = $$($(1)_views).lef $$($(1)_views)_SS.lib
EXTRA_place_$(1) = $$($(1)_views)_SS.lib
EXTRA_cts_$(1) = $$($(1)_views)_SS.lib $$($(1)_views)_FF.lib
EXTRA_route_$(1) = $$($(1)_views)_SS.lib $$($(1)_views)_FF.lib
EXTRA_eco_$(1) = $$($(1)_views)_SS.lib $$($(1)_views)_FF.lib
EXTRA_finish_$(1) = $$($(1)_views)_SS.lib

$$(BUILD)/$(1)/stamps/floorplan: $$($(1)_views).lef $$($(1)_views)_SS.lib
endef
$(foreach level,cursa_eq $(addprefix cursa_eq_,$(GRADES)),$(eval $(call top_views,$(level))))

# Base of the change in metal only
# The release that the top's layout starts from is rebuilt here, as the
# last section of this file describes.
base_dir := $(BUILD)/base
base_build := $(base_dir)/src/build

# Layout picture
# The placed top is drawn from its DEF with the metal hidden, so that the
# cells show in the channels.
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
cursa_eq_picture_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,$(MACROS_cursa_eq),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	$(cursa_eq_views).lef

.PHONY: picture-cursa_eq
picture-cursa_eq: doc/images/cursa_eq_placed.png

doc/images/cursa_eq_placed.png: $(BUILD)/cursa_eq/place.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	env PICTURE_LEFS="$(cursa_eq_picture_lefs)" PICTURE_DEF=$(BUILD)/cursa_eq/place.def \
		PICTURE_IMAGE=$@ PICTURE_WIDTH=900 PICTURE_HIDDEN="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
		$(PICTURE) scripts/layout_picture.tcl

# Routed picture
# The rails and the power layers above M7 are hidden, so that the cells
# and the M5 straps show in the channels between the partitions.
picture-cursa_eq: doc/images/cursa_eq.png

doc/images/cursa_eq.png: $(BUILD)/cursa_eq/final.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	env PICTURE_LEFS="$(cursa_eq_picture_lefs)" PICTURE_DEF=$(BUILD)/cursa_eq/final.def \
		PICTURE_IMAGE=$@ PICTURE_WIDTH=700 PICTURE_HIDDEN="M1 M2 M8 M9 V1 V2 V7 V8" \
		$(PICTURE) scripts/layout_picture.tcl

# Spare picture
# doc/images/cursa_eq_spares.png is a generated file, drawn by the unit
# picture script from the routed DEF and the partition's abstract: the top's
# cells by unit, the partitions and RAMs as labelled outlines and the spare_*
# clusters ringed. Like the partition's picture it reads the DEF as it is.
picture-cursa_eq: doc/images/cursa_eq_spares.png

doc/images/cursa_eq_spares.png: $(BUILD)/cursa_eq/final.def scripts/unit_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/unit_picture.py --def $< --out $@ --width 1400 \
		--lef $(KIT_CELL_LEFS) $(foreach macro,$(MACROS_cursa_eq),$(KIT_DIR)/lef/$(macro).lef) $(cursa_eq_views).lef

# Views
# The top's views are written from its final layout, as the partition's
# are. make handoff collects both levels' views (scripts/handoff.mk).
VIEW_STAGE_cursa_eq := final

# Change in metal only
# Release 1.3 is a full-layer respin, built from its RTL through every
# layout stage of the top, so LAYOUT_cursa_eq is empty. A change in metal
# only sets it to metal, with BASE_COMMIT the commit of the release that it
# starts from and BASE_SHA256_LEVEL the SHA-256 of each level's final.def in
# that release's run record. The base is then rebuilt from that commit in
# build/base, each level's final.def must have the recorded hash before the
# patch is made, and the top has no layout stages of its own. The rules
# below stand for that case only. flow/README.rst gives the procedure.
LAYOUT_cursa_eq ?=
BASE_COMMIT ?=
BASE_SHA256_subcarrier_eq ?=
BASE_SHA256_cursa_eq ?=
ifeq ($(LAYOUT_cursa_eq),metal)
FLOORPLAN_DEF_cursa_eq := $(base_build)/cursa_eq/floorplan.def
metal_dir := $(BUILD)/cursa_eq/metal

.PHONY: base base-hashes metal-cursa_eq finish-cursa_eq
base: $(base_dir)/checked

# Rebuild the base
# The release's tree is taken from the repository's history into a folder
# of its own and built there with its own Makefile and an empty build
# folder. A tree of another commit is removed first.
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
	$(MAKE) -C $(base_dir)/src BUILD=build SIGNOFF_ARGS= views-subcarrier_eq gds-subcarrier_eq gds-cursa_eq \
		> $(base_dir)/make.log 2>&1 || { tail -20 $(base_dir)/make.log; exit 1; }
	@$(MAKE) --no-print-directory base-hashes
	@touch $@

# Compare the base with the release record
base-hashes:
	@for level in subcarrier_eq cursa_eq; do \
		file=$(base_build)/$$level/final.def; \
		expected=$$(case $$level in subcarrier_eq) echo $(BASE_SHA256_subcarrier_eq);; *) echo $(BASE_SHA256_cursa_eq);; esac); \
		actual=$$(sha256sum $$file 2>/dev/null | cut -d' ' -f1); \
		if [ "$$actual" != "$$expected" ]; then \
			echo "base: FAIL $$level final.def has SHA-256 $${actual:-(no file)}, the release record gives $$expected"; \
			exit 1; \
		fi; \
		echo "base: $$level final.def matches the release record ($$expected)"; \
	done

# Checks of the change, run with the project's checks
METAL_CHECKS := base-hashes partition-unchanged eco-timing route-diff mask-diff drc-windows

# Time the change on the sign-off parasitics
# The worst setup and hold paths through the spares in use and the slew and
# load limits on their nets, one corner a session, on the SPEF that the
# top's sign-off run extracted.
.PHONY: eco-timing eco-timing-SS eco-timing-FF
eco-timing: eco-timing-SS eco-timing-FF
eco_timing_env = ECO_CORNER=$(1) ECO_DB=$(BUILD)/cursa_eq/final.odb ECO_VIEWS=$(BUILD)/subcarrier_eq \
	ECO_SPEF=$(SIGNOFF_OUT)/cursa_eq/parasitics/$(1).spef ECO_REPORT=$(abspath $(CHECK_DIR))/eco_timing_$(1).txt

eco-timing-SS eco-timing-FF: eco-timing-%:
	$(call run_check,eco_timing,$(CHECK_DIR)/eco_timing_$*.log,env $(call eco_timing_env,$*) $(CHECK_TIMEOUT) $(PNR) scripts/eco_timing.tcl)

# Cells, wires and masks against the base
# route_diff fails on any cell, pin, row or die edge that differs and lists
# the nets that are new or routed again. mask_diff fails on any layer that
# changed outside the metal and vias that the router uses.
.PHONY: route-diff mask-diff drc-windows
metal_layers := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6,V6,M7
rerouted_nets = $(CHECK_DIR)/rerouted_nets.txt

route-diff:
	$(call run_check,route_diff,$(CHECK_DIR)/route_diff.log,$(PYTHON_EXE) scripts/route_diff.py \
		$(base_build)/cursa_eq/final.def $(BUILD)/cursa_eq/final.def --nets-out $(rerouted_nets))

mask-diff:
	$(call run_check,mask_diff,$(CHECK_DIR)/mask_diff.log,$(PYTHON_EXE) scripts/mask_diff.py \
		$(base_build)/cursa_eq/final.gds $(BUILD)/cursa_eq/final.gds --expect-only $(metal_layers))

# DRC windows of the changed metal
# The sign-off run checks a sample of the windows. make drc-seeds runs the
# top's drc again with each seed of DRC_SEEDS (the Makefile's rule, here on
# the top and six seeds by default), and drc-windows counts the windows that
# the rerouted nets cross and those of them that some run checked, the
# sign-off run's and every seed's.
DRC_LEVEL ?= cursa_eq
DRC_SEEDS ?= 1 2 3 4 5 6

drc-windows: route-diff
	$(call run_check,drc_windows,$(CHECK_DIR)/drc_windows.log,$(PYTHON_EXE) scripts/drc_windows.py \
		--die 246.948 123.9 --windows 325 $(SIGNOFF_OUT)/cursa_eq/drc $(wildcard $(BUILD)/drc_seeds/cursa_eq/seed*/drc) \
		--def $(BUILD)/cursa_eq/final.def --nets $(rerouted_nets))

# Compare the partition with the release
# The partition does not change in a change in metal only at the top, so
# its final.def must be the release's, byte for byte.
PARTITION_DEF ?= $(BUILD)/subcarrier_eq/final.def
.PHONY: partition-unchanged
partition-unchanged:
	@actual=$$(sha256sum $(PARTITION_DEF) 2>/dev/null | cut -d' ' -f1); \
	if [ "$$actual" != "$(BASE_SHA256_subcarrier_eq)" ]; then \
		echo "partition_unchanged: FAIL $(PARTITION_DEF) has SHA-256 $${actual:-(no file)}, release $(BASE_COMMIT) has $(BASE_SHA256_subcarrier_eq)"; \
		exit 1; \
	fi; \
	echo "partition_unchanged: $(PARTITION_DEF) is the final.def of release $(BASE_COMMIT)"

# Form the patch
# The new registers and the changed next-state cones of the new netlist
# are mapped onto the base's free spares, and every patched next state is
# proved equal to the new netlist's.
patch_liberty = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
	$(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(foreach macro,$(MACROS_cursa_eq),$(KIT_DIR)/lib/NLDM/$(macro).lib) $(base_build)/subcarrier_eq/subcarrier_eq_SS.lib
patch_args = --base $(base_build)/cursa_eq/final.v --new $(BUILD)/cursa_eq/synth/cursa_eq.v \
	--def $(base_build)/cursa_eq/final.def --top cursa_eq --liberty $(patch_liberty) \
	--zero scan_en test_mode --scan-ports scan_out --periods clk=0.889 ring_clk=10

$(BUILD)/cursa_eq/stamps/patch: $(base_dir)/checked $(BUILD)/cursa_eq/synth/cursa_eq.v FORCE
	$(call stamp,$(base_build)/cursa_eq/final.v $(base_build)/cursa_eq/final.def $(BUILD)/cursa_eq/synth/cursa_eq.v scripts/eco_patch.py,cursa_eq patch)

$(metal_dir)/patch.tcl: $(BUILD)/cursa_eq/stamps/patch
	@mkdir -p $(@D)
	@echo "patch: cursa_eq"
	$(PYTHON_EXE) scripts/eco_patch.py $(patch_args) --tcl $@ --report $(metal_dir)/patch.json \
		> $(metal_dir)/patch.log 2>&1 || { tail -20 $(metal_dir)/patch.log; rm -f $@; exit 1; }
	@grep -h 'spares used\|proved' $(metal_dir)/patch.log

# Connect the spares and route
# The stage reads the partition's abstract and timing views, so they are
# built first.
$(BUILD)/cursa_eq/stamps/metal: $(metal_dir)/patch.tcl $(cursa_eq_views)_SS.lib $(cursa_eq_views).lef FORCE
	$(call stamp,$< $(base_build)/cursa_eq/final.def $(cursa_eq_sdc) $(cursa_eq_flow) flow/cursa_eq/metal.tcl \
		$(cursa_eq_views)_SS.lib $(cursa_eq_views).lef,cursa_eq)

$(BUILD)/cursa_eq/final.odb: $(BUILD)/cursa_eq/stamps/metal
	@echo "metal: cursa_eq"
	env $(cursa_eq_env) METAL_BASE=$(abspath $(base_build)/cursa_eq) METAL_PATCH=$(abspath $(metal_dir)/patch.tcl) \
		$(PNR) -log $(BUILD)/cursa_eq/metal.log flow/cursa_eq/metal.tcl > /dev/null 2>&1 \
		|| { tail -30 $(BUILD)/cursa_eq/metal.log; rm -f $@; exit 1; }
	@grep -h '^metal: ' $(BUILD)/cursa_eq/metal.log

$(BUILD)/cursa_eq/final.def $(BUILD)/cursa_eq/final.v: $(BUILD)/cursa_eq/final.odb

metal-cursa_eq finish-cursa_eq: $(BUILD)/cursa_eq/final.odb
endif
