"""Broken input for the clock budget check: a copy of a SPEF in which every
resistance of one leaf net of the register clock tree is scaled up.

    python3 clock_budget.py GOOD.spef BAD.spef [FACTOR]

The net is the first leaf of the register tree (clknet_leaf_<n>_clk_regs) in the
SPEF's name map. Its name is printed, so that the caller can require the check
to name it. FACTOR defaults to 1000: on 6_final.odb a factor of 100 delayed
that leaf's registers by only 12 to 22 ps at SS, less than the latest gated
leaf, and the check failed for that leaf instead.
"""
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    good, bad = sys.argv[1], sys.argv[2]
    factor = float(sys.argv[3]) if len(sys.argv) == 4 else 1000.0
    leaf = re.compile(r"^(\*\d+) (clknet_leaf_\d+_clk_regs)$")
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


if __name__ == "__main__":
    main()
