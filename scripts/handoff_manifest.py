#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Rows and manifest of the hand-off views
# ============================================================================

import argparse
import subprocess
import sys
import time
from pathlib import Path

COLUMNS = ("File", "Kind", "Corner", "Mode", "Commit", "Command")


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def check_view(path):
    if not path.is_file():
        fail(f"{path} was not written")
    if path.stat().st_size == 0:
        fail(f"{path} is empty")


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


# Untracked files count as changes, since a new script can write a view
def commit():
    head = git("rev-parse", "HEAD").strip()
    return head + "-dirty" if git("status", "--porcelain").strip() else head


# ----------------------------------------------------------------------------
# One row, written by the step that wrote the view
# ----------------------------------------------------------------------------

def record(arguments):
    view = Path(arguments.view)
    check_view(view)
    fields = (view.name, arguments.kind, arguments.corner, arguments.mode, commit(), arguments.command)
    if any("\t" in field or "\n" in field for field in fields):
        fail(f"a field of the row of {view.name} holds a tab or a line break")
    rows = Path(arguments.rows)
    rows.mkdir(parents=True, exist_ok=True)
    (rows / f"{view.name}.row").write_text("\t".join(fields) + "\n")


# ----------------------------------------------------------------------------
# Manifest of a level
# ----------------------------------------------------------------------------

def write(arguments):
    table = []
    for name in arguments.views:
        view = Path(name)
        check_view(view)
        row_file = Path(arguments.rows) / f"{view.name}.row"
        if not row_file.is_file():
            fail(f"{view.name} has no row in {arguments.rows}")
        fields = row_file.read_text().rstrip("\n").split("\t")
        if len(fields) != len(COLUMNS) or fields[0] != view.name:
            fail(f"{row_file} is not a row of {view.name}")
        table.append(fields)

    widths = [max(len(row[index]) for row in [COLUMNS, *table]) for index in range(len(COLUMNS) - 1)]
    lines = [
        f"Hand-off views of {arguments.level}",
        f"Written {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}",
        "",
    ]
    for row in [COLUMNS, *table]:
        cells = [cell.ljust(width) for cell, width in zip(row, widths)]
        lines.append("  ".join([*cells, row[-1]]))
    if arguments.note:
        lines += ["", "Notes", ""]
        lines += [f"- {note}" for note in arguments.note]

    manifest = Path(arguments.manifest)
    partial = manifest.with_suffix(".partial")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(manifest)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command_name", required=True)

    one = commands.add_parser("record")
    one.add_argument("rows")
    one.add_argument("view")
    one.add_argument("kind")
    one.add_argument("corner")
    one.add_argument("mode")
    one.add_argument("command")
    one.set_defaults(run=record)

    whole = commands.add_parser("write")
    whole.add_argument("rows")
    whole.add_argument("manifest")
    whole.add_argument("level")
    whole.add_argument("views", nargs="+")
    whole.add_argument("--note", action="append", default=[])
    whole.set_defaults(run=write)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
