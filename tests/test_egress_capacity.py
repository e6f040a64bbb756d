import os
import subprocess
import sys
import time

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "egress_capacity.py")

# a stand-in for the case bench with two maps: the shuffled one carries every load, the one-path one carries loads
# up to its limit, which is 'dip' lower at seed 54; 'silent' prints nothing, 'short' passes with one map line
# missing, 'proud' passes although a map failed, and every run takes 'pause' seconds
FAKE_BENCH = """#!{python}
import sys, time
def arg(name, default):
    found = [a for a in sys.argv if a.startswith("+" + name + "=")]
    return found[0].split("=")[1] if found else default
load = float(arg("load", "0"))
seed = int(arg("seed", "0"))
time.sleep({pause})
if "{mode}" == "silent":
    sys.exit(0)
one_path = load <= {limit} - ({dip} if seed == 54 else 0.0) + 1e-9
print("MAPS 2")
print(f"FIGURE egress_bytes_per_cycle {{load:.5f}}")
print("MAP shuffled: passed")
if one_path:
    print(f"FIGURE egress_bytes_per_cycle {{load:.5f}}")
if "{mode}" != "short":
    print("MAP one path 19: passed" if one_path else "MAP one path 19: failed at NDF 2, 97 failures, "
          "the first: EVENT_LATCH 04, egress lane restart")
print("BENCH PASS" if one_path or "{mode}" == "proud" else "BENCH FAIL: 97 failures in test capacity")
"""


def judge(tmp_path, limit, row=None, mode="", pause=0.0, dip=0.0, extra=()):
    bench = tmp_path / "bench"
    bench.write_text(FAKE_BENCH.format(python=sys.executable, limit=limit, mode=mode, pause=pause, dip=dip))
    bench.chmod(0o755)
    pending = tmp_path / "pending"
    pending.write_text("" if row is None else row + "\n")
    command = [sys.executable, SCRIPT, "--bench", str(bench), "--out", str(tmp_path / "out")]
    command += list(extra) if extra else ["--pending", str(pending)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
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
    assert "run at 0.69, phase 0: failed, 1 of 2 maps passed" in output
    assert "run at 0.69, seed 241: failed, 1 of 2 maps passed" in output
    assert "MAP one path 19: failed at NDF 2" in output
    assert (tmp_path / "out" / "capacity_0.99_phase0.run").exists()
    for load in ("0.68", "0.69"):
        assert (tmp_path / "out" / f"capacity_{load}_phase0.run").exists()
        for seed in (1, 2, 54, 136, 241):
            assert (tmp_path / "out" / f"capacity_{load}_seed{seed}.run").exists()


def test_figure_missed_at_one_placement_fails(tmp_path):
    code, output = judge(tmp_path, 0.68, "egress-capacity  0.68 bytes per core cycle", dip=0.01)
    assert code == 1, output
    assert "do not carry the listed 0.68 at seed 54" in output


def test_figure_that_holds_at_every_placement_is_open(tmp_path):
    code, output = judge(tmp_path, 0.68, "egress-capacity  0.67 bytes per core cycle", dip=0.01)
    assert code == 0, output
    assert "0.68 fails at seed 54" in output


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


def test_runs_go_side_by_side(tmp_path):
    start = time.monotonic()
    code, output = judge(tmp_path, 0.68, "egress-capacity  0.68 bytes per core cycle", pause=3.0)
    assert code == 0, output
    assert time.monotonic() - start < 9.0, "thirteen runs of 3 s each took as long as three rounds"


def test_sweep_lists_failing_seeds(tmp_path):
    code, output = judge(tmp_path, 0.68, dip=0.01, extra=["--sweep", "--loads", "0.68,0.67", "--seeds", "50-55"])
    assert code == 0, output
    assert "SWEEP load 0.68: 1 of 6 runs failed, 1 of 12 maps; failing seeds: 54" in output
    assert "SWEEP load 0.67: 0 of 6 runs failed, 0 of 12 maps; failing seeds: none" in output
    assert "FAILED load 0.68 seed 54: MAP one path 19: failed at NDF 2" in output


def test_sweep_without_verdict_cannot_run(tmp_path):
    code, output = judge(tmp_path, 0.68, mode="silent", extra=["--sweep", "--loads", "0.68", "--seeds", "1-2"])
    assert code == 2, output
