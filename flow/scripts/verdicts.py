#!/usr/bin/env python3
# ============================================================================
# verdicts.py : verdict of make signoff over levels and checks
# ============================================================================

import json
import os
import sys

USAGE = "verdicts.py VERDICT_DIR SIGNOFF_DIR --levels LEVEL... --checks CHECK..."


def split_arguments(arguments):
    if len(arguments) < 4 or arguments[2] != "--levels" or "--checks" not in arguments:
        sys.exit(USAGE)
    middle = arguments.index("--checks")
    levels = arguments[3:middle]
    checks = arguments[middle + 1:]
    if not levels or not checks:
        sys.exit(USAGE)
    return arguments[0], arguments[1], levels, checks


def exit_code(verdict_dir, name):
    path = os.path.join(verdict_dir, name)
    try:
        with open(path) as handle:
            text = handle.read().strip()
    except OSError:
        return None
    return int(text) if text.lstrip("-").isdigit() else None


# A level counts only by the verdict that its own run wrote, and only when
# that run's exit status agrees with it: a stale report.json or a crashed
# run reads as FAIL.
def level_verdict(verdict_dir, signoff_dir, level):
    code = exit_code(verdict_dir, level)
    if code is None:
        return "FAIL", "no exit status recorded"
    report = os.path.join(signoff_dir, level, "report.json")
    try:
        with open(report) as handle:
            verdict = json.load(handle).get("verdict")
    except (OSError, ValueError) as problem:
        return "FAIL", f"no readable {report} ({problem.__class__.__name__})"
    if verdict not in ("PASS", "OPEN", "PARTIAL", "FAIL", "ERROR"):
        return "FAIL", f"unknown verdict {verdict!r} in {report}"
    expected = 0 if verdict in ("PASS", "OPEN", "PARTIAL") else None
    if expected is not None and code != expected:
        return "FAIL", f"report says {verdict}, the run exited {code}"
    if verdict in ("FAIL", "ERROR") and code == 0:
        return "FAIL", f"report says {verdict}, the run exited 0"
    return verdict, f"exit {code}"


def main():
    verdict_dir, signoff_dir, levels, checks = split_arguments(sys.argv[1:])
    short = []

    for level in levels:
        verdict, detail = level_verdict(verdict_dir, signoff_dir, level)
        print(f"{level:<20} SIGNOFF {verdict:<8} {detail}")
        if verdict != "PASS":
            short.append(f"{level} {verdict}")

    for check in checks:
        code = exit_code(verdict_dir, check)
        state = "pass" if code == 0 else "FAIL"
        detail = f"exit {code}" if code is not None else "no exit status recorded"
        print(f"{check:<20} {state:<16} {detail}")
        if code != 0:
            short.append(f"{check} failed")

    if short:
        print("signoff: the block is NOT signed off: " + ", ".join(short))
        return 1
    print("signoff: the block is signed off, every level SIGNOFF PASS and every own check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
