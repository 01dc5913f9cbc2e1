#!/usr/bin/env bash
# Scan shift simulation of a flow database: scripts/scan_shift.sh [DATABASE [WORK_FOLDER]]
set -euo pipefail
cd "$(dirname "$0")/.."

database=${1:-${SCAN_DB:-build/flow/final.odb}}
work=${2:-${SCAN_WORK:-build/scan}}
threads=${SCAN_THREADS:-4}
build_limit=${SCAN_BUILD_SECONDS:-900}
run_limit=${SCAN_RUN_SECONDS:-300}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty_dir=$flow_home/platforms/asap7/lib/NLDM

fail() {
  echo "scan_shift: $*"
  echo "SCAN FAIL"
  exit 1
}

# Runs one step under a time limit and keeps its log
step() {
  local name=$1 limit=$2
  shift 2
  local start=$SECONDS status=0
  timeout --kill-after=30 "$limit" "$@" > "$work/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    fail "$name stopped after $limit s, see $work/$name.log"
  elif [ "$status" -ne 0 ]; then
    tail -n 20 "$work/$name.log"
    fail "$name exited with $status, see $work/$name.log"
  fi
  echo "$name: $((SECONDS - start)) s"
}

# Chain list beside the database, or the flow's report folder beside it
if [ -n "${SCAN_CHAINS:-}" ]; then
  chains=$SCAN_CHAINS
elif [ -f "$(dirname "$database")/scan_chains.txt" ]; then
  chains=$(dirname "$database")/scan_chains.txt
else
  chains=$(dirname "$database")/reports/asap7/lodwar_mcs/base/scan_chains.txt
fi

# Tools and inputs
for tool in openroad yosys verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
liberty_files=$(ls "$liberty_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_*.lib* 2> /dev/null || true)
[ "$(echo "$liberty_files" | wc -w)" -eq 15 ] || fail "expected 15 typical Liberty files in $liberty_dir"
for file in "$database" "$chains" tb/scan/lodwar_mcs_scan_tb.sv tb/scan/asap7_clock_gate.sv \
    tb/scan/asap7_scan_flop.sv tb/macros/fakeregfile_64x64.sv tb/macros/fakeregfile_32x46.sv; do
  [ -f "$file" ] || fail "missing $file"
done
[ "$threads" -ge 1 ] && [ "$threads" -le 4 ] || fail "SCAN_THREADS must be 1 to 4"

# The work folder is cleared only if an earlier run of this script made it
if [ -d "$work" ] && [ -n "$(ls -A "$work")" ] && [ ! -f "$work/.scan_shift" ]; then
  fail "$work holds other files, so it is left alone"
fi
rm -rf "$work"
mkdir -p "$work"
touch "$work/.scan_shift"
echo "database $database"
echo "chains   $chains"
total_start=$SECONDS

# Chain list: "INDEX INSTANCE" per line, chains 0 to 7 each in one run of lines
awk -v out="$work/chain_lengths.txt" '
  !/^[0-9]+ [^ ]+$/ { printf "line %d is not INDEX INSTANCE: %s\n", NR, $0; bad = 1; exit }
  $1 != current && ($1 in length_of) { printf "line %d: chain %s starts a second time\n", NR, $1; bad = 1; exit }
  !($1 in length_of) { chains++ }
  { current = $1; length_of[$1]++ }
  END {
    if (bad) exit 1
    for (index_ = 0; index_ < 8; index_++) {
      if (!(index_ in length_of)) { printf "chain %d is missing\n", index_; exit 1 }
      print index_, length_of[index_] > out
    }
    if (chains != 8) { print "chain indices other than 0 to 7"; exit 1 }
  }' "$chains" || fail "cannot parse $chains"

# Netlist without physical-only cells, and the inversions along each chain
cat > "$work/write_netlist.tcl" << 'EOF'
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Inverters between a net and the flop or port that drives it, through buffers
proc inversions_behind {net} {
  set count 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr count
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $count
}

# Every listed flop must exist and be a scan flop
set listed {}
set in [open $::env(SCAN_CHAINS)]
while {[gets $in line] >= 0} {
  # Names keep their backslashes, so the line is split by regexp, never as a Tcl list
  if {![regexp {^(\d+) (\S+)$} $line -> index name]} {
    puts "ERROR: cannot parse chain list line: $line"
    exit 1
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ERROR: chain $index lists $name, which the database lacks"
    exit 1
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    puts "ERROR: chain $index lists $name, a [[$inst getMaster] getName]"
    exit 1
  }
  set si_net [[$inst findITerm SI] getNet]
  dict incr inversions $index [expr {1 + ($si_net eq "NULL" ? 0 : [inversions_behind $si_net])}]
  dict set listed $name 1
}
close $in

set out [open $::env(SCAN_WORK)/chain_inversions.txt w]
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm scan_out\[$index\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "ERROR: scan_out\[$index\] is missing or unconnected"
    exit 1
  }
  puts $out "$index [expr {[dict get $inversions $index] + [inversions_behind [$port getNet]]}]"
}
close $out

# A scan flop that the list leaves out means that the list is not this database's own
set unlisted 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] [$master getType]
  if {[string match SDFH* [$master getName]] && ![dict exists $listed [$inst getName]]} {
    incr unlisted
  }
}
if {$unlisted > 0} {
  puts "ERROR: $unlisted scan flops are on no listed chain"
  exit 1
}

# Masters in use, and the physical-only ones to leave out
set physical {}
set out [open $::env(SCAN_WORK)/masters.txt w]
dict for {name type} $masters {
  if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP.*)$} $type]} {
    lappend physical $name
  } else {
    puts $out $name
  }
}
close $out
puts "Physical-only masters left out: $physical"
write_verilog -remove_cells $physical $::env(SCAN_WORK)/netlist.v
EOF
SCAN_DB=$database SCAN_CHAINS=$chains SCAN_WORK=$work \
  step write_netlist 300 openroad -exit -no_init -threads "$threads" "$work/write_netlist.tcl"
grep -q '^ERROR' "$work/write_netlist.log" && fail "$(grep -m1 '^ERROR' "$work/write_netlist.log")"
[ -s "$work/netlist.v" ] || fail "openroad wrote no netlist"

# Cell models from Liberty. read_liberty leaves out the clock gates, and the scan flops get a
# mux model, proven equal to their Liberty function, so that the constant scan enable removes
# the functional logic from the bench. With the Liberty form of the flop, Verilator keeps it all
# and the build took 7.5 minutes.
read_commands=""
for file in $liberty_files; do
  read_commands="$read_commands read_liberty -ignore_miss_func $file;"
done
scan_flops=$(grep '^SDFH' "$work/masters.txt" || true)
[ -n "$scan_flops" ] || fail "the netlist has no SDFH scan flop"
proof_commands=""
for master in $scan_flops; do
  proof_commands="$proof_commands design -reset;"
  for file in $(echo "$liberty_files" | grep _SEQ_); do
    proof_commands="$proof_commands read_liberty -ignore_miss_func $file;"
  done
  proof_commands="$proof_commands read_verilog -sv tb/scan/asap7_scan_flop.sv; proc;"
  proof_commands="$proof_commands equiv_make $master asap7_scan_flop equiv_$master;"
  proof_commands="$proof_commands hierarchy -top equiv_$master; equiv_simple -seq 2; equiv_induct;"
  proof_commands="$proof_commands equiv_status -assert;"
done
step scan_flop_proof 300 yosys -p "$proof_commands"
step cell_models 300 yosys -q -p "$read_commands delete SDFH*; write_verilog -noattr $work/cells.v"

: > "$work/wrappers.sv"
for master in $(grep '^ICG' "$work/masters.txt" || true); do
  cat >> "$work/wrappers.sv" << EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
EOF
done
for master in $scan_flops; do
  cat >> "$work/wrappers.sv" << EOF
module $master (input CLK, input D, input SE, input SI, output QN);
  asap7_scan_flop flop (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(QN));
endmodule
EOF
done

# Every master in the netlist needs a model
cat "$work/cells.v" "$work/wrappers.sv" tb/macros/fakeregfile_*.sv \
  | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' | sort -u > "$work/models.txt"
missing=$(sort -u "$work/masters.txt" | comm -23 - "$work/models.txt")
[ -z "$missing" ] || fail "no model for: $missing"

# Bench
step verilate "$build_limit" verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --top-module lodwar_mcs_scan_tb --Mdir "$work/obj" -o scan_tb \
  "$work/cells.v" "$work/wrappers.sv" tb/scan/asap7_clock_gate.sv tb/scan/asap7_scan_flop.sv \
  tb/macros/fakeregfile_64x64.sv tb/macros/fakeregfile_32x46.sv \
  "$work/netlist.v" tb/scan/lodwar_mcs_scan_tb.sv

plusargs=$(join "$work/chain_lengths.txt" "$work/chain_inversions.txt" \
  | awk '{ printf "+chain%d_length=%d +chain%d_inversions=%d ", $1, $2, $1, $3 }')
step simulate "$run_limit" "$work/obj/scan_tb" $plusargs
grep '^chain\|^SCAN' "$work/simulate.log"
echo "total: $((SECONDS - total_start)) s"
grep -q '^SCAN PASS$' "$work/simulate.log" || { echo "scan_shift: see $work/simulate.log"; exit 1; }
