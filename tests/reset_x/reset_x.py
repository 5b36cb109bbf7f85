#!/usr/bin/env python3
# ============================================================================
# reset_x.py : four-state reset runs of the block in Icarus
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build")
KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")

# axi_rst_n together with rst_n, and released after it
RUNS = [0, 28]

NETLISTS = [f"build/{level}/results/asap7/{level}/base/6_final.v"
            for level in ("dobelet_a2a", "a2a_bucket", "a2a_switch")]


class CheckError(Exception):
    pass


# ============================================================================
# Sources
# ============================================================================


ASSERTION = re.compile(r"(\b[A-Za-z_]\w*\s*:\s*)?\bassert\s+property\s*\(")


def without_assertions(path, out):
    """A run-time copy without concurrent assertions, which Icarus cannot
    parse even with -gno-assertions; synthesis leaves them out as well."""
    with open(path) as handle:
        text = handle.read()
    if not ASSERTION.search(text):
        return path
    kept = []
    position = 0
    for match in ASSERTION.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = re.match(r"\s*;", text[index + 1:]) if depth == 0 else None
        if end is None:
            raise CheckError(f"{path}: assertion at offset {match.start()} not closed by ');'")
        kept.append(text[position:match.start()])
        position = index + 1 + end.end()
    kept.append(text[position:])
    stripped = "".join(kept)
    if re.search(r"\bassert\s+property\b", stripped):
        raise CheckError(f"{path}: concurrent assertions left after stripping")
    folder = os.path.join(out, "rtl")
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(stripped)
    print(f"reset x rtl: {path} read without its {len(ASSERTION.findall(text))} concurrent assertions")
    return copy


def rtl_sources(replacements, out):
    with open(os.path.join(ROOT, "designs/dobelet_a2a.json")) as handle:
        files = json.load(handle)["files"]
    for original, copy in replacements.items():
        if original not in files:
            raise CheckError(f"{original} is not a source of the design")
    files = [without_assertions(replacements.get(path, path), out) for path in files]
    return files + ["tb/fakeram_256x64.sv", "tests/banks/ICGx1_ASAP7_75t_R.sv"]


def kit_models(out):
    """Run-time copies of the kit's RVT models, renamed for L and SL."""
    sources = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        raise CheckError(f"kit cell models not found in {KIT_MODELS}")
    folder = os.path.join(out, "kit")
    os.makedirs(folder, exist_ok=True)
    copies = []
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        for flavor in ("R", "L", "SL"):
            copy = os.path.join(folder, os.path.basename(source).replace(".v", f"_{flavor}.v"))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            copies.append(copy)
    return copies


# ============================================================================
# Build and run
# ============================================================================


def build(sources, out):
    os.makedirs(out, exist_ok=True)
    image = os.path.join(out, "reset_x_tb.vvp")
    command = ["iverilog", "-g2012", "-gno-assertions", "-s", "reset_x_tb", "-o", image] + sources + \
              [os.path.join(ROOT, "tests/reset_x/reset_x_tb.sv")]
    with open(os.path.join(out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError(f"Icarus build failed, see {out}/build.log")
    return image


def run(image, out, axi_delay):
    log = os.path.join(out, f"axi_delay_{axi_delay}.log")
    try:
        result = subprocess.run(["vvp", "-n", image, f"+axi_delay={axi_delay}"], capture_output=True,
                                text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise CheckError(f"run with axi_delay {axi_delay} timed out after 1800 s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines()
             if not line.startswith(("WARNING:", "         Time:")) and "$finish called" not in line]
    verdicts = [line for line in lines if line.startswith("RESET X ")]
    if result.returncode != 0 or len(verdicts) != 1:
        raise CheckError(f"run with axi_delay {axi_delay} ended without a verdict, see {log}")
    return lines, verdicts[0] == "RESET X PASS"


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Four-state reset runs of dobelet_a2a.")
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("--netlist", action="append", help="netlist file, the top's first (netlist view)")
    parser.add_argument("--replace", action="append", default=[], help="ORIGINAL=COPY, an RTL file replaced")
    parser.add_argument("--out", help="build folder (default build/netsim/reset_x/VIEW)")
    options = parser.parse_args()

    os.chdir(ROOT)
    out = os.path.abspath(options.out or os.path.join(BUILD, "netsim/reset_x", options.view))
    failed = 0
    try:
        if options.view == "rtl":
            replacements = dict(item.split("=", 1) for item in options.replace)
            sources = rtl_sources(replacements, out)
        else:
            netlists = options.netlist or NETLISTS
            for path in netlists:
                if not os.path.isfile(path):
                    raise CheckError(f"{path} not found")
            sources = kit_models(out) + ["tb/fakeram_256x64.sv"] + netlists
        print(f"reset x {options.view}: {' '.join(path for path in sources if '/kit/' not in path)}")
        image = build([os.path.abspath(path) for path in sources], out)
        for axi_delay in RUNS:
            lines, passed = run(image, out, axi_delay)
            print("\n".join(lines))
            failed += not passed
    except CheckError as error:
        print(f"reset x {options.view}: {error}")
        print("RESET X FAIL")
        return 1

    print(f"reset x {options.view}: {len(RUNS)} runs, {len(RUNS) - failed} pass, {failed} fail")
    print("RESET X PASS" if failed == 0 else "RESET X FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
