#!/bin/bash
# ============================================================================
# run.sh : testbench runs at every accepted value of BANKS
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

# Build and run settings
# The four builds run side by side: most of each build is one large
# generated file that the compiler takes on one thread.
BANKS_VALUES="3 4 5 6"
TESTS="workload skew errors bist_fault"
JOBS=2

# Design sources as the sign-off configuration lists them
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dobelet_a2a.json"))["files"]))')
BENCH="tb/fakeram_256x64.sv tests/banks/ICGx1_ASAP7_75t_R.sv tb/a2a_tb_pkg.sv tb/a2a_tb_link.sv tb/a2a_tb.sv"

# One value of BANKS: build, then run each test. Writes one line per test
# ("pass" or "FAIL") to $out/result.
one_value() {
  local banks=$1
  local out=build/banks/b$banks
  rm -rf "$out"
  mkdir -p "$out"
  : > "$out/result"

  # Build
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DA2A_BANKS=$banks \
         --top-module a2a_tb +incdir+tb $RTL $BENCH \
         --Mdir "$out/obj" -o a2a_tb -j $JOBS > "$out/build.log" 2>&1; then
    for test in $TESTS; do
      echo "FAIL BANKS=$banks $test: build failed, see $out/build.log" >> "$out/result"
    done
    return
  fi

  # Runs, with the plusargs of tb/runs.txt
  for test in $TESTS; do
    args=$(grep -E "^\+test=$test( |$)" tb/runs.txt)
    log="$out/$test.log"
    timeout 120 "$out/obj/a2a_tb" $args +period_ns=0.943 > "$log" 2>&1
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "pass BANKS=$banks $test: pass $(grep -h 'FIGURE egress' "$log")" >> "$out/result"
    else
      {
        echo "FAIL BANKS=$banks $test: FAIL, see $log"
        grep -m 3 "BENCH FAIL" "$log"
      } >> "$out/result"
    fi
  done
}

for banks in $BANKS_VALUES; do
  one_value "$banks" &
done
wait

# Results in the order of BANKS; a value without a result line for a test
# counts that test as failed.
passed=0
failed=0
for banks in $BANKS_VALUES; do
  result=build/banks/b$banks/result
  for test in $TESTS; do
    line=$(grep -E "^(pass|FAIL) BANKS=$banks $test:" "$result" 2>/dev/null | head -n 1)
    case "$line" in
      pass*) passed=$((passed + 1)); echo "${line#pass }" ;;
      FAIL*) failed=$((failed + 1)); echo "${line#FAIL }"
             grep -A3 -F "$line" "$result" | grep "BENCH FAIL" | head -n 3 ;;
      *)     failed=$((failed + 1)); echo "BANKS=$banks $test: FAIL, no result" ;;
    esac
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
