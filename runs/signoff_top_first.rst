Top sign-off, first pass
========================

The whole sign-off run of ``hollow_mgb`` on its routed layout (flow run top-10, with the top's scan chains on the west edge and the 6.25 um M8 and M9 mesh) passed 28 checks and failed one, ``levels``. It ran beside the slice's own whole run, which ended in SIGNOFF PASS on the same slice GDS and RTL. The top judged ``levels`` at its start, before the slice's run had ended, and found no passing run. A run of ``--only levels`` afterwards reads "build/signoff/mgb_slice/report.json says PASS". The next whole run of the top starts after the slice's has ended.

An earlier whole run on the previous layout had failed ``sdc`` (a zero func budget on the scan ports), ``ir`` (4.0% at the MLID RAM and 4.6% at the slices under the spine with one strap pair per bump line) and ``levels`` (the slice's run then predated the last bench change). The IR record and the design review table give the fixes.

Figures: setup +55.5 ps at SS, hold +11.1 ps at FF, IR 0.99% of the supply at virus power (not a valid figure: the slice's run that the top reads for each slice's power had not recorded its GDS, so every slice counted at 0 mW), clock latency 394 ps at SS, skew 23 ps at the top's registers, 11,918 synthesized cells, no router or DRC violation.

Verdicts, as printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 147 s
   PASS  parasitics   3 of 3 items passed, 268 s
   PASS  electrical   13 of 13 items passed, 268 s
   PASS  slack        36 of 36 items passed, 270 s
   PASS  corners      11 of 11 items passed, 270 s
   PASS  crossings    7 of 7 items passed, 291 s
   PASS  macros       15 of 15 items passed, 307 s
   PASS  rtl          6 of 6 items passed, 307 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  coverage     3 of 3 items passed, 454 s
   PASS  bench        16 of 16 items passed, 476 s
   PASS  exceptions   3 of 3 items passed, 563 s
   PASS  clocks       16 of 16 items passed, 563 s
   PASS  constrained  19 of 19 items passed, 564 s
   PASS  sdc          21 of 21 items passed, 572 s
   PASS  routing      5 of 5 items passed, 591 s
   PASS  power        4 of 4 items passed, 642 s
   PASS  gatesim      24 of 24 items passed, 693 s
   PASS  ir           2 of 2 items passed, 889 s
   PASS  mutants      2 of 2 items passed, 1663 s
   PASS  drc          3 of 3 items passed, 1991 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hollow_mgb (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

After this run the top's M8 and M9 mesh was made denser (flow run top-11). With each slice's power counted, sign-off's power and IR run reads 1.271% on VDD and 1.176% on VSS against 1.6%, and its slack run gives +54.4 ps setup and +1.4 ps hold. The whole run has not been repeated on top-11.
