#!/usr/bin/env python3
"""Drop map and figures of a sign-off run's static IR analysis.

    ir_map.py SIGNOFF_DIR LIMITS.toml DEF BUMPS.txt LEF_DIR OUT.png [--width 800]

Reads what the sign-off run left in SIGNOFF_DIR (report.json; ir/NET.log,
ir/NET.voltage.csv and the instance powers in ir/NET.tcl for VDD and VSS) and
prints, for each rail, the tool's report, the worst instances, the worst
standard cell and the worst SRAM, and the drop scaled to 1.25 times the power.
The scaling is linear: the analysis is static, each instance draws a fixed
current and the grid is a resistor network fed at fixed voltages, so every
node's drop is proportional to the currents.

The SRAM power is split into the part that the SRAMs' Liberty gives and the
part that LIMITS.toml adds under [power.macro_mw], which is an estimate.

The PNG has one panel a rail, each pixel coloured by the largest drop of the
instances whose supply pin lies in it, on one scale for both rails. Bump pads
of the panel's rail (BUMPS.txt) are drawn in black, SRAM outlines (placed in
DEF, sizes from the LEFs in LEF_DIR) in white, filled with the drop of the
SRAM's single node, and the worst node of each rail has a red cross. Anything that cannot be read
stops the script with an error and exit 1.
"""
import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

RAILS = ("VDD", "VSS")


class IrError(Exception):
    pass


# READING
def tool_report(path):
    """The IR report block of the solver's log, as text lines and figures."""
    lines = open(path).read().splitlines()
    try:
        start = next(i for i, line in enumerate(lines) if "IR report" in line)
    except StopIteration:
        raise IrError(f"{path}: no IR report")
    block = []
    for line in lines[start:]:
        block.append(line)
        if line.startswith("#####") and len(block) > 1:
            break
    figures = {}
    for line in block:
        match = re.match(r"(.+?)\s*:\s*(\S+)", line)
        if match:
            figures[match.group(1).strip()] = match.group(2)
    for key in ("Supply voltage", "Worstcase IR drop", "Average IR drop", "Percentage drop", "Total power"):
        if key not in figures:
            raise IrError(f"{path}: the IR report has no '{key}'")
    if "SCRIPT FINISHED" not in lines:
        raise IrError(f"{path}: the solver's script did not finish")
    return block, figures


def instance_powers(path):
    text = open(path).read()
    match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not match:
        raise IrError(f"{path}: no instance powers")
    tokens = re.findall(r'"([^"]*)"', match.group(1))
    if len(tokens) % 2:
        raise IrError(f"{path}: odd instance power list")
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    if not volts:
        raise IrError(f"{path}: no supply voltage")
    return {name.replace("\\", ""): float(watts) for name, watts in zip(tokens[::2], tokens[1::2])}, \
        float(volts.group(1))


def voltages(path, supply, rail):
    names, xs, ys, drops = [], [], [], []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise IrError(f"{path}: unexpected columns {header}")
        for row in reader:
            if len(row) != 6:
                raise IrError(f"{path}: cannot read row {row}")
            names.append(row[0].replace("\\", ""))
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            volt = float(row[5])
            drops.append(supply - volt if rail == "VDD" else volt)
    if not names:
        raise IrError(f"{path}: no rows")
    return names, np.array(xs), np.array(ys), np.array(drops) * 1000.0   # mV


def macros(def_file, lef_dir):
    sizes = {}
    for name in os.listdir(lef_dir):
        if name.startswith("fakeram") and name.endswith(".lef"):
            text = open(os.path.join(lef_dir, name)).read()
            for macro, w, h in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
                sizes[macro] = (float(w), float(h))
    boxes = []
    units = None
    with open(def_file) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS"):
                units = int(line.split()[3])
            if "fakeram" in line and "FIXED" in line:
                match = re.match(r"\s*- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    w, h = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        w, h = h, w
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    boxes.append((match.group(1).replace("\\", ""), (x, y, x + w, y + h)))
            if line.startswith("END COMPONENTS"):
                break
    if not boxes:
        raise IrError(f"{def_file}: no SRAM placements found")
    return boxes


def bump_pads(path):
    pads = []
    die = None
    for line in open(path):
        if line.startswith("#"):
            match = re.search(r"die (\S+) x (\S+) um", line)
            if match:
                die = (float(match.group(1)), float(match.group(2)))
            continue
        fields = line.split()
        if len(fields) >= 8:
            pads.append((fields[0], fields[1], tuple(float(v) for v in fields[4:8])))
    if not pads or die is None:
        raise IrError(f"{path}: no bumps or no die size")
    return die, pads


# DRAWING
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    " ": ["00000"] * 7,
}


def text(image, x, y, string, scale=2, colour=(0, 0, 0)):
    for char in string:
        glyph = GLYPHS[char]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = colour
        x += 6 * scale


COLOUR_STOPS = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)


def colour_of(fraction):
    fraction = np.clip(fraction, 0.0, 1.0) * (len(COLOUR_STOPS) - 1)
    low = np.minimum(np.floor(fraction).astype(int), len(COLOUR_STOPS) - 2)
    part = (fraction - low)[..., None]
    return (COLOUR_STOPS[low] * (1 - part) + COLOUR_STOPS[low + 1] * part).astype(np.uint8)


def rectangle(image, x0, y0, x1, y1, colour):
    h, w, _ = image.shape
    x0, x1 = max(0, x0), min(w - 1, x1)
    y0, y1 = max(0, y0), min(h - 1, y1)
    image[y0, x0:x1 + 1] = colour
    image[y1, x0:x1 + 1] = colour
    image[y0:y1 + 1, x0] = colour
    image[y0:y1 + 1, x1] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw(out, width, die, data, pads, sram_boxes, top_mv):
    margin, gap, title_h, bar_h = 8, 12, 26, 44
    panel_w = (width - 2 * margin - gap) // 2
    scale = panel_w / die[0]
    panel_h = int(round(die[1] * scale))
    height = title_h + panel_h + bar_h
    image = np.full((height, width, 3), 255, np.uint8)
    for index, rail in enumerate(RAILS):
        names, xs, ys, drops = data[rail]
        left = margin + index * (panel_w + gap)
        grid = np.full((panel_h, panel_w), -1.0)
        # An SRAM is one node of the analysis: its outline is filled with that node's drop.
        node = dict(zip(names, drops))
        for name, (x0, y0, x1, y1) in sram_boxes:
            if name not in node:
                raise IrError(f"SRAM {name} has no supply pin in the {rail} voltages")
            grid[panel_h - int(y1 * scale):panel_h - int(y0 * scale), int(x0 * scale):int(x1 * scale) + 1] = node[name]
        cells = np.array(["u_ram" not in name for name in names])
        px = np.clip((xs[cells] * scale).astype(int), 0, panel_w - 1)
        py = np.clip(panel_h - 1 - (ys[cells] * scale).astype(int), 0, panel_h - 1)
        np.maximum.at(grid, (py, px), drops[cells])
        panel = np.full((panel_h, panel_w, 3), 215, np.uint8)
        filled = grid >= 0
        panel[filled] = colour_of(grid[filled] / top_mv)
        image[title_h:title_h + panel_h, left:left + panel_w] = panel
        worst = int(np.argmax(drops))
        wx = left + int(xs[worst] * scale)
        wy = title_h + panel_h - 1 - int(ys[worst] * scale)
        for d in range(-6, 7):
            for across in (-1, 0, 1):
                if abs(d) > 1:
                    image[wy + across, wx + d] = (255, 0, 0)
                    image[wy + d, wx + across] = (255, 0, 0)
        for _, (x0, y0, x1, y1) in sram_boxes:
            rectangle(image, left + int(x0 * scale), title_h + panel_h - 1 - int(y1 * scale),
                      left + int(x1 * scale), title_h + panel_h - 1 - int(y0 * scale), (255, 255, 255))
        for _, pad_rail, (x0, y0, x1, y1) in pads:
            if pad_rail != rail:
                continue
            for grow in (0, 1):
                rectangle(image, left + int(x0 * scale) - grow, title_h + panel_h - 1 - int(y1 * scale) - grow,
                          left + int(x1 * scale) + grow, title_h + panel_h - 1 - int(y0 * scale) + grow, (0, 0, 0))
        rectangle(image, left - 1, title_h - 1, left + panel_w, title_h + panel_h, (0, 0, 0))
        text(image, left + panel_w // 2 - 18, 6, rail)
    # Colour bar with a tick and a label every 2 mV
    bar_left, bar_right = margin + 40, width - margin - 70
    bar_top = title_h + panel_h + 8
    span = bar_right - bar_left
    fractions = np.linspace(0.0, 1.0, span)
    image[bar_top:bar_top + 10, bar_left:bar_right] = colour_of(fractions)[None, :, :]
    rectangle(image, bar_left - 1, bar_top - 1, bar_right, bar_top + 10, (0, 0, 0))
    for mv in range(0, int(top_mv) + 1, 2):
        x = bar_left + int(round(mv / top_mv * (span - 1)))
        image[bar_top + 10:bar_top + 14, x] = (0, 0, 0)
        label = str(mv)
        text(image, x - len(label) * 6 + 1, bar_top + 17, label)
    text(image, bar_right + 10, bar_top + 1, "mV")
    write_png(out, image)
    return image.shape


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("limits")
    parser.add_argument("def_file")
    parser.add_argument("bumps")
    parser.add_argument("lef_dir")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.signoff_dir, "report.json")))
    checks = report.get("checks", {})
    if "ir" not in checks or "power" not in checks:
        raise IrError("report.json has no ir or no power check")
    figures = report.get("figures", {})
    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    bar = limits.get("limits", {}).get("ir_drop_pct")
    if not macro_mw or bar is None:
        raise IrError(f"{args.limits}: no [power.macro_mw] or no limits.ir_drop_pct")

    print(f"sign-off run in {args.signoff_dir}: verdict {report.get('verdict')}, "
          f"ir {checks['ir']['status']}, power {checks['power']['status']}")
    for item in checks["power"]["items"] + checks["ir"]["items"]:
        print(f"  {item['status']} {item['name']}: {item['text']}")
    for note in checks["power"].get("notes", []) + checks["ir"].get("notes", []):
        print(f"  note: {note}")
    window = (figures.get("bench_fill_start_ns"), figures.get("bench_fill_end_ns"))
    print(f"window: {window[0]} to {window[1]} ns of the workload run "
          f"({figures.get('workload_ns')} ns), power {figures.get('power_mw'):.2f} mW, "
          f"of it SRAMs {figures.get('macro_power_mw'):.2f} mW")

    data, powers = {}, {}
    for rail in RAILS:
        block, tool = tool_report(os.path.join(args.signoff_dir, "ir", f"{rail}.log"))
        watts, supply = instance_powers(os.path.join(args.signoff_dir, "ir", f"{rail}.tcl"))
        powers[rail] = watts
        names, xs, ys, drops = voltages(os.path.join(args.signoff_dir, "ir", f"{rail}.voltage.csv"),
                                        supply, rail)
        data[rail] = (names, xs, ys, drops)
        worst_tool = float(tool["Worstcase IR drop"]) * 1000
        if abs(drops.max() - worst_tool) > 0.06:
            raise IrError(f"{rail}: worst drop {drops.max():.3f} mV in the voltage file, "
                          f"{worst_tool:.3f} mV in the log")
        print(f"\n{rail}: the tool's report ({rail}.log):")
        for line in block:
            print("  " + line)
        pct = drops.max() / (supply * 1000) * 100      # the supply of the corner, for both rails
        print(f"{rail}: {len(names)} supply pins; worst {drops.max():.3f} mV ({pct:.3f}% of "
              f"{supply:.2f} V), mean {drops.mean():.3f} mV, median {np.median(drops):.3f} mV, "
              f"99th percentile {np.percentile(drops, 99):.3f} mV")
        print(f"{rail}: at 1.25 times the power: worst {1.25 * drops.max():.3f} mV, "
              f"{1.25 * pct:.3f}% (limit 3%); at peak the bar is {bar}%")
        order = np.argsort(-drops)
        seen, top = set(), []
        for i in order:
            if names[i] in seen or watts.get(names[i], 0.0) <= 0.0:
                continue
            seen.add(names[i])
            top.append(i)
            if len(top) == 10:
                break
        print(f"{rail}: worst instances that draw power (drop mV, x, y um, instance power uW; "
              f"filler, tap and edge cells draw none and are left out):")
        for i in top:
            print(f"  {drops[i]:7.3f}  {xs[i]:8.3f} {ys[i]:8.3f}  {1e6 * watts.get(names[i], 0.0):8.1f}  {names[i]}")
        is_macro = np.array(["u_ram" in name for name in names])
        drawing = np.array([watts.get(name, 0.0) > 0.0 for name in names])
        cells = np.where(~is_macro & drawing)[0]
        cell = cells[np.argmax(drops[cells])]
        sram = np.where(is_macro)[0][np.argmax(drops[is_macro])]
        print(f"{rail}: worst standard cell that draws power: {names[cell]} {drops[cell]:.3f} mV at ({xs[cell]:.3f}, "
              f"{ys[cell]:.3f}); worst SRAM {names[sram]} {drops[sram]:.3f} mV")

    # SRAM power: Liberty part and the configured estimate
    watts = powers["VDD"]
    total = sum(watts.values()) * 1000
    print(f"\npower in the IR run: {total:.2f} mW over {len(watts)} instances")
    lib_total = est_total = 0.0
    for master, share in sorted(macro_mw.items()):
        kind = "data" if master.endswith("256x256") else "link"
        names = sorted(name for name in watts if f"u_{kind}.u_ram" in name)
        mw = [1000 * watts[name] for name in names]
        lib = [value - share for value in mw]
        lib_total += sum(lib)
        est_total += share * len(names)
        print(f"  {master}: {len(names)} instances at {min(mw):.3f} to {max(mw):.3f} mW each: "
              f"Liberty {min(lib):.3f} to {max(lib):.3f} mW plus {share} mW from [power.macro_mw]")
    print(f"  SRAMs: {lib_total + est_total:.2f} mW ({100 * (lib_total + est_total) / total:.1f}%), of it "
          f"{est_total:.2f} mW ({100 * est_total / total:.1f}% of the total) from [power.macro_mw] "
          f"and {lib_total:.2f} mW from Liberty")

    die, pads = bump_pads(args.bumps)
    sram_boxes = macros(args.def_file, args.lef_dir)
    top_mv = math.ceil(max(data[rail][3].max() for rail in RAILS))
    shape = draw(args.png, args.width, die, data, pads, sram_boxes, top_mv)
    print(f"\npicture: {args.png}, {shape[1]} x {shape[0]} px, scale 0 to {top_mv} mV, "
          f"largest drop a pixel, {len(sram_boxes)} SRAM outlines, {len(pads)} bump pads")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, IrError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ir_map: {type(error).__name__}: {error}")
        sys.exit(1)
