#!/usr/bin/env bash
# Four-state simulation in Icarus: no control output may be unknown once reset has acted.
# With --fault, the ready flop's reset is removed from a copy of the RTL and the check must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"

if [ "${1:-}" = "--fault" ]; then
  sed -i "s/host_req_ready <= 1'b0;/host_req_ready <= host_req_ready;/" "$out/rtl/mcs_ingress.sv"
  if cmp -s rtl/mcs_ingress.sv "$out/rtl/mcs_ingress.sv"; then
    echo "xcheck: the fault could not be planted"
    exit 2
  fi
fi

rtl_files="$out/rtl/lodwar_mcs_pkg.sv $(ls $out/rtl/mcs_*.sv) $out/rtl/lodwar_mcs.sv"
iverilog -g2012 -o "$out/xcheck.vvp" -s lodwar_mcs_xcheck_tb $rtl_files tb/macros/*.sv \
  tb/xcheck/lodwar_mcs_xcheck_tb.sv 2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
tail -n 12 "$out/run.log"

if [ "${1:-}" = "--fault" ]; then
  grep -q "^XCHECK FAIL" "$out/run.log" && { echo "xcheck: the planted fault was found"; exit 0; }
  echo "xcheck: the planted fault was not found"
  exit 1
fi
grep -q "^XCHECK PASS" "$out/run.log"
