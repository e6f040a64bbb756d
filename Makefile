FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/kingfisher/$(FLOW_VARIANT)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: synth floorplan place place-reports check-floorplan cts route

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place
	$(MAKE) --no-print-directory place-reports

place-reports:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_timing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_report_congestion OR_ARGS=-gui

FLOORPLAN_DB ?= $(RESULTS)/3_place.odb

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --config flow/config.mk $(FLOORPLAN_ARGS) $(FLOORPLAN_DB)

# clock tree, then a timing report at both corners
.PHONY: cts-reports route-reports

cts:
	$(ORFS) cts
	$(MAKE) --no-print-directory cts-reports

cts-reports:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=4_report_timing \
		REPORT_ODB=4_cts.odb REPORT_SDC=4_cts.sdc
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_egress.tcl RUN_LOG_NAME_STEM=4_report_egress_$$corner \
			REPORT_ODB=4_cts.odb REPORT_CORNER=$$corner || exit 1; \
	done

# global route stops on overflow or on core_clk below its floor, before detailed routing starts
route:
	$(ORFS) grt
	$(ORFS) route
	$(MAKE) --no-print-directory route-reports

route-reports:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=5_report_timing \
		REPORT_ODB=5_route.odb REPORT_SDC=5_route.sdc
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_egress.tcl RUN_LOG_NAME_STEM=5_report_egress_$$corner \
			REPORT_ODB=5_route.odb REPORT_CORNER=$$corner || exit 1; \
	done

# the flow's routed timing beside the sign-off's on the same database: the worst setup endpoints of a
# sign-off timing run (signoff run --only timing --out build/signoff-timing)
SIGNOFF_TIMING ?= $(CURDIR)/build/signoff-timing
CORRELATE_ODB ?= 6_final.odb
.PHONY: correlate

correlate:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/correlate.tcl RUN_LOG_NAME_STEM=6_correlate \
		REPORT_ODB=$(CORRELATE_ODB) REPORT_SDC=$(basename $(CORRELATE_ODB)).sdc \
		SIGNOFF_TSV=$(SIGNOFF_TIMING)/kingfisher/timing/func/slow_1p08V_125C/sta.tsv \
		REPORT_OUT=$(WORK_HOME)/reports/ihp-sg13g2/kingfisher/$(FLOW_VARIANT)/correlation.txt

# worst slack of every SRAM pin group in the sign-off's timing, and a comparison of the functional pins'
# slack with and without the path exceptions, which shows whether any exception reaches them
MACRO_PINS_ODB ?= $(RESULTS)/6_final.odb
MACRO_PINS_SDC ?= constraints/func.sdc
MACRO_PINS_OUT ?= $(CURDIR)/build/macro-pins
MACRO_PINS_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
.PHONY: macro-pins

macro-pins:
	mkdir -p $(MACRO_PINS_OUT)
	for drop in 0 1; do \
		MACRO_LIBS="$(MACRO_PINS_LIBS)" MACRO_DB=$(MACRO_PINS_ODB) MACRO_SDC=$(MACRO_PINS_SDC) MACRO_DROP=$$drop \
		MACRO_OUT=$(MACRO_PINS_OUT)/exceptions_$$drop.tsv openroad -exit flow/macro_exceptions.tcl \
		> $(MACRO_PINS_OUT)/exceptions_$$drop.log 2>&1 || exit 2; \
	done
	python3 scripts/macro_pins.py --exceptions $(MACRO_PINS_OUT) $(SIGNOFF_TIMING) > $(MACRO_PINS_OUT)/macro_pins.txt; \
		status=$$?; cat $(MACRO_PINS_OUT)/macro_pins.txt; exit $$status

# timing ECO at the sign-off's parasitics: the egress pins of its input timed one corner at a time, hold
# under the shift and then the functional constraints, then the functional repair and the routing, then the
# hold repair, the path buffers and the setup guard on that routing's extraction; reads the routed and
# filled database and writes 5_route.odb again, so it can be repeated. Its sessions run at six threads,
# the count of the run that its result was measured on (x2e), since detailed routing depends on the
# thread count.
.PHONY: eco
ECO_ORFS := $(ORFS) NUM_CORES=6

eco:
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_egress.tcl RUN_LOG_NAME_STEM=5_4_report_egress_$$corner \
			REPORT_ODB=5_3_fillcell.odb REPORT_CORNER=$$corner || exit 1; \
	done
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift_extract \
		ECO_MODE=extract ECO_INPUT=5_3_fillcell.odb ECO_SPEF=$(RESULTS)/5_4_eco_shift_before.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_shift \
		ECO_MODE=shift ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_shift.odb \
		ECO_SPEF=$(RESULTS)/5_4_eco_shift_before.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_hold_extract \
		ECO_MODE=extract ECO_INPUT=5_4_eco_shift.odb ECO_SPEF=$(RESULTS)/5_4_eco_hold_before.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_hold \
		ECO_MODE=hold ECO_INPUT=5_4_eco_shift.odb ECO_OUTPUT=5_4_eco_hold.odb \
		ECO_SPEF=$(RESULTS)/5_4_eco_hold_before.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_extract \
		ECO_MODE=extract ECO_INPUT=5_4_eco_hold.odb ECO_SPEF=$(RESULTS)/5_4_eco_func_before.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco \
		ECO_MODE=func ECO_INPUT=5_4_eco_hold.odb ECO_OUTPUT=5_5_eco.odb \
		ECO_SPEF=$(RESULTS)/5_4_eco_func_before.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_6_eco_setup \
		ECO_MODE=setup ECO_INPUT=5_5_eco.odb ECO_OUTPUT=5_route.odb \
		ECO_SPEF=$(RESULTS)/5_4_eco_func_after.spef
	$(MAKE) --no-print-directory route-reports

# final database and the flow's own stream, then seal ring and fill (flow/gds.mk)
.PHONY: final signoff

final:
	$(ORFS) final

include flow/gds.mk
include flow/scan.mk
include flow/ram_test.mk
include flow/power.mk
include flow/handoff.mk

# the whole chip from a clean checkout to GDS, the sign-off command and the project's own checks
signoff:
	FLOW_VARIANT=$(FLOW_VARIANT) scripts/signoff.sh

# checks on every landing, as .ci/run calls them
.PHONY: test ci

test:
	python3 -m pytest -q tests

ci:
	scripts/ci.sh

# unit benches, cycle-exact at the module pins: a counter increment against its clear-on-read, a latch set
# against its W1C clear, and the pointer interpreter's counts
UNIT_BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
.PHONY: unit-benches

unit-benches:
	mkdir -p build/unit/event_counters build/unit/host_regs build/unit/pointer_interpreter
	verilator $(UNIT_BENCH_FLAGS) --Mdir build/unit/event_counters --top-module event_counters_tb \
		tests/cases/clock_gate_cells.v rtl/clock_gate.sv rtl/event_counters.sv tb/event_counters_tb.sv \
		-o bench > build/unit-event_counters.log 2>&1
	build/unit/event_counters/bench | tee build/unit-event_counters.run | tail -3
	grep -q '^BENCH PASS' build/unit-event_counters.run
	verilator $(UNIT_BENCH_FLAGS) --Mdir build/unit/host_regs --top-module host_regs_tb \
		tests/cases/clock_gate_cells.v rtl/clock_gate.sv rtl/synchronizer.sv rtl/host_regs.sv tb/host_regs_tb.sv \
		-o bench > build/unit-host_regs.log 2>&1
	build/unit/host_regs/bench | tee build/unit-host_regs.run | tail -3
	grep -q '^BENCH PASS' build/unit-host_regs.run
	verilator $(UNIT_BENCH_FLAGS) --Mdir build/unit/pointer_interpreter --top-module pointer_interpreter_tb \
		tests/cases/clock_gate_cells.v rtl/clock_gate.sv rtl/pointer_interpreter.sv tb/pointer_interpreter_tb.sv \
		-o bench > build/unit-pointer_interpreter.log 2>&1
	build/unit/pointer_interpreter/bench | tee build/unit-pointer_interpreter.run | tail -3
	grep -q '^BENCH PASS' build/unit-pointer_interpreter.run

# chip cases at the pins: a recentre soon after a realign on each side, and a reframe with unchanged
# pointers on each side, the east one with an STS-3c group (tb/kingfisher_cases_tb.sv, which also
# holds the capacity run of make egress-capacity). Pads and the clock multiplexer take their Liberty
# functions, the clock gate and the macro their own models, as in the sign-off's bench. CHIP_CASES_RTL selects another RTL tree.
CHIP_CASES_RTL ?= rtl
CHIP_CASES_TB ?= tb/kingfisher_cases_tb.sv
CHIP_CASES_OUT ?= build/chip-cases
CHIP_CASES_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHIP_CASES_FILES = $(patsubst rtl/%,$(CHIP_CASES_RTL)/%,$(shell python3 -c \
	"import json; print(' '.join(json.load(open('design.json'))['files']))"))
CHIP_CASES_FLAGS := $(UNIT_BENCH_FLAGS) -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
	--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -j 3
.PHONY: chip-cases

chip-cases:
	mkdir -p $(CHIP_CASES_OUT)
	yosys -q -p "read_liberty -ignore_miss_func $(CHIP_CASES_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
		read_liberty -ignore_miss_func $(CHIP_CASES_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
		write_verilog -noattr $(CHIP_CASES_OUT)/cells.v" > $(CHIP_CASES_OUT)/cells.log 2>&1
	verilator $(CHIP_CASES_FLAGS) --Mdir $(CHIP_CASES_OUT)/obj --top-module kingfisher_cases_tb \
		-MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
		$(CHIP_CASES_OUT)/cells.v tests/cases/clock_gate_cells.v tb/kingfisher_tb_pkg.sv tb/sram_model.sv \
		$(CHIP_CASES_FILES) $(CHIP_CASES_TB) -o bench > $(CHIP_CASES_OUT)/build.log 2>&1
	for test in recentre reframe broadcast; do \
		$(CHIP_CASES_OUT)/obj/bench +test=$$test > $(CHIP_CASES_OUT)/$$test.run 2>&1; \
		tail -3 $(CHIP_CASES_OUT)/$$test.run; \
	done
	grep -q '^BENCH PASS' $(CHIP_CASES_OUT)/recentre.run
	grep -q '^BENCH PASS' $(CHIP_CASES_OUT)/reframe.run
	grep -q '^BENCH PASS' $(CHIP_CASES_OUT)/broadcast.run

# egress capacity: the case bench's capacity run at 0.99 of a byte per core cycle at phase 0, and, while the
# egress falls short, at the figure that signoff/pending gives and 0.01 above it, each at phase 0 and five
# seeded placements of the events; the figure must pass at all six and the load above it fail at one
# (scripts/egress_capacity.py). Each run takes every map from reset through acquisition, NDF, a map switch
# and a moved sys_fp, in about a minute and a half; the 13 runs go side by side.
.PHONY: egress-capacity

egress-capacity:
	python3 scripts/egress_capacity.py --bench $(CHIP_CASES_OUT)/obj/bench --out $(CHIP_CASES_OUT)/capacity \
		--pending signoff/pending

# four-state reset check: no chip output unknown after reset
.PHONY: reset-xcheck

reset-xcheck:
	python3 tests/reset_xcheck/reset_xcheck.py

# open fraction of every clock gate in the workload run of the chip bench
.PHONY: gate-activity

gate-activity:
	python3 tests/gate_activity/gate_activity.py

# probe: each clock gate enable mutant of tests/cases/enable_mutants.json against every run of the chip
# bench (about an hour at four mutants side by side); the survivors are listed in build/enable-mutants
.PHONY: enable-mutants

enable-mutants:
	python3 tests/enable_mutants/enable_mutants.py --parallel 4 --jobs 1

# hold slack of every endpoint under 1 ns, at the tree stage or on a routed database, for the residue
# between the two (scripts/hold_residue.py)
HOLD_ODB ?= 4_cts.odb
HOLD_SDC ?= $(basename $(HOLD_ODB)).sdc
.PHONY: hold-slacks

hold-slacks:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_slacks.tcl RUN_LOG_NAME_STEM=$(basename $(HOLD_ODB))_hold_slacks \
		REPORT_ODB=$(HOLD_ODB) REPORT_SDC=$(HOLD_SDC) \
		REPORT_OUT=$(WORK_HOME)/reports/ihp-sg13g2/kingfisher/$(FLOW_VARIANT)/$(basename $(HOLD_ODB))_hold.tsv

# sequential equivalence of each clock-gated module with its release 1.1 RTL, the gates taken as enables
.PHONY: equiv

equiv:
	python3 scripts/equiv_gating.py
