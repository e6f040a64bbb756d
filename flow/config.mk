export DESIGN_NAME = kingfisher
export DESIGN_NICKNAME = kingfisher
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_DIR := $(PROJECT_DIR)/flow

export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export FLOW_VARIANT ?= base
export NUM_CORES = 8

# views
export SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# the platform appends its own list; without the pads here ABC uses input pads as buffers
export DONT_USE_CELLS = sg13g2_IOPad*

# synthesis
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE ?= $(FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 7143
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 1

# parasitics for the estimates, in place of the platform's setRC.tcl (see the file)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACE_HALO = 40 40
# the clock tree stage no longer sees the placer's variable, and places the macro input diodes by it
export MACRO_DIODE_HALO = $(MACRO_PLACE_HALO)
export MACRO_PAIR_GAP = 10
export KEEPOUT_SIDE = 250
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export DONT_BUFFER_PORTS = 1

# clock tree
# the kit's fanout limit of 8 binds the clock nets too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CONSTRAINTS_SDC = $(FLOW_DIR)/flow.sdc

# routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_check.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# timing ECO on the routed database, margins over the sign-off's parasitics
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05
export ECO_SETUP_SEQUENCE = unbuffer,sizeup,swap,buffer,clone
# the ECO's driver buffers also go on nets within this percent of their driver's own slew or load limit:
# the full reroute that follows moved loads that stood above 70% of their limit by up to +17% (run x3,
# its extraction before the hold session against the one after routing; 10 of 84 grew by more than 4%),
# and took egress 0 response_data[62] from 300 fF to 320
export ECO_DRIVE_MARGIN = 15
# egress pins that get one more delay cell ahead of their pad: under this hold at the fast corner (ns)
# and over this setup at the slow one, on the routed layout's one-corner reports
export ECO_EGRESS_HOLD = 0.15
export ECO_EGRESS_SETUP = 1.0
# endpoints under this setup at the slow corner on the ECO's extraction get the setup guard (ns). From the
# hold session's input to the routed result of run x8, the full reroute and the functional session took
# bank 3 b_addr_q[3] from +0.296 to -0.038 ns (its pending_write[0] net from 172 to 215 fF), b_addr_q[7]
# from +0.457 to +0.172 and bank 1 b_men_q from +0.421 to +0.139; of the endpoints under 1.5 ns, only
# bank 2 bist_fail fell further (+1.045 to +0.119), and none at or above 0.3 ns ended under 0.1 ns. The
# guard's changes keep hold through each changed cell at ECO_GUARD_HOLD ns or more.
export ECO_SETUP_GUARD = 0.5
export ECO_GUARD_HOLD = 0.15
# The last ECO session sizes up the cells of each path under this slack (ns) on the routed extraction. In
# run g2 the functional session's input had 478 nets without wires (left by the hold sessions), whose
# pin-only parasitics read the host read-select paths at +0.790 ns; routed, they read -0.256 ns. The
# guard's 0.1 ns covers the rerouting of the resized cells' own nets and the flow's 30 ps correlation
# with the sign-off (make correlate).
export ECO_FINAL_GUARD = 0.1
# stages of those paths over this slew at slow get a buffer at their driver first (ns)
export ECO_PATH_SLEW = 0.6
# register clock pins over this slew at the slow corner on the ECO's input get a clock buffer of their own (ns)
export ECO_CLOCK_SLEW = 0.15

# every stage
# setup margin over the repair's own parasitics: from global route to extraction, setup fell by up to 0.35 ns
export SETUP_SLACK_MARGIN = 0.3
# hold margin of the registers: the ECO's own margin of 0.05 ns and the 99th percentile of the hold that
# register endpoints under 0.3 ns lost from the tree stage to the routed layout of the gated design's first
# run (g1, 0.038 ns at fast; make hold-slacks, scripts/hold_residue.py)
export HOLD_SLACK_MARGIN = 0.09
# the macro inputs keep the full margin at the tree stage, since the macro clock advance shrinks between
# the tree stage and sign-off
export HOLD_MACRO_MARGIN = 0.2
# routed loads and slews came out up to 71% over their limits at sign-off (run s1) on nets that the flow
# had repaired to its own estimates, so the repairs leave room
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export SKIP_REPORT_METRICS = 1
