# INTEGRATION FIGURES
# The core owner's figures from a built layout, its views and its sign-off run. The build is only read,
# and every stage's output must already be there, so a missing one fails here and builds nothing.
BUILD ?= build/cse
INTEGRATION ?= $(BUILD)/integration
INTEGRATION_SIGNOFF ?= $(BUILD)/signoff
INTEGRATION_DOC ?= doc/integration.rst
INTEGRATION_CORNERS := SS TT FF
INTEGRATION_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
INTEGRATION_MACROS := tb/models/fakeregfile_64x64.sv tb/models/fakeram7_256x34.sv
INTEGRATION_FIGURES ?= scripts/integration_figures.py
INTEGRATION_GRADES ?= $(foreach name,$(SIGNOFF_NAMES),signoff/$(name).limits.toml)

# Tables of build $(1) from the timing sessions in $(2), into the text $(3) and, if given, the document $(4)
integration_tables = python3 $(INTEGRATION_FIGURES) figures --build $(1) --signoff $(INTEGRATION_SIGNOFF) \
    --work $(2) --cells $(INTEGRATION_CELLS) $(foreach model,$(INTEGRATION_MACROS),--macro $(model)) \
    $(foreach grade,$(INTEGRATION_GRADES),--grade $(grade)) \
    $(if $(4),--doc $(4)) $(3)

.PHONY: integration-figures test-integration-figures

integration-figures:
	rm -rf $(INTEGRATION)/work && mkdir -p $(INTEGRATION)/work
	python3 $(INTEGRATION_FIGURES) wrapper --lef $(BUILD)/views/cse.lef --sdc $(BUILD)/views/cse_func.sdc \
	    $(INTEGRATION)/work
	for corner in $(INTEGRATION_CORNERS); do \
	    VIEW_DIR=$(BUILD)/views INTEGRATION_WORK=$(INTEGRATION)/work INTEGRATION_CORNER=$$corner \
	        $(call layout,scripts/integration_timing.tcl) > $(INTEGRATION)/work/model_$$corner.log 2>&1 \
	        || { tail -20 $(INTEGRATION)/work/model_$$corner.log; exit 1; }; \
	    STAGE_IN=$(BUILD)/final INTEGRATION_WORK=$(INTEGRATION)/work INTEGRATION_CORNER=$$corner \
	        $(call layout,scripts/integration_clocks.tcl) > $(INTEGRATION)/work/clocks_$$corner.log 2>&1 \
	        || { tail -20 $(INTEGRATION)/work/clocks_$$corner.log; exit 1; }; \
	done
	$(call integration_tables,$(BUILD),$(INTEGRATION)/work,$(INTEGRATION)/integration.txt,$(INTEGRATION_DOC))

# A copy of the build whose abstract has lost its obstructions must be rejected with that fault, before
# any timing session runs on it. So must a copy whose SS shift model has lost the setup of scan_en. The SS
# model report of the last integration-figures run, with every setup time printed with its sign reversed
# against the required time, must be rejected too, while the same reports unchanged pass.
INTEGRATION_TESTS ?= $(BUILD)/integration_tests
REVERSED = $(INTEGRATION_TESTS)/reversed_setup_sign
NO_SETUP = $(INTEGRATION_TESTS)/no_scan_en_setup

# $(call integration_copy,DIR): links to the build's final layout, sign-off run and each of its views
integration_copy = mkdir -p $(1)/views && \
    for item in final signoff; do ln -s $$(cd $(BUILD) && pwd -P)/$$item $(1)/$$item; done && \
    for view in $$(cd $(BUILD)/views && ls); do ln -s $$(cd $(BUILD)/views && pwd -P)/$$view $(1)/views/$$view; done

test-integration-figures:
	rm -rf $(INTEGRATION_TESTS) && mkdir -p $(INTEGRATION_TESTS)
	$(call integration_copy,$(INTEGRATION_TESTS)/build)
	rm $(INTEGRATION_TESTS)/build/views/cse.lef
	python3 tests/cases/integration/no_obstructions/mutate.py $(BUILD)/views/cse.lef $(INTEGRATION_TESTS)/build/views/cse.lef
	cp $(INTEGRATION_DOC) $(INTEGRATION_TESTS)/integration.rst
	if $(MAKE) --no-print-directory -f Makefile -f scripts/integration.mk integration-figures \
	        BUILD=$(INTEGRATION_TESTS)/build INTEGRATION=$(INTEGRATION_TESTS)/build/integration \
	        INTEGRATION_SIGNOFF=$(INTEGRATION_TESTS)/build/signoff INTEGRATION_DOC=$(INTEGRATION_TESTS)/integration.rst \
	        > $(INTEGRATION_TESTS)/log 2>&1; then \
	    echo "FAIL no_obstructions: the figures were written"; exit 1; \
	fi
	grep -qF -f tests/cases/integration/no_obstructions/expect $(INTEGRATION_TESTS)/log \
	    || { tail -5 $(INTEGRATION_TESTS)/log; echo "FAIL no_obstructions: not rejected for its fault"; exit 1; }
	cmp -s $(INTEGRATION_DOC) $(INTEGRATION_TESTS)/integration.rst \
	    || { echo "FAIL no_obstructions: the document was changed"; exit 1; }
	echo "pass no_obstructions: $$(grep -m1 'INTEGRATION FIGURES FAIL' $(INTEGRATION_TESTS)/log)"

	$(call integration_copy,$(NO_SETUP)/build)
	rm $(NO_SETUP)/build/views/cse_shift_SS.lib
	python3 tests/cases/integration/no_scan_en_setup/mutate.py $(BUILD)/views/cse_shift_SS.lib \
	    $(NO_SETUP)/build/views/cse_shift_SS.lib
	cp $(INTEGRATION_DOC) $(NO_SETUP)/integration.rst
	if $(call integration_tables,$(NO_SETUP)/build,$(NO_SETUP)/build/integration/work,$(NO_SETUP)/integration.txt,$(NO_SETUP)/integration.rst) \
	        > $(NO_SETUP)/log 2>&1; then \
	    echo "FAIL no_scan_en_setup: the figures were written"; exit 1; \
	fi
	grep -qF -f tests/cases/integration/no_scan_en_setup/expect $(NO_SETUP)/log \
	    || { tail -5 $(NO_SETUP)/log; echo "FAIL no_scan_en_setup: not rejected for its fault"; exit 1; }
	cmp -s $(INTEGRATION_DOC) $(NO_SETUP)/integration.rst \
	    || { echo "FAIL no_scan_en_setup: the document was changed"; exit 1; }
	echo "pass no_scan_en_setup: $$(grep -m1 'INTEGRATION FIGURES FAIL' $(NO_SETUP)/log)"

	test -f $(INTEGRATION)/work/model_SS.rpt \
	    || { echo "FAIL reversed_setup_sign: no model report in $(INTEGRATION)/work (make integration-figures)"; exit 1; }
	mkdir -p $(REVERSED)/work
	for report in $$(cd $(INTEGRATION)/work && ls); do \
	    ln -s $$(cd $(INTEGRATION)/work && pwd -P)/$$report $(REVERSED)/work/$$report; done
	rm $(REVERSED)/work/model_SS.rpt
	python3 tests/cases/integration/reversed_setup_sign/mutate.py $(INTEGRATION)/work/model_SS.rpt \
	    $(REVERSED)/work/model_SS.rpt
	$(call integration_tables,$(BUILD),$(INTEGRATION)/work,$(INTEGRATION_TESTS)/unbroken/integration.txt) \
	    > $(INTEGRATION_TESTS)/unbroken.log 2>&1 \
	    || { tail -5 $(INTEGRATION_TESTS)/unbroken.log; echo "FAIL reversed_setup_sign: the unchanged reports were rejected"; exit 1; }
	if $(call integration_tables,$(BUILD),$(REVERSED)/work,$(REVERSED)/integration.txt,$(INTEGRATION_TESTS)/integration.rst) \
	        > $(REVERSED)/log 2>&1; then \
	    echo "FAIL reversed_setup_sign: the figures were written"; exit 1; \
	fi
	grep -qF -f tests/cases/integration/reversed_setup_sign/expect $(REVERSED)/log \
	    || { tail -5 $(REVERSED)/log; echo "FAIL reversed_setup_sign: not rejected for its fault"; exit 1; }
	cmp -s $(INTEGRATION_DOC) $(INTEGRATION_TESTS)/integration.rst \
	    || { echo "FAIL reversed_setup_sign: the document was changed"; exit 1; }
	echo "pass reversed_setup_sign: $$(grep -m1 'INTEGRATION FIGURES FAIL' $(REVERSED)/log)"
