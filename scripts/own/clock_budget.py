"""Broken inputs for the clock budget check.

    python3 clock_budget.py GOOD.spef BAD.spef [FACTOR]
    python3 clock_budget.py --targets FAULT GOOD.csv BAD.csv

The first form copies a SPEF and scales every resistance of one leaf net of the
register clock tree. The net is the first leaf of the register tree
(clkbuf_free_net_0_<n>, level 0 of the free tree that flow/cts.tcl builds) in
the SPEF's name map. Its name is printed, so that
the caller can require the check to name it. FACTOR defaults to 1000: on
6_final.odb a factor of 100 delayed that leaf's registers by only 12 to 22 ps
at SS, less than the latest gated leaf, and the check failed for that leaf
instead.

The second form copies the clock targets table with one fault:

    header    the column "match" renamed "pattern"
    overlap   a group "every SRAM" that claims the data and link SRAMs again
    narrow    the data SRAMs' range set to 0..0 ps
"""
import csv
import io
import re
import sys


def scale_leaf(good, bad, factor):
    leaf = re.compile(r"^(\*\d+) (clkbuf_free_net_0_\d+)$")
    index = name = None
    in_map = in_net = in_res = False
    scaled = 0
    with open(good) as src, open(bad, "w") as out:
        for line in src:
            text = line.rstrip("\n")
            if text == "*NAME_MAP":
                in_map = True
            elif in_map and index is None:
                match = leaf.match(text)
                if match:
                    index, name = match.groups()
            elif text.startswith("*D_NET "):
                in_map = False
                in_net = text.split()[1] == index
            elif in_net and text == "*RES":
                in_res = True
            elif in_net and text == "*END":
                in_net = in_res = False
            elif in_res:
                fields = text.split()
                if len(fields) == 4:
                    fields[3] = "%g" % (float(fields[3]) * factor)
                    line = " ".join(fields) + "\n"
                    scaled += 1
            out.write(line)
    if name is None or not scaled:
        sys.exit("no leaf net of the register clock tree with resistances in %s" % good)
    print(name)
    sys.stderr.write("%s: %d resistances of %s scaled by %g\n" % (bad, scaled, name, factor))


def row_of(line):
    return next(csv.reader([line]))


def line_of(fields):
    text = io.StringIO()
    csv.writer(text, lineterminator="\n").writerow(fields)
    return text.getvalue()


def break_targets(fault, good, bad):
    with open(good) as src:
        lines = src.readlines()
    rows = [number for number, line in enumerate(lines) if line.strip() and not line.startswith("#")]
    if not rows or row_of(lines[rows[0]])[:3] != ["group", "kind", "match"]:
        sys.exit("%s: no header line group,kind,match,..." % good)
    header = rows[0]

    if fault == "header":
        fields = row_of(lines[header])
        fields[2] = "pattern"
        lines[header] = line_of(fields)
    elif fault == "overlap":
        if not lines[-1].endswith("\n"):
            lines[-1] += "\n"
        lines.append(line_of(["every SRAM", "cell", "u_port*.u_ram", "0", "-30", "25",
                              "claims the data and link SRAMs a second time"]))
    elif fault == "narrow":
        found = 0
        for number in rows[1:]:
            fields = row_of(lines[number])
            if fields[0] == "data SRAMs":
                fields[3:6] = ["0", "0", "0"]
                lines[number] = line_of(fields)
                found += 1
        if found != 1:
            sys.exit("%s: %d rows of group data SRAMs, one expected" % (good, found))
    else:
        sys.exit("unknown fault %s\n%s" % (fault, __doc__))

    with open(bad, "w") as out:
        out.writelines(lines)
    sys.stderr.write("%s: %s fault of %s\n" % (bad, fault, good))


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--targets":
        break_targets(*sys.argv[2:])
    elif len(sys.argv) in (3, 4) and not sys.argv[1].startswith("--"):
        scale_leaf(sys.argv[1], sys.argv[2], float(sys.argv[3]) if len(sys.argv) == 4 else 1000.0)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
