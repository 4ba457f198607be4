# Top clock tree settings

# Trunk from the clk port to the four slice clock pins. Every clock cell
# comes from the family that the tree builder picks for the leaves, so that
# the top and slice trees scale alike between corners.
set trunk_cell BUFx10_ASAP7_75t_SL
set trunk_step 40.0
set pin_latency_target 220.0

# The trunk climbs beside the middle of the spine, because the south branch
# comes back down the middle itself
set trunk_offset 2.0

# Trunk wires keep twice the spacing from their neighbours. The layers'
# width tables allow no double width.
set trunk_rule trunk_2s

# Mean latency inside a slice from its clock pin to its registers and SRAM
# clock pins. The spine's leaves are delayed to the pin arrival plus this
# figure. The flat clock analysis of the routed slice behind the trunk gives
# 178 ps, where the slice's own run reads 198 ps, since there its clock port
# has the constraints' driving cell. The 1.2 GHz slice read 182 ps, and with
# 178 ps the top registers stood 8 ps ahead of the slices' mean, which the
# readout port's input paths lost at 833 ps.
set slice_latency [expr {$grade == 1200 ? 182.0 : 178.0}]

# The flat clock analysis of the wide derivative's routed slice behind the
# trunk gives 219.9 ps. Its own run reads 236.9 ps, so the base's difference
# of 29.9 ps between the two does not carry over.
if {$variant eq "wide"} {
  set slice_latency 220.0
}

# Delay cells that both taps share ahead of their feeds. Hold checks between
# the two taps keep 5% of each tap's own latency at FF, and the derivative's
# taps stand behind 11 and 9 delay cells, so its taps share 8 of them.
set shared_delay_cells 0
if {$variant eq "wide"} {
  set shared_delay_cells 8
}

# Leaf trees of the spine and of apb_clk
set leaf_max_skew 10.0
set tap_cell BUFx10_ASAP7_75t_SL

# Delay cells in front of the root buffer and the taps, and the sizes that
# the last of them may take to come nearer to its target
set delay_cell BUFx2_ASAP7_75t_SL
set trim_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL}
set max_delay_cells 12

# Repair after the tree
set setup_margin 0.0

# Early tap of the primitive port. Its registers take the inputs with no
# logic between, and the queue entries take the port registers' outputs over
# an inverter, so both hang on the tap with their gates. A lead of 15 ps at SS
# left two hold cells on most inputs, 20 ps one. With 25 ps the triangle
# registers behind the queue took 165 hold cells, against 21 with 20 ps, and
# put on the early tap as well, they passed 330 on to the walker's inputs.
set port_branch_lead_aim 20.0
