include = ["signoff/hollow_mgb.limits.toml", "signoff/hollow_mgb.common.toml", "signoff/hollow_mgb.power.toml"]
design = "eco/hollow_mgb.json"

[files]
synth = "build/eco/tree/build/hollow_mgb/synth.v"
def = "build/eco/tree/build/hollow_mgb/final.def"
gds = "build/eco/tree/build/hollow_mgb/final.gds"

# THE SLICE
# Release 2.1's slice, from the same patched tree.
[[macro]]
name = "mgb_slice"
lef = "build/eco/tree/build/mgb_slice/mgb_slice.lef"
gds = "build/eco/tree/build/mgb_slice/final.gds"
lib = { slow = "build/eco/tree/build/mgb_slice/mgb_slice_slow.lib", typical = "build/eco/tree/build/mgb_slice/mgb_slice_typical.lib", fast = "build/eco/tree/build/mgb_slice/mgb_slice_fast.lib" }

# RELEASE 2.0
# The ECO starts from release 2.0's routed top as this tree rebuilds it.
# Cells, fill, taps, the clock tree, ports, pins and outline stay, and so do
# the layers that carry only the power grid. Only spare cell pins move.
[frozen]
start = "build/hollow_mgb/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# The rebuild has release 2.0's base layers, instance for instance.
[[rebuilt]]
committed = "eco/hollow_mgb.base_layers.txt"
built = "build/hollow_mgb/base_layers.txt"

# ECO TARGETS
# From the count made on release 2.0's netlist before any edit (run record
# Release 2.1 count): 5 spare cells in groups 18 and 19, and 12 nets routed
# again, 5 new, 4 released nets that gain or lose a pin and 3 tie nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

# FAULTS
# One instance of the rebuilt release 2.0 moved by a site: the base layers
# differ from the committed ones.
[[fault]]
name = "base_layers_moved"
build = "python3 tests/move_one_instance.py build/hollow_mgb/final.def hollow_mgb"
fails = "rebuilt"

# The release 2.1 bench's faults in DRAIN.WAITING, each planted in the
# patched tree. The last two move edges that only the bench's stand-alone
# register engine sees.
[[fault]]
patch = "tests/faults/release_2_1/waiting_stuck_low.patch"
fails = "bench:run/test=drain,seed=1"

[[fault]]
patch = "tests/faults/release_2_1/waiting_one_edge_late.patch"
fails = "bench:run/test=drain,seed=1"

[[fault]]
patch = "tests/faults/release_2_1/waiting_entry_wins.patch"
fails = "bench:run/test=drain,seed=1"
