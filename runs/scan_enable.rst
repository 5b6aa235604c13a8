Scan enable in shift mode
=========================

Both levels held ``scan_en`` at 1 by case analysis in the shift mode, and at 0 in the functional
mode. A pin held at a constant carries no timing, so no mode timed the scan-enable network, which
runs from the top's east edge into all eight slices and reaches every scan flop and every clock
gate's test pin. The slice's timing views were written from the functional constraints, so the
slice's ``scan_en`` pin had no arc either. Shift mode now times ``scan_en`` like the other scan
inputs, and the block was laid out and signed off again in release run rel30-6.

Before
------

On rel30-5's layouts, rebuilt from commit 7911084 with the same final DEF digests, the layout
tool's timer with the old shift constraints and the routed parasitics found no path at all for
``report_checks -from [get_ports scan_en]``, for setup and hold, at SS and FF and at both levels.
The new scan-enable report (``make report-scan-enable``) fails on the same layouts and
constraints with ``FAIL: no max path from scan_en to core_clk at slow``.

Constraints
-----------

In ``shift`` the case analysis is gone. ``scan_en`` takes an input delay of 5 ns, with a minimum
of 0, from the mean clock arrival at the registers, as ``scan_in`` does: on ``core_clk`` in the
slice, and on both clocks at the top, since the register interface's flops take it too. A flop of
one clock then also sees the port by the other clock's budget. Those pairs first had plain false
paths, which sign-off's ``constrained`` check refused (``crossings/shift: core_clk to reg_clk: no
bound on the paths to u_reg_front.ack_q$_DFF_P_/SE ... and 82 more; reg_clk to core_clk ...
and 4151 more``). They now have ``set_max_delay 10000 -ignore_clock_latency`` and
``set_false_path -hold``, which override the crossings' 833 ps for these paths alone. ``func``
keeps ``scan_en`` at 0.

With the new constraints, the same timer on the flow's routed parasitics found rel30-5's layouts
short of hold on ``scan_en``:

.. list-table::
   :header-rows: 1

   * - level
     - worst end
     - hold at SS
     - hold at FF
   * - ``mgb_slice``
     - ``u_out.copy_header[16]$_DFF_P_/SE``, driven by the port buffer, clock 24 ps after the mean
     - -29.6 ps
     - -23.6 ps
   * - ``hollow_mgb``
     - ``u_reg_front.request_wdata[31]$_DFFE_PP_/SE`` and the other register interface flops
       (``reg_clk``)
     - +5.0 ps
     - -11.5 ps

Setup had 3.8 ns (slice) and 2.2 ns (top) to spare at SS.

Layout changes
--------------

* Global routing times ``scan_en`` as shift mode drives it, with a minimum input delay of 0 on
  each clock, and puts one BUFx2 ahead of the short ends of each net of its tree per round, until
  every end keeps the scan inputs' margin (20 ps in the slice, 40 ps at the top).
* The slice's timing views, and the hand-off Liberty views, are written with ``scan_en`` free, so
  the top times its paths into the slices' scan-enable networks. The functional arcs did not
  change: rel30-5's fast view written the new way differs in the new ``scan_en`` arcs and by
  0.01 ps in four ``scan_in`` hold tables.
* A landing register's Vt swap after routing may take the scan path that it starts below the
  hold floor, as long as that path stays above the end's own hold before the swap (below).

Trials
------

Each trial is a whole layout of the committed flow with the change named, and sign-off's ``slack``
alone (setup at SS, hold at FF).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - slice setup / hold
     - top setup / hold
   * - rel30-5 rebuilt
     - none
     - +23.2 / +3.772 ps (rel30-5's sign-off)
     - +49.1 / +10.2 ps
   * - slice-se-1, top-se-1
     - the global-routing step and the new views
     - +23.2 / +3.588 ps
     - +34.5 / +5.1 ps
   * - top-se-1b
     - top-se-1 without the top's own step
     -
     - +35.6 / +5.4 ps
   * - top-se-1c
     - rel30-5's slice with the new views, no step at the top
     -
     - +36.2 / +5.4 ps
   * - slice-se-2, top-se-2
     - slice-se-1 with the register swap rule
     - +23.2 / +3.862 ps
     - +51.6 / +8.3 ps

Slice-se-1 took 4 buffers on one net in 4 rounds. The buffers moved the routing, and the slice's
worst hold fell to +3.588 ps at FF, under release 2.1's +3.6 ps, on head pair registers fed from
``bcast_header`` with 120 ps of setup. An LVT flop would have raised such an end by 0.9 ps, but the
scan path from the register's QN to its twin's SI then read 5.2 ps against the floor of 7 ps, and
the swap was taken back. With the rule relaxed, the balance made 39 register steps instead of 38
and the slice's hold read +3.862 ps (slice-se-2).

The top follows the slice's views. Top-se-1c kept rel30-5's slice layout and only added the
``scan_en`` arcs to its views, and its layout still changed from global placement on: the
timing-driven placement's design repair grew by 617.988 um2 instead of 617.536, and the top's own
tree ended 34 ps longer at SS (mean 469.7 ps against 435.4 ps), so the trunk took four delay
buffers instead of two. The top's setup fell to +34.5 to +36.2 ps on the ``copyK_ready`` inputs,
under release 2.1's +38.9 ps, with slice-se-1's views, and came to +51.6 ps with slice-se-2's.
Top-se-2 read 33.398 mW of standard cells at the virus (sign-off ``power``, with the slices by their
Liberty alone), 30 gcell edges over the adjusted capacity after the first pass and 32 after
repair, and flat timing +45.3 ps of setup and +5.0 ps of hold. The flat check's worst hold is the
scan path from ``u_head_headers.g_register[0].header[93]`` to its twin's SI, which the new rule
let fall below the floor (rel30-5: +7.5 ps on a path of the same kind).

Release run rel30-6
-------------------

Release run rel30-6 was ``make signoff`` on a clean checkout of commit 63bd3ee with an empty
build folder (96 minutes). It synthesized and laid out both levels, signed off ``mgb_slice`` and
then ``hollow_mgb`` with ``--record``, and ran the own checks on the final layouts. Both levels
gave SIGNOFF PASS (slice 29 checks passed, top 30), and every own check passed. Its layouts are
those of slice-se-2 and top-se-2, with the same final DEF digests: global routing put 4
scan-enable buffers in each level, and the slice's balance after routing made 39 register steps. A first start on commit 992757e
was stopped in the slice's sign-off, since CI's early check of the top failed on that commit's
constraints (commit 63bd3ee).

.. list-table::
   :header-rows: 1

   * - figure
     - ``mgb_slice``
     - rel30-5
     - ``hollow_mgb``
     - rel30-5
     - release 2.1
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS
     -
   * - standard cells, virus
     - 16.534 mW
     - 16.538 mW
     - 33.398 mW
     - 33.529 mW
     - 19.142 / 38.134 mW
   * - setup (SS)
     - +23.2 ps
     - +23.2 ps
     - +51.6 ps
     - +49.1 ps
     - +19.8 / +38.9 ps
   * - hold
     - +3.862 ps (FF)
     - +3.772 ps (FF)
     - +8.3 ps (FF)
     - +10.2 ps (FF)
     - +3.6 / +4.9 ps
   * - setup and hold in ``shift`` (SS, FF)
     - +3,818 ps, +3.862 ps
     - not read
     - +206.3 ps, +8.3 ps
     - +259.9 ps, +10.2 ps
     -
   * - timed endpoints
     - 33,778
     - 27,458
     - 41,989
     - 37,752
     -
   * - IR drop, worst rail
     - 0.586% (VDD)
     - 0.585%
     - 1.223% (VDD)
     - 1.137%
     - 0.510% / 1.182%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     -
   * - hold buffers (power breakdown)
     - 3,811
     - 3,807
     - 4,983
     - 4,987
     -

The timed endpoints grew by the scan-enable and test-enable pins that shift mode now times. The
slice's survivors are 18 and 99, as in rel30-5. The top's is 26; sign-off set aside mutant 0,
rel30-5's other survivor, in this run. In shift mode sign-off's worst setup at the top is a functional port path; the
scan-enable paths are the report's below.

The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan, placed and final
     - pass; top spare area 2.90% placed and 2.53% final, reach 28.5, 29.5 and 26.8 um (bay, band,
       register interface), strips 49.19 um; slice 1.83% and 1.66%, reach 13.9 um
   * - SLVT
     - slice 1.1%, top 14.6% of its own cells, block 3.1% (limit 35%)
   * - scan shift
     - 24 slice chains and 18 top chains, all shifted
   * - four-state reset, chain head access
     - pass
   * - skew
     - 15.3 ps (SS) and 13.8 ps (FF) in each slice, 25.8 ps and 27.3 ps across the die
   * - flat timing, ``func`` and ``shift``
     - setup +45.3 ps (SS), hold +20.3 ps (SS) and +5.0 ps (FF); release 2.1: +17.9 and +6.7 ps

The top reached detailed routing with 32 gcell edges over the adjusted capacity after repair (30
in the first pass), 16 beside the key RAMs' pin edges and 16 in the spine band, all with free
tracks; detailed routing ended with no violation. The top's worst IR spot is ``rebuffer3585``
beside the key table's compare column at x = 92 um, where rel30-5's third spot was
(``doc/ir_report.rst``).

``make report-scan-enable`` on rel30-6's build (routed netlists and parasitics)::

   scan_enable.mgb_slice
   core_clk slow setup: 6320 ends, scan_en port to pin 127.3 ps to 983.8 ps, worst slack 3793.8 ps
   core_clk slow hold: 6320 ends, scan_en port to pin 102.2 ps to 728.5 ps, worst slack 50.5 ps
   core_clk fast setup: 6320 ends, scan_en port to pin 64.4 ps to 498.1 ps, worst slack 4382.6 ps
   core_clk fast hold: 6320 ends, scan_en port to pin 51.9 ps to 391.1 ps, worst slack 21.3 ps
   scan_enable.hollow_mgb
   core_clk slow setup: 54705 ends, scan_en port to pin 310.1 ps to 2705.4 ps, worst slack 2049.6 ps
   core_clk slow hold: 54705 ends, scan_en port to pin 265.2 ps to 2161.1 ps, worst slack 194.8 ps
   core_clk fast setup: 54705 ends, scan_en port to pin 153.2 ps to 1394.2 ps, worst slack 3476.4 ps
   core_clk fast hold: 54705 ends, scan_en port to pin 130.7 ps to 1151.4 ps, worst slack 88.5 ps
   reg_clk slow setup: 84 ends, scan_en port to pin 175.5 ps to 434.9 ps, worst slack 4160.6 ps
   reg_clk slow hold: 84 ends, scan_en port to pin 154.9 ps to 369.4 ps, worst slack 114.6 ps
   reg_clk fast setup: 84 ends, scan_en port to pin 83.3 ps to 217.7 ps, worst slack 4431.1 ps
   reg_clk fast hold: 84 ends, scan_en port to pin 73.6 ps to 185.5 ps, worst slack 44.5 ps

(end names left out here). The latest pin at the top is a scan flop of slice 4's rewrite stage,
2.71 ns after the port at SS, behind the top's tree of repeaters on ``scan_en`` and the slice's
own; the worst setup is slice 4's staging gate, with 2.05 ns to spare. ``scan_en`` must therefore
settle at the pin 2.95 ns before the first capture edge. The report reads the flow's parasitics;
sign-off's ``slack`` judged the same paths on its own extraction and passed them at SS and FF.
CI (``.ci/run``, clean clone, empty ``HOME``) passed in 650 s on commit 63bd3ee.

Release bars
------------

``signoff run --release`` on rel30-6's build, each level with its own output folder
(``build/signoff/LEVEL.release``), ran the whole sign-off again with the release bars, under which
nothing may stay open, and compared its figures with the ``runs/signoff.csv`` that the recording
run had written. Both started after the recording runs and ran side by side.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - record
     - time
   * - ``mgb_slice``
     - SIGNOFF PASS, 30 passed
     - 23 of 23 figures within 2% of ``runs/signoff.csv``
     - 30 minutes
   * - ``hollow_mgb``
     - SIGNOFF PASS, 31 passed
     - 24 of 24
     - 64 minutes

What was not run
----------------

* The top's IR drop (1.223% on VDD) is over release 2.1's 1.182%, within the top's 1.6% share;
  the two levels add to 1.81% at virus power. Its flat timing hold (+5.0 ps) is under release
  2.1's +6.7 ps, on the scan path from a head pair register to its twin that the new swap rule
  lets fall under the floor (trial slice-se-2), so the rule trades the flat check's hold for the
  slice's sign-off hold. Its global-route overflow is 32 edges against rel30-5's 20. All three
  came with the new top layout that the slice's views gave, and no attempt at them was made in
  this round.
* The top's layout is a new draw whenever the slice's views change, since timing-driven
  placement reads them: the ``scan_en`` arcs alone moved its setup by 13 ps (top-se-1c).
* ``make activity`` and ``make views-files`` were not run on rel30-6's build, and the power
  breakdown was run for ``workload_single`` alone.
* Scan shift at the tester's edge rates, and the settling of ``scan_en`` between shift and
  capture at the functional clock, were not simulated; the figures above are static timing.
