#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${GATE_CHECKS_DIR:-build/gate_checks}
runs=${GATE_CHECKS_RUNS:-one_pol swap workload idle reset_core reset_both}
mkdir -p "$out"

# BUILD
# The RTL list is the design's own, and every file given replaces the design's file of that name.
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/nsq_top.json'))['files']))")
for file in "$@"; do
  [ -f "$file" ] || { echo "no file $file"; echo "GATE CHECKS FAIL build"; exit 1; }
  rtl=${rtl/rtl\/$(basename "$file")/$file}
done
timeout 900 verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module nsq_tb -Mdir "$out/obj" -o ../bench \
  tb/cells/asap7_icg.sv $rtl tb/nsq_tb.sv tb/nsq_gate_checks.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "GATE CHECKS FAIL build"; exit 1; }

# RUNS
# The checker prints its counts after the bench's verdict.
status=0
for run in $runs; do
  log="$out/run.$run.log"
  timeout 300 "$out/bench" +verilator+seed+1 +test="$run" +period_ns=0.8888 > "$log" 2>&1 || true
  grep -h "NOTE polarization gates" "$log" || true
  if grep -q "%Error\|BENCH FAIL" "$log" || [ "$(grep -v '^- \|^$\|^NOTE polarization gates' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    grep -m 1 "%Error\|BENCH FAIL" "$log" || tail -n 3 "$log"
    echo "GATE CHECKS FAIL $run"
    status=1
  else
    echo "GATE CHECKS PASS $run"
  fi
done
exit $status
