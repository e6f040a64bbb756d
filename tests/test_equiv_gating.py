import json
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SCRIPT = os.path.join(ROOT, "scripts", "equiv_gating.py")
RTL = os.environ.get("KINGFISHER_EQUIV_RTL", os.path.join(ROOT, "rtl"))
CASE_FILES = ["rtl/ppx_pkg.sv", "rtl/synchronizer.sv", "rtl/clock_gate.sv", "rtl/equiv_case.sv"]


def prove(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True, timeout=1800)
    return result.returncode, result.stdout, result.stderr


def verdict(output, module):
    found = re.findall(rf"^EQUIV {module} (\w+) (.*)$", output, flags=re.M)
    assert len(found) == 1, output
    return found[0]


def case_folder(folder, case):
    os.makedirs(folder)
    for name in ("ppx_pkg.sv", "synchronizer.sv", "clock_gate.sv"):
        shutil.copy(os.path.join(ROOT, "rtl", name), folder)
    shutil.copy(os.path.join(CASES, f"equiv_{case}.sv"), os.path.join(folder, "equiv_case.sv"))
    return folder


@pytest.fixture
def case(tmp_path):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"files": CASE_FILES}))
    release = case_folder(tmp_path / "release", "release")

    def run(name):
        gated = case_folder(tmp_path / f"gated_{name}", name)
        return prove("--design", str(design), "--rtl", str(gated), "--release-rtl", str(release),
                     "--work", str(tmp_path / f"work_{name}"))
    return run


def test_gated_case_is_proved(case):
    code, output, errors = case("gated")
    assert code == 0, output + errors
    assert verdict(output, "equiv_case")[0] == "proved"
    assert output.splitlines()[-1] == "equiv: 1 proved, 0 failed"


def test_missing_clear_term_fails(case):
    code, output, errors = case("bad_load")
    assert code == 1, output + errors
    result, counts = verdict(output, "equiv_case")
    assert result == "failed" and "diverges_from_reset" in counts
    assert "unproven value (32 bits)" in errors


def test_unreachable_term_is_undecided(case):
    code, output, errors = case("bad_unreachable")
    assert code == 1, output + errors
    assert verdict(output, "equiv_case")[0] == "undecided"
    assert output.splitlines()[-1] == "equiv: 0 proved, 1 failed"


def test_hand_made_clock_fails(case):
    code, output, errors = case("bad_clock")
    assert code == 1, output + errors
    assert verdict(output, "equiv_case")[0] == "failed"
    assert "1 flops not on clk after the transform" in errors


def test_release_without_gates_cannot_run(case):
    code, output, errors = case("release")
    assert code == 2, output + errors
    assert "no module" in errors and "instantiates clock_gate" in errors


def test_missing_release_cannot_run(tmp_path):
    code, output, errors = prove("--release", "0" * 40, "--work", str(tmp_path / "work"))
    assert code == 2, output + errors
    assert "cannot be read from git" in errors


# pointer interpreter

def record_enable_without_force_lop(text):
    """The source with force_lop dropped from the enable of the gate that clocks the path records."""
    for ports in re.findall(r"\bclock_gate\s+\w+\s*\((.*?)\);", text, flags=re.S):
        enable = re.search(r"\.enable\s*\(\s*(\w+)", ports)
        gated_clock = re.search(r"\.gclk\s*\(\s*(\w+)", ports)
        if not enable or not gated_clock:
            continue
        blocks = re.split(r"\balways_ff\b", text)
        clocks_records = any(re.match(rf"\s*@\s*\(\s*posedge\s+{gated_clock.group(1)}\b", block)
                             and "PATH_RESET" in block.split("endmodule")[0] for block in blocks[1:])
        if not clocks_records:
            continue
        for statement in re.findall(rf"\bassign\s+{enable.group(1)}\b[^;]*;", text):
            if not re.search(r"\bforce_lop\b", statement):
                continue
            edited = re.sub(r"\s*\|\s*force_lop\b|\bforce_lop\s*\|\s*", "", statement, count=1)
            if edited != statement and not re.search(r"\bforce_lop\b", edited):
                return text.replace(statement, edited, 1), statement, edited
    return None


@pytest.fixture
def interpreter(tmp_path):
    source = os.path.join(RTL, "pointer_interpreter.sv")
    assert os.path.exists(source), f"no {source}"
    with open(source) as handle:
        text = handle.read()
    assert re.search(r"\bclock_gate\s+\w+\s*\(", text), f"{source} has no clock gate"
    copy = tmp_path / "rtl"
    shutil.copytree(RTL, copy)
    return copy, text


def test_interpreter_is_proved(interpreter, tmp_path):
    copy, _ = interpreter
    code, output, errors = prove("--rtl", str(copy), "--module", "pointer_interpreter", "--work", str(tmp_path / "work"))
    assert code == 0, output + errors
    assert verdict(output, "pointer_interpreter")[0] == "proved"


def test_record_enable_without_force_lop_fails(interpreter, tmp_path):
    copy, text = interpreter
    edit = record_enable_without_force_lop(text)
    assert edit, "no record gate enable with a force_lop term in pointer_interpreter.sv"
    edited, before, after = edit
    (copy / "pointer_interpreter.sv").write_text(edited)
    code, output, errors = prove("--rtl", str(copy), "--module", "pointer_interpreter", "--work", str(tmp_path / "work"))
    assert code == 1, f"{before} -> {after}\n" + output + errors
    result, counts = verdict(output, "pointer_interpreter")
    assert result == "failed" and "diverges_from_reset" in counts, f"{before} -> {after}\n" + output + errors
    assert "unproven path" in errors


def test_mends_that_do_not_apply_cannot_run(tmp_path):
    patch = os.path.join(CASES, "equiv_bad_mends.patch")
    code, output, errors = prove("--release-patch", patch, "--module", "store_writer", "--work", str(tmp_path / "work"))
    assert code == 2, output + errors
    assert "does not apply to the release" in errors
