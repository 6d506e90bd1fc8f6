#!/bin/bash
# Unit tests with Verilator, run from the repository root (extra arguments go to Verilator)
set -u

out=${UNIT_OUT:-build/units/obj}
mkdir -p "$out"

# The kit has Verilog models of its RVT cells only. The RTL's clock gate is
# the LVT cell of the same function, so we rename the model in a copy.
kit_cells=$out/asap7sc7p5t_SEQ_LVT_TT.v
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$kit_cells"

declare -A files=(
  [pwt_cmul_tb]="rtl/common/pwt_cmul.sv"
  [pwt_narrow_tb]="rtl/common/pwt_narrow.sv rtl/common/pwt_operand_narrow.sv"
  [pwt_translator_tb]="rtl/lane/pwt_translator.sv"
  [pwt_cmac_tb]="rtl/lane/pwt_cmac.sv rtl/common/pwt_cmul.sv rtl/common/pwt_narrow.sv"
  [pwt_acc_bank_tb]="rtl/lane/pwt_acc_bank.sv rtl/common/pwt_bank_rf.sv rtl/macros/fakeregfile_128x64.v"
  [pwt_fifo_tb]="rtl/common/pwt_fifo.sv"
  [pwt_sync_tb]="rtl/common/pwt_sync.sv rtl/common/pwt_reset_sync.sv"
  [pwt_clock_gate_tb]="rtl/common/pwt_clock_gate.sv $kit_cells"
)

passed=0
failed=0
for bench in pwt_cmul_tb pwt_narrow_tb pwt_translator_tb pwt_cmac_tb pwt_acc_bank_tb pwt_fifo_tb pwt_sync_tb pwt_clock_gate_tb; do
  # shellcheck disable=SC2086
  if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --top-module "$bench" -Mdir "$out/$bench" -o sim "$@" \
      "tests/units/$bench.sv" ${files[$bench]} > "$out/$bench.build.log" 2>&1 &&
    "$out/$bench/sim" +verilator+rand+reset+2 > "$out/$bench.log" 2>&1 &&
    grep -q "PASS" "$out/$bench.log"; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    echo "FAIL $bench (see $out/$bench.build.log and $out/$bench.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
