#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: reset_sim.sh [--tile | --tile-netlist NETLIST] [--reset-edges CLK_EDGES PCLK_EDGES] [--gate-ignores-reset]" >&2
  exit 2
}

level=top
netlist=
variant=
gate_model=tb/asap7_icg.sv
clk_edges=
pclk_edges=

while [[ $# -gt 0 ]]; do
  case $1 in
    --tile)
      level=tile
      shift
      ;;
    --tile-netlist)
      [[ $# -ge 2 ]] || usage
      level=tile
      netlist=$2
      shift 2
      ;;
    --reset-edges)
      [[ $# -ge 3 && $2 =~ ^[0-9]+$ && $3 =~ ^[0-9]+$ ]] || usage
      clk_edges=$2
      pclk_edges=$3
      variant+=_reset_${2}_${3}
      shift 3
      ;;
    --gate-ignores-reset)
      gate_model=tb/asap7_icg_ignores_reset.sv
      variant+=_gate_ignores_reset
      shift
      ;;
    *)
      usage
      ;;
  esac
done

# The fault model reaches into the clock-gate wrapper, which a netlist no longer has
if [[ -n $netlist && $gate_model != tb/asap7_icg.sv ]]; then
  echo "reset_sim: --gate-ignores-reset needs RTL" >&2
  exit 2
fi

# MINIMUM RESET LENGTHS
text=$(tr -s ' \n' '  ' < doc/interface.rst)
pattern='held low for at least ([0-9]+) ``clk`` cycles and at least ([0-9]+) ``pclk`` cycles'
if [[ ! $text =~ $pattern ]]; then
  echo "reset_sim: FAIL doc/interface.rst gives no minimum reset length in the expected sentence"
  exit 2
fi
minimum_clk=${BASH_REMATCH[1]}
minimum_pclk=${BASH_REMATCH[2]}
clk_edges=${clk_edges:-$minimum_clk}
pclk_edges=${pclk_edges:-$minimum_pclk}
echo "reset_sim: minimum reset $minimum_clk clk and $minimum_pclk pclk cycles (doc/interface.rst)"

# SOURCES
out=build/reset_sim/$level${netlist:+_netlist}$variant
mkdir -p "$out"

if [[ $level == top ]]; then
  bench=sart_reset_tb
  description=designs/sart.json
  cases=(both clk apb)
else
  bench=sart_tile_reset_tb
  description=designs/sart_tile.json
  cases=(tile)
fi

if [[ -z $netlist ]]; then
  if ! design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$description"); then
    echo "reset_sim: FAIL $description could not be read"
    exit 2
  fi
  design+=" $gate_model"
else
  if [[ ! -s $netlist ]]; then
    echo "reset_sim: FAIL netlist $netlist is missing or empty"
    exit 2
  fi

  # Cell models come from the kit's Liberty functions. read_liberty leaves out the clock
  # gate, whose output is a state table, so the gate takes the hand-written model.
  cells=$out/cells.v
  liberty_dir=build/platform/asap7/lib/NLDM
  script=$out/cells.ys
  : > "$script"
  for library in "$liberty_dir"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_*.lib*; do
    echo "read_liberty -ignore_miss_func $library" >> "$script"
  done
  echo "write_verilog -noattr $cells" >> "$script"
  if ! yosys -q -l "$out/cells.log" "$script" > /dev/null 2>&1; then
    echo "reset_sim: FAIL cell models from Liberty ($out/cells.log)"
    exit 2
  fi

  # Tap and fill cells have no function and no pins in the netlist
  for cell in $(grep -o -E '^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(\);' "$netlist" | awk '{ print $1 }' | sort -u); do
    grep -q -E "^module $cell *\(" "$cells" || printf 'module %s;\nendmodule\n' "$cell" >> "$cells"
  done
  design="$netlist $cells $gate_model"
fi

# COMPILE
# The bench goes first so that its timescale also covers the design files.
# shellcheck disable=SC2086
iverilog -g2012 -s "$bench" -o "$out/$bench.vvp" \
  "tb/$bench.sv" $design models/*.sv > "$out/compile.log" 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  grep -E ': error|error\(s\)' "$out/compile.log" | sort | uniq -c | head -20
  echo "reset_sim: FAIL compile (iverilog exit $status, $out/compile.log)"
  exit 2
fi

# RUN
# A case that shows an unknown output gives 1 and anything else that goes wrong gives 2,
# so that the fault cases can tell a caught fault from a broken run.
result=0
for run_case in "${cases[@]}"; do
  log=$out/$run_case.log
  vvp -n "$out/$bench.vvp" +case="$run_case" \
    +clk_reset_edges="$clk_edges" +pclk_reset_edges="$pclk_edges" > "$log" 2>&1
  status=$?
  grep -v '\$finish called' "$log"

  if [[ $status -eq 0 ]] && grep -q "^RESET SIM PASS $run_case\$" "$log" \
      && ! grep -q 'RESET SIM FAIL\|ERROR' "$log"; then
    echo "reset_sim: case $run_case passed"
  elif grep -q 'RESET SIM FAIL unknown output' "$log"; then
    echo "reset_sim: case $run_case FAILED with an unknown output"
    [[ $result -eq 0 ]] && result=1
  else
    echo "reset_sim: case $run_case FAILED without a verdict (vvp exit $status, $log)"
    result=2
  fi
done

if [[ $result -eq 0 ]]; then
  echo "reset_sim: PASS"
else
  echo "reset_sim: FAIL"
fi
exit $result
