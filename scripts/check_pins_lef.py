#!/usr/bin/env python3
"""Check the edges and layers of a level's pins in its abstract against the floorplan."""

import re
import sys

# PIN RULES
# Slice ports north in slice order, D2D east, register ring and test west,
# clk and rst_n north, supplies on the bump layer.
SIDES = (
    (r"^slice\d+_", "north"),
    (r"^d2d\d+_", "east"),
    (r"^(rr_clk|rr_rst_n|rr_in_|rr_out_|test_clk|test_mode|scan_en|scan_in|scan_out|mbist_en)", "west"),
    (r"^(clk|rst_n)$", "north"),
)
SUPPLY_LAYERS = {"M8", "M9"}
BUMP_LAYER = "M9"


def parse(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE statement")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    raise ValueError(f"pin {name}: unparsed shape '{line.strip()}'")
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise ValueError(f"pin {name} has no shape")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    if not pins:
        raise ValueError("no pins")
    return float(size.group(1)), float(size.group(2)), pins


def edge(shape, width, height, tolerance=0.01):
    _, x_low, y_low, x_high, y_high = shape
    sides = []
    if x_low <= tolerance:
        sides.append("west")
    if x_high >= width - tolerance:
        sides.append("east")
    if y_low <= tolerance:
        sides.append("south")
    if y_high >= height - tolerance:
        sides.append("north")
    return sides


def main(path):
    try:
        width, height, pins = parse(path)
    except (OSError, ValueError) as error:
        print(f"FAIL parse: {path}: {error}")
        return 1
    failures = 0

    def verdict(name, good, text):
        nonlocal failures
        failures += not good
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")

    # SIGNAL EDGES
    misplaced, unknown, counts = [], [], {}
    slice_spans = {}
    for name, (use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in SIDES if re.match(pattern, name)), None)
        if side is None:
            unknown.append(name)
            continue
        counts[side] = counts.get(side, 0) + 1
        if not all(side in edge(shape, width, height) for shape in shapes):
            misplaced.append(f"{name} off the {side} edge")
        slice_index = re.match(r"^slice(\d+)_", name)
        if slice_index:
            span = slice_spans.setdefault(int(slice_index.group(1)), [width, 0.0])
            for shape in shapes:
                span[0] = min(span[0], shape[1])
                span[1] = max(span[1], shape[3])
    verdict("pin_edges", not misplaced and not unknown,
            ", ".join(f"{counts.get(side, 0)} {side}" for side in ("north", "east", "west"))
            + (f"; misplaced: {', '.join(misplaced[:5])}" if misplaced else "")
            + (f"; no rule for: {', '.join(unknown[:5])}" if unknown else ""))

    # SLICE ORDER
    order = sorted(slice_spans)
    overlaps = [f"slice{a} ({slice_spans[a][1]:.2f} um) reaches past slice{b} ({slice_spans[b][0]:.2f} um)"
                for a, b in zip(order, order[1:]) if slice_spans[a][1] >= slice_spans[b][0]]
    verdict("slice_order", len(order) > 1 and not overlaps,
            f"{len(order)} slices west to east" + (f"; {'; '.join(overlaps[:3])}" if overlaps else ""))

    # SUPPLIES
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins or pins[net][0] != use:
            verdict(f"supply_{net}", False, f"no {use} pin {net}")
            continue
        layers = {shape[0] for shape in pins[net][1]}
        good = layers <= SUPPLY_LAYERS and BUMP_LAYER in layers
        verdict(f"supply_{net}", good, f"{len(pins[net][1])} shapes on {', '.join(sorted(layers))}")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: check_pins_lef.py LEF")
    sys.exit(main(sys.argv[1]))
