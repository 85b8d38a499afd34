"""Copy of a macro's Liberty without its internal and leakage power."""

import re
import sys

POWER_GROUP = re.compile(r"^\s*(internal_power|leakage_power)\s*\(")
POWER_ATTRIBUTE = re.compile(r"^\s*cell_leakage_power\s*:")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_without_power.py IN.lib OUT.lib")
    kept = []
    depth = 0
    removed = 0
    with open(sys.argv[1]) as channel:
        for line in channel:
            if depth == 0 and POWER_GROUP.match(line):
                removed += 1
                depth = line.count("{") - line.count("}")
                if depth <= 0:
                    sys.exit("%s: power group opens on a later line than its name" % sys.argv[1])
                continue
            if depth > 0:
                depth += line.count("{") - line.count("}")
                continue
            if POWER_ATTRIBUTE.match(line):
                removed += 1
                continue
            kept.append(line)
    if depth != 0 or not removed:
        sys.exit("%s: %s" % (sys.argv[1], "unbalanced braces" if depth else "no power groups found"))
    with open(sys.argv[2], "w") as out:
        out.writelines(kept)
    print("%s: %d power groups and attributes left out" % (sys.argv[2], removed))


if __name__ == "__main__":
    main()
