
# ECO
# $(call synthesize_delta,OUT_DIR,FILES), with DELTA_TOP and DELTA_SDC in the environment: the ECO's logic
# alone, as OUT_DIR/delta.v
synthesize_delta = $(SYNTHESIS_TOOL) tools/synth_delta.tcl $(1) $(2)
# $(call synthesize_metal_delta,OUT_DIR,FILE): a metal-only ECO's logic alone, mapped onto the spare cells'
# masters, as OUT_DIR/delta.v
synthesize_metal_delta = $(SYNTHESIS_TOOL) tools/synth_metal_delta.tcl $(1) $(2)
