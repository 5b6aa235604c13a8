include = ["signoff/hollow_mgb.limits.toml", "signoff/hollow_mgb.common.toml", "signoff/hollow_mgb.power.toml"]
design = "design.json"

[files]
synth = "build/hollow_mgb/synth.v"
def = "build/hollow_mgb/final.def"
gds = "build/hollow_mgb/final.gds"

# THE SLICE
[[macro]]
name = "mgb_slice"
lef = "build/mgb_slice/mgb_slice.lef"
gds = "build/mgb_slice/final.gds"
lib = { slow = "build/mgb_slice/mgb_slice_slow.lib", typical = "build/mgb_slice/mgb_slice_typical.lib", fast = "build/mgb_slice/mgb_slice_fast.lib" }

# FAULTS
# A DISCARD that acts one edge late keeps every copy and count right at the
# block's ports, since the register port hides the core edge of the write. The
# bench's stand-alone slice, driven at its own ports, shows that edge.
[[fault]]
patch = "tests/faults/discard_one_edge_late.patch"
fails = "bench:run/test=discard,seed=1"
