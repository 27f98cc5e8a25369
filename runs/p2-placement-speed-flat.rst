P2: speed-mapped flat synthesis
===============================

To cut the cell count, P2 synthesized flat with ORFS's speed script
(ABC_AREA = 0, SYNTH_HIERARCHICAL = 0) at TAPS 2. It gave 184,980 cells, of
which 93,943 were ABC's buffers, so about 91,000 logic cells, under the size
limit. After buffer removal and scan replacement the cells covered
1.407 mm2.

Placement missed badly::

    group                        wns_ns     tns_ns   failing
    clk                          -3.084  -1191.584      1264

The worst paths were the multipliers of the resolution, weights, combiner and
interpolator (-2.0 to -3.0 ns each), the first stage of the division, and the
per-sweep ratio product of the weights (-3.084 ns), whose repair had strung 25
rebuffer cells in series. With its buffers removed, the speed-mapped netlist
lost the sizing that it was mapped for, and repair could not recover it.

The write side's cells also lost their unit names in the flat netlist, so the
floorplan counted only 210,577 um2 for the write side and started the macro
rows at x = 353 um, too far west.

Decision: keep area-mapped hierarchical synthesis, which met timing in P1,
register the clipped ratios ahead of the ratio product (a path that has ten
cycles but was given one), and find the size reduction in the RTL.
