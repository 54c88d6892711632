# Partition layout settings of the low-power 135 MHz grade

include $(XPART_FLOW)/config_135.mk

# Release 1.0.1's outline, with the grade's write registers in their bands
export XPART_BASE_OUTLINE := $(dir $(XPART_OUTLINE_MK))outline.tcl
export XPART_OUTLINE := $(XPART_FLOW)/outline_135lp.tcl

# Clock tree from buffers and inverters. Without the list the tree builder kept to buffers
# alone, with buf_4 and buf_8 leaves in the gated groups, where inverters draw a third of
# the power.
export CTS_TREE_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) -repair_clock_nets \
    -buf_list {$(CTS_TREE_CELLS)} $(CTS_SKEW_ARGS)
