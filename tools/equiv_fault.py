#!/usr/bin/env python3
"""Copy of a netlist with the logic gate behind an output port turned from AND to OR, or back."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--port", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.netlist) as netlist:
    text = netlist.read()

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
swaps = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND"}

drivers = {}
for match in instance_pattern.finditer(text):
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
    for pin in ("Y", "QN", "Q", "GCLK"):
        if pin in pins:
            drivers[pins[pin]] = (match, pins)

# Back from the port over buffers and inverters
net = args.port
while True:
    if net not in drivers:
        sys.exit(f"equiv_fault: nothing drives {net}")
    match, pins = drivers[net]
    cell = match.group(1)
    if re.match(r"(BUF|INV|HB)", cell):
        net = pins["A"]
        continue
    gate = re.match(r"(N?AND|N?OR)(2x.*)$", cell)
    if not gate:
        sys.exit(f"equiv_fault: {net} comes from {cell}, which has no twin to swap with")
    break

spoiled = swaps[gate.group(1)] + gate.group(2)
with open(args.output, "w") as output:
    output.write(text[:match.start(1)] + spoiled + text[match.end(1):])
print(f"{match.group(2).strip()} before {args.port}: {cell} replaced by {spoiled}")
