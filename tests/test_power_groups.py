import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "power_groups.py"
CASE = ROOT / "tests" / "cases" / "power_groups"


def run(tsv, netlist=CASE / "netlist.v"):
    return subprocess.run([sys.executable, str(SCRIPT), str(tsv), str(netlist), str(CASE / "cells.lib")],
                          capture_output=True, text=True)


def groups(stdout):
    table = {}
    for line in stdout.splitlines():
        if line.startswith("#") or line.startswith("group"):
            continue
        name, count, mw = line.split("\t")
        table[name] = (int(count), float(mw))
    return table


def test_groups_of_a_small_netlist():
    result = run(CASE / "instances.tsv")
    assert result.returncode == 0, result.stdout
    table = groups(result.stdout)
    # tree buffer 2 mW, dummy load 0.5, clock gate 0.5; the registers 1 each; the nand 0.2
    assert table["clock"] == (3, 3.0)
    assert table["sequential"] == (2, 2.0)
    assert table["combinational"] == (1, 0.2)
    assert table["macro"] == (1, 3.0)
    assert table["pad"] == (1, 4.0)
    assert table["physical"] == (1, 0.0)
    assert table["total"] == (9, 12.2)
    assert table["core (total less pads)"] == (8, 8.2)


def test_instance_missing_from_the_netlist_fails(tmp_path):
    bad = tmp_path / "instances.tsv"
    bad.write_text((CASE / "instances.tsv").read_text() + "g9\tsg13g2_nand2_1\t0\t0\t0\t0.001\n")
    result = run(bad)
    assert result.returncode == 1
    assert "g9 of the table is not in the netlist" in result.stdout


def test_unreadable_row_fails(tmp_path):
    bad = tmp_path / "instances.tsv"
    bad.write_text((CASE / "instances.tsv").read_text().replace("g0\tsg13g2_nand2_1\t0\t0\t0\t0.0002",
                                                                 "g0\tsg13g2_nand2_1\t0\t0\t0\tnan?"))
    result = run(bad)
    assert result.returncode == 1
    assert "unparsed row" in result.stdout


def test_netlist_without_clock_pins_fails(tmp_path):
    netlist = tmp_path / "netlist.v"
    netlist.write_text("module kingfisher (d);\n input d;\n wire n;\n sg13g2_inv_1 g (.A(d), .Y(n));\nendmodule\n")
    tsv = tmp_path / "instances.tsv"
    tsv.write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\ng\tsg13g2_inv_1\t0\t0\t0\t0.001\n")
    result = run(tsv, netlist)
    assert result.returncode == 1
    assert "no clock pin" in result.stdout
