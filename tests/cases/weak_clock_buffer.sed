# gives the clk_lnk tree's first buffer below its root the kit's weakest buffer, so that it drives the
# tree's next level with a slow edge
s/^ *BUFx[0-9a-z]*_ASAP7_75t_[LRS]* clkbuf_leaf_0_clk_lnk (/ BUFx2_ASAP7_75t_L clkbuf_leaf_0_clk_lnk (/
