Run r07: placement of the frozen RTL
====================================

The RTL of commit ``bcb819d``, which is the RTL at freeze, placed with
``make place`` at four threads in an empty build folder (``place8``), with the
flow of that commit. The repair after legalization that commit ``dcd945d``
adds to the placement stage was then run on the written database in a
session of its own, with the same commands and thread count.

Outline
-------

Synthesis gives 117,682 cells (27,231 um2 with the macros), and 46% starting
utilization at 1.25:1 then gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 286.470 x 230.040 um
   * - core
     - 282.150 x 225.720 um (1.250:1)
   * - standard cells with scan, macros
     - 18,500 um2, 10,789 um2

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS at SS (ps)
     - TNS (ns)
     - Cells
   * - fanout repair
     - not reported
     - \-
     - 128,338 before repair
   * - 4,210 flip-flops with five or more loads sized to x3, setup repair
       at a 40 ps margin (250 of 1,252 failing endpoints)
     - -22.6
     - -23.3 (against the margin)
     - \-
   * - legalization (up to 18.9 um)
     - -87.7
     - -2.1
     - 135,480
   * - repair after legalization (35 of 352 endpoints), legalization
       within 20 um (up to 1.0 um)
     - +27.4
     - 0.0
     - 135,493

Hold before the clock tree is -8.5 ps at FF. The SLVT check on the repaired
database::

    slvt-share: PASS SLVT 1.98% of placed cells, within the specification's 28%
The repair after legalization is::

    place_post: setup WNS 27.4 ps, TNS 0.0 ps, hold WNS -8.5 ps
    place_post: 135493 cells, LVT 98.0%, RVT 0.1%, SLVT 1.9%

Worst slack by unit after the last repair:

.. list-table::
   :header-rows: 1

   * - Unit
     - WNS (ps)
     - Worst path
   * - position decoder
     - +27.4
     - ``code`` to ``first_header`` in stage 1
   * - input port
     - +32.9
     - ``load_word`` to ``hold_word``
   * - resolver
     - +35.7
     - a skid select copy to the working register
   * - dispatcher
     - +114.4
     - datagram realigner, rotation to ``partial``
   * - queues
     - +143.7 to +207.8
     - ``q_*_ready`` to the read side
   * - look-ahead
     - +160.5
     -
   * - transmit pipeline
     - +335.2
     - ``tx_in`` to stage 1
   * - ring node, counters, configuration
     - +837 and more
     - crossings into ``clk``

The resolver's carried-state loop, which missed by 590 ps in run r03 and by
1,341 ps after fanout repair on the RTL before the rework, is met: the
carried position (``state_position``) has +76.7 ps, and the carried frame's
length (``state_length``), the loop's slowest output, +44.9 ps.

Scan stitch
-----------

The stitch stage of commit ``9601d3c`` on the repaired database, at four
threads::

    scan: domain clk        24760 flops,  69 chains of at most 400 with 10% room
    scan: 24839 flops into 60 chains, 414 flops a chain on average
    scan: 60 chains, 79 to 420 flops
    scan: chains exceed 400 flops; the RTL needs more scan ports

The chain stage and the kept register copies added about 3,300 flip-flops
since the scan port count was fixed, so the frozen RTL has 70 scan ports
(commit ``9d47046``). The first tries of this stitch also failed on the scan
outputs, which synthesis joins to one net that a written netlist then names
after one of the ports; the stitch now gives each output a fresh net and
buffer and removes the old tie cell (commit after ``9d47046``).

The scan-shift check's trace then finds all 24,839 flip-flops on chains,
each chain ending at its own ``scan_out`` port, and fails on the 59 ``clk``
chains of 419 and 420 flip-flops::

    scan-shift: 24839 scan flops, 24839 on chains
    scan-shift: chain 1 holds 419 flops, over the specification's 400

The flush simulation does not run after a failed trace, so it has not run on
this design.

What was not run
----------------

The clock tree, routing and sign-off were not run on this RTL. Placement
alone meets timing with the 40 ps margin spent, and run r06 showed that the
clock tree as now built leaves hold misses on nearly every flip-flop, so the
next run is the clock tree.
