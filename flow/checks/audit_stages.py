#!/usr/bin/env python3
# Removed-cell audit by stage

import argparse
import collections
import hashlib
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow" / "lib"))

import audit_cells  # noqa: E402
import cell_list  # noqa: E402

DUMP_SCRIPT = ROOT / "flow" / "checks" / "audit_dump.tcl"
DUMP_TIMEOUT = 1800
LISTED = 20

GROUPS = {
    "logic": "synthesis logic and flip-flops",
    "macro": "macros and partitions",
    "clock": "clock-tree buffers and gates",
    "repair": "hold and repair buffers",
    "lockup": "scan lockup latches",
    "tie": "ties",
    "antenna": "antenna diodes",
    "eco": "routed ECO",
    "functional_eco": "functional ECO",
    "fill": "fill and tap cells",
}

# Groups that each kind of stage inserts, as its flow script does. The partition's clock stage
# on the routed database also repairs the timing that its pads moved.
STAGE_GROUPS = {
    "synth": ["logic", "macro", "clock", "tie"],
    "floorplan": ["tie"],
    "pdn": [],
    "place": ["repair", "lockup", "tie"],
    "cts": ["clock", "repair"],
    "balance": ["clock", "antenna"],
    "route": ["clock", "repair", "antenna", "fill"],
    "clock_eco": ["clock", "antenna", "fill"],
    "clock_repair": ["clock", "repair", "antenna", "fill"],
    "eco": ["eco", "fill"],
    "functional_eco": ["functional_eco", "fill"],
}

FILL_CLASSES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
TIE_CLASSES = ("CORE_TIEHIGH", "CORE_TIELOW")

RULES = """\
Every instance of the final DEF takes as its stage the first stage database that holds an
instance of that name, and its group from what that database and the Liberty show of it,
by the first rule that applies:

  1. LEF class BLOCK: macros and partitions.
  2. LEF class CORE SPACER, CORE WELLTAP or ENDCAP: fill and tap cells.
  3. Any other instance that the ECO stage inserts: routed ECO; that a functional ECO's
     stage inserts: functional ECO.
  4. LEF class CORE ANTENNACELL: antenna diodes.
  5. LEF class CORE TIEHIGH or TIELOW, or a Liberty cell without inputs whose outputs are
     constant: ties.
  6. A Liberty clock_gating_integrated_cell: clock-tree buffers and gates.
  7. An output on a net of the clock network, or a buffer or inverter with its input on
     one: clock-tree buffers and gates. The second case takes in the tree's dummy loads,
     whose outputs are left open. The clock network of a stage database is every net that
     its clock ports ({clocks}) reach through buffers and inverters (one input, Liberty
     function A or !A) and through clock gates from CLK to GCLK. The synthesis netlist is
     not traced.
  8. A Liberty flip-flop or latch: synthesis logic and flip-flops at synthesis, scan lockup
     latches after it.
  9. Any other Liberty cell: synthesis logic and flip-flops at synthesis, hold and repair
     buffers after it.

The audit fails on an instance whose master has no LEF class and no Liberty cell, whose
group is not one that its stage inserts (table below), or whose name leaves a stage
database and comes back in a later one. Fill cells are exempt from the last rule, because
every stage that routes places them anew under names of their row and count, and a fill
cell's stage is the first of the unbroken run of stages that ends at the final one.

The audit also fails when the final DEF and the final stage database differ in an
instance, master or place, when an instance of the netlist is missing from the DEF or has
another master there, when the DEF holds an instance outside the netlist that is not a
fill or tap cell, and when the removed-cell list differs from the one that
flow/lib/cell_list.py derives from the Liberty. Instance names are compared without their
Verilog and DEF escapes. An instance counts as resized when its final master differs from
the one that it had in its first stage (fill cells left out)."""


class AuditError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def shown(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


# Liberty facts

class Cell:
    def __init__(self, name, kind, input_pin=None, output_pin=None):
        self.name = name
        self.kind = kind
        self.input_pin = input_pin
        self.output_pin = output_pin


def liberty_cells(library):
    """{name: Cell}, kind one of tie, gate, buffer, sequential, logic."""
    cells = {}
    for group in library.children("cell"):
        name = group.name()
        pins = group.children("pin")
        inputs = [pin.name() for pin in pins if pin.attributes.get("direction") == "input"]
        outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
        if "clock_gating_integrated_cell" in group.attributes:
            clock = [pin.name() for pin in pins if pin.attributes.get("clock_gate_clock_pin") == "true"]
            gated = [pin.name() for pin in pins if pin.attributes.get("clock_gate_out_pin") == "true"]
            if len(clock) != 1 or len(gated) != 1:
                raise AuditError(f"clock gate {name} has no single clock pin and gated output in the Liberty")
            cells[name] = Cell(name, "gate", clock[0], gated[0])
            continue
        if any(group.children(kind) for kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable")):
            cells[name] = Cell(name, "sequential")
            continue
        functions = [pin.attributes.get("function") for pin in outputs]
        if outputs and not inputs and all(function in ("0", "1") for function in functions):
            cells[name] = Cell(name, "tie")
            continue
        if len(inputs) == 1 and len(outputs) == 1 and functions[0]:
            table = cell_list.truth_table(cell_list.Function(functions[0]), inputs)
            if table in ({(0,): 0, (1,): 1}, {(0,): 1, (1,): 0}):
                cells[name] = Cell(name, "buffer", inputs[0], outputs[0].name())
                continue
        cells[name] = Cell(name, "logic")
    return cells


# Stage databases and instance lists

class Stage:
    def __init__(self, kind, path):
        self.kind = kind
        self.path = Path(path)
        self.label = self.path.name.split(".")[0]
        self.design = None
        self.instances = {}
        self.places = {}
        self.classes = {}
        self.ports = {}
        self.pins = []
        self.listed = False


def read_list(stage, path):
    """Fill a stage from an instance list written by audit_dump.tcl."""
    ended = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if ended is not None:
                raise AuditError(f"{path}:{number}: line after the end")
            record = words[0]
            if record == "design" and len(words) == 2:
                stage.design = words[1]
            elif record == "master" and len(words) == 3:
                stage.classes[words[1]] = words[2]
            elif record == "port" and len(words) == 4:
                stage.ports[audit_cells.plain_name(words[1])] = (words[2], words[3])
            elif record == "inst" and len(words) == 7:
                name = audit_cells.plain_name(words[1])
                if name in stage.instances:
                    raise AuditError(f"{path}:{number}: instance {name} listed twice")
                stage.instances[name] = words[2]
                try:
                    stage.places[name] = (int(words[4]), int(words[5]), words[6])
                except ValueError:
                    raise AuditError(f"{path}:{number}: cannot read the place of {name}") from None
            elif record == "pin" and len(words) == 5:
                stage.pins.append((audit_cells.plain_name(words[1]), words[2], words[3], words[4]))
            elif record == "end" and len(words) == 2 and words[1].isdigit():
                ended = int(words[1])
            else:
                raise AuditError(f"{path}:{number}: cannot read '{line.strip()}'")
    if ended is None:
        raise AuditError(f"{path}: no end line, the list is incomplete")
    if ended != len(stage.instances):
        raise AuditError(f"{path}: lists {len(stage.instances)} instances but ends at {ended}")
    if stage.design is None:
        raise AuditError(f"{path}: no design line")
    stage.listed = True


def dump_database(path, work, threads):
    listing = work / f"{Path(path).name.split('.')[0]}.txt"
    log = listing.with_suffix(".log")
    listing.unlink(missing_ok=True)
    environment = dict(os.environ, AUDIT_DB=str(Path(path).resolve()), AUDIT_LIST=str(listing))
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), "-log", str(log), str(DUMP_SCRIPT)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=DUMP_TIMEOUT)
    except FileNotFoundError:
        raise AuditError("openroad is not installed") from None
    except subprocess.TimeoutExpired:
        raise AuditError(f"openroad listing {path} ran past {DUMP_TIMEOUT} s") from None
    if result.returncode != 0 or not listing.exists():
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise AuditError(f"openroad could not list {path} (exit {result.returncode}): {' | '.join(tail)}")
    return listing


def load_stage(kind, path, work, threads):
    if kind not in STAGE_GROUPS:
        raise AuditError(f"unknown stage kind '{kind}' (one of {', '.join(STAGE_GROUPS)})")
    stage = Stage(kind, path)
    if not stage.path.is_file():
        raise AuditError(f"stage database {path} is missing")
    suffix = stage.path.suffix
    if suffix == ".v":
        instances = audit_cells.verilog_instances(stage.path.read_text(errors="replace"))
        for name, master in instances:
            if name in stage.instances:
                raise AuditError(f"{path}: instance {name} appears twice")
            stage.instances[name] = master
    elif suffix == ".odb":
        print(f"audit_stages: listing {path}")
        read_list(stage, dump_database(path, work, threads))
    elif suffix == ".txt":
        read_list(stage, stage.path)
    else:
        raise AuditError(f"{path}: a stage is a netlist (.v), a database (.odb) or an instance list (.txt)")
    if not stage.instances and kind == "synth":
        raise AuditError(f"{path}: no instance found")
    return stage


def clock_members(stage, clocks, cells):
    """Instances of a stage with an output on the clock network, and buffers and inverters with their input on it."""
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(dict)
    for instance, pin, direction, net in stage.pins:
        if direction == "INPUT":
            loads[net].append((instance, pin))
        elif direction == "OUTPUT":
            outputs[instance][pin] = net
    pending = []
    for clock in clocks:
        if clock not in stage.ports:
            raise AuditError(f"{stage.path}: no clock port {clock}")
        pending.append(stage.ports[clock][1])
    network = set()
    while pending:
        net = pending.pop()
        if net in network:
            continue
        network.add(net)
        for instance, pin in loads[net]:
            cell = cells.get(stage.instances.get(instance))
            if cell and cell.kind in ("buffer", "gate") and pin == cell.input_pin:
                following = outputs[instance].get(cell.output_pin)
                if following:
                    pending.append(following)
    members = {instance for instance, pins in outputs.items() if any(net in network for net in pins.values())}
    for net in network:
        for instance, pin in loads[net]:
            cell = cells.get(stage.instances.get(instance))
            if cell and cell.kind == "buffer" and pin == cell.input_pin:
                members.add(instance)
    return members


def group_of(stage, master, lef_class, cell, on_clock):
    """(group, None) or (None, reason)."""
    if lef_class is None and cell is None:
        return None, f"master {master} has no LEF class and no Liberty cell"
    lef_class = lef_class or ""
    if lef_class.startswith("BLOCK"):
        group = "macro"
    elif lef_class.startswith(FILL_CLASSES):
        group = "fill"
    elif stage.kind in ("eco", "functional_eco"):
        group = stage.kind
    elif lef_class == "CORE_ANTENNACELL":
        group = "antenna"
    elif lef_class in TIE_CLASSES or (cell and cell.kind == "tie"):
        group = "tie"
    elif cell is None:
        return None, f"master {master} of LEF class {lef_class} has no Liberty cell"
    elif cell.kind == "gate" or on_clock:
        group = "clock"
    elif cell.kind == "sequential":
        group = "logic" if stage.kind == "synth" else "lockup"
    else:
        group = "logic" if stage.kind == "synth" else "repair"
    if group not in STAGE_GROUPS[stage.kind]:
        return None, f"{stage.label} does not insert {GROUPS[group]}"
    return group, None


# The audit

class Audit:
    def __init__(self):
        self.failures = []
        self.checks = []

    def check(self, title, problems):
        self.checks.append((title, problems))
        if problems:
            self.failures.append(title)


def run_audit(args):
    audit = Audit()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Liberty and the removed cells
    print(f"audit_stages: reading {args.liberty}")
    library = cell_list.parse_liberty(args.liberty)
    cells = liberty_cells(library)
    derived = set(cell_list.classify(library)[0])
    removed = audit_cells.read_removed(args.removed)
    problems = [f"{name} is removed by the list only" for name in sorted(removed - derived)]
    problems += [f"{name} is removed by the Liberty's rules only" for name in sorted(derived - removed)]
    audit.check(f"the removed-cell list equals the one derived from the Liberty ({len(removed)} cells)", problems)

    # Stages in flow order
    stages = []
    for item in args.stage:
        kind, _, path = item.partition("=")
        stages.append(load_stage(kind, path, work, args.threads))
        print(f"audit_stages: {stages[-1].label}: {len(stages[-1].instances)} instances")
    final = stages[-1]
    if not final.listed:
        raise AuditError("the final stage must be a database or an instance list")
    problems = [f"{stage.label} is a design {stage.design}" for stage in stages if stage.design not in (None, args.design)]
    audit.check(f"every stage database holds {args.design}", problems)
    classes = {}
    for stage in stages:
        for master, lef_class in stage.classes.items():
            if classes.setdefault(master, lef_class) != lef_class:
                raise AuditError(f"master {master} is {classes[master]} in one stage and {lef_class} in another")

    # Final netlist and DEF
    print(f"audit_stages: reading {args.netlist} and {args.def_file}")
    netlist = {}
    for name, master in audit_cells.verilog_instances(Path(args.netlist).read_text(errors="replace")):
        if name in netlist:
            raise AuditError(f"{args.netlist}: instance {name} appears twice")
        netlist[name] = master
    components = {}
    for name, master, place in audit_cells.def_components(Path(args.def_file).read_text(errors="replace")):
        if name in components:
            raise AuditError(f"{args.def_file}: component {name} appears twice")
        components[name] = (master, place)
    if not netlist or not components:
        raise AuditError("the final netlist or DEF holds no instance")

    # DEF against the final database
    problems = []
    for name in sorted(set(components) - set(final.instances)):
        problems.append(f"{name} ({components[name][0]}) is in the DEF only")
    for name in sorted(set(final.instances) - set(components)):
        problems.append(f"{name} ({final.instances[name]}) is in {final.label} only")
    for name in sorted(set(components) & set(final.instances)):
        master, place = components[name]
        if master != final.instances[name]:
            problems.append(f"{name} is {master} in the DEF and {final.instances[name]} in {final.label}")
        elif place != final.places.get(name):
            problems.append(f"{name} is placed at {place} in the DEF and at {final.places.get(name)} in {final.label}")
    audit.check(f"the final DEF equals {final.path.name} ({len(components)} instances)", problems)

    # Netlist against the DEF
    problems = []
    for name in sorted(set(netlist) - set(components)):
        problems.append(f"{name} ({netlist[name]}) is in the netlist and not in the DEF")
    for name in sorted(set(netlist) & set(components)):
        if netlist[name] != components[name][0]:
            problems.append(f"{name} is {netlist[name]} in the netlist and {components[name][0]} in the DEF")
    physical = collections.Counter()
    for name in sorted(set(components) - set(netlist)):
        master = components[name][0]
        if not classes.get(master, "").startswith(FILL_CLASSES):
            problems.append(f"{name} ({master}, {classes.get(master, 'no LEF class')}) is in the DEF and not in the netlist")
        physical[master] += 1
    audit.check(f"the netlist's {len(netlist)} instances are in the DEF with their masters, and every other "
                f"DEF instance ({sum(physical.values())}) is a fill or tap cell", problems)

    # Presence of each name along the stages
    problems = []
    first = {}
    history = collections.defaultdict(list)
    for index, stage in enumerate(stages):
        for name, master in stage.instances.items():
            history[name].append((index, master))
            first.setdefault(name, index)
    for name in final.instances:
        indexes = [index for index, master in history[name]]
        if indexes == list(range(indexes[0], len(stages))):
            continue
        # Fill cells are placed anew by every stage that routes, named by row and count
        if classes.get(final.instances[name], "").startswith(FILL_CLASSES):
            while indexes[0] + len(indexes) != len(stages):
                indexes.pop(0)
            history[name] = history[name][-len(indexes):]
            first[name] = indexes[0]
            continue
        left = [stages[index].label for index in range(indexes[0], len(stages)) if index not in indexes]
        problems.append(f"{name} is missing from {', '.join(left)} between its first stage and the final one")
    audit.check("every final instance other than fill stays in every stage database from its first one on", problems)

    # Groups
    members = {}
    for stage in stages:
        if stage.listed:
            members[stage.label] = clock_members(stage, args.clock, cells)
    rows = collections.Counter()
    resized = collections.Counter()
    removed_found = collections.Counter()
    changes = collections.Counter()
    changes_removed = collections.Counter()
    group_masters = collections.defaultdict(collections.Counter)
    master_groups = collections.defaultdict(set)
    unknown = []
    for name, final_master in final.instances.items():
        stage = stages[first[name]]
        master = stage.instances[name]
        group, reason = group_of(stage, master, classes.get(master), cells.get(master),
                                 name in members.get(stage.label, ()))
        if group is None:
            unknown.append(f"{name} ({master}, first in {stage.label}): {reason}")
            group = "unknown"
        key = (stage.label, group)
        rows[key] += 1
        if final_master != master and group != "fill":
            resized[key] += 1
        if final_master in removed:
            removed_found[key] += 1
        group_masters[group][final_master] += 1
        master_groups[final_master].add(group)
        last = None
        for (_, before), (index, after) in zip(history[name], history[name][1:]):
            if after != before and group != "fill":
                last = stages[index].label
        if last:
            changes[last] += 1
            if final_master in removed:
                changes_removed[last] += 1
    audit.check("every instance has a group that its stage inserts", unknown)

    found = [f"{count} x {master} in the DEF" for master, count in
             sorted(collections.Counter(master for master, place in components.values()).items()) if master in removed]
    found += [f"{count} x {master} in the netlist" for master, count in
              sorted(collections.Counter(netlist.values()).items()) if master in removed]
    audit.check("no removed cell in the netlist or the DEF", found)

    return audit, {
        "stages": stages, "final": final, "netlist": netlist, "components": components, "classes": classes,
        "rows": rows, "resized": resized, "removed_found": removed_found, "changes": changes,
        "changes_removed": changes_removed, "group_masters": group_masters, "master_groups": master_groups,
        "removed": removed, "physical": physical,
    }


# Report

def table(headings, rows, right=()):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    lines = []
    for row in [headings, ["-" * width for width in widths]] + rows:
        cells = [str(value).rjust(width) if column in right else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def write_report(args, audit, facts, error=None):
    lines = [
        f"Removed-cell audit of {args.design}",
        "Generated by flow/checks/audit_stages.py (make audit); do not edit.",
        "",
    ]
    if error:
        lines += [f"Result: FAIL, the audit could not run: {error}", ""]
    elif audit.failures:
        lines += ["Result: FAIL, these checks failed:"] + [f"  {title}" for title in audit.failures] + [""]
    else:
        total = sum(facts["removed_found"].values())
        lines += [f"Result: PASS, {total} removed cells among the {len(facts['final'].instances)} instances of the final layout", ""]

    # Inputs
    inputs = [("netlist", args.netlist), ("DEF", args.def_file), ("Liberty", args.liberty), ("removed cells", args.removed)]
    inputs += [(f"stage {Path(path).name.split('.')[0]}", path) for _, _, path in (item.partition("=") for item in args.stage)]
    rows = []
    for title, path in inputs:
        rows.append([title, shown(path), digest(path) if Path(path).is_file() else "missing"])
    lines += ["Inputs"] + table(["input", "path", "SHA-256"], rows) + [""]
    lines += ["Grouping rules", ""]
    lines += ["  " + line if line else "" for line in RULES.format(clocks=", ".join(args.clock)).splitlines()]
    lines += [""]
    rows = [[Path(path).name, kind, ", ".join(GROUPS[group] for group in STAGE_GROUPS.get(kind, [])) or "nothing"]
            for kind, _, path in (item.partition("=") for item in args.stage)]
    lines += table(["stage database", "kind", "inserts"], rows) + [""]
    if args.partition:
        lines += [f"  The partitions ({', '.join(args.partition)}) are audited in their own reports.", ""]
    if error:
        return "\n".join(lines) + "\n"

    # Checks
    lines += ["Checks"]
    for title, problems in audit.checks:
        lines.append(f"  {'FAIL' if problems else 'pass'}  {title}")
        for problem in problems[:LISTED]:
            lines.append(f"          {problem}")
        if len(problems) > LISTED:
            lines.append(f"          and {len(problems) - LISTED} more")
    lines += [""]

    # Instances by stage and group
    rows = []
    order = list(GROUPS) + ["unknown"]
    for stage in facts["stages"]:
        keys = [group for group in order if group in STAGE_GROUPS[stage.kind] or (stage.label, group) in facts["rows"]]
        if not keys:
            rows.append([stage.label, "(inserts nothing)", facts["rows"][(stage.label, "unknown")], "", ""])
        for group in keys:
            key = (stage.label, group)
            rows.append([stage.label, GROUPS.get(group, "group not known"), facts["rows"][key],
                         facts["resized"][key], facts["removed_found"][key]])
    rows.append(["total", "", sum(facts["rows"].values()), sum(facts["resized"].values()),
                 sum(facts["removed_found"].values())])
    lines += ["Final instances by the stage that inserted them"]
    lines += table(["stage", "group", "instances", "resized", "removed"], rows, right={2, 3, 4}) + [""]
    if not any(stage.kind == "eco" for stage in facts["stages"]):
        lines += [f"  This level has no ECO stage: {facts['final'].path.name} is its final database.", ""]

    rows = []
    inserted = {group for stage in facts["stages"] for group in STAGE_GROUPS[stage.kind]}
    for group in order:
        count = sum(value for (label, name), value in facts["rows"].items() if name == group)
        if not count and group not in inserted:
            continue
        removed = sum(value for (label, name), value in facts["removed_found"].items() if name == group)
        rows.append([GROUPS.get(group, "group not known"), count, len(facts["group_masters"][group]), removed])
    lines += ["Groups"] + table(["group", "instances", "masters", "removed"], rows, right={1, 2, 3}) + [""]

    rows = [[label, count, facts["changes_removed"][label]] for label, count in facts["changes"].items()]
    lines += ["Masters changed after insertion, by the stage of the last change"]
    lines += (table(["stage", "instances", "removed"], rows, right={1, 2}) if rows else ["  none"]) + [""]

    # Masters by group
    lines += ["Masters by group"]
    for group in order:
        masters = facts["group_masters"].get(group)
        if not masters:
            continue
        lines += [f"  {GROUPS.get(group, 'group not known')}"]
        for master, count in sorted(masters.items()):
            flag = "  REMOVED" if master in facts["removed"] else ""
            lines.append(f"    {master:36s} {count:7d}{flag}")
    lines += [""]

    # Every master
    def_counts = collections.Counter(master for master, place in facts["components"].values())
    netlist_counts = collections.Counter(facts["netlist"].values())
    rows = []
    for master in sorted(set(def_counts) | set(netlist_counts)):
        groups = ", ".join(sorted(GROUPS.get(group, "group not known") for group in facts["master_groups"].get(master, ())))
        rows.append([master, facts["classes"].get(master, "-"), def_counts[master], netlist_counts[master],
                     "yes" if master in facts["removed"] else "no", groups])
    rows.append(["total", "", sum(def_counts.values()), sum(netlist_counts.values()), "", ""])
    lines += ["Every master of the final layout"]
    lines += table(["master", "LEF class", "DEF", "netlist", "removed", "groups"], rows, right={2, 3}) + [""]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Audit a level's final layout for removed cells, grouped by the stage "
                                                 "that inserted each instance.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True, help="final structural Verilog")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty that the cell list was derived from")
    parser.add_argument("--removed", required=True, help="removed_cells.txt written by cell_list.py")
    parser.add_argument("--stage", action="append", required=True,
                        help="KIND=PATH in flow order, the last one the final database; KIND is one of "
                             + ", ".join(STAGE_GROUPS) + "; PATH a netlist, a database or an instance list")
    parser.add_argument("--clock", action="append", required=True, help="clock port")
    parser.add_argument("--partition", action="append", default=[], help="block master audited in its own report")
    parser.add_argument("--work", required=True, help="folder for the instance lists")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args(argv)

    # Drop the last report first, so that a crash leaves none behind
    report = Path(args.report)
    report.unlink(missing_ok=True)
    audit, facts, error = None, None, None
    try:
        audit, facts = run_audit(args)
    except (OSError, ValueError, AuditError, cell_list.LibertyError) as problem:
        error = str(problem)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(write_report(args, audit, facts, error))

    if error:
        print(f"audit_stages: FAIL: {args.design}: {error}", file=sys.stderr)
        return 1
    for (label, group), count in sorted(facts["rows"].items()):
        print(f"audit_stages: {args.design} {label:12s} {GROUPS.get(group, 'group not known'):32s} {count:7d}"
              f"  removed {facts['removed_found'][(label, group)]}")
    for title, problems in audit.checks:
        print(f"audit_stages: {'FAIL' if problems else 'pass'}: {title}")
        for problem in problems[:5]:
            print(f"audit_stages:     {problem}")
    verdict = "FAIL" if audit.failures else "PASS"
    print(f"audit_stages: {args.design}: {verdict}, report in {args.report}")
    return 1 if audit.failures else 0


if __name__ == "__main__":
    sys.exit(main())
