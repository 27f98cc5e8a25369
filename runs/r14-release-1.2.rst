R14: release 1.2, the stall and AXI reset fixes laid out
========================================================

R14 is the layout of two RTL fixes, built in a fresh clone of main with
build/ and HOME empty, at 8 threads, in one sitting:

* The walk's credit window and the output FIFO are two words deeper (34), so
  a frame at the largest ``GRID_OFFSET`` tolerates the stated ``fft_ready``
  stall (20 cycles at ``TAPS = 2``, 18 at ``TAPS = 4``).
* The AXI reset reaches the configuration registers, their clock gate, the
  write path, the clear requests and ``irq`` through a second synchronizer
  (``u_axi_sync_reset_sync``) that asserts at a ``clk_axi`` edge, instead of
  between edges.

The expected streams of every earlier case are unchanged, and the bench
passes them on the new RTL. Every stage from synthesis on ran again.

The faults and their tests
--------------------------

The path from the walk's emit decision to ``fft_valid`` is 12 + TAPS - 1
cycles (emit register, division 8, Lagrange weights TAPS - 1, interpolation
2, the FIFO's port register), while the credit window of 32 had been sized for
10 + TAPS - 1. The bench's stall checks stalled frame 0 of the workload case,
whose lead-in is 56 cycles, not 58, and so counted 2 cycles of slack as
tolerance. The new ``lead_in`` case plays one sweep three times with
``GRID_OFFSET`` half way between P[117] and P[119], so every frame has the
largest lead-in. The errors run stalls ``fft_ready`` from word 600 of frame 0.
Measured with the bench (TAPS 2 through ``signoff run --only bench``, TAPS 4
by hand with cases generated for it and not committed):

==========================  ===========  ===========  ===========  ===========
stall from word 600         before, T2   after, T2    before, T4   after, T4
==========================  ===========  ===========  ===========  ===========
18 cycles                   3 frames     3 frames     overrun      3 frames
19 cycles                   overrun      3 frames     overrun      overrun
20 cycles                   overrun      3 frames     overrun      overrun
21 cycles                   overrun      overrun      overrun      overrun
stall search                18           20           16           18
latency, last sample        99           99           101          101
==========================  ===========  ===========  ===========  ===========

"Overrun" is sweep 1 discarded: ``DISCARDS`` reads 0x00010000, ``STATUS``
0x140, and its frame never comes. Before the fix the errors run fails::

    BENCH FAIL errors: 1024 expected fft words never came (frame 2 word 0) (cycle 11352)
    fft_ready stall of 20 cycles from word 600 of frame 0: 2 frames
    BENCH FAIL errors: tolerated stall DISCARDS: register 2c reads 00010000, expected 00000000 (cycle 11403)

The reset cone check (``make reset-cones``, scripts/reset_cones.py) reads the
RTL flattened with ``test_mode`` low and fails when a flop outside a reset
pin's asynchronous group, or a clock gate or macro input, has the pin or a
flop of that group in its cone. On release 1.1's RTL::

    asynchronous group: 84 flops in 12 registers
    violations: 14
      cfg_enable reads axi_rst_n
      ...
      u_axi_regs.u_config_gate.u_cell (GATE) reads axi_rst_n
    RESET CONES FAIL

The 14 sinks are the seven configuration registers, ``irq_mask``, ``irq``,
the four clear requests and the configuration gate's enable, and the group
held the write channel's held address, data and strobes. On R14's RTL the
group is 40 flops in 7 registers (the synchronizer and the response and read
registers) and the check passes. ``reset-cones-bad`` rejects the
configuration reset taken from ``axi_rst_n`` again, and the R12 probe, which
the bench cannot catch.

The RTL change moved the mutant draw by one site, and one new survivor came
in: slot 2's ``take_keep1 & outside_up1`` in lin_walk.sv stuck at 0. It shows
only when the last two measurement samples lie more than 2,048 apart, so the
``lead_in`` case now sets them to -1,800 and 1,800. With the mutation applied
by hand, the errors and latency runs fail on the 436 words beyond P[1023]
(0x707f expected, 0x7080 seen).

How the make ran
----------------

The make started at 11:21:57 with ``make -k THREADS=8 fill`` at 6ac2065 and
``make THREADS=2 synth-sky130`` beside it. At 13:39, before any sign-off run,
the clone was brought forward to 61a1932, whose commits since 6ac2065 change
the bench, the cases, runs/signoff.csv (the bench's figures), the README and
the Makefile's check targets, and no stage input. ``make -k signoff RECORD=1``
started there at 13:55 and found every stage up to the filled GDS current.
With ``RECORD=1`` the sign-off run writes its figures into runs/signoff.csv.

==============================================  ========  ==========  ==========
stage (R14)                                     ended     time        R13
==============================================  ========  ==========  ==========
make started                                    11:22
synthesis (IHP; sky130 beside it)               11:25     3 min       3 min
floorplan, grid, placement with scan            11:31     6 min       10 min
trunk, tree, repair                             11:36     5 min       4 min
global route, repair at global route            11:49     13 min      11 min
detailed route with one antenna round           13:07     78 min      59 min
ECO and its repair step                         13:40     32 min      26 min
final database, GDS                             13:40     0.4 min     0.5 min
fill and its check                              13:55     16 min      14 min
lane 1: sign-off at 4 cores                     16:32     2 h 36 min  2 h 2 min
lane 1: density configuration                   17:15     43 min      34 min
lane 1: views (built by hand 15:27 to 16:12)    17:17
lane 2: fill checks and clock report            15:23     87 min      73 min
lane 3: own checks, saturation test             14:23     27 min      23 min
==============================================  ========  ==========  ==========

The layout reached its GDS at 13:40, 2 h 18 min after the make started, and
its filled GDS at 13:55. ``make signoff`` ended at 17:17, 5 h 56 min after
the first make, against the aim of 5 hours. Sign-off, the density
configuration and the fill lane ran longer than in R13, because the release
run and the views ran beside them for most of that time.

Detailed routing took 50 minutes, and one antenna round placed 19 diodes and
routed again in 16 minutes. The ECO found nothing to repair on the
extraction. Its repair step buffered three SRAM outputs over their
capacitance limit (76.2, 64.8 and 58.7 fF, limit 64 fF at slow), placed
diodes at 8 antenna pins and routed the touched nets and the clock trunk
again.

Timing through the build
------------------------

Setup at the slow corner, func mode:

===========================================  ==========  ==========
step                                         R13         R14
===========================================  ==========  ==========
placement, repaired                          see R11     +0.149
global route, repaired (fitted capacitance)  -0.016      +0.10
routed, before the ECO (extracted)           +0.248      +0.374
final                                        +0.248      +0.374
===========================================  ==========  ==========

Global route had no overflow (26.4% of the resources used), and the ECO's
extraction reads 0 partly annotated drivers and 0 unrouted nets.

Sign-off
--------

``signoff run signoff/mapusa_lin.toml -j 4 --record``, the first lane's
first target, ran from 13:56 to 16:32 on the filled GDS and the final
database::

    PASS  lvs          10 of 10 items passed, 2800 s
    PASS  electrical   28 of 28 items passed, 3896 s
    PASS  slack        57 of 57 items passed, 3900 s
    PASS  ir           2 of 2 items passed, 6195 s
    PASS  drc          3 of 3 items passed, 6975 s
    PASS  mutants      2 of 2 items passed, 7429 s
    PASS  faults       11 of 11 items passed, 1622 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mapusa_lin: 30 passed; not applicable: frozen, rebuilt, levels, record

The DRC ran the kit's main deck and its extra rules (862 rules) on the filled
GDS, with no marker. Setup is +0.374 ns at slow (+1.962 typ, +2.733 fast),
and hold +0.024 ns at fast in capture and shift mode (``s_axi_rready`` to
``s_axi_rvalid``; func mode +0.029 ns). The worst capacitance at an SRAM
output is 48.96 fF against 64 fF, and the IR drop 1.79 mV on VDD and
0.93 mV on VSS. Coverage is 99.9% of lines and 98.8% of branches, the mutant
draw catches 27 of 30 and 18 of 20 in control logic, and the faults check
catches all eleven planted design-review faults, two of which
(``config_split_reset``, ``core_reset_clears_axi``) patch the changed reset
logic. The run wrote its figures into runs/signoff.csv, each within 2% of
the previous file (bd9ecf1).


Release run
-----------

``signoff run signoff/mapusa_lin.toml --release -j 4 --out
build/signoff/release`` ran in the same clone at 61a1932, from 15:40 to 17:47
(2 h 6 min), beside the make's sign-off and on the same layout and build::

    PASS  lvs          10 of 10 items passed, 2461 s
    PASS  drc          3 of 3 items passed, 3219 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  slack        57 of 57 items passed, 3612 s
    PASS  faults       11 of 11 items passed, 2098 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mapusa_lin: 31 passed; not applicable: frozen, rebuilt, levels

Its report says ``release: true``, and its figures equal those of the make's
run, which ran the extra DRC rules that a release of this size leaves out.
The make's sign-off rewrote runs/signoff.csv in the same clone at 16:32
(bd9ecf1's content) while the release run ran. Every figure lies within 2%
of both that file and 61a1932's, so the record check passes against either.
This is release 1.2, at commit 61a1932.


Own checks, fill and density
----------------------------

The fill lane and the own lane of ``make signoff`` ended without an error:

==========================================  =====================================
check on R14                                result
==========================================  =====================================
scan flush, 8 chains                        SCAN FLUSH PASS (7 of 1,017 flops, 1 of 1,013); broken chain 2 rejected
four-state reset check                      PASS; dropped reset of fft_valid rejected
netlist bench, IHP against sky130           12 runs, 51,987 words identical; a corrupted word rejected
saturation test                             BENCH PASS, 67,181,040 cycles
outline report                              utilization 0.556, core and die on the 52% rule; bad outline rejected
clock report (project's extraction)         clk 2.309 to 2.668 ns, skew 0.360 ns at slow; 1.026 to 1.190 ns at fast; pass
clock report with fill                      clk 2.349 to 2.696 ns, skew 0.347 ns at slow; 1.040 to 1.203 ns at fast; pass
fill check                                  FILL CHECK PASS; unfilled GDS and five misplaced shapes rejected
timing with fill, every mode, slow, fast    setup +0.149 ns (func, slow), hold +0.027 ns (capture, fast); pass
==========================================  =====================================

The netlist bench compares fewer words than R13 (54,035), because the errors
and latency runs now play the ``lead_in`` case.

Timing with the fill's shapes extracted, func mode (ns)::

    func     slow  setup base     0.374      0.000      0        -
    func     slow  setup fill     0.149      0.000      0    0.370
    func     fast  hold  base     0.029      0.000      0        -
    func     fast  hold  fill     0.029      0.000      0    0.006

The kit's density deck alone (``make fill-density``) on R14's GDS before
and after fill:

==========  ========  ========  =================
layer       unfilled  filled    kit limits
==========  ========  ========  =================
Activ       38.18%    40.57%    35% to 55%
GatPoly     23.94%    23.94%    at least 15%
Metal1      38.60%    39.23%    35% to 60%
Metal2      13.30%    35.79%    35% to 60%
Metal3      17.74%    35.88%    35% to 60%
Metal4      9.61%     38.01%    35% to 60%
Metal5      19.87%    43.85%    35% to 60%
TopMetal1   10.43%    32.09%    25% to 70%
TopMetal2   0.00%     0.00%     25% to 70%
==========  ========  ========  =================

::

    rules broken in filled: TM2.c (1)

The density configuration (``make signoff-density``, ``signoff run
signoff/mapusa_lin_density.toml --only drc -j 2``) followed sign-off in the
first lane, from 16:32 to 17:15::

    OPEN  drc          3 of 4 items passed, 2582 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
            at (1489.44, 744.66) in mapusa_lin [open: TopMetal2 belongs to the SoC grid, ...]


Views
-----

The views were built by hand at 2 threads (``make -k THREADS=2 views``,
15:27 to 16:12) as soon as sign-off had written its SPEF, so that the first
lane's own ``make views`` after the density configuration only checks them
again. The GDS view and the LEF pass their checks, every SDC view reads back
at every corner, and the read-back matches sign-off's slack.

Against the stated table of R11, the model check fails in two ways::

    adc_in   setup |    1.294    1.539   +0.246   +0.185 |    1.659    1.660   +0.001 | FAIL over stated
    axi_out  hold  |    0.443    0.290   -0.153   -0.165 |    0.496    0.573   +0.077 | FAIL nominal diff, over stated
    nominal tolerance 0.05 ns: FAIL, 1 of 14 checks
    stated optimism (model_gap.tsv): FAIL, 4 of 14 checks

R14's models exceed R11's stated optimism in 7 of the 42 group and corner
pairs, by up to 61 ps, because the layout is new. ``make views-stated
VIEWS_RUN=R14 VIEWS_TOLERANCE=0.08`` measured the table again from R14's
models with the generator's 5 ps margin (b79cc54). The nominal difference of
the AXI outputs' hold at slow grew from 0.055 ns (R11 to R13) to 0.077 ns and
stays in signoff/pending. With the new table the stated check passes at
every corner, and no port group misses with the model. The AXI outputs' hold
at fast is +0.048 ns with the model (flat +0.138 ns; R13: +0.087 ns).
The first lane's ``make views`` (17:15 to 17:17) ran the model checks
again with the new table and stopped where R11 to R13 did, at the slow model's nominal check, while
typ and fast passed it and the stated check. ``make views VIEWS_TOLERANCE=0.08``
then built the slow model's check and the rest (17:18 to 17:23, exit 0): the
stated check passes at every corner, and ``views-check-understated`` rejects
the understated table (``fft_in setup ... FAIL over stated``).

What failed or was not run
--------------------------

* ``make signoff`` ends in one error, in the first lane: the views' nominal
  model check at slow (AXI outputs' hold, 0.077 ns against 0.05 ns), listed
  in signoff/pending.
* The first release run, started at 14:06 beside the make's sign-off, was
  ended at 14:49 by our own memory guard when free memory fell to 1.25 GB,
  while sign-off's extra DRC partitions, the fill timing and the release
  run's DRC ran together. It was started again at 15:40, when one extra
  partition remained.
* The views were built by hand at 2 threads ahead of the lane, and the
  stated optimism was measured again on R14, since the new layout's models
  exceeded R11's figures.
* The stall figures at TAPS 4 were measured by hand, with cases generated for
  TAPS 4 and not committed. The built block and the bench run TAPS 2.
* Setup at global route with the fitted capacitance (+0.10 ns) does not
  cover the fill's cost (0.225 ns). It is met on the routed layout.
* Insertion delay with fill is 2.696 ns at slow, 4 ps under the 2.7 ns limit.
* The reset cone check reads the RTL flattened by Yosys, not the final
  netlist.
* The comments of the capture and shift constraints still say that
  ``test_mode`` bypasses both reset synchronizers. There are three now. The
  files are stage inputs, so they were left as built.
