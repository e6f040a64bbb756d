# hand-off views of the final database, in build/handoff
# included after RESULTS and ORFS are set; every run of make handoff empties the folder first
HANDOFF := $(CURDIR)/build/handoff
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
SIGNOFF_REPORT ?= $(CURDIR)/build/signoff/kingfisher/report.json
HANDOFF_SDC := func.sdc mbist.sdc shift.sdc board.sdc scan_exceptions.sdc
RCX_RULES_SIGNOFF := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

.PHONY: handoff handoff-tables ir-map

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
	cp $(SIGNOFF_REPORT) $(HANDOFF)/signoff_report.json
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | LC_ALL=C sort | xargs sha256sum >SHA256SUMS

# IR drop map of the BIST run from make power-bist (runs/ir-bist-base.png is a copy)
IR_MAP_DATA ?= $(CURDIR)/build/power
IR_MAP ?= $(CURDIR)/build/ir-map/ir-map.png

ir-map:
	mkdir -p $(dir $(IR_MAP))
	python3 scripts/ir_map.py --data $(IR_MAP_DATA) --out $(IR_MAP)
