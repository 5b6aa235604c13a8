Ingress flow control check
==========================

The interface lets ``in_ready`` fall only for reset, ``CTRL.ENABLE`` at 0, a table access, a
drain marker, or a slice without buffer space. The specification (Flow control, Slice space) now
defines buffer space as the count behind ``slice_space`` over the slice's five places, and lists
the reasons as rules. We added a testbench check of those rules to every run of the top bench.
Run ``mixed`` takes 82.2% of the headers against a bound of 88.9%, and the question was whether
the flags stall the lookup while places are free.

The check
---------

Sign-off's design check rejects a bench that reaches inside the block. A trial line that read
``dut.u_slice0.landing_valid`` failed it with::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/hollow_mgb_tb.sv:95 dut.u_slice0

The bench therefore counts the places itself from the port transfers. The reference model follows
every taken header through the ingress entries, the lookup stages, the launch register and, in
each slice, the landing register, head stage, buffer, walk, template and rewrite stages and the
output register with its skid entry. It applies the specification's count to give each slice's
flag. In every cycle the bench checks that:

* ``in_ready`` is low only in reset, with ``CTRL.ENABLE`` at 0 or being written, or with the
  counted ingress skid entry full, which needs a slice whose count left no place in the cycle
  before,
* ``in_ready`` is not high while the counted skid entry is full,
* every ``copyK_valid`` is what the count gives, so the counted departures match the block's.

A firing is reported with ``$error``, the cycle, and the places (landing/head/buffer), flag and
held count of every slice over the six cycles before, and the run ends with ``BENCH FAIL``. A
table access or a drain write holds the lookup or the walk at a cycle that the bench cannot
know, so the count stops when such an access starts. It starts again from an empty block once
no copy is outstanding, no header has been taken for 24 cycles and no such access for 32.

Results
-------

Sign-off bench (``signoff run signoff/hollow_mgb.toml --only lock,design,bench -j 4``), seed 1,
the lines that each run prints:

.. list-table::
   :header-rows: 1

   * - run
     - ``in_ready`` low
     - enable or reset
     - slice space
     - table access or drain, not timed
     - no stated reason
     - cycles counted
   * - ``line_rate``
     - 30,551
     - 30,551
     - 0
     - 0
     - 0
     - 5,629
   * - ``latency``
     - 51,799
     - 51,799
     - 0
     - 0
     - 0
     - 6,206
   * - ``workload``
     - 70,095
     - 53,600
     - 16,495
     - 0
     - 0
     - 21,632
   * - ``backpressure``
     - 126,072
     - 115,597
     - 10,475
     - 0
     - 0
     - 15,245
   * - ``table_traffic``
     - 140,828
     - 91,775
     - 123
     - 48,930
     - 0
     - 4,380
   * - ``table_update``
     - 163,802
     - 163,444
     - 177
     - 181
     - 0
     - 12,963
   * - ``long_chain``
     - 84,812
     - 84,812
     - 0
     - 0
     - 0
     - 6,122
   * - ``mixed``
     - 44,226
     - 43,996
     - 230
     - 0
     - 0
     - 5,545
   * - ``reset_traffic``
     - 48,489
     - 38,487
     - 4,174
     - 5,828
     - 0
     - 13,358
   * - ``reset_min``
     - 45,055
     - 35,880
     - 758
     - 8,417
     - 0
     - 7,953
   * - ``reset_handshake``
     - 79,504
     - 79,458
     - 46
     - 0
     - 0
     - 5,325
   * - ``drain``
     - 35,916
     - 34,272
     - 453
     - 1,191
     - 0
     - 6,152

Most of the low cycles fall while the tables load with ``CTRL.ENABLE`` at 0. The count stayed in
step with ``in_ready`` and all eight copy ports in every counted cycle of the 12 runs, in both
simulators. The check never fired, so the RTL stalls only where the specification's count leaves
a slice without a place.

.. list-table::
   :header-rows: 1

   * - figure
     - before (8dcc4bb)
     - after
   * - sign-off bench
     - 12 of 12 runs pass
     - 12 of 12 runs pass (``PASS bench 16 of 16 items``)
   * - ``mixed``, rotating pairs
     - 82.24 headers per 100 cycles
     - 82.24, no firing
   * - wall time of the 12 runs
     - 12.6 s
     - 11.6 s

The check fails on a bad input
------------------------------

In a scratch copy of the RTL, ``slice_buffer`` held ``slice_space`` low for 4 cycles in every
512, whatever the count, and its own flag assertion was commented out. With the simulator,
``line_rate`` reported at the first such stall::

   ingress flow control: cycle 30721 (25591010): in_ready low with no stated reason, ingress skid
   empty, launch 1, slices 0:1/1/0 flag 1 1:1/1/0 flag 1 2:1/1/0 flag 1 3:1/1/0 flag 1 ...
   flow control: in_ready low in 30567 cycles: 30551 enable or reset, 0 slice space, 12 table
   access or drain, 4 with no stated reason
   BENCH FAIL with 10 errors

In ``mixed`` the first firing came inside the rotating phase, where no other check of the bench
judges the ingress rate. The forced flag kept the lookup stalled one cycle after the last slice
had counted a free place::

   44547 0 0 0  0:0/0/2 1 3 1:0/0/2 1 3 2:0/0/1 1 2 3:0/0/1 1 2 ...
   44548 0 0 1  0:0/0/1 1 1 1:0/0/1 1 2 2:0/0/1 1 2 3:0/0/0 1 1 ...

The committed RTL was not changed.

Run mixed
---------

A cycle trace of the count, taken with the simulator in a scratch copy of the bench, shows the
rotating phase settle after 19 headers into a period of 17 cycles: 14 headers at one per cycle, then
3 cycles with ``in_ready`` low. The three stalls come from three slices in turn, each with 4 places
held and its flag low for one cycle::

   cycle  in_ready  slices 2, 3, 4 (landing/head/buffer, flag, held)
   44238  1         2:1/1/2 0 4   3:1/1/1 1 3   4:1/1/1 1 3
   44239  0         2:1/1/2 1 4   3:1/1/2 0 4   4:1/1/1 1 3
   44240  0         2:0/1/2 1 3   3:0/1/2 1 4   4:0/1/2 0 4
   44241  0         2:0/0/2 1 3   3:0/0/2 1 2   4:0/0/2 1 3

The specification (Flow control, Ingress rate with rotating two-member groups) derives the period
from the count: 8 + 6 = 14 headers per period and 14 / 17 = 82.4%. Over the run's window (headers
40 to 679, taken at cycles 44147 and 44924) the same period gives 639 / 777 = 82.24%, the run's
own figure. The rate is the count's, applied to this workload. The count does not foresee the
departures after the coming edge, so in cycle 44238 slice 2 held 4 places and its walk took a
header at each of the next two edges. The header that the stall held back would have found a
place there.

Open
----

* Cycles with ``in_ready`` low inside a table access or drain write are accepted without timing
  (48,930 in ``table_traffic``, 8,417 in ``reset_min``). Traffic in those stretches is not
  counted.
* The flags are not visible at the ports. A flag that is low while no header waits costs no
  transfer and goes unseen until one does.
* Each run was made with seed 1 only. Gate simulation, coverage and mutants were not run here.
* Whether the count should foresee the walk's departures, which would raise run ``mixed`` toward
  8/9, is a design question and is not changed here.
