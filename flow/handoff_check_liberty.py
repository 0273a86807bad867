#!/usr/bin/env python3
"""Compares the port arcs of a hand-off timing model with the block's own timing.

    handoff_check_liberty.py LIB MEASURED [--margin PS] [--signoff-conditions MEASURED]

MEASURED is written by flow/handoff_check_liberty.tcl at the model's corner, under
the conditions the model is written in: no derate, no clock uncertainty, no driving
cell and no port load from the SDC. Every setup and hold constraint of an input
port (rise and fall, against clk) and every clock-to-output delay of an output
port (cell_rise and cell_fall at the measured loads) must be within the margin
(default 5 ps) of the block's value; an arc on one side without its match on the
other is a finding too. An input that the SDC bounds by a maximum delay ignoring
clock latency (a synchronizer input) must be a pin of the model without any
setup or hold arc, and the block must meet the bound at both edges. The same
comparison against the block with the SDC's derates and clock uncertainty is
printed for information only.

Prints the findings, a summary per kind and 'LIBERTY CHECK PASS' or 'FAIL'. Exit 0
on pass, 1 on findings, 2 when a file can't be read (never a pass).
"""
import argparse
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,])|(\\\n)|([^\s(){}:;,"]+))', re.S)


class Unreadable(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise Unreadable(f"Liberty: cannot read at '{text[position:position + 40]}'")
        position = match.end()
        comment, string, punct, _, word = match.groups()
        if comment or (string is None and punct is None and word is None):
            continue
        found.append(string[1:-1] if string is not None else (punct or word))
    return found


def parse(items, start=0):
    """Returns (list of statements, next index). A statement is
    ('attr', name, value), ('complex', name, args) or ('group', name, args, body)."""
    body = []
    index = start
    while index < len(items):
        name = items[index]
        if name == "}":
            return body, index + 1
        following = items[index + 1] if index + 1 < len(items) else None
        if following == ":":
            value = []
            index += 2
            while items[index] != ";":
                value.append(items[index])
                index += 1
            body.append(("attr", name, " ".join(value)))
            index += 1
        elif following == "(":
            args = []
            index += 2
            while items[index] != ")":
                if items[index] != ",":
                    args.append(items[index])
                index += 1
            index += 1
            if index < len(items) and items[index] == "{":
                inner, index = parse(items, index + 1)
                body.append(("group", name, args, inner))
            else:
                if index < len(items) and items[index] == ";":
                    index += 1
                body.append(("complex", name, args))
        else:
            raise Unreadable(f"Liberty: unexpected '{name}' before '{following}'")
    return body, index


def numbers(args):
    values = []
    for arg in args:
        values.extend(float(v) for v in arg.replace(",", " ").split())
    return values


def attr(body, name):
    for item in body:
        if item[0] == "attr" and item[1] == name:
            return item[2]
    return None


def table(group):
    """(index_1 list or None, values list) of a scalar or one-index table."""
    _, _, args, body = group
    index = values = None
    for item in body:
        if item[0] == "complex" and item[1] == "index_1":
            index = numbers(item[2])
        elif item[0] == "complex" and item[1] == "values":
            values = numbers(item[2])
        elif item[0] == "complex" and item[1] == "index_2":
            raise Unreadable(f"Liberty: a two-index table ({args}) is not read by this check")
    if values is None:
        raise Unreadable(f"Liberty: table {args} without values")
    if index is None and len(values) != 1:
        raise Unreadable(f"Liberty: table {args} has {len(values)} values and no index")
    return index, values


def read_model(path):
    with open(path) as stream:
        text = stream.read()
    items = tokens(text)
    tree, _ = parse(items)
    libraries = [s for s in tree if s[0] == "group" and s[1] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    library = libraries[0][3]
    if attr(library, "time_unit") != "1ps":
        raise Unreadable(f"{path}: time unit {attr(library, 'time_unit')}, not 1ps")
    cells = [s for s in library if s[0] == "group" and s[1] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells")
    arcs = {}
    pins = set()
    members = []
    for item in cells[0][3]:
        if item[0] == "group" and item[1] == "pin":
            members.append(item)
        elif item[0] == "group" and item[1] == "bus":
            for inner in item[3]:
                if inner[0] == "group" and inner[1] == "pin":
                    members.append(inner)
                elif inner[0] == "group":
                    raise Unreadable(f"{path}: bus {item[2]} holds a {inner[1]} group, which this check does not read")
    for pin in members:
        name = pin[2][0]
        pins.add(name)
        for timing in pin[3]:
            if timing[0] != "group" or timing[1] != "timing":
                continue
            kind = attr(timing[3], "timing_type")
            related = attr(timing[3], "related_pin")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            if related != "clk":
                raise Unreadable(f"{path}: pin {name} has a {kind} arc from {related}, which this check does not read")
            for group in timing[3]:
                if group[0] != "group":
                    continue
                if kind in ("setup_rising", "hold_rising") and group[1] in ("rise_constraint", "fall_constraint"):
                    index, values = table(group)
                    if index is not None:
                        raise Unreadable(f"{path}: pin {name} {kind} is a table; this check reads scalars")
                    edge = "rise" if group[1] == "rise_constraint" else "fall"
                    arcs[("input", name, edge, kind.split("_")[0])] = values[0]
                elif kind == "rising_edge" and group[1] in ("cell_rise", "cell_fall"):
                    index, values = table(group)
                    edge = "rise" if group[1] == "cell_rise" else "fall"
                    arcs[("output", name, edge)] = (index, values)
                elif kind not in ("setup_rising", "hold_rising", "rising_edge"):
                    raise Unreadable(f"{path}: pin {name} has a {kind} arc, which this check does not read")
    return pins, arcs


def read_measured(path):
    inputs, outputs, constants, bounded = {}, {}, {}, {}
    corner = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# corner"):
                corner = line.split()[2]
            elif fields[0] == "input" and len(fields) == 5:
                inputs[("input", fields[1], fields[2], fields[3])] = float(fields[4])
            elif fields[0] == "constant" and len(fields) == 3:
                constants[fields[1]] = fields[2]
            elif fields[0] == "bounded" and len(fields) == 5:
                bounded[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "output" and len(fields) == 5:
                outputs.setdefault(("output", fields[1], fields[2]), {})[float(fields[3])] = float(fields[4])
            else:
                raise Unreadable(f"{path}:{number}: not read: {line.strip()}")
    if corner is None or not inputs or not outputs:
        raise Unreadable(f"{path}: no corner line, or no input or output measured")
    return corner, inputs, outputs, constants, bounded


def exceptions(findings):
    """Ports whose constraint arcs already differ under the model's own conditions."""
    return {line.split(" ", 1)[0] for line in findings}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lib")
    parser.add_argument("measured")
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--signoff-conditions", metavar="MEASURED",
                        help="the block with its derates and clock uncertainty, printed for information")
    options = parser.parse_args()
    try:
        pins, arcs = read_model(options.lib)
        corner, inputs, outputs, constants, bounded = read_measured(options.measured)
        derated = read_measured(options.signoff_conditions) if options.signoff_conditions else None
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"LIBERTY CHECK ERROR: {error}")
        print("LIBERTY CHECK FAIL")
        return 2

    findings = []
    worst = {}

    def compare(kind, label, model, block):
        difference = model - block
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, label, model, block)
        if abs(difference) > options.margin:
            findings.append(f"{label}: model {model:.1f} ps, block {block:.1f} ps ({difference:+.1f})")

    counts = {}
    for key, block in sorted(inputs.items()):
        kind = key[3]
        label = f"{key[1]} {key[2]} {kind}"
        if key not in arcs:
            findings.append(f"{label}: the block has {block:.1f} ps, the model no arc")
            continue
        counts[kind] = counts.get(kind, 0) + 1
        compare(kind, label, arcs[key], block)
    bounded_ports = {port for port, _ in bounded}
    for key in sorted(k for k in arcs if k[0] == "input" and k not in inputs):
        if key[1] in bounded_ports:
            bound = max(b for (port, _), (b, _) in bounded.items() if port == key[1])
            findings.append(f"{key[1]} {key[2]} {key[3]}: the model has {arcs[key]:.1f} ps, the SDC bounds "
                            f"the port by {bound:g} ps ignoring clock latency and the model must have no arc")
        elif key[1] in constants:
            findings.append(f"{key[1]} {key[2]} {key[3]}: the model has {arcs[key]:.1f} ps, "
                            f"the SDC holds the port at {constants[key[1]]}")
        else:
            findings.append(f"{key[1]} {key[2]} {key[3]}: the model has {arcs[key]:.1f} ps, the block no path")

    for port in sorted(bounded_ports - pins):
        findings.append(f"{port}: the model has no pin")
    worst_bound = None
    for (port, edge), (bound, delay) in sorted(bounded.items()):
        if delay > bound:
            findings.append(f"{port} {edge} bound: the block takes {delay:.1f} ps to its first stage, "
                            f"over its {bound:g} ps bound")
        if worst_bound is None or bound - delay < worst_bound[0]:
            worst_bound = (bound - delay, f"{port} {edge}", delay, bound)

    for key, by_load in sorted(outputs.items()):
        label = f"{key[1]} {key[2]} clock-to-output"
        if key not in arcs:
            findings.append(f"{label}: the block has a path, the model no arc")
            continue
        index, values = arcs[key]
        for load, block in sorted(by_load.items()):
            matches = [i for i, value in enumerate(index or []) if abs(value - load) < 1e-3]
            if not matches:
                print(f"LIBERTY CHECK ERROR: load {load} fF is not an index of {label}")
                print("LIBERTY CHECK FAIL")
                return 2
            counts["clock-to-output"] = counts.get("clock-to-output", 0) + 1
            compare("clock-to-output", f"{label} at {load:g} fF", values[matches[0]], block)
    for key in sorted(k for k in arcs if k[0] == "output" and k not in outputs):
        findings.append(f"{key[1]} {key[2]} clock-to-output: the model has an arc, the block no path")

    for kind in ("setup", "hold", "clock-to-output"):
        if kind not in worst:
            findings.append(f"no {kind} arc compared")
    for line in findings[:40]:
        print("MISMATCH " + line)
    if len(findings) > 40:
        print(f"MISMATCH ... {len(findings) - 40} more")
    print(f"{options.lib} against the block at {corner}: {len(pins)} pins; margin {options.margin:g} ps")
    if constants:
        print(f"  held constant by the SDC, no arc expected: {', '.join(sorted(constants))}")
    for kind in ("setup", "hold", "clock-to-output"):
        if kind in worst:
            difference, label, model, block = worst[kind]
            print(f"  {kind}: {counts.get(kind, 0)} arcs compared, largest difference {difference:+.2f} ps "
                  f"({label}: model {model:.1f}, block {block:.1f})")
    if worst_bound:
        slack, label, delay, bound = worst_bound
        print(f"  bounded by the SDC, no arc expected: {', '.join(sorted(bounded_ports))}; {len(bounded)} bounds "
              f"compared, least margin {slack:+.1f} ps ({label}: block {delay:.1f} ps, bound {bound:g} ps)")
    if derated:
        print("  for information, the model against the block with the SDC's derates and clock uncertainty:")
        _, derated_inputs, derated_outputs, _, derated_bounded = derated
        for kind in ("setup", "hold"):
            spread = sorted(arcs[k] - v for k, v in derated_inputs.items() if k[3] == kind and k in arcs
                            and k[1] not in exceptions(findings))
            if spread:
                print(f"    {kind}: model minus block from {spread[0]:+.1f} to {spread[-1]:+.1f} ps, "
                      f"median {spread[len(spread) // 2]:+.1f} ps")
        spread = []
        for key, by_load in derated_outputs.items():
            if key in arcs:
                index, values = arcs[key]
                for load, block in by_load.items():
                    matches = [i for i, value in enumerate(index or []) if abs(value - load) < 1e-3]
                    if matches:
                        spread.append(values[matches[0]] - block)
        spread.sort()
        if spread:
            print(f"    clock-to-output: model minus block from {spread[0]:+.1f} to {spread[-1]:+.1f} ps, "
                  f"median {spread[len(spread) // 2]:+.1f} ps")
        if derated_bounded:
            slack, label = min((bound - delay, f"{port} {edge}") for (port, edge), (bound, delay)
                               in derated_bounded.items())
            print(f"    bounds: least margin {slack:+.1f} ps ({label})")
    print(f"{len(findings)} findings")
    print("LIBERTY CHECK " + ("FAIL" if findings else "PASS"))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
