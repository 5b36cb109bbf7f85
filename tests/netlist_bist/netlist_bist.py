#!/usr/bin/env python3
# ============================================================================
# netlist_bist.py : memory BIST on the whole block's netlists
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build")

NETLISTS = [f"build/{level}/results/asap7/{level}/base/6_final.v"
            for level in ("dobelet_a2a", "a2a_bucket", "a2a_switch")]

# The planted fault of the bench's bist_fault run
FAULT = "u_bucket2.g_bank[1].u_bank.u_sram_hi.u_macro"


class CheckError(Exception):
    pass


def banks():
    with open(os.path.join(ROOT, "rtl/a2a_pkg.sv")) as handle:
        found = re.search(r"`define\s+A2A_BANKS\s+(\d+)", handle.read())
    if not found:
        raise CheckError("no A2A_BANKS default in rtl/a2a_pkg.sv")
    return int(found.group(1))


def macro_of(path, bank_count):
    """Macro number of a fakeram path, m = 2 (BANKS s + b) + h."""
    found = re.fullmatch(r"u_bucket(\d)\.g_bank\[(\d+)\]\.u_bank\.u_sram_(lo|hi)(\.u_macro)?", path)
    if not found:
        raise CheckError(f"cannot read the macro of {path}")
    source, bank, half = int(found.group(1)), int(found.group(2)), found.group(3)
    return 2 * (bank_count * source + bank) + (half == "hi")


# ============================================================================
# Build and run
# ============================================================================


def build(netlists, cells, bank_count, out, jobs):
    objects = os.path.join(out, "obj")
    os.makedirs(out, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-j", str(jobs), "--top-module", "bist_tb",
               f"-DBIST_BANKS={bank_count}", "--x-initial", "unique", "--Mdir", objects, "-o", "bist_tb",
               cells, os.path.join(ROOT, "tests/banks/ICGx1_ASAP7_75t_R.sv"),
               os.path.join(ROOT, "tb/fakeram_256x64.sv")] + netlists + \
              [os.path.join(ROOT, "tests/netlist_bist/bist_tb.sv")]
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError(f"Verilator build failed, see {out}/build.log")
    return os.path.join(objects, "bist_tb")


def run(binary, out, name, claim, fault, seed):
    """One run; the flops and the macros start from random values."""
    arguments = [binary, f"+claim={claim}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    if fault:
        arguments.append(f"+ram_fault={fault}")
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name}: timed out after 1800 s")
    log = os.path.join(out, f"{name}.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    verdicts = [line for line in lines if line.startswith("NETLIST BIST ")]
    if result.returncode != 0 or len(verdicts) != 1:
        raise CheckError(f"{name}: ended without a verdict, see {log}")

    # The fault must be planted in exactly the named macro, and nowhere else
    planted = [line for line in lines if line.startswith("fakeram_256x64:")]
    passed = verdicts[0] == "NETLIST BIST PASS"
    if fault and (len(planted) != 1 or not planted[0].split()[1].endswith("." + fault)):
        lines.append(f"{name}: fault {fault} planted in {len(planted)} macros")
        passed = False
    if not fault and planted:
        lines.append(f"{name}: a fault was planted in a clean run")
        passed = False
    return lines, passed


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Memory BIST through AXI4-Lite on the block's netlists.")
    parser.add_argument("--netlist", action="append", help="netlist file, the top's first")
    parser.add_argument("--cells", default=os.path.join(BUILD, "netsim/cells/asap7_cells.v"))
    parser.add_argument("--fault", default=FAULT, help="fakeram path of the planted fault")
    parser.add_argument("--claim", help="with --fault-only: 'none' or the macro said to fail")
    parser.add_argument("--fault-only", action="store_true", help="only the run with the planted fault")
    parser.add_argument("--reuse", action="store_true", help="run the binary already built in --out")
    parser.add_argument("--out", help="build folder (default build/netsim/netlist_bist)")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    os.chdir(ROOT)
    netlists = options.netlist or NETLISTS
    out = os.path.abspath(options.out or os.path.join(BUILD, "netsim/netlist_bist"))
    failed = 0
    runs = 0
    print(f"netlist bist: {' '.join(netlists)}")
    try:
        bank_count = banks()
        faulty = macro_of(options.fault, bank_count)
        claim = options.claim if options.claim is not None else str(faulty)
        cases = [("fault", claim, options.fault)]
        if not options.fault_only:
            cases.insert(0, ("clean", "none", None))

        binary = os.path.join(out, "obj", "bist_tb")
        if not (options.reuse and os.path.isfile(binary)):
            for path in netlists + [options.cells]:
                if not os.path.isfile(path):
                    raise CheckError(f"{path} not found")
            binary = build([os.path.abspath(path) for path in netlists], os.path.abspath(options.cells),
                           bank_count, out, options.jobs)

        for name, case_claim, fault in cases:
            print(f"netlist bist {name}: fault {fault or 'none'}, claim {case_claim}")
            lines, passed = run(binary, out, name, case_claim, fault, options.seed)
            print("\n".join(lines))
            failed += not passed
            runs += 1
    except CheckError as error:
        print(f"netlist bist: {error}")
        print("NETLIST BIST FAIL")
        return 1

    print(f"netlist bist: {runs} runs, {runs - failed} pass, {failed} fail")
    print("NETLIST BIST PASS" if failed == 0 else "NETLIST BIST FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
