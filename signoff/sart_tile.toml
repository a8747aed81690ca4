include = "signoff/sart_tile.limits.toml"
design = "designs/sart_tile.json"
patience = 2

[files]
synth = "build/sart_tile/results/asap7/sart_tile/base/1_2_yosys.v"
odb = "build/sart_tile/results/asap7/sart_tile/base/6_final.odb"
gds = "build/sart_tile/results/asap7/sart_tile/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sart_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sart_tile.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# PORT BUDGETS
# Every tile pin is registered just inside the edge, so 60 % of the cycle is
# left to the top's register and spine wire, and about 360 ps to the tile.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5454]
output_ns = [0.0, 0.5454]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's reset arrives registered from the top and has no synchronizer to bypass, so test_mode is read only at the top; the pin stays for the tile interface"

# FAULTS
[[fault]]
patch = "faults/image_bank_select_late.patch"
fails = "bench"

[[fault]]
patch = "faults/flush_spacing.patch"
fails = "bench"

[[fault]]
name = "withdrawn_macro"
patch = "faults/withdrawn_macro.patch"
build = "faults/withdrawn_macro_netlist.sh"
command = "make check-withdrawn"
says = "name fakeram_256x128"
needs = ["build/sart_tile/results/asap7/sart_tile/base/1_2_yosys.v", "build/sart_tile/results/asap7/sart_tile/base/3_place.odb.v", "build/sart_tile/results/asap7/sart_tile/base/3_place.odb.def"]
