#!/usr/bin/env python3
"""Ground the coupling capacitors on the tile boundary of a SPEF for flat timing.

Usage: flat_spef.py tile|top IN OUT

Flat timing reads the top's SPEF and, under each tile instance, the tile's SPEF (read_spef -path).
A tile's ports and the top's pins on the tile are then hierarchical pins, and OpenSTA drops every
coupling capacitor that has such a node at one end, while a grounded capacitor on the same node is
kept. On run r22 that took 13 of the 15.8 fF off u_tile[4]'s img_data[89] output net, so flat
timing drove 3.7 fF from the output buffer where the tile's own timing drives 17.3 fF, and read the
hold of that output's path at FF at -4.9 ps, against +26.2 ps with the capacitors kept.

OpenSTA times coupling capacitors as grounded, on the node of the net in whose section they stand,
so each one that touches the boundary is written as a grounded capacitor on that node, and nothing
else changes. In the tile's SPEF the boundary nodes are the ports; in the top's, the pins of the
instances whose cell is sart_tile.
"""

import re
import sys


def boundary_instances(path):
    """Name-map ids of the instances whose cell is sart_tile, from the *CONN sections."""
    ids = set()
    with open(path) as spef:
        for line in spef:
            if line.startswith("*I ") and line.rstrip().endswith("*D sart_tile"):
                node = line.split()[1]
                ids.add(node.split(":", 1)[0])
    return ids


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("tile", "top"):
        sys.exit(__doc__.strip().splitlines()[2])
    level, source, target = sys.argv[1:]

    tiles = boundary_instances(source) if level == "top" else set()
    if level == "top" and not tiles:
        sys.exit(f"flat_spef: no instance of sart_tile in {source}")

    def on_boundary(node):
        if level == "tile":
            # A port's node is its bare name; internal nodes and instance pins start with '*'.
            return not node.startswith("*")
        return ":" in node and node.split(":", 1)[0] in tiles

    nets = 0
    couplings = 0
    grounded = 0
    section = None
    net = None
    own = set()
    with open(source) as spef, open(target, "w") as out:
        for number, line in enumerate(spef, 1):
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"flat_spef: {source} line {number}: unparsed *D_NET: {line.strip()}")
                net = fields[1]
                own = set()
                section = None
                nets += 1
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "conn" and line[:3] in ("*P ", "*I "):
                own.add(line.split()[1])
            elif section == "cap" and line.strip():
                fields = line.split()
                if len(fields) == 4:
                    couplings += 1
                    first, second = fields[1], fields[2]
                    if on_boundary(first) or on_boundary(second):
                        mine = [node for node in (first, second)
                                if node in own or node.startswith(net + ":")]
                        if len(mine) != 1:
                            sys.exit(f"flat_spef: {source} line {number}: a coupling capacitor with "
                                     f"{len(mine)} nodes in net {net}: {line.strip()}")
                        line = f"{fields[0]} {mine[0]} {fields[3]}\n"
                        grounded += 1
                elif len(fields) != 3:
                    sys.exit(f"flat_spef: {source} line {number}: unparsed capacitor: {line.strip()}")
            out.write(line)

    if nets == 0:
        sys.exit(f"flat_spef: no *D_NET in {source}")
    print(f"flat_spef {level}: {nets} nets, {couplings} coupling capacitors, "
          f"{grounded} on the boundary written as grounded, in {target}")


if __name__ == "__main__":
    main()
