C1: floorplan check on a bad input
==================================

scripts/check_floorplan.tcl was run on a copy of the P3 placed database in
which one macro (``u_bank1_phase_even``) was turned from MX to R0 and the
``adc_valid`` pin was moved to the north edge, both by a few odb calls in a
scratch session. The check exited 1 with exactly those two failures::

    FAIL bank 1 phase even MX on the south edge (R0, bottom at 198.9)
    FAIL pins on their edges (1: {adc_valid (100.2, 1485.2)})
    PASS every flop is sg13g2_sdfrbp_1 (8058 flops)
    PASS every scan enable connected
    30 passed, 2 failed

On the unchanged P3 database all 32 items pass.
