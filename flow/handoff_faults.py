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
  lib-bounded     rst_n given the setup arc of mac0_bytes[0]
  lib-bound       rst_n's measured rise delay to its first stage 10 ps over its bound
  sdc-sourced     the sign-off SDC procedures sourced again at the top
  sdc-budget      every -max output delay 20 ps larger
  sdc-gate-held   the pins held for a port's case analysis replaced by the port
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
    elif case == "lib-bounded":
        arc = re.compile(r"\n\s*timing\(\) \{\s*related_pin : \"clk\";\s*timing_type : setup_rising;[^}]*\}[^}]*\}\s*\}")
        source = arc.search(text, text.find('pin("mac0_bytes[0]")'))
        pin = re.search(r"pin\(\"rst_n\"\) \{[^{}]*?(?=\n\s*\})", text)
        if not source or not pin:
            sys.exit("no setup arc on mac0_bytes[0], or no pin rst_n without arcs")
        text = text[:pin.end()] + source.group(0) + text[pin.end():]
    elif case == "lib-bound":
        def over(match):
            return f"{match.group(1)}{float(match.group(2)) + 10:.3f}"
        text, count = re.subn(r"^(bounded\trst_n\trise\t([0-9.]+)\t)[0-9.]+$", over, text, flags=re.M)
        if count != 1:
            sys.exit("no measured bound of rst_n")
    elif case == "sdc-sourced":
        text = "source /opt/signoff/sdc.tcl\n" + text
    elif case == "sdc-budget":
        def later(match):
            return f"{match.group(1)}{float(match.group(2)) + 20:.2f}"
        text, count = re.subn(r"^(set_output_delay -clock \w+ -max )(-?[0-9.]+)", later, text, flags=re.M)
        if not count:
            sys.exit("no -max output delay")
    elif case == "sdc-gate-held":
        held = re.search(r"^# (\w+) is held at the \d+ pins", text, re.M)
        pins = list(re.finditer(r"^set_case_analysis ([01]) \[get_pins \{[^}]*\}\]\n", text, re.M))
        if not held or not pins:
            sys.exit("no port held at its pins")
        text = (text[:pins[0].start()] + f"set_case_analysis {pins[0].group(1)} [get_ports {held.group(1)}]\n"
                + "".join(line for line in text[pins[0].start():].splitlines(True)
                          if not line.startswith("set_case_analysis ") or "get_pins" not in line))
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
