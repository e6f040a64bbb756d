import os
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def run_check(layout, config):
    result = subprocess.run(
        ["openroad", "-python", "-exit", os.path.join(ROOT, "scripts", "check_floorplan.py"),
         "--config", config, layout],
        cwd=ROOT, capture_output=True, text=True, timeout=300)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "ERROR"))]
    return result.returncode, lines


def verdicts(lines):
    return {line.split(":")[0][6:]: line[:4] for line in lines if ":" in line}


def test_bad_floorplan_fails():
    code, lines = run_check(os.path.join(CASES, "floorplan_bad.def"), os.path.join(CASES, "floorplan_bad.mk"))
    assert code == 1, lines
    seen = verdicts(lines)
    assert seen["die square, pad-limited"] == "PASS"
    assert seen["six macros, banks 0 to 5"] == "PASS"
    for item in ["keep-out free of instances",
                 "keep-out free of Metal1 to Metal5 shapes",
                 "keep-out held by a hard placement blockage",
                 "west signal pads in planned order",
                 "corner cells and bond pads",
                 "west supply pads with an I/O filler beside them",
                 "macro orientation, lower of each pair R0 and upper MX",
                 "flow routing layers within Metal1 to Metal5",
                 "signal shapes on Metal1 to Metal5 only",
                 "utilization of the area left by macros, halos and keep-out"]:
        assert seen.get(item) == "FAIL", item


def test_missing_layout_cannot_pass():
    code, lines = run_check(os.path.join(CASES, "no_such_layout.odb"), os.path.join(ROOT, "flow", "config.mk"))
    assert code == 2
    assert lines and lines[-1].startswith("ERROR")
