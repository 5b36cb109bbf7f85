#!/bin/sh
# ============================================================================
# selftest.sh : netlist BIST runs that misstate the faulty macro
# ============================================================================

# Usage: selftest.sh [TOP BUCKET SWITCH], the final netlists by default

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
top=${1:-$root/build/dobelet_a2a/results/asap7/dobelet_a2a/base/6_final.v}
bucket=${2:-$root/build/a2a_bucket/results/asap7/a2a_bucket/base/6_final.v}
switch=${3:-$root/build/a2a_switch/results/asap7/a2a_switch/base/6_final.v}
out=$root/build/netsim/selftest/netlist_bist
mkdir -p "$out"

# Macro 19 is the high half of bank 1 of u_bucket2
fault="u_bucket2.g_bank[1].u_bank.u_sram_hi.u_macro"

passed=0
reuse=""

# A case passes when netlist_bist.py fails against the claim. The first
# case builds the bench, the second reuses it.
expect_failure() {
  name=$1
  claim=$2
  log=$out/$name.log
  if "$root/tests/netlist_bist/netlist_bist.py" --netlist "$top" --netlist "$bucket" --netlist "$switch" \
       --out "$out/obj" $reuse --fault "$fault" --fault-only --claim "$claim" > "$log" 2>&1; then
    echo "netlist bist selftest $name: FAIL, the run passed (see $log)"
  elif grep -q "^19 .* 1 *0 *FAIL$\|^18 .* 0 *1 *FAIL$" "$log" && [ "$(tail -n 1 "$log")" = "NETLIST BIST FAIL" ]; then
    echo "netlist bist selftest $name: pass, $(grep "BIST_FAIL1,0" "$log")"
    passed=$((passed + 1))
  else
    echo "netlist bist selftest $name: FAIL, no macro reported against the claim (see $log)"
  fi
  reuse="--reuse"
}

# Every macro said to be good, then macro 18 said to fail
expect_failure claimed_clean none
expect_failure claimed_other 18

echo "netlist bist selftest: $passed of 2 cases failed as they should"
if [ "$passed" -eq 2 ]; then
  echo "NETLIST BIST SELFTEST PASS"
else
  echo "NETLIST BIST SELFTEST FAIL"
  exit 1
fi
