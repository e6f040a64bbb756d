import json
import pathlib
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "tests" / "reset_xcheck" / "reset_xcheck.py"
OUTPUTS = ["w_out_frame", "e_out_frame", "w_out_clk", "e_out_clk", "spi_miso", "irq_n",
           "bist_done", "bist_fail", "w_out_data", "e_out_data"]

# one reset taken out of a copy of the RTL, and the outputs that must then be caught
BROKEN = {
    "egress settle count": (
        "rtl/egress_port.sv",
        "    if (!eg_rst_n) begin\n      settle <= '0;\n    end",
        "    if (!eg_rst_n) begin\n    end",
        {"w_out_frame", "e_out_frame", "w_out_data", "e_out_data"},
    ),
    "bist done status": (
        "rtl/mbist_controller.sv",
        "      running <= 1'b0;\n      done <= 1'b0;\n      fail <= 1'b0;\n      fail_bank <= '0;\n",
        "      running <= 1'b0;\n      fail <= 1'b0;\n      fail_bank <= '0;\n",
        {"bist_done"},
    ),
    "spi read data output": (
        "rtl/spi_slave.sv",
        "      sending <= 1'b0;\n      spi_miso <= 1'b0;\n    end else begin",
        "      sending <= 1'b0;\n    end else begin",
        {"spi_miso"},
    ),
}


def run_check(root, work, *options):
    result = subprocess.run(
        [sys.executable, str(CHECK), "--root", str(root), "--work", str(work), *options],
        capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "ERROR", "RESET"))]
    return result.returncode, lines


def verdicts(lines):
    return {line[6:].split(":")[0]: line[:4] for line in lines if line.startswith(("PASS", "FAIL"))}


def copy_design(target):
    shutil.copy(ROOT / "design.json", target / "design.json")
    shutil.copytree(ROOT / "rtl", target / "rtl")


def test_rtl_outputs_known_after_reset(tmp_path):
    code, lines = run_check(ROOT, tmp_path / "work")
    assert code == 0, lines
    assert verdicts(lines) == {name: "PASS" for name in OUTPUTS}, lines
    assert lines[-1].startswith("RESET XCHECK PASS")


@pytest.mark.parametrize("case", sorted(BROKEN))
def test_missing_reset_is_caught(tmp_path, case):
    name, old, new, unknown = BROKEN[case]
    copy_design(tmp_path)
    source = tmp_path / name
    text = source.read_text()
    assert text.count(old) == 1, f"{name} no longer holds the reset this case removes"
    source.write_text(text.replace(old, new))

    code, lines = run_check(tmp_path, tmp_path / "work", "--check-us", "5")
    assert code == 1, lines
    assert verdicts(lines) == {output: "FAIL" if output in unknown else "PASS" for output in OUTPUTS}, lines
    assert lines[-1].startswith("RESET XCHECK FAIL")


def test_missing_source_cannot_pass(tmp_path):
    copy_design(tmp_path)
    design = json.loads((tmp_path / "design.json").read_text())
    design["files"].append("rtl/no_such_unit.sv")
    (tmp_path / "design.json").write_text(json.dumps(design))

    code, lines = run_check(tmp_path, tmp_path / "work", "--check-us", "1")
    assert code == 2, lines
    assert lines and lines[-1].startswith("ERROR")


def test_initialized_register_cannot_pass(tmp_path):
    copy_design(tmp_path)
    source = tmp_path / "rtl" / "egress_port.sv"
    text = source.read_text()
    assert text.count("  logic [1:0] settle;\n") == 1
    source.write_text(text.replace("  logic [1:0] settle;\n", "  logic [1:0] settle = '0;\n"))

    code, lines = run_check(tmp_path, tmp_path / "work", "--check-us", "1")
    assert code == 2, lines
    assert lines and lines[-1].startswith("ERROR") and "a:init" in lines[-1]
