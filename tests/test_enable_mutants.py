import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "enable_mutants"))

import enable_mutants  # noqa: E402
from enable_mutants import Failed  # noqa: E402

GOOD = {"id": "record_force_lop", "file": "rtl/pointer_interpreter.sv",
        "from": "slot_word[t] | force_lop | regroup_member[t]", "to": "slot_word[t] | regroup_member[t]",
        "what": "force_lop dropped"}


def write(tmp_path, mutants):
    path = tmp_path / "mutants.json"
    path.write_text(json.dumps({"mutants": mutants}))
    return path


def test_every_committed_mutant_applies_once(tmp_path):
    mutants = enable_mutants.load(enable_mutants.CASES)
    assert len(mutants) >= 40
    for mutant in mutants:
        source, copy = enable_mutants.mutate(ROOT, mutant, tmp_path / mutant["id"])
        assert copy.read_text() != source.read_text()
        assert mutant["to"] in copy.read_text() or mutant["to"] == ""


def test_the_design_file_is_not_touched(tmp_path):
    source = ROOT / GOOD["file"]
    before = source.read_text()
    _, copy = enable_mutants.mutate(ROOT, GOOD, tmp_path)
    assert source.read_text() == before
    assert GOOD["from"] not in copy.read_text()


@pytest.mark.parametrize("change, message", [
    ({"from": "force_lop | force_lop"}, "occurs 0 times"),
    ({"from": "~rst_n"}, "not once"),
    ({"file": "rtl/no_such_file.sv"}, "not found"),
])
def test_a_bad_mutant_fails(tmp_path, change, message):
    with pytest.raises(Failed, match=message):
        enable_mutants.mutate(ROOT, dict(GOOD, **change), tmp_path)


@pytest.mark.parametrize("mutants, message", [
    ([], "lists no mutant"),
    ([dict(GOOD), dict(GOOD)], "listed twice"),
    ([{key: value for key, value in GOOD.items() if key != "what"}], "exactly the fields"),
    ([dict(GOOD, to=GOOD["from"])], "changes nothing"),
])
def test_a_bad_list_fails(tmp_path, mutants, message):
    with pytest.raises(Failed, match=message):
        enable_mutants.load(write(tmp_path, mutants))


@pytest.mark.parametrize("lines, expected", [
    (["[0.0 us] workload", "BENCH PASS", "- Verilog $finish"], "PASS"),
    (["[0.0 us] workload", "BENCH FAIL 3 errors", "BENCH PASS"], "BENCH FAIL 3 errors"),
    (["[0.0 us] workload", "BENCH FAIL 1 error"], "BENCH FAIL 1 error"),
    (["[0.0 us] workload", "%Error: assertion"], "no verdict"),
])
def test_verdict(tmp_path, lines, expected):
    log = tmp_path / "run.log"
    log.write_text("\n".join(lines) + "\n")
    assert enable_mutants.verdict(log) == expected
