P1: first placement at TAPS 4
=============================

The first full-size netlist (TAPS = 4) was synthesized by ORFS with the area
script and hierarchy kept (ABC_AREA = 1, SYNTH_HIERARCHICAL = 1,
SYNTH_ARGS = -noabc), then taken through the project's floorplan, grid, scan
and placement stages on 8 threads.

Synthesis gave 179,159 cells, 13,676 of them buffers that the floorplan stage
removes, and 9,170 flops. The outline from the 52% rule was a core of
3,205.44 x 1,602.72 um. Placement met setup::

    group                        wns_ns     tns_ns   failing
    clk                           0.041      0.000         0
    clk_axi                       4.766      0.000         0
    s_axi_aclk                    7.623      0.000         0

The size did not: about 166,000 logic cells against an estimate of 31,000 and
a synthesized limit of 93,000 (1.5 times the 62,000 ceiling). The largest
units were the interpolator (30,169 cells), the weights (27,565), the Lagrange
weights (25,003) and the resolution (21,619).

Decision: TAPS goes to 2, the setting nearest the estimate within 2 to 6.
A trial flat synthesis with ABC's delay mapping outside ORFS counted 97,900
cells at TAPS 4 and 78,000 at TAPS 2, which prompted P2.
