#!/usr/bin/env python3
# Removed-cell audit

import argparse
import collections
import re
import sys
from pathlib import Path

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1", "tri", "parameter",
    "localparam", "defparam", "genvar",
}
BEHAVIOURAL = {"always", "initial", "begin", "end", "function", "task", "generate", "case", "if"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|'[\w]+|\"(?:[^\"\\]|\\.)*\"|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain_name(name):
    """Instance name without Verilog or DEF escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def statements(tokens):
    """Split tokens into statements at semicolons outside brackets; 'endmodule' stands alone."""
    current = []
    depth = 0
    for token in tokens:
        if token == "endmodule" and not current:
            yield ["endmodule"]
            continue
        current.append(token)
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced '{token}' in '{' '.join(current[:8])}'")
        elif token == ";" and depth == 0:
            yield current
            current = []
    if current:
        raise ValueError(f"statement without end: '{' '.join(current[:8])}'")


def verilog_instances(text):
    """(instance, master) of every cell instance in every module of a structural netlist."""
    instances = []
    modules = 0
    inside = False
    for statement in statements(TOKEN.findall(strip_comments(text))):
        first = statement[0]
        if first == "module":
            if inside:
                raise ValueError(f"module {statement[1]} starts inside another module")
            inside = True
            modules += 1
            continue
        if first == "endmodule":
            if not inside:
                raise ValueError("endmodule without module")
            inside = False
            continue
        if not inside:
            raise ValueError(f"statement outside a module: '{' '.join(statement[:8])}'")
        if first in DECLARATIONS:
            continue
        if first in BEHAVIOURAL:
            raise ValueError(f"not a structural netlist: '{' '.join(statement[:8])}'")
        words = list(statement)
        master = words.pop(0)
        # Skip a parameter list
        if words and words[0] == "#":
            depth = 0
            while words:
                token = words.pop(0)
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
        if len(words) < 3 or not re.match(r"[A-Za-z_\\]", words[0]) or words[1] not in "([" or words[-1] != ";":
            raise ValueError(f"cannot read statement '{' '.join(statement[:8])}'")
        instances.append((plain_name(words[0]), plain_name(master)))
    if inside:
        raise ValueError("last module has no endmodule")
    if not modules:
        raise ValueError("no module found")
    return instances


def verilog_masters(text):
    """Count instances by master in every module of a structural netlist."""
    return collections.Counter(master for name, master in verilog_instances(text))


# DEF orientations as OpenDB names them
DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def def_components(text):
    """(instance, master, place) of every component; place is (x, y, orientation) or None."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    declared = int(section.group(1))
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"cannot read component '{' '.join(words[:8])}'")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                except (IndexError, ValueError):
                    raise ValueError(f"cannot read the place of component {words[1]}") from None
                if words[index + 1] != "(" or words[index + 4] != ")" or orient not in DEF_ORIENTS:
                    raise ValueError(f"cannot read the place of component {words[1]}")
                place = (x, y, DEF_ORIENTS[orient])
        components.append((plain_name(words[1]), words[2], place))
    if len(components) != declared:
        raise ValueError(f"COMPONENTS declares {declared} but lists {len(components)}")
    return components


def def_masters(text):
    return collections.Counter(master for name, master, place in def_components(text))


def read_removed(path):
    removed = {line.strip() for line in Path(path).read_text().splitlines() if line.strip()}
    if not removed:
        raise ValueError(f"{path} lists no cell")
    return removed


def main(argv=None):
    parser = argparse.ArgumentParser(description="Fail on any removed cell in a netlist or DEF.")
    parser.add_argument("netlist", nargs="+", help="structural Verilog (.v) or DEF (.def)")
    parser.add_argument("--removed", required=True, help="removed cell list written by cell_list.py")
    args = parser.parse_args(argv)

    try:
        removed = read_removed(args.removed)
    except (OSError, ValueError) as error:
        print(f"audit_cells: FAIL: {error}", file=sys.stderr)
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
