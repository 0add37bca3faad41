#!/usr/bin/env python3
"""Deliberate test bug: swap two neighbouring flops of a scan chain in a netlist, leaving the chain file as it is.

Usage: scan_reorder.py NETLIST SCAN_CHAINS CHAIN POSITION. The flops at POSITION and POSITION + 1 trade places.
"""

import os
import re
import sys


def main():
    netlist, chain_file, chain, position = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
    order = {}
    for line in open(chain_file):
        fields = line.split(maxsplit=2)
        if len(fields) == 3 and fields[0] == chain:
            order[int(fields[1])] = fields[2].strip().replace("\\", "")
    first, second, after = (order[position + offset] for offset in range(3))
    text = open(netlist).read()

    # span of each flop's SI net
    spans = {}
    for name in (first, second, after):
        instance = re.search(rf"\s\\?{re.escape(name)}\s+\(", text)
        if not instance:
            sys.exit(f"scan_reorder: no instance {name} in {netlist}")
        pin = re.compile(r"\.SI\((.*?)\)").search(text, instance.end())
        spans[name] = (pin.start(1), pin.end(1), pin[1])

    # first takes the hop ahead of the pair, second follows it, and the next flop follows second
    wanted = {second: spans[first][2], first: spans[after][2], after: spans[second][2]}
    for name in sorted(wanted, key=lambda name: spans[name][0], reverse=True):
        start, end, _ = spans[name]
        text = text[:start] + wanted[name] + text[end:]

    # replace the file rather than write into it, since a build folder may hold links to another one
    temporary = netlist + ".fault"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, netlist)
    print(f"scan_reorder: chain {chain} flops {position} and {position + 1} swapped in {netlist}")


if __name__ == "__main__":
    main()
