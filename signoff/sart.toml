include = ["signoff/sart.limits.toml", "signoff/sart.power.toml"]
design = "designs/sart.json"
patience = 4

# The routed top after the third round of its timing ECO is signed off. The databases before it are
# variants eco2, eco and base (signoff run signoff/sart.toml -D variant=eco2).
[vars]
variant = "eco3"

[files]
synth = "build/sart/results/asap7/sart/base/1_2_yosys.v"
odb = "build/sart/results/asap7/sart/$variant/6_final.odb"
gds = "build/sart/results/asap7/sart/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sart.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sart.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "sart_tile"
lef = "build/sart_tile/results/asap7/sart_tile/base/sart_tile.lef"
gds = "build/sart_tile/results/asap7/sart_tile/base/6_final.gds"
lib = { slow = "build/sart_tile/results/asap7/sart_tile/base/sart_tile_slow.lib", fast = "build/sart_tile/results/asap7/sart_tile/base/sart_tile_fast.lib", typical = "build/sart_tile/results/asap7/sart_tile/base/sart_tile_typical.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cmd_req", "u_apb.status_ack", "u_control_sync.cmd_ack", "u_control_sync.status_req"]
reason = "the four-phase command and status handshakes, each level into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clk_reset.synced", "u_pclk_reset.synced"]
reason = "each domain's synchronized reset, synchronized again in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cmd_start", "u_apb.subsets", "u_apb.iterations", "u_apb.relax"]
reason = "command and configuration, held while the request is high and taken in clk only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control_sync.status_q", "u_control_sync.cmd_accepted", "u_control_sync.cmd_toggle"]
reason = "status and the command's answer, loaded only with a new request or acknowledge, held until the pclk side has ended that handshake (a clk reset clears neither), and taken in pclk only under its synchronized level"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan data: with scan_en at 0 no SI is selected, so nothing from scan_in reaches a register in func; shift times it at 10 ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are words with at most 8 writable bits; a transfer is decoded when PSEL is first seen, because address and data hold from the setup phase through the access phase, and PREADY is registered, so PENABLE is not needed"

[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits of the register map that are 0 in every register, the identity word included"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement"

# PORT BUDGETS
# Scan ports have no functional timing of their own. In func they keep a
# quarter of the cycle on each side. In shift every port gets half of the
# 10 ns tester cycle, except scan_en, which the tester changes at the start
# of its cycle and which reaches scan_out through the output gates.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.227]
output_ns = [0.0, 0.227]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ingest_*", "image_ready", "apb_*", "scan_in*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.0]

# FAULTS
[[fault]]
patch = "faults/recip_buffer_swap_state.patch"
fails = "bench"

[[fault]]
patch = "faults/pready_in_clk_reset.patch"
fails = "bench"
