#!/usr/bin/env python3
"""Description of the power grid and the bump map, read from the final DEF.

    grid_description.py DEF SETTINGS.tcl BUMPS.txt BUMPS.toml OUT.rst [--run TEXT]

The straps of each layer (direction, width, VDD to VSS spacing, pair pitch,
offset from the core's edge, extent), the vias between layers and the bump map
are measured on the special nets VDD and VSS of the DEF. The bump map is built
again from the die and the M9 straps of the DEF by the rule of the flow (a grid
of BUMP_PITCH centred on the die, as many bumps as fit with their pads inside
it, VDD at the south-west corner, rails alternating, feed points every 2 um
along the centre line of each M9 strap of the bump's rail under its pad).

The measured figures are compared with the settings (flow/settings.tcl), the
flow's bump map (build/iba/bumps.txt) and the sign-off feed points
(signoff/bumps.toml). The description is written in either case, with the
result of each comparison; the script prints OWN PASS grid ... or OWN FAIL
grid ... and exits 1 on any difference or on anything that it cannot read.
"""
import argparse
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader  # noqa: E402
from pin_table import table  # noqa: E402

NAME = "grid"
RAILS = ("VDD", "VSS")
TOLERANCE = 0.0005       # um; the database grid is 0.001 um
STRAP_LAYERS = ("M5", "M6", "M7", "M8", "M9")


class GridError(Exception):
    pass


def settings(path):
    text = open(path).read()
    values = {}
    for key in ("rail_width", "bump_pitch", "bump_pad"):
        match = re.search(rf"^set {key} (\S+)", text, re.M)
        if not match:
            raise GridError(f"{path} sets no {key}")
        values[key] = float(match.group(1))
    for layer in STRAP_LAYERS:
        key = f"{layer.lower()}_strap"
        match = re.search(rf"^set {key} \{{([^}}]*)\}}", text, re.M)
        if not match or len(match.group(1).split()) != 4:
            raise GridError(f"{path} sets no {key} of four numbers")
        values[key] = [float(v) for v in match.group(1).split()]
    return values


def wires_of(design, net, layer):
    """Straight wires (not vias) of a net on a layer: (direction, centre, low, high, width) in um."""
    out = []
    for wire_layer, width, shape, points, via in design.special.get(net, []):
        if wire_layer != layer or via is not None:
            continue
        if len(points) != 2:
            raise GridError(f"{net} {layer}: a wire with {len(points)} points")
        (x0, y0), (x1, y1) = points
        if x0 == x1:
            out.append(("vertical", design.um(x0), design.um(min(y0, y1)), design.um(max(y0, y1)),
                        design.um(width), shape))
        elif y0 == y1:
            out.append(("horizontal", design.um(y0), design.um(min(x0, x1)), design.um(max(x0, x1)),
                        design.um(width), shape))
        else:
            raise GridError(f"{net} {layer}: a diagonal wire")
    return out


def steps(values):
    return sorted({round(b - a, 3) for a, b in zip(values, values[1:])})


def measure_straps(design, layer, core):
    """Strap figures of one layer, measured from the DEF."""
    per_rail = {}
    for rail in RAILS:
        wires = [w for w in wires_of(design, rail, layer) if w[5] == "STRIPE"]
        if not wires:
            raise GridError(f"no {rail} straps on {layer}")
        per_rail[rail] = wires
    directions = {w[0] for rail in RAILS for w in per_rail[rail]}
    widths = {round(w[4], 3) for rail in RAILS for w in per_rail[rail]}
    if len(directions) != 1 or len(widths) != 1:
        raise GridError(f"{layer}: straps of {len(directions)} directions and {len(widths)} widths")
    direction = directions.pop()
    width = widths.pop()
    centres = {rail: sorted({round(w[1], 3) for w in per_rail[rail]}) for rail in RAILS}
    first, second = sorted(RAILS, key=lambda rail: centres[rail][0])
    pitches = steps(centres[first]) + steps(centres[second])
    pitch = sorted(set(pitches))
    pair_steps = sorted({round(b - a, 3) for a, b in zip(centres[first], centres[second])})
    edge = core[0] if direction == "vertical" else core[1]
    low = min(w[2] for rail in RAILS for w in per_rail[rail])
    high = max(w[3] for rail in RAILS for w in per_rail[rail])
    extents = {rail: (min(w[2] for w in per_rail[rail]), max(w[3] for w in per_rail[rail])) for rail in RAILS}
    return {
        "layer": layer,
        "direction": direction,
        "width": width,
        "first": first,
        "second": second,
        "spacing": [round(step - width, 3) for step in pair_steps],
        "pitch": pitch,
        "offset": round(centres[first][0] - edge, 3),
        "count": {rail: len(centres[rail]) for rail in RAILS},
        "pieces": {rail: len(per_rail[rail]) for rail in RAILS},
        "centres": centres,
        "extent": (low, high),
        "extents": extents,
    }


def measure_followpins(design, layer):
    out = {}
    for rail in RAILS:
        wires = [w for w in wires_of(design, rail, layer) if w[5] == "FOLLOWPIN"]
        if not wires:
            raise GridError(f"no {rail} followpins on {layer}")
        out[rail] = wires
    directions = {w[0] for rail in RAILS for w in out[rail]}
    widths = {round(w[4], 3) for rail in RAILS for w in out[rail]}
    if len(directions) != 1 or len(widths) != 1:
        raise GridError(f"{layer}: followpins of {len(directions)} directions and {len(widths)} widths")
    return {
        "layer": layer,
        "direction": directions.pop(),
        "width": widths.pop(),
        "lines": {rail: len({round(w[1], 3) for w in out[rail]}) for rail in RAILS},
        "pieces": {rail: len(out[rail]) for rail in RAILS},
        "first": {rail: min(w[1] for w in out[rail]) for rail in RAILS},
        "pitch": {rail: steps(sorted({round(w[1], 3) for w in out[rail]})) for rail in RAILS},
    }


def via_counts(design):
    counts = {}
    for rail in RAILS:
        for layer, width, shape, points, via in design.special.get(rail, []):
            if via is None:
                continue
            metals = design.vias.get(via)
            if metals is None:
                match = re.fullmatch(r"VIA(\d)(\d)(?:_.*)?", via)
                if not match:
                    raise GridError(f"via {via} is neither in the DEF's VIAS nor named VIAnm")
                metals = (f"M{match.group(1)}", f"M{match.group(2)}")
            key = f"{metals[0]} to {metals[1]}"
            counts.setdefault(key, {r: 0 for r in RAILS})[rail] += 1
    return counts


def fill_patches(design):
    out = {}
    for rail in RAILS:
        for layer, width, shape, points, via in design.special.get(rail, []):
            if via is None and shape == "DRCFILL":
                out.setdefault(layer, {r: 0 for r in RAILS})[rail] += 1
    return out


def bump_map(design, values, m9):
    """Bumps rebuilt from the die and the M9 straps."""
    die_w = design.um(design.die[2] - design.die[0])
    die_h = design.um(design.die[3] - design.die[1])
    pitch, pad = values["bump_pitch"], values["bump_pad"]
    columns = int(math.floor((die_w - pad) / pitch)) + 1
    rows = int(math.floor((die_h - pad) / pitch)) + 1
    origin = ((die_w - (columns - 1) * pitch) / 2, (die_h - (rows - 1) * pitch) / 2)
    half = pad / 2
    straps = {rail: [w for w in wires_of(design, rail, "M9") if w[5] == "STRIPE"] for rail in RAILS}
    if m9["direction"] != "vertical":
        raise GridError("M9 straps are not vertical, which the bump rule assumes")
    bumps = []
    for row in range(rows):
        for column in range(columns):
            rail = "VSS" if (row + column) % 2 else "VDD"
            other = "VDD" if rail == "VSS" else "VSS"
            x = origin[0] + column * pitch
            y = origin[1] + row * pitch
            feeds, landing, inside = [], [], 0
            for _, centre, y0, y1, width, _ in sorted(straps[rail], key=lambda w: -w[1]):
                if abs(centre - x) > half:
                    continue
                landing.append(centre)
                if abs(centre - x) + width / 2 <= half + 1e-9:
                    inside += 1
                offset = 1 - half
                while offset < half:
                    feed_y = y + offset
                    if y0 <= feed_y <= y1:
                        feeds.append((round(centre, 3), round(feed_y, 3)))
                    offset += 2
            crossing = sorted(w[1] for w in straps[other] if abs(w[1] - x) <= half)
            bumps.append({
                "name": f"B{row}_{column}", "rail": rail, "x": x, "y": y,
                "pad": (x - half, y - half, x + half, y + half),
                "landing": landing, "inside": inside, "feeds": feeds, "other": crossing,
            })
    return {"columns": columns, "rows": rows, "origin": origin, "pitch": pitch, "pad": pad, "bumps": bumps}


def read_bump_file(path):
    bumps = {}
    header = {}
    for line in open(path):
        if line.startswith("#"):
            match = re.search(r"origin (\S+) (\S+) um, pitch (\S+) um, (\d+) columns by (\d+) rows", line)
            if match:
                header = {"origin": (float(match.group(1)), float(match.group(2))),
                          "pitch": float(match.group(3)), "columns": int(match.group(4)),
                          "rows": int(match.group(5))}
            continue
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 10 or (len(fields) - 8) % 2:
            raise GridError(f"{path}: cannot read line: {line.strip()[:80]}")
        feeds = [(round(float(a), 3), round(float(b), 3)) for a, b in zip(fields[8::2], fields[9::2])]
        bumps[fields[0]] = {"rail": fields[1], "x": float(fields[2]), "y": float(fields[3]),
                            "pad": tuple(float(v) for v in fields[4:8]), "feeds": feeds}
    if not header or not bumps:
        raise GridError(f"{path}: no bump map header or no bumps")
    return header, bumps


def read_sources(path):
    with open(path, "rb") as stream:
        data = tomllib.load(stream)
    sources = data.get("power", {}).get("sources", {})
    out = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise GridError(f"{path}: no power.sources for {rail}")
        out[rail] = sorted((layer, round(float(x), 3), round(float(y), 3)) for layer, x, y in points)
    return out


def close(a, b):
    return abs(a - b) <= TOLERANCE


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".") if isinstance(value, float) else str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("bumps")
    parser.add_argument("sources")
    parser.add_argument("out")
    parser.add_argument("--run", default="")
    args = parser.parse_args()
    try:
        values = settings(args.settings)
        design = def_reader.read(args.def_file, want_pins=False)
        core = tuple(design.um(v) for v in design.core())
        straps = [measure_straps(design, layer, core) for layer in STRAP_LAYERS]
        followpins = [measure_followpins(design, layer) for layer in ("M1", "M2")]
        vias = via_counts(design)
        patches = fill_patches(design)
        bumps = bump_map(design, values, straps[-1])
        flow_header, flow_bumps = read_bump_file(args.bumps)
        sources = read_sources(args.sources)
    except (OSError, def_reader.DefError, GridError, tomllib.TOMLDecodeError) as error:
        print(f"OWN FAIL {NAME} cannot read its inputs: {error}")
        return 1
    digest = def_reader.sha256(args.def_file)

    # CROSS-CHECKS
    checks = []

    def compare(item, ok, detail):
        checks.append((item, "agrees" if ok else "DIFFERS", detail))

    for strap in straps:
        w, s, p, o = values[f"{strap['layer'].lower()}_strap"]
        got = (strap["width"], strap["spacing"], strap["pitch"], strap["offset"])
        ok = (close(got[0], w) and len(got[1]) == 1 and close(got[1][0], s) and len(got[2]) == 1
              and close(got[2][0], p) and close(got[3], o))
        compare(f"{strap['layer']} straps", ok,
                f"layout {fmt(got[0])}, {'/'.join(map(fmt, got[1]))}, {'/'.join(map(fmt, got[2]))}, "
                f"{fmt(got[3])}; settings {fmt(w)}, {fmt(s)}, {fmt(p)}, {fmt(o)}")
    for pins in followpins:
        compare(f"{pins['layer']} followpins", close(pins["width"], values["rail_width"]),
                f"layout width {fmt(pins['width'])}; settings rail_width {fmt(values['rail_width'])}")
    header_ok = (flow_header["columns"] == bumps["columns"] and flow_header["rows"] == bumps["rows"]
                 and close(flow_header["pitch"], bumps["pitch"])
                 and all(close(a, b) for a, b in zip(flow_header["origin"], bumps["origin"])))
    compare("bump grid", header_ok,
            f"rebuilt {bumps['columns']} x {bumps['rows']} at ({fmt(bumps['origin'][0])}, "
            f"{fmt(bumps['origin'][1])}) pitch {fmt(bumps['pitch'])}; bump map {flow_header['columns']} x "
            f"{flow_header['rows']} at ({fmt(flow_header['origin'][0])}, {fmt(flow_header['origin'][1])}) "
            f"pitch {fmt(flow_header['pitch'])}")
    differing = []
    for bump in bumps["bumps"]:
        flow = flow_bumps.get(bump["name"])
        if (flow is None or flow["rail"] != bump["rail"] or not close(flow["x"], bump["x"])
                or not close(flow["y"], bump["y"]) or sorted(flow["feeds"]) != sorted(bump["feeds"])
                or not all(close(a, b) for a, b in zip(flow["pad"], bump["pad"]))):
            differing.append(bump["name"])
    extra = sorted(set(flow_bumps) - {bump["name"] for bump in bumps["bumps"]})
    compare("bumps, rails, pads and feed points", not differing and not extra,
            f"{len(bumps['bumps'])} bumps rebuilt from the DEF's M9 straps against the flow's bump map: "
            + (f"{len(differing)} differ (first {differing[0]})" if differing else "none differ")
            + (f", {len(extra)} extra in the map" if extra else ""))
    for rail in RAILS:
        rebuilt = sorted(("M9", x, y) for bump in bumps["bumps"] if bump["rail"] == rail
                         for x, y in bump["feeds"])
        compare(f"sign-off feed points, {rail}", rebuilt == sources[rail],
                f"{len(rebuilt)} rebuilt, {len(sources[rail])} in the sign-off sources"
                + ("" if rebuilt == sources[rail] else
                   f", first difference {sorted(set(rebuilt) ^ set(sources[rail]))[:1]}"))
    no_landing = [bump["name"] for bump in bumps["bumps"] if not bump["feeds"] or not bump["inside"]]
    compare("every pad over a strap of its rail", not no_landing,
            "every bump pad covers at least one whole M9 strap of its rail" if not no_landing
            else f"{len(no_landing)} bumps without a whole strap of their rail under the pad: "
                 f"{', '.join(no_landing)}")
    failed = [item for item, verdict, _ in checks if verdict != "agrees"]

    # DESCRIPTION
    die = design.die
    text = ["Srirangam-IBA grid description", "==============================", "",
            ".. Generated file: do not edit. Made by scripts/handoff/grid_description.py",
            "   (make grid-description) from the DEF named below.", "",
            f"Generated by ``scripts/handoff/grid_description.py`` from the special nets VDD and VSS",
            f"of the final DEF ``{args.def_file}`` (SHA-256 ``{digest[:16]}``)"
            + (f", {args.run}" if args.run else "") + ".",
            "Do not edit it by hand: ``make grid-description`` writes it again. The figures",
            "are measured in the layout and then compared with the flow's settings, the",
            "flow's bump map and the sign-off feed points (see Cross-checks).", "",
            f"Units are um. The die is {design.um(die[2] - die[0]):.3f} x {design.um(die[3] - die[1]):.3f}, "
            f"origin at its south-west corner; the core (the rows) spans x {core[0]:.3f} to {core[2]:.3f} "
            f"and y {core[1]:.3f} to {core[3]:.3f}.", ""]

    text += ["Straps", "------", "",
             "Each strap layer carries pairs of straps, one of each rail. Spacing is the gap",
             "between the two straps of a pair, edge to edge. Pitch is the distance from one",
             "pair to the next. Offset is the distance from the core's west edge (vertical",
             "straps) or south edge (horizontal straps) to the centre of the first strap.",
             "Every figure is measured on the straps in the DEF.", ""]
    lines = []
    for strap in straps:
        lines.append([strap["layer"], strap["direction"], fmt(strap["width"]),
                      "/".join(map(fmt, strap["spacing"])), "/".join(map(fmt, strap["pitch"])),
                      fmt(strap["offset"]), f"{strap['first']}, {strap['second']}",
                      f"{strap['count']['VDD']} + {strap['count']['VSS']}",
                      f"{strap['extent'][0]:.3f} to {strap['extent'][1]:.3f}"])
    text += table(["Layer", "Direction", "Width", "Spacing", "Pitch", "Offset", "Pair order",
                   "VDD + VSS", "Extent along"], lines)
    text += ["", "Pair order names the rail of the first strap of a pair (west or south) first.",
             "The extent along a strap runs over both rails; by rail:", ""]
    lines = []
    for strap in straps:
        for rail in RAILS:
            low, high = strap["extents"][rail]
            centres = strap["centres"][rail]
            lines.append([strap["layer"], rail, f"{centres[0]:.3f}", f"{centres[-1]:.3f}",
                          f"{low:.3f} to {high:.3f}", strap["pieces"][rail]])
    text += table(["Layer", "Rail", "First centre", "Last centre", "Extent along", "Wires"], lines)
    text += ["", "Rows are fed by followpins on M1 and M2 along the row edges:", ""]
    lines = []
    for pins in followpins:
        for rail in RAILS:
            lines.append([pins["layer"], rail, pins["direction"], fmt(pins["width"]),
                          f"{pins['first'][rail]:.3f}", "/".join(map(fmt, pins["pitch"][rail])),
                          pins["lines"][rail], pins["pieces"][rail]])
    text += table(["Layer", "Rail", "Direction", "Width", "First y", "Pitch", "Rows", "Wires"], lines)
    text += ["", "Followpins stop at the SRAMs, so a rail line can be in several wires.", ""]

    text += ["Vias", "----", "", "Via arrays of the special nets, by the layers that they join:", ""]
    lines = [[key, counts["VDD"], counts["VSS"]] for key, counts in sorted(vias.items())]
    text += table(["Layers", "VDD", "VSS"], lines)
    if patches:
        patch_text = ", ".join(f"{layer} ({counts['VDD']} VDD, {counts['VSS']} VSS)"
                               for layer, counts in sorted(patches.items()))
        text += ["", f"Fill patches (DRCFILL) on the supply nets: {patch_text}; they sit on the",
                 "stacked M2 to M5 vias."]
    text += [""]

    m8 = straps[STRAP_LAYERS.index("M8")]
    m9 = straps[STRAP_LAYERS.index("M9")]
    text += ["M8 and M9 meshes", "----------------", ""]
    for strap in (m8, m9):
        axis = "x" if strap["direction"] == "vertical" else "y"
        first, second = strap["first"], strap["second"]
        text += [f"{strap['layer']} runs {strap['direction']}: {strap['width']:.3f} wide straps, {first} at "
                 f"{axis} = {strap['centres'][first][0]:.3f} + {fmt(strap['pitch'][0])} k and {second} at "
                 f"{axis} = {strap['centres'][second][0]:.3f} + {fmt(strap['pitch'][0])} k",
                 f"(centres, k = 0 to {strap['count'][first] - 1} for {first} and to {strap['count'][second] - 1} "
                 f"for {second}), so that the rails alternate every "
                 f"{fmt(strap['width'] + strap['spacing'][0])}.", ""]
    text += [f"The meshes carry power only and meet in {vias.get('M8 to M9', {}).get('VDD', 0)} VDD and "
             f"{vias.get('M8 to M9', {}).get('VSS', 0)} VSS via arrays, one at each",
             "crossing of straps of one rail. M9 is the layer on which the bumps land.", ""]

    text += ["Bump map", "--------", "",
             f"{bumps['columns']} columns by {bumps['rows']} rows of bumps at a pitch of "
             f"{fmt(bumps['pitch'])}, centred on the die: the south-west bump",
             f"is at ({bumps['origin'][0]:.3f}, {bumps['origin'][1]:.3f}). VDD and VSS alternate in "
             "both directions with VDD at the south-west corner,",
             f"{sum(b['rail'] == 'VDD' for b in bumps['bumps'])} VDD and "
             f"{sum(b['rail'] == 'VSS' for b in bumps['bumps'])} VSS bumps. Each bump lands on a "
             f"{fmt(bumps['pad'])} x {fmt(bumps['pad'])} pad centred on it.",
             "Feed points lie every 2 along the centre line of each M9 strap of the bump's rail",
             "under its pad, where the strap runs. Landing straps are the centre x of those M9",
             "straps; the pad also covers the other rail's M9 straps listed last, to which it must",
             "not connect.", ""]
    lines = []
    for bump in bumps["bumps"]:
        x0, y0, x1, y1 = bump["pad"]
        lines.append([bump["name"], bump["rail"], f"{bump['x']:.3f}", f"{bump['y']:.3f}",
                      f"{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}",
                      " ".join(f"{x:.3f}" for x in sorted(bump["landing"])), len(bump["feeds"]),
                      " ".join(f"{x:.3f}" for x in bump["other"])])
    text += table(["Bump", "Rail", "x", "y", "Pad (x0 y0 x1 y1)", "Landing straps (M9 x)", "Feeds",
                   "Other rail (M9 x)"], lines)
    text += ["", f"Bump names are B<row>_<column>, row 0 in the south and column 0 in the west.",
             f"Feed points: {sum(len(b['feeds']) for b in bumps['bumps'] if b['rail'] == 'VDD')} VDD and "
             f"{sum(len(b['feeds']) for b in bumps['bumps'] if b['rail'] == 'VSS')} VSS.", ""]

    text += ["Cross-checks", "------------", "",
             "Strap figures are given as width, spacing, pitch and offset.", ""]
    text += table(["Item", "Result", "Figures"], [list(check) for check in checks])
    text += [""]
    with open(args.out, "w") as stream:
        stream.write("\n".join(text))
    if failed:
        details = "; ".join(f"{item}: {detail}" for item, verdict, detail in checks if verdict != "agrees")
        print(f"OWN FAIL {NAME} {len(failed)} of {len(checks)} cross-checks differ: {details}")
        return 1
    print(f"OWN PASS {NAME} {len(checks)} cross-checks agree: straps M5 to M9, followpins, "
          f"{len(bumps['bumps'])} bumps and their feed points; description in {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is a failure, never a pass
        print(f"OWN FAIL {NAME} the script stopped: {type(error).__name__}: {error}")
        sys.exit(1)
