RTL freeze
==========

The RTL is frozen at commit 57e03f8 (the assertions armed after three cycles of reset). From here a change to ``rtl/`` needs its reason from a report, a review or a failing test, and is made as an ECO patch in ``eco/`` if the layout is already signed off.

State at the freeze:

* The testbench's twelve runs pass on the RTL, with 99.7% of lines and 99.3% of branches covered in the slice's run (``signoff run signoff/mgb_slice.toml``).
* The mutant bars are met at both levels. The two survivors left in the slice's draw are explained in the mutant record.
* The slice passed its whole sign-off run on this RTL.
* Synthesis of this RTL gives the same netlists, byte for byte, as the commit before it, since that change touched only assertions.

Open at the freeze, with no RTL change planned for it: two-member groups rotating over the ports reach 82.2% of the ingress rate against the 8/9 bound (the testbench ``mixed`` run; the specification promises no figure here).

Release 2.0
-----------

Release 2.0 is a new layout of the base layers, so the RTL changes again after the freeze. Its one change is release 1.1's signed-off function: the release 1.1 patch (port discard in ``slice_out``, ``slice_config`` and ``mgb_slice``, and the ``DRAIN`` acknowledge in ``mgb_reg_engine``) is applied to ``rtl/`` and ``tb/`` as it was signed off in release run rel11-1, and the bench's twelve runs are those of the release 1.1 bench. The patch itself, the ECO sign-off configurations and the target that signed off release 1.0 alone have left the build. Releases 1.0 and 1.1 rebuild from their own commits (README, Building).

No other RTL line changed for release 2.0. The spare cells are added by the layout and are not in the RTL.
