#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

regs=${1:-rtl/nsq_regs.sv}
out=${COMMIT_RESET_DIR:-build/commit_reset}
runs=${COMMIT_RESET_RUNS:-2 3}
mkdir -p "$out"

# BUILD
# The RTL list is the design's own, with the register file swapped for the file given.
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/nsq_top.json'))['files']))")
rtl=${rtl/rtl\/nsq_regs.sv/$regs}
timeout 900 verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module nsq_commit_reset_tb -Mdir "$out/obj" -o ../bench \
  tb/cells/asap7_icg.sv $rtl tb/nsq_commit_reset_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# RUNS
# Each run is named by the cfg edge after the COMMIT edge that first samples the second COMMIT.
status=0
for edge in $runs; do
  log="$out/run.$edge.log"
  timeout 60 "$out/bench" +verilator+seed+1 +second_commit="$edge" +period_ns=0.8888 > "$log" 2>&1 || true
  if grep -q "%Error\|BENCH FAIL" "$log" || [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    grep -m 1 "%Error\|BENCH FAIL" "$log" || tail -n 3 "$log"
    echo "COMMIT RESET FAIL second_commit=$edge"
    status=1
  else
    echo "COMMIT RESET PASS second_commit=$edge"
  fi
done
exit $status
