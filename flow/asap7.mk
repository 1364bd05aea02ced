ifndef ASAP7_MK
ASAP7_MK := 1

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef

# Threshold voltages that the netlists and the repairs may use: R, L and SL
ASAP7_VT := R L SL
ASAP7_CELL_LEFS := $(foreach vt,$(ASAP7_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Standard cell Liberty of one corner (SS, TT or FF)
asap7_cell_libs = $(foreach vt,$(ASAP7_VT), \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# A step whose log is kept beside its outputs and shown when it fails
run_logged = $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
run_layout = $(call run_logged,$(LAYOUT_TOOL) $(1),$(2))
run_picture = $(call run_logged,QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl,$(1))

endif
