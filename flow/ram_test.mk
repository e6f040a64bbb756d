# RAM-sequential scan test of the macros' functional ports on the final netlist, with stuck-at faults at the
# macro pins
RAM_TEST_NETLIST ?= $(RESULTS)/6_final.v
RAM_TEST_CHAINS ?= $(RESULTS)/scan_chains.tsv
RAM_TEST_FAULTS ?= all
RAM_TEST_JOBS ?= 3

.PHONY: ram-test

ram-test:
	python3 scripts/ram_test.py --chains $(RAM_TEST_CHAINS) --faults $(RAM_TEST_FAULTS) --jobs $(RAM_TEST_JOBS) \
		--work build/ram-test $(RAM_TEST_NETLIST)
