#!/usr/bin/env python3
# Hand-off manifest

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ("dbbc_if", "dbbc_bank")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
GENERATOR = "flow/checks/manifest.py"


def say(text):
    print(f"manifest: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def views(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return [f"{level}/{name}" for name in names]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def git(*args):
    # Optional locks off, so that reading the state never rewrites the index
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    result = subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def commit_state():
    head = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    return {"commit": head, "dirty": bool(changed), "changed": changed}


def run_state(level, folder, label):
    report_path = Path(folder) / "report.json"
    if not report_path.is_file():
        fail(f"no sign-off report {report_path}")
    try:
        report = json.loads(report_path.read_text())
        verdict = report["verdict"]
        name = report["name"]
        top = report["top"]
        checks = report["checks"]
        inputs = report["inputs"]
    except (ValueError, KeyError) as error:
        fail(f"cannot read {report_path}: {error}")
    # A configuration of its own, such as an ECO's, signs off the same top under another name
    if top != level:
        fail(f"{report_path} is the run of {name} on {top}, expected a run of {level}")
    passed = [check for check, entry in checks.items() if entry.get("status") == "pass"]
    not_applicable = [check for check, entry in checks.items() if entry.get("status") == "n/a"]
    line = f"SIGNOFF {verdict} {name}: {len(passed)} passed"
    if not_applicable:
        line += "; not applicable: " + ", ".join(not_applicable)
    netlist = Path(folder) / "layout" / "final.v"
    return {
        "level": level,
        "label": label,
        "folder": str(folder),
        "report": str(report_path),
        "report_sha256": digest(report_path),
        "report_time": utc(report_path.stat().st_mtime),
        "signoff_version": report.get("version", ""),
        "verdict": verdict,
        "verdict_line": line,
        "inputs": inputs,
        "netlist_sha256": digest(netlist) if netlist.is_file() else "",
    }


def judged(sha256, runs):
    """Where a sign-off run read a file of this content."""
    found = []
    for run in runs:
        for path, value in run["inputs"].items():
            if value == sha256:
                found.append(f"{run['label']} {path}")
        if run["netlist_sha256"] == sha256:
            found.append(f"{run['label']} {run['folder']}/layout/final.v")
    return found


def write(args):
    package = Path(args.package)
    runs = []
    for level, folder, label in args.run:
        if level not in LEVELS:
            fail(f"unknown level {level}")
        runs.append(run_state(level, folder, label))
    by_level = {run["level"]: run for run in runs}
    if set(by_level) != set(LEVELS):
        fail(f"a run of each level is needed, got {', '.join(sorted(by_level))}")

    # Check that every view is there and not empty
    files = []
    missing = []
    for level in LEVELS:
        for name in views(level):
            path = package / name
            if not path.is_file() or path.stat().st_size == 0:
                missing.append(name)
                continue
            sha256 = digest(path)
            files.append({"file": name, "bytes": path.stat().st_size, "sha256": sha256, "judged": judged(sha256, runs)})
            say(f"{name}: {path.stat().st_size} bytes")
    if missing:
        fail(f"missing or empty views: {', '.join(missing)}")
    extra = sorted(str(path.relative_to(package)) for level in LEVELS for path in (package / level).iterdir()
                   if str(path.relative_to(package)) not in views(level))
    if extra:
        fail(f"files that are no view: {', '.join(extra)}")

    # Hold the layouts and netlists to the files that their level's run judged, and the
    # partition's Liberty views to those that the top's run read
    entries = {entry["file"]: entry for entry in files}
    unsigned = []
    for run in runs:
        if run["verdict"] != "PASS":
            unsigned.append(f"{run['folder']} says {run['verdict_line']}")
    for level in LEVELS:
        run = by_level[level]
        if entries[f"{level}/{level}.gds"]["sha256"] not in run["inputs"].values():
            unsigned.append(f"{level}.gds is not the layout that {run['folder']} judged")
        if entries[f"{level}/{level}.v"]["sha256"] != run["netlist_sha256"]:
            unsigned.append(f"{level}.v is not the netlist of {run['folder']}/layout/final.v")
    for corner in CORNERS:
        if entries[f"dbbc_if/dbbc_if_{corner}.lib"]["sha256"] not in by_level["dbbc_bank"]["inputs"].values():
            unsigned.append(f"dbbc_if_{corner}.lib is not the view that {by_level['dbbc_bank']['folder']} read")
    for reason in unsigned:
        say(("warning: " if args.unsigned else "FAIL: ") + reason)
    if unsigned and not args.unsigned:
        say("FAIL: the package does not match the signed-off runs (HANDOFF_UNSIGNED=1 writes it anyway, marked so)")
        sys.exit(1)

    state = commit_state()
    written = utc(datetime.datetime.now(datetime.timezone.utc).timestamp())
    manifest = {
        "generator": GENERATOR,
        "written": written,
        "commit": state["commit"],
        "dirty": state["dirty"],
        "changed": state["changed"],
        "signed_off": not unsigned,
        "unsigned_reasons": unsigned,
        "runs": [{key: value for key, value in run.items() if key != "inputs"} for run in runs],
        "files": files,
    }
    (package / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    (package / "SHA256SUMS").write_text("".join(f"{entry['sha256']}  {entry['file']}\n" for entry in files))

    # Write the readable form
    lines = [
        "Cattolica-DBBC hand-off package",
        "",
        f"Generated by {GENERATOR} at {written}.",
        "Check the files with 'sha256sum -c SHA256SUMS' in this folder.",
        "",
        f"Commit     {state['commit']}" + (f", tree dirty ({len(state['changed'])} paths)" if state["dirty"] else ", tree clean"),
        "Sign-off   " + ("both levels signed off, views as judged" if not unsigned else "NOT SIGNED OFF: " + "; ".join(unsigned)),
        "",
        "Sign-off runs",
    ]
    for run in runs:
        lines.append(f"  {run['level']:<10} {run['label']:<4} {run['folder']}")
        lines.append(f"  {'':<10} {'':<4} {run['verdict_line']}")
        lines.append(f"  {'':<10} {'':<4} report.json of {run['report_time']}, sha256 {run['report_sha256']}")
    lines += ["", "Files", f"  {'sha256':<64}  {'bytes':>10}  {'file':<26}  read by sign-off"]
    for entry in files:
        lines.append(f"  {entry['sha256']}  {entry['bytes']:>10}  {entry['file']:<26}  {'; '.join(entry['judged']) or '-'}")
    if state["changed"]:
        lines += ["", "Uncommitted paths at packaging"] + [f"  {line}" for line in state["changed"]]
    (package / "MANIFEST").write_text("\n".join(lines) + "\n")
    say(f"wrote {package}/MANIFEST, manifest.json and SHA256SUMS: {len(files)} files, commit {state['commit'][:7]}"
        + (" (dirty)" if state["dirty"] else ""))
    for run in runs:
        say(f"{run['label']} {run['folder']}: {run['verdict_line']}")
    return 0


def check(args):
    package = Path(args.package)
    manifest_path = package / "manifest.json"
    if not manifest_path.is_file():
        fail(f"no {manifest_path}")
    try:
        manifest = json.loads(manifest_path.read_text())
        files = manifest["files"]
    except (ValueError, KeyError) as error:
        fail(f"cannot read {manifest_path}: {error}")
    listed = {entry["file"] for entry in files}
    expected = {name for level in LEVELS for name in views(level)}
    if listed != expected:
        fail(f"manifest lists {len(listed)} files, the views are {len(expected)}")
    bad = []
    for entry in files:
        path = package / entry["file"]
        if not path.is_file():
            bad.append(f"{entry['file']} missing")
        elif path.stat().st_size != entry["bytes"] or digest(path) != entry["sha256"]:
            bad.append(f"{entry['file']} changed")
    if bad:
        fail("; ".join(bad))
    say(f"{len(files)} files match manifest.json (commit {manifest['commit'][:7]}, written {manifest['written']})")
    if not manifest.get("signed_off", False):
        say("warning: the package is marked as not signed off: " + "; ".join(manifest.get("unsigned_reasons", [])))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write or check the manifest of the hand-off package.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("package")
    writer.add_argument("--run", nargs=3, action="append", required=True, metavar=("LEVEL", "FOLDER", "LABEL"),
                        help="a level's whole sign-off run and its name in the run table")
    writer.add_argument("--unsigned", action="store_true", help="write the manifest even if the views are not the signed-off ones")
    checker = commands.add_parser("check")
    checker.add_argument("package")
    args = parser.parse_args(argv)
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
