#!/bin/bash
# Usage: tools/run_bench.sh [RUN ...]              every run of the design's bench in Verilator, or those named
#        tools/run_bench.sh --four-state [RUN]     one run in four states (default mixed_bursts)
# DESIGN_FILES replaces the RTL list (a netlist, say); DESIGN_JSON picks another design file.
set -u
cd "$(dirname "$0")/.."

design_json=${DESIGN_JSON:-designs/merge_engine.json}
build=build/bench
mkdir -p "$build"

four_state=0
if [ "${1:-}" = "--four-state" ]; then
  four_state=1
  shift
fi

# FILE LIST AND RUNS FROM THE DESIGN FILE
python3 - "$design_json" "$build" <<'EOF'
import glob, json, os, sys
design, build = json.load(open(sys.argv[1])), sys.argv[2]
rtl = os.environ.get("DESIGN_FILES", "").split() or design["files"]
files = []
for pattern in rtl + design["bench"]["files"]:
    found = sorted(glob.glob(pattern))
    if not found:
        print("no file %s" % pattern)
    for path in found:
        if path not in files:
            files.append(path)
with open(os.path.join(build, "files.f"), "w") as out:
    out.write("\n".join(files) + "\n")
period = design["clocks"][0]["period_ns"]
with open(os.path.join(build, "runs.txt"), "w") as out:
    for words in design["bench"]["plusargs"]:
        name = ",".join(word[1:] for word in words.split())
        out.write("%s %s +period_ns=%g\n" % (name, words, period))
EOF

selected() {
  local name=$1
  shift
  [ $# -eq 0 ] && return 0
  for wanted in "$@"; do
    case "$name" in "test=$wanted"|"test=$wanted",*|"$wanted") return 0 ;; esac
  done
  return 1
}

# FOUR-STATE RUN
if [ $four_state -eq 1 ]; then
  wanted=${1:-mixed_bursts}
  line=$(grep -m1 "^test=$wanted[ ,]" "$build/runs.txt") || { echo "no run $wanted"; exit 2; }
  read -r name args <<<"$line"
  log="$build/four_state.$name.log"
  start=$(date +%s.%N)
  poppy sim -f "$build/files.f" --top merge_engine_tb --timescale 1ns/1ps --seed 1 $args >"$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    printf "PASS %-28s %6.1f s (four states)\n1 passed, 0 failed\n" "$name" "$seconds"
    exit 0
  fi
  grep -m3 -E "ERROR|BENCH FAIL|rror" "$log"
  printf "FAIL %-28s %6.1f s (four states), see %s\n0 passed, 1 failed\n" "$name" "$seconds" "$log"
  exit 1
fi

# BUILD
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT --top-module merge_engine_tb --Mdir "$build/obj" -o bench \
    -j "$(nproc)" -f "$build/files.f" >"$build/build.log" 2>&1; then
  grep -m5 "%Error" "$build/build.log"
  echo "bench build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
passed=0
failed=0
total=0
while read -r name args; do
  selected "$name" "$@" || continue
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  "$build/obj/bench" $args >"$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -v -E "^(FIGURE |- |$)" "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E "%(Error|Fatal)" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-28s %6.1f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf "FAIL %-28s %6.1f s  %s\n" "$name" "$seconds" "$(grep -m1 -E "ERROR|%Error|%Fatal" "$log")"
  fi
done <"$build/runs.txt"
printf "runs took %.1f s together\n" "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
