#!/usr/bin/env python3
# ============================================================================
# views_gds.py : merged GDS holds every partition's layout
# ============================================================================

import argparse
import re
import sys

import klayout.db as kdb

failures = 0


def verdict(name, passed, figure):
    global failures
    print(f"{'PASS' if passed else 'FAIL':<4}  {name:<32}  {figure}")
    if not passed:
        failures += 1


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def geometry(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        region = kdb.Region(cell.shapes(index))
        texts = cell.shapes(index).size() - region.count()
        if region.count() or texts:
            shapes[str(layout.get_info(index))] = (region.merged(), texts)
    return shapes


# Placed copies of each master in the DEF's COMPONENTS section
def placed(def_path, masters):
    counts = dict.fromkeys(masters, 0)
    inside = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match and match.group(1) in counts:
                    counts[match.group(1)] += 1
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_path")
parser.add_argument("--partition", action="append", default=[], metavar="NAME=GDS")
args = parser.parse_args()

top = read(args.gds)
names = [cell.name for cell in top.top_cells()]
verdict("top cell", names == [args.design], f"top cells {', '.join(names) or 'none'}")
design = top.cell(args.design)
if design is None:
    sys.exit(1)
shapes = sum(design.shapes(index).size() for index in top.layer_indexes())
verdict("shapes", shapes > 0, f"{shapes} shapes, {top.cells()} cells")

# ============================================================================
# Partitions
# ============================================================================

# Every cell below a partition must carry the same geometry in the merged
# GDS as in the partition's own. Cells that the levels share (vias, kit
# cells) are merged from several files, so the top's copy can hold the same
# shape more than once. Merged regions are compared, so such copies pass
# and a missing or extra shape shows.
partitions = dict(entry.split("=", 1) for entry in args.partition)
copies = placed(args.def_path, partitions) if partitions else {}
for name, path in partitions.items():
    own = read(path)
    own_cell = own.cell(name)
    merged = top.cell(name)
    if own_cell is None or merged is None:
        verdict(f"{name} cell", False, f"in its own GDS {own_cell is not None}, in the merged GDS {merged is not None}")
        continue
    instances = sum(1 for instance in design.each_inst() if instance.cell.name == name)
    verdict(f"{name} copies", instances == copies[name] and instances > 0,
            f"{instances} placed in the GDS, {copies[name]} in the DEF")

    below = [own.cell(index).name for index in own_cell.called_cells()] + [name]
    missing = [cell for cell in below if top.cell(cell) is None]
    differ = []
    for cell in below:
        if cell in missing:
            continue
        expected = geometry(own, own.cell(cell))
        found = geometry(top, top.cell(cell))
        for layer, (region, texts) in expected.items():
            region_found, texts_found = found.get(layer, (kdb.Region(), 0))
            if not (region ^ region_found).is_empty() or texts_found < texts:
                differ.append(f"{cell} {layer}")
    verdict(f"{name} cells", not missing and not differ,
            f"{len(below)} cells from {path.split('/')[-1]}, {len(missing)} missing, {len(differ)} layers differ"
            + (f" (first {', '.join((missing + differ)[:4])})" if missing or differ else ""))

print(f"views_gds: {'FAIL' if failures else 'PASS'}, {args.design}")
sys.exit(1 if failures else 0)
