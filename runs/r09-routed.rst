Run r09: first detailed route to the end of its passes
=====================================================

The run took the frozen RTL (commit ``9d47046``) from run r08's placed
database through the clock tree and stitch of commit ``845827f``, the repair
of commit ``ea13cfb`` (hold margin 5 ps), global and detailed routing, fill,
the GDS and the common views, in a build folder of its own. Synthesis,
floorplan and placement were those of run r08, whose stamps matched. The
detailed route ran at fourteen threads and was bounded with
``DRC_ITERATIONS=1`` (two passes). The machine that held the build folder
was lost while the whole sign-off run was in its first checks, so this run has no sign-off figures and its databases
are gone; the figures below were read from the stage logs while the run was
on.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree
     - 434 delay buffers to balance the groups, group means 594 to 625 ps at
       SS; port registers' clocks from 1,304 buffers on 53 branches, the
       worst 29.6 ps from the mean at SS; WNS -122.1 ps, hold -100.3 ps,
       140,797 cells
   * - scan stitch
     - 70 chains of 79 to 359 flip-flops, leaf by leaf
   * - repair after the tree (23 min)
     - scan enable: 120 slew misses mended with 256 buffers; setup -125.2 ps
       (TNS -14.7 ns), so setup repair was skipped; hold: 13,533 endpoints
       short of the 5 ps margin (18,833 short of 15 ps on the same tree in
       a trial), 14,142 buffers before the budget stopped it (RSZ-0060),
       hold WNS -99.6 to -68.2 ps, TNS -215.0 to -72.6 ns; after it setup
       -126.2 ps (TNS -14.9 ns), 161,089 cells, SLVT 1.5%
   * - global route (about 20 min)
     - no overflow, 37.16% of the resources, 2,051,082 um; WNS -176.2 ps,
       TNS -43.5 ns, hold -89.8 ps; setup repair skipped, hold repair
       skipped (7,133 endpoints short against a budget of 3,221); cell area
       34,404 um2
   * - detailed route (87 min, 29.5 GB at its peak)
     - pass 0: 76,585 violations after 39.9 min; pass 1: 20,320 after 47.4
       min; 1,717,562 um of wire, 2,046,127 vias, no antenna violation;
       19,865 DRC markers written
   * - fill, GDS, views
     - 2,189 nets renamed apart from instances; GDS streamed with no error;
       SPEF, netlist, LEF and SDC written
   * - sign-off and own checks
     - started; ``fourstate`` passed on RTL and netlist and the scan-shift
       trace passed (70 chains, 24,839 flip-flops on chains, longest 359)
       before the machine was lost

Findings
--------

- Detailed routing converges, but slowly at this density: the second pass
  removed three quarters of the first pass's violations. Of the 20,320 left,
  M2 holds 10,472 (end-of-line keep-out 6,795, end-of-line 1,453, shorts
  1,232, recheck 606, spacing 386), M3 3,650 (spacing 1,924, end-of-line
  keep-out 1,170, shorts 556), M4 2,677 (end-of-line keep-out 2,083, shorts
  594), and the cuts V3 537 and V4 359 (cut spacing). M2 is crowded from
  pin access of the hold buffers and the dense cell rows.
- The hold margin of 5 ps left fewer endpoints for the repair (13,533
  against 18,833) and a better repair (WNS -68.2 against -99.6 ps before
  it) for about as many buffers: the budget still binds.
- Setup went from -126 ps after the repair to -176 ps at global route; its
  paths were not read before the machine was lost.

Planned fixes
-------------

- Run the next full pass from synthesis with the synthesis of commit
  ``c5b0e6c`` (register names kept) and let detailed routing run more
  passes; read the violations by layer on its result.
- Hold and setup as in run r08's record: the clock-gate enables, and the
  5% OCV on about 600 ps of insertion at SS.
