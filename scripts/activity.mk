include tools/activity.mk

ACTIVITY := build/activity
ACTIVITY_RUN := +test=workload_single +seed=1
ACTIVITY_FIGURE := single_traffic
ACTIVITY_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ACTIVITY_BENCH := tb/mgb_model.sv tb/mgb_stimulus.sv tb/hollow_mgb_tb.sv
ACTIVITY_MACROS := $(wildcard rtl/macro_models/*.sv)
SLICE_FINAL := build/mgb_slice/final.v
TOP_FINAL := build/hollow_mgb/final.v
ACTIVITY_TOP_RTL = $(filter-out $(wildcard rtl/slice/*.sv),$(TOP_RTL))

# Every target here runs again on each call, like the other checks, so that
# the layout is never rebuilt for it and a new netlist is always picked up.
.PHONY: activity activity-window activity-mgb_slice activity-hollow_mgb

# WORKLOADS OUTSIDE SIGN-OFF'S BENCH LIST
# Sign-off runs at most 12 bench runs, so the power virus that it analyses
# (workload_single) and the earlier workload (workload_shared) run here on the
# RTL. Each must end with BENCH PASS.
EXTRA_WORKLOADS := workload_single workload_shared
.PHONY: workloads

workloads:
	@test -n "$(TOP_RTL)" || { echo "FAIL: TOP_RTL is empty, include this file from the Makefile"; exit 1; }
	@mkdir -p $(ACTIVITY)/workloads
	@printf '%s\n' $(TOP_RTL) $(ACTIVITY_MACROS) $(ACTIVITY_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(ACTIVITY_BENCH) > $(ACTIVITY)/workloads/rtl.f
	@status=0; for run in $(EXTRA_WORKLOADS); do \
	  rm -f $(ACTIVITY)/workloads/$$run.log; \
	  $(call workload_sim,$(ACTIVITY)/workloads/rtl.f,+test=$$run +seed=1) > $(ACTIVITY)/workloads/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(ACTIVITY)/workloads/$$run.log; then \
	    echo "PASS $$run: $$(grep -h 'copies per port' $(ACTIVITY)/workloads/$$run.log)"; \
	  else \
	    tail -5 $(ACTIVITY)/workloads/$$run.log; echo "FAIL $$run: see $(ACTIVITY)/workloads/$$run.log"; status=1; \
	  fi; \
	done; exit $$status

# TRAFFIC WINDOW
# The workload on the RTL gives the window in ns. Every netlist run must print
# the same window, which shows that it followed the RTL cycle for cycle.
activity-window:
	@test -n "$(TOP_RTL)" || { echo "FAIL: TOP_RTL is empty, include this file from the Makefile"; exit 1; }
	@mkdir -p $(ACTIVITY)
	@rm -f $(ACTIVITY)/window.txt
	@printf '%s\n' $(TOP_RTL) $(ACTIVITY_MACROS) $(ACTIVITY_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(ACTIVITY_BENCH) > $(ACTIVITY)/rtl.f
	@echo "simulation workload RTL"
	@$(call workload_sim,$(ACTIVITY)/rtl.f,$(ACTIVITY_RUN)) > $(ACTIVITY)/rtl.log 2>&1 && grep -q '^BENCH PASS' $(ACTIVITY)/rtl.log \
	  || { tail -20 $(ACTIVITY)/rtl.log; echo "FAIL: the workload failed on the RTL, see $(ACTIVITY)/rtl.log"; exit 1; }
	@grep '^FIGURE $(ACTIVITY_FIGURE)_' $(ACTIVITY)/rtl.log > $(ACTIVITY)/window.figures || true
	@awk '$$2 == "$(ACTIVITY_FIGURE)_start_ns" { start = $$3 } $$2 == "$(ACTIVITY_FIGURE)_end_ns" { end = $$3 } \
	  END { if (start == "" || end == "") exit 1; print start, end }' $(ACTIVITY)/window.figures > $(ACTIVITY)/window.txt \
	  || { rm -f $(ACTIVITY)/window.txt; echo "FAIL: no traffic window in $(ACTIVITY)/rtl.log"; exit 1; }
	@echo "traffic window $$(cat $(ACTIVITY)/window.txt) ns"

# NETLIST RUNS
# The slice level runs the top's RTL around eight slice netlists and records
# u_slice0, the slice's own bench instance. The top level runs both netlists
# and records the whole block. Cells take the kit's models from the platform,
# with wrappers for the LVT and SLVT flavours.
# Arguments: level, netlists, RTL around them, scope.
define activity_rules
activity-$1: activity-window
	@test -n "$$(SIM)" || { echo "FAIL: SIM is not set, include the tools make file"; exit 1; }
	@for file in $2; do test -f $$$$file || { echo "FAIL: $$$$file is missing (make route)"; exit 1; }; done
	@mkdir -p $(ACTIVITY)/$1
	@rm -f $(ACTIVITY)/$1.saif
	@python3 scripts/cell_models.py --kit $(ACTIVITY_CELLS) --out $(ACTIVITY)/$1/cells.v \
	  --list $(ACTIVITY)/$1/cells.f $2
	@{ cat $(ACTIVITY)/$1/cells.f; printf '%s\n' $(ACTIVITY_MACROS) $3 $2 $(ACTIVITY_BENCH) tb/activity_window.sv; } \
	  > $(ACTIVITY)/$1/netlist.f
	@echo "simulation $1 netlist"
	@read start end < $(ACTIVITY)/window.txt; \
	  begin=$$$$(date +%s); \
	  $$(call activity_sim,$(ACTIVITY)/$1/netlist.f,$4,$(ACTIVITY)/$1.saif,$$$$start,$$$$end,$(ACTIVITY_RUN)) \
	    > $(ACTIVITY)/$1/run.log 2>&1 \
	    || { rm -f $(ACTIVITY)/$1.saif; tail -20 $(ACTIVITY)/$1/run.log; echo "FAIL: see $(ACTIVITY)/$1/run.log"; exit 1; }; \
	  echo "$1: $$$$(( $$$$(date +%s) - begin )) s from compile to the window's end" | tee $(ACTIVITY)/$1/time.txt
	@! grep -E '^(ERROR|BENCH FAIL)' $(ACTIVITY)/$1/run.log \
	  || { rm -f $(ACTIVITY)/$1.saif; echo "FAIL: the bench failed on the $1 netlist"; exit 1; }
	@grep -q '^ACTIVITY WINDOW END' $(ACTIVITY)/$1/run.log \
	  || { rm -f $(ACTIVITY)/$1.saif; echo "FAIL: the $1 run stopped before the window's end"; exit 1; }
	@grep '^FIGURE $(ACTIVITY_FIGURE)_' $(ACTIVITY)/$1/run.log | diff $(ACTIVITY)/window.figures - \
	  || { rm -f $(ACTIVITY)/$1.saif; echo "FAIL: the $1 netlist ran another traffic window than the RTL"; exit 1; }
endef

$(eval $(call activity_rules,mgb_slice,$(SLICE_FINAL),$$(ACTIVITY_TOP_RTL),hollow_mgb_tb.dut.u_slice0))
# The bench's stand-alone register engine runs on its RTL beside the netlists.
ACTIVITY_ENGINE_RTL := rtl/common/mgb_pkg.sv rtl/common/mgb_sync.sv rtl/common/mgb_clock_gate.sv rtl/top/mgb_reg_engine.sv
$(eval $(call activity_rules,hollow_mgb,$(SLICE_FINAL) $(TOP_FINAL),$$(ACTIVITY_ENGINE_RTL),hollow_mgb_tb.dut))

# SUMMARY
# The header is read where it enters each level, and the copy rate at every
# copy port. The bench holds copy ready high throughout the workload.
ACTIVITY_PORTS := $(foreach port,0 1 2 3 4 5 6 7,--port copy$(port)_valid:copy$(port)_ready)

activity: activity-mgb_slice activity-hollow_mgb
	@rm -f $(ACTIVITY)/summary.txt
	@echo "mgb_slice (u_slice0), $(ACTIVITY_RUN)" > $(ACTIVITY)/summary.part
	@python3 scripts/activity_report.py $(ACTIVITY)/mgb_slice.saif --scope hollow_mgb_tb/dut/u_slice0 \
	  --header bcast_header --port copy_valid:copy_ready >> $(ACTIVITY)/summary.part || { cat $(ACTIVITY)/summary.part; exit 1; }
	@printf '\nhollow_mgb, %s\n' "$(ACTIVITY_RUN)" >> $(ACTIVITY)/summary.part
	@python3 scripts/activity_report.py $(ACTIVITY)/hollow_mgb.saif --scope hollow_mgb_tb/dut \
	  --header in_header $(ACTIVITY_PORTS) >> $(ACTIVITY)/summary.part || { cat $(ACTIVITY)/summary.part; exit 1; }
	@mv $(ACTIVITY)/summary.part $(ACTIVITY)/summary.txt
	@cat $(ACTIVITY)/summary.txt
