Run r12: the reworked flow from an empty build folder to detailed route
=======================================================================

Run r12 is the first run of the reworked flow on the RTL with register
copies (commit 107a90a): the outline fixed as numbers, unit RC derived from
the kit, the first version of the grid's via stacks on the routing tracks
(M5 pairs at pitch 5.4 centred on M3 tracks), pin-dense cells padded, the
rebuilt clock tree of commit 3b693d5, the scan ports and shift-mode
crossings constrained by clock, and repairs that run to the end. It ran at
eight threads from an empty build folder in ``/var/cache`` on commit
``688984e`` (the tree of ``3b693d5`` with the global route's hold margin of
5 ps). Placement ran on commit ``fd8051a`` and the later stages on
``3b693d5`` and ``688984e``. Their stamps show that no earlier stage changed
between them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Figures from the stage's log
   * - technology set-up, synthesis
     - 4
     - 118,224 cells, 24,937 flip-flops
   * - floorplan, scan flip-flops, grid
     - 4
     - core 282.258 x 225.990 um, 46.0% at start
   * - global placement
     - 8
     - \-
   * - detailed placement and repair
     - 18
     - setup +29.2 ps at the 40 ps margin, hold -8.4 ps, 136,069 cells,
       SLVT 2.8%
   * - clock tree
     - 8
     - 2,218 gate copies, 2,363 gated and 240 ungated leaves, 297 enable
       buffers, trunk of 5 buffers over 141 um; setup -81.8 ps, hold
       -72.9 ps
   * - scan stitch
     - 4
     - 70 chains of 79 to 361 flip-flops
   * - repair after the tree
     - 18
     - setup -83.3 to +20.5 ps (2,076 cells resized, 2,040 of them to
       SLVT), then 8,258 hold buffers: setup +20.3 ps, hold +0.2 ps,
       148,198 cells, SLVT 3.9%
   * - global route and repair
     - 32
     - no overflow, 35.81% of the resources; routed -171.0 ps, repaired
       -12.0 ps on one endpoint, then hold repair (137 endpoints short,
       763 within the 5 ps margin); after the incremental reroute -228.2 ps,
       TNS -3.2 ns, hold -1.0 ps, 149,029 cells

Every figure before global route is with placement parasitics. A first
global route at the old hold margin of 15 ps took in 7,449 endpoints, where
137 were short, and mended about 60 a minute, so it was stopped after
ten minutes and the margin set to 5 ps (commit ``688984e``).

The clock tree on this placement
--------------------------------

The tree stage's own lines::

    cts: 145 clock gates, 2218 copies, 2363 gated leaves
    cts: 297 buffers on the clock gates' enables
    cts: 2296 ungated registers on 240 leaf buffers
    cts: round 2, routed clock estimate, SS port registers at most -27.5 ps from the mean
    cts: round 2, routed clock estimate, FF port registers at most +27.2 ps from the mean
    cts_built: setup WNS -81.8 ps, TNS -4272.1 ps, hold WNS -72.9 ps

A reading of the change measured the plan's figures on this run's tree:
insertion 392.8, 425.3 and 457.5 ps at SS (min, mean, max), skew 64.7 ps
(71.8 ps on a global route of the clock nets), clock gates 20.4 to 51.4 ps
ahead of their registers, clock pin slew at TT 46.3 ps at worst, SRAM clocks
-14.8 to +5.8 ps from the mean. Every figure is within the plan. Its
faults are rows 19 to 24 of the design review. With the review's fixes
(commit ``925e0fd``: a 20 ps aim, corrections at either corner),
the tree stage on this run's placement brought port registers within 19.6
and 18.2 ps at SS and FF on the clock nets' global route, with 16 leaf
buffers and 7 branches.

After the tree, the worst paths were clock-gating checks of the queues'
output-buffer gates, fed by ``q_sp_ready`` with its 450 ps budget through
the enable's logic and two enable buffers (-81.8 ps). The repair after the
tree closed them, and every other path, mostly by threshold voltage:

::

    Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  |  WNS    | ...
       0*|       0 |       0 |        0 |      0 |     0 | +0.0% | -83.311 |
      70*|       0 |      66 |        1 |      0 |     2 | +0.0% |   1.856 |
    cts: setup repair left WNS 20.5 ps on 0 endpoints
    [INFO RSZ-0032] Inserted 8258 hold buffers.

Against run r10: setup after the tree and its repair +20.3 ps against
-100.6 ps, hold +0.2 ps against -80.2 ps, with 8,258 hold buffers against
14,061 that ran out of budget.

Global route
------------

Global route ended without overflow, but at -228.2 ps. The worst path runs
from ``u_resolver.gen_group[3].skid_select[5]`` into the same group's
``work_bits[84]``::

    17   18.2  109.0   97.1  548.3 ^ u_resolver.gen_group[3].skid_select[5]$_DFF_P_/QN
     7   62.7  413.5  152.3  700.6 ^ _162720_/Y (AO21x2_ASAP7_75t_L)
     4   22.3  337.5  309.4 1010.0 v _162721_/Y (INVx1_ASAP7_75t_SL)
     2   28.3  237.9  119.8 1414.8 v _162883_/Y (OR4x1_ASAP7_75t_SL)

``_162720_`` drives seven loads that lie 56 um apart in x and 27 um in y,
but the global route gave its net 62.7 fF, about three times its Steiner
length. The repair before the reroute had left -12.0 ps on one endpoint.
Setup repair runs before hold repair, and ``global_route -end_incremental``
then reroutes every net that the hold buffers and legalization touched, so
the repair never sees the final routes of those nets. The fix is a second
round of setup repair on the rerouted design within the same stage.

.. figure:: r12-global-route.png

   Cells and macros of run r12's global route database, drawn with
   ``make picture``.

Detailed routing
----------------

Detailed routing of this global route ran at six threads to measure the
router's passes with the padded cells and the first grid version, although
timing at global route was not nearly met. Its counts against run r10's,
which had neither and ran at fourteen threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - r10
     - r12
     - r12 time, peak memory
   * - 0
     - 74,701
     - 68,562
     - 28 min, 25.4 GB
   * - 1
     - 20,742
     - 18,216
     - 31 min, 26.6 GB
   * - 2
     - \-
     - 15,740
     - 22 min, 26.6 GB
   * - 3
     - \-
     - 1,276
     - 10 min, 26.6 GB
   * - 4 to 8
     - \-
     - 259, 74, 42, 42, 0
     - 17 min in all, 26.6 GB

After pass 1, by layer (r10 in parentheses): M2 10,596 (10,919), with
6,813 end-of-line keep-outs (7,107); M3 2,602 (4,271); M4 3,252 (3,765);
cut spacing on V3 and V4 876 (874). The grid's via stacks on the tracks
took M3's spacing and short errors down, as the grid record foresaw, but
one free site beside pin-dense cells left M2's pin-access errors where
they were, so the padding does not reach the cause there. After pass 3 the
1,276 left are mostly on M2 (429 end-of-line keep-outs, 150 shorts), M3
and M4, and 57 cut spacing errors on V3 and V4.

The router ended clean after its ninth pass, 1 hour 50 minutes at six
threads from the start of the stage, with 26.6 GB at its peak::

    [INFO DRT-0199]   Number of violations = 0.
    route: 0 antenna violations
    route: 0 DRC markers after detailed routing

This is the first detailed route of the block run to its end. Its data
paths were not timed: the global route it started from missed setup by
228.2 ps, so the database serves as a measure of routability, not of
closure. The project's clock check did extract it at SS and FF
(``make clock-check`` of commit ``688984e``)::

    clock-check: SS clk       24858 flops,  793 buffers, insertion 352.1 to 428.9 ps, mean 388.6 ps, skew 76.8 ps
    clock-check: SS clk        2538 port registers, worst 27.5 ps from the mean (u_queue_sd.behind\[2\]$_SDFF_PP0_), limit 50.0 ps
    clock-check: FF clk       24858 flops,  793 buffers, insertion 224.4 to 288.3 ps, mean 250.1 ps, skew 63.9 ps
    clock-check: FF clk        2538 port registers, worst 24.8 ps from the mean (beat_data\[179\]$_DFFE_PP_), limit 50.0 ps
    clock-check: PASS SS: port registers from the mean arrival clk 27.5 ps, ring_clk 1.2 ps, within the specification's 5% of the period
    clock-check: PASS FF: port registers from the mean arrival clk 24.8 ps, ring_clk 1.3 ps, within the specification's 5% of the period

Against run r10's extracted tree (insertion 514.3 to 641.7 ps, skew
127.4 ps, port registers 66.1 and 69.2 ps at SS and FF), the port registers
now meet the 50 ps limit at both corners. The skew at SS, 76.8 ps, is
1.8 ps over the plan's 75 ps.

.. figure:: r12-routed.png

   Cells, macros and signal wires of run r12's detailed route, drawn with
   ``make picture``.

What was not run
----------------

- The routed repair stage, fill, GDS, views, the sign-off command and the
  own checks on the routed design were not run, and the routed database was
  not extracted or timed.
- The final grid version (M5 straps at pitch 5.376 on M5 tracks, commit
  ``5ab5625``) and the tree's review fixes are not in this run.
- The stage log of the grid, ``pdn/pdn.log``, was overwritten by a start of
  the grid stage of a later commit, stopped within a minute; the grid
  database is this run's.
