#!/bin/bash
# ============================================================================
# selftest.sh : bad inputs that the table scripts must refuse
# ============================================================================

# Usage: selftest.sh, with TABLES_WORK as for tables.sh. The tables go to
# the work folder, never to doc/handoff.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${TABLES_WORK:-build/handoff_tables}/selftest
rm -rf "$work" && mkdir -p "$work"
export TABLES_WORK=$work TABLES_OUT=$work/out
top=build/dobelet_a2a/results/asap7/dobelet_a2a/base/6_final.odb

passed=0
failed=0

result() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "handoff selftest $2: $1, $3"
}

# A case passes when its command fails and prints the expected line
expect_failure() {
  local name=$1 pattern=$2 log=$work/$1.log
  shift 2
  if "$@" > "$log" 2>&1; then
    result FAIL "$name" "the run passed a bad input (see $log)"
  elif line=$(grep -m 1 -E "$pattern" "$log"); then
    result pass "$name" "failed as it should: $line"
  else
    result FAIL "$name" "failed without the expected line (see $log)"
  fi
}

# ----------------------------------------------------------------------------
# Real inputs
# ----------------------------------------------------------------------------

# The pin tables and line-up on the final databases, which must pass
if flow/handoff/tables.sh pins > "$work/real.log" 2>&1; then
  result pass real "$(grep 'pin line-up:' "$work/out/pin_lineup.rpt")"
else
  result FAIL real "the real databases fail (see $work/real.log)"
fi
cp "$work/pins.log" "$work/pins_real.log"

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A south bucket two M5 tracks east of its place
SELFTEST_DATABASE=$top SELFTEST_INSTANCE=u_bucket2 SELFTEST_SHIFT=0.096 SELFTEST_OUTPUT=$work/top_moved.odb \
  openroad -no_splash -no_init -threads 1 -exit flow/handoff/selftest_moved.tcl > "$work/moved.log" 2>&1 \
  || { echo "handoff selftest: no moved database, see $work/moved.log"; exit 1; }
expect_failure moved_bucket '^u_bucket2 +MX +south +590 +0\.096 .*FAIL' \
  bash -c "TABLE_TOP_DATABASE=$work/top_moved.odb flow/handoff/tables.sh pins > $work/moved_run.log 2>&1; \
           status=\$?; cat $work/out/pin_lineup.rpt; exit \$status"

# A netlist that is not there
expect_failure missing_netlist 'input .*/missing\.v is missing' \
  env TABLE_BUCKET_NETLIST=$work/missing.v flow/handoff/tables.sh bist

# A record that can't be read, and a log cut short
sed '0,/^pin a2a_bucket /s/^\(pin a2a_bucket \S*\) input /\1 inptu /' "$work/pins_real.log" > "$work/records_bad.log"
sed '/^pins: /d' "$work/pins_real.log" > "$work/records_cut.log"
for case in bad cut; do
  pattern=$([ $case = bad ] && echo "cannot parse 'pin a2a_bucket .* inptu " || echo "no closing line")
  expect_failure pins_$case "$pattern" \
    python3 flow/handoff/tables.py pins --log "$work/records_$case.log" --top-database "$top" \
      --bucket-database b --switch-database s --bucket-out "$work/b.rpt" --switch-out "$work/s.rpt" \
      --lineup-out "$work/l.rpt"
done

echo "handoff selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
