#!/usr/bin/env bash
set -euo pipefail

usage="usage: tools/eqcheck.sh TOP NETLIST STAGES FILE_LIST OUT_DIR [--clock C].. [--blackbox M].. [--lib L].. [--budget S]"
[ $# -ge 5 ] || { echo "$usage" >&2; exit 2; }
top=$1
netlist=$2
stages=$3
file_list=$4
out=$5
shift 5

clocks=()
boxes=()
macro_libs=()
budget=1800
while [ $# -gt 0 ]; do
  case $1 in
    --clock) clocks+=("$2"); shift 2 ;;
    --blackbox) boxes+=("$2"); shift 2 ;;
    --lib) macro_libs+=("$2"); shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ ${#clocks[@]} -gt 0 ] || clocks=(clk_core)

# LIBRARIES
# Every threshold flavour at the slow corner, since layout repair may use any of them.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libs+=($lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done
libs+=("${macro_libs[@]}")

# JOB FOLDER
# The checker refuses paths through a link and inputs in its own folder, so the job runs in
# the real folder with its inputs one level below.
mkdir -p "$out"
job=$(realpath "$out")
rm -rf "$job/in" "$job/report.json" "$job/eqcheck.log"
mkdir -p "$job/in"

# REFERENCE
# Scan outputs are tied low in the RTL and driven by the chains in the netlist, so they are
# left out of both designs. scan_en is held at 0 by the job.
ref_options=(--top "$top" --remove-port scan_out --findings "$job/in/ref.found" -o "$job/in/ref.v")
for lib in "${libs[@]}"; do ref_options+=(--lib "$lib"); done
for box in "${boxes[@]}"; do ref_options+=(--blackbox "$box"); done
gatesyn ref "${ref_options[@]}" $(grep -v '^#' "$file_list") > "$job/ref.log" 2>&1 \
  || { tail -20 "$job/ref.log" >&2; echo "eqcheck.sh: the reference could not be written" >&2; exit 1; }
[ -f "$job/in/ref.v.boxes" ] || : > "$job/in/ref.v.boxes"

# NETLIST
python3 "$(dirname "$0")/drop_outputs.py" "$netlist" "$job/in/net.v" --top "$top" --port scan_out
cp -r "$stages" "$job/in/stages"

# JOB
# An x or undriven net of the RTL may take any value in the netlist, where the reference has one.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$job/in/ref.found"; then
  golden_x=dont_care
  echo "eqcheck.sh: the reference holds x or undriven nets, so golden_x is dont_care" >&2
fi
control_rule=on
[ ${#clocks[@]} -eq 1 ] || control_rule=off
lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " "${clocks[@]}")
sed -e "s|@TOP@|$top|" -e "s|@LIBS@|${lib_list%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@BUDGET@|$budget|" \
    "$(dirname "$0")/eqcheck_job.yaml" > "$job/job.yaml"

# PROOF
# Only exit 0 is a proof. 2 is no answer, which may hide a real difference.
cd "$job"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict|not equivalent|difference" run.log | tail -5
if [ $status -ne 0 ]; then
  echo "eqcheck.sh: $top is not proved equal to its RTL (exit $status); see $job/run.log" >&2
  exit 1
fi
