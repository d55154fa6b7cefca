#!/usr/bin/env bash
# four-state reset check of btb_top in icarus: no control output may be unknown after reset
set -euo pipefail

cd "$(dirname "$0")/.."
out=${1:-build/xcheck}
shift $(( $# > 0 ))
rtl_root=${RTL_ROOT:-.}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

# the platform's fakeram model ORs a write into the old word, which would keep unknown
# contents unknown through the clearing pass; the run-time copy overwrites instead
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  -e '/^ *specify/,/^ *endspecify/d' \
  "$flow_home/platforms/asap7/verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v"

iverilog -g2012 -o "$out/xcheck.vvp" -s btb_xcheck_tb \
  "$out/fakeram_256x128.v" tests/xcheck/icg_model.v \
  $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#[^ ]*#$rtl_root/&#g") \
  tests/xcheck/btb_xcheck_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

vvp -n "$out/xcheck.vvp" "$@" > "$out/run.log" 2>&1 || true
grep -v '^warning: ce_in=1' "$out/run.log" | tail -n 15
grep -q '^XCHECK PASS' "$out/run.log"
