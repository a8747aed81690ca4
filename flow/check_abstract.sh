#!/bin/bash
# Usage: flow/check_abstract.sh LEF SUPPLY_LAYER
set -euo pipefail

lef=$1
supply_layer=$2

if [ ! -s "$lef" ]; then
  echo "FAIL abstract $lef is missing or empty"
  exit 1
fi

awk -v lef="$lef" -v supply_layer="$supply_layer" '
  $1 == "PIN" { pin = $2; use = ""; on_layer = 0; in_pin = 1; next }
  in_pin && $1 == "USE" { use = $2; sub(";", "", use) }
  in_pin && $1 == "LAYER" && $2 == supply_layer { on_layer = 1 }
  in_pin && $1 == "END" && $2 == pin {
    in_pin = 0
    if (use == "POWER" || use == "GROUND") {
      supplies[use]++
      if (!on_layer) { missing = missing " " pin }
    } else {
      signals++
    }
  }
  $1 == "OBS" { in_obs = 1 }
  in_obs && $1 == "LAYER" { obstructed = obstructed " " $2 }
  in_obs && $1 == "END" { in_obs = 0 }
  END {
    status = 0
    if (!supplies["POWER"] || !supplies["GROUND"]) {
      printf "FAIL abstract %s has %d power and %d ground pins\n", lef, supplies["POWER"], supplies["GROUND"]
      status = 1
    }
    if (missing != "") {
      printf "FAIL abstract %s has supply pins without a shape on %s:%s\n", lef, supply_layer, missing
      status = 1
    }
    if (status == 0) {
      printf "ok abstract %s: %d signal pins, %d power and %d ground pins on %s, obstructions on%s\n", \
        lef, signals, supplies["POWER"], supplies["GROUND"], supply_layer, obstructed
    }
    exit status
  }
' "$lef"
