# Top level layout stages of merge_engine. Each stage runs flow/top/STAGE.tcl in the layout tool
# (LAYOUT_TOOL, set in tools/); the scan swap is the partition's own script. Besides the
# variables that flow/plane.mk lists (LEFs, Liberty, NETLIST, SDC, MACRO_HALO, ROUTING_LAYERS,
# PLACE_DENSITY, INPUT_DB, OUTPUT_DB, OUTPUT_DEF, OUTPUT_VERILOG, REPORT_DIR, STAGE_HOOK), the
# floorplan reads:
#
#   PLANE_CHANNEL      channel between the partitions, um (at most 12)
#   INGRESS_WIDTH      width of the ingress strip on the west edge, um
#   ARRAY_GAP          gap between the partition array and the line buffer block, um
#   BUFFER_CHANNEL     overlap-add channel between the two line buffer columns, um
#   EGRESS_HEIGHT      room for the egress logic below the line buffers, um
#   NOTCH_CLEARANCE    space between the north line buffers and the notch, um
#
# The partitions come in as hard macros, from the abstract LEF and the slow-corner timing
# model of the placed partition (flow/plane.mk).

include flow/plane.mk

TOP_SYNTH ?= build/merge_engine/synth/merge_engine.v
TOP_SDC ?= constraints/merge_engine.sdc
TOP_DIR ?= build/merge_engine/layout

# FLOORPLAN SETTINGS
TOP_CHANNEL := 12
TOP_INGRESS := 12
TOP_ARRAY_GAP := 12
TOP_BUFFER_CHANNEL := 24
TOP_EGRESS := 20
TOP_NOTCH_CLEARANCE := 4.32
TOP_HALO := 2.0 2.16
TOP_LAYERS := M2-M7

# PLACEMENT SETTINGS
TOP_DENSITY := 0.60
TOP_PLACE_HOOK ?=

TOP_PLANE_VIEWS := $(PLANE_DIR)/views/merge_plane.lef $(PLANE_DIR)/views/merge_plane_ss.lib
TOP_MACRO_LEFS := $(ASAP7)/lef/fakeram7_256x256.lef $(PLANE_DIR)/views/merge_plane.lef
TOP_LIBS := $(call asap7_cell_libs,SS) $(ASAP7_LIB)/fakeram7_256x256.lib $(PLANE_DIR)/views/merge_plane_ss.lib

top_env = PLATFORM_DIR=$(ASAP7) TECH_LEF=$(ASAP7_TECH_LEF) \
  CELL_LEFS="$(ASAP7_CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  LIB_FILES="$(strip $(TOP_LIBS))" SDC=$(TOP_SDC) \
  PLANE_CHANNEL=$(TOP_CHANNEL) INGRESS_WIDTH=$(TOP_INGRESS) ARRAY_GAP=$(TOP_ARRAY_GAP) \
  BUFFER_CHANNEL=$(TOP_BUFFER_CHANNEL) EGRESS_HEIGHT=$(TOP_EGRESS) \
  NOTCH_CLEARANCE=$(TOP_NOTCH_CLEARANCE) MACRO_HALO="$(TOP_HALO)" ROUTING_LAYERS=$(TOP_LAYERS)
top_settings = $(LAYOUT_TOOL) $(LAYOUT_VERSION) $(top_env)

# STAGES
$(call stamp,top-floorplan): flow/top/floorplan.tcl $(TOP_SYNTH) $(TOP_SDC) $(TOP_PLANE_VIEWS)
$(call stamp,top-floorplan): STAGE_SETTINGS = $(top_settings)
$(TOP_DIR)/1_floorplan.odb: $(call stamp,top-floorplan)
	@mkdir -p $(@D)
	@echo "layout: top floorplan"
	@$(top_env) NETLIST=$(TOP_SYNTH) OUTPUT_DB=$@ \
	  $(call run_layout,flow/top/floorplan.tcl,$(TOP_DIR)/1_floorplan.log)

$(call stamp,top-scan): flow/plane/scan_swap.tcl $(TOP_DIR)/1_floorplan.odb
$(call stamp,top-scan): STAGE_SETTINGS = $(top_settings)
$(TOP_DIR)/2_scan.odb: $(call stamp,top-scan)
	@echo "layout: top scan flops"
	@$(top_env) INPUT_DB=$(TOP_DIR)/1_floorplan.odb OUTPUT_DB=$@ \
	  $(call run_layout,flow/plane/scan_swap.tcl,$(TOP_DIR)/2_scan.log)

$(call stamp,top-pins): flow/top/pins.tcl flow/pin_rows.tcl $(TOP_DIR)/2_scan.odb
$(call stamp,top-pins): STAGE_SETTINGS = $(top_settings)
$(TOP_DIR)/3_pins.odb: $(call stamp,top-pins)
	@echo "layout: top pins"
	@$(top_env) INPUT_DB=$(TOP_DIR)/2_scan.odb OUTPUT_DB=$@ \
	  $(call run_layout,flow/top/pins.tcl,$(TOP_DIR)/3_pins.log)

$(call stamp,top-pdn): flow/top/pdn.tcl $(TOP_DIR)/3_pins.odb
$(call stamp,top-pdn): STAGE_SETTINGS = $(top_settings)
$(TOP_DIR)/4_pdn.odb: $(call stamp,top-pdn)
	@echo "layout: top power grid"
	@$(top_env) INPUT_DB=$(TOP_DIR)/3_pins.odb OUTPUT_DB=$@ \
	  $(call run_layout,flow/top/pdn.tcl,$(TOP_DIR)/4_pdn.log)

$(call stamp,top-place): flow/top/place.tcl flow/picture.tcl $(TOP_DIR)/4_pdn.odb
$(call stamp,top-place): STAGE_SETTINGS = $(top_settings) $(TOP_DENSITY) $(TOP_PLACE_HOOK)
$(TOP_DIR)/5_place.odb: $(call stamp,top-place)
	@mkdir -p $(TOP_DIR)/reports
	@echo "layout: top placement"
	@$(top_env) PLACE_DENSITY=$(TOP_DENSITY) $(if $(TOP_PLACE_HOOK),STAGE_HOOK=$(TOP_PLACE_HOOK)) \
	  INPUT_DB=$(TOP_DIR)/4_pdn.odb OUTPUT_DB=$@ OUTPUT_DEF=$(TOP_DIR)/5_place.def \
	  OUTPUT_VERILOG=$(TOP_DIR)/5_place.v REPORT_DIR=$(TOP_DIR)/reports \
	  $(call run_layout,flow/top/place.tcl,$(TOP_DIR)/5_place.log)
	@$(top_env) INPUT_DEF=$(TOP_DIR)/5_place.def OUTPUT_IMAGE=$(TOP_DIR)/5_place.png \
	  IMAGE_RESOLUTION=0.25 $(call run_picture,$(TOP_DIR)/5_place_picture.log)

$(TOP_DIR)/5_place.def $(TOP_DIR)/5_place.v $(TOP_DIR)/5_place.png: $(TOP_DIR)/5_place.odb

# TARGETS
.PHONY: top-floorplan top-place top-check
top-floorplan: $(TOP_DIR)/4_pdn.odb
top-place: $(TOP_DIR)/5_place.odb

top-check: $(TOP_DIR)/5_place.def
	python3 flow/checks/floorplan_check.py --level top --def $< --settings flow/top.mk \
	  --limits signoff/merge_engine.limits.toml --lef $(PLANE_DIR)/views/merge_plane.lef
