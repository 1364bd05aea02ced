ifndef PLANE_MK
PLANE_MK := 1

include flow/asap7.mk

PLANE_SYNTH ?= build/merge_plane/synth/merge_plane.v
PLANE_SDC ?= constraints/merge_plane.sdc
PLANE_DIR ?= build/merge_plane/layout

# FLOORPLAN SETTINGS
# Die, um, held at release 1.3's outline because an SoC floorplan places the block by it.
# Sizing it from each new netlist moved every pin.
PLANE_DIE := 98.604 142.020
# Starting utilization, percent, cells and macros over the core, that the die was sized for
PLANE_UTILIZATION := 52
# Accumulator channel between weight and sum banks, um
PLANE_CHANNEL := 20
# Rows cut beside and above each macro, um
PLANE_HALO := 2.0 2.16
# Signal routing layers
PLANE_LAYERS := M2-M5

# PLACEMENT SETTINGS
# Global placement target density
PLANE_DENSITY := 0.62
# Optional script sourced after the constraints
PLANE_PLACE_HOOK ?=

# SPARE CELL SETTINGS
# Pools: name, the cells whose box each covers, and its cells and counts. The pool at the
# accumulator serves the contribution registers, the one at the sequencer the flag pipeline
# beside its tag registers. The spread: share of the placed cells, and the macro pairs whose
# channel mouths it keeps clear.
PLANE_SPARE_POOLS := \
  {pool u_accumulator.contrib_* {NOR2x1 132 AND2x2 14 INVx1 6 INVx3 2 AO22x1 5 OR2x2 2 NAND2x1 2 \
    BUFx4 4 BUFx2 4 HB1xp67 8 SDFHx1 6}} \
  {seq {u_sequencer.current_tag* u_sequencer.previous_tag*} {AND2x2 10 AO22x1 4 INVx1 4 NOR2x1 2 \
    OR2x2 2 NAND2x1 2 BUFx2 2 HB1xp67 2 SDFHx1 4}}
PLANE_SPARE_SHARE := 0.01
PLANE_SPARE_CHANNELS := *wbank0* *sbank0* *wbank1* *sbank1*
# Clearance from a macro, um
PLANE_SPARE_CLEARANCE := 3.0

# CLOCK TREE AND REPAIR SETTINGS
# Upper levels of the clock tree
PLANE_CLOCK_LAYERS := M4-M5
# Skew bound of the tree, ps
PLANE_CLOCK_SKEW := 30
# Slack that the repairs aim for, ps, in the layout tool's timer. On global routes it reads
# setup 2 to 25 ps below sign-off at every endpoint, while the placement estimate of the clock
# tree stage reads up to 6 ps above it, and hold up to 8 ps above it (plane_11). A hold margin
# of 10 ps left 3 ps at sign-off on the first 1.12 GHz layout (plane_12).
PLANE_CTS_SETUP_MARGIN := 6
PLANE_SETUP_MARGIN := 0
PLANE_HOLD_MARGIN := 15
# Extra hold margin on the input ports' paths, which detailed routing cut by about 11 ps from
# the repair's figure on global routes (release 1.1's scan_in[0] path, +3.0 ps at sign-off)
PLANE_PORT_HOLD_MARGIN := 12

# ROUTING SETTINGS
# Share of each layer kept back in global routing
PLANE_LAYER_ADJUSTMENTS := M2 0.25 M3 0.2 M4 0.1 M5 0.1
PLANE_FILL_CELLS := $(foreach vt,$(ASAP7_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

PLANE_MACROS := fakeram7_256x32 fakeram_256x64
PLANE_MACRO_LEFS := $(foreach macro,$(PLANE_MACROS),$(ASAP7)/lef/$(macro).lef)
plane_libs = $(call asap7_cell_libs,$(1)) $(foreach macro,$(PLANE_MACROS),$(ASAP7_LIB)/$(macro).lib)

plane_env = CLK_CORE_PERIOD=$(CLK_CORE_PERIOD) PLATFORM_DIR=$(ASAP7) TECH_LEF=$(ASAP7_TECH_LEF) \
  CELL_LEFS="$(ASAP7_CELL_LEFS)" MACRO_LEFS="$(PLANE_MACRO_LEFS)" \
  LIB_FILES="$(strip $(call plane_libs,SS))" SDC=$(PLANE_SDC) \
  DIE_SIZE="$(PLANE_DIE)" \
  CHANNEL_WIDTH=$(PLANE_CHANNEL) MACRO_HALO="$(PLANE_HALO)" ROUTING_LAYERS=$(PLANE_LAYERS)
plane_settings = $(LAYOUT_TOOL) $(LAYOUT_VERSION) $(plane_env)

# From the clock tree on, setup and hold are repaired at both corners in one session.
plane_corner_env = $(plane_env) SLOW_LIB_FILES="$(strip $(call plane_libs,SS))" \
  FAST_LIB_FILES="$(strip $(call plane_libs,FF))" CLOCK_LAYERS=$(PLANE_CLOCK_LAYERS) \
  SETUP_MARGIN=$(PLANE_SETUP_MARGIN) HOLD_MARGIN=$(PLANE_HOLD_MARGIN)
plane_repair_env = PORT_HOLD_MARGIN=$(PLANE_PORT_HOLD_MARGIN)
plane_corner_settings = $(LAYOUT_TOOL) $(LAYOUT_VERSION) $(plane_corner_env)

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

# Files that a stage writes beside its database get an empty recipe, so that make reads
# their dates again once the stage has run.
$(PLANE_DIR)/5_place.def $(PLANE_DIR)/5_place.v $(PLANE_DIR)/5_place.png: $(PLANE_DIR)/5_place.odb ;

# Spare cells go in after global placement, ahead of the chains and the clock tree.
plane_spare_env = SPARE_POOLS="$(PLANE_SPARE_POOLS)" \
  SPARE_SPREAD_SHARE=$(PLANE_SPARE_SHARE) SPARE_CHANNEL_PAIRS="$(PLANE_SPARE_CHANNELS)" \
  SPARE_KEEP_OUT_GROUPS= SPARE_MACRO_CLEARANCE=$(PLANE_SPARE_CLEARANCE) SPARE_CLOCKS=clk_core
$(call stamp,plane-spares): flow/spares.tcl $(PLANE_DIR)/5_place.odb
$(call stamp,plane-spares): STAGE_SETTINGS = $(plane_settings) $(plane_spare_env)
$(PLANE_DIR)/5_spares.odb: $(call stamp,plane-spares)
	@echo "layout: partition spare cells"
	@$(plane_env) $(plane_spare_env) INPUT_DB=$(PLANE_DIR)/5_place.odb OUTPUT_DB=$@ \
	  $(call run_layout,flow/spares.tcl,$(PLANE_DIR)/5_spares.log)
	@grep '^SPARES' $(PLANE_DIR)/5_spares.log | grep -v 'SPARES cell'

# The chains are stitched by the placed flops' places, and their order is written for the
# scan shift simulation.
$(call stamp,plane-stitch): flow/plane/scan_stitch.tcl flow/pin_rows.tcl $(PLANE_DIR)/5_spares.odb
$(call stamp,plane-stitch): STAGE_SETTINGS = $(plane_settings)
$(PLANE_DIR)/6_stitch.odb: $(call stamp,plane-stitch)
	@echo "layout: partition scan chains"
	@$(plane_env) INPUT_DB=$(PLANE_DIR)/5_spares.odb OUTPUT_DB=$@ \
	  OUTPUT_CHAINS=$(PLANE_DIR)/scan_chains.txt \
	  $(call run_layout,flow/plane/scan_stitch.tcl,$(PLANE_DIR)/6_stitch.log)

$(PLANE_DIR)/scan_chains.txt: $(PLANE_DIR)/6_stitch.odb ;

$(call stamp,plane-cts): flow/plane/cts.tcl flow/plane/report_stage.tcl $(PLANE_DIR)/6_stitch.odb
$(call stamp,plane-cts): STAGE_SETTINGS = $(plane_corner_settings) $(PLANE_CLOCK_SKEW) $(PLANE_CTS_SETUP_MARGIN) \
  $(plane_repair_env)
$(PLANE_DIR)/7_cts.odb: $(call stamp,plane-cts)
	@echo "layout: partition clock tree"
	@$(plane_corner_env) $(plane_repair_env) CLOCK_SKEW=$(PLANE_CLOCK_SKEW) SETUP_MARGIN=$(PLANE_CTS_SETUP_MARGIN) \
	  INPUT_DB=$(PLANE_DIR)/6_stitch.odb OUTPUT_DB=$@ \
	  $(call run_layout,flow/plane/cts.tcl,$(PLANE_DIR)/7_cts.log)

# ROUTING
# Global routing with repair at both corners, then detailed routing, each a stage of its own
# so that the router can be run again from the global routes.
$(call stamp,plane-grt): flow/plane/global_route.tcl flow/plane/load_corners.tcl \
  flow/plane/report_stage.tcl $(PLANE_DIR)/7_cts.odb
$(call stamp,plane-grt): STAGE_SETTINGS = $(plane_corner_settings) $(PLANE_LAYER_ADJUSTMENTS) $(plane_repair_env)
$(PLANE_DIR)/8_grt.odb: $(call stamp,plane-grt)
	@mkdir -p $(PLANE_DIR)/reports
	@echo "layout: partition global route"
	@$(plane_corner_env) $(plane_repair_env) LAYER_ADJUSTMENTS="$(PLANE_LAYER_ADJUSTMENTS)" \
	  INPUT_DB=$(PLANE_DIR)/7_cts.odb OUTPUT_DB=$@ REPORT_DIR=$(PLANE_DIR)/reports \
	  $(call run_layout,flow/plane/global_route.tcl,$(PLANE_DIR)/8_grt.log)

$(call stamp,plane-route): flow/plane/route.tcl flow/plane/load_corners.tcl $(PLANE_DIR)/8_grt.odb
$(call stamp,plane-route): STAGE_SETTINGS = $(plane_corner_settings)
$(PLANE_DIR)/9_route.odb: $(call stamp,plane-route)
	@echo "layout: partition detailed route"
	@$(plane_corner_env) INPUT_DB=$(PLANE_DIR)/8_grt.odb OUTPUT_DB=$@ REPORT_DIR=$(PLANE_DIR)/reports \
	  $(call run_layout,flow/plane/route.tcl,$(PLANE_DIR)/9_route.log)

# FINAL DATABASE
# Fill, the final database, DEF and netlist, and the report on extracted wires
$(call stamp,plane-final): flow/plane/final.tcl flow/plane/load_corners.tcl \
  flow/plane/report_stage.tcl $(PLANE_DIR)/9_route.odb
$(call stamp,plane-final): STAGE_SETTINGS = $(plane_corner_settings) $(PLANE_FILL_CELLS)
$(PLANE_DIR)/final.odb: $(call stamp,plane-final)
	@echo "layout: partition final database"
	@$(plane_corner_env) FILL_CELLS="$(PLANE_FILL_CELLS)" \
	  INPUT_DB=$(PLANE_DIR)/9_route.odb OUTPUT_DB=$@ OUTPUT_DEF=$(PLANE_DIR)/final.def \
	  OUTPUT_VERILOG=$(PLANE_DIR)/final.v OUTPUT_SPEF=$(PLANE_DIR)/final.spef \
	  $(call run_layout,flow/plane/final.tcl,$(PLANE_DIR)/final.log)

$(PLANE_DIR)/final.def $(PLANE_DIR)/final.v $(PLANE_DIR)/final.spef: $(PLANE_DIR)/final.odb ;

# GDS
# KLayout reads the DEF with the LEFs that the layout was made with; the technology file's
# LEF paths count from the DEF's folder. The SRAMs have no GDS and stay empty cells.
PLANE_CELL_GDS := $(foreach vt,$(ASAP7_VT),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PLANE_DIR)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(PLANE_DIR) --lef-files $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(PLANE_MACRO_LEFS)

$(PLANE_DIR)/final.gds: $(PLANE_DIR)/final.def $(PLANE_DIR)/klayout.lyt $(PLANE_CELL_GDS)
	@echo "layout: partition GDS"
	@GDS_ALLOW_EMPTY='fakeram.*' $(call run_logged,klayout -zz -rd design_name=merge_plane \
	  -rd in_def=$(PLANE_DIR)/final.def -rd in_files="$(PLANE_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(PLANE_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$(PLANE_DIR)/final_gds.log)

# PICTURE
# The routed partition, and a copy about 600 pixels wide for the README
$(PLANE_DIR)/final.png: $(PLANE_DIR)/final.def flow/picture.tcl
	@echo "layout: partition picture"
	@$(plane_env) INPUT_DEF=$< OUTPUT_IMAGE=$@ IMAGE_RESOLUTION=0.08 \
	  SMALL_IMAGE=$(PLANE_DIR)/final_small.png SMALL_IMAGE_WIDTH=400 \
	  $(call run_picture,$(PLANE_DIR)/final_picture.log)

$(PLANE_DIR)/final_small.png: $(PLANE_DIR)/final.png ;

# TIMING VIEWS FOR THE TOP
# One corner a session; the slow-corner session also writes the abstract LEF. The views are
# written from the routed partition and its extracted parasitics. For an early top,
# PLANE_VIEW_DB may name the placed partition, with PLANE_VIEW_SPEF empty.
corner_ss := SS
corner_tt := TT
corner_ff := FF
PLANE_VIEW_DB ?= $(PLANE_DIR)/final.odb
PLANE_VIEW_SPEF ?= $(PLANE_DIR)/final.spef

PLANE_VIEW_STAMPS := $(foreach corner,ss tt ff,$(call stamp,plane-views-$(corner)))
$(PLANE_VIEW_STAMPS): flow/plane/abstract.tcl $(PLANE_VIEW_DB) $(PLANE_VIEW_SPEF)
$(PLANE_VIEW_STAMPS): STAGE_SETTINGS = $(plane_settings)

$(PLANE_DIR)/views/merge_plane_%.lib: $(call stamp,plane-views-%)
	@mkdir -p $(@D)
	@echo "layout: partition views, $*"
	@$(plane_env) LIB_FILES="$(strip $(call plane_libs,$(corner_$*)))" \
	  SDC_NO_DRIVERS=1 INPUT_DB=$(PLANE_VIEW_DB) INPUT_SPEF=$(PLANE_VIEW_SPEF) \
	  LIBRARY_NAME=merge_plane_$* OUTPUT_LIB=$@ $(if $(filter ss,$*),OUTPUT_LEF=$(PLANE_DIR)/views/merge_plane.lef) \
	  $(call run_layout,flow/plane/abstract.tcl,$(PLANE_DIR)/views/$*.log)

$(PLANE_DIR)/views/merge_plane.lef: $(PLANE_DIR)/views/merge_plane_ss.lib ;

PLANE_VIEWS := $(PLANE_DIR)/views/merge_plane.lef \
  $(foreach corner,ss tt ff,$(PLANE_DIR)/views/merge_plane_$(corner).lib)

# TARGETS
.PHONY: plane-floorplan plane-place plane-cts plane-route plane-final plane-views plane-check
plane-floorplan: $(PLANE_DIR)/4_pdn.odb
plane-place: $(PLANE_DIR)/5_place.odb
plane-cts: $(PLANE_DIR)/7_cts.odb
plane-route: $(PLANE_DIR)/9_route.odb
plane-final: $(PLANE_DIR)/final.def $(PLANE_DIR)/final.gds $(PLANE_DIR)/final.png $(PLANE_VIEWS) \
  $(PLANE_DIR)/final.spef $(PLANE_DIR)/scan_chains.txt
plane-views: $(PLANE_VIEWS)

plane-check: $(PLANE_DIR)/5_place.def
	python3 flow/checks/floorplan_check.py --level plane --def $< --settings flow/plane.mk \
	  --limits signoff/merge_plane.limits.toml

endif
