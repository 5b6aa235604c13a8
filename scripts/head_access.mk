# CHAIN HEAD ACCESS
# The slice alone, with a chain head access pending as a header lands in front
# of an empty head stage and a full buffer. The case runs the same test on a
# copy of the RTL in which the access goes first, and the test must fail there.
HEAD_ACCESS := $(CHECKS)/head_access
HEAD_ACCESS_CASE := $(CHECKS)/cases/head_access_early
HEAD_ACCESS_CELLS := $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: check-head-access check-head-access-case
check-head-access:
	@test -n "$(SLICE_RTL)" || { echo "FAIL: SLICE_RTL is empty, include this file from the Makefile"; exit 1; }
	$(call require,$(HEAD_ACCESS_CELLS) tests/head_access_tb.sv,the kit and the test)
	@mkdir -p $(HEAD_ACCESS)
	@printf '%s\n' $(SLICE_RTL) $(wildcard rtl/macro_models/*.sv) $(HEAD_ACCESS_CELLS) \
	  tests/head_access_tb.sv > $(HEAD_ACCESS)/rtl.f
	$(call run_bench,$(call check_sim,head_access_tb,$(HEAD_ACCESS)/rtl.f),$(HEAD_ACCESS)/rtl.log,HEAD ACCESS PASS)

check-head-access-case: check-head-access
	$(call require,tests/cases/head_access_early.patch,the case patch)
	@rm -rf $(HEAD_ACCESS_CASE)
	@mkdir -p $(HEAD_ACCESS_CASE)
	@cp -r rtl $(HEAD_ACCESS_CASE)/
	@patch -s -p1 -d $(HEAD_ACCESS_CASE) < tests/cases/head_access_early.patch \
	  || { echo "FAIL: tests/cases/head_access_early.patch does not apply"; exit 1; }
	@sed 's#^rtl/#$(HEAD_ACCESS_CASE)/rtl/#' $(HEAD_ACCESS)/rtl.f > $(HEAD_ACCESS_CASE)/rtl.f
	$(call expect_failure,$(call check_sim,head_access_tb,$(HEAD_ACCESS_CASE)/rtl.f),chain head access taken ahead of a header entering an empty head stage,head_access_early,the chain head access was taken ahead)
