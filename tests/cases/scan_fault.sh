#!/usr/bin/env bash
# Two broken chains that the scan shift check must reject: tests/cases/scan_fault.sh [DATABASE [WORK_FOLDER]]
set -euo pipefail
cd "$(dirname "$0")/../.."

database=${1:-${SCAN_DB:-build/flow/final.odb}}
work=${2:-build/scan_fault}
if [ -n "${SCAN_CHAINS:-}" ]; then
  chains=$SCAN_CHAINS
elif [ -f "$(dirname "$database")/scan_chains.txt" ]; then
  chains=$(dirname "$database")/scan_chains.txt
else
  chains=$(dirname "$database")/reports/asap7/lodwar_mcs/base/scan_chains.txt
fi
for file in "$database" "$chains"; do
  [ -f "$file" ] || { echo "scan_fault: missing $file"; exit 1; }
done

mkdir -p "$work"
if [ -n "$(ls -A "$work")" ] && [ ! -f "$work/faulty.odb" ]; then
  echo "scan_fault: $work holds other files, so it is left alone"
  exit 1
fi
rm -rf "$work"/*
cp "$chains" "$work/scan_chains.txt"

# Faulty database
SCAN_DB=$database SCAN_CHAINS=$chains FAULT_DB=$work/faulty.odb \
  timeout 300 openroad -exit -no_init tests/cases/scan_fault.tcl > "$work/make_fault.log" 2>&1 \
  || { tail -n 20 "$work/make_fault.log"; echo "scan_fault: the faulty database was not written"; exit 1; }
grep '^Chain' "$work/make_fault.log"

# The two broken chains must fail and the other six pass, so that the failure is the planted one
status=0
SCAN_CHAINS=$work/scan_chains.txt scripts/scan_shift.sh "$work/faulty.odb" "$work/run" \
  > "$work/scan_shift.log" 2>&1 || status=$?
grep '^chain\|^SCAN\|^scan_shift' "$work/scan_shift.log" || true
passed=$(grep -c '^chain [0-9]: PASS' "$work/scan_shift.log" || true)
if [ "$status" -ne 0 ] && grep -q '^chain 2: FAIL' "$work/scan_shift.log" \
    && grep -q '^chain 5: FAIL' "$work/scan_shift.log" && [ "$passed" -eq 6 ] \
    && grep -q '^SCAN FAIL$' "$work/scan_shift.log"; then
  echo "scan_fault: both broken chains rejected"
  exit 0
fi
echo "scan_fault: the broken chains were not rejected as expected (exit $status, $passed chains passed)"
exit 1
