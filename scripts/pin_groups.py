#!/usr/bin/env python3
# ============================================================================
# pin_groups.py
# Pin groups of a routed DEF as a table
# ============================================================================
#
# Usage: pin_groups.py FINAL.DEF
# Prints each group of signal pins with its count, edge, layer, range and
# smallest pitch, in the order of the pins along the edges.

import re
import sys

GROUPS = [
    ("``core_clk``, ``core_rst_n``", r"^core_(clk|rst_n)$"),
    ("``seed{k}_*``", r"^seed{k}_"),
    ("``rx_clk{k}``, ``rx_rst_n{k}``, ``lane{k}_*``", r"^(rx_clk{k}|rx_rst_n{k}|lane{k}_)"),
    ("``scan_*``", r"^scan_"),
    ("``ring_*``", r"^ring_"),
]


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width = int(die.group(3)) / units
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        layer = re.search(r"\+ LAYER (\w+)", block).group(1)
        x, y = (int(v) / units for v in re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block).groups())
        pins.append((name.replace("\\", ""), layer, x, y))
    return pins, width


def main():
    pins, width = read_pins(sys.argv[1])
    rows = []
    for label, pattern in GROUPS:
        lanes = range(4) if "{k}" in pattern else [None]
        for lane in lanes:
            regex = re.compile(pattern.format(k=lane) if lane is not None else pattern)
            group = [pin for pin in pins if regex.search(pin[0])]
            if not group:
                sys.exit(f"pin_groups: no pin matches {regex.pattern}")
            edges = {"west" if x < 0.5 else "south" if y < 0.5 else "east" if x > width - 0.5 else "north"
                     for _, _, x, y in group}
            layers = {layer for _, layer, _, _ in group}
            if len(edges) != 1 or len(layers) != 1:
                sys.exit(f"pin_groups: {regex.pattern} spans edges {edges} and layers {layers}")
            edge = edges.pop()
            axis = 3 if edge in ("west", "east") else 2
            places = sorted(pin[axis] for pin in group)
            pitch = min((b - a for a, b in zip(places, places[1:])), default=0.0)
            spread = {round(b - a, 3) for a, b in zip(places, places[1:])}
            rows.append((places[0], label.format(k=lane), len(group), edge, layers.pop(),
                         f"{'y' if axis == 3 else 'x'} {places[0]:.3f} to {places[-1]:.3f}",
                         f"{pitch:.3f}" + (" min" if len(spread) > 1 else "")))
    rows.sort(key=lambda row: (row[3] != "south", row[0]))
    widths = [max(len(str(row[i])) for row in rows + [HEAD]) for i in range(1, 7)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(str(HEAD[i]).ljust(widths[i - 1]) for i in range(1, 7)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(row[i]).ljust(widths[i - 1]) for i in range(1, 7)).rstrip())
    print(rule)


HEAD = (0, "Group", "Pins", "Edge", "Layer", "Range (um)", "Pitch (um)")

if __name__ == "__main__":
    main()
