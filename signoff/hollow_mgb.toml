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

# POWER
# The top's own cells at the power virus: at most 90% of release 2.1's
# 38.134 mW (release run rel21-1, sign-off's power_mw 372.992 less
# macro_power_mw 334.858, which counts the slices and RAMs).
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 34.320

# FAULTS
# The bench's faults in DRAIN.WAITING. The last two move edges that only the
# bench's stand-alone register engine shows.
[[fault]]
patch = "tests/faults/waiting_stuck_low.patch"
fails = "bench:run/test=drain,seed=1"

[[fault]]
patch = "tests/faults/waiting_one_edge_late.patch"
fails = "bench:run/test=drain,seed=1"

[[fault]]
patch = "tests/faults/waiting_entry_wins.patch"
fails = "bench:run/test=drain,seed=1"
