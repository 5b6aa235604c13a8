# HAND-OFF VIEWS
VIEWS_DIR := build/views
VIEW_LEVELS := mgb_slice hollow_mgb
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
SLICE_VIEW_CORNERS := slow typical fast
VIEW_PROCESS_slow := SS
VIEW_PROCESS_typical := TT
VIEW_PROCESS_fast := FF

OPENROAD_VIEWS ?= openroad -exit -no_init -no_splash -threads 4
STA_VIEWS ?= sta -no_init -no_splash -exit -threads 4

# The layout that sign-off judged. After an ECO round, point these at
# build/LEVEL/eco and at the ECO's own sign-off run.
VIEWS_LAYOUT_mgb_slice ?= build/mgb_slice
VIEWS_LAYOUT_hollow_mgb ?= build/hollow_mgb
VIEWS_SIGNOFF_mgb_slice ?= build/signoff/mgb_slice
VIEWS_SIGNOFF_hollow_mgb ?= build/signoff/hollow_mgb
# The folder that sign-off's report puts before the layout's paths, where the
# views are made in another tree than the one sign-off ran from.
VIEWS_NAMED_AS ?=

VIEW_ACTIVITY := build/activity
VIEW_IR_REPORT := doc/ir_report.rst

view_files = $(VIEWS_DIR)/$1/$1.gds $(VIEWS_DIR)/$1/$1.lef $(VIEWS_DIR)/$1/$1.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$1/$1_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$1/$1.$(mode).sdc)
VIEW_FILES := $(foreach level,$(VIEW_LEVELS),$(call view_files,$(level))) \
  $(foreach corner,$(SLICE_VIEW_CORNERS),$(VIEWS_DIR)/mgb_slice/mgb_slice_$(corner).lib)
VIEW_SDC_CHECKS := $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/checks/$(level).$(mode).ok))

# Runs one session of flow/views.tcl. Arguments: tool, level, view, log
# name, extra environment.
define view_step
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views $2: $4"
	@VIEW=$3 LEVEL=$2 OUT=$(VIEWS_DIR)/$2 DATABASE=$(VIEWS_LAYOUT_$2)/final.odb \
	  SPEF_DIR=$(VIEWS_SIGNOFF_$2)/parasitics FUNC_SDC=constraints/$2.func.sdc $5 \
	  $1 flow/views.tcl > $(VIEWS_DIR)/logs/$2.$4.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/$2.$4.log; echo "FAIL: see $(VIEWS_DIR)/logs/$2.$4.log"; exit 1; }
endef

define view_rules
# SIGNED-OFF LAYOUT
# Every view comes from the DEF and GDS that sign-off read, and from its
# parasitics, so a layout changed since then stops here. The stamp is only
# rewritten when the verdict or a file changes.
$(VIEWS_DIR)/$1/signoff.txt: FORCE
	@mkdir -p $$(@D)
	@python3 scripts/signed_off.py --report $(VIEWS_SIGNOFF_$1)/report.json --named-as "$(VIEWS_NAMED_AS)" \
	  $(VIEWS_LAYOUT_$1)/final.def $(VIEWS_LAYOUT_$1)/final.gds > $$@.new \
	  || { cat $$@.new; rm -f $$@.new; exit 1; }
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
	@head -1 $$@

$(VIEWS_DIR)/$1/$1.gds: $(VIEWS_DIR)/$1/signoff.txt
	cp $(VIEWS_LAYOUT_$1)/final.gds $$@

$(VIEWS_DIR)/$1/$1.lef $(VIEWS_DIR)/$1/$1.v &: $(VIEWS_DIR)/$1/signoff.txt flow/views.tcl
	$$(call view_step,$$(PNR),$1,layout,layout)

$(foreach corner,$(VIEW_CORNERS),
$(VIEWS_DIR)/$1/$1_$(corner).spef: $(VIEWS_DIR)/$1/signoff.txt
	@test -s $(VIEWS_SIGNOFF_$1)/parasitics/$(VIEW_PROCESS_$(corner)).spef \
	  || { echo "FAIL: sign-off left no $(VIEW_PROCESS_$(corner)) parasitics in $(VIEWS_SIGNOFF_$1)/parasitics"; exit 1; }
	cp $(VIEWS_SIGNOFF_$1)/parasitics/$(VIEW_PROCESS_$(corner)).spef $$@
)

$(foreach mode,$(VIEW_MODES),
$(VIEWS_DIR)/$1/$1.$(mode).sdc: $(VIEWS_DIR)/$1/signoff.txt constraints/$1.$(mode).sdc flow/views.tcl flow/views_libraries.tcl
	$$(call view_step,$$(OPENROAD_VIEWS),$1,sdc,sdc_$(mode),MODE=$(mode) SDC=constraints/$1.$(mode).sdc)

# The written SDC is read in plain sta at both corners, and must leave
# unconstrained exactly the endpoints that the committed one does.
$(VIEWS_DIR)/checks/$1.$(mode).ok: $(VIEWS_DIR)/$1/$1.$(mode).sdc $(VIEWS_DIR)/$1/$1.v flow/views_check.tcl
	@mkdir -p $$(@D)
	@echo "views $1: read back $(mode) SDC"
	@LEVEL=$1 CORNER=slow VIEWS_DIR=$(VIEWS_DIR) SDC=constraints/$1.$(mode).sdc COMMITTED=1 \
	  $(STA_VIEWS) flow/views_check.tcl > $$(@D)/$1.$(mode).committed.log 2>&1 \
	  || { tail -5 $$(@D)/$1.$(mode).committed.log; echo "FAIL: the committed $(mode) SDC did not read"; exit 1; }
	@expected=$$$$(sed -n 's/^unconstrained endpoints: //p' $$(@D)/$1.$(mode).committed.log); \
	for corner in slow fast; do \
	  log=$$(@D)/$1.$(mode).$$$$corner.log; \
	  LEVEL=$1 CORNER=$$$$corner VIEWS_DIR=$(VIEWS_DIR) SDC=$$< EXPECTED_UNCONSTRAINED=$$$$expected \
	    $(STA_VIEWS) flow/views_check.tcl > $$$$log 2>&1; \
	  grep -E '^(FAIL|SDC READ)' $$$$log | head -20; \
	  grep -q '^SDC READ PASS' $$$$log || exit 1; \
	done
	@touch $$@
)
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call view_rules,$(level))))

# SLICE TIMING VIEWS
# One session a corner, from the constraints without driving cells (VIEWS
# set), since several corners in one session give the fast view the slow
# clock-to-output, and a driving cell on the clock port goes into every arc.
$(VIEWS_DIR)/mgb_slice/mgb_slice_%.lib: $(VIEWS_DIR)/mgb_slice/signoff.txt constraints/mgb_slice.func.sdc flow/views.tcl
	$(call view_step,$(PNR),mgb_slice,liberty,liberty_$*,CORNER=$* VIEWS=1)

# The top's constraints are read with the slice's handed-off views.
$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/hollow_mgb/hollow_mgb.$(mode).sdc): \
  $(VIEWS_DIR)/mgb_slice/mgb_slice.lef $(VIEWS_DIR)/mgb_slice/mgb_slice_slow.lib $(VIEWS_DIR)/mgb_slice/mgb_slice_fast.lib
$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/checks/hollow_mgb.$(mode).ok): \
  $(VIEWS_DIR)/mgb_slice/mgb_slice_slow.lib $(VIEWS_DIR)/mgb_slice/mgb_slice_fast.lib

# POWER VIRUS AND IR
# Both come from elsewhere and are copied in whole. A missing one fails the
# target, since the hand-off is incomplete without it.
$(VIEWS_DIR)/activity: FORCE
	@rm -rf $@
	@test -d $(VIEW_ACTIVITY) && test -n "$$(find $(VIEW_ACTIVITY) -type f -size +0)" \
	  || { echo "FAIL: no power-virus activity in $(VIEW_ACTIVITY) (the power-virus run writes it)"; exit 1; }
	cp -r $(VIEW_ACTIVITY) $@

$(VIEWS_DIR)/ir_report.rst: FORCE
	@rm -f $@
	@test -s $(VIEW_IR_REPORT) || { echo "FAIL: no IR report at $(VIEW_IR_REPORT)"; exit 1; }
	cp $(VIEW_IR_REPORT) $@

# ALL VIEWS
# make -k views lists every missing item at once.
# The Makefile's views target names this one (VIEWS_GOAL) and runs the activity first.
VIEWS_GOAL ?= views
.PHONY: $(VIEWS_GOAL) views-cases FORCE
FORCE:

$(VIEWS_GOAL): $(VIEW_FILES) $(VIEW_SDC_CHECKS) $(VIEWS_DIR)/activity $(VIEWS_DIR)/ir_report.rst
	@missing=0; \
	for file in $(VIEW_FILES) $(VIEWS_DIR)/ir_report.rst; do \
	  test -s $$file || { echo "FAIL: $$file is missing or empty"; missing=1; }; \
	done; \
	exit $$missing
	@cd $(VIEWS_DIR) && find . -type f ! -path './logs/*' ! -path './checks/*' ! -path './cases/*' ! -name MANIFEST \
	  | sort | xargs sha256sum > MANIFEST
	@echo "views: $$(wc -l < $(VIEWS_DIR)/MANIFEST) files in $(VIEWS_DIR), listed in MANIFEST"

# FAILING CASES
# The read-back check on inputs made to fail it, each for the reason given.
# Arguments: SDC, case, expected message.
define view_case
	@echo "case: $2"
	@if LEVEL=mgb_slice CORNER=slow VIEWS_DIR=$(VIEWS_DIR) SDC=$1 EXPECTED_UNCONSTRAINED=0 \
	    $(STA_VIEWS) flow/views_check.tcl > $(VIEWS_DIR)/cases/$(notdir $1).log 2>&1; then \
	  echo "FAIL: the check passed, see $(VIEWS_DIR)/cases/$(notdir $1).log"; exit 1; \
	fi
	@grep -q -E '$3' $(VIEWS_DIR)/cases/$(notdir $1).log \
	  || { tail -5 $(VIEWS_DIR)/cases/$(notdir $1).log; echo "FAIL: the check failed for another reason"; exit 1; }
	@grep -E '$3' $(VIEWS_DIR)/cases/$(notdir $1).log | head -2
endef

views-cases: $(VIEWS_DIR)/checks/mgb_slice.func.ok
	@mkdir -p $(VIEWS_DIR)/cases
	@cp constraints/mgb_slice.func.sdc $(VIEWS_DIR)/cases/committed.sdc
	@{ cat $(VIEWS_DIR)/mgb_slice/mgb_slice.func.sdc; echo 'set_input_delay 100 -clock core_clk [get_ports no_such_port]'; } \
	  > $(VIEWS_DIR)/cases/unknown_port.sdc
	@sed '/^set_output_delay .*slice_space/d' $(VIEWS_DIR)/mgb_slice/mgb_slice.func.sdc > $(VIEWS_DIR)/cases/no_space_budget.sdc
	@sed '/^current_design/a no_such_command 1' $(VIEWS_DIR)/mgb_slice/mgb_slice.func.sdc > $(VIEWS_DIR)/cases/bad_command.sdc
	$(call view_case,$(VIEWS_DIR)/cases/committed.sdc,the committed SDC with its call to sign-off's helper,calls sign-off)
	$(call view_case,$(VIEWS_DIR)/cases/unknown_port.sdc,a budget on a port that the slice lacks,not found)
	$(call view_case,$(VIEWS_DIR)/cases/no_space_budget.sdc,the slice_space output budget dropped,with the committed constraints)
	$(call view_case,$(VIEWS_DIR)/cases/bad_command.sdc,a command that sta lacks,reading stopped)
