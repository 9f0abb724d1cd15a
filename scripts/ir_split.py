#!/usr/bin/env python3
# ============================================================================
# ir_split.py
# Static IR drop of both levels against their shares
# ============================================================================

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

# The drops of the two levels add on each rail
RAIL_LIMIT_PCT = 2.0

# Power of each SRAM macro in the top's drop
MACRO_MW = 1.5

# Partition cell at the top, and the share by which the top's macro power
# may fall short of the sum of its parts
PARTITION_CELL = "tdr_lane"
POWER_TOLERANCE = 0.01


def fail(message):
    print(f"ir split: {message}")
    sys.exit(1)


def read_limits(limits_file):
    if not limits_file.exists():
        fail(f"no limits file {limits_file}")
    with open(limits_file, "rb") as stream:
        return tomllib.load(stream)


def level_limit(limits_file):
    limits = read_limits(limits_file)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        fail(f"{limits_file} has no [limits] ir_drop_pct")


def read_report(report_file):
    if not report_file.exists():
        fail(f"no sign-off report {report_file}")
    report = json.loads(report_file.read_text())
    if report.get("early"):
        fail(f"{report_file} is an early run")
    return report


# Sign-off gives the worst drop as ir_drop_pct, or one figure a supply net
# under that prefix; the worst of them counts.
def level_drop(report_file):
    report = read_report(report_file)
    if "ir" in report.get("not_run", []):
        fail(f"{report_file} did not run the ir check")
    figures = dict(report.get("figures", {}))
    figures.update(report.get("checks", {}).get("ir", {}).get("figures", {}))
    # A check's own figures carry their value in a table of their own
    figures = {name: value.get("value") if isinstance(value, dict) else value
               for name, value in figures.items()}
    drops = [value for name, value in figures.items() if name.startswith("ir_drop_pct")]
    if not drops or not all(isinstance(value, (int, float)) for value in drops):
        fail(f"{report_file} holds no ir_drop_pct figure")
    return max(drops)


# A figure of a level's sign-off run
def run_figure(report_file, name):
    figures = read_report(report_file).get("figures", {})
    value = figures.get(name)
    value = value.get("value") if isinstance(value, dict) else value
    if not isinstance(value, (int, float)):
        fail(f"{report_file} holds no {name} figure")
    return float(value)


# Power that the top's limits give each instance of the macro
def limits_macro_mw(limits_file, macro):
    macro_mw = read_limits(limits_file).get("power", {}).get("macro_mw", {})
    value = macro_mw.get(macro)
    return float(value) if isinstance(value, (int, float)) else None


# Instances of a cell in sign-off's power table, with their power in mW.
# The table holds each macro's Liberty power, without what the limits or a
# partition's own run add.
def table_cells(table_file, cell):
    if not table_file.exists():
        fail(f"no sign-off power table {table_file}")
    with open(table_file, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or not {"cell", "total_w"} <= rows[0].keys():
        fail(f"{table_file} has no cell and total_w columns")
    return [1e3 * float(row["total_w"]) for row in rows if row["cell"] == cell]


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels against their shares")
    parser.add_argument("reports", type=Path, help="folder of sign-off runs, one per level")
    parser.add_argument("limits", type=Path, help="folder of the levels' limits files")
    parser.add_argument("out", type=Path, help="report to write")
    parser.add_argument("--levels", nargs=2, metavar=("PARTITION", "TOP"), default=["tdr_lane", "sigtuna_tdr"])
    parser.add_argument("--macro", default="fakeram_256x64", help="SRAM macro of the top")
    parser.add_argument("--macros", type=int, default=8, help="SRAM macros in the top")
    arguments = parser.parse_args()

    width = max(14, *map(len, arguments.levels))
    rows = []
    total = 0.0
    missed = 0
    for level in arguments.levels:
        drop = level_drop(arguments.reports / level / "report.json")
        limit = level_limit(arguments.limits / f"{level}.limits.toml")
        verdict = "pass" if drop <= limit else "miss"
        missed += verdict == "miss"
        total += drop
        rows.append(f"{level:<{width}} {drop:9.3f} {limit:9.3f}  {verdict}")

    verdict = "pass" if total <= RAIL_LIMIT_PCT else "miss"
    missed += verdict == "miss"
    rows.append(f"{'sum':<{width}} {total:9.3f} {RAIL_LIMIT_PCT:9.3f}  {verdict}")

    # The top's drop holds the SRAMs at the limits' power only where the
    # limits name the level's macro, and all of them only where sign-off's
    # power table has each one
    top = arguments.levels[1]
    macro = arguments.macro
    given = limits_macro_mw(arguments.limits / f"{top}.limits.toml", macro)
    verdict = "pass" if given == MACRO_MW else "miss"
    missed += verdict == "miss"
    shown = "none" if given is None else f"{given:.2f}"
    macro_rows = [f"{'macro_mw.' + macro + ', mW':<38} {shown:>9} {MACRO_MW:9.2f}  {verdict}"]

    table = arguments.reports / top / "power" / "instances.tsv"
    powers = table_cells(table, macro)
    verdict = "pass" if len(powers) == arguments.macros else "miss"
    missed += verdict == "miss"
    macro_rows.append(f"{'instances in the power table':<38} {len(powers):9d} {arguments.macros:9d}  {verdict}")
    macro_rows.append(f"{'their Liberty power, mW':<38} {sum(powers):9.2f} {'-':>9}  -")

    # Each partition instance draws its own run's power in the top's drop.
    # A top run that found no such run takes the partitions at nothing.
    partition = arguments.levels[0]
    partitions = len(table_cells(table, PARTITION_CELL))
    partition_mw = run_figure(arguments.reports / partition / "report.json", "power_mw")
    expected = sum(powers) + len(powers) * MACRO_MW + partitions * partition_mw
    drawn = run_figure(arguments.reports / top / "report.json", "macro_power_mw")
    verdict = "pass" if drawn >= (1 - POWER_TOLERANCE) * expected else "miss"
    missed += verdict == "miss"
    macro_rows.append(f"{f'macro power with {partitions} partitions, mW':<38} {drawn:9.2f} {expected:9.2f}  {verdict}")

    text = "\n".join([
        f"ir split: sign-off drops from {arguments.reports}",
        "",
        f"{'level':<{width}} {'drop_pct':>9} {'limit':>9}  verdict",
        *rows,
        "",
        f"macros in the top's drop: {arguments.macros} of {macro} at their Liberty power and {MACRO_MW} mW each,",
        f"and each partition at its own run's power",
        "",
        f"{'item':<38} {'measured':>9} {'limit':>9}  verdict",
        *macro_rows,
    ])
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text + "\n")
    print(text)
    if missed:
        fail(f"{missed} misses")


if __name__ == "__main__":
    main()
