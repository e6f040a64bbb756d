========================
Kingfisher-PPX interface
========================

Kingfisher-PPX has two STS-12 ingress ports and two STS-12 egress ports, one pair on each side of
the board, an SPI slave for the host, and test pins. This document specifies what is seen at its
pins and registers. The design behind it, the reset scopes and minimum lengths, and the pointer
rules are in the Kingfisher-PPX specification.

Ports
=====

Every signal pin has its own pad cell from the kit's sg13g2_io library. Budgets are at the pin in
the func and mbist modes, and every output drives a 10 pF board load.

.. list-table::
   :header-rows: 1
   :widths: 17 7 19 15 42

   * - port
     - dir
     - pad cell
     - clock
     - timing budget
   * - w_in_data[7:0]
     - in
     - sg13g2_IOPadIn
     - w_in_clk
     - input delay 1.0 ns min, 5.5 ns max (note 1)
   * - w_in_frame
     - in
     - sg13g2_IOPadIn
     - w_in_clk
     - as w_in_data
   * - w_in_clk
     - in
     - sg13g2_IOPadIn
     - own
     - 77.76 MHz +-20 ppm
   * - w_out_data[7:0]
     - out
     - sg13g2_IOPadOut16mA
     - w_out_clk
     - output delay 5.8 ns max, hold 1.0 ns (note 2)
   * - w_out_frame
     - out
     - sg13g2_IOPadOut16mA
     - w_out_clk
     - as w_out_data
   * - w_out_clk
     - out
     - sg13g2_IOPadOut16mA
     - eg_clk
     - eg_clk forwarded, not inverted
   * - e_in_data[7:0]
     - in
     - sg13g2_IOPadIn
     - e_in_clk
     - as w_in_data
   * - e_in_frame
     - in
     - sg13g2_IOPadIn
     - e_in_clk
     - as w_in_data
   * - e_in_clk
     - in
     - sg13g2_IOPadIn
     - own
     - 77.76 MHz +-20 ppm
   * - e_out_data[7:0]
     - out
     - sg13g2_IOPadOut16mA
     - e_out_clk
     - as w_out_data
   * - e_out_frame
     - out
     - sg13g2_IOPadOut16mA
     - e_out_clk
     - as w_out_data
   * - e_out_clk
     - out
     - sg13g2_IOPadOut16mA
     - eg_clk
     - eg_clk forwarded, not inverted
   * - core_clk
     - in
     - sg13g2_IOPadIn
     - own
     - 140 MHz, 25 MHz in scan shift
   * - eg_clk
     - in
     - sg13g2_IOPadIn
     - own
     - 77.76 MHz
   * - sys_fp
     - in
     - sg13g2_IOPadIn
     - eg_clk
     - input delay 0 ns min, 5.0 ns max
   * - rst_n
     - in
     - sg13g2_IOPadIn
     - none
     - asynchronous, active low
   * - spi_sclk
     - in
     - sg13g2_IOPadIn
     - own
     - 10 MHz at most, idles low
   * - spi_cs_n
     - in
     - sg13g2_IOPadIn
     - spi_sclk
     - input delay 0 ns min, 45 ns max
   * - spi_mosi
     - in
     - sg13g2_IOPadIn
     - spi_sclk
     - input delay 0 ns min, 45 ns max
   * - spi_miso
     - out
     - sg13g2_IOPadOut16mA
     - spi_sclk
     - output delay 40 ns max, 0 ns min, changes after the rising edge
   * - irq_n
     - out
     - sg13g2_IOPadOut4mA
     - none
     - asynchronous, registered in the core, active low
   * - test_mode
     - in
     - sg13g2_IOPadIn
     - none
     - static, 0 in operation
   * - scan_en
     - in
     - sg13g2_IOPadIn
     - core_clk
     - 0 in operation, scan shift enable in test
   * - bist_done
     - out
     - sg13g2_IOPadOut4mA
     - none
     - asynchronous, registered in the core
   * - bist_fail
     - out
     - sg13g2_IOPadOut4mA
     - none
     - asynchronous, registered in the core

Note 1. Ingress data and frame change after a rising edge of their line clock, within the input
delay, and are sampled on the next rising edge.

Note 2. Egress data and frame are launched on a rising edge of eg_clk and sampled by the receiver
on the next rising edge of the forwarded clock. The output delay is the receiver's setup before
that edge, and the hold is the time the data must stay after it (an output delay of -1.0 ns min).

In scan shift every domain runs from core_clk at 25 MHz, and every port is budgeted at 10 ns input
and output delay against it. Scan chains 0 to 3 enter on w_in_data[3:0] and leave on
w_out_data[3:0], and chains 4 to 7 enter on e_in_data[3:0] and leave on e_out_data[3:0]. The
egress data pads [3:0] carry the chain ends only while test_mode and scan_en are both high.

The chip has 16 supply pads, one VDD, VSS, IOVDD and IOVSS each on every side (sg13g2_IOPadVdd,
sg13g2_IOPadVss, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss). The pad order on each side is given in the
Kingfisher-PPX integration notes.

Line format
===========

Both ingress ports and both egress ports carry STS-12 (STM-4) byte-wide, one byte per clock. A
frame is 9 rows of 1,080 bytes, 9,720 bytes in 125 us. Within a row, byte column x 12 + slot is
column 0 to 89 of STS-1 time slot 0 to 11. STS-3 number k (0 to 3) is made of slots k, k + 4 and
k + 8. The frame pin (in_frame, out_frame) is high with the first byte of the frame (row 0,
column 0, slot 0) and low otherwise. An ingress frame pin that comes where the chip does not expect
it starts a new frame count there, and each egress slot fed by a path whose SPE then lies elsewhere
recentres with NDF.

Columns 0 to 2 of each slot are transport overhead (TOH). Row 0 holds A1, A2 and J0 in columns 0,
1 and 2, and row 3 holds H1, H2 and H3. Columns 3 to 89 are SPE columns. The byte in SPE column c
(0 to 86) of row r has SPE position ((r + 6) mod 9) x 87 + c, so the byte after H3 is position 0,
rows 3 to 8 hold positions 0 to 521, and rows 0 to 2 of the next frame hold positions 522 to 782.
The pointer received in row 3 of a frame applies to the positions that start in that row.

Pointer word
------------

H1 = {N[3:0], S[1:0], P[9:8]} and H2 = P[7:0]. N is the new data flag, 0110 normal and 1001 new
data. P is 0 to 782 and gives the position of J1. The I bits of P are bits 9, 7, 5, 3 and 1 (mask
0x2AA) and the D bits are 8, 6, 4, 2 and 0 (mask 0x155).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - frame kind
     - bytes
   * - normal
     - N = 0110 and P
   * - new data
     - N = 1001 and the new P, which applies from this frame
   * - increment
     - N = 0110 and P with the I bits inverted. Position 0 is a stuff byte and J1 is at P + 1 from
       this frame on.
   * - decrement
     - N = 0110 and P with the D bits inverted. H3 carries the SPE byte before position 0 and J1
       is at P - 1 from this frame on.
   * - path AIS
     - H1 = H2 = H3 = 0xFF and every SPE byte 0xFF
   * - concatenation indication
     - H1 = 0x93, H2 = 0xFF, in the member slots k + 4 and k + 8 of an STS-3c/AU-4 group

Pointer arithmetic is modulo 783. The ingress ignores the S bits and every TOH byte except H1, H2
and H3. How the ingress interprets pointers is specified in the Kingfisher-PPX specification,
section Pointer processing.

Egress frame
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - byte
     - value sent
   * - row 0, column 0 (A1)
     - 0xF6
   * - row 0, column 1 (A2)
     - 0x28
   * - row 0, column 2 (J0/Z0)
     - slot + 1 (1 to 12)
   * - row 3, columns 0 and 1
     - H1 and H2 from the pointer generator, S = 00
   * - row 3, column 2 (H3)
     - 0x00, the SPE byte on a decrement, 0xFF in path AIS
   * - every other TOH byte
     - 0x00
   * - SPE bytes
     - the mapped path, 0xFF in path AIS, a stuff byte of undefined value at position 0 on an
       increment

A slot sends path AIS when its map entry is disabled, when its source path is not valid (LOP, AIS,
LOS, a group that is not valid, or a side in reset), when it maps a group member, or when it maps
a group master from a slot other than 0 to 3 of the lane. A slot sends NDF with a new pointer
after its source becomes valid, after a map change, after a realign of its source, after a store
underflow or overflow, after missing data (for example during a BIST run) and after an egress
restart. Justifications are at most one in any four frames. When the J1 byte that such an NDF
would point at was written before the realign of its source, the slot sends path AIS for one frame
first, so the first J1 after the NDF is always the one that the source carried.

From the cycle in which a slot's source stops being valid, or its map entry or role changes, the
slot sends 0xFF in its SPE bytes until its next H1, which carries path AIS or NDF.

Alignment to sys_fp
-------------------

sys_fp is high for one eg_clk cycle once per 9,720 cycles. The first byte of each egress frame,
with out_frame high, leaves a fixed number L of eg_clk cycles after the rising edge of eg_clk that
samples sys_fp high, and L is at most 12. Both egress ports use the same sys_fp.

After rst_n or a soft reset the lane's frames run free until the first sys_fp. That sys_fp
restarts the lane and sets its EVENT_LATCH bit, unless it falls where the free-running count
expects it. A missing sys_fp changes nothing. When sys_fp comes where the frame count does not
expect it, the frame in progress is abandoned, and the bytes at the pins until the first byte of
the new frame are not defined. That first byte leaves L cycles after the new sys_fp, as usual.
Every slot of the port then sends NDF with a new pointer, and EVENT_LATCH records the restart.

While a side is in soft reset its egress port sends all-zero data with out_frame low, and its
out_clk keeps running.

SPI protocol
============

The SPI slave works in mode 0 (spi_sclk idles low, MOSI sampled on the rising edge), most
significant bit first, with a 64-bit frame while spi_cs_n is low.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - content
   * - 1 to 8
     - command, 0x02 write, 0x03 read, any other value makes the slave ignore the frame
   * - 9 to 24
     - address [15:0]
   * - 25 to 32
     - turnaround, MOSI ignored
   * - 33 to 64
     - data [31:0], on MOSI for a write and on MISO for a read

MISO changes after each rising edge of spi_sclk, the edge on which the master sampled the previous
bit. Data bit 31 of a read is driven after the 32nd rising edge and bit 0 after the 63rd. MISO is 0
outside the read data and throughout a write frame.

* A write takes effect when its 64th bit is in, and a shorter write frame is discarded.
* A read is requested from the core after the 24th bit. A clear-on-read register is cleared then,
  even if the frame is later cut short.
* spi_cs_n must stay high at least 200 ns between frames. While it is high, or while rst_n is low,
  the shift register and bit counter are held in reset.
* After rst_n is released, a frame is accepted only once spi_cs_n has been seen high by the core,
  and rst_n must be high at least 100 ns before spi_cs_n falls for the first frame. A frame in
  progress when rst_n rises is ignored.
* Frames follow one another in order, and each access is complete before the next frame's address
  is in.

Registers
=========

Addresses are 16 bits and data 32 bits. Unlisted addresses read 0 and writes to them are ignored,
as are writes to read-only registers. Fields not listed read 0, and every field resets to 0 unless
stated.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 48

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x4B500001
   * - 0x0001
     - CONTROL
     - RW
     - [0] west soft reset, [1] east soft reset, 1 holds the side in reset
   * - 0x0002
     - MAP_COMMIT
     - W, R
     - write 1 to bit 0 to request a map switch, read [0] lane 0 pending, [1] lane 1 pending
   * - 0x0003
     - CONCAT
     - RW
     - [3:0] STS-3 k of the west port is a group, [7:4] the same for the east port
   * - 0x0004
     - FILL_THRESHOLD
     - RW
     - [7:0] fill_low (reset 96), [15:8] fill_high (reset 160)
   * - 0x0008
     - BIST
     - W, R
     - write [0] start, [1] clear results, read [0] running, [1] done, [2] fail, [13:8] fail per
       macro
   * - 0x0010 + s
     - MAP[s], s = 0 to 23
     - RW
     - shadow entry of egress slot s, [5] enable, [4] ingress port, [3:0] ingress slot
   * - 0x0030
     - LOP_STATUS
     - RO
     - [23:0] path p in LOP
   * - 0x0031
     - AIS_STATUS
     - RO
     - [23:0] path p in AIS
   * - 0x0032
     - LOS_STATUS
     - RO
     - [0] west port in loss of signal, [1] east port
   * - 0x0038
     - LOP_LATCH
     - R, W1C
     - [23:0] set when LOP_STATUS[p] rises
   * - 0x0039
     - AIS_LATCH
     - R, W1C
     - [23:0] set when AIS_STATUS[p] rises
   * - 0x003A
     - EVENT_LATCH
     - R, W1C
     - [1:0] LOS entered per port, [3:2] egress restart per lane, [4] BIST done
   * - 0x003B
     - STORE_LATCH
     - R, W1C
     - [23:0] egress slot s recentred after underflow, overflow or missing data, for an egress
       group on the master slot's bit
   * - 0x0040 to 0x0043
     - LOP_MASK, AIS_MASK, EVENT_MASK, STORE_MASK
     - RW
     - masks of 0x0038 to 0x003B bit for bit, 1 lets the latched bit assert irq_n
   * - 0x0050 + p
     - INGRESS_POINTER[p], p = 0 to 23
     - RO
     - [9:0] active pointer, [17:16] state, 0 valid, 1 LOP, 2 AIS
   * - 0x0070 + s
     - EGRESS_POINTER[s], s = 0 to 23
     - RO
     - [9:0] outgoing pointer of egress slot s
   * - 0x0100 + i
     - COUNTER[i], i = 0 to 119
     - RO, clear on read
     - saturating count in [COUNTER_WIDTH-1:0]

Ingress path p is port x 12 + slot and egress slot s is lane x 12 + slot, with port and lane 0 on
the west. A host write to CONTROL, CONCAT or FILL_THRESHOLD takes effect in the next core cycle.
The thresholds are compared as written (an increment when fill < fill_low, a decrement when fill >
fill_high).

CONTROL[n] holds side n (its ingress port, its egress lane and its counters) in reset while it is 1.
A soft reset is released by writing 0, and the side's paths then start in LOP.

A MAP_COMMIT write requests a switch for both lanes. Each lane copies the 12 shadow entries of its
slots into its active map at the start of its next egress frame and then clears its pending bit.
An entry whose ingress slot is 12 or more makes the slot send path AIS.

A BIST start runs March C- on all six macros and clears the previous results. A clear resets done,
fail and the per-macro bits. Both are ignored while a run is going on. bist_done and bist_fail on
the pins follow done and fail.

INGRESS_POINTER[p] shows the state of path p as LOP_STATUS and AIS_STATUS do, and the pointer
field is meaningful only when the state is 0. The three paths of an STS-3c/AU-4 group all show the
group's state: LOP when any of them is in LOP or LOPC, else AIS when any is in AIS or AISC, else
valid. A member shows the master's pointer. Paths of a port in LOS or of a side in soft reset show
LOP. EGRESS_POINTER[s] is the pointer that locates J1 in the outgoing frames of slot s. It reads
0x3FF for a member slot of an egress group and for a slot that sends path AIS. After a change of
the slot's source, role or map entry, and after a soft reset of its lane, EGRESS_POINTER[s] is
defined again from the slot's next H1.

irq_n is low while any latched bit is set with its mask bit set (irq_n = not OR(latch AND mask)),
and it is registered in the core.

Counters
--------

The 120 counters are COUNTER_WIDTH bits wide and are cleared when read. The chip is built with
COUNTER_WIDTH = 12, so the counters saturate at 0xFFF.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - index i
     - counts
   * - p, 0 to 23
     - increments accepted on ingress path p
   * - 24 + p
     - decrements accepted on ingress path p
   * - 48 + p
     - NDF accepted on ingress path p
   * - 72 + s
     - increments generated on egress slot s
   * - 96 + s
     - decrements generated on egress slot s

Events of a group are counted on its master path or master slot. A side in soft reset counts
nothing.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - requests
     - outcome
   * - both ingress ports write one bank in one cycle
     - the west byte is written, the east byte one cycle later, and no byte is lost
   * - a read of the word that is written in the same cycle
     - the read is deferred one cycle and returns the word with the new byte, except that a read
       sent while an east write waits behind a west write of the same bank may return the word
       before or after the east byte (the order is free there, and the egress never reads that
       close to the write address)
   * - both egress lanes fetch from one bank
     - the lanes are served in turn, and neither request is lost
   * - a counter increment in the cycle the counter is read and cleared
     - the read returns the old value and the counter becomes 1
   * - a hardware set and a W1C clear of one latch bit in one cycle (an alarm set in the cycle
       it is cleared)
     - the bit stays set
   * - a host write to CONTROL, CONCAT or FILL_THRESHOLD
     - no hardware writes these registers, and the write takes effect in the next cycle
   * - a MAP_COMMIT write in the cycle of a lane's frame start
     - that lane switches at its following frame start, and its pending bit stays set until then
   * - a MAP write in the cycle in which a lane switches
     - the lane takes the shadow entry as it was before the write
   * - a map change and the egress frame boundary
     - a lane switches all 12 slots at once at its frame start, so an STS-3c group moves as a
       unit, and the changed slots send NDF at their H1 in that frame
   * - an egress restart and a pending map switch
     - the restarted frame is a frame start, and the switch takes place there
   * - a CONCAT change during traffic
     - the member slots of that STS-3 restart (LOPC when set, LOP when cleared), and egress slots
       fed by the three paths send NDF
   * - a BIST start or stop during traffic
     - no macro access happens in the cycle before or after a BIST_EN change, ingress bytes for
       the stores are dropped during the run, egress slots send 0xFF for missing data and then
       NDF, and traffic resumes without a host action
   * - a BIST start or clear while the BIST runs
     - ignored
   * - a read of a clear-on-read register in a frame that is cut short after the 24th bit
     - the register is cleared and its value is lost
   * - LOS and a pointer in the same frame
     - LOS wins, and every path of the port goes to LOP
   * - events of different paths or slots in one cycle
     - each is counted on its own counter, so their order is free
