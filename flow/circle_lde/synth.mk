# Synthesis

export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 889

# Hierarchical, so that the registers that every butterfly unit has of its own stay apart
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# No full-adder cells and no generic ABC pass inside synth, so that the Kogge-Stone map and the flow's
# timing-driven ABC script build the adders
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
