# chains: clock port, number of chains, first scan port index
set scan_chains {
  clk 16 0
  lite_clk 1 16
}

# the spare flops of release 1.4
set chain_end_avoid spare_*
