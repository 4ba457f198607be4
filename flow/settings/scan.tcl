# Scan settings

# Chains by level: scan_in and scan_out bit, and the clock port of the domain
switch $level {
  hiz_slice {
    set scan_chains {
      {0 clk}
      {1 clk}
      {2 clk}
      {3 clk}
    }
  }
  hiz {
    set scan_chains {
      {16 clk}
      {17 clk}
      {18 clk}
      {19 apb_clk}
    }
  }
}

# Lock-up latch, transparent while its clock is low
set lockup_latch_cell DLLx1_ASAP7_75t_R
