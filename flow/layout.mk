# LAYOUT
LAYOUT_LEVELS := mgb_slice hollow_mgb
LAYOUT_CORNERS := slow typical fast

NETLIST_mgb_slice ?= build/mgb_slice/synth.v
NETLIST_hollow_mgb ?= build/hollow_mgb/synth.v
FUNC_SDC_mgb_slice ?= constraints/mgb_slice.func.sdc
FUNC_SDC_hollow_mgb ?= constraints/hollow_mgb.func.sdc

SLICE_VIEWS := build/mgb_slice/mgb_slice.lef $(foreach corner,$(LAYOUT_CORNERS),build/mgb_slice/mgb_slice_$(corner).lib)

# Runs one stage script through $(PNR), from the tools include, with the level
# in the environment. Arguments: level, script, log name, extra environment.
define layout_step
	@test -n "$(PNR)" || { echo "PNR is not set: include the tools make file"; exit 1; }
	@mkdir -p build/$1/reports
	@echo "layout $1: $2"
	@LEVEL=$1 NETLIST=$(NETLIST_$1) FUNC_SDC=$(FUNC_SDC_$1) $4 $(PNR) $2 > build/$1/reports/$3.log 2>&1 \
	  || { tail -20 build/$1/reports/$3.log; exit 1; }
endef

define layout_rules
build/$1/1_floorplan.odb: $$(NETLIST_$1) $$(FUNC_SDC_$1) flow/load.tcl flow/floorplan.tcl flow/$1/setup.tcl flow/$1/floorplan.tcl
	$$(call layout_step,$1,flow/floorplan.tcl,1_floorplan)

build/$1/2_power.odb: build/$1/1_floorplan.odb flow/power.tcl flow/$1/grid.tcl
	$$(call layout_step,$1,flow/power.tcl,2_power)

build/$1/3_scan.odb: build/$1/2_power.odb flow/scan_swap.tcl
	$$(call layout_step,$1,flow/scan_swap.tcl,3_scan)

build/$1/4_global.odb: build/$1/3_scan.odb flow/global_place.tcl
	$$(call layout_step,$1,flow/global_place.tcl,4_global)

build/$1/5_stitch.odb build/$1/scan_chains.csv &: build/$1/4_global.odb flow/scan_stitch.tcl
	$$(call layout_step,$1,flow/scan_stitch.tcl,5_stitch)

build/$1/6_placed.odb build/$1/6_placed.def build/$1/6_placed.v &: build/$1/5_stitch.odb flow/detail_place.tcl
	$$(call layout_step,$1,flow/detail_place.tcl,6_placed)

build/$1/reports/check_floorplan.ok: build/$1/1_floorplan.odb build/$1/6_placed.odb scripts/check_floorplan.tcl
	$$(call layout_step,$1,scripts/check_floorplan.tcl,check_floorplan_start,STAGE=1_floorplan)
	$$(call layout_step,$1,scripts/check_floorplan.tcl,check_floorplan_placed,STAGE=6_placed)
	@touch $$@

.PHONY: layout-$1
layout-$1: build/$1/6_placed.odb build/$1/reports/check_floorplan.ok
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

# The top places the slice by its abstract.
build/hollow_mgb/1_floorplan.odb: $(SLICE_VIEWS)

# SLICE ABSTRACT
# Each corner's view is written in a session of its own, so no view takes
# another corner's delays.
build/mgb_slice/mgb_slice.lef build/mgb_slice/mgb_slice_slow.lib &: build/mgb_slice/6_placed.odb flow/abstract.tcl
	$(call layout_step,mgb_slice,flow/abstract.tcl,abstract_slow,CORNER=slow)

build/mgb_slice/mgb_slice_%.lib: build/mgb_slice/6_placed.odb flow/abstract.tcl
	$(call layout_step,mgb_slice,flow/abstract.tcl,abstract_$*,CORNER=$*)

.PHONY: layout layout-check
layout: $(foreach level,$(LAYOUT_LEVELS),layout-$(level))
layout-check: $(foreach level,$(LAYOUT_LEVELS),build/$(level)/reports/check_floorplan.ok)
