# FUNCTIONAL ECO
include tools/eco.mk
# A delta (scripts/eco_delta.py) is applied to the routed final database of the base build, into a build
# folder of its own: make eco-layout ECO_DELTA=FILE.
ECO_OUT = $(ECO_BUILD)/final
ECO_DELTA ?=
ECO_HOOKS := tools/eco_hooks.tcl

.PHONY: eco-layout eco-gds eco-picture test-eco-overflow

INPUTS_eco_layout = tools/tools.mk $(ECO_HOOKS) eco/layout.tcl flow/settings.tcl $(SDC_FILES) $(SCENE_FILES) $(ECO_DELTA) \
    $(ECO_START)/final/cse.odb
$(ECO_OUT)/inputs.sha: $(ECO_START)/final/done FORCE
	@test -f "$(ECO_DELTA)" || { echo "ECO_DELTA names no delta file: '$(ECO_DELTA)'"; exit 1; }
	@mkdir -p $(@D)
	@STAMP_TEXT='$(STAMP_TEXT)' $(STAMP) $@ $(INPUTS_eco_layout)

eco-layout: $(ECO_OUT)/done
$(ECO_OUT)/done: $(ECO_OUT)/inputs.sha
	STAGE_IN=$(ECO_START)/final STAGE_OUT=$(@D) DELTA_FILE=$(ECO_DELTA) ECO_HOOKS=$(ECO_HOOKS) \
	    $(call layout,eco/layout.tcl) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	$(call VT_SHARE,$(@D))
	ln -sfn ../$(notdir $(ECO_START))/floorplan $(ECO_BUILD)/floorplan
	grep -h -E "^(eco_|router_violations|wiring_faults)" $(@D)/summary.txt
	touch $@

# The platform's cell layouts under the ECO's DEF, as for the final layout.
eco-gds: $(ECO_OUT)/cse.gds
$(ECO_OUT)/cse.gds: $(ECO_OUT)/done scripts/def2gds.py
	klayout -zz -r scripts/def2gds.py -rd def_file=$(ECO_OUT)/cse.def -rd out=$@ \
	    -rd tech=$(call SETTING,klayout_tech) -rd allow_empty='$(call SETTING,gds_allow_empty)' \
	    -rd lefs="$(call SETTING,tech_lef) $(call SETTING,cell_lefs) $(call SETTING,macro_lefs)" \
	    -rd gds="$(call SETTING,cell_gds)" > $(ECO_OUT)/gds.log 2>&1 || { tail -20 $(ECO_OUT)/gds.log; exit 1; }
	tail -1 $(ECO_OUT)/gds.log

# The whole block and a zoom on the new cells, with the new cells and wires highlighted.
eco-picture: $(ECO_OUT)/cse_eco.png
$(ECO_OUT)/cse_eco.png: $(ECO_OUT)/done eco/picture.tcl
	ECO_DIR=$(ECO_OUT) QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init eco/picture.tcl \
	    > $(ECO_OUT)/picture.log 2>&1 || { tail -5 $(ECO_OUT)/picture.log; exit 1; }
	grep "^ECO PICTURE" $(ECO_OUT)/picture.log

# The ECO stage must stop with the overflow figure on a delta crowded into one spot and pass a small one.
test-eco-overflow: $(ECO_START)/final/done scripts/test_eco_overflow.sh
	ECO_HOOKS=$(ECO_HOOKS) LAYOUT='$(call layout,eco/layout.tcl)' scripts/test_eco_overflow.sh $(ECO_START)/final $(ECO_BUILD)/overflow_tests
