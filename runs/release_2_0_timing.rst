Release 2.0 timing and slew
===========================

The release 2.0 layouts with the spares (slice-r2-3 and top-r2-8, run records Top global-route
overflow and Power-virus IR drop) failed sign-off on timing at the slice and on slew at both
levels. This record gives the cause of each, the fix and the figures before and after. Every
figure comes from ``signoff run signoff/LEVEL.toml --only slack,electrical`` with its own
``--out``, or from the flow's reports where it says so.

Slice setup on the bcast_header inputs
--------------------------------------

Sign-off on slice-r2-3 with the final spare placement::

   FAIL  slack        35 of 36 items passed, 170 s
         fail setup/func/SS: -0.000689 ns (at least 0), bcast_header[324] to u_landing.landing_header[324]$_DFF_P_/D; 7 of 13080 endpoints miss, by 0.002061 ns in all

Every failing path runs from a ``bcast_header`` port through its port buffer and three hold
buffers to a landing register. The port budget (608 ps) counts from the mean register arrival,
and the landing registers' clock gate feeds two buffer levels where most registers have three, so
at SS they are clocked about 40 ps before the register that stands for the mean. The same path
read at FF in a session of our own::

   24.1   slack (MET)        hold at FF, with hold3228, hold3229 (BUFx4) and hold6589 (BUFx2)

The hold buffers gave 24 ps more than hold needed at FF, and cost 112 ps at SS. The flow's hold
repair had no setup margin of its own, so it could take a path's setup down to 0 ps, and routing
then took the rest. Two changes followed:

* The hold repair at the clock tree and at global routing keeps the setup margin
  (``repair_timing -hold -setup_margin``).
* The slice's setup margin is 20 ps. On the landing paths setup and hold share a window of about
  23 ps in sign-off, which the setup margin splits, since hold repair now stops at it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route (edges)
     - flow setup / hold (ps)
     - sign-off setup / hold (ps)
   * - slice-r2-3
     - spares and soft blockage
     - 0 / 0
     - -0.9 / 9.4
     - -0.7 / 8.1
   * - slice-r2-4
     - hold repair keeps the 10 ps setup margin
     - 0 / 0
     - 11.3 / 8.7
     - 10.9 / 8.8
   * - slice-r2-5
     - setup margin 20 ps
     - 1 / 1
     - 18.2 / 3.7
     - 16.3 / 4.4
   * - slice-r2-6
     - soft blockage 10 to 26 um west of the template RAM's corner (was 10 to 19 um), placed by query
     - 0 / 0
     - 17.1 / 3.3
     - 19.1 / 3.7
   * - (trial)
     - setup margin 18 ps on slice-r2-6
     - 0 / 0
     - 14.8 / 3.3
     - 20.6 / 2.8
   * - slice-r2-7
     - the slew check below
     - 0 / 0
     - 17.1 / 3.4
     - 19.2 / 3.6

At slice-r2-5 the one overflowed edge had moved to the west end of the old blockage (x = 49 um,
y = 64 um), so the blockage now spans the whole cluster. ``clock_tree_synthesis -balance_levels``
was tried on slice-r2-4 and gave the same tree and the same figures. The trial at 18 ps shows
that a few ps of the split are placement noise, so 20 ps was kept.

Release 1.1 signed the slice off at +17.0 ps of setup and +3.9 ps of hold. Slice-r2-7 has more
setup and 0.3 ps less hold. No setting gave both, because the window on the landing paths is
set by where the landing registers are clocked against the mean. Hold stays positive, and flat
timing reads those paths from the top's launch register instead of the budget.

Slew on the scan-enable network and on long top nets
----------------------------------------------------

Slice-r2-4 passed slack and failed the slew limit::

   FAIL  electrical   11 of 13 items passed, 162 s
         fail slew/func/SS: 7 pins over; worst rebuffer198/A 0.3397 ns (at most 0.32), rebuffer222/A 0.3397 ns (at most 0.32)
         fail slew/shift/SS: 7 pins over; worst rebuffer198/A 0.3397 ns (at most 0.32), rebuffer222/A 0.3397 ns (at most 0.32)

The net (``net146``) is a branch of the scan-enable network, driven by an INVx1 with 22 fF of
load. The functional constraints hold ``scan_en`` at 0, so the flow's timer gave the net no slew
and its checks saw nothing (the router's report read 36 ps). With the case lifted the same
session read 348 ps. The check at global routing now lifts the case while it looks for nets over
a limit, and gives the driver of such a net four times its drive, besides the repeaters every
100 um that it already placed towards far loads::

   net net146 breaks a limit: 0 repeaters, driver INVx1_ASAP7_75t_R to INVx4_ASAP7_75t_R

The top then failed on one net that routing had made slower than the estimate::

   FAIL  electrical   11 of 13 items passed, 164 s
         fail slew/func/SS: 1 pins over; worst remap16501/B 0.3581 ns (at most 0.32)

``u_slice7/cfg_rdata[26]`` drives 177 um of wire to the register engine, 42 fF, which read 362 ps
after routing and less than the limit at global routing. The check now holds nets to 85% of the
320 ps limit. On the next build it found eight nets at the top, this one among them, and five in
the slice, and sign-off passed both::

   mgb_slice   PASS electrical 13 of 13, PASS slack 36 of 36; setup_slack_ns=0.019151 hold_slack_ns=0.003643
   hollow_mgb  PASS electrical 13 of 13, PASS slack 36 of 36; setup_slack_ns=0.045732 hold_slack_ns=0.004516

The top's worst hold there is a ``scan_in`` port into a slice at FF. Release 1.1 signed the top
off at +9.9 ps of hold. A top hold margin of 15 ps instead of 10 was tried once: its extra hold
buffers raised global-route overflow from 11 to 16 edges and the flow's hold fell to 2.1 ps, so
it was taken back.

What was not run
----------------

* A hold fix aimed at the ``scan_in`` and ingress input paths of the top alone.
* Any change to the landing registers' clock gate or tree, which would move the window itself.
