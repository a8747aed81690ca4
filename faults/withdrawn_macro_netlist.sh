#!/usr/bin/env bash
set -euo pipefail

# Write by a relative path, because the fault runs in a copy of the project and its build
netlist=build/sart_tile/results/asap7/sart_tile/base/1_2_yosys.v
stub=$(mktemp --suffix=.v)
trap 'rm -f "$stub"' EXIT

cat > "$stub" <<'VERILOG'
(* blackbox *)
module fakeram_256x128 (
  input          clk,
  input          ce_in,
  input          we_in,
  input  [7:0]   addr_in,
  input  [127:0] wd_in,
  output [127:0] rd_out
);
endmodule
VERILOG

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/sart_tile.json)
yosys -q -p "read_verilog -sv -lib $stub models/fakeram_256x64.sv models/fakeregfile_128x64.sv tb/asap7_icg.sv; \
  read_slang --top sart_tile --ignore-assertions $files; hierarchy -top sart_tile; proc; flatten; opt_clean; \
  write_verilog -noattr $netlist"
