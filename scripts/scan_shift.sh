#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-$root/build/platform/asap7}
threads=${NUM_CORES:-4}
started=$SECONDS

usage() {
  echo "usage: scan_shift.sh sart_tile WORK_DIR CHAINS_TSV NETLIST" >&2
  echo "       scan_shift.sh sart WORK_DIR CHAINS_TSV NETLIST TILE_CHAINS_TSV TILE_NETLIST" >&2
  exit 1
}

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

# ARGUMENTS
[[ $# -ge 1 ]] || usage
level=$1
case $level in
  sart_tile) [[ $# -eq 4 ]] || usage ;;
  sart) [[ $# -eq 6 ]] || usage ;;
  *) usage ;;
esac
work=$2
chains=$3
netlist=$4
tables=("$chains")
netlists=("$netlist")
if [[ $level == sart ]]; then
  tile_chains=$5
  tile_netlist=$6
  tables+=("$tile_chains")
  netlists+=("$tile_netlist")
fi

for file in "${tables[@]}" "${netlists[@]}"; do
  [[ -f $file && -r $file && -s $file ]] || fail "$file is missing, unreadable or empty"
done
mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)

# CHAIN TABLES
header=$'chain\tclock\tlength\tfirst\tlast'
for index in "${!tables[@]}"; do
  table=${tables[$index]}
  [[ $(head -1 "$table") == "$header" ]] || fail "$table does not open with the stitch report's header"
  awk -F'\t' 'NR > 1 && !(NF == 5 && $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/) { exit 1 }' "$table" \
    || fail "$table has a malformed row"

  # A flop outside every chain would shift nothing, so the counts must agree.
  flops=$(grep -c -E '^ *SDFH[A-Za-z0-9_]* ' "${netlists[$index]}")
  chained=$(awk -F'\t' 'NR > 1 { sum += $3 } END { print sum + 0 }' "$table")
  echo "scan_shift: ${netlists[$index]} has $flops scan flops, $table chains $chained"
  [[ $flops -eq $chained ]] || fail "$((flops - chained)) scan flops are on no chain in $table"
done

scan_width=$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "$netlist" | head -1)
[[ -n $scan_width ]] || fail "$netlist has no scan_in bus"
scan_width=$((scan_width + 1))

# A tile's chain j is the top's chain 4 i + j through u_tile[i].
rows=$work/chains.rows
awk -F'\t' 'NR > 1 { print $1, $2, $3 }' "$chains" > "$rows"
if [[ $level == sart ]]; then
  tiles=$(grep -c -E '^ *sart_tile ' "$netlist")
  [[ $tiles -gt 0 ]] || fail "$netlist has no sart_tile instance"
  per_tile=$(awk 'NR > 1' "$tile_chains" | wc -l)
  awk -F'\t' -v tiles="$tiles" -v per_tile="$per_tile" \
    'NR > 1 { for (i = 0; i < tiles; i++) print per_tile * i + $1, $2, $3 }' "$tile_chains" >> "$rows"
fi
table=$work/chains.txt
{ wc -l < "$rows"; sort -n "$rows"; } > "$table"
echo "scan_shift: $level, $(wc -l < "$rows") chains in the tables, scan_in[$((scan_width - 1)):0] on the netlist"

# CELL MODELS
# Yosys builds each cell's function from its Liberty groups. It leaves out the clock gate, whose
# output comes from a state table, so the gate's model is written by hand.
script=$work/cells.ys
: > "$script"
for family in AO INVBUF OA SEQ SIMPLE; do
  for vt in RVT LVT SLVT; do
    found=("$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*)
    [[ -f ${found[0]} ]] || fail "no Liberty file for $family $vt under $platform/lib/NLDM"
    echo "read_liberty -ignore_miss_func ${found[0]}" >> "$script"
  done
done
echo "delete ICG*" >> "$script"
echo "write_verilog -noattr $work/cells.v" >> "$script"
yosys -q -l "$work/yosys.log" -s "$script" > /dev/null 2>&1 \
  || fail "yosys could not build the cell models, see $work/yosys.log"

# Tap, fill and decap cells have no function, and the netlist gives them no pins.
: > "$work/physical.v"
for cell in $(grep -h -o -E '^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(\);' "${netlists[@]}" | awk '{ print $1 }' | sort -u); do
  if ! grep -q -E "^module $cell *\(" "$work/cells.v" "$root/tb/asap7_icg.sv" "$root"/models/*.sv; then
    echo "module $cell; endmodule" >> "$work/physical.v"
  fi
done

# BUILD
defines=(+define+SCAN_CHAINS=$scan_width)
[[ $level == sart ]] && defines+=(+define+SCAN_TOP)

rm -rf "$work/obj"
verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -CFLAGS -O1 "${defines[@]}" \
  "$work/cells.v" "$work/physical.v" "$root/tb/asap7_icg.sv" "$root"/models/*.sv \
  "${netlists[@]}" "$root/tb/scan_shift_tb.sv" > "$work/verilator.log" 2>&1
status=$?
if [[ $status -ne 0 || ! -x $work/obj/Vscan_shift_tb ]]; then
  grep -E '%Error' "$work/verilator.log" | head -20
  fail "verilator exited with $status, see $work/verilator.log"
fi
built=$SECONDS
echo "scan_shift: built in $((built - started)) s"

# SHIFT
"$work/obj/Vscan_shift_tb" +chains="$table" 2>&1 | tee "$work/scan_shift.log"
status=${PIPESTATUS[0]}
echo "scan_shift: simulated in $((SECONDS - built)) s"

# VERDICT
# Every chain must print a PASS line, besides a clean exit and the testbench's own verdict.
[[ $status -eq 0 ]] || fail "simulation exited with $status"
grep -q "^scan_shift: PASS, $scan_width chains" "$work/scan_shift.log" || fail "no verdict from the testbench"
passed=$(grep -c -P '^\d+\t\w+\t\d+\t\d+\tPASS$' "$work/scan_shift.log")
[[ $passed -eq $scan_width ]] || fail "$passed of $scan_width chains passed"
echo "scan_shift: PASS, $level, $passed chains"
