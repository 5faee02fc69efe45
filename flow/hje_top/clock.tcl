# hje_top clock trees

# Trees on clk and ring_clk. The head and tail memories hang on the nearest leaf of the clk
# register tree. The partitions' clk pins are sinks of the clk tree; their insertion delay comes
# from their timing models.
set clock_nets {clk ring_clk}
set clock_macro_pins {fakeram7_256x34 {clk} fakeram7_256x32 {clk}}

# Tree cells, and the layer whose values the estimate takes for clock wires: the platform's
# clock wire estimate has 2.7 times M5's resistance, and the tree is routed on M5.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer M5
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 30

# Partition clock branch: one buffer beside each partition's clk pin, just above the partition
set clock_partition_buffer BUFx12f_ASAP7_75t_R
set clock_partition_buffer_offset 1500
