#!/usr/bin/env python3
# ============================================================================
# abort_verdict.py
# Verdict of the run abort mutants
# ============================================================================

"""Reads the logs of the abort runs and prints one line of verdict.

  abort_verdict.py FOLDER "RUN..." REFERENCE MUTANT...

Each variant has a folder of logs, FOLDER/VARIANT/RUN_SIMULATOR.log, with
RUN written test_group and the line 'exit N' that the make target appends.
The reference passes when every run ends with the bench's PASS line and
exit 0 in both simulators. A mutant is caught when at least one of its runs
reached the bench's FAIL line in the four-state simulator. A run with
neither line, such as one that did not build, is an error and never
counts as caught. The table of every variant goes to FOLDER/results.txt
and is shown when the check fails.
"""

import re
import sys
from pathlib import Path

REFERENCE_SIMULATORS = ("four_state", "verilator")
MUTANT_SIMULATORS = ("four_state",)

PASS_LINE = re.compile(r"^BENCH PASS\s*$", re.M)
FAIL_LINE = re.compile(r"^BENCH FAIL( at [0-9.]+ ns)?: (.*)$", re.M)
EXIT_LINE = re.compile(r"^exit (\d+)\s*\Z", re.M)


def outcome(log):
    """Returns (state, detail) of one run's log."""
    if not log.is_file():
        return "missing", f"no log {log}"
    text = log.read_text(errors="replace")
    exit_match = EXIT_LINE.search(text)
    code = int(exit_match.group(1)) if exit_match else None
    failed = FAIL_LINE.search(text)
    if failed:
        return "fail", failed.group(2)[:110]
    if PASS_LINE.search(text) and code == 0:
        return "pass", "BENCH PASS"
    return "broken", f"no verdict of the bench, exit {code}"


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    folder = Path(argv[1])
    runs = [run.replace(":", "_") for run in argv[2].split()]
    reference, mutants = argv[3], argv[4:]

    rows = []
    errors = []
    caught = 0
    if not runs:
        errors.append("no abort runs were named")

    for simulator in REFERENCE_SIMULATORS:
        for run in runs:
            state, detail = outcome(folder / reference / f"{run}_{simulator}.log")
            rows.append((f"{reference}, {run}, {simulator}", "PASS" if state == "pass" else "FAIL", detail))
            if state != "pass":
                errors.append(f"{reference} {run} in {simulator}: {detail}")

    for mutant in mutants:
        states = []
        for simulator in MUTANT_SIMULATORS:
            for run in runs:
                state, detail = outcome(folder / mutant / f"{run}_{simulator}.log")
                states.append(state)
                verdict = {"fail": "CAUGHT", "pass": "PASSED"}.get(state, "ERROR")
                rows.append((f"{mutant}, {run}, {simulator}", verdict, detail))
                if state not in ("pass", "fail"):
                    errors.append(f"mutant {mutant} {run} in {simulator}: {detail}")
        if "fail" in states and all(state in ("pass", "fail") for state in states):
            caught += 1
        elif "fail" not in states:
            errors.append(f"mutant {mutant} passed every abort run")

    if not mutants:
        errors.append("no mutants were named")

    width = max((len(row[0]) for row in rows), default=0)
    table = "\n".join(f"{verdict:<7} {name:<{width}}  {detail}" for name, verdict, detail in rows)
    (folder / "results.txt").write_text(table + "\n")

    summary = f"{caught} of {len(mutants)} mutants caught by {len(runs)} abort runs"
    if errors:
        print(table)
        for error in errors:
            print(f"  {error}")
        print(f"abort-mutants: FAIL, {summary}")
        sys.exit(1)
    print(f"abort-mutants: PASS, the RTL passes in both simulators and {summary}")


if __name__ == "__main__":
    main(sys.argv)
