#!/usr/bin/env python3
# ============================================================================
# ir_split.py
# Static IR drop of both levels against their shares
# ============================================================================

import json
import sys
import tomllib
from pathlib import Path

# The drops of the two levels add on each rail
RAIL_LIMIT_PCT = 2.0

LEVELS = ("tdr_lane", "sigtuna_tdr")


def fail(message):
    print(f"ir split: {message}")
    sys.exit(1)


def level_limit(limits_file):
    with open(limits_file, "rb") as stream:
        limits = tomllib.load(stream)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        fail(f"{limits_file} has no [limits] ir_drop_pct")


# Sign-off gives the worst drop as ir_drop_pct, or one figure a supply net
# under that prefix; the worst of them counts.
def level_drop(report_file):
    if not report_file.exists():
        fail(f"no sign-off report {report_file}")
    report = json.loads(report_file.read_text())
    if report.get("early"):
        fail(f"{report_file} is an early run")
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


def main():
    reports = Path(sys.argv[1])
    limits = Path(sys.argv[2])
    out = Path(sys.argv[3])

    rows = []
    total = 0.0
    missed = 0
    for level in LEVELS:
        drop = level_drop(reports / level / "report.json")
        limit = level_limit(limits / f"{level}.limits.toml")
        verdict = "pass" if drop <= limit else "miss"
        missed += verdict == "miss"
        total += drop
        rows.append(f"{level:<14} {drop:9.3f} {limit:9.3f}  {verdict}")

    verdict = "pass" if total <= RAIL_LIMIT_PCT else "miss"
    missed += verdict == "miss"
    rows.append(f"{'sum':<14} {total:9.3f} {RAIL_LIMIT_PCT:9.3f}  {verdict}")

    text = "\n".join([
        f"ir split: sign-off drops from {reports}",
        "",
        f"{'level':<14} {'drop_pct':>9} {'limit':>9}  verdict",
        *rows,
    ])
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text + "\n")
    print(text)
    if missed:
        fail(f"{missed} misses")


if __name__ == "__main__":
    main()
