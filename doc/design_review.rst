=============================
Kingfisher-PPX design review
=============================

The plan was reviewed before any design work by reviewers who had no part in it and had only the
requirements and the plan. Each finding below was shown with a concrete failing case, checked
against the kit's views, and fixed in the plan without easing a requirement. Later changes to the
egress alignment and to the macro enables in scan were reviewed the same way, and their cases are
S1 to S4. The clock gating plan was reviewed the same way, and its cases are P1 to P4. Bench runs are
named by their ``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - BIST_EN changes while a functional port is busy. The macro forbids any access in the cycle
       before and after the change, and at line rate some macro breaks the rule on about 95% of
       BIST starts or ends. A buffered write also leaves in the first cycle after BIST_EN falls.
     - Handover. From one cycle before to one cycle after each BIST_EN change every arbiter holds
       MEN low and empties its write buffer, and the controller holds BIST_MEN low.
     - test=bist, with an assertion of the rule at the pins of the bench's macro model and the
       BIST started and stopped in mid-traffic
   * - R2
     - high
     - A reset synchronizer on spi_sclk releases only on the first two clock edges of the first
       frame, so two bits are lost and the first write lands at a shifted address. rst_n released
       in mid-frame turns the rest of the frame into a command.
     - Shift register and bit counter reset asynchronously while spi_cs_n is high or rst_n is low.
       A frame is accepted only after spi_cs_n has been seen high since reset, and address and data
       are held until the core takes them.
     - test=spi and test=resets, a write and a read in the first frame after each reset and rst_n
       released in mid-frame
   * - R3
     - medium
     - An overlapped schedule that reads word i + 1 while it writes word i misses a coupling fault
       in which a write of word 40 sets word 41, so it is not March C-.
     - One operation per cycle, 2,560 operation cycles plus handover within 3,000. The first write
       element is on port B and the last read element on port A.
     - test=bist (bist_cycles) and test=bist_fault, a coupling fault planted between neighbouring
       words that must be reported
   * - R4
     - medium
     - In mode 0 the first read data bit is due 50 ns after the last address bit, but the request
       synchronizer, the read and a synchronized acknowledge need more than that.
     - A turnaround byte between address and data, with MISO loaded after the synchronized
       acknowledge.
     - test=spi, back-to-back reads at 10 MHz, counters included
   * - R5
     - medium
     - A stopped ingress clock leaves the port's 12 paths in NORM. Their egress slots repeat stale
       store contents with valid pointers and the host sees no alarm.
     - Loss of signal after 64 core cycles without a byte forces the port's paths into LOP, a path
       in LOP or AIS is sent as path AIS, and each egress slot recentres with NDF on underflow or
       overflow.
     - test=los, one ingress clock stopped in mid-traffic and restarted
   * - R6
     - medium
     - Macro input hold is up to 1.20 ns on data and mask and 1.38 ns on address at the slow
       corner. With a clock advance of 0.3 to 0.5 ns about 1,400 inputs miss hold by 0.22 to
       0.42 ns.
     - Macro clock pins advanced about 1.0 ns at the slow corner, and the hold buffers still
       needed counted in the size.
     - sign-off timing of every macro input, placed and routed, at the slow and fast corners in
       func and mbist. The clean build (run base) reached an advance of 0.60 ns at the slow corner
       and 0.20 ns at the fast one after extraction, short of 1.0 ns, and its hold repair made up
       the rest: Sign-off of run base finds no hold
       miss at any macro input in func or mbist. The least hold slack there is +0.053 ns at the
       fast corner (bank 0, A_DIN[15]) and +0.138 ns at the slow one. In the sign-off run of record
       (commit 5cbf6e8) the advance is 0.58 ns slow and 0.21 ns fast, and every macro pin group
       meets setup and hold in func and mbist at all three corners, the least hold being +0.073 ns
       (port B BIST pins, fast); no exception reaches a functional macro pin.
   * - R7
     - medium
     - spi_miso launched on the falling edge keeps about 0.2 ns of the 40 ns output budget, and a
       4 mA pad misses it by about 4 ns.
     - A 16 mA pad, and MISO changed after the rising edge on which the master sampled the previous
       bit, which leaves 57 ns.
     - sign-off timing of spi_miso at both corners. In the sign-off run of run base, spi_miso is
       not among the 71 setup misses of func at the slow corner (all of them core registers), and
       func has no hold miss at any corner.
   * - R8
     - low
     - The macros block Metal1 to Metal4 over their whole height, so only horizontal Metal5 crosses
       the column, and horizontal Metal5 straps cannot tie the Metal1 rails.
     - Read data in the channels, nets between channels north and south through the side regions
       with budgeted tracks, Metal1 rails tied to TopMetal1, Metal5 for the macro grid.
     - global-route congestion map of the flow run and sign-off routing and grid checks. Run base
       routed with no overflow, Metal2 39.4%, Metal3 34.2%, Metal4 22.6% and Metal5 11.5% of
       their tracks used (runs/congestion-base.png). Sign-off routing found no open, short or rule marker; its top_layer item
       counts the bond pads' ports on TopMetal2 and stands in signoff/pending.
   * - R9
     - low
     - The egress setup spare of 6 ns left out the hold delay, which is about 1.5 ns at the fast
       corner and 3.3 ns at the slow corner.
     - Budget stated with the delay, which is sized at the fast corner and checked at the slow
       one, leaving about 2 ns.
     - sign-off timing of the egress outputs, setup and hold at both corners. Run rt3 has delay
       chains ahead of the pads and reads +1.56 ns setup at the slow corner and +0.004 ns hold at
       the fast corner in the flow's own extraction; without them (rt1) hold missed by 1.20 ns.
       In run base the scan-out mux on data bits 3:0 leaves +0.51 ns of setup at the slow corner
       (w_out_data[0]) and the least hold is +0.074 ns at the fast corner (e_out_data[6]). Sign-off of run base reads +0.374 ns of setup at the slow corner
       (w_out_data[0]) and +0.070 ns of hold at the fast corner (e_out_data[6]), both met with thin
       margins. The sign-off run of record reads +0.472 ns of setup (w_out_data[0]) and +0.064 ns
       of hold (e_out_data[5]).
   * - R10
     - low
     - 24 pads of 80 um between 180 um corners, 140 um in from the edge, need exactly 2,560 um,
       which leaves no room for the filler that a supply pad needs beside another pad.
     - A 2,580 um die with a 5 um I/O filler beside each supply pad, the pad order fixed in the
       floorplan script.
     - sign-off DRC of the chip and the floorplan check (pad sides and order). The kit's deck on
       the floorplan with seal ring and fill, and sign-off's DRC of run s1, found no marker from the
       pad ring but the 815 Pad.fR markers where the kit's bond pads meet their I/O cells, which
       sign-off does not count. Sign-off DRC of run base, with the kit's extra and
       density rules, passed in 88 minutes with no counted marker.
   * - R11
     - low
     - After sys_fp moves, the round trip through the synchronizers and the refill takes about 9
       to 11 egress cycles, which meets 12 only if stale bytes need not drain.
     - The realignment flushes the egress FIFO.
     - test=sysfp, sys_fp moved early, late and missing, with egress_alignment_cycles measured
   * - R12
     - low
     - The BIST keeps twelve macro ports busy every cycle, while the workload gives each bank
       about 0.2 accesses a cycle, so the IR drop at the workload's power may not be the worst.
     - Power measured for both runs, and the IR drop also checked at the BIST run's power if it
       is higher.
     - power from the activity of test=workload and test=bist, and the sign-off IR drop check at
       the higher (scripts/power_bist.py). On run base the BIST run's core power is 154.4 mW against the
       workload's 133.8 mW (1.154 times), and the static drop at the BIST run's power is 2.63% on
       VDD and 1.20% on VSS against 3%, from zero-delay gate-level activity and OpenROAD's
       extraction. Sign-off's own drop check could not run on run base, because the supply pins of
       156 delay cells were on no net. On the sign-off run of record the BIST run's core power is
       154.6 mW against 134.0 mW, the drop at it 2.217% on VDD and 1.875% on VSS, and the
       sign-off's own check, fed at the core supply pads, reads 1.178% and 0.923% at its workload.
   * - S1
     - high
     - After a frame restart or a recentre, the three slots of an STS-3c group can read different
       columns and stay out of step for good.
     - Fixed in the egress design. A member reads the master's store address in every column, and
       a recentre of any member recentres the whole group at one address chosen by the master,
       with NDF.
     - test=sysfp, a map change and an egress restart during an STS-3c group
   * - S2
     - high
     - After a BIST run the egress frames can stay about 1,400 bytes late for good, because the
       sequencer waited for words that the banks never returned.
     - Fixed in the egress design. The sequencer never waits for a word that was not requested,
       sends 0xFF for missing or failed words and recentres the slot, and the port restarts on an
       empty FIFO or a misplaced start flag.
     - test=bist, traffic and alignment after the run
   * - S3
     - medium
     - After a small sys_fp shift, the start flag of the old frame, still in the FIFO, can be taken
       for the start of the restarted frame.
     - Fixed in the egress design. Every FIFO entry carries an epoch bit that the core toggles on a
       restart, and the port ignores entries of the old epoch.
     - test=sysfp, sys_fp moved by one cycle
   * - S4
     - medium
     - No production test covers the functional input pins of the SRAMs.
     - Fixed. Functional MEN, BIST_MEN and BIST_EN are held low while test_mode and scan_en are
       both high, so shifting cannot disturb a macro. RAM-sequential scan patterns (document
       *RAM-sequential macro test*) write through port A and read through port B of all six macros
       after a March C- run that clears every word. They read port A's output through the BIST
       port, because March C- reads only zeros there and cannot see a data-out bit stuck at 0.
     - test=bist for the hold of the enables. ``make ram-test`` on the final netlist of run base
       gives every expected bit of 32 loads and detects 1,770 of 2,568 stuck-at faults at the
       functional macro pins; the other 798 lie on pins whose tie-offs make them redundant. The
       final netlist of the sign-off run of record gives the same figures.
   * - P1
     - high
     - A gate opened only on a path record's main update never opens on loss of signal. After 64
       core cycles without a byte force_lop loads LOP into all 12 paths, but commit is masked by
       force_lop and no byte arrives, so the records stay in NORM, stale store contents go out
       with valid pointers and lop_latch never pulls irq_n low.
     - Each enable is the OR of every load condition of its group (commit, force_lop and
       regroup_member for a record; the set terms and the host's write for an alarm latch), and
       the gated RTL is proved sequentially equivalent to the ungated RTL of release 1.1 with the
       gates taken as enables.
     - test=los and the alarm checks of the chip bench; ``make equiv``, which also fails when the
       force_lop term is dropped from a record's enable (tests/test_equiv_gating.py); ``make
       enable-mutants``, in which the bench's resets run catches the same drop
   * - P2
     - high
     - The host starts the BIST with a one-cycle bist_start while the controller is IDLE, so a gate
       opened on the controller's phase is closed on the only edge that matters, and bist_done never
       rises. Gated bank stages then load HOLD one edge after running falls, with their gate
       closed, so functional MEN stays low for good.
     - The controller's enable is start, clear, any phase other than IDLE, or a BIST step pending.
       The bank BIST stages stay on the free clock.
     - test=bist and test=bist_fault, started in mid-traffic with the traffic checked after the run
       ends; ``make equiv`` on mbist_controller. In ``make enable-mutants`` the bench catches start
       (bist) and clear (bist_fault) dropped, not the phases other than IDLE or bist_step dropped,
       which stay open
   * - P3
     - high
     - A new map committed just after the egress frame start raises changed[5] for one cycle in
       which slot 5 is not stepped, so a gate opened on the step misses it and slot 5 reads the new
       path's store at the old read pointer with no NDF. The full enable comes through the advance
       logic, the chip's worst setup paths, while the gate's clock is 0.4 to 0.6 ns early.
     - The generator gates only the slot state that loads on its decision or its slot select, both
       registers a cycle ahead of the load. The flags that a map change, realign, read error, clear
       or restart loads stay on the free clock.
     - test=groups and test=sysfp, which commit new maps; ``make equiv`` on pointer_generator; the
       clock gating check at every corner in func and mbist
   * - P4
     - medium
     - A tree-stage hold margin lowered to the scan paths' residue leaves the macro inputs short,
       since the macro clock advance shrinks by about 0.14 ns at the fast corner between the tree
       stage and sign-off.
     - The macro inputs, BIST pins included, keep the full margin of 0.2 ns at the tree stage as a
       hold uncertainty on the SRAM clock pins. Only register-to-register endpoints get a margin
       from the residue measured on the first routed run of the gated design.
     - the macro pin report at every corner, and the hold buffer count before and after (run g2:
       1,030 at the tree stage and 1,619 at the end, against 4,147 and 4,548 in release 1.1)
