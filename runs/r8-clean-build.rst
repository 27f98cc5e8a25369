R8: build from a clean checkout
===============================

R8 is ``make -k signoff`` (8 threads, the Makefile's default) in a fresh
clone with build/ empty and an empty HOME. The clone was made at 8ab84ae and
brought forward to 84dd219 before the ECO stage started. The commits in
between change only the README, run records, runs/signoff.csv and
signoff/pending, none of which a stage reads, so every stage of R8 saw the
inputs of 84dd219.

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

Sign-off. The Makefile's ``signoff run signoff/mapusa_lin.toml`` started at
about 01:21 on R8's GDS. Before this record was landed, 26 checks had passed
(design, size, placement, structure, antenna, equiv, bench, parasitics,
electrical, slack, corners, coverage, crossings, grid, gatesim, macros,
mutants, power, exceptions, constrained, clocks, sdc, lvs, rtl, ir and
routing), and lock was not applicable because the clone has no lock folder
beside it. DRC was still running (R7's took 75 minutes). Landing ended the
run, so R8 has no verdict. The own checks, the saturation test and the views
had not started. ``signoff run --release`` has not run on R8.
