"""Layout map of a placed or routed database, coloured by port and unit, as PNG."""
import re
import struct
import sys
import zlib

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 620
clock_view = len(sys.argv) > 4 and sys.argv[4] == "clock"

# PORT COLOURS
port_colours = [(31, 119, 180), (255, 127, 14), (44, 160, 44),
                (214, 39, 40), (148, 103, 189), (140, 86, 75)]
shared_colours = {"lanes": (227, 119, 194), "staging": (188, 189, 34),
                  "config": (23, 190, 207), "bist": (127, 127, 127)}
macro_colour = (90, 90, 90)
other_colour = (225, 225, 225)


def colour_of(name):
    port = re.search(r"u_port\\?\[(\d)\\?\]", name)
    if "u_staging" in name:
        return shared_colours["staging"]
    if port:
        base = port_colours[int(port.group(1))]
        if "u_ingress" in name or "u_admission" in name or "u_freemap" in name:
            return base
        return tuple(min(255, c + 70) for c in base)
    for unit, colour in shared_colours.items():
        if "u_" + unit in name:
            return colour
    return other_colour


# CLOCK COLOURS
# In the clock view the tree's cells are drawn over grey logic, each kind in
# its own colour and at least 3 pixels wide.
clock_colours = [("clkbuf_port", (0, 0, 0)), ("clkbuf_root_delay", (0, 0, 0)),
                 ("clkbuf_hook", (214, 39, 40)), ("clkbuf_delay", (255, 127, 14)),
                 ("clkbuf_sram", (148, 103, 189)), ("u_icg", (44, 160, 44)),
                 ("gated_clk", (23, 190, 207)), ("entry_clk", (23, 190, 207)),
                 ("clkbuf_", (31, 119, 180))]


def clock_colour_of(name):
    for pattern, colour in clock_colours:
        if pattern in name:
            return colour
    return None


# READ BOXES
cells, macros = [], []
with open(boxes_file) as stream:
    for line in stream:
        fields = line.split()
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "macro":
            macros.append([float(value) for value in fields[1:5]])
        else:
            cells.append(([float(value) for value in fields[1:5]], fields[5]))

scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale)
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(box, colour):
    x0 = int((box[0] - die[0]) * scale)
    x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
    y0 = int((die[3] - box[3]) * scale)
    y1 = max(y0 + 1, int((die[3] - box[1]) * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[y]
        for x in range(max(0, x0), min(width, x1)):
            row[x] = colour


for box in macros:
    fill(box, macro_colour)
if clock_view:
    marked = []
    for box, name in cells:
        colour = clock_colour_of(name)
        if colour is None:
            fill(box, other_colour)
        else:
            marked.append((box, colour))
    grow = 1.5 / scale
    for box, colour in marked:
        fill([box[0] - grow, box[1] - grow, box[2] + grow, box[3] + grow], colour)
else:
    for box, name in cells:
        fill(box, colour_of(name))

# WRITE PNG
raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
