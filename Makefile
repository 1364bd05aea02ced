SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

PLANE = merge_plane
TOP = merge_engine
BUILD = build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ASAP7 = $(FLOW_HOME)/platforms/asap7
SIGNOFF = signoff

# SPEED GRADE
# The layout is built and repaired at the 1.12 GHz grade's period of clk_core, in ps, which the
# constraints read. A layout that meets it also meets the 1.06 GHz grade.
CLK_CORE_PERIOD = 892
export CLK_CORE_PERIOD

# build/ is a link to a cache folder outside the checkout
BUILD_CACHE ?= $(HOME)/.cache/merge_engine/build
ifeq ($(wildcard $(BUILD)/.),)
  $(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; else mkdir -p $(BUILD_CACHE) && ln -s $(BUILD_CACHE) $(BUILD); fi)
endif

include tools/tools.mk

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Its stamp holds
# the sha256 of each input and the stage's settings, and is rewritten only when they differ,
# so make sees it as newer than the stage's outputs exactly then. Give a stage's inputs as
# prerequisites of $(call stamp,NAME) and its settings in STAGE_SETTINGS.
stamp = $(BUILD)/stamps/$(1).sha256

# Sub-makes that run side by side may hash one stamp at once, so each writes its own file.
$(BUILD)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { echo '$(STAGE_SETTINGS)'; sha256sum $(filter-out FORCE,$^) /dev/null; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

.PHONY: FORCE
FORCE:

# RTL
# The files of each level are those of its design description, in its order, patterns expanded.
design_files = $(shell python3 -c 'import glob, json, sys; print(" ".join(f for p in json.load(open(sys.argv[1]))["files"] for f in sorted(glob.glob(p))))' $(1))
ifneq ($(wildcard designs/$(PLANE).json),)
  PLANE_RTL := $(call design_files,designs/$(PLANE).json)
else
  PLANE_RTL := rtl/common/merge_pkg.sv $(filter-out %/merge_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/plane/*.sv)
endif
ifneq ($(wildcard designs/$(TOP).json),)
  TOP_RTL := $(call design_files,designs/$(TOP).json)
else
  TOP_RTL := $(PLANE_RTL) $(wildcard rtl/top/*.sv)
endif

# MACROS
PLANE_MACRO_LIBS = $(ASAP7)/lib/NLDM/fakeram7_256x32.lib $(ASAP7)/lib/NLDM/fakeram_256x64.lib
PLANE_VIEW_SLOW = $(BUILD)/$(PLANE)/layout/views/$(PLANE)_ss.lib
TOP_MACRO_LIBS = $(ASAP7)/lib/NLDM/fakeram7_256x256.lib $(PLANE_VIEW_SLOW)

# SYNTHESIS
# The top is built with the partition as a black box, timed by the slow view of the placed
# partition.
PLANE_SDC = constraints/$(PLANE).sdc
TOP_SDC = constraints/$(TOP).sdc
PLANE_SYNTH_DIR = $(BUILD)/$(PLANE)/synth
TOP_SYNTH_DIR = $(BUILD)/$(TOP)/synth
PLANE_SYNTH := $(PLANE_SYNTH_DIR)/$(PLANE).v
TOP_SYNTH := $(TOP_SYNTH_DIR)/$(TOP).v
PLANE_SYNTH_ARGS = top $(PLANE) sdc $(PLANE_SDC) macro_libs "$(PLANE_MACRO_LIBS)"
TOP_SYNTH_ARGS = top $(TOP) sdc $(TOP_SDC) macro_libs "$(TOP_MACRO_LIBS)" blackbox $(PLANE)
SYNTH_ARGS = vt "$(SYNTH_VT)" threads $(SYNTH_THREADS) effort $(SYNTH_EFFORT)

.PHONY: synth synth-plane synth-top
synth: synth-plane synth-top
synth-plane: $(PLANE_SYNTH)
synth-top: $(TOP_SYNTH)

$(call stamp,synth-$(PLANE)): $(PLANE_RTL) $(PLANE_SDC) $(PLANE_MACRO_LIBS) $(TOOLS_FILES)
$(call stamp,synth-$(PLANE)): STAGE_SETTINGS = $(SYNTH_VERSION) $(PLANE_SYNTH_ARGS) $(SYNTH_ARGS) $(CLK_CORE_PERIOD)
$(PLANE_SYNTH): $(call stamp,synth-$(PLANE))
	mkdir -p $(@D)
	printf '%s\n' $(PLANE_RTL) > $(@D)/files.f
	$(SYNTH) $(PLANE_SYNTH_ARGS) $(SYNTH_ARGS) out $(@D) files $(@D)/files.f > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|Warning' $(@D)/synth.log || true

$(call stamp,synth-$(TOP)): $(TOP_RTL) $(TOP_SDC) $(TOP_MACRO_LIBS) $(TOOLS_FILES)
$(call stamp,synth-$(TOP)): STAGE_SETTINGS = $(SYNTH_VERSION) $(TOP_SYNTH_ARGS) $(SYNTH_ARGS) $(CLK_CORE_PERIOD)
$(TOP_SYNTH): $(call stamp,synth-$(TOP))
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	$(SYNTH) $(TOP_SYNTH_ARGS) $(SYNTH_ARGS) out $(@D) files $(@D)/files.f > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|Warning' $(@D)/synth.log || true

# LAYOUT
# The layout's stages, with the targets plane-place (through global placement), plane-check
# (floorplan and scan targets), plane-final and top-final (to GDS and views)
-include flow/plane.mk flow/top.mk
include flow/checks.mk
include flow/handoff.mk
SIGNOFF_CHECKS += check-scan check-xprop check-flat check-targets check-outline equiv-final
PLANE_DIR ?= $(BUILD)/$(PLANE)/layout
PLANE_PLACED_DEF ?= $(PLANE_DIR)/5_place.def
PLANE_PLACED_V ?= $(PLANE_DIR)/5_place.v

# EQUIVALENCE
# A netlist against the RTL, with scan_en held at 0 and the scan outputs left out.
PLANE_EQUIV_ARGS = --budget $(EQUIV_BUDGET_S) $(foreach lib,$(PLANE_MACRO_LIBS),--lib $(lib))
TOP_EQUIV_ARGS = --budget $(EQUIV_BUDGET_S) --clock clk_core --clock clk_isp --blackbox $(PLANE) \
  $(foreach lib,$(ASAP7)/lib/NLDM/fakeram7_256x256.lib,--lib $(lib))

.PHONY: equiv-synth equiv-place equiv-final
equiv-synth: $(BUILD)/equiv/$(PLANE)-synth/passed $(BUILD)/equiv/$(TOP)-synth/passed
equiv-place: $(BUILD)/equiv/$(PLANE)-place/passed
equiv-final: $(BUILD)/equiv/$(PLANE)-final/passed

$(call stamp,equiv-$(PLANE)-synth): $(PLANE_SYNTH) $(PLANE_RTL) $(TOOLS_FILES)
$(call stamp,equiv-$(PLANE)-synth): STAGE_SETTINGS = $(EQUIV_VERSION) $(PLANE_EQUIV_ARGS)
$(BUILD)/equiv/$(PLANE)-synth/passed: $(call stamp,equiv-$(PLANE)-synth)
	$(EQUIV) $(PLANE) $(PLANE_SYNTH) $(PLANE_SYNTH_DIR)/stages $(PLANE_SYNTH_DIR)/files.f $(@D) $(PLANE_EQUIV_ARGS)
	touch $@

$(call stamp,equiv-$(TOP)-synth): $(TOP_SYNTH) $(TOP_RTL) $(TOOLS_FILES)
$(call stamp,equiv-$(TOP)-synth): STAGE_SETTINGS = $(EQUIV_VERSION) $(TOP_EQUIV_ARGS)
$(BUILD)/equiv/$(TOP)-synth/passed: $(call stamp,equiv-$(TOP)-synth)
	$(EQUIV) $(TOP) $(TOP_SYNTH) $(TOP_SYNTH_DIR)/stages $(TOP_SYNTH_DIR)/files.f $(@D) $(TOP_EQUIV_ARGS)
	touch $@

$(call stamp,equiv-$(PLANE)-place): $(PLANE_PLACED_V) $(PLANE_SYNTH) $(PLANE_RTL) $(TOOLS_FILES)
$(call stamp,equiv-$(PLANE)-place): STAGE_SETTINGS = $(EQUIV_VERSION) $(PLANE_EQUIV_ARGS)
$(BUILD)/equiv/$(PLANE)-place/passed: $(call stamp,equiv-$(PLANE)-place)
	$(EQUIV) $(PLANE) $(PLANE_PLACED_V) $(PLANE_SYNTH_DIR)/stages $(PLANE_SYNTH_DIR)/files.f $(@D) $(PLANE_EQUIV_ARGS)
	touch $@

# The partition's routed netlist, whose multiplier outputs sign-off's own comparison with the
# RTL leaves partly to random cycles
PLANE_FINAL_NETLIST = $(BUILD)/$(PLANE)/layout/final.v

$(call stamp,equiv-$(PLANE)-final): $(PLANE_FINAL_NETLIST) $(PLANE_SYNTH) $(PLANE_RTL) $(TOOLS_FILES)
$(call stamp,equiv-$(PLANE)-final): STAGE_SETTINGS = $(EQUIV_VERSION) $(PLANE_EQUIV_ARGS)
$(BUILD)/equiv/$(PLANE)-final/passed: $(call stamp,equiv-$(PLANE)-final)
	$(EQUIV) $(PLANE) $(PLANE_FINAL_NETLIST) $(PLANE_SYNTH_DIR)/stages $(PLANE_SYNTH_DIR)/files.f $(@D) $(PLANE_EQUIV_ARGS)
	touch $@

# ALIGNMENT REJECT REVISION
# The revision is the frozen RTL and testbench with the patches in eco/ applied to a copy, so
# that rtl/ and tb/ keep building the base.
REJECT_SRC = $(BUILD)/reject/src
REJECT_PATCHES = eco/reject_rtl.patch eco/reject_tb.patch

$(call stamp,reject-src): $(shell git ls-files rtl tb 2>/dev/null || find rtl tb -type f) $(wildcard $(REJECT_PATCHES))
$(REJECT_SRC)/applied: $(call stamp,reject-src)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	for patch in $(wildcard $(REJECT_PATCHES)); do patch --quiet -p1 -d $(@D) < $$patch; done
	touch $@

.PHONY: reject-src
reject-src: $(REJECT_SRC)/applied

# The revision's partition is synthesized from the patched copy with the base's script and
# settings. Its file list is read from the design description when the copy exists. The top's
# logic does not change, so the top keeps the base's netlist.
REJECT_PLANE_SYNTH_DIR = $(BUILD)/$(PLANE)_reject/synth
REJECT_PLANE_SYNTH := $(REJECT_PLANE_SYNTH_DIR)/$(PLANE).v

$(call stamp,synth-$(PLANE)-reject): $(call stamp,reject-src) $(REJECT_SRC)/applied designs/$(PLANE)_reject.json \
  $(PLANE_SDC) $(PLANE_MACRO_LIBS) $(TOOLS_FILES)
$(call stamp,synth-$(PLANE)-reject): STAGE_SETTINGS = $(SYNTH_VERSION) $(PLANE_SYNTH_ARGS) $(SYNTH_ARGS) $(CLK_CORE_PERIOD)
$(REJECT_PLANE_SYNTH): $(call stamp,synth-$(PLANE)-reject)
	mkdir -p $(@D)
	printf '%s\n' $(call design_files,designs/$(PLANE)_reject.json) > $(@D)/files.f
	$(SYNTH) $(PLANE_SYNTH_ARGS) $(SYNTH_ARGS) out $(@D) files $(@D)/files.f > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|Warning' $(@D)/synth.log || true

# For the metal-only revision the patched RTL is synthesized again with every logic cell off
# the spare menu barred, so that the netlist patch takes its cones from cells that the base's
# spares provide. Sign-off compares with the ordinary synthesis above.
SPARE_MENU := INVx1 INVx3 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 XNOR2x1 \
  AO21x1 AOI21x1 AO22x1 AOI22x1 OA21x2 OAI21x1
REJECT_PLANE_MENU_SYNTH_DIR = $(BUILD)/$(PLANE)_reject/synth_menu
REJECT_PLANE_MENU_SYNTH := $(REJECT_PLANE_MENU_SYNTH_DIR)/$(PLANE).v
# Tie cells stay free too, because synthesis needs one for its constants.
SPARE_MENU_ARGS = menu "$(foreach cell,$(SPARE_MENU) TIELOx1 TIEHIx1,$(cell)_ASAP7_75t_R)"

$(call stamp,synth-$(PLANE)-reject-menu): $(call stamp,reject-src) $(REJECT_SRC)/applied designs/$(PLANE)_reject.json \
  $(PLANE_SDC) $(PLANE_MACRO_LIBS) $(TOOLS_FILES)
$(call stamp,synth-$(PLANE)-reject-menu): STAGE_SETTINGS = $(SYNTH_VERSION) $(PLANE_SYNTH_ARGS) $(SYNTH_ARGS) \
  $(SPARE_MENU_ARGS) $(CLK_CORE_PERIOD)
$(REJECT_PLANE_MENU_SYNTH): $(call stamp,synth-$(PLANE)-reject-menu)
	mkdir -p $(@D)
	printf '%s\n' $(call design_files,designs/$(PLANE)_reject.json) > $(@D)/files.f
	$(SYNTH) $(PLANE_SYNTH_ARGS) $(SYNTH_ARGS) $(SPARE_MENU_ARGS) out $(@D) files $(@D)/files.f > $(@D)/synth.log 2>&1 \
	  || { tail -30 $(@D)/synth.log; exit 1; }

.PHONY: synth-reject synth-reject-menu
synth-reject: $(REJECT_PLANE_SYNTH)
synth-reject-menu: $(REJECT_PLANE_MENU_SYNTH)

# The revision's routed partition against its patched RTL, as for the base. The used spare
# flops keep their spare names in the layout, and the proof reads a copy of the netlist in
# which they take the names of the registers that they hold, since its hints name them so.
REJECT_PLANE_LAYOUT_NETLIST = $(BUILD)/$(PLANE)_reject/layout/final.v
REJECT_PLANE_FINAL_NETLIST = $(BUILD)/equiv/$(PLANE)_reject-named/final.v

$(REJECT_PLANE_FINAL_NETLIST): $(REJECT_PLANE_LAYOUT_NETLIST) $(BUILD)/$(PLANE)_reject/layout/spares_used.txt \
  flow/eco/name_spares.py
	mkdir -p $(@D)
	python3 flow/eco/name_spares.py --used $(BUILD)/$(PLANE)_reject/layout/spares_used.txt \
	  --netlist $< --out $@

$(call stamp,equiv-$(PLANE)-reject-final): $(REJECT_PLANE_FINAL_NETLIST) $(REJECT_PLANE_SYNTH) $(REJECT_SRC)/applied \
  $(TOOLS_FILES)
$(call stamp,equiv-$(PLANE)-reject-final): STAGE_SETTINGS = $(EQUIV_VERSION) $(PLANE_EQUIV_ARGS)
$(BUILD)/equiv/$(PLANE)_reject-final/passed: $(call stamp,equiv-$(PLANE)-reject-final)
	$(EQUIV) $(PLANE) $(REJECT_PLANE_FINAL_NETLIST) $(REJECT_PLANE_SYNTH_DIR)/stages $(REJECT_PLANE_SYNTH_DIR)/files.f \
	  $(@D) $(PLANE_EQUIV_ARGS)
	touch $@

.PHONY: equiv-final-reject
equiv-final-reject: $(BUILD)/equiv/$(PLANE)_reject-final/passed

# The partition's ECO on the base's routed database, and the top's GDS with it
include flow/eco.mk

# BENCH
.PHONY: bench
bench:
	$(SIGNOFF) run signoff/$(PLANE).toml --only design,bench --out $(BUILD)/bench/$(PLANE)
	$(SIGNOFF) run signoff/$(TOP).toml --only design,bench --out $(BUILD)/bench/$(TOP)

# CLOCK WINDOW EDGES
# Stalls that the design's bench runs meet at each window's first and last slot, counted by a
# monitor bound into the partitions, then the partition bench that stalls at every edge, on the
# RTL and on copies whose window closes early. CI runs the first two, not the copies, which must
# fail.
GATE_GROUPS = divider window magpow
gate_sim = SIM="$(SIM)" SIM_CHECK_ARGS="$(SIM_CHECK_ARGS)"

.PHONY: gates gate-stalls gate-bench gate-bench-early
gates: gate-stalls gate-bench gate-bench-early

gate-stalls:
	python3 tb/gates/gate_stalls.py --out $(BUILD)/gates/stalls

gate-bench:
	$(gate_sim) python3 tb/gates/gate_bench.py --simulator --out $(BUILD)/gates/bench

# The early copies are caught by the partition's assertions. The copies whose window runs ahead
# during a stall are built without assertions, so that the comparison with the model must see
# them.
gate-bench-early:
	for group in $(GATE_GROUPS); do \
	  $(gate_sim) python3 tb/gates/gate_bench.py --simulator --early $$group --out $(BUILD)/gates/bench || exit 1; \
	  python3 tb/gates/gate_bench.py --early $$group --kind ahead --no-assert --out $(BUILD)/gates/bench || exit 1; \
	done

# CI
# Every landing: the benches of both revisions with their coverage and mutants, the gate-window
# bench and stall count, the partition through global placement and its proof against the RTL,
# each level's constraints on its placed or synthesized design (the top timed by the placed
# partition's view), the floorplan and scan targets, and the own tests of the model and of the
# netlist patch. Each step prints its time.
CI = $(BUILD)/ci
took = echo "$@: $$SECONDS s"

.PHONY: ci ci-bench-plane ci-bench-top ci-bench-plane-reject ci-bench-top-reject ci-gates ci-place ci-equiv \
  ci-early-plane ci-early-top ci-fast-design ci-early-plane-fast ci-early-top-fast ci-targets ci-model
ci: ci-bench-plane ci-bench-top ci-bench-plane-reject ci-bench-top-reject ci-gates ci-equiv ci-early-plane \
  ci-early-top ci-fast-design ci-early-plane-fast ci-early-top-fast ci-targets ci-model

ci-bench-plane:
	SECONDS=0; $(SIGNOFF) run signoff/$(PLANE).toml --only lock,design,bench,coverage,mutants --out $(CI)/$(PLANE)-bench; $(took)

ci-bench-top:
	SECONDS=0; $(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI)/$(TOP)-bench; $(took)

# The reject revision's benches run on the patched copy of the sources.
ci-bench-plane-reject: reject-src
	SECONDS=0; $(SIGNOFF) run signoff/$(PLANE)_reject.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI)/$(PLANE)_reject-bench; $(took)

ci-bench-top-reject: reject-src
	SECONDS=0; $(SIGNOFF) run signoff/$(TOP)_reject.toml --only lock,design,bench,coverage,mutants \
	  --out $(CI)/$(TOP)_reject-bench; $(took)

ci-gates:
	SECONDS=0; $(MAKE) --no-print-directory gate-bench gate-stalls; $(took)

ci-place:
	SECONDS=0; $(MAKE) --no-print-directory plane-place; $(took)

ci-equiv: ci-place
	SECONDS=0; $(MAKE) --no-print-directory equiv-place; $(took)

ci-early-plane: ci-place
	SECONDS=0; $(SIGNOFF) run signoff/$(PLANE).toml --early $(PLANE_PLACED_DEF) --out $(CI)/$(PLANE)-early; $(took)

ci-early-top: ci-place
	SECONDS=0; $(MAKE) --no-print-directory plane-views synth-top PLANE_VIEW_DB=$(PLANE_DIR)/5_place.odb PLANE_VIEW_SPEF=; \
	  $(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_SYNTH) --out $(CI)/$(TOP)-early; $(took)

# The 1.12 GHz configurations share the benches, so only their lock and design descriptions are
# checked, and their constraints on the same placed partition and synthesized top.
FAST_CONFIGS = $(PLANE)_fast $(TOP)_fast $(PLANE)_fast_reject $(TOP)_fast_reject

ci-fast-design: reject-src
	SECONDS=0; for config in $(FAST_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design --out $(CI)/$$config-design || exit 1; \
	done; $(took)

ci-early-plane-fast: ci-place
	SECONDS=0; $(SIGNOFF) run signoff/$(PLANE)_fast.toml --early $(PLANE_PLACED_DEF) --out $(CI)/$(PLANE)_fast-early; $(took)

ci-early-top-fast: ci-early-top
	SECONDS=0; $(SIGNOFF) run signoff/$(TOP)_fast.toml --early $(TOP_SYNTH) --out $(CI)/$(TOP)_fast-early; $(took)

ci-targets: ci-place
	SECONDS=0; $(MAKE) --no-print-directory plane-check; $(took)

ci-model:
	SECONDS=0; python3 -m pytest -q model tests/eco tests/outline; $(took)

# SIGN-OFF
# Outside CI: every level from a clean checkout to GDS, the sign-off command on each, then the
# project's own checks, which the other makefiles add to SIGNOFF_CHECKS. The reject revision
# follows the base: its ECO stage on the base's final database, its two configurations and the
# same checks on it. Each layout is signed off at both speed grades, by the 1.06 GHz
# configuration and the 1.12 GHz one (_fast), which can run side by side (make -j 2).
.PHONY: signoff signoff-plane signoff-top signoff-reject-plane signoff-reject-top signoff-plane-fast \
  signoff-top-fast signoff-reject-plane-fast signoff-reject-top-fast
signoff: signoff-top signoff-top-fast $(SIGNOFF_CHECKS) signoff-reject-top signoff-reject-top-fast check-reject \
  equiv-final-reject

# --record after a change that moves the recorded figures, --release for a release
SIGNOFF_FLAGS ?=

signoff-plane: plane-final
	$(SIGNOFF) run signoff/$(PLANE).toml $(SIGNOFF_FLAGS)

signoff-plane-fast: plane-final
	$(SIGNOFF) run signoff/$(PLANE)_fast.toml $(SIGNOFF_FLAGS)

# The feed points are committed for the sign-off configurations and must equal the ones just
# written from the routed top.
check_sources = cmp $(BUILD)/$(TOP)/layout/power_sources.toml signoff/$(TOP).sources.toml \
  || { echo "signoff/$(TOP).sources.toml differs from the routed top's feed points: copy it over"; exit 1; }

signoff-top: signoff-plane top-final
	$(check_sources)
	$(SIGNOFF) run signoff/$(TOP).toml $(SIGNOFF_FLAGS)

signoff-top-fast: signoff-plane-fast top-final
	$(check_sources)
	$(SIGNOFF) run signoff/$(TOP)_fast.toml $(SIGNOFF_FLAGS)

signoff-reject-plane: signoff-top signoff-top-fast $(SIGNOFF_CHECKS) reject-plane-final
	$(SIGNOFF) run signoff/$(PLANE)_reject.toml $(SIGNOFF_FLAGS)

signoff-reject-plane-fast: signoff-top signoff-top-fast $(SIGNOFF_CHECKS) reject-plane-final
	$(SIGNOFF) run signoff/$(PLANE)_fast_reject.toml $(SIGNOFF_FLAGS)

signoff-reject-top: signoff-reject-plane reject-top-final
	$(SIGNOFF) run signoff/$(TOP)_reject.toml $(SIGNOFF_FLAGS)

signoff-reject-top-fast: signoff-reject-plane-fast reject-top-final
	$(SIGNOFF) run signoff/$(TOP)_fast_reject.toml $(SIGNOFF_FLAGS)

# SPARE MAPS
# Where the spare cells of each level stand, drawn from the final DEFs for doc/
SPARE_MAPS := $(BUILD)/spare_maps/$(PLANE).png $(BUILD)/spare_maps/$(TOP).png

$(BUILD)/spare_maps/$(PLANE).png: $(PLANE_DIR)/final.def flow/spare_map.py
	mkdir -p $(@D)
	python3 flow/spare_map.py --def $< $(foreach lef,$(PLANE_MACRO_LEFS),--lef $(lef)) --out $@

$(BUILD)/spare_maps/$(TOP).png: $(TOP_DIR)/final.def $(PLANE_DIR)/views/$(PLANE).lef flow/spare_map.py
	mkdir -p $(@D)
	python3 flow/spare_map.py --def $< --lef $(ASAP7)/lef/fakeram7_256x256.lef \
	  --lef $(PLANE_DIR)/views/$(PLANE).lef --out $@

.PHONY: spare-maps
spare-maps: $(SPARE_MAPS)

.PHONY: clean
clean:
	rm -rf $(PLANE_SYNTH_DIR) $(TOP_SYNTH_DIR) $(REJECT_PLANE_SYNTH_DIR) $(BUILD)/equiv $(BUILD)/stamps $(CI) $(BUILD)/bench
