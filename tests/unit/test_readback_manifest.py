"""Manifest of the hand-off package on a small package written here."""

import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "checks" / "manifest.py"
LEVELS = ("dbbc_if", "dbbc_bank")


def views(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.{kind}" for kind in ("lib", "spef") for corner in ("slow", "typ", "fast")]
    names += [f"{level}_{mode}.sdc" for mode in ("func", "shift")]
    return names


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def make_package(root):
    """A package of small files and one passing sign-off run of each level that judged them."""
    package = root / "package"
    for level in LEVELS:
        (package / level).mkdir(parents=True)
        for name in views(level):
            (package / level / name).write_text(f"{level} {name}\n")
    for level in LEVELS:
        run = root / f"signoff_{level}"
        (run / "layout").mkdir(parents=True)
        (run / "layout" / "final.v").write_text(f"{level} {level}.v\n")
        inputs = {f"build/{level}/final.gds": sha256(package / level / f"{level}.gds")}
        if level == "dbbc_bank":
            for corner in ("slow", "typ", "fast"):
                inputs[f"build/dbbc_if/dbbc_if_{corner}.lib"] = sha256(package / "dbbc_if" / f"dbbc_if_{corner}.lib")
        report = {"version": "test", "name": level, "top": level, "verdict": "PASS",
                  "checks": {"lock": {"status": "pass"}, "faults": {"status": "n/a"}}, "inputs": inputs}
        (run / "report.json").write_text(json.dumps(report))
    return package


def manifest(*args):
    print("manifest.py " + " ".join(map(str, args)))
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result


def write(package, *extra):
    root = package.parent
    return manifest("write", package, "--run", "dbbc_if", root / "signoff_dbbc_if", "R1",
                    "--run", "dbbc_bank", root / "signoff_dbbc_bank", "R9", *extra)


def test_package_is_written_and_checked(tmp_path):
    package = make_package(tmp_path)
    result = write(package)
    assert result.returncode == 0
    text = (package / "MANIFEST").read_text()
    assert "SIGNOFF PASS dbbc_bank: 1 passed; not applicable: faults" in text
    assert "both levels signed off" in text
    data = json.loads((package / "manifest.json").read_text())
    assert data["signed_off"] and len(data["files"]) == 22
    sums = subprocess.run(["sha256sum", "-c", "SHA256SUMS"], cwd=package, capture_output=True, text=True)
    assert sums.returncode == 0, sums.stdout + sums.stderr
    assert manifest("check", package).returncode == 0


def test_missing_view_fails(tmp_path):
    package = make_package(tmp_path)
    (package / "dbbc_bank" / "dbbc_bank_fast.spef").unlink()
    result = write(package)
    assert result.returncode == 1
    assert "missing or empty views: dbbc_bank/dbbc_bank_fast.spef" in result.stdout


def test_empty_view_fails(tmp_path):
    package = make_package(tmp_path)
    (package / "dbbc_if" / "dbbc_if_shift.sdc").write_text("")
    result = write(package)
    assert result.returncode == 1
    assert "dbbc_if/dbbc_if_shift.sdc" in result.stdout


def test_unsigned_layout_fails_unless_marked(tmp_path):
    package = make_package(tmp_path)
    (package / "dbbc_bank" / "dbbc_bank.gds").write_text("another layout\n")
    result = write(package)
    assert result.returncode == 1
    assert "dbbc_bank.gds is not the layout that" in result.stdout
    result = write(package, "--unsigned")
    assert result.returncode == 0
    assert "NOT SIGNED OFF" in (package / "MANIFEST").read_text()


def test_failing_run_fails(tmp_path):
    package = make_package(tmp_path)
    report_path = tmp_path / "signoff_dbbc_if" / "report.json"
    report = json.loads(report_path.read_text())
    report["verdict"] = "OPEN"
    report_path.write_text(json.dumps(report))
    result = write(package)
    assert result.returncode == 1
    assert "SIGNOFF OPEN dbbc_if" in result.stdout


def test_run_of_the_same_top_under_another_name_passes(tmp_path):
    package = make_package(tmp_path)
    report_path = tmp_path / "signoff_dbbc_bank" / "report.json"
    report = json.loads(report_path.read_text())
    report["name"] = "dbbc_bank_eco1"
    report_path.write_text(json.dumps(report))
    result = write(package)
    assert result.returncode == 0
    assert "SIGNOFF PASS dbbc_bank_eco1" in (package / "MANIFEST").read_text()


def test_run_of_another_top_fails(tmp_path):
    package = make_package(tmp_path)
    report_path = tmp_path / "signoff_dbbc_bank" / "report.json"
    report = json.loads(report_path.read_text())
    report["top"] = "dbbc_if"
    report_path.write_text(json.dumps(report))
    result = write(package)
    assert result.returncode == 1
    assert "expected a run of dbbc_bank" in result.stdout


def test_changed_file_fails_check(tmp_path):
    package = make_package(tmp_path)
    assert write(package).returncode == 0
    (package / "dbbc_if" / "dbbc_if.lef").write_text("moved pin\n")
    result = manifest("check", package)
    assert result.returncode == 1
    assert "dbbc_if/dbbc_if.lef changed" in result.stdout
