============================
Kingfisher-PPX specification
============================

Kingfisher-PPX is a dual STS-12/STM-4 pointer processor and STS-1 cross-connect in IHP SG13G2. Two
line framers feed it, one on each side of the board. Each ingress port carries 12 STS-1 paths, so
the chip re-times 24 paths through elastic stores and maps any of them to any of the 24 egress
slots, with STS-3c/AU-4 groups kept together. The core runs at 140 MHz at the slow corner (1.08 V,
125 C). The chip is one flat level named ``kingfisher`` with 69 pads around a square core that
holds six two-port SRAMs and about 31,000 cells. The cell count is an estimate until synthesis,
and the synthesized figure is measured in the run records.

What is seen at the pins and registers is specified in the Kingfisher-PPX interface document.
This document describes the design behind it and derives its main sizes and margins.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - name
     - what it is
   * - ``kingfisher``
     - the only sign-off level, the whole chip with pads, seal ring and fill
   * - ``kingfisher`` (module)
     - top RTL module with the pad instances and ``ppx_core``
   * - ``ppx_core``
     - all logic, the clock multiplexers, the reset synchronizers and the six SRAM wrappers

No partition is hardened. At this size the chip routes flat in one run, and a flat run times the
SRAM read paths without a model boundary.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 44

   * - clock
     - source
     - frequency
     - domain
   * - ``core_clk``
     - core_clk pad
     - 140 MHz
     - everything between the FIFOs, the SRAMs, the BIST and the host registers
   * - ``eg_clk``
     - eg_clk pad
     - 77.76 MHz
     - egress output registers, egress frame count and sys_fp
   * - ``w_in_clk``, ``e_in_clk``
     - w_in_clk, e_in_clk pads
     - 77.76 MHz +-20 ppm
     - ingress capture and the write side of the ingress FIFO
   * - ``spi_sclk``
     - spi_sclk pad
     - 10 MHz
     - SPI shift register
   * - ``w_out_clk``, ``e_out_clk``
     - output pads
     - 77.76 MHz
     - generated, eg_clk forwarded through its output pad

The five source clocks are mutually asynchronous. Setup uncertainty is 3% of each period (0.215 ns
on core_clk) and hold uncertainty is 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - all five at their functional rates
   * - mbist
     - 0
     - 0
     - as func, with the BIST started over SPI and owning the SRAMs' BIST ports
   * - shift
     - 1
     - 1
     - every domain root switched to the core_clk pad, 25 MHz

Scan capture (test_mode 1, scan_en 0) is used by the tester but is not a sign-off mode. A
``clock_mux`` at each domain root selects core_clk while test_mode is high. The reset synchronizers
are bypassed by test_mode, so rst_n drives the flops' resets directly in test.

Clock crossings
---------------

Every crossing uses one of the schemes below, and each synchronizer is the ``synchronizer``
wrapper (two flops).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - crossing
     - from, to
     - scheme
   * - ingress bytes and frame bit
     - line clock, core_clk
     - 8-deep asynchronous FIFO with Gray-coded pointers
   * - egress bytes
     - core_clk, eg_clk
     - 16-deep asynchronous FIFO, entries {epoch, frame_start, data}
   * - egress restart request
     - eg_clk, core_clk
     - toggle through a synchronizer
   * - SPI request and acknowledge
     - spi_sclk, core_clk
     - toggles through synchronizers, address and data held stable in a holding register
   * - spi_cs_n
     - pin, core_clk
     - synchronizer, arms the next frame
   * - resets
     - pin or soft reset, each domain
     - ``reset_sync``, asynchronous assertion and two-flop release
   * - sys_fp
     - pin, eg_clk
     - sampled by an input register on eg_clk (a synchronous input with a 5.0 ns budget)

Datapath
========

Bytes move from each ingress port through its pointer interpreter into the elastic stores, and
out through the interchange and the pointer generators to the egress ports.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - unit
     - count
     - clock
     - job
   * - ``ingress_port``
     - 2
     - line, core
     - capture at the pad, 8-deep FIFO into core_clk, frame position counter, marks H1, H2, H3
       and SPE bytes, loss-of-signal detector
   * - ``pointer_interpreter``
     - 2
     - core
     - time-shared over the 12 paths of a port with each path's state in flops
   * - ``store_writer``
     - 2
     - core
     - write pointer W and SPE offset O of each path, one store write per cycle at most
   * - ``bank_arbiter``, ``sram_bank``
     - 6
     - core
     - one macro each, write and read arbitration, capture registers, BIST stage
   * - ``tsi_map``
     - 1
     - core
     - connection map, shadow and active copies, switched at an egress frame boundary
   * - ``egress_sequencer``
     - 2
     - core
     - walks the egress frame, fetches words into one 32-bit buffer per slot, inserts TOH and the
       generated H1, H2, H3
   * - ``pointer_generator``
     - 2
     - core
     - time-shared over the 12 slots of a lane, read address, pointer, spacing and NDF per slot
   * - ``egress_port``
     - 2
     - core, eg_clk
     - 16-deep FIFO, frame count from sys_fp, flush and restart, output registers
   * - ``spi_slave``
     - 1
     - spi_sclk
     - SPI mode 0 shift register, request to the core by handshake
   * - ``host_regs``
     - 1
     - core
     - registers, alarm latches with masks, interrupt, BIST control and status
   * - ``event_counters``
     - 1
     - core
     - 120 saturating counters of COUNTER_WIDTH bits, clear on read
   * - ``mbist_controller``
     - 1
     - core
     - March C- on all six macros in parallel

The units are grouped into four boundary modules, ``ingress_side`` (one per port),
``egress_side`` (one per lane), ``sram_bank`` (one per macro, with ``mbist_controller`` beside
them) and ``host_side``. COUNTER_WIDTH is 12 in the chip and may be set from 12 to 24. It changes
the size of the counters and nothing else.

Each ingress port delivers at most one byte per core cycle and each egress lane produces at most
one byte per core cycle. Full line rate is 0.555 of that, and the spare cycles absorb bank
conflicts and let the egress sequencers run ahead of their FIFOs. An ingress port stops
delivering bytes only when its FIFO is empty. The ingress side never stalls, because every
store write is accepted in its cycle (see `Elastic store and banks`_).

Ingress port
------------

The data and frame pins are captured in the line clock domain by a flop at the pad and written
into the ingress FIFO on every line clock edge. In the core domain a position counter (row 0 to 8,
column 0 to 89, slot 0 to 11) is loaded to zero by a byte whose frame bit is set and otherwise
advances by one per byte. It marks H1, H2 and H3 (row 3, columns 0 to 2) and the SPE bytes (columns
3 to 89). A frame bit where the counter does not expect it simply reloads the counter. After LOS,
a soft reset or rst_n the counter counts no byte until the next frame bit. The other TOH bytes are
ignored.

An activity detector counts core cycles without a byte. After 64 such cycles it raises loss of
signal (LOS) for the port and puts all 12 of its paths into LOP at once, so a stopped line clock
never leaves stale data going out with valid pointers. LOS clears with the next byte, and the
paths then have to be acquired again.

Elastic store and banks
=======================

Each ingress path has a 256-byte elastic store. Ingress path p = port x 12 + slot (port 0 west,
port 1 east) lives in bank b = slot mod 6 at place {port, slot >= 6}, so bank b holds slots b and
b + 6 of both ports. The 8-bit word address is {place[1:0], byte_address[7:2]} and
byte_address[1:0] selects the byte lane. Port A of each macro writes one byte per access, with the
byte on all four lanes of A_DIN and A_BM enabling the 8 bits of one lane. Port B reads whole words.
The BIST uses the macro's own BIST pins.

The store writer keeps, for each path, W (8 bits, the address of the next byte to write) and O
(10 bits, the SPE offset of that byte, with J1 at offset 0). Every written byte is stored at W, and
then W and O advance (O modulo 783). The bytes written are every SPE-column byte of a valid path
except position 0 in a frame with an increment, and H3 in a frame with a decrement. Bytes of a path
that is not valid (LOP, AIS, LOS, or a group that is not valid) are not written and W stays, while
O still advances with every payload position.

When the J1 reference of a path moves (a realign, listed under `Pointer processing`_), O is loaded
from the new pointer P so that the next byte written carries its offset under the new pointer.
That byte is position 0 with offset (783 - P) mod 783, or position 1 in an increment frame, or H3
in a decrement frame. From then on O follows the pointer arithmetic, so the J1 byte is written with
offset 0 and every byte written since the realign has a consistent offset. Loading O only at the
J1 byte is not enough, because an egress slot that recentres between the realign and the J1 byte
would take its pointer from an old offset and keep it.

O is also held to the frame position. At position 0 of every frame of a valid master or single path
the writer compares O with the value that the active pointer gives, which after that position is
(784 - P) mod 783 whatever the frame's justification. When they differ, as after a frame bit that
reloaded the position counter, O is set to that value and the path realigns.

For each path the writer also keeps a flag that the byte of offset 0 has been written under the
current alignment. A realign, a load of O and a payload byte that is not written clear it. The
egress uses it to keep bytes written before a realign out of a new SPE.

Bank arbitration
----------------

A bank takes writes from both ingress ports. When both write in one cycle the west byte is
written and the east byte waits one cycle in a one-entry buffer. A port writes a given bank at
most once in six bytes, because slots b and b + 6 are six bytes apart in the interleave, so the
buffer is always empty before it is needed again and no byte is lost.

Reads come from the two egress lanes, one request per lane per cycle at most. Each lane has a
request buffer in the bank. When both lanes wait they are served in turn, and ``rd_full`` tells a
lane that its buffer is occupied. A read of the word that port A writes in the same cycle is
deferred one cycle, because the macro has no collision handling, and then returns the new word.
Read data is captured in a register at the macro pins and returned with the slot tag of the
request. The latency is not fixed and is about 4 to 7 cycles. While the BIST owns a bank, its functional writes are
dropped and its reads are answered with the usual latency and an error flag instead of data.

Pointer processing
==================

Each ingress port has one pointer interpreter, time-shared over its 12 paths, with the state of
every path in flops. It follows G.783 and GR-253. A path leaves reset in LOP. The interpreter
classifies the H1 and H2 bytes of each frame as one indication and then applies the transitions
below. Every count below is of consecutive frames, and any other indication restarts it. Every
count restarts when the state changes, except the count of NDF enabled, so an NDF that takes a path
from AIS to NORM is the first of the eight that lead to LOP. An indication that has no row in the
table changes nothing else, so an NDF enabled in LOP is not accepted.

.. list-table:: Indications of a path that is not a group member
   :header-rows: 1
   :widths: 22 78

   * - indication
     - H1 and H2
   * - AIS
     - H1 = H2 = 0xFF
   * - NDF enabled
     - NDF within one bit of 1001 and P in 0..782
   * - normal
     - NDF within one bit of 0110, in NORM, P equal to the active pointer
   * - increment
     - NDF normal, in NORM, at least 3 of the 5 I bits inverted against the active pointer and
       fewer than 3 D bits, at least three frames after the last adjustment or accepted NDF
   * - decrement
     - as increment with the roles of I and D exchanged
   * - new
     - NDF normal, P in 0..782, and none of the above
   * - invalid
     - anything else, including an NDF that decodes to neither value and an NDF enabled or new
       pointer with P above 782

The S bits are ignored. "Too soon" means that fewer than three frames lie between the previous
increment, decrement or accepted NDF and this frame, so adjustments are accepted in frames n and
n + 4 at the closest. A pattern of inverted I or D bits that comes too soon is a new pointer when P
is in 0..782, and three equal ones are accepted.

.. list-table:: Transitions of a path that is not a group member
   :header-rows: 1
   :widths: 14 56 30

   * - state
     - event
     - result
   * - NORM
     - increment or decrement
     - active pointer +1 or -1 (modulo 783), counter event
   * - NORM
     - NDF enabled
     - new pointer accepted at once, NDF counter event, realign
   * - NORM
     - third equal new pointer
     - pointer accepted, realign
   * - NORM
     - 8 invalid (a new pointer that is not accepted counts as invalid)
     - LOP
   * - NORM
     - 8 NDF enabled (the eighth is not accepted)
     - LOP
   * - NORM
     - 3 AIS
     - AIS
   * - LOP
     - third equal new pointer
     - NORM, realign
   * - LOP
     - 3 AIS
     - AIS
   * - AIS
     - third equal new pointer
     - NORM, realign
   * - AIS
     - one NDF enabled
     - NORM, NDF counter event, realign
   * - AIS
     - 8 invalid (new pointers included)
     - LOP

A frame that is the third equal new pointer is accepted and does not count as invalid, even when
it ends a run of eight. An increment means that the byte at position 0 of that frame is a stuff
byte and J1 is at P + 1 from that frame on. A decrement means that H3 carries the SPE byte before
position 0 and J1 is at P - 1. The pointer received in frame n applies to the SPE positions that
start in row 3 of frame n.

STS-3c/AU-4 groups
------------------

When CONCAT bit k of a port is set, slots k, k + 4 and k + 8 of that port form a group with
master k. The master is interpreted as above. Each member has its own state, CONC, LOPC or AISC,
and leaves reset in LOPC. Its indications are the concatenation indication (NDF within one bit of
1001 and P = 0x3FF), AIS, and anything else.

.. list-table:: Transitions of a group member
   :header-rows: 1
   :widths: 30 70

   * - event
     - result
   * - concatenation indication in CONC
     - stays in CONC
   * - 8 others
     - LOPC (from CONC or AISC)
   * - 3 AIS
     - AISC (from CONC or LOPC)
   * - 3 concatenation indications
     - CONC (from LOPC or AISC), realign

The group is valid when the master is in NORM and both members are in CONC. Members take the
master's pointer, justification and J1, and a member's byte of an SPE column (or of H3) is written
at the store address that the master's byte of that column used, so W and O of a member always
equal the master's. The master's byte of a column always arrives first. A master whose group
becomes valid realigns. The host sees the group's state on all three paths: LOP when any of them
is in LOP or LOPC, else AIS when any is in AIS or AISC, else valid. A change of CONCAT bit k restarts slots k + 4 and k + 8 in LOPC (bit
set) or LOP (bit cleared) and realigns all three.

Realign, LOS and clear
----------------------

A path realigns when a new pointer is accepted (NDF or three equal new pointers), when it enters
NORM or CONC from another state, when its group becomes valid, when the CONCAT bit of its STS-3
changes, when its side's soft reset ends, and when the writer finds O out of step with the pointer
at position 0. A realign sets recentre pending in every egress slot
that the path feeds. LOS and a soft reset put every path of the side in LOP (members in LOPC).

Counter events are one per cycle at most per port: increment, decrement and accepted NDF of a
master or single path. Members produce none.

Interchange and groups
======================

The map holds one entry per egress slot s = lane x 12 + slot (enable, ingress port, ingress slot).
The host writes a shadow copy and requests a switch. Each lane copies the shadow into its active
copy at its next ``frame_start``, the point where its sequencer begins an egress frame, so all 12
slots of a lane switch together at a frame boundary. Broadcast is allowed, and every egress slot
has its own read address and fill.

An egress slot s < 4 that maps an ingress group master (slot k < 4 with CONCAT bit k of its port
set) makes s, s + 4 and s + 8 an egress group that carries paths k, k + 4 and k + 8 of that port.
The entries of s + 4 and s + 8 are then ignored. The master slot decides the read address, the
pointer and every justification for the group. The members send the concatenation indication
(H1 = 0x93, H2 = 0xFF) and read, in each column, the same store address as the master, whose byte
comes first.

A slot sends path AIS when its entry is disabled, when its source path is not valid, when it maps
a group member, or when it maps a group master from a slot that is not an egress group position
(s >= 4).

Egress pointer generation
=========================

Each lane has one pointer generator, time-shared over its 12 slots. A slot's state is its read
address R (8 bits), its outgoing pointer P, its spacing (the number of frames without a
justification or NDF since the last one, saturating at 3), recentre pending and AIS. The decision
is taken at the slot's H1 for single and master slots, with fill = W[source] - R (mod 256).

#. Recentre, if recentre pending is set, or on underflow (fill <= 8), or on overflow
   (fill >= 248). R = W - 128, o = (O[source] - 128) mod 783, P = (783 - o) mod 783, NDF 1001 is
   sent with P, and the spacing restarts at 0. Members follow. An underflow or overflow of a slot
   that was already carrying its source raises a store event. When O[source] is 1 to 128, the byte
   sent as J1 is the one at W - O[source], already in the store. If the source's offset-0 flag is
   clear, that byte was written before the last realign, so the slot sends path AIS in this frame
   instead, keeps recentre pending and recentres at its next H1. A store event that the held
   decision owed is raised by that recentre.
#. Otherwise, if the spacing is at least 3 and fill < fill_low, increment. The pointer is sent with
   its I bits inverted, position 0 carries a stuff byte, and P + 1 applies from this frame.
#. Otherwise, if the spacing is at least 3 and fill > fill_high, decrement. The pointer is sent
   with its D bits inverted, H3 carries the next SPE byte, and P - 1 applies from this frame.

The spacing rule gives at most one justification in any four frames. Recentre pending is set by a
map change of the slot, a realign of its source path, the source becoming valid, a word that was
missing or came back with an error, an egress restart (all slots), and the end of a soft reset.
Each SPE byte sent advances R. The value of a stuff byte is not defined.

Egress frame and alignment
==========================

The sequencer of a lane walks the egress frame in line order, one byte per core cycle when it may
advance. It produces the TOH bytes, the H1, H2 and H3 from the generator, path AIS, and SPE bytes
from a 32-bit word buffer per slot. The buffer holds the word that contains R. After the last byte
of a word is read the next word is requested, and after a recentre the word at R is requested.
Requests go to the bank of the source path with the slot as tag, one request per lane per cycle,
and a slot has at most one request outstanding. The responses of the six banks are registered once
at the lane before use.

The sequencer stalls when the egress FIFO is full, when the byte to send needs a word that was
requested and has not returned, or when a slot must request a word from a busy bank. A bank is
busy for a lane while the lane's last request to it is on its way (``rd_valid``) or waits in the
bank's request register (``rd_full``), so a lane can ask one bank for a word once in three cycles.
A request that falls due in TOH column 0 or 1, which needs no word, does not stall the walk when
its bank is busy. It stays due and is tried again at the slot's next visit. Column 2 is the last
visit before the slot needs the word at R, and there the walk stalls until the bank is free. After
a recentre every slot of the lane wants its word at once, and when the slots share a bank (one path
on many slots) their requests spread over the three TOH columns of row 3 instead of holding the H1
column for three cycles a slot.

The sequencer never waits for a word that was not requested. It then sends 0xFF for that byte and
sets recentre pending, so the slot recentres with NDF at its next H1. A response with the error
flag does the same. This keeps the lane running while the BIST owns a bank.

The egress port counts the egress frame (0 to 9719) in the eg_clk domain from sys_fp. The FIFO
entries are {epoch, frame_start, data}. The first byte of each frame leaves the output register a
fixed number L of eg_clk cycles after the eg_clk edge that samples sys_fp high, with L at most 12.
Before the first sys_fp the egress runs free. A missing sys_fp changes nothing, and the count runs
on. The port flushes its FIFO and requests a restart from the core in three cases.

* sys_fp comes where the count does not expect it.
* The entry at the head does not carry frame_start when the count is at frame start, or carries it
  elsewhere.
* The FIFO is empty when a byte is due.

On a restart request the core toggles the epoch bit and restarts the frame at byte 0, and the
port ignores every entry with the old epoch, frame_start flags included. The restart sets
recentre pending in all slots of the lane and raises an align event for the host.

Three faults found in review are closed by these rules. An STS-3c group's three slots always read
the same column, because a member takes the master's address in every column and a recentre of any
member recentres the group at one address chosen by the master. A lane cannot stay late after a
BIST run, because the sequencer does not wait for words that were never requested and the port
restarts on an empty FIFO or a misplaced start flag. A stale start flag cannot be taken for a
restarted frame, because it carries the old epoch.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 26

   * - reset
     - scope
     - minimum
     - set by
   * - rst_n (pin)
     - whole chip, every domain, SPI logic asynchronously
     - 1 us
     - the flops' asynchronous reset and the two-flop release in each domain
   * - CONTROL[0], CONTROL[1]
     - one side: its ingress port (both clocks), interpreter, writer, egress lane (both clocks),
       its counters
     - 1 us
     - the reset synchronizers of the line and egress clocks and both sides of both FIFOs
   * - spi_cs_n high
     - SPI shift register and bit counter
     - 200 ns
     - the core seeing spi_cs_n high and finishing the last request

Every flop is reset asynchronously, except the egress sequencers' response data and slot buffers,
which flags that are reset qualify. A reset takes effect at once, and the minimum length is set by
the release. A reset synchronizer needs two edges of its own clock, which is 26 ns on a line or
egress clock. The 1 us minimum is about 77 periods of the line and egress clocks, 140 core cycles
and 10 spi_sclk periods, which covers every synchronizer, both sides of each FIFO and the
request handshakes with margin. A soft reset is set by one SPI write and cleared by another, so
it lasts at least one 64-bit frame (6.4 us at 10 MHz) and always meets its minimum. The 200 ns
between SPI frames is 28 core cycles. It covers the spi_cs_n synchronizer (3 cycles) and the
request, access and acknowledge of the frame before.

The soft reset reaches the line and egress clock domains through their own ``reset_sync``, and the
core-domain logic of the side through the synchronous ``clear`` input. rst_n alone resets the host
registers, the map and the counters' values.

While a side is in reset its ingress drops every byte, its egress sends all-zero data with
out_frame low (out_clk keeps running), its paths read as LOP and its counters do not count. When
the reset ends, every path of the side is in LOP, every egress slot of the side has recentre
pending, and the egress port takes its frame count again from the next sys_fp. No port accepts a transfer while the logic
behind it is in reset. The SPI slave accepts a frame only after spi_cs_n has been seen high by the
core since rst_n was released.

BIST and scan
=============

One ``mbist_controller`` runs March C- on all six macros in parallel at 140 MHz, one operation per
cycle and without overlap, through the macros' own BIST ports and BIST_EN. No test multiplexer
stands in a functional path to a macro.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - element
     - operations
     - ports
   * - 1
     - {w0}
     - write on B
   * - 2
     - up {r0, w1}
     - read on B, write on A
   * - 3
     - up {r1, w0}
     - read on B, write on A
   * - 4
     - down {r0, w1}
     - read on B, write on A
   * - 5
     - down {r1, w0}
     - read on B, write on A
   * - 6
     - {r0}
     - read on A

Both ports are read and written. The read of an address and the write of the next are never in the
same cycle, because such an overlap misses a coupling fault between neighbouring words. The
controller broadcasts each step to a register stage beside every macro, and each bank compares its
captured read word and keeps a sticky fail bit. The run is started and cleared over SPI, and a
start or clear while it runs is ignored. The results are one pass or fail bit per macro, running,
done and fail in the BIST register, and bist_done and bist_fail on the pins.

The macro forbids any access in the cycle before and the cycle after a change of A_BIST_EN or
B_BIST_EN. From one cycle before to one cycle after each change every arbiter holds functional MEN
low and empties its write buffer, and the controller holds BIST_MEN low. While the BIST runs,
functional writes are dropped and reads are answered with the error flag. The run destroys the
stores' contents, so traffic is lost for its duration, and every slot that saw an error recentres
with NDF afterwards. A slot's SPE bytes are undefined from the BIST start to the end of the egress
frame in which it recentres.

Scan is full outside the macros, in eight chains of lengths within 10% of each other. Chains 0
to 3 enter on w_in_data[3:0] and leave on w_out_data[3:0], chains 4 to 7 enter on e_in_data[3:0]
and leave on e_out_data[3:0]. The egress data pads [3:0] carry the chain ends while test_mode and
scan_en are both high. A chain that crosses from one clock tree to another gets a lockup latch, and
no chain ends on a synchronizer's first stage. Clock gates are ``clock_gate`` wrappers around
sg13g2_slgcp_1 with their test enable on scan_en, so every gate is open while the chains shift and the
functional enable controls it in capture and in mbist. A chain takes a gated register as part of the
tree ahead of its gate.

Clock gating
============

Register groups that are idle in most cycles are clocked through a ``clock_gate`` of their own, 16 to
64 registers to a gate. Each gate's enable is the OR of every condition that loads any register of its
group, and of reset held low, so a gated register holds exactly when its ungated form would have kept
its value. Gated registers keep their asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - unit
     - gates
     - registers
     - enable of each gate
   * - event counters
     - 49
     - 1,503
     - an event on the path, a host read-clear of one of its counters; the read registers on a read
   * - host registers
     - 5
     - 226
     - a host write to the group, the hardware set terms of the alarm latches, the pulses falling
   * - TSI map
     - 7
     - 312
     - a host write to the shadow slots, a map switch at the egress frame boundary
   * - BIST controller
     - 1
     - 41
     - start, clear, any phase other than IDLE, a BIST step pending
   * - pointer interpreter
     - 15 per port
     - 528 per port
     - the slot's pointer word, a forced LOP (clear or loss of signal), a regrouping; H1 of a slot
       in the group of four
   * - store writer
     - 12 per port
     - 216 per port
     - a byte of the path, its J1 load at realignment
   * - egress sequencer
     - 12 per lane
     - 384 per lane
     - a response for the slot that is neither discarded nor in error
   * - pointer generator
     - 12 per lane
     - 276 per lane
     - the slot's decision and its slot select, both registered a cycle ahead of the load

Synchronizers and reset synchronizers, FIFO pointers and entries, the macro capture registers, the
arbiters and bank BIST stages, the egress output registers, the SPI slave and registers that load in
most cycles stay on the free clock. No macro clock pin is behind a gate. The pointer generator's
centring, cause and running flags, which load on a map change, a realign, a read error, a clear or a
restart, stay on the free clock, since those loads cannot be known a cycle ahead.

The chains are stitched after global placement. Each chain covers one of eight bands of equal
register count, four in the west half of the core and four in the east, running out from its pads
along the lower half of its band and back along the upper half, and it takes each clock tree as
one group. No group ends on a synchronizer stage, so no first stage drives a lockup latch or a
scan-out pad. Each chain head takes its scan input through a chain of six delay cells (about
3.3 ns at the slow corner and 1.35 ns at the fast one), because the tester's input hold is 0 ns and
the head's clock arrives up to 2.0 ns after the clock pad. While it shifts, the tester holds
test_mode, scan_en, rst_n and spi_cs_n high and clocks core_clk at 25 MHz.

While test_mode and scan_en are both high, each bank holds functional MEN, BIST_MEN and BIST_EN of
its macro low, so shifting cannot write a macro. The functional pins of the macros are tested by
RAM-sequential scan patterns that write through port A and read through port B (document
*RAM-sequential macro test*).

Floorplan
=========

The die is pad-limited. The pad ring has 69 pads of 80 um by 180 um, the west and east sides hold
24 pads each, and the pad rows start 140 um inside the die edge. Each forwarded-clock pad sits in
the middle of its own data group, and a side's ingress group lies next to its egress group.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - side
     - pads
   * - west (24)
     - w_in_data[7:0], w_in_frame, w_in_clk, w_out_data[7:0], w_out_frame, w_out_clk, one VDD and
       VSS pair, one IOVDD and IOVSS pair
   * - east (24)
     - the same with e_in and e_out
   * - south (17)
     - core_clk, eg_clk, sys_fp, rst_n, spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq_n, test_mode,
       scan_en, bist_done, bist_fail, one VDD and VSS pair, one IOVDD and IOVSS pair
   * - north (4)
     - one VDD and VSS pair, one IOVDD and IOVSS pair

The core is square and centred in the ring. The space between them carries the core power ring and
the pad-to-core nets and is filled. The six macros form one column in the middle of the core in
three back-to-back pairs, banks 0 to 5 from the bottom. The lower macro of a pair is R0 with its
pins facing south and the upper is MX with its pins facing north. Four horizontal channels face
the pin edges, below bank 0, between banks 1 and 2, between banks 3 and 4, and above bank 5. Each
channel holds its banks' arbiters, capture registers and BIST stages.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - region
     - contents
   * - west of the column
     - west ingress port and interpreter, west writer, west egress lane, their counters
   * - east of the column
     - the same for the east side, clear of the keep-out
   * - channel below bank 0
     - host_regs, spi_slave, tsi_map, mbist_controller, clock multiplexers, reset synchronizers
   * - north-east corner
     - 250 x 250 um keep-out for the process monitor, with no cells and no Metal1 to Metal5 shapes

The column follows the connectivity of the data flow. Every bank is written by both ingress sides
and read by both egress lanes, so a central column puts every bank equally far from both sides,
and each side's logic sits beside its own pads. This ordering by connectivity and wire length is
the approach of the block floorplanning literature, for example *Heurísticas para o floorplanning
de circuitos VLSI como um problema de empacotamento de retângulos flexíveis* (L. L. Pavanello,
UNESP Bauru, 2022).

Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4 over their whole height, so
only horizontal Metal5 crosses the column. Read data reaches the lanes through the channels, and
nets between channels, such as the BIST broadcast and the host and map nets, run north and south
through the side regions, where their tracks are budgeted.

Power grid
==========

A core ring on TopMetal1 and TopMetal2 is fed from the four core supply pad pairs, one pair on each
side. TopMetal1 and TopMetal2 straps cover the core, and the Metal1 rails are tied to TopMetal1 by
via stacks, because horizontal Metal5 straps cannot tie the horizontal Metal1 rails. Metal5 straps
form the macro grid, crossing each macro's Metal4 supply pins and tying them up to TopMetal1.
TopMetal1 and TopMetal2 may cross the keep-out.

Static IR drop must stay within 3% of the supply on each rail, fed from the pads, at the power of
the workload run. The BIST keeps twelve macro ports busy every cycle, while the workload gives each
bank about 0.2 accesses a cycle, so the BIST run's power is measured too, and the drop is also
checked at that power if it is higher. Both powers and the drop are measured in the run records.

Sizes and margins
=================

Die
---

A west or east side holds 24 pads of 80 um between two 180 um corner cells, inside the 140 um of
bond pad and seal ring at each end. A 5 um I/O filler (sg13g2_Filler1000) stands beside each of the
four supply pads of the side, where a supply pad would otherwise abut another pad.

   die = 2 x 140 + 2 x 180 + 24 x 80 + 4 x 5 = 2,580 um

The area inside the pad ring is 2,580 - 2 x (140 + 180) = 1,940 um on a side. The south side uses
17 pads (1,360 um) of it and the north side 4.

Core
----

The core is square, at 53% utilization of the area left after the macros, their halos and the
keep-out. Each back-to-back pair of 702.83 x 136.97 um macros, with a gap g between them and a halo
h all round, is a block of (702.83 + 2h) x (273.94 + g + 2h) um. With the cell area A measured at
synthesis the side is

   side = sqrt(3 x (702.83 + 2h) x (273.94 + g + 2h) + 62,500 + A / 0.53) um

The macros alone take 577,600 um² and the keep-out 62,500 um². At the planned size the side is
about 1.5 mm, which leaves about 220 um on each side inside the pad ring for the core ring and the
pad-to-core nets. The side is fixed at RTL freeze from the synthesized cell area. The floorplan
script prints h, g, A and the side, and the figures are in the run records.

SRAM read budget
----------------

Read data is captured in a flop at the macro pins. The macro clock pins are advanced about 1.0 ns
at the slow corner against the register clocks (see `Macro hold advance`_), so the read path has a
period plus the advance.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item (slow corner)
     - ns
   * - period
     - 7.143
   * - clock advance of the macro
     - +1.0
   * - setup uncertainty
     - -0.215
   * - B_DOUT access (5.25 to 5.43 ns in the macro's tables)
     - -5.3
   * - capture flop setup
     - about -0.3
   * - left for the wire from the pin to the capture flop
     - about 2.3

Only the capture flop may sit on this path, and nothing else uses B_DOUT. The access figure comes
from the kit's Liberty tables for the macro and is an estimate until extracted timing is measured.
The macro inputs lose the advance on setup and keep about 3 ns after the arbiter logic.

Macro hold advance
------------------

The macro inputs need 1.02 ns of hold on data and mask and 0.89 ns on address at typical slews at
the slow corner, and up to 1.20 ns and 1.38 ns in the tables. The launching flop's clock-to-output
is about 0.35 ns. Without an advance the hold slack would be about 0.35 - 1.02 - 0.05 = -0.72 ns on
about 1,400 inputs. All four clock pins of each macro (A_CLK, B_CLK, A_BIST_CLK, B_BIST_CLK) take
core_clk from a short branch near the root, about 1.0 ns ahead of the register sinks at the slow
corner. The slack is then about +0.28 ns at the slow corner and +0.19 ns at the fast corner (0.38
ns of hold) at typical slews. Where the advance falls short at a corner or slew, hold buffers make
up the rest, and they are counted in the size.

Egress output window
--------------------

Egress data leaves on the rising edge of eg_clk and the forwarded clock is eg_clk itself, not
inverted, so the receiver samples each byte on the following edge. Data and clock use the same 16
mA output pad, about 4.5 ns into 10 pF at the slow corner, so the pad delays largely cancel.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - ns
   * - eg_clk period
     - 12.86
   * - output delay at the receiver
     - -5.8
   * - setup uncertainty
     - -0.386
   * - setup window
     - 6.67
   * - hold delay ahead of the data pads, slow corner
     - about -3.3
   * - left for the output flop and the difference between the pads' edges
     - about 3.4

The 1.0 ns hold at the receiver, with 50 ps of uncertainty, needs the data to trail the forwarded
clock at the fast corner, where the clock pad's rising edge is slower than the data pad's falling
edge and shared clock buffers earn no credit. The delay is sized at about 1.5 ns at the fast corner
and checked at the slow corner, where it grows to about 3.3 ns. About 2 ns of setup slack is
expected to remain after the output flop and the pads' edges, and the measured slack at both
corners is in the run records.

SPI MISO window
---------------

MISO changes after the rising edge of spi_sclk on which the master sampled the previous bit, so it
has a whole period to the next sampling edge. It uses a 16 mA pad.

   100 - 40 (output delay) - 3 (uncertainty) = 57 ns

The clock pad, the clock tree, the flop and the output pad take about 6.8 ns of it. A launch on the
falling edge would leave 50 - 40 - 3 - 6.8 = 0.2 ns.

Egress alignment budget
-----------------------

L is counted from the eg_clk edge that samples sys_fp high to the first byte of that frame in the
output register. In steady state the byte is waiting at the head of the FIFO. After a restart the
round trip must fit in L, because the restarted frame's first byte must be at the head by then.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - stage after a restart
     - eg_clk cycles
   * - sys_fp input register and count compare, flush, restart toggle
     - 2
   * - restart toggle through the core synchronizer (up to 3 core cycles)
     - about 1.7
   * - sequencer restart and first FIFO write (about 2 core cycles)
     - about 1.1
   * - FIFO write pointer through the eg_clk synchronizer
     - 2 to 3
   * - head read and output register
     - 2
   * - round trip
     - about 9 to 11

The round trip fits in 12 cycles only because the FIFO is flushed, so no stale byte has to drain
first. L is fixed by the egress port's pipeline at the round trip or more, and the measured figure
(egress_alignment_cycles) is in the run records.

BIST cycle count
----------------

March C- takes 10 operations on each of 256 words, one operation per cycle, so 2,560 cycles. The
entry handover (BIST_EN raised with quiet cycles before and after), the exit handover, the
broadcast register stage and the compare pipeline add a few cycles each. The bound is 3,000 core
cycles from the start to done, and the measured count (bist_cycles) is in the run records.

Store size against the clock tolerance
--------------------------------------

An STS-1 SPE carries 783 x 8,000 = 6.264 million bytes a second. A 20 ppm offset between an
ingress clock and eg_clk moves the fill by 125 bytes a second, one byte in 64 frames. The
generator can move the fill by one byte in four frames (2,000 bytes a second, 320 ppm), so it
follows the drift and any legal run of ingress adjustments with the fill within a few bytes of a
threshold. After a recentre the fill is 128. The thresholds (96 and 160 at reset) leave 88 bytes
to underflow (8) and to overflow (248). Within a frame the fill moves by a few bytes with the TOH
gaps of both frames. With no justification at all the store would absorb the 20 ppm drift for
about 120 x 64 = 7,680 frames (0.96 s). The word lookahead of the sequencer needs the word at R to
be complete when it is requested, which the 8-byte underflow bound keeps.

Bank load
---------

A bank holds four paths. Each writes 783 bytes a frame (784 with a decrement), so a bank takes
4 x 6.264 = 25.1 million writes a second, 0.18 writes per core cycle. A slot reads 783 / 4 = 196
words a frame, 1.57 million a second. With one slot per path a bank serves four slots, 0.045 reads
per core cycle, and even with all 24 egress slots reading paths of one bank it sees 0.27 reads per
cycle. Writes and reads use separate ports, and each has more than three times the capacity it
needs. The east write buffer and the read deferral each cost one cycle at most. A lane is limited
by its own request spacing to a bank rather than by the bank (see `Egress frame and alignment`_).

Line rate
---------

A port carries 9,720 bytes per 125 us frame, 77.76 million bytes a second, which is 0.555 bytes
per core cycle at 140 MHz. The capacity, at least 0.99 bytes per core cycle per port, is the lower
of two figures. The bench measures the ingress ports with their line clocks at the core clock's
period (1.0). The case bench's capacity run measures the egress lanes with the line and egress
clocks at a given fraction of the core clock's rate, the load. It takes eight maps from reset: one
path on every slot (two paths in turn), the four paths of one bank on every slot, four crowded maps
in which runs of four slots carry the four paths of one bank in different orders, and a shuffled
map. In each map the paths are acquired, groups of the mapped paths take NDF in four different
frames, the map is switched to another of its kind, and sys_fp is moved. A load is carried when no
lane restarts except on the moved sys_fp, every byte is right, and every slot carries its path again
after each of these events.

The egress lanes fall short of the bound, and carry 0.65 of a byte per core cycle under every map
of the run at every placement of its events that was run. The run places its events at phase 0 or
draws them from a seed: both sys_fp bytes, every pointer, one increment or decrement on each path
after acquisition, and each NDF's frame, paths and target. Slots that recentre in one frame start
their read addresses together, so the slots of a lane ask for their next words in the same SPE
column, every fourth column. A lane asks one bank for a word at most once in three cycles (see
`Egress frame and alignment`_), so when all 12 slots of a lane read one bank, as with one path or
the four paths of one bank on every slot, the walk stalls for about 22 cycles in every 48 bytes,
48 bytes in 70 cycles or 0.69 of a byte a cycle. How much of that the FIFO absorbs in the frame of
the recentre depends on where the recentre falls against the FIFO fill and against the other lane's
requests to the same bank, and an increment or decrement before the NDF moves the path's bytes in
the store by one and with them that phase. At 0.66 and above the FIFO runs empty at some
placements with one path on every slot, and since a restart recentres every slot again, the lane
restarts (record *Egress capacity at every phase*). The crowded maps alone are carried at 0.72 and
the shuffled map at 0.79 at phase 0. At the rated 0.555 the lanes keep up under every map. A
four-entry request queue per lane in each bank carried 0.99 in an earlier run that measured settled frames only, but it adds about 54,000 um2 of cells,
which takes the placed utilization from 53.9% to 56.5%, outside the floorplan's 53 +- 1.

Verification
============

The Python reference model (model/ppx_model.py) implements the line format, the pointer
interpreter, the store writer, the pointer generator and the egress frame as specified here, and
tests/test_model.py checks it against cases worked by hand. The model also writes the pointer case
file tests/cases/pointer_frames.mem that the testbench replays. The testbench is written from this
document and the interface document by an engineer other than the RTL's author, and prints the
figures below.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - figure
     - run
     - bound
   * - port_bytes_per_cycle
     - capacity, both ingress clocks at the core clock's period
     - at least 0.99
   * - line_bytes_per_cycle
     - workload, both ports at line rate, all 24 slots mapped
     - at least 0.555
   * - egress_alignment_cycles
     - every run that sees sys_fp, the largest count
     - at most 12
   * - bist_cycles
     - BIST run, core cycles from start to done
     - at most 3,000

Two further benches run in CI. The case bench's capacity run is described under `Line rate`_, and
``make egress-capacity`` runs it at 0.99 at phase 0, and at the listed figure and 0.01 above it at
phase 0 and five seeds; the figure must pass at all six placements and the load above it fail at one. A unit bench of the pointer interpreter (``make unit-benches``)
drives pointer words at its pins and checks the counts across changes of state, the new pointers
that come as too-soon increment or decrement patterns, NDF enabled words with P above 782 and every
value of the SS bits. A chip bench of its own (``make chip-cases``) checks, at
the pins, that the first J1 after an egress NDF that follows a realign is the J1 that the source
carried, at four decision phases on the west and one on the east, and that after a reframe with
unchanged pointers on either side every slot of that side carries its bytes at the pointer's offsets
again within three frames, the east one with an STS-3c group among its paths. Its broadcast case
puts one path on the 12 slots of one lane and then on all 24 slots, at the rated clocks, and
realigns that path 24 times (NDF and three equal new pointers in turn, and after a map switch and
a moved sys_fp). Every slot it feeds must recentre, every byte is judged, and no lane may restart.

Utilization, the keep-out, pin sides, macro orientation, scan chain lengths and the scan shift
simulation are measured by the project's own scripts. Flat timing needs no extra check because the
design is flat.
