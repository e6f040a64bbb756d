import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "egress_capacity.py")

# a stand-in for the case bench: it carries every load up to its limit, and says nothing when told to
FAKE_BENCH = """#!{python}
import sys
load = float([a for a in sys.argv if a.startswith("+load=")][0].split("=")[1])
if {silent}:
    sys.exit(0)
carried = min(load, {limit})
print(f"FIGURE egress_bytes_per_cycle {{carried:.5f}}")
print(f"FIGURE egress_bytes_per_cycle {{carried:.5f}}")
print("BENCH PASS" if load <= {limit} + 1e-9 else "BENCH FAIL: 1 failures in test capacity")
"""


def judge(tmp_path, limit, row=None, silent=False):
    bench = tmp_path / "bench"
    bench.write_text(FAKE_BENCH.format(python=sys.executable, limit=limit, silent=silent))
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
    code, output = judge(tmp_path, 0.78, "egress-capacity  0.78 bytes per core cycle")
    assert code == 0, output
    assert "(OPEN)" in output


@pytest.mark.parametrize("listed", ["0.77", "0.80"])
def test_listed_figure_that_is_not_the_best_fails(tmp_path, listed):
    code, output = judge(tmp_path, 0.78, f"egress-capacity  {listed} bytes per core cycle")
    assert code == 1, output


def test_miss_without_row_fails(tmp_path):
    code, output = judge(tmp_path, 0.78)
    assert code == 1, output


def test_bench_without_verdict_cannot_run(tmp_path):
    code, output = judge(tmp_path, 0.78, "egress-capacity  0.78 bytes per core cycle", silent=True)
    assert code == 2, output


def test_row_without_figure_cannot_run(tmp_path):
    code, output = judge(tmp_path, 0.78, "egress-capacity  below the bound")
    assert code == 2, output
