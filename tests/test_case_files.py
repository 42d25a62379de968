"""Committed case files against their generators"""

import importlib.util
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
LEVELS = {"if": "tests/gen_if_cases.py", "bank": "tests/gen_bank_cases.py",
          "channel_enable": "eco/channel_enable/gen_cases.py"}
FOLDERS = {"if": CASES / "if", "bank": CASES / "bank",
           "channel_enable": ROOT / "eco" / "channel_enable" / "cases"}


def say(text):
    print(text, flush=True)


def load(script):
    name = "case_generator_" + Path(script).stem
    if name in sys.modules:
        return sys.modules[name]
    spec = importlib.util.spec_from_file_location(name, ROOT / script)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return module


def regenerate(level, folder):
    folder.mkdir(parents=True, exist_ok=True)
    load(LEVELS[level]).generate(None, folder)
    return folder


# Names of the files that differ, or that only one folder has
def differences(committed, fresh):
    names = {path.name for path in committed.glob("*.hex")}
    names |= {path.name for path in fresh.glob("*.hex")}
    changed = []
    for name in sorted(names):
        a = committed / name
        b = fresh / name
        if not a.is_file() or not b.is_file() or a.read_bytes() != b.read_bytes():
            changed.append(name)
    return changed


@pytest.mark.parametrize("level", sorted(LEVELS))
def test_committed_cases_regenerate(tmp_path, level):
    say("regenerating the %s cases" % level)
    committed = FOLDERS[level]
    files = sorted(path.name for path in committed.glob("*.hex"))
    assert files, "no committed cases in %s" % committed
    fresh = regenerate(level, tmp_path / level)
    changed = differences(committed, fresh)
    say("  %d files compared, %d differ" % (len(files), len(changed)))
    assert not changed, "regenerated %s cases differ: %s" % (level, ", ".join(changed))


# A model that moved must show up in the comparison
def test_changed_model_constant_is_seen(tmp_path, monkeypatch):
    model = load(LEVELS["bank"]).model
    monkeypatch.setattr(model, "THRESHOLD_RESET", model.THRESHOLD_RESET + 1)
    say("regenerating the bank cases with the threshold reset at %d" % model.THRESHOLD_RESET)
    fresh = tmp_path / "bank"
    fresh.mkdir()
    load(LEVELS["bank"]).generate(["cut"], fresh)
    committed = tmp_path / "committed"
    committed.mkdir()
    (committed / "cut.hex").write_bytes((CASES / "bank" / "cut.hex").read_bytes())
    changed = differences(committed, fresh)
    say("  differ: %s" % ", ".join(changed))
    assert changed == ["cut.hex"]


def test_changed_byte_is_seen(tmp_path):
    committed = tmp_path / "committed"
    fresh = tmp_path / "fresh"
    committed.mkdir()
    fresh.mkdir()
    text = (CASES / "if" / "cut.cmd.hex").read_bytes()
    (committed / "cut.cmd.hex").write_bytes(text)
    position = len(text) // 2
    flipped = text[:position] + bytes([text[position] ^ 0x01]) + text[position + 1:]
    (fresh / "cut.cmd.hex").write_bytes(flipped)
    (fresh / "extra.hex").write_bytes(b"0\n")
    changed = differences(committed, fresh)
    say("  differ: %s" % ", ".join(changed))
    assert changed == ["cut.cmd.hex", "extra.hex"]
