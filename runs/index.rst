Runs
====

Every run that decided something, failed ones too. Timing is func mode at the
slow corner, 5% derates and 0.25 ns uncertainty: with placement parasitics
(ideal clocks up to placement) until a run is routed, and from sign-off's
extracted parasitics once it is. Cells are standard cells (no macros; IHP
needs no taps; fill and decap are counted only where the run says so). Hold is
judged from the clock tree on, with propagated clocks; overflow is global
route's, DRC is sign-off's count of markers on the GDS. An empty cell means the
run did not reach that step.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells, area
     - record
   * - P1
     - first full-size RTL, TAPS 4, area-mapped hierarchical synthesis
     - global placement and repair
     - +0.041
     - 0
     -
     -
     -
     - 175,500 cells, 2.107 mm2
     - p1-placement-taps4.rst
   * - P2
     - TAPS 2, speed-mapped flat synthesis
     - global placement and repair
     - -3.084
     - -1,191.6
     -
     -
     -
     - about 91,000 logic cells, 1.407 mm2 at the floorplan
     - p2-placement-speed-flat.rst
   * - P3
     - TAPS 2, area-mapped hierarchical synthesis, ratio product registered,
       18-bit interpolation weights
     - global placement and repair
     - +0.141
     - 0
     -
     -
     -
     - 135,390 cells, 1.680 mm2
     - p3-placement-taps2.rst
   * - T1
     - first clock tree on P3, stock builder
     - clock tree and repair
     - -0.281
     - -1.4
     - -6.207 (AXI inputs)
     -
     -
     - 140,493 cells
     - t1-clock-tree-trial.rst
   * - T2
     - T1 with s_axi_aclk driven from a leaf of the clk_axi tree
     - clock tree and repair
     - -0.049
     - -0.0
     - -5.809 (AXI inputs)
     -
     -
     - about 140,500 cells
     - t2-forwarded-clock-trial.rst
   * - T3
     - designed trunk from the south-west pin to eight taps, the tree builder
       below the taps only; repair one corner at a time
     - clock tree and repair
     - +0.01
     - 0
     - +0.03 (slow)
     -
     -
     - not recorded
     - t3-designed-trunk.rst
   * - T4
     - T3 with ungated sinks behind two buffers at each tap, trunk buffers
       800 um apart, tree buffers 200 um apart
     - clock tree and repair
     - +0.01
     - 0
     - 0.00 (slow)
     -
     -
     - not recorded
     - t3-designed-trunk.rst
   * - R1
     - T4 (RTL 6e47c86) through global and detailed routing, antenna repair,
       decap and fill, GDS and the full sign-off run
     - GDS, full sign-off
     - -0.394 (extracted)
     - not recorded (99 endpoints fail)
     - -0.591 func, -0.845 capture and shift (slow)
     - none
     - 8 (NW.b1)
     - 128,040 logic cells (sign-off size); core 56.4% used without fill and decap
     - r1-first-routed-pass.rst
   * - R2
     - R1's fixes (side halo, port buffers, clock fanout split, hold repair
       in capture mode, setup margin 0.4 ns after the tree) and the ECO
       stage, with the tree builder's tree; stopped in the ECO's last antenna
       round once R3 had the better tree
     - routed, ECO routed
     - -0.388 before the ECO (extracted)
     - -4.020
     - -0.245 func (slow, extracted)
     - none
     - not run
     - 141,077 cells placed after the tree
     - r3-scripted-tree.rst
   * - T5
     - the tree below the taps built by script with equal levels and
       balanced roots; divider on a branch off the west run
     - clock tree and repair
     - +0.28
     - 0
     - +0.03
     -
     -
     -
     - t5-scripted-tree.rst
   * - R3
     - T5 through routing, GDS and the full sign-off run; its ECO layout lost
       14 trunk nets' parasitics, so the final layout is the routed one
     - GDS, full sign-off
     - -0.777 (extracted)
     - -16.18
     - -0.024 fast, every mode; met at slow
     - none
     - 0
     - 128,040 logic cells (sign-off size); 140,597 cells placed, 55.1% of the core without fill and decap
     - r3-scripted-tree.rst
   * - S1
     - sky130 reference netlist (RTL of 6e47c86, synthesized in R3's build),
       sign-off without layout or decks (--only function,logic,timing,layout)
     - synthesis; SIGNOFF FAIL, layout and timing checks can't run
     - not run (no layout)
     -
     -
     -
     -
     - 155,172 logic cells (sign-off size); 158,870 synthesized
     - s1-sky130-reference.rst
   * - R4
     - R3's tree, then repair after global routing on fitted layer
       capacitance, one corner a session, with hold margin at the SRAM inputs
     - GDS, full sign-off: SIGNOFF FAIL (slack, antenna)
     - -0.050 (extracted)
     - -0.080
     - +0.0495 fast, +0.208 slow, every mode
     - none
     - 0; 2 antenna nets
     - 128,040 logic cells (sign-off size); 5.31 m of wire
     - r4-global-route-repair.rst
   * - R5
     - the ECO on R4's routed layout, on an extraction in a session of its
       own; the trunk routed again and a diode beside the last antenna gate
       (flow/eco_fix.tcl); clk's pin moved inside the die
     - GDS, full sign-off: SIGNOFF FAIL (electrical, one SRAM pin's slew)
     - +0.051 (extracted)
     - 0
     - +0.047 fast, +0.210 slow, every mode
     - none
     - 0; no antenna net
     - 128,040 logic cells (sign-off size); clk 2.276 to 2.574 ns, skew 0.298 ns at slow
     - r5-eco.rst
   * - R6
     - R5's repair step with design rules repaired again on the extraction of
       the ECO's result (one buffer added), from R5's ECO result
     - GDS; electrical, slack and antenna pass, but the full sign-off run
       finds the new buffer's net open at an SRAM pin (parasitics, lvs)
     - +0.051 (extracted)
     -
     -
     -
     -
     -
     - r5-eco.rst
   * - R7
     - the repair step's incremental global route started ahead of its edits,
       so that the new buffer's net is routed; extraction fails on any
       unrouted loaded net; from R6's ECO result
     - GDS, full sign-off: SIGNOFF PASS
     - +0.051 (extracted)
     - 0
     - +0.047 fast, +0.210 slow, every mode
     - none
     - 0; no antenna net
     - 128,040 logic cells (sign-off size); 5.31 m of wire
     - r5-eco.rst
   * - R8
     - ``make -k signoff`` in a fresh clone with build/ empty (stages from the
       inputs of 84dd219, sign-off and checks at 58880c3), then ``signoff run
       --release``: release 1.0
     - GDS, full sign-off and release: SIGNOFF PASS; sign-off again at
       0abeddd with the faults check: SIGNOFF PASS, 31 checks
     - +0.051 (extracted)
     - 0
     - +0.047 fast, +0.210 slow, every mode
     - none
     - 0; no antenna net
     - same layout as R7 but for 0.42 um of the clk pin's stub
     - r8-clean-build.rst
   * - R9
     - ``make gds`` of 7d59d37 (release 1.0's stage inputs) in a fresh clone,
       for stage times and as the reference of P4 and P5
     - ECO, stopped
     - -0.050 before the ECO (extracted)
     - -0.080
     - +0.208 slow
     - none
     -
     - R8's layout again
     - r9-rebuild-release-1.0.rst
   * - P4
     - R9's netlist, walk and prefetch in one region and the fraction stage
       in a second one below it
     - global placement and repair, stopped
     - -1.31 (placement)
     -
     -
     -
     -
     -
     - p4-p5-walk-region.rst
   * - P5
     - R9's netlist, walk and prefetch in one region under bank 0
     - repair at global route
     - -0.016 (global route, fitted capacitance)
     - -0.02
     -
     - none
     -
     -
     - p4-p5-walk-region.rst
   * - R10
     - P5 routed with one antenna round after detailed routing
     - detailed route, ended with the session
     -
     -
     -
     - none
     -
     -
     - r11-build.rst
   * - R11
     - ``make -k signoff`` of 45d2413 in a fresh clone: walk region, one
       antenna round, AXI output hold margin
     - GDS in 2 hours; sign-off killed for memory after 21 minutes, with
       electrical failed at one SRAM output
     - +0.248 before and after the ECO (extracted)
     - 0
     - +0.194 slow; +0.006 fast (sign-off)
     - none
     - not reached; no antenna net after the ECO
     - 56% utilization (final)
     - r11-build.rst
   * - R12
     - R11's build folder at 195b5a8: SRAM outputs buffered in the ECO, fill
       with the clock keep-out, sign-off on the filled GDS
     - GDS and fill; sign-off on the filled GDS: 29 checks passed, none
       failed, ended with the session in its faults check
     - +0.248 (extracted); +0.088 with fill
     - 0
     - +0.194 slow, +0.006 fast; same with fill
     - none
     - 0 (main deck and extra rules, filled GDS)
     - 56% utilization; 703,769 metal fill shapes
     - r11-build.rst
   * - R13
     - ``make -k signoff`` in a fresh clone with build/ and HOME empty (stages
       from the inputs of 42918ad, sign-off and checks at 5dd01a0), then
       ``signoff run --release``: release 1.1
     - filled GDS; sign-off SIGNOFF PASS, 31 checks with faults; release run
       SIGNOFF PASS; density configuration drc OPEN, TM2.c only
     - +0.248 (extracted); +0.088 with fill
     - 0
     - +0.006 fast, +0.194 slow, every mode; same with fill
     - none
     - 0 (main deck and extra rules, filled GDS); no antenna net
     - R12's layout byte for byte; 128,040 logic cells; 5.34 m of wire
     - r13-release-1.1.rst
   * - R14
     - RTL of a1a0613 (output FIFO and credit window two words deeper; the AXI
       reset reaches the configuration registers through a second
       synchronizer): ``make -k signoff RECORD=1`` in a fresh clone with
       build/ and HOME empty (stages from 6ac2065, sign-off and checks at
       61a1932), then ``signoff run --release``: release 1.2
     - filled GDS; sign-off SIGNOFF PASS, 30 checks with faults (record
       written); release run SIGNOFF PASS, 31 checks, release true;
       density configuration drc OPEN, TM2.c only
     - +0.374 (extracted); +0.149 with fill; +0.10 at global route
     - 0
     - +0.024 fast (capture, shift), +0.029 fast func, +0.110 slow; +0.027
       with fill
     - none
     - 0 (main deck and extra rules, filled GDS); no antenna net
     - 127,380 logic cells; 5.29 m of wire
     - r14-release-1.2.rst
   * - R15
     - RTL of a1a0613 and R14's stage inputs (SDC comments apart): ``make
       THREADS=8 fill`` in a fresh clone with build/ and HOME empty (from
       cc8d071), ``make -k signoff`` at 279c9e1, then ``signoff run
       --release``: release 1.3
     - filled GDS, every database equal to R14's; sign-off SIGNOFF PASS, 31
       checks with faults and record; release run SIGNOFF PASS, 31 checks,
       release true; density
       configuration drc OPEN, TM2.c only
     - +0.374 (extracted); +0.149 with fill; +0.10 at global route
     - 0
     - +0.024 fast (capture, shift), +0.029 fast func, +0.110 slow; +0.027
       with fill
     - none
     - 0 (main deck and extra rules, filled GDS); no antenna net
     - 127,380 logic cells; 5.29 m of wire
     - r15-release-1.3.rst
   * - T6
     - R11's placement, balance pads shared by the roots of one driver
     - repair at global route
     - +0.006 (global route, fitted capacitance)
     - 0
     -
     - none
     -
     -
     - t6-shared-pads.rst
   * - G1
     - trunk alone on Metal5 to TopMetal1 at global route, from R4's tree
     - global route, stopped
     -
     -
     -
     - rule dropped on 6 of 21 trunk nets
     -
     -
     - g1-g2-trunk-layers.rst
   * - G2
     - trunk alone on Metal4 to TopMetal1 at global route, from R4's tree
     - global route
     -
     -
     -
     - none; trunk on Metal4 and Metal5, none on TopMetal1
     -
     -
     - g1-g2-trunk-layers.rst

Checks of the project's own scripts on deliberately bad inputs:

.. list-table::
   :header-rows: 1

   * - run
     - check
     - bad input
     - result
     - record
   * - C1
     - scripts/check_floorplan.tcl
     - P3 database with one macro turned and one ADC pin moved north
     - exit 1, both faults reported
     - c1-floorplan-check-bad-input.rst

Sign-off checks run alone, on RTL only:

.. list-table::
   :header-rows: 1

   * - run
     - check
     - input
     - result
     - record
   * - F1
     - ``signoff run --only faults``
     - eleven design-review faults as patches (bc4fe77)
     - 11 of 11 caught, each by its named bench run; two probes not caught
     - f1-faults.rst
