#!/bin/bash
# ============================================================================
# run.sh : testbench runs at every accepted value of BANKS
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

# Build and run settings
BANKS_VALUES="3 4 5 6"
TESTS="workload skew errors bist_fault"
JOBS=4

# Design sources as the sign-off configuration lists them
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dobelet_a2a.json"))["files"]))')
BENCH="tb/fakeram_256x64.sv tests/banks/ICGx1_ASAP7_75t_R.sv tb/a2a_tb_pkg.sv tb/a2a_tb_link.sv tb/a2a_tb.sv"

passed=0
failed=0

for banks in $BANKS_VALUES; do
  out=build/banks/b$banks
  mkdir -p "$out"

  # Build
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DA2A_BANKS=$banks \
         --top-module a2a_tb +incdir+tb $RTL $BENCH \
         --Mdir "$out/obj" -o a2a_tb -j $JOBS > "$out/build.log" 2>&1; then
    echo "BANKS=$banks: build failed, see $out/build.log"
    failed=$((failed + $(echo $TESTS | wc -w)))
    continue
  fi

  # Runs, with the plusargs of tb/runs.txt
  for test in $TESTS; do
    args=$(grep -E "^\+test=$test( |$)" tb/runs.txt)
    log="$out/$test.log"
    timeout 120 "$out/obj/a2a_tb" $args +period_ns=0.943 > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      echo "BANKS=$banks $test: pass $(grep -h 'FIGURE egress' "$log")"
    else
      failed=$((failed + 1))
      echo "BANKS=$banks $test: FAIL, see $log"
      grep -m 3 "BENCH FAIL" "$log"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
