#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

# frame geometry
ROWS = 9
COLUMNS = 90
SLOTS = 12
TOH_COLUMNS = 3
SPE_COLUMNS = 87
ROW_BYTES = COLUMNS * SLOTS
FRAME_BYTES = ROWS * ROW_BYTES
SPE_BYTES = 783
POINTER_ROW = 3
WINDOW_SPLIT = (ROWS - POINTER_ROW) * SPE_COLUMNS

# pointer word
NDF_NORMAL = 0b0110
NDF_ENABLED = 0b1001
I_BITS = 0x2AA
D_BITS = 0x155
ALL_ONES = 0x3FF

# overhead bytes sent by the egress
A1 = 0xF6
A2 = 0x28
CI_H1 = 0x93
CI_H2 = 0xFF
AIS_BYTE = 0xFF
STUFF_BYTE = 0x00

# elastic store
STORE_BYTES = 256
FILL_CENTRE = 128
FILL_LOW = 96
FILL_HIGH = 160
UNDERFLOW = 8
OVERFLOW = 248

# interpreter counts
ADJUST_SPACING = 3
INVALID_LIMIT = 8
NDF_LIMIT = 8
AIS_LIMIT = 3
ACCEPT_COUNT = 3
CI_LIMIT = 3

NORM = "NORM"
LOP = "LOP"
AIS = "AIS"
CONC = "CONC"
LOPC = "LOPC"
AISC = "AISC"
STATE_CODE = {NORM: 0, LOP: 1, AIS: 2}

CASE_FILE = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "pointer_frames.mem"


def byte_index(row, column, slot):
    return row * ROW_BYTES + column * SLOTS + slot


def byte_place(index):
    row, rest = divmod(index, ROW_BYTES)
    column, slot = divmod(rest, SLOTS)
    return row, column, slot


def spe_position(row, column):
    return ((row + ROWS - POINTER_ROW) % ROWS) * SPE_COLUMNS + column - TOH_COLUMNS


def position_place(position):
    """(frames after the pointer's frame, row, column) of an SPE position"""
    row = (position // SPE_COLUMNS + POINTER_ROW) % ROWS
    column = position % SPE_COLUMNS + TOH_COLUMNS
    return (1 if position >= WINDOW_SPLIT else 0), row, column


def ones(value):
    return bin(value).count("1")


def pointer_bytes(value, ndf=NDF_NORMAL):
    return (ndf << 4) | ((value >> 8) & 0x3), value & 0xFF


def pointer_fields(h1, h2):
    return h1 >> 4, ((h1 & 0x3) << 8) | h2


def decode_ndf(nibble):
    if ones(nibble ^ NDF_ENABLED) <= 1:
        return "enabled"
    if ones(nibble ^ NDF_NORMAL) <= 1:
        return "normal"
    return "invalid"


def adjustment(received, active):
    flipped = received ^ active
    inverted_i = ones(flipped & I_BITS)
    inverted_d = ones(flipped & D_BITS)
    if inverted_i >= 3 and inverted_d < 3:
        return "increment"
    if inverted_d >= 3 and inverted_i < 3:
        return "decrement"
    return None


class PointerInterpreter:
    """one path that is not a group member: NORM, LOP, AIS"""

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = LOP
        self.active = 0
        self.spacing = ADJUST_SPACING
        self.ndf_count = 0
        self._restart_counts()

    # the run of NDF enabled goes on across a change of state, so the NDF that leaves AIS is the first of eight
    def _restart_counts(self):
        self.candidate = None
        self.candidate_count = 0
        self.invalid_count = 0
        self.ais_count = 0

    def _enter(self, state):
        self.state = state
        self._restart_counts()

    def _indication(self, h1, h2, allowed):
        if h1 == 0xFF and h2 == 0xFF:
            return "ais", None
        nibble, value = pointer_fields(h1, h2)
        flag = decode_ndf(nibble)
        if flag == "invalid":
            return "invalid", value
        if flag == "enabled":
            return ("ndf" if value < SPE_BYTES else "invalid"), value
        if self.state == NORM:
            if value == self.active:
                return "norm", value
            # a pattern too soon after the last adjustment is taken as a new pointer
            step = adjustment(value, self.active)
            if step and allowed:
                return step, value
        return ("new" if value < SPE_BYTES else "invalid"), value

    def receive(self, h1, h2):
        """one frame's H1 and H2, giving (event, realign) with event None, increment, decrement or ndf"""
        allowed = self.spacing >= ADJUST_SPACING
        self.spacing = min(self.spacing + 1, ADJUST_SPACING)
        kind, value = self._indication(h1, h2, allowed)

        # runs of one kind of indication
        self.ais_count = self.ais_count + 1 if kind == "ais" else 0
        self.ndf_count = self.ndf_count + 1 if kind == "ndf" else 0
        self.invalid_count = self.invalid_count + 1 if kind in ("invalid", "new") else 0
        if kind == "new" and value == self.candidate:
            self.candidate_count += 1
        elif kind == "new":
            self.candidate = value
            self.candidate_count = 1
        else:
            self.candidate = None
            self.candidate_count = 0

        if self.candidate_count >= ACCEPT_COUNT:
            # the third equal new pointer is accepted and is not counted as invalid
            self.active = value
            self._enter(NORM)
            return None, True

        if self.state == NORM:
            if self.ndf_count >= NDF_LIMIT or self.invalid_count >= INVALID_LIMIT:
                self._enter(LOP)
                return None, False
            if self.ais_count >= AIS_LIMIT:
                self._enter(AIS)
                return None, False
            if kind == "increment":
                self.active = (self.active + 1) % SPE_BYTES
                self.spacing = 0
                return "increment", False
            if kind == "decrement":
                self.active = (self.active - 1) % SPE_BYTES
                self.spacing = 0
                return "decrement", False
            if kind == "ndf":
                self.active = value
                self.spacing = 0
                return "ndf", True
            return None, False

        if self.state == AIS:
            if kind == "ndf":
                self.active = value
                self.spacing = 0
                self._enter(NORM)
                return "ndf", True
            if self.invalid_count >= INVALID_LIMIT:
                self._enter(LOP)
            return None, False

        if self.ais_count >= AIS_LIMIT:
            self._enter(AIS)
        return None, False


class ConcatInterpreter:
    """one member of an STS-3c group: CONC, LOPC, AISC"""

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = LOPC
        self._restart_counts()

    def _restart_counts(self):
        self.ci_count = 0
        self.ais_count = 0
        self.other_count = 0

    def receive(self, h1, h2):
        """returns True when the member enters CONC"""
        nibble, value = pointer_fields(h1, h2)
        if h1 == 0xFF and h2 == 0xFF:
            kind = "ais"
        elif decode_ndf(nibble) == "enabled" and value == ALL_ONES:
            kind = "ci"
        else:
            kind = "other"
        self.ci_count = self.ci_count + 1 if kind == "ci" else 0
        self.ais_count = self.ais_count + 1 if kind == "ais" else 0
        self.other_count = self.other_count + 1 if kind == "other" else 0

        target = self.state
        if self.ci_count >= CI_LIMIT:
            target = CONC
        elif self.ais_count >= AIS_LIMIT:
            target = AISC
        elif self.other_count >= INVALID_LIMIT:
            target = LOPC
        if target != self.state:
            self.state = target
            self._restart_counts()
            return target == CONC
        return False


class IngressPort:
    """pointer interpreters and store writer of one ingress port, byte by byte in line order"""

    def __init__(self, concat=0, record=False):
        self.concat = concat
        self.received = [[] for _ in range(SLOTS)] if record else None
        self.interpreters = [self._interpreter(slot) for slot in range(SLOTS)]
        self.store = [[0] * STORE_BYTES for _ in range(SLOTS)]
        self.store_offset = [[None] * STORE_BYTES for _ in range(SLOTS)]
        self.write_pointer = [0] * SLOTS
        self.offset = [0] * SLOTS
        self.realign_count = [0] * SLOTS
        self.j1_stored = [False] * SLOTS
        self.frame_adjust = [None] * SLOTS
        self.last_write = [None] * SLOTS
        self.h1 = [0] * SLOTS
        self.events = []

    def _interpreter(self, slot):
        return ConcatInterpreter() if self.is_member(slot) else PointerInterpreter()

    # group roles
    def is_master(self, slot):
        return slot < 4 and bool(self.concat >> slot & 1)

    def is_member(self, slot):
        return slot >= 4 and bool(self.concat >> (slot % 4) & 1)

    def master_of(self, slot):
        return slot % 4 if self.is_member(slot) or self.is_master(slot) else slot

    def set_concat(self, concat):
        changed = self.concat ^ concat
        self.concat = concat
        for group in range(4):
            if changed >> group & 1:
                for slot in (group + 4, group + 8):
                    self.interpreters[slot] = self._interpreter(slot)
                for slot in (group, group + 4, group + 8):
                    self._count_realign(slot)

    def clear(self):
        for slot in range(SLOTS):
            self.interpreters[slot].reset()
            self._count_realign(slot)

    def loss_of_signal(self):
        for interpreter in self.interpreters:
            interpreter.reset()

    # host view
    def path_valid(self, slot):
        master = self.master_of(slot)
        if self.interpreters[master].state != NORM:
            return False
        if not self.is_master(master):
            return True
        return all(self.interpreters[member].state == CONC for member in (master + 4, master + 8))

    def alarm(self, slot):
        """LOP, AIS or None as the host sees the path; a group shows one state on all three paths"""
        master = self.master_of(slot)
        if self.is_master(master):
            states = [self.interpreters[path].state for path in (master, master + 4, master + 8)]
        else:
            states = [self.interpreters[slot].state]
        if any(state in (LOP, LOPC) for state in states):
            return LOP
        if any(state in (AIS, AISC) for state in states):
            return AIS
        return None

    def pointer_value(self, slot):
        return self.interpreters[self.master_of(slot)].active

    # line bytes
    def receive(self, row, column, slot, value):
        if column >= TOH_COLUMNS:
            self._spe_byte(slot, spe_position(row, column), value)
        elif row == POINTER_ROW and column == 0:
            self.h1[slot] = value
        elif row == POINTER_ROW and column == 1:
            self._pointer(slot, self.h1[slot], value)
        elif row == POINTER_ROW and column == 2:
            if self.frame_adjust[slot] == "decrement":
                self._write(slot, value)

    def receive_frame(self, frame):
        for index, value in enumerate(frame):
            self.receive(*byte_place(index), value)

    def _pointer(self, slot, h1, h2):
        interpreter = self.interpreters[slot]
        master = self.master_of(slot)
        if self.is_member(slot):
            self.frame_adjust[slot] = self.frame_adjust[master]
            if interpreter.receive(h1, h2):
                self._count_realign(slot)
                if self.path_valid(master):
                    self._realign(master)
            return
        event, realign = interpreter.receive(h1, h2)
        self.frame_adjust[slot] = event if event in ("increment", "decrement") else None
        if event:
            self.events.append((slot, event))
        if realign:
            self._realign(slot)

    def _realign(self, slot):
        # the next byte written takes its offset from the new pointer, so no byte before J1 keeps an old offset
        first = {"increment": 1, "decrement": -1}.get(self.frame_adjust[slot], 0)
        self.offset[slot] = (first - self.interpreters[slot].active) % SPE_BYTES
        self._count_realign(slot)

    def _count_realign(self, slot):
        self.realign_count[slot] += 1
        self.j1_stored[slot] = False

    def _spe_byte(self, slot, position, value):
        if not (position == 0 and self.frame_adjust[slot] == "increment"):
            self._write(slot, value)
        if position == 0 and self.path_valid(slot) and not self.is_member(slot):
            self._check_offset(slot)

    def _check_offset(self, slot):
        # after position 0, O is 784 - P whatever the justification, so a reframe that left O behind is caught here
        expected = (1 - self.pointer_value(slot)) % SPE_BYTES
        if self.offset[slot] != expected:
            self.offset[slot] = expected
            self._count_realign(slot)

    def _write(self, slot, value):
        if not self.path_valid(slot):
            self.j1_stored[slot] = False
            return
        if self.is_member(slot):
            # a member takes the address and offset that its master's byte of this column used
            address, offset = self.last_write[self.master_of(slot)]
        else:
            address = self.write_pointer[slot]
            offset = self.offset[slot]
        self.store[slot][address] = value
        self.store_offset[slot][address] = offset
        if self.received is not None:
            self.received[slot].append((value, offset))
        self.last_write[slot] = (address, offset)
        if offset == 0 and not self.is_member(slot):
            self.j1_stored[slot] = True
        self.write_pointer[slot] = (address + 1) % STORE_BYTES
        self.offset[slot] = (offset + 1) % SPE_BYTES


class SlotState:
    def __init__(self):
        self.read_pointer = 0
        self.pointer = 0
        self.spacing = 0
        self.recentre_pending = True
        self.store_owed = False
        self.role = "ais"
        self.source = None
        self.master = None
        self.frame_adjust = None
        self.sending_ais = True
        self.realign_seen = None
        self.last_read = None
        self.h1 = AIS_BYTE
        self.h2 = AIS_BYTE


class EgressLane:
    """pointer generator and egress frame of one lane, byte by byte in line order"""

    def __init__(self, ports, fill_low=FILL_LOW, fill_high=FILL_HIGH):
        self.ports = ports
        self.fill_low = fill_low
        self.fill_high = fill_high
        self.map = [None] * SLOTS
        self.shadow = [None] * SLOTS
        self.commit_pending = False
        self.slots = [SlotState() for _ in range(SLOTS)]
        self.events = []

    def write_map(self, slot, source):
        """source is (port, slot) or None for a disabled entry"""
        self.shadow[slot] = source

    def commit(self):
        self.commit_pending = True

    def restart(self):
        for state in self.slots:
            state.recentre_pending = True

    # roles at the frame boundary
    def _resolve(self):
        roles = [("ais", None, None)] * SLOTS
        for slot in range(4):
            entry = self.map[slot]
            if entry and self.ports[entry[0]].is_master(entry[1]):
                port, group = entry
                roles[slot] = ("master", entry, None)
                roles[slot + 4] = ("member", (port, group + 4), slot)
                roles[slot + 8] = ("member", (port, group + 8), slot)
        for slot in range(SLOTS):
            entry = self.map[slot]
            if roles[slot][0] != "ais" or entry is None:
                continue
            port = self.ports[entry[0]]
            if port.is_member(entry[1]) or port.is_master(entry[1]):
                continue
            roles[slot] = ("single", entry, None)
        return roles

    def _frame_start(self):
        if self.commit_pending:
            self.map = list(self.shadow)
            self.commit_pending = False
        for state, (role, source, master) in zip(self.slots, self._resolve()):
            if (role, source, master) != (state.role, state.source, state.master):
                state.recentre_pending = True
                state.realign_seen = None
            state.role, state.source, state.master = role, source, master

    def _fill(self, state):
        port, slot = state.source
        return (self.ports[port].write_pointer[slot] - state.read_pointer) % STORE_BYTES

    def _decide(self, index):
        state = self.slots[index]
        state.frame_adjust = None
        if state.role == "member":
            master = self.slots[state.master]
            state.sending_ais = master.sending_ais
            state.frame_adjust = master.frame_adjust
            state.h1, state.h2 = (AIS_BYTE, AIS_BYTE) if state.sending_ais else (CI_H1, CI_H2)
            return
        valid = state.role != "ais" and self.ports[state.source[0]].path_valid(state.source[1])
        if not valid:
            state.sending_ais = True
            state.recentre_pending = True
            state.store_owed = False
            state.h1, state.h2 = AIS_BYTE, AIS_BYTE
            return
        port, slot = state.source
        realigns = self.ports[port].realign_count[slot]
        if state.realign_seen != realigns:
            state.realign_seen = realigns
            state.recentre_pending = True
        state.sending_ais = False
        fill = self._fill(state)
        check = state.spacing
        state.spacing = min(state.spacing + 1, ADJUST_SPACING)
        if state.recentre_pending or fill <= UNDERFLOW or fill >= OVERFLOW:
            source_offset = self.ports[port].offset[slot]
            if 0 < source_offset <= FILL_CENTRE and not self.ports[port].j1_stored[slot]:
                # the byte at W - O would go out as J1 but was written before the realign, so wait a frame in AIS
                state.store_owed = state.store_owed or not state.recentre_pending
                state.sending_ais = True
                state.recentre_pending = True
                state.spacing = check
                state.h1, state.h2 = AIS_BYTE, AIS_BYTE
                return
            if not state.recentre_pending or state.store_owed:
                self.events.append((index, "store"))
            state.store_owed = False
            write_pointer = self.ports[port].write_pointer[slot]
            offset = (self.ports[port].offset[slot] - FILL_CENTRE) % SPE_BYTES
            state.read_pointer = (write_pointer - FILL_CENTRE) % STORE_BYTES
            state.pointer = (SPE_BYTES - offset) % SPE_BYTES
            state.spacing = 0
            state.recentre_pending = False
            state.h1, state.h2 = pointer_bytes(state.pointer, NDF_ENABLED)
            self.events.append((index, "ndf"))
            return
        state.h1, state.h2 = pointer_bytes(state.pointer)
        if check >= ADJUST_SPACING and fill < self.fill_low:
            state.frame_adjust = "increment"
            state.h1, state.h2 = pointer_bytes(state.pointer ^ I_BITS)
            state.pointer = (state.pointer + 1) % SPE_BYTES
        elif check >= ADJUST_SPACING and fill > self.fill_high:
            state.frame_adjust = "decrement"
            state.h1, state.h2 = pointer_bytes(state.pointer ^ D_BITS)
            state.pointer = (state.pointer - 1) % SPE_BYTES
        if state.frame_adjust:
            state.spacing = 0
            self.events.append((index, state.frame_adjust))

    def _read(self, index):
        state = self.slots[index]
        port, slot = state.source
        if state.role == "member":
            address = self.slots[state.master].last_read
        else:
            address = state.read_pointer
        state.last_read = address
        state.read_pointer = (address + 1) % STORE_BYTES
        return self.ports[port].store[slot][address]

    def send(self, row, column, slot):
        state = self.slots[slot]
        if row == 0 and column == 0 and slot == 0:
            self._frame_start()
        if column < TOH_COLUMNS:
            if row == 0:
                return (A1, A2, slot + 1)[column]
            if row != POINTER_ROW:
                return 0x00
            if column == 0:
                self._decide(slot)
                return state.h1
            if column == 1:
                return state.h2
            if state.sending_ais:
                return AIS_BYTE
            return self._read(slot) if state.frame_adjust == "decrement" else 0x00
        if state.sending_ais:
            return AIS_BYTE
        if spe_position(row, column) == 0 and state.frame_adjust == "increment":
            return STUFF_BYTE
        return self._read(slot)

    def send_frame(self):
        return [self.send(*byte_place(index)) for index in range(FRAME_BYTES)]


class PathSource:
    """transmitter of one STS-1 path: pointer actions per frame over a random payload"""

    def __init__(self, pointer=0, seed=1):
        self.pointer = pointer
        self.random = random.Random(seed)
        self.next_offset = (SPE_BYTES - pointer) % SPE_BYTES
        self.sent = []

    def _payload(self):
        value = self.random.randrange(256)
        self.sent.append((value, self.next_offset))
        self.next_offset = (self.next_offset + 1) % SPE_BYTES
        return value

    def window(self, action=None, value=None, member=False):
        """H1, H2, H3 and the 783 position bytes of one window (None at a stuff byte)"""
        if action == "ais":
            return AIS_BYTE, AIS_BYTE, AIS_BYTE, [AIS_BYTE] * SPE_BYTES
        h3 = 0x00
        if action == "ndf":
            self.pointer = value
            self.next_offset = (SPE_BYTES - value) % SPE_BYTES
            h1, h2 = pointer_bytes(value, NDF_ENABLED)
        elif action == "increment":
            h1, h2 = pointer_bytes(self.pointer ^ I_BITS)
            self.pointer = (self.pointer + 1) % SPE_BYTES
        elif action == "decrement":
            h1, h2 = pointer_bytes(self.pointer ^ D_BITS)
            self.pointer = (self.pointer - 1) % SPE_BYTES
            h3 = self._payload()
        else:
            h1, h2 = pointer_bytes(self.pointer)
        if member:
            h1, h2 = CI_H1, CI_H2
        positions = [None] * SPE_BYTES
        for position in range(SPE_BYTES):
            if not (position == 0 and action == "increment"):
                positions[position] = self._payload()
        return h1, h2, h3, positions


class LineSource:
    """an STS-12 line of twelve path sources, whose group members follow their master's actions"""

    def __init__(self, pointers, seed=1, concat=0):
        self.paths = [PathSource(pointers[slot], seed * 100 + slot) for slot in range(SLOTS)]
        self.members = {slot for slot in range(4, SLOTS) if concat >> (slot % 4) & 1}
        self.tail = [self.paths[slot].window(member=slot in self.members)[3] for slot in range(SLOTS)]

    def frame(self, actions=None):
        actions = actions or {}
        frame = [0] * FRAME_BYTES
        for slot, path in enumerate(self.paths):
            action = actions.get(slot % 4 if slot in self.members else slot)
            value = None
            if isinstance(action, tuple):
                action, value = action
            h1, h2, h3, positions = path.window(action, value, slot in self.members)
            for column, byte in ((0, h1), (1, h2), (2, h3)):
                frame[byte_index(POINTER_ROW, column, slot)] = byte
            for position in range(SPE_BYTES):
                step, row, column = position_place(position)
                # rows 0 to 2 carry the end of the previous window
                byte = self.tail[slot][position] if step else positions[position]
                frame[byte_index(row, column, slot)] = STUFF_BYTE if byte is None else byte
            self.tail[slot] = positions
        return frame


def run_line(port, lane, frames, lag):
    """ingress frames into port while the lane sends frames that start lag bytes later, returning whole frames"""
    sent = []
    current = []
    for step in range(len(frames) * FRAME_BYTES):
        frame_number, index = divmod(step, FRAME_BYTES)
        port.receive(*byte_place(index), frames[frame_number][index])
        if step >= lag:
            current.append(lane.send(*byte_place((step - lag) % FRAME_BYTES)))
            if len(current) == FRAME_BYTES:
                sent.append(current)
                current = []
    return sent


# case file for the bench
def _case_frames():
    """(H1, H2, note) per frame for one path leaving reset in LOP"""
    frames = []

    def normal(value, note="", ndf=NDF_NORMAL):
        frames.append((*pointer_bytes(value, ndf), note))

    def flipped(value, mask, note):
        frames.append((*pointer_bytes(value ^ mask), note))

    for note in ("acquire", "acquire", "acquire: third equal pointer"):
        normal(100, note)
    normal(100)
    flipped(100, I_BITS, "increment, five I bits")
    flipped(101, I_BITS, "increment one frame later, ignored")
    normal(101)
    normal(101)
    flipped(101, 0x2A8, "increment, four I bits")
    for _ in range(3):
        normal(102)
    flipped(102, 0x2A0, "increment, three I bits")
    for _ in range(3):
        normal(103)
    flipped(103, 0x154, "decrement, four D bits")
    for _ in range(3):
        normal(102)
    flipped(102, 0x154 | 0x200, "decrement, four D bits and one I bit")
    for _ in range(3):
        normal(101)
    flipped(101, 0x280, "two I bits only: no increment")
    normal(101)
    normal(300, "NDF", NDF_ENABLED)
    flipped(300, I_BITS, "increment one frame after NDF, ignored")
    normal(300)
    normal(300)
    normal(400, "NDF with one bit error", 0b1000)
    normal(400)
    normal(400, "NDF with two bit errors: invalid", 0b1111)
    normal(400, "normal NDF with one bit error", 0b0111)
    normal(500, "new pointer")
    normal(500, "new pointer")
    normal(400, "run broken")
    normal(500, "new pointer")
    normal(500, "new pointer")
    normal(500, "new pointer accepted")
    for note in ("AIS", "AIS", "AIS entered"):
        frames.append((AIS_BYTE, AIS_BYTE, note))
    normal(600, "NDF leaves AIS", NDF_ENABLED)
    for note in ("AIS", "AIS", "AIS entered"):
        frames.append((AIS_BYTE, AIS_BYTE, note))
    normal(650, "AIS exit")
    normal(650, "AIS exit")
    normal(650, "AIS exit: third equal pointer")
    for count in range(1, INVALID_LIMIT + 1):
        frames.append((*pointer_bytes(650, 0b0000), "invalid %d" % count))
    normal(700, "LOP exit")
    normal(700, "LOP exit")
    normal(700, "LOP exit: third equal pointer")
    for _ in range(3):
        normal(700)
    return frames


def case_lines():
    interpreter = PointerInterpreter()
    lines = ["// generated by model/ppx_model.py --write-cases: H1 H2 state increment decrement pointer"]
    for number, (h1, h2, note) in enumerate(_case_frames(), start=1):
        event, _ = interpreter.receive(h1, h2)
        state = STATE_CODE[interpreter.state]
        pointer = interpreter.active if interpreter.state == NORM else 0
        word = (h1 << 24) | (h2 << 16) | (state << 14)
        word |= (event == "increment") << 13 | (event == "decrement") << 12 | pointer
        comment = "  // %d %s" % (number, note) if note else "  // %d" % number
        lines.append("%08x%s" % (word, comment))
    return lines


def write_cases(path=CASE_FILE):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(case_lines()) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Kingfisher-PPX reference model")
    parser.add_argument("--write-cases", action="store_true", help="write tests/cases/pointer_frames.mem")
    arguments = parser.parse_args(argv)
    if arguments.write_cases:
        write_cases()
        print("wrote %s" % CASE_FILE)
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
