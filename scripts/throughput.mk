# THROUGHPUT
# The self-test reads THROUGHPUT_LOG as it stands and simulates only when it is missing.
THROUGHPUT_RTL_LIST ?= $(RTL_LIST)
THROUGHPUT_WORK ?= $(CHECKS_BUILD)/throughput
THROUGHPUT_LOG ?= $(THROUGHPUT_WORK)/sim.log
THROUGHPUT_PENDING ?= signoff/pending
THROUGHPUT_SELFTEST_WORK ?= $(CHECKS_BUILD)/throughput-selftest

.PHONY: throughput throughput-simulation throughput-check throughput-selftest

throughput: throughput-simulation
	python3 scripts/throughput.py check --log $(THROUGHPUT_LOG) --pending $(THROUGHPUT_PENDING)

# The log ends with the simulator's exit status, so that a copy of it can be checked alone.
throughput-simulation:
	rm -f $(THROUGHPUT_LOG)
	python3 scripts/throughput.py prepare --rtl-list $(THROUGHPUT_RTL_LIST) --cells $(CELL_MODELS) $(SIM_MODELS) \
	    --testbench scripts/throughput_tb.sv $(THROUGHPUT_WORK)
	mkdir -p $(dir $(THROUGHPUT_LOG))
	$(call simulate,$(THROUGHPUT_WORK)/simulation.f,throughput_tb,) > $(THROUGHPUT_LOG) 2>&1; \
	    echo "THROUGHPUT STATUS $$?" >> $(THROUGHPUT_LOG)

throughput-check:
	python3 scripts/throughput.py check --log $(THROUGHPUT_LOG) --pending $(THROUGHPUT_PENDING)

# Each case feeds the check a changed copy of the log or of the pending list, and the check must then fail
# with the case's own fault lines.
throughput-selftest:
	test -f $(THROUGHPUT_LOG) || $(MAKE) --no-print-directory throughput-simulation
	python3 scripts/throughput.py selftest --log $(THROUGHPUT_LOG) --cases tests/cases/throughput \
	    $(THROUGHPUT_SELFTEST_WORK)
