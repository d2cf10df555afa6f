#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

tile_feed=${1:-rtl/nsq_tile_feed.sv}
out=${POL_RETURN_DIR:-build/pol_return}
runs=${POL_RETURN_RUNS:-32 64}
mkdir -p "$out"

# BUILD
# The RTL list is the design's own, with the tile feed swapped for the file given.
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/nsq_top.json'))['files']))")
rtl=${rtl/rtl\/nsq_tile_feed.sv/$tile_feed}
timeout 900 verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module nsq_pol_return_tb -Mdir "$out/obj" -o ../bench \
  tb/cells/asap7_icg.sv $rtl tb/nsq_pol_return_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# RUNS
# Each run is named by its core reset length in clk_core cycles.
status=0
for cycles in $runs; do
  log="$out/run.$cycles.log"
  timeout 60 "$out/bench" +verilator+seed+1 +reset_cycles="$cycles" +period_ns=0.8888 > "$log" 2>&1 || true
  if grep -q "%Error\|BENCH FAIL" "$log" || [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    grep -m 1 "%Error\|BENCH FAIL" "$log" || tail -n 3 "$log"
    echo "POL RETURN FAIL reset_cycles=$cycles"
    status=1
  else
    echo "POL RETURN PASS reset_cycles=$cycles"
  fi
done
exit $status
