F1: design-review faults planted by sign-off
============================================

Sign-off's faults check plants each patch of signoff/mapusa_lin.faults.toml
in a copy of the project and passes when the bench run named in the entry
fails there. F1 is ``signoff run signoff/mapusa_lin.toml --only faults -j 4``
in a fresh clone of bc4fe77, which added the eleven entries after release 1.0.
It took 21 minutes, beside the release run::

    PASS  faults       11 of 11 items passed, 1254 s

=========================  ======  ===========  ==============================================
fault                      case    run failed   first failing line
=========================  ======  ===========  ==============================================
unwrap_across_sweeps       R1      phases       frame 0 word 0: expected 0c811d6a, seen 26eed8a4
write_side_input_gating    R2      latency      frame 0 word 1006: expected f80f21af, seen f7f22239
release_after_output       R3      workload     frame 1 word 0: expected 1ac02090, seen e650dcf0
core_reset_clears_axi      R4      resets       configuration kept through rst_n: register 14 reads 00000000
axis_range_unreported      R5      range        case range STATUS: register 20 reads 00000000, expected 00000080
status_on_axi_clock        R10     regs         start fade and extra samples: register 20 reads 00000030
config_split_reset         R12     crossings    s_axi_aresetn at offset 0 around a sweep start: a mix of old and reset configuration
short_fade_no_repeat       R13     fades        frame 0 word 269: expected f9e62caa, seen 08f138fd
fade_stale_phase           S1      fades        frame 0 word 270: expected d8fc03eb, seen 19b22836
start_fade_kept            S4      regs         start fade and extra samples: register 20 reads 00000030
medium_fade_resolve        S5      fades        frame 0 word 572: expected f900d8a3, seen f6fbd8ee
=========================  ======  ===========  ==============================================

In R3's case the word seen as frame 1's first is frame 2's first, so sweep 1
was discarded as an overrun, which is the review's failing case.

Two probes under tests/faults/probes/ are not caught. With each applied,
``signoff run --only bench`` passed all 15 items:

* ``config_async_reset`` (R12 as first written, every configuration register
  cleared asynchronously by the AXI reset). Zero-delay simulation clears them
  all at one instant, so no mix of old and reset values can appear.
  ``config_split_reset`` stands in for it.
* ``core_reset_asynchronous`` (S2, the core reset asserting with ``rst_n``
  while ``s_axi_aclk`` runs on). A check that the core still offers words
  after the last ``s_axi_aclk`` pulse was tried and dropped, because the
  design takes ``fft_valid`` low two edges after ``rst_n`` falls, before the
  core reset, and the check failed on the unpatched RTL as well.

Release 1.0 (58880c3) lists no fault, and its runs give faults as not
applicable. The full sign-off run at 0abeddd on R8's layout caught all eleven
(runs/r8-clean-build.rst).
