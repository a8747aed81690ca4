read_db $::env(VIEW_DB)

# PHYSICAL NETLIST
# Every instance, fill, taps and decaps included, with the supply connections. The logical netlist
# is the flow's own 6_final.v, which leaves the physical-only cells out.
write_verilog -include_pwr_gnd $::env(NETLIST)
