"""Sign-off feed points of the top's supply nets, one set for each package bump."""

import re
import sys

# A bump's pad covers 16 um, so every M9 strap of its net under the pad is fed,
# at three points along the pad's height.
PAD_HALF_WIDTH = 8.0
POINT_OFFSETS = (-6.0, 0.0, 6.0)


def read_straps(def_file):
    straps = {"VDD": [], "VSS": []}
    units = None
    net = None
    in_special = False
    stripe = re.compile(r"(?:\+ ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(def_file) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                match = stripe.search(line)
                if match and net in straps:
                    x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if x0 != x1:
                        continue
                    straps[net].append((int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
    if units is None or not straps["VDD"] or not straps["VSS"]:
        sys.exit("%s: no M9 straps of VDD and VSS found" % def_file)
    return straps


def read_bumps(bump_file):
    bumps = []
    with open(bump_file) as channel:
        header = channel.readline().split()
        if header != ["net", "x_um", "y_um"]:
            sys.exit("%s: unexpected header %s" % (bump_file, header))
        for line in channel:
            net, x, y = line.split()
            bumps.append((net, float(x), float(y)))
    if not bumps:
        sys.exit("%s: no bumps" % bump_file)
    return bumps


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_sources.py FINAL.def BUMPS.txt OUT.toml")
    straps = read_straps(sys.argv[1])
    bumps = read_bumps(sys.argv[2])
    points = {"VDD": [], "VSS": []}
    for net, bump_x, bump_y in bumps:
        fed = 0
        for x, low, high in straps[net]:
            if abs(x - bump_x) > PAD_HALF_WIDTH:
                continue
            for offset in POINT_OFFSETS:
                y = min(max(bump_y + offset, low), high)
                points[net].append((x, y))
            fed += 1
        if not fed:
            sys.exit("bump %s at (%.2f, %.2f) lies over no M9 strap of its net" % (net, bump_x, bump_y))
    with open(sys.argv[3], "w") as out:
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            entries = ", ".join('["M9", %.3f, %.3f]' % point for point in sorted(set(points[net])))
            out.write("sources.%s = [%s]\n" % (net, entries))
    print("%s: %d VDD and %d VSS points from %d bumps" % (sys.argv[3], len(points["VDD"]), len(points["VSS"]), len(bumps)))


if __name__ == "__main__":
    main()
