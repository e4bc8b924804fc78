Run r35: the final RTL laid out, with a patch that swaps no pins
================================================================

Run r35 lays out the RTL with the pipeline and reset mends and the ring
node's reset of its acknowledge (the RTL of ``2a5e5f7``, unchanged since)
from an empty build folder. It is ``make -k -j3 signoff NUM_THREADS=12
SIGNOFF_ARGS=--record`` in a fresh clone of ``a8c5015``, started at 23:15.
At 23:25, while synthesis and placement ran, the clone was brought to
``f965620``, whose only change to a file that a stage reads is the
patch's setup repair without pin swaps (``flow/route_patch.tcl``); the
stages before ``route-patch`` do not read that file, so the run is that of
a clean checkout of ``f965620``.

The change comes from run r34, whose patch swapped two inputs of an OA222
in the resolver's carried-state loop. Both nets then lost their wires, and
the patch's route of the 34-pin select net gave the swapped pin 170.8 ps
of slew, which took the loop from -7.9 ps after the swaps to -44.0 ps
(``runs/r34-pipeline-and-reset-mends.rst``). A comparison of run r34's
``eco.odb`` and ``patch_placed.odb`` (a script outside the flow) showed
that every one of the 111 nets whose wires the patch took off had changed
pins or cells, and that the select net had only exchanged ``C1`` and
``C2`` of that OA222 with another net.

Trial t36 ran the patch without swaps on run r34's ``eco.odb`` at three
threads: its repair left -6.1 ps on one endpoint on the estimate (against
+3.3 ps with swaps), 104 new cells; its route was stopped in the second
pass of its first attempt so that run r35's detailed route had the memory,
so it gave no extracted figure.

At 03:09, once the GDS was written, the clone was brought to ``1a24719``,
which adds a pending row for the slew misses below and gives the slack
row this run's figures, and the sign-off command was started again by
hand with the make file's command line (it had run for two minutes
with the old list).

Stages
------

At twelve threads, beside trial t36 (three threads) until 00:43.

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Run r35
     - Run r34
   * - synthesis, floorplan, scan, grid
     - 23:19
     - 117,650 cells, 24,944 flip-flops
     - 118,105 cells, 24,944 flip-flops
   * - global and detailed placement
     - 23:38
     - +36.4 ps, hold -8.5 ps, 135,402 cells
     - +35.0 ps, hold -8.4 ps, 135,878 cells
   * - clock tree, stitch, repair after the tree
     - 00:00
     - stitched -87.9 ps; +24.4 ps, hold -1.1 ps, 148,388 cells
     - stitched -72.2 ps; +24.8 ps, hold -0.6 ps
   * - global route
     - 00:43
     - rounds -7.6 and +10.8 ps; stage end -0.8 ps, TNS -0.8 ps, hold
       -10.6 ps, 148,485 cells
     - +8.7 ps, hold -15.7 ps, 149,196 cells
   * - detailed route
     - 01:56
     - clean after fifteen passes (68,002 / 19,679 / 19,607 / 2,239 / 585
       / 229 / 128 / 87 / 77 / 77 / 45 / 36 / 14 / 14 / 0), 1 h 8 min in
       the router, peak 27.7 GB
     - clean after thirteen passes, 1 h 6 min
   * - ``route-eco``
     - 02:09
     - extracted -32.5 ps, TNS -366.9 ps, hold -15.0 ps; no setup swap
       helped (-32.5 ps on 7 endpoints), 2,141 cells slowed for hold in
       seven rounds; -32.5 ps, TNS -86.1 ps, hold -3.6 ps
     - extracted -47.1 ps; -7.9 ps, hold -3.7 ps
   * - ``route-patch``, repair and legalization
     - 02:17
     - 125 pins over the slew limit to none; setup -0.1 ps on one
       endpoint and hold +2.0 ps on the repair's estimate; 90 new cells,
       15 changed in outline, 37 moved to a twin; wires off 96 nets, 90
       nets new
     - 33 pins to none; +3.3 ps on the estimate; 94 new cells
   * - ``route-patch``, attempt 1
     - 02:25
     - 186 nets routed globally without overflow, then stopped:
       ``[ERROR DRT-1231] Pin u_resolver.ready_data\[185\]$_DFF_P_/SE does
       not have access point``
     - stopped by DRT-1231 on a control queue register's scan input
   * - ``route-patch``, attempt 2
     - 02:56
     - 187 nets routed globally; clean after eight passes (2,831 / 328 /
       220 / 31 / 17 / 11 / 11 / 0), 20 min 23 s in the router, peak 29.1
       GB; extracted -5.3 ps, TNS -9.1 ps, hold +1.5 ps, 6 pins over the
       slew limit
     - clean after seven passes; extracted -44.0 ps, hold +1.9 ps
   * - ``route-trim``
     - 03:07
     - 4 swaps, 2 cells slowed for hold; extracted -5.3 ps, TNS -9.1 ps
       on 3 endpoints, hold +2.0 ps
     - -44.1 ps on 10 endpoints, hold +2.0 ps
   * - final database, GDS
     - 03:07
     - 148,575 cells; GDS written, 3 h 52 min after the start
     - 3 h 52 min

Without pin swaps the patch no longer loses the loop: it took the
extracted setup from -32.5 ps to -5.3 ps, where run r34's went from -7.9
to -44.0 ps. This run's detailed route, though, left -32.5 ps where run
r34's left -47.1 ps before the swaps and -7.9 ps after them; here the swaps
found nothing to gain on setup.

The worst path after ``route-trim`` (report of ``trimmed.odb`` with its
SPEF at SS, a script outside the flow) runs from
``u_resolver.state_position[1]`` to ``stream_segment_low[3]``, -5.3 ps;
the other two endpoints short are ``datagram_segment_low[3]`` (-2.0 ps)
and ``u_resolver.gen_group[15].skid_select[1]`` (-1.8 ps). Its largest
single delay is a wire: the repeater ``load_slew8770`` sits at the end of
a 43.8 fF, 23-pin net and arrives 114.5 ps after the repeater before it.

.. code-block:: text

    23   43.8   18.1   31.5  541.9 v load_slew8771/Y (BUFx24_ASAP7_75t_SL)
     6   10.4   31.3  114.5  656.4 v load_slew8770/Y (BUFx24_ASAP7_75t_SL)
     1   10.5   59.8   62.7  719.2 v _174695_/Y (OA222x2_ASAP7_75t_SL)
    ...
                            1381.1   data arrival time
                            1375.8   data required time
                              -5.3   slack (VIOLATED)

The patch left six pins over the 320 ps slew limit at SS, all on one net,
``_061397_``, driven by the AO21x1 ``_186725_`` (worst 385.6 ps at
``_187191_/C1``). Its slew repair split that net with the repeater
``wire19318`` and judged the result on the placement estimate; the new
route of the net is slower than that estimate, and the driver, a size x1,
was not resized. The swaps of ``route-trim`` do not repair slew.

Sign-off and own checks
-----------------------

The sign-off command started again at 03:09 beside the views and the own
checks (``make signoff-checks`` as part of the run).
Own checks on the final database: ``slvt-share`` pass (4.25% of 140,766
placed cells), ``clock-check`` pass at SS (port registers within 26.1 ps
of the mean arrival, clk skew 67.6 ps; ring_clk 2.2 ps), ``scan-shift``
pass (70 chains, 26,156 bits), ``fourstate`` and ``fourstate-netlist``
pass, the floorplan check pass; ``rc-correlation`` fail (71.2% of nets
within 10%, total -0.86%), ``stage-margins`` fail (40, 40 and 20 ps held
on 22.1%, 73.3% and 64.9% of the 1,000 worst endpoints).

The sign-off command ended at 04:37 after 88 minutes: SIGNOFF FAIL, 24
checks pass. ``routing`` fails on three metal spacing markers on M6, each
between a clock trunk net and a signal wire: ``_006079_`` beside
``clknet_4_1_0_clock_trunk_4``, and the patch's new nets ``net19303`` and
``net19322`` beside ``clknet_2_0_1_clock_trunk_4`` and
``clknet_8_3_0_clock_trunk_4``. The patch's session raises the trunk rule
to the LEF's 72 nm where the database holds less, so the router saw that
spacing, yet left these wires closer to the kept trunk wires; why has not
been traced. ``slack`` is open (setup -5.317 ps at SS on 3 of 53,654
endpoints, 9.1 ps in all; hold +2.006 ps) and ``electrical`` open (the six
slew pins above, in the functional and shift modes at SS). drc, LVS,
clocks, IR drop, power, the port budgets, exceptions and constrained
endpoints, size, structure, equivalence, gate-level simulation, crossings,
RTL match, bench (214.5 Gb/s, latency 16), coverage (100.0% lines, 99.8%
branches) and mutants (93.3%, 90.0% in control logic) pass.
``runs/signoff.csv`` is this run's record.
