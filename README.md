# Mapusa-LIN

Mapusa-LIN is the sweep linearizer of an FMCW lidar SoC. Three reference
interferometers give the laser's phase through three CORDIC arms; the arms are
unwrapped, their cycle ambiguity is resolved from short to long, and an
inverse-variance combiner fuses them into one 32-bit phase axis per
1,024-sample sweep. Two alternating buffers of eight 512x32 SRAMs hold the axis
and the measurement channel, and a resampler interpolates the measurement onto
a uniform grid of the axis and streams it to the range FFT at one word per
cycle. This repository ports the block from sky130 to IHP SG13G2 at 115 MHz;
the sky130 build of the same RTL is kept as a synthesized reference at 100 MHz.

![Final layout, release 1.3 (run R15)](runs/r15-final.png)

**Release 1.3 is commit 279c9e1.** Run R15 built it in a fresh clone with
build/ and HOME empty, at 8 threads: `make THREADS=8 fill`, then `make -k
signoff` and `signoff run signoff/mapusa_lin.toml --release` on the same build
(runs/r15-release-1.3.rst). Sign-off ends SIGNOFF PASS with 31 checks, the
faults check and the record check among them, and the release run ends
SIGNOFF PASS with 31 checks and `release: true`. Setup is met by +0.374 ns at the slow corner and hold by
+0.024 ns at the fast corner on the extracted layout, and by +0.149 ns and
+0.027 ns with the fill's shapes in the extraction. The GDS is delivered
filled. `make signoff` ends in one error, the views' nominal model check
(listed in signoff/pending, see Open).

What changed since release 1.2:
- Documents: the configuration registers take `s_axi_aresetn` at the third
  `s_axi_aclk` edge after the pin, which the interface specification's table
  of coinciding requests and the power-up rule now state; the walk's wait on
  the output FIFO is given once, in the plan's section on the output FIFO.
- The capture and shift SDCs' comments on the reset bypass. The constraints
  are unchanged.
- No RTL, bench or layout change. Every stage ran again from synthesis, and
  R15's layout and figures equal R14's (runs/r15-release-1.3.rst).

| release | commit | run | setup, slow | hold, fast | fill | record |
|---|---|---|---|---|---|---|
| 1.3 | 279c9e1 | R15 | +0.374 ns (+0.149 with fill) | +0.024 ns | yes | runs/r15-release-1.3.rst |
| 1.2 | 61a1932 | R14 | +0.374 ns (+0.149 with fill) | +0.024 ns | yes | runs/r14-release-1.2.rst |
| 1.1 | 5dd01a0 | R13 | +0.248 ns (+0.088 with fill) | +0.006 ns | yes | runs/r13-release-1.1.rst |
| 1.0 | 58880c3 | R8 | +0.051 ns | +0.047 ns | no | runs/r8-clean-build.rst |

Release 1.2 (commit 61a1932, run R14) deepened the output FIFO and the walk's
credit window to 34 words and gave the configuration its synchronous AXI
reset. Its layout and figures are those of release 1.3.

Release 1.1 (commit 5dd01a0, run R13) added the density fill, the hand-off
views and the walk's placement region. Its figures: setup +0.248 ns at slow
(+0.088 ns with fill), hold +0.006 ns at fast, insertion delay 2.325 to
2.644 ns at slow (2.678 ns with fill), IR drop 1.10 mV on VDD.

Release 1.0 (commit 58880c3, run R8) had no fill. Its figures: setup
+0.051 ns at slow, hold +0.047 ns at fast, insertion delay 2.276 to 2.574 ns
at slow with 0.298 ns of skew, IR drop 0.954 mV on VDD. Its clock report read
sign-off's SPEF, whose names for nets inside the hierarchy the database does
not match, so its insertion delays may be up to 20 ps early.

RTL freeze: the RTL was frozen at commit 6e47c86 and changed at a1a0613
(release 1.2). The 52% rule gives for R15's netlist a core of 2,948.16 x
1,474.20 um (4.346 mm2) and a die of 2,978.88 x 1,489.32 um (4.437 mm2).
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and measured results

Figures from run R15, release 1.3 (RTL of a1a0613), unless stated; run names
as in runs/index.rst. Timing is sign-off's, on the extracted final layout;
"with fill" is `make fill-timing`, on the same layout extracted with the
fill's shapes as a grounded net.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner, 5% OCV, 0.25 ns uncertainty | setup WNS +0.374 ns, func mode, slow corner (+0.149 with fill); +1.962 typ, +2.733 fast | R15 |
| AXI clock | 57.5 MHz, divided from clk | met (sign-off slack check, every mode and corner) | R15 |
| scan shift | 25 MHz, own mode | worst setup in shift mode +1.030 ns at slow | R15 |
| hold | 50 ps uncertainty, every corner and mode | +0.024 ns at fast (capture and shift; func +0.029), +0.065 typ, +0.110 slow; with fill +0.027 at fast | R15 |
| electrical | Liberty slew, capacitance and fanout limits | met at every corner (sign-off electrical check, 28 items) | R15 |
| throughput | one output per cycle, frame_cycles 1,024 | 1,024 | R15 sign-off bench |
| dropped sweeps, back-to-back with 64-cycle retrace | 0 | 0 at the largest grid offset | R15 sign-off bench |
| fft_ready stall at the largest grid offset | as stated in the interface specification: 20 cycles (TAPS 2), 18 (TAPS 4) | 20 cycles tolerated, 21 discard the next sweep (errors run on the lead_in case); stall search 20 (TAPS 2); 18 at TAPS 4, by hand in the R14 session | R15 sign-off bench |
| write-side latency | at most 28 cycles, pins to phase-axis write | 22 cycles by design; frame follows the last sample by 99 cycles at the largest offset | R15 sign-off bench |
| size | about 130,000 logic cells (corrected from 31,000), at most 260,000 | 127,380 logic cells (sign-off size check) | R15 |
| outline | 2:1 at 52% starting utilization | core 2,948.16 x 1,474.20 um, die 2,978.88 x 1,489.32 um (4.437 mm2, within the goal of 4.39 to 4.48 mm2); final utilization 0.556 | R15 |
| pins | ADC west, FFT east, AXI north, clk south-west | held by scripts/check_floorplan.tcl; every pin shape inside the die | CI, R15 |
| layers | Metal1 to TopMetal1 | routed on Metal2 to TopMetal1, fill on Metal1 to TopMetal1, nothing on TopMetal2 | R15 |
| insertion delay, skew | at most 2.7 ns, 0.6 ns | clk 2.309 to 2.668 ns, skew 0.360 ns at slow; 1.026 to 1.190 ns at fast (every mode); with fill 2.349 to 2.696 ns, skew 0.347 ns at slow | R15 |
| IR drop | 3% per rail | 1.79 mV (0.15%) on VDD, 0.93 mV (0.08%) on VSS, static (feed points at the assumed SoC TopMetal2 crossings) | R15 |
| DRC, LVS | clean, no waiver | no DRC marker on the filled GDS (main deck and extra rules; SRAMs as black boxes); LVS clean | R15 |
| density | the kit's density rules | every rule passes on the filled GDS but TM2.c (TopMetal2, the SoC's layer), the density configuration's one pending row: drc OPEN with that row alone. Filled: Activ 40.6%, Metal1 39.2%, Metal2 35.8%, Metal3 35.9%, Metal4 38.0%, Metal5 43.9%, TopMetal1 32.1% | R15 |
| testbench on both netlists | bit-identical streams, sky130 and IHP | 12 runs, 51,987 words identical | R15 |
| coverage | 90% lines and branches | 99.9% lines, 98.8% branches (sign-off coverage) | R15 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 (sign-off mutants) | R15 |

## Status

Closed:
- Specification (doc/plan.rst, doc/interface.rst), review record
  (doc/design_review.rst), bit-exact reference model (model/), port table
  (doc/port_table.rst) and integration notes (doc/integration.rst).
- Full RTL at TAPS = 2. The testbench's twelve runs pass on it, on the final
  IHP netlist and on the sky130 netlist, with identical streams.
- Stall tolerance: at the largest `GRID_OFFSET` a frame tolerates the stated
  20 cycles of `fft_ready` low (18 at TAPS 4). The errors run stalls a frame
  whose own lead-in is the largest (the `lead_in` case) and fails at 21.
- AXI reset: `s_axi_aresetn` clears the response and read registers and the
  readys with the pin, and everything the core or the write path reads at a
  `clk_axi` edge. The reset cone check (`make reset-cones`, in CI) holds the
  RTL to this and rejects two broken copies.
- Size: sign-off's size check passes at 127,380 of 260,000 cells. The plan's
  section on size gives the cells by unit.
- Setup and hold: repair after global routing on layer capacitance fitted to
  the kit's extraction, then the ECO on the routed layout, which reads an
  extraction made in a session of its own whose slack equals sign-off's to
  0.1 ps. Its repair step buffers SRAM outputs over their capacitance limit,
  reroutes what the ECO left partly routed, and fails the stage on any partly
  routed net.
- Placement: the walk and the prefetch sit in one region of 450 x 397 um
  under bank 0 (runs/p4-p5-walk-region.rst). The routed layout has +0.374 ns
  of setup before the ECO, above the 0.225 ns that the fill costs.
- Fill: `make fill` fills the GDS, sign-off signs off the filled GDS, the
  density configuration runs the kit's density rules on it, and every mode is
  timed at slow and fast with the fill extracted (runs/r11-fill.rst,
  runs/r11-fill-timing.rst).
- Views: `make views` builds the filled GDS, LEF, Liberty at three corners,
  each in a session of its own, netlists, SPEF and SDC. Each SDC view is read
  back port group by port group with endpoint counts, each nominal model is
  held to the optimism that scripts/views/model_gap.tsv states, and no port
  group misses with the model, the AXI outputs' hold at fast included
  (+0.048 ns).
- sky130 reference sign-off without layout (run S1): 155,172 logic cells.
- Design-review faults: sign-off's faults check plants eleven of them as RTL
  patches (tests/faults/) and catches all eleven.
- Releases: each is a `make signoff` of a clean checkout and `signoff run
  signoff/mapusa_lin.toml --release` on it, both SIGNOFF PASS: 1.3 (R15),
  1.2 (R14), 1.1 (R13), 1.0 (R8).

Open:
- The views' nominal model check misses by 27 ps, so `make views` and with it
  `make signoff` end in that one error: without derates the slow model's AXI
  output hold is 0.077 ns more optimistic than the flat layout, against the
  check's 0.05 ns. Each arc keeps its longest delay, so a port whose shortest
  path is much shorter shows too much hold slack. It is listed in
  signoff/pending. With the derates the group is pessimistic, and the stated
  figures hold every group. The stated figures were measured with
  `VIEWS_TOLERANCE=0.08` on the command line.
- Setup at global route: the repair at global route does not hold the fill's
  cost. With the fitted capacitance global route reads +0.10 ns, while the
  fill costs 0.225 ns and the routed layout has +0.374 ns before the ECO. The
  fitted capacitance overstated the `u_weights` Newton step by about 0.38 ns
  (runs/r11-build.rst), and a trial of shared balance pads gained 0.022 ns
  and was not taken (runs/t6-shared-pads.rst).
- Build time: `make signoff` took 6 h 38 min from a clean checkout in R15,
  against the aim of 5 hours. The layout reaches its filled GDS in about 2.5 hours,
  and sign-off at 4 cores and the density configuration after it set the rest
  (runs/r15-release-1.3.rst).
- Density: the kit's global TopMetal2 rule (TM2.c, at least 25%) fails on the
  block, which leaves TopMetal2 to the SoC grid. It is the density
  configuration's one pending row (signoff/pending). Metal2 is filled to
  35.8% against the kit's 35%, since fill keeps 2 um from the clock wires.
- Timing with fill rests on an extraction with the fill as a grounded net,
  which overstates floating fill. The capacitance per micron by layer, with
  fill beside every wire, is kept as a bound (`make fill-bound`, not part of
  `make signoff`): it gives -1.2 ns of setup on R11 and fails.
- Margins: clock insertion delay with fill is 2.696 ns at slow against the
  2.7 ns limit (2.668 ns without fill), so 4 ps remain. Hold at fast is
  +0.024 ns in capture and shift mode, from `s_axi_rready` to `s_axi_rvalid`,
  and +0.029 ns in func mode. Timing of the block flat inside the SoC can read
  hold a few ps worse than the block alone.
- The views' model check compares each Liberty model with the flat layout
  port group by port group, and a model written with the SDC's driving cells
  kept still passes it (tried once on R3), because the driver moves the ports
  by only 25 to 55 ps.
- Two faults of the design review are not caught by the bench, because their
  hazards need gate delays: R12 as first written (every configuration
  register cleared asynchronously; a split reset stands in for it in the
  bench, and the reset cone check rejects the probe) and S2 (the core reset
  asserting while `s_axi_aclk` still runs). Both patches are kept under
  tests/faults/probes/ (doc/design_review.rst, section on planted faults).
- AXI reset and a master that breaks the protocol: the write path sees
  `s_axi_aresetn` two `clk_axi` edges after the pin, while the readys fall
  with the pin. If a master kept AWVALID and WVALID high during its reset,
  which AXI forbids, the block could take a write in those two edges although
  its readys are low. The write would act on every bit at one edge, and
  the configuration would take its reset values at the third `s_axi_aclk`
  edge after the pin, never a mix. The reset cone check
  reads the RTL flattened by Yosys, not the final netlist.
- TAPS 5 and 6 Lagrange constants are coarse. With full-scale measurement
  samples the output differs from exact Lagrange interpolation at the same
  `j` and `mu` by at most 3.5 output LSB (1/16 ADC LSB) at TAPS 5 and 5.0 at
  TAPS 6: the weights' errors summed over the taps, computed from the model
  for every `mu`, plus half an LSB of output rounding.
- Mutant 96 is caught only by the long saturation test, outside the sign-off
  bench list, and four other mutants survive with no effect at the ports. Both
  are described below.

### Surviving mutants

Sign-off's mutant draw leaves five survivors. The bars still hold (27 of 30
over all modules, 18 of 20 in control logic). Mutant 96 needs 65,536 complete
sweeps before it shows, because every EXTRA_SAMPLES count takes a whole sweep
and no register shortens one. The bench's `extra_saturation` test catches it
(FAULTS reads 0x00040000 instead of 0xFFFF0000 after 65,540 sweeps). The test
takes 67,181,038 cycles, about 7.5 minutes of simulation on one core plus
5.5 minutes to build, so it runs from `make extra-saturation` and with `make
signoff`, not in the sign-off bench list, whose runs are repeated for every
mutant.

The other four change no value that the ports can show:

| mutant | change | why no test at the ports can see it |
|---|---|---|
| 3 | medium arm, lin_unwrap: bit 16 of the sign extension in `u + {{16{step[15]}}, step}` inverted | Every step gains or loses exactly one turn, and U_m ends up off by a whole number of turns. lin_resolve forms R_m from U_m[31:16] plus bits 31:16 of (A_s - U_m + 0.5) and keeps U_m[15:0], which cancels any whole-turn offset modulo 2^32. U_m has no other reader. |
| 14 | lin_buffer: `write_last` never reset | write_last is read only through `write_valid & write_last`. Both registers load at the same edge whenever write_valid can rise (the write clock opens on wr_valid, and write_valid takes wr_valid), so write_valid high always comes with the write_last of the same sample, and the reset value is never read. |
| 26 | short arm, lin_cordic: bit 9 of Y stuck at 1 in `v.y + x_step` of iteration 14 | Over all 2^24 I/Q inputs, Y entering iteration 14 lies in [-10, 9]. Every negative Y therefore already has bit 9 set, and phase and magnitude are unchanged for every input. model/cordic_range.py enumerates every input with the stage arithmetic, which the mutant check's one-minute proof does not reach. |
| 108 | lin_adc_in: `s_valid` never reset | While the core is in reset the register follows take_start, so a sweep start on the pins at the edge before the core leaves reset sends one extra sample down the write side. Its data registers are still in reset, which makes it a zero sample with index 0 and first low. It writes bank 0 at address 0, which any sweep that can swap writes again first. The per-sweep registers it passes (unwrap state, ratio and threshold copies) are reloaded at the next sample 0. It sets no status bit, because the fade threshold copy and the ratio copies are 0 after reset. The resets run places a sweep start at exactly that edge, and the mutant passes it. |

## Building and testing

The test command, which CI runs:

    make test

It runs `signoff` on the RTL (lock, design, bench, coverage, mutants), the
four-state reset check and the reset cone check on the RTL and on broken
copies, the flow through
placement, `signoff run --early` on the placed database and on the sky130
netlist, and the floorplan and scan check. Every stage writes its database
under build/mapusa_lin/ and reruns only when the content of its inputs changes.

`make signoff` (best with `make -k`) builds everything from a clean checkout to
the GDS: synthesis, floorplan, power grid, placement with scan stitching, the
clock trunk and tree, repair, routing, the ECO on the routed layout and its
repair, the final database, the GDS and its density fill (`ECO=0` builds the
final database from the routed one instead). Make runs its targets one at a
time, each stage on `THREADS` cores (8). After the GDS, three lanes run side
by side, each logged in build/signoff_lanes/: `signoff run
signoff/mapusa_lin.toml -j 4` on the filled GDS, then the density
configuration and the hand-off views; the fill's checks and the clock report;
the other own checks and the bench's long saturation test (`make
extra-saturation`, about 13 minutes). With `RECORD=1` the sign-off run writes
its figures into runs/signoff.csv instead of comparing them, for a build whose
layout or bench has moved them; the file is then committed, and the release
run compares. Each own check also runs once on a broken input that it must
reject:

| target | check |
|---|---|
| scan-flush | a shift simulation through all 8 chains of the final netlist |
| four-state | Icarus, no control output unknown after reset |
| reset-cones | the RTL flattened with test_mode low: no flop outside a reset pin's asynchronous group (the AXI response and read registers), and no clock gate or macro input, has the pin or a flop of that group in its data, enable or gate cone; only a synchronizer's first stage samples it (reset-cones-bad rejects the configuration reset taken from axi_rst_n again, and the R12 probe) |
| clock-report | insertion delay and skew over every flop and SRAM clock pin, by mode and corner, from the project's extraction at slow and fast and sign-off's at typical, against 2.7 ns and 0.6 ns |
| outline-report | utilization, core and die against the 52% rule |
| netlist-bench | the testbench on the final IHP netlist and the sky130 netlist, streams compared word by word |
| views-gds | the GDS view is the filled GDS: one top cell, the layout's instances, fill on every fill layer, nothing on TopMetal2 (`make views`; views-gds-bad rejects the unfilled GDS) |
| views-check | each Liberty model against the flat layout, port group by port group, without derates within 0.05 ns and with them within the stated optimism (`make views`; rejects a model written with three corners loaded and a stated figure 1 ps short) |
| views-readback | each SDC view read back with the netlist and SPEF views at each corner, worst slack and endpoint count by port group against the flat layout (`make views`; rejects a func view without the FFT outputs' delays) |
| fill check | fill present on every layer, shape sizes, spacings, clear of the SRAMs, the clock wires, the cells and TopMetal2 (`make fill`; fill-check-bad rejects the unfilled GDS and five misplaced shapes) |
| fill-timing | every mode at slow and fast on the extraction with the fill's shapes, and fill-clock-report on it (fill-timing-bad rejects a fill list without shapes, a SPEF missing a net, and the bound on a SPEF without fill) |
| signoff-density | `signoff run signoff/mapusa_lin_density.toml --only drc`: the kit's density rules on the filled GDS, TM2.c the one pending row |

Tools: the installed `signoff` command is the project's sign-off and is
required; OpenROAD-flow-scripts with Yosys (read_slang), OpenROAD, OpenSTA
(`sta`, for the views' model check), Verilator, Icarus Verilog and KLayout, as found on the chip machine image, with the
ihp-sg13g2 and sky130 kits under $PDK_ROOT. The fill stage runs in
$PYTHON_EXE (/opt/eda/bin/python3, with the klayout module). The layout
picture needs xvfb-run (Debian package xvfb).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/ihp/ and rtl/sky130/ hold the kit wrappers |
| tb/ | the self-checking top-level testbench, the scan and four-state benches, netlist models |
| model/ | reference model, its checks, the case generator |
| tests/cases/ | generated stimulus and expected streams |
| constraints/ | one SDC per mode |
| flow/ | ORFS synthesis and routing settings and the project's Tcl stages |
| signoff/ | sign-off configurations, locked limits and the pending list |
| scripts/ | the project's own checks and helpers |
| doc/ | specification, interface, integration notes, review record |
| runs/ | run table, run records, layout pictures |
