#!/usr/bin/env python3
# =============================================================================
# trace.py : inputs and differing outputs of a miter trace
# =============================================================================

import re
import sys

# Output bits of switch_miter.v, as (port, msb, lsb)
OUTPUTS = [
    ("bkt_rst", 0, 0), ("bkt_rd_en", 16, 1), ("bkt_rd_row", 144, 17),
    ("bkt_drain_done", 145, 145), ("bkt_hold", 146, 146),
    ("bkt_bist_mode", 147, 147), ("bkt_bist_ce", 148, 148), ("bkt_bist_we", 149, 149),
    ("bkt_bist_addr", 157, 150), ("bkt_bist_pat", 159, 158), ("bkt_bist_cmp", 160, 160),
    ("bkt_bist_clear", 161, 161), ("top_rpt_valid", 165, 162), ("top_rpt_dest", 181, 166),
    ("top_rpt_count", 225, 182), ("top_rpt_done", 229, 226), ("top_err", 245, 230),
    ("top_busy", 246, 246), ("top_hold_ack", 250, 247), ("top_hold_busy", 254, 251),
    ("top_bist_fail", 286, 255), ("drain_active", 287, 287), ("layer_done", 288, 288),
    ("egr0_valid", 289, 289), ("egr0_data", 417, 290), ("egr0_dest", 421, 418), ("egr0_src", 423, 422),
    ("egr1_valid", 424, 424), ("egr1_data", 552, 425), ("egr1_dest", 556, 553), ("egr1_src", 558, 557),
    ("egr2_valid", 559, 559), ("egr2_data", 687, 560), ("egr2_dest", 691, 688), ("egr2_src", 693, 692),
    ("egr3_valid", 694, 694), ("egr3_data", 822, 695), ("egr3_dest", 826, 823), ("egr3_src", 828, 827),
    ("scan_out", 844, 829),
]

INPUTS = [
    "rst", "run", "cluster", "bkt_rpt_valid", "bkt_rpt_dest", "bkt_rpt_count", "bkt_rpt_row",
    "bkt_rpt_bank", "bkt_rpt_done", "egr_credit", "scan_en", "test_mode", "bkt_rd_data",
    "bkt_err", "bkt_busy", "bkt_hold_ack", "bkt_hold_busy", "bkt_bist_fail", "top_hold",
    "top_bist_mode", "top_bist_ce", "top_bist_we", "top_bist_addr", "top_bist_pat",
    "top_bist_cmp", "top_bist_clear", "scan_in",
]


def read_vcd(path, names):
    codes = {}
    values = {name: [] for name in names}
    current = {}
    steps = 0
    scope = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                name = ".".join(scope[1:] + [fields[4]])
                if name in values:
                    codes.setdefault(fields[3], []).append(name)
            elif line.startswith("#"):
                if int(line[1:]) > 0:
                    for name in names:
                        values[name].append(current.get(name, 0))
                    steps += 1
            elif line and line[0] in "01xz" and line[1:] in codes:
                for name in codes[line[1:]]:
                    current[name] = int(line[0]) if line[0] in "01" else 0
            elif line.startswith("b"):
                bits, code = line[1:].split()
                if code in codes:
                    for name in codes[code]:
                        current[name] = int(re.sub("[xz]", "0", bits), 2)
    for name in names:
        values[name].append(current.get(name, 0))
    missing = [name for name in names if not any(code for code in codes.values() if name in code)]
    return values, missing


def main():
    if len(sys.argv) < 2:
        print("usage: trace.py CEX.vcd [SIGNAL...]")
        sys.exit(1)
    extra = sys.argv[2:]
    names = ["gold_out", "gate_out"] + INPUTS + extra
    values, missing = read_vcd(sys.argv[1], names)
    if missing:
        print(f"trace: not in {sys.argv[1]}: {' '.join(missing)}")
        sys.exit(1)

    # First step at which an output differs
    steps = len(values["gold_out"])
    first = next((t for t in range(steps) if values["gold_out"][t] != values["gate_out"][t]), None)
    if first is None:
        print("trace: no output differs")
        sys.exit(1)
    cycle = (first + 1) // 2

    # Inputs of each cycle, held from its rising edge (step 2c - 1) to step 2c
    print("cycle  inputs that are not zero")
    for c in range(cycle + 1):
        step = min(2 * c, steps - 1)
        shown = [f"{name}={values[name][step]:#x}" for name in INPUTS if values[name][step]]
        print(f"{c:5d}  {' '.join(shown) if shown else '-'}")
    for name in extra:
        row = " ".join(f"{values[name][min(2 * c, steps - 1)]:x}" for c in range(cycle + 1))
        print(f"{name}: {row}")

    # Outputs that differ at that step
    gold = values["gold_out"][first]
    gate = values["gate_out"][first]
    differing = []
    for port, msb, lsb in OUTPUTS:
        mask = ((1 << (msb - lsb + 1)) - 1) << lsb
        if (gold & mask) != (gate & mask):
            differing.append(port)
            print(f"{port}: real {(gold & mask) >> lsb:#x}, mutated {(gate & mask) >> lsb:#x}")
    print(f"DIFFERENCE cycle {cycle} step {first} outputs {','.join(differing)}")


if __name__ == "__main__":
    main()
