#!/usr/bin/env python3
"""Broken copy of a DEF for the pin order check: two pins trade places.

    make_def_fault.py DEF OUT.def PIN_A PIN_B

The copy keeps the header, the rows and the PINS section, with the placed
locations of PIN_A and PIN_B swapped, and leaves out the components, the
special nets and the nets, which the pin order check does not read.
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, out, pin_a, pin_b = sys.argv[1:]
    lines = []
    skipping = None
    in_pins = False
    with open(source) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if skipping:
                if line.startswith("END " + skipping):
                    skipping = None
                continue
            if word in ("COMPONENTS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES", "FILLS") and not in_pins:
                skipping = word
                continue
            if word == "PINS":
                in_pins = True
            lines.append(line)
            if line.startswith("END PINS"):
                break
    if not in_pins or not lines[-1].startswith("END PINS"):
        sys.exit(f"make_def_fault: no complete PINS section in {source}")
    text = "".join(lines)
    places = {}
    for pin in (pin_a, pin_b):
        match = re.search(r"^\s*- " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \))",
                          text, re.M | re.S)
        if not match:
            sys.exit(f"make_def_fault: pin {pin} not in {source}")
        places[pin] = match
    # Replace from the end of the file backwards, so that the first match's offsets stay valid.
    for pin, other in sorted(((pin_a, pin_b), (pin_b, pin_a)), key=lambda pair: -places[pair[0]].start(1)):
        match = places[pin]
        text = text[:match.start(1)] + places[other].group(1) + text[match.end(1):]
    with open(out, "w") as stream:
        stream.write(text)
        stream.write("END DESIGN\n")
    print(f"{out}: {pin_a} and {pin_b} swapped, header and pins of {source}")


if __name__ == "__main__":
    main()
