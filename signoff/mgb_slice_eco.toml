include = ["signoff/mgb_slice.limits.toml", "signoff/mgb_slice.common.toml", "signoff/mgb_slice.power.toml"]
design = "eco/mgb_slice.json"

[files]
synth = "build/eco/tree/build/mgb_slice/synth.v"
def = "build/eco/tree/build/mgb_slice/final.def"
gds = "build/eco/tree/build/mgb_slice/final.gds"

# RELEASE 2.0
# The ECO starts from release 2.0's routed slice as this tree rebuilds it.
# Cells, fill, taps, the clock tree, ports, pins and outline stay, and so do
# the layers that carry only the power grid. Only spare cell pins move.
[frozen]
start = "build/mgb_slice/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V6", "M7"]

# The rebuild has release 2.0's base layers, instance for instance.
[[rebuilt]]
committed = "eco/mgb_slice.base_layers.txt"
built = "build/mgb_slice/base_layers.txt"

# ECO TARGETS
# From the count made on release 2.0's netlist before any edit (run record
# Release 2.1 count): 12 spare cells in groups 9, 13 and 30, and 30 nets
# routed again, 12 new, 13 released nets that gain or lose a pin and 5 tie nets.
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
max = 30

# FAULTS
# One instance of the rebuilt release 2.0 moved by a site: the base layers
# differ from the committed ones.
[[fault]]
name = "base_layers_moved"
build = "python3 tests/move_one_instance.py build/mgb_slice/final.def mgb_slice"
fails = "rebuilt"

# The release 2.1 bench's faults in PORT.DISCARDED, and release 2.0's late
# DISCARD, each planted in the patched tree. The edges that the first three
# move are seen only by the bench's stand-alone slice.
[[fault]]
patch = "tests/faults/release_2_1/discarded_hidden_by_discards_write.patch"
fails = "bench:run/test=discard,seed=1"

[[fault]]
patch = "tests/faults/release_2_1/discarded_clear_wins.patch"
fails = "bench:run/test=discard,seed=1"

[[fault]]
patch = "tests/faults/release_2_1/discarded_one_edge_late.patch"
fails = "bench:run/test=discard,seed=1"

[[fault]]
patch = "tests/faults/release_2_1/discarded_cleared_by_discards_write.patch"
fails = "bench:run/test=discard,seed=1"

[[fault]]
patch = "tests/faults/release_2_1/discarded_cleared_by_any_port_write.patch"
fails = "bench:run/test=discard,seed=1"

[[fault]]
patch = "tests/faults/release_2_1/discarded_kept_by_core_reset.patch"
fails = "bench:run/test=discard_reset,seed=1"

[[fault]]
patch = "tests/faults/release_2_1/discard_one_edge_late.patch"
fails = "bench:run/test=discard,seed=1"
