include tools/tools.mk

DESIGN := cse
BUILD ?= build/$(DESIGN)
# A functional ECO starts from the routed database of the base build and has no flow stages of its own.
ECO_START := build/$(DESIGN)
ECO_BUILD := build/$(DESIGN)_eco
BASE_FLOW := $(if $(filter $(ECO_BUILD),$(BUILD)),,yes)
RTL_LIST ?= rtl/files.f
RTL_FILES = $(foreach file,$(shell sed -e 's,//.*,,' -e 's,#.*,,' $(RTL_LIST)),$(if $(wildcard $(file)),$(file),$(dir $(RTL_LIST))$(file)))
SDC_FILES := constraints/cse_common.sdc constraints/cse_func.sdc constraints/cse_shift.sdc
LIBERTY = $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
STAMP := scripts/stamp.sh
STAMP_TEXT := $(TOOL_VERSIONS) THREADS=$(THREADS)

LAYOUT_STAGES := floorplan pdn scan_swap global_place scan_stitch detail_place place_repair cts global_route \
    detail_route eco final
PREVIOUS_floorplan := synth
PREVIOUS_pdn := floorplan
PREVIOUS_scan_swap := pdn
PREVIOUS_global_place := scan_swap
PREVIOUS_scan_stitch := global_place
PREVIOUS_detail_place := scan_stitch
PREVIOUS_place_repair := detail_place
PREVIOUS_cts := place_repair
PREVIOUS_global_route := cts
PREVIOUS_detail_route := global_route
PREVIOUS_eco := detail_route
PREVIOUS_final := eco

# Stages that time at both corners share these scripts.
SCENE_FILES := flow/scenes.tcl flow/reports.tcl flow/port_clocks.tcl
EXTRA_cts := $(SCENE_FILES) flow/scan_reorder.tcl
EXTRA_global_route := $(SCENE_FILES) scripts/route_overflow.py
EXTRA_detail_route := $(SCENE_FILES)
EXTRA_eco := $(SCENE_FILES)
EXTRA_final := $(SCENE_FILES)
EXTRA_detail_place := flow/spare_cells.tcl

# Congestion map from the global routes, against the tracks that the router may use
CONGESTION_MAP = scripts/congestion_map.py $(1)/cse.segments $(1)/cse.def $(call SETTING,tech_lef) $(1)/congestion.png \
    $(call SETTING,layer_adjustments) > $(1)/congestion_map.txt || { cat $(1)/congestion_map.txt; exit 1; }

# SLVT cells, counted in the netlist of each stage that may swap Vt
SETTING = $(shell echo 'source flow/settings.tcl; puts $$$(1)' | tclsh)
VT_STAGES := place_repair cts global_route eco final
VT_SHARE = scripts/vt_share.py $(1)/cse.v $(call SETTING,slvt_max_pct) $(call SETTING,macro_masters) > $(1)/vt_share.txt \
    || { cat $(1)/vt_share.txt; exit 1; }

.PHONY: all synth $(LAYOUT_STAGES) checks check-placement hold-buffers test-check-placement test-vt-share test-port-clocks \
    gds views signoff signoff-base signoff-timing ci-flow equivalence clean-flow FORCE
.DELETE_ON_ERROR:

all: gds

# STAMPS
# A stage runs again only when the hash of its inputs changes.
$(BUILD)/%/inputs.sha: FORCE
	@STAMP_TEXT='$(STAMP_TEXT)' $(STAMP) $@ $(INPUTS_$*)

ifeq ($(BASE_FLOW),yes)
# SYNTHESIS
INPUTS_synth = tools/tools.mk tools/synth.tcl flow/settings.tcl $(SDC_FILES) $(RTL_LIST) $(RTL_FILES)

synth: $(BUILD)/synth/done
$(BUILD)/synth/done: $(BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	$(call synthesize,$(@D),$(RTL_LIST)) > $(@D)/log 2>&1 || { tail -20 $(@D)/log; exit 1; }
	$(call synthesis_summary,$(@D)/log)
	touch $@

# LAYOUT
define layout_stage
INPUTS_$(1) = tools/tools.mk flow/$(1).tcl flow/settings.tcl $(SDC_FILES) $(EXTRA_$(1)) \
    $(if $(filter floorplan,$(1)),$(BUILD)/synth/cse.v,$(BUILD)/$(PREVIOUS_$(1))/cse.odb)
$(1): $(BUILD)/$(1)/done
$(BUILD)/$(1)/inputs.sha: $(BUILD)/$(PREVIOUS_$(1))/done
$(BUILD)/$(1)/done: $(BUILD)/$(1)/inputs.sha
	STAGE_IN=$(BUILD)/$(PREVIOUS_$(1)) STAGE_OUT=$$(@D) $$(call layout,flow/$(1).tcl) > $$(@D)/log 2>&1 \
	    || { tail -20 $$(@D)/log; exit 1; }
	$(if $(filter $(VT_STAGES),$(1)),$$(call VT_SHARE,$$(@D)))
	$(if $(filter floorplan detail_place final,$(1)),PICTURE_DEF=$$(@D)/cse.def PICTURE_PNG=$$(@D)/cse.png \
	    $(PICTURE) > $$(@D)/picture.log 2>&1 || { tail -5 $$(@D)/picture.log; exit 1; })
	$(if $(filter global_route,$(1)),$$(call CONGESTION_MAP,$$(@D)))
	touch $$@
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))
endif

# CHECKS
# Constraints that name nothing, unconstrained endpoints, the supply grid and legality, in each mode,
# then our own check of the floorplan and scan targets.
INPUTS_checks = tools/tools.mk flow/checks.tcl flow/settings.tcl $(SDC_FILES) scripts/check_placement.tcl \
    $(BUILD)/detail_place/cse.odb $(BUILD)/detail_place/cse.def $(BUILD)/floorplan/floorplan.txt
$(BUILD)/checks/inputs.sha: $(BUILD)/detail_place/done
checks: $(BUILD)/checks/done
$(BUILD)/checks/done: $(BUILD)/checks/inputs.sha
	for mode in func shift; do \
	    STAGE_IN=$(BUILD)/detail_place STAGE_OUT=$(@D) CHECK_MODE=$$mode $(call layout,flow/checks.tcl) \
	        > $(@D)/log_$$mode 2>&1 || { tail -20 $(@D)/log_$$mode; exit 1; }; \
	done
	PLACED_DEF=$(BUILD)/detail_place/cse.def FLOORPLAN_SUMMARY=$(BUILD)/floorplan/floorplan.txt \
	    openroad -exit -no_init scripts/check_placement.tcl > $(@D)/placement.log 2>&1 \
	    || { grep -E "^(FAIL|PLACEMENT|Error)" $(@D)/placement.log; exit 1; }
	grep -h -E "^(PASSED|CHECKED|PLACEMENT)" $(@D)/checks_func.txt $(@D)/checks_shift.txt $(@D)/placement.log
	touch $@

check-placement: $(BUILD)/detail_place/done
	PLACED_DEF=$(BUILD)/detail_place/cse.def FLOORPLAN_SUMMARY=$(BUILD)/floorplan/floorplan.txt \
	    openroad -exit -no_init scripts/check_placement.tcl

test-check-placement: $(BUILD)/detail_place/done
	scripts/test_check_placement.sh $(BUILD)/detail_place/cse.def $(BUILD)/floorplan/floorplan.txt \
	    $(BUILD)/check_tests

# Hold cells by class in a stage's DEF
HOLD_STAGE ?= cts
hold-buffers:
	HOLD_DEF=$(BUILD)/$(HOLD_STAGE)/cse.def openroad -exit -no_init scripts/hold_buffers.tcl

test-vt-share:
	scripts/test_vt_share.sh $(call SETTING,slvt_max_pct) $(call SETTING,macro_masters)

# The port clock check must pass on the built tree and fail once its window is cut to a sliver.
test-port-clocks: $(BUILD)/cts/done
	mkdir -p $(BUILD)/port_clock_tests
	STAGE_IN=$(BUILD)/cts STAGE_OUT=$(BUILD)/port_clock_tests $(call layout,scripts/test_port_clocks.tcl) \
	    > $(BUILD)/port_clock_tests/log 2>&1 || { tail -20 $(BUILD)/port_clock_tests/log; exit 1; }
	grep -h "^pass\|^FAIL" $(BUILD)/port_clock_tests/log

# GDS
# The platform's cell layouts under the routed DEF; the memories have no layout of their own.
gds: $(BUILD)/final/cse.gds
ifeq ($(BASE_FLOW),yes)
$(BUILD)/final/cse.gds: $(BUILD)/final/done scripts/def2gds.py
	klayout -zz -r scripts/def2gds.py -rd def_file=$(BUILD)/final/cse.def -rd out=$@ \
	    -rd tech=$(call SETTING,klayout_tech) -rd allow_empty='$(call SETTING,gds_allow_empty)' \
	    -rd lefs="$(call SETTING,tech_lef) $(call SETTING,cell_lefs) $(call SETTING,macro_lefs)" \
	    -rd gds="$(call SETTING,cell_gds)" > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	tail -1 $(BUILD)/final/gds.log
	PICTURE_DEF=$(BUILD)/final/cse.def PICTURE_PNG=$(BUILD)/final/cse_small.png PICTURE_RESOLUTION=0.4 \
	    $(PICTURE) > $(BUILD)/final/picture_small.log 2>&1 || { tail -5 $(BUILD)/final/picture_small.log; exit 1; }
endif

# VIEWS
# One session for each model's Liberty, from constraints without the driving cells, which would
# otherwise count into every arc of the model. The abstract writer blocks the whole die, so the keep-out
# is cut out of its outline and obstructions afterwards. The clock arrivals and the constraints also come
# from one session a corner. The hand-off SDC of each mode is the one written at VIEW_SDC_CORNER, so that
# corner runs first.
VIEW_CORNERS := SS TT FF
VIEW_SDC_CORNER := SS

# Timing models as mode:corner:library. The func models hold scan_en low, so scan_en has its arcs in the
# shift models only, which are written at the two ends. The func models keep the names that the
# integration figures read.
SHIFT_MODEL_CORNERS := SS FF
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),func:$(corner):cse_$(corner)) \
    $(foreach corner,$(SHIFT_MODEL_CORNERS),shift:$(corner):cse_shift_$(corner))

VIEW_ENV = STAGE_IN=$(BUILD)/final STAGE_OUT=$(@D) VIEW_SDC_CORNER=$(VIEW_SDC_CORNER)
READ_BACK_FILES := flow/read_back_common.tcl flow/read_back_lef.tcl flow/read_back_liberty.tcl \
    flow/read_back_timing.tcl scripts/read_back_gds.py scripts/netlist_ports.py doc/pin_order.csv
INPUTS_views = tools/tools.mk flow/views.tcl flow/settings.tcl $(SDC_FILES) scripts/lef_notch.py $(READ_BACK_FILES) \
    $(BUILD)/final/cse.odb $(BUILD)/final/cse.gds $(BUILD)/final/cse.v $(BUILD)/floorplan/floorplan.txt
$(BUILD)/views/inputs.sha: $(BUILD)/final/cse.gds
views: $(BUILD)/views/done
$(BUILD)/views/done: $(BUILD)/views/inputs.sha
	rm -rf $(@D)/work && mkdir -p $(@D)/work
	sed -e '/^set_driving_cell/d' constraints/cse_common.sdc > $(@D)/work/cse_common.sdc
	for mode in $(call SETTING,modes); do \
	    sed -e 's|constraints/cse_common.sdc|$(@D)/work/cse_common.sdc|' constraints/cse_$$mode.sdc \
	        > $(@D)/work/cse_$${mode}_model.sdc; \
	    grep -q '^source $(@D)/work/cse_common.sdc$$' $(@D)/work/cse_$${mode}_model.sdc \
	        || { echo "cse_$$mode.sdc does not source constraints/cse_common.sdc"; exit 1; }; \
	done
	for model in $(VIEW_MODELS); do \
	    set -- $$(echo $$model | tr : ' '); \
	    $(VIEW_ENV) VIEW_STEP=model VIEW_CORNER=$$2 VIEW_MODEL=$$3 VIEW_SDC=$(@D)/work/cse_$$1_model.sdc \
	        $(call layout,flow/views.tcl) > $(@D)/work/log_$$3 2>&1 || { tail -20 $(@D)/work/log_$$3; exit 1; }; \
	done
	for corner in $(VIEW_SDC_CORNER) $(filter-out $(VIEW_SDC_CORNER),$(VIEW_CORNERS)); do \
	    $(VIEW_ENV) VIEW_STEP=constraints VIEW_CORNER=$$corner $(call layout,flow/views.tcl) \
	        > $(@D)/work/log_constraints_$$corner 2>&1 || { tail -20 $(@D)/work/log_constraints_$$corner; exit 1; }; \
	done
	$(VIEW_ENV) $(call layout,flow/views.tcl) > $(@D)/work/log 2>&1 || { tail -20 $(@D)/work/log; exit 1; }
	mv $(@D)/cse_abstract.lef $(@D)/work/
	scripts/lef_notch.py $(@D)/work/cse_abstract.lef $(@D)/cse.lef --size $(call SETTING,keepout_size) \
	    --layers "$(call SETTING,keepout_layers)"
	cp $(BUILD)/final/cse.gds $(BUILD)/final/cse.v $(@D)/
	$(MAKE) --no-print-directory view-read-back VIEW_DIR=$(@D)
	ls $(@D)
	touch $@

# READ-BACK
# Each view is read by the tool that takes it in at the core level and held against the final netlist's
# ports: the abstract by the placer, the models, netlist, parasitics and constraints by the timer, the
# GDS by KLayout. Every view reports before the target fails.
VIEW_DIR ?= $(BUILD)/views
VIEW_WORK ?= $(VIEW_DIR)/work/read_back
VIEW_READS := read-back-lef read-back-liberty read-back-gds read-back-timing
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
READ_BACK_ENV = VIEW_PORTS=$(VIEW_WORK)/ports.txt VIEW_WORK=$(VIEW_WORK) VIEW_DIR=$(VIEW_DIR)
# $(call READ_BACK_RESULT,LOG,VIEW): the check's lines; it passes only on its own pass line
READ_BACK_RESULT = grep -h -E "^(FAIL|READ-BACK|read-back) " $(1); grep -q "^READ-BACK $(2) PASSED" $(1)

.PHONY: view-read-back view-ports $(VIEW_READS) test-view-read-back

view-read-back:
	@status=0; \
	for read in $(VIEW_READS); do \
	    $(MAKE) --no-print-directory $$read || status=1; \
	done; \
	exit $$status

view-ports:
	mkdir -p $(VIEW_WORK)
	scripts/netlist_ports.py $(BUILD)/final/cse.v $(DESIGN) > $(VIEW_WORK)/ports.txt

read-back-lef: view-ports
	$(READ_BACK_ENV) VIEW_FILE=$(VIEW_DIR)/cse.lef FLOORPLAN_SUMMARY=$(BUILD)/floorplan/floorplan.txt \
	    PIN_ORDER=doc/pin_order.csv $(call layout,flow/read_back_lef.tcl) > $(VIEW_WORK)/lef.log 2>&1; \
	    $(call READ_BACK_RESULT,$(VIEW_WORK)/lef.log,lef)

read-back-liberty: view-ports
	@status=0; \
	for model in $(VIEW_MODELS); do \
	    set -- $$(echo $$model | tr : ' '); \
	    $(READ_BACK_ENV) VIEW_FILE=$(VIEW_DIR)/$$3.lib VIEW_MODE=$$1 $(call layout,flow/read_back_liberty.tcl) \
	        > $(VIEW_WORK)/liberty_$$3.log 2>&1; \
	    $(call READ_BACK_RESULT,$(VIEW_WORK)/liberty_$$3.log,liberty $$3) || status=1; \
	done; \
	exit $$status

read-back-gds: view-ports
	$(KLAYOUT_PYTHON) scripts/read_back_gds.py $(VIEW_DIR)/cse.gds $(DESIGN) $(VIEW_WORK)/ports.txt \
	    $(BUILD)/floorplan/floorplan.txt > $(VIEW_WORK)/gds.log 2>&1; \
	    $(call READ_BACK_RESULT,$(VIEW_WORK)/gds.log,gds)

read-back-timing: view-ports
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    $(READ_BACK_ENV) VIEW_CORNER=$$corner $(call layout,flow/read_back_timing.tcl) \
	        > $(VIEW_WORK)/timing_$$corner.log 2>&1; \
	    $(call READ_BACK_RESULT,$(VIEW_WORK)/timing_$$corner.log,timing $$corner) || status=1; \
	done; \
	exit $$status

# Each case breaks one view in a copy of the built ones, and its read-back must fail with the case's fault.
test-view-read-back: $(BUILD)/views/done
	MAKE='$(MAKE)' KLAYOUT_PYTHON='$(KLAYOUT_PYTHON)' scripts/test_view_read_back.sh $(BUILD)/views $(BUILD)/view_tests

# SIGNOFF
# One layout judged at both grades: cse_1200mhz with the 1.2 GHz grade's limits and cse with the
# specification's at 1.06 GHz. Each configuration times its own grade's period and has its own output folder;
# a build folder other than the default gets copies of the configurations with its own paths.
GRADE := cse_1200mhz
SIGNOFF_NAMES := $(GRADE) cse
SIGNOFF_ONLY ?= slack,electrical
# Jobs of a sign-off run, which reads the layout and changes nothing in it
SIGNOFF_JOBS ?= 8
own_configs = $(filter build/cse,$(BUILD))
signoff_config = $(if $(own_configs),signoff/$(1).toml,$(BUILD)/$(1).toml)
signoff_out = $(BUILD)/signoff$(if $(filter $(GRADE),$(1)),,_$(1))
$(BUILD)/%.toml: signoff/%.toml
	sed -e 's|"build/cse/|"$(BUILD)/|' -e '/^include/a name = "$*"' $< > $@

# The delivered block: the flow to GDS, the views, every sign-off check of both configurations and our own
# checks on the final layout, each reported in the summary before the target fails. Only SIGNOFF PASS
# passes: SIGNOFF OPEN is reported as OPEN and fails the target too, since the block is then not signed off.
CHECK_STEPS = signoff-views signoff-runs $(FINAL_CHECKS)
signoff:
	@MAKE='$(MAKE)' scripts/run_steps.sh $(BUILD)/signoff_summary.txt $(BUILD)/signoff_logs gds $(CHECK_STEPS)

# A failed flow has left no final stage, so the views do not try to build it once more.
signoff-views:
	@test -f $(BUILD)/final/done || { echo "no final stage in $(BUILD)"; exit 1; }
	$(MAKE) --no-print-directory views

# RECORD=1 writes the figures of runs/signoff.csv. The two configurations run one after the other: a
# single run peaked at about 25 GB (11 GB in the command itself and eight timing jobs of 1.8 GB), and two
# side by side ran out of the machine's 47 GB.
signoff-run: signoff-run-$(GRADE)
signoff-runs:
	$(MAKE) --no-print-directory -j 1 -k $(addprefix signoff-run-,$(SIGNOFF_NAMES)) > $(BUILD)/signoff_runs.log 2>&1; \
	    status=$$?; grep -h -E "^(SIGNOFF|PASS  (goals|record)|FAIL)" $(foreach name,$(SIGNOFF_NAMES),$(call signoff_out,$(name)).log); \
	    exit $$status

signoff-run-%: $(if $(own_configs),,$(BUILD)/%.toml)
	signoff run $(call signoff_config,$*) -j $(SIGNOFF_JOBS) --out $(call signoff_out,$*) $(if $(RECORD),--record) \
	    > $(call signoff_out,$*).log 2>&1; echo "signoff exit $$?"
	tail -40 $(call signoff_out,$*).log
	grep -q "^SIGNOFF PASS" $(call signoff_out,$*).log

signoff-timing: $(BUILD)/final/done $(if $(own_configs),,$(BUILD)/$(GRADE).toml)
	signoff run $(call signoff_config,$(GRADE)) -j $(SIGNOFF_JOBS) --only $(SIGNOFF_ONLY) --out $(BUILD)/signoff_timing

# DROP MAP
# Static drop of each rail per layer, at the sign-off's power per instance with the specification's memory
# power added: a map of each rail and the split of the drop at its worst point. Read the record of the
# supply grid for how the split is taken. The heat map needs OpenROAD's GUI session.
IR_MAP_DIR ?= $(BUILD)/ir_map
IR_MAP_DEF ?= $(BUILD)/final/cse.def
IR_MAP_POWER ?= $(BUILD)/signoff/power/instances.tsv
# The typical corner's supply, and the drop in mV that the maps draw in red
IR_MAP_VOLTS := 0.7
IR_MAP_SCALE ?= 14.0
# A grid trial (scripts/grid_trials/NAME.tcl) replaces the layout's grid before the drop is solved.
IR_MAP_TRIAL ?=
# skip: another layout's power table applied by instance name, for a comparison only
IR_MAP_UNMATCHED ?=
.PHONY: ir-map
ir-map:
	mkdir -p $(IR_MAP_DIR)
	scripts/ir_map.py power $(IR_MAP_POWER) signoff/$(GRADE).limits.toml signoff/$(GRADE).toml > $(IR_MAP_DIR)/power.txt
	IR_DIR=$(IR_MAP_DIR) IR_DEF=$(IR_MAP_DEF) IR_POWER=$(IR_MAP_DIR)/power.txt IR_VOLTS=$(IR_MAP_VOLTS) IR_TRIAL=$(IR_MAP_TRIAL) \
	    IR_UNMATCHED=$(IR_MAP_UNMATCHED) \
	    QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init scripts/ir_map.tcl > $(IR_MAP_DIR)/log 2>&1 \
	    || { tail -20 $(IR_MAP_DIR)/log; exit 1; }
	grep -q "^IR MAP DONE" $(IR_MAP_DIR)/log || { tail -20 $(IR_MAP_DIR)/log; exit 1; }
	scripts/ir_map.py report $(IR_MAP_DIR) $(IR_MAP_DEF) --lef $(call SETTING,macro_lefs) --volts $(IR_MAP_VOLTS) \
	    --full-scale $(IR_MAP_SCALE) > $(IR_MAP_DIR)/split.txt || { cat $(IR_MAP_DIR)/split.txt; exit 1; }
	cat $(IR_MAP_DIR)/split.txt

# FINAL CHECKS
# Our own checks on the final layout of an existing build: scan shift through every chain and the
# four-state reset run on the final netlist, the SLVT share, the floorplan and scan check on the final DEF,
# and its pin order against the delivered one. They build nothing, so a missing input fails its step.
FINAL_CHECKS_DIR = $(BUILD)/final_checks
FINAL_CHECKS := final-scan-sim final-x-sim final-vt-share final-check-placement final-pin-order final-figures \
    final-integration-figures test-view-read-back test-integration-figures test-final-pin-order final-spare-cells

.PHONY: signoff-views signoff-run signoff-runs final-checks $(FINAL_CHECKS) test-final-pin-order spare-check spare-table test-spare-cells \
    test-spare-cells-used

final-checks:
	@MAKE='$(MAKE)' scripts/run_steps.sh $(FINAL_CHECKS_DIR)/summary.txt $(FINAL_CHECKS_DIR)/logs $(FINAL_CHECKS)

# The README's figures from the final database: the one-cycle crossbar path, clock gating, clock arrival
# and the worst paths at each corner.
final-figures:
	$(MAKE) --no-print-directory figures

# The integration notes' tables from the views, the final layout and the sign-off run.
final-integration-figures:
	mkdir -p $(dir $(INTEGRATION_DOC))
	test -f $(INTEGRATION_DOC) || cp doc/integration.rst $(INTEGRATION_DOC)
	$(MAKE) --no-print-directory integration-figures

final-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BUILD)/final/cse.v SCAN_SIM_WORK=$(FINAL_CHECKS_DIR)/scan-sim

final-x-sim:
	$(MAKE) --no-print-directory x-sim X_SIM_NETLIST=$(BUILD)/final/cse.v X_SIM_WORK=$(FINAL_CHECKS_DIR)/x-sim

final-vt-share:
	scripts/vt_share.py $(BUILD)/final/cse.v $(call SETTING,slvt_max_pct) $(call SETTING,macro_masters)

final-check-placement:
	mkdir -p $(FINAL_CHECKS_DIR)
	PLACED_DEF=$(BUILD)/final/cse.def FLOORPLAN_SUMMARY=$(BUILD)/floorplan/floorplan.txt \
	    openroad -exit -no_init scripts/check_placement.tcl > $(FINAL_CHECKS_DIR)/placement.log 2>&1; \
	    grep -E "^(CHECKED|FAIL|PLACEMENT|Error)" $(FINAL_CHECKS_DIR)/placement.log; \
	    grep -q "^PLACEMENT CHECK PASSED" $(FINAL_CHECKS_DIR)/placement.log

# The final DEF also lists the supply pins, which shift the positions along an edge, so the comparison
# leaves them and the position column out and keeps the order of the rows.
FINAL_DEF ?= $(BUILD)/final/cse.def
final-pin-order:
	mkdir -p $(FINAL_CHECKS_DIR)
	scripts/pin_order.py $(FINAL_DEF) $(FINAL_CHECKS_DIR)/pin_order.csv
	grep -v -E '^[a-z]+,[0-9]+,(VDD|VSS),' $(FINAL_CHECKS_DIR)/pin_order.csv | grep -v '^#' | cut -d, -f1,3- \
	    > $(FINAL_CHECKS_DIR)/pin_order_signals.csv
	grep -v '^#' doc/pin_order.csv | cut -d, -f1,3- > $(FINAL_CHECKS_DIR)/pin_order_delivered.csv
	diff $(FINAL_CHECKS_DIR)/pin_order_delivered.csv $(FINAL_CHECKS_DIR)/pin_order_signals.csv
	scripts/pin_sequence.py check $(FINAL_CHECKS_DIR)/pin_order.csv $(PIN_SEQUENCE)

# Two pins swapped in a copy of the final DEF must fail the comparison, which names them.
test-final-pin-order:
	rm -rf $(BUILD)/pin_order_tests && mkdir -p $(BUILD)/pin_order_tests
	python3 tests/cases/pin_order/pins_swapped/mutate.py $(FINAL_DEF) $(BUILD)/pin_order_tests/cse.def
	if $(MAKE) --no-print-directory final-pin-order FINAL_DEF=$(BUILD)/pin_order_tests/cse.def \
	        FINAL_CHECKS_DIR=$(BUILD)/pin_order_tests > $(BUILD)/pin_order_tests/log 2>&1; then \
	    echo "FAIL pins_swapped: the comparison passed"; exit 1; \
	fi
	grep -qF -f tests/cases/pin_order/pins_swapped/expect $(BUILD)/pin_order_tests/log
	echo "pass pins_swapped: $$(grep -m1 '^[<>]' $(BUILD)/pin_order_tests/log)"
	rm -f $(BUILD)/pin_order_tests/cse.def

# SPARE CELLS
# The spares that the detailed placement planned (its spare_cells.place) must be in the DEF as planned: FIXED,
# every input on a spare tie net, every output open. The table of clusters is for the integration notes.
SPARE_DEF ?= $(BUILD)/final/cse.def
SPARE_PLAN ?= $(BUILD)/detail_place/spare_cells.place
SPARE_USED ?=
spare-check:
	scripts/spare_cells.py check $(SPARE_DEF) --plan $(SPARE_PLAN) $(if $(SPARE_USED),--used $(SPARE_USED))

spare-table:
	@scripts/spare_cells.py table $(SPARE_DEF) $(if $(SPARE_USED),--used $(SPARE_USED))

final-spare-cells: spare-check $(if $(SPARE_USED),test-spare-cells-used)

# A used spare's input left on its tie net in a copy of the ECO'd DEF must fail the check with that fault.
test-spare-cells-used:
	mkdir -p $(BUILD)/spare_tests
	python3 tests/cases/spare_cells_used/input_left_tied/mutate.py $(SPARE_DEF) $(SPARE_USED) \
	    $(BUILD)/spare_tests/input_left_tied.def > $(BUILD)/spare_tests/input_left_tied.mutate.log
	if scripts/spare_cells.py check $(BUILD)/spare_tests/input_left_tied.def --plan $(SPARE_PLAN) --used $(SPARE_USED) \
	        > $(BUILD)/spare_tests/input_left_tied.log 2>&1; then \
	    echo "FAIL input_left_tied: the check passed"; exit 1; \
	fi
	grep -q "^FAIL $$(cat tests/cases/spare_cells_used/input_left_tied/expect):" $(BUILD)/spare_tests/input_left_tied.log
	echo "pass input_left_tied ($$(cat $(BUILD)/spare_tests/input_left_tied.mutate.log)): \
	    $$(grep -m1 '^FAIL' $(BUILD)/spare_tests/input_left_tied.log)"
	rm -f $(BUILD)/spare_tests/input_left_tied.def

# Each case breaks one rule in a copy of the placed DEF, and the check must name that fault.
test-spare-cells: $(BUILD)/detail_place/done
	scripts/test_spare_cells.sh $(BUILD)/detail_place/cse.def $(BUILD)/detail_place/spare_cells.place $(BUILD)/spare_tests

# CI
# The placed DEF serves the early sign-off run, the netlist the equivalence check.
ci-flow: $(BUILD)/checks/done
	mkdir -p $(BUILD)/ci
	cp $(BUILD)/detail_place/cse.def $(BUILD)/detail_place/cse.v $(BUILD)/ci/
	@echo "placed DEF: $(BUILD)/ci/cse.def"
	@echo "netlist: $(BUILD)/ci/cse.v"

# EQUIVALENCE
# The checker wants a real folder with its inputs one level below, so it runs behind the build link.
INPUTS_equivalence = tools/tools.mk $(EQUIVALENCE_JOB) scripts/strip_ports.py $(RTL_LIST) $(RTL_FILES) \
    $(BUILD)/detail_place/cse.v $(BUILD)/synth/cse.v
$(BUILD)/equivalence/inputs.sha: $(BUILD)/checks/done
equivalence: $(BUILD)/equivalence/done
$(BUILD)/equivalence/done: $(BUILD)/equivalence/inputs.sha
	rm -rf $(@D)/in && mkdir -p $(@D)/in
	$(call equivalence_reference,$(DESIGN),$(LIBERTY),$(@D)/in/reference.v,$(RTL_FILES)) > $(@D)/reference.log 2>&1 \
	    || { tail -20 $(@D)/reference.log; exit 1; }
	scripts/strip_ports.py $(BUILD)/detail_place/cse.v $(@D)/in/netlist.v $(DESIGN) scan_out
	cp -r $(BUILD)/synth/stages $(@D)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(LIBERTY),'$(lib)',)|; s|,]|]|; s|@THREADS@|$(THREADS)|" \
	    $(EQUIVALENCE_JOB) > $(@D)/job.yaml
	cd $$(cd $(@D) && pwd -P) && $(call equivalence,job.yaml) > run.log 2>&1 || { tail -20 run.log; exit 1; }
	tail -3 $(@D)/run.log
	touch $@

clean-flow:
	rm -rf $(BUILD)

FORCE:

# OWN CHECKS
# A scan shift through every chain of the stitched netlist, and a four-state run of reset on the RTL
# and on the netlist. Each fails on a line of the simulation log that it cannot read.
include tools/sim.mk

CHECKS_BUILD ?= build/checks
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS := --package tb/cse_trace_pkg.sv --macro tb/models/fakeregfile_64x64.sv --macro tb/models/fakeram7_256x34.sv
SCAN_NETLIST ?= $(BUILD)/detail_place/cse.v
SCAN_SIM_WORK ?= $(CHECKS_BUILD)/scan-sim
X_SIM_RTL_LIST ?= $(RTL_LIST)
X_SIM_NETLIST ?= $(SCAN_NETLIST)
X_SIM_WORK ?= $(CHECKS_BUILD)/x-sim

.PHONY: scan-sim scan-sim-selftest x-sim x-sim-rtl x-sim-netlist x-sim-selftest

scan-sim:
	python3 scripts/scan_sim.py prepare --netlist $(SCAN_NETLIST) --cells $(CELL_MODELS) $(SIM_MODELS) \
	    --testbench scripts/scan_sim_tb.sv $(SCAN_SIM_WORK)
	$(call simulate,$(SCAN_SIM_WORK)/files.f $(SCAN_SIM_WORK)/plusargs.f,scan_sim_tb,$(SIMULATE_NETLIST)) \
	    > $(SCAN_SIM_WORK)/sim.log 2>&1; echo $$? > $(SCAN_SIM_WORK)/sim.status
	python3 scripts/scan_sim.py check $(SCAN_SIM_WORK)

# Both runs report before the target fails.
x-sim:
	@status=0; \
	$(MAKE) --no-print-directory x-sim-rtl || status=1; \
	$(MAKE) --no-print-directory x-sim-netlist || status=1; \
	exit $$status

x-sim-rtl:
	python3 scripts/x_sim.py prepare --rtl-list $(X_SIM_RTL_LIST) --cells $(CELL_MODELS) $(SIM_MODELS) \
	    --testbench scripts/x_sim_tb.sv --label rtl $(X_SIM_WORK)/rtl
	$(call simulate,$(X_SIM_WORK)/rtl/files.f,x_sim_tb,) > $(X_SIM_WORK)/rtl/sim.log 2>&1; \
	    echo $$? > $(X_SIM_WORK)/rtl/sim.status
	python3 scripts/x_sim.py check --label rtl $(X_SIM_WORK)/rtl

x-sim-netlist:
	python3 scripts/x_sim.py prepare --netlist $(X_SIM_NETLIST) --cells $(CELL_MODELS) $(SIM_MODELS) \
	    --testbench scripts/x_sim_tb.sv --label netlist $(X_SIM_WORK)/netlist
	$(call simulate,$(X_SIM_WORK)/netlist/files.f,x_sim_tb,$(SIMULATE_NETLIST)) > $(X_SIM_WORK)/netlist/sim.log 2>&1; \
	    echo $$? > $(X_SIM_WORK)/netlist/sim.status
	python3 scripts/x_sim.py check --label netlist $(X_SIM_WORK)/netlist

# Each case breaks a copy of the input, and the check must then report the case's own fault.
scan-sim-selftest:
	python3 scripts/scan_sim_selftest.py --make "$(MAKE)" --target scan-sim --input-variable SCAN_NETLIST \
	    --work-variable SCAN_SIM_WORK --input $(SCAN_NETLIST) --cases tests/cases/scan $(CHECKS_BUILD)/scan-sim-selftest

x-sim-selftest:
	python3 scripts/scan_sim_selftest.py --make "$(MAKE)" --target x-sim-rtl --input-variable X_SIM_RTL_LIST \
	    --work-variable X_SIM_WORK --input $(X_SIM_RTL_LIST) --cases tests/cases/xsim $(CHECKS_BUILD)/x-sim-selftest

# CONTINUOUS INTEGRATION
# The test command. Each step runs even when an earlier one failed, and the last line counts them. The checks
# that read only sources and cases run beside those that build on the flow through placement.
CI_STEPS := ci-signoff granule-check reset-ready reset-ready-selftest throughput throughput-selftest x-sim-selftest \
    test-vt-share test-route-overflow test-figures \
    -- ci-flow ci-early equivalence test-check-placement scan-sim-ci x-sim scan-sim-selftest \
    pin-order-check test-pin-order test-spare-cells

.PHONY: ci ci-signoff ci-early granule-check flags-proof scan-sim-ci pin-order pin-order-check test-pin-order test-route-overflow final-figures \
    final-integration-figures

ci:
	scripts/run_checks.sh $(CI_STEPS)

ci-signoff:
	signoff run signoff/$(GRADE).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-early: ci-flow
	signoff run signoff/$(GRADE).toml -j $(THREADS) --early $(BUILD)/ci/cse.def --out build/signoff/early

scan-sim-ci: ci-flow
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(BUILD)/ci/cse.v

# The overflow gate of the global route must pass a clean report and reject the broken ones.
test-route-overflow:
	scripts/test_route_overflow.sh

# The elaboration assertion must reject a granule of 16 and accept 32 and 64.
granule-check:
	scripts/granule_check.sh $(RTL_LIST) build/checks/granule

# The staging ring's owner at a ring flag, proved by induction with its invariants on the whole block, with the late
# PAYLOAD_LENGTH of tests/cases/flags rejected by a bounded search of the same property.
flags-proof:
	scripts/flags_proof.sh $(RTL_LIST) build/checks/flags

# The pin order for the shader-core owner, from the floorplan: positions as built, and along each edge the
# sequence of names and layers delivered at release 2.0 (doc/pin_sequence.csv).
PIN_SEQUENCE := doc/pin_sequence.csv
pin-order: $(BUILD)/floorplan/done
	scripts/pin_order.py $(BUILD)/floorplan/cse.def doc/pin_order.csv

pin-order-check: $(BUILD)/floorplan/done
	scripts/pin_order.py $(BUILD)/floorplan/cse.def build/checks/pin_order.csv
	diff -I '^#' doc/pin_order.csv build/checks/pin_order.csv
	scripts/pin_sequence.py check build/checks/pin_order.csv $(PIN_SEQUENCE)

# Two pins swapped in a copy of the floorplan DEF must fail the sequence check, which names them.
test-pin-order: $(BUILD)/floorplan/done
	rm -rf build/checks/pin_order_tests && mkdir -p build/checks/pin_order_tests
	python3 tests/cases/pin_order/pins_swapped/mutate.py $(BUILD)/floorplan/cse.def build/checks/pin_order_tests/cse.def
	scripts/pin_order.py build/checks/pin_order_tests/cse.def build/checks/pin_order_tests/pin_order.csv
	if scripts/pin_sequence.py check build/checks/pin_order_tests/pin_order.csv $(PIN_SEQUENCE) \
	        > build/checks/pin_order_tests/log 2>&1; then \
	    echo "FAIL pins_swapped: the sequence check passed"; exit 1; \
	fi
	grep -qF -f tests/cases/pin_order/pins_swapped/expect build/checks/pin_order_tests/log
	echo "pass pins_swapped: $$(grep -m1 '^FAIL' build/checks/pin_order_tests/log)"

include scripts/figures.mk
include scripts/integration.mk
include scripts/reset_ready.mk
include scripts/throughput.mk

# FUNCTIONAL ECO
include eco/layout.mk
