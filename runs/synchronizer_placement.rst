Synchronizer placement
======================

The top has four two-flop synchronizers: the core and register reset synchronizers, the register
request synchronizer on ``core_clk`` and the done synchronizer on ``reg_clk``. The slice has none,
since its reset arrives synchronous. Until run top-11 nothing held a synchronizer's stages
together. Each first stage was a ``DFFHQNx1`` with only an inverted output, so synthesis put an
inverter between the stages, and the placer moved each flop toward its own loads. In the placed
top-11 the core reset synchronizer's first stage stood by the ``core_rst_n`` pin and its second
at the spine centre::

   u_reset.u_core_sync.u_sync.first_stage$_DFF_P_ DFFHQNx1_ASAP7_75t_R  + PLACED ( 14958 214380 ) N
   u_reset.u_core_sync.u_sync.q$_DFF_P_           DFFHQNx1_ASAP7_75t_SL + PLACED ( 218484 134190 ) FS

Fix
---

The floorplan now finds every synchronizer by query, by its first stage and the one flop that
stage drives. It gives the first stage a flop with a true output (``DFFHQx4``), so the inverter
goes and the stages are joined by wire alone. It places both stages side by side in one row and
holds them there. The register port's synchronizers stand inside the register port region at the
east end, and the core reset synchronizer at the centre of the spine band, where its loads fan out.
The joining net is kept from repair, and the scan swap keeps their places and leaves the first
stages off the chains. The specification bounds the stages' cell centres to 5 um apart, with
nothing on the joining net but the two pins.

The floorplan check measures every synchronizer at the floorplan, after placement and on the
routed layout, and fails above the bound or with any other pin on the joining net. Given the
placed top with the core reset synchronizer's second stage moved 20 um
(``tests/cases/synchronizer_apart.tcl``, in ``make check-cases``), it failed::

   FAIL synchronizer u_reset.u_core_sync.u_sync.first_stage$_DFF_P_ stages 21.215 um apart (bound 5.0), joining net of 2 pins, wire only: 1

Results
-------

.. list-table::
   :header-rows: 1

   * - synchronizer
     - top-11, placed (um apart, Manhattan)
     - top-12, placed
   * - core reset
     - 283.7, inverter between
     - 1.215
   * - register reset
     - 2.8, inverter between
     - 1.215
   * - register request
     - 2.9, inverter between
     - 1.35
   * - done
     - 2.4, inverter between
     - 1.35

The request and done synchronizers' second stages are scan flops, which are wider. Run top-12
routed with setup +51.6 ps at SS and hold +6.0 ps at FF in the flow's own report, with no DRC
violation. Its global route left 10 edges over the adjusted capacity (run record Top global-route
overflow). The slice (slice-9) is unchanged by this, and its layout at eight threads equals
slice-8's figures.
