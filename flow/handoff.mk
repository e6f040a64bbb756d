# hand-off views of the final database, in build/handoff
# included after RESULTS and ORFS are set; every run of make handoff empties the folder first
HANDOFF := $(CURDIR)/build/handoff
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
SIGNOFF_REPORT ?= $(CURDIR)/build/signoff/kingfisher/report.json
HANDOFF_SDC := func.sdc mbist.sdc shift.sdc board.sdc scan_exceptions.sdc
RCX_RULES_SIGNOFF := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: handoff handoff-tables handoff-views handoff-models check-views ir-map

# scan chain order, pad list and lead assignment, committed in handoff/ as copies of these
define handoff_tables
	mkdir -p $(HANDOFF)
	openroad -python -exit scripts/chain_order.py $(HANDOFF_ODB) $(HANDOFF)/scan_chains.tsv \
		--stitched $(RESULTS)/scan_chains.tsv
	openroad -python -exit scripts/pad_list.py $(HANDOFF_ODB) $(HANDOFF)/pads.tsv $(HANDOFF)/leads.tsv
endef

handoff-tables:
	$(handoff_tables)

handoff:
	@test -f $(SIGNOFF_REPORT) || { echo "handoff: no sign-off report $(SIGNOFF_REPORT);" \
		"run the sign-off on this database first or give SIGNOFF_REPORT" >&2; exit 1; }
	@for file in $(HANDOFF_ODB) $(RESULTS)/kingfisher.gds $(RESULTS)/6_final.def; do \
		test -f $$file || { echo "handoff: missing $$file" >&2; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/sdc
	$(handoff_tables)
	cp $(RESULTS)/kingfisher.gds $(HANDOFF)/kingfisher.gds
	cp $(RESULTS)/6_final.def $(HANDOFF)/kingfisher.def
	cp $(addprefix constraints/,$(HANDOFF_SDC)) $(HANDOFF)/sdc/
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=6_handoff \
		HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF) RCX_RULES=$(RCX_RULES_SIGNOFF)
	$(MAKE) --no-print-directory -j2 handoff-models
	cp $(SIGNOFF_REPORT) $(HANDOFF)/signoff_report.json
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | LC_ALL=C sort | xargs sha256sum >SHA256SUMS

# abstract LEF and timing models at three corners from the final database, with the netlists and parasitics
# they are checked against, written beside the hand-off tables without emptying the folder. make handoff
# builds them again after emptying it.
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
VIEWS_IO := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io
VIEWS_STDCELL := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
VIEWS_LIBS_slow_1p08V_125C := $(VIEWS_STDCELL)_slow_1p08V_125C.lib $(VIEWS_IO)_slow_1p08V_3p0V_125C.lib \
	$(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_LIBS_typ_1p20V_25C := $(VIEWS_STDCELL)_typ_1p20V_25C.lib $(VIEWS_IO)_typ_1p2V_3p3V_25C.lib \
	$(VIEWS_SRAM)_typ_1p20V_25C.lib
VIEWS_LIBS_fast_1p32V_m40C := $(VIEWS_STDCELL)_fast_1p32V_m40C.lib $(VIEWS_IO)_fast_1p32V_3p6V_m40C.lib \
	$(VIEWS_SRAM)_fast_1p32V_m55C.lib
VIEWS_LOGS ?= $(WORK_HOME)/logs/ihp-sg13g2/kingfisher/$(FLOW_VARIANT)
VIEWS_MODELS := handoff-lef $(addprefix handoff-lib-,$(VIEWS_CORNERS))
.PHONY: $(VIEWS_MODELS)

handoff-views:
	@test -f $(HANDOFF_ODB) || { echo "handoff-views: missing $(HANDOFF_ODB)" >&2; exit 1; }
	mkdir -p $(HANDOFF)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=6_handoff_views \
		HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF) RCX_RULES=$(RCX_RULES_SIGNOFF)
	$(MAKE) --no-print-directory -j2 handoff-models

# at most two sessions at a time, from the parasitics in $(HANDOFF)/spef
handoff-models: $(VIEWS_MODELS)

handoff-lef:
	mkdir -p $(VIEWS_LOGS)
	HANDOFF_ODB=$(HANDOFF_ODB) VIEWS_LEF=$(HANDOFF)/kingfisher.lef \
		openroad -threads 4 -no_splash -exit flow/handoff_lef.tcl > $(VIEWS_LOGS)/6_handoff_lef.log 2>&1 \
		|| { tail -5 $(VIEWS_LOGS)/6_handoff_lef.log; exit 1; }

$(addprefix handoff-lib-,$(VIEWS_CORNERS)): handoff-lib-%:
	mkdir -p $(VIEWS_LOGS)
	HANDOFF_ODB=$(HANDOFF_ODB) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
		VIEWS_SPEF=$(HANDOFF)/spef/kingfisher_$*.spef VIEWS_SDC=$(CURDIR)/constraints/timing_model.sdc \
		VIEWS_LIB=$(HANDOFF)/kingfisher_$*.lib \
		openroad -threads 4 -no_splash -exit flow/handoff_liberty.tcl > $(VIEWS_LOGS)/6_handoff_lib_$*.log 2>&1 \
		|| { tail -5 $(VIEWS_LOGS)/6_handoff_lib_$*.log; exit 1; }

# the views in $(HANDOFF) against the pad list, the chip's ports, the sign-off's functional timing and their own
# netlist and parasitics
CHECK_VIEWS_DEF ?= $(RESULTS)/6_final.def
CHECK_VIEWS_SIGNOFF ?= $(SIGNOFF_TIMING)/kingfisher/timing/func
CHECK_VIEWS_WORK ?= $(CURDIR)/build/views-check
comma := ,
space := $(subst ,, )

check-views:
	python3 scripts/check_views.py --views $(HANDOFF) --def $(CHECK_VIEWS_DEF) \
		--signoff $(CHECK_VIEWS_SIGNOFF) --work $(CHECK_VIEWS_WORK) \
		$(foreach corner,$(VIEWS_CORNERS),--corner $(corner)=$(subst $(space),$(comma),$(strip $(VIEWS_LIBS_$(corner)))))

# IR drop map of the BIST run from make power-bist (runs/ir-bist-record.png is the run of record's)
IR_MAP_DATA ?= $(CURDIR)/build/power
IR_MAP ?= $(CURDIR)/build/ir-map/ir-map.png

ir-map:
	mkdir -p $(dir $(IR_MAP))
	python3 scripts/ir_map.py --data $(IR_MAP_DATA) --out $(IR_MAP)
