Run r40: the final RTL with the reset pin crossings, from an empty build folder
===============================================================================

Run r40 lays out the RTL of ``884ba4c``, in which each clock domain
synchronizes the other's reset pin so that the reset status handshake
settles in a four-state simulation whichever domain leaves reset first. It is
``make -k -j3 signoff NUM_THREADS=14 SIGNOFF_ARGS=--record`` in a fresh clone
with an empty build folder, started at 15:34 on ``2391bcc``. The run had
reached the clock tree when the placed database showed the new crossing of
``ring_rst_n`` into the ``clk`` domain about 1.1 ns short: the crossing bound
of 1.0 ns counted the pin's 2.0 ns input delay on ``ring_clk``
(``place_detail: setup WNS -1062.7 ps``). The run was stopped, the clone
brought to ``8a769a0``, which bounds that path to the ring ports' outside
share plus one ``clk`` period, and ``make`` started again at 16:07. The stamps
hash every input's content, so synthesis, scan insertion and the grid were
kept, and every stage from the floorplan on ran with the new constraints.
Before each later stage read them, the clone was brought to ``c838f21`` (the
swap stage also moves launching registers to SLVT) and to ``c5d7101`` (the
two reset pin crossings listed in the sign-off configuration). Fourteen
threads rather than twelve, so no figure after synthesis can be compared
with run r35's exactly.

The session ended before the detailed route converged, so this run has no
extracted figure, GDS or sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Run r40
     - Run r35
   * - synthesis
     - 15:40
     - 117,828 cells, 24,949 flip-flops (five more: the two new
       synchronizers and the held copy of the ring reset)
     - 117,650 cells, 24,944 flip-flops
   * - floorplan, global and detailed placement
     - 16:28
     - +28.9 ps, hold -8.4 ps, 135,532 cells
     - +36.4 ps, hold -8.5 ps, 135,402 cells
   * - clock tree, stitch, repair after the tree
     - 17:14
     - built -83.6 ps, stitched -79.6 ps; +37.3 ps, hold -1.7 ps,
       148,921 cells (34 minutes for the repair)
     - stitched -87.9 ps; +24.4 ps, hold -1.1 ps, 148,388 cells
   * - global route
     - 17:57
     - rounds -11.2 and +6.7 ps; stage end -4.9 ps, TNS -7.1 ps, hold
       -4.8 ps, 149,205 cells
     - rounds -7.6 and +10.8 ps; stage end -0.8 ps, hold -10.6 ps
   * - detailed route
     - not ended
     - 22,337 markers after the second pass, 426 / 264 / 192 / 157 / 144
       / 141 / 139 / 107 after the seventh to fourteenth, ten to twenty
       minutes a pass at the end; still running at the session's end
     - clean after fifteen passes, 1 h 8 min

The thirteenth pass left 139 markers and the fourteenth 107, most of them shorts and end-of-line
spacing on M2 (25 and 16), where run r35's route was down to 14. The later
passes of the router change their rip-up costs, and run r35 went from 77 to
0 in its last five, so the slow passes here do not yet show that the route
fails. They do show that a run from an empty build folder to the sign-off
no longer fits in a working day at this rate.

Not run
-------

``route-eco`` with the register swaps of ``c838f21`` (tried only on the placed
database of the first start, where at a 60 ps threshold it moved 45
registers and kept hold through each at 11.1 ps or more), ``route-patch``,
``route-mend``, ``route-trim``, the GDS, the views, the sign-off command and
the own checks on the final database.
