#!/usr/bin/env python3
# ============================================================================
# tables.py : hand-off tables from the generators' records
# ============================================================================

import argparse
import os
import re
import sys

ENTRY = "flow/handoff/tables.sh"


class TableError(Exception):
    pass


# ============================================================================
# Records
# ============================================================================


def read_records(path, patterns, summary):
    """Records of one generator log, by keyword. A line that starts with a
    keyword must match its pattern, an error line fails, and the log must end
    in its summary line."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise TableError(f"{path} is missing or empty")
    found = {keyword: [] for keyword in patterns}
    closing = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if re.match(r"(Error|\[ERROR)", line):
                raise TableError(f"{path}:{number}: {line}")
            keyword = line.split(" ", 1)[0]
            if keyword in patterns:
                match = re.fullmatch(patterns[keyword], line)
                if not match:
                    raise TableError(f"{path}:{number}: cannot parse '{line}'")
                found[keyword].append(match.groups())
                continue
            match = re.fullmatch(summary, line)
            if match:
                closing = match.groups()
    if closing is None:
        raise TableError(f"{path}: no closing line, the generator did not finish")
    return found, closing


def bus_of(name):
    match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name)
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def ranges(bits):
    """Bit ranges of a sorted list, high first: [7:0] or [15:8,3:0]."""
    runs = []
    for bit in sorted(bits):
        if runs and bit == runs[-1][1] + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    text = [f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs)]
    return "[" + ",".join(text) + "]"


def columns(rows):
    """Rows as text, each column as wide as its widest entry."""
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def write(path, header, body):
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(header + body) + "\n")
    os.replace(path + ".new", path)


def number(text):
    return f"{float(text):g}"


# ============================================================================
# Partition budgets
# ============================================================================

BUDGET_PATTERNS = {
    "period": r"period (\w+) (\S+) (-?\d+\.\d)",
    "budget": r"budget (\w+) (\S+) (input|output) (\S+) (-?\d+\.\d|-) (-?\d+\.\d|-) (case[01]|untimed|-)",
}


def hold_note(direction, minimum):
    value = float(minimum)
    if value == 0:
        return "none"
    if direction == "input" and value > 0:
        return f"counts on {value:g}"
    if direction == "output" and value < 0:
        return f"gives {-value:g}"
    raise TableError(f"{direction} minimum of {minimum} ps is neither a hold assumption nor a guarantee")


def budgets(options):
    modes = []
    ports = {}
    periods = []
    for log in options.logs:
        found, closing = read_records(log, BUDGET_PATTERNS, r"budgets: (\w+), (\d+) ports")
        mode = closing[0]
        if int(closing[1]) != len(found["budget"]):
            raise TableError(f"{log}: {len(found['budget'])} ports for a count of {closing[1]}")
        modes.append(mode)
        periods += [f"{record[0]} {record[1]} {number(record[2])} ps" for record in found["period"]]
        for record in found["budget"]:
            if record[0] != mode:
                raise TableError(f"{log}: a record of mode {record[0]} in the {mode} session")
            ports.setdefault(record[1], {})[mode] = record[2:]
    if modes != ["func", "bist", "shift"]:
        raise TableError(f"modes {modes}, not func, bist and shift")
    for port, by_mode in ports.items():
        if sorted(by_mode) != sorted(modes):
            raise TableError(f"{port} is missing in {sorted(set(modes) - set(by_mode))}")

    # One row per bus and set of values
    groups = {}
    for port, by_mode in ports.items():
        bus, bit = bus_of(port)
        direction = by_mode["func"][0]
        clocks = tuple(by_mode[mode][1] for mode in modes)
        values = tuple(value for mode in modes for value in by_mode[mode][2:4])
        held = tuple(by_mode[mode][4] for mode in modes)
        key = (direction, bus, clocks, values, held)
        groups.setdefault(key, []).append(bit)

    header = ["port", "dir", "bits", "clock"] + [f"{mode}_{side}" for mode in modes for side in ("max", "min")] + \
             ["hold", "note"]
    rows = []
    for key in sorted(groups, key=lambda key: (key[0], key[1], min(bit or 0 for bit in groups[key]))):
        direction, bus, clocks, values, held = key
        bits = groups[key]
        name = bus if bits == [None] else bus + ranges(bits)
        source = "source" in clocks
        clock = "source" if source else clocks[0] if len(set(clocks)) == 1 else "/".join(clocks)
        minimums = {values[i] for i in range(1, len(values), 2)}
        hold = "-" if source else hold_note(direction, minimums.pop()) if len(minimums) == 1 else "varies"
        notes = [f"{mode}={value[-1]}" if value.startswith("case") else f"{mode} untimed"
                 for mode, value in zip(modes, held) if value != "-"]
        note = " ".join(notes) if notes else "-"
        shown = ["-" if value == "-" else number(value) for value in values]
        rows.append([name, direction[:3].replace("inp", "in"), len(bits), clock] + shown + [hold, note])

    write(options.out, [
        f"# {options.level} port budgets, read back by flow/handoff/budgets.tcl from {options.sdc} on "
        f"{options.database} ({ENTRY})",
        f"# Delays in ps from the mean arrival of the clock at the partition's registers. Clocks: {', '.join(periods)}.",
        "# hold: an input that counts on N ps of the sender's clock-to-output has a minimum of N, and an output",
        "# that gives N ps has a minimum of -N. note: MODE=V for a port that case analysis holds at V, and MODE untimed",
        "# for a port whose paths the case analysis stops. Those delays were read with the case lifted.",
    ], columns([header] + rows))
    print(f"budgets: {options.out}, {len(ports)} ports in {len(rows)} groups")


# ============================================================================
# Pin orders and line-up
# ============================================================================

PIN_PATTERNS = {
    "track": r"track (M\d) (\d+\.\d{3})",
    "instance": r"instance (\S+) (\S+) (R0|MX|MY|R180) (\d+\.\d{3}) (\d+\.\d{3}) (\d+\.\d{3}) (\d+\.\d{3})",
    "pin": r"pin (\S+) (\S+) (input|output|inout) (M\d) (north|south|east|west) (\d+\.\d{3}) (\d+\.\d{3})",
    "view": r"view (\S+) (\S+) (\d+\.\d{3}) (\d+\.\d{3})",
    "link": r"link (\S+) (\S+) (\S+) (\S+)",
}

SIDES = ("north", "east", "south", "west")
MIRROR = {
    "R0": {},
    "MX": {"north": "south", "south": "north"},
    "MY": {"east": "west", "west": "east"},
    "R180": {"north": "south", "south": "north", "east": "west", "west": "east"},
}


def in_copy(orientation, width, height, side, x, y):
    """Side and position of a pin in a placed copy, from its lower left corner."""
    if orientation in ("MY", "R180"):
        x = width - x
    if orientation in ("MX", "R180"):
        y = height - y
    return MIRROR[orientation].get(side, side), x, y


def along(side, x, y):
    return (SIDES.index(side), x if side in ("north", "south") else y)


def pins(options):
    found, closing = read_records(options.log, PIN_PATTERNS, r"pins: (\d+) placements, (\d+) links")
    if int(closing[1]) != len(found["link"]):
        raise TableError(f"{options.log}: {len(found['link'])} links for a count of {closing[1]}")
    pitch = {layer: float(step) for layer, step in found["track"]}
    placed = {record[0]: (record[1], record[2]) + tuple(float(value) for value in record[3:]) for record in found["instance"]}
    level_pins = {}
    for level, name, direction, layer, side, x, y in found["pin"]:
        level_pins.setdefault(level, {})[name] = (direction, layer, side, float(x), float(y))
    sources = {"a2a_bucket": options.bucket_database, "a2a_switch": options.switch_database}
    if sorted(level_pins) != sorted(sources):
        raise TableError(f"pins of {sorted(level_pins)}, not of {sorted(sources)}")

    # Top positions, checked against the top's view of each pin
    top = {}
    mismatches = []
    views = {(instance, pin): (float(x), float(y)) for instance, pin, x, y in found["view"]}
    for instance, (level, orientation, origin_x, origin_y, width, height) in placed.items():
        if level not in level_pins:
            raise TableError(f"{instance} is a {level}, which has no pins")
        for name, (direction, layer, side, x, y) in level_pins[level].items():
            copy_side, copy_x, copy_y = in_copy(orientation, width, height, side, x, y)
            position = (origin_x + copy_x, origin_y + copy_y)
            top[(instance, name)] = (copy_side, layer) + position
            view = views.pop((instance, name), None)
            if view is None:
                raise TableError(f"the top's view of {instance} has no pin {name}")
            if max(abs(view[0] - position[0]), abs(view[1] - position[1])) > 0.0005:
                mismatches.append(f"{instance}/{name} at ({view[0]:.3f}, {view[1]:.3f}) in the top's view, "
                                  f"({position[0]:.3f}, {position[1]:.3f}) from the {level} database")
    if views:
        raise TableError(f"{len(views)} pins of the top's views are not in the partition databases, "
                         f"first {sorted(views)[0]}")

    # Pin tables
    for level, path in (("a2a_bucket", options.bucket_out), ("a2a_switch", options.switch_out)):
        copies = sorted((name for name in placed if placed[name][0] == level),
                        key=lambda name: (placed[name][1] != "R0", name))
        orientations = sorted({placed[name][1] for name in copies}, key=lambda value: (value != "R0", value))
        if not orientations:
            raise TableError(f"no copy of {level} at the top")
        width, height = placed[copies[0]][4:6]
        header = ["pin", "dir", "layer"] + [f"{orientation.lower()}_{axis}" for orientation in orientations
                                            for axis in ("side", "x", "y")]
        rows = []
        for name, (direction, layer, side, x, y) in sorted(level_pins[level].items(),
                                                           key=lambda item: along(*item[1][2:])):
            row = [name, direction[:3].replace("inp", "in"), layer]
            for orientation in orientations:
                copy_side, copy_x, copy_y = in_copy(orientation, width, height, side, x, y)
                row += [copy_side, f"{copy_x:.3f}", f"{copy_y:.3f}"]
            rows.append(row)
        placements = ", ".join(f"{name} {placed[name][1]} at ({placed[name][2]:.3f}, {placed[name][3]:.3f})"
                               for name in copies)
        write(path, [
            f"# {level} pin order, from {sources[level]} with the placements of {options.top_database} "
            f"by flow/handoff/pins.tcl ({ENTRY})",
            f"# {width:.3f} x {height:.3f} um. Copies: {placements}.",
            "# Positions in um from the lower left corner of a copy in each orientation, pins in order along each side.",
        ], columns([header] + rows))
        print(f"pins: {path}, {len(rows)} pins")

    # Links between a bucket and the switch, by switch pin
    switch = [name for name in placed if placed[name][0] == "a2a_switch"]
    buckets = sorted(name for name in placed if placed[name][0] == "a2a_bucket")
    if len(switch) != 1 or len(buckets) != 4:
        raise TableError(f"{len(switch)} switch and {len(buckets)} bucket placements")
    switch = switch[0]
    switch_y = placed[switch][3]
    by_switch_pin = {}
    for driver, driver_pin, load, load_pin in found["link"]:
        if driver == switch and load in buckets:
            by_switch_pin.setdefault(driver_pin, []).append((load, load_pin))
        elif driver in buckets and load == switch:
            by_switch_pin.setdefault(load_pin, []).append((driver, driver_pin))

    def row_of(bucket):
        return "north" if placed[bucket][3] > switch_y else "south"

    def offset(bucket, bucket_pin, switch_pin):
        """x distance and whether the two pins face each other."""
        side, layer, x, _ = top[(bucket, bucket_pin)]
        switch_side, _, switch_x, _ = top[(switch, switch_pin)]
        facing = (side, switch_side) == (("south", "north") if row_of(bucket) == "north" else ("north", "south"))
        return abs(x - switch_x), facing, pitch[layer]

    state = {bucket: {"links": 0, "worst": 0.0, "broadcast": 0, "lined": 0} for bucket in buckets}
    failures = []
    for switch_pin, ends in sorted(by_switch_pin.items()):
        if len(ends) == 1:
            bucket, bucket_pin = ends[0]
            distance, facing, limit = offset(bucket, bucket_pin, switch_pin)
            state[bucket]["links"] += 1
            state[bucket]["worst"] = max(state[bucket]["worst"], distance)
            if distance > limit + 1e-6 or not facing:
                failures.append((bucket, f"{bucket}/{bucket_pin} and {switch}/{switch_pin}: dx {distance:.3f} um"
                                         f"{'' if facing else ', not facing each other'}"))
            continue
        lined = 0
        for bucket, bucket_pin in ends:
            distance, facing, limit = offset(bucket, bucket_pin, switch_pin)
            state[bucket]["broadcast"] += 1
            if distance <= limit + 1e-6 and facing:
                state[bucket]["lined"] += 1
                lined += 1
        if lined != 1:
            row = "north" if top[(switch, switch_pin)][0] == "north" else "south"
            failures.append((None, f"{switch}/{switch_pin} drives {len(ends)} buckets and lines up with {lined} "
                                   f"of the {row} row, which it faces"))

    header = ["instance", "orient", "row", "links", "worst_dx_um", "broadcast", "lined_up", "state"]
    rows = []
    for bucket in buckets:
        failed = any(owner == bucket for owner, _ in failures)
        rows.append([bucket, placed[bucket][1], row_of(bucket), state[bucket]["links"], f"{state[bucket]['worst']:.3f}",
                     state[bucket]["broadcast"], state[bucket]["lined"], "FAIL" if failed else "PASS"])
    if any(state[bucket]["links"] == 0 for bucket in buckets):
        failures.append((None, "a bucket has no link to the switch"))
    failures += [(None, text) for text in mismatches]
    limits = ", ".join(f"{layer} {step:.3f} um" for layer, step in sorted(pitch.items()))
    point = sum(state[bucket]["links"] for bucket in buckets)
    broadcast = sum(1 for ends in by_switch_pin.values() if len(ends) > 1)
    verdict = "PASS" if not failures else "FAIL"
    body = columns([header] + rows) + [f"FAIL  {text}" for _, text in failures[:40]]
    if len(failures) > 40:
        body.append(f"FAIL  and {len(failures) - 40} more")
    body.append(f"pin line-up: {verdict}, {point} links, {broadcast} broadcast switch pins, "
                f"{len(top)} pins agree with the top's views" if not mismatches else
                f"pin line-up: {verdict}, {len(mismatches)} pins differ from the top's views")
    write(options.lineup_out, [
        f"# Bucket pins against the switch pins they meet, checked by flow/handoff/tables.py on the records of "
        f"flow/handoff/pins.tcl from {options.bucket_database}, {options.switch_database} and {options.top_database} "
        f"({ENTRY})",
        "# A link joins one bucket pin and one switch pin through the top's buffers. Both pins must face each other",
        f"# and have the same x within one track ({limits}). A switch pin that drives several buckets stands once,",
        "# and must line up with exactly one bucket of the row that it faces. The other buckets on its net are not",
        "# held to it. worst_dx_um is the largest x distance of a bucket's links, lined_up its broadcast pins that line up.",
    ], body)
    print(f"pins: {options.lineup_out}, {verdict}, {len(failures)} failures")
    for _, text in failures[:10]:
        print(f"pins: FAIL {text}")
    return 0 if not failures else 1


# ============================================================================
# Scan maps
# ============================================================================

SCAN_PATTERNS = {
    "chain": r"chain\s+input\s+output\s+length\s+first\s+last",
    "clock": r"clock (\d+)((?: \S+=\d+)+)",
    "enters": r"enters (\d+) (\S+) (scan_in\[\d+\])",
    "partition": r"partition (\S+) (\S+)",
    "leaves": r"leaves (\S+) (scan_out\[\d+\]) (scan_out\[\d+\])",
}
SCAN_ROW = re.compile(r"(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(\S+)\s+(\S+)")


def scan_chains(path):
    """Chains traced at one level, by scan_in port, with the rest of the log."""
    found, closing = read_records(path, SCAN_PATTERNS, r"scan_chains: (\d+) scan inputs")
    if len(found["chain"]) != 1:
        raise TableError(f"{path}: {len(found['chain'])} map headers, not one")
    clocks = {chain: dict(item.split("=") for item in text.split()) for chain, text in found["clock"]}
    chains = {}
    with open(path) as handle:
        for line in handle:
            if not re.match(r"\d+\s", line):
                continue
            match = SCAN_ROW.fullmatch(line.strip())
            if not match:
                raise TableError(f"{path}: cannot parse '{line.strip()}'")
            chain, scan_in, scan_out, length, first, last = match.groups()
            counts = clocks.get(chain)
            if counts is None:
                raise TableError(f"{path}: no clock record for chain {chain}")
            if sum(int(count) for count in counts.values()) != int(length):
                raise TableError(f"{path}: clocks of {sum(int(c) for c in counts.values())} flops in chain {chain} "
                                 f"of length {length}")
            clock = next(iter(counts)) if len(counts) == 1 else \
                ", ".join(f"{name} {count}" for name, count in counts.items())
            chains[scan_in] = [chain, scan_in, scan_out, length, clock, first, last]
    return chains, found, int(closing[0])


def scan(options):
    chains, found, inputs = scan_chains(options.log)
    rows = list(chains.values())

    # Chains that only pass the level's ports on to a partition
    partitions = {level: log for level, log, _ in options.partition or []}
    level_of = dict(found["partition"])
    leaving = {(instance, pin): port for instance, pin, port in found["leaves"]}
    inner = {}
    for chain, instance, pin in found["enters"]:
        level = level_of.get(instance)
        if level not in partitions:
            raise TableError(f"chain {chain} enters {instance}, a {level}, whose scan log is not given")
        if level not in inner:
            inner[level] = scan_chains(partitions[level])[0]
        if pin not in inner[level]:
            raise TableError(f"chain {chain} enters {instance}/{pin}, which starts no chain of {level}")
        _, _, inner_out, length, clock, first, last = inner[level][pin]
        port = leaving.get((instance, inner_out))
        if port is None:
            raise TableError(f"{instance}/{inner_out} reaches no scan_out port")
        rows.append([chain, f"scan_in[{chain}]", port, length, clock, f"{instance}/{first}", f"{instance}/{last}"])
    if len(rows) != inputs:
        raise TableError(f"{options.log}: {len(rows)} chains traced for {inputs} scan inputs")
    rows.sort(key=lambda row: int(row[0]))

    source = ", ".join([options.database] + [database for _, _, database in options.partition or []])
    write(options.out, [
        f"# {options.level} scan chains, traced from {source} by flow/scripts/scan_trace.tcl, with the clock "
        f"of each chain from flow/handoff/scan_chains.tcl and {options.sdc} ({ENTRY})",
        "# clock: the func-mode clock of every flop of the chain. In shift every chain shifts on clk."
        + (" A chain named INSTANCE/ runs in that partition." if found["enters"] else ""),
    ], columns([["chain", "scan_in", "scan_out", "length", "clock", "first", "last"]] + rows))
    print(f"scan: {options.out}, {len(rows)} chains")


# ============================================================================
# BIST map
# ============================================================================

BIST_PATTERNS = {
    "banks": r"banks (\d+)",
    "source": r"source (\d) (\S+)",
    "macro": r"macro (\S+) (\S+) (\S+) (\d+) (\d+) (\d+) (\d+) (\d+)",
}
READBACK_ROW = re.compile(r"(\d+)\s+\d+\s+\d+\s+(?:lo|hi)\s+(\S+)\s+[01]\s+(?:PASS|FAIL)")


def readback(path, macro):
    """Bits of BIST_FAIL1,0 read back in a run with a fault in the macro."""
    if not os.path.isfile(path):
        raise TableError(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    planted = [line for line in lines if line.startswith("fakeram_256x64:")]
    if len(planted) != 1 or not planted[0].split()[1].endswith("." + macro):
        raise TableError(f"{path}: the fault was not planted in {macro} alone")
    if not any(re.fullmatch(r"NETLIST BIST (PASS|FAIL)( \d+)?", line) for line in lines):
        raise TableError(f"{path}: the run ended without a verdict")
    for line in lines:
        match = re.fullmatch(r"BIST_FAIL1,0 = ([0-9a-fA-F]{16}), expected [0-9a-fA-F]{16}", line)
        if match:
            value = int(match.group(1), 16)
            return [bit for bit in range(64) if value >> bit & 1]
        if line.startswith("BIST_FAIL1,0"):
            raise TableError(f"{path}: cannot parse '{line}'")
    bits = []
    rows = 0
    for line in lines:
        match = READBACK_ROW.fullmatch(line.strip())
        if match:
            rows += 1
            if match.group(2) not in ("0", "1"):
                raise TableError(f"{path}: fail bit {match.group(1)} reads {match.group(2)}")
            if match.group(2) == "1":
                bits.append(int(match.group(1)))
    if rows == 0:
        raise TableError(f"{path}: no fail bits in the log")
    return bits


def bist(options):
    found, closing = read_records(options.log, BIST_PATTERNS, r"bist_trace: (\d+) macros")
    if len(found["banks"]) != 1 or int(closing[0]) != len(found["macro"]):
        raise TableError(f"{options.log}: {len(found['macro'])} macros for a count of {closing[0]}")
    banks = int(found["banks"][0][0])
    tile_of = {instance: int(tile) for tile, instance in found["source"]}
    rows = []
    disagreements = []
    for instance, macro, collar, low, high, bucket_bit, switch_bit, vector in found["macro"]:
        low, high, vector = int(low), int(high), int(vector)
        if high != low + 63 or low % 64:
            raise TableError(f"{instance}/{macro} holds read data bits {low} to {high}")
        source = tile_of[instance]
        bank = low // 128
        half = (low % 128) // 64
        bits = readback(os.path.join(options.readback, f"vector_{vector}.log"), f"{instance}.{macro}")
        if len(bits) != 1:
            raise TableError(f"{instance}/{macro}: {len(bits)} fail bits read back ({bits})")
        register = f"BIST_FAIL{bits[0] // 32}[{bits[0] % 32}]"
        expected = 2 * (banks * source + bank) + half
        notes = []
        if vector != expected:
            notes.append(f"vector {vector}, specification {expected}")
        if bits[0] != vector:
            notes.append(f"read back at bit {bits[0]} of the vector")
        if f"BIST_FAIL{expected // 32}[{expected % 32}]" != register:
            notes.append(f"specification BIST_FAIL{expected // 32}[{expected % 32}]")
        disagreements += [f"{instance}/{macro}: {note}" for note in notes]
        rows.append([vector, source, bank, "low" if half == 0 else "high", f"{instance}/{macro}", f"{instance}/{collar}",
                     f"bist_fail[{bucket_bit}]", f"bkt_bist_fail[{switch_bit}]", register,
                     "; ".join(notes) if notes else "agrees"])
    rows.sort(key=lambda row: row[0])
    if sorted(row[0] for row in rows) != list(range(len(rows))):
        raise TableError("the fail vector bits are not 0 to N-1, each once")
    write(options.out, [
        f"# BIST map of the {len(rows)} SRAM macros, traced by flow/handoff/bist_trace.tcl through {options.top_netlist}, "
        f"{options.bucket_netlist} and {options.switch_netlist}, with each register bit read back by "
        f"tests/netlist_bist/netlist_bist.py with a fault in that macro alone ({ENTRY})",
        "# vector: bit of the fail vector (top_bist_fail). bucket and switch: the partition ports it passes.",
        f"# specification: m = 2 x (BANKS x s + b) + h with BANKS = {banks}, and BIST_FAIL0 holding macros 31:0.",
    ], columns([["vector", "source", "bank", "half", "macro", "collar", "bucket", "switch", "register",
                 "specification"]] + rows))
    print(f"bist: {options.out}, {len(rows)} macros, {len(disagreements)} disagreements with the specification")
    for text in disagreements:
        print(f"bist: DISAGREES {text}")
    return 0 if not disagreements else 1


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Hand-off tables from the records of the flow/handoff generators.")
    commands = parser.add_subparsers(dest="table", required=True)

    command = commands.add_parser("budgets")
    command.add_argument("--level", required=True)
    command.add_argument("--sdc", required=True)
    command.add_argument("--database", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("logs", nargs="+")

    command = commands.add_parser("pins")
    command.add_argument("--log", required=True)
    command.add_argument("--top-database", required=True)
    command.add_argument("--bucket-database", required=True)
    command.add_argument("--switch-database", required=True)
    command.add_argument("--bucket-out", required=True)
    command.add_argument("--switch-out", required=True)
    command.add_argument("--lineup-out", required=True)

    command = commands.add_parser("scan")
    command.add_argument("--level", required=True)
    command.add_argument("--sdc", required=True)
    command.add_argument("--database", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--partition", nargs=3, action="append", metavar=("LEVEL", "LOG", "DATABASE"),
                         help="scan log of a partition that the level's chains enter, and its database")

    command = commands.add_parser("bist")
    command.add_argument("--log", required=True)
    command.add_argument("--readback", required=True, help="folder of the vector_N.log runs")
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--bucket-netlist", required=True)
    command.add_argument("--switch-netlist", required=True)
    command.add_argument("--out", required=True)

    options = parser.parse_args()
    try:
        status = {"budgets": budgets, "pins": pins, "scan": scan, "bist": bist}[options.table](options)
    except TableError as error:
        print(f"{options.table}: FAIL, {error}")
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
