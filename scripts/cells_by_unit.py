#!/usr/bin/env python3
"""Cells and flip-flops of the block by unit, written as an RST table.

Inputs:
  --flat-netlist  the flow's flat synthesis netlist (1_2_yosys.v)
  --flat-stat     Yosys stat of that netlist (synth_stat.txt)
  --hier-stat     Yosys stat of the same synthesis with every module kept
                  (make cells-hier)

Cells of a unit are the leaf cells of its module in the hierarchical run,
its clock gate wrappers included. Flip-flops of a unit are counted exactly in
the flat netlist, whose flip-flops carry the unit's instance path in their
names; the hierarchical run's flip-flops are listed beside them.

Every input is checked: a missing or empty file, a line of a stat that is not
understood, a stat that ends early, a netlist whose cells differ from its stat,
or a flip-flop that no unit claims ends the run with "CELLS FAIL <reason>" and
exit status 1. A good run prints "CELLS PASS ..." and writes the table.
"""

import argparse
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ASAP7 sequential cells: flip-flops (DFF*, SDF*, ASYNC_DFF*) and latches
# (DHL*, DLL*). ICG cells are clock gates, counted as cells, not flip-flops;
# Yosys leaves them out of its sequential area too.
FLOP_RE = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH_RE = re.compile(r"^(DHL|DLL)")

# Order of the units in the plan's Units table.
UNIT_ORDER = ["iba_ingress", "iba_admission", "iba_freemap", "iba_queue",
              "iba_scheduler", "iba_staging", "iba_sram_data", "iba_sram_link",
              "iba_lanes", "iba_config", "iba_bist", "iba_reset_sync"]


class Fail(Exception):
    pass


def read_lines(path, what):
    if not os.path.isfile(path):
        raise Fail(f"missing input: {what} {path}")
    with open(path, errors="replace") as f:
        lines = f.read().splitlines()
    if not lines:
        raise Fail(f"empty input: {what} {path}")
    return lines


# STAT PARSING
NUM = r"(\d+)"
AREA = r"([-+0-9.eE]+)"
RE_BLOCK = re.compile(r"^=== (.+) ===$")
RE_RULE = re.compile(r"^\s*[|+]")
RE_COUNTER = re.compile(r"^\s*(\d+|-)\s+-\s+(wires|wire bits|public wires|public wire bits|"
                        r"ports|port bits|memories|memory bits|processes|submodules)$")
RE_CELLS = re.compile(r"^\s*" + NUM + r"\s+" + AREA + r"\s+cells$")
RE_TYPE = re.compile(r"^\s*" + NUM + r"\s+" + AREA + r"\s+(\S+)$")
RE_SUB = re.compile(r"^\s*" + NUM + r"\s+-\s+(\S+)$")
RE_CHIP = re.compile(r"^\s*Chip area for (top )?module '\\?(.+)': " + AREA + "$")
RE_SEQ = re.compile(r"^\s*of which used for sequential elements: " + AREA + r" \(.*%\)$")
RE_PREAMBLE = re.compile(r"^(Found gzip magic in file .*|\d+\. Printing statistics\.|)$")


def parse_stat(path, what):
    """Modules with their local cells by type, submodules, and the hierarchy
    section if there is one."""
    lines = read_lines(path, what)
    blocks = []
    cur = None
    for n, line in enumerate(lines, 1):
        m = RE_BLOCK.match(line.strip())
        if m:
            cur = {"name": m.group(1), "lines": [], "first": n}
            blocks.append(cur)
            continue
        if cur is None:
            if not RE_PREAMBLE.match(line.strip()):
                raise Fail(f"{what} {path} line {n} not understood: {line.strip()!r}")
            continue
        cur["lines"].append((n, line))
    if not blocks:
        raise Fail(f"{what} {path} holds no module statistics")

    modules = {}
    hierarchy = None
    for b in blocks:
        if b["name"] == "design hierarchy":
            hierarchy = b
            continue
        mod = {"cells": None, "types": {}, "subs": {}, "chip": None, "seq": None}
        for n, line in b["lines"]:
            s = line.strip()
            if not s or RE_RULE.match(line) or RE_COUNTER.match(line):
                continue
            if mod["chip"] is not None and mod["seq"] is None and RE_SEQ.match(line):
                mod["seq"] = float(RE_SEQ.match(line).group(1))
                continue
            m = RE_CHIP.match(line)
            if m:
                mod["chip"] = float(m.group(3))
                continue
            m = RE_CELLS.match(line)
            if m and mod["cells"] is None:
                mod["cells"] = int(m.group(1))
                continue
            m = RE_SUB.match(line)
            if m:
                mod["subs"][m.group(2)] = int(m.group(1))
                continue
            m = RE_TYPE.match(line)
            if m and mod["cells"] is not None:
                mod["types"][m.group(3)] = int(m.group(1))
                continue
            raise Fail(f"{what} {path} line {n} not understood: {s!r}")
        if mod["cells"] is None or mod["chip"] is None or mod["seq"] is None:
            raise Fail(f"{what} {path}: module {b['name']} ends before its cell count, "
                       f"chip area and sequential area lines (line {b['first']} on)")
        if sum(mod["types"].values()) != mod["cells"]:
            raise Fail(f"{what} {path}: module {b['name']} lists "
                       f"{sum(mod['types'].values())} cells by type against {mod['cells']} cells")
        modules[b["name"]] = mod
    return modules, hierarchy


def parse_hierarchy(block, modules, path):
    """Counts including submodules, the top's name and its leaf cells by type."""
    counts = {}
    total = None
    types = {}
    top = None
    subs = None
    for n, line in block["lines"]:
        s = line.strip()
        if not s or RE_RULE.match(line) or RE_COUNTER.match(line):
            continue
        m = RE_CHIP.match(line)
        if m:
            if not m.group(1):
                raise Fail(f"hierarchical stat {path} line {n}: expected the top module's chip area")
            top = m.group(2)
            continue
        if RE_SEQ.match(line) and top is not None:
            continue
        m = RE_CELLS.match(line)
        if m and total is None:
            total = int(m.group(1))
            continue
        m = RE_TYPE.match(line)
        if m:
            count, name = int(m.group(1)), m.group(3)
            if total is None:
                if name in counts and counts[name] != count:
                    raise Fail(f"hierarchical stat {path} line {n}: {name} counted twice differently")
                counts[name] = count
            elif name == "submodules":
                subs = count
            elif name not in modules:
                types[name] = count
            continue
        raise Fail(f"hierarchical stat {path} line {n} not understood: {s!r}")
    if total is None or top is None:
        raise Fail(f"hierarchical stat {path}: the design hierarchy section ends before "
                   "its cell total and the top module's chip area")
    if top not in modules:
        raise Fail(f"hierarchical stat {path}: top module {top} has no statistics of its own")
    if subs is not None and subs != sum(modules[top]["subs"].values()):
        raise Fail(f"hierarchical stat {path}: {subs} submodules in the total against "
                   f"{sum(modules[top]['subs'].values())} under the top module")
    if sum(types.values()) != total:
        raise Fail(f"hierarchical stat {path}: the design's cells by type add up to "
                   f"{sum(types.values())} against {total}")
    return top, counts, total, types


def flops(types):
    return sum(c for t, c in types.items() if FLOP_RE.match(t))


def latches(types):
    return sum(c for t, c in types.items() if LATCH_RE.match(t))


def check_sequential(name, types, seq_area, path):
    """The types taken as flip-flops must be those that Yosys counts as
    sequential: a module has sequential area exactly when it has flip-flops."""
    if (flops(types) + latches(types) > 0) != (seq_area > 0):
        raise Fail(f"stat {path}: module {name} has sequential area {seq_area} but "
                   f"{flops(types)} flip-flops and {latches(types)} latches by cell name")


# NETLIST PARSING
RE_INST = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
RE_MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")


def parse_netlist(path):
    lines = read_lines(path, "flat netlist")
    modules = []
    cells = []
    ended = False
    for line in lines:
        m = RE_MODULE.match(line)
        if m:
            modules.append(m.group(1))
            continue
        if line.strip() == "endmodule":
            ended = True
            continue
        m = RE_INST.match(line)
        if m:
            cells.append((m.group(1), m.group(2).lstrip("\\")))
    if len(modules) != 1 or not ended:
        raise Fail(f"flat netlist {path}: expected one complete module, found "
                   f"{len(modules)} module headers{'' if ended else ' and no endmodule'}")
    if not cells:
        raise Fail(f"flat netlist {path} holds no cell instances")
    return modules[0], cells


# TABLE
def fmt(n):
    return f"{n:,}"


def pct(a, b):
    return f"{100.0 * a / b:.1f}%"


def each(values):
    lo, hi = min(values), max(values)
    return fmt(lo) if lo == hi else f"{fmt(lo)} to {fmt(hi)}"


def rst_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    out = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for r in rows:
        out.append(" ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip())
    out.append(rule)
    return out


def display(path, label):
    if label:
        return label
    path = os.path.abspath(path)
    if path.startswith(ROOT + os.sep):
        return os.path.relpath(path, ROOT)
    return path


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--flat-netlist", required=True)
    ap.add_argument("--flat-stat", required=True)
    ap.add_argument("--hier-stat", required=True)
    ap.add_argument("--hier-label", default="",
                    help="name of the hierarchical stat in the table's header")
    ap.add_argument("--out", required=True)
    args = ap.parse_args()

    # Flat synthesis: stat and netlist must agree cell for cell.
    flat_mods, flat_hier = parse_stat(args.flat_stat, "flat stat")
    if flat_hier is not None or len(flat_mods) != 1:
        raise Fail(f"flat stat {args.flat_stat} is not of a flat design "
                   f"({len(flat_mods)} modules)")
    flat_top, flat = next(iter(flat_mods.items()))
    check_sequential(flat_top, flat["types"], flat["seq"], args.flat_stat)
    net_top, cells = parse_netlist(args.flat_netlist)
    if net_top.lstrip("\\") != flat_top:
        raise Fail(f"flat netlist module {net_top} is not the stat's {flat_top}")
    net_types = {}
    for t, _ in cells:
        net_types[t] = net_types.get(t, 0) + 1
    if net_types != flat["types"]:
        diff = sorted(t for t in set(net_types) | set(flat["types"])
                      if net_types.get(t, 0) != flat["types"].get(t, 0))
        raise Fail(f"flat netlist and flat stat differ in {len(diff)} cell types "
                   f"(first {diff[0]}): they are not of the same run")
    if latches(flat["types"]):
        raise Fail(f"flat netlist holds {latches(flat['types'])} latches, which this table "
                   "does not place")

    # Hierarchical synthesis.
    hier_mods, hier_block = parse_stat(args.hier_stat, "hierarchical stat")
    if hier_block is None:
        raise Fail(f"hierarchical stat {args.hier_stat} has no design hierarchy section "
                   "(truncated, or a flat run)")
    top, hier_counts, hier_total, hier_types = parse_hierarchy(hier_block, hier_mods,
                                                               args.hier_stat)
    if top != flat_top:
        raise Fail(f"hierarchical top {top} is not the flat top {flat_top}")
    for name, mod in hier_mods.items():
        check_sequential(name, mod["types"], mod["seq"], args.hier_stat)
        for sub in mod["subs"]:
            if sub not in hier_mods:
                raise Fail(f"hierarchical stat: submodule {sub} of {name} has no statistics")

    memo = {}

    def leaf(name, stack=()):
        """Leaf cells and flip-flops of a module with everything below it."""
        if name in stack:
            raise Fail(f"hierarchical stat: module {name} instantiates itself")
        if name not in memo:
            mod = hier_mods[name]
            c, f = mod["cells"], flops(mod["types"])
            for sub, k in mod["subs"].items():
                sc, sf = leaf(sub, stack + (name,))
                c, f = c + k * sc, f + k * sf
            memo[name] = (c, f)
        return memo[name]

    # Yosys 0.69 gives the top's count with everything below it, but the count of
    # a module whose submodules are nested deeper (the clock gate wrappers) as its
    # local count; either must match the module's own statistics.
    for name, count in hier_counts.items():
        if name not in hier_mods:
            raise Fail(f"hierarchical stat: {name} is in the hierarchy but has no statistics")
        if count not in (leaf(name)[0], hier_mods[name]["cells"]):
            raise Fail(f"hierarchical stat: {name} has {hier_mods[name]['cells']} local and "
                       f"{leaf(name)[0]} total cells against {count} in the hierarchy section")
    if hier_counts.get(top) != hier_total:
        raise Fail(f"hierarchical stat: the hierarchy section counts {hier_counts.get(top)} "
                   f"cells for {top} against its total {hier_total}")
    if leaf(top)[0] != hier_total:
        raise Fail(f"hierarchical stat: the top's modules give {leaf(top)[0]} cells "
                   f"against the total {hier_total}")
    if flops(hier_types) != leaf(top)[1]:
        raise Fail("hierarchical stat: flip-flops by module and in the total differ")

    # Units: the modules under the top, each named after its instance path.
    units = []
    for sub, k in sorted(hier_mods[top]["subs"].items()):
        utype, _, path = sub.partition("$")
        if k != 1 or not path.startswith(top + "."):
            raise Fail(f"hierarchical stat: module {sub} does not name one instance "
                       f"(count {k}); the table needs one module an instance")
        path = path[len(top) + 1:]
        c, f = leaf(sub)
        units.append({"type": utype, "path": path, "cells": c, "hflops": f, "flops": 0})
    paths = sorted((u["path"] for u in units), key=len, reverse=True)
    by_path = {u["path"]: u for u in units}
    top_unit = {"type": top, "path": "", "cells": hier_mods[top]["cells"],
                "hflops": flops(hier_mods[top]["types"]), "flops": 0}

    # Flip-flops of the flat netlist by the unit path that starts their name.
    for t, name in cells:
        if not FLOP_RE.match(t):
            continue
        for p in paths:
            if name.startswith(p + "."):
                by_path[p]["flops"] += 1
                break
        else:
            if re.match(r"^_\d+_$", name):
                raise Fail(f"flat netlist flip-flop {name} ({t}) carries no name to place it")
            top_unit["flops"] += 1
    flat_flops = flops(flat["types"])
    placed = sum(u["flops"] for u in units) + top_unit["flops"]
    if placed != flat_flops:
        raise Fail(f"placed {placed} flip-flops against {flat_flops} in the flat stat")

    # Group by unit type.
    groups = {}
    for u in units:
        groups.setdefault(u["type"], []).append(u)
    unknown = sorted(set(groups) - set(UNIT_ORDER))
    order = [t for t in UNIT_ORDER if t in groups] + unknown
    hier_flops = leaf(top)[1]

    rows = []
    for t in order:
        g = groups[t]
        c = sum(u["cells"] for u in g)
        f = sum(u["flops"] for u in g)
        hf = sum(u["hflops"] for u in g)
        rows.append([f"``{t}``", len(g), each([u["cells"] for u in g]), fmt(c),
                     pct(c, hier_total), each([u["flops"] for u in g]), fmt(f),
                     pct(f, flat_flops), fmt(hf)])
    rows.append([f"``{top}`` top level", 1, fmt(top_unit["cells"]), fmt(top_unit["cells"]),
                 pct(top_unit["cells"], hier_total), fmt(top_unit["flops"]),
                 fmt(top_unit["flops"]), pct(top_unit["flops"], flat_flops),
                 fmt(top_unit["hflops"])])
    rows.append(["Sum of the units", len(units) + 1, "", fmt(hier_total), "100.0%", "",
                 fmt(flat_flops), "100.0%", fmt(hier_flops)])
    rows.append(["Flat synthesis", "", "", fmt(flat["cells"]), "", "", fmt(flat_flops),
                 "", ""])
    header = ["Unit", "Instances", "Cells each", "Cells", "Share", "Flip-flops each",
              "Flip-flops", "Share", "Flip-flops, hier."]

    # Per port, for the units that every port has.
    ports = {}
    for u in units:
        m = re.match(r"^u_port\[(\d+)\]\.", u["path"])
        if m:
            ports.setdefault(u["type"], {})[int(m.group(1))] = u
    port_ids = sorted({p for d in ports.values() for p in d})
    prow = []
    for t in [t for t in order if t in ports]:
        prow.append([f"``{t}``"] + [
            f"{fmt(ports[t][p]['cells'])} / {fmt(ports[t][p]['flops'])}" if p in ports[t] else "--"
            for p in port_ids])
    pheader = ["Unit"] + [f"Port {p}" for p in port_ids]

    flat_icg = sum(c for t, c in flat["types"].items() if t.startswith("ICG"))
    macros = sorted((t, c) for t, c in flat["types"].items() if t.startswith("fakeram"))
    dc = hier_total - flat["cells"]
    df = hier_flops - flat_flops

    out = [
        ".. Generated by scripts/cells_by_unit.py (make cells-table); do not edit.",
        f".. Flat netlist read: {display(args.flat_netlist, '')}",
        f".. Flat statistics read: {display(args.flat_stat, '')}",
        f".. Hierarchical statistics read: {display(args.hier_stat, args.hier_label)}",
        "",
    ]
    out += rst_table(header, rows)
    macro_text = " and ".join(f"{c} ``{t}``" for t, c in macros) or "no"
    note = (
        "Cells are the leaf cells of the hierarchical run, each unit with its clock "
        "gate wrappers, and their shares are of the sum of the units. Flip-flops are "
        "counted in the flat netlist by instance path, and their shares are of its "
        f"{fmt(flat_flops)}; the last column gives the hierarchical run's. The "
        f"hierarchical run has {dc:+,} cells ({100.0 * dc / flat['cells']:+.1f}%) and "
        f"{df:+,} flip-flops against the flat synthesis. The cells include {macro_text} "
        f"macros and, in the flat netlist, {flat_icg} clock gates.")
    out += ["", *textwrap.wrap(note, 79), "",
            "Cells / flip-flops of each port's units, counted as above:", ""]
    out += rst_table(pheader, prow)
    out.append("")

    tmp = args.out + ".tmp"
    with open(tmp, "w") as f:
        f.write("\n".join(out))
    os.replace(tmp, args.out)
    print(f"CELLS PASS table {args.out}: {len(units) + 1} units, {fmt(hier_total)} cells "
          f"hierarchical against {fmt(flat['cells'])} flat, {fmt(flat_flops)} flip-flops "
          f"placed by name ({fmt(hier_flops)} hierarchical)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Fail as e:
        print(f"CELLS FAIL {e}")
        sys.exit(1)
    except Exception as e:  # a crash is a failure with its reason, never a table
        print(f"CELLS FAIL {type(e).__name__}: {e}")
        sys.exit(1)
