#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${ROOT_CHECKS_DIR:-build/root_checks}
runs=${ROOT_CHECKS_RUNS:-tile workload idle one_pol swap cadence reset_core reset_both}
mkdir -p "$out"
rm -f "$out"/run.*.log

# BUILD
# Each file given replaces the design's file of the same name. The tile bench drives one tile
# alone, and the main bench carries the checker in all eight tiles.
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/nsq_top.json'))['files']))")
tile_rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/nsq_tile.json'))['files']))")
for file in "$@"; do
  name=rtl/$(basename "$file")
  case " $rtl " in
    *" $name "*) ;;
    *) echo "$file replaces no file of the design"; echo "ROOT CHECKS FAIL build"; exit 1 ;;
  esac
  rtl=${rtl/$name/$file}
  tile_rtl=${tile_rtl/$name/$file}
done

verilate() {
  timeout 900 verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-2}" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique "$@"
}

verilate --top-module nsq_root_tb -Mdir "$out/tile_obj" -o ../tile_bench tb/cells/asap7_icg.sv $tile_rtl \
  tb/nsq_root_checks.sv tb/nsq_root_tb.sv > "$out/tile_build.log" 2>&1 \
  || { tail -20 "$out/tile_build.log"; echo "ROOT CHECKS FAIL build"; exit 1; }
if [ "$runs" != tile ]; then
  verilate --top-module nsq_tb -Mdir "$out/obj" -o ../bench tb/cells/asap7_icg.sv $rtl tb/nsq_tb.sv \
    tb/nsq_root_checks.sv > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "ROOT CHECKS FAIL build"; exit 1; }
fi

# RUNS
status=0
for run in $runs; do
  log="$out/run.$run.log"
  if [ "$run" = tile ]; then
    timeout 300 "$out/tile_bench" +verilator+seed+1 +verilator+error+limit+20 > "$log" 2>&1 || true
    done_line="ROOT BENCH DONE"
  else
    timeout 300 "$out/bench" +verilator+seed+1 +verilator+error+limit+20 +test="$run" +period_ns=0.8888 > "$log" 2>&1 || true
    done_line="BENCH PASS"
  fi
  grep -h "NOTE root gates of tile [05]:\|^ROOT BENCH" "$log" || true
  if grep -q "%Error\|BENCH FAIL" "$log" || ! grep -q "^$done_line" "$log" \
    || [ "$(grep -c "NOTE root gates of tile .*: .* failures" "$log")" = 0 ]; then
    grep -m 1 "%Error\|BENCH FAIL" "$log" || tail -n 3 "$log"
    echo "ROOT CHECKS FAIL $run"
    status=1
  else
    echo "ROOT CHECKS PASS $run"
  fi
done
exit $status
