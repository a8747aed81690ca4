#!/usr/bin/env bash
set -uo pipefail

withdrawn=fakeram_256x128
python=${PYTHON_EXE:-python3}

if [[ $# -eq 0 ]]; then
  echo "usage: check_withdrawn.sh NETLIST|DEF|GDS ..." >&2
  exit 1
fi

# GDS CELL NAMES
gds_cells() {
  "$python" - "$1" "$withdrawn" <<'PY'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
names = [cell.name for cell in layout.each_cell()]
hits = [name for name in names if sys.argv[2] in name]
print(f"{len(names)} cells")
for name in hits:
    print(f"cell {name}")
sys.exit(1 if hits else 0)
PY
}

failed=0
for file in "$@"; do
  if [[ ! -f $file || ! -r $file ]]; then
    echo "FAIL $file: missing or unreadable"
    failed=1
    continue
  fi

  case $file in
    *.gds | *.gds2 | *.gds.gz | *.oas)
      if ! cells=$(gds_cells "$file"); then
        if [[ $cells == *"cell "* ]]; then
          echo "FAIL $file (layout, $(head -1 <<<"$cells")): withdrawn cell found"
          grep '^cell ' <<<"$cells"
        else
          echo "FAIL $file: layout could not be read"
        fi
        failed=1
        continue
      fi
      hits=$(grep -a -c "$withdrawn" "$file")
      kind="layout, $cells, raw bytes"
      ;;
    *.gz)
      if ! gzip -t "$file" 2>/dev/null; then
        echo "FAIL $file: not a readable gzip file"
        failed=1
        continue
      fi
      hits=$(zcat "$file" | grep -c "$withdrawn")
      kind="compressed text"
      ;;
    *)
      hits=$(grep -c "$withdrawn" "$file")
      kind="text"
      ;;
  esac

  if [[ $hits -ne 0 ]]; then
    echo "FAIL $file ($kind): $hits lines name $withdrawn"
    grep -a -n -m 5 "$withdrawn" "$file" | cut -c1-160
    failed=1
  else
    echo "ok   $file ($kind): no $withdrawn"
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "check_withdrawn: FAIL"
  exit 1
fi
echo "check_withdrawn: $# files clean"
