#!/usr/bin/env python3
"""Writes broken copies of hand-off views, for 'make handoff-faults'.

    handoff_faults.py CASE GOOD OUT

Cases:
  lef-moved       the first signal pin's rectangles 0.144 um up
  lef-layer       the first M5 signal pin on M6 instead
  lef-missing     the last signal pin left out
  lef-obs         the M6 obstruction left out
  lef-supply      VSS without its M9 shapes
  lib-value       the rise setup constraint of mac0_bytes[0] 15 ps larger
  sdc-sourced     the sign-off SDC procedures sourced again at the top
  sdc-budget      every -max output delay 20 ps larger
  report-database report.json (GOOD) naming another final database
"""
import json
import re
import sys


def pin_blocks(text):
    return list(re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S))


def first_signal(text, layer=None):
    for block in pin_blocks(text):
        body = block.group(2)
        if "USE SIGNAL" in body and (layer is None or f"LAYER {layer} ;" in body):
            return block
    sys.exit("no such signal pin")


def shift_rects(body, dy):
    def moved(match):
        x1, y1, x2, y2 = (float(v) for v in match.group(1).split())
        return f"RECT  {x1:g} {y1 + dy:.3f} {x2:g} {y2 + dy:.3f} ;"
    return re.sub(r"RECT\s+([-0-9.\s]+?)\s*;", moved, body)


def replace_span(text, match, group, new):
    return text[:match.start(group)] + new + text[match.end(group):]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    case, good, out = sys.argv[1:]
    with open(good) as stream:
        text = stream.read()
    if case == "lef-moved":
        block = first_signal(text)
        text = replace_span(text, block, 2, shift_rects(block.group(2), 0.144))
    elif case == "lef-layer":
        block = first_signal(text, "M5")
        text = replace_span(text, block, 2, block.group(2).replace("LAYER M5 ;", "LAYER M6 ;"))
    elif case == "lef-missing":
        block = [b for b in pin_blocks(text) if "USE SIGNAL" in b.group(2)][-1]
        text = text[:block.start()] + text[block.end():]
    elif case == "lef-obs":
        new, count = re.subn(r"\n    LAYER M6 ;\n(     RECT [^\n]*\n)+", "\n", text)
        if count != 1:
            sys.exit("no single M6 obstruction")
        text = new
    elif case == "lef-supply":
        block = [b for b in pin_blocks(text) if b.group(1) == "VSS"][0]
        body, count = re.subn(r"\n    PORT\n      LAYER M9 ;\n[^\n]*\n    END", "", block.group(2))
        if not count:
            sys.exit("VSS has no M9 port")
        text = replace_span(text, block, 2, body)
    elif case == "lib-value":
        start = text.find('pin("mac0_bytes[0]")')
        match = re.compile(r"timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(\"(-?[0-9.]+)\"\)").search(text, start)
        end = text.find("pin(", start + 1)
        if start < 0 or not match or match.start() > end:
            sys.exit("mac0_bytes[0] has no scalar rise setup constraint")
        text = replace_span(text, match, 1, f"{float(match.group(1)) + 15:.5f}")
    elif case == "sdc-sourced":
        text = "source /opt/signoff/sdc.tcl\n" + text
    elif case == "sdc-budget":
        def later(match):
            return f"{match.group(1)}{float(match.group(2)) + 20:.2f}"
        text, count = re.subn(r"^(set_output_delay -clock \w+ -max )(-?[0-9.]+)", later, text, flags=re.M)
        if not count:
            sys.exit("no -max output delay")
    elif case == "report-database":
        report = json.loads(text)
        key = "build/iba/6_final.odb"
        if key not in report.get("inputs", {}):
            sys.exit(f"report.json names no {key}")
        report["inputs"][key] = "0" * 64
        text = json.dumps(report)
    else:
        sys.exit(f"unknown case {case}\n{__doc__}")
    with open(out, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
