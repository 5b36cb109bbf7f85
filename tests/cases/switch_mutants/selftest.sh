#!/bin/bash
# ============================================================================
# selftest.sh : run.sh on a draw that leaves the RTL unchanged
# ============================================================================

# Usage: selftest.sh [OUT], build/switch_mutants_selftest by default. The
# draw keeps draw 0's recorded outcomes, but its edit is the original text,
# so run.sh must fail and find no difference with the test pins free.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/switch_mutants_selftest}
mkdir -p "$out"
out=$(cd "$out" && pwd)

python3 - "$here/draws.toml" "$out/draws.toml" <<'EOF'
import sys, tomllib
draw = next(d for d in tomllib.load(open(sys.argv[1], "rb"))["draw"] if d["number"] == 0)
with open(sys.argv[2], "w") as handle:
    handle.write("[[draw]]\n")
    handle.write(f"number = 0\nfile = \"{draw['file']}\"\nline = {draw['line']}\n")
    handle.write(f"text = \"{draw['text']}\"\nedit = \"{draw['text']}\"\n")
    handle.write(f"low = \"{draw['low']}\"\nfree = \"{draw['free']}\"\n")
    handle.write("sequence_free = [\n")
    for entry in draw["sequence_free"]:
        value = entry["value"] if isinstance(entry["value"], int) else f"\"{entry['value']}\""
        handle.write(f"  {{ cycles = \"{entry['cycles']}\", input = \"{entry['input']}\", value = {value} }},\n")
    handle.write("]\n")
EOF

log=$out/run.log
if "$here/run.sh" "$out/miters" "$out/draws.toml" > "$log" 2>&1; then
  echo "switch mutants selftest: FAIL, run.sh passed an unchanged copy (see $log)"
  echo "SWITCH MUTANTS SELFTEST FAIL"
  exit 1
fi
if ! grep -Eq "^ +0 +free +cycle 12: egr2_data +equal .*FAIL$" "$log"; then
  echo "switch mutants selftest: FAIL, run.sh failed for another reason (see $log)"
  echo "SWITCH MUTANTS SELFTEST FAIL"
  exit 1
fi
grep -E "^ +0 " "$log"
echo "SWITCH MUTANTS SELFTEST PASS"
