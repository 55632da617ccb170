#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus, with the overwrite SRAM
# models. Icarus cannot elaborate every construct of the RTL, so Yosys
# elaborates it first (read_slang, proc) and writes plain Verilog without
# optimising it.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/backend/reset_xcheck}
mkdir -p "$out"
rm -f "$out/reset_xcheck.log"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models="tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv"

yosys -q -l "$out/elaborate.log" -p "
  read_verilog -sv -lib $models
  read_slang --top valley_tm $files
  hierarchy -check -top valley_tm
  proc
  chformal -remove
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/valley_tm_rtl.v
"

iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb \
  rtl/vtm_pkg.sv "$out/valley_tm_rtl.v" $models tb/reset_xcheck_tb.sv
vvp -n "$out/reset_xcheck.vvp" | tee "$out/reset_xcheck.log"

if grep -q "RESET XCHECK FAIL" "$out/reset_xcheck.log" || ! grep -q "^RESET XCHECK PASS" "$out/reset_xcheck.log"; then
  echo "reset_xcheck: failed"
  exit 1
fi
