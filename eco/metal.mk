# RELEASE 2.1: METAL-ONLY ECO ON THE ROUTED 2.0 DATABASE
# The 2.0 sources stay as they are. The ECO's RTL, model and testbench are patches applied to copies in
# the ECO's build folder, which its sign-off configurations read.
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
METAL_RTL_FILES = $(shell sed -e 's,//.*,,' -e 's,#.*,,' $(METAL_SRC)/files.f)

.PHONY: metal-src metal-delta metal-synth metal-delta-proof metal-delta-signoff metal-layout metal-gds metal-picture \
    metal-paths

# SOURCES
metal-src: $(METAL_SRC)/done
$(METAL_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT='patches' $(STAMP) $@ $(METAL_PATCHES) $(shell find rtl tb model -type f | sort)
$(METAL_SRC)/done: $(METAL_SRC)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb $(@D)/model
	cp -r rtl tb model $(@D)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	sed -e 's,^rtl/,$(@D)/rtl/,' $(@D)/rtl/files.f > $(@D)/files.f
	touch $@

# DELTA
# The ECO's logic alone, mapped onto the spare masters, then given spares of one cluster of the routed 2.0
# layout and applied to the 2.0 synthesized netlist, which is the sign-off's reference of the ECO'd layout.
# The spares and tapped nets are those of the placed database already, so CI maps the delta from the
# detailed placement (METAL_START_STAGE=detail_place) and the release from the final layout.
METAL_DELTA := $(METAL_BUILD)/delta
METAL_START_STAGE ?= final
METAL_START_DEF = $(ECO_START)/$(METAL_START_STAGE)/cse.def
INPUTS_metal_delta = tools/tools.mk tools/eco.mk tools/synth_metal_delta.tcl flow/settings.tcl \
    eco/error_pending_delta.sv eco/error_pending_ports.txt scripts/metal_delta.py $(METAL_START_DEF)
$(METAL_DELTA)/inputs.sha: $(ECO_START)/$(METAL_START_STAGE)/done FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT='$(STAMP_TEXT)' $(STAMP) $@ $(INPUTS_metal_delta)
metal-delta: $(METAL_DELTA)/done
$(METAL_DELTA)/done: $(METAL_DELTA)/inputs.sha
	$(call synthesize_metal_delta,$(@D),eco/error_pending_delta.sv) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	$(call synthesis_summary,$(@D)/log)
	scripts/metal_delta.py map $(@D)/delta.v eco/error_pending_ports.txt $(METAL_START_DEF) $(@D)/mapping.txt
	touch $@

metal-synth: $(METAL_BUILD)/synth/done
$(METAL_BUILD)/synth/done: $(METAL_DELTA)/done $(ECO_START)/synth/done scripts/metal_delta.py
	mkdir -p $(@D)
	scripts/metal_delta.py apply $(METAL_DELTA)/mapping.txt $(ECO_START)/synth/cse.v $(@D)/cse.v
	touch $@

# PROOF OF THE DELTA
# The 2.0 synthesized netlist with the delta against the patched RTL, before any layout work.
metal-delta-proof: $(METAL_BUILD)/delta_proof/done
$(METAL_BUILD)/delta_proof/done: $(METAL_BUILD)/synth/done $(METAL_SRC)/done
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(call equivalence_reference,$(DESIGN),$(LIBERTY),$(@D)/in/reference.v,$(METAL_RTL_FILES)) > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; exit 1; }
	scripts/strip_ports.py $(METAL_BUILD)/synth/cse.v $(@D)/in/netlist.v $(DESIGN) scan_out
	cp -r $(ECO_START)/synth/stages $(@D)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(LIBERTY),'$(lib)',)|; s|,]|]|; s|@THREADS@|$(THREADS)|" \
	    $(EQUIVALENCE_JOB) > $(@D)/job.yaml
	cd $$(cd $(@D) && pwd -P) && $(call equivalence,job.yaml) > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -3 $(@D)/run.log
	touch $@

# LAYOUT
# The delta on the routed 2.0 database: the spares' pins move and the database is written as the patched DEF;
# a scratch session from that DEF holds every other net's wire and routes the changed nets on M2 to M4; their
# wiring is spliced into the patched DEF, which the final session reads back as the ECO'd database.
METAL_OUT := $(METAL_BUILD)/final
METAL_LAYERS := M1,M2,M3,M4
METAL_VIAS := VIA12,VIA23,VIA34
INPUTS_metal_layout = tools/tools.mk $(ECO_HOOKS) eco/metal.tcl eco/metal_route.tcl eco/metal_final.tcl \
    eco/metal_report.tcl scripts/metal_splice.py flow/settings.tcl $(SDC_FILES) $(SCENE_FILES) \
    $(METAL_DELTA)/mapping.txt $(ECO_START)/final/cse.odb
$(METAL_OUT)/inputs.sha: $(ECO_START)/final/done $(METAL_DELTA)/done FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT='$(STAMP_TEXT)' $(STAMP) $@ $(INPUTS_metal_layout)

metal-layout: $(METAL_OUT)/done
$(METAL_OUT)/done: $(METAL_OUT)/inputs.sha
	rm -rf $(METAL_BUILD)/patch $(METAL_BUILD)/route $(METAL_BUILD)/start_timing
	mkdir -p $(METAL_BUILD)/patch $(METAL_BUILD)/route $(METAL_BUILD)/start_timing
	STAGE_IN=$(ECO_START)/final STAGE_OUT=$(METAL_BUILD)/patch METAL_MAPPING=$(METAL_DELTA)/mapping.txt \
	    $(call layout,eco/metal.tcl) > $(METAL_BUILD)/patch/log 2>&1 || { tail -20 $(METAL_BUILD)/patch/log; exit 1; }
	grep -h "^METAL ECO PATCHED" $(METAL_BUILD)/patch/log
	STAGE_IN=$(METAL_BUILD)/patch STAGE_OUT=$(METAL_BUILD)/route ECO_HOOKS=$(ECO_HOOKS) \
	    $(call layout,eco/metal_route.tcl) > $(METAL_BUILD)/route/log 2>&1 || { tail -20 $(METAL_BUILD)/route/log; exit 1; }
	grep -h "^METAL ECO ROUTED" $(METAL_BUILD)/route/log
	grep -q "^metal_router_violations 0$$" $(METAL_BUILD)/route/summary.txt
	grep -q "^metal_tapped_shapes_lost 0$$" $(METAL_BUILD)/route/summary.txt
	grep -q "^metal_shapes_above_M4 0$$" $(METAL_BUILD)/route/summary.txt
	scripts/metal_splice.py $(METAL_BUILD)/patch/patched.def $(METAL_BUILD)/route/routed.def $(METAL_BUILD)/patch/nets.txt \
	    $(METAL_BUILD)/route/spliced.def --layers $(METAL_LAYERS) --vias $(METAL_VIAS)
	METAL_DEF=$(METAL_BUILD)/route/spliced.def STAGE_OUT=$(@D) $(call layout,eco/metal_final.tcl) > $(@D)/log 2>&1 \
	    || { tail -20 $(@D)/log; exit 1; }
	grep -q "^wiring_faults 0$$" $(@D)/final_summary.txt
	STAGE_IN=$(@D) STAGE_OUT=$(@D) METAL_REPORTS=1 METAL_NETS=$(METAL_BUILD)/patch/nets.txt METAL_TABLE=touched_nets.txt \
	    $(call layout,eco/metal_report.tcl) > $(@D)/report.log 2>&1 || { tail -20 $(@D)/report.log; exit 1; }
	STAGE_IN=$(ECO_START)/final STAGE_OUT=$(METAL_BUILD)/start_timing METAL_REPORTS=0 \
	    METAL_NETS=$(METAL_BUILD)/patch/nets.txt METAL_TABLE=touched_nets.txt \
	    $(call layout,eco/metal_report.tcl) > $(METAL_BUILD)/start_timing/log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/start_timing/log; exit 1; }
	cat $(@D)/final_summary.txt $(METAL_BUILD)/route/summary.txt >> $(@D)/summary.txt
	awk '!/^#/ && ($$5 == "tap" || $$5 == "new") { print $$1 }' $(METAL_DELTA)/mapping.txt | sort -u > $(@D)/eco_cells.txt
	awk '!/^#/ { print $$1 }' $(METAL_BUILD)/patch/nets.txt > $(@D)/eco_nets.txt
	$(call VT_SHARE,$(@D))
	ln -sfn ../$(notdir $(ECO_START))/floorplan $(METAL_BUILD)/floorplan
	ln -sfn ../$(notdir $(ECO_START))/detail_place $(METAL_BUILD)/detail_place
	grep -h -E "^(metal_|setup_slack func|hold_slack func|wiring_faults)" $(@D)/summary.txt
	touch $@

# The platform's cell layouts under the ECO's DEF, as for the 2.0 layout
metal-gds: $(METAL_OUT)/cse.gds
$(METAL_OUT)/cse.gds: $(METAL_OUT)/done scripts/def2gds.py
	klayout -zz -r scripts/def2gds.py -rd def_file=$(METAL_OUT)/cse.def -rd out=$@ \
	    -rd tech=$(call SETTING,klayout_tech) -rd allow_empty='$(call SETTING,gds_allow_empty)' \
	    -rd lefs="$(call SETTING,tech_lef) $(call SETTING,cell_lefs) $(call SETTING,macro_lefs)" \
	    -rd gds="$(call SETTING,cell_gds)" > $(METAL_OUT)/gds.log 2>&1 || { tail -20 $(METAL_OUT)/gds.log; exit 1; }
	tail -1 $(METAL_OUT)/gds.log

# The whole block and a zoom on the used spares, with them and every routed net highlighted and the memories
# outlined
metal-picture: $(METAL_OUT)/cse_eco.png
$(METAL_OUT)/cse_eco.png: $(METAL_OUT)/done eco/picture.tcl
	ECO_DIR=$(METAL_OUT) QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init eco/picture.tcl \
	    > $(METAL_OUT)/picture.log 2>&1 || { tail -5 $(METAL_OUT)/picture.log; exit 1; }
	grep "^ECO PICTURE" $(METAL_OUT)/picture.log

# The delta-applied synthesized netlist as an unplaced DEF, which the sign-off's equivalence checks read
# before any layout work: make metal-delta-signoff.
metal-delta-signoff: $(METAL_BUILD)/synth/done $(METAL_SRC)/done
	mkdir -p $(METAL_BUILD)/delta_def
	NETLIST=$(METAL_BUILD)/synth/cse.v DEF_OUT=$(METAL_BUILD)/delta_def/cse.def $(call layout,eco/netlist_def.tcl) \
	    > $(METAL_BUILD)/delta_def/log 2>&1 || { tail -20 $(METAL_BUILD)/delta_def/log; exit 1; }
	signoff run signoff/cse_metal_1200mhz.toml -D layout=$(METAL_BUILD)/delta_def -j $(THREADS) --only equiv,rtl \
	    --out $(METAL_BUILD)/signoff_delta > $(METAL_BUILD)/signoff_delta.log 2>&1; echo "signoff exit $$?"
	tail -20 $(METAL_BUILD)/signoff_delta.log
	grep -q "^SIGNOFF PARTIAL" $(METAL_BUILD)/signoff_delta.log && ! grep -q "^FAIL" $(METAL_BUILD)/signoff_delta.log

# The worst setup and hold of the paths through the used spares, at each grade's period, by the flow's own
# extraction of the ECO'd database.
metal-paths: $(METAL_OUT)/done eco/metal_paths.tcl
	for sdc in constraints/cse_func.sdc constraints/cse_func_1060mhz.sdc; do \
	    STAGE_IN=$(METAL_OUT) STAGE_OUT=$(METAL_OUT) METAL_SDC_FUNC=$$sdc METAL_CELLS=$(METAL_OUT)/eco_cells.txt \
	        $(call layout,eco/metal_paths.tcl) > $(METAL_OUT)/paths_$$(basename $$sdc .sdc).log 2>&1 \
	        || { tail -20 $(METAL_OUT)/paths_$$(basename $$sdc .sdc).log; exit 1; }; \
	    cat $(METAL_OUT)/new_paths_$$(basename $$sdc .sdc).txt; \
	done
