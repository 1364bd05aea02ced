# The partitions come in as hard macros, from the abstract LEF and the timing models of the
# routed partition: the slow one up to placement, the slow and fast ones from the clock tree
# on. Each model gives the insertion delay of the partition's clock tree, which the top's tree
# is balanced against.
include flow/plane.mk

TOP_SYNTH ?= build/merge_engine/synth/merge_engine.v
TOP_SDC ?= constraints/merge_engine.sdc
TOP_DIR ?= build/merge_engine/layout

# FLOORPLAN SETTINGS
# Die, and the south-west corner of the notch, um, held at release 1.3's outline
TOP_DIE := 325.944 298.350
TOP_NOTCH := 233.226 195.750
# Channels between the partitions, at most 12 um
TOP_CHANNEL := 12
# Ingress strip on the west edge, um
TOP_INGRESS := 12
# Gap between the partition array and the line buffers, um
TOP_ARRAY_GAP := 12
# Overlap-add channel between the line buffer columns, um
TOP_BUFFER_CHANNEL := 24
# Egress logic below the line buffers, um
TOP_EGRESS := 20
# Least space between the north line buffers and the notch, um
TOP_NOTCH_CLEARANCE := 4.32
TOP_HALO := 2.0 2.16
TOP_LAYERS := M2-M7

# PLACEMENT SETTINGS
TOP_DENSITY := 0.70
TOP_PLACE_HOOK ?=

# SPARE CELL SETTINGS
# Share of the top's placed cells, the macros whose block (with its channels) stays clear, and
# the clearance from any macro, um
TOP_SPARE_SHARE := 0.01
TOP_SPARE_KEEP_OUT := merge_plane fakeram7_256x256
TOP_SPARE_CLEARANCE := 3.0
# Cluster points chosen from the free area to cover the logic, and the logic's regions by
# instance name, for the distances that the stage reports
TOP_SPARE_POINTS := logic
TOP_SPARE_REGIONS := ingress u_ingress_ lane_0 g_overlap[0]. lane_1 g_overlap[1]. \
  lane_2 g_overlap[2]. lane_3 g_overlap[3]. overlap_control u_overlap_control. \
  egress {u_egress_ g_egress_lane u_isp_reset.}

# CLOCK TREE AND REPAIR SETTINGS
TOP_CLOCK_LAYERS := M4-M7
TOP_CLOCK_SKEW := 30
# Cells of the register trees, named so that the tree builder does not pick their library
TOP_CLOCK_CELLS := $(foreach size,4f 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
TOP_CLOCK_ROOT_CELL := BUFx24_ASAP7_75t_SL
# Registers under one leaf buffer, and the leaf's largest span, um
TOP_CLOCK_CLUSTER_SIZE := 16
TOP_CLOCK_CLUSTER_DIAMETER := 30
# Trunk to the partitions and line buffers: its buffers, their longest leg in um, and the delay
# cells that match the partitions' registers to the top's and bring the line buffers to their
# advance, at most so many
TOP_TRUNK_CELL := BUFx16f_ASAP7_75t_SL
TOP_TRUNK_STEP := 140
TOP_TRUNK_DELAY_CELLS := BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
TOP_TRUNK_MATCH_ROUNDS := 12
# The global route stage estimates wires from the kit's extraction rules (the tools' hook), so
# that the trunk's match there carries to sign-off; the clock tree stage keeps the platform's
# layer values, with which the tree builder balanced the register tree better (19.1 against
# 36.2 ps of skew in sign-off, run top_20). On release_05's routed top the estimates so made
# read the top's registers 10.2 ps (SS) and 10.3 ps (FF) earlier than sign-off, and the
# partitions' offsets 8.3 to 11.0 ps high. The match at global route allows the offsets' mean
# error at each corner (ps).
TOP_ESTIMATE_RULES_AT := grt
TOP_ROUTE_ALLOWANCE := slow 10.0 fast 8.7
TOP_SETUP_MARGIN := 10
TOP_HOLD_MARGIN := 10
# Line buffers clocked this much earlier than the registers, ps
TOP_SRAM_CLOCK_ADVANCE := 50

# ROUTING AND FINAL SETTINGS
TOP_LAYER_ADJUSTMENTS := M2 0.25 M3 0.2 M4 0.1 M5 0.1
TOP_FILL_CELLS := $(foreach vt,$(ASAP7_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
# The SoC grid's via points on the M7 straps, their pitch and first column, um
TOP_SOURCE_PITCH := 40
TOP_SOURCE_OFFSET := 20

TOP_PLANE_VIEWS := $(PLANE_DIR)/views/merge_plane.lef $(PLANE_DIR)/views/merge_plane_ss.lib
TOP_MACRO_LEFS := $(ASAP7)/lef/fakeram7_256x256.lef $(PLANE_DIR)/views/merge_plane.lef
top_libs = $(call asap7_cell_libs,$(1)) $(ASAP7_LIB)/fakeram7_256x256.lib $(PLANE_DIR)/views/merge_plane_$(2).lib
TOP_LIBS := $(call top_libs,SS,ss)

top_env = CLK_CORE_PERIOD=$(CLK_CORE_PERIOD) PLATFORM_DIR=$(ASAP7) TECH_LEF=$(ASAP7_TECH_LEF) \
  CELL_LEFS="$(ASAP7_CELL_LEFS)" MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  LIB_FILES="$(strip $(TOP_LIBS))" SDC=$(TOP_SDC) \
  PLANE_CHANNEL=$(TOP_CHANNEL) INGRESS_WIDTH=$(TOP_INGRESS) ARRAY_GAP=$(TOP_ARRAY_GAP) \
  BUFFER_CHANNEL=$(TOP_BUFFER_CHANNEL) EGRESS_HEIGHT=$(TOP_EGRESS) \
  NOTCH_CLEARANCE=$(TOP_NOTCH_CLEARANCE) DIE_SIZE="$(TOP_DIE)" NOTCH_CORNER="$(TOP_NOTCH)" \
  MACRO_HALO="$(TOP_HALO)" ROUTING_LAYERS=$(TOP_LAYERS)
top_settings = $(LAYOUT_TOOL) $(LAYOUT_VERSION) $(top_env)

# From the clock tree on, setup and hold are repaired at both corners in one session, with
# the partitions' slow and fast views.
top_corner_env = $(top_env) SLOW_LIB_FILES="$(strip $(call top_libs,SS,ss))" \
  FAST_LIB_FILES="$(strip $(call top_libs,FF,ff))" CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN)
top_corner_settings = $(LAYOUT_TOOL) $(LAYOUT_VERSION) $(top_corner_env)
TOP_PLANE_TIMING := $(PLANE_DIR)/views/merge_plane_ss.lib $(PLANE_DIR)/views/merge_plane_ff.lib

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

$(call stamp,top-place): flow/top/place.tcl flow/picture.tcl $(TOP_DIR)/4_pdn.odb $(TOP_PLANE_VIEWS)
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

# Files that a stage writes beside its database get an empty recipe, so that make reads their
# dates again once the stage has run and remakes what follows from them.
$(TOP_DIR)/5_place.def $(TOP_DIR)/5_place.v $(TOP_DIR)/5_place.png: $(TOP_DIR)/5_place.odb ;

# Spare cells go in after global placement, ahead of the chains and the clock tree, clear of
# the partitions, the line buffers and the channels among them.
top_spare_env = SPARE_POOLS= SPARE_SPREAD_SHARE=$(TOP_SPARE_SHARE) \
  SPARE_CHANNEL_PAIRS= SPARE_KEEP_OUT_GROUPS="$(TOP_SPARE_KEEP_OUT)" \
  SPARE_MACRO_CLEARANCE=$(TOP_SPARE_CLEARANCE) SPARE_CLOCKS="clk_core clk_isp" \
  SPARE_SPREAD_POINTS=$(TOP_SPARE_POINTS) SPARE_REGIONS="$(TOP_SPARE_REGIONS)"
$(call stamp,top-spares): flow/spares.tcl $(TOP_DIR)/5_place.odb
$(call stamp,top-spares): STAGE_SETTINGS = $(top_settings) $(top_spare_env)
$(TOP_DIR)/5_spares.odb: $(call stamp,top-spares)
	@echo "layout: top spare cells"
	@$(top_env) $(top_spare_env) INPUT_DB=$(TOP_DIR)/5_place.odb OUTPUT_DB=$@ \
	  $(call run_layout,flow/spares.tcl,$(TOP_DIR)/5_spares.log)
	@grep '^SPARES' $(TOP_DIR)/5_spares.log | grep -v 'SPARES cell'

# The chains are stitched by the placed flops' places, and their order is written for the
# scan shift simulation.
$(call stamp,top-stitch): flow/top/scan_stitch.tcl flow/pin_rows.tcl $(TOP_DIR)/5_spares.odb $(TOP_PLANE_VIEWS)
$(call stamp,top-stitch): STAGE_SETTINGS = $(top_settings)
$(TOP_DIR)/6_stitch.odb: $(call stamp,top-stitch)
	@echo "layout: top scan chains"
	@$(top_env) INPUT_DB=$(TOP_DIR)/5_spares.odb OUTPUT_DB=$@ \
	  OUTPUT_CHAINS=$(TOP_DIR)/scan_chains.txt \
	  $(call run_layout,flow/top/scan_stitch.tcl,$(TOP_DIR)/6_stitch.log)

$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/6_stitch.odb ;

# CLOCK TREE
# The trees of both clocks, balanced against the partitions' insertion delays, then setup and
# hold repair on the built tree
$(call stamp,top-cts): flow/top/cts.tcl flow/top/trunk.tcl flow/top/report_clocks.tcl flow/plane/report_stage.tcl \
  $(TOP_DIR)/6_stitch.odb $(TOP_PLANE_TIMING)
top_tree_env = CLOCK_SKEW=$(TOP_CLOCK_SKEW) SRAM_CLOCK_ADVANCE=$(TOP_SRAM_CLOCK_ADVANCE) \
  CLOCK_CELLS="$(TOP_CLOCK_CELLS)" CLOCK_ROOT_CELL=$(TOP_CLOCK_ROOT_CELL) TRUNK_CELL=$(TOP_TRUNK_CELL) \
  TRUNK_STEP=$(TOP_TRUNK_STEP) TRUNK_DELAY_CELLS="$(TOP_TRUNK_DELAY_CELLS)" \
  TRUNK_MATCH_ROUNDS=$(TOP_TRUNK_MATCH_ROUNDS) CLOCK_CLUSTER_SIZE=$(TOP_CLOCK_CLUSTER_SIZE) \
  CLOCK_CLUSTER_DIAMETER=$(TOP_CLOCK_CLUSTER_DIAMETER) HOLD_REPAIR_OPTIONS="$(LAYOUT_HOLD_MISSED_ONLY)"
top_estimate_env = $(if $(filter $(1),$(TOP_ESTIMATE_RULES_AT)),ESTIMATE_HOOK=$(LAYOUT_ESTIMATE_HOOK))
$(call stamp,top-cts): $(if $(filter cts,$(TOP_ESTIMATE_RULES_AT)),$(LAYOUT_ESTIMATE_HOOK))
$(call stamp,top-cts): STAGE_SETTINGS = $(top_corner_settings) $(top_tree_env) $(call top_estimate_env,cts)
$(TOP_DIR)/7_cts.odb: $(call stamp,top-cts)
	@echo "layout: top clock tree"
	@$(top_corner_env) $(top_tree_env) $(call top_estimate_env,cts) \
	  INPUT_DB=$(TOP_DIR)/6_stitch.odb OUTPUT_DB=$@ \
	  $(call run_layout,flow/top/cts.tcl,$(TOP_DIR)/7_cts.log)

# ROUTING
# Global routing with repair at both corners, then detailed routing, each a stage of its own
# so that the router can be run again from the global routes.
$(call stamp,top-grt): flow/top/global_route.tcl flow/top/trunk.tcl flow/top/load_corners.tcl flow/plane/report_stage.tcl \
  $(TOP_DIR)/7_cts.odb $(TOP_PLANE_TIMING)
$(call stamp,top-grt): $(if $(filter grt,$(TOP_ESTIMATE_RULES_AT)),$(LAYOUT_ESTIMATE_HOOK))
$(call stamp,top-grt): STAGE_SETTINGS = $(top_corner_settings) $(TOP_LAYER_ADJUSTMENTS) $(top_tree_env) \
  $(call top_estimate_env,grt) $(TOP_ROUTE_ALLOWANCE)
$(TOP_DIR)/8_grt.odb: $(call stamp,top-grt)
	@mkdir -p $(TOP_DIR)/reports
	@echo "layout: top global route"
	@$(top_corner_env) $(top_tree_env) $(call top_estimate_env,grt) LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" \
	  TRUNK_ROUTE_ALLOWANCE="$(TOP_ROUTE_ALLOWANCE)" \
	  INPUT_DB=$(TOP_DIR)/7_cts.odb OUTPUT_DB=$@ REPORT_DIR=$(TOP_DIR)/reports \
	  $(call run_layout,flow/top/global_route.tcl,$(TOP_DIR)/8_grt.log)

$(call stamp,top-route): flow/top/route.tcl flow/top/load_corners.tcl $(TOP_DIR)/8_grt.odb $(TOP_PLANE_TIMING)
$(call stamp,top-route): STAGE_SETTINGS = $(top_corner_settings)
$(TOP_DIR)/9_route.odb: $(call stamp,top-route)
	@echo "layout: top detailed route"
	@$(top_corner_env) INPUT_DB=$(TOP_DIR)/8_grt.odb OUTPUT_DB=$@ REPORT_DIR=$(TOP_DIR)/reports \
	  $(call run_layout,flow/top/route.tcl,$(TOP_DIR)/9_route.log)

# FINAL DATABASE
# Fill, the final database, DEF and netlist, and the report on extracted wires
$(call stamp,top-final): flow/top/final.tcl flow/top/load_corners.tcl flow/top/report_clocks.tcl \
  flow/plane/report_stage.tcl $(TOP_DIR)/9_route.odb $(TOP_PLANE_TIMING)
$(call stamp,top-final): STAGE_SETTINGS = $(top_corner_settings) $(TOP_FILL_CELLS)
$(TOP_DIR)/final.odb: $(call stamp,top-final)
	@echo "layout: top final database"
	@$(top_corner_env) FILL_CELLS="$(TOP_FILL_CELLS)" \
	  INPUT_DB=$(TOP_DIR)/9_route.odb OUTPUT_DB=$@ OUTPUT_DEF=$(TOP_DIR)/final.def \
	  OUTPUT_VERILOG=$(TOP_DIR)/final.v OUTPUT_SPEF=$(TOP_DIR)/final.spef \
	  $(call run_layout,flow/top/final.tcl,$(TOP_DIR)/final.log)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb ;

# POWER SOURCES
# The via points of the SoC grid on the top's M7 straps, as sign-off's [power] sources
$(call stamp,top-sources): flow/top/power_sources.tcl $(TOP_DIR)/final.odb
$(call stamp,top-sources): STAGE_SETTINGS = $(top_settings) $(TOP_SOURCE_PITCH) $(TOP_SOURCE_OFFSET)
$(TOP_DIR)/power_sources.toml: $(call stamp,top-sources)
	@$(top_env) INPUT_DB=$(TOP_DIR)/final.odb OUTPUT_SOURCES=$@ SOURCE_PITCH=$(TOP_SOURCE_PITCH) SOURCE_OFFSET=$(TOP_SOURCE_OFFSET) \
	  $(call run_layout,flow/top/power_sources.tcl,$(TOP_DIR)/power_sources.log)

# GDS
# KLayout reads the DEF with the LEFs that the layout was made with; the technology file's
# LEF paths count from the DEF's folder. The partitions come in as child cells from their own
# routed GDS, the standard cells from the kit's. The SRAMs have no GDS and stay empty cells.
TOP_CELL_GDS := $(foreach vt,$(ASAP7_VT),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_PLANE_GDS := $(PLANE_DIR)/final.gds

$(TOP_DIR)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt $(PLANE_DIR)/views/merge_plane.lef
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --reference-dir $(TOP_DIR) --lef-files $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(TOP_MACRO_LEFS)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_DIR)/klayout.lyt $(TOP_CELL_GDS) $(TOP_PLANE_GDS)
	@echo "layout: top GDS"
	@GDS_ALLOW_EMPTY='fakeram.*' $(call run_logged,klayout -zz -rd design_name=merge_engine \
	  -rd in_def=$(TOP_DIR)/final.def -rd in_files="$(TOP_CELL_GDS) $(TOP_PLANE_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py,$(TOP_DIR)/final_gds.log)

# PICTURE
# The routed top, and a copy about 600 pixels wide for the README
$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/picture.tcl
	@$(top_env) INPUT_DEF=$< OUTPUT_IMAGE=$@ IMAGE_RESOLUTION=0.25 \
	  SMALL_IMAGE=$(TOP_DIR)/final_small.png SMALL_IMAGE_WIDTH=600 \
	  $(call run_picture,$(TOP_DIR)/final_picture.log)

$(TOP_DIR)/final_small.png: $(TOP_DIR)/final.png ;

# TARGETS
.PHONY: top-floorplan top-place top-cts top-route top-final top-check
top-floorplan: $(TOP_DIR)/4_pdn.odb
top-place: $(TOP_DIR)/5_place.odb
top-cts: $(TOP_DIR)/7_cts.odb
top-route: $(TOP_DIR)/9_route.odb
top-final: $(TOP_DIR)/final.def $(TOP_DIR)/final.spef $(TOP_DIR)/final.gds $(TOP_DIR)/final.png \
  $(TOP_DIR)/power_sources.toml

top-check: $(TOP_DIR)/5_place.def
	python3 flow/checks/floorplan_check.py --level top --def $< --settings flow/top.mk \
	  --limits signoff/merge_engine.limits.toml --lef $(PLANE_DIR)/views/merge_plane.lef
