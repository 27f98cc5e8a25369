Port table
==========

Mapusa-LIN runs the same RTL on both kits. Only the kit wrappers (SRAM, clock
gate, clock divider, reset synchronizer), the kit branch of the mode
constraints, the flow settings and the sign-off limits differ. This table
lists each of them with its sky130 value (old) and its IHP SG13G2 value
(new), and says where the old value comes from.

The sky130 side is the reference build of this repository. It is synthesized
only, at 100 MHz, from the sky130 wrappers and the sky130 branch of the same
SDC files. It is not the constraint set of the sky130 production part, which
this repository does not hold. In particular, its port budgets are our own
scaling of the IHP budgets to the 100 MHz period, not production figures.

The sky130 SRAM has a Liberty view at the typical corner only (1.8 V, 25 C),
and sign-off uses that view at every sky130 corner. Every sky130 figure that
rests on it is marked *(estimate)*.

Sources used below:

* sky130A kit, ``sky130_sram_macros``: the LEF and the ``TT_1p8V_25C`` Liberty
  view of ``sky130_sram_2kbyte_1rw1r_32x512_8``.
* ihp-sg13g2 kit, ``sg13g2_sram``: the LEF and the ``slow_1p08V_125C``,
  ``typ_1p20V_25C`` and ``fast_1p32V_m55C`` Liberty views of
  ``RM_IHPSG13_1P_512x32_c2_bm_bist``.
* The kit wrappers ``lin_sram_512x32``, ``lin_clock_gate``,
  ``lin_clock_divider`` and ``lin_reset_sync`` of each kit.
* The sky130 branch of the three mode constraints (func, capture, shift), the
  sky130 flow settings and the sky130 sign-off limits.
* The sky130 synthesized netlist (the one signed off in run S1) and the IHP
  final netlist (run R3) for the cells that synthesis and layout chose.

Macros
------

Eight instances in both builds (``u_bank{0,1}_{phase,meas}_{even,odd}`` in
``lin_buffer``), each behind ``lin_sram_512x32``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - item
     - sky130 (old)
     - IHP (new)
     - old value from
   * - cell
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - sky130 SRAM wrapper
   * - ports
     - port 0 read-write, port 1 read-only
     - one read-write port, plus a BIST port
     - sky130 kit, LEF and Liberty
   * - port in use
     - port 0: ``csb0`` = not ``en``, ``web0`` = not ``we``, ``wmask0`` all
       ones
     - ``A_MEN`` = ``en``, ``A_WEN`` = ``we``, ``A_REN`` = ``en`` and not
       ``we``
     - sky130 SRAM wrapper
   * - unused port
     - port 1 deselected: ``csb1`` high, ``addr1`` zero, ``clk1`` on ``clk``
       (still a clock sink), ``dout1`` open
     - BIST port tied inactive (``A_BIST_*`` low), ``A_BM`` high, ``A_DLY``
       high
     - sky130 SRAM wrapper
   * - read data
     - ``dout0`` changes after the falling edge of ``clk0``, 0.383 to
       0.529 ns at TT 1.8 V 25 C *(estimate)*
     - ``A_DOUT`` changes after the rising edge of ``A_CLK``, 6.27 to
       6.69 ns at slow 1.08 V 125 C, against an 8.695 ns period
     - sky130 kit, Liberty ``TT_1p8V_25C``, ``dout0`` arcs
   * - read latency at the wrapper
     - address registered at edge t, data at the wrapper output after edge
       t + 2, if ``dout0`` settles within the half period *(estimate)*
     - the same: ``A_DOUT`` goes straight into a register at the pins
     - sky130 SRAM wrapper and the plan, section Buffers
   * - size
     - 683.10 x 416.54 um, 284,538 um2; 2.276 mm2 for eight
     - 416.64 x 191.34 um, 79,720 um2; 0.638 mm2 for eight
     - sky130 kit, LEF ``SIZE``
   * - signal pins
     - port 0: ``din0``, ``dout0``, ``wmask0`` and ``addr0[1:0]`` on met4
       along the south edge, ``clk0``, ``csb0``, ``web0`` and
       ``addr0[8:2]`` on met3 along the west edge. Port 1 on the north edge
       (met4), the east edge (met3) and ``addr1[8:7]`` on the south edge
     - every signal pin on Metal2 along one long edge (south in R0); the
       address pins and ``A_BIST_EN`` also reach Metal3
     - sky130 kit, LEF pins
   * - supply pins
     - ``vccd1``, ``vssd1`` rings on met3 and met4
     - ``VDD!``, ``VDDARRAY!``, ``VSS!`` on Metal4
     - sky130 kit, LEF pins
   * - blocked layers
     - met1 to met4
     - Metal1 to Metal4
     - sky130 kit, LEF ``OBS``
   * - timing views
     - ``TT_1p8V_25C`` only, used at every corner *(estimate)*
     - slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -55 C (used with
       the -40 C cell corner)
     - sky130 kit, Liberty
   * - placement
     - none, synthesis only
     - two rows of four, bank 0 R0 on the north edge and bank 1 MX on the
       south edge, pins facing the logic band
     -

Clock cells
-----------

Counts are from the sky130 synthesized netlist (run S1) and the IHP final
netlist (run R3). Both have 127 latch clock gates, the divider's included.

.. list-table::
   :header-rows: 1
   :widths: 20 28 30 22

   * - function
     - sky130 (old)
     - IHP (new)
     - old value from
   * - functional clock gates (``lin_clock_gate``), 126
     - ``sky130_fd_sc_hd__sdlclkp_1``, ``SCE`` from ``scan_en``
     - ``sg13g2_slgcp_1``, ``SCE`` from ``scan_en``
     - sky130 clock gate wrapper
   * - divider gate (``u_clock_divider/u_gate``)
     - ``sky130_fd_sc_hd__sdlclkp_1``, ``SCE`` from ``test_mode``
     - ``sg13g2_slgcp_1``, ``SCE`` from ``test_mode``
     - sky130 divider wrapper
   * - divider enable flop (``pass``)
     - ``sky130_fd_sc_hd__dfxtp_1``
     - ``sg13g2_sdfrbp_1`` (scan flop)
     - sky130 synthesized netlist
   * - ``rst_n`` synchronizer (``u_reset_seq/u_sync``, 2 flops, synchronous
       assertion) and the sequencer's 2 delay flops
     - ``sky130_fd_sc_hd__dfxtp_1``
     - ``sg13g2_sdfrbp_1``
     - sky130 synthesized netlist
   * - ``s_axi_aresetn`` synchronizer (``u_axi_reset_sync``, 2 flops,
       asynchronous assertion)
     - ``sky130_fd_sc_hd__dfrtp_1``
     - ``sg13g2_sdfrbp_1``
     - sky130 synthesized netlist
   * - its synchronous copy (``u_axi_sync_reset_sync``, 2 flops, synchronous
       assertion)
     - ``sky130_fd_sc_hd__dfxtp_1``
     - ``sg13g2_sdfrbp_1``
     - sky130 synthesized netlist
   * - test bypass of each synchronizer (3 muxes on ``test_mode``)
     - ``sky130_fd_sc_hd__mux2_2``
     - ``sg13g2_mux2_1``
     - sky130 synthesized netlist
   * - clock trunk and tree
     - none: the reference has no clock tree
     - ``sg13g2_buf_16``: 12 trunk, 32 tap and 188 level buffers;
       ``sg13g2_buf_8``: 1,441 roots and leaves and the divider's root;
       ``sg13g2_buf_2``: 344 pad and 18 balance buffers
     -
   * - ``s_axi_aclk`` driver
     - the divider gate's ``GCLK`` drives the port directly
     - ``sg13g2_buf_8`` (``u_forward_clock_buffer``) on a leaf net of the
       ``clk_axi`` tree
     - sky130 synthesized netlist

Constraints
-----------

Both kits read the same three SDC files, which pick their figures by the
kit's cells. Uncertainty, derates, load and the test clock are the same on
both.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - constraint
     - sky130 (old)
     - IHP (new)
     - old value from
   * - ``clk`` (func)
     - 10.0 ns, 100 MHz
     - 8.695 ns, 115 MHz
     - func constraints, sky130 branch; sky130 limits
   * - ``clk_axi`` (func), generated on ``u_clock_divider/u_gate/GCLK``,
       edges 1, 2 and 5 of ``clk``
     - 20.0 ns, 50 MHz
     - 17.39 ns, 57.5 MHz
     - func constraints; sky130 limits
   * - ``s_axi_aclk`` (func), generated on its output port from ``clk_axi``
     - 20.0 ns
     - 17.39 ns
     - func constraints
   * - test clock (capture, shift)
     - ``clk`` 40 ns, ``s_axi_aclk`` follows ``clk``, ``clk_axi`` not
       defined
     - the same
     - capture and shift constraints
   * - uncertainty
     - 0.25 ns setup, 0.05 ns hold, every mode
     - the same
     - all three modes; sky130 limits
   * - derates
     - 5% early and late on cells and nets
     - the same
     - all three modes
   * - SRAM derate
     - 10% early and late (0.90, 1.10) on the sky130 SRAM, the sign-off rule
       for an instance with a typical view only *(estimate)*
     - none beyond the 5%: the macro has slow and fast views
     - all three modes
   * - corners
     - ss 1.60 V 100 C, tt 1.80 V 25 C, ff 1.95 V -40 C (sign-off's sky130hd
       corners); SRAM at TT 1.8 V 25 C in all three *(estimate)*
     - slow 1.08 V 125 C, typ 1.20 V 25 C, fast 1.32 V -40 C; SRAM fast view
       at -55 C
     - sign-off's kit defaults
   * - synthesis target
     - 10,000 ps, cells mapped at tt 1.80 V 25 C
     - 8,695 ps, cells mapped at slow 1.08 V 125 C
     - sky130 flow settings, platform default library
   * - ADC inputs, max and min
     - 4.5 ns, 0 ns
     - 3.9 ns, 0 ns
     - func constraints, sky130 branch; sky130 limits
   * - FFT port, input and output
     - 4.9 ns, 0 ns
     - 4.3 ns, 0 ns
     - func constraints, sky130 branch; sky130 limits
   * - AXI4-Lite inputs and outputs, against ``s_axi_aclk`` at its pin
     - 8.0 ns, 0 ns
     - 7.0 ns, 0 ns
     - func constraints, sky130 branch; sky130 limits
   * - test ports in func (``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``)
     - 25% of ``clk``: 2.5 ns
     - 25% of ``clk``: 2.174 ns
     - func constraints
   * - every port in capture and shift
     - 25% of 40 ns: 10 ns
     - the same
     - capture and shift constraints
   * - ``rst_n`` bound to its synchronizer (func)
     - one ``clk`` period, 10.0 ns
     - 8.695 ns
     - func constraints
   * - ``s_axi_aresetn`` bound to its synchronizer (func)
     - one ``clk_axi`` period, 20.0 ns
     - 17.39 ns
     - func constraints
   * - resets in capture and shift
     - half the test period, 20 ns, to registers
     - the same
     - capture and shift constraints
   * - input driver
     - ``sky130_fd_sc_hd__buf_4``
     - ``sg13g2_buf_4``
     - all three modes; sky130 limits
   * - output load
     - 20 fF
     - the same
     - all three modes; sky130 limits
   * - fanout limit
     - 8
     - 8 (the IHP kit's limit, clock nets included)
     - all three modes

The sky130 port budgets keep the IHP budgets' share of the period, rounded to
0.1 ns:

.. list-table::
   :header-rows: 1

   * - port group
     - IHP budget
     - share of its period
     - sky130 budget
     - share of its period
   * - ADC inputs
     - 3.9 ns of 8.695
     - 44.9%
     - 4.5 ns of 10.0
     - 45.0%
   * - FFT port
     - 4.3 ns of 8.695
     - 49.5%
     - 4.9 ns of 10.0
     - 49.0%
   * - AXI4-Lite
     - 7.0 ns of 17.39
     - 40.3%
     - 8.0 ns of 20.0
     - 40.0%

No sky130 timing figure exists yet. Sign-off times a block on its layout,
and the reference has none (run S1). Any sky130 slack computed later will
rest on the typical SRAM view at every corner and will be an estimate.
