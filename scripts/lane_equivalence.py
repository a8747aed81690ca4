#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANE = ROOT / "rtl" / "sart_lane.sv"
CONTROL = ROOT / "rtl" / "sart_tile_control.sv"
PROOF_SECONDS = 240
STAGE_FLAGS = ["begin_x3", "first_x3", "up_x3", "down_x3", "inside_x4", "flush_x4"]
BANK_PINS = ["rclk", "wclk", "ren_in", "raddr_in", "rdata_out", "wen_in", "waddr_in", "wdata_in", "wmask_in"]

# MUTANTS
# Each is one edit of the lane's text, with its harness and the environment that the proof may assume.
# sart_lane_equivalence compares every lane output and every enabled bank access. sart_lane_observed
# runs both lanes under the tile control with a ray-bank model each, and compares only the results that
# the tile uses, for mutants that change a bank access.
MUTANTS = {
    "write_gate_open": {
        "old": "    .enable    (write_load),\n    .reset     (reset),\n    .scan_en   (scan_en),",
        "new": "    .enable    (write_load),\n    .reset     (reset),\n    .scan_en   (1'b1),",
        "harness": "sart_lane_equivalence",
        "reset_cycles": 1,
        "quiet_cycles": 0,
    },
    "flush_reset_high": {
        "old": "      flush_x4  <= 1'b0;",
        "new": "      flush_x4  <= 1'b1;",
        "harness": "sart_lane_observed",
        "reset_cycles": 16,
        "quiet_cycles": 16,
    },
    "step_reset_high": {
        "old": "      up_x2       <= 1'b0;",
        "new": "      up_x2       <= 1'b1;",
        "harness": "sart_lane_observed",
        "reset_cycles": 16,
        "quiet_cycles": 16,
        "seconds": 600,
    },
    "read_ahead_stuck": {
        "old": "      read_next     = begin_x1 | first_x1 | step_up | step_down;",
        "new": "      read_next     = 1'b1;",
        "harness": "sart_lane_observed",
        "reset_cycles": 16,
        "quiet_cycles": 16,
    },
    "read_above_lost": {
        "old": "      read_bin_next = (first_x1 | step_up) ? bin_above : bin;",
        "new": "      read_bin_next = bin;",
        "harness": "sart_lane_observed",
        "reset_cycles": 16,
        "quiet_cycles": 16,
    },
    # The tile control's busy enable stuck at 1 makes forward_busy equal to forward and backward_busy
    # its inverse, so every lane sees this edit.
    "busy_open": {
        "edits": [("    .enable    (forward_busy | backward_busy),", "    .enable    (1'b1),"),
                  ("    .enable    (forward_busy),", "    .enable    (forward),"),
                  ("    .enable    (backward_busy),", "    .enable    (!forward),")],
        "harness": "sart_lane_observed",
        "reset_cycles": 16,
        "quiet_cycles": 16,
        "voxel_pipe": 1,
    },
    "write_gate_shut": {
        "old": "    .enable    (write_load),",
        "new": "    .enable    (1'b0),",
        "harness": "sart_lane_equivalence",
        "reset_cycles": 1,
        "quiet_cycles": 0,
    },
}


def mutate(text, mutant):
    for old, new in mutant.get("edits", [(mutant.get("old"), mutant.get("new"))]):
        if text.count(old) != 1:
            sys.exit("lane_equivalence: the edit does not match the lane exactly once")
        text = text.replace(old, new)
    return text.replace("module sart_lane\n", "module sart_lane_mutant\n", 1)


# The kit's gate latches its enable while the clock is low. Every enable of the lane comes from registers
# or pins that change only after the rising edge, so a register behind a gate is a register with that
# enable. The proof then runs on one clock, with the gate's reset and scan inputs kept in the enable.
def gates_to_enables(text):
    for indent, name, body in re.findall(r"\n( +)sart_clock_gate\s+(\w+)\s*\((.*?)\n\1\);", text, re.S):
        pins = {pin: value.strip() for pin, value in re.findall(r"\.(\w+)\s*\((.*)\)", body)}
        clock = pins["gated_clk"]
        enable = f"({pins['enable']}) | ({pins['reset']}) | ({pins['scan_en']})"
        text = re.sub(rf"\n{indent}sart_clock_gate\s+{name}\s*\(.*?\n{indent}\);",
                      f"\n{indent}wire {clock}_open = {enable};", text, count=1, flags=re.S)
        text = text.replace(f"always_ff @(posedge {clock}) begin", f"always_ff @(posedge clk) if ({clock}_open) begin")
        if f"posedge {clock}" in text:
            sys.exit(f"lane_equivalence: a register on {clock} was not converted")
    return text


def run(command, log):
    with open(log, "w") as output:
        return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=log.parent).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    mutant = MUTANTS[args.mutant]
    if not 1 <= mutant["reset_cycles"] < 255 or not 0 <= mutant["quiet_cycles"] < 255:
        sys.exit("lane_equivalence: the harness counts reset and quiet cycles to 254")
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # SOURCES
    lane = LANE.read_text()
    (out / "gold.sv").write_text(gates_to_enables(lane))
    (out / "mutant.sv").write_text(gates_to_enables(mutate(lane, mutant)))
    observed = mutant["harness"] == "sart_lane_observed"
    sources = "gold.sv mutant.sv"
    tops = "--top sart_lane --top sart_lane_mutant"
    if observed:
        (out / "control.sv").write_text(gates_to_enables(CONTROL.read_text()))
        sources += " control.sv"
        tops += " --top sart_tile_control"
    (out / "bank_box.v").write_text(
        "(* blackbox *)\n"
        "module fakeregfile_128x64 (input rclk, input wclk, input ren_in, input [6:0] raddr_in,\n"
        "  output [63:0] rdata_out, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in,\n"
        "  input [63:0] wmask_in);\n"
        "endmodule\n")

    # BANK PINS TO PORTS
    rtl = ROOT / "rtl"
    lines = [
        "read_verilog -sv -lib bank_box.v",
        f"read_slang {tops} --ignore-assertions -I{rtl} {rtl}/sart_pkg.sv "
        f"{rtl}/sart_carry_save_product.sv {rtl}/sart_ray_bank.sv {sources}",
        "proc",
        "flatten -nocleanup",
        "opt_clean",
        "expose -evert sart_lane/t:fakeregfile_128x64 sart_lane_mutant/t:fakeregfile_128x64",
    ]
    # The stage flags tell the observed harness in which cycles a lane takes the word that its bank returned.
    if observed:
        lines.append("expose " + " ".join(f"{module}/w:{flag}" for module in ["sart_lane", "sart_lane_mutant"]
                                          for flag in STAGE_FLAGS))
        lines.append("expose sart_tile_control/w:stage_voxel")
    for module in ["sart_lane", "sart_lane_mutant"]:
        lines.append(f"cd {module}")
        for pin in BANK_PINS:
            lines.append(f"rename u_bank.u_macro.{pin} bank_{pin.rsplit('_', 1)[0] if '_' in pin else pin}")
        lines.append("cd ..")
    lines.append("write_verilog -noattr lanes.v")
    (out / "lanes.ys").write_text("\n".join(lines) + "\n")
    if run(["yosys", "-q", "lanes.ys"], out / "lanes.log") != 0:
        sys.exit(f"lane_equivalence: FAIL {args.mutant}, the lanes do not read, see {out / 'lanes.log'}")

    # MITER
    miter = [
        "read -formal lanes.v",
        f"read -formal {ROOT / 'tb' / (mutant['harness'] + '.sv')}",
        f"chparam -set RESET_CYCLES {mutant['reset_cycles']} -set QUIET_CYCLES {mutant['quiet_cycles']} "
        + (f"-set VOXEL_PIPE {mutant.get('voxel_pipe', 0)} " if observed else "") + mutant["harness"],
        f"prep -top {mutant['harness']}",
        "setundef -zero -init",
        "async2sync",
        "chformal -assume -early",
        "formalff -setundef -clk2ff -ff2anyinit -hierarchy",
        "chformal -live -fair -cover -remove",
        "flatten",
        "setundef -undriven -anyseq",
        "opt -full",
        "techmap",
        "opt -fast",
        "formalff -clk2ff -ff2anyinit",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "write_aiger -I -B -zinit -no-startoffset miter.aig",
    ]
    (out / "miter.ys").write_text("\n".join(miter) + "\n")
    if run(["yosys", "-q", "miter.ys"], out / "miter.log") != 0:
        sys.exit(f"lane_equivalence: FAIL {args.mutant}, no miter, see {out / 'miter.log'}")

    # PROOF
    # Signal correspondence merges the registers that the mutant leaves equal, then the remaining
    # miter is proved by induction or property-directed reachability, or refuted by bounded search.
    proof = out / "proof.log"
    run(["yosys-abc", "-c", "read_aiger miter.aig; fold; strash; scorr; print_stats; "
         f"dprove -r -m -j -F 2 -V 0 -A 8 -E 500 -T {mutant.get('seconds', PROOF_SECONDS)}"], proof)
    result = proof.read_text()
    if "UNSATISFIABLE" in result or "Networks are equivalent" in result:
        print(f"lane_equivalence: {args.mutant} changes no lane output {'that the tile uses' if observed else 'and no enabled bank access'}")
        return 0
    if "not equivalent" in result or "NOT EQUIVALENT" in result:
        print(f"lane_equivalence: FAIL {args.mutant} is not equivalent, see {proof}")
    else:
        print(f"lane_equivalence: FAIL {args.mutant} undecided, see {proof}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
