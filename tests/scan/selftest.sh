#!/bin/sh
# ============================================================================
# selftest.sh : broken chains and a wrong map for scan_shift.py
# ============================================================================

# Usage: selftest.sh [NETLIST MAP], the bucket's by default

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/a2a_bucket/results/asap7/a2a_bucket/base/6_final.v}
map=${2:-$root/build/a2a_bucket/reports/asap7/a2a_bucket/base/scan_map.rpt}
out=$root/build/netsim/selftest/scan
mkdir -p "$out"

for file in "$netlist" "$map"; do
  if [ ! -f "$file" ]; then
    echo "scan selftest: $file not found"
    echo "SCAN SELFTEST FAIL"
    exit 1
  fi
done

# Regular expression of a literal name, for sed
quote() {
  printf '%s' "$1" | sed 's/[][\.*^$/]/\\&/g'
}

# First line of a flop's instance
instance_line() {
  grep -nF " \\$1 " "$netlist" | head -n 1 | cut -d: -f1
}

# Net on a pin of the instance that starts at a line
pin_net() {
  sed -n "$1,/;/{s/.*\.$2(\([^)]*\)).*/\1/p}" "$netlist" | head -n 1
}

first_flop() {
  awk -v chain="$1" '$1 == chain {print $5}' "$map"
}

passed=0
failed=0

# A case passes when scan_shift.py fails on exactly its chain
expect_failure() {
  name=$1
  chain=$2
  shift 2
  log=$out/$name.log
  if "$root/tests/scan/scan_shift.py" a2a_bucket --out "$out/$name" "$@" > "$log" 2>&1; then
    echo "scan selftest $name: FAIL, the run passed (see $log)"
    failed=$((failed + 1))
    return
  fi
  bad=$(awk '$6 == "FAIL" {print $1}' "$log" | tr '\n' ' ')
  good=$(awk '$6 == "PASS"' "$log" | wc -l)
  if [ "$bad" = "$chain " ] && [ "$good" -eq 7 ]; then
    echo "scan selftest $name: pass, chain $chain failed as it should: $(awk -v c="$chain" '$1 == c' "$log")"
    passed=$((passed + 1))
  else
    echo "scan selftest $name: FAIL, failing chains '$bad', $good passing (see $log)"
    failed=$((failed + 1))
  fi
}

# One line changed, or the case cannot run
edited() {
  if [ "$(diff "$1" "$2" | grep -c '^>')" -ne 1 ]; then
    echo "scan selftest: the edit of $2 did not change exactly one line"
    failed=$((failed + 1))
    return 1
  fi
}

# ----------------------------------------------------------------------------
# Chain 2 cut at its first flop
# ----------------------------------------------------------------------------

start=$(instance_line "$(first_flop 2)")
if [ -n "$start" ]; then
  sed "$start,/;/s/\.SI([^)]*)/.SI(1'b0)/" "$netlist" > "$out/tied.v"
  edited "$netlist" "$out/tied.v" && expect_failure tied 2 --netlist "$out/tied.v" --map "$map"
else
  echo "scan selftest tied: first flop of chain 2 not found"
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Chain 5 bypasses its first flop
# ----------------------------------------------------------------------------

start=$(instance_line "$(first_flop 5)")
if [ -n "$start" ]; then
  scan_input=$(pin_net "$start" SI)
  stage_output=$(pin_net "$start" QN)
  sed "s/\.SI($(quote "$stage_output"))/.SI($(quote "$scan_input"))/" "$netlist" > "$out/bypassed.v"
  edited "$netlist" "$out/bypassed.v" && expect_failure bypassed 5 --netlist "$out/bypassed.v" --map "$map"
else
  echo "scan selftest bypassed: first flop of chain 5 not found"
  failed=$((failed + 1))
fi

# ----------------------------------------------------------------------------
# Map with a wrong length for chain 1
# ----------------------------------------------------------------------------

awk '$1 == "1" {$4 = $4 + 1} {print}' "$map" > "$out/wrong_map.rpt"
edited "$map" "$out/wrong_map.rpt" && expect_failure wrong_map 1 --netlist "$netlist" --map "$out/wrong_map.rpt"

echo "scan selftest: $passed of 3 cases failed as they should"
if [ "$passed" -eq 3 ] && [ "$failed" -eq 0 ]; then
  echo "SCAN SELFTEST PASS"
else
  echo "SCAN SELFTEST FAIL"
  exit 1
fi
