# Clock tree settings

# Clock wires are estimated on M5, where the tree's long wires go. The
# platform's clock value (51 ohm/um) is about the resistance of M2.
set clock_wire_layer M5

# SLVT buffers bring the mean insertion at SS to about 200 ps. RVT buffers
# needed seven levels and 310 ps for the same tree, LVT 240 ps.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL

# The tree builder trades skew for slack unless skew is bounded. It keeps part
# of the bound back for routing, so 35 ps gave a spread of 20 ps in six levels,
# where 25 ps added a seventh level of balancing buffers and 20 ps of insertion.
set clock_max_skew 35.0
set clock_max_slew 55.0
set clock_cluster_size 32
set clock_cluster_diameter 30.0

# SRAM branch, whose arrival at SS lies between the register mean and 10 ps
# ahead of it. Only the delay stages and leaves are sized for delay, and
# strong cells drive its long wires.
set sram_branch_lead_max 10.0
set sram_branch_lead_aim 3.0
set sram_branch_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL}
set sram_branch_leaf BUFx6f_ASAP7_75t_SL
set sram_branch_strong BUFx12f_ASAP7_75t_SL

# The routed ECO trims the branch again once a channel's lead leaves this
# narrower band, so that sign-off's own extraction keeps it inside the window
set sram_branch_trim_band {1.0 7.0}

# Timing repair after the tree
set cts_setup_margin 10.0

# Hold repair at SS and FF. The margin covers the difference between estimated
# and extracted wires, and the 10% derate of the SRAMs' typical-only hold check.
set hold_margin 8.0
