Top scan ports on the east edge
===============================

The top's own chains have their scan ports on the east edge, beside the register port, where the
floorplan puts them. The functional constraints give the core-clock scan ports the copy ports'
333 ps. The top's core flops sit in the bay, 400 to 450 um from the east edge, and a buffered
wire costs about 1 ps/um in this kit at placement. A chain that ends in the bay cannot reach the
east edge within the 475 ps that the budget leaves::

   u_ingress.skid_header[70]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   80.1
   scan_out_cell_163/Y (BUFx6f_ASAP7_75t_SL)                   108.2
   ... 12 buffers along the spine ...
   output13621/Y (BUFx6f_ASAP7_75t_SL)                         563.8
                                    data required time         475.0
                                    slack (VIOLATED)           -89.0

Stitch order
------------

The chains first walked vertical strips, which start and end at the north edge. The stitch now
cuts the strips along the edge that holds the chain ports, so each chain walks away from its ports
and back. On the same netlist and floorplan the worst scan port path went from -89.0 to -67.9 ps
(runs top-1 and top-2). That is as far as the order can go, since no core flops lie near the
east edge.

Effect on the functional paths
------------------------------

The scan port paths are the most critical in the block, so they take the timing weights of global
placement. Once the register port was held at the east end, the placer left the core's read data
register in the middle of the spine band, and the read multiplexer in the bay no longer reaches
it (lines from an earlier placement of the same netlist)::

   u_reg_engine.staging_index[1]$_DFFE_PP_/QN ... OR5x1 ... 5 buffers ... done_rdata[4]/D
                                    slack (VIOLATED)          -152.2

For a trial we took the top's own scan ports out of functional timing in a scratch copy of the
constraints and placed the same netlist again (run top-5).

.. list-table::
   :header-rows: 1

   * - constraints
     - worst top scan port path (ps)
     - worst functional path (ps)
   * - committed (top-4)
     - -303.0
     - -136.5
   * - own scan ports out of functional timing (top-5)
     - not timed
     - +21.0

Open
----

* Either the functional constraints time the top's own scan ports in shift mode only (they carry
  no functional data while ``scan_en`` is low), with a written reason, or the floorplan moves them
  to the west edge beside the bay. Neither is changed here.
* The committed top constraints still name ``scan_in[160]`` and ``scan_out[160]`` as the reg_clk
  chain. With 24 chains in each slice those bits belong to slice 6, which gives the -4.5 ns figure
  of runs top-4 and top-5 on a slice port.
