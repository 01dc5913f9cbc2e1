#!/usr/bin/env bash
# Faulty hand-off views that the view checks must reject: tests/cases/views_faults.sh [VIEWS [DATABASE [WORK_FOLDER]]]
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:-build/views}
database=${2:-build/flow/final.odb}
work=${3:-build/views_faults}
for file in "$database" "$views/lodwar_mcs_func_slow.sdc" "$views/lodwar_mcs_slow.lib" \
    "$views/lodwar_mcs_func_fast.sdc" "$views/lodwar_mcs_fast.lib"; do
  [ -f "$file" ] || { echo "views_faults: missing $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
status=0

# $1 case, $2 log, $3 the FAIL line that names the planted fault; the check has run before
rejected() {
  local reason
  reason=$(grep -m1 -e "$3" "$2")
  if [ "$check_status" -ne 0 ] && [ -n "$reason" ]; then
    echo "$1: rejected, $reason"
  else
    echo "$1: not rejected as expected (exit $check_status), see $2"
    status=1
  fi
}

# An M7 obstruction on a reserved track
CHECK_DB=$database CHECK_LEF=tests/cases/reserved_track.lef \
  openroad -exit -no_init scripts/check_floorplan.tcl > "$work/reserved_track.log" 2>&1
check_status=$?
rejected reserved_track "$work/reserved_track.log" \
  '^FAIL abstract LEF: M7 obstruction at x 11.520 to 11.552 um is within spacing of the reserved track at 11.536$'

# The base views with one data-path output at the revision's 560 ps
mkdir -p "$work/wrong_budget"
cp "$views"/lodwar_mcs_*.lib "$views"/lodwar_mcs_func_*.sdc "$work/wrong_budget/"
sed -i '/ -max .*\[get_ports {dp1_wr_valid}\]$/ s/^set_output_delay 500\.0000 /set_output_delay 560.0000 /' \
  "$work/wrong_budget/lodwar_mcs_func_slow.sdc"
changed=$(diff "$views/lodwar_mcs_func_slow.sdc" "$work/wrong_budget/lodwar_mcs_func_slow.sdc" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "wrong_budget: $changed lines changed, not one, so the fault was not planted"
  status=1
fi
VIEWS=$work/wrong_budget VIEW_REVISION=base \
  openroad -exit -no_init scripts/check_views.tcl > "$work/wrong_budget.log" 2>&1
check_status=$?
rejected wrong_budget "$work/wrong_budget.log" \
  '^FAIL slow: port dp1_wr_valid has the output mclk max [a-z]* delay 560.0000 ps, not 500 ps$'
if [ "$(grep -c '^FAIL' "$work/wrong_budget.log")" -ne 1 ]; then
  echo "wrong_budget: more than the planted port failed, see $work/wrong_budget.log"
  status=1
fi

# The base views taken for the ECO revision's
VIEWS=$views VIEW_REVISION=eco \
  openroad -exit -no_init scripts/check_views.tcl > "$work/base_as_eco.log" 2>&1
check_status=$?
rejected base_as_eco "$work/base_as_eco.log" '^FAIL slow: port host_.* delay 560.0000 ps, not 680 ps$'

# A views folder without its fast corner
mkdir -p "$work/no_fast"
cp "$views"/lodwar_mcs_slow.lib "$views"/lodwar_mcs_func_slow.sdc "$work/no_fast/"
VIEWS=$work/no_fast VIEW_REVISION=base \
  openroad -exit -no_init scripts/check_views.tcl > "$work/no_fast.log" 2>&1
check_status=$?
rejected no_fast "$work/no_fast.log" '^FAIL missing view .*lodwar_mcs_fast.lib$'

exit $status
