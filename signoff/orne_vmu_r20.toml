include = ["signoff/orne_vmu_r20.limits.toml"]
design = "design_r20.json"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# COVERAGE
# Release 2.0 keeps release 1.3.1's saturating counters, so their saturated
# branch is reached only by the white-box counter simulation (make
# counters-sim-r20), which deposits each counter near all ones.
[[coverage.exclude]]
module = "vmu_counters"
text = ["if (&count) begin"]
reason = "The saturated branch of saturating_increment needs 2^32 stall cycles from the ports; the white-box counter simulation (make counters-sim-r20) covers it with deposits near all ones"
