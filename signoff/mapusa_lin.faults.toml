# DESIGN-REVIEW FAULTS

[[fault]]
patch = "tests/faults/unwrap_across_sweeps.patch"      # R1
fails = "bench:run/test=phases"

[[fault]]
patch = "tests/faults/write_side_input_gating.patch"   # R2
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/faults/release_after_output.patch"      # R3
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/core_reset_clears_axi.patch"     # R4
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/axis_range_unreported.patch"     # R5
fails = "bench:run/test=range"

[[fault]]
patch = "tests/faults/status_on_axi_clock.patch"       # R10
fails = "bench:run/test=regs"

# A zero-delay bench clears every flop at once, so only a split reset shows
# the mix of old and reset configuration that skew gives in silicon.
[[fault]]
patch = "tests/faults/config_split_reset.patch"        # R12
fails = "bench:run/test=crossings"

[[fault]]
patch = "tests/faults/short_fade_no_repeat.patch"      # R13
fails = "bench:run/test=fades"

[[fault]]
patch = "tests/faults/fade_stale_phase.patch"          # S1
fails = "bench:run/test=fades"

[[fault]]
patch = "tests/faults/start_fade_kept.patch"           # S4
fails = "bench:run/test=regs"

[[fault]]
patch = "tests/faults/medium_fade_resolve.patch"       # S5
fails = "bench:run/test=fades"
