#!/bin/bash
# Usage: flow/handoff_manifest.sh HANDOFF_DIR FILE=ORIGIN[+ORIGIN]... > manifest.tsv
set -euo pipefail

handoff_dir=$1
shift
root=$(git rev-parse --show-toplevel)

echo "# commit $(git rev-parse HEAD)$(git diff --quiet HEAD -- . 2>/dev/null || echo ' with local changes')"
echo "# written $(date -u +%Y-%m-%dT%H:%M:%SZ)"
echo "# The ASAP7 extraction rules have one RC corner, so each level has one SPEF, which serves its slow, fast and typical views."
printf 'file\tbytes\tsha256\trun\torigin\tcontents\n'

status=0
for entry in "$@"; do
  file=${entry%%=*}
  origins=${entry#*=}
  path=$handoff_dir/$file
  if [ ! -s "$path" ]; then
    echo "error: $path is missing or empty" >&2
    status=1
    continue
  fi

  # Origins relative to the checkout, and the run that each comes from
  relative=""
  runs=""
  for origin in ${origins//+/ }; do
    relative="$relative${relative:+ + }$(realpath -m -s --relative-to="$root" "$origin")"
    if [[ $origin =~ /results/asap7/([^/]+)/([^/]+)/ ]]; then
      runs="${BASH_REMATCH[1]}/${BASH_REMATCH[2]}"
    fi
  done

  case $file in
    *.gds) contents="layout, fill included" ;;
    *.lef) contents="abstract: signal and supply pins, one obstruction per occupied layer" ;;
    *_hold.lib)
      corner=${file%_hold.lib}
      contents="hold view (min paths) at the ${corner##*_} corner: the timing model with its outputs' arcs moved to the block's earliest paths" ;;
    sart_slow.lib|sart_fast.lib|sart_typical.lib)
      corner=${file%.lib}
      contents="setup view (max paths) at the ${corner##*_} corner, written in a session with that corner only, propagated clocks and SPEF, calibrated at the ports against the routed block" ;;
    *_slow.lib|*_fast.lib|*_typical.lib)
      corner=${file%.lib}
      contents="timing model at the ${corner##*_} corner, written in a session with that corner only, propagated clocks and SPEF" ;;
    *_physical.v) contents="netlist with every instance and the supply connections (write_verilog -include_pwr_gnd)" ;;
    *.v) contents="netlist without physical-only cells or supply connections (the flow's write_verilog -remove_cells)" ;;
    *.spef) contents="parasitics of the routed layout, the one RC corner" ;;
    *_final.sdc) contents="constraints as the flow's final stage wrote them" ;;
    *.sdc) mode=${file%.sdc}; contents="constraints of mode ${mode##*.}, as committed" ;;
    *) contents="" ;;
  esac

  bytes=$(stat -c %s "$path")
  sum=$(sha256sum "$path" | cut -d' ' -f1)
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$file" "$bytes" "$sum" "${runs:-checkout}" "$relative" "$contents"
done
exit $status
