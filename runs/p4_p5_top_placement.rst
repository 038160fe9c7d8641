Top placement and global route, runs P4 and P5
==============================================

P4 (commit c706bc5) placed the top on the L-shaped 6,650 x 3,720 um die derived from the new slice outline, with the
slice as the abstract and timing views of its placed database. The first attempt stopped in the power grid, because a
rail just under the notch's south edge had no stripe above it:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (3999.8400, 2037.2000) - (6630.7200, 2052.7600) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Rows now stop one row short of the notch. The next attempt stopped in legalization (``DPL-0036``) on one register that
global placement had left 220 um inside ``u_slice0``; the legalizer may now move a cell up to 500 um. P4 then placed
and routed globally without overflow, and the check of the floorplan passed every item (pins by interface and edge,
channels of 39.6 and 39.7 um, the notch, all 21 chains through their retiming registers, routing layers).

Its worst path came from ``beam_ready``, which has a 5.1 ns input budget, through the output handshake into the FRAMES
counter (-8.0 ns). The beam unit now registers the last-beat event before the counter. Placed again, the top read
-3.16 ns on paths from the frame bookkeeping into the beam unit's read address and inside the beam datapath. Those
paths were long nets left on ``sg13g2_buf_1`` fanout trees with slews up to 2.2 ns, not deep logic: a sizing and
buffering pass on the legal placement brought them to +0.02 ns with 60 resized cells and 3 buffers. P5 (commit
742e495) makes that pass the last step of placement at both levels (``flow/common/place_repair.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - WNS (ns)
     - TNS (ns)
     - Hold (ns), before repair
     - Global route overflow
   * - P4
     - top
     - -8.000
     - -101.21
     - -0.588
     - 0
   * - P5
     - slice
     - +0.091
     - 0.00
     - -0.601
     -
   * - P5
     - top
     - -0.084
     - -0.24
     - -0.478
     - 0

In P5 the row channel above ``u_slice2`` carries 24 nets on Metal3 and 19 on Metal5, of 94 tracks each, and the
global route uses 10% of the top's routing resources. Both levels are within the -0.57 ns allowed at placement. The
layout picture is ``figeac_bf_p5_place.png``.

Not judged here: clock trees at the top, hold (repaired only after the tree), paths inside the slices at the top level,
and the SRAM clock offset.
