# The partition's stages run flow/eco/STAGE.tcl, or the base's own script where the step is
# the same, and save a database each, so that any of them can run again from the one before.
# The top's reject revision is the base top's routed layout with the reject partition's views,
# and only its GDS is merged again.

ifndef ECO_MK
ECO_MK := 1

include flow/plane.mk

REJECT_PLANE_SYNTH ?= build/merge_plane_reject/synth/merge_plane.v
REJECT_PLANE_MENU_SYNTH ?= build/merge_plane_reject/synth_menu/merge_plane.v
REJECT_DIR ?= build/merge_plane_reject/layout
REJECT_TOP_DIR ?= build/merge_engine_reject/layout
TOP_DIR ?= build/merge_engine/layout

# PATCH SETTINGS
# Prefix of the new nets' names
ECO_PREFIX := reject
# Farthest that a spare may stand from a new cell's ideal place, um. About 12 ps of wire at SS
# on M2 and M3, against 92 ps of slack on the write-back into the sum banks at placement.
ECO_SPARE_BOUND := 40
# Spares that may stand in for a kind with none left within the bound, each line proved
# against Liberty by tests/eco/test_substitutes.py. Empty for none.
ECO_SUBSTITUTES ?= flow/eco/substitutes.txt
# Most spares of a kind that the change may use, as kind and count. Only the substitution case
# sets it.
ECO_SPARE_CAPS ?=

eco_env = $(plane_corner_env) PATCH=$(REJECT_DIR)/patch.tcl ECO_SPARE_BOUND=$(ECO_SPARE_BOUND) \
  LAYER_ADJUSTMENTS="$(PLANE_LAYER_ADJUSTMENTS)"
eco_settings = $(plane_corner_settings) $(ECO_SPARE_BOUND) $(PLANE_LAYER_ADJUSTMENTS)

# STAGE COMMANDS
# The route and the stages after it serve the revision and the substitution case alike. Each
# takes the layout folder and the label that it prints.
define eco_route_commands
@mkdir -p $(1)/reports
@echo "$(2): route of the touched nets, the others held"
@$(eco_env) INPUT_DB=$(1)/1_patch.odb OUTPUT_DB=$(1)/3_route.odb REPORT_DIR=$(1)/reports \
  INPUT_TOUCHED=$(1)/1_touched.txt \
  $(call run_layout,flow/eco/held_route.tcl,$(1)/3_route.log)
@grep '^ECO' $(1)/3_route.log
endef

define eco_final_commands
@echo "$(2): final database"
@$(plane_corner_env) FILL_CELLS="$(PLANE_FILL_CELLS)" \
  INPUT_DB=$(1)/3_route.odb OUTPUT_DB=$(1)/final.odb OUTPUT_DEF=$(1)/final.def \
  OUTPUT_VERILOG=$(1)/final.v OUTPUT_SPEF=$(1)/final.spef \
  $(call run_layout,flow/plane/final.tcl,$(1)/final.log)
endef

define eco_paths_commands
@echo "$(2): paths of the change"
@$(eco_env) INPUT_DB=$(1)/final.odb INPUT_SPEF=$(1)/final.spef \
  INPUT_USED=$(1)/spares_used.txt CHANGE_PERIODS="943 892" \
  $(call run_layout,flow/eco/report.tcl,$(1)/change_paths.log)
@grep '^CHANGE' $(1)/change_paths.log
endef

define eco_layer_tech_commands
@mkdir -p $(1)
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
  --reference-dir $(1) --lef-files $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(PLANE_MACRO_LEFS)
endef

define eco_gds_commands
@echo "$(2): partition GDS"
@GDS_ALLOW_EMPTY='fakeram.*' $(call run_logged,klayout -zz -rd design_name=merge_plane \
  -rd in_def=$(1)/final.def -rd in_files="$(PLANE_CELL_GDS)" -rd seal_file= \
  -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py,$(1)/final_gds.log)
endef

define eco_layers_commands
@echo "$(2): layers changed against the base"
@python3 flow/eco/layer_diff.py $(PLANE_DIR)/final.gds $(1)/final.gds \
  --names $(ASAP7)/KLayout/asap7.lyp > $(1)/layers.txt.tmp && mv $(1)/layers.txt.tmp $(1)/layers.txt
@grep differs $(1)/layers.txt
endef

define eco_moved_commands
@echo "$(2): wires moved against the base"
@python3 flow/eco/moved_nets.py $(PLANE_DIR)/final.def $(1)/final.def > $(1)/moved_nets.txt.tmp \
  || { cat $(1)/moved_nets.txt.tmp; exit 1; }
@mv $(1)/moved_nets.txt.tmp $(1)/moved_nets.txt
@grep '^NETS' $(1)/moved_nets.txt
endef

# NETLIST PATCH
# The changed cones, from the revision synthesized on the spare menu, against the netlist of
# the routed base
$(call stamp,eco-netlist): flow/eco/netlist_patch.py $(REJECT_PLANE_MENU_SYNTH) $(PLANE_DIR)/final.v
$(call stamp,eco-netlist): STAGE_SETTINGS = $(call plane_libs,SS) $(ECO_PREFIX)
$(REJECT_DIR)/patch.tcl: $(call stamp,eco-netlist)
	@mkdir -p $(@D)
	@echo "eco: netlist patch"
	@$(call run_logged,python3 flow/eco/netlist_patch.py --new $(REJECT_PLANE_MENU_SYNTH) \
	  --base $(PLANE_DIR)/final.v $(foreach lib,$(call plane_libs,SS),--liberty $(lib)) \
	  --prefix $(ECO_PREFIX) --out $@,$(REJECT_DIR)/patch.log)
	@grep -v '^PATCH changed' $(REJECT_DIR)/patch.log

# SPARES
# The new cells take spares of the base. No cell is added, removed, moved or resized, so the
# scan chains are the base's.
$(call stamp,eco-patch): flow/eco/spare_patch.tcl $(ECO_SUBSTITUTES) $(REJECT_DIR)/patch.tcl $(PLANE_DIR)/final.odb
$(call stamp,eco-patch): STAGE_SETTINGS = $(eco_settings) $(ECO_SUBSTITUTES) $(ECO_SPARE_CAPS)
$(REJECT_DIR)/1_patch.odb: $(call stamp,eco-patch)
	@echo "eco: the change on spare cells"
	@$(eco_env) ECO_SUBSTITUTES=$(ECO_SUBSTITUTES) ECO_SPARE_CAPS="$(ECO_SPARE_CAPS)" \
	  INPUT_DB=$(PLANE_DIR)/final.odb OUTPUT_DB=$@ \
	  OUTPUT_TOUCHED=$(REJECT_DIR)/1_touched.txt OUTPUT_USED=$(REJECT_DIR)/spares_used.txt \
	  OUTPUT_VERILOG=$(REJECT_DIR)/1_patch.v OUTPUT_DEF=$(REJECT_DIR)/1_patch.def FILL_CELLS="$(PLANE_FILL_CELLS)" \
	  $(call run_layout,flow/eco/spare_patch.tcl,$(REJECT_DIR)/1_patch.log)
	@grep '^ECO' $(REJECT_DIR)/1_patch.log | grep -v '^ECO reject_'

$(REJECT_DIR)/1_touched.txt $(REJECT_DIR)/spares_used.txt $(REJECT_DIR)/1_patch.v $(REJECT_DIR)/1_patch.def: \
  $(REJECT_DIR)/1_patch.odb ;

$(REJECT_DIR)/scan_chains.txt: $(PLANE_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# ROUTING
# The touched nets lose their wires and are routed again on the base's routing, with every
# other routed net held as it is, the clock nets among them.
$(call stamp,eco-route): flow/eco/held_route.tcl flow/plane/load_corners.tcl \
  $(REJECT_DIR)/1_patch.odb $(REJECT_DIR)/1_touched.txt
$(call stamp,eco-route): STAGE_SETTINGS = $(eco_settings)
$(REJECT_DIR)/3_route.odb: $(call stamp,eco-route)
	$(call eco_route_commands,$(REJECT_DIR),eco)

# FINAL DATABASE
# The base's own final stage: fill, database, DEF, netlist and extraction
$(call stamp,eco-final): flow/plane/final.tcl flow/plane/load_corners.tcl flow/plane/report_stage.tcl \
  $(REJECT_DIR)/3_route.odb
$(call stamp,eco-final): STAGE_SETTINGS = $(plane_corner_settings) $(PLANE_FILL_CELLS)
$(REJECT_DIR)/final.odb: $(call stamp,eco-final)
	$(call eco_final_commands,$(REJECT_DIR),eco)

$(REJECT_DIR)/final.def $(REJECT_DIR)/final.v $(REJECT_DIR)/final.spef: $(REJECT_DIR)/final.odb ;

# The change's own paths on the extracted wires, at both speed grades
$(REJECT_DIR)/change_paths.log: flow/eco/report.tcl $(REJECT_DIR)/final.odb $(REJECT_DIR)/final.spef \
  $(REJECT_DIR)/spares_used.txt
	$(call eco_paths_commands,$(REJECT_DIR),eco)

# GDS AND PICTURE
$(REJECT_DIR)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	$(call eco_layer_tech_commands,$(REJECT_DIR))

$(REJECT_DIR)/final.gds: $(REJECT_DIR)/final.def $(REJECT_DIR)/klayout.lyt $(PLANE_CELL_GDS)
	$(call eco_gds_commands,$(REJECT_DIR),eco)

# Layers of the partition's GDS that differ from the base's, as a report
$(REJECT_DIR)/layers.txt: $(PLANE_DIR)/final.gds $(REJECT_DIR)/final.gds flow/eco/layer_diff.py
	$(call eco_layers_commands,$(REJECT_DIR),eco)

# Nets whose pins did not change must keep the base's wires, clock nets included.
$(REJECT_DIR)/moved_nets.txt: $(PLANE_DIR)/final.def $(REJECT_DIR)/final.def flow/eco/moved_nets.py
	$(call eco_moved_commands,$(REJECT_DIR),eco)

$(REJECT_DIR)/final.png: $(REJECT_DIR)/final.def flow/picture.tcl
	@$(plane_env) INPUT_DEF=$< OUTPUT_IMAGE=$@ IMAGE_RESOLUTION=0.08 \
	  $(call run_picture,$(REJECT_DIR)/final_picture.log)

# TIMING VIEWS FOR THE TOP
# As the base's: one corner a session, from the SDC without its driving cells, and the
# abstract LEF from the slow session.
REJECT_VIEW_STAMPS := $(foreach corner,ss tt ff,$(call stamp,eco-views-$(corner)))
$(REJECT_VIEW_STAMPS): flow/plane/abstract.tcl $(REJECT_DIR)/final.odb $(REJECT_DIR)/final.spef
$(REJECT_VIEW_STAMPS): STAGE_SETTINGS = $(plane_settings)

$(REJECT_DIR)/views/merge_plane_%.lib: $(call stamp,eco-views-%)
	@mkdir -p $(@D)
	@echo "eco: partition views, $*"
	@$(plane_env) LIB_FILES="$(strip $(call plane_libs,$(corner_$*)))" \
	  SDC_NO_DRIVERS=1 INPUT_DB=$(REJECT_DIR)/final.odb INPUT_SPEF=$(REJECT_DIR)/final.spef \
	  LIBRARY_NAME=merge_plane_$* OUTPUT_LIB=$@ $(if $(filter ss,$*),OUTPUT_LEF=$(REJECT_DIR)/views/merge_plane.lef) \
	  $(call run_layout,flow/plane/abstract.tcl,$(REJECT_DIR)/views/$*.log)

$(REJECT_DIR)/views/merge_plane.lef: $(REJECT_DIR)/views/merge_plane_ss.lib ;

REJECT_VIEWS := $(REJECT_DIR)/views/merge_plane.lef \
  $(foreach corner,ss tt ff,$(REJECT_DIR)/views/merge_plane_$(corner).lib)

# TOP
# The base top's routed layout with the reject partition's GDS in place of the base's.
# KLayout finds the LEFs from the DEF's folder, which is the base top's.
REJECT_TOP_LEFS := $(ASAP7)/lef/fakeram7_256x256.lef $(REJECT_DIR)/views/merge_plane.lef

$(REJECT_TOP_DIR)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt $(REJECT_DIR)/views/merge_plane.lef
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(TOP_DIR) --lef-files $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(REJECT_TOP_LEFS)

$(REJECT_TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(REJECT_TOP_DIR)/klayout.lyt $(PLANE_CELL_GDS) $(REJECT_DIR)/final.gds
	@echo "eco: top GDS with the reject partition"
	@GDS_ALLOW_EMPTY='fakeram.*' $(call run_logged,klayout -zz -rd design_name=merge_engine \
	  -rd in_def=$(TOP_DIR)/final.def -rd in_files="$(PLANE_CELL_GDS) $(REJECT_DIR)/final.gds" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(REJECT_TOP_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$(REJECT_TOP_DIR)/final_gds.log)

# The frozen table of the top's reject configuration starts from the base top's routed layout
# before fill, because the command refuses a start that is the final layout itself, and the
# reject top's final layout is the base's own file.
$(REJECT_TOP_DIR)/route_start.def: $(TOP_DIR)/9_route.odb flow/eco/route_def.tcl
	@mkdir -p $(@D)
	@echo "eco: base top's routed layout as the frozen start"
	@INPUT_DB=$< OUTPUT_DEF=$@ $(call run_layout,flow/eco/route_def.tcl,$(REJECT_TOP_DIR)/route_start.log)

# TARGETS
.PHONY: reject-patch reject-route reject-plane-final reject-top-final reject-final
reject-patch: $(REJECT_DIR)/1_patch.odb
reject-route: $(REJECT_DIR)/3_route.odb
reject-plane-final: $(REJECT_DIR)/final.def $(REJECT_DIR)/final.gds $(REJECT_DIR)/final.png $(REJECT_VIEWS) \
  $(REJECT_DIR)/final.spef $(REJECT_DIR)/scan_chains.txt $(REJECT_DIR)/change_paths.log \
  $(REJECT_DIR)/layers.txt $(REJECT_DIR)/moved_nets.txt
reject-top-final: $(REJECT_TOP_DIR)/final.gds $(REJECT_TOP_DIR)/route_start.def
reject-final: reject-plane-final reject-top-final

include flow/eco/substitution.mk

endif
