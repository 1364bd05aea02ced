ifndef CHECKS_MK
CHECKS_MK := 1

include flow/asap7.mk

# REVISION
# The checks read the base revision, or with REVISION=reject the alignment reject revision:
# the partition from its ECO stage inside the base top's layout, and both levels' own sign-off
# runs and design descriptions.
REVISION ?= base
revision_suffix = $(if $(filter reject,$(REVISION)),_reject)
PLANE_NAME = $(PLANE)$(revision_suffix)
TOP_NAME = $(TOP)$(revision_suffix)

CHECKS_DIR = $(BUILD)/checks$(if $(revision_suffix),/$(REVISION))
CELL_MODELS = $(ASAP7)/verilog/stdcell
PLANE_MODELS = tb/models/fakeram7_256x32.v tb/models/fakeram_256x64.v
TOP_MODELS = $(PLANE_MODELS) tb/models/fakeram7_256x256.v
RTL_MODELS = tb/models/asap7_cells.sv
PLANE_VIEW_LEF = $(PLANE_LAYOUT)/views/$(PLANE).lef

# The simulator's and the layout tool's commands and options come from tools/tools.mk.
check_tools = SIM="$(SIM)" SIM_CHECK_ARGS="$(SIM_CHECK_ARGS)" SIM_NETLIST_ARGS="$(SIM_NETLIST_ARGS)" \
  LAYOUT_TOOL="$(LAYOUT_TOOL)"

# INPUTS
# Final netlists and layouts of each level, the chain descriptions that scan stitching writes
# beside them, and what the sign-off command leaves of each level.
PLANE_LAYOUT = $(BUILD)/$(PLANE_NAME)/layout
TOP_LAYOUT = $(BUILD)/$(TOP)/layout
PLANE_FINAL_V ?= $(PLANE_LAYOUT)/final.v
TOP_FINAL_V ?= $(TOP_LAYOUT)/final.v
PLANE_FINAL_DEF ?= $(PLANE_LAYOUT)/final.def
TOP_FINAL_DEF ?= $(TOP_LAYOUT)/final.def
PLANE_SCAN_NETLIST ?= $(PLANE_FINAL_V)
TOP_SCAN_NETLIST ?= $(TOP_FINAL_V)
PLANE_CHAINS ?= $(PLANE_LAYOUT)/scan_chains.txt
TOP_CHAINS ?= $(TOP_LAYOUT)/scan_chains.txt
PLANE_SIGNOFF_OUT = $(BUILD)/signoff/$(PLANE_NAME)
TOP_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP_NAME)
PLANE_FAST_SIGNOFF_OUT = $(BUILD)/signoff/$(PLANE)_fast$(revision_suffix)
TOP_FAST_SIGNOFF_OUT = $(BUILD)/signoff/$(TOP)_fast$(revision_suffix)

# SCAN SHIFT
# Every chain of each level is shifted in its final netlist. The top's chains run through the
# four partitions, so the top is simulated with the partition's netlist in place.
.PHONY: check-scan check-scan-plane check-scan-top
check-scan: check-scan-plane check-scan-top

check-scan-plane:
	$(check_tools) python3 flow/checks/scan_shift.py --level plane --module $(PLANE) \
	  --netlist $(PLANE_SCAN_NETLIST) --chains $(PLANE_CHAINS) --cell-models $(CELL_MODELS) \
	  $(foreach model,$(PLANE_MODELS),--macro-model $(model)) --out $(CHECKS_DIR)/scan/plane

check-scan-top:
	$(check_tools) python3 flow/checks/scan_shift.py --level top --module $(TOP) \
	  --netlist $(TOP_SCAN_NETLIST) --chains $(TOP_CHAINS) --partition-module $(PLANE) \
	  --partition-netlist $(PLANE_SCAN_NETLIST) --partition-chains $(PLANE_CHAINS) --cell-models $(CELL_MODELS) \
	  $(foreach model,$(TOP_MODELS),--macro-model $(model)) --out $(CHECKS_DIR)/scan/top

# FOUR-STATE RESET
# Each level's RTL and its netlist: the final one in sign-off, the synthesized one before.
xprop_rtl = $(check_tools) python3 flow/checks/xprop.py --level $(1) --rtl designs/$(2).json \
  $(foreach model,$(RTL_MODELS),--rtl-model $(model)) $(foreach model,$(3),--macro-model $(model)) \
  --out $(CHECKS_DIR)/xprop/$(1)-rtl
xprop_netlist = $(check_tools) python3 flow/checks/xprop.py --level $(1) \
  $(foreach netlist,$(2),--netlist $(netlist)) --cell-models $(CELL_MODELS) \
  $(foreach model,$(3),--macro-model $(model)) --out $(CHECKS_DIR)/xprop/$(1)-$(4)

.PHONY: check-xprop check-xprop-rtl check-xprop-synth check-xprop-final
check-xprop: check-xprop-rtl check-xprop-final

check-xprop-rtl:
	$(call xprop_rtl,plane,$(PLANE_NAME),$(PLANE_MODELS))
	$(call xprop_rtl,top,$(TOP_NAME),$(TOP_MODELS))

check-xprop-synth: check-xprop-rtl
	$(call xprop_netlist,plane,$(PLANE_SYNTH),$(PLANE_MODELS),synth)
	$(call xprop_netlist,top,$(PLANE_SYNTH) $(TOP_SYNTH),$(TOP_MODELS),synth)

check-xprop-final:
	$(call xprop_netlist,plane,$(PLANE_FINAL_V),$(PLANE_MODELS),final)
	$(call xprop_netlist,top,$(PLANE_FINAL_V) $(TOP_FINAL_V),$(TOP_MODELS),final)

# FLAT TIMING
# The top with each partition's netlist and parasitics, in both modes at the slow and fast
# corners and at both speed grades. The final check reads each level's netlist and extraction
# as the sign-off command left them, and is judged in sign-off's timer. The layout tool times
# the same inputs beside it as the flow's estimate, and check-flat-estimate runs that alone.
# The placed check estimates wires from the placed databases, with ideal clocks, in the layout
# tool.
STA = sta -no_init -no_splash -exit
FLAT_GRADES = 943 892
FLAT_JOBS = 2
FLAT_THREADS = 4
FLAT_SRAM_LIBS = $(foreach macro,fakeram7_256x32 fakeram_256x64 fakeram7_256x256,$(ASAP7_LIB)/$(macro).lib)
flat_corners = --corner "SS=$(strip $(call asap7_cell_libs,SS) $(FLAT_SRAM_LIBS))" \
  --corner "FF=$(strip $(call asap7_cell_libs,FF) $(FLAT_SRAM_LIBS))"
flat_common = $(check_tools) STA="$(STA)" python3 flow/checks/flat_timing.py --top-module $(TOP) \
  --partition-module $(PLANE) --sdc $(TOP_SDC) --mode func --mode shift $(flat_corners) \
  $(foreach grade,$(FLAT_GRADES),--grade $(grade)) --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS)

# Each level's netlist and parasitics as the sign-off command extracted them; {corner} is SS or FF
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF_OUT)/layout/final.v
FLAT_PLANE_NETLIST ?= $(PLANE_SIGNOFF_OUT)/layout/final.v
FLAT_TOP_SPEF ?= $(TOP_SIGNOFF_OUT)/parasitics/{corner}.spef
FLAT_PLANE_SPEF ?= $(PLANE_SIGNOFF_OUT)/parasitics/{corner}.spef
flat_final = --stage final --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PLANE_NETLIST) \
  --top-spef "$(FLAT_TOP_SPEF)" --partition-spef "$(FLAT_PLANE_SPEF)"

.PHONY: check-flat check-flat-estimate check-flat-placed
check-flat:
	@echo "flat timing of $(TOP) with $(PLANE), final netlists and extracted parasitics, sign-off's timer"
	@$(flat_common) $(flat_final) --timer sta --estimate-timer layout --out $(CHECKS_DIR)/flat/final

check-flat-estimate:
	@echo "flat timing of $(TOP) with $(PLANE), final netlists and extracted parasitics, layout tool's timer"
	@$(flat_common) $(flat_final) --timer layout --out $(CHECKS_DIR)/flat/estimate

check-flat-placed:
	@echo "flat timing of $(TOP) with $(PLANE), placed databases and estimated wires"
	@$(flat_common) --stage placed --timer layout --out $(CHECKS_DIR)/flat/placed --platform $(ASAP7) \
	  --top-netlist $(TOP_LAYOUT)/5_place.v --partition-netlist $(PLANE_LAYOUT)/5_place.v \
	  --top-db $(TOP_LAYOUT)/5_place.odb --partition-db $(PLANE_LAYOUT)/5_place.odb \
	  --top-db-libs "$(strip $(call asap7_cell_libs,SS) $(ASAP7_LIB)/fakeram7_256x256.lib $(PLANE_LAYOUT)/views/$(PLANE)_ss.lib)" \
	  --partition-db-libs "$(strip $(call asap7_cell_libs,SS) $(ASAP7_LIB)/fakeram7_256x32.lib $(ASAP7_LIB)/fakeram_256x64.lib)" \
	  --partition-sdc $(PLANE_SDC)

# TARGETS
# Starting utilization of the partition, utilization of the notched top, SLVT share of each
# level, plain channels between the partitions and the static drop of the levels together.
PLANE_START_UTILIZATION = 52
SLVT_MAX_PCT = 25
PLANE_CHANNEL_MAX_UM = 12
IR_DROP_TOTAL_PCT = 3.0

# Every target is measured before the recipe fails on any of them.
targets_layout = \
  python3 flow/checks/targets.py utilization --level plane --def $(1) --platform $(ASAP7) \
    --netlist $(PLANE_SYNTH) --settings flow/plane.mk --target $(PLANE_START_UTILIZATION) || missed=1; \
  python3 flow/checks/targets.py utilization --level top --def $(2) --platform $(ASAP7) \
    --lef $(PLANE_VIEW_LEF) || missed=1; \
  python3 flow/checks/targets.py slvt $(1) $(2) --max $(SLVT_MAX_PCT) || missed=1; \
  python3 flow/checks/targets.py channels --def $(2) --lef $(PLANE_VIEW_LEF) --partition $(PLANE) \
    --max $(PLANE_CHANNEL_MAX_UM) || missed=1

.PHONY: check-targets check-targets-placed
check-targets:
	missed=0; \
	$(call targets_layout,$(PLANE_FINAL_DEF),$(TOP_FINAL_DEF)); \
	python3 flow/checks/targets.py ir_drop --total $(IR_DROP_TOTAL_PCT) \
	  --level $(PLANE)=$(PLANE_SIGNOFF_OUT)/report.json:signoff/$(PLANE).limits.toml \
	  --level $(TOP)=$(TOP_SIGNOFF_OUT)/report.json:signoff/$(TOP).limits.toml || missed=1; \
	python3 flow/checks/targets.py ir_drop --total $(IR_DROP_TOTAL_PCT) \
	  --level $(PLANE)_fast=$(PLANE_FAST_SIGNOFF_OUT)/report.json:signoff/$(PLANE)_fast.limits.toml \
	  --level $(TOP)_fast=$(TOP_FAST_SIGNOFF_OUT)/report.json:signoff/$(TOP)_fast.limits.toml || missed=1; \
	exit $$missed

check-targets-placed:
	missed=0; \
	$(call targets_layout,$(PLANE_LAYOUT)/5_place.def,$(TOP_LAYOUT)/5_place.def); \
	exit $$missed

# REJECT REVISION
# The same checks on the reject revision, every one measured before the run fails
.PHONY: check-reject
check-reject:
	$(MAKE) --no-print-directory --keep-going REVISION=reject check-scan check-xprop check-flat check-targets \
	  check-outline

# SIGN-OFF
# Under make signoff the checks read what the layout and the sign-off command have just built.
SIGNOFF_CHECKS += check-scan check-xprop check-flat check-targets
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
check-scan-plane check-scan-top check-xprop-rtl check-xprop-final check-flat check-targets: signoff-top
check-reject: signoff-reject-top
endif

endif
