R5: the ECO on R4's routed layout
=================================

R5 runs the ECO stage on R4's routed database (``make ECO=1``), then the final
database, the GDS and the full sign-off run. Threads were 8 for the ECO and 10
for its repair step.

The ECO's reading of the layout
-------------------------------

In R3 the ECO read sign-off's SPEF and left 73,851 drivers unannotated,
because that SPEF writes the database's escaped hierarchy separators plain.
The ECO now reads a SPEF that OpenRCX writes from the same layout, with the
kit's rules and sign-off's capacitance scale, in a session of its own
(flow/extract.tcl). On R4's routed layout::

    Found 7038 unannotated drivers.            (unloaded outputs: Q_N, unread SRAM ports)
    Found 0 partially unannotated drivers.
    before, scan_en 0: setup WNS -0.050 ns, TNS -0.080 ns, hold WNS 0.208 ns

Sign-off's run R4 read -0.050085 ns and -0.07971 ns on the same layout, and
the extraction session prints -0.0501 and -0.0797, so the two agree to within
0.1 ps.

Extraction had first run inside the ECO session. That stopped the ECO's
detailed route with DRT-1010 (an unsupported non-orthogonal wire) on 26 nets
that the ECO had not touched, such as ``scan_out[7]`` and SRAM pin nets::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2327.04, 1290.55) end=(2328.48, 1244.88), layer Metal2 on net net25124

The database's own wire of ``net25124`` is two orthogonal Metal2 paths, the
second ending on a point with a wire extension. OpenRCX reorders the wires of
the database that it extracts, and the router then misreads the turn into
the extended point as one diagonal segment. With extraction in its own
session the error is gone.

Repair and routing
------------------

The ECO found 1 slew and 2 fanout violations (3 buffers) and 4 setup
endpoints, which one cell sized up cleared. Its first detailed route met 260
violations and ended with none. Each of its three antenna rounds put a diode
on ``u_buffer/net27634``, and each time the net still broke the rule at
``u_buffer/_338_/A0`` (Metal2 ratio 410.88 against 200). That net runs about
450 um on Metal2 from the buffer ``wire27645`` to the gate, and the diodes
(three from R4's routing stage, three from the ECO) were placed up to 75 um
from the gate and joined the net through Metal3, so none of them protects the
Metal2 piece.

The extraction after the ECO then found 16 of the 21 trunk drivers partly
annotated (``clock_tap_0_1/X`` to ``clock_trunk_h1_1/X``), the fault that R3's
ECO layout showed. The wires of those nets differ between the ECO's input and
its output, although the ECO touched none of them: the incremental detailed
route rips up and reroutes trunk nets that stand near its violations, and
leaves some of their loads open. The antenna rounds rerun that route, so they
cannot be told apart from the first pass on this evidence.

flow/eco_fix.tcl repairs the ECO's result in a further session:

* every net under the trunk's rule (21) loses its wire and is routed afresh
  from its guides, as in the routing stage;
* a diode is placed beside each gate still in violation (one,
  ``ANTENNA_ECO_1`` beside ``u_buffer/_338_``), decap cells within 10 um
  making room, and the net is routed again.

Its detailed route went from 12 violations to none, and no antenna rule is
broken. The first run of this step used ``remove_fillers``, which also takes
the decap cells, and refilled 505,659 fill cells; it was run again with the
fill cells alone removed (84,521 placed).

The extraction after the repair::

    Found 7038 unannotated drivers.
    Found 0 partially unannotated drivers.
    setup WNS 0.0509 ns TNS 0.0000 ns, hold WNS 0.2099 ns, 0 partly annotated drivers

The final stage moved the ``clk`` pin 0.3 um up, inside the die.

The committed flow runs these steps in this order. For R5 the extraction
after the ECO ran with the check that is now on the last extraction only, and
stopped on a parser error after writing its annotation report, which the
repair step reads.

Sign-off
--------

``signoff run signoff/mapusa_lin.toml --record -j 14`` on R5's GDS::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_buffer/u_bank1_phase_odd/u_macro/A_DIN[17] 0.6186 ns (at most 0.5952)
            (the same pin in capture and shift mode)
    FAIL  slack        57 of 61 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
            (and the three hold rows at the fast corner)
    PASS  antenna      1 of 1 items passed

    PASS  drc          3 of 3 items passed, 4491 s
    SIGNOFF FAIL mapusa_lin (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Slack fails only on the stale rows of signoff/pending, which are now removed.
Sign-off's worst slack equals the ECO's extraction to the printed digit:

======================  ==========  ==========  ==========
figure                  R4          R5          R5, ECO's
                                                extraction
======================  ==========  ==========  ==========
setup WNS, slow, func   -0.0501     +0.0509     +0.0509
setup TNS               -0.0797     0           0
hold WNS, slow          +0.2083     +0.2099     +0.2099
hold WNS, fast          +0.0495     +0.0472
antenna nets            2           0
slew over the limit     0           1 pin
======================  ==========  ==========  ==========

The slew miss is new. The ECO's repair_design put ``load_slew28237``, a
``sg13g2_buf_1``, on the net of ``A_DIN[17]`` of ``u_bank1_phase_odd`` and of a
buffer in ``u_bank1_phase_even``, sized on wire-load estimates because the new
net had no parasitics (EST-0027). R4 read 0.498 ns at that pin. The repair step
now reads the extraction of the ECO's result and runs repair_design again
before its routing; on R5's ECO result it found that one slew violation and
added one buffer (run R6).

The project's own checks on R5's layout pass: scan flush through all 8 chains,
the four-state reset check, the outline (core and die on the 52% rule), the
netlist bench (12 runs, 54,035 words identical on the IHP and sky130
netlists) and the clock report (``clk`` 2.276 to 2.574 ns with 0.298 ns of
skew at slow, 1.005 to 1.117 ns with 0.112 ns at fast, in every mode), each
also failing on its broken input.

R6: the repair step with the design rules
-----------------------------------------

R6 reruns the repair step, now with repair_design on the extraction of the
ECO's result, from R5's ECO result (flow of 64b83e6). It added one buffer on
the net of ``A_DIN[17]``, routed the trunk and the antenna net again (12
violations after the first pass, none after the second, no antenna
violation) and its extraction found no partly annotated driver, with setup
+0.0509 ns and hold +0.2099 ns at the slow corner, as in R5.

``signoff run signoff/mapusa_lin.toml --only electrical,slack,antenna -D
layout=r6`` on R6's final database::

    PASS  antenna      1 of 1 items passed, 90 s
    FAIL  electrical   28 of 31 items passed, 349 s
            fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
            (and the capture and shift rows)
    PASS  slack        57 of 57 items passed, 350 s
    figures: period_ns=8.695 setup_slack_ns=0.050928 hold_slack_ns=0.047198

Every electrical item of R6 passes; only the three pending rows written for
R5 fail as stale. This is no sign-off: DRC, LVS and the other checks have not
run on R6, nor have the project's own checks, and its GDS has not been
checked.

A full sign-off run of R6 was started afterwards (with the pending rows
written for R5). Before its DRC had ended it had found the new buffer's net
open::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 143441 loaded nets have no or partial parasitics (unrouted or open?): u_buffer/net28229
    FAIL  lvs          9 of 10 items passed
            fail opens: 1 opens: u_buffer/net28229 is in 3 pieces, the smallest with u_buffer/u_bank1_phase_odd/u_macro/A_DIN[17] (1719.78, 103.23)

The repair step's own extraction had reported no partly annotated driver on
the same database, so that check does not see every open that sign-off's
extraction and LVS see; here the open piece ends on an SRAM pin. R6 is
therefore not a candidate for sign-off. Finding why the router left the SRAM
pin's piece unconnected, and making the flow's check see it, are open.


R7: routing the repair's new nets
---------------------------------

Cause of R6's open net. flow/eco_fix.tcl ran repair_design before it started
the incremental global route (``global_route -start_incremental``). The
global router only routes nets that change while it is listening, so the net
of the new buffer (``u_buffer/net28229``, from ``wire28240/X`` to a buffer in
``u_bank1_phase_even`` and to ``A_DIN[17]``) got no guide. R6's database
shows it with no guide and no wire at all; sign-off's routing check reports it
as ``place22565/A ... does not reach u_buffer/wire28240/X``, LVS as three
pieces (the pins' own shapes).

Why the flow's check missed it. The extraction check counted every driver
without any parasitics as an unloaded output (the Q_N pins and the SRAMs'
unread ports are 7,038 of them) and looked only at partly annotated drivers.
A net without any wire has no parasitics at all, so it was counted as
unloaded.

Fixes (commit 8ab84ae):

- eco_fix.tcl starts the incremental global route ahead of every edit
  (repair_design, diodes, legalization) and stops if any net that it reroutes
  has no guide afterwards.
- extract.tcl now fails the complete extraction on an unannotated driver whose
  net joins another pin, and lists such drivers with the partly routed ones
  for the repair step. On R6's database it fails as it should::

      Found 7039 unannotated drivers.
      Found 0 partially unannotated drivers.
      setup WNS 0.0509 ns TNS 0.0000 ns, hold WNS 0.2099 ns, 0 partly annotated drivers, 1 unrouted
      Error: extract.tcl, 78 unrouted: u_buffer/wire28240/X

R7 reran the extraction of R6's ECO result and the repair step with these
fixes, at 8 threads (flow/eco.tcl is unchanged since R6), then the complete
extraction and the final stage. The repair step found 16 partly routed trunk nets, one antenna pin and
one slew violation, as in R6; it rerouted 24 nets, and detailed routing ended
with no violation after 14 minutes 51 seconds. The complete extraction
afterwards: setup WNS +0.0509 ns, TNS 0, hold WNS +0.2099 ns at slow,
0 partly annotated and 0 unrouted drivers.

``signoff run signoff/mapusa_lin.toml --record -j 7`` on R7, in the main
checkout with signoff/pending empty::

    PASS  lvs          10 of 10 items passed, 1299 s
    PASS  electrical   28 of 28 items passed, 1719 s
    PASS  parasitics   3 of 3 items passed, 1722 s
    PASS  slack        57 of 57 items passed, 1724 s
    PASS  routing      6 of 6 items passed, 3785 s
    PASS  drc          3 of 3 items passed, 4521 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    figures: ... wire_length_um=5.3114e+06 power_mw=99.745 period_ns=8.695 setup_slack_ns=0.050928 hold_slack_ns=0.047198 ...
    SIGNOFF PASS mapusa_lin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at slow in func mode is +0.0509 ns (u_weights, e_m_1 to v_m_2), hold
+0.0472 ns at fast, +0.114 typ, +0.210 slow, in every mode. IR drop 0.0795%
on VDD and 0.0628% on VSS. Sign-off's clock check: mean insertion 2.315 ns at
slow, skew 0.279 ns, slew at most 93.8 ps. The picture of R7's final layout
is runs/r7-final.png.

The project's own checks on R7's layout (``make own-checks views``) pass, and
each also fails on its broken input: scan flush through all 8 chains (8,060
flops), the four-state reset check, the clock report (``clk`` 2.276 to 2.574
ns with 0.298 ns of skew at slow, 1.005 to 1.117 ns at fast, every mode), the
outline (core and die on the 52% rule, utilization 0.557) and the netlist
bench (12 runs, 54,035 words identical on the IHP and sky130 netlists). The
views build, and their checks pass: the GDS and LEF checks, and each Liberty
model against the flat layout within 0.05 ns without derates (largest
difference 0.031 ns at slow).

As a trial of the release bars, ``signoff run signoff/mapusa_lin.toml
--release -j 6`` ran on R7 too (its own output folder, 56 minutes). It ends
``SIGNOFF PASS mapusa_lin: 30 passed; not applicable: frozen, rebuilt,
levels, faults``; its record check compares the 19 figures with R7's row set
in runs/signoff.csv and passes. As the help of the sign-off command states, a
release run of over 10,000 cells leaves out the kit's extra DRC rules. This is
not the release, which must follow a clean build.

R7 was built in steps from the main checkout's stage databases, not by one
``make signoff`` from a clean checkout; that run is the release's.
