#!/bin/bash
# Runs the main bench or the side-by-side bench on a hand-made mutant copy of the RTL (tb/mutants/make_mutants.py).
#   tb/mutants/run.sh bench NAME TEST...       every named run of tb/nsq_tb.sv on the mutant copy NAME
#   tb/mutants/run.sh sbs NAME CYCLES SEED...  the mutant copy beside the RTL (tb/mutants/sbs_tb.sv), with $SBS_PLUSARGS
# From the project's root. Builds go to $MUTANTS_DIR (default build/mutants), with Verilator on $MUTANTS_JOBS threads (2).
set -e
MODE=$1; NAME=$2; shift 2
DIR=${MUTANTS_DIR:-build/mutants}
MODULES="nsq_clock_gate nsq_sync nsq_reset_sync nsq_dither nsq_engine_loop nsq_engine_tap nsq_engine nsq_tile_feed
  nsq_tile_code nsq_tile fakeregfile_128x64 nsq_sram_2p nsq_regs nsq_in_stage nsq_sequencer nsq_feed nsq_collect
  nsq_out_stage nsq_top"
VERILATOR="verilator --binary --timing -j ${MUTANTS_JOBS:-2} -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique"
python3 tb/mutants/make_mutants.py $DIR/rtl $NAME > /dev/null
COPY=$DIR/rtl/$NAME
if [ "$MODE" = bench ]; then
  OUT=$DIR/bench_$NAME
  $VERILATOR --top-module nsq_tb -Mdir $OUT -o bench tb/cells/asap7_icg.sv $COPY/nsq_pkg.sv \
    $(for m in $MODULES; do echo $COPY/$m.sv; done) tb/nsq_tb.sv > $DIR/bench_$NAME.build.log 2>&1 \
    || { tail -20 $DIR/bench_$NAME.build.log; exit 1; }
  for test in "$@"; do
    $OUT/bench +test=$test +period_ns=0.8888 > $OUT/$test.log 2>&1 || true
    echo "$NAME $test: $(grep -E '^BENCH (PASS|FAIL)' $OUT/$test.log | head -1)"
  done
elif [ "$MODE" = sbs ]; then
  CYCLES=$1; shift
  OUT=$DIR/sbs_$NAME
  mkdir -p $OUT/renamed
  for m in $MODULES; do
    sed -E "s/\b($(echo $MODULES | tr ' ' '|'))\b/m_\1/g" $COPY/$m.sv > $OUT/renamed/$m.sv
  done
  $VERILATOR --top-module sbs_tb -Mdir $OUT -o sbs tb/cells/asap7_icg.sv rtl/nsq_pkg.sv \
    $(for m in $MODULES; do echo rtl/$m.sv $OUT/renamed/$m.sv; done) tb/mutants/sbs_tb.sv > $DIR/sbs_$NAME.build.log 2>&1 \
    || { tail -20 $DIR/sbs_$NAME.build.log; exit 1; }
  for seed in "$@"; do
    echo "$NAME seed $seed: $($OUT/sbs +cycles=$CYCLES +seed=$seed $SBS_PLUSARGS | grep -E '^(SBS|DIFF)' | head -2 | tr '\n' ' ')"
  done
else
  echo "usage: tb/mutants/run.sh bench NAME TEST... | sbs NAME CYCLES SEED..." >&2
  exit 2
fi
