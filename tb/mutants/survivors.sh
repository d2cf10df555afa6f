#!/bin/bash
# Stand-in for signoff's step that replaces a mutant which changes no output: signoff does not try it on a design of
# this size ("survivors were not tried for differences that no output uses: the design is too large"), so the top's
# survivors are run here beside the RTL, each as the hand-made copy of tb/mutants/make_mutants.py, on random legal
# traffic (tb/mutants/sbs_tb.sv), and every port is compared on every edge. This is a simulation, not a proof.
#   SURVIVORS       copies to run (default: the top's survivors on the current RTL)
#   SURVIVOR_CYCLES core cycles a run (200000), SURVIVOR_SEEDS seeds (1 2), SBS_PLUSARGS more options
# Every run must end "SBS SAME" with no difference; a copy that does not build or a run without that verdict fails.
set -u
NAMES=${SURVIVORS:-p8 p9 p15 p22 p24 p28}
CYCLES=${SURVIVOR_CYCLES:-200000}
SEEDS=${SURVIVOR_SEEDS:-1 2}
fail=0
for name in $NAMES; do
  if ! out=$(tb/mutants/run.sh sbs "$name" "$CYCLES" $SEEDS 2>&1); then
    echo "FAIL  $name: the side-by-side copy did not build"
    echo "$out" | tail -5
    fail=1
    continue
  fi
  for seed in $SEEDS; do
    line=$(echo "$out" | grep "^$name seed $seed: " || true)
    if [[ "$line" == *"SBS SAME cycles $CYCLES "* && "$line" != *DIFF* ]]; then
      echo "ok    $line"
      continue
    fi
    echo "FAIL  ${line:-$name seed $seed: no verdict}"
    fail=1
  done
done
if [ $fail = 0 ]; then
  echo "survivors: every run of $NAMES shows no difference"
else
  echo "survivors: FAIL"
fi
exit $fail
