Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) in functional mode, hold at the fast corner. A dash is a
figure that the run did not reach. ``signoff.csv`` holds the sign-off
command's main figures; ``signoff run --record`` wrote it, in run r33 (run r22's figures are in ``r22-release.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - ``8a1cf27``
     - synthesis, ``SLOTS`` 3 to 5
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15,518 (``SLOTS`` 3)
     - r01-slots.rst
   * - r02
     - before ``bb45b50``
     - detailed placement, failed
     - -992 (before legalization)
     - -1,173
     - \-
     - \-
     - \-
     - 21,652 with scan
     - r02-first-placement.rst
   * - r03
     - ``bb45b50``
     - detailed placement, legal
     - -590
     - -623
     - -8.4 (before the clock tree)
     - \-
     - \-
     - 30,075 with buffers
     - r03-legal-placement.rst
   * - r04
     - ``bb45b50``
     - clock tree built, repair stopped
     - -716
     - -898
     - -208
     - \-
     - \-
     - \-
     - r04-clock-tree.rst
   * - r05
     - ``dbd4089``, ``038b113``
     - detailed placement (two runs)
     - -70.3, -293.4
     - -8.4, -192.9
     - -8.7 (before the clock tree)
     - \-
     - \-
     - 27,321 and 27,219 after synthesis
     - r05-chain-stage.rst
   * - r06
     - ``2650ff9`` (RTL), flow of ``c40cccb``
     - global route (first full pass)
     - -521.2
     - -446.9
     - -182.6
     - 0
     - \-
     - 25,238 after synthesis
     - r06-first-full-pass.rst
   * - r07
     - ``bcb819d``, flow of ``dcd945d``
     - detailed placement, frozen RTL
     - +27.4
     - 0.0
     - -8.5 (before the clock tree)
     - \-
     - \-
     - 27,231 after synthesis
     - r07-frozen-rtl-placement.rst
   * - r08
     - ``9d47046`` (RTL), flow of ``87f0073`` to ``bb238ed``
     - detailed route, stopped in its second pass (full pass)
     - -132.6 after the tree, -211.2 at global route
     - -16.0, -46.4
     - -151.3 after the tree
     - 0
     - 73,818 after the first pass
     - 33,909 after the tree (53%)
     - r08-second-full-pass.rst
   * - r09
     - ``9d47046`` (RTL), flow of ``ea13cfb``
     - detailed route, two passes; sign-off cut off with the machine
     - -126.2 after the tree, -176.2 at global route
     - -14.9, -43.5
     - -68.2 after the tree
     - 0
     - 20,320 after two passes
     - 34,404 at global route
     - r09-routed.rst
   * - r10
     - ``abe5eb9``
     - GDS, views, whole sign-off and own checks
     - -270.5 (sign-off)
     - -95.8
     - -81.6 (sign-off)
     - 0
     - 20,742 after two passes; 966 shorts
     - 33,927 at global route
     - r10-whole-signoff.rst
   * - r11
     - ``3b693d5`` (tree), on r10's placement
     - clock tree trials t1 to t9, before the stitch
     - -47.0 after the tree (t9)
     - -2.9
     - -75.2 after the tree, 1,593 endpoints short at FF
     - \-
     - \-
     - \-
     - r11-clock-tree.rst
   * - r12
     - ``688984e`` (RTL ``107a90a``)
     - detailed route, clean after nine passes; not extracted
     - +29.2 placed, +20.3 after the tree and repair, -228.2 at global route
     - -3.2 at global route
     - +0.2 after the tree, -1.0 at global route
     - 0
     - 68,562 after the first pass, 18,216 after the second, 0 after the ninth
     - 33,455 at global route
     - r12-routed.rst
   * - r13
     - ``d7cfeb2``
     - global route, failed in its first repair round's reroute (GRT-0116)
     - +34.6 placed, +22.2 after the tree and repair, -221.2 routed, -50.0 after the first round's setup repair
     - -1.8 routed
     - +3.1 after the tree, -12.4 routed
     - 0 at the first route; congestion at the reroute
     - \-
     - \-
     - r13-global-route.rst
   * - r14
     - ``72f9fe0`` to global and detailed route, ``bd7c3b9`` for the routed repair, fill and GDS
     - GDS and the sign-off command
     - -190.2 at global route, -164.0 extracted, -154.7 (sign-off)
     - -1.8 at global route, -0.94 (sign-off)
     - -5.2 (sign-off)
     - 0
     - 66,050 after the first pass, 0 after the tenth; DRC deck: 6 rules beyond stock blocks
     - 33,489 at global route
     - r14-routed.rst
   * - r15
     - ``fecbdcc``
     - global route, full routes ranked by the repaired timing
     - -172.5
     - -1.24
     - +0.5
     - 0
     - \-
     - 33,489
     - r15-global-route.rst
   * - r16
     - ``c770004``
     - global route, full routes ranked by the rerouted timing
     - -172.5
     - -1.24
     - +0.5
     - 0
     - \-
     - 33,489
     - r15-global-route.rst
   * - r18
     - ``87d40b2``, on run r14's detailed route and swaps
     - routed repair, fill and GDS again; the command's routing, drc and lvs
     - \- (run r14's swaps)
     - \-
     - \-
     - \-
     - routing check 0; DRC deck: no rule beyond stock blocks; LVS: no open, no short
     - 33,489 at global route (run r14's)
     - r18-routed-repair-extraction.rst
   * - r17
     - ``aa09e84``, brought to ``5077cd9`` before its global route
     - a clean-checkout ``make signoff``, cut off during the global route's first hold repair
     - -174.8 at the first global route
     - -1.89 at the first global route
     - -12.6 at the first global route
     - \-
     - \-
     - \-
     - r17-clean-checkout.rst
   * - r19
     - ``76d72cd``
     - global route with ``repair_design`` on the first route's wires, stopped after 14 minutes
     - -158.5 at the first global route (four threads)
     - \-
     - \-
     - \-
     - \-
     - \-
     - r19-global-route-repair-design.rst
   * - r20
     - branch, lost with the machine
     - repair after the tree on scaled wires, cut off in the global route's first round
     - -209.0 at the first global route (four threads)
     - -1.19 at the first global route
     - -16.4 at the first global route
     - \-
     - \-
     - \-
     - r20-scaled-repair.rst
   * - r21
     - ``39e72df``
     - a clean-checkout ``make signoff``, cut off by a machine replacement in the global route
     - -174.8 at the first global route
     - -1.89 at the first global route
     - -12.6 at the first global route
     - \-
     - \-
     - \-
     - r22-release.rst
   * - r22
     - ``7584ec4``, release 1.0
     - a clean-checkout ``make signoff`` at twelve threads: SIGNOFF FAIL, failed drc, open slack and electrical
     - -87.5 (global route -142.1)
     - -1.08
     - -6.1
     - 0
     - router clean after seven passes; deck: two M6.W.3 markers on the clock trunk
     - 22,469
     - r22-release.rst
   * - r23
     - branch ``scaled`` on ``7584ec4``
     - repair after the tree on signal wires scaled by 1.5, to the end of the global route (three threads)
     - -50.2 at global route
     - -0.12 at global route
     - -3.7 at global route
     - 0
     - \-
     - \-
     - r20-scaled-repair.rst
   * - r24
     - branch ``eco`` on ``7584ec4``, on run r22's routed database
     - buffered repair on the routed design; its detailed route stopped for memory in the first pass, result not known
     - +0.6 on the estimate before routing
     - \-
     - +5.0 on the estimate before routing
     - \-
     - \-
     - \-
     - r24-buffered-eco.rst
   * - r25
     - branch ``eco`` on ``7584ec4``, on run r24's saved database
     - detailed route of the buffered repair, trunk at 96 nm; stopped in its third pass by DRT-1231 on pins of untouched registers
     - \-
     - \-
     - \-
     - \-
     - 1,241 router violations after the second pass
     - \-
     - r25-buffered-eco-route.rst
   * - r26
     - ``022328c``, restarted from run r22's databases up to the global route
     - ``make signoff`` at twelve threads with the buffered routed repair stage: SIGNOFF FAIL, drc clean but for its stale pending row, open slack and electrical
     - -307.4 (swaps -88.3)
     - -6.54
     - -0.3
     - 0
     - router clean after eight passes in both routes; deck: no marker beyond the stock rules
     - 22,696
     - r26-buffered-repair.rst
   * - r27
     - branch ``fitted`` on ``022328c``
     - repair after the tree on wires scaled by the extraction fit (R 1.6, C 1.05), to the first repair round of the global route (three threads), where its process ended without an error
     - -97.3 at the first global route
     - -0.62 at the first global route
     - -12.1 at the first global route
     - \-
     - \-
     - \-
     - r27-fitted-scale.rst
   * - t28
     - ``225978b``'s stage, on run r26's swapped database
     - the buffered repair with a full global route after it, routed in detail and extracted in trial sessions (three threads to the global route, twelve in detail); not run through the sign-off command
     - -235.4 (global route estimate -85.1)
     - -3.98
     - -4.1
     - 0
     - router clean after eight passes
     - \-
     - r26-buffered-repair.rst
   * - r28
     - ``0738724``, clean checkout
     - ``make signoff`` with the slew repair after the tree on scaled wires; stopped at 08:53 in the hold repair of the global route's second round
     - -215.8 at the first global route, -35.2 after round 1
     - -1.81, then -0.10
     - -18.9, then -6.0
     - 0
     - \-
     - \-
     - r28-scaled-design-repair.rst
   * - r29
     - branch ``scaled-setup`` (``c39cc17``), on run r28's stitched database
     - setup repair after the tree on the scaled wires too (three threads); stopped after 3 h 11 min without ending, at -129.6 ps on the scaled estimate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r28-scaled-design-repair.rst
   * - r30
     - ``6ce8713``'s repair after the tree, on run r28's stitched database
     - run r22's tree database made again (four threads), for probe C of the first global route
     - -174.8 at the first global route
     - -1.89 at the first global route
     - -12.6 at the first global route
     - 0
     - \-
     - \-
     - r28-scaled-design-repair.rst
   * - t31
     - ``6c9a66a``'s global-route stage, on run r28's tree database
     - global route at two threads, hold repaired without a margin in both rounds; its detailed route (ten threads) stopped after two passes
     - -2.4 at the end of the global route
     - -0.002
     - -16.0
     - 0
     - 67,243 / 19,014 after two passes, stopped
     - \-
     - r31-global-route-settings.rst
   * - t32
     - as t31, hold repaired in round 2 only
     - global route at two threads
     - +15.5 at the end of the global route
     - 0
     - -11.5
     - 0
     - \-
     - \-
     - r31-global-route-settings.rst
   * - r31
     - ``c4902d0``, clean checkout, taken to ``6c9a66a`` before the global route
     - ``make signoff`` at twelve threads: SIGNOFF OPEN, slack and electrical open, 25 checks pass
     - -14.3 (global route -2.4, extracted before the swaps -44.9)
     - -0.016
     - -8.9
     - 0
     - router clean after fourteen passes; deck: no marker beyond stock rules
     - \-
     - r31-global-route-settings.rst
   * - t33
     - ``9b05894``'s patch repair inside an incremental global route, on run r31's swapped database
     - stopped in the setup repair by RSZ-0074 (no tree from a net's guides)
     - -14.3 at the start
     - -0.016
     - -8.9
     - \-
     - \-
     - \-
     - r32-routed-patch.rst
   * - t34
     - route-eco's hold swaps with registers free, on run r31's swapped database
     - timing only, three threads
     - -14.3 (a new -1.8 ps endpoint)
     - -0.018
     - -2.1
     - \-
     - \-
     - \-
     - r32-routed-patch.rst
   * - t35
     - on t34's swaps: buffered repair without a global-route session, detailed route from the kept wires
     - stopped in the third router pass by DRT-1231 on a pin whose net kept its wires
     - +5.1 on the estimate
     - 0
     - +4.0 on the estimate (1,225 hold buffers at a 4 ps margin)
     - 0
     - 4,926 / 700, stopped
     - \-
     - r32-routed-patch.rst
   * - t36
     - as t34, a register's data inputs held to the setup margin too
     - timing only, three threads
     - -14.3
     - -0.016
     - -2.1
     - \-
     - \-
     - \-
     - r32-routed-patch.rst
   * - r32
     - ``9b05894``, taken to ``3de82e9``, on a copy of run r31's build folder
     - ``route-eco`` with register swaps, ``route-patch`` (103 buffers, full detailed route along the guides), final, GDS; sign-off command running when recorded
     - -2.2 extracted after the patch (-14.3 after the swaps)
     - -0.002
     - -0.6 extracted after the patch (-2.1 after the swaps)
     - 0 (192 nets)
     - router clean after fourteen passes
     - \-
     - r32-routed-patch.rst
   * - t37
     - ``47f60a9``'s swap choice on run r32's patched database and SPEF
     - timing only, two threads
     - +1.9
     - 0
     - +2.0
     - \-
     - \-
     - \-
     - r32-routed-patch.rst
   * - r33
     - ``3e91c7d`` from a clean checkout, taken to ``a50d386`` after ``route-eco``
     - every stage to the GDS; the patch routed from the kept wires in two attempts (the first stopped by DRT-1231); SIGNOFF FAIL: routing (8 M6 spacing markers at the clock trunk from the patch) and slack only by its stale pending row (+1.486 ps setup, +2.013 ps hold)
     - +1.5 extracted after ``route-trim`` (-2.8 after the patch, -14.3 after the swaps)
     - 0
     - +2.0 extracted after ``route-trim`` (+0.7 after the patch)
     - 0 (193 nets)
     - router clean after fourteen passes, the patch after seven
     - \-
     - r33-incremental-patch.rst
   * - t38
     - ``62af25b``'s patch route on run r33's ``patch_placed.odb``
     - attempt 1 stopped by DRT-1231 on the same pin; attempt 2 clean after the same seven passes as r33's, so the spacing change likely did nothing; wires not checked
     - \-
     - \-
     - \-
     - 0 (192 nets)
     - 2,484 / 318, stopped; then 2,558 / ... / 0
     - \-
     - r33-incremental-patch.rst
   * - r34
     - ``6f0771d`` from a clean checkout (pipeline and reset mends), brought to ``c112537`` (pending list, plan) before the global route
     - every stage to the GDS; the patch routed in two attempts (the first stopped by DRT-1231); the sign-off command was stopped before its verdict
     - -44.1 extracted after ``route-trim`` (-44.0 after the patch, -7.9 after the swaps, +8.7 at global route)
     - -0.159
     - +2.0 extracted after ``route-trim``
     - 0 (206 nets)
     - router clean after thirteen passes with the trunk's neighbours at 72 nm, the patch after seven
     - \-
     - r34-pipeline-and-reset-mends.rst
   * - t36
     - ``f965620``'s patch (no pin swaps) on run r34's ``eco.odb``, three threads
     - repair left -6.1 ps on one endpoint on the estimate (+3.3 ps with swaps); route stopped in its first attempt's second pass to free memory for run r35
     - \-
     - \-
     - \-
     - \-
     - 2,268 in the first pass, stopped
     - \-
     - r35-patch-without-pin-swaps.rst
   * - r35
     - ``a8c5015`` from a clean checkout, brought to ``f965620`` (patch without pin swaps) during placement and to ``1a24719`` (pending list) before the sign-off command
     - every stage to the GDS; the patch routed in two attempts (the first stopped by DRT-1231); SIGNOFF FAIL, 24 pass: routing (3 M6 spacing markers at clock trunk nets from the patch's route); slack (-5.317 ps on 3 endpoints) and electrical (6 slew pins on one net) open
     - -5.3 extracted after ``route-trim`` (-5.3 after the patch, -32.5 after the swaps, -0.8 at global route)
     - -0.009
     - +2.0 extracted after ``route-trim``
     - 0 (187 nets)
     - router clean after fifteen passes, the patch after eight
     - \-
     - r35-patch-without-pin-swaps.rst
   * - t37
     - ``59e4da7``'s patch route (trunk wires drawn again as rectangles) on run r35's ``patch_placed.odb``, four threads
     - first attempt stopped by DRT-1231 as in run r35; the second stopped by hand in its first pass to leave the memory to run r36
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r36-trunk-rectangles-and-second-patch.rst
   * - t38
     - the second patch's repair on run r35's ``patched.odb`` and SPEF, three and four threads
     - without a global-route session the tool stopped (signal 11) in the router's callbacks, with and without rebuffering; with one, +1.5 ps on the estimate and 6 new cells (-1.6 ps without rebuffering); not routed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r36-trunk-rectangles-and-second-patch.rst
   * - r36
     - ``59e4da7`` on run r35's saved databases to ``route-eco`` (stamps unchanged), brought to ``38ff11a`` (pending list) before the sign-off command
     - every stage from ``route-patch`` to the GDS, both patches routed in two attempts (each first stopped by DRT-1231); SIGNOFF OPEN, 26 pass: slack open (-17.467 ps on 2 endpoints); routing and electrical pass
     - -17.5 extracted after ``route-trim`` (-17.4 after the second patch, -5.3 after the first, -32.5 after the swaps)
     - -0.032
     - +2.0 extracted after ``route-trim``
     - 0 (187 and 66 nets)
     - the patch's router clean after eight passes, the second patch's after six
     - \-
     - r36-trunk-rectangles-and-second-patch.rst
   * - t39
     - the second patch's repair on run r36's ``patched.odb`` and SPEF without threshold-voltage moves (``-skip_vt_swap -skip_crit_vt_swap``), two threads, and its route
     - +1.6 ps on the estimate, 11 new cells, 18 changed in outline, no twin; 60 nets without wires, not those of run r36's worst path (run r36's second patch: 65 with both); routed at twelve threads in two attempts (the first stopped by DRT-1231 as in run r36), clean after six passes
     - -13.9 extracted after the route (no ``route-trim``)
     - -0.023
     - +1.9
     - \-
     - \-
     - \-
     - r36-trunk-rectangles-and-second-patch.rst
   * - t40
     - the second patch's repair on run r36's ``patched.odb`` and SPEF as in trial t39, with the placement estimate and the SPEF read again after the global-route session opened, four threads
     - the resizer still could not rebuffer (``RSZ-0075`` on every driver that it tried, as in run r36 and trial t39); +1.6 ps on the estimate with the same 11 new cells as trial t39; not routed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r38-long-wire-repeaters.rst
   * - t41
     - the second patch's repair on run r36's ``patched.odb`` and SPEF with the global-route session opened and closed again before it, four threads
     - no stop in the router's callbacks, but no rebuffering either (69 ``RSZ-0075``); +1.5 ps on the estimate with the same 6 new cells as run r36; not routed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r38-long-wire-repeaters.rst
   * - t42
     - ``7e5cc07`` (the patch's new nets at three times the unit wire resistance, the second patch without twin moves) on run r36's databases to ``route-eco``, twelve threads
     - the first patch's repair reached -7.4 ps on its estimate, then fell to -42.6 ps on 48 endpoints (TNS -0.55 ns) by its end; stopped in the route's first attempt, and the change reverted (``020c630``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r38-long-wire-repeaters.rst
   * - t43
     - ``b1c11f4`` and ``0078c0f``: ``route-mend`` with each repeater judged on the extracted wires of every other net and its own at three times the unit resistance, on run r36's ``patched.odb``, twelve threads
     - the first stopped when ``remove_buffers`` was given no cell (it then takes every buffer); the second judged a repeater on a 23-sink wire 18.9 ps worse and one on the 108 um wire of the worst path 19.5 ps worse, and was stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r38-long-wire-repeaters.rst
   * - t44
     - ``e565345`` to ``6c3ca05``: ``route-mend`` with repeaters by rule (a BUFx4f halfway on wires of at least 20 ps, 50 um), twelve threads
     - stopped twice by signal 11 (a path object that the next path search had freed); the third put 2 repeaters, and its route was stopped in the first attempt for the change below
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r38-long-wire-repeaters.rst
   * - t45
     - a probe outside the flow on run r36's ``patched.odb``, every net on the placement estimate: repeaters of four sizes at three places on three wires of the worst paths, two threads
     - on the worst path's 108 um wire a BUFx12f a fifth of the way gains 20.9 ps, a BUFx6f there 18.7 ps, a BUFx4f halfway 6.1 ps; on ``stream_segment_low[1]``'s 16.4 ps; on ``datagram_segment_low[3]``'s 60 um wire at most 2.0 ps
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r38-long-wire-repeaters.rst
   * - t46
     - ``cc60de2``'s ``route-mend`` on run r36's ``patched.odb``, three threads
     - chose 7 repeaters, then stopped on a register pin whose name holds brackets (``05c24f8`` names loads as the timing tool does)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r38-long-wire-repeaters.rst
   * - r37
     - ``05c24f8`` on run r36's saved databases to ``route-patch`` (stamps unchanged), twelve threads
     - ``route-mend`` (8 repeaters, slew repair), its route in two attempts (the first stopped by DRT-1231), ``route-trim``, final database and GDS; no sign-off, since run r38 followed
     - -3.2 extracted after ``route-trim`` (-3.2 after ``route-mend``, -5.3 after the patch)
     - -0.003
     - +2.0 extracted after ``route-trim``
     - 0 (20 nets)
     - the mend's router clean after eight passes
     - \-
     - r38-long-wire-repeaters.rst
   * - r38
     - ``af880e4`` on run r37's databases to ``route-patch``, twelve threads
     - ``route-mend`` (10 repeaters), its route's first attempt stopped by DRT-1231; cut off in the second attempt when the machine was replaced
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r38-long-wire-repeaters.rst
   * - r40
     - ``884ba4c``'s RTL, from an empty build folder; ``8a769a0`` from the floorplan on, ``c5d7101`` in the end, fourteen threads
     - detailed route, not ended at the session's end (107 markers after the fourteenth pass)
     - -4.9 at global route
     - -0.007 at global route
     - -4.8 at global route
     - 0
     - \-
     - \-
     - r40-reset-pin-crossings.rst
