Run r28: slew repair after the tree on scaled wires
===================================================

Run r22's sign-off left 2,122 pins over the 320 ps slew limit at SS, while
the placement estimate that the repair after the tree works on shows few
(85 in run r14). Run r28
repairs slew and capacitance after the tree on signal wires whose unit
resistance is scaled by 1.6 (the ratio of extraction to the placement
estimate on run r22's routed database, nets of 4 fF and more) and whose
capacitance is scaled by 1.5 (run r23's trial value), and repairs setup and
hold on the unscaled estimate as run r22 did. The ``route-buffer`` stage is
off the way to the final database (commit ``0738724``).

Run r28 is ``make -k -j3 signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` in
a fresh clone of commit ``0738724`` with an empty build folder, started at
03:44. Beside it ran trial r29 (three threads), a CI trial, trial r30 and
the probes below (four threads each).

Stages
------

From the log and the files' time stamps, at twelve threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Run r28
     - Run r22 (commit ``7584ec4``)
   * - set-up to global placement
     - 03:44:45
     - 04:02:09
     - \-
     - \-
   * - detailed placement and its repair
     - 04:02:09
     - 04:27:12
     - +34.6 ps, hold -8.6 ps, 136,046 cells
     - the same
   * - clock tree, scan stitch
     - 04:27:12
     - 04:44:25
     - \-
     - \-
   * - repair after the tree: slew and capacitance on scaled wires
     - 04:44:25
     - \-
     - 1,018 pins over the slew limit on the scaled estimate, mended by
       2,046 buffers in 1,027 nets and 453 resized cells; none left
     - 998 slew and 35 capacitance misses mended by 2,000 buffers and 453
       resizes in run r23 (scaled by 1.5 and 1.5); run r22 repaired on the
       unscaled estimate
   * - repair after the tree: setup and hold, unscaled
     - \-
     - 05:19:41
     - stitched -85.6 ps, TNS -5.87 ns, hold -67.1 ps, 141,706 cells;
       setup repaired to +24.8 ps; 2,053 endpoints short of hold before
       repair, +5.0 ps after; end of stage +24.9 ps, hold -2.5 ps, 149,455
       cells (35 minutes)
     - stitched -84.1 ps, 139,975 cells; end of stage +22.2 ps, hold +3.1
       ps, 147,800 cells (16 minutes)
   * - global route: first full route
     - 05:19:42
     - \-
     - -215.8 ps, TNS -1.81 ns, hold -18.9 ps; 597 pins over the slew
       limit, none over capacitance (probe A)
     - -174.8 ps, TNS -1.89 ns, hold -12.6 ps; 2,936 pins over the slew
       limit, 9 over capacitance (probe C)
   * - global route: round 1
     - \-
     - \-
     - setup repair -174.2 ps on 10 endpoints; 293 endpoints short of hold
       (832 inside the 5 ps margin), mended by 1,122 hold buffers in about
       80 minutes; rerouted -35.2 ps, TNS -0.10 ns, hold -6.0 ps
     - setup repair -2.0 ps on one endpoint; 194 short of hold; rerouted
       -87.1 ps, TNS -0.89 ns, hold -5.3 ps
   * - global route: round 2
     - \-
     - stopped at 08:53
     - setup repair +6.4 ps; 19 endpoints short of hold (381 inside the
       5 ps margin); the hold repair had placed 171 buffers in
       170 iterations, none of its endpoints below zero, worst
       +3.3 ps against the margin, when the run was stopped
     - setup repair +10.5 ps; 17 short of hold; rerouted -136.6 ps, TNS
       -1.76 ns; with the track-fill estimate -142.1 ps (111 minutes for
       the stage)

The repair after the tree took 35 minutes against run r22's 16, beside
trial r29 and a CI trial. The global route's hold repair in round 1 placed
about 14 buffers a minute, each of them rerouting its nets in the
incremental session, and in round 2 about three a minute, all of them for
endpoints already above zero and inside the 5 ps margin. The run was
stopped at 08:53, in that repair, because the working time was over: it
has no detailed route, no extraction and no sign-off figures. Its global
route had then run for over three and a half hours, against run r22's 111
minutes for the whole stage.

Reading
-------

- The scaled slew repair does what it was made for on the global route's
  estimate: 597 pins over the slew limit against 2,936, none over
  capacitance against 9, for 1,655 more cells after the tree (1.1%).
  Whether it holds to extraction is not known, since run r28 was not
  routed.
- It costs 41 ps of setup on the first route, but after the first repair
  round the route read -35.2 ps against run r22's -87.1 ps; the end of
  the stage was not reached.
- It costs time: the global route's hold repair took about 80 minutes in
  round 1 and was still running after some 60 minutes in round 2, mostly
  on endpoints within the 5 ps margin but not below zero. As it stands the
  flow does not fit a clean run into a working day; the global route's
  hold repair is the first place to take time out (a larger hold margin
  after the tree, whose repair runs on the placement estimate in minutes,
  or the margin repair in the last round only).
- The setup misses of the first route are detours through one area of
  horizontal congestion, on both trees. Holding M4 and M6 back by 10% of
  their tracks instead of 20% took the first route from -215.8 to -30.2
  ps without overflow (probe D below).

Probes of the first global route
--------------------------------

``scripts/route_probe.tcl`` routes a tree-stage database globally with the
global-route stage's settings, times it on the global route's estimate,
counts the pins over the slew and capacitance limits, and lists every net
over 15 fF on the 200 worst ``clk`` paths with its pin box (half perimeter)
and its global-route length. It writes no database. Probe A read run r28's
``cts/cts.odb`` at four threads and gave the figures of run r28's own first
route to the decimal (-215.8 ps, TNS -1812.7 ps). Probe C read trial r30's
tree database: run r22's repair after the tree (commit ``6ce8713``, whose
stages up to the swaps are run r22's) on run r28's stitched database, which
gave run r22's figures to the decimal (stitched -84.1 ps on 139,975 cells;
+22.2 ps, hold +3.1 ps, 147,800 cells), so it is run r22's tree. Probes B
and C listed nets until each stopped on a bus net whose name the first
version of the script looked up wrongly (since mended); B2 and C2 below
are the mended script's full lists.

.. list-table::
   :header-rows: 1

   * - First global route
     - Run r28's tree (scaled slew repair)
     - Run r22's tree (probe C)
   * - setup WNS, TNS
     - -215.8 ps, -1.81 ns
     - -174.8 ps, -1.89 ns
   * - hold WNS, endpoints short
     - -18.9 ps, 292
     - -12.6 ps, 194
   * - pins over the slew limit, over the capacitance limit
     - 597, 0
     - 2,936, 9
   * - gcells that the router's congestion report lists
     - 75, all horizontal, 73 of them in x 40 to 160 um, y 0 to 120 um
     - 88 (85 horizontal), 85 of them in the same area

The worst path of run r28's first route runs from
``u_resolver.gen_group[4].skid_select[5]`` to
``gen_position[1].work_bits[84]``; its OR3x1 ``_162324_`` drives net
``_041328_``, two pins 66.7 um apart (half perimeter), whose global route
is 239.4 um long: 39.2 fF, 375 ps slew, 156 ps in the gate and 172 ps in
the next. On run r22's tree the same net is routed over 181.3 um (32.3 fF).
Nets of the worst paths with routes three to five times their pin box, on
run r28's tree:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Pin box (um)
     - Global route (um)
     - Load (fF)
   * - ``_041328_``
     - 2
     - 66.7
     - 239.4
     - 39.2
   * - ``_042445_``
     - 2
     - 83.5
     - 237.1
     - 37.1
   * - ``_042294_``
     - 2
     - 40.9
     - 193.2
     - 30.3
   * - ``_043011_``
     - 3
     - 75.2
     - 204.1
     - 34.7
   * - ``_041358_``
     - 3
     - 72.6
     - 219.5
     - 36.4
   * - ``_061650_``
     - 3
     - 68.0
     - 202.9
     - 36.1
   * - ``_085943_``
     - 6
     - 73.3
     - 236.6
     - 40.8

On run r22's tree, ``_041652_`` (10 pins, box 81.3 um) is routed over 297.0
um (58.2 fF) and ``_041764_`` (4 pins, 93.5 um) over 211.5 um.

With the mended script, probes B2 (run r28's tree) and C2 (run r22's tree)
read 3,181 and 3,125 driver pins on the 200 worst paths and listed 213 and
235 nets over 15 fF. Of those, 47 and 49 have a global route over twice
their pin box and at least 20 um longer (8 and 7 over three times), with
3,480 and 3,340 um of route beyond their boxes. A pin box understates the
shortest route of a net with three pins or more, so the two-pin nets above
are the plain detours. The scaled slew repair does not make the detours:
both trees have them, in the same area and partly on the same nets.

Probe D: less of M4 and M6 held back
------------------------------------

The global-route stage holds back a share of each layer's tracks: 50% of
M2 and 40% of M3 for pin access, 20% of M4 to M7. M2, M4 and M6 are the
horizontal layers, and every congested gcell above is horizontal. Probe D
read run r28's tree as probe A did, with M4 and M6 held back by 10%
(``PROBE_ADJUSTMENT``):

.. list-table::
   :header-rows: 1

   * - First global route, run r28's tree
     - M4 and M6 at 0.2 (probes A, B2)
     - M4 and M6 at 0.1 (probe D)
   * - overflow
     - 0
     - 0
   * - setup WNS, TNS
     - -215.8 ps, -1.81 ns
     - -30.2 ps, -0.08 ns
   * - hold WNS, endpoints short
     - -18.9 ps, 292
     - -8.1 ps, 166
   * - pins over the slew limit, over the capacitance limit
     - 597, 0
     - 479, 0
   * - gcells in the congestion report
     - 75
     - 58
   * - nets over 15 fF on the 200 worst paths; routed over twice their box
     - 213; 47 (3,480 um beyond their boxes)
     - 191; 31 (1,559 um)

Main's settings hold M4 and M6 back by 10% since this probe. The detailed
router then has fewer free tracks on those layers than in run r22, whose
detailed route was clean after seven passes; whether it still converges,
and what the change gives extracted, is for the next routed run.

Trial r29: setup repair on the scaled wires too
-----------------------------------------------

Trial r29 (branch ``scaled-setup``, commit ``c39cc17``, not on main) took
run r28's stitched database at three threads and repaired setup after the
tree on the scaled wires as well, as runs r23 (1.5 and 1.5) and r27 (1.6
and 1.05) had; hold stayed on the unscaled estimate. On the scaled estimate
the stitched design read -218.6 ps, TNS -121.3 ns. The setup repair ran
from 04:45 to 07:56 without ending, its worst slack held at -134.6 ps and
then -129.6 ps on the scaled estimate through iteration 3,150, and the
trial was stopped, since it could not have reached the end of its global
route within the working time, and to keep memory free for run r28's
detailed route. Run r23's repair on 1.5 and 1.5 had ended after 84 minutes at -74.6
ps. Repairing setup on wires scaled by the fitted resistance does not end
in a stage time that a run can afford, so main repairs setup unscaled.
