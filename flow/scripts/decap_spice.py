#!/usr/bin/env python3
"""Leakage and capacitance of the kit's DECAP cells, simulated from their extracted netlists."""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile
import time

SIZES = ["1", "2", "4", "6", "10"]
FLAVOURS = ["L", "R", "SL"]
CELLS = [f"DECAPx{size}_ASAP7_75t_{flavour}" for flavour in FLAVOURS for size in SIZES]
ROW_HEIGHT = 0.27

CORNERS = {
    "TT": {"models": "7nm_TT.pm", "supply": 0.7, "temperature": 25},
    "SS": {"models": "7nm_SS.pm", "supply": 0.63, "temperature": 100},
}

# AC sweep at 10 MHz, 100 MHz and 1 GHz
# The capacitance is read at 100 MHz. The two outer points must agree with it to 1 %.
AC_SWEEP = "ac dec 1 10meg 1g"
FLATNESS = 0.01

# The DC current must match the sum of the devices' own gate tunnelling currents to 2 %
AGREEMENT = 0.02

# Every gate of the tie-off must sit within 5 % of its rail, or the cell is not in its on state
GATE_MARGIN = 0.05


def fail(message):
    sys.exit(f"decap_spice: {message}")


def flavour_of(cell):
    return cell.rsplit("_", 1)[1]


# Netlist

def read_subcircuits(path):
    """Logical lines of every subcircuit in a SPICE file, by lower-case name."""
    lines = []
    with open(path) as text:
        for raw in text:
            line = raw.strip()
            if not line or line.startswith("*"):
                continue
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:].strip()
            else:
                lines.append(line)

    subcircuits = {}
    current = None
    for line in lines:
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt":
            if current is not None:
                fail(f"{path}: subcircuit {words[1]} opens inside {current}")
            current = words[1].lower()
            subcircuits[current] = [line]
        elif keyword == ".ends":
            if current is None:
                fail(f"{path}: .ends outside a subcircuit")
            subcircuits[current].append(".ends")
            current = None
        elif current is not None:
            subcircuits[current].append(line)
    if current is not None:
        fail(f"{path}: subcircuit {current} has no .ends")
    return subcircuits


def instance_master(line):
    words = [word for word in line.split() if not word.startswith("$") and "=" not in word]
    return words[-1].lower()


def collect(name, subcircuits, found):
    """A subcircuit and all that it instantiates, children first."""
    if name in found:
        return
    if name not in subcircuits:
        fail(f"subcircuit {name} is not in the netlist")
    for line in subcircuits[name][1:]:
        if line[0] in "xX":
            collect(instance_master(line), subcircuits, found)
    found[name] = subcircuits[name]


def adapt_device(line):
    # OSDI devices must be named N*. The BSIM-CMG cards have no W parameter (the width
    # comes from nfin) and ngspice stops on it, so W is dropped and the rest is kept.
    words = [word for word in line.split() if not word.lower().startswith("w=")]
    return "N" + " ".join(words)


def deck_body(cell, subcircuits):
    found = {}
    collect(cell.lower(), subcircuits, found)
    body = []
    for lines in found.values():
        for line in lines:
            body.append(adapt_device(line) if line[0] in "mM" else line)
        body.append("")

    # Devices of the cell itself, as ngspice names them after flattening
    devices = []
    for line in found[cell.lower()][1:]:
        if line[0] in "mM":
            words = line.split()
            kind = "n" if words[5].lower().startswith("n") else "p"
            devices.append((f"n.x1.n{words[0].lower()}", f"x1.{words[2].lower()}", kind))
    if not devices:
        fail(f"{cell} holds no transistor")
    return body, devices


# Deck

def write_deck(folder, cell, corner, body, devices, arguments):
    settings = CORNERS[corner]
    supply = settings["supply"]
    temperature = settings["temperature"]
    models = os.path.join(arguments.models, settings["models"])

    deck = [f"* {cell}, {corner} corner, {supply} V, {temperature} C", f".include {models}", ""]
    deck += body
    # The DC current is read at the VSS pin. The BSIM-CMG cards give every device 1 mOhm
    # source and drain resistors, so at the VDD side each Newton companion current is about
    # 700 A and a few-pA leakage is lost in rounding, while at the VSS side they are near
    # zero. For the same reason the current tolerance of the operating point is relaxed, or
    # Newton never converges and ends in gmin and source stepping.
    deck += [
        f"Vdd vdd 0 DC {supply} AC 1",
        "Vss vss 0 0",
        f"X1 vss vdd {cell}",
        f".temp {temperature}",
        ".options abstol=1e-10",
        "",
        ".control",
        f"pre_osdi {arguments.osdi}",
        "op",
        "let return_current = i(vss)",
        'echo "result current $&return_current"',
    ]
    for index, (instance, gate, kind) in enumerate(devices):
        deck += [
            f"let gate_{index} = v({gate})",
            f"let tunnel_{index} = @{instance}[igtot]",
            f'echo "result device {instance} {kind} $&gate_{index} $&tunnel_{index}"',
        ]
    deck += [
        AC_SWEEP,
        "let capacitance = real(-imag(i(vdd)) / (2 * pi * frequency))",
        "let capacitance_low = capacitance[0]",
        "let capacitance_middle = capacitance[1]",
        "let capacitance_high = capacitance[2]",
        'echo "result capacitance $&capacitance_low $&capacitance_middle $&capacitance_high"',
        "quit",
        ".endc",
        ".end",
    ]

    path = os.path.join(folder, "deck.sp")
    with open(path, "w") as text:
        text.write("\n".join(deck) + "\n")
    return path


# Simulation

def number(text, what, log):
    try:
        return float(text)
    except ValueError:
        raise RuntimeError(f"{what} '{text}' is not a number in {log}")


def simulate(cell, corner, body, devices, arguments):
    folder = os.path.join(arguments.work, f"{cell}_{corner}")
    os.makedirs(folder, exist_ok=True)
    deck = write_deck(folder, cell, corner, body, devices, arguments)
    log = os.path.join(folder, "ngspice.log")

    # One thread per ngspice, so that --jobs sets the load
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    with open(log, "w") as output:
        try:
            status = subprocess.run([arguments.ngspice, "-b", deck], cwd=folder, stdout=output,
                                    stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
        except FileNotFoundError:
            raise RuntimeError(f"ngspice not found as '{arguments.ngspice}'")
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"ngspice ran over {arguments.timeout} s, see {log}")
    with open(log) as text:
        lines = text.read().splitlines()

    errors = [line.strip() for line in lines if re.match(r"\s*(Error|ERROR)\b", line)]
    if status != 0 or errors:
        shown = "\n    ".join((errors or lines[-5:])[:8])
        raise RuntimeError(f"ngspice failed (exit {status}), see {log}:\n    {shown}")

    results = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["result"] and len(words) > 1:
            results.setdefault(words[1], []).append(words[2:])

    supply = CORNERS[corner]["supply"]
    if len(results.get("current", [])) != 1 or len(results["current"][0]) != 1:
        raise RuntimeError(f"no DC current in {log}")
    current = number(results["current"][0][0], "DC current", log)
    if current <= 0:
        raise RuntimeError(f"DC current {current:g} A is not positive in {log}")

    # Tie-off state and gate tunnelling
    reported = results.get("device", [])
    if len(reported) != len(devices):
        raise RuntimeError(f"{len(reported)} of {len(devices)} devices reported in {log}")
    tunnelling = 0.0
    for words in reported:
        if len(words) != 4:
            raise RuntimeError(f"device line '{' '.join(words)}' cannot be parsed in {log}")
        instance, kind = words[0], words[1]
        gate = number(words[2], f"gate voltage of {instance}", log)
        rail = supply if kind == "n" else 0.0
        if abs(gate - rail) > GATE_MARGIN * supply:
            raise RuntimeError(f"gate of {instance} at {gate:.4f} V, not at its rail, in {log}")
        tunnelling += abs(number(words[3], f"gate current of {instance}", log))
    if abs(current - tunnelling) > AGREEMENT * tunnelling:
        raise RuntimeError(f"DC current {current:.4g} A and gate tunnelling "
                           f"{tunnelling:.4g} A disagree in {log}")

    # Capacitance
    if len(results.get("capacitance", [])) != 1 or len(results["capacitance"][0]) != 3:
        raise RuntimeError(f"no capacitance in {log}")
    low, middle, high = (number(word, "capacitance", log) for word in results["capacitance"][0])
    if middle <= 0:
        raise RuntimeError(f"capacitance {middle:g} F is not positive in {log}")
    if max(abs(low - middle), abs(high - middle)) > FLATNESS * middle:
        raise RuntimeError(f"capacitance is not flat around 100 MHz "
                           f"({low:.4g}, {middle:.4g}, {high:.4g} F) in {log}")

    return {
        "leakage": current * supply * 1e9,
        "tunnelling": tunnelling * supply * 1e9,
        "capacitance": middle * 1e15,
    }


# Layout data

def cell_widths(platform):
    widths = {}
    for flavour in FLAVOURS:
        lef = os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        if not os.path.isfile(lef):
            fail(f"LEF {lef} not found")
        master = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master in CELLS:
                    if abs(float(words[3]) - ROW_HEIGHT) > 1e-6:
                        fail(f"{master} is {words[3]} um high in {lef}, not {ROW_HEIGHT} um")
                    widths[master] = float(words[1])
    missing = [cell for cell in CELLS if cell not in widths]
    if missing:
        fail(f"no LEF size for {', '.join(missing)}")
    return widths


def decap_counts(def_file):
    """Instances per DECAP master in the COMPONENTS section of a DEF."""
    counts = {}
    declared = None
    statement = ""
    parsed = 0
    with open(def_file) as text:
        for line in text:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            statement += " " + line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if words[:1] != ["-"] or len(words) < 3:
                fail(f"{def_file}: component entry '{' '.join(words[:4])}' cannot be parsed")
            parsed += 1
            if words[2].startswith("DECAP"):
                counts[words[2]] = counts.get(words[2], 0) + 1
        else:
            fail(f"{def_file}: no complete COMPONENTS section")
    if parsed != declared:
        fail(f"{def_file}: {parsed} components read, the header declares {declared}")
    return counts, parsed


# Report

def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(entry) for entry in column) for column in columns]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(entry.ljust(width) for entry, width in zip(row, widths)).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def ngspice_version(program):
    try:
        output = subprocess.run([program, "-v"], capture_output=True, text=True, timeout=60).stdout
    except (FileNotFoundError, subprocess.TimeoutExpired):
        fail(f"ngspice does not run as '{program}'")
    match = re.search(r"ngspice-(\S+)", output)
    if not match:
        fail(f"'{program} -v' gave no ngspice version")
    return match.group(1)


def main():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--def", dest="def_file", help="DEF whose DECAP instances are totalled")
    parser.add_argument("--work", help="folder for decks and logs (default: new folder in /tmp)")
    parser.add_argument("--jobs", type=int, default=4, help="ngspice runs at once")
    parser.add_argument("--netlists", default=os.path.join(pdk, "asap7", "netlist"))
    parser.add_argument("--models", default=os.path.join(pdk, "asap7", "models", "ngspice"))
    parser.add_argument("--osdi", default=os.path.join(pdk, "asap7", "models", "osdi", "bsimcmg.osdi"))
    parser.add_argument("--platform", default=platform, help="ASAP7 platform folder with lef/")
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--timeout", type=int, default=600, help="seconds per ngspice run")
    arguments = parser.parse_args()
    if arguments.jobs < 1:
        fail("--jobs must be at least 1")

    start = time.time()
    version = ngspice_version(arguments.ngspice)
    widths = cell_widths(arguments.platform)
    if arguments.work:
        os.makedirs(arguments.work, exist_ok=True)
    else:
        arguments.work = tempfile.mkdtemp(prefix="decap_spice_", dir="/tmp")
    arguments.work = os.path.abspath(arguments.work)

    # DECAP instances of a layout
    if arguments.def_file:
        if not os.path.isfile(arguments.def_file):
            fail(f"DEF {arguments.def_file} not found")
        counts, components = decap_counts(arguments.def_file)
        unknown = sorted(master for master in counts if master not in CELLS)
        if unknown:
            fail(f"{arguments.def_file} holds DECAP masters that are not characterized: "
                 + ", ".join(f"{master} ({counts[master]})" for master in unknown))

    # Subcircuits from the kit's netlists
    bodies = {}
    for flavour in FLAVOURS:
        netlist = os.path.join(arguments.netlists, f"asap7sc7p5t_28_{flavour}.sp")
        if not os.path.isfile(netlist):
            fail(f"netlist {netlist} not found")
        subcircuits = read_subcircuits(netlist)
        for cell in CELLS:
            if flavour_of(cell) == flavour:
                bodies[cell] = deck_body(cell, subcircuits)

    # Simulations
    results = {}
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = {}
        for cell in CELLS:
            for corner in CORNERS:
                body, devices = bodies[cell]
                runs[pool.submit(simulate, cell, corner, body, devices, arguments)] = (cell, corner)
        for run in concurrent.futures.as_completed(runs):
            cell, corner = runs[run]
            try:
                results[cell, corner] = run.result()
            except RuntimeError as error:
                failures.append(f"{cell} {corner}: {error}")
    if failures:
        failures.sort()
        shown = failures[:6] + ([f"... and {len(failures) - 6} more"] if len(failures) > 6 else [])
        fail(f"{len(failures)} of {len(runs)} runs failed\n" + "\n".join(shown))

    # Per-cell table
    report = [
        "Generated by flow/scripts/decap_spice.py",
        "",
        f"Netlists: {arguments.netlists}/asap7sc7p5t_28_{{L,R,SL}}.sp",
        f"Models: {arguments.models}, BSIM-CMG from {arguments.osdi}",
        f"Simulator: ngspice-{version}",
        f"Cell areas: LEF width times the {ROW_HEIGHT} um row height, from {arguments.platform}/lef",
        "",
        "Leakage is the DC current through the cell, read at its VSS pin, times the supply",
        "voltage. Gate tunnelling is the sum of the devices' own gate currents at the same",
        "operating point and is given as a check. Capacitance is the AC supply current at",
        "100 MHz over 2 pi f V.",
        "",
    ]
    report += table(
        ["corner", "models", "supply V", "temperature C"],
        [[name, settings["models"], f"{settings['supply']:.2f}", str(settings["temperature"])]
         for name, settings in CORNERS.items()])
    report.append("")

    rows = []
    for cell in CELLS:
        area = widths[cell] * ROW_HEIGHT
        for corner in CORNERS:
            result = results[cell, corner]
            rows.append([cell, corner, f"{area:.4f}", f"{result['leakage']:.5f}",
                         f"{result['tunnelling']:.5f}", f"{result['capacitance']:.3f}",
                         f"{result['capacitance'] / area:.2f}"])
    report += table(["cell", "corner", "area um2", "leakage nW", "gate tunnelling nW",
                     "capacitance fF", "fF/um2"], rows)

    # Totals of a layout
    if arguments.def_file:
        report += ["", f"Decap totals of {arguments.def_file} ({components} components)", ""]
        if not counts:
            report += ["No DECAP instance was found in the DEF.", ""]
        rows = []
        total = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
        for cell in CELLS:
            count = counts.get(cell, 0)
            if not count:
                continue
            values = [count, count * widths[cell] * ROW_HEIGHT,
                      count * results[cell, "TT"]["capacitance"],
                      count * results[cell, "SS"]["capacitance"],
                      count * results[cell, "TT"]["leakage"],
                      count * results[cell, "SS"]["leakage"]]
            total = [sum(pair) for pair in zip(total, values)]
            rows.append([cell] + [str(values[0])] + [f"{value:.3f}" for value in values[1:4]]
                        + [f"{value:.5f}" for value in values[4:]])
        rows.append(["total", str(total[0])] + [f"{value:.3f}" for value in total[1:4]]
                    + [f"{value:.5f}" for value in total[4:]])
        report += table(["master", "count", "area um2", "capacitance TT fF", "capacitance SS fF",
                         "leakage TT nW", "leakage SS nW"], rows)

    with open(arguments.out, "w") as text:
        text.write("\n".join(report) + "\n")

    print("\n".join(report[2:]))
    print(f"\n{len(results)} runs in {time.time() - start:.1f} s, decks in {arguments.work}")
    print(f"Report written to {arguments.out}")


if __name__ == "__main__":
    main()
