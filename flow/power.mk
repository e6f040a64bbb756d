# BIST run's power against the workload's, and the static IR drop of VDD and VSS at the higher
POWER_ODB ?= $(RESULTS)/6_final.odb
POWER_SPEF ?= $(wildcard $(RESULTS)/6_final.spef)
POWER_OUT ?= $(CURDIR)/build/power

.PHONY: power-bist

power-bist:
	python3 scripts/power_bist.py --odb $(POWER_ODB) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --out $(POWER_OUT)

# the sign-off's power table by group (pad, macro, clock, sequential, combinational), with the final
# netlist for the clock network; SIGNOFF_POWER is the sign-off run's power folder
SIGNOFF_POWER ?= $(CURDIR)/build/signoff/kingfisher/power
.PHONY: power-groups

power-groups:
	python3 scripts/power_groups.py $(SIGNOFF_POWER)/instances.tsv $(RESULTS)/6_final.v
