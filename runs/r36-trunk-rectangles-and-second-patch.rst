Run r36: the patch with the trunk drawn as rectangles, and a second patch
========================================================================

Run r36 lays out the same RTL as run r35 with commit ``59e4da7``, which
changes only the routed stages after ``route-eco``: the patch's route
session draws every kept clock trunk wire on M6 and M7 once more as a
rectangle over its own outline, and a new stage, ``route-repatch``, runs
the patch's repair and route again on the first patch's extracted
database. It is ``make -k -j3 signoff NUM_THREADS=12
SIGNOFF_ARGS=--record`` in a fresh clone of ``59e4da7``, started at
06:31 with a build folder copied from run r35's (its sign-off folder
left out). The stamps hash every input's content, and
only ``route-patch`` found its inputs changed: every stage before it kept
run r35's databases, which a clean checkout of ``59e4da7`` makes
as well, since the flow files that those stages read are the same as in
``f965620`` and a run repeats exactly at twelve threads. So this is not a
run from an empty build folder.

The sign-off command that make started at 08:04 read the pending list of
``59e4da7``; it was stopped after seven minutes, the clone was brought to
``38ff11a`` (the routing and electrical rows removed, the slack row with
this run's figures), and the command was started again by hand at 08:17
with the make file's command line.

Why the trunk is drawn again
----------------------------

Run r35's sign-off failed on three M6 spacing markers, each 64 nm between
a clock trunk wire, 96 nm wide, and a signal wire, where the LEF's spacing
table asks 72 nm beside a wire of that width. The patch's session already
held the trunk rule at 72 nm. Probes outside the flow on run r35's
``patched.odb`` ran the router's checker (``drt::check_drc``) in a box
around each marker: it found none with the wires as the database holds
them, none after the trunk rule was taken off the net, and every one once
the trunk's M6 wires were added as rectangles, or the net read back from
the sign-off command's own DEF of it, which draws them so; without those
rectangles the same DEF gave none. So the checker holds a path of a
non-default rule to the minimum width's spacing, and the router that routed
the patch from the kept wires saw nothing wrong. The same box check over
all 48 trunk wires of run r35's ``final.odb``, with the rectangles added,
finds its three markers; on this run's ``patched.odb`` and
``repatched.odb`` it finds none.

Why a second patch
------------------

Run r35's patch repaired on the placement estimate of its new nets and
left 6 slew pins on one net that it split, and -5.3 ps. Trial t38 ran the
patch's repair on run r35's ``patched.odb`` and its SPEF: the tool stopped
(signal 11) in the global router's database callbacks, first in its pin
grid query when rebuffering, then, with rebuffering off, in its dirty net
list when sizing; with an incremental global-route session open, as the
swap stage opens one, the repair mended the slew pins and reached +1.5 ps
on the estimate with 6 new cells (-1.6 ps without rebuffering). Its
route was not tried outside this run. Trial t37 routed run r35's
``patch_placed.odb`` with the rectangles at four threads; it was stopped
in its second attempt to leave the memory to this run.

Stages
------

At twelve threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Run r36
     - Run r35
   * - every stage to ``route-eco``
     - \-
     - run r35's databases (stamps unchanged): extracted -32.5 ps after
       the swaps, hold -3.6 ps, 148,485 cells
     - the same
   * - ``route-patch``, repair and legalization
     - 06:38
     - as run r35: 125 slew pins to none, -0.1 ps on the estimate, 90 new
       cells, wires off 96 nets
     - the same
   * - ``route-patch``, attempt 1
     - 06:45
     - 186 nets routed globally, 48 trunk wires of 37 nets drawn again;
       stopped by ``DRT-1231`` at ``u_resolver.ready_data[185]``'s scan
       enable
     - the same stop
   * - ``route-patch``, attempt 2
     - 07:12
     - 187 nets; clean after eight passes (2,831 / 328 / 233 / 31 / 17 / 11
       / 11 / 0), 18 min 15 s in the router, peak 29.1 GB; extracted -5.3
       ps, TNS -9.1 ps, hold +1.5 ps, 6 pins over the slew limit
     - eight passes (220 in the third); the same extracted figures
   * - ``route-repatch``, repair and legalization
     - 07:19
     - 6 slew pins to none (one cell resized); +1.5 ps and hold +2.0 ps on
       the estimate; 6 new cells, 11 changed in outline, 8 moved to a
       twin; wires off 4 nets, 6 nets new
     - \-
   * - ``route-repatch``, attempt 1
     - 07:30
     - 65 nets without wires, routed globally without overflow; stopped by
       ``DRT-1231`` at ``u_decoder.first_after_four[172]``'s scan enable
     - \-
   * - ``route-repatch``, attempt 2
     - 07:55
     - 66 nets; clean after six passes (765 / 65 / 31 / 6 / 6 / 0), 15 min
       33 s in the router, peak 29.0 GB; extracted -17.4 ps, TNS -52.5
       ps, hold +2.0 ps, no pin over the slew or capacitance limit
     - \-
   * - ``route-trim``
     - 08:03
     - 19 swaps, no cell slowed for hold; extracted -17.5 ps, TNS -31.6
       ps, hold +2.0 ps
     - -5.3 ps, hold +2.0 ps
   * - final database, GDS
     - 08:04
     - 148,581 cells
     - 148,575 cells

The second patch mended the slew, but its route cost 12 ps of setup where
its estimate gained 7. A comparison of ``patched.odb`` and
``repatch_placed.odb`` (a script outside the flow) finds 65 nets without
wires: 35 reach a cell that the repair added, resized or moved, which the
first patch's rule clears as well, and 30 reach only the 8 cells that it
moved to a twin of another threshold voltage, which the first patch keeps
routed. Those 30 lost their wires in the open global-route session, whose
callbacks follow every changed cell. The stage's count ("took the wires off
4 nets; 6 nets new") counts only nets that still had wires when its own rule
reached them. Which of the rerouted nets cost the 12 ps has not been
traced; trial t38 had not run the route.

The worst path after ``route-trim`` (``reports/route_trimmed.timing.rpt``)
runs from ``u_resolver.state_position[6]`` to ``stream_segment_low[3]``,
-17.5 ps, through the same kind of repeater chain as run r35's: a BUFx24
on a 37.8 fF net to 20 pins, then another whose 30.3 fF net to 18 pins takes
105.2 ps to the OA222 after it.

.. code-block:: text

     3    8.5   34.3   55.1  515.0 v u_resolver.state_position[6]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)
    20   37.8   18.5   36.3  551.3 v wire8725/Y (BUFx24_ASAP7_75t_SL)
    18   30.3   32.0  105.2  656.5 v load_slew8724/Y (BUFx24_ASAP7_75t_SL)
     1   12.6   66.0  111.0  767.5 v _174720_/Y (OA222x2_ASAP7_75t_SL)
    ...
                            1393.3   data arrival time
                            1375.8   data required time
                             -17.5   slack (VIOLATED)

Both nets of that chain were routed again by the second patch: ``net8725``
(the 21 pins of ``wire8725``'s output) and ``net8730`` (24 pins), each only
because one of its sinks, the OA222 ``_174579_``, moved from LVT to SLVT.
Trial t39 ran the second patch's repair on this run's ``patched.odb``
without threshold-voltage moves (``-skip_vt_swap -skip_crit_vt_swap``,
leaving those to ``route-trim``, which makes them without a route): +1.6 ps
on the estimate with 11 new cells and 18 changed in outline, and 60 nets
without wires, neither of those two among them. Routed after this run's
sign-off (``route_patch_route.sh`` at twelve threads, two attempts, the
first stopped by DRT-1231 at the same pin as this run's, the second clean
after six passes), it gave -13.9 ps extracted, TNS -22.5 ps, hold +1.9 ps
and no slew pin: better than this run's -17.4 ps, still short of the first
patch's -5.3 ps. Its worst path is again a resolver state register's
fan-out: from ``u_resolver.state_position[18]`` through two repeaters on
29.4 and 42.0 fF nets to ``wire8776``, whose net takes 114.5 ps, then to
``stream_segment_low[3]``. So leaving the twins alone is not enough: each
patch route of the resolver's state fan-out nets gives back what its
estimate gained.

Sign-off and own checks
-----------------------

Own checks on the final database (``make signoff-checks`` as part of the
run): ``slvt-share`` pass (4.27% of 140,772 placed cells), ``clock-check``
pass at SS (port registers within 26.1 ps of the mean arrival, clk skew
67.6 ps; ring_clk 2.2 ps) and at FF (20.3 ps), ``scan-shift`` pass (70
chains, 26,156 bits), ``fourstate`` and ``fourstate-netlist`` pass, the
floorplan check pass; ``rc-correlation`` fail (71.2% of nets within 10%,
total -0.86%, the same routes as run r35), ``stage-margins`` fail (40, 40
and 20 ps held on 21.9%, 73.1% and 65.7% of the 1,000 worst endpoints,
against this run's extracted -17.5 ps).

The sign-off command, started again at 08:17, ended at 09:29 after 72
minutes: SIGNOFF OPEN, 26 checks pass, slack open. ``routing`` passes
(6 of 6 items, 3,898 s), as do ``electrical`` and ``drc``. ``slack``: setup
-17.467 ps at SS in the functional mode on 2 of 53,654 endpoints, 31.6 ps
in all, worst ``u_resolver.state_position[6]`` to
``stream_segment_low[3]``; hold +2.006 ps. LVS, clocks, IR drop, power,
the port budgets, exceptions and constrained endpoints, size, structure,
equivalence, gate-level simulation, crossings, RTL match, bench (214.5
Gb/s, latency 16), coverage (100.0% lines, 99.8% branches) and mutants
(93.3%, 90.0% in control logic) pass. ``runs/signoff.csv`` is this run's
record.

``runs/r36-final.png`` is ``make picture`` of this run's ``final.odb``.
