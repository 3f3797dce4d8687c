#!/usr/bin/env bash
set -u

if [ $# -lt 1 ] || [ ! -f "$1" ]; then
  echo "FAIL  usage: $0 DATABASE [WORK_DIR], with an existing placed, CTS or routed database"
  exit 1
fi
database=$(realpath "$1")
project=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${2:-$project/build/gates}")
mkdir -p "$work"
cd "$project" || exit 1
status=0

# BAD DATABASES
for case in cross loose double enable; do
  if ! MANUS_DB=$database MANUS_BAD_CASE=$case MANUS_BAD_OUT=$work \
    openroad -exit -no_init tests/gates/bad_database.tcl > "$work/bad_$case.log" 2>&1; then
    echo "FAIL  bad database $case not written, see $work/bad_$case.log"
    status=1
  fi
  grep -E '^(added|moved|bad connection)' "$work/bad_$case.log"
done

# Each script must exit nonzero with the line that names the fault. A crash or a failure for
# another reason counts against it.
expect() {
  local name=$1 case=$2 pattern=$3
  shift 3
  local log=$work/${name}_$case.log
  "$@" > "$log" 2>&1
  local code=$?
  local line
  line=$(grep -m1 -E "$pattern" "$log")
  if [ $code -ne 0 ] && [ -n "$line" ]; then
    echo "ok    $name fails on $case: $line"
  else
    echo "FAIL  $name on $case exits $code without a line matching '$pattern', see $log"
    status=1
  fi
}

clock_report() {
  MANUS_PROJECT=$project MANUS_DB=$work/$1.odb MANUS_CORNER=slow MANUS_MODE=shift \
    openroad -exit -no_init flow/clock_report.tcl
}
hold_report() {
  MANUS_PROJECT=$project MANUS_DB=$work/$1.odb MANUS_CORNER=fast MANUS_MODE=shift \
    openroad -exit -no_init flow/hold_report.tcl
}
check_floorplan() {
  openroad -python -exit flow/check_floorplan.py --odb "$work/$1.odb" --config flow/config.mk
}
scan_chains() {
  python3 flow/scan_chains.py "$work/$1.v" --out "$work/$1.chains"
}
spare_inventory() {
  openroad -python -exit flow/spare_inventory.py --odb "$work/$1.odb" --out "$work/$1.spares"
}

# CHECKS
expect clock_report cross '^FAIL  functional gates clocking registers of two shift groups' clock_report cross
expect clock_report loose '^FAIL  registers with no group gate' clock_report loose
expect clock_report double '^FAIL  registers behind more than one functional gate' clock_report double
expect clock_report enable '^FAIL  gate enables with no setup or hold check' clock_report enable
expect hold_report loose '^FAIL  .* reach no group gate' hold_report loose
expect hold_report double '^FAIL  .* reach no group gate' hold_report double
expect check_floorplan cross '^FAIL  every functional gate serves one shift group' check_floorplan cross
expect check_floorplan loose '^FAIL  chain [0-9]+ stays in shift group' check_floorplan loose
expect check_floorplan double '^FAIL  every register behind at most one functional gate' check_floorplan double
expect scan_chains cross '^FAIL  chain [0-9]+: core flops in shift groups' scan_chains cross
expect scan_chains loose '^FAIL  chain [0-9]+: flops clocked from .*not from a group gate' scan_chains loose
expect scan_chains double '^FAIL  chain [0-9]+: .* behind more than one functional gate' scan_chains double
expect spare_inventory loose '^FAIL  .* reach no group gate' spare_inventory loose
expect spare_inventory double '^FAIL  .* reach no group gate' spare_inventory double

if [ $status -eq 0 ]; then
  echo "bad inputs: every script failed as expected"
else
  echo "bad inputs: FAIL"
fi
exit $status
