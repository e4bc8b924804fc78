Run r06: first full pass
========================

The first run meant to take every stage to the GDS, the views and a whole
sign-off run, with ``make signoff`` on a fresh clone, at six threads through
the clock tree and twelve from there on. It reached global routing and was
stopped there, in hold repair, so no detailed routing, GDS or sign-off run
came out of it. Build folder ``clean1`` (a clone of its own). The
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
     - no overflow, 31.9% of the resources, WNS -521.2 ps, hold -182.6 ps;
       hold repair stopped by hand after 40 minutes without a progress line
     - 50 min, stopped
   * - detailed route, GDS, views, sign-off
     - not reached
     - \-

Clock tree
----------

The tree builder gave the clock gates a tree of their own, as in run r04,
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

Counted on the clock tree stage's database with placement parasitics at SS
and FF, in functional mode:

.. list-table::
   :header-rows: 1

   * - Class
     - Count and worst
     - Cause
   * - setup
     - 2,305 endpoints, WNS -445.8 ps, TNS -310.2 ns
     - the resolver loop of the RTL before the chain stage, as in run r03
   * - hold
     - 9,581 endpoints after 12,447 hold buffers, WNS -160.0 ps (20,719
       before repair, counted at the repair's 15 ps margin)
     - registers of one group spread over about 160 ps, and 5% OCV on about
       550 ps of insertion; most misses are scan inputs between chain
       neighbours on branches clocked far apart
   * - slew
     - 9,121 pins over 320 ps, worst 1,253 ps; all but 10 on the scan enable
       tree, the rest at the inputs of register-tree leaf buffers
     - the scan enable tree's root drives 22 column buffers across the die,
       and repair never sees the net, since functional mode holds it at 0
   * - capacitance, fanout
     - 0
     -
   * - clock arrival at port registers
     - 100.2 ps from the mean at SS and 101.6 ps at FF (``tx_out[540]``),
       against 50 ps
     - port registers at the die's edges sit at the ends of long branches
   * - DRC, antenna, IR drop
     - not reached
     - the run stopped before detailed routing; the kit's technology LEF has
       no antenna rules

Planned fixes
-------------

- Setup: the frozen RTL, whose placement meets timing (run r07).
- Hold: stitch the scan chains after the clock tree, so that each chain runs
  from later to earlier clock arrival within its region, and balance the
  leaves of each group rather than only the group means. A shallower tree
  (insertion now 270 to 430 ps at FF) also cuts the OCV share.
- Slew: build and repair the scan enable tree under the scan shift
  constraints, where the net is not constant.
- Clock arrival at ports: after the tree, put delay in front of the early
  port registers' leaves, and take the late ones off their long branches.
- Hold repair at global route ran without a progress line for 40 minutes
  at a budget of 2,738 buffers: with the fixes above it should have little
  to do, and it needs a time bound before the next full pass.
