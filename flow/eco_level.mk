# RELEASE 2.1 LEVELS
# Run in the patched tree. RELEASE is the tree that rebuilt release 2.0, whose
# routed databases are the start of each level's metal-only ECO.
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

ifeq ($(RELEASE),)
$(error RELEASE names the tree that rebuilt release 2.0)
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

# Cell functions for the count, at the slow corner. The top reads the
# released slice's pins.
NLDM := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,$(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LIBERTY_mgb_slice := $(CELL_LIBERTY) $(foreach ram,fakeram_256x64 fakeram_256x128 fakeram7_64x256,$(NLDM)/$(ram).lib)
LIBERTY_hollow_mgb := $(CELL_LIBERTY) $(foreach ram,fakeram7_256x256 fakeram_256x64,$(NLDM)/$(ram).lib) \
  $(RELEASE)/build/mgb_slice/mgb_slice_slow.lib

# Only the slice's spare flop joins a chain.
CHAINS_mgb_slice = --chains build/mgb_slice/eco_0_scan_chains.csv --chains-out build/mgb_slice/scan_chains.csv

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
# Release 2.0's routed database, DEF, netlist and chains, and the floorplan
# and placed databases that the own checks read.
RELEASED_FILES := final.odb final.def final.v scan_chains.csv 1_floorplan.odb 6_placed.odb

define eco_rules
$$(eval $$(call content_stamp,build/$1/stamps/eco_start,$$(foreach file,$$(RELEASED_FILES),$$(RELEASE)/build/$1/$$(file))))

build/$1/eco_0_start.odb: build/$1/stamps/eco_start
	@echo "eco $1: release 2.0 databases"
	@mkdir -p build/$1
	@cp $$(RELEASE)/build/$1/final.odb build/$1/eco_0_start.odb
	@cp $$(RELEASE)/build/$1/final.def build/$1/eco_0_final.def
	@cp $$(RELEASE)/build/$1/final.v build/$1/eco_0_final.v
	@cp $$(RELEASE)/build/$1/scan_chains.csv build/$1/eco_0_scan_chains.csv
	@cp $$(RELEASE)/build/$1/1_floorplan.odb $$(RELEASE)/build/$1/6_placed.odb build/$1/

# The changed RTL's synthesis, by the tree's own rule.
build/$1/synth.v: FORCE
	@$$(MAKE) --no-print-directory -f Makefile $$@

# COUNT
# Made from the released layout and the changed RTL's synthesis, before any
# edit. It names the spare cells and the nets to route.
$$(eval $$(call content_stamp,build/$1/stamps/eco_count,build/$1/eco_0_start.odb build/$1/synth.v flow/$1/eco_plan.py scripts/eco_count.py))

build/$1/eco_plan.tcl build/$1/eco_count.txt build/$1/eco_spares.txt build/$1/scan_chains.csv &: build/$1/stamps/eco_count
	@mkdir -p build/$1/reports
	@echo "eco $1: count"
	@python3 scripts/eco_count.py --plan flow/$1/eco_plan.py --level $1 --netlist build/$1/eco_0_final.v \
	  --def build/$1/eco_0_final.def --reference build/$1/synth.v --liberty $$(LIBERTY_$1) $$(CHAINS_$1) \
	  --tcl build/$1/eco_plan.tcl --count build/$1/eco_count.txt --spares-out build/$1/eco_spares.txt \
	  > build/$1/reports/eco_count.log 2>&1 || { tail -20 build/$1/reports/eco_count.log; exit 1; }
	@test -n "$$(CHAINS_$1)" || cp build/$1/eco_0_scan_chains.csv build/$1/scan_chains.csv
	@grep -E '^(spare cells used|nets routed again)' build/$1/eco_count.txt

# ROUTE
$$(eval $$(call content_stamp,build/$1/stamps/eco_route,build/$1/eco_0_start.odb build/$1/eco_plan.tcl flow/eco_metal.tcl flow/load.tcl flow/$1/setup.tcl $$(VIEWS_$1)))
$$(eval $$(call content_stamp,build/$1/stamps/eco_gds,build/$1/final.def flow/stream.py $$(filter build/%,$$(GDS_$1) $$(LEFS_$1))))

build/$1/final.odb build/$1/final.def build/$1/final.v build/$1/9_route.spef &: build/$1/stamps/eco_route
	$$(call eco_step,$1,flow/eco_metal.tcl,eco_route)

build/$1/final.gds: build/$1/stamps/eco_gds
	@echo "eco $1: GDS"
	@python3 flow/stream.py --tech $$(PLATFORM_DIR)/KLayout/asap7.lyt --lef $$(TECH_LEF) $$(CELL_LEFS) $$(LEFS_$1) \
	  --gds $$(GDS_$1) --empty 'fakeram.*' --top $1 --def build/$1/final.def --out $$@ > build/$1/final.stream.log 2>&1 \
	  || { tail -20 build/$1/final.stream.log; exit 1; }
endef

$(foreach level,mgb_slice hollow_mgb,$(eval $(call eco_rules,$(level))))

# SLICE VIEWS
# Each corner in a session of its own, as for the released slice.
$(eval $(call content_stamp,build/mgb_slice/stamps/eco_abstract,build/mgb_slice/final.odb build/mgb_slice/9_route.spef flow/abstract.tcl flow/load.tcl flow/mgb_slice/setup.tcl))

build/mgb_slice/mgb_slice.lef build/mgb_slice/mgb_slice_slow.lib &: build/mgb_slice/stamps/eco_abstract
	$(call eco_step,mgb_slice,flow/abstract.tcl,abstract_slow,CORNER=slow)

build/mgb_slice/mgb_slice_%.lib: build/mgb_slice/stamps/eco_abstract
	$(call eco_step,mgb_slice,flow/abstract.tcl,abstract_$*,CORNER=$*)

.PHONY: slice top
slice: build/mgb_slice/final.def build/mgb_slice/final.gds $(SLICE_VIEWS)
top: build/hollow_mgb/final.def build/hollow_mgb/final.gds

# FAILING CASES
# The count and the floorplan check's spare items, each on an input made to
# fail it, which must fail for the reason given.
CASES := build/checks/cases

.PHONY: cases
cases: slice
	@mkdir -p $(CASES)
	@echo "case eco_plan_tie: the keep gate's fourth input tied low instead of high"
	@sed 's/"B2": "high", "Y": "keep"/"B2": "low", "Y": "keep"/' flow/mgb_slice/eco_plan.py > $(CASES)/eco_plan_tie.py
	@cmp -s flow/mgb_slice/eco_plan.py $(CASES)/eco_plan_tie.py && { echo "FAIL: the bad plan was not made"; exit 1; } || true
	@if python3 scripts/eco_count.py --plan $(CASES)/eco_plan_tie.py --level mgb_slice --netlist build/mgb_slice/eco_0_final.v \
	  --def build/mgb_slice/eco_0_final.def --reference build/mgb_slice/synth.v --liberty $(LIBERTY_mgb_slice) \
	  --tcl $(CASES)/eco_plan_tie.tcl --count $(CASES)/eco_plan_tie.txt > $(CASES)/eco_plan_tie.log 2>&1; then \
	  echo "FAIL: the count passed, see $(CASES)/eco_plan_tie.log"; exit 1; fi
	@grep -E 'next state of u_config.discarded differs' $(CASES)/eco_plan_tie.log \
	  || { tail -5 $(CASES)/eco_plan_tie.log; echo "FAIL: the count failed for another reason"; exit 1; }
	@echo "case spares_unlisted: the ECO slice checked with its last used spare left off the list"
	@head -n -1 build/mgb_slice/eco_spares.txt > $(CASES)/spares_unlisted.txt
	@if SPARES_USED=$(CASES)/spares_unlisted.txt LEVEL=mgb_slice STAGE=final $(PNR) scripts/check_floorplan.tcl \
	  > $(CASES)/spares_unlisted.log 2>&1; then echo "FAIL: the check passed, see $(CASES)/spares_unlisted.log"; exit 1; fi
	@grep -E '^FAIL spare (inputs tied|outputs open)' $(CASES)/spares_unlisted.log \
	  || { tail -5 $(CASES)/spares_unlisted.log; echo "FAIL: the check failed for another reason"; exit 1; }
