# SUBSTITUTION CASE
# The reject change on the base with the spares of a few kinds capped, so that those kinds run
# out within the bound. The stage must stop without substitutes and pass with them, and the
# sign-off command's equivalence check must prove the patched netlist against the revision's
# synthesis.
ECO_CASE_DIR := $(BUILD)/eco_spares
ECO_CASE_CAPS_FILE := tests/cases/eco_spares/caps.txt
ECO_CASE_CAPS = $(shell grep -v '^\#' $(ECO_CASE_CAPS_FILE))

eco_case_env = $(eco_env) ECO_SPARE_CAPS="$(ECO_CASE_CAPS)" INPUT_DB=$(PLANE_DIR)/final.odb \
  FILL_CELLS="$(PLANE_FILL_CELLS)"
eco_case_outputs = OUTPUT_DB=$(1)/1_patch.odb OUTPUT_TOUCHED=$(1)/1_touched.txt \
  OUTPUT_USED=$(1)/spares_used.txt OUTPUT_VERILOG=$(1)/1_patch.v OUTPUT_DEF=$(1)/1_patch.def
ECO_CASE_INPUTS = flow/eco/spare_patch.tcl $(ECO_CASE_CAPS_FILE) $(REJECT_DIR)/patch.tcl $(PLANE_DIR)/final.odb

$(ECO_CASE_DIR)/own_kinds/stopped: $(ECO_CASE_INPUTS)
	@mkdir -p $(@D)
	@echo "eco case: capped spares, own kinds only"
	@! $(eco_case_env) ECO_SUBSTITUTES= $(call eco_case_outputs,$(@D)) \
	  $(LAYOUT_TOOL) flow/eco/spare_patch.tcl > $(@D)/1_patch.log 2>&1
	@grep 'no free spare' $(@D)/1_patch.log > $@
	@cat $@

$(ECO_CASE_DIR)/substitutes/1_patch.def: $(ECO_CASE_INPUTS) flow/eco/substitutes.txt
	@mkdir -p $(@D)
	@echo "eco case: capped spares with substitutes"
	@$(eco_case_env) ECO_SUBSTITUTES=flow/eco/substitutes.txt $(call eco_case_outputs,$(@D)) \
	  $(call run_layout,flow/eco/spare_patch.tcl,$(@D)/1_patch.log)
	@grep '^ECO substitute' $(@D)/1_patch.log
	@grep '^ECO [0-9]' $(@D)/1_patch.log

# A copy of the partition's reject configuration that reads the patched DEF
$(ECO_CASE_DIR)/merge_plane_reject.toml: signoff/$(PLANE)_reject.toml
	@mkdir -p $(@D)
	sed 's#^def = .*#def = "$(ECO_CASE_DIR)/substitutes/1_patch.def"#' $< > $@
	grep -q '^def = "$(ECO_CASE_DIR)/substitutes/1_patch.def"' $@

$(ECO_CASE_DIR)/equiv/passed: $(ECO_CASE_DIR)/substitutes/1_patch.def $(ECO_CASE_DIR)/merge_plane_reject.toml \
  $(REJECT_PLANE_SYNTH)
	$(SIGNOFF) run $(ECO_CASE_DIR)/merge_plane_reject.toml --only equiv --out $(@D) > $(@D).log 2>&1 \
	  || { tail -n 20 $(@D).log; exit 1; }
	grep -E '^PASS +equiv' $(@D).log
	touch $@

.PHONY: eco-substitution
eco-substitution: $(ECO_CASE_DIR)/own_kinds/stopped $(ECO_CASE_DIR)/equiv/passed
