SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# SOURCES
design_files = $(foreach pattern,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),$(wildcard $(pattern)))

SLICE_RTL := $(call design_files,designs/mgb_slice.json)
TOP_RTL := $(call design_files,design.json)

SLICE_RAMS := fakeram_256x64 fakeram_256x128 fakeram7_64x256
TOP_RAMS := fakeram7_256x256 fakeram_256x64

# SYNTHESIS
# The top is built with the slice as a black box, whose ports come from the
# slice's RTL. Each level is synthesized again when the content of its RTL,
# constraints or script changes (content stamps, in the layout include).
build/mgb_slice/synth.v: build/mgb_slice/stamps/synth
	mkdir -p $(@D)
	LEVEL=mgb_slice OUT=$(@D) RAMS="$(SLICE_RAMS)" $(SYNTH) $(SLICE_RTL) 2>&1 | tee $(@D)/synth.log
	python3 scripts/cell_mix.py --flops-only-with-twin $@ | tee $(@D)/synth.mix

build/hollow_mgb/synth.v: build/hollow_mgb/stamps/synth
	mkdir -p $(@D)
	LEVEL=hollow_mgb OUT=$(@D) RAMS="$(TOP_RAMS)" $(SYNTH) $(TOP_RTL) 2>&1 | tee $(@D)/synth.log
	python3 scripts/cell_mix.py --flops-only-with-twin $@ | tee $(@D)/synth.mix

.PHONY: synth-slice synth-top
synth-slice: build/mgb_slice/synth.v
synth-top: build/hollow_mgb/synth.v

# LAYOUT
include flow/layout.mk
$(eval $(call content_stamp,build/mgb_slice/stamps/synth,$(SLICE_RTL) constraints/mgb_slice.func.sdc tools/synth.tcl))
$(eval $(call content_stamp,build/hollow_mgb/stamps/synth,$(TOP_RTL) constraints/hollow_mgb.func.sdc tools/synth.tcl))
include scripts/checks.mk
include scripts/head_access.mk
include scripts/activity.mk
VIEWS_GOAL := views-files
include flow/views.mk

SLICE_PLACED_NETLIST := build/mgb_slice/6_placed.v
SLICE_PLACED_DEF := build/mgb_slice/6_placed.def

.PHONY: place-slice check-place-slice
place-slice: build/mgb_slice/6_placed.odb
check-place-slice: build/mgb_slice/reports/check_floorplan.ok

# EQUIVALENCE
.PHONY: equiv-slice
equiv-slice: $(SLICE_PLACED_NETLIST) build/mgb_slice/synth.v
	LEVEL=mgb_slice RAMS="$(SLICE_RAMS)" CLOCKS=core_clk $(EQUIV) $(SLICE_PLACED_NETLIST) $(SLICE_RTL) \
	  2>&1 | tee build/mgb_slice/equiv.log

# CELL MIX
.PHONY: cells-slice
cells-slice: $(SLICE_PLACED_NETLIST)
	python3 scripts/cell_mix.py --flops-only-with-twin $(SLICE_PLACED_NETLIST)

# SIGN-OFF
.PHONY: bench-slice bench-top early-slice early-top signoff
bench-slice:
	signoff run signoff/mgb_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mgb_slice.bench

bench-top:
	signoff run signoff/hollow_mgb.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/hollow_mgb.bench

early-slice: $(SLICE_PLACED_DEF)
	signoff run signoff/mgb_slice.toml --early $(SLICE_PLACED_DEF) -j 4

# The slice's views from its routed layout let the top's constraints be
# judged on the paths into and out of every slice.
early-top: build/hollow_mgb/synth.v $(SLICE_VIEWS)
	signoff run signoff/hollow_mgb.toml --early build/hollow_mgb/synth.v -j 4

# The slice signs off first, since the top checks that its GDS passed.
SIGNOFF_INPUTS := $(foreach level,mgb_slice hollow_mgb,build/$(level)/synth.v build/$(level)/final.def build/$(level)/final.gds)

# Both levels are signed off, slice first, and the own checks run on the
# final layouts whatever the verdicts; any failure fails the target. Each
# level's figures go to runs/signoff.csv. A release run compares them with the
# committed file instead and applies the release bars:
# make signoff SIGNOFF_RECORD= SIGNOFF_FLAGS=--release
SIGNOFF_RECORD ?= --record
SIGNOFF_FLAGS ?=
signoff: $(SIGNOFF_INPUTS)
	status=0; \
	signoff run signoff/mgb_slice.toml -j 6 $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/hollow_mgb.toml -j 4 $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks CHECK_STAGE=final || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The power-virus activity of both final netlists, then the views of the
# signed-off layouts.
.PHONY: views
views: $(SIGNOFF_INPUTS)
	$(MAKE) --no-print-directory activity
	$(MAKE) --no-print-directory views-files

# CI
.PHONY: test
test: bench-slice bench-top workloads synth-top early-top place-slice check-place-slice cells-slice equiv-slice early-slice \
  check-head-access-case check-scan-out-case
