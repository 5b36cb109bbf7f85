#!/bin/bash
# ============================================================================
# tables.sh : hand-off tables from the final databases and netlists
# ============================================================================

# Usage: tables.sh [budgets] [pins] [scan] [bist], every table by default.
# TABLE_* replaces an input, TABLES_OUT the folder of the tables (doc/handoff)
# and TABLES_WORK the folder of the logs. It builds nothing, and fails when an
# input is missing, a tool fails or a record can't be read.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=${TABLES_WORK:-build/handoff_tables}
out=${TABLES_OUT:-doc/handoff}
jobs=${TABLES_JOBS:-2}
tables=${*:-budgets pins scan bist}
mkdir -p "$work" "$out"

results() {
  echo "build/$1/results/asap7/$1/base"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

export TABLE_TOP_DATABASE=${TABLE_TOP_DATABASE:-$(results dobelet_a2a)/6_final.odb}
export TABLE_BUCKET_DATABASE=${TABLE_BUCKET_DATABASE:-$(results a2a_bucket)/6_final.odb}
export TABLE_SWITCH_DATABASE=${TABLE_SWITCH_DATABASE:-$(results a2a_switch)/6_final.odb}
export TABLE_TOP_NETLIST=${TABLE_TOP_NETLIST:-$(results dobelet_a2a)/6_final.v}
export TABLE_BUCKET_NETLIST=${TABLE_BUCKET_NETLIST:-$(results a2a_bucket)/6_final.v}
export TABLE_SWITCH_NETLIST=${TABLE_SWITCH_NETLIST:-$(results a2a_switch)/6_final.v}

# Slow corner of the kit, every threshold voltage, and the SRAM
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
TABLE_LIBERTY=""
for vt in L R SL; do
  TABLE_LIBERTY="$TABLE_LIBERTY $kit/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
  TABLE_LIBERTY="$TABLE_LIBERTY $kit/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
  TABLE_LIBERTY="$TABLE_LIBERTY $kit/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz"
  TABLE_LIBERTY="$TABLE_LIBERTY $kit/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
  TABLE_LIBERTY="$TABLE_LIBERTY $kit/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
done
export TABLE_LIBERTY="${TABLE_LIBERTY# } $kit/fakeram_256x64.lib"

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1,
# because of the when condition on its CLK to GCLK fall arc, so in shift the
# gated registers go unclocked. Run-time copies of the sequential files drop
# that one condition.
liberty_copies() {
  local file copy
  mkdir -p "$work/lib"
  for file in $TABLE_LIBERTY; do
    case $file in
      */asap7sc7p5t_SEQ_*) ;;
      *) continue ;;
    esac
    copy=$work/lib/$(basename "$file")
    [ -s "$file" ] || continue
    sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
      echo "tables: no clock gate condition found in $file"
      return 1
    fi
    TABLE_LIBERTY=${TABLE_LIBERTY/$file/$copy}
  done
}

failed=""

fail() {
  echo "tables: FAIL, $1"
  failed="$failed $2"
}

# Every input of a table must be there before its tools start
inputs() {
  local name=$1 path missing=0
  shift
  for path in "$@"; do
    if [ ! -s "$path" ]; then
      fail "$name: input $path is missing or empty" "$name"
      missing=1
    fi
  done
  return $missing
}

# A tool that exits non-zero fails its table, with the last lines of its log
tool() {
  local name=$1 log=$2
  shift 2
  rm -f "$log"
  if ! "$@" > "$log" 2>&1; then
    tail -n 5 "$log" | sed "s/^/$name: /"
    fail "$name: $1 failed, see $log" "$name"
    return 1
  fi
}

openroad_run() {
  openroad -no_splash -no_init -threads 1 -exit "$@"
}

# ----------------------------------------------------------------------------
# Partition budgets
# ----------------------------------------------------------------------------

budgets() {
  local level database sdc mode logs
  for level in a2a_bucket a2a_switch; do
    case $level in
      a2a_bucket) database=$TABLE_BUCKET_DATABASE ;;
      a2a_switch) database=$TABLE_SWITCH_DATABASE ;;
    esac
    sdc=flow/constraints/$level.sdc
    inputs budgets "$database" "$sdc" $TABLE_LIBERTY || continue
    logs=""
    for mode in func bist shift; do
      TABLE_MODE=$mode TABLE_DATABASE=$database TABLE_SDC=$sdc \
        tool budgets "$work/budgets_${level}_$mode.log" openroad_run flow/handoff/budgets.tcl || continue 2
      logs="$logs $work/budgets_${level}_$mode.log"
    done
    python3 flow/handoff/tables.py budgets --level $level --sdc "$sdc" --database "$database" \
      --out "$out/${level}_budgets.rpt" $logs || fail "budgets: $level table" budgets
  done
}

# ----------------------------------------------------------------------------
# Pin orders and line-up
# ----------------------------------------------------------------------------

pins() {
  inputs pins "$TABLE_TOP_DATABASE" "$TABLE_BUCKET_DATABASE" "$TABLE_SWITCH_DATABASE" || return
  tool pins "$work/pins.log" openroad_run flow/handoff/pins.tcl || return
  python3 flow/handoff/tables.py pins --log "$work/pins.log" --top-database "$TABLE_TOP_DATABASE" \
    --bucket-database "$TABLE_BUCKET_DATABASE" --switch-database "$TABLE_SWITCH_DATABASE" \
    --bucket-out "$out/a2a_bucket_pins.rpt" --switch-out "$out/a2a_switch_pins.rpt" \
    --lineup-out "$out/pin_lineup.rpt" || fail "pins: tables or line-up" pins
}

# ----------------------------------------------------------------------------
# Scan maps
# ----------------------------------------------------------------------------

# The top's chains 8 and up run in the partitions, so the top's map takes
# them from the partitions' logs.
scan() {
  local level database sdc partitions=""
  for level in a2a_bucket a2a_switch dobelet_a2a; do
    case $level in
      a2a_bucket)  database=$TABLE_BUCKET_DATABASE ;;
      a2a_switch)  database=$TABLE_SWITCH_DATABASE ;;
      dobelet_a2a) database=$TABLE_TOP_DATABASE ;;
    esac
    sdc=flow/constraints/$level.sdc
    inputs scan "$database" "$sdc" $TABLE_LIBERTY || continue
    TABLE_DATABASE=$database TABLE_SDC=$sdc \
      tool scan "$work/scan_$level.log" openroad_run flow/handoff/scan_chains.tcl || continue
    python3 flow/handoff/tables.py scan --level $level --sdc "$sdc" --database "$database" \
      --log "$work/scan_$level.log" --out "$out/${level}_scan.rpt" \
      $([ $level = dobelet_a2a ] && echo $partitions) || fail "scan: $level table" scan
    partitions="$partitions --partition $level $work/scan_$level.log $database"
  done
}

# ----------------------------------------------------------------------------
# BIST map
# ----------------------------------------------------------------------------

# The trace gives each macro's fail vector bit. The netlist BIST then runs
# once with a fault in each macro alone, claiming that bit, and the register
# bit that reads back is taken from its log.
bist() {
  local cells=$work/cells/asap7_cells.v readback=$work/readback reuse="" vector macro
  inputs bist "$TABLE_TOP_NETLIST" "$TABLE_BUCKET_NETLIST" "$TABLE_SWITCH_NETLIST" $TABLE_LIBERTY || return
  tool bist "$work/bist_trace.log" sta -no_splash -exit flow/handoff/bist_trace.tcl || return
  tool bist "$work/cells.log" tests/scan/cell_models.sh "$cells" || return

  rm -rf "$readback" && mkdir -p "$readback"
  while read -r vector macro; do
    tests/netlist_bist/netlist_bist.py --netlist "$TABLE_TOP_NETLIST" --netlist "$TABLE_BUCKET_NETLIST" \
      --netlist "$TABLE_SWITCH_NETLIST" --cells "$cells" --out "$work/netlist_bist" --jobs "$jobs" \
      --fault-only --fault "$macro" --claim "$vector" $reuse > "$readback/vector_$vector.log" 2>&1
    reuse=--reuse
  done < <(awk '$1 == "macro" {print $9, $2 "." $3}' "$work/bist_trace.log")

  python3 flow/handoff/tables.py bist --log "$work/bist_trace.log" --readback "$readback" \
    --top-netlist "$TABLE_TOP_NETLIST" --bucket-netlist "$TABLE_BUCKET_NETLIST" \
    --switch-netlist "$TABLE_SWITCH_NETLIST" --out "$out/bist_map.rpt" || fail "bist: map" bist
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

liberty_copies || fail "Liberty copies" liberty

# The databases may be rebuilt while the tables are written, which would mix
# two layouts in one set of tables.
stamps() {
  stat -c '%n %s %Y' "$TABLE_TOP_DATABASE" "$TABLE_BUCKET_DATABASE" "$TABLE_SWITCH_DATABASE" \
    "$TABLE_TOP_NETLIST" "$TABLE_BUCKET_NETLIST" "$TABLE_SWITCH_NETLIST" 2>/dev/null
}
before=$(stamps)

for table in $tables; do
  case $table in
    budgets|pins|scan|bist) echo "tables: $table"; $table ;;
    *) fail "no table $table" usage ;;
  esac
done

if [ "$(stamps)" != "$before" ]; then
  fail "an input changed while the tables were written, run again" inputs
fi

if [ -n "$failed" ]; then
  echo "tables: FAIL in$(echo $failed | tr ' ' '\n' | sort -u | tr '\n' ' ' | sed 's/^/ /; s/ $//')"
  exit 1
fi
echo "tables: PASS, $tables written to $out"
