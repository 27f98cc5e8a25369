Integration notes
=================

Mapusa-LIN is a flat hard block with eight SRAM macros inside. This note lists
what the SoC must provide and what it can rely on. Ports, budgets and the
register map are in the interface specification; the block's clocking, resets
and floorplan are in the plan.

Clocks
------

* ``clk`` (115 MHz) enters at the south-west corner of the block, beside the
  SoC's clock generator.
* The AXI4-Lite port runs on ``s_axi_aclk``, which the block divides from
  ``clk`` and drives out on its north edge. The SoC's AXI master must be
  clocked from this pin. AXI input and output budgets (7.0 ns) count from it.
* There is no asynchronous clock. Every crossing between ``clk`` and the AXI
  clock is synchronous and timed inside the block.

Resets and power-up
-------------------

* ``rst_n`` resets the core and stops ``s_axi_aclk``. It must be low for at
  least 8 ``clk`` cycles with ``clk`` running, because both its assertion and
  its release are synchronized.
* ``s_axi_aresetn`` resets the AXI domain alone and must be low for at least
  4 ``s_axi_aclk`` edges.
* At power-up, hold ``s_axi_aresetn`` low for at least 4 ``s_axi_aclk`` edges
  after ``rst_n`` is released, so that the master sees clock edges during its
  own reset.
* A transfer on the AXI port that ``rst_n`` freezes completes once the clock
  restarts; the master must not time out on it.

Streams
-------

* The ADC interface has no back-pressure. The block accepts one sample per
  cycle and needs the 64-cycle retrace between sweeps.
* The FFT port may stall on ``fft_ready``. At the largest ``GRID_OFFSET`` a
  frame tolerates 20 cycles of ``fft_ready`` low in one run before the next
  sweep is discarded as an overrun (``STATUS.OVERRUN``); a smaller offset or a
  shorter frame leaves more.

Power
-----

* Supplies are ``VDD`` and ``VSS`` on TopMetal1 straps running north-south,
  4.0 um wide at a 75.6 um pitch. TopMetal2 is left empty for the SoC grid.
* The drop analysis assumes TopMetal2 straps of the SoC running east-west, a
  VDD and VSS pair every 150 um, with the feed points at their crossings with
  the block's straps. A different SoC grid needs the analysis redone.
* The SRAMs' array supply (``VDDARRAY!``) is tied to ``VDD`` inside the block.

Test
----

* ``test_mode`` and ``scan_en`` are static in every mode. ``test_mode`` high
  opens the divider's gate and bypasses both reset synchronizers.
* Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` through every
  flop at 25 MHz. The SRAMs are outside the chains and their BIST ports are tied
  inactive.

Hand-off views
--------------

The block is handed over as GDS, netlist, SDC by mode, LEF abstract, Liberty
and SPEF. These views are built from the routed database, which does not exist
yet.
