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

.PHONY: integration-figures test-integration-figures

integration-figures:
	rm -rf $(INTEGRATION)/work && mkdir -p $(INTEGRATION)/work
	python3 scripts/integration_figures.py wrapper --lef $(BUILD)/views/cse.lef --sdc $(BUILD)/views/cse_func.sdc \
	    $(INTEGRATION)/work
	for corner in $(INTEGRATION_CORNERS); do \
	    VIEW_DIR=$(BUILD)/views INTEGRATION_WORK=$(INTEGRATION)/work INTEGRATION_CORNER=$$corner \
	        $(call layout,scripts/integration_timing.tcl) > $(INTEGRATION)/work/model_$$corner.log 2>&1 \
	        || { tail -20 $(INTEGRATION)/work/model_$$corner.log; exit 1; }; \
	    STAGE_IN=$(BUILD)/final INTEGRATION_WORK=$(INTEGRATION)/work INTEGRATION_CORNER=$$corner \
	        $(call layout,scripts/integration_clocks.tcl) > $(INTEGRATION)/work/clocks_$$corner.log 2>&1 \
	        || { tail -20 $(INTEGRATION)/work/clocks_$$corner.log; exit 1; }; \
	done
	python3 scripts/integration_figures.py figures --build $(BUILD) --signoff $(INTEGRATION_SIGNOFF) \
	    --work $(INTEGRATION)/work --cells $(INTEGRATION_CELLS) $(foreach model,$(INTEGRATION_MACROS),--macro $(model)) \
	    $(if $(INTEGRATION_DOC),--doc $(INTEGRATION_DOC)) $(INTEGRATION)/integration.txt

# A copy of the build whose abstract has lost its obstructions must be rejected with that fault, before
# any timing session runs on it.
INTEGRATION_TESTS ?= $(BUILD)/integration_tests
test-integration-figures:
	rm -rf $(INTEGRATION_TESTS) && mkdir -p $(INTEGRATION_TESTS)/build/views
	for item in final signoff; do ln -s $$(cd $(BUILD) && pwd -P)/$$item $(INTEGRATION_TESTS)/build/$$item; done
	for view in $$(cd $(BUILD)/views && ls); do \
	    ln -s $$(cd $(BUILD)/views && pwd -P)/$$view $(INTEGRATION_TESTS)/build/views/$$view; done
	rm $(INTEGRATION_TESTS)/build/views/cse.lef
	python3 tests/cases/integration/no_obstructions/mutate.py $(BUILD)/views/cse.lef $(INTEGRATION_TESTS)/build/views/cse.lef
	cp $(INTEGRATION_DOC) $(INTEGRATION_TESTS)/integration.rst
	if $(MAKE) --no-print-directory -f Makefile -f scripts/integration.mk integration-figures \
	        BUILD=$(INTEGRATION_TESTS)/build INTEGRATION_DOC=$(INTEGRATION_TESTS)/integration.rst \
	        > $(INTEGRATION_TESTS)/log 2>&1; then \
	    echo "FAIL no_obstructions: the figures were written"; exit 1; \
	fi
	grep -qF -f tests/cases/integration/no_obstructions/expect $(INTEGRATION_TESTS)/log \
	    || { tail -5 $(INTEGRATION_TESTS)/log; echo "FAIL no_obstructions: not rejected for its fault"; exit 1; }
	cmp -s $(INTEGRATION_DOC) $(INTEGRATION_TESTS)/integration.rst \
	    || { echo "FAIL no_obstructions: the document was changed"; exit 1; }
	echo "pass no_obstructions: $$(grep -m1 'INTEGRATION FIGURES FAIL' $(INTEGRATION_TESTS)/log)"
