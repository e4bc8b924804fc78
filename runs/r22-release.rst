Run r22: the release run
========================

Run r22 is ``make -k -j3 signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` in
a fresh clone of commit ``7584ec4`` with an empty build folder, on this
machine with nothing else of the flow running beside it but the trial runs
r23 (three threads, from its stitched database) and r24 (three threads, from
its routed database). Later commits on main change documents and run records
only, so its stages are those of the release commit.

An earlier release run, r21 (commit ``39e72df``, the same flow, ten
threads), reached the second repair round of its global route with figures
equal to run r22's below; the machine was then replaced and its build folder
and log were lost.

Stage times
-----------

From the log's time stamps, at twelve threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Result
   * - technology set-up
     - 13:29:23
     - 13:29:44
     -
   * - synthesis
     - 13:29:44
     - 13:32:01
     -
   * - floorplan, scan flip-flops, power grid
     - 13:32:01
     - 13:34:16
     -
   * - global placement
     - 13:34:16
     - 13:36:49
     -
   * - detailed placement and its repair
     - 13:36:49
     - 13:45:45
     - +34.6 ps, hold -8.6 ps, 136,046 cells
   * - clock tree
     - 13:45:45
     - 13:49:20
     - 145 gates, 2,245 copies, trunk of five buffers over 141.8 um; port
       registers within 19.5 ps (SS) and 18.1 ps (FF) of the mean on the
       routed clock estimate
   * - scan stitch
     - 13:49:20
     - 13:51:55
     -
   * - repair after the tree
     - 13:51:55
     - 14:08:08
     - stitched -84.1 ps, hold -68.1 ps on 139,975 cells; repaired +22.2
       ps, hold +3.1 ps (2,029 endpoints short before), 147,800 cells
   * - global route and two repair rounds
     - 14:08:09
     - 15:59:45
     - first route -174.8 ps, TNS -1.89 ns, hold -12.6 ps; round 1: -2.0
       ps on one endpoint, 194 endpoints short of hold, rerouted -87.1 ps;
       round 2: +10.5 ps, 17 short of hold, rerouted -136.6 ps, TNS -1.76
       ns, hold -2.4 ps; with the track-fill estimate -142.1 ps, TNS -1.80
       ns, hold -3.6 ps; 149,272 cells
   * - detailed route
     - 15:59:45
     - 16:53:39
     - seven passes (0 to 6): 64,981 / 16,274 / 14,925 / 991 / 158 / 33 /
       0 violations, 48 min 38 s of routing, peak 27.5 GB; 0 antenna
       violations, 0 markers
   * - repair on the routed design
     - 16:53:39
     - 17:04:57
     - extracted -140.4 ps, TNS -3.71 ns, hold -11.2 ps; SLVT swaps to
       -90.3 ps on 34 endpoints, TNS -1.10 ns; 432 cells slowed for hold in
       six rounds, -7.2 ps on 54 endpoints; 631 cells swapped, none added
   * - fill, final database, GDS
     - 17:04:57
     - 17:05:42
     -
   * - views, sign-off command and own checks
     - 17:05:42
     - 18:18:26
     - SIGNOFF FAIL (72 minutes at ``-j 12``); own checks as below

From an empty build folder to the command's verdict took 4 hours 49
minutes. The global route (111 minutes) and the detailed route (54) are
most of it; the repair rounds of the global route run on about one core.

Sign-off
--------

``SIGNOFF FAIL fetlar_qfp (not signed off): 24 passed; failed: drc; open:
slack, electrical``. The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup -87.5 ps at SS on 39 of 53,786 endpoints, TNS -1.08 ns, the
       worst from ``u_resolver.state_position[17]`` to ``event_stall_full``;
       hold -6.1 ps at FF on 32 endpoints in both modes, the worst a scan
       link from ``gen_slot[0].u_slot.issue_data[157]`` to
       ``issue_data[221]``
   * - ``electrical``
     - 2,122 pins over the 320 ps slew limit at SS (worst 596.5 ps), 374 at
       TT and 346 at FF (worst the resolver clock gates' SE pins, 504.9 and
       517.0 ps); 5 to 7 pins over the 23.04 fF capacitance limit (worst
       30.2 fF at FF); the same counts in shift mode
   * - ``drc``
     - one rule beyond those that stock blocks break: two M6.W.3 markers
       ("M6 vertical width may not be an even integer multiple of its
       minimum width") at (208.59, 156.75) and (208.84, 156.75) um, the two
       ends of a 0.19 um M6 piece of the trunk net
       ``clknet_2_3_0_clock_trunk_4``, drawn at the trunk rule's 64 nm, twice
       M6's minimum; 95,097 markers in 14 rules that stock blocks break, not
       judged; the deck ran on 140 of 696 windows
   * - ``routing``, ``lvs``
     - pass
   * - ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``corners``
     - pass
   * - ``ir``
     - pass: VDD 1.84%, VSS 2.74%
   * - logic, bench, coverage, mutants
     - pass: 99.9% lines, 99.6% branches, 93.3% of mutants and 95.0% in
       control logic caught

The routed repair's own extraction gave -90.3 ps, the command -87.5 ps.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock-check``
     - pass: port registers within 26.2 ps of the mean at SS and 25.5 ps at
       FF; ``clk`` insertion 404.1 to 475.3 ps at SS (skew 71.2 ps), 264.7
       to 323.8 ps at FF (59.1 ps)
   * - ``scan-shift``
     - pass: 70 chains, 26,163 bits
   * - ``slvt-share``
     - pass: 4.19% of 141,463 placed cells
   * - ``fourstate``
     - pass on RTL and netlist, 300 samples each
   * - floorplan check on the final database
     - pass
   * - ``rc-correlation``
     - fail: 16,677 of 23,469 nets (71.1%) within 10%, total -1.06%
   * - ``stage-margins``
     - fail: 40, 40 and 20 ps held on 17.5%, 41.9% and 71.3% of the 1,000
       worst endpoints (extracted worst -87.5 ps)
   * - ``make views-read`` (after the run)
     - all nine reads pass: the abstract and each corner's model in a top of
       two blocks, the netlist with each mode's SDC and each corner's SPEF
       in sta

The layout picture of the final database is ``r22-final.png``.
