# ----------------------------------------------------------------------------
# rxd_1v2_port_study.toml : timing of a study layout, not a release
# ----------------------------------------------------------------------------

# Release 1.2 with the spare buffer of eco/upd_data_49_port.eco at the pin
# of upd_data[49]. make port-study runs only the timing checks on it, for
# the comparison of its views; it is never signed off.
include = ["signoff/rxd.limits.toml", "signoff/rxd.common.toml"]
design  = "build/release_src/design.json"

[files]
synth = "build/release_src/synth/rxd.v"
def   = "build/flow/port_study/rxd.def"
gds   = "build/flow/port_study/rxd.gds"
