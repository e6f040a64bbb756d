import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import ram_test  # noqa: E402

NETLIST = os.environ.get("KINGFISHER_RAM_TEST_NETLIST")


# patterns on a made-up chain list, without a simulator

def made_up_registers():
    names = []
    for bank in range(ram_test.BANKS):
        prefix = ram_test.bank_prefix(bank)
        for field, width in {"a_men_q": 1, "a_addr_q": 8, "a_data_q": 8, "a_lane_q": 4, "b_men_q": 1, "b_addr_q": 8,
                             "a_capture": 32, "rsp_data": 32, "bist_owned": 1, "bist_en_q": 1, "bist_ren_q": 1,
                             "bist_addr_q": 8, "a_bist_men_q": 1, "b_bist_men_q": 1, "bist_fail": 1}.items():
            names += [prefix + field + (f"[{bit}]" if width > 1 else "") + "$_DFF_PN0_" for bit in range(width)]
    for field, width in {"element": 3, "address": 8, "second": 1, "timer": 3, "bist_step": 15, "done": 1, "fail": 1,
                         "running": 1, "fail_bank": 6, "phase": 2}.items():
        names += [f"u_core/u_mbist/{field}" + (f"[{bit}]" if width > 1 else "") + "$_DFF_PN0_" for bit in range(width)]
    names.append("u_core/u_host/u_host_regs/bist_start$_DFF_PN0_")
    chains = [names[chain::ram_test.CHAINS] for chain in range(ram_test.CHAINS)]
    registers = ram_test.Registers(chains)
    banks = [ram_test.bank_registers(registers, bank) for bank in range(ram_test.BANKS)]
    return banks, ram_test.controller_registers(registers)


def field(load, flops):
    return sum(load.values.get(flop, 0) << bit for bit, flop in enumerate(flops))


@pytest.fixture(scope="module")
def patterns():
    banks, controller = made_up_registers()
    phase = {flop: 1 for flop in controller["phase"]}
    return banks, ram_test.build_patterns(banks, controller, phase).loads


def test_every_port_bit_driven_both_ways(patterns):
    banks, loads = patterns
    flops = banks[0]
    writes = [load for load in loads if field(load, flops["a_men_q"])]
    reads = [load for load in loads if field(load, flops["b_men_q"])]
    for name, selected in (("a_addr_q", writes), ("a_data_q", writes), ("a_lane_q", writes), ("b_addr_q", reads)):
        values = [field(load, flops[name]) for load in selected]
        for bit in range(len(flops[name])):
            assert {value >> bit & 1 for value in values} == {0, 1}, (name, bit)
    full = [field(load, flops["a_data_q"]) for load in writes if field(load, flops["a_lane_q"]) == 0b1111]
    assert all({value >> bit & 1 for value in full} == {0, 1} for bit in range(8))


def test_no_word_read_and_written_on_one_edge(patterns):
    banks, loads = patterns
    for load in loads:
        for flops in banks:
            if field(load, flops["a_men_q"]) and field(load, flops["b_men_q"]):
                assert field(load, flops["a_addr_q"]) != field(load, flops["b_addr_q"]), load.name


def test_expected_words(patterns):
    banks, loads = patterns
    flops = banks[0]

    def word(name, register):
        load = next(load for load in loads if load.name == name)
        return sum(load.expected[flop][0] << bit for bit, flop in enumerate(flops[register]))

    assert word("write 0x01", "b_capture") == 0x55555555
    assert word("read 0x80", "b_capture") == 0x3C3C3C3C
    # 0x55 in every lane, then 0xAA under lanes 0 and 2; 0x33, then 0xCC under lanes 0 and 1
    assert word("read merged 0x00", "b_capture") == 0x55AA55AA
    assert word("read merged 0x02", "b_capture") == 0x3333CCCC
    port_a = [load for load in loads if load.name.startswith("port A read")]
    assert [sum(load.expected[flop][0] << bit for bit, flop in enumerate(flops["a_capture"])) for load in port_a] \
        == [0xFFFFFFFF, 0]
    assert all(bit is not None for load in loads for bit, _ in load.expected.values())


# the test on a final netlist

def ram_test_run(work, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "ram_test.py"), "--work", str(work), *arguments],
                            cwd=ROOT, capture_output=True, text=True, timeout=3600)
    lines = [line for line in result.stdout.splitlines()
             if line.startswith(("PASS", "FAIL", "ERROR", "BREAK", "ESCAPE", "RAM TEST"))]
    return result.returncode, lines


def verdict(lines, item):
    found = [line for line in lines if line[6:].startswith(item)]
    assert len(found) == 1, (item, lines)
    return found[0][:4], found[0]


@pytest.fixture(scope="module")
def netlist():
    if not NETLIST:
        pytest.skip("KINGFISHER_RAM_TEST_NETLIST is not set: give the path of a final netlist, with scan_chains.tsv "
                    "beside it, to run the RAM test")
    assert os.path.isfile(NETLIST), NETLIST
    return NETLIST


@pytest.fixture(scope="module")
def work(tmp_path_factory):
    return tmp_path_factory.mktemp("ram-test")


def test_netlist_passes_with_sample_faults(netlist, work):
    code, lines = ram_test_run(work, "--faults", "sample", netlist)
    assert code == 0, lines
    assert verdict(lines, "fault-free netlist gives every expected bit")[0] == "PASS"
    state, line = verdict(lines, "stuck-at faults at the macro pins detected")
    detected, injected, redundant, others = map(int, re.search(
        r"(\d+) of (\d+) injected; (\d+) escapes .*, (\d+) others", line).groups())
    assert state == "PASS" and others == 0 and detected > 0 and detected + redundant == injected, line
    assert all("not detected" not in line for line in lines if line.startswith("ESCAPE")), lines
    assert lines[-1] == "RAM TEST PASS (0 missed)"


def test_wrong_expected_bit_fails(netlist, work):
    code, lines = ram_test_run(work, "--faults", "none", "--break", "expected", netlist)
    assert code == 1, lines
    assert any(line.startswith("BREAK") for line in lines), lines
    state, line = verdict(lines, "fault-free netlist gives every expected bit")
    assert state == "FAIL" and "first miss" in line, line
    assert lines[-1].startswith("RAM TEST FAIL")


def test_stuck_pin_in_fault_free_run_fails(netlist, work):
    code, lines = ram_test_run(work, "--faults", "none", "--break", "fault", netlist)
    assert code == 1, lines
    assert verdict(lines, "fault-free netlist gives every expected bit")[0] == "FAIL"
    assert lines[-1].startswith("RAM TEST FAIL")


def test_escape_without_port_a_read_fails(netlist, work, monkeypatch, capsys):
    # idle loads of the same length in place of the port A reads, so that no word of ones leaves port A
    def idle(patterns, phase):
        load = ram_test.Load("idle", 4)
        for flops in patterns.banks:
            load.values.update(ram_test.spread(flops["b_addr_q"], ram_test.SPARE))
        patterns.observe(load)
        patterns.loads.append(load)

    monkeypatch.setattr(ram_test.Patterns, "port_a_read", idle)
    monkeypatch.setattr(sys, "argv", ["ram_test.py", "--work", str(work), "--faults", "A_DOUT", netlist])
    code = ram_test.main()
    lines = capsys.readouterr().out.splitlines()
    assert code == 1, lines
    assert verdict(lines, "fault-free netlist gives every expected bit")[0] == "PASS"
    assert verdict(lines, "stuck-at faults at the macro pins detected")[0] == "FAIL"
    assert "ESCAPE  A_DOUT[0-31] stuck at 0 in banks 0-5: not detected" in lines, lines


def test_missing_netlist_cannot_pass(tmp_path):
    code, lines = ram_test_run(tmp_path, str(ROOT / "no_such.v"))
    assert code == 2
    assert lines and lines[-1].startswith("ERROR")
