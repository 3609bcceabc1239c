#!/usr/bin/env python3
"""Deliberate scan fault: a copy of the netlist in which one chain skips one flop.

The scan input of the cell after the chosen one is connected to the chosen cell's own scan
input, so the chain becomes one cell shorter and its polarity flips.
"""
import re
import sys


def listed_cell(listing_path, chain, position):
    with open(listing_path) as listing:
        next(listing)
        for line in listing:
            fields = line.rstrip("\n").split("\t")
            if int(fields[0]) == chain and int(fields[1]) == position:
                return fields[2].replace("\\[", "[").replace("\\]", "]")
    sys.exit(f"chain {chain} has no cell at position {position} in {listing_path}")


def scan_input(netlist, cell):
    name = re.escape(cell)
    start = re.search(rf"^\s*SDF\w+\s+(?:\\{name} |{name}\s)", netlist, re.M)
    if not start:
        sys.exit(f"scan cell {cell} not found in the netlist")
    end = netlist.index(");", start.end())
    pin = re.compile(r"\.SI\((.*?)\)").search(netlist, start.end(), end)
    if not pin:
        sys.exit(f"scan cell {cell} has no SI connection")
    return pin


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: scan_skip_flop.py NETLIST LISTING CHAIN POSITION OUTPUT")
    netlist_path, listing_path, chain, position, output_path = sys.argv[1:]
    chain = int(chain)
    position = int(position)

    skipped = listed_cell(listing_path, chain, position)
    following = listed_cell(listing_path, chain, position + 1)
    with open(netlist_path) as source:
        netlist = source.read()

    source_net = scan_input(netlist, skipped).group(1)
    pin = scan_input(netlist, following)
    netlist = netlist[:pin.start(1)] + source_net + netlist[pin.end(1):]

    with open(output_path, "w") as output:
        output.write(netlist)
    print(f"chain {chain}: {following} now takes SI from {source_net.strip()}, skipping {skipped}")


if __name__ == "__main__":
    main()
