First placement
===============

The first run of the flow through placement, on the real RTL with four
lanes, missed the 1.176 ns clock at the SS corner in functional mode. The
worst path ran from the read pointer of the tag-mask queue through the
queue's read mux and the 96-bit tag compare into the GHASH verdict. The
second worst group was the AES round inside the lanes, at about -31 ps.

Cause and fix
-------------

The tag compare read the mask straight from the queue's output mux, so the
mux and the compare shared one cycle. The mask is now taken into a register
in the GHASH unit before the compare. Synthesis was also run against the
bare clock, where it stops a few ps past its own estimate and gives the
rest back as area (see ``synth_margin.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - After both fixes (``place_close.rst``)
   * - Worst setup slack (ps)
     - -63.4
     - +2.3
   * - TNS (ps)
     - -1060.8
     - 0
   * - Worst hold slack, SS (ps)
     - 29.4
     - 23.9
   * - Cells after synthesis
     - 68,101
     - 66,873

Report lines (SS, 5% OCV, ideal clocks, estimated wires)::

   Startpoint: u_sched.u_tm_fifo.read_ptr[0]$_SDFF_PP0_
   Endpoint: u_ghash.vd_pass$_SDFFE_PP0P_          -63.37   slack (VIOLATED)
   Startpoint: u_sched.g_lane[0].u_lane.state[45]$_DFF_P_
   Endpoint: u_sched.g_lane[0].u_lane.state[104]$_DFF_P_   -31.29   slack (VIOLATED)
   wns max -63.37
   tns max -1060.82

The run was not routed, so it has no DRC count. Its RTL was the working
tree before the GHASH fix was committed.
