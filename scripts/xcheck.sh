#!/usr/bin/env bash
# four-state reset check of btb_top in icarus: no control output may be unknown after reset
set -euo pipefail

cd "$(dirname "$0")/.."
out=${1:-build/xcheck}
rtl_list=${RTL_LIST:-rtl/files.f}
mkdir -p "$out"

# the platform's fakeram model ORs a write into the old word, which would keep unknown
# contents unknown through the clearing pass; the run-time copy overwrites instead
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v"

iverilog -g2012 -o "$out/xcheck.vvp" -s btb_xcheck_tb \
  "$out/fakeram_256x128.v" tests/xcheck/icg_model.v \
  $(sed 's/#.*//' "$rtl_list") tests/xcheck/btb_xcheck_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
grep -v '^warning: ce_in=1' "$out/run.log" | tail -n 15
grep -q '^XCHECK PASS' "$out/run.log"
