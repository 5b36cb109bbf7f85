#!/bin/sh
# ============================================================================
# cell_models.sh : Verilog cell models from the kit's Liberty
# ============================================================================

# Usage: cell_models.sh OUTPUT.v
# Writes a run-time model of every R, L and SL cell, read from the typical
# Liberty files. The clock gate has no function in Liberty, so the netlist
# benches add tests/banks/ICGx1_ASAP7_75t_R.sv.

set -e

output=${1:?usage: cell_models.sh OUTPUT.v}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# Liberty files, one per family and threshold voltage
reads=""
for vt in RVT LVT SLVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls "$library"/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib* 2>/dev/null | head -n 1)
    if [ -z "$file" ]; then
      echo "cell_models: no $family $vt typical Liberty in $library" >&2
      exit 1
    fi
    reads="$reads read_liberty -ignore_miss_func $file;"
  done
done

mkdir -p "$(dirname "$output")"
yosys -q -l "$output.log" -p "$reads write_verilog -noattr $output.new"

# Every cell family must be there
for cell in SDFHx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_L INVx1_ASAP7_75t_SL AO21x1_ASAP7_75t_R TIELOx1_ASAP7_75t_L; do
  if ! grep -q "^module $cell(" "$output.new"; then
    echo "cell_models: $cell missing from the models" >&2
    exit 1
  fi
done
mv "$output.new" "$output"
echo "cell_models: $(grep -c '^module' "$output") cells in $output"
