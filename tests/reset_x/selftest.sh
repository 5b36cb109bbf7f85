#!/bin/sh
# ============================================================================
# selftest.sh : lost reset and forced X for reset_x.py
# ============================================================================

# Usage: selftest.sh [TOP BUCKET SWITCH], the final netlists by default

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/dobelet_a2a/results/asap7
top=${1:-$results/dobelet_a2a/base/6_final.v}
bucket=${2:-$root/build/a2a_bucket/results/asap7/a2a_bucket/base/6_final.v}
switch=${3:-$root/build/a2a_switch/results/asap7/a2a_switch/base/6_final.v}
out=$root/build/netsim/selftest/reset_x
mkdir -p "$out"

passed=0

# A case passes when reset_x.py fails on ring_in_ready
expect_failure() {
  name=$1
  shift
  log=$out/$name.log
  if "$root/tests/reset_x/reset_x.py" "$@" --out "$out/$name" > "$log" 2>&1; then
    echo "reset x selftest $name: FAIL, the run passed (see $log)"
  elif grep -q "^ring_in_ready *FAIL" "$log" && [ "$(tail -n 1 "$log")" = "RESET X FAIL" ]; then
    echo "reset x selftest $name: pass, $(grep -m 1 "^ring_in_ready *FAIL" "$log")"
    passed=$((passed + 1))
  else
    echo "reset x selftest $name: FAIL, ring_in_ready not reported (see $log)"
  fi
}

# ----------------------------------------------------------------------------
# Lost reset of the ring's occupancy in the RTL
# ----------------------------------------------------------------------------

sed "/occupancy *<= '0;/d" "$root/rtl/a2a_ring.sv" > "$out/a2a_ring.sv"
if [ "$(diff "$root/rtl/a2a_ring.sv" "$out/a2a_ring.sv" | grep -c '^<')" -eq 1 ]; then
  expect_failure lost_reset rtl --replace "rtl/a2a_ring.sv=$out/a2a_ring.sv"
else
  echo "reset x selftest lost_reset: the edit of a2a_ring.sv did not remove exactly one line"
fi

# ----------------------------------------------------------------------------
# X forced on ring_in_ready in the top's netlist
# ----------------------------------------------------------------------------

# The cell or assignment that drove the port drives a spare net instead
if [ -f "$top" ]; then
  sed -e 's/\(\.[A-Za-z0-9_]*\)(ring_in_ready)/\1(ring_in_ready_cut)/' \
      -e 's/^\( *assign *\)ring_in_ready *=/\1ring_in_ready_cut =/' "$top" |
    awk '!done && /^endmodule/ {print "  assign ring_in_ready = 1'"'"'bx;"; done = 1} {print}' \
    > "$out/forced.v"
  if [ "$(diff "$top" "$out/forced.v" | grep -c '^>')" -eq 2 ]; then
    expect_failure forced_x netlist --netlist "$out/forced.v" --netlist "$bucket" --netlist "$switch"
  else
    echo "reset x selftest forced_x: the edit of $top did not move exactly one driver"
  fi
else
  echo "reset x selftest forced_x: $top not found"
fi

# ----------------------------------------------------------------------------
# Concurrent assertion left open in the RTL
# ----------------------------------------------------------------------------

# Icarus reads the RTL without its concurrent assertions, and one that the
# stripping cannot close must stop the run.
sed "s/|=> !drain_active);/|=> !drain_active;/" "$root/rtl/a2a_switch.sv" > "$out/a2a_switch.sv"
log=$out/open_assertion.log
if [ "$(diff "$root/rtl/a2a_switch.sv" "$out/a2a_switch.sv" | grep -c '^<')" -ne 1 ]; then
  echo "reset x selftest open_assertion: the edit of a2a_switch.sv did not change exactly one line"
elif "$root/tests/reset_x/reset_x.py" rtl --replace "rtl/a2a_switch.sv=$out/a2a_switch.sv" \
       --out "$out/open_assertion" > "$log" 2>&1; then
  echo "reset x selftest open_assertion: FAIL, the run passed (see $log)"
elif grep -q "not closed by" "$log" && [ "$(tail -n 1 "$log")" = "RESET X FAIL" ]; then
  echo "reset x selftest open_assertion: pass, $(grep -m 1 "not closed by" "$log")"
  passed=$((passed + 1))
else
  echo "reset x selftest open_assertion: FAIL, no stripping error reported (see $log)"
fi

echo "reset x selftest: $passed of 3 cases failed as they should"
if [ "$passed" -eq 3 ]; then
  echo "RESET X SELFTEST PASS"
else
  echo "RESET X SELFTEST FAIL"
  exit 1
fi
