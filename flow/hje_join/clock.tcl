# hje_join clock tree

# One tree on clk. The table banks' clock pins are taken off before the tree is built and
# hung on the nearest leaf of the register tree after it, so they see the registers' arrival
# rather than a separate macro tree's.
set clock_nets {clk}
set clock_macro_pins {fakeram_256x128 {clk}}

# Tree cells, and the layer whose values the estimate takes for clock wires: the platform's
# clock wire estimate has 2.7 times M5's resistance, and the tree is routed on M5.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer M5
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 30

# Memory gates
# Each bank is written from its slice's write registers behind the slice's write gate, which reach
# their clock pins 10 to 25 ps ahead of the register leaves around the bank at FF, so each gate is
# measured against those writers and starts on the net of their gate. Release 1.0 clocked the
# banks 1 to 5 ps after their writers and took 1,311 hold cells at the bank inputs, so we allow no
# lateness.
set memory_gate_reference writers
set memory_gate_margin 0.0
