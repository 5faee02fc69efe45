# hje_lane clock tree

# One tree on clk. The register files' clock pins are taken off before the tree is built and
# hung on the nearest leaf of the register tree after it, so they see the registers' arrival
# rather than a separate macro tree's.
set clock_nets {clk}
set clock_macro_pins {fakeregfile_128x64 {wclk rclk}}

# Tree cells, and the layer whose values the estimate takes for clock wires: the platform's
# clock wire estimate has 2.7 times M5's resistance, and the tree is routed on M5.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer M5
# Leaves of 12 registers: a leaf with 20 and a register file left 64 ps of clock slew at TT
# against 60 on its BUFx16f.
set clock_sink_cluster_size 12
set clock_sink_cluster_diameter 30

# Memory gates
# The register files are written from a bus that all eight share, on the leaves around them, so
# each gate is measured against its own leaf's registers. Release 1.0's worst hold at the register
# file inputs was +25.7 ps at FF with the pins on their leaves, and repair holds 10 ps, so a pin
# 15 ps behind its leaf needs no hold cells that 1.0 did not.
set memory_gate_reference leaf
set memory_gate_margin 15.0
