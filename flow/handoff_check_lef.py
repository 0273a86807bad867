#!/usr/bin/env python3
"""Checks the hand-off LEF abstract against the final DEF of the block.

    handoff_check_lef.py LEF DEF

- every signal port of the DEF is a pin of the LEF with the same direction, on the
  same layer, with the same rectangles (to the database unit), and the LEF has no
  other signal pin;
- the macro's size is the die's;
- the LEF blocks each of M1 to M7 over the whole die, and neither M8 nor M9;
- VDD (power) and VSS (ground) are pins whose M8 and M9 rectangles are the straps
  of the DEF's special nets on those layers, one for one.

Prints one line per finding and 'LEF CHECK PASS' or 'LEF CHECK FAIL'. Exit 0 on
pass, 1 on any finding, 2 when a file can't be read or holds a statement that this
script does not know (never a pass).
"""
import re
import sys
from collections import Counter

BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ["M8", "M9"]


class Unreadable(Exception):
    pass


# DEF
def def_statements(path, sections):
    """Yields (section, statement tokens) for the named sections and the header."""
    section = None
    buffer = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                word = text.split(" ", 1)[0]
                if word in ("UNITS", "DIEAREA"):
                    yield "HEADER", text.rstrip(";").split()
                elif word in sections:
                    section = word
                elif word in ("COMPONENTS", "NETS", "VIAS", "BLOCKAGES", "FILLS", "GROUPS"):
                    section = "SKIP " + word
                continue
            if section.startswith("SKIP "):
                if text.startswith("END " + section[5:]):
                    section = None
                continue
            if text.startswith("END " + section):
                if buffer:
                    raise Unreadable(f"{path}:{number}: statement without ';' before END {section}")
                section = None
                continue
            buffer.extend(text.split())
            if text.endswith(";"):
                yield section, buffer
                buffer = []


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read_def(path):
    units = die = None
    pins = {}
    straps = {name: Counter() for name in SUPPLY}
    for section, tokens in def_statements(path, ("PINS", "SPECIALNETS")):
        if section == "HEADER":
            if tokens[0] == "UNITS":
                units = int(tokens[3])
            else:
                numbers = [int(t) for t in tokens if re.fullmatch(r"-?\d+", t)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle: {' '.join(tokens)}")
                die = tuple(numbers)
        elif section == "PINS":
            if tokens[0] != "-":
                raise Unreadable(f"{path}: a PINS statement that is not a pin: {' '.join(tokens[:6])}")
            pins.update([parse_def_pin(path, tokens)])
        elif section == "SPECIALNETS":
            if tokens[0] != "-":
                continue
            name = tokens[1]
            if name in straps:
                straps[name].update(parse_def_straps(path, tokens))
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise Unreadable(f"{path}: no PINS section")
    return units, die, pins, straps


def parse_def_pin(path, tokens):
    name = tokens[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": Counter()}
    ports = []  # [[shapes], placement]
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == ";":
            break
        if word != "+":
            raise Unreadable(f"{path}: pin {name}: unexpected '{word}'")
        key = tokens[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            value = tokens[index + 2]
            if key == "DIRECTION":
                pin["direction"] = value
            elif key == "USE":
                pin["use"] = value
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "PORT":
            ports.append([[], None])
            index += 2
        elif key == "LAYER":
            if not ports:
                ports.append([[], None])
            layer = tokens[index + 2]
            rest = tokens[index + 3:index + 11]
            if rest[0] != "(" or rest[3] != ")" or rest[4] != "(" or rest[7] != ")":
                raise Unreadable(f"{path}: pin {name}: layer {layer} shape not read: {' '.join(rest)}")
            ports[-1][0].append((layer, int(rest[1]), int(rest[2]), int(rest[5]), int(rest[6])))
            index += 11
        elif key in ("FIXED", "PLACED", "COVER"):
            if not ports:
                ports.append([[], None])
            rest = tokens[index + 2:index + 7]
            if rest[0] != "(" or rest[3] != ")":
                raise Unreadable(f"{path}: pin {name}: placement not read: {' '.join(rest)}")
            ports[-1][1] = (int(rest[1]), int(rest[2]), rest[4])
            index += 7
        else:
            raise Unreadable(f"{path}: pin {name}: keyword '{key}' is not read by this check")
    for shapes, placement in ports:
        if placement is None:
            raise Unreadable(f"{path}: pin {name} has a port without placement")
        px, py, orient = placement
        for layer, x1, y1, x2, y2 in shapes:
            ax, ay = transform(orient, x1, y1)
            bx, by = transform(orient, x2, y2)
            pin["shapes"][(layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))] += 1
    return name, pin


def parse_def_straps(path, tokens):
    """Rectangles of the M8 and M9 wires of a special net (two-point paths)."""
    found = Counter()
    text = " ".join(tokens)
    for match in re.finditer(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW) (M\d+) (\d+) (.*?)(?= NEW | ;|$)", text):
        layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
        if layer not in SUPPLY_LAYERS or width == 0:
            continue  # vias are written with width 0
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
        if len(points) != 2:
            raise Unreadable(f"{path}: a {layer} wire of {tokens[1]} is not a two-point path: {rest}")
        (x1, y1), (x2, y2) = points
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        half = width // 2
        if y1 == y2:
            rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        elif x1 == x2:
            rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            raise Unreadable(f"{path}: a {layer} wire of {tokens[1]} is diagonal")
        found[(layer,) + rect] += 1
    return found


# LEF
def lef_tokens(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#", 1)[0]
            for token in line.replace(";", " ; ").split():
                yield number, token


def read_lef(path, units):
    tokens = list(lef_tokens(path))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends early")
        position += 1
        return tokens[position - 1]

    def until_semicolon():
        words = []
        while True:
            _, word = take()
            if word == ";":
                return words
            words.append(word)

    def dbu(value):
        return int(round(float(value) * units))

    def shapes(end_words):
        """Reads LAYER/RECT statements up to one of end_words."""
        found = Counter()
        layer = None
        while True:
            number, word = take()
            if word in end_words:
                return found, word
            if word == "LAYER":
                layer = until_semicolon()[0]
            elif word == "RECT":
                values = until_semicolon()
                if len(values) != 4 or layer is None:
                    raise Unreadable(f"{path}:{number}: RECT not read")
                found[(layer,) + tuple(dbu(v) for v in values)] += 1
            else:
                raise Unreadable(f"{path}:{number}: '{word}' in a shape list is not read by this check")

    macro = None
    pins = {}
    obstructions = None
    while position < len(tokens):
        number, word = take()
        if word == "MACRO":
            _, name = take()
            if macro is not None:
                raise Unreadable(f"{path}:{number}: a second macro {name}")
            macro = {"name": name, "size": None}
            while True:
                number, word = take()
                if word == "END":
                    _, name = take()
                    if name != macro["name"]:
                        raise Unreadable(f"{path}:{number}: END {name} inside macro {macro['name']}")
                    break
                if word == "SIZE":
                    values = until_semicolon()
                    macro["size"] = (dbu(values[0]), dbu(values[2]))
                elif word == "PIN":
                    _, name = take()
                    pin = {"direction": None, "use": None, "shapes": Counter()}
                    while True:
                        number, word = take()
                        if word == "END":
                            _, end = take()
                            if end != name:
                                raise Unreadable(f"{path}:{number}: END {end} inside pin {name}")
                            break
                        if word == "DIRECTION":
                            pin["direction"] = until_semicolon()[0]
                        elif word == "USE":
                            pin["use"] = until_semicolon()[0]
                        elif word == "PORT":
                            found, _ = shapes(("END",))
                            pin["shapes"].update(found)
                        elif word in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                                      "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                            until_semicolon()
                        else:
                            raise Unreadable(f"{path}:{number}: '{word}' in pin {name} is not read by this check")
                    if name in pins:
                        raise Unreadable(f"{path}: pin {name} twice")
                    pins[name] = pin
                elif word == "OBS":
                    found, _ = shapes(("END",))
                    obstructions = (obstructions or Counter()) + found
                elif word in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    until_semicolon()
                else:
                    raise Unreadable(f"{path}:{number}: '{word}' in macro is not read by this check")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            until_semicolon()
        elif word == "UNITS":
            while take()[1] != "END":
                pass
            take()
        elif word == "END":
            _, name = take()
            if name != "LIBRARY":
                raise Unreadable(f"{path}:{number}: END {name} outside a macro")
        else:
            raise Unreadable(f"{path}:{number}: '{word}' is not read by this check")
    if macro is None:
        raise Unreadable(f"{path}: no MACRO")
    return macro, pins, obstructions


def um(value, units):
    return f"{value / units:g}"


def describe(shapes, units):
    return ", ".join(f"{s[0]} ({um(s[1], units)} {um(s[2], units)}) ({um(s[3], units)} {um(s[4], units)})"
                     for s in sorted(shapes))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lef_path, def_path = sys.argv[1:]
    try:
        units, die, def_pins, straps = read_def(def_path)
        macro, lef_pins, obstructions = read_lef(lef_path, units)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"LEF CHECK ERROR: {error}")
        print("LEF CHECK FAIL")
        return 2

    findings = []
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0

    def shifted(shapes):
        return Counter({(s[0], s[1] - x0, s[2] - y0, s[3] - x0, s[4] - y0): n for s, n in shapes.items()})

    if macro["size"] != (width, height):
        findings.append(f"size: LEF {macro['size']}, DEF die {width} x {height} (database units)")

    # SIGNAL PINS
    signal_def = {n: p for n, p in def_pins.items() if p["use"] not in ("POWER", "GROUND")}
    signal_lef = {n: p for n, p in lef_pins.items() if p["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal_def) - set(signal_lef)):
        findings.append(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(set(signal_lef) - set(signal_def)):
        findings.append(f"pin {name}: in the LEF, not a signal port of the DEF")
    agreed = 0
    for name in sorted(set(signal_def) & set(signal_lef)):
        block, view = signal_def[name], signal_lef[name]
        expected = shifted(block["shapes"])
        if view["direction"] != block["direction"]:
            findings.append(f"pin {name}: direction {view['direction']} in the LEF, {block['direction']} in the DEF")
        elif view["use"] != "SIGNAL":
            findings.append(f"pin {name}: use {view['use']} in the LEF")
        elif view["shapes"] != expected:
            findings.append(f"pin {name}: LEF {describe(view['shapes'], units)}; DEF {describe(expected, units)}")
        else:
            agreed += 1

    # OBSTRUCTIONS
    layers = {s[0] for s in (obstructions or {})}
    whole = (0, 0, width, height)
    for layer in BLOCKED:
        if (layer,) + whole not in (obstructions or {}):
            findings.append(f"obstruction: {layer} is not blocked over the die")
    for layer in SUPPLY_LAYERS:
        if layer in layers:
            findings.append(f"obstruction: {layer} is blocked, which leaves the supply straps no room")

    # SUPPLY PINS
    supply_counts = []
    for name, use in SUPPLY.items():
        pin = lef_pins.get(name)
        if pin is None:
            findings.append(f"supply pin {name}: not in the LEF")
            continue
        if pin["use"] != use:
            findings.append(f"supply pin {name}: use {pin['use']}, not {use}")
        expected = shifted(straps[name])
        if not expected:
            findings.append(f"supply pin {name}: the DEF has no {'/'.join(SUPPLY_LAYERS)} strap of {name}")
        for layer in SUPPLY_LAYERS:
            view = Counter({s: n for s, n in pin["shapes"].items() if s[0] == layer})
            block = Counter({s: n for s, n in expected.items() if s[0] == layer})
            if not view:
                findings.append(f"supply pin {name}: no {layer} shape")
            elif view != block:
                missing = sum((block - view).values())
                extra = sum((view - block).values())
                findings.append(f"supply pin {name}: {layer} shapes differ from the DEF straps "
                                f"({missing} straps without pin, {extra} pin shapes without strap)")
            supply_counts.append(f"{name} {layer} {sum(view.values())}")
        other = [s for s in pin["shapes"] if s[0] not in SUPPLY_LAYERS]
        if other:
            findings.append(f"supply pin {name}: shapes on {sorted({s[0] for s in other})}")

    for line in findings[:40]:
        print("MISMATCH " + line)
    if len(findings) > 40:
        print(f"MISMATCH ... {len(findings) - 40} more")
    print(f"{lef_path}: {agreed} of {len(signal_def)} DEF signal ports agree in layer and rectangle; "
          f"blocked layers {sorted(layers)}; supply {', '.join(supply_counts)}")
    print("LEF CHECK " + ("FAIL" if findings else "PASS"))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
