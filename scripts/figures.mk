# FIGURES
# Timing, clock tree and clock gating figures of a routed build, one timing session per corner.
# The build is only read, so FIGURES may point outside it.
FIGURES ?= $(BUILD)/figures
FIGURE_CORNERS := SS TT FF
FIGURE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# Without a SPEF each session extracts the final database with the flow's own rules.
FIGURES_SPEF ?=

.PHONY: figures test-figures floorplan-picture

figures: $(FIGURES)/figures.txt
	cat $<

$(FIGURES)/figures.txt: $(foreach corner,$(FIGURE_CORNERS),$(FIGURES)/timing_$(corner).rpt) $(FIGURES)/clock_gating.txt \
    scripts/figures.py
	python3 scripts/figures.py $(FIGURES) > $(FIGURES)/figures.log || { cat $(FIGURES)/figures.log; exit 1; }

# The build's final folder has no rule here, so a figure never starts the flow.
$(FIGURES)/timing_%.rpt: $(BUILD)/final/cse.odb scripts/figures_timing.tcl flow/settings.tcl $(SDC_FILES)
	mkdir -p $(@D)
	STAGE_IN=$(BUILD)/final FIGURES_OUT=$(@D) FIGURES_CORNER=$* FIGURES_SPEF=$(FIGURES_SPEF) \
	    $(call layout,scripts/figures_timing.tcl) \
	    > $(@D)/log_$* 2>&1 || { tail -20 $(@D)/log_$*; exit 1; }

$(FIGURES)/clock_gating.txt: $(BUILD)/final/cse.v scripts/clock_gating.py
	mkdir -p $(@D)
	scripts/clock_gating.py $< --macro $(call SETTING,macro_masters) --macro-clock-pins $(call SETTING,macro_clock_pins) \
	    > $@.tmp || { cat $@.tmp; exit 1; }
	mv $@.tmp $@

# Each broken case must be rejected with its own message, and the good ones read.
test-figures:
	FIGURE_PYTHON=$(FIGURE_PYTHON) scripts/test_figures.sh $(FIGURES)/tests

# FLOORPLAN PICTURE
# Geometry from the floorplan database, drawn with KLayout; the band and channels follow from the macros.
FLOORPLAN_PICTURE ?= doc/floorplan.png
FLOORPLAN_PICTURE_SMALL ?= doc/floorplan_small.png

floorplan-picture: $(BUILD)/floorplan/cse.odb
	mkdir -p $(FIGURES)
	STAGE_IN=$(BUILD)/floorplan FIGURES_OUT=$(FIGURES) $(call layout,scripts/floorplan_geometry.tcl) \
	    > $(FIGURES)/floorplan_geometry.log 2>&1 || { tail -20 $(FIGURES)/floorplan_geometry.log; exit 1; }
	$(FIGURE_PYTHON) scripts/floorplan_picture.py $(FIGURES)/floorplan_geometry.txt $(BUILD)/floorplan/floorplan.txt \
	    $(FLOORPLAN_PICTURE) $(FLOORPLAN_PICTURE_SMALL)
