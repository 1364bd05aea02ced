# Partition layout stages of merge_plane. Each stage runs flow/plane/STAGE.tcl in the layout
# tool (LAYOUT_TOOL, set in tools/) and reads its inputs and settings from these environment
# variables:
#
#   PLATFORM_DIR       ASAP7 platform folder (tracks, RC values)
#   TECH_LEF           technology LEF
#   CELL_LEFS          standard cell LEFs, one per threshold voltage
#   MACRO_LEFS         SRAM LEFs
#   LIB_FILES          Liberty of one corner, standard cells first, then the SRAMs
#   NETLIST            synthesized netlist (floorplan)
#   SDC                constraints (floorplan, place, abstract)
#   SDC_NO_DRIVERS     1 leaves the driving cells out of the SDC (abstract)
#   CORE_UTILIZATION   starting utilization in percent, cells and macros over the core
#   CORE_ASPECT        core height over core width
#   CHANNEL_WIDTH      width of the accumulator channel between weight and sum banks, um
#   MACRO_HALO         rows cut beside (x) and above and below (y) each macro, um
#   ROUTING_LAYERS     lowest and highest routing layer, as M2-M5
#   PLACE_DENSITY      target density of global placement
#   INPUT_DB           database of the stage before
#   OUTPUT_DB          database that the stage writes
#   OUTPUT_DEF         DEF that the stage writes, for sign-off (place)
#   OUTPUT_VERILOG     netlist that the stage writes, for the equivalence check (place)
#   REPORT_DIR         folder for reports (place)
#   LIBRARY_NAME       library name of the timing model (abstract)
#   OUTPUT_LIB         timing model (abstract)
#   OUTPUT_LEF         abstract LEF, written in the slow-corner session only (abstract)
#   STAGE_HOOK         optional tool-specific script, sourced after the constraints (place)
#
# The picture of the placement is drawn by OpenROAD from the DEF (flow/picture.tcl), with
# INPUT_DEF, OUTPUT_IMAGE and IMAGE_RESOLUTION (um per pixel) besides the LEF variables.

ifndef PLANE_MK
PLANE_MK := 1

include flow/asap7.mk

PLANE_SYNTH ?= build/merge_plane/synth/merge_plane.v
PLANE_SDC ?= constraints/merge_plane.sdc
PLANE_DIR ?= build/merge_plane/layout

# FLOORPLAN SETTINGS
PLANE_UTILIZATION := 52
PLANE_ASPECT := 1.45
PLANE_CHANNEL := 20
PLANE_HALO := 2.0 2.16
PLANE_LAYERS := M2-M5

# PLACEMENT SETTINGS
PLANE_DENSITY := 0.62
PLANE_PLACE_HOOK ?=

PLANE_MACROS := fakeram7_256x32 fakeram_256x64
PLANE_MACRO_LEFS := $(foreach macro,$(PLANE_MACROS),$(ASAP7)/lef/$(macro).lef)
plane_libs = $(call asap7_cell_libs,$(1)) $(foreach macro,$(PLANE_MACROS),$(ASAP7_LIB)/$(macro).lib)

plane_env = PLATFORM_DIR=$(ASAP7) TECH_LEF=$(ASAP7_TECH_LEF) \
  CELL_LEFS="$(ASAP7_CELL_LEFS)" MACRO_LEFS="$(PLANE_MACRO_LEFS)" \
  LIB_FILES="$(strip $(call plane_libs,SS))" SDC=$(PLANE_SDC) \
  CORE_UTILIZATION=$(PLANE_UTILIZATION) CORE_ASPECT=$(PLANE_ASPECT) \
  CHANNEL_WIDTH=$(PLANE_CHANNEL) MACRO_HALO="$(PLANE_HALO)" ROUTING_LAYERS=$(PLANE_LAYERS)
plane_settings = $(LAYOUT_TOOL) $(LAYOUT_VERSION) $(plane_env)

# STAGES
# Each stage is redone when the content of its script, its inputs or its settings changes.
$(call stamp,plane-floorplan): flow/plane/floorplan.tcl $(PLANE_SYNTH) $(PLANE_SDC)
$(call stamp,plane-floorplan): STAGE_SETTINGS = $(plane_settings)
$(PLANE_DIR)/1_floorplan.odb: $(call stamp,plane-floorplan)
	@mkdir -p $(@D)
	@echo "layout: partition floorplan"
	@$(plane_env) NETLIST=$(PLANE_SYNTH) OUTPUT_DB=$@ \
	  $(call run_layout,flow/plane/floorplan.tcl,$(PLANE_DIR)/1_floorplan.log)

$(call stamp,plane-scan): flow/plane/scan_swap.tcl $(PLANE_DIR)/1_floorplan.odb
$(call stamp,plane-scan): STAGE_SETTINGS = $(plane_settings)
$(PLANE_DIR)/2_scan.odb: $(call stamp,plane-scan)
	@echo "layout: partition scan flops"
	@$(plane_env) INPUT_DB=$(PLANE_DIR)/1_floorplan.odb OUTPUT_DB=$@ \
	  $(call run_layout,flow/plane/scan_swap.tcl,$(PLANE_DIR)/2_scan.log)

$(call stamp,plane-pins): flow/plane/pins.tcl flow/pin_rows.tcl $(PLANE_DIR)/2_scan.odb
$(call stamp,plane-pins): STAGE_SETTINGS = $(plane_settings)
$(PLANE_DIR)/3_pins.odb: $(call stamp,plane-pins)
	@echo "layout: partition pins"
	@$(plane_env) INPUT_DB=$(PLANE_DIR)/2_scan.odb OUTPUT_DB=$@ \
	  $(call run_layout,flow/plane/pins.tcl,$(PLANE_DIR)/3_pins.log)

$(call stamp,plane-pdn): flow/plane/pdn.tcl $(PLANE_DIR)/3_pins.odb
$(call stamp,plane-pdn): STAGE_SETTINGS = $(plane_settings)
$(PLANE_DIR)/4_pdn.odb: $(call stamp,plane-pdn)
	@echo "layout: partition power grid"
	@$(plane_env) INPUT_DB=$(PLANE_DIR)/3_pins.odb OUTPUT_DB=$@ \
	  $(call run_layout,flow/plane/pdn.tcl,$(PLANE_DIR)/4_pdn.log)

# Placement also writes the DEF for sign-off, the netlist for the equivalence check and a
# picture, which OpenROAD draws from the DEF.
$(call stamp,plane-place): flow/plane/place.tcl flow/picture.tcl $(PLANE_DIR)/4_pdn.odb
$(call stamp,plane-place): STAGE_SETTINGS = $(plane_settings) $(PLANE_DENSITY) $(PLANE_PLACE_HOOK)
$(PLANE_DIR)/5_place.odb: $(call stamp,plane-place)
	@mkdir -p $(PLANE_DIR)/reports
	@echo "layout: partition placement"
	@$(plane_env) PLACE_DENSITY=$(PLANE_DENSITY) $(if $(PLANE_PLACE_HOOK),STAGE_HOOK=$(PLANE_PLACE_HOOK)) \
	  INPUT_DB=$(PLANE_DIR)/4_pdn.odb OUTPUT_DB=$@ OUTPUT_DEF=$(PLANE_DIR)/5_place.def \
	  OUTPUT_VERILOG=$(PLANE_DIR)/5_place.v REPORT_DIR=$(PLANE_DIR)/reports \
	  $(call run_layout,flow/plane/place.tcl,$(PLANE_DIR)/5_place.log)
	@$(plane_env) INPUT_DEF=$(PLANE_DIR)/5_place.def OUTPUT_IMAGE=$(PLANE_DIR)/5_place.png \
	  IMAGE_RESOLUTION=0.08 $(call run_picture,$(PLANE_DIR)/5_place_picture.log)

$(PLANE_DIR)/5_place.def $(PLANE_DIR)/5_place.v $(PLANE_DIR)/5_place.png: $(PLANE_DIR)/5_place.odb

# TIMING VIEWS FOR THE TOP
# One corner a session; the slow-corner session also writes the abstract LEF.
corner_ss := SS
corner_tt := TT
corner_ff := FF

PLANE_VIEW_STAMPS := $(foreach corner,ss tt ff,$(call stamp,plane-views-$(corner)))
$(PLANE_VIEW_STAMPS): flow/plane/abstract.tcl $(PLANE_DIR)/5_place.odb
$(PLANE_VIEW_STAMPS): STAGE_SETTINGS = $(plane_settings)

$(PLANE_DIR)/views/merge_plane_%.lib: $(call stamp,plane-views-%)
	@mkdir -p $(@D)
	@echo "layout: partition views, $*"
	@$(plane_env) LIB_FILES="$(strip $(call plane_libs,$(corner_$*)))" \
	  SDC_NO_DRIVERS=1 INPUT_DB=$(PLANE_DIR)/5_place.odb \
	  LIBRARY_NAME=merge_plane_$* OUTPUT_LIB=$@ $(if $(filter ss,$*),OUTPUT_LEF=$(PLANE_DIR)/views/merge_plane.lef) \
	  $(call run_layout,flow/plane/abstract.tcl,$(PLANE_DIR)/views/$*.log)

$(PLANE_DIR)/views/merge_plane.lef: $(PLANE_DIR)/views/merge_plane_ss.lib

PLANE_VIEWS := $(PLANE_DIR)/views/merge_plane.lef \
  $(foreach corner,ss tt ff,$(PLANE_DIR)/views/merge_plane_$(corner).lib)

# TARGETS
.PHONY: plane-floorplan plane-place plane-views plane-check
plane-floorplan: $(PLANE_DIR)/4_pdn.odb
plane-place: $(PLANE_DIR)/5_place.odb
plane-views: $(PLANE_VIEWS)

plane-check: $(PLANE_DIR)/5_place.def
	python3 flow/checks/floorplan_check.py --level plane --def $< --settings flow/plane.mk \
	  --limits signoff/merge_plane.limits.toml

endif
