
# ECO
# $(call synthesize_delta,OUT_DIR,FILES), with DELTA_TOP and DELTA_SDC in the environment: the ECO's logic
# alone, as OUT_DIR/delta.v
synthesize_delta = $(SYNTHESIS_TOOL) tools/synth_delta.tcl $(1) $(2)
