# SYNTHESIS
# Slow corner, RVT first so that flops and clock cells stay RVT, LVT where timing needs it.
SYNTH = gatesyn tools/synth.tcl
SYNTH_VT = RVT LVT
SYNTH_THREADS = 4
SYNTH_EFFORT = high
SYNTH_VERSION := $(shell gatesyn --version)

# LAYOUT
LAYOUT_TOOL = laypnr -exit
LAYOUT_VERSION := $(shell laypnr -version)

# SIMULATION
SIM = poppy
SIM_VERSION := $(shell poppy --version)
# A four-state run, compiled and run at once; {files} is an option file, {top} the bench
SIM_CHECK_ARGS = sim -f {files} --top {top} --timescale 1ns/1ps --threads 4
# Netlists with the kit's cell models run without their timing
SIM_NETLIST_ARGS = -nospecify

# EQUIVALENCE
EQUIV = tools/eqcheck.sh
EQUIV_BUDGET_S = 1800
EQUIV_VERSION := $(shell eqcheck --version)

# Files that every stage run by these tools depends on
TOOLS_FILES = tools/tools.mk tools/synth.tcl tools/eqcheck.sh tools/eqcheck_job.yaml tools/drop_outputs.py

# HOLD REPAIR
# The layout tool also pads ends that already meet the hold margin. The top's stages repair only
# the ends that miss it.
LAYOUT_HOLD_MISSED_ONLY = -hold_missed_only

# ESTIMATES
# A hook that the top's stages named in TOP_ESTIMATE_RULES_AT source after the platform's wire
# values: the layout tool then estimates wires from the kit's extraction rules.
LAYOUT_ESTIMATE_HOOK = tools/estimate_rules.tcl
