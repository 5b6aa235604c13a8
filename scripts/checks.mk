include tools/checks.mk

CHECKS := build/checks
CHECK_STAGE ?= 6_placed
RESET_SEEDS ?= 1 2 3
KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
STAGE_TARGET = $(if $(filter final,$(CHECK_STAGE)),route,layout)

# Stops with a clear message where an input of a check is missing.
# Arguments: files, what makes them.
define require
	@for file in $1; do \
	  test -f $$file || { echo "FAIL: $$file is missing ($2)"; exit 1; }; \
	done
endef

# Runs a check bench and passes only on its own pass line.
# Arguments: simulation command, log, pass line.
define run_bench
	@test -n "$(SIM)" || { echo "FAIL: SIM is not set, include the tools make file"; exit 1; }
	@echo "simulation $(notdir $(basename $2))"
	@$1 > $2 2>&1 && grep -q '^$3' $2 \
	  || { grep -v '^ *Time:' $2 | tail -25; echo "FAIL: see $2"; exit 1; }
	@grep -E '^($3|  )' $2 | tail -5
endef

# RESET X CHECK
# The top RTL, and the netlists of CHECK_STAGE, from power-up through both
# resets at their minimum lengths. The RTL also runs from random starts. The
# clock gate cell in the RTL runs on the kit's own model. On the RTL every
# scan output must also stay low (+scan_out_low), as the RTL drives them.
RESET_RTL_LIST := $(CHECKS)/reset/rtl.f
RESET_NETLIST_LIST := $(CHECKS)/reset/netlist.f

.PHONY: check-reset-x check-reset-x-netlist
check-reset-x:
	@test -n "$(TOP_RTL)" || { echo "FAIL: TOP_RTL is empty, include this file from the Makefile"; exit 1; }
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(TOP_RTL) $(wildcard rtl/macro_models/*.sv) \
	  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/reset_xcheck_tb.sv > $(RESET_RTL_LIST)
	$(call run_bench,$(call check_sim,reset_xcheck_tb,$(RESET_RTL_LIST)) +scan_out_low,$(CHECKS)/reset/rtl.log,RESET X CHECK PASS)
	@for seed in $(RESET_SEEDS); do \
	  log=$(CHECKS)/reset/rtl_seed$$seed.log; \
	  echo "simulation rtl_seed$$seed"; \
	  $(call check_sim_random,reset_xcheck_tb,$(RESET_RTL_LIST),$$seed,hollow_mgb) +scan_out_low > $$log 2>&1 \
	    && grep -q '^RESET X CHECK PASS' $$log \
	    || { grep -v '^ *Time:' $$log | tail -25; echo "FAIL: see $$log"; exit 1; }; \
	  grep '^RESET X CHECK' $$log; \
	done

check-reset-x-netlist:
	$(call require,build/hollow_mgb/$(CHECK_STAGE).v build/mgb_slice/$(CHECK_STAGE).v,make $(STAGE_TARGET))
	@mkdir -p $(CHECKS)/reset
	@python3 scripts/cell_models.py --kit $(KIT_CELLS) --out $(CHECKS)/reset/cells.v --list $(CHECKS)/reset/cells.f \
	  build/hollow_mgb/$(CHECK_STAGE).v build/mgb_slice/$(CHECK_STAGE).v
	@{ cat $(CHECKS)/reset/cells.f; printf '%s\n' $(wildcard rtl/macro_models/*.sv) \
	  build/hollow_mgb/$(CHECK_STAGE).v build/mgb_slice/$(CHECK_STAGE).v tests/reset_xcheck_tb.sv; } \
	  > $(RESET_NETLIST_LIST)
	$(call run_bench,$(call check_sim,reset_xcheck_tb,$(RESET_NETLIST_LIST)),$(CHECKS)/reset/netlist_$(CHECK_STAGE).log,RESET X CHECK PASS)

# SCAN OUTPUTS IN THE RTL
# The reset X check of the RTL on a copy in which the slice leaves scan_out
# undriven must fail on scan_out.
SCAN_OUT_CASE := $(CHECKS)/cases/scan_out_undriven

.PHONY: check-scan-out-case
check-scan-out-case: check-reset-x
	$(call require,tests/cases/scan_out_undriven.patch,the case patch)
	@rm -rf $(SCAN_OUT_CASE)
	@mkdir -p $(SCAN_OUT_CASE)
	@cp -r rtl $(SCAN_OUT_CASE)/
	@patch -s -p1 -d $(SCAN_OUT_CASE) < tests/cases/scan_out_undriven.patch \
	  || { echo "FAIL: tests/cases/scan_out_undriven.patch does not apply"; exit 1; }
	@sed 's#^rtl/#$(SCAN_OUT_CASE)/rtl/#' $(RESET_RTL_LIST) > $(SCAN_OUT_CASE)/rtl.f
	$(call expect_failure,$(call check_sim,reset_xcheck_tb,$(SCAN_OUT_CASE)/rtl.f) +scan_out_low,slice scan_out left undriven in the RTL,scan_out_undriven,scan_out is not low in the RTL)

# SPARES USED
# An ECO layout lists the spare cells that it took, which the chain list and
# the floorplan check then accept as logic.
SPARES_USED_mgb_slice = $(if $(and $(filter final,$(CHECK_STAGE)),$(wildcard build/mgb_slice/eco_spares.txt)),--spares-used build/mgb_slice/eco_spares.txt)
SPARES_USED_hollow_mgb = $(if $(and $(filter final,$(CHECK_STAGE)),$(wildcard build/hollow_mgb/eco_spares.txt)),--spares-used build/hollow_mgb/eco_spares.txt)

# SCAN SHIFT
# Every chain of a level's stitched netlist at 100 MHz. At the top the slices
# are black boxes, since their chains are shifted on the slice's own netlist.
define scan_shift_rules
.PHONY: check-scan-shift-$1
check-scan-shift-$1:
	$$(call require,build/$1/$$(CHECK_STAGE).v build/$1/scan_chains.csv build/mgb_slice/$$(CHECK_STAGE).v,make $$(STAGE_TARGET)-$1)
	@mkdir -p $$(CHECKS)/scan/$1
	@python3 scripts/cell_models.py --kit $$(KIT_CELLS) --out $$(CHECKS)/scan/$1/cells.v --list $$(CHECKS)/scan/$1/cells.f \
	  build/$1/$$(CHECK_STAGE).v
	@python3 scripts/scan_chains.py --level $1 --chains build/$1/scan_chains.csv \
	  --box build/mgb_slice/$$(CHECK_STAGE).v --out $$(CHECKS)/scan/$1/chains.sv $$(SPARES_USED_$1)
	@{ cat $$(CHECKS)/scan/$1/cells.f; printf '%s\n' $$(wildcard rtl/macro_models/*.sv) build/$1/$$(CHECK_STAGE).v \
	  $$(CHECKS)/scan/$1/chains.sv tests/scan_shift_tb.sv; } > $$(CHECKS)/scan/$1/shift.f
	$$(call run_bench,$$(call check_sim,scan_shift_tb,$$(CHECKS)/scan/$1/shift.f),$$(CHECKS)/scan/$1/shift_$$(CHECK_STAGE).log,SCAN SHIFT PASS)
endef

$(foreach level,mgb_slice hollow_mgb,$(eval $(call scan_shift_rules,$(level))))

.PHONY: check-scan-shift
check-scan-shift: check-scan-shift-mgb_slice check-scan-shift-hollow_mgb

# SLVT SHARE
# Each level against the limit, then the block as eight slices and the top.
.PHONY: check-slvt
check-slvt:
	$(call require,build/mgb_slice/$(CHECK_STAGE).v build/hollow_mgb/$(CHECK_STAGE).v,make $(STAGE_TARGET))
	@mkdir -p $(CHECKS)/slvt
	python3 scripts/cell_mix.py build/mgb_slice/$(CHECK_STAGE).v | tee $(CHECKS)/slvt/mgb_slice.mix
	python3 scripts/cell_mix.py build/hollow_mgb/$(CHECK_STAGE).v | tee $(CHECKS)/slvt/hollow_mgb.mix
	@awk '/^standard /{cells[FILENAME] = $$2} /^SLVT /{slvt[FILENAME] = $$2} \
	  END { \
	    slice = "$(CHECKS)/slvt/mgb_slice.mix"; top = "$(CHECKS)/slvt/hollow_mgb.mix"; \
	    if (!(slice in cells) || !(top in cells) || !(slice in slvt) || !(top in slvt)) { print "FAIL: a cell mix was not understood"; exit 1 } \
	    total = 8 * cells[slice] + cells[top]; share = 100 * (8 * slvt[slice] + slvt[top]) / total; \
	    printf "block: %d SLVT of %d cells, %.1f%% (limit 35%%)\n", 8 * slvt[slice] + slvt[top], total, share; \
	    exit share > 35 }' $(CHECKS)/slvt/mgb_slice.mix $(CHECKS)/slvt/hollow_mgb.mix

# CLOCK SKEW AND FLAT TIMING
# Each reads the routed netlists and parasitics of both levels flat, in a
# session of its own. The slice's skew can also be measured alone.
define run_flat
	@test -n "$(PNR)" || { echo "FAIL: PNR is not set, include the tools make file"; exit 1; }
	@mkdir -p $(CHECKS)
	@echo "$(notdir $(basename $2))"
	@$1 > $2 2>&1 && status=0 || status=$$?; \
	  grep -v -E '^(read |generated-by|wrote |\[WARNING)' $2; \
	  test $$status -eq 0 && grep -q '^$3' $2
endef

.PHONY: check-skew check-skew-slice check-flat-timing
check-skew:
	$(call run_flat,LEVEL=hollow_mgb $(PNR) scripts/clock_skew.tcl,$(CHECKS)/skew.log,CLOCK SKEW PASS)

check-skew-slice:
	$(call run_flat,LEVEL=mgb_slice $(PNR) scripts/clock_skew.tcl,$(CHECKS)/skew_slice.log,CLOCK SKEW PASS)

# Both modes run before the verdict, so that one report covers them.
check-flat-timing:
	@test -n "$(PNR)" || { echo "FAIL: PNR is not set, include the tools make file"; exit 1; }
	@mkdir -p $(CHECKS)
	@status=0; \
	for mode in func shift; do \
	  log=$(CHECKS)/flat_timing.$$mode.log; \
	  echo "flat_timing.$$mode"; \
	  MODE=$$mode $(PNR) scripts/flat_timing.tcl > $$log 2>&1 && grep -q '^FLAT TIMING PASS' $$log || status=1; \
	  grep -v -E '^(read |generated-by|wrote |\[WARNING)' $$log; \
	done; \
	exit $$status

# SCAN ENABLE
# The arrival of scan_en at every scan-enable and test-enable pin in shift
# mode, for the slice alone and for the top flat with its slices: a report,
# with no verdict of its own, since sign-off judges the slack.
.PHONY: report-scan-enable
report-scan-enable:
	@test -n "$(PNR)" || { echo "FAIL: PNR is not set, include the tools make file"; exit 1; }
	@mkdir -p $(CHECKS)
	@for level in mgb_slice hollow_mgb; do \
	  log=$(CHECKS)/scan_enable.$$level.log; \
	  echo "scan_enable.$$level"; \
	  LEVEL=$$level MODE=shift $(PNR) scripts/scan_enable.tcl > $$log 2>&1 && grep -q '^SCAN ENABLE REPORT DONE' $$log \
	    || { tail -5 $$log; exit 1; }; \
	  grep -E '^(core|reg)_clk ' $$log; \
	done

# FLOORPLAN
# Utilization, channels, pins, macros, chains, synchronizers and spares, by the
# layout's own check, on the starting floorplan and the placed design of each
# level, and on the routed design with CHECK_STAGE=final.
FLOORPLAN_STAGES := 1_floorplan 6_placed $(filter final,$(CHECK_STAGE))

.PHONY: check-floorplan
check-floorplan:
	$(call require,$(foreach level,mgb_slice hollow_mgb,$(foreach stage,$(FLOORPLAN_STAGES),build/$(level)/$(stage).odb)),make $(STAGE_TARGET))
	@mkdir -p $(CHECKS)
	@status=0; \
	for level in mgb_slice hollow_mgb; do \
	  for stage in $(FLOORPLAN_STAGES); do \
	    log=$(CHECKS)/floorplan_$${level}_$$stage.log; \
	    used=build/$$level/eco_spares.txt; \
	    if [ $$stage = final ] && [ -f $$used ]; then export SPARES_USED=$$used; else unset SPARES_USED; fi; \
	    LEVEL=$$level STAGE=$$stage $(PNR) scripts/check_floorplan.tcl > $$log 2>&1 || status=1; \
	    echo "$$level $$stage: $$(grep -E '^[0-9]+ passed' $$log || echo 'no result')"; \
	    grep '^FAIL' $$log || true; \
	  done; \
	done; \
	exit $$status

# ALL CHECKS
.PHONY: checks
checks: check-floorplan check-slvt check-scan-shift check-reset-x check-reset-x-netlist check-skew check-flat-timing \
  check-head-access

# FAILING CASES
# Each check on an input made to fail it, which must fail for the reason given.
# Arguments: command, case, log name, expected message.
define expect_failure
	@echo "case $3: $2"
	@if $1 > $(CHECKS)/cases/$3.log 2>&1; then \
	  echo "FAIL: the check passed, see $(CHECKS)/cases/$3.log"; exit 1; \
	fi
	@grep -q -E '$4' $(CHECKS)/cases/$3.log \
	  || { tail -5 $(CHECKS)/cases/$3.log; echo "FAIL: the check failed for another reason"; exit 1; }
	@grep -E '$4' $(CHECKS)/cases/$3.log | head -3
endef

.PHONY: check-cases
check-cases: check-reset-x check-scan-shift-mgb_slice check-head-access-case check-scan-out-case
	@mkdir -p $(CHECKS)/cases
	$(call expect_failure,$(call check_sim,reset_xcheck_tb,$(RESET_RTL_LIST)) +valid_unknown,in_valid driven X against the specification,reset_valid_unknown,in_ready is unknown)
	$(call expect_failure,$(call check_sim,reset_xcheck_tb,$(RESET_RTL_LIST)) +reg_reset_cycles=0,reg_rst_n seen low at one edge only,reset_no_reg_reset,not asserted at power-up)
	@python3 tests/break_chain.py --chains build/mgb_slice/scan_chains.csv --chain 7 --position 100 \
	  build/mgb_slice/$(CHECK_STAGE).v $(CHECKS)/cases/broken_chain.v
	@sed 's#^build/mgb_slice/$(CHECK_STAGE).v$$#$(CHECKS)/cases/broken_chain.v#' $(CHECKS)/scan/mgb_slice/shift.f \
	  > $(CHECKS)/cases/broken_chain.f
	$(call expect_failure,$(call check_sim,scan_shift_tb,$(CHECKS)/cases/broken_chain.f),slice chain 7 skips its flop 100,scan_broken_chain,FAILED)
	$(call expect_failure,python3 scripts/cell_mix.py tests/cases/slvt_heavy.v,netlist of 75% SLVT cells,slvt_heavy,FAIL: SLVT)
	$(call expect_failure,LEVEL=mgb_slice CHECK_CASE=tests/cases/skew_slow_leaf.tcl $(PNR) scripts/clock_skew.tcl,one slice clock leaf eight times slower,skew_slow_leaf,CLOCK SKEW FAIL)
	$(call expect_failure,CHECK_CASE=tests/cases/flat_slow_cells.tcl $(PNR) scripts/flat_timing.tcl,data cells twice as slow,flat_slow_cells,FLAT TIMING FAIL)
	@LEVEL=hollow_mgb $(PNR) tests/cases/synchronizer_apart.tcl > $(CHECKS)/cases/synchronizer_apart_build.log 2>&1 \
	  || { tail -5 $(CHECKS)/cases/synchronizer_apart_build.log; echo "FAIL: the bad input was not made"; exit 1; }
	$(call expect_failure,LEVEL=hollow_mgb STAGE=6_placed DATABASE=$(CHECKS)/cases/synchronizer_apart.odb $(PNR) scripts/check_floorplan.tcl,core reset synchronizer stages 20 um apart,synchronizer_apart,FAIL synchronizer u_reset.u_core_sync)
	@LEVEL=hollow_mgb $(PNR) tests/cases/synchronizer_other_clock.tcl > $(CHECKS)/cases/synchronizer_other_clock_build.log 2>&1 \
	  || { tail -5 $(CHECKS)/cases/synchronizer_other_clock_build.log; echo "FAIL: the bad input was not made"; exit 1; }
	$(call expect_failure,LEVEL=hollow_mgb STAGE=final DATABASE=$(CHECKS)/cases/synchronizer_other_clock.odb $(PNR) scripts/check_floorplan.tcl,core reset synchronizer second stage on reg_clk,synchronizer_other_clock,FAIL synchronizer u_reset.u_core_sync)
	@LEVEL=mgb_slice $(PNR) tests/cases/spare_group_removed.tcl > $(CHECKS)/cases/spare_group_removed_build.log 2>&1 \
	  || { tail -5 $(CHECKS)/cases/spare_group_removed_build.log; echo "FAIL: the bad input was not made"; exit 1; }
	$(call expect_failure,LEVEL=mgb_slice STAGE=6_placed DATABASE=$(CHECKS)/cases/spare_group_removed.odb $(PNR) scripts/check_floorplan.tcl,spare group nearest the core centre taken out of the placed slice,spare_group_removed,FAIL spare reach slice)
