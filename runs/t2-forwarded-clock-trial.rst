T2: forwarded clock from a leaf of the AXI tree
===============================================

T2 repeats T1 with one change in flow/cts.tcl: the ``s_axi_aclk`` port is
taken off the divider gate's net before the tree is built and driven
afterwards by a buffer on the leaf net of an AXI read-data register::

    forwarded clock from clknet_4_13__leaf_s_axi_aclk_regs

The hold miss on the AXI inputs barely moved::

    setup: final WNS -0.049 ns, 1 endpoint (u_adc_in/s_index[3])
    hold:  1,029 hold buffers, still -5.809 ns at u_axi_regs/s_axi_rdata[28]/D

The report of the worst input path shows why. The tree builder balanced the
clk_axi sub-tree against the much larger clk tree by stringing over 40
``delaybuf`` cells (sg13g2_buf_16) in series on its branch, so the AXI
registers are clocked about 9 ns after the clock pin, while ``s_axi_aclk``
reaches its port at 4.25 ns::

    0.00    0.00   clock s_axi_aclk (rise edge)
    4.25    4.25   clock network delay (propagated)
    ...
    1    0.10    6.34 ^ delaybuf_69_clk/X (sg13g2_buf_16)    (capture side, chain continues)

Whether the 4.25 ns is the arrival at the port through the new buffer or only
at the gate's output, as the generated clock's source, is not settled yet.
Next: build the clk_axi sub-tree without balancing it against the core tree
(the AXI domain shares only synchronous paths of a full clk period with it),
then read the port's arrival with one corner loaded, as sign-off does.
