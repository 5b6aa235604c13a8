Release 2.1 power breakdown
===========================

Release 3.0 takes power out of the standard cells at the power virus, and its changes are taken in
the order of where that power is. This record breaks release 2.1's virus power down at both levels,
from release run rel21-1 (``make signoff`` on a clean checkout of 79363ba), which gave SIGNOFF PASS
at ``mgb_slice_eco`` and ``hollow_mgb_eco``. Every figure is at sign-off's power corner (TT, 0.7 V,
1.2 GHz), on the final layout netlists with their TT parasitics. ``workload_single`` is the virus
and sign-off's own power run. ``workload`` (eight-member chains, see the specification, section
Power virus) is broken down beside it.

Where the power is
------------------

* Slice, ``workload_single``, 19.142 mW in standard cells: the clock network takes 8.24 mW (43%),
  5.07 mW of it in the registers' clock pins and 3.15 mW in the tree buffers. The registers' data
  part takes 5.32 mW (28%), led by u_rewrite (1.10), u_out (0.82), u_head (0.78) and u_template
  (0.78). Logic takes 3.33 mW (17%), mostly u_rewrite (1.10) and u_out (0.91). Repeaters and port
  buffers take 1.29 mW, hold buffers 0.86 mW, of which 0.65 mW are the 1,128 on the landing
  registers' D inputs from the ``bcast_*`` ports.
* Top, ``workload_single``, 38.134 mW in its own cells: the repeaters on the ``bcast_*`` and
  ``cfg_*`` spine nets take 11.96 mW (31%). The clock network takes 7.79 mW (20%), 4.47 mW of it in
  the clock pins. The 6,944 hold buffers between the slices' copy outputs and the ``copyK_*`` ports
  take 5.16 mW (14%), and the output buffers on those ports 3.18 mW more. The registers' data part
  takes 3.63 mW, and logic 2.44 mW, of which 0.71 mW are the inverters between u_bcast's launch
  registers and the spine.
* ``workload`` draws less at both levels: 13.60 mW in the slice's cells (29% less) and 33.27 mW in
  the top's (13% less), 33.04 and 322.72 mW with RAMs and slices. A header held for eight copies
  stays in the template, rewrite and output stages, which are still clocked for every copy but
  whose data bits toggle far less, and the copies that leave the top differ only in their
  rewritten fields. u_walk's gated registers draw 0.59 mW less in their clock pins. The top's spine
  and clock do not change. The virus that release 3.0 measures against stays ``workload_single``.
* u_buffer's 1,643 flops are clock-gated and never load in either run (0.012 mW in their clock
  pins), but their D inputs follow the header, which costs 0.49 mW.
* The hold-buffer count on the ``bcast_*`` nets is 1,130 per slice (1,128 on the landing registers'
  D inputs and 2 into the landing logic), 0.653 mW at the virus. The top has none on those nets.

Method
------

``scripts/power_breakdown.py`` reads a level's sign-off output folder: the per-instance power table
(``power/instances.tsv``), the layout netlist (``layout/final.v``) and the figures in
``report.json``. It also reads the RAMs' power estimates from the level's limits file (the
specification, section Power) and, for every workload, the tables of the timing-tool runs below.
It classifies every instance and prints one table per level, with a column per workload, and the
largest items. It stops with a non-zero exit when a file is missing, a line cannot be read, an
instance of the netlist has no power, a flop has no clock-pin figure, or the sums of the sign-off
workload differ from sign-off's figures by more than 0.001 mW.

The timing-tool runs use ``scripts/power_breakdown.tcl`` in OpenROAD, with the level's sign-off
database, TT parasitics, port loads and drivers and the same Liberty files as sign-off's power
check. With sign-off's own activity script it reproduces sign-off's instance table exactly (no
difference in any of the slice's 51,226 rows), so the set-up is the same.

* Clock network. Tree buffers and inverters are found by tracing back from every clock pin
  (registers, clock gates, RAMs, the slices at the top) through buffers, inverters and clock gates,
  which takes in the top's ``clk_trunk_*`` cells and every ``clkbuf_*``. Clock gates are the ICG
  cells. A register's clock-pin part is its internal power from a second run on the same netlist,
  parasitics and activity, with the transition density of every flop pin other than its clock set
  to zero and the duty kept. Together the tree buffers and gates come to sign-off's
  ``clock_power_mw`` (3.175 and 3.322 mW), and all flops to its ``sequential_power_mw`` (10.481
  and 8.202 mW).
* Registers. Each flop's power less its clock-pin part, by the first name of its hierarchy. Spare
  flops stay with the spare cells.
* Logic. A combinational cell named after a unit belongs to that unit. A synthesis cell (``_N_``,
  ``remapN``) follows its nets forward through logic to the first register, clock gate, RAM or slice
  pin, or output port, and goes to the units of the registers, gates and RAMs it reaches, in equal
  shares when there are several. Cells that reach only output ports or slice pins are listed as
  "other" with what they reach. These are mostly the inverters behind the output registers' QN:
  u_out's on the slice's copy ports and u_bcast's on the spine.
* Repeaters and port buffers (``rebuffer*``, ``max_length*``, ``load_slew*``, ``far_repeater*``,
  ``input*``, ``output*``, ``port_buffer*``, ``scan_out_cell*``). The buffer chain of each is
  followed back to its first driver and forward to its first loads that are not buffers. A chain
  that reaches a ``bcast_*`` or ``cfg_*`` port or slice pin is spine, one that reaches a ``copy*``
  port or slice pin is on the copy ports, and the rest are elsewhere.
* Hold buffers (``hold*``) are split in the same way by the loads at the end of their chain, with
  the port that the chain starts from where it starts at one.
* A net's switching power, wire and pin capacitance together, is counted at its driver, so a
  repeater's row holds the wire that it drives.
* RAMs. The fakeram rows of the table are the Liberty part. Sign-off's ``macro_power_mw`` adds the
  specification's estimate for every RAM (9.0 mW in a slice, 14.5 mW at the top) and, at the top,
  the eight slices at the power of the slice's own run.

Reconciliation with sign-off
----------------------------

At ``workload_single`` the standard cells are the non-macro rows of ``instances.tsv``, 19.142 mW
in the slice and 38.134 mW at the top, which are sign-off's ``power_mw`` less ``macro_power_mw``.
The slice's macros are its three RAM rows (10.548 mW) and the estimates (9.000 mW), 19.548 mW. The
top's are its three RAM rows (10.836 mW), the estimates (14.500 mW) and eight slices at 38.690 mW
(309.522 mW), 334.858 mW. The levels come to 38.690 and 372.992 mW, sign-off's figures, and the
script checks each of these sums. Fill, decap and tap cells draw nothing and the unclassified rows
are empty at both levels.

Activity of ``workload``
------------------------

Sign-off's power runs ``workload_single`` only. The activity of ``+test=workload +seed=1`` on the
same final netlists was made with the project's own ``make activity`` rules, in a copy of rel21-1's
build tree with sign-off's ``layout/final.v`` of each level as the netlist::

   make activity-mgb_slice activity-hollow_mgb ACTIVITY_RUN="+test=workload +seed=1" ACTIVITY_FIGURE=traffic

Both netlist runs printed the RTL's traffic window (140,735.4 to 155,778.9 ns, 18,060 cycles) and
took 309 s (slice) and 437 s (top) from compile to the window's end. ``scripts/activity_report.py``
read them as follows.

=====  ============================  ==================================
level  header toggle rate            copy rate
=====  ============================  ==================================
slice  0.4982 (``bcast_header``)     0.9967 (``copy_valid``)
top    0.4983 (``in_header``)        0.9967 on each ``copyK_valid``
=====  ============================  ==================================

The timing tool's own SAIF reader looks a SAIF net up as a pin of that name, and on the slice's
flat netlist it annotated 4,115 of 85,735 pins. ``scripts/power_breakdown.tcl`` therefore reads
the SAIF itself and puts each net's toggle density and duty on every pin of the net. The same path on rel21-1's
``workload_single`` SAIF from ``make activity`` gave 19.134 mW in the slice's cells against
sign-off's 19.142 mW (0.04% less) and 38.290 against 38.134 mW at the top (0.41% more), with the
RAM rows within 0.03 mW. The ``workload`` column carries that method error, far below the
difference between the workloads. Every pin was annotated in every run (85,735 at the slice,
105,090 at the top).

Commands
--------

Each level's runs are written under one folder, by sign-off configuration and workload. The
clock-pin run of the sign-off workload takes sign-off's activity script, and the other workloads
take a SAIF with the level's instance as scope::

   FLOW_HOME=/opt/orfs/flow SIGNOFF=<signoff>/mgb_slice_eco \
     ACTIVITY=<signoff>/mgb_slice_eco/activity/activity.tcl \
     OUT=<runs>/mgb_slice_eco/workload_single CLOCK_ONLY=1 \
     openroad -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl
   FLOW_HOME=/opt/orfs/flow SIGNOFF=<signoff>/mgb_slice_eco \
     ACTIVITY=build/activity/mgb_slice.saif SCOPE=hollow_mgb_tb/dut/u_slice0 \
     OUT=<runs>/mgb_slice_eco/workload CLOCK_ONLY=0 \
     openroad -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl
   (the same with CLOCK_ONLY=1, and for hollow_mgb_eco with SCOPE=hollow_mgb_tb/dut)
   python3 scripts/power_breakdown.py <signoff>/mgb_slice_eco <signoff>/hollow_mgb_eco \
     --runs <runs> --workload workload

The slice's folder comes first, since the top counts each slice at the slice's total for the same
workload. Each timing-tool run took one to five minutes on one thread, and the breakdown about 11 s.

The script was seen failing. A copy of the slice's ``instances.tsv`` with one total changed to
``0.0x1``, in a scratch folder beside links to the real ``report.json`` and ``final.v``, gave::

   FAIL: bad/mgb_slice_eco/power/instances.tsv:1000: a power figure is not a number

and exit status 1. A runs folder without the slice's clock-pin table gave ``FAIL: ... clock.tsv is
missing``, and the top's folder given alone gave ``FAIL: u_slice0 is a mgb_slice, and no sign-off
folder of mgb_slice was given``, both with exit status 1.

Slice
-----

Generated by ``scripts/power_breakdown.py`` from rel21-1 (u_slice0's activity, the other seven
slices taken as equal, as sign-off does).

=============================  ==========================================  =====  ==================  ===========
category                       item                                        cells  workload_single mW  workload mW
=============================  ==========================================  =====  ==================  ===========
Clock network                  all                                          6592               8.244        7.317
Clock network                  register clock pins                          6293               5.069        4.491
Clock network                  tree buffers and inverters                    281               3.154        2.805
Clock network                  clock gates                                    18               0.021        0.022
Registers (data part) by unit  all                                          6293               5.315        3.081
Registers (data part) by unit  u_rewrite                                     725               1.102        0.451
Registers (data part) by unit  u_out                                        1154               0.822        0.352
Registers (data part) by unit  u_head                                        556               0.784        0.777
Registers (data part) by unit  u_template                                    615               0.782        0.145
Registers (data part) by unit  u_walk                                        602               0.712        0.258
Registers (data part) by unit  u_landing                                     548               0.610        0.607
Registers (data part) by unit  u_buffer                                     1643               0.492        0.479
Registers (data part) by unit  u_config                                      450               0.011        0.013
Logic by unit                  all                                          9789               3.331        1.737
Logic by unit                  u_rewrite                                    1619               1.103        0.287
Logic by unit                  u_out                                        2573               0.914        0.374
Logic by unit                  u_walk                                       1782               0.536        0.550
Logic by unit                  u_template                                    973               0.258        0.099
Logic by unit                  u_buffer                                      587               0.186        0.182
Logic by unit                  u_head                                        591               0.159        0.150
Logic by unit                  other: output ports                           612               0.156        0.070
Logic by unit                  u_config                                     1038               0.019        0.023
Logic by unit                  u_landing                                       9               0.001        0.002
Logic by unit                  other                                           5               0.000        0.000
Repeaters and port buffers     all                                          2050               1.293        0.628
Repeaters and port buffers     on copy port nets                             579               0.608        0.260
Repeaters and port buffers     elsewhere                                     841               0.432        0.116
Repeaters and port buffers     on bcast_* and cfg_* nets                     630               0.252        0.252
Hold buffers                   all                                          4117               0.862        0.740
Hold buffers                   register D, u_landing, from bcast_* ports    1128               0.653        0.651
Hold buffers                   register SI (scan)                           2143               0.183        0.065
Hold buffers                   RAM addr_in                                    14               0.014        0.015
Hold buffers                   register D, u_template                         14               0.005        0.001
Hold buffers                   logic of u_template                           425               0.002        0.003
Hold buffers                   register D, u_head                              5               0.002        0.002
Hold buffers                   register D, u_rewrite                           3               0.001        0.000
Hold buffers                   logic of u_template and register SI (scan)      1               0.000        0.000
Hold buffers                   register D, u_out                               3               0.000        0.000
Hold buffers                   RAM wd_in                                     265               0.000        0.000
Hold buffers                   logic of u_template, u_walk                    45               0.000        0.000
Hold buffers                   register D, u_config                           43               0.000        0.000
Hold buffers                   register SI (scan), from scan_* ports          21               0.000        0.000
Hold buffers                   RAM ce_in                                       2               0.000        0.002
Hold buffers                   logic of u_landing, from bcast_* ports          2               0.000        0.000
Hold buffers                   logic of u_head                                 1               0.000        0.000
Hold buffers                   logic of u_buffer, u_config                     1               0.000        0.000
Hold buffers                   logic of u_walk                                 1               0.000        0.000
Spare cells                    all                                           495               0.097        0.097
Spare cells                    flip-flops                                     66               0.097        0.097
Spare cells                    other cells                                   429               0.000        0.000
Fill, decap and tap cells      all                                         28179               0.000        0.000
Unclassified                   all                                             0               0.000        0.000
Standard cells                 total                                       29336              19.142       13.600
RAMs                           fakeram7_64x256, Liberty                        1               3.705        3.698
RAMs                           fakeram_256x128, Liberty                        1               3.445        3.374
RAMs                           fakeram_256x64, Liberty                         1               3.398        3.366
RAMs                           specification estimate                          3               9.000        9.000
Level                          total                                       29339              38.690       33.037
=============================  ==========================================  =====  ==================  ===========

Largest items, as the script prints them::

   mgb_slice_eco, workload_single: hold buffers on bcast_* nets 1130 cells, 0.653 mW
       5.069 mW  Clock network: register clock pins
       3.154 mW  Clock network: tree buffers and inverters
       1.103 mW  Logic by unit: u_rewrite
       1.102 mW  Registers (data part) by unit: u_rewrite
       0.914 mW  Logic by unit: u_out
   mgb_slice_eco, workload: hold buffers on bcast_* nets 1130 cells, 0.651 mW
       4.491 mW  Clock network: register clock pins
       2.805 mW  Clock network: tree buffers and inverters
       0.777 mW  Registers (data part) by unit: u_head
       0.651 mW  Hold buffers: register D, u_landing, from bcast_* ports
       0.607 mW  Registers (data part) by unit: u_landing

Top
---

Generated by ``scripts/power_breakdown.py`` from rel21-1. The slices count at the slice level's
total for the same workload.

=============================  ================================================  ======  ==================  ===========
category                       item                                              cells   workload_single mW  workload mW
=============================  ================================================  ======  ==================  ===========
Clock network                  all                                                 4443               7.793        7.793
Clock network                  register clock pins                                 4221               4.471        4.471
Clock network                  tree buffers and inverters                           208               3.305        3.305
Clock network                  clock gates                                           14               0.017        0.017
Registers (data part) by unit  all                                                 4221               3.633        3.601
Registers (data part) by unit  u_key_table                                         1255               1.433        1.413
Registers (data part) by unit  u_ingress                                           1085               0.809        0.805
Registers (data part) by unit  u_gid_map                                            658               0.723        0.717
Registers (data part) by unit  u_bcast                                              550               0.656        0.654
Registers (data part) by unit  u_reg_engine                                         574               0.012        0.012
Registers (data part) by unit  u_reg_front                                           85               0.000        0.000
Registers (data part) by unit  u_reset                                               14               0.000        0.000
Logic by unit                  all                                                 7659               2.435        2.434
Logic by unit                  other: mgb_slice pins                                586               0.712        0.709
Logic by unit                  u_key_table                                         2163               0.682        0.685
Logic by unit                  u_gid_map                                           1149               0.560        0.560
Logic by unit                  u_bcast                                              589               0.268        0.269
Logic by unit                  u_ingress                                           1654               0.199        0.198
Logic by unit                  u_reg_engine                                        1346               0.013        0.013
Logic by unit                  other: output ports                                   25               0.000        0.000
Logic by unit                  u_reg_front                                          144               0.000        0.000
Logic by unit                  u_reset                                                1               0.000        0.000
Repeaters and port buffers     all                                                11873              17.425       15.664
Repeaters and port buffers     on bcast_* and cfg_* nets                           3719              11.957       11.917
Repeaters and port buffers     on copy port nets                                   4624               3.183        1.409
Repeaters and port buffers     elsewhere                                           3530               2.286        2.338
Hold buffers                   all                                                10803               6.750        3.679
Hold buffers                   output ports (copy)                                 6944               5.161        2.094
Hold buffers                   register D and logic, u_ingress, from in_* ports    1719               0.870        0.870
Hold buffers                   register D, u_ingress, from in_* ports               692               0.335        0.335
Hold buffers                   register SI (scan)                                   621               0.191        0.189
Hold buffers                   register D, u_ingress                                270               0.133        0.132
Hold buffers                   logic of u_ingress, from in_* ports                   87               0.051        0.050
Hold buffers                   register D, u_bcast                                   14               0.005        0.005
Hold buffers                   register D, u_gid_map                                  6               0.002        0.002
Hold buffers                   RAM addr_in                                            2               0.002        0.001
Hold buffers                   RAM wd_in                                            337               0.000        0.000
Hold buffers                   logic of u_key_table                                 106               0.000        0.000
Hold buffers                   register SI (scan), from scan_* ports                  4               0.000        0.000
Hold buffers                   RAM we_in                                              1               0.000        0.000
Spare cells                    all                                                  819               0.098        0.098
Spare cells                    flip-flops                                            78               0.098        0.098
Spare cells                    other cells                                          741               0.000        0.000
Fill, decap and tap cells      all                                               126116               0.000        0.000
Unclassified                   all                                                    0               0.000        0.000
Standard cells                 total                                              39818              38.134       33.268
RAMs                           fakeram7_256x256, Liberty                              2               7.346        7.194
RAMs                           fakeram_256x64, Liberty                                1               3.490        3.460
RAMs                           specification estimate                                 3              14.500       14.500
Partitions                     8 x mgb_slice                                          8             309.522      264.298
Level                          total                                              39829             372.992      322.720
=============================  ================================================  ======  ==================  ===========

Largest items::

   hollow_mgb_eco, workload_single: hold buffers on bcast_* nets 0 cells, 0.000 mW
      11.957 mW  Repeaters and port buffers: on bcast_* and cfg_* nets
       5.161 mW  Hold buffers: output ports (copy)
       4.471 mW  Clock network: register clock pins
       3.305 mW  Clock network: tree buffers and inverters
       3.183 mW  Repeaters and port buffers: on copy port nets
   hollow_mgb_eco, workload: hold buffers on bcast_* nets 0 cells, 0.000 mW
      11.917 mW  Repeaters and port buffers: on bcast_* and cfg_* nets
       4.471 mW  Clock network: register clock pins
       3.305 mW  Clock network: tree buffers and inverters
       2.338 mW  Repeaters and port buffers: elsewhere
       2.094 mW  Hold buffers: output ports (copy)

What was not measured
---------------------

* Glitch power. The activity comes from zero-delay simulation, as in sign-off's power check.
* Other corners, seeds and the seven other slices. The slice's activity is u_slice0's, and the top
  counts eight equal slices, as sign-off does.
* The clock-pin split rests on the kit's Liberty, which puts a flop's clock-driven energy in its
  clock-pin tables and the energy of an output change in the clock-to-output arc. An output change
  therefore counts in the register's data part. The clock pins' capacitance is charged by the
  leaf buffers and counts with the tree. The spare flops' clock pins (0.097 mW in the slice,
  0.098 mW at the top) stay in the spare row.
* Wires are not separated from the pins that they feed, because a net's switching power is one
  figure at its driver. The wire of the spine's first stretch is driven by u_bcast's inverters and
  counts in their logic row (0.71 mW).
* Logic shared by several units is split equally, not by how much of its fan-out each unit holds.
* The RAM figures are estimates (Liberty with the clock charged at both edges, plus the
  specification's estimates), so they count each RAM twice. They are shown for the totals only and
  are no target of release 3.0.
* The ``workload`` column rests on the SAIF path described above, checked against sign-off on
  ``workload_single`` to 0.04% at the slice and 0.41% at the top. Sign-off never analysed
  ``workload``'s power itself.
