include = ["signoff/sart.limits.toml", "signoff/sart.power.toml"]
design = "designs/sart.json"
patience = 4

[files]
synth = "build/sart/results/asap7/sart/base/1_2_yosys.v"
odb = "build/sart/results/asap7/sart/base/6_final.odb"
gds = "build/sart/results/asap7/sart/base/6_final.gds"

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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after placement"

# PORT BUDGETS
# Scan ports have no functional timing of their own. In func they keep a
# quarter of the cycle on each side, and in shift every port gets half of
# the 10 ns tester cycle.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.227]
output_ns = [0.0, 0.227]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
