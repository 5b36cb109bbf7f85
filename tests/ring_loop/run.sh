#!/bin/sh
# ============================================================================
# run.sh : build and run the ring loop test
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/ring_loop

mkdir -p "$build"
verilator --binary --timing -Wno-fatal -j 4 \
  --top-module ring_loop_tb --Mdir "$build" -o ring_loop_tb \
  "$root/rtl/a2a_pkg.sv" "$root/rtl/a2a_clock_gate.sv" "$root/rtl/a2a_ring.sv" \
  "$root/tests/banks/ICGx1_ASAP7_75t_R.sv" \
  "$root/tests/ring_loop/ring_loop_tb.sv" >"$build/build.log"

# All nodes at once, then two runs with staggered starts
status=0
for seed in 0 1 2; do
  "$build/ring_loop_tb" +seed=$seed | tee "$build/seed$seed.log"
  grep -q "^RING LOOP PASS$" "$build/seed$seed.log" || status=1
done
exit $status
