include = "signoff/mapusa_lin_sky130.limits.toml"
design = "designs/mapusa_lin_sky130.json"
patience = 4

[files]
synth = "build/mapusa_lin_sky130/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and drives scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin; its assertion and release are both synchronized to clk before the divider stops and the core resets"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
modes = ["func"]
reason = "outside pin; asserts the AXI domain asynchronously and releases through a two-flop synchronizer on clk_axi"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["capture", "shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets directly"
