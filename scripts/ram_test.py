"""Usage: python3 scripts/ram_test.py [--chains TSV] [--work DIR] [--jobs N] [--faults all|sample|none|PINS]
       [--serial] [--break expected|fault] NETLIST.v|LAYOUT.odb

RAM-sequential scan patterns through the functional ports of the six macros, simulated on the netlist, with a
stuck-at fault simulation at the macro pins. Exit status 0 when the fault-free netlist gives every expected bit
and every fault that can change what the macro stores or returns is detected, 1 on a miss, 2 when the test
cannot run.
"""

import argparse
import concurrent.futures
import hashlib
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift import (CHAINS, CHIP_INSTANCE, CHIP_SIGNALS, PERIOD_NS, SCAN_IN, SRAM, VERILATOR_OPTIONS,  # noqa: E402
                        CannotRun, Report, cell_models, netlist_from, run, separate_names, tool)

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODEL = ROOT / "tb" / "sram_model.sv"
MODEL_PACKAGE = ROOT / "tb" / "kingfisher_tb_pkg.sv"
BANKS = 6
WORDS = 256
BENCH_TOP = "ram_test_tb"
ARM_CYCLE = 4
LEARN_CAPTURES = 8
# {r0} on port A, the controller's last March element
LAST_ELEMENT = 5

# functional pins with stuck-at faults; BIST pins, clocks and the delay settings are left out
FAULT_PINS = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM", "A_DOUT",
              "B_MEN", "B_WEN", "B_REN", "B_ADDR", "B_DIN", "B_BM", "B_DOUT"]
COLUMN_PINS = ["A_DIN", "A_BM", "A_DOUT", "B_DIN", "B_BM", "B_DOUT"]
NOT_INJECTED = {
    "A_CLK, B_CLK": "clocks, outside the stuck-at model of this test",
    "A_DLY, B_DLY": "delay settings, which the macro model ignores",
    "A_BIST_*, B_BIST_*": "BIST port, exercised by the memory BIST",
}

ADDRESSES = [0x00] + [1 << bit for bit in range(8)]
FIRST_BYTES = [0x55, 0xAA, 0x33, 0xCC, 0x0F, 0xF0, 0x69, 0x96, 0x3C]
LANE_MASKS = [0b0101, 0b1010, 0b0011, 0b1100, 0b0001, 0b0010, 0b0100, 0b1000, 0b0110]
SPARE = 0x03
PORT_A_WORD = 0xFF

# the macro model renamed, so that a wrapper of the kit's name can force its pins
WRAPPER = """module RM_IHPSG13_2P_256x32_c2_bm_bist (
PORTS
);
  import kingfisher_tb_pkg::*;

  // stuck bits of each pin that takes faults
  logic [31:0] clear_bits [PIN_COUNT];
  logic [31:0] set_bits [PIN_COUNT];
  string fault;
  int pin;
  int value;
  logic [31:0] mask;

  initial begin
    for (int index = 0; index < PIN_COUNT; index++) begin
      clear_bits[index] = '0;
      set_bits[index] = '0;
    end
    if ($value$plusargs($sformatf("fault_bank%0d=%%s", bank_from_path($sformatf("%m"))), fault)) begin
      if ($sscanf(fault, "%d:%d:%h", pin, value, mask) != 3) begin
        $display("RAM TEST ERROR fault %s not understood in %m", fault);
        $finish;
      end
      if (value != 0) set_bits[pin] = mask;
      else clear_bits[pin] = mask;
    end
  end

ASSIGNS
  ram_test_macro u_model (
CONNECTIONS
  );
endmodule
"""

# inputs change with the falling edge and outputs are sampled 5 ns before the rising one
BENCH = """`timescale 1ns/1ps
module ram_test_tb;
  import kingfisher_tb_pkg::*;
CHIP_SIGNALS  reg scan_enable = 1'b1;
  reg [9:0] steps [0:CYCLES - 1];
  string program_file;
  string sample_file;
  integer cycles;
  integer cycle;
  integer samples;

CHIP_INSTANCE
  // program words: observe, scan_en, e_in_data[3:0], w_in_data[3:0]
  initial begin
    if (!$value$plusargs("program=%s", program_file) || !$value$plusargs("samples=%s", sample_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("RAM TEST ERROR program, samples or cycles not given");
      $finish;
    end
    $readmemb(program_file, steps);
    samples = $fopen(sample_file, "w");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_enable = steps[cycle][8];
      w_in_data[3:0] = steps[cycle][3:0];
      e_in_data[3:0] = steps[cycle][7:4];
      scan_shift = steps[cycle][8];
      if (cycle == ARM_CYCLE) macro_checking = 1'b1;
      #15;
      if (steps[cycle][9]) $fdisplay(samples, "%0d %b%b", cycle, e_out_data[3:0], w_out_data[3:0]);
      #5 core_clk = 1'b1;
      #20 core_clk = 1'b0;
    end
    $fdisplay(samples, "end %0d %0d %0d", cycles, macro_errors, macro_collisions);
    $fclose(samples);
    $finish;
  end
endmodule
""".replace("CHIP_SIGNALS", CHIP_SIGNALS).replace("CHIP_INSTANCE", CHIP_INSTANCE.replace("SCAN_ENABLE", "scan_enable"))


def rtl_constants():
    """The BIST step fields and the controller's handover counts, as the RTL sets them."""
    text = (ROOT / "rtl" / "ppx_pkg.sv").read_text() + (ROOT / "rtl" / "mbist_controller.sv").read_text()
    found = {}
    for name in ("BIST_STEP_ENABLE", "BIST_STEP_HOLD", "ENTER_LAST", "LEAVE_RELEASE"):
        match = re.search(rf"localparam\s+[^=;]*\b{name}\s*=\s*(?:\d+'d)?(\d+)\s*;", text)
        if match is None:
            raise CannotRun(f"no localparam {name} in the RTL")
        found[name] = int(match.group(1))
    return found


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


def register_key(instance):
    return instance.split("$", 1)[0]


# netlist structure

class Netlist:
    def __init__(self, text, cells_text):
        self.outputs = {}
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", cells_text, re.M | re.S):
            self.outputs[match.group(1)] = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)",
                                                          match.group(2)))
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            master = match.group(1)
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = plain(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    pins[pin] = [plain(part) for part in re.findall(r"\\\S+\s|[^\s,{}]+", net)]
                elif net:
                    pins[pin] = plain(net)
            self.masters[name] = master
            self.pins[name] = pins
            for pin in self.outputs.get(master, ()):
                if isinstance(pins.get(pin), str):
                    self.drivers[pins[pin]] = (name, pin)

    def source(self, net):
        """The cell behind a net, past buffers, delay cells and lockup latches."""
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return None, net
            name, pin = driver
            master = self.masters[name]
            if re.match(r"sg13g2_(buf|dlygate)", master):
                net = next(value for key, value in self.pins[name].items() if key != pin)
            elif re.match(r"sg13g2_dl[hl]", master):
                net = self.pins[name]["D"]
            else:
                return name, pin
        raise CannotRun(f"no source found within 1000 cells behind net {net}")

    def constant(self, net):
        name, _ = self.source(net)
        master = self.masters.get(name, "")
        return 0 if master.startswith("sg13g2_tielo") else 1 if master.startswith("sg13g2_tiehi") else None


def read_chains(path):
    if not path.is_file():
        raise CannotRun(f"chain list {path} not found")
    rows = [line.split("\t") for line in path.read_text().splitlines()[1:] if line.strip()]
    chains = [[] for _ in range(CHAINS)]
    try:
        for chain, position, instance, _ in sorted(rows, key=lambda row: (int(row[0]), int(row[1]))):
            if int(position) != len(chains[int(chain)]):
                raise CannotRun(f"{path.name}: chain {chain} has no position {len(chains[int(chain)])}")
            chains[int(chain)].append(plain(instance))
    except (ValueError, IndexError):
        raise CannotRun(f"{path.name}: a line is not chain, position, instance, tree")
    if any(not chain for chain in chains):
        raise CannotRun(f"{path.name} does not list {CHAINS} chains")
    return chains


def check_chains(netlist, chains, report):
    """Every link of the chain list is the netlist's own scan connection."""
    misses = []
    for chain, members in enumerate(chains):
        previous = None
        for position, name in enumerate(members):
            if name not in netlist.pins or "SCD" not in netlist.pins[name]:
                misses.append(f"{name} is no scan flip-flop of the netlist")
                continue
            source, pin = netlist.source(netlist.pins[name]["SCD"])
            if previous is None:
                pad = netlist.pins.get(source, {}).get("pad")
                if pad != SCAN_IN[chain]:
                    misses.append(f"chain {chain} starts at {source}/{pin}, not at pad {SCAN_IN[chain]}")
            elif (source, pin) != (previous, "Q"):
                misses.append(f"chain {chain} position {position} follows {source}/{pin}, not {previous}")
            previous = name
    listed = {name for members in chains for name in members}
    unlisted = [name for name, pins in netlist.pins.items() if "SCD" in pins and "SCE" in pins and name not in listed]
    report.item("chain list matches the scan connections of the netlist", not misses and not unlisted,
                f"{sum(map(len, chains))} flip-flops in {CHAINS} chains"
                + (f"; {misses[0]}" if misses else "")
                + (f"; {len(unlisted)} scan flip-flops not listed, first {unlisted[0]}" if unlisted else ""))


class Registers:
    """Scan flip-flops by register name and bit, with their chain positions."""

    def __init__(self, chains):
        self.place = {}
        self.bits = {}
        for chain, members in enumerate(chains):
            for position, name in enumerate(members):
                self.place[name] = (chain, position)
                match = re.match(r"^(.*?)(?:\[(\d+)\])?$", register_key(name))
                self.bits.setdefault(match.group(1), {})[int(match.group(2) or 0)] = name

    def find(self, *names, width=1):
        for name in names:
            bits = self.bits.get(name)
            if bits is not None:
                if sorted(bits) != list(range(width)):
                    raise CannotRun(f"register {name} has bits {sorted(bits)}, expected {width}")
                return [bits[bit] for bit in range(width)]
        raise CannotRun(f"no scan register {' or '.join(names)} in the chain list")

    def matching(self, prefix):
        return sorted(name for name in self.place if register_key(name).startswith(prefix))


def bank_prefix(bank):
    return f"u_core/g_bank[{bank}].u_bank/"


def macro_name(bank):
    return f"{bank_prefix(bank)}u_sram/u_macro"


def bank_registers(registers, bank):
    prefix = bank_prefix(bank)
    fields = {"a_men_q": 1, "a_addr_q": 8, "a_data_q": 8, "a_lane_q": 4, "b_men_q": 1, "b_addr_q": 8,
              "a_capture": 32, "bist_owned": 1, "bist_en_q": 1, "bist_ren_q": 1, "bist_addr_q": 8,
              "a_bist_men_q": 1, "b_bist_men_q": 1, "bist_fail": 1}
    found = {field: registers.find(prefix + field, width=width) for field, width in fields.items()}
    found["b_capture"] = registers.find(prefix + "b_capture", prefix + "rsp_data", width=32)
    return found


def controller_registers(registers):
    prefix = "u_core/u_mbist/"
    found = {field: registers.find(prefix + field, width=width) for field, width in
             {"element": 3, "address": 8, "second": 1, "timer": 3, "bist_step": 15, "done": 1, "fail": 1,
              "running": 1, "fail_bank": BANKS}.items()}
    found["phase"] = registers.matching(prefix + "phase")
    if not found["phase"]:
        raise CannotRun("no phase register of the BIST controller in the chain list")
    found["start"] = registers.find("u_core/u_host/u_host_regs/bist_start")
    return found


# patterns

def spread(flops, value):
    return {flop: (value >> bit) & 1 for bit, flop in enumerate(flops)}


def word_of(byte, lanes):
    return sum(byte << (8 * lane) for lane in range(4)), sum(0xFF << (8 * lane) for lane in range(4)
                                                             if lanes >> lane & 1)


class Load:
    def __init__(self, name, captures):
        self.name = name
        self.captures = captures
        self.values = {}
        self.expected = {}


class Patterns:
    """Loads in order, each with the values it shifts in and the bits expected after its capture."""

    def __init__(self, banks, controller):
        self.banks = banks
        self.controller = controller
        self.rtl = rtl_constants()
        self.loads = []
        self.memory = [[None] * WORDS for _ in range(BANKS)]
        self.a_out = [None] * BANKS
        self.b_out = [None] * BANKS

    def observe(self, load):
        for bank, flops in enumerate(self.banks):
            for field, word in (("a_capture", self.a_out[bank]), ("b_capture", self.b_out[bank])):
                for bit, flop in enumerate(flops[field]):
                    load.expected[flop] = (None if word is None else (word >> bit) & 1, f"bank {bank} {field}[{bit}]")

    def march(self):
        """The controller's own March C- from a start pulse, which leaves every word zero."""
        # start, enter, one step per operation, leave
        operations = WORDS + 4 * 2 * WORDS + WORDS
        load = Load("March C- from a start pulse",
                    1 + self.rtl["ENTER_LAST"] + 1 + operations + self.rtl["LEAVE_RELEASE"] + 1)
        load.values.update(spread(self.controller["start"], 1))
        for bank in range(BANKS):
            self.memory[bank] = [0] * WORDS
            self.a_out[bank] = 0
            self.b_out[bank] = 0xFFFFFFFF
            load.expected[self.banks[bank]["bist_fail"][0]] = (0, f"bank {bank} bist_fail")
        for field, value in (("done", 1), ("running", 0), ("fail", 0), ("fail_bank", 0)):
            for bit, flop in enumerate(self.controller[field]):
                load.expected[flop] = ((value >> bit) & 1, f"controller {field}[{bit}]")
        self.observe(load)
        self.loads.append(load)

    def access(self, name, write=None, read=None):
        """One write on port A and one read on port B, on different words, in one capture cycle and one more
        to capture the read word."""
        load = Load(name, 2)
        for bank, flops in enumerate(self.banks):
            if write is not None:
                address, byte, lanes = write
                data, mask = word_of(byte, lanes)
                old = self.memory[bank][address]
                if old is not None or mask == 0xFFFFFFFF:
                    self.memory[bank][address] = (data & mask) | ((old or 0) & ~mask)
                load.values.update(spread(flops["a_men_q"], 1))
            else:
                # a write that must not happen: a word still to be read, all lanes, data unlike its own
                address, byte, lanes = SPARE, 0xFF, 0b1111
            load.values.update(spread(flops["a_addr_q"], address))
            load.values.update(spread(flops["a_data_q"], byte))
            load.values.update(spread(flops["a_lane_q"], lanes))
            if read is not None:
                if write is not None and read == write[0]:
                    raise ValueError(f"{name}: read and write of one word in one cycle")
                self.b_out[bank] = self.memory[bank][read]
                load.values.update(spread(flops["b_men_q"], 1))
                load.values.update(spread(flops["b_addr_q"], read))
            else:
                load.values.update(spread(flops["b_addr_q"], SPARE))
        self.observe(load)
        self.loads.append(load)

    def port_a_read(self, phase):
        """A read of one word through port A, which only the BIST port can do: the controller is loaded in its
        last March element at its last word, so that it makes exactly one read and then leaves, with the
        macro idle on the edges around each BIST_EN change."""
        load = Load(f"port A read of word {PORT_A_WORD:#04x} through the BIST port", 4)
        load.values.update(phase)
        load.values.update(spread(self.controller["element"], LAST_ELEMENT))
        load.values.update(spread(self.controller["address"], PORT_A_WORD))
        load.values.update(spread(self.controller["bist_step"],
                                  (1 << self.rtl["BIST_STEP_HOLD"]) | (1 << self.rtl["BIST_STEP_ENABLE"])))
        for bank, flops in enumerate(self.banks):
            load.values.update(spread(flops["bist_owned"], 1))
            load.values.update(spread(flops["bist_en_q"], 1))
            load.values.update(spread(flops["bist_ren_q"], 1))
            load.values.update(spread(flops["bist_addr_q"], PORT_A_WORD))
            load.values.update(spread(flops["b_addr_q"], SPARE))
            self.a_out[bank] = self.memory[bank][PORT_A_WORD]
        self.observe(load)
        self.loads.append(load)


def build_patterns(banks, controller, phase):
    patterns = Patterns(banks, controller)
    patterns.march()

    # full words, each read back on the next load
    for index, address in enumerate(ADDRESSES):
        patterns.access(f"write {address:#04x}", write=(address, FIRST_BYTES[index], 0b1111),
                        read=ADDRESSES[index - 1] if index else None)

    # every word read once all are written, then rewritten inverted under a lane mask
    for index, address in enumerate(ADDRESSES):
        write = (ADDRESSES[index - 1], FIRST_BYTES[index - 1] ^ 0xFF, LANE_MASKS[index - 1]) if index else None
        patterns.access(f"read {address:#04x}", write=write, read=address)
    patterns.access(f"read {SPARE:#04x}", write=(ADDRESSES[-1], FIRST_BYTES[-1] ^ 0xFF, LANE_MASKS[-1]),
                    read=SPARE)

    # merged words read back; port A output through a word of ones and one of zeros
    for index, address in enumerate(ADDRESSES):
        patterns.access(f"read merged {address:#04x}", write=None if index else (PORT_A_WORD, 0xFF, 0b1111),
                        read=address)
    patterns.port_a_read(phase)
    patterns.access(f"write {PORT_A_WORD:#04x} with zeros", write=(PORT_A_WORD, 0x00, 0b1111), read=SPARE)
    patterns.port_a_read(phase)
    return patterns


def learning_load(controller):
    load = Load("start pulse, then into the March", LEARN_CAPTURES)
    load.values.update(spread(controller["start"], 1))
    for flop in controller["phase"] + controller["element"] + controller["address"]:
        load.expected[flop] = (None, register_key(flop))
    return load


# program and samples

def program(loads, chains, registers):
    """Cycle words for the bench and, per load, where each expected bit is sampled."""
    length = max(len(members) for members in chains)
    words = []
    sampled = []
    for index in range(len(loads) + 1):
        load = loads[index] if index < len(loads) else None
        previous = loads[index - 1] if index else None
        start = len(words)
        observed = {}
        if previous is not None:
            for flop in previous.expected:
                chain, position = registers.place[flop]
                observed[flop] = start + len(chains[chain]) - position - 1
        sampled.append(observed)
        observe_cycles = set(observed.values())
        # chains 0 to 3 enter on w_in_data[3:0], bits 3:0 of the word, and 4 to 7 on e_in_data[3:0]
        for shift in range(length):
            word = 1 << 8
            for chain, members in enumerate(chains):
                position = length - 1 - shift
                if load is not None and position < len(members):
                    bit = load.values.get(members[position], 0)
                    word |= bit << chain
            if start + shift in observe_cycles:
                word |= 1 << 9
            words.append(word)
        if load is not None:
            words.extend([0] * load.captures)
    return words, sampled[1:]


def read_samples(path):
    if not path.is_file():
        raise CannotRun(f"the simulation wrote no {path.name}")
    values, trailer = {}, None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "end" and len(fields) == 4:
            trailer = tuple(int(field) for field in fields[1:])
        elif len(fields) == 2 and fields[0].isdigit() and len(fields[1]) == CHAINS:
            values[int(fields[0])] = fields[1]
        else:
            raise CannotRun(f"{path.name}: unparsed line {line!r}")
    if trailer is None:
        raise CannotRun(f"{path.name} ends early, the simulation did not finish")
    return values, trailer


def compare(loads, sampled, values, registers):
    """Misses as (load index, flop, expected, seen), in the order of the loads."""
    misses = []
    for index, load in enumerate(loads):
        for flop, (expected, _) in load.expected.items():
            cycle = sampled[index][flop]
            if cycle not in values:
                raise CannotRun(f"no sample at cycle {cycle}")
            chain = registers.place[flop][0]
            seen = values[cycle][CHAINS - 1 - chain]
            if seen not in "01":
                misses.append((index, flop, expected, seen))
            elif expected is not None and int(seen) != expected:
                misses.append((index, flop, expected, int(seen)))
    return misses


# simulation

def macro_ports(text):
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[\d+:0\])?\s*(\w+)\s*,?\s*$", text, re.M)
    if not ports:
        raise CannotRun(f"no ports found in {MODEL.name}")
    return [(direction, width or "", name) for direction, width, name in ports]


def wrapper(ports):
    names = [name for _, _, name in ports]
    missing = [pin for pin in FAULT_PINS if pin not in names]
    if missing:
        raise CannotRun(f"the macro model has no pin {', '.join(missing)}")
    declarations, assigns, connections = [], [], []
    for direction, width, name in ports:
        declarations.append(f"  {direction} logic {width + ' ' if width else ''}{name}")
        if name not in FAULT_PINS:
            connections.append(f"    .{name} ({name})")
            continue
        pin = FAULT_PINS.index(name)
        bits = f"[{width[1:-1]}]" if width else "[0]"
        inner = f"{name.lower()}_pin"
        assigns.append(f"  logic {width + ' ' if width else ''}{inner};")
        target, driver = (inner, name) if direction == "input" else (name, inner)
        assigns.append(f"  assign {target} = ({driver} & ~clear_bits[{pin}]{bits}) | set_bits[{pin}]{bits};")
        connections.append(f"    .{name} ({inner})")
    return (WRAPPER.replace("PORTS", ",\n".join(declarations)).replace("PIN_COUNT", str(len(FAULT_PINS)))
            .replace("ASSIGNS", "\n".join(assigns)).replace("CONNECTIONS", ",\n".join(connections)))


def build(work, netlist_text, models, cycles, jobs, timeout):
    model_text = MODEL.read_text()
    renamed, count = re.subn(rf"^module\s+{SRAM}\b", "module ram_test_macro", model_text, flags=re.M)
    if count != 1:
        raise CannotRun(f"{MODEL.name} does not define {SRAM} once")
    sources = {
        "ram_test_model.sv": renamed,
        "ram_test_wrapper.sv": wrapper(macro_ports(model_text)),
        "ram_test_tb.sv": BENCH.replace("CYCLES", str(cycles)).replace("ARM_CYCLE", str(ARM_CYCLE)),
        "cells.v": models,
        "kingfisher.v": netlist_text,
    }
    files = [str(MODEL_PACKAGE)]
    digest = hashlib.sha256(MODEL_PACKAGE.read_bytes())
    for name, text in sources.items():
        path = work / name
        if not path.is_file() or path.read_text() != text:
            path.write_text(text)
        files.append(str(path))
        digest.update(text.encode())
    command = [tool("verilator"), "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "--threads", "1"] + VERILATOR_OPTIONS + ["--top-module", BENCH_TOP, "-Mdir", str(work / "verilator"),
                                                        "-o", "ram_test_sim"] + files
    digest.update(" ".join(command).encode())
    binary = work / "verilator" / "ram_test_sim"
    stamp = work / "build.stamp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"INFO  simulator of an identical build reused from {binary.parent}")
        return binary, 0.0
    stamp.unlink(missing_ok=True)
    seconds = run(command, work / "build.log", timeout, work)
    stamp.write_text(digest.hexdigest())
    return binary, seconds


def simulate(binary, work, name, program_path, cycles, faults, timeout):
    samples = work / "runs" / f"{name}.txt"
    command = [str(binary), "+verilator+rand+reset+2", "+verilator+seed+1", f"+program={program_path}",
               f"+samples={samples}", f"+cycles={cycles}"]
    command += [f"+fault_bank{bank}={code}" for bank, code in faults.items()]
    run(command, work / "runs" / f"{name}.log", timeout, work)
    values, trailer = read_samples(samples)
    if trailer[0] != cycles:
        raise CannotRun(f"{samples.name}: {trailer[0]} cycles simulated of {cycles}")
    return values, trailer


def write_program(path, words):
    path.write_text("".join(f"{word:010b}\n" for word in words))


# faults

def pin_width(ports, pin):
    width = next(width for _, width, name in ports if name == pin)
    return int(width[1:].split(":")[0]) + 1 if width else 1


def fault_list(ports, selection):
    pins = FAULT_PINS if selection in ("all", "sample") else selection.split(",")
    unknown = [pin for pin in pins if pin not in FAULT_PINS]
    if unknown:
        raise CannotRun(f"no fault pin {', '.join(unknown)}; the pins are {', '.join(FAULT_PINS)}")
    return [(pin, bit, value) for pin in pins for bit in range(1 if selection == "sample" else pin_width(ports, pin))
            for value in (0, 1)]


def fault_groups(faults, serial):
    """Faults that share a run: one per bank, since a macro reaches only its own bank's registers and every
    load overwrites every register, and every bit of a data pin at once, since a stuck data bit reaches only
    its own bit of the word that the macro stores or returns."""
    if serial:
        return [[(bank,) + fault] for bank in range(BANKS) for fault in faults]
    groups = {}
    for pin, bit, value in faults:
        key = (pin, value) if pin in COLUMN_PINS else (pin, bit, value)
        groups.setdefault(key, []).extend((bank, pin, bit, value) for bank in range(BANKS))
    return list(groups.values())


def plusargs(group):
    masks = {}
    for bank, pin, bit, value in group:
        entry = masks.setdefault(bank, [pin, value, 0])
        if entry[:2] != [pin, value]:
            raise ValueError(f"two pins of bank {bank} in one run")
        entry[2] |= 1 << bit
    return {bank: f"{FAULT_PINS.index(pin)}:{value}:{mask:x}" for bank, (pin, value, mask) in masks.items()}


def redundancy(netlist, bank, pin, bit, value):
    """Why a stuck-at cannot change what the macro stores or returns, from the constants on its pins."""
    connections = netlist.pins[macro_name(bank)]

    def tied(name, index=0):
        net = connections.get(name)
        net = net[len(net) - 1 - index] if isinstance(net, list) else net
        return netlist.constant(net) if net is not None else None

    width = len(connections[pin]) if isinstance(connections.get(pin), list) else 1
    if bit >= width:
        raise CannotRun(f"{macro_name(bank)} pin {pin} has {width} bits")
    if tied(pin, bit) == value:
        return f"{pin} tied to {value}, so the fault leaves the pin as it is"
    if pin in ("B_DIN", "B_BM") and tied("B_WEN") == 0:
        return f"port B never writes (B_WEN tied to 0), so {pin} is never used"
    if pin == "B_WEN" and value == 1 and all(tied("B_BM", index) == 0 for index in range(32)):
        return "a port B write under B_BM tied to 0 changes no bit and returns the word it would read"
    return None


def spans(numbers):
    numbers = sorted(numbers)
    parts, first = [], numbers[0]
    for index, number in enumerate(numbers):
        if index + 1 == len(numbers) or numbers[index + 1] != number + 1:
            parts.append(f"{first}" if first == number else f"{first}-{number}")
            if index + 1 < len(numbers):
                first = numbers[index + 1]
    return ", ".join(parts)


def fault_campaign(binary, work, loads, sampled, registers, program_path, cycles, faults, serial, jobs, timeout,
                   banks):
    groups = fault_groups(faults, serial)
    owner = {flop: bank for bank in range(BANKS) for flop in registers.matching(bank_prefix(bank))}
    owner.update({flop: bank for bank, flop in enumerate(registers.find("u_core/u_mbist/fail_bank", width=BANKS))})
    column = {(bank, bit): {flops["a_capture"][bit], flops["b_capture"][bit]}
              for bank, flops in enumerate(banks) for bit in range(32)}

    # a miss counts for a fault only where no other fault of the run can reach
    def one(index):
        group = groups[index]
        values, _ = simulate(binary, work, f"fault_{index}", program_path, cycles, plusargs(group), timeout)
        misses = compare(loads, sampled, values, registers)
        found = {}
        for fault in group:
            bank, pin, bit, _ = fault
            if len(group) == 1:
                own = misses
            elif pin in COLUMN_PINS:
                own = [miss for miss in misses if miss[1] in column[(bank, bit)]]
            else:
                own = [miss for miss in misses if owner.get(miss[1]) == bank]
            found[fault] = own[0] if own else None
        (work / "runs" / f"fault_{index}.txt").unlink(missing_ok=True)
        return found

    outcome = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for found in pool.map(one, range(len(groups))):
            outcome.update(found)
    return outcome, len(groups)


def describe_miss(loads, miss):
    index, flop, expected, seen = miss
    label = loads[index].expected[flop][1]
    return f"load {index + 1} ({loads[index].name}), {label} expected {expected}, seen {seen}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain list of the stitched database; default scan_chains.tsv beside "
                        "the netlist")
    parser.add_argument("--work", default="build/ram-test")
    parser.add_argument("--jobs", type=int, default=3, help="simulator build jobs and parallel fault runs")
    parser.add_argument("--faults", default="all",
                        help="all (every pin bit), sample (bit 0 of every pin), none, or pins such as A_ADDR,B_DOUT")
    parser.add_argument("--serial", action="store_true", help="one fault per run instead of one per bank")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--break", dest="plant", choices=["expected", "fault"],
                        help="flip one expected bit, or put a stuck-at into the fault-free run, to see the test fail")
    arguments = parser.parse_args()
    report = Report()
    start = time.monotonic()
    try:
        work = pathlib.Path(arguments.work).resolve()
        (work / "runs").mkdir(parents=True, exist_ok=True)
        source = pathlib.Path(arguments.netlist)
        if not source.is_file():
            raise CannotRun(f"{source} not found")
        chains = read_chains(pathlib.Path(arguments.chains) if arguments.chains
                             else source.parent / "scan_chains.tsv")
        netlist_path = netlist_from(source, work, arguments.timeout)
        original = netlist_path.read_text()
        if not re.search(r"^module\s+kingfisher\b", original, re.M):
            raise CannotRun(f"{netlist_path} has no module kingfisher")
        text = separate_names(original)
        models, _ = cell_models(text, work, arguments.timeout)
        # the wrapper stands in for the macro's empty box
        cells, count = re.subn(rf"^module\s+{SRAM}\b.*?^endmodule\s*", "", models.read_text(), flags=re.M | re.S)
        if count != 1:
            raise CannotRun(f"{models.name} does not hold the empty box of {SRAM} once")
        netlist = Netlist(original, cells)
        macros = [macro_name(bank) for bank in range(BANKS)]
        absent = [name for name in macros if netlist.masters.get(name) != SRAM]
        if absent:
            raise CannotRun(f"no {SRAM} at {', '.join(absent)}")
        check_chains(netlist, chains, report)
        registers = Registers(chains)
        banks = [bank_registers(registers, bank) for bank in range(BANKS)]
        controller = controller_registers(registers)
        ports = macro_ports(MODEL.read_text())

        learn = [learning_load(controller)]
        placeholder = build_patterns(banks, controller, {})
        words, _ = program(placeholder.loads, chains, registers)
        cycles = len(words)
        binary, build_time = build(work, text, cells, cycles, arguments.jobs, arguments.timeout)

        # the phase register's encoding is the synthesis tool's, so it is read back from the netlist in the March
        learn_words, learn_sampled = program(learn, chains, registers)
        write_program(work / "learn.mem", learn_words)
        values, _ = simulate(binary, work, "learn", work / "learn.mem", len(learn_words), {}, arguments.timeout)
        state = {flop: values[learn_sampled[0][flop]][CHAINS - 1 - registers.place[flop][0]]
                 for flop in learn[0].expected}
        if any(value not in "01" for value in state.values()):
            raise CannotRun("the controller state read back in the March holds unknown bits")
        element = sum(int(state[flop]) << bit for bit, flop in enumerate(controller["element"]))
        address = sum(int(state[flop]) << bit for bit, flop in enumerate(controller["address"]))
        phase = {flop: int(state[flop]) for flop in controller["phase"]}
        report.item(f"BIST controller in its first March element after {LEARN_CAPTURES} cycles from a start pulse",
                    element == 0 and address == LEARN_CAPTURES - rtl_constants()["ENTER_LAST"] - 2
                    and any(phase.values()),
                    f"element {element}, word {address}, phase flip-flops "
                    + "".join(str(phase[flop]) for flop in controller["phase"]))

        patterns = build_patterns(banks, controller, phase)
        loads = patterns.loads
        words, sampled = program(loads, chains, registers)
        if len(words) != cycles:
            raise CannotRun("the program changed length once the controller state was known")
        if arguments.plant == "expected":
            index = next(index for index, load in enumerate(loads) if load.name.startswith("read 0x"))
            flop = banks[0]["b_capture"][0]
            expected, label = loads[index].expected[flop]
            loads[index].expected[flop] = (1 - expected, label)
            print(f"BREAK  expected {label} after load {index + 1} ({loads[index].name}) flipped to {1 - expected}")
        write_program(work / "program.mem", words)
        observed = sum(1 for load in loads for bit in load.expected.values() if bit[0] is not None)
        print(f"INFO  {len(loads)} loads of {max(map(len, chains))} shift cycles of {PERIOD_NS} ns, {cycles} cycles, "
              f"{observed} expected bits")

        planted = plusargs([(0, "A_DIN", 0, 0)]) if arguments.plant == "fault" else {}
        if planted:
            print("BREAK  A_DIN[0] of bank 0 stuck at 0 in the fault-free run")
        started = time.monotonic()
        values, (_, errors, collisions) = simulate(binary, work, "good", work / "program.mem", cycles, planted,
                                                   arguments.timeout)
        good_time = time.monotonic() - started
        misses = compare(loads, sampled, values, registers)
        report.item("fault-free netlist gives every expected bit", not misses,
                    f"{observed - len(misses)} of {observed}" + (f"; first miss {describe_miss(loads, misses[0])}"
                                                                  if misses else ""))
        report.item("macro model checks in the fault-free run (handover, enables in shift, collisions)",
                    errors == 0 and collisions == 0, f"{errors} errors, {collisions} collisions")

        escapes = []
        if arguments.faults != "none" and misses:
            report.item("stuck-at faults at the macro pins detected", False,
                        "not simulated, because the fault-free run already misses")
        elif arguments.faults != "none":
            faults = fault_list(ports, arguments.faults)
            started = time.monotonic()
            outcome, runs = fault_campaign(binary, work, loads, sampled, registers, work / "program.mem", cycles,
                                           faults, arguments.serial, arguments.jobs, arguments.timeout, banks)
            fault_time = time.monotonic() - started
            table = {}
            for (bank, pin, bit, value), miss in sorted(outcome.items()):
                row = table.setdefault((pin, value), [0, 0, 0, set()])
                row[0] += 1
                reason = redundancy(netlist, bank, pin, bit, value)
                if miss is not None:
                    row[1] += 1
                    row[3].add(miss[0] + 1)
                else:
                    escapes.append((bank, pin, bit, value, reason))
                    row[2] += reason is not None
            print(f"{'pin':<8} {'stuck':>5} {'injected':>9} {'detected':>9} {'redundant':>10} {'undetected':>11}  "
                  f"first miss in loads")
            for pin in FAULT_PINS:
                for value in (0, 1):
                    if (pin, value) not in table:
                        continue
                    row = table[(pin, value)]
                    print(f"{pin:<8} {value:>5} {row[0]:>9} {row[1]:>9} {row[2]:>10} {row[0] - row[1] - row[2]:>11}  "
                          f"{spans(row[3]) if row[3] else '-'}")
            detected = sum(row[1] for row in table.values())
            redundant = sum(row[2] for row in table.values())
            unexplained = [escape for escape in escapes if escape[4] is None]
            listed = {}
            for bank, pin, bit, value, reason in escapes:
                entry = listed.setdefault((FAULT_PINS.index(pin), value, reason or "not detected"), (set(), set()))
                entry[0].add(bank)
                entry[1].add(bit)
            for (pin, value, reason), (banks_hit, bits) in sorted(listed.items()):
                name = FAULT_PINS[pin] + (f"[{spans(bits)}]" if pin_width(ports, FAULT_PINS[pin]) > 1 else "")
                print(f"ESCAPE  {name} stuck at {value} in banks {spans(banks_hit)}: {reason}")
            for group, reason in NOT_INJECTED.items():
                print(f"NOT INJECTED  {group}: {reason}")
            report.item("stuck-at faults at the macro pins detected", not unexplained,
                        f"{detected} of {len(outcome)} injected; {redundant} escapes on pins whose constants make "
                        f"them redundant, {len(unexplained)} others")
            print(f"INFO  fault simulation: {len(outcome)} faults in {runs} runs, {fault_time:.1f} s at "
                  f"{arguments.jobs} parallel runs")
        print(f"INFO  run time: build {build_time:.1f} s, fault-free run {good_time:.2f} s, "
              f"total {time.monotonic() - start:.1f} s")
    except CannotRun as problem:
        print(f"ERROR  {problem}")
        return 2
    except Exception as problem:
        print(f"ERROR  test failed to run: {type(problem).__name__}: {problem}")
        return 2
    print(f"{'RAM TEST PASS' if report.misses == 0 else 'RAM TEST FAIL'} ({report.misses} missed)")
    return 0 if report.misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
