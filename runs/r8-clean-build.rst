R8: build from a clean checkout, release 1.0
=============================================

R8 is ``make -k signoff`` (8 threads, the Makefile's default) in a fresh
clone with build/ empty and an empty HOME, followed by ``signoff run
signoff/mapusa_lin.toml --release`` in the same clone. It is release 1.0.

Build to the GDS
----------------

The clone was made at 8ab84ae and brought forward to 84dd219 before the ECO
stage started. The commits in between change only the README, run records,
runs/signoff.csv and signoff/pending, none of which a stage reads, so every
stage of R8 saw the inputs of 84dd219.

Stage times, from the file dates of the stage databases:

=========================================  ========  =======
stage                                      ended     time
=========================================  ========  =======
make started                               20:58
synthesis                                  20:59     2 min
floorplan, grid, placement with scan       21:06     7 min
trunk, tree, repair                        21:11     5 min
global route and repair at global route    21:25     14 min
detailed route, antenna round              23:25     2 h
ECO (three antenna rounds) and repair      01:20     1 h 55 min
final database and GDS                     01:21     1 min
=========================================  ========  =======

R8 is the same layout as R7 but for 0.42 um of the ``clk`` pin's Metal2
stub. R7's pre-ECO database had been written in the working checkout by a
final stage that did not yet move pin shapes inside the die, and the later
stages moved the pin afterwards. R8's pre-ECO database has the pin moved
already. Through the repair at global route, R8's timing reports equal R7's
byte for byte. The pre-ECO extraction gives the same slack (setup -0.0501 ns,
TNS -0.0797, hold +0.2083 at slow). The ECO took three antenna rounds, as
R7's did, and its repair step found the same 16 partly routed
trunk nets, one antenna pin and one slew violation. The final netlists are
identical, and the final DEFs differ only in the lines below::

    R8:   + ROUTED Metal2 ( 17360 420 0 ) ( * 840 200 )
          NEW Metal2 ( 17280 840 200 ) ( 17360 * 200 )
          NEW Metal2 ( 17280 840 200 ) ( * 7560 200 )
    R7:   + ROUTED Metal2 ( 17360 0 0 ) ( * 420 200 )
          NEW Metal2 ( 17280 420 200 ) ( 17360 * 200 )
          NEW Metal2 ( 17280 420 200 ) ( * 7560 200 )

The complete extraction after the repair step gives setup WNS +0.0509 ns, TNS
0 and hold WNS +0.2099 ns at slow, with no partly routed or unrouted net.
Single endpoints differ from R7 by 0.01 ns at most.

The first sign-off run started at about 01:21 on R8's GDS. It had passed 26
checks, with DRC still running, when the landing of 58880c3 ended it.

Sign-off, own checks and views
------------------------------

We brought the clone forward to 58880c3 (README, run records and the
integration notes only) and ran ``make -k signoff`` again in it, from 02:50.
Every stage key is a hash of the stage's inputs, and none had changed, so make
rebuilt no stage. It ran the early sky130 check, the sign-off run, the own
checks, the saturation test and the views, and ended with exit code 0 at
04:38. The lock folder was linked beside the clone, as it stands beside the
working checkout, so the lock check compared the limits files this time.

================================  ===========  ==========
step                              ended        time
================================  ===========  ==========
early sky130 check                02:52        2 min
signoff run (DRC with extra)      03:57        1 h 5 min
own checks                        04:15        18 min
saturation test                   04:25        10 min
views and their checks            04:38        13 min
================================  ===========  ==========

Sign-off's verdict::

    PASS  drc          3 of 3 items passed, 3892 s
            note: density was not checked
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mapusa_lin: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures differ from R7's only through the shorter ``clk`` stub: wire
length by 0.42 um, clock arrivals by 0.08 ps at most and slacks by 0.1 ps at
most (report.json of both runs compared figure by figure).

==========================  =====================  =====================
figure                      R7                     R8
==========================  =====================  =====================
setup, slow, func           +0.050928 ns           +0.050929 ns
hold, fast                  +0.047198 ns           +0.047198 ns
hold, typical               +0.113963 ns           +0.113963 ns
hold, slow                  +0.209891 ns           +0.209891 ns
clock skew (sign-off)       0.279 ns               0.279 ns
IR drop, VDD and VSS        0.0795%, 0.0628%       0.0795%, 0.0628%
DRC markers                 0                      0
logic cells                 128,040                128,040
wire length                 5.311 m                5.311 m
==========================  =====================  =====================

The own checks, each also run on its broken input, which it rejected:

* scan flush: 8 chains, 8,060 flops, Verilator from all ones and random, and
  Icarus (``SCAN FLUSH PASS``)
* four-state reset check passes, and fails with the reset of ``fft_valid``
  removed
* clock report: ``clk`` 2.276 to 2.574 ns, skew 0.298 ns at slow, 1.005 to
  1.117 ns at fast, in every mode (``clk_axi`` 2.344 to 2.421 ns at slow)
* outline: core 2,948.16 x 1,474.20 um, utilization 0.557
* netlist bench on the release netlists: ``NETBENCH PASS 12 runs, 54035
  words identical`` between the final IHP netlist and the sky130 netlist
* saturation test: ``BENCH PASS`` after 67,181,038 cycles

The views build and pass their checks (GDS, LEF, and the model at three
corners). The pin table that scripts/pin_table.tcl prints from R8's final
database equals R7's, and every port-group slack in the model checks is within
1 ps of R7's. The largest difference between model and flat layout without
derates is 0.031, 0.017 and 0.009 ns at slow, typical and fast, as in R7.
The layout picture that scripts/layout_picture.tcl draws from R8's final
database is byte for byte runs/r7-final.png, so it is not committed again.

Release run
-----------

``signoff run signoff/mapusa_lin.toml --release`` ran in the same clone at
58880c3 from 04:38 to 05:12 (33 minutes, the tool's default thread count), on
the layout, netlists and build of the ``make signoff`` above::

    PASS  lvs          10 of 10 items passed, 1321 s
    PASS  drc          3 of 3 items passed, 1381 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mapusa_lin: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report says ``release: true``, and its figures equal those of the
``make signoff`` run. The extra DRC rules that a release of this size leaves
out passed in that run. This is release 1.0, at commit 58880c3.

Sign-off with the faults check
------------------------------

After the release, ``signoff run signoff/mapusa_lin.toml --out`` (a folder of
its own, the tool's default thread count) ran once more in the same clone,
brought forward to 0abeddd, on R8's layout and build. The commits since
58880c3 add the eleven fault entries, their patches and documents, and change
no stage input. It ran from 05:43 to 06:57::

    PASS  drc          3 of 3 items passed, 3851 s
    PASS  faults       11 of 11 items passed, 561 s
            note: the project is over 3 GB, so its copies lack 143 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mapusa_lin: 31 passed; not applicable: frozen, rebuilt, levels

The faults are RTL patches caught by bench runs, which need none of the
built files left out of the copies.

What was not checked
--------------------

* Density: sign-off's DRC does not check it, and the layout has no metal or
  active density fill beyond the filler and decap cells.
* The faults check was not applicable in the runs of 58880c3, which lists no
  [[fault]] entry. It passed in the later sign-off run at 0abeddd above.
* runs/signoff.csv holds R7's figures. R8's lie within the record check's 2%,
  so it was not written again.
