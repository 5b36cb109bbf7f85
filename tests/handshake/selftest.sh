#!/bin/bash
# ============================================================================
# selftest.sh : the handshake proof on broken copies of the RTL
# ============================================================================

# Usage: selftest.sh [OUT], build/handshake/selftest by default

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/handshake/selftest}
mkdir -p "$out"
out=$(cd "$out" && pwd)

cases=0
passed=0

# A case passes when run.sh fails and names the expected assertions among
# the failed ones
expect_failure() {
  name=$1
  shift
  copy=$out/$name
  log=$copy/run.log
  cases=$((cases + 1))
  if "$here/run.sh" "$copy/proof" "$copy" > "$log" 2>&1; then
    echo "handshake selftest $name: FAIL, the proof passed (see $log)"
    return
  fi
  for property in "$@"; do
    if ! grep -q "failed assertion handshake_check\.$property " "$log"; then
      echo "handshake selftest $name: FAIL, no counterexample for $property (see $log)"
      return
    fi
  done
  echo "handshake selftest $name: pass, $* failed"
  passed=$((passed + 1))
}

# Scratch checkout with one file edited, which must change exactly one line
broken_copy() {
  name=$1
  file=$2
  script=$3
  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy/rtl" "$copy/tests"
  cp "$root"/rtl/*.sv "$copy/rtl/"
  cp -r "$root/tests/handshake" "$root/tests/banks" "$copy/tests/"
  awk "$script" "$root/$file" > "$copy/$file"
  changed=$(diff "$root/$file" "$copy/$file" | grep -c '^[<>]')
  if [ "$changed" -lt 1 ] || [ "$changed" -gt 2 ]; then
    echo "handshake selftest $name: the edit of $file changed $changed lines, not one"
    cases=$((cases + 1))
    return 1
  fi
}

# ----------------------------------------------------------------------------
# Slave raises req at the edge that loads req_addr
# ----------------------------------------------------------------------------

if broken_copy early_req rtl/a2a_axi_slave.sv \
     '{print} /^ *req_write <= 1.b1;/ && !done {print "            req       <= 1'"'"'b1;"; done = 1}'; then
  expect_failure early_req multicycle held_with_req
fi

# ----------------------------------------------------------------------------
# Register file writes again in the cycle of ack
# ----------------------------------------------------------------------------

if broken_copy write_with_ack rtl/a2a_csr.sv \
     '/^ *assign write *= access & req_write;/ {sub(/access/, "req")} {print}'; then
  expect_failure write_with_ack read_in_access
fi

# ----------------------------------------------------------------------------
# Clock gate enabled by aclken itself, one core edge early
# ----------------------------------------------------------------------------

if broken_copy early_axi_clk rtl/a2a_clock_div.sv \
     '/^ *\.enable *\(enable\),/ {sub(/\(enable\)/, "(aclken)")} {print}'; then
  expect_failure early_axi_clk axi_clk_edges
fi

echo "handshake selftest: $passed of $cases cases failed as they should"
if [ "$passed" -eq 3 ] && [ "$cases" -eq 3 ]; then
  echo "HANDSHAKE SELFTEST PASS"
else
  echo "HANDSHAKE SELFTEST FAIL"
  exit 1
fi
