Run r17: a clean-checkout sign-off run cut off at global route
==============================================================

Run r17 was ``make -k -j3 signoff NUM_THREADS=10 SIGNOFF_ARGS=--record``
in a fresh clone of commit ``aa09e84`` with an empty build folder. Its
clone was brought to commit ``10a282b`` and then ``5077cd9`` while it ran;
no stage before the global route reads a file that those commits changed,
so make's content stamps kept every earlier result, and the global-route
stage was started again at 07:03:39 on ``5077cd9``'s flow. The machine
was shut down at about 07:45, during the global route's hold repair, and
the build folder was lost with it. The run has no database, sign-off or
figure after that point.

Stage times
-----------

From the log's time stamps, at ten threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Result
   * - technology set-up
     - 06:06:28
     - 06:06:53
     -
   * - synthesis
     - 06:06:53
     - 06:10:32
     -
   * - floorplan, scan flip-flops, power grid
     - 06:10:32
     - 06:13:35
     -
   * - global placement
     - 06:13:35
     - 06:16:56
     -
   * - detailed placement and its repair
     - 06:16:56
     - 06:30:28
     - +34.6 ps, 136,046 cells, the same as run r14
   * - clock tree
     - 06:30:28
     - 06:35:07
     - -83.2 ps
   * - scan stitch
     - 06:35:07
     - 06:38:11
     -
   * - repair after the tree
     - 06:38:11
     - 07:00:47
     -
   * - global route (restarted)
     - 07:03:39
     - not ended
     - first route -174.8 ps, TNS -1.89 ns, hold -12.6 ps; round 1 setup
       repair -2.0 ps on one endpoint, then 194 endpoints short of hold,
       hold repair at +5.0 ps when the machine stopped

From an empty folder to the end of the repair after the tree took 54
minutes. The first full route gave -174.8 ps at ten threads where run r19,
from the same tree database at four threads, gave -158.5 ps: the global
router's result depends on the thread count, so runs that are compared
keep the same count.
