#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

bench=$1
plusarg=$2
swapped=$3
replacement=$4
shift 4
out=${BENCH_DIR:-build/$bench}
mkdir -p "$out"

# BUILD
# The RTL list is the design's own, with one of its files swapped for the file given.
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/nsq_top.json'))['files']))")
case " $rtl " in
  *" $swapped "*) ;;
  *) echo "$swapped is not in the design's file list"; exit 1 ;;
esac
rtl=${rtl/$swapped/$replacement}
timeout 900 verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module "$bench" -Mdir "$out/obj" -o ../bench \
  tb/cells/asap7_icg.sv $rtl "tb/$bench.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# RUNS
# Each run is named by its plusarg's value.
status=0
for value in "$@"; do
  log="$out/run.$value.log"
  timeout 60 "$out/bench" +verilator+seed+1 +"$plusarg=$value" +period_ns=0.8888 > "$log" 2>&1 || true
  if grep -q "%Error\|BENCH FAIL" "$log" || [ "$(grep -v '^- \|^$' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    grep -m 1 "%Error\|BENCH FAIL" "$log" || tail -n 3 "$log"
    echo "$bench FAIL $plusarg=$value"
    status=1
  else
    echo "$bench PASS $plusarg=$value"
  fi
done
exit $status
