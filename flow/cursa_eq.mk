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
export PARTITION_VIEWS ?=
cursa_eq_views = $(or $(PARTITION_VIEWS),$(BUILD)/subcarrier_eq)/subcarrier_eq

EXTRA_floorplan_cursa_eq = $(cursa_eq_views).lef $(cursa_eq_views)_SS.lib
EXTRA_place_cursa_eq = $(cursa_eq_views)_SS.lib
EXTRA_cts_cursa_eq = $(cursa_eq_views)_SS.lib $(cursa_eq_views)_FF.lib
EXTRA_route_cursa_eq = $(cursa_eq_views)_SS.lib $(cursa_eq_views)_FF.lib
EXTRA_eco_cursa_eq = $(cursa_eq_views)_SS.lib $(cursa_eq_views)_FF.lib
EXTRA_finish_cursa_eq = $(cursa_eq_views)_SS.lib

$(BUILD)/cursa_eq/stamps/floorplan: $(cursa_eq_views).lef $(cursa_eq_views)_SS.lib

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

doc/images/cursa_eq_placed.png: $(BUILD)/cursa_eq/place.odb scripts/layout_picture.tcl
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
