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
# Each grade's or derivative's top reads the partition of its own variant.
export PARTITION_VIEWS ?=
define top_views
$(1)_views = $$(or $$(PARTITION_VIEWS),$$(BUILD)/subcarrier_eq$(call variant_suffix,$(1)))/subcarrier_eq

EXTRA_floorplan_$(1) = $$($(1)_views).lef $$($(1)_views)_SS.lib $$(BUMPS_$(1))
EXTRA_place_$(1) = $$($(1)_views)_SS.lib
EXTRA_cts_$(1) = $$($(1)_views)_SS.lib $$($(1)_views)_FF.lib
EXTRA_route_$(1) = $$($(1)_views)_SS.lib $$($(1)_views)_FF.lib
EXTRA_eco_$(1) = $$($(1)_views)_SS.lib $$($(1)_views)_FF.lib
EXTRA_finish_$(1) = $$($(1)_views)_SS.lib

$$(BUILD)/$(1)/stamps/floorplan: $$($(1)_views).lef $$($(1)_views)_SS.lib
endef
# The grid lies under the bumps of the level's map (flow/cursa_eq/setup*.tcl).
BUMPS_cursa_eq := signoff/cursa_eq.bumps.toml
BUMPS_cursa_eq_1g2 := signoff/cursa_eq.bumps.toml
BUMPS_cursa_eq_t3 := signoff/cursa_eq_t3.bumps.toml
$(foreach level,cursa_eq $(addprefix cursa_eq_,$(VARIANTS)),$(eval $(call top_views,$(level))))

# Base of the change in metal only
# The release that the top's layout starts from is rebuilt here, as the
# last section of this file describes.
base_dir := $(BUILD)/base
base_build := $(base_dir)/src/build

# Layout picture
# The placed top is drawn from its DEF with the metal hidden, so that the
# cells show in the channels.
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
picture_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach macro,$(MACROS_cursa_eq),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
	$($(1)_views).lef
cursa_eq_picture_lefs = $(call picture_lefs,cursa_eq)

.PHONY: picture-cursa_eq picture-cursa_eq_t3
picture-cursa_eq: doc/images/cursa_eq_placed.png
picture-cursa_eq_t3: doc/images/cursa_eq_t3_placed.png

doc/images/cursa_eq_placed.png doc/images/cursa_eq_t3_placed.png: doc/images/%_placed.png: $(BUILD)/%/place.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	env PICTURE_LEFS="$(call picture_lefs,$*)" PICTURE_DEF=$(BUILD)/$*/place.def \
		PICTURE_IMAGE=$@ PICTURE_WIDTH=900 PICTURE_HIDDEN="M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
		$(PICTURE) scripts/layout_picture.tcl

# Routed picture
# The rails and the power layers above M7 are hidden, so that the cells
# and the M5 straps show in the channels between the partitions.
picture-cursa_eq: doc/images/cursa_eq.png
picture-cursa_eq_t3: doc/images/cursa_eq_t3.png

doc/images/cursa_eq.png doc/images/cursa_eq_t3.png: doc/images/%.png: $(BUILD)/%/final.odb scripts/layout_picture.tcl
	@mkdir -p $(@D)
	env PICTURE_LEFS="$(call picture_lefs,$*)" PICTURE_DEF=$(BUILD)/$*/final.def \
		PICTURE_IMAGE=$@ PICTURE_WIDTH=700 PICTURE_HIDDEN="M1 M2 M8 M9 V1 V2 V7 V8" \
		$(PICTURE) scripts/layout_picture.tcl

# Spare picture
# doc/images/cursa_eq_spares.png is a generated file, drawn by the unit
# picture script from the routed DEF and the partition's abstract: the top's
# cells by unit, the partitions and RAMs as labelled outlines and the spare_*
# clusters ringed. Like the partition's picture it reads the DEF as it is.
picture-cursa_eq: doc/images/cursa_eq_spares.png
picture-cursa_eq_t3: doc/images/cursa_eq_t3_spares.png

doc/images/cursa_eq_spares.png doc/images/cursa_eq_t3_spares.png: doc/images/%_spares.png: $(BUILD)/%/final.def scripts/unit_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/unit_picture.py --def $< --out $@ --width 1400 \
		--lef $(KIT_CELL_LEFS) $(foreach macro,$(MACROS_cursa_eq),$(KIT_DIR)/lef/$(macro).lef) $($*_views).lef

# Views
# The top's views are written from its final layout, as the partition's
# are. make handoff collects both levels' views (scripts/handoff.mk).
VIEW_STAGE_cursa_eq := final
