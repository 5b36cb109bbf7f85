#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation of every scan chain of a level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build")
LIMIT = 500

# ============================================================================
# Defaults by level
# ============================================================================


def final_netlist(level):
    return f"build/{level}/results/asap7/{level}/base/6_final.v"


def final_map(level):
    return f"build/{level}/reports/asap7/{level}/base/scan_map.rpt"


# The top's chains 7:0 are its own, and each partition's chains reach the
# top's scan ports at the offsets of the specification's scan table.
DEFAULTS = {
    "a2a_bucket": {
        "netlists": [final_netlist("a2a_bucket")],
        "maps": [final_map("a2a_bucket") + "@0"],
    },
    "a2a_switch": {
        "netlists": [final_netlist("a2a_switch")],
        "maps": [final_map("a2a_switch") + "@0"],
    },
    "dobelet_a2a": {
        "netlists": [final_netlist("dobelet_a2a"), final_netlist("a2a_bucket"), final_netlist("a2a_switch")],
        "maps": [final_map("dobelet_a2a") + "@0", final_map("a2a_bucket") + "@8,16,24,32",
                 final_map("a2a_switch") + "@40"],
    },
}

# ============================================================================
# Inputs
# ============================================================================


class CheckError(Exception):
    pass


def scan_width(netlist, level):
    """Chains of the level, from the width of its scan_in port."""
    module = None
    with open(netlist) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+(\S+)", line)
            if found:
                module = found.group(1)
            if module != level:
                continue
            found = re.match(r"\s*input\s+\[(\d+):0\]\s+scan_in\s*;", line)
            if found:
                return int(found.group(1)) + 1
            if re.match(r"\s*input\s+scan_in\s*;", line):
                return 1
    raise CheckError(f"{netlist}: no scan_in port on module {level}")


def read_map(argument):
    """Chains of one scan map, keyed by the top chain they land on."""
    path, _, offsets = argument.partition("@")
    offsets = [int(value) for value in offsets.split(",")] if offsets else [0]
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found")
    chains = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or lines[0].split()[:4] != ["chain", "input", "output", "length"]:
        raise CheckError(f"{path}: no header line")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or not fields[3].isdigit():
            raise CheckError(f"{path}: cannot read '{line}'")
        chain = int(fields[0])
        if fields[1] != f"scan_in[{chain}]" or fields[2] != f"scan_out[{chain}]":
            raise CheckError(f"{path}: chain {chain} is not on scan_in[{chain}] and scan_out[{chain}]")
        for offset in offsets:
            chains[offset + chain] = (int(fields[3]), path)
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


# ============================================================================
# Build and run
# ============================================================================


def simulate(level, netlists, cells, chains, out, jobs, seed):
    objects = os.path.join(out, "obj")
    os.makedirs(out, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-j", str(jobs), "--top-module", "scan_shift_tb",
               f"-DSCAN_DUT={level}", f"-DSCAN_CHAINS={chains}", "--Mdir", objects, "-o", "scan_shift_tb",
               cells, os.path.join(ROOT, "tests/banks/ICGx1_ASAP7_75t_R.sv"),
               os.path.join(ROOT, "tb/fakeram_256x64.sv")]
    if level == "dobelet_a2a":
        command.append("-DSCAN_TOP_LEVEL")
    command += netlists + [os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")]
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError(f"Verilator build failed, see {out}/build.log")
    try:
        run = subprocess.run([os.path.join(objects, "scan_shift_tb"), f"+seed={seed}"],
                             capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise CheckError("simulation timed out after 600 s")
    with open(os.path.join(out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode != 0 or "SCAN SHIFT DONE" not in run.stdout:
        raise CheckError(f"simulation did not finish, see {out}/run.log")
    return run.stdout.splitlines()


# ============================================================================
# Judgement
# ============================================================================


def judge(lines, chains, expected, use_map):
    results = {}
    for line in lines:
        if not line.startswith("CHAIN "):
            continue
        fields = line.split()
        chain = int(fields[1])
        if fields[2] == "length":
            results[chain] = (int(fields[3]), int(fields[5]), None)
        elif fields[2] == "constant":
            results[chain] = (None, None, f"scan_out constant {fields[3]}")
        elif fields[2] == "lost":
            results[chain] = (None, None, "pattern not returned")
        elif fields[2] == "ambiguous":
            results[chain] = (None, None, f"{fields[3]} lags match")
        else:
            raise CheckError(f"cannot read '{line}'")

    print(f"{'chain':<5}  {'input':<12}  {'output':<12}  {'length':>6}  {'map':>6}  {'state':<5}  note")
    failed = 0
    for chain in range(chains):
        mapped = expected.get(chain, (None, None))[0] if use_map else None
        measured, inversion, note = results.get(chain, (None, None, "not run"))
        if note and note.startswith("scan_out constant"):
            present = chain in expected or not use_map
            note = f"{'pattern not returned' if present else 'not present, no map entry'} ({note})"
        problems = [note] if note else []
        if measured is not None:
            # SDFHx* has only QN, so each stage inverts the bit it passes on
            if inversion != measured % 2:
                problems.append(f"inversion {inversion} after {measured} stages, expected {measured % 2}")
            if measured == 0:
                problems.append("scan_in reaches scan_out with no flop")
            if measured > LIMIT:
                problems.append(f"above the specification's {LIMIT} flops")
            if use_map and mapped is None:
                problems.append("no map entry")
            elif use_map and measured != mapped:
                problems.append(f"map gives {mapped}")
        state = "FAIL" if problems else "PASS"
        failed += bool(problems)
        print(f"{chain:<5}  {f'scan_in[{chain}]':<12}  {f'scan_out[{chain}]':<12}  "
              f"{measured if measured is not None else '-':>6}  {mapped if mapped is not None else '-':>6}  "
              f"{state:<5}  {'; '.join(problems)}".rstrip())
    extra = sorted(chain for chain in expected if chain >= chains) if use_map else []
    for chain in extra:
        print(f"{chain:<5}  {'-':<12}  {'-':<12}  {'-':>6}  {expected[chain][0]:>6}  FAIL   in the map, no such port")
    return chains - failed, failed + len(extra)


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of one level's netlist.")
    parser.add_argument("level", choices=sorted(DEFAULTS))
    parser.add_argument("--netlist", action="append", help="netlist file, the level's own first")
    parser.add_argument("--map", action="append", help="scan map, as FILE or FILE@OFFSET[,OFFSET...]")
    parser.add_argument("--no-map", action="store_true", help="measure only, compare with no map")
    parser.add_argument("--cells", default=os.path.join(BUILD, "netsim/cells/asap7_cells.v"))
    parser.add_argument("--out", help="build folder (default build/netsim/scan/LEVEL)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    os.chdir(ROOT)
    level = options.level
    netlists = options.netlist or DEFAULTS[level]["netlists"]
    maps = [] if options.no_map else (options.map or DEFAULTS[level]["maps"])
    out = options.out or os.path.join(BUILD, "netsim/scan", level)

    print(f"scan shift {level}: {' '.join(netlists)}")
    try:
        for path in netlists + [options.cells]:
            if not os.path.isfile(path):
                raise CheckError(f"{path} not found")
        chains = scan_width(netlists[0], level)
        # A map that cannot be read fails the run, and its chains are still shifted
        expected = {}
        map_errors = 0
        for argument in maps:
            try:
                expected.update(read_map(argument))
                print(f"scan map: {argument}")
            except CheckError as error:
                print(f"scan map: {error}")
                map_errors += 1
        lines = simulate(level, [os.path.abspath(path) for path in netlists], os.path.abspath(options.cells),
                         chains, out, options.jobs, options.seed)
        passed, failed = judge(lines, chains, expected, not options.no_map)
        failed += map_errors
    except CheckError as error:
        print(f"scan shift {level}: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    print(f"scan shift {level}: {chains} chains, {passed} pass, {failed - map_errors} fail, "
          f"{map_errors} of {len(maps)} scan maps not read")
    print("SCAN SHIFT PASS" if failed == 0 else "SCAN SHIFT FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
