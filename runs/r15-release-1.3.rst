R15: release 1.3, R14's layout rebuilt from a clean checkout
============================================================

Release 1.3 changes documents alone: the configuration's AXI reset edge, the
first sweep start after ``rst_n``, the walk's wait on the output FIFO, and
the capture and shift SDCs' comments on the reset bypass. The RTL is
a1a0613's and the constraints are the same, so R15 is a rebuild of R14 that
checks the build repeats from committed files.

How the make ran
----------------

The make started at 18:56:30 with ``make THREADS=8 fill`` in a fresh clone
of cc8d071, with build/ and HOME empty. cc8d071 holds the SDC comments, and
its stage inputs are the release commit's. At 19:54, during detailed
routing, the clone was brought forward to 279c9e1, whose later commits change
documents and the Makefile's sign-off recipe and no stage input. ``make -k
signoff`` started there at 21:46 and found every stage up to the filled GDS
current.

==============================================  ========  ==========  ==========
stage (R15)                                     ended     time        R14
==============================================  ========  ==========  ==========
make started                                    18:56
synthesis (IHP)                                 18:59     3 min       3 min
floorplan, grid, placement with scan            19:07     7 min       6 min
trunk, tree, repair                             19:13     6 min       5 min
global route, repair at global route            19:31     18 min      13 min
detailed route with one antenna round           20:49     78 min      78 min
ECO and its repair step                         21:27     38 min      32 min
fill and its check                              21:46     19 min      16 min
sky130 synthesis and early run (make signoff)   21:53     7 min       beside
lane 1: sign-off at 4 cores                     00:47     2 h 54 min  2 h 36 min
lane 1: density configuration                   01:30     43 min      43 min
lane 1: views (built by hand from 22:08)        01:35
lane 2: fill checks and clock report            23:22     89 min      87 min
lane 3: own checks, saturation test             22:24     31 min      27 min
==============================================  ========  ==========  ==========

The layout reached its GDS at 21:27, 2 h 31 min after the make started, and
its filled GDS at 21:36. ``make signoff`` ended at 01:35, 6 h 38 min after the first make.

Every database of the flow equals R14's byte for byte (synth.odb's netlist
apart from the source paths in its attributes): floorplan, placement, tree,
global route, its repair, the routed database, the final database and DEF.
The final and the filled GDS equal R14's in every record but the time
stamps of the library and its cells. The flow ran at 8 threads, as in R14.

Setup at the slow corner, func mode, as in R14: +0.10 ns at global route with
the fitted capacitance (hold +0.13 ns), +0.374 ns routed and extracted before
the ECO (hold +0.110 ns at slow), and the same after it.

Sign-off
--------

``signoff run signoff/mapusa_lin.toml -j 4``, the first lane's first
target, ran from 21:53 to 00:47 on the filled GDS and the final database::

    PASS  lvs          10 of 10 items passed, 3156 s
    PASS  electrical   28 of 28 items passed, 6178 s
    PASS  slack        57 of 57 items passed, 6181 s
    PASS  drc          3 of 3 items passed, 6597 s
    PASS  ir           2 of 2 items passed, 7403 s
    PASS  mutants      2 of 2 items passed, 8403 s
    PASS  faults       11 of 11 items passed, 1874 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mapusa_lin: 31 passed; not applicable: frozen, rebuilt, levels

The DRC ran the kit's main deck and its extra rules on the filled GDS, with
no marker. Each of the report's 101 figures equals R14's but the RTL
simulation time (2.2 s against 2.0 s): setup +0.374 ns at slow, hold
+0.024 ns at fast, 127,380 cells, 5.287 m of wire, 100.33 mW, IR drop
1.79 mV on VDD. The record check compares them with runs/signoff.csv, which
R14 wrote, and passes.

Release run
-----------

``signoff run signoff/mapusa_lin.toml --release -j 6 --out
build/signoff/release`` ran in the same clone at 279c9e1, from 23:15 to 01:00
(1 h 45 min), beside the make's sign-off once its extra DRC partitions were
down to the last one::

    PASS  lvs          10 of 10 items passed, 2020 s
    PASS  drc          3 of 3 items passed, 2778 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  slack        57 of 57 items passed, 3242 s
    PASS  faults       11 of 11 items passed, 1506 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mapusa_lin: 31 passed; not applicable: frozen, rebuilt, levels

Its report says ``release: true``, and its figures equal those of the make's
run, which ran the extra DRC rules that a release of this size leaves out.
It ran at 6 cores, where R14's ran at 4, since the own lane had ended and the
fill lane was ending. This is release 1.3, at commit 279c9e1.

Own checks, fill and density
----------------------------

The fill lane and the own lane of ``make signoff`` ended without an error,
and each report equals R14's but for paths and run times:

==========================================  =====================================
check on R15                                result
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

The density configuration (``make signoff-density``, ``signoff run
signoff/mapusa_lin_density.toml --only drc -j 2``) followed sign-off in the
first lane, from 00:47 to 01:30, with R14's result::

    OPEN  drc          3 of 4 items passed, 2722 s
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The kit's density deck alone (``make fill-density``) gives R14's densities:
Activ 40.57%, Metal1 39.23%, Metal2 35.79%, Metal3 35.88%, Metal4 38.01%,
Metal5 43.85%, TopMetal1 32.09%, TopMetal2 0%.

Views
-----

The views were built by hand at 2 threads (``make -k THREADS=2 views``,
from 22:08) once sign-off had written its SPEF. That run stopped, as in R14,
at the slow model's nominal check::

    axi_out  hold  |    0.443    0.290   -0.153   -0.145 |    0.496    0.573   +0.077 | FAIL nominal diff
    nominal tolerance 0.05 ns: FAIL, 1 of 14 checks

Every view it wrote (Liberty at three corners, LEF, netlist, SDC) and every
report (flat sessions, model checks and gaps, read-back) equals R14's byte
for byte. The first lane's ``make views`` stopped at the same check at 01:35, and
``make views VIEWS_TOLERANCE=0.08`` then built and checked the rest (01:35 to
01:40, exit 0): the stated check passes at every corner, the read-back
matches sign-off, and every bad input is rejected. All 55 files under the
views' reports, lib, lef, netlist, sdc and bad folders equal R14's.

What failed or was not run
--------------------------

* ``make signoff`` ends in one error, in the first lane: the views' nominal
  model check at slow (AXI outputs' hold, 0.077 ns against 0.05 ns), listed
  in signoff/pending.
* ``make signoff`` took 6 h 38 min from the first make, against the aim of
  5 hours. Sign-off at 4 cores took 2 h 54 min with the release run beside it
  for its last 1.5 hours, and the density configuration follows it.
* The release run ran at 6 cores and its extra DRC rules were left out by
  the command, as for every release of this size; the make's sign-off ran
  them.
* The reset edges that the documents now state were measured by a probe
  simulation of the RTL (Icarus and Verilator, zero delay), which is not
  committed. Gate-level timing of those edges was not checked. The bench's
  ``resets`` run covers a sweep start at every cycle around ``s_axi_aresetn``
  and checks that the latched configuration is all old or all default.
* As in R14: setup at global route (+0.10 ns) does not cover the fill's cost
  (0.225 ns), insertion delay with fill is 2.696 ns at slow against 2.7 ns,
  and the reset cone check reads the RTL flattened by Yosys, not the final
  netlist.
