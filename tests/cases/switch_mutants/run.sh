#!/bin/bash
# ============================================================================
# run.sh : miters of the switch against its surviving mutants
# ============================================================================

# Usage: run.sh [OUT [DRAWS]]. OUT is build/switch_mutants by default and
# DRAWS is draws.toml beside this script. JOBS (default 3) miters run at once.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/switch_mutants}
draws=${2:-$here/draws.toml}
jobs=${JOBS:-3}

verdict() {
  if [ "$1" -eq 0 ]; then
    echo "SWITCH MUTANTS PASS"
  else
    echo "SWITCH MUTANTS FAIL"
  fi
  exit "$1"
}

for tool in yosys yosys-abc yosys-witness python3; do
  if ! command -v $tool > /dev/null; then
    echo "switch mutants: $tool not found"
    verdict 1
  fi
done
if [ ! -f "$draws" ]; then
  echo "switch mutants: $draws not found"
  verdict 1
fi

rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
draws=$(cd "$(dirname "$draws")" && pwd)/$(basename "$draws")

# ----------------------------------------------------------------------------
# Real and mutated copies
# ----------------------------------------------------------------------------

elaborate() {
  role=$1
  copy=$2
  (cd "$copy" && yosys -q -l elaborate.log \
    -p "script $here/elaborate.ys; rename a2a_switch switch_$role; write_rtlil switch_$role.il" \
    > /dev/null 2>&1)
  if [ ! -s "$copy/switch_$role.il" ]; then
    echo "switch mutants: elaboration failed, see $copy/elaborate.log"
    verdict 1
  fi
}

python3 "$here/mutate.py" "$root" "$draws" real "$out/real" || verdict 1
elaborate gold "$out/real"

# Miters of each draw: test pins held low, and free
tasks=$(python3 -c "
import sys, tomllib
for draw in tomllib.load(open(sys.argv[1], 'rb'))['draw']:
    for name in ['low', 'free']:
        if name in draw:
            print(draw['number'], name)
" "$draws") || verdict 1
if [ -z "$tasks" ]; then
  echo "switch mutants: no draw in $draws"
  verdict 1
fi
numbers=$(echo "$tasks" | awk '{print $1}' | uniq)

for number in $numbers; do
  python3 "$here/mutate.py" "$root" "$draws" "$number" "$out/draw$number" || verdict 1
  elaborate gate "$out/draw$number"

  for name in $(echo "$tasks" | awk -v n="$number" '$1 == n {print $2}'); do
    task=$out/draw$number/$name
    mkdir -p "$task"
    cp "$out/real/switch_gold.il" "$out/draw$number/switch_gate.il" "$here/switch_miter.v" "$task/"
    case $name in
      low)  define="-DTEST_PINS_LOW" ;;
      free) define="" ;;
    esac
    (cd "$task" && yosys -q -l miter.log \
      -p "read_verilog -formal $define switch_miter.v; script $here/miter.ys" > /dev/null 2>&1)
    if [ ! -s "$task/miter.aig" ]; then
      echo "switch mutants: miter not built, see $task/miter.log"
      verdict 1
    fi
  done
done

# ----------------------------------------------------------------------------
# Proofs and searches
# ----------------------------------------------------------------------------

echo "$tasks" | awk -v out="$out" '{print out "/draw" $1 "/" $2}' \
  | xargs -P "$jobs" -I{} "$here/decide.sh" {}

# ----------------------------------------------------------------------------
# Outcomes against draws.toml
# ----------------------------------------------------------------------------

python3 "$here/check.py" "$draws" "$out"
verdict $?
