#!/usr/bin/env python3
# Removed-cell audit

import argparse
import collections
import re
import sys
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
    "tri", "parameter", "localparam", "always", "initial", "begin", "end", "function", "task", "generate",
}

VERILOG_INSTANCE = re.compile(r"(?:^|;)\s*([A-Za-z_][\w$]*|\\\S+)\s+(?:#\s*\(.*?\)\s*)?([A-Za-z_][\w$\[\]\.]*|\\\S+)\s*\(", re.S)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_masters(text):
    """Count instances by master in every module of a structural netlist."""
    counts = collections.Counter()
    text = strip_comments(text)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise ValueError("no module found")
    for body in modules:
        header_end = body.find(";")
        statements = body[header_end + 1:]
        for match in VERILOG_INSTANCE.finditer(statements):
            master = match.group(1)
            if master in KEYWORDS:
                continue
            counts[master.lstrip("\\")] += 1
    return counts


def def_masters(text):
    counts = collections.Counter()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    declared = int(section.group(1))
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        counts[match.group(2)] += 1
    if sum(counts.values()) != declared:
        raise ValueError(f"COMPONENTS declares {declared} but lists {sum(counts.values())}")
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(description="Fail on any removed cell in a netlist or DEF.")
    parser.add_argument("netlist", nargs="+", help="structural Verilog (.v) or DEF (.def)")
    parser.add_argument("--removed", required=True, help="removed cell list written by cell_list.py")
    args = parser.parse_args(argv)

    try:
        removed = {line.strip() for line in Path(args.removed).read_text().splitlines() if line.strip()}
    except OSError as error:
        print(f"audit_cells: FAIL: {error}", file=sys.stderr)
        return 1
    if not removed:
        print(f"audit_cells: FAIL: {args.removed} lists no cell", file=sys.stderr)
        return 1

    failed = False
    for path in args.netlist:
        print(f"audit_cells: reading {path}")
        try:
            text = Path(path).read_text(errors="replace")
            counts = def_masters(text) if path.endswith(".def") else verilog_masters(text)
        except (OSError, ValueError) as error:
            print(f"audit_cells: FAIL: {path}: {error}", file=sys.stderr)
            failed = True
            continue
        if not counts:
            print(f"audit_cells: FAIL: {path}: no cell instance found", file=sys.stderr)
            failed = True
            continue
        found = {master: count for master, count in counts.items() if master in removed}
        print(f"audit_cells: {path}: {sum(counts.values())} instances of {len(counts)} masters")
        for master in sorted(found):
            print(f"audit_cells: FAIL: {path}: {found[master]} x {master} (removed cell)", file=sys.stderr)
        if found:
            failed = True
        else:
            print(f"audit_cells: {path}: no removed cell")
    print("audit_cells: FAIL" if failed else "audit_cells: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
