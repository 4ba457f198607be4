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

# SRAM branch, 10 to 20 ps ahead of the register mean at SS and aimed at
# 15 ps. The lead gives back part of the delay that each SRAM input needs for
# the macros' 50 ps of hold, and 20 ps, half the slice's skew budget, keeps
# the SRAM clock pins inside the registers' own spread. The tree, the hold
# stage and the routed ECO all tune to this band. Only the delay stages and
# leaves are sized for delay, and strong cells drive its long wires.
set sram_branch_lead_min 10.0
set sram_branch_lead_aim 15.0
set sram_branch_lead_max 20.0
set sram_branch_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL}
set sram_branch_leaf BUFx6f_ASAP7_75t_SL
set sram_branch_strong BUFx12f_ASAP7_75t_SL
set sram_branch_leaf_cells [concat $sram_branch_buffers [list $sram_branch_leaf BUFx12f_ASAP7_75t_SL]]

# The wide derivative's five channels lie along 170 um of trunk, and before
# their leaves are sized they arrive 22 ps apart. The leaves' sizes move a
# channel in steps of several ps and a delay stage by 19 ps, which left one
# channel 0.2 ps ahead of the band and then 8 ps behind it. The LVT twins of
# the leaf sizes give the steps in between.
if {$variant eq "wide"} {
  lappend sram_branch_leaf_cells BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
}

# Branch of the port registers. The inputs have no least delay after the
# mean clock arrival, and the reference register's early clock path against
# the port register's late one costs about 24 ps of hold at FF, so the
# registers that take the inputs over short paths are clocked ahead of the
# mean. Sign-off holds registers on port paths within 50 ps of the mean at
# every corner. A register that takes a port register's output with less hold
# slack than the follow bound would lose it, and moves with it. Slacks are of
# hold before the tree, with ideal clocks. A lead of 25 ps took the slice's
# skew to 44 ps, over its budget of 40 ps, and 15 ps kept it at 38 ps with
# fewer hold cells.
#
# At the top the primitive port's registers, and the queue entries that take
# their outputs over plain wires, hang with their gates on an early tap of
# their own. Their lead is tuned for the last time on extracted wires, just
# before hold repair, which runs only then.
switch $level {
  hiz_slice {
    set port_branch_ports {desc_* rst_n slice_index*}
  }
  hiz {
    set port_branch_ports {prim_valid prim_data*}
  }
}
set port_branch_slack 50.0
set port_branch_follow_slack 40.0
set port_branch_lead_min 10.0
set port_branch_lead_aim 15.0
set port_branch_lead_max 20.0
set port_branch_root BUFx12f_ASAP7_75t_SL

# Timing repair after the tree
set cts_setup_margin 10.0

# Hold repair at SS and FF. The margin covers the difference between estimated
# and extracted wires, and the 10% derate of the SRAMs' typical-only hold check.
set hold_margin 8.0
