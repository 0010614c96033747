# RESET READY
# The self-test passes its broken copies of the RTL in RESET_READY_RTL_LIST.
RESET_READY_RTL_LIST ?= $(RTL_LIST)
RESET_READY_WORK ?= $(CHECKS_BUILD)/reset-ready
RESET_READY_SELFTEST_WORK ?= $(CHECKS_BUILD)/reset-ready-selftest

.PHONY: reset-ready reset-ready-selftest

reset-ready:
	python3 scripts/reset_ready.py prepare --rtl-list $(RESET_READY_RTL_LIST) --cells $(CELL_MODELS) $(SIM_MODELS) \
	    --testbench scripts/reset_ready_tb.sv $(RESET_READY_WORK)
	$(call simulate,$(RESET_READY_WORK)/simulation.f,reset_ready_tb,) > $(RESET_READY_WORK)/sim.log 2>&1; \
	    echo $$? > $(RESET_READY_WORK)/sim.status
	python3 scripts/reset_ready.py check $(RESET_READY_WORK)

# Each case leaves the boundary reset out of one ready output, and the check must then fail on it.
reset-ready-selftest:
	python3 scripts/scan_sim_selftest.py --make "$(MAKE)" --target reset-ready --input-variable RESET_READY_RTL_LIST \
	    --work-variable RESET_READY_WORK --input $(RESET_READY_RTL_LIST) --cases tests/cases/reset_ready \
	    $(RESET_READY_SELFTEST_WORK)
