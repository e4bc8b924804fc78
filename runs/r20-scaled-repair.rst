Runs r20 and r23: repair after the tree on scaled signal wires
==============================================================

Run r14's sign-off left 2,265 pins over the slew limit at SS, and its global
route showed 2,907 over the limit where the repair after the tree, on the
placement estimate, had found 85 (``runs/r19-global-route-repair-design.rst``).
Repairing on the global route's own wires reran the global router for every
repeater (run r19). Runs r20 and r23 try the repair after the tree on signal
wires whose unit resistance and capacitance are scaled by 1.5, so that the
repair sees wires nearer to the routed ones before any route exists. The
factor is a trial value; it is not fitted to a routed design.

Run r20
-------

Run r20 took the repair after the tree and the global route from the
stitched database of run r21 (a clean-checkout run at ten threads, see
``runs/r22-release.rst``) at four threads, on a branch that also raised the
global route's setup margin to 45 ps and its hold margin to 10 ps and ranked
the nets of the final full route by slack. The machine was replaced while
the global route's first repair round ran, and the branch, the logs and the
databases were lost with it. These figures were read from the run's log
while it ran:

.. list-table::
   :header-rows: 1

   * - Step
     - Run r20
     - Run r21, the same database unscaled, ten threads
   * - after ``repair_design`` on scaled wires
     - 3 pins over the slew limit, none over capacitance (scaled estimate)
     - \-
   * - stitched design before the setup repair
     - -85.6 ps, 141,660 cells
     - -84.1 ps, 139,975 cells
   * - after the stage's repairs
     - setup +24.8 ps, hold -1.2 ps, 149,412 cells
     - setup +22.2 ps, hold +3.1 ps, 147,800 cells
   * - first full global route
     - -209.0 ps, TNS -1.19 ns, hold -16.4 ps; 732 pins over the slew
       limit, none over capacitance
     - -174.8 ps, TNS -1.89 ns, hold -12.6 ps; not counted (run r14: 2,907
       and 11)
   * - first round's setup repair
     - +17.1 ps, then 301 endpoints short of hold
     - -2.0 ps on one endpoint, then 194 endpoints short of hold

The scaled repair took the slew misses on the first global route from
2,907 (run r14) to 732 for 1,612 more cells, most of them repeaters. The
first route's setup figure differs with the thread count alone (run r17:
-174.8 ps at ten threads, run r19: -158.5 ps at four, on the same tree), so
run r20's -209.0 ps does not yet show a loss.

Run r23
-------

Run r23 repeats the scaled repair alone, without run r20's other changes,
from the stitched database of the release run r22 at three threads (branch
``scaled``). The repair of slew, capacitance and setup sees the scaled
wires; hold is repaired on the unscaled estimate, which gives the earlier
arrivals. The global route is that of main, with the slew and capacitance
counts added.

The repair after the tree took 84 minutes at three threads (run r22: 16 at
twelve), most of it in the setup repair on the scaled wires, and the global
route 186 minutes (run r22: 111 at twelve).

.. list-table::
   :header-rows: 1

   * - Step
     - Run r23, scaled repair, three threads
     - Run r22, main's flow, twelve threads
   * - after ``repair_design``
     - 3 pins over the slew limit, none over capacitance (scaled estimate);
       998 slew and 35 capacitance misses mended by 2,000 buffers and 453
       resizes; 141,660 cells
     - 139,975 cells
   * - stitched design before the setup repair
     - -214.4 ps, TNS -111.1 ns (scaled estimate)
     - -84.1 ps, TNS -5.67 ns
   * - setup repair after the tree
     - -74.6 ps on 589 endpoints on the scaled estimate, against the 40 ps
       margin
     - +22.3 ps
   * - hold repair (unscaled estimate)
     - 2,056 endpoints short before, +5.0 ps after
     - 2,029 short before, +5.0 ps after
   * - end of the stage (unscaled estimate)
     - +24.7 ps, hold -1.2 ps, 149,612 cells, no pin over either limit
     - +22.2 ps, hold +3.1 ps, 147,800 cells
   * - first full global route
     - -142.3 ps, TNS -0.33 ns, hold -15.7 ps; 693 pins over the slew
       limit, none over capacitance
     - -174.8 ps, TNS -1.89 ns, hold -12.6 ps
   * - round 1, after its full route
     - -47.1 ps, TNS -0.27 ns, hold -1.9 ps
     - -87.1 ps, TNS -0.89 ns, hold -5.3 ps
   * - round 2, after its full route
     - -24.9 ps, TNS -0.07 ns, hold +0.9 ps
     - -136.6 ps, TNS -1.76 ns, hold -2.4 ps
   * - end of the stage, track-fill estimate
     - -50.2 ps, TNS -0.12 ns, hold -3.7 ps; 110 pins over the slew limit,
       none over capacitance; 150,875 cells
     - -142.1 ps, TNS -1.80 ns, hold -3.6 ps; 149,272 cells

The scaled repair gave the global route 92 ps and 1.7 ns of TNS more than
main's flow, and took the slew misses there from 2,907 (run r14's count)
to 110, for 1,603 more cells (1.1%). The two runs differ in thread count
as well, which alone moved the first route by 16 ps in runs r17 and r19,
so part of the gain may be that. Run r23 has not been routed in detail or
extracted, so what it gives at sign-off is not known.

Decision
--------

The scaled repair is the best candidate for the next closure run: it
brings the design to the global route with slew mended and setup within
50 ps, where the routed swaps took run r22 from -140.4 to -90.3 ps. It is
not on main yet, because taking it there redoes every stage from the
repair after the tree, and the release run was already under way on main's
flow. The factor 1.5 is to be fitted from the ratio of global-route to
placement capacitance before it lands, and its setup repair (84 minutes at
three threads) bounded or run at more threads.
