#!/usr/bin/env python3
# ============================================================================
# sram_verdict.py
# Verdict of the profile memory comparison runs
# ============================================================================

"""Reads the logs of the comparison runs and prints one line of verdict.

  sram_verdict.py FOLDER RUN MUTANT...

Each run has a log for each simulator, FOLDER/NAME_SIMULATOR.log, ending
with the line 'exit N' that the make target appends. The ram16 run passes
on exit 0 with the bench's PASS line. A mutant is caught only where the
bench ran to its FAIL line on mismatches, on enable errors at the
halves' pins or on gate errors at the macros' clock pins, so a mutant that does not build
fails the check instead of counting as caught. The table of every run goes
to FOLDER/results.txt and is shown when the check fails.
"""

import re
import sys
from pathlib import Path

SIMULATORS = ("four_state", "verilator")

PASS_LINE = re.compile(r"^sram compare: PASS, (\d+) cycles", re.M)
FAIL_LINE = re.compile(r"^sram compare: FAIL, (\d+) (mismatches|enable errors|gate errors), the first in cycle (\d+) \(([^)]*)\)",
                       re.M)
COUNT_LINE = re.compile(r"^sram compare: (\d+) cycles, (\d+) undefined, (\d+) mismatches \((\d+) of defined words\)", re.M)
EXIT_LINE = re.compile(r"^exit (\d+)\s*\Z", re.M)


def outcome(log):
    """Returns (state, cycles, detail) of one run's log."""
    if not log.is_file():
        return "missing", 0, f"no log {log}"
    text = log.read_text(errors="replace")
    exit_match = EXIT_LINE.search(text)
    code = int(exit_match.group(1)) if exit_match else None
    counts = COUNT_LINE.search(text)
    cycles = int(counts.group(1)) if counts else 0
    passed = PASS_LINE.search(text)
    failed = FAIL_LINE.search(text)
    if passed and code == 0:
        return "pass", cycles, f"{cycles} cycles, {counts.group(2)} undefined, 0 mismatches"
    if failed and code not in (None, 0) and int(failed.group(1)) > 0:
        if failed.group(2) == "mismatches":
            defined = counts.group(4) if counts else "?"
            what = f"{failed.group(1)} mismatches ({defined} of defined words)"
        elif failed.group(2) == "enable errors":
            what = f"{failed.group(1)} enable errors at the halves' pins"
        else:
            what = f"{failed.group(1)} gate errors at the macros' clock pins"
        return "fail", cycles, f"{what}, the first in cycle {failed.group(3)} ({failed.group(4)})"
    return "broken", cycles, f"no verdict of the bench, exit {code}"


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    folder = Path(argv[1])
    reference, mutants = argv[2], argv[3:]

    rows = []
    errors = []
    caught = 0
    cycles = []
    for simulator in SIMULATORS:
        state, count, detail = outcome(folder / f"{reference}_{simulator}.log")
        rows.append((f"{reference}, {simulator}", "PASS" if state == "pass" else "FAIL", detail))
        if state == "pass":
            cycles.append(count)
        else:
            errors.append(f"{reference} in {simulator}: {detail}")
    for mutant in mutants:
        states = []
        for simulator in SIMULATORS:
            state, _, detail = outcome(folder / f"{mutant}_{simulator}.log")
            states.append(state)
            verdict = {"fail": "CAUGHT", "pass": "MISSED"}.get(state, "ERROR")
            rows.append((f"{mutant}, {simulator}", verdict, detail))
            if state == "pass":
                errors.append(f"mutant {mutant} passed in {simulator}")
            elif state != "fail":
                errors.append(f"mutant {mutant} in {simulator}: {detail}")
        if all(state == "fail" for state in states):
            caught += 1

    if not mutants:
        errors.append("no mutants were named")

    width = max(len(row[0]) for row in rows)
    table = "\n".join(f"{verdict:<7} {name:<{width}}  {detail}" for name, verdict, detail in rows)
    (folder / "results.txt").write_text(table + "\n")

    summary = (f"{min(cycles) if cycles else 0} cycles in {len(cycles)} of {len(SIMULATORS)} simulators, "
               f"{caught} of {len(mutants)} mutants caught in both")
    if errors:
        print(table)
        for error in errors:
            print(f"  {error}")
        print(f"ram16-sram-check: FAIL, {summary}")
        sys.exit(1)
    print(f"ram16-sram-check: PASS, ram16 memory equals the released one over {summary}")


if __name__ == "__main__":
    main(sys.argv)
