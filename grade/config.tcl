# Settings of the 1.0 GHz grade, read by the block's stages after flow/config.tcl
# Only what the grade changes stands here; every other setting is the block's.

# Clock gates: bound the span of each gate's group of registers as well as its count, so that no gate
# drives a tree-builder buffer (the cause traced in release 1.1)
set gate_cluster_span 30.0
