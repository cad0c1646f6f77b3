#!/bin/sh
# ============================================================================
# run.sh: build the testbench and run every entry of runs.txt
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# The four-state simulator's command comes from BENCH_SIM4, with {files}
# and {seed} in it; make bench-four-state sets it.
simulator=verilator
if [ "${1:-}" = "--four-state" ]; then
  simulator=four-state
  if [ -z "${BENCH_SIM4:-}" ]; then
    echo "FAIL  four-state runs need BENCH_SIM4 (make bench-four-state)"
    exit 1
  fi
fi
out=${BENCH_BUILD:-build/tb}
mkdir -p "$out"

models="tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x21.sv tb/models/ICGx1_ASAP7_75t_L.sv"
design=$(sed -n '/"files"/,/\]/p' design.json | head -n 40 | grep -o '"rtl/[^"]*"' | tr -d '"' | tr '\n' ' ')
bench="tb/cce_ref_pkg.sv tb/piautos_cce_tb.sv"
echo $models $design $bench | tr ' ' '\n' > "$out/files.f"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

if [ "$simulator" = verilator ]; then
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         --top-module piautos_cce_tb -Mdir "$out/obj" -f "$out/files.f" > "$out/build.log" 2>&1; then
    tail -n 30 "$out/build.log"
    echo "FAIL  build (log in $out/build.log)"
    exit 1
  fi
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

status=0
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s)
  if [ "$simulator" = verilator ]; then
    "$out/obj/Vpiautos_cce_tb" $args +period_ns=1 > "$log" 2>&1
  else
    seed=$(echo "$args" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
    command=$(echo "$BENCH_SIM4" | sed "s#{files}#$out/files.f#; s#{seed}#${seed:-1}#")
    $command $args +period_ns=1 > "$log" 2>&1
  fi
  code=$?
  seconds=$(( $(date +%s) - start ))

  # The simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $args  (${seconds} s)"
  else
    echo "FAIL  $args  (${seconds} s, log in $log)"
    grep -m 3 "BENCH FAIL" "$log"
    status=1
  fi
done < tb/runs.txt

exit $status
