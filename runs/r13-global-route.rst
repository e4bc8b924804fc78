Run r13: the flow with the tree's review fixes and two global-route rounds
==========================================================================

Run r13 took commit ``d7cfeb2`` to global route at eight threads. It
differs from run r12 in the final grid (M5 straps at pitch 5.376 on M5
tracks, rail via stacks' M3 and M4 pads on the routing tracks), the tree
stage's review fixes (port registers aimed at 20 ps, corrected when beyond
it at one corner and on the same side at the other, the stage stopped above
30 ps), and the global route's second repair round. Its technology set-up,
synthesis, floorplan and scan flip-flops are run r12's, whose stamps matched
this commit's inputs, so the run started at the grid.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Figures from the stage's log
   * - grid
     - 2
     - every supply pin connected
   * - global placement
     - 5
     - \-
   * - detailed placement and repair
     - 12
     - setup +34.6 ps at the 40 ps margin, hold -8.6 ps, 136,046 cells,
       SLVT 2.6%
   * - clock tree
     - 5
     - 2,245 gate copies, 2,390 gated and 242 ungated leaves, 293 enable
       buffers, trunk of 5 buffers over 142 um; setup -83.2 ps, hold
       -68.1 ps; port registers within 19.5 ps at SS and 18.1 ps at FF on
       the global route of the clock nets
   * - scan stitch
     - 3
     - 70 chains of 79 to 361 flip-flops
   * - repair after the tree
     - 23
     - setup -84.1 to +22.3 ps (2,261 cells resized, 2,168 of them to
       SLVT), then 7,825 hold buffers: setup +22.2 ps, hold +3.1 ps,
       147,802 cells, SLVT 3.8%
   * - global route and two repair rounds
     - 45, failed
     - no overflow, 35.70% of the resources; routed -221.2 ps, TNS
       -1.8 ns, hold -12.4 ps; first round's setup repair -50.0 ps on 5
       endpoints (1,010 cells resized, 994 of them to SLVT), then 1,300 hold
       buffers; the reroute that ends the round stopped with GRT-0116

Figures before global route are with placement parasitics.

The tree stage's port lines::

    cts: round 1, routed clock estimate, SS port registers at most +29.8 ps from the mean (tx_out\[8\]$_DFF_P_)
    cts: round 1, routed clock estimate, FF port registers at most +30.1 ps from the mean (tx_out\[8\]$_DFF_P_)
    cts: port clocks round 1, 25 leaves and branches changed
    cts: round 2, routed clock estimate, SS port registers at most -19.5 ps from the mean (tx_out\[570\]$_DFF_P_)
    cts: round 2, routed clock estimate, FF port registers at most +18.1 ps from the mean (beat_data\[200\]$_DFFE_PP_)

Global route
------------

The first global route ended without overflow (35.70% of the resources),
at -221.2 ps, as in run r12. The first round's setup repair left -50.0 ps on
five endpoints of the resolver (``gen_group[1]`` ``work_bits[84]`` and its
neighbours), against -12.0 ps on one endpoint in run r12. Hold repair then
took 227 endpoints short and 997 within its 5 ps margin, and its first
iterations, at the control queue's SRAM write-data pins, took about 20 s
each. It inserted 1,300 buffers. The reroute that ends the round then
stopped the stage::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: route_global.tcl, 57 GRT-0116

So the second round, which repaired run r12's rerouted design to +20.4 ps
on that run's database, never ran here, and the stage kept no database and
no report of where the congestion lay. The stage now keeps its database as
``route/global-failed.odb`` and names the round when a reroute fails, so
that the next run shows the place. Run r12's global route, with the first
grid version, had rerouted after 825 hold buffers without overflow.
Whether the final grid, the hold buffers at the SRAM pins or both crowd the
reroute was not found in this session.

What was not run
----------------

- The global route stage failed in its first round, so detailed routing,
  the routed repair stage, fill, GDS, views, the sign-off command and the
  own checks were not run on this run.
- The clock tree's figures other than the port registers were not measured
  on this run; run r12's tree, built by the same builder settings, met every
  figure of the plan.
