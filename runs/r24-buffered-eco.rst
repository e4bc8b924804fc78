Run r24: buffered repair on the routed design, without extraction in the session
================================================================================

The routed repair (``route-eco``) swaps threshold voltages only, since a
repair that added buffers on run r12's routed database made the detailed
router take up every net of the block (38 GB at six threads). Run r18 then
showed that extraction rewrites every wire's encoding in the database that
it reads, and run r12's repair had extracted in the same session before it
routed. Run r24 tests whether a buffered repair routes only what it
changed when no extraction runs in its session. It is the third attempt on
the slew and hold misses after runs r19 (repair on the global route's
wires) and r20/r23 (repair after the tree on scaled wires).

Stage
-----

A trial script on branch ``eco`` (not on main) read run r22's database
after its threshold-voltage swaps (``route/eco.odb``, saved before
extraction) and the SPEF that the swap session wrote after saving it, with
placement estimates standing for the nets that the repair makes or changes.
It kept the masters of registers, latches and clock gates by leaving no
other master free for them (``set_dont_touch`` on the cells also barred a
buffer in front of their pins, RSZ-3006, seen on a trial of the script on
run r22's tree database). Inside ``global_route -start_incremental`` it ran
``repair_design`` at 10% slew and capacitance margins with the scan enable's
case analysis off, ``repair_timing`` for setup (margin 0) and for hold
(5 ps, at most 1% of the cells in buffers), locked every cell that kept its
master and place for ``detailed_placement``, took the wires off every net
whose pins changed or whose cells changed or moved, closed the incremental
route and ran ``detailed_route``.

Result
------

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - start, run r22's extracted wires after the swaps
     - setup -90.3 ps, TNS -1.10 ns, hold -7.2 ps; 1,622 pins over the
       slew limit and 7 over capacitance (both corners loaded, func mode)
   * - ``repair_design``
     - 541 buffers in 375 nets, 116 cells resized; 313 pins over the slew
       limit and none over capacitance on the estimate
   * - setup and hold repair
     - setup +0.6 ps; 56 endpoints short of hold, then +5.0 ps
   * - placement
     - 1,634 cells new or changed, 141,345 locked, no placement failure
   * - wires
     - taken off 1,560 nets; 1,516 nets new
   * - detailed route, first try (three threads, 17:05)
     - pin access 15 min 33 s (46 min 33 s of CPU, against 42 min 25 s in
       run r22's full route), track assignment 3 min 8 s of CPU (3 min 0 s
       in the full route); stopped by the run's guard at 18.9 GB, 7 minutes
       into the first pass, before its first progress line
   * - detailed route, second try (four threads, 17:40)
     - stopped 18:02 in the first pass, when the machine had 2.4 GB left
       beside run r22's sign-off command

The router took the whole block through pin access and track assignment,
at the CPU time of the full route of the same block, and its first pass
grew past 18.9 GB, where run r22's full route at twelve threads held 24.7
GB after its first pass. So the session without extraction did not keep the
router to the 3,076 nets without wires in its set-up steps. Whether its
passes would have kept the untouched wires, and how long they would have
taken, is not known: both tries were stopped to keep the release run's
sign-off alive. The database before the detailed route
(``buffered-placed.odb``) is the starting point of the next try, with the
machine to itself.

The trial's figures before routing show what a buffered repair would buy:
slew misses from 1,622 to 313 and setup from -90.3 to +0.6 ps on the
estimate, for 1,634 cells.
