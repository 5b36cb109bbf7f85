#!/bin/bash
# ============================================================================
# run.sh : unbounded proof of the AXI4-Lite request handshake
# ============================================================================

# Usage: run.sh [OUT [ROOT]]. OUT is build/handshake by default, and ROOT,
# which holds rtl/ and tests/ as a checkout does, is this checkout.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${2:-$here/../..}" && pwd)
out=${1:-$root/build/handshake}
mkdir -p "$out"
out=$(cd "$out" && pwd)
log=$out/sby.log

# Every assertion must be proved and every cover reached
ASSERTS="axi_clk_edges multicycle held_with_req read_in_access"
COVERS="write_access read_access"

verdict() {
  if [ "$1" -eq 0 ]; then
    echo "HANDSHAKE PASS"
  else
    echo "HANDSHAKE FAIL"
  fi
  exit "$1"
}

if ! command -v sby > /dev/null; then
  echo "handshake: sby not found"
  verdict 1
fi

# Proof and covers
cd "$root/tests/handshake" || verdict 1
timeout 1200 sby -f --sequential --prefix "$out/handshake" handshake.sby prove cover > "$log" 2>&1
status=$?
grep -E "summary: +(engine|counterexample|failed|reached|cover)|DONE" "$log" | sed 's/^SBY *[0-9:]* *//'

failed=0
if [ "$status" -ne 0 ]; then
  echo "handshake: sby exited with $status, see $log"
  failed=1
fi

# Each property by name, so that one lost from the sources is not a pass
check() {
  task=$1
  kind=$2
  shift 2
  table=$(sby "$out/handshake_$task" --statusfmt csv --latest 2>/dev/null)
  for name in "$@"; do
    state=$(echo "$table" | awk -F, -v n="handshake_check.$name" -v k="$kind" \
      '$5 == n && $7 == k {print $8}' | tail -n 1)
    if [ "$state" = "PASS" ]; then
      echo "$task $name: PASS"
    else
      echo "$task $name: ${state:-no result}"
      failed=1
    fi
  done
}

check prove ASSERT $ASSERTS
check cover COVER $COVERS

verdict "$failed"
