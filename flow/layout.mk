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

# GDS
# The routed DEF merged with the kit's cells, and at the top with the slice's
# own GDS. The fakerams have no layout and stay empty cells.
PYTHON ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
RAMS_mgb_slice := fakeram_256x64 fakeram_256x128 fakeram7_64x256
RAMS_hollow_mgb := fakeram7_256x256 fakeram_256x64
LEFS_mgb_slice := $(foreach ram,$(RAMS_mgb_slice),$(PLATFORM_DIR)/lef/$(ram).lef)
LEFS_hollow_mgb := $(foreach ram,$(RAMS_hollow_mgb),$(PLATFORM_DIR)/lef/$(ram).lef) build/mgb_slice/mgb_slice.lef
GDS_mgb_slice := $(CELL_GDS)
GDS_hollow_mgb := build/mgb_slice/final.gds $(CELL_GDS)

# Arguments: level, DEF, GDS.
define stream_step
	@echo "layout $1: GDS"
	@$(PYTHON) flow/stream.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(LEFS_$1) --gds $(GDS_$1) \
	  --empty 'fakeram.*' --top $1 --def $2 --out $3 > $(basename $3).stream.log 2>&1 \
	  || { tail -20 $(basename $3).stream.log; exit 1; }
endef

ECO_SPEF_DIR_mgb_slice ?= build/signoff/mgb_slice/parasitics
ECO_SPEF_DIR_hollow_mgb ?= build/signoff/hollow_mgb/parasitics

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
# Its stamp holds the inputs' hashes and is rewritten only when one differs,
# so a file that is remade or touched with the same content starts nothing.
# Arguments: stamp, input files.
define content_stamp
$1: $2 FORCE
	@mkdir -p $$(@D)
	@sha256sum $2 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

stage_scripts = flow/load.tcl flow/$1/setup.tcl $2

define layout_inputs
INPUTS_$1_1_floorplan := $$(NETLIST_$1) $$(FUNC_SDC_$1) $$(call stage_scripts,$1,flow/floorplan.tcl flow/$1/floorplan.tcl)
INPUTS_$1_2_power := build/$1/1_floorplan.odb $$(call stage_scripts,$1,flow/power.tcl flow/$1/grid.tcl)
INPUTS_$1_3_scan := build/$1/2_power.odb $$(call stage_scripts,$1,flow/scan_swap.tcl)
INPUTS_$1_3_spares := build/$1/3_scan.odb $$(call stage_scripts,$1,flow/spares.tcl)
INPUTS_$1_4_global := build/$1/3_spares.odb $$(call stage_scripts,$1,flow/global_place.tcl)
INPUTS_$1_5_stitch := build/$1/4_global.odb $$(call stage_scripts,$1,flow/scan_stitch.tcl)
INPUTS_$1_6_placed := build/$1/5_stitch.odb $$(call stage_scripts,$1,flow/detail_place.tcl)
INPUTS_$1_7_clock := build/$1/6_placed.odb $$(call stage_scripts,$1,flow/clock_tree.tcl $$(wildcard flow/$1/trunk.tcl))
INPUTS_$1_8_global_route := build/$1/7_clock.odb $$(call stage_scripts,$1,flow/global_route.tcl)
INPUTS_$1_9_route := build/$1/8_global_route.odb $$(call stage_scripts,$1,flow/detail_route.tcl)
INPUTS_$1_final := build/$1/9_route.odb build/$1/9_route.spef $$(call stage_scripts,$1,flow/finish.tcl)
INPUTS_$1_gds := build/$1/final.def flow/stream.py $$(filter build/%,$$(GDS_$1) $$(LEFS_$1))
INPUTS_$1_eco := build/$1/final.odb $$(call stage_scripts,$1,flow/eco.tcl $$(wildcard eco/$1.tcl))
INPUTS_$1_eco_gds := build/$1/eco/final.def flow/stream.py $$(filter build/%,$$(GDS_$1) $$(LEFS_$1))
INPUTS_$1_check := build/$1/1_floorplan.odb build/$1/6_placed.odb flow/$1/setup.tcl scripts/check_floorplan.tcl
endef

LAYOUT_STAMPS := 1_floorplan 2_power 3_scan 3_spares 4_global 5_stitch 6_placed 7_clock 8_global_route 9_route final gds eco eco_gds check

define layout_rules
$$(foreach stamp,$$(LAYOUT_STAMPS),$$(eval $$(call content_stamp,build/$1/stamps/$$(stamp),$$(INPUTS_$1_$$(stamp)))))

build/$1/1_floorplan.odb: build/$1/stamps/1_floorplan
	$$(call layout_step,$1,flow/floorplan.tcl,1_floorplan)

build/$1/2_power.odb: build/$1/stamps/2_power
	$$(call layout_step,$1,flow/power.tcl,2_power)

build/$1/3_scan.odb: build/$1/stamps/3_scan
	$$(call layout_step,$1,flow/scan_swap.tcl,3_scan)

build/$1/3_spares.odb: build/$1/stamps/3_spares
	$$(call layout_step,$1,flow/spares.tcl,3_spares)

build/$1/4_global.odb: build/$1/stamps/4_global
	$$(call layout_step,$1,flow/global_place.tcl,4_global)

build/$1/5_stitch.odb build/$1/scan_chains.csv &: build/$1/stamps/5_stitch
	$$(call layout_step,$1,flow/scan_stitch.tcl,5_stitch)

build/$1/6_placed.odb build/$1/6_placed.def build/$1/6_placed.v &: build/$1/stamps/6_placed
	$$(call layout_step,$1,flow/detail_place.tcl,6_placed)

build/$1/7_clock.odb: build/$1/stamps/7_clock
	$$(call layout_step,$1,flow/clock_tree.tcl,7_clock)

build/$1/8_global_route.odb: build/$1/stamps/8_global_route
	$$(call layout_step,$1,flow/global_route.tcl,8_global_route)

build/$1/9_route.odb build/$1/9_route.spef &: build/$1/stamps/9_route
	$$(call layout_step,$1,flow/detail_route.tcl,9_route)

build/$1/final.odb build/$1/final.def build/$1/final.v &: build/$1/stamps/final
	$$(call layout_step,$1,flow/finish.tcl,10_final)

build/$1/final.gds: build/$1/stamps/gds
	$$(call stream_step,$1,build/$1/final.def,$$@)

# A round of hand edits (eco/LEVEL.tcl, if there is one) and timing repair on
# the routed database, with sign-off's parasitics where a run has left them.
build/$1/eco/final.odb build/$1/eco/final.def build/$1/eco/final.v &: build/$1/stamps/eco
	$$(call layout_step,$1,flow/eco.tcl,eco,ECO_EDITS=eco/$1.tcl ECO_SPEF_DIR=$$(ECO_SPEF_DIR_$1))

build/$1/eco/final.gds: build/$1/stamps/eco_gds
	$$(call stream_step,$1,build/$1/eco/final.def,$$@)

build/$1/reports/check_floorplan.ok: build/$1/stamps/check
	$$(call layout_step,$1,scripts/check_floorplan.tcl,check_floorplan_start,STAGE=1_floorplan)
	$$(call layout_step,$1,scripts/check_floorplan.tcl,check_floorplan_placed,STAGE=6_placed)
	@touch $$@

.PHONY: layout-$1 route-$1 eco-$1 picture-$1
layout-$1: build/$1/6_placed.odb build/$1/reports/check_floorplan.ok
route-$1: build/$1/final.def build/$1/final.gds
eco-$1: build/$1/eco/final.def build/$1/eco/final.gds

picture-$1: build/$1/final.def flow/picture.tcl
	@mkdir -p doc/images
	LEVEL=$1 PICTURE=doc/images/$1.png QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl \
	  > build/$1/reports/picture.log 2>&1 || { tail -20 build/$1/reports/picture.log; exit 1; }
endef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_inputs,$(level))))
INPUTS_hollow_mgb_1_floorplan += $(SLICE_VIEWS)
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_rules,$(level))))

# The top places the slice by its abstract and merges its GDS, both among
# its stage inputs above.

# SLICE ABSTRACT
# Each corner's view is written in a session of its own, so no view takes
# another corner's delays.
ABSTRACT_INPUTS := build/mgb_slice/final.odb build/mgb_slice/9_route.spef $(call stage_scripts,mgb_slice,flow/abstract.tcl)
$(eval $(call content_stamp,build/mgb_slice/stamps/abstract,$(ABSTRACT_INPUTS)))

build/mgb_slice/mgb_slice.lef build/mgb_slice/mgb_slice_slow.lib &: build/mgb_slice/stamps/abstract
	$(call layout_step,mgb_slice,flow/abstract.tcl,abstract_slow,CORNER=slow)

build/mgb_slice/mgb_slice_%.lib: build/mgb_slice/stamps/abstract
	$(call layout_step,mgb_slice,flow/abstract.tcl,abstract_$*,CORNER=$*)

.PHONY: layout layout-check route
layout: $(foreach level,$(LAYOUT_LEVELS),layout-$(level))
route: $(foreach level,$(LAYOUT_LEVELS),route-$(level))
layout-check: $(foreach level,$(LAYOUT_LEVELS),build/$(level)/reports/check_floorplan.ok)
