T1: first clock-tree trial
==========================

flow/cts.tcl was run once on the P3 placed database (4 threads, about 3
minutes): the stock tree builder with leaves of 8 sinks, the SDC read again
with the tree built, setup and hold repair. It is not yet a stage of the
Makefile, and the designed trunk of the plan is not built.

The tree builder stopped at once on the first try::

    [ERROR CTS-0114] Clock s_axi_aclk overlaps a previous clock.

``s_axi_aclk`` is generated on the output port, which shares its net with
``clk_axi``. The stage now removes that generated clock for the tree and gets
it back with the constraints afterwards. The second try built the tree
(134 macro sinks and the register sinks on ``clk``, one sub-tree for every
functional clock gate) and repair left::

    setup: final WNS -0.281 ns, 8 endpoints (u_adc_in/s_index)
    hold:  2,170 endpoints, 979 hold buffers, still -6.207 ns at u_axi_regs/s_axi_rdata[7]/D

The hold misses are the AXI inputs. Their budget counts from the
``s_axi_aclk`` pin, which the gate drives almost directly, while the AXI
registers are clocked about 3.9 ns later through the tree::

    3.90    3.90   clock network delay (propagated)
          -4.21   slack (VIOLATED)   s_axi_araddr[4] -> u_axi_regs/s_axi_rdata[7]

Fix for the next run: drive the forwarded clock from the ``clk_axi`` tree at
the registers' mean latency (the port as a balanced sink), so that the
master's launch edge and the AXI registers' capture edge coincide, rather than
padding 2,000 inputs with hold buffers. Not run: routing, extraction,
insertion delay and skew by the project's own script.
