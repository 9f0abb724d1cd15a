#!/usr/bin/env python3
# ============================================================================
# repair_stages.py
# Repair cells of a level by stage, from the stage logs
# ============================================================================
"""Usage: repair_stages.py LOG_DIR STAGE...

Counts what each stage's repairs inserted and removed, as the stage logs
report it, and prints one row per stage. A stage without a log stops the
script with an error."""

import re
import sys
from pathlib import Path

COLUMNS = [
    ("port", r"Inserted (\d+) \S+ (?:input|output) buffers", "port buffers"),
    ("design", r"RSZ-0038\] Inserted (\d+) buffers in", "limits repair"),
    ("noise", r"RSZ-9972\] Found (\d+) net", "nets cured of noise"),
    ("setup+", r"RSZ-0040\] Inserted (\d+) buffers", "setup repair, added"),
    ("setup-", r"RSZ-0059\] Removed (\d+) buffers", "setup repair, removed"),
    ("hold", r"RSZ-0032\] Inserted (\d+) hold buffers", "hold repair"),
    ("delay", r"^lane inputs: (\d+) delay cells", "lane input delay cells"),
    ("clock", r"CTS-0018\]\s+Created (\d+) clock buffers", "clock tree buffers"),
    ("placer", r"GPL-1013\] Total timing-driven delta area: ([\d.]+)", "cell area that timed placement's repairs added, um2"),
]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    log_dir = Path(sys.argv[1])
    stages = sys.argv[2:]
    print("%-14s" % "stage" + "".join("%8s" % name for name, _, _ in COLUMNS))
    totals = [0.0] * len(COLUMNS)
    for stage in stages:
        log = log_dir / (stage + ".log")
        if not log.is_file():
            sys.exit("repair stages: no log %s" % log)
        text = log.read_text(errors="replace")
        row = []
        for index, (_, pattern, _) in enumerate(COLUMNS):
            count = sum(float(value) for value in re.findall(pattern, text, re.M))
            row.append(count)
            totals[index] += count
        print("%-14s" % stage + "".join("%8.0f" % value for value in row))
    print("%-14s" % "total" + "".join("%8.0f" % value for value in totals))
    print()
    for name, _, meaning in COLUMNS:
        print("%-8s %s" % (name, meaning))


if __name__ == "__main__":
    main()
