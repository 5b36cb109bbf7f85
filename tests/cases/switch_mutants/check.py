#!/usr/bin/env python3
# =============================================================================
# check.py : miter outcomes and sequence replays against draws.toml
# =============================================================================

import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
TASKS = ["low", "free"]


def expected_outcome(text):
    if text == "equal":
        return "equal", None, None
    match = re.fullmatch(r"cycle (\d+): (\S+)", text)
    if not match:
        return None, None, None
    return "differs", int(match.group(1)), match.group(2).split(",")


def difference(vcd):
    run = subprocess.run([sys.executable, os.path.join(HERE, "trace.py"), vcd],
                         capture_output=True, text=True)
    match = re.search(r"^DIFFERENCE cycle (\d+) step \d+ outputs (\S+)$", run.stdout, re.M)
    if run.returncode != 0 or not match:
        return None, None
    return int(match.group(1)), match.group(2).split(",")


def outputs_match(found, patterns):
    return bool(found) and all(any(fnmatch.fnmatch(port, p) for p in patterns) for port in found)


# Two formal steps a cycle: inputs of cycle c are launched at step 2c - 1 and
# held through step 2c. The first cycle is step 0 alone.
def write_witness(task, sequence, last_cycle, path):
    with open(os.path.join(task, "miter.ywa")) as handle:
        ports = json.load(handle)["inputs"]
    widths = {}
    for bit in ports:
        name = bit["path"][0].lstrip("\\")
        widths[name] = max(widths.get(name, 0), bit["offset"] + 1)
    signals = [{"path": ["\\" + name], "width": width, "offset": 0, "init_only": False}
               for name, width in sorted(widths.items())]

    values = [dict.fromkeys(widths, 0) for _ in range(last_cycle + 2)]
    for entry in sequence:
        first, _, last = str(entry["cycles"]).partition("-")
        value = int(entry["value"], 0) if isinstance(entry["value"], str) else entry["value"]
        if entry["input"] not in widths or entry["input"] == "clk":
            raise ValueError(f"no input {entry['input']}")
        if value >> widths[entry["input"]]:
            raise ValueError(f"{entry['input']} is narrower than {entry['value']}")
        for cycle in range(int(first), int(last or first) + 1):
            values[cycle][entry["input"]] = value

    steps = []
    for step in range(2 * last_cycle + 2):
        cycle = (step + 1) // 2
        current = dict(values[cycle], clk=step % 2)
        bits = "".join(format(current[s["path"][0][1:]], f"0{s['width']}b") for s in reversed(signals))
        steps.append({"bits": bits})
    with open(path, "w") as handle:
        json.dump({"format": "Yosys Witness Trace", "generator": "check.py", "clocks": [],
                   "signals": signals, "steps": steps}, handle)


def replay(task, sequence, last_cycle):
    witness = os.path.join(task, "sequence.yw")
    vcd = os.path.join(task, "sequence.vcd")
    write_witness(task, sequence, last_cycle, witness)
    subprocess.run(["yosys", "-q", "-l", os.path.join(task, "sequence.log"), "-p",
                    f"read_rtlil {task}/miter.il; sim -r {witness} -scope switch_miter -vcd {vcd} -q"],
                   capture_output=True, text=True)
    if not os.path.exists(vcd):
        return None, None
    return difference(vcd)


def main():
    draws_file, out = sys.argv[1:3]
    with open(draws_file, "rb") as handle:
        draws = tomllib.load(handle)["draw"]

    failed = 0
    print(f"{'draw':>4}  {'miter':5}  {'recorded':30}  {'found':44}  {'sequence':44}  verdict")
    for draw in draws:
        if "low" not in draw or "free" not in draw:
            print(f"draw {draw['number']}: no outcome recorded for both test pin settings")
            failed += 1
        for name in [t for t in TASKS if t in draw]:
            task = os.path.join(out, f"draw{draw['number']}", name)
            recorded = draw[name]
            kind, cycle, patterns = expected_outcome(recorded)

            result_file = os.path.join(task, "result")
            result = open(result_file).read().split() if os.path.exists(result_file) else ["missing"]
            miter = result[0]
            found_cycle, found_outputs = None, None
            if miter == "differs":
                found_cycle, found_outputs = difference(os.path.join(task, "cex.vcd"))
                miter = f"cycle {found_cycle}: {','.join(found_outputs or ['?'])}"

            # The recorded sequence must give the same first difference
            sequence = "-"
            sequence_ok = True
            if kind == "differs":
                try:
                    seq_cycle, seq_outputs = replay(task, draw.get(f"sequence_{name}", []), cycle)
                except (ValueError, KeyError) as error:
                    seq_cycle, seq_outputs = None, None
                    print(f"draw {draw['number']} {name}: sequence: {error}")
                sequence = f"cycle {seq_cycle}: {','.join(seq_outputs or ['?'])}" if seq_cycle is not None else "no difference"
                sequence_ok = seq_cycle == cycle and outputs_match(seq_outputs, patterns)

            if kind == "equal":
                ok = miter == "equal"
            elif kind == "differs":
                ok = found_cycle == cycle and outputs_match(found_outputs, patterns) and sequence_ok
            else:
                ok = False
                recorded = f"unreadable: {recorded}"
            failed += not ok
            print(f"{draw['number']:>4}  {name:5}  {recorded:30}  {miter:44}  {sequence:44}  {'pass' if ok else 'FAIL'}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
