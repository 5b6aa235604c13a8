include = ["signoff/mgb_slice.limits.toml", "signoff/mgb_slice.common.toml", "signoff/mgb_slice.power.toml"]
design = "designs/mgb_slice.json"

[files]
synth = "build/mgb_slice/synth.v"
def = "build/mgb_slice/final.def"
gds = "build/mgb_slice/final.gds"

# FAULTS
# A DISCARD that acts one edge late keeps every copy and count right at the
# block's ports, since the register port hides the core edge of the write. The
# bench's stand-alone slice, driven at its own ports, shows that edge.
[[fault]]
patch = "tests/faults/discard_one_edge_late.patch"
fails = "bench:run/test=discard,seed=1"
