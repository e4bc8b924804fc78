Run r06: first full pass
========================

The first run of every stage to the GDS, the views and a whole sign-off run,
with ``make signoff`` on a fresh clone, at six threads through the clock tree
and twelve from there on. Build folder ``clean1`` (a clone of its own). The
RTL is that of commit ``2650ff9``, before the resolver's chain stage, so the
run shows the whole design with the old loop. The flow's scripts are those of
commit ``61deffe``, with the clock tree and global route stages of commit
``c40cccb`` and the clock check of ``a9cc96b``: the run was restarted at the
clock tree twice as those stages learned to go on past a design this far from
closure.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 104,985 cells
     - 7 min
   * - floorplan
     - core 271.1 x 217.1 um, 46.0%
     - 3 min
   * - placement
     - WNS -353.5 ps, TNS -188.3 ns, 121,591 cells, SLVT 3.7%
     - 38 min
   * - scan stitch
     - 60 chains: one of 79 ``ring_clk`` flip-flops, 59 of 363 ``clk`` ones
     - 4 min
   * - clock tree
     - WNS -445.7 ps, hold -180.7 ps before repair, -160.0 ps after
     - 25 min
   * - global route
     - no overflow, 31.9% of the resources, WNS -521.2 ps, hold -182.6 ps
     -
   * - detailed route
     - DETAILED_ROUTE
     -
   * - sign-off
     - SIGNOFF_LINE
     -

Clock tree
----------

The tree builder gave the 98 clock gates a tree of their own, as in run r04,
and the stage then balanced the groups of registers::

    cts: ungated tree taken at delaybuf_60_clk, 2181 flops
    cts: balance round 1, group means 471.1 to 572.7 ps, 128 delay buffers added
    cts: balance round 2, group means 532.4 to 568.6 ps, 1 delay buffers added

The group means then lie within 36 ps, but the registers inside a group still
spread over about 160 ps (insertion 269 to 431 ps at FF). Hold repair found
20,719 endpoints short, nearly every flip-flop, mostly scan inputs between
neighbours in a chain that the tree clocks far apart, and stopped after
12,447 buffers (RSZ-0060). Port registers sit up to 100 ps from the mean
arrival (``tx_out[540]``), twice the specification's 50 ps::

    clock-check: FAIL SS: clk port register tx_out\[540\]$_DFF_P_ is 100.2 ps from the mean

Setup repair after the tree was skipped, since the design missed by more than
200 ps, and each pass retimes the whole tree.

Violations by class
-------------------

CLASSES

Planned fixes
-------------

FIXES
