#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

from lane_equivalence import gates_to_enables, run

ROOT = Path(__file__).resolve().parent.parent
CONTROL = ROOT / "rtl" / "sart_tile_control.sv"
RECIP = ROOT / "rtl" / "sart_recip_store.sv"
VOXEL = ROOT / "rtl" / "sart_voxel_pipe.sv"
PROOF_SECONDS = 240
MACRO_PINS = {"ce_in": "ce", "we_in": "we", "addr_in": "addr", "rd_out": "rd", "wd_in": "wd", "clk": "clk"}

# MUTANTS
# Each is one edit of the tile control or the reciprocal store. Both copies run under the harness
# sart_tile_observed, which compares what the rest of the tile takes from them. A mutant of the busy
# enables changes only clock gates of the lanes and the voxel pipeline, so its proof adds the voxel
# pipeline under sart_voxel_observed and the lanes under the lane proof of the same edit.
MUTANTS = {
    "busy_stuck": {
        "file": CONTROL,
        "old": "  assign busy = start_backward | scanning | (|stage_valid);",
        "new": "  assign busy = start_backward | scanning | 1'b1;",
        "busy_used": 0,
        "voxel_pipe": True,
        "lane": "busy_open",
    },
    "active_reset_high": {
        "file": CONTROL,
        "old": "      active_buffer <= 1'b0;",
        "new": "      active_buffer <= 1'b1;",
        "busy_used": 1,
    },
    "buffer1_read_stuck": {
        "file": RECIP,
        "old": "    assign buffer_read  = reading && active == 1'(b);",
        "new": "    assign buffer_read  = b == 1 ? 1'b1 : reading && active == 1'(b);",
        "busy_used": 1,
    },
    "buffer0_read_lost": {
        "file": RECIP,
        "old": "    assign buffer_read  = reading && active == 1'(b);",
        "new": "    assign buffer_read  = b == 0 ? 1'b0 : reading && active == 1'(b);",
        "busy_used": 1,
    },
}
RESET_CYCLES = 16
QUIET_CYCLES = 16


def mutant_copy(path, mutant):
    text = path.read_text()
    if path == mutant["file"]:
        if text.count(mutant["old"]) != 1:
            sys.exit(f"tile_equivalence: the edit does not match {path.name} exactly once")
        text = text.replace(mutant["old"], mutant["new"])
    module = path.stem
    renamed = text.replace(f"module {module} (", f"module {module}_mutant (", 1).replace(
        f"module {module}\n", f"module {module}_mutant\n", 1)
    if renamed == text:
        sys.exit(f"tile_equivalence: no module renamed in {path.name}")
    return renamed


def prove(name, harness, parameters, out, seconds):
    out.mkdir(parents=True, exist_ok=True)
    settings = " ".join(f"-set {key} {value}" for key, value in parameters.items())
    miter = [
        f"read -formal {out.parent / 'units.v'}",
        f"read -formal {ROOT / 'tb' / (harness + '.sv')}",
        f"chparam {settings} {harness}",
        f"prep -top {harness}",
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
        print(f"tile_equivalence: FAIL {name}, no miter for {harness}, see {out / 'miter.log'}")
        return False

    proof = out / "proof.log"
    run(["yosys-abc", "-c", "read_aiger miter.aig; fold; strash; scorr; print_stats; "
         f"dprove -r -m -j -F 2 -V 0 -A 8 -E 500 -T {seconds}"], proof)
    result = proof.read_text()
    if "UNSATISFIABLE" in result or "Networks are equivalent" in result:
        return True
    if "not equivalent" in result or "NOT EQUIVALENT" in result:
        print(f"tile_equivalence: FAIL {name} is not equivalent under {harness}, see {proof}")
    else:
        print(f"tile_equivalence: FAIL {name} undecided under {harness}, see {proof}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    mutant = MUTANTS[args.mutant]
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # SOURCES
    (out / "control.sv").write_text(gates_to_enables(CONTROL.read_text()))
    (out / "control_mutant.sv").write_text(gates_to_enables(mutant_copy(CONTROL, mutant)))
    (out / "recip.sv").write_text(RECIP.read_text())
    (out / "recip_mutant.sv").write_text(mutant_copy(RECIP, mutant))
    (out / "voxel.sv").write_text(gates_to_enables(VOXEL.read_text()))
    (out / "macro_box.v").write_text(
        "(* blackbox *)\n"
        "module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in,\n"
        "  input [63:0] wd_in, output [63:0] rd_out);\n"
        "endmodule\n")

    # MACRO PINS TO PORTS
    rtl = ROOT / "rtl"
    stores = ["sart_recip_store", "sart_recip_store_mutant"]
    lines = [
        "read_verilog -sv -lib macro_box.v",
        "read_slang --top sart_tile_control --top sart_tile_control_mutant --top sart_recip_store "
        f"--top sart_recip_store_mutant --top sart_voxel_pipe --ignore-assertions -I{rtl} {rtl}/sart_pkg.sv "
        f"{rtl}/sart_sram_pair.sv {rtl}/sart_carry_save_product.sv "
        "control.sv control_mutant.sv recip.sv recip_mutant.sv voxel.sv",
        "proc",
        "flatten -nocleanup",
        "opt_clean",
        "expose -evert " + " ".join(f"{store}/t:fakeram_256x64" for store in stores),
        # The stage tokens tell the harnesses in which cycles the voxel pipeline takes a column and a word.
        "expose sart_tile_control/w:stage_voxel",
    ]
    for store in stores:
        lines.append(f"cd {store}")
        for buffer in range(2):
            for half in ["low", "high"]:
                for pin, port in MACRO_PINS.items():
                    lines.append(f"rename \\g_buffer[{buffer}].u_buffer.u_{half}.{pin} buffer{buffer}_{half}_{port}")
        lines.append("cd ..")
    lines.append("write_verilog -noattr units.v")
    (out / "units.ys").write_text("\n".join(lines) + "\n")
    if run(["yosys", "-q", "units.ys"], out / "units.log") != 0:
        sys.exit(f"tile_equivalence: FAIL {args.mutant}, the sources do not read, see {out / 'units.log'}")

    # PROOFS
    seconds = mutant.get("seconds", PROOF_SECONDS)
    steps = [("sart_tile_observed", {"RESET_CYCLES": RESET_CYCLES, "QUIET_CYCLES": QUIET_CYCLES,
                                     "BUSY_USED": mutant["busy_used"]})]
    if mutant.get("voxel_pipe"):
        steps.append(("sart_voxel_observed", {"RESET_CYCLES": RESET_CYCLES, "QUIET_CYCLES": QUIET_CYCLES}))
    proved = True
    for harness, parameters in steps:
        if prove(args.mutant, harness, parameters, out / harness, seconds):
            if len(steps) > 1:
                print(f"tile_equivalence: {args.mutant} changes nothing that {harness} compares")
        else:
            proved = False
    if mutant.get("lane"):
        lane = subprocess.run([sys.executable, str(ROOT / "scripts" / "lane_equivalence.py"), mutant["lane"],
                               str(out / "lanes")], capture_output=True, text=True)
        print(lane.stdout + lane.stderr, end="")
        proved &= lane.returncode == 0
    if proved:
        print(f"tile_equivalence: {args.mutant} changes no result that the tile uses")
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
