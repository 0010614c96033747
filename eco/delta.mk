# RELEASE 1.2 ECO: SOURCES, DELTA AND ITS PROOF
# The 1.1 sources stay as they are. The ECO's RTL, model and testbench are patches applied to a copy, and
# its logic is synthesized alone and added to the 1.1 netlists as a delta.
include tools/eco.mk

ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_DELTA ?= $(ECO_BUILD)/delta/delta.tcl
ECO_RTL_FILES = $(shell sed -e 's,//.*,,' -e 's,#.*,,' $(ECO_SRC)/files.f)

.PHONY: eco-src eco-delta eco-synth eco-delta-proof

# SOURCES
eco-src: $(ECO_SRC)/done
$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT='patches' $(STAMP) $@ $(ECO_PATCHES) $(shell find rtl tb model -type f | sort)
$(ECO_SRC)/done: $(ECO_SRC)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/model
	cp -r rtl tb model $(@D)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	sed -e 's,^rtl/,$(@D)/rtl/,' $(@D)/rtl/files.f > $(@D)/files.f
	touch $@

# DELTA
# The ECO's logic between the start netlist's registers and the read data's D pins, then the delta of cells,
# taps and moved pins that both the synthesized netlist and the routed database take.
INPUTS_eco_delta = tools/tools.mk tools/eco.mk tools/synth_delta.tcl flow/settings.tcl eco/delta_top.sv eco/delta.sdc \
    eco/delta_ports.txt scripts/eco_delta.py $(ECO_SRC)/rtl/cse_error_info.sv $(ECO_START)/synth/cse.v
$(ECO_BUILD)/delta/inputs.sha: $(ECO_SRC)/done $(ECO_START)/synth/done FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT='$(STAMP_TEXT)' $(STAMP) $@ $(INPUTS_eco_delta)
eco-delta: $(ECO_BUILD)/delta/done
$(ECO_BUILD)/delta/done: $(ECO_BUILD)/delta/inputs.sha
	$(call synthesize_delta,$(@D),eco/delta_top.sv $(ECO_SRC)/rtl/cse_error_info.sv) > $(@D)/log 2>&1 \
	    || { tail -20 $(@D)/log; exit 1; }
	$(call synthesis_summary,$(@D)/log)
	scripts/eco_delta.py make $(@D)/delta.v eco/delta_ports.txt $(ECO_START)/synth/cse.v $(@D)/delta.tcl
	touch $@

# The 1.1 synthesized netlist with the delta applied, as the equivalence check's reference of the layout
eco-synth: $(ECO_BUILD)/synth/done
$(ECO_BUILD)/synth/done: $(ECO_BUILD)/delta/done scripts/eco_delta.py
	mkdir -p $(@D)
	scripts/eco_delta.py apply $(ECO_DELTA) $(ECO_START)/synth/cse.v $(@D)/cse.v
	touch $@

# PROOF OF THE DELTA
# The patched synthesized netlist against the patched RTL, before any layout work.
eco-delta-proof: $(ECO_BUILD)/delta_proof/done
$(ECO_BUILD)/delta_proof/done: $(ECO_BUILD)/synth/done $(ECO_SRC)/done
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(call equivalence_reference,$(DESIGN),$(LIBERTY),$(@D)/in/reference.v,$(ECO_RTL_FILES)) > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; exit 1; }
	scripts/strip_ports.py $(ECO_BUILD)/synth/cse.v $(@D)/in/netlist.v $(DESIGN) scan_out
	cp -r $(ECO_START)/synth/stages $(@D)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(LIBERTY),'$(lib)',)|; s|,]|]|; s|@THREADS@|$(THREADS)|" \
	    $(EQUIVALENCE_JOB) > $(@D)/job.yaml
	cd $$(cd $(@D) && pwd -P) && $(call equivalence,job.yaml) > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -3 $(@D)/run.log
	touch $@
