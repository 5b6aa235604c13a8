# ECO LEVELS
# Run in the patched tree. RELEASE is the released tree, whose routed
# databases are the start of each level's ECO.
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

ifeq ($(RELEASE),)
$(error RELEASE names the released tree)
endif

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LEFS_mgb_slice := $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(ram).lef)
LEFS_hollow_mgb := $(foreach ram,fakeram7_256x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(ram).lef) build/mgb_slice/mgb_slice.lef
GDS_mgb_slice := $(CELL_GDS)
GDS_hollow_mgb := build/mgb_slice/final.gds $(CELL_GDS)
SLICE_VIEWS := build/mgb_slice/mgb_slice.lef $(foreach corner,slow typical fast,build/mgb_slice/mgb_slice_$(corner).lib)
VIEWS_hollow_mgb := $(SLICE_VIEWS)

# CONTENT STAMPS
# As in the layout rules: a step runs again when an input's content changes.
define content_stamp
$1: $2 FORCE
	@mkdir -p $$(@D)
	@sha256sum $2 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# Arguments: level, script, log name, extra environment.
define eco_step
	@mkdir -p build/$1/reports
	@echo "eco $1: $2"
	@LEVEL=$1 FUNC_SDC=constraints/$1.func.sdc $4 $(PNR) $2 > build/$1/reports/$3.log 2>&1 \
	  || { tail -20 build/$1/reports/$3.log; exit 1; }
endef

# START
# The released synthesis, routed netlist, chains and databases of each level.
RELEASED_FILES := synth.v final.v final.odb scan_chains.csv 1_floorplan.odb 6_placed.odb

define eco_rules
$$(eval $$(call content_stamp,build/$1/stamps/eco_start,$$(foreach file,$$(RELEASED_FILES),$$(RELEASE)/build/$1/$$(file))))

build/$1/eco_0_start.odb: build/$1/stamps/eco_start
	@echo "eco $1: released databases"
	@mkdir -p build/$1
	@cp $$(RELEASE)/build/$1/final.odb build/$1/eco_0_start.odb
	@cp $$(RELEASE)/build/$1/synth.v build/$1/eco_0_synth.v
	@cp $$(RELEASE)/build/$1/final.v build/$1/eco_0_final.v
	@cp $$(RELEASE)/build/$1/scan_chains.csv build/$1/eco_0_scan_chains.csv
	@cp $$(RELEASE)/build/$1/1_floorplan.odb $$(RELEASE)/build/$1/6_placed.odb build/$1/

# The changed RTL's synthesis, by the tree's own rule.
build/$1/synth.v: FORCE
	@$$(MAKE) --no-print-directory -f Makefile $$@

# CONES
$$(eval $$(call content_stamp,build/$1/stamps/eco_cones,build/$1/eco_0_start.odb build/$1/synth.v eco/$1.changed scripts/eco_cones.py))

build/$1/eco_cones.data build/$1/eco_removed.toml &: build/$1/stamps/eco_cones
	@mkdir -p build/$1/reports
	@echo "eco $1: cones"
	@python3 scripts/eco_cones.py --lef $$(CELL_LEFS) $$(LEFS_$1) --before build/$1/eco_0_synth.v \
	  --after build/$1/synth.v --routed build/$1/eco_0_final.v --changed eco/$1.changed \
	  --edits $$@ --report build/$1/reports/eco_cones.txt --frozen build/$1/eco_removed.toml \
	  > build/$1/reports/eco_cones.log

# LAYOUT
$$(eval $$(call content_stamp,build/$1/stamps/eco_1_cones,build/$1/eco_0_start.odb build/$1/eco_cones.data flow/eco_cones.tcl flow/load.tcl flow/$1/setup.tcl $$(VIEWS_$1)))
$$(eval $$(call content_stamp,build/$1/stamps/eco_2_repair,build/$1/eco_1_cones.odb flow/eco_repair.tcl tools/tools.mk flow/load.tcl flow/$1/setup.tcl $$(VIEWS_$1)))
$$(eval $$(call content_stamp,build/$1/stamps/eco_3_repair,build/$1/eco_2_repair.odb flow/eco_repair.tcl tools/tools.mk flow/load.tcl flow/$1/setup.tcl $$(VIEWS_$1)))
$$(eval $$(call content_stamp,build/$1/stamps/eco_final,build/$1/eco_3_repair.odb flow/eco_finish.tcl flow/load.tcl flow/$1/setup.tcl $$(VIEWS_$1)))
$$(eval $$(call content_stamp,build/$1/stamps/eco_gds,build/$1/final.def flow/stream.py $$(filter build/%,$$(GDS_$1) $$(LEFS_$1))))

build/$1/eco_1_cones.odb build/$1/scan_chains.csv &: build/$1/stamps/eco_1_cones
	$$(call eco_step,$1,flow/eco_cones.tcl,eco_1_cones)

# Two rounds of timing repair, each on the parasitics of the last route.
build/$1/eco_2_repair.odb: build/$1/stamps/eco_2_repair
	$$(call eco_step,$1,flow/eco_repair.tcl,eco_2_repair,ECO_FROM=eco_1_cones ECO_TO=eco_2_repair ECO_REPAIR_OPTIONS="$$(ECO_REPAIR_OPTIONS)")

build/$1/eco_3_repair.odb: build/$1/stamps/eco_3_repair
	$$(call eco_step,$1,flow/eco_repair.tcl,eco_3_repair,ECO_FROM=eco_2_repair ECO_TO=eco_3_repair ECO_REPAIR_OPTIONS="$$(ECO_REPAIR_OPTIONS)")

build/$1/final.odb build/$1/final.def build/$1/final.v build/$1/9_route.spef &: build/$1/stamps/eco_final
	$$(call eco_step,$1,flow/eco_finish.tcl,eco_final)

build/$1/final.gds: build/$1/stamps/eco_gds
	@echo "eco $1: GDS"
	@python3 flow/stream.py --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt --lef $$(TECH_LEF) $$(CELL_LEFS) $$(LEFS_$1) \
	  --gds $$(GDS_$1) --empty 'fakeram.*' --top $1 --def build/$1/final.def --out $$@ > build/$1/final.stream.log 2>&1 \
	  || { tail -20 build/$1/final.stream.log; exit 1; }
endef

$(foreach level,mgb_slice hollow_mgb,$(eval $(call eco_rules,$(level))))

# SLICE VIEWS
# Each corner in a session of its own, as for release 1.0.
$(eval $(call content_stamp,build/mgb_slice/stamps/eco_abstract,build/mgb_slice/final.odb build/mgb_slice/9_route.spef flow/abstract.tcl flow/load.tcl flow/mgb_slice/setup.tcl))

build/mgb_slice/mgb_slice.lef build/mgb_slice/mgb_slice_slow.lib &: build/mgb_slice/stamps/eco_abstract
	$(call eco_step,mgb_slice,flow/abstract.tcl,abstract_slow,CORNER=slow)

build/mgb_slice/mgb_slice_%.lib: build/mgb_slice/stamps/eco_abstract
	$(call eco_step,mgb_slice,flow/abstract.tcl,abstract_$*,CORNER=$*)

.PHONY: slice top
slice: build/mgb_slice/final.def build/mgb_slice/final.gds $(SLICE_VIEWS)
top: build/hollow_mgb/final.def build/hollow_mgb/final.gds
