# TOOLS
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck
THREADS ?= 4

TOOL_VERSIONS = $(shell $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIVALENCE_TOOL) --version)

# SYNTHESIS
# $(call synthesize,OUT_DIR,FILE_LIST): netlist OUT_DIR/cse.v, inner stages in OUT_DIR/stages
synthesize = $(SYNTHESIS_TOOL) --run-record $(1)/run.json tools/synth.tcl $(1) $(2)
# $(call synthesis_summary,LOG): the cell count and clock estimate line of a synthesis log
synthesis_summary = grep -h "FLOW-040" $(1)

# LAYOUT
# $(call layout,SCRIPT), with STAGE_IN and STAGE_OUT in the environment
layout = $(LAYOUT_TOOL) -exit -no_init -threads $(THREADS) $(1)

# EQUIVALENCE
# $(call equivalence_reference,TOP,LIBERTY,OUT,FILES): the RTL without the scan outputs
equivalence_reference = $(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) --remove-port scan_out \
    --findings $(3).findings -o $(3) $(4)
# $(call equivalence,JOB), run in the job's own folder
equivalence = $(EQUIVALENCE_TOOL) --config $(1)
EQUIVALENCE_JOB := tools/equivalence.yaml
