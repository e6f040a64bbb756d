import os
import subprocess
import sys
import time

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "egress_capacity.py")

# a stand-in for the case bench with two maps: the shuffled one carries every load, the one-path one carries loads
# up to its limit; 'silent' prints nothing, 'short' passes with one map line missing, 'proud' passes although a
# map failed, and every run takes 'pause' seconds
FAKE_BENCH = """#!{python}
import sys, time
load = float([a for a in sys.argv if a.startswith("+load=")][0].split("=")[1])
time.sleep({pause})
if "{mode}" == "silent":
    sys.exit(0)
one_path = load <= {limit} + 1e-9
print("MAPS 2")
print(f"FIGURE egress_bytes_per_cycle {{load:.5f}}")
print("MAP shuffled: passed")
if one_path:
    print(f"FIGURE egress_bytes_per_cycle {{load:.5f}}")
if "{mode}" != "short":
    print("MAP one path 19: passed" if one_path else "MAP one path 19: failed in the step bring-up, 97 failures, "
          "the first: egress slot 0 pointer 294: SPE byte 0, expected af")
print("BENCH PASS" if one_path or "{mode}" == "proud" else "BENCH FAIL: 97 failures in test capacity")
"""


def judge(tmp_path, limit, row=None, mode="", pause=0.0):
    bench = tmp_path / "bench"
    bench.write_text(FAKE_BENCH.format(python=sys.executable, limit=limit, mode=mode, pause=pause))
    bench.chmod(0o755)
    pending = tmp_path / "pending"
    pending.write_text("" if row is None else row + "\n")
    result = subprocess.run([sys.executable, SCRIPT, "--bench", str(bench), "--out", str(tmp_path / "out"),
                             "--pending", str(pending)], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout


def test_bound_met_without_row(tmp_path):
    code, output = judge(tmp_path, 1.0)
    assert code == 0, output
    assert "0.99 met" in output


def test_bound_met_with_row_fails(tmp_path):
    code, output = judge(tmp_path, 1.0, "egress-capacity  0.80 bytes per core cycle")
    assert code == 1, output


def test_true_listed_figure_is_open(tmp_path):
    code, output = judge(tmp_path, 0.68, "egress-capacity  0.68 bytes per core cycle")
    assert code == 0, output
    assert "(OPEN)" in output
    assert "run at 0.69: failed, 1 of 2 maps passed" in output
    assert "MAP one path 19: failed in the step bring-up" in output
    for load in ("0.99", "0.68", "0.69"):
        assert (tmp_path / "out" / f"capacity_{load}.run").exists()


@pytest.mark.parametrize("listed", ["0.67", "0.69"])
def test_listed_figure_that_is_not_the_best_fails(tmp_path, listed):
    code, output = judge(tmp_path, 0.68, f"egress-capacity  {listed} bytes per core cycle")
    assert code == 1, output


def test_miss_without_row_fails(tmp_path):
    code, output = judge(tmp_path, 0.68)
    assert code == 1, output


def test_bench_without_verdict_cannot_run(tmp_path):
    code, output = judge(tmp_path, 0.68, "egress-capacity  0.68 bytes per core cycle", mode="silent")
    assert code == 2, output


@pytest.mark.parametrize("mode", ["short", "proud"])
def test_pass_that_does_not_cover_every_map_cannot_run(tmp_path, mode):
    code, output = judge(tmp_path, 0.68, "egress-capacity  0.68 bytes per core cycle", mode=mode)
    assert code == 2, output
    assert "cannot run" in output


def test_row_without_figure_cannot_run(tmp_path):
    code, output = judge(tmp_path, 0.68, "egress-capacity  below the bound")
    assert code == 2, output


def test_loads_run_side_by_side(tmp_path):
    start = time.monotonic()
    code, output = judge(tmp_path, 0.68, "egress-capacity  0.68 bytes per core cycle", pause=3.0)
    assert code == 0, output
    assert time.monotonic() - start < 7.5, "three runs of 3 s each took as long as one after another"
