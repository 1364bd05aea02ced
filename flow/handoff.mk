ifndef HANDOFF_MK
HANDOFF_MK := 1

# The layout's own makefiles, flow/plane.mk and flow/top.mk, are included before this one.
HANDOFF = $(BUILD)/handoff
HANDOFF_REVISIONS = base reject
HANDOFF_MODES = func shift
HANDOFF_CORNERS = ss tt ff

# Periods of clk_core in ps, one for each speed grade. The layout is built at CLK_CORE_PERIOD,
# and the other grade's models and shift SDC are written again to show that they do not change.
HANDOFF_GRADES = 892 943
HANDOFF_OTHER_GRADE = $(firstword $(filter-out $(CLK_CORE_PERIOD),$(HANDOFF_GRADES)))

# Standalone SDCs: the functional mode at each grade, and scan shift, whose clocks run at 100 MHz
# in both grades
HANDOFF_SDCS = $(foreach grade,$(HANDOFF_GRADES),func_$(grade)) shift
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

# SOURCES OF EACH REVISION
# A revision is given by the partition's layout folder, the top's layout folder and the top's
# GDS. The partition's folder holds final.odb, final.v, final.spef, final.gds and the LEF in
# views/; the top's holds final.odb, final.v and final.spef,
# all under the names that the base's stages use. The reject revision changes the partition
# alone, so its top is the base top's routed layout, timed with the reject partition's views,
# and only the top's GDS is merged again.
HANDOFF_PLANE_base = $(PLANE_DIR)
HANDOFF_TOP_base = $(TOP_DIR)
HANDOFF_TOP_GDS_base = $(TOP_DIR)/final.gds
HANDOFF_PLANE_reject ?= $(BUILD)/merge_plane_reject/layout
HANDOFF_TOP_reject ?= $(TOP_DIR)
HANDOFF_TOP_GDS_reject ?= $(BUILD)/merge_engine_reject/layout/final.gds

# The top's parasitics are sign-off's extraction of its routed layout, which both revisions
# share, and its models are written from them. With the top's clock tree of about 600 ps at SS,
# the layout tool's own extraction put the scan ports' arcs 9 ps from sign-off's.
HANDOFF_TOP_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics/SS.spef

# The reject revision's partition and top GDS are written by its ECO stage. A file there that
# no rule makes stops the hand-off, by name, rather than leaving a view out.
$(HANDOFF_PLANE_reject)/%:
	@echo "hand-off: $@ is missing; build the reject revision's layout first"
	@exit 1
$(dir $(HANDOFF_TOP_GDS_reject))%:
	@echo "hand-off: $@ is missing; build the reject revision's layout first"
	@exit 1

# SETTINGS
# The netlist leaves out fillers and taps, which have no logic and no Liberty. Obstructions of
# the abstracts stop at each level's highest routing layer.
HANDOFF_NO_LOGIC = $(TOP_FILL_CELLS) TAPCELL_ASAP7_75t_R
HANDOFF_PLANE_TOP_LAYER = $(lastword $(subst -, ,$(PLANE_LAYERS)))
HANDOFF_TOP_TOP_LAYER = $(lastword $(subst -, ,$(TOP_LAYERS)))

# Supply and temperature of each corner, from the slowest to the fastest
HANDOFF_CORNER_POINTS = ss:0.63:100 tt:0.70:25 ff:0.77:0

# MODELS IN SIGN-OFF'S TIMER
# The functional models of the slow and fast corners are timed in sign-off's timer with each
# grade's SDC, and their port arcs are compared with the same paths timed on the netlist: the
# partition's own netlist and parasitics, and for the top the flat check's session of the same
# revision. The shift models have the same port arcs (check_models), so they are not timed again.
# A model arc may be more optimistic than the netlist's by 2 ps in the partition, whose reference
# has the same netlist and extraction as its models, and by the 8 ps of hold uncertainty at the
# top, whose reference is sign-off's extraction and the partitions' netlists.
HANDOFF_TIMED_CORNERS = ss ff
HANDOFF_ARC_TOLERANCE_PLANE = 2
HANDOFF_ARC_TOLERANCE_TOP = 8
HANDOFF_FLAT_base ?= $(BUILD)/checks/flat/final
HANDOFF_FLAT_reject ?= $(BUILD)/checks/reject/flat/final
handoff_model_sdcs = $(foreach grade,$(HANDOFF_GRADES),--sdc func_$(grade))

# The top is timed with the partition's views of the same revision.
handoff_top_libs = $(call asap7_cell_libs,$(1)) $(ASAP7_LIB)/fakeram7_256x256.lib $(2)

# Mode and grade of an SDC name (func_892, shift), mode and corner of a model name (shift_ff)
sdc_mode = $(firstword $(subst _, ,$(1)))
sdc_grade = $(or $(word 2,$(subst _, ,$(1))),$(CLK_CORE_PERIOD))
model_mode = $(firstword $(subst _, ,$(1)))
model_corner = $(corner_$(lastword $(subst _, ,$(1))))

copy = @mkdir -p $(@D) && cp -f $< $@

# The partition's models that the top's SDCs are read with, in the folder $(1)
top_sdc_models = $(foreach mode,$(HANDOFF_MODES),$(1)/$(PLANE)_$(mode)_ss.lib $(1)/$(PLANE)_$(mode)_ff.lib)

# RULES OF ONE REVISION
# $(1) is the revision. Its layout folders, its hand-off folders and the work folders that hold
# the logs and checks are named by these, which the template expands for each revision.
plane_source = $(HANDOFF_PLANE_$(1))
top_source = $(HANDOFF_TOP_$(1))
top_gds = $(HANDOFF_TOP_GDS_$(1))
plane_out = $(HANDOFF)/$(1)/$(PLANE)
top_out = $(HANDOFF)/$(1)/$(TOP)
plane_work = $(HANDOFF)/$(1)/work/$(PLANE)
top_work = $(HANDOFF)/$(1)/work/$(TOP)
plane_grade = $(plane_work)/grade_$(HANDOFF_OTHER_GRADE)
top_grade = $(top_work)/grade_$(HANDOFF_OTHER_GRADE)

define handoff_revision

# PARTITION: COPIES
$(plane_out)/$(PLANE).gds: $(plane_source)/final.gds
	$$(copy)
$(plane_out)/$(PLANE).lef: $(plane_source)/views/$(PLANE).lef
	$$(copy)
$(plane_out)/$(PLANE).v: $(plane_source)/final.v
	$$(copy)

# The kit's extraction rules have one model, so the parasitics of every corner are the same.
$(plane_out)/$(PLANE)_%.spef: $(plane_source)/final.spef
	$$(copy)

# PARTITION: PIN ORDER
$(plane_out)/$(PLANE)_pins.csv: $(plane_source)/final.odb flow/handoff/views.tcl
	@mkdir -p $$(@D) $(plane_work)
	@INPUT_DB=$$< OUTPUT_PINS=$$@ $$(call run_layout,flow/handoff/views.tcl,$(plane_work)/views.log)

# PARTITION: TIMING MODELS
# One mode and one corner a session, from the SDC without its driving cells. The functional
# models are written again at the other grade's period into the work folder.
$(plane_out)/$(PLANE)_%.lib: $(plane_source)/final.odb $(plane_out)/$(PLANE)_ss.spef $(PLANE_SDC) \
  flow/handoff/model.tcl
	@mkdir -p $$(@D) $(plane_work)
	@CLK_CORE_PERIOD=$(CLK_CORE_PERIOD) PLATFORM_DIR=$(ASAP7) \
	  LIB_FILES="$$(strip $$(call plane_libs,$$(call model_corner,$$*)))" \
	  SDC=$(PLANE_SDC) SDC_NO_DRIVERS=1 MODE=$$(call model_mode,$$*) INPUT_DB=$$< \
	  INPUT_SPEF=$(plane_out)/$(PLANE)_ss.spef LIBRARY_NAME=$(PLANE)_$$* OUTPUT_LIB=$$@ \
	  $$(call run_layout,flow/handoff/model.tcl,$(plane_work)/model_$$*.log)

$(plane_grade)/$(PLANE)_func_%.lib: $(plane_source)/final.odb $(plane_out)/$(PLANE)_ss.spef $(PLANE_SDC) \
  flow/handoff/model.tcl
	@mkdir -p $$(@D)
	@CLK_CORE_PERIOD=$(HANDOFF_OTHER_GRADE) PLATFORM_DIR=$(ASAP7) \
	  LIB_FILES="$$(strip $$(call plane_libs,$$(corner_$$*)))" \
	  SDC=$(PLANE_SDC) SDC_NO_DRIVERS=1 MODE=func INPUT_DB=$$< \
	  INPUT_SPEF=$(plane_out)/$(PLANE)_ss.spef LIBRARY_NAME=$(PLANE)_func_$$* OUTPUT_LIB=$$@ \
	  $$(call run_layout,flow/handoff/model.tcl,$$(@D)/model_func_$$*.log)

# PARTITION: CONSTRAINTS
# The project's SDC of each mode and grade, read on the final database and written out
# resolved. The shift SDC is written again at the other grade's period into the work folder.
$(plane_out)/$(PLANE)_%.sdc: $(plane_source)/final.odb $(plane_out)/$(PLANE)_ss.spef $(PLANE_SDC) \
  flow/handoff/constraints.tcl
	@mkdir -p $$(@D) $(plane_work)
	@PLATFORM_DIR=$(ASAP7) SLOW_LIB_FILES="$$(strip $$(call plane_libs,SS))" \
	  FAST_LIB_FILES="$$(strip $$(call plane_libs,FF))" INPUT_DB=$$< INPUT_SPEF=$(plane_out)/$(PLANE)_ss.spef \
	  ROLE=project MODE=$$(call sdc_mode,$$*) CLK_CORE_PERIOD=$$(call sdc_grade,$$*) SDC=$(PLANE_SDC) \
	  OUTPUT_SDC=$$@ OUTPUT_SLACK=$(plane_work)/sdc_$$*_project.txt \
	  $$(call run_layout,flow/handoff/constraints.tcl,$(plane_work)/sdc_$$*_project.log)

$(plane_grade)/$(PLANE)_shift.sdc: $(plane_source)/final.odb $(plane_out)/$(PLANE)_ss.spef $(PLANE_SDC) \
  flow/handoff/constraints.tcl
	@mkdir -p $$(@D)
	@PLATFORM_DIR=$(ASAP7) SLOW_LIB_FILES="$$(strip $$(call plane_libs,SS))" \
	  FAST_LIB_FILES="$$(strip $$(call plane_libs,FF))" INPUT_DB=$$< INPUT_SPEF=$(plane_out)/$(PLANE)_ss.spef \
	  ROLE=project MODE=shift CLK_CORE_PERIOD=$(HANDOFF_OTHER_GRADE) SDC=$(PLANE_SDC) \
	  OUTPUT_SDC=$$@ OUTPUT_SLACK=$$(@D)/sdc_shift_project.txt \
	  $$(call run_layout,flow/handoff/constraints.tcl,$$(@D)/sdc_shift_project.log)

# PARTITION: CHECKS
# Each hand-off SDC is read in a session of its own, as the SoC would read it.
$(plane_work)/sdc_%_handoff.txt: $(plane_out)/$(PLANE)_%.sdc $(plane_out)/$(PLANE)_ss.spef \
  flow/handoff/constraints.tcl
	@PLATFORM_DIR=$(ASAP7) SLOW_LIB_FILES="$$(strip $$(call plane_libs,SS))" \
	  FAST_LIB_FILES="$$(strip $$(call plane_libs,FF))" \
	  INPUT_DB=$(plane_source)/final.odb INPUT_SPEF=$(plane_out)/$(PLANE)_ss.spef \
	  ROLE=handoff MODE=$$(call sdc_mode,$$*) SDC=$$< OUTPUT_SLACK=$$@ \
	  $$(call run_layout,flow/handoff/constraints.tcl,$(plane_work)/sdc_$$*_handoff.log)

$(plane_work)/check_views.log: $(plane_out)/$(PLANE).lef $(plane_out)/$(PLANE)_pins.csv \
  $(foreach model,$(HANDOFF_MODELS),$(plane_out)/$(PLANE)_$(model).lib) flow/handoff/check_views.tcl
	@mkdir -p $$(@D)
	@TECH_LEF=$(ASAP7_TECH_LEF) BLOCK_LEF=$(plane_out)/$(PLANE).lef DESIGN=$(PLANE) \
	  TOP_LAYER=$(HANDOFF_PLANE_TOP_LAYER) PINS=$(plane_out)/$(PLANE)_pins.csv \
	  LIB_FILES="$(foreach model,$(HANDOFF_MODELS),$(plane_out)/$(PLANE)_$(model).lib)" \
	  $$(call run_layout,flow/handoff/check_views.tcl,$$@.tmp)
	@mv $$@.tmp $$@

$(plane_work)/check_models.log: $(foreach model,$(HANDOFF_MODELS),$(plane_out)/$(PLANE)_$(model).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(plane_grade)/$(PLANE)_func_$(corner).lib) flow/handoff/check_models.py
	@$$(call run_logged,python3 flow/handoff/check_models.py --design $(PLANE) --folder $(plane_out) \
	  --modes $(HANDOFF_MODES) --scan-mode shift $(foreach point,$(HANDOFF_CORNER_POINTS),--corner $(point)) \
	  $(foreach grade,$(HANDOFF_GRADES),--grade $(grade)) --other-grade $(plane_grade),$$@.tmp)
	@mv $$@.tmp $$@

$(plane_work)/check_netlist.log: $(plane_out)/$(PLANE).v flow/handoff/check_netlist.tcl
	@mkdir -p $$(@D)
	@LIB_FILES="$$(strip $$(call plane_libs,SS))" NETLIST=$$< DESIGN=$(PLANE) BLOCKS="$(PLANE_MACROS)" \
	  $$(call run_layout,flow/handoff/check_netlist.tcl,$$@.tmp)
	@mv $$@.tmp $$@

$(plane_work)/check_gds.log: $(plane_out)/$(PLANE).gds $(plane_out)/$(PLANE).lef flow/handoff/check_gds.py
	@mkdir -p $$(@D)
	@$$(call run_logged,python3 flow/handoff/check_gds.py --gds $$< --lef $(plane_out)/$(PLANE).lef \
	  --design $(PLANE) --instances fakeram7_256x32=4 fakeram_256x64=2 --empty 'fakeram*',$$@.tmp)
	@mv $$@.tmp $$@

# PARTITION: MODELS IN SIGN-OFF'S TIMER
# The reference is the partition's hand-off netlist and parasitics with the project's SDC at
# both grades, one session a corner.
$(plane_work)/model_timing/reference_%.log: $(plane_out)/$(PLANE).v $(plane_out)/$(PLANE)_%.spef $(PLANE_SDC) \
  flow/handoff/model_timing.tcl flow/handoff/port_arcs.tcl
	@mkdir -p $$(@D)
	@LIB_FILES="$$(strip $$(call plane_libs,$$(corner_$$*)))" NETLISTS=$(plane_out)/$(PLANE).v DESIGN=$(PLANE) \
	  SPEF=$(plane_out)/$(PLANE)_$$*.spef MODE=func PROPAGATED=1 OUT=$$(@D)/reference_$$* \
	  SDCS="$(foreach grade,$(HANDOFF_GRADES),func_$(grade)=$(PLANE_SDC))" \
	  $$(call run_logged,$(STA) flow/handoff/model_timing.tcl,$$@.tmp)
	@mv $$@.tmp $$@

$(plane_work)/check_model_timing.log: $(foreach corner,$(HANDOFF_TIMED_CORNERS),$(plane_out)/$(PLANE)_func_$(corner).lib \
  $(plane_work)/model_timing/reference_$(corner).log) $(foreach grade,$(HANDOFF_GRADES),$(plane_out)/$(PLANE)_func_$(grade).sdc) \
  $(plane_out)/$(PLANE).v flow/handoff/model_timing.py flow/handoff/model_timing.tcl flow/handoff/port_arcs.tcl
	@$$(call run_logged,STA="$(STA)" python3 flow/handoff/model_timing.py --design $(PLANE) --folder $(plane_out) \
	  $(foreach corner,$(HANDOFF_TIMED_CORNERS),--corner \
	    "$(corner)=$(plane_work)/model_timing/reference_$(corner)/func_$(firstword $(HANDOFF_GRADES))=$$(strip $$(call asap7_cell_libs,$(corner_$(corner))))") \
	  $(handoff_model_sdcs) --tolerance $(HANDOFF_ARC_TOLERANCE_PLANE) --work $(plane_work)/model_timing \
	  --out $(plane_work)/model_timing.json,$$@.tmp)
	@mv $$@.tmp $$@

# TOP: COPIES
$(top_out)/$(TOP).gds: $(top_gds)
	$$(copy)
$(top_out)/$(TOP)_%.spef: $(HANDOFF_TOP_SPEF)
	$$(copy)

# TOP: ABSTRACT, NETLIST AND PIN ORDER
$(top_work)/abstract.lef: $(top_source)/final.odb flow/handoff/views.tcl
	@mkdir -p $(top_out) $(top_work)
	@INPUT_DB=$$< OUTPUT_PINS=$(top_out)/$(TOP)_pins.csv OUTPUT_OUTLINE=$(top_work)/outline.txt OUTPUT_LEF=$$@ \
	  OUTPUT_VERILOG=$(top_out)/$(TOP).v REMOVE_CELLS="$(HANDOFF_NO_LOGIC)" \
	  $$(call run_layout,flow/handoff/views.tcl,$(top_work)/views.log)

$(top_out)/$(TOP)_pins.csv $(top_out)/$(TOP).v $(top_work)/outline.txt: $(top_work)/abstract.lef ;

$(top_out)/$(TOP).lef: $(top_work)/abstract.lef $(top_work)/outline.txt flow/handoff/outline_lef.py
	@python3 flow/handoff/outline_lef.py --lef $$< --outline $(top_work)/outline.txt \
	  --tech-lef $(ASAP7_TECH_LEF) --top-layer $(HANDOFF_TOP_TOP_LAYER) --out $$@

# TOP: TIMING MODELS
# As for the partition, each with the partition's model of the same mode and corner
$(top_out)/$(TOP)_%.lib: $(top_source)/final.odb $(top_out)/$(TOP)_ss.spef $(plane_out)/$(PLANE)_%.lib \
  $(TOP_SDC) flow/handoff/model.tcl
	@mkdir -p $$(@D) $(top_work)
	@CLK_CORE_PERIOD=$(CLK_CORE_PERIOD) PLATFORM_DIR=$(ASAP7) \
	  LIB_FILES="$$(strip $$(call handoff_top_libs,$$(call model_corner,$$*),$(plane_out)/$(PLANE)_$$*.lib))" \
	  SDC=$(TOP_SDC) SDC_NO_DRIVERS=1 MODE=$$(call model_mode,$$*) INPUT_DB=$$< \
	  INPUT_SPEF=$(top_out)/$(TOP)_ss.spef LIBRARY_NAME=$(TOP)_$$* OUTPUT_LIB=$$@ \
	  $$(call run_layout,flow/handoff/model.tcl,$(top_work)/model_$$*.log)

$(top_grade)/$(TOP)_func_%.lib: $(top_source)/final.odb $(top_out)/$(TOP)_ss.spef \
  $(plane_grade)/$(PLANE)_func_%.lib $(TOP_SDC) flow/handoff/model.tcl
	@mkdir -p $$(@D)
	@CLK_CORE_PERIOD=$(HANDOFF_OTHER_GRADE) PLATFORM_DIR=$(ASAP7) \
	  LIB_FILES="$$(strip $$(call handoff_top_libs,$$(corner_$$*),$(plane_grade)/$(PLANE)_func_$$*.lib))" \
	  SDC=$(TOP_SDC) SDC_NO_DRIVERS=1 MODE=func INPUT_DB=$$< \
	  INPUT_SPEF=$(top_out)/$(TOP)_ss.spef LIBRARY_NAME=$(TOP)_func_$$* OUTPUT_LIB=$$@ \
	  $$(call run_layout,flow/handoff/model.tcl,$$(@D)/model_func_$$*.log)

# TOP: CONSTRAINTS
# Each SDC is read with the partition's models of its own mode.
$(top_out)/$(TOP)_%.sdc: $(top_source)/final.odb $(top_out)/$(TOP)_ss.spef $(TOP_SDC) \
  $(call top_sdc_models,$(plane_out)) flow/handoff/constraints.tcl
	@mkdir -p $$(@D) $(top_work)
	@PLATFORM_DIR=$(ASAP7) \
	  SLOW_LIB_FILES="$$(strip $$(call handoff_top_libs,SS,$(plane_out)/$(PLANE)_$$(call sdc_mode,$$*)_ss.lib))" \
	  FAST_LIB_FILES="$$(strip $$(call handoff_top_libs,FF,$(plane_out)/$(PLANE)_$$(call sdc_mode,$$*)_ff.lib))" \
	  INPUT_DB=$$< INPUT_SPEF=$(top_out)/$(TOP)_ss.spef \
	  ROLE=project MODE=$$(call sdc_mode,$$*) CLK_CORE_PERIOD=$$(call sdc_grade,$$*) SDC=$(TOP_SDC) \
	  OUTPUT_SDC=$$@ OUTPUT_SLACK=$(top_work)/sdc_$$*_project.txt \
	  $$(call run_layout,flow/handoff/constraints.tcl,$(top_work)/sdc_$$*_project.log)

$(top_grade)/$(TOP)_shift.sdc: $(top_source)/final.odb $(top_out)/$(TOP)_ss.spef $(TOP_SDC) \
  $(call top_sdc_models,$(plane_out)) flow/handoff/constraints.tcl
	@mkdir -p $$(@D)
	@PLATFORM_DIR=$(ASAP7) \
	  SLOW_LIB_FILES="$$(strip $$(call handoff_top_libs,SS,$(plane_out)/$(PLANE)_shift_ss.lib))" \
	  FAST_LIB_FILES="$$(strip $$(call handoff_top_libs,FF,$(plane_out)/$(PLANE)_shift_ff.lib))" \
	  INPUT_DB=$$< INPUT_SPEF=$(top_out)/$(TOP)_ss.spef \
	  ROLE=project MODE=shift CLK_CORE_PERIOD=$(HANDOFF_OTHER_GRADE) SDC=$(TOP_SDC) \
	  OUTPUT_SDC=$$@ OUTPUT_SLACK=$$(@D)/sdc_shift_project.txt \
	  $$(call run_layout,flow/handoff/constraints.tcl,$$(@D)/sdc_shift_project.log)

# TOP: CHECKS
$(top_work)/sdc_%_handoff.txt: $(top_out)/$(TOP)_%.sdc $(top_out)/$(TOP)_ss.spef \
  $(call top_sdc_models,$(plane_out)) flow/handoff/constraints.tcl
	@PLATFORM_DIR=$(ASAP7) \
	  SLOW_LIB_FILES="$$(strip $$(call handoff_top_libs,SS,$(plane_out)/$(PLANE)_$$(call sdc_mode,$$*)_ss.lib))" \
	  FAST_LIB_FILES="$$(strip $$(call handoff_top_libs,FF,$(plane_out)/$(PLANE)_$$(call sdc_mode,$$*)_ff.lib))" \
	  INPUT_DB=$(top_source)/final.odb INPUT_SPEF=$(top_out)/$(TOP)_ss.spef \
	  ROLE=handoff MODE=$$(call sdc_mode,$$*) SDC=$$< OUTPUT_SLACK=$$@ \
	  $$(call run_layout,flow/handoff/constraints.tcl,$(top_work)/sdc_$$*_handoff.log)

$(top_work)/check_views.log: $(top_out)/$(TOP).lef $(top_out)/$(TOP)_pins.csv $(top_work)/outline.txt \
  $(foreach model,$(HANDOFF_MODELS),$(top_out)/$(TOP)_$(model).lib) flow/handoff/check_views.tcl
	@mkdir -p $$(@D)
	@TECH_LEF=$(ASAP7_TECH_LEF) BLOCK_LEF=$(top_out)/$(TOP).lef DESIGN=$(TOP) \
	  TOP_LAYER=$(HANDOFF_TOP_TOP_LAYER) PINS=$(top_out)/$(TOP)_pins.csv OUTLINE=$(top_work)/outline.txt \
	  LIB_FILES="$(foreach model,$(HANDOFF_MODELS),$(top_out)/$(TOP)_$(model).lib)" \
	  $$(call run_layout,flow/handoff/check_views.tcl,$$@.tmp)
	@mv $$@.tmp $$@

$(top_work)/check_models.log: $(foreach model,$(HANDOFF_MODELS),$(top_out)/$(TOP)_$(model).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(top_grade)/$(TOP)_func_$(corner).lib) flow/handoff/check_models.py
	@$$(call run_logged,python3 flow/handoff/check_models.py --design $(TOP) --folder $(top_out) \
	  --modes $(HANDOFF_MODES) --scan-mode shift $(foreach point,$(HANDOFF_CORNER_POINTS),--corner $(point)) \
	  $(foreach grade,$(HANDOFF_GRADES),--grade $(grade)) --other-grade $(top_grade),$$@.tmp)
	@mv $$@.tmp $$@

$(top_work)/check_netlist.log: $(top_out)/$(TOP).v $(plane_out)/$(PLANE)_func_ss.lib flow/handoff/check_netlist.tcl
	@LIB_FILES="$$(strip $$(call handoff_top_libs,SS,$(plane_out)/$(PLANE)_func_ss.lib))" NETLIST=$$< DESIGN=$(TOP) \
	  BLOCKS="$(PLANE) fakeram7_256x256" $$(call run_layout,flow/handoff/check_netlist.tcl,$$@.tmp)
	@mv $$@.tmp $$@

$(top_work)/check_gds.log: $(top_out)/$(TOP).gds $(top_out)/$(TOP).lef flow/handoff/check_gds.py
	@$$(call run_logged,python3 flow/handoff/check_gds.py --gds $$< --lef $(top_out)/$(TOP).lef \
	  --design $(TOP) --instances $(PLANE)=4 fakeram7_256x256=4 --empty 'fakeram*',$$@.tmp)
	@mv $$@.tmp $$@

# TOP: MODELS IN SIGN-OFF'S TIMER
# The reference is the flat check of the same revision, whose sessions write the top's port arcs.
$(top_work)/check_model_timing.log: $(foreach corner,$(HANDOFF_TIMED_CORNERS),$(top_out)/$(TOP)_func_$(corner).lib) \
  $(foreach grade,$(HANDOFF_GRADES),$(top_out)/$(TOP)_func_$(grade).sdc) $(top_out)/$(TOP).v \
  $(HANDOFF_FLAT_$(1))/summary.json flow/handoff/model_timing.py flow/handoff/model_timing.tcl flow/handoff/port_arcs.tcl
	@mkdir -p $(top_work)
	@$$(call run_logged,STA="$(STA)" python3 flow/handoff/model_timing.py --design $(TOP) --folder $(top_out) \
	  $(foreach corner,$(HANDOFF_TIMED_CORNERS),--corner \
	    "$(corner)=$(HANDOFF_FLAT_$(1))/sta/func/$(corner_$(corner))/port_arcs=$$(strip $$(call asap7_cell_libs,$(corner_$(corner))))") \
	  $(handoff_model_sdcs) --tolerance $(HANDOFF_ARC_TOLERANCE_TOP) --work $(top_work)/model_timing \
	  --out $(top_work)/model_timing.json,$$@.tmp)
	@mv $$@.tmp $$@

# SUMMARY
handoff_products_$(1) := \
  $(foreach level,$(PLANE) $(TOP),$(addprefix $(HANDOFF)/$(1)/$(level)/$(level), \
    .gds .lef .v _pins.csv $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
    $(foreach model,$(HANDOFF_MODELS),_$(model).lib) $(foreach sdc,$(HANDOFF_SDCS),_$(sdc).sdc)))
handoff_checks_$(1) := $(foreach work,$(plane_work) $(top_work), \
  $(foreach sdc,$(HANDOFF_SDCS),$(work)/sdc_$(sdc)_handoff.txt) \
  $(work)/check_views.log $(work)/check_models.log $(work)/check_netlist.log $(work)/check_gds.log \
  $(work)/check_model_timing.log) \
  $(plane_grade)/$(PLANE)_shift.sdc $(top_grade)/$(TOP)_shift.sdc

$(HANDOFF)/$(1)/summary.txt: $$(handoff_products_$(1)) $$(handoff_checks_$(1)) flow/handoff/report.py
	@python3 flow/handoff/report.py --folder $(HANDOFF)/$(1) --level $(PLANE) --level $(TOP) \
	  $(foreach sdc,$(HANDOFF_SDCS),--sdc $(sdc)) --other-grade grade_$(HANDOFF_OTHER_GRADE) --out $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/summary.txt

endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# TARGETS
.PHONY: handoff
handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))

# OUTLINE AND PINS
# Each level's hand-off LEF of the revision against its committed reference, to the nm: size,
# origin, foreign point, obstructions, and every pin's direction, layer and shapes. The
# references are drawn from release 1.3's build and are written again only when a release
# moves the outline or the pins on purpose, with the build named in OUTLINE_BUILD.
OUTLINE_REFERENCES = tests/cases/outline
OUTLINE_BUILD ?=
outline_lef = $(HANDOFF)/$(REVISION)/$(1)/$(1).lef

.PHONY: check-outline outline-references
check-outline: $(call outline_lef,$(PLANE)) $(call outline_lef,$(TOP)) flow/checks/outline_pins.py
	failed=0; \
	for level in $(PLANE) $(TOP); do \
	  python3 flow/checks/outline_pins.py check --lef $(call outline_lef,$$level) \
	    --reference $(OUTLINE_REFERENCES)/$${level}_pins.txt || failed=1; \
	done; \
	exit $$failed

outline-references: $(call outline_lef,$(PLANE)) $(call outline_lef,$(TOP)) flow/checks/outline_pins.py
	@test -n "$(OUTLINE_BUILD)" || { echo "OUTLINE_BUILD must name the build that the LEFs come from"; exit 1; }
	for level in $(PLANE) $(TOP); do \
	  python3 flow/checks/outline_pins.py reference --lef $(call outline_lef,$$level) --macro $$level \
	    --build "$(OUTLINE_BUILD)" --out $(OUTLINE_REFERENCES)/$${level}_pins.txt || exit 1; \
	done

# FLAT FIGURES
# make handoff runs the flat check of a revision whose port arcs are not there yet. Under make
# signoff the hand-off follows the flat checks of both revisions, in a make of its own so that
# the reject revision's layout is there when its views are read.
$(HANDOFF_FLAT_base)/summary.json:
	$(MAKE) --no-print-directory check-flat
$(HANDOFF_FLAT_reject)/summary.json:
	$(MAKE) --no-print-directory REVISION=reject check-flat

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
.PHONY: signoff-handoff
signoff-handoff: check-flat check-reject
	$(MAKE) --no-print-directory handoff
signoff: signoff-handoff
endif

endif
