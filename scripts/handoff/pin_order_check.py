#!/usr/bin/env python3
"""Compares the pin order of a DEF with the order that the interface note states.

    pin_order_check.py DEF INTERFACE.rst SETTINGS.tcl [--table PIN_ORDER.rst]

The expected order is built from the interface note alone: its port tables
give each signal's width and direction in table order, and its Pins section
gives the group order (MAC 0 to 5, lane 0, lane 1, scan_in, scan_out), the
rule inside a group (inputs in table order, then outputs, bits from 0 in the
west) and the pins of the west edge with clk at mid-height (the west pin
nearest to the die's mid-height, and within 1 um of it). If those tables or
sentences cannot be found, the check fails: it never falls back to a built-in
order. The layer of each edge is compared with flow/settings.tcl.

With --table, the generated pin table must list the same pins, edges, layers
and positions as the DEF, so that a stale table fails too.

Prints one verdict line, OWN PASS pin-order ... or OWN FAIL pin-order ..., and
exits 1 on a failure.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402
import pin_table  # noqa: E402

NAME = "pin-order"


class SpecError(Exception):
    pass


def fail(reason):
    print(f"OWN FAIL {NAME} {reason}")
    return 1


def section(text, title):
    """Body of an RST section with the given title (underlined with - or ~)."""
    lines = text.splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == title and re.fullmatch(r"[-=~]{3,}", lines[index + 1].strip()):
            level = lines[index + 1].strip()[0]
            body = []
            for later, other in enumerate(lines[index + 2:], index + 2):
                if (later + 1 < len(lines) and other.strip()
                        and re.fullmatch(re.escape(level) + r"{3,}", lines[later + 1].strip())):
                    break
                body.append(other)
            return body
    raise SpecError(f"no section '{title}'")


def signal_tables(lines):
    """Signals of the port tables: caption -> [(name, bits, direction or None)]."""
    tables = {}
    caption = None
    for line in lines:
        stripped = line.strip()
        if stripped.endswith(":") and not stripped.startswith("="):
            caption = stripped[:-1]
            tables.setdefault(caption, [])
            continue
        match = re.match(r"^([a-z][a-zA-Z0-9_]*)\s+(\d+)\s+(?:(in|out)\s+)?\S", line)
        if match and caption is not None:
            tables[caption].append((match.group(1), int(match.group(2)), match.group(3)))
    return {caption: rows for caption, rows in tables.items() if rows}


def expand(name, bits):
    return [name] if bits == 1 else [f"{name}[{bit}]" for bit in range(bits)]


def specification(path):
    """Expected south order, west pin set, and the text of the rules read."""
    text = open(path).read()
    tables = signal_tables(section(text, "Ports"))
    wanted = {
        "mac_in": "MAC port N (N = 0 to 5), block inputs",
        "mac_out": "MAC port N, block outputs",
        "lane_out": "Lane L (L = 0, 1), block outputs",
        "lane_in": "Lane L, block input",
        "other": "Clock, reset, test and status",
    }
    for key, caption in wanted.items():
        if caption not in tables:
            raise SpecError(f"no table '{caption}' in the Ports section")
    tables = {key: tables[caption] for key, caption in wanted.items()}
    pins_text = " ".join(" ".join(section(text, "Pins")).split())
    rules = [
        "Every MAC, lane and scan pin is on the south edge, in this order from west to east: "
        "MAC 0 to MAC 5, lane 0, lane 1, then ``scan_in`` and ``scan_out``.",
        "Inside a group the inputs come first in the order of the tables above, then the outputs, "
        "and the bits of a bus run from bit 0 in the west.",
    ]
    for rule in rules:
        if rule not in pins_text:
            raise SpecError(f"the Pins section no longer says: {rule}")
    west_match = re.search(r"((?:``\w+``,?\s+(?:and\s+)?)+)are on the west edge, with ``(\w+)`` at mid-height",
                           pins_text)
    if not west_match:
        raise SpecError("the Pins section names no west edge pins with a pin at mid-height")
    west = re.findall(r"``(\w+)``", west_match.group(1))
    middle = west_match.group(2)

    south = []
    for port in range(6):
        for key in ("mac_in", "mac_out"):
            for name, bits, _ in tables[key]:
                if not name.startswith("macN_"):
                    raise SpecError(f"MAC table row {name} is not a macN_ signal")
                south += expand(name.replace("macN_", f"mac{port}_"), bits)
    for lane in range(2):
        for key in ("lane_in", "lane_out"):
            for name, bits, _ in tables[key]:
                if not name.startswith("laneL_"):
                    raise SpecError(f"lane table row {name} is not a laneL_ signal")
                south += expand(name.replace("laneL_", f"lane{lane}_"), bits)
    other = {name: (bits, direction) for name, bits, direction in tables["other"]}
    for name in ("scan_in", "scan_out"):
        if name not in other:
            raise SpecError(f"no {name} in the clock, reset, test and status table")
    if other["scan_in"][1] != "in" or other["scan_out"][1] != "out":
        raise SpecError("scan_in is not an input or scan_out not an output")
    south += expand("scan_in", other["scan_in"][0]) + expand("scan_out", other["scan_out"][0])
    table_west = [name for name in other if name not in ("scan_in", "scan_out")]
    if sorted(table_west) != sorted(west):
        raise SpecError(f"the west edge sentence names {west}, the table {table_west}")
    west_pins = []
    for name in west:
        west_pins += expand(name, other[name][0])
    return south, west_pins, middle


def settings_layers(path):
    text = open(path).read()
    layers = {}
    for key in ("south_layer", "west_layer"):
        match = re.search(rf"^set {key} (\S+)", text, re.M)
        if not match:
            raise SpecError(f"{path} sets no {key}")
        layers[key.split("_")[0]] = match.group(1)
    return layers


def read_table(path):
    """Rows of the generated pin table: name -> (edge, layer, x, y, width, depth) as text."""
    rows = {}
    order = []
    for line in open(path):
        fields = line.split()
        if len(fields) == 8 and fields[0].isdigit():
            rows[fields[1]] = tuple(fields[2:])
            order.append(fields[1])
    return rows, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("interface")
    parser.add_argument("settings")
    parser.add_argument("--table")
    args = parser.parse_args()
    try:
        expected_south, expected_west, middle_pin = specification(args.interface)
        layers = settings_layers(args.settings)
    except (OSError, SpecError) as error:
        return fail(f"cannot read the specification's pin order: {error}")
    try:
        design = def_reader.read(args.def_file, want_special=False)
    except (OSError, def_reader.DefError) as error:
        return fail(f"cannot read {args.def_file}: {error}")
    rows = pin_table.layout_pins(design)
    problems = []

    by_edge = {}
    for row in rows:
        by_edge.setdefault(row["edge"], []).append(row)
    for edge in by_edge:
        if edge not in ("south", "west"):
            names = ", ".join(row["name"] for row in by_edge[edge][:5])
            problems.append(f"{len(by_edge[edge])} pins on the {edge} edge ({names})")
    south = [row["name"] for row in by_edge.get("south", [])]
    west = [row["name"] for row in by_edge.get("west", [])]

    # South edge: the whole order, pin by pin.
    if south != expected_south:
        missing = [name for name in expected_south if name not in south]
        extra = [name for name in south if name not in expected_south]
        if missing:
            problems.append(f"{len(missing)} south pins of the specification are not on the south edge "
                            f"(first {missing[0]})")
        if extra:
            problems.append(f"{len(extra)} pins on the south edge that the specification puts elsewhere "
                            f"(first {extra[0]})")
        common_layout = [name for name in south if name in expected_south]
        common_spec = [name for name in expected_south if name in south]
        wrong = [i for i, (a, b) in enumerate(zip(common_layout, common_spec)) if a != b]
        if wrong:
            i = wrong[0]
            problems.append(f"south edge order differs at {len(wrong)} places, first at position {i}: "
                            f"layout has {common_layout[i]}, specification {common_spec[i]}")
    # West edge: the same pins, and the named pin nearest to mid-height.
    if sorted(west) != sorted(expected_west):
        missing = sorted(set(expected_west) - set(west))
        extra = sorted(set(west) - set(expected_west))
        problems.append(f"west edge pins differ: missing {missing or 'none'}, extra {extra or 'none'}")
    middle = design.um((design.die[1] + design.die[3]) / 2)
    west_rows = by_edge.get("west", [])
    if west_rows:
        nearest = min(west_rows, key=lambda row: abs(row["y"] - middle))
        if nearest["name"] != middle_pin or abs(nearest["y"] - middle) > 1.0:
            placed = [row for row in west_rows if row["name"] == middle_pin]
            where = f"at y = {placed[0]['y']:.3f} um" if placed else "not on the west edge"
            problems.append(f"{middle_pin} is not at mid-height ({middle:.3f} um): it is {where}, "
                            f"and {nearest['name']} is nearest")
    # Layers against the settings
    for edge, layer in layers.items():
        other = sorted({row["layer"] for row in by_edge.get(edge, []) if row["layer"] != layer})
        if other:
            problems.append(f"{edge} edge pins on {', '.join(other)}, settings say {layer}")
    # Overlapping pins on one edge
    for edge, edge_rows in by_edge.items():
        along = "x" if edge in ("south", "north") else "y"
        ordered = sorted(edge_rows, key=lambda row: row[along])
        for a, b in zip(ordered, ordered[1:]):
            if b[along] - a[along] < (a["width"] + b["width"]) / 2 - 1e-6:
                problems.append(f"pins {a['name']} and {b['name']} overlap on the {edge} edge")
                break
    # The generated table
    if args.table:
        try:
            table, order = read_table(args.table)
        except OSError as error:
            return fail(f"cannot read the pin table {args.table}: {error}")
        layout = {row["name"]: (row["edge"], row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}",
                                f"{row['width']:.3f}", f"{row['depth']:.3f}") for row in rows}
        if order != [row["name"] for row in rows] or table != layout:
            stale = [name for name in layout if table.get(name) != layout[name]]
            first = stale[0] if stale else (order[0] if order else "no rows")
            problems.append(f"the pin table {args.table} differs from the DEF at {len(stale)} pins "
                            f"(first {first}); run make pin-table")

    if problems:
        return fail("; ".join(problems))
    span = f"{by_edge['south'][0]['x']:.3f} to {by_edge['south'][-1]['x']:.3f} um"
    print(f"OWN PASS {NAME} {len(south)} south pins in the specification's order ({span}), "
          f"{len(west)} west pins with {middle_pin} at mid-height, layers "
          f"{layers['south']} and {layers['west']}" + (", pin table up to date" if args.table else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is a failure, never a pass
        print(f"OWN FAIL {NAME} the check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
