# SUBSTITUTION CASE
# The reject change on the base with the spares of a few kinds capped, so that those kinds run
# out within the bound. The stage must stop without substitutes and pass with them, and the
# sign-off command's equivalence check must prove the patched netlist against the revision's
# synthesis. The patched database is then routed as the revision is, and signed off and timed
# at both grades.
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

# ROUTE OF THE CASE
# The patched database of the capped run goes through the revision's own route and final
# stages, in the case's folder.
ECO_CASE_LAYOUT := $(ECO_CASE_DIR)/substitutes

$(ECO_CASE_LAYOUT)/1_patch.odb $(ECO_CASE_LAYOUT)/1_touched.txt $(ECO_CASE_LAYOUT)/spares_used.txt \
  $(ECO_CASE_LAYOUT)/1_patch.log: $(ECO_CASE_LAYOUT)/1_patch.def ;

$(call stamp,eco-case-route): flow/eco/held_route.tcl flow/plane/load_corners.tcl \
  $(ECO_CASE_LAYOUT)/1_patch.odb $(ECO_CASE_LAYOUT)/1_touched.txt
$(call stamp,eco-case-route): STAGE_SETTINGS = $(eco_settings)
$(ECO_CASE_LAYOUT)/3_route.odb: $(call stamp,eco-case-route)
	$(call eco_route_commands,$(ECO_CASE_LAYOUT),eco case)

$(call stamp,eco-case-final): flow/plane/final.tcl flow/plane/load_corners.tcl flow/plane/report_stage.tcl \
  $(ECO_CASE_LAYOUT)/3_route.odb
$(call stamp,eco-case-final): STAGE_SETTINGS = $(plane_corner_settings) $(PLANE_FILL_CELLS)
$(ECO_CASE_LAYOUT)/final.odb: $(call stamp,eco-case-final)
	$(call eco_final_commands,$(ECO_CASE_LAYOUT),eco case)

$(ECO_CASE_LAYOUT)/final.def $(ECO_CASE_LAYOUT)/final.v $(ECO_CASE_LAYOUT)/final.spef: $(ECO_CASE_LAYOUT)/final.odb ;

$(ECO_CASE_LAYOUT)/change_paths.log: flow/eco/report.tcl $(ECO_CASE_LAYOUT)/final.odb $(ECO_CASE_LAYOUT)/final.spef \
  $(ECO_CASE_LAYOUT)/spares_used.txt
	$(call eco_paths_commands,$(ECO_CASE_LAYOUT),eco case)

$(ECO_CASE_LAYOUT)/moved_nets.txt: $(PLANE_DIR)/final.def $(ECO_CASE_LAYOUT)/final.def flow/eco/moved_nets.py
	$(call eco_moved_commands,$(ECO_CASE_LAYOUT),eco case)

$(ECO_CASE_LAYOUT)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	$(call eco_layer_tech_commands,$(ECO_CASE_LAYOUT))

$(ECO_CASE_LAYOUT)/final.gds: $(ECO_CASE_LAYOUT)/final.def $(ECO_CASE_LAYOUT)/klayout.lyt $(PLANE_CELL_GDS)
	$(call eco_gds_commands,$(ECO_CASE_LAYOUT),eco case)

$(ECO_CASE_LAYOUT)/layers.txt: $(PLANE_DIR)/final.gds $(ECO_CASE_LAYOUT)/final.gds flow/eco/layer_diff.py
	$(call eco_layers_commands,$(ECO_CASE_LAYOUT),eco case)

# SIGN-OFF OF THE ROUTED CASE
# Copies of the partition's two reject configurations that read the case's routed DEF and GDS.
# The 1.06 GHz run judges what a metal-only change must keep, the 1.12 GHz run timing alone,
# since the layout is the same.
ECO_CASE_SIGNOFF_943 := frozen,equiv,routing,drc,slack
ECO_CASE_SIGNOFF_892 := slack

$(ECO_CASE_DIR)/routed/%.toml: signoff/%.toml
	@mkdir -p $(@D)
	sed -e 's#^def = .*#def = "$(ECO_CASE_LAYOUT)/final.def"#' \
	  -e 's#^gds = .*#gds = "$(ECO_CASE_LAYOUT)/final.gds"#' $< > $@
	grep -q '^def = "$(ECO_CASE_LAYOUT)/final.def"' $@
	grep -q '^gds = "$(ECO_CASE_LAYOUT)/final.gds"' $@

# Each item run must print its own PASS line.
comma := ,
eco_case_signoff = $(SIGNOFF) run $(1) --only $(2) --out $(3) > $(3).log 2>&1 \
  || { tail -n 30 $(3).log; exit 1; }; \
  for item in $(subst $(comma), ,$(2)); do grep -E "^PASS +$$item " $(3).log || { tail -n 30 $(3).log; exit 1; }; done

$(ECO_CASE_DIR)/signoff_943/passed: $(ECO_CASE_DIR)/routed/$(PLANE)_reject.toml $(ECO_CASE_LAYOUT)/final.def \
  $(ECO_CASE_LAYOUT)/final.gds $(REJECT_PLANE_SYNTH)
	@echo "eco case: sign-off at 0.943 ns ($(ECO_CASE_SIGNOFF_943))"
	@$(call eco_case_signoff,$<,$(ECO_CASE_SIGNOFF_943),$(@D))
	@touch $@

$(ECO_CASE_DIR)/signoff_892/passed: $(ECO_CASE_DIR)/routed/$(PLANE)_fast_reject.toml $(ECO_CASE_LAYOUT)/final.def
	@echo "eco case: sign-off at 0.892 ns ($(ECO_CASE_SIGNOFF_892))"
	@$(call eco_case_signoff,$<,$(ECO_CASE_SIGNOFF_892),$(@D))
	@touch $@

# The change's own paths in sign-off's timer, from the slack tables of both runs, with the
# registers that each substitute reaches. They must keep 15 ps of setup at each grade.
$(ECO_CASE_DIR)/change_slack.txt: flow/eco/change_slack.py $(REJECT_DIR)/patch.tcl $(ECO_CASE_LAYOUT)/spares_used.txt \
  $(ECO_CASE_LAYOUT)/final.v $(ECO_CASE_DIR)/signoff_943/passed $(ECO_CASE_DIR)/signoff_892/passed
	@echo "eco case: paths of the change in sign-off's timer"
	@python3 flow/eco/change_slack.py --patch $(REJECT_DIR)/patch.tcl --used $(ECO_CASE_LAYOUT)/spares_used.txt \
	  --netlist $(ECO_CASE_LAYOUT)/final.v --patch-log $(ECO_CASE_LAYOUT)/1_patch.log \
	  --run 943=$(ECO_CASE_DIR)/signoff_943 --run 892=$(ECO_CASE_DIR)/signoff_892 --mode func --mode shift \
	  --setup-margin 15 > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@grep '^CHANGE' $@

# TARGETS
.PHONY: eco-substitution
eco-substitution: $(ECO_CASE_DIR)/own_kinds/stopped $(ECO_CASE_DIR)/equiv/passed $(ECO_CASE_LAYOUT)/change_paths.log \
  $(ECO_CASE_LAYOUT)/moved_nets.txt $(ECO_CASE_LAYOUT)/layers.txt $(ECO_CASE_DIR)/change_slack.txt
