#!/usr/bin/env python3
import re
import sys

BUFFERS = ("BUF", "HB")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^ *([A-Za-z_]\w*) +(\\\S+ |[A-Za-z_]\w*) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^(){}]*)\)")


def plain(name):
    return name.strip().replace("\\", "")


if len(sys.argv) != 5:
    sys.exit("usage: break_scan_chain.py NETLIST CHAINS_TSV CHAIN OUTPUT")
netlist_path, table_path, chain, output_path = sys.argv[1:]

# CHAIN END
last = None
with open(table_path) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == chain:
            last = plain(fields[4])
if last is None:
    sys.exit(f"break_scan_chain: chain {chain} is not in {table_path}")

# INSTANCES
text = open(netlist_path).read()
instances = {}
drivers = {}
for match in INSTANCE.finditer(text):
    cell, name = match.group(1), plain(match.group(2))
    pins = {}
    for pin in PIN.finditer(match.group(3)):
        pins[pin.group(1)] = pin
        if pin.group(1) in OUTPUT_PINS:
            drivers[pin.group(2).strip()] = name
    instances[name] = (cell, match, pins)
if last not in instances:
    sys.exit(f"break_scan_chain: {last} is not in {netlist_path}")

# PREVIOUS FLOP
# Walk back from the last flop's scan input through the buffers that repair put into the chain.
cell, match, pins = instances[last]
net = pins["SI"].group(2).strip()
previous = drivers.get(net)
while previous is not None and instances[previous][0].startswith(BUFFERS):
    net = instances[previous][2]["A"].group(2).strip()
    previous = drivers.get(net)
if previous is None or not instances[previous][0].startswith("SDFH"):
    sys.exit(f"break_scan_chain: no scan flop drives the scan input of {last}")

# BYPASS
# The last flop takes the scan input of the flop before it, so the chain loses one flop.
bypass = instances[previous][2]["SI"].group(2)
si = pins["SI"]
start = match.start(3) + si.start(2)
end = match.start(3) + si.end(2)
with open(output_path, "w") as output:
    output.write(text[:start] + bypass + text[end:])
print(f"break_scan_chain: chain {chain}, {last} now shifts from {bypass.strip()}, bypassing {previous}")
