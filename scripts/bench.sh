#!/usr/bin/env bash
# one run of the testbench in verilator, built with the options and cell models of sign-off's bench
set -euo pipefail

cd "$(dirname "$0")/.."
out=${1:-build/bench}
shift $(( $# > 0 ))
rtl_root=${RTL_ROOT:-.}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
defines=()
for define in ${BENCH_DEFINES:-}; do
  defines+=("+define+$define")
done
mkdir -p "$out"
rm -rf "$out/obj"

# the platform's fakeram model ORs a write into the old word; sign-off corrects it to overwrite
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  -e '/^ *specify/,/^ *endspecify/d' \
  "$flow_home/platforms/asap7/verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v"

# build
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= "${defines[@]}" \
  --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module btb_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -Imodel -Itb -I"$rtl_root/rtl" -I"$rtl_root/rtl/lib" -I"$rtl_root/rtl/bank" -I"$rtl_root/rtl/top" \
  "$out/fakeram_256x128.v" tests/xcheck/icg_model.v \
  $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#[^ ]*#$rtl_root/&#g") \
  $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; exit 1; }

# run, with the core clock's period last as sign-off gives it
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
"$out/obj/bench" "$@" +period_ns="$period" > "$out/run.log" 2>&1 || true
grep -E '^(CHECK|MISMATCH|BENCH)' "$out/run.log" | head -n 12 || true

# verilator's closing report follows the bench's last line
[[ $(grep -v '^- ' "$out/run.log" | tail -n 1) == "BENCH PASS" ]]
! grep -q -E '^(BENCH FAIL|%Error)' "$out/run.log"
