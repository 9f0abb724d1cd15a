#!/usr/bin/env python3
# ============================================================================
# port_check.py
# Ports of a level's RTL against the port table of the interface document
# ============================================================================

"""Compares the ports of a module, as the RTL elaborates them, with a port
table of the interface document.

  port_check.py --doc DOC --section TITLE --module NAME [--level LEVEL] TREE_JSON

TREE_JSON is the elaborated design that Verilator writes with --json-only
and --top-module NAME. DOC is the interface document, and TITLE the title of
its section that lists the module's ports, without the section number. The
first table of that section is read: the columns Port, Dir and Width. A port
named with K (``laneK_dec``) stands for one port for each lane, numbered as
the section's sentence "K is the lane number, 0 to N" gives.

Every port of the table must be a port of the module with the same direction
and width, and every port of the module must be in the table. The script
prints each port with its verdict and fails on any difference, on a section
or table that it can't find or read, on a row whose width is not a number, or
on a port whose type it can't size.
"""

import argparse
import json
import re
import sys

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def fail(message):
    sys.exit(f"port check: {message}")


# ----------------------------------------------------------------------------
# Interface document
# ----------------------------------------------------------------------------

def section_lines(doc, title):
    """Lines of the section whose title is TITLE after its number."""
    lines = open(doc).read().split("\n")
    underline = re.compile(r"^([=\-~^])\1+$")
    starts = [i for i in range(len(lines) - 1)
              if underline.match(lines[i + 1]) and len(lines[i + 1]) >= len(lines[i].rstrip()) > 0
              and not underline.match(lines[i])]
    found = [i for i in starts if re.sub(r"^[0-9.]+\s+", "", lines[i].strip()) == title]
    if len(found) != 1:
        fail(f"{doc} has {len(found)} sections titled '{title}', not 1")
    begin = found[0]
    later = [i for i in starts if i > begin]
    end = later[0] if later else len(lines)
    return lines[begin].strip(), lines[begin + 2:end]


def table_rows(lines, where):
    """Rows of the first simple table in LINES, as dicts by header."""
    border = re.compile(r"^=+( +=+)+ *$")
    borders = [i for i, line in enumerate(lines) if border.match(line)]
    if len(borders) < 3:
        fail(f"{where}: no table with a header")
    top, head, bottom = borders[0], borders[1], borders[2]
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[top])]

    def cells(line):
        out = []
        for k, (start, end) in enumerate(spans):
            stop = spans[k + 1][0] if k + 1 < len(spans) else len(line)
            out.append(line[start:stop].strip())
        return out

    header = cells(lines[top + 1])
    for column in ("Port", "Dir", "Width"):
        if column not in header:
            fail(f"{where}: the table has no column {column}")
    rows = []
    for number in range(head + 1, bottom):
        line = lines[number]
        if not line.strip():
            continue
        values = cells(line)
        if not values[0]:
            continue          # continuation of the row above
        rows.append(dict(zip(header, values)))
    if not rows:
        fail(f"{where}: the table has no rows")
    return rows


def documented_ports(doc, title):
    heading, lines = section_lines(doc, title)
    where = f"section {heading}"
    rows = table_rows(lines, where)
    text = " ".join(lines)
    lanes = None
    match = re.search(r"K is the lane number, (\d+) to (\d+)", text)
    if match:
        lanes = range(int(match.group(1)), int(match.group(2)) + 1)
    ports = {}
    for row in rows:
        name = re.fullmatch(r"``([A-Za-z_][A-Za-z0-9_]*)``", row["Port"])
        if not name:
            fail(f"{where}: port cell '{row['Port']}' is not a port name")
        name = name.group(1)
        if row["Dir"] not in ("in", "out", "inout"):
            fail(f"{where}: port {name} has direction '{row['Dir']}'")
        if not row["Width"].isdigit():
            fail(f"{where}: port {name} has width '{row['Width']}', not a number")
        names = [name]
        if "K" in name:
            if lanes is None:
                fail(f"{where}: port {name} names K, and the section does not say which lanes K takes")
            names = [name.replace("K", str(lane)) for lane in lanes]
        for one in names:
            if one in ports:
                fail(f"{where}: port {one} is listed twice")
            ports[one] = (row["Dir"], int(row["Width"]))
    return heading, ports


# ----------------------------------------------------------------------------
# Elaborated RTL
# ----------------------------------------------------------------------------

def walk(node):
    if isinstance(node, dict):
        yield node
        for value in node.values():
            if isinstance(value, (dict, list)):
                yield from walk(value)
    elif isinstance(node, list):
        for value in node:
            yield from walk(value)


def rtl_ports(tree_json, module):
    tree = json.load(open(tree_json))
    nodes = list(walk(tree))
    by_addr = {node["addr"]: node for node in nodes if "addr" in node}
    modules = [node for node in nodes if node.get("type") == "MODULE" and node.get("name") == module]
    if len(modules) != 1:
        fail(f"{tree_json} holds {len(modules)} modules named {module}, not 1")
    ports = {}
    for var in modules[0].get("stmtsp", []):
        if var.get("type") != "VAR" or var.get("varType") != "PORT":
            continue
        name = var["name"]
        direction = DIRECTIONS.get(var.get("direction"))
        if direction is None:
            fail(f"port {name} of {module} has direction '{var.get('direction')}'")
        dtype = by_addr.get(var.get("dtypep"))
        if dtype is None or dtype.get("type") != "BASICDTYPE":
            fail(f"port {name} of {module} has a type that the check can't size: "
                 f"{dtype.get('type') if dtype else var.get('dtypep')}")
        if "range" in dtype:
            bounds = re.fullmatch(r"(-?\d+):(-?\d+)", dtype["range"])
            if not bounds:
                fail(f"port {name} of {module} has range '{dtype['range']}'")
            width = abs(int(bounds.group(1)) - int(bounds.group(2))) + 1
        elif dtype.get("keyword") in ("logic", "bit", "wire", "reg"):
            width = 1
        else:
            fail(f"port {name} of {module} has type '{dtype.get('keyword')}', which the check can't size")
        ports[name] = (direction, width)
    if not ports:
        fail(f"{module} has no ports in {tree_json}")
    return ports


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--doc", required=True)
    parser.add_argument("--section", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--level", help="the level's name in the last line, if not the module's")
    parser.add_argument("tree_json")
    args = parser.parse_args()

    heading, documented = documented_ports(args.doc, args.section)
    elaborated = rtl_ports(args.tree_json, args.module)

    faults = 0
    for name in list(documented) + [name for name in elaborated if name not in documented]:
        doc = documented.get(name)
        rtl = elaborated.get(name)
        if doc is None:
            verdict = f"FAIL  not in section {heading}"
        elif rtl is None:
            verdict = "FAIL  not a port of the RTL"
        elif doc != rtl:
            verdict = f"FAIL  RTL {rtl[0]} {rtl[1]}, document {doc[0]} {doc[1]}"
        else:
            verdict = "pass"
        if verdict != "pass":
            faults += 1
        shown = rtl or doc
        print(f"{args.module:<14} {name:<16} {shown[0]:<5} {shown[1]:>4}   {verdict}")
    if faults:
        level = f" (level {args.level})" if args.level and args.level != args.module else ""
        fail(f"{faults} of {len(set(documented) | set(elaborated))} ports of {args.module}{level} "
             f"differ from section {heading}")
    level = f" (level {args.level})" if args.level and args.level != args.module else ""
    print(f"port check: all {len(elaborated)} ports of {args.module}{level} match section {heading}")


if __name__ == "__main__":
    main()
