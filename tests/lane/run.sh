#!/bin/bash
# Lane smoke test with one and two translators, from the project's root
set -euo pipefail

out=${OUT:-build/lane-rtl}
mkdir -p "$out"

python3 tests/lane/lane_case.py basic "$out/basic" --lane 2
python3 tests/lane/lane_case.py sustained "$out/sustained" --lane 0 --sources 8
python3 tests/lane/lane_case.py mixed "$out/mixed" --lane 5 --seed 4

# The package copy sets TRANSLATORS; the RTL list is the one synthesis reads.
files=$(python3 flow/design_files.py pwt_lane | tr ' ' '\n' | grep -v pwt_lane_pkg)
status=0
for translators in 2 1; do
  build="$out/t$translators"
  mkdir -p "$build"
  sed "s/parameter int TRANSLATORS = 2;/parameter int TRANSLATORS = $translators;/" rtl/pwt_lane_pkg.sv > "$build/pwt_lane_pkg.sv"
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Mdir "$build/obj" -o sim \
    --top-module pwt_lane_tb "$build/pwt_lane_pkg.sv" $files rtl/macros/*.v \
    tests/engine/ICGx1_ASAP7_75t_L.sv tests/engine/TIEHIx1_ASAP7_75t_L.sv tests/engine/TIELOx1_ASAP7_75t_L.sv \
    tests/lane/pwt_lane_tb.sv > "$build/build.log" 2>&1
  for case in basic sustained mixed; do
    echo "$case, $translators translator(s)"
    "$build/obj/sim" +dir="$out/$case" | tee "$build/$case.log" | grep -E "header after|results|LANE" || true
    grep -q "LANE PASS" "$build/$case.log" || status=1
  done
done
exit $status
