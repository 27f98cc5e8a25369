P3: placement at TAPS 2
=======================

P3 takes the RTL at TAPS = 2 with two timing fixes from P2 (the clipped delay
ratios registered ahead of the per-sweep ratio product, and the interpolator
multiplying by the low 18 bits of each Lagrange weight, which hold every
weight's value) through the same area-mapped hierarchical synthesis as P1. Its
netlist predates the registered AXI responses of commit f7a559a (four flops).

Synthesis gave 133,605 cells, 13,200 of them ABC's buffers. After their
removal and scan replacement the floorplan stage counted 1,615,613 um2 of
cells::

    scan flops: 8058
    cell area 1615613 um2, core 2940.96 x 1470.42 um (4324446 um2)
    write side 722549 um2 at density 0.455: rows start at x = 1095.84 um

Placement and repair (synthesis to placed database in 6 min 46 s on 8
threads)::

    group                        wns_ns     tns_ns   failing
    clk                           0.141      0.000         0
    clk_axi                       4.715      0.000         0
    s_axi_aclk                    7.664      0.000         0
    asynchronous                  2.756      0.000         0
    path delay                    7.922      0.000         0

Worst path of each group (scripts/worst_paths.tcl)::

    group         slack_ns  endpoint
    sram_read        1.073  u_buffer/u_bank1_phase_even/u_macro/A_DOUT[2] -> u_buffer/u_bank1_phase_even/dout[2]
    walk_loop        1.073  u_resampler/u_walk/target[30] -> u_resampler/u_walk/g_slot[5].meas_up2[14]
    unwrap_loop      3.879  u_arm_s/u_unwrap/last_phase[7] -> u_arm_s/u_unwrap/u[29]
    cordic           1.367  u_arm_m/u_cordic/g_stage[5].vector_q[35] -> u_arm_m/u_cordic/g_stage[6].vector_q[17]
    resolve          0.141  u_arm_s/u_unwrap/u_first -> u_resolve/a_s_1[19]
    weights          0.423  u_weights/t0_5[0] -> u_weights/y1_6[15]
    combiner         1.098  u_combine/w_s_1[14] -> u_combine/f_s_2[26]
    axi              4.573  u_axi_regs/cfg_enable -> u_adc_in/s_index[1]

Cells by unit in the placed database (scripts/cells_by_unit.tcl)::

    unit                            cells    flops     area_um2
    (top)                            1506        0        12396
    u_adc_in                          177      175        12127
    u_arm_l                         10738      503       125560
    u_arm_m                         10735      503       125518
    u_arm_s                         11229      521       130865
    u_axi_regs                       2188      238        31659
    u_axi_reset_sync                    3        2          145
    u_buffer                         2042      298        36299
    u_clock_divider                     3        1          107
    u_combine                       11426      263       115165
    u_meas_delay                      926      740        52843
    u_resampler                        45       45         3103
    u_resampler/u_frac              13538      928       172571
    u_resampler/u_frame_gate            1        0           31
    u_resampler/u_interp             9395      158        92242
    u_resampler/u_lagrange            772       87        12120
    u_resampler/u_out_fifo           4062     1072        99063
    u_resampler/u_prefetch           1486      372        34592
    u_resampler/u_walk               4667      626        77366
    u_reset_seq                         8        4          305
    u_resolve                       21956      752       242086
    u_status                          850      108        13849
    u_weights                       27637      662       290190
    total                          135390               1680203

Against the 31,000-instance estimate the design is 4.4 times too large. The
resolution's three 32 x 24 truncated multipliers (about 6,400 cells each),
the weights' nine multipliers including two squarers, the three CORDIC arms
(16 iterations on 18-bit vectors, about 10,700 cells each), the division of the
fraction stage (16 restoring steps on 33 bits) and the combiner's two 32 x 17
multipliers hold about 107,000 of the 135,390 cells. No unit is padded: every
multiplier and stage is one that the specification's arithmetic calls for. The
widths were chosen for exactness over the full register range, and narrowing
them where the supported range allows (the combiner's arm differences, the
interpolation and Lagrange operands) is the next step, together with a
specification change wherever a narrower width alters a result.

The layout picture (runs/place.png) shows the write side west of the macro
rows and the resampler east, with the macro rows flush with the north and
south core edges and their pins facing the band.

Not run: clock tree, routing, hold at any corner, the full sign-off run.
