#!/usr/bin/env python3
"""Power of one run by group and by unit, from a per-instance power table."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

UNITS = ["ingress", "admission", "freemap", "queue", "scheduler", "sram_data",
         "sram_link", "staging", "lanes", "config", "bist", "reset_sync"]
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
BUFFER_INPUTS = {"A"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
SPARE = "spare_"
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"POWER TABLE FAIL {message}")
    sys.exit(1)


def read_instances(path):
    rows = []
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not text or text[0].split("\t") != ["instance", "cell", "internal_w",
                                           "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: header is not instance, cell, internal_w, switching_w, leakage_w, total_w")
    for number, line in enumerate(text[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, expected 6")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: a power field is not a number")
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
            fail(f"{path}:{number}: total is not internal + switching + leakage")
        rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_netlist(path):
    """Map each net to the instance driving it, and each instance to its pins."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    body = re.sub(r"//[^\n]*", "", text)
    driver = {}
    pins = {}
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for chunk in body.split(";"):
        found = statement.match(chunk)
        if not found or found.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name = found.group(1), found.group(2).lstrip("\\").strip()
        connections = {pin: (net or "").strip().lstrip("\\") for pin, net in connection.findall(found.group(3))}
        cells[name] = cell
        pins[name] = connections
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name
    if not cells:
        fail(f"{path}: no cell instances found")
    return cells, pins, driver


INSTANCE_UNITS = {"u_data": "sram_data", "u_link": "sram_link"}


def unit_of(name):
    for part in name.split("."):
        part = part.split("[")[0]
        if part in INSTANCE_UNITS:
            return INSTANCE_UNITS[part]
        if part.startswith("u_") and part[2:] in UNITS:
            return part[2:]
    return None


def trace_clocks(cells, pins, driver, clock_sinks):
    """Follow every clock pin up to the clock port, through buffers and gates."""
    tree = set()
    gate_of = {}
    for sink, pin in clock_sinks:
        net = pins[sink].get(pin)
        gate = None
        for _ in range(200):
            source = driver.get(net)
            if source is None:
                break
            master = cells[source]
            if master.startswith("ICG"):
                gate = gate or source
                net = pins[source].get("CLK")
                continue
            inputs = [pins[source][p] for p in BUFFER_INPUTS if p in pins[source]]
            if len(inputs) != 1:
                fail(f"clock of {sink} passes {source} ({master}), which is not a buffer or a clock gate")
            tree.add(source)
            net = inputs[0]
        else:
            fail(f"clock of {sink} does not reach a port in 200 cells")
        if net != "clk":
            fail(f"clock of {sink} starts at net {net}, not at the port clk")
        gate_of[sink] = gate
    return tree, gate_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="per-instance power table (sign-off's power/instances.tsv)")
    parser.add_argument("netlist", help="Verilog netlist of the same database")
    parser.add_argument("--report", help="sign-off report.json of the run, for power_mw and the SRAM figures")
    parser.add_argument("--limits", default="signoff/iba.limits.toml",
                        help="limits file whose [power.macro_mw] sign-off adds for each SRAM")
    parser.add_argument("--title", default="", help="run named in the table caption")
    parser.add_argument("--out", help="write the tables as a run record here")
    arguments = parser.parse_args()
    lines = []

    def emit(line=""):
        lines.append(line)

    rows = read_instances(arguments.instances)
    cells, pins, driver = read_netlist(arguments.netlist)

    power = {}
    for name, cell, internal, switching, leakage, total in rows:
        power[name] = (cell, internal, switching, leakage, total)
    missing = [name for name, (cell, *_) in power.items()
               if not cell.startswith(("FILLER", "TAPCELL", "DECAP")) and name not in cells]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, e.g. {missing[0]}")

    # Spare flops have their clock tied low, so the clock trace leaves them out.
    clock_sinks = []
    for name, cell in cells.items():
        if name.startswith(SPARE):
            continue
        if REGISTER.match(cell) or cell.startswith("fakeram"):
            clock_pin = "CLK" if "CLK" in pins[name] else "clk"
            if clock_pin not in pins[name]:
                fail(f"register or macro {name} ({cell}) has no clock pin")
            clock_sinks.append((name, clock_pin))
        elif cell.startswith("ICG"):
            clock_sinks.append((name, "CLK"))
    tree, gate_of = trace_clocks(cells, pins, driver, clock_sinks)

    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    leakage = defaultdict(float)
    named_tree = 0
    for name, (cell, internal, switching, leak, total) in power.items():
        if cell.startswith("fakeram"):
            group = "SRAM macros (Liberty)"
        elif name.startswith(SPARE):
            group = "spare cells"
        elif cell.startswith("ICG"):
            group = "clock gates"
            units[unit_of(name) or "other"]["gates"][0] += 1
            units[unit_of(name) or "other"]["gates"][1] += total
        elif name in tree:
            group = "clock tree buffers"
            named_tree += name.startswith("clkbuf_")
        elif REGISTER.match(cell):
            gated = gate_of.get(name) is not None
            group = "registers behind a gate" if gated else "registers on the free clock"
            key = "gated" if gated else "free"
            units[unit_of(name) or "other"][key][0] += 1
            units[unit_of(name) or "other"][key][1] += internal
        elif name.startswith("hold"):
            group = "hold buffers"
        elif cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            group = "fill and taps"
        else:
            group = "combinational"
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leak
        entry[4] += total
        if not cell.startswith("fakeram"):
            suffix = cell.rsplit("_", 1)[-1]
            leakage[THRESHOLDS.get(suffix, suffix)] += leak

    sram_liberty = groups["SRAM macros (Liberty)"][4] * 1e3
    instance_sum = sum(entry[4] for entry in groups.values()) * 1e3
    cell_power = instance_sum - sram_liberty
    try:
        with open(arguments.limits, "rb") as limits:
            macro_mw = tomllib.load(limits)["power"]["macro_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{arguments.limits}: no [power.macro_mw] ({error})")
    macro_extra = 0.0
    for cell in cells.values():
        if cell.startswith("fakeram"):
            if cell not in macro_mw:
                fail(f"{arguments.limits}: no figure for the macro {cell}")
            macro_extra += macro_mw[cell]
    signed = None
    if arguments.report:
        try:
            report = json.load(open(arguments.report))
            signed = report["checks"]["power"]["figures"]["power_mw"]["value"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{arguments.report}: no power figures ({error})")

    def mw(value):
        return f"{value * 1e3:.2f}"

    order = ["registers on the free clock", "registers behind a gate", "clock tree buffers",
             "clock gates", "combinational", "hold buffers", "spare cells", "fill and taps",
             "SRAM macros (Liberty)"]
    unknown = set(groups) - set(order)
    if unknown:
        fail(f"groups without a row: {sorted(unknown)}")

    emit(f"Power by group{' of ' + arguments.title if arguments.title else ''}, mW")
    emit()
    emit(f"{'Group':32} {'Cells':>8} {'Internal':>9} {'Switching':>10} {'Leakage':>8} {'Total':>8}")
    for group in order:
        count, internal, switching, leak, total = groups[group]
        emit(f"{group:32} {count:8d} {mw(internal):>9} {mw(switching):>10} {mw(leak):>8} {mw(total):>8}")
    emit(f"{'SRAM figures of the specification':32} {'':8} {'':>9} {'':>10} {'':>8} {macro_extra:8.2f}")
    emit()
    emit(f"Standard cells: {cell_power:.2f} mW (clock tree {mw(groups['clock tree buffers'][4])}, "
          f"clock gates {mw(groups['clock gates'][4])}, register internal "
          f"{mw(groups['registers on the free clock'][1] + groups['registers behind a gate'][1])})")
    emit(f"Clock tree cells found by tracing: {groups['clock tree buffers'][0]}, "
          f"{named_tree} of them named clkbuf_*")
    emit("Leakage by threshold voltage: " + ", ".join(
        f"{key} {value * 1e3:.3f} mW" for key, value in sorted(leakage.items())))
    total = instance_sum + macro_extra
    emit(f"Sum: {total:.2f} mW = {instance_sum:.2f} mW of the instances + {macro_extra:.2f} mW of SRAM figures")
    if signed is not None:
        difference = total - signed
        emit(f"Sign-off power_mw: {signed:.2f} mW, difference {difference:+.3f} mW")
        if abs(difference) > 0.001 * signed:
            fail(f"sum {total:.2f} mW differs from sign-off's {signed:.2f} mW by {difference:+.2f} mW, "
                 "so the table is not of the same run or the same window")
    emit()
    emit("Registers and clock gates by unit")
    emit()
    emit(f"{'Unit':12} {'Free':>7} {'Internal':>9} {'Gated':>7} {'Internal':>9} {'Gates':>6} {'Gate mW':>8}")
    for unit in UNITS + ["other"]:
        if unit not in units:
            continue
        free, gated, gates = units[unit]["free"], units[unit]["gated"], units[unit]["gates"]
        emit(f"{unit:12} {free[0]:7d} {mw(free[1]):>9} {gated[0]:7d} {mw(gated[1]):>9} {gates[0]:6d} {mw(gates[1]):>8}")

    text = "\n".join(lines)
    if arguments.out:
        heading = f"Power by group, {arguments.title}" if arguments.title else "Power by group"
        with open(arguments.out, "w") as record:
            record.write(f"{heading}\n{'=' * len(heading)}\n\n")
            record.write("Generated by scripts/power/power_table.py from sign-off's per-instance power\n"
                         f"({arguments.instances.split('/signoff/')[-1]}) and the netlist of the same run.\n\n::\n\n")
            record.write("\n".join(("    " + line) if line else "" for line in lines) + "\n")
    print(text)
    print("POWER TABLE PASS")


if __name__ == "__main__":
    main()
