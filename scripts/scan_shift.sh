#!/usr/bin/env bash
# scan shift simulation of one level's netlist in verilator, every chain at once
set -euo pipefail

cd "$(dirname "$0")/.."
level=${LEVEL:?LEVEL is not set}
database=${DATABASE:?DATABASE is not set}
out=${1:-build/scan_sim/$level}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7

fail() {
  echo "SCAN FAIL $*"
  exit 1
}

case $level in
  btb_bank) defines=() ;;
  btb_top) defines=(-DSCAN_TOP) ;;
  *) fail "unknown level $level" ;;
esac
[[ -f $database ]] || fail "no database $database"
mkdir -p "$out"
rm -rf "$out/obj" "$out/btb_bank"
rm -f "$out"/*.v "$out"/*.log "$out/chains.txt"

# netlists and chain traces, for the top with the bank's underneath
netlists=()
if [[ $level == btb_top ]]; then
  bank_database=${BANK_DATABASE:?the top needs BANK_DATABASE, the bank it was built on}
  [[ -f $bank_database ]] || fail "no bank database $bank_database"
  mkdir -p "$out/btb_bank"
  echo "btb_bank chains in $bank_database"
  LEVEL=btb_bank DATABASE=$bank_database OUT=$out/btb_bank openroad -no_init -exit scripts/scan_shift.tcl \
    > "$out/btb_bank/trace.log" 2>&1 || { tail -n 8 "$out/btb_bank/trace.log"; fail "bank trace"; }
  grep -E '^(chain|scan flops|bank chains)' "$out/btb_bank/trace.log"
  netlists+=("$out/btb_bank/btb_bank.v")
  export BANK_CHAINS=$out/btb_bank/chains.txt
fi
echo "$level chains in $database"
LEVEL=$level DATABASE=$database OUT=$out openroad -no_init -exit scripts/scan_shift.tcl \
  > "$out/trace.log" 2>&1 || { tail -n 8 "$out/trace.log"; fail "trace"; }
grep -E '^(chain|scan flops|bank chains)' "$out/trace.log"
netlists+=("$out/$level.v")

# cell models from the typical liberty files; the clock gate has no function there
libraries=()
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*)")
  done
done
yosys -q -l "$out/cells.log" \
  -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libraries[@]}") write_verilog -noattr $out/cells.v" \
  > /dev/null || fail "cell models"

# build
verilator --binary -j 4 --timescale 1ns/1ps --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Mdir "$out/obj" "${defines[@]}" \
  "$out/cells.v" tests/scan/icg_cells.v "$platform/verilog/fakeram_256x128.v" "${netlists[@]}" \
  tests/scan/scan_shift_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "verilator build"; }

# run
status=0
"$out/obj/Vscan_shift_tb" +chains="$out/chains.txt" > "$out/run.log" 2>&1 || status=$?
grep -E '^chain|SCAN' "$out/run.log" || true
chains=$(wc -l < "$out/chains.txt")
passed=$(grep -c '^chain .* PASS' "$out/run.log" || true)
[[ $status -eq 0 ]] || fail "simulation exit status $status"
grep -q '^SCAN PASS' "$out/run.log" || fail "no pass line"
[[ $passed -eq $chains ]] || fail "$passed of $chains chains passed"
