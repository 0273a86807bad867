"""Reads the parts of a routed DEF that the hand-off tables need.

The reader takes the header (units, die area, rows), the PINS section and the
SPECIALNETS section, and skips COMPONENTS and NETS. Anything in those two
sections that it cannot read raises DefError, so that a table is never made
from a partly read file.
"""
import hashlib
import re


class DefError(Exception):
    pass


NUMBER = r"-?\d+"
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def statements(lines):
    """Joins lines into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text and " ".join(text).strip():
        raise DefError("statement without its ';': " + " ".join(text)[:120])


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []          # (x, y, sites, step_x)
        self.pins = {}          # name -> dict
        self.special = {}       # net -> list of wires
        self.vias = {}          # via name -> metal layers, from the VIAS section
        self.sections = set()

    def um(self, value):
        return value / self.units

    def core(self):
        """Bounding box of the rows, in database units."""
        if not self.rows:
            raise DefError("no ROW statements")
        heights = sorted({y for _, y, _, _ in self.rows})
        pitch = min(b - a for a, b in zip(heights, heights[1:]))
        x0 = min(x for x, _, _, _ in self.rows)
        x1 = max(x + sites * step for x, _, sites, step in self.rows)
        return (x0, heights[0], x1, heights[-1] + pitch)


def read_pin(statement):
    match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
    if not match:
        raise DefError("cannot read pin: " + statement[:120])
    name = match.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
    use = re.search(r"\+\s+USE\s+(\S+)", statement)
    ports = statement.count("+ PORT")
    layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    place = re.findall(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    if ports > 1 or len(layers) != 1 or len(place) != 1:
        raise DefError(f"pin {name}: expected one port with one shape and one place, "
                       f"found {max(ports, 1)} ports, {len(layers)} shapes, {len(place)} places")
    layer, lx0, ly0, lx1, ly1 = layers[0]
    status, px, py, orient = place[0]
    lx0, ly0, lx1, ly1, px, py = map(int, (lx0, ly0, lx1, ly1, px, py))
    if orient not in ("N", "FN"):
        # Pins of this block are written unrotated; other orientations are not read.
        raise DefError(f"pin {name}: orientation {orient} is not read")
    if orient == "FN":
        lx0, lx1 = -lx1, -lx0
    return {
        "name": name,
        "net": match.group(2),
        "direction": direction.group(1) if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "layer": layer,
        "status": status,
        "box": (px + lx0, py + ly0, px + lx1, py + ly1),
    }


def read_special(statement):
    """Returns (net, wires); a wire is (layer, width, shape, points or via)."""
    match = re.match(r"-\s+(\S+)", statement)
    if not match:
        raise DefError("cannot read special net: " + statement[:120])
    net = match.group(1)
    wires = []
    body = statement
    routed = body.find("+ ROUTED")
    if routed < 0:
        return net, wires
    body = body[routed + len("+ ROUTED"):]
    # Net properties after the wiring (+ USE and the like) end the wiring.
    for piece in re.split(r"\bNEW\b", body):
        piece = re.split(r"\+\s+(?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|PROPERTY|FIXED|COVER|"
                         r"SHIELD|VOLTAGE)\b", piece)[0].strip().rstrip(";").strip()
        head = re.match(r"(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+(\S+)\s+)?(?:\+\s+MASK\s+\d+\s+)?(.*)$", piece)
        if not head:
            raise DefError(f"net {net}: cannot read wiring: {piece[:120]}")
        layer, width, shape, rest = head.group(1), int(head.group(2)), head.group(3) or "", head.group(4)
        points = []
        last = None
        for x, y, _ in POINT.findall(rest):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        tail = POINT.sub(" ", rest).split()
        via = tail[0] if tail else None
        if len(tail) > 1 or not points or (via is None and len(points) < 2):
            raise DefError(f"net {net}: cannot read wiring: {piece[:120]}")
        wires.append((layer, width, shape, points, via))
    return net, wires


def read(path, want_pins=True, want_special=True):
    design = Design()
    section = None
    collected = []
    with open(path) as stream:
        for line in stream:
            if section is None:
                word = line.split(None, 1)[0] if line.strip() else ""
                if word == "UNITS":
                    design.units = int(re.search(r"MICRONS\s+(\d+)", line).group(1))
                elif word == "DIEAREA":
                    values = [int(v) for v in re.findall(NUMBER, line)]
                    if len(values) != 4:
                        raise DefError("die area is not a rectangle: " + line.strip())
                    design.die = tuple(values)
                elif word == "ROW":
                    fields = line.split()
                    design.rows.append((int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
                elif word in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                              "GROUPS", "REGIONS", "FILLS", "NONDEFAULTRULES", "SCANCHAINS",
                              "PINPROPERTIES", "STYLES"):
                    section = word
                    design.sections.add(word)
                    collected = []
                    declared = re.search(r"^\S+\s+(\d+)\s*;", line)
                    declared = int(declared.group(1)) if declared else None
                elif word == "END" and line.split()[1:2] == ["DESIGN"]:
                    break
                continue
            if line.startswith("END " + section):
                if section == "PINS" and want_pins:
                    for statement in statements(collected):
                        pin = read_pin(statement)
                        design.pins[pin["name"]] = pin
                    if declared is not None and len(design.pins) != declared:
                        raise DefError(f"PINS declares {declared} pins, {len(design.pins)} were read")
                elif section == "SPECIALNETS" and want_special:
                    nets = 0
                    for statement in statements(collected):
                        net, wires = read_special(statement)
                        nets += 1
                        design.special.setdefault(net, []).extend(wires)
                    if declared is not None and nets != declared:
                        raise DefError(f"SPECIALNETS declares {declared} nets, {nets} were read")
                section = None
                collected = []
                continue
            if section == "VIAS" and line.lstrip().startswith("-"):
                fields = line.split()
                layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", line)
                metals = layers.groups() if layers else tuple(sorted(set(re.findall(r"\+\s+RECT\s+(M\d+)", line))))
                design.vias[fields[1]] = tuple(metals)
            if (section == "PINS" and want_pins) or (section == "SPECIALNETS" and want_special):
                collected.append(line)
    if design.units is None or design.die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    if want_pins and "PINS" not in design.sections:
        raise DefError(f"{path}: no PINS section")
    if want_special and "SPECIALNETS" not in design.sections:
        raise DefError(f"{path}: no SPECIALNETS section")
    return design
