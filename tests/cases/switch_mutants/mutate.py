#!/usr/bin/env python3
# =============================================================================
# mutate.py : copies the switch RTL with one draw's edit applied
# =============================================================================

import json
import os
import shutil
import sys
import tomllib

ICG_MODEL = "tests/banks/ICGx1_ASAP7_75t_R.sv"


def fail(message):
    print(f"mutate: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        fail("usage: mutate.py ROOT DRAWS NUMBER|real OUT")
    root, draws_file, number, out = sys.argv[1:]

    with open(os.path.join(root, "designs", "a2a_switch.json")) as handle:
        design = json.load(handle)
    if design["top"] != "a2a_switch":
        fail("designs/a2a_switch.json does not describe a2a_switch")
    files = design["files"] + [ICG_MODEL]

    # Copy of the real RTL
    os.makedirs(os.path.join(out, "rtl"), exist_ok=True)
    for name in files:
        shutil.copy(os.path.join(root, name), os.path.join(out, "rtl", os.path.basename(name)))

    with open(os.path.join(out, "read.ys"), "w") as handle:
        sources = " ".join("rtl/" + os.path.basename(name) for name in files)
        handle.write(f"read_slang --ignore-assertions {sources} --top a2a_switch\n")

    if number == "real":
        return

    # One edit on one line
    with open(draws_file, "rb") as handle:
        draws = [d for d in tomllib.load(handle)["draw"] if str(d["number"]) == number]
    if len(draws) != 1:
        fail(f"draw {number} is listed {len(draws)} times in {draws_file}")
    draw = draws[0]
    if draw["file"] not in design["files"]:
        fail(f"{draw['file']} is not a file of a2a_switch")

    target = os.path.join(out, "rtl", os.path.basename(draw["file"]))
    with open(target) as handle:
        lines = handle.readlines()
    index = draw["line"] - 1
    if index >= len(lines) or lines[index].count(draw["text"]) != 1:
        fail(f"draw {number}: {draw['text']!r} is not on {draw['file']}:{draw['line']} exactly once")
    lines[index] = lines[index].replace(draw["text"], draw["edit"])
    with open(target, "w") as handle:
        handle.writelines(lines)

    print(f"draw {number}: {draw['file']}:{draw['line']}: {draw['text']} -> {draw['edit']}")


if __name__ == "__main__":
    main()
