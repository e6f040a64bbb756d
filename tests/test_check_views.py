import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CORNER = "slow_1p08V_125C"
SESSION = os.path.join("work", CORNER)

# each bad input, the file of the good case it replaces, and a failure that must then be printed
BAD = {
    "views_bad_layer.lef": ("handoff/kingfisher.lef", "FAIL  LEF pin w_in_data[0] has a shape on TopMetal1"),
    "views_bad_size.lef": ("handoff/kingfisher.lef", "FAIL  LEF SIZE (400.0, 410.0)"),
    "views_bad_direction.lef": ("handoff/kingfisher.lef", "FAIL  LEF pin spi_miso is INPUT SIGNAL"),
    "views_bad_position.lef": ("handoff/kingfisher.lef", "FAIL  LEF pin w_out_clk at 35 320 um"),
    "views_bad_missing_port.lib": (f"handoff/kingfisher_{CORNER}.lib", "no pin for port spi_mosi"),
    "views_bad_arc.lib": (f"handoff/kingfisher_{CORNER}.lib",
                          "w_out_data[0] clock_to_output rise rise from eg_clk is 8.2050 ns, the session 8.2000 ns"),
    "views_bad_dated.lib": (f"handoff/kingfisher_{CORNER}.lib", "holds a date or path"),
    "views_bad_slack.tsv": (f"{SESSION}/signoff.tsv", "max setup slack w_in_data[0] to u_core/u_port/line_data[0]"),
    "views_bad_unannotated.tsv": (f"{SESSION}/signoff.tsv", "unannotated driver u_core/u_port/_042_/Y joins"),
    "views_bad_partial.tsv": (f"{SESSION}/signoff.tsv", "partly unannotated driver u_core/u_port/_017_/X"),
    "views_bad_warning.out": (f"{SESSION}/signoff.out", "FAIL  slow_1p08V_125C signoff: Warning 1650"),
}


def check(case):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_views.py"),
                             "--views", os.path.join(case, "handoff"), "--def", os.path.join(case, "layout.def"),
                             "--signoff", os.path.join(case, "signoff"), "--work", os.path.join(case, "work"),
                             "--corner", f"{CORNER}=", "--reuse"],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


@pytest.fixture
def case(tmp_path):
    copy = tmp_path / "case"
    shutil.copytree(os.path.join(CASES, "views_good"), copy)
    return copy


def test_good_case_passes(case):
    code, output = check(case)
    assert code == 0, output
    assert output.splitlines()[-1] == "views: PASS, 0 failures"


def test_arc_within_tolerance_passes(case):
    shutil.copy(os.path.join(CASES, "views_near_arc.lib"), case / "handoff" / f"kingfisher_{CORNER}.lib")
    code, output = check(case)
    assert code == 0, output


@pytest.mark.parametrize("bad", sorted(BAD))
def test_bad_input_fails(case, bad):
    target, failure = BAD[bad]
    shutil.copy(os.path.join(CASES, bad), case / target)
    code, output = check(case)
    assert code == 1, output
    assert failure in output, output
    assert output.splitlines()[-1].startswith("views: FAIL")


def test_truncated_session_cannot_pass(case):
    shutil.copy(os.path.join(CASES, "views_bad_truncated.tsv"), case / SESSION / "signoff.tsv")
    code, output = check(case)
    assert code == 2, output
    assert "does not end" in output


def test_missing_signoff_report_cannot_pass(case):
    os.remove(case / "signoff" / CORNER / "sta.tsv")
    code, output = check(case)
    assert code == 2, output
    assert "sign-off timing" in output
