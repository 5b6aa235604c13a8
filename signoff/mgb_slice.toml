include = ["signoff/mgb_slice.limits.toml", "signoff/mgb_slice.common.toml", "signoff/mgb_slice.power.toml"]
design = "designs/mgb_slice.json"

[files]
synth = "build/mgb_slice/synth.v"
def = "build/mgb_slice/final.def"
gds = "build/mgb_slice/final.gds"

# POWER
# Release 3.0 takes at least 10% out of the standard cells at the power virus:
# at most 90% of release 2.1's 19.142 mW (release run rel21-1, sign-off's
# power_mw 38.690 less macro_power_mw 19.548).
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.228

# FAULTS
# A DISCARD that acts one edge late, and the bench's faults in PORT.DISCARDED.
# The late DISCARD and the next three keep every copy and count right at the
# block's ports, since the register port hides the core edge of the write, so
# only the bench's stand-alone slice, driven at its own ports, shows them.
[[fault]]
patch = "tests/faults/discard_one_edge_late.patch"
fails = "bench:run/test=discard,seed=1"

[[fault]]
patch = "tests/faults/discarded_hidden_by_discards_write.patch"
fails = "bench:run/test=discard,seed=1"

[[fault]]
patch = "tests/faults/discarded_clear_wins.patch"
fails = "bench:run/test=discard,seed=1"

[[fault]]
patch = "tests/faults/discarded_one_edge_late.patch"
fails = "bench:run/test=discard,seed=1"

[[fault]]
patch = "tests/faults/discarded_cleared_by_discards_write.patch"
fails = "bench:run/test=discard,seed=1"

[[fault]]
patch = "tests/faults/discarded_cleared_by_any_port_write.patch"
fails = "bench:run/test=discard,seed=1"

[[fault]]
patch = "tests/faults/discarded_kept_by_core_reset.patch"
fails = "bench:run/test=discard_reset,seed=1"
