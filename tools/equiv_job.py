#!/usr/bin/env python3
"""Job file for one eqcheck proof of ssu."""
import argparse
import json


def quoted_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--golden", required=True)
parser.add_argument("--candidate", required=True)
parser.add_argument("--rtl", action="store_true", help="the golden is the reference that gatesyn ref wrote")
parser.add_argument("--liberty", action="append", default=[])
parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
parser.add_argument("--report", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--wall", type=int, default=420)
parser.add_argument("--design", default="design.json")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.design) as design_file:
    design = json.load(design_file)

lines = [
    "input_paths:",
    f"  - {quoted_list([args.golden])}",
    f"  - {quoted_list([args.candidate])}",
    f"verilog_design1_top: {design['top']}",
    f"verilog_design2_top: {design['top']}",
    f"liberty_files: {quoted_list(args.liberty)}",
]

# Registers are free rather than paired, because the lockup latches of the scan chains have no
# partner. The pass then says that every power-up of the candidate acts as one of the golden.
lines.append("mode: replace")

if args.rtl:
    lines += [
        "golden_x: free",
        "coarse_cells: true",
        "clock_gates: as_enables",
    ]

# Every clock is listed. Several clocks need the control rule off, so glitches and crossings
# are left to timing and simulation.
lines += [
    f"clock: {quoted_list(clock['port'] for clock in design['clocks'])}",
    "control_rule: off",
]

if args.constant:
    held = ", ".join(constant.replace("=", ": ") for constant in args.constant)
    lines.append(f"constants: {{{held}}}")

lines += [
    f"threads: {args.threads}",
    f"budget_wall_s: {args.wall}",
    f"report_json: {args.report}",
]

with open(args.output, "w") as job:
    job.write("\n".join(lines) + "\n")
