Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was found later by
reading the plan. Each case below held for the plan as first written. The
table gives the fix that went into the specification and the test or run that
covers it. Tests are runs of the top-level testbench (``+test=NAME``), checks
in the reference model (model/check_model.py), or implementation runs recorded
under runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Resolution used CORDIC fractions with no common origin. With
       ``r_ms = 6.25`` and start phases 0.300 and 0.375 the rounding argument
       sat at 13.50, so the axis jumped by whole turns between samples.
     - Every accumulator starts at 0 at sample 0 and the retrace difference is
       never taken; rounding uses the sample-0-referenced phases.
     - ``phases``: random start phases of every arm near 0.5, exact to the
       model, no slip against the true phase in the model check.
   * - R2
     - serious
     - Stages gated on ``adc_valid`` froze through the retrace, so the last
       phase word was written about 86 cycles late, or never after a pause.
     - Each stage carries its sample's valid bit and is gated by it. The
       latency is 22 cycles whatever ``adc_valid`` does.
     - ``latency``: frame after the last sample with ``adc_valid`` low through
       the retrace and through a long pause.
   * - R3
     - serious
     - Start-up, lead-in, 1,024 outputs and the tail took about 1,095 cycles
       against 1,088 between sweeps, so every second sweep was discarded.
     - The walk releases its bank after its last read and the tail drains into
       the next frame. The interface specification gives the frame budget, the
       ``GRID_OFFSET`` limit and the tolerated ``fft_ready`` stall.
     - ``workload`` at the largest ``GRID_OFFSET``, ``dropped_sweeps`` 0;
       ``errors``: on the ``lead_in`` case, whose every frame has the largest
       lead-in, the tolerated stall keeps every sweep and one cycle more
       discards the next.
   * - R4
     - serious
     - ``rst_n`` cleared the AXI slave and stopped its clock in the middle of a
       read, so the SoC's master waited for R forever.
     - ``rst_n`` resets the core and the divider only. The AXI domain keeps its
       state, and ``s_axi_aresetn`` stays asserted for 4 ``s_axi_aclk`` edges
       after ``rst_n`` at power-up.
     - ``resets``: ``rst_n`` in every phase of an AXI read and write, both
       resets in the stated sequence, an access in the first cycle after each.
   * - R5
     - serious
     - A Q12.20 axis overflowed inside the stated ratio and arm ranges.
     - The axis is signed Q16.16 in long turns, the supported range is
       ``|U_s r_ms r_lm| < 2^14`` and ``AXIS_RANGE`` reports a sweep beyond it.
     - ``range``: one sweep at the top of the range (exact) and one beyond it
       (bit set).
   * - R6
     - serious
     - 31,000 instances did not fit the planned 0.6 mm2, and the fixed west
       strip would have run at 65 to 78% density.
     - Size recounted; the west end of the macro rows is set from the write
       side's measured area; the first synthesis sets ``TAPS``.
     - First synthesis and placement: cell count and area by unit, density
       map (runs/).
   * - R7
     - minor
     - SRAM input hold at real clock slew is 0.94 to 1.38 ns at the slow
       corner, so a fix sized at the fast corner leaves slow misses.
     - Hold delay sized from the tables at the real slew, repaired at slow and
       fast.
     - Sign-off hold at both corners on every SRAM input.
   * - R8
     - minor
     - A one-bit-per-stage divider made the weight path 20 cycles and the total
       34.
     - Table seed and one Newton step.
     - ``latency``: 22 cycles measured.
   * - R9
     - minor
     - "First to last word" was 1,023 cycles at one word per cycle, so the bar
       of 1,024 was ambiguous.
     - ``frame_cycles`` is last minus first plus one.
     - ``workload``.
   * - R10
     - minor
     - One-cycle core events sampled by ``clk_axi`` flops were lost on every
       second phase.
     - Status bits and counters live in the ``clk`` domain; clears act once on
       the rising edge of a one-``clk_axi``-cycle request.
     - ``errors`` and ``regs``: events on both ``clk`` phases counted exactly.
   * - R11
     - minor
     - Normalized weights with about 16-bit error times a 512-turn phase gave
       0.03 turn of axis jitter.
     - The combiner weights only the differences between arms.
     - Model check: axis error against double precision.
   * - R12
     - minor
     - ``s_axi_aresetn`` just before a sweep start cleared configuration flops
       inside the core's setup window.
     - The configuration registers, their clock gate, the write path, the
       clear requests and ``irq`` take a synchronous reset from a second
       synchronizer, which asserts at a ``clk_axi`` edge.
     - ``resets``: ``s_axi_aresetn`` at every cycle around a sweep start; the
       latched configuration is all old or all default. ``reset-cones``: no
       register outside the response and read registers has the pin or a
       register that it clears in its data, enable or clock gate cone.
   * - R13
     - minor
     - A zero-magnitude short-arm sample gave a phase of 0 and a permanent
       one-turn slip.
     - Below ``MAG_MIN`` the short arm repeats its previous step, with a
       sticky bit.
     - ``fades``: zeroed short samples, exact to the model, ``FADE_S`` set.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - After one faded short sample, the next difference was taken from the
       faded sample's phase, so the axis stayed 0.35 turn low for the rest of
       the sweep and the cycle counts went wrong.
     - While faded, the stored previous phase also advances by the repeated
       step, so the next good sample is differenced against the extrapolated
       phase.
     - ``fades``: one faded short sample at 0.10 turn per sample, axis
       recovers at the next sample, exact to the model.
   * - S2
     - serious
     - An asynchronous ``rst_n`` could clear the divider's enable just as the
       gate's latch closed, giving a runt pulse on ``s_axi_aclk``, and could
       clear a counter just before a ``clk_axi`` edge that still passed.
     - ``rst_n`` is synchronized in assertion too. The divider stops first
       through its timed enable, and the core reset follows two ``clk``
       cycles later.
     - ``resets``: ``s_axi_aclk`` seen at the port shows only whole pulses
       after ``rst_n`` falls and stops before the core resets.
   * - S3
     - serious
     - A one-cycle frame start was missed by a resampler whose clock was gated
       on a stall, and a release flop held across a stall freed the next bank
       at once.
     - Frame start is a request held until the resampler acknowledges it, and
       release is one event per frame, both on the free clock.
     - ``ready``: frame starts and releases while ``fft_ready`` holds the
       resampler stalled; every later sweep gives its frame.
   * - S4
     - serious
     - A faded sample 0 put every later short-arm phase 0.0625 turn off, so
       the rounding argument sat at an integer minus 0.5 for the whole sweep.
     - Any arm below ``MAG_MIN`` at sample 0 discards the sweep with
       ``START_FADE`` and its counter.
     - ``fades``: a sweep with a faded sample 0 gives no frame, bit and
       counter set.
   * - S5
     - serious
     - A faded medium sample 0.4 turn high placed the long arm's cycle count 3
       turns off, and the small short-arm weight could not pull it back.
     - A faded medium sample resolves the long arm from ``r_ms r_lm U_s`` and
       gets zero weight, with ``FADE_M``.
     - ``fades``: medium fade at ``r_ms = r_lm = 8``, exact to the model, no
       slip against the true phase in the model check.

Review of the release 1.1 plan
------------------------------

The plan for release 1.1 (fill, timing models, SDC views, placement and run
time) was reviewed before its work started. Its findings and the test or run
that covers each:

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - J1
     - serious
     - ``write_timing_model`` sets the derates aside while it builds the
       model, so a model written with the block's derates equals the nominal
       one and a check for it cannot fail. With the SoC's 5% derates,
       ``fft_ready`` setup at slow is 0.358 ns more optimistic with the model
       than flat.
     - The models stay nominal. The integration notes state, by port group
       and corner, how far the model is optimistic against the flat derated
       layout, and the views check holds each group to its stated figure.
     - ``make views`` on R13, the release 1.1 layout;
       ``views-check-understated`` must fail on a table with one figure
       understated.
   * - J2
     - serious
     - The kit's density rules include TM2.c (TopMetal2 at least 25%). The
       block leaves TopMetal2 to the SoC, so the rule fails on every run, and
       a release run allows nothing open.
     - Density is checked through sign-off in a configuration of its own
       (signoff/mapusa_lin_density.toml) whose one pending row is TM2.c.
       Densities are measured first on the unfilled GDS, and Activ and
       GatPoly fill go only outside cell outlines.
     - ``make signoff-density`` and ``make fill-density`` on the filled GDS
       of R11 and R13 (runs/r11-fill.rst, runs/r13-release-1.1.rst),
       recorded with the verdict and its row.
   * - J3
     - serious
     - Fill exists only in the GDS, so neither sign-off's nor the ECO's
       extraction sees it. A bound on 200 nets, timed once, leaves other
       paths and every clock net unbounded, with 0.051 ns of setup, 0.047 ns
       of hold and 2.574 ns of insertion against 2.7 ns.
     - The fill's shapes are read back from the filled GDS into a copy of
       the final database as a grounded net, which the extraction sees, and
       every mode is timed at slow and fast on that extraction, clocks
       included, as is the clock report. The capacitance per micron by layer
       is kept as a bound, which assumes fill beside every wire.
     - ``make fill-timing`` and ``make fill-clock-report`` (runs R11, R12 and
       R13); ``fill-timing-bad`` rejects a fill list without shapes and a
       SPEF missing a net.
   * - J4
     - serious
     - An SDC read-back that compares only the worst slack of each mode and
       corner cannot fail on a port budget, because in func mode the worst
       paths are internal and the port groups have 0.747 to 7.145 ns of
       setup.
     - Each port group's worst setup and hold slack and the count of timed
       endpoints are compared with the flat layout's.
     - The SDC read-back in ``make views``; ``views-readback-bad`` drops the
       FFT outputs' delays and must fail.
   * - J5
     - serious
     - The final worst path of R7 and R8 is in ``u_weights`` (``e_m_1`` to
       ``v_m_2``), not in the walk, so pulling the walk together alone leaves
       the final slack where it was. Judging placement on routed layouts costs
       about 2.5 h a trial.
     - The aim is a setup margin over the whole design that covers the fill's
       estimate, held from the repair at global route on. ``u_weights`` and
       the next groups are read and fixed at their cause, and placement
       trials are judged at global route with the fitted capacitance.
     - Placement trials P4 and P5 at global route; setup at global route,
       before and after the ECO, in runs/r11-build.rst and
       runs/r13-release-1.1.rst. The margin is met on the routed layout
       before the ECO (+0.248 ns), not at global route (-0.016 ns with the
       fitted capacitance), which stays open.

Planted faults
--------------

Each case below is planted again, as a patch under tests/faults/, by
sign-off's faults check (signoff/mapusa_lin.faults.toml). The check passes
when the named bench run fails on the patched RTL.

.. list-table::
   :header-rows: 1

   * - case
     - patch
     - what it brings back
     - bench run that fails
   * - R1
     - ``unwrap_across_sweeps``
     - no clear at sample 0, so the unwrap accumulators run across sweeps
     - ``phases``
   * - R2
     - ``write_side_input_gating``
     - the measurement delay line moves only when a new sample enters
     - ``latency``
   * - R3
     - ``release_after_output``
     - the bank is released after the output FIFO's last word, not after the
       walk's last read
     - ``workload``
   * - R4
     - ``core_reset_clears_axi``
     - ``rst_n`` also resets the AXI domain
     - ``resets``
   * - R5
     - ``axis_range_unreported``
     - the axis range event never sets its status bit
     - ``range``
   * - R10
     - ``status_on_axi_clock``
     - status bits and counters clocked by ``clk_axi``
     - ``regs``
   * - R12
     - ``config_split_reset``
     - ``MAG_MIN`` cleared asynchronously by the AXI reset, the other
       configuration registers at the next ``clk_axi`` edge
     - ``crossings``
   * - R13
     - ``short_fade_no_repeat``
     - a faded short sample is differenced like any other
     - ``fades``
   * - S1
     - ``fade_stale_phase``
     - the stored phase of a faded short sample is its own, not the
       extrapolated one
     - ``fades``
   * - S4
     - ``start_fade_kept``
     - a sweep with a faded sample 0 is kept, with no ``START_FADE``
     - ``regs``
   * - S5
     - ``medium_fade_resolve``
     - a faded medium sample still places the long arm's cycle count
     - ``fades``

The R12 case as first written, with every configuration register cleared
asynchronously, is not caught by the bench (tests/faults/probes/). A
zero-delay simulation clears every register at the same instant, so the mix
of old and reset values that clock skew gives cannot appear, and the split
reset above stands in for it in the bench. The reset cone check rejects the
probe, because the core's registers then read configuration registers that
the pin clears between ``clk_axi`` edges (``make reset-cones-bad``). The S2 case (probe
``core_reset_asynchronous``: the core reset asserts with ``rst_n`` while
``s_axi_aclk`` runs two more cycles) is not caught either. Its hazards, a
runt clock pulse and a counter cleared just before a ``clk_axi`` edge, need
gate delays. At the ports it would show only as an earlier fall of ``irq``
with a status bit set, which the ``resets`` run does not arrange. R6, R7, R9
and R11 rest on implementation runs, the bench's figures and the model check,
and R8 on the latency measurement. None of these is planted.
