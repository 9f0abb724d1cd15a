#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off's power of a level by class and by unit
# ============================================================================

"""Sums sign-off's power of each instance by class and by unit.

  power_breakdown.py --out OUT [options] SIGNOFF_DIR NETLIST

SIGNOFF_DIR is the folder of a sign-off run that ran the power check: its
report.json and power/instances.tsv are read. NETLIST is the level's final
Verilog netlist, from which each instance's class is found: the clock nets
are traced from the clock ports through buffers, inverters and clock gates,
so that clock-tree buffers and the flip-flops behind a clock gate are told
from the rest.

Options:
  --limits FILE          the level's limits file: its [power] macro_mw
                         entries, which sign-off adds to each instance of the
                         macro, are counted into the macros' class
  --partition CELL=DIR   a hardened block's own sign-off run, whose power_mw
                         sign-off takes for each instance of CELL
  --unpriced-partitions  sign-off's power_mw leaves the blocks out, because
                         its run found no run of theirs: the reconciliation
                         is then made without them, and the tables add them
  --depth N              depth of the unit names (default 1)
  --title TEXT           heading of the tables

The classes, the units and the reconciliation with the run's power_mw are
written to OUT as reStructuredText tables. The script fails on a missing
file, a line of instances.tsv that it can't read, an instance that the
netlist does not hold (physical cells aside), a hardened block without its
own run, or a sum that differs from sign-off's power_mw by more than
0.05 mW.
"""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.05

# Physical cells that the netlist may leave out and that draw nothing
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)", re.I)

CLASSES = [
    ("partition", "partitions (their own sign-off runs)"),
    ("macro", "memory macros"),
    ("macro_spec", "memory macros, the specification's 1.5 mW each"),
    ("clock_buffer", "clock-tree buffers and inverters"),
    ("clock_gate", "clock gates"),
    ("flop_gated", "flip-flops behind a clock gate"),
    ("flop_free", "flip-flops on a free clock"),
    ("latch", "latches"),
    ("spare", "spare cells"),
    ("input_delay", "lane-input delay cells"),
    ("hold", "hold repair cells"),
    ("port_buffer", "port buffers"),
    ("repair", "other buffers (synthesis and repair)"),
    ("logic", "combinational logic"),
    ("physical", "taps and fillers"),
]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_netlist(path):
    """Returns {instance: (cell, {pin: net})} and the set of port names."""
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text(errors="replace")
    ports = set()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in match.group(1).split(","):
            ports.add(name.strip())
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]$.]*)\s*\((.*?)\);\s*$", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances, ports


def is_flop(cell):
    return re.match(r"^(SDF|DFF|ASYNC_DFF)", cell) is not None


def is_latch(cell):
    return re.match(r"^(DHL|DLL)", cell) is not None


def is_buffer(cell):
    return re.match(r"^(BUF|INV|CKINV|HB\d)", cell) is not None


def clock_nets(instances, ports):
    """Returns {net: gated} for every net of a clock tree."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, cell, pin))
    roots = [port for port in ports if re.fullmatch(r"(core_clk|rx_clk\d?|ring_clk)", port)]
    if not roots:
        fail("the netlist has no clock port (core_clk, rx_clk or ring_clk)")
    nets = {}
    queue = [(root, False) for root in roots]
    while queue:
        net, gated = queue.pop()
        if net in nets:
            continue
        nets[net] = gated
        for name, cell, pin in loads.get(net, []):
            pins = instances[name][1]
            if cell.startswith("ICG") and pin == "CLK" and "GCLK" in pins:
                queue.append((pins["GCLK"], True))
            elif is_buffer(cell) and pin == "A" and "Y" in pins:
                queue.append((pins["Y"], gated))
    return nets


def classify(name, cell, pins, clocks):
    if PHYSICAL.match(cell):
        return "physical"
    if cell.startswith("fakeram"):
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if cell.startswith("ICG"):
        return "clock_gate"
    if is_flop(cell):
        return "flop_gated" if clocks.get(pins.get("CLK"), False) else "flop_free"
    if is_latch(cell):
        return "latch"
    if is_buffer(cell) and pins.get("Y") in clocks:
        return "clock_buffer"
    if name.startswith("input_delay_"):
        return "input_delay"
    if re.match(r"^(hold\d|eco_hold_)", name):
        return "hold"
    if re.match(r"^(input|output)\d+$", name):
        return "port_buffer"
    if re.match(r"^(BUF|HB\d)", cell):
        return "repair"
    return "logic"


def unit_of(name, depth, klass):
    parts = name.split(".")
    if len(parts) == 1:
        return f"(none: {dict(CLASSES)[klass]})"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def table(headers, rows, aligns):
    widths = [max(len(str(value)) for value in [header] + [row[i] for row in rows]) for i, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    def line(values):
        cells = []
        for value, width, align in zip(values, widths, aligns):
            cells.append(str(value).rjust(width) if align == "r" else str(value).ljust(width))
        return "  ".join(cells).rstrip()
    out = [rule, line(headers), rule]
    out += [line(row) for row in rows]
    out.append(rule)
    return "\n".join(out)


def mw(value):
    return f"{value:.3f}"


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--limits", type=Path)
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--unpriced-partitions", action="store_true")
    parser.add_argument("--title", default="")
    args = parser.parse_args(argv)

    report_path = args.signoff_dir / "report.json"
    tsv_path = args.signoff_dir / "power" / "instances.tsv"
    for path in (report_path, tsv_path):
        if not path.is_file():
            fail(f"no {path}")
    try:
        figures = json.loads(report_path.read_text())["figures"]
        power_mw = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path} gives no power_mw ({error})")

    macro_adds = {}
    if args.limits:
        if not args.limits.is_file():
            fail(f"no limits file {args.limits}")
        limits = tomllib.loads(args.limits.read_text())
        macro_adds = {name: float(value) for name, value in limits.get("power", {}).get("macro_mw", {}).items()}

    partitions = {}
    for entry in args.partition:
        if "=" not in entry:
            fail(f"--partition {entry}: not CELL=DIR")
        cell, folder = entry.split("=", 1)
        path = Path(folder) / "report.json"
        if not path.is_file():
            fail(f"no {path} for partition {cell}")
        try:
            partitions[cell] = float(json.loads(path.read_text())["figures"]["power_mw"])
        except (ValueError, KeyError, TypeError) as error:
            fail(f"{path} gives no power_mw ({error})")

    instances, ports = read_netlist(args.netlist)
    clocks = clock_nets(instances, ports)

    # count, internal, switching, leakage, other: a block's own run or the
    # specification's macro power, which sign-off does not split
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unit_classes = defaultdict(lambda: defaultdict(float))
    tsv_total = 0.0
    rows_read = 0
    with tsv_path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{tsv_path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{tsv_path}:{number}: {len(row)} fields, not 6")
            name, cell = row[0], row[1]
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in row[2:])
            except ValueError:
                fail(f"{tsv_path}:{number}: a figure that is not a number")
            if abs(internal + switching + leakage - total) > 1e-6 + 1e-6 * abs(total):
                fail(f"{tsv_path}:{number}: parts do not add up to the total")
            rows_read += 1
            tsv_total += total
            other = 0.0
            if cell in partitions:
                if total != 0.0:
                    fail(f"{tsv_path}:{number}: block {name} has power of its own in the table")
                klass = "partition"
                other = partitions[cell]
            elif name in instances:
                if instances[name][0] != cell:
                    fail(f"{name}: cell {cell} in the power table, {instances[name][0]} in the netlist")
                klass = classify(name, cell, instances[name][1], clocks)
            elif PHYSICAL.match(cell):
                klass = "physical"
            elif cell == "tdr_lane" or cell.startswith("tdr_lane"):
                fail(f"{name}: hardened block {cell} without --partition {cell}=DIR")
            else:
                fail(f"{name} ({cell}) is not in {args.netlist}")
            unit = unit_of(name, args.depth, klass)
            for target in (sums[klass], units[unit]):
                target[0] += 1
                target[1] += internal
                target[2] += switching
                target[3] += leakage
                target[4] += other
            unit_classes[unit][klass] += internal + switching + leakage + other
            if cell in macro_adds:
                add = macro_adds[cell]
                sums["macro_spec"][0] += 1
                sums["macro_spec"][4] += add
                units[unit][4] += add
                unit_classes[unit]["macro_spec"] += add
    if rows_read == 0:
        fail(f"{tsv_path} has no instance")

    total = sum(sum(values[1:]) for values in sums.values())
    priced = total
    if args.unpriced_partitions:
        if "partition" not in sums:
            fail("--unpriced-partitions without a partition")
        priced = total - sums["partition"][4]
    if abs(priced - power_mw) > TOLERANCE_MW:
        fail(f"the classes add up to {priced:.3f} mW and sign-off's power_mw is {power_mw:.3f} mW")

    leakage_total = sum(values[3] for values in sums.values())
    lines = []
    if args.title:
        lines += [args.title, "~" * len(args.title), ""]
    lines += [f"Written by scripts/power_breakdown.py from the sign-off run in {args.signoff_dir} and the netlist "
              f"{args.netlist}.", ""]
    if args.unpriced_partitions:
        lines.append(f"Sign-off's power_mw: {power_mw:.3f} mW over its window ({report_path}), without the "
                     f"partitions, whose own runs it did not find; with them at their own runs' power "
                     f"({sums['partition'][4]:.3f} mW) the level draws {total:.3f} mW.")
    else:
        lines.append(f"Sign-off's power_mw: {power_mw:.3f} mW over its window ({report_path}); "
                     f"the classes add up to {total:.3f} mW.")
    window = [f"{key} {figures[key]:.0f} ns" for key in ("bench_sweep_start_ns", "bench_sweep_end_ns") if key in figures]
    if window:
        lines.append("Window: " + ", ".join(window) + ".")
    lines.append("")
    class_rows = []
    for key, label in CLASSES:
        if key not in sums:
            continue
        count, internal, switching, leakage, other = sums[key]
        class_total = internal + switching + leakage + other
        class_rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(other), mw(class_total),
                           f"{100 * class_total / total:.1f}%"])
    class_rows.append(["all", sum(values[0] for values in sums.values()), mw(sum(v[1] for v in sums.values())),
                       mw(sum(v[2] for v in sums.values())), mw(leakage_total), mw(sum(v[4] for v in sums.values())),
                       mw(total), "100.0%"])
    lines.append(table(["class", "instances", "internal mW", "switching mW", "leakage mW", "not split mW", "total mW",
                        "share"], class_rows, "lrrrrrrr"))
    lines.append("")
    unit_rows = []
    for unit, (count, internal, switching, leakage, other) in sorted(units.items(), key=lambda item: -sum(item[1][1:])):
        unit_total = internal + switching + leakage + other
        if count == 0:
            continue
        main_classes = sorted(unit_classes[unit].items(), key=lambda item: -item[1])[:3]
        detail = ", ".join(f"{dict(CLASSES)[key].split(' (')[0]} {value:.2f}" for key, value in main_classes if value > 0)
        unit_rows.append([unit, count, mw(internal + switching), mw(leakage), mw(other), mw(unit_total), detail])
    lines.append(table(["unit", "instances", "dynamic mW", "leakage mW", "not split mW", "total mW",
                        "largest classes, mW"], unit_rows, "lrrrrrl"))
    lines.append("")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1:])
