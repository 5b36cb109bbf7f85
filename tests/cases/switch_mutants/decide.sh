#!/bin/bash
# ============================================================================
# decide.sh : first difference of one miter, or a proof of none
# ============================================================================

# Usage: decide.sh DIR, where DIR holds miter.aig, miter.ywa and miter.il
# from miter.ys. Writes DIR/result: "equal", "differs FRAME" or "undecided".

set -u
cd "$1" || exit 1
rm -f result cex.aiw cex.yw cex.vcd

# Formal steps: two per clk cycle
INDUCTION_FRAMES=12
SEARCH_FRAMES=24
LIMIT=1800

# Registers that both copies provably share are merged first, which leaves
# the parts that the edit can reach
timeout $LIMIT yosys-abc -c "read_aiger miter.aig; fold; strash; scorr; write_aiger reduced.aig" \
  > scorr.log 2>&1
if [ $? -ne 0 ] || [ ! -s reduced.aig ]; then
  echo "undecided" > result
  exit 1
fi

# No register left means that every one was proved shared, and the output
# is then a combinational miter
timeout $LIMIT yosys-abc -c "read_aiger reduced.aig; print_stats" > reduced.log 2>&1
if grep -Eq "lat = +0 " reduced.log; then
  timeout $LIMIT yosys-abc -c "read_aiger reduced.aig; iprove" > combinational.log 2>&1
  if grep -q "^UNSATISFIABLE" combinational.log; then
    echo "equal" > result
    exit 0
  fi
  echo "undecided" > result
  exit 1
fi

# Induction step first, with its base case as the search. Where induction
# fails, a short search comes before an unbounded proof, whose own
# counterexample would not be the shortest.
search() {
  timeout $LIMIT yosys-abc -c "read_aiger reduced.aig; bmc3 -F $1 -v; write_cex -a cex.aiw" \
    > search.log 2>&1
  frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' search.log | head -n 1)
  searched=$(grep -c "No output asserted in *$1 frames" search.log)
}

differs() {
  if [ -n "$frame" ] && [ -s cex.aiw ]; then
    echo "differs $frame" > result
    return 0
  fi
  return 1
}

timeout $LIMIT yosys-abc -c "read_aiger reduced.aig; ind -F $INDUCTION_FRAMES -T 900 -v" > induction.log 2>&1
if grep -q "Networks are equivalent" induction.log; then
  search $INDUCTION_FRAMES
  if ! differs; then
    if [ "$searched" -eq 1 ]; then
      echo "equal" > result
      exit 0
    fi
    echo "undecided" > result
    exit 1
  fi
else
  search $SEARCH_FRAMES
  if ! differs; then
    timeout $LIMIT yosys-abc -c "read_aiger reduced.aig; pdr -v -T $LIMIT" > pdr.log 2>&1
    if [ "$searched" -eq 1 ] && grep -q "Property proved" pdr.log; then
      echo "equal" > result
      exit 0
    fi
    echo "undecided" > result
    exit 1
  fi
fi

# The trace on the unreduced miter, for the report. scorr keeps the inputs,
# and every register starts at zero (write_aiger -zinit).
yosys-witness aiw2yw cex.aiw miter.ywa cex.yw > witness.log 2>&1 \
  && yosys -q -l replay.log -p "read_rtlil miter.il; sim -r cex.yw -scope switch_miter -vcd cex.vcd -q" \
  > /dev/null 2>&1
if [ ! -s cex.vcd ]; then
  echo "undecided" > result
  exit 1
fi
exit 0
