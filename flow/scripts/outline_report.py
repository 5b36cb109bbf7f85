#!/usr/bin/env python3
# ============================================================================
# outline_report.py : measured cell areas and the outline they give
# ============================================================================

import math
import os
import subprocess
import sys
import tempfile

# The partitions are sized at the specification's utilization and the die is
# built around them as top_outline.tcl builds it. Cell area counts cells and
# taps, not fill, as sign-off's utilization does.
TARGETS = {"a2a_bucket": (54.0, 91.152), "a2a_switch": (50.0, 225.072)}
TOP_UTILIZATION = 50.0
INSET = 2.16
BAND = 6.48
CHANNEL = 8.0
Y_GRID = 2.16
X_GRID = 0.432

MEASURE = r"""
read_db $::env(OUTLINE_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells  0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cells [expr {$cells + $area}]
  }
}
set core [$block getCoreArea]
set die  [$block getDieArea]
puts [format "OUTLINE %.3f %.3f %.3f %.3f %.3f %.3f" $cells $macros \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
"""


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-6) * grid


def measure(build, level):
    database = f"{build}/{level}/results/asap7/{level}/base/6_final.odb"
    if not os.path.exists(database):
        sys.exit(f"outline_report: no final database of {level} ({database})")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(MEASURE)
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script.name],
                            env=dict(os.environ, OUTLINE_DATABASE=database),
                            capture_output=True, text=True)
    os.unlink(script.name)
    for line in result.stdout.splitlines():
        if line.startswith("OUTLINE "):
            return [float(value) for value in line.split()[1:]]
    sys.exit(f"outline_report: openroad gave no figures for {level}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build"
    figures = {level: measure(build, level) for level in ("a2a_bucket", "a2a_switch", "dobelet_a2a")}

    print(f"{'level':12}  {'cells um2':>10}  {'macros um2':>10}  {'die now um':>17}  {'die at target um':>17}")
    sizes = {}
    for level, (utilization, width) in TARGETS.items():
        cells, macros, _, _, die_x, die_y = figures[level]
        height = snap_up((cells + macros) / (utilization / 100.0) / width, Y_GRID)
        sizes[level] = (width + 2 * INSET, height + 2 * INSET)
        print(f"{level:12}  {cells:10.1f}  {macros:10.1f}  {die_x:8.3f} x {die_y:6.3f}  "
              f"{sizes[level][0]:8.3f} x {sizes[level][1]:6.3f}")

    cells, macros, _, _, die_x, die_y = figures["dobelet_a2a"]
    bucket_x, bucket_y = sizes["a2a_bucket"]
    switch_x, switch_y = sizes["a2a_switch"]
    height = snap_up(2 * BAND + 2 * bucket_y + 2 * CHANNEL + switch_y, Y_GRID)
    column = cells / (TOP_UTILIZATION / 100.0) / (height - 2 * INSET)
    width = snap_up(INSET + column + switch_x + BAND, X_GRID)
    print(f"{'dobelet_a2a':12}  {cells:10.1f}  {macros:10.1f}  {die_x:8.3f} x {die_y:6.3f}  "
          f"{width:8.3f} x {height:6.3f}")


if __name__ == "__main__":
    main()
