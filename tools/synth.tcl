set level $::env(LEVEL)
set out $::env(OUT)
set sources $argv

# LIBRARIES
# Standard cells come first, since the first library sets the units (ps and fF) and the RAMs' are ns.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach ram $::env(RAMS) {
  read_liberty $lib_dir/$ram.lib
}

# CELL CHOICE
# Flops are limited to those with a scan twin (DFFHQN to SDFH), so DFFHQx4, falling-edge,
# asynchronous and latch cells are barred. Scan flops and clock gates come from the layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# The slice's header pairs read through 1,450 two-way muxes. As OAI22x1 they took 84 um2
# more than the half-size xp5 cells and pushed the slice's outline a column wider, so the
# slice may use those two cells.
if {$level eq "mgb_slice"} {
  unset_dont_use {AOI22xp5_ASAP7_75t_* OAI22xp5_ASAP7_75t_*}
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count 4

# REGISTERS
# Registers keep the RTL's names and values for the equivalence proof and the sign-off RTL check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The top is built with the slice as a black box. The slice's reset comes from the top's
# reset pipeline and is synchronous.
if {$level eq "hollow_mgb"} {
  read_rtl -top $level -blackbox mgb_slice {*}$sources
} else {
  set_reset_inputs core_rst_n
  read_rtl -top $level {*}$sources
}
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Port budgets count from the mean clock arrival at the registers, so the clocks are ideal here.
# An estimated tree would otherwise be charged to every output and credited to every input.
set_clock_latency 0 [all_clocks]

# Synthesis aims 5% past the layout's late derate, to leave room for placement and wires.
set_timing_derate -late 1.10

# SYNTHESIS
synthesize -effort high -stages $out/synth.stages

# REPORTS
report_results > $out/synth.results
report_cell_usage > $out/synth.stat
report_checks -path_count 20 > $out/synth.timing
report_wns > $out/synth.wns
report_tns >> $out/synth.wns
report_self_check > $out/synth.proof

write_netlist $out/synth.v
