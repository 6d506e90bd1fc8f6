#!/bin/sh
# Engine smoke test with stand-in lanes, in Verilator; seeds as arguments
set -e
cd "$(dirname "$0")/../.."
out=build/engine-rtl/smoke
mkdir -p $out
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module engine_smoke_tb -f tests/engine/smoke.f --Mdir $out/obj -o smoke > $out/build.log 2>&1
status=0
for seed in ${@:-1 2 3}; do
  $out/obj/smoke +verilator+seed+$seed > $out/run_$seed.log 2>&1 || true
  if grep -q "SMOKE PASS" $out/run_$seed.log && ! grep -q -E "FAIL|%Error" $out/run_$seed.log; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL, see $out/run_$seed.log"
    status=1
  fi
done
exit $status
