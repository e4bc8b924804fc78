Fetlar-QFP implementation flow
==============================

The flow takes the Fetlar-QFP RTL to a routed and filled layout, its GDS and
its hand-off views on ASAP7. Synthesis runs in Yosys, the physical stages in
OpenROAD and the GDS stream in KLayout. Each stage is one script that reads
the previous stage's result and writes its own. Make drives the stages, and a
later block on this kit can reuse them. Everything the flow writes goes into
``build/RUN``, and no kit file is copied into the repository.

The figures below come from two runs, and each figure names its run. Run r10
(commit ``abe5eb9``) is the last run through every stage, made with the flow
as it stood before the clock tree, the repairs, the unit RC and the power
grid were changed. Run r12 (commit ``688984e``, the tree of ``3b693d5``) is the first run of
the changed flow. It ran to detailed route, which ended clean after nine
passes, but its data paths were not timed on extracted wires, so every
later stage is given with run r10's figures or as not yet measured. Note
that run r12's commit still has the trial power grid (M5 pairs centred on M3
tracks at a pitch of 5.4 um), aims the port registers at 25 ps without the
stop at 30 ps, and repairs at global route in one round, all of which came
later. Run r13 (commit ``d7cfeb2``) has them, and its global route stopped
with congestion in the reroute after its first repair round.

Technology set-up
-----------------

``make tech`` runs ``flow/tech.tcl``, which builds ``build/RUN/tech`` from the
installed kit in ``$FLOW_HOME/platforms/asap7``. It starts from an empty
folder, links the kit's files instead of copying them, and stops with an
error when a kit file or a named cell is missing. Every stage then sources
the generated ``tech.tcl`` for its file lists, cell lists and layer choices.

.. list-table:: What the set-up takes from the kit
   :header-rows: 1

   * - Item
     - Source in the kit
   * - Liberty by corner (SS, TT, FF) and Vt (LVT, RVT, SLVT), five cell
       groups each
     - ``lib/NLDM``
   * - SRAM views of the four macro types, typical Liberty only
     - ``lib/NLDM``, ``lef``
   * - technology LEF and the cell LEF of each Vt
     - ``lef``
   * - routing tracks (``tracks.tcl``)
     - the ``make_tracks`` lines of ``openRoad/make_tracks.tcl``
   * - unit RC per layer (``rc.tcl``)
     - derived from the OpenRCX rules ``rcx_patterns.rules`` on a
       calibration layout
   * - via resistances (``rc.tcl``)
     - the ``set_layer_rc -via`` lines of ``setRC.tcl``

The corners are the kit's SS at 0.63 V and 100 C, TT at 0.70 V and 25 C,
and FF at 0.77 V and 0 C, as their Liberty files state. The set-up's own
corner table (``tech(corner,*)``) gives TT and FF each other's temperature,
and no stage reads it. The set-up only removes cells or tightens rules, so the
kit's decks and extraction rules apply as shipped.

.. list-table:: What the set-up removes or tightens
   :header-rows: 1

   * - Item
     - Rule
     - Reason
   * - ``dont_use`` (216 cells in run r10)
     - the xp and x1p sizes, ``DFFHQx4``, ``DFFLQx4``, ``DFFASRHQNx1`` and
       the ``DHLx`` and ``DLLx`` latches
     - the small sizes are the kit's own congestion list, and the
       flip-flops and latches have no scan twin with the same output
   * - ``synth_dont_use`` (270 cells in run r10)
     - the list above with every ``SDF*`` and ``ICG*`` cell
     - the scan stage adds the scan flip-flops, and the RTL instantiates its
       clock gates
   * - threshold voltage
     - only LVT is free, RVT serves cells placed by name, and the repair
       stages free SLVT
     - SLVT is held under 28% of the cells
   * - routing layers
     - signals on M2 to M7, clocks on M4 to M7
     - M8 and M9 carry power only
   * - tap distance
     - 25 um
     - inside the kit's 30 um
   * - special cells
     - 5 clock buffers, 3 hold buffers, 2 tie cells, 1 tap cell (also the end
       cap), 7 fill and decap cells, 6 pairs of flip-flop and scan twin
     - the stages take their cells from these lists only

The unit RC of the kit's ``setRC.tcl`` is a fit to other designs, so the
set-up keeps only its via resistances and derives the rest. It runs
``flow/rc_calibrate.tcl``, which draws a calibration layout of 40 by 40 um,
covers 44% of every track of M2 to M7 with random wires of 1 to 9 um,
extracts it with the kit's rules, and divides each layer's capacitance and
resistance by its wire length. M1, M8 and M9 take the values of a single
wire. Unrouted signal nets are estimated with the mean of M2 to M7, and
clock nets with M5. The same layout holds 49 smaller blocks at other track
fills, from which the set-up writes each layer's capacitance against its
own fill and its neighbours' fill to ``tech/rc_fill.tcl``. Global route
scales each net's estimate with these tables. The values and their
derivation are in the design plan, section Parasitic estimates. The
calibration takes about 20 seconds, and its log is
``tech/rc_calibrate.log``. The 44% track share of the unit values is the
one value set by hand.

Stages
------

Each stage is a make target that writes one database. The OpenROAD stages
write their log beside the database, print their own progress lines, and
write their timing and cell reports to ``build/RUN/reports``. A stage that
fails prints the last lines of its log and stops the build.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
     - Time in run r22
     - Threads in run r22
   * - ``tech``
     - ``tech.tcl``, ``rc_calibrate.tcl``
     - ``tech/tech.tcl``, ``tech/rc.tcl``, ``tech/rc_fill.tcl``
     - 21 s
     - 1
   * - ``synth``
     - ``synth.tcl`` (Yosys)
     - ``synth/netlist.v``
     - 2 min
     - 12
   * - ``floorplan``
     - ``floorplan.tcl``
     - ``floorplan/floorplan.odb``
     - 19 s
     - 12
   * - ``scan``
     - ``scan.tcl``
     - ``scan/scan.odb``
     - 12 s
     - 12
   * - ``pdn``
     - ``pdn.tcl``
     - ``pdn/pdn.odb``
     - 2 min
     - 12
   * - ``place-global``
     - ``place_global.tcl``
     - ``place/global.odb``
     - 3 min
     - 12
   * - ``place``
     - ``place_detail.tcl``
     - ``place/detail.odb``
     - 9 min
     - 12
   * - ``cts-tree``
     - ``cts.tcl``, ``port_clocks.tcl``
     - ``cts/tree.odb``
     - 4 min
     - 12
   * - ``stitch``
     - ``scan_stitch.tcl``
     - ``scan/stitched.odb``
     - 3 min
     - 12
   * - ``cts``
     - ``cts_repair.tcl``
     - ``cts/cts.odb``
     - 16 min
     - 12
   * - ``route-global``
     - ``route_global.tcl``
     - ``route/global.odb``
     - 111 min, two repair rounds, most of it on one core
     - 12
   * - ``route-detail``
     - ``route_detail.tcl``
     - ``route/detail.odb``
     - 54 min, seven passes to a clean route, 27.5 GB at its peak
     - 12
   * - ``route-eco``
     - ``route_eco.tcl``, ``route_eco_apply.tcl``
     - ``route/eco.odb``
     - 11 min
     - 12
   * - ``route-patch``
     - ``route_patch.tcl``, ``route_patch_route.tcl`` in attempts
       (``route_patch_route.sh``)
     - ``route/patched.odb``
     - 63 min in run r33: 8 min of repair, then two routing attempts from
       the kept wires of 25 and 30 min (``runs/r33-incremental-patch.rst``);
       run r32's full route of the block took 2 h 8 min
     - 12
   * - ``route-mend``
     - ``route_mend.tcl``, ``route_patch_route.tcl`` on ``route/patched.odb``
       (``PATCH_STAGE=mend``)
     - ``route/mended.odb``
     - MEND_TIME
     - 12
   * - ``route-repatch``
     - ``route_patch.tcl``, ``route_patch_route.tcl`` on ``route/patched.odb``
       (``PATCH_INPUT=patched PATCH_STAGE=repatch``)
     - ``route/repatched.odb``
     - trial stage, not on the way to ``final``: 43 min in run r36, 7 min
       of repair, then two routing attempts from the kept wires of 11 and
       25 min
     - 12
   * - ``route-trim``
     - ``route_eco.tcl``, ``route_eco_apply.tcl`` on ``route/mended.odb``
     - ``route/trimmed.odb``
     - 10 min in run r33 (two extractions and the swaps)
     - 12
   * - ``route-buffer``
     - ``route_buffer.tcl``
     - ``route/buffered.odb``
     - trial stage, not on the way to ``final``: 72 min in run r26, 55 of
       them in its detailed route (34.1 GB); run r26's stage had no full
       global route, which took 6.5 min at three threads in trial t28
     - 12 (run r26)
   * - ``final``
     - ``finish.tcl``
     - ``final/final.odb``, ``.def``, ``.v``
     - under 1 min
     - 12
   * - ``gds``
     - ``stream.py`` (KLayout)
     - ``final/final.gds``
     - under 1 min
     - \-
   * - ``views``
     - ``views.tcl``, seven sessions
     - ``views/``
     - 25 min beside the sign-off command
     - 1 a session

The sign-off command took 72 minutes on run r22's database at ``-j 12``
(104 minutes on run r10's at ``-j 10``), beside the views and the own checks,
and ``make -k -j3 signoff NUM_THREADS=12`` from an empty build folder took 4
hours 49 minutes (run r22), without the ``route-buffer`` stage, which is
again off the way to the final database since commit ``0738724``. With it,
a run from an empty build folder would take about 80 minutes more (the
stage's 72 minutes in run r26 and the full global route of trial t28), some
6 hours 10 minutes at twelve threads; run r26 restarted from run r22's saved
databases up to the global route and took 3 hours 29 minutes from the
detailed route to the sign-off verdict. Run r31 took 4 hours 22 minutes
to the GDS and the sign-off command 2 hours 10 minutes; run r32's
``route-eco`` and ``route-patch`` took 2 hours 55 minutes more (2 hours 8
minutes of it the patch's detailed route of the whole block). Run r33, from
an empty build folder at twelve threads on the present machine, reached the
GDS in 3 hours 36 minutes with the patch routed from the kept wires (its
detailed route of the whole block took 1 hour 2 minutes, against run r31's
1 hour 54 minutes on the same passes); the routed stages can also run from
saved databases whose stamps match. You set the thread count with ``NUM_THREADS`` (4
by default), and a run repeats exactly at a fixed count: the global route's
first full route gave -174.8 ps at ten and twelve threads and -158.5 ps at
four on the same tree. ``DRC_ITERATIONS`` bounds the passes of the
``route-detail`` stage only, counted from 0. The ``route-eco`` stage does not
route.

Run r12 ran every stage at eight threads. These are its figures so far, with
placement parasitics unless a global route is named.

.. list-table:: Run r12, stages that have ended
   :header-rows: 1

   * - Stage
     - Figure
     - Run r12
   * - synthesis
     - cells
     - 118,224
   * - detailed placement
     - setup WNS (repaired against the 40 ps margin), TNS
     - +29.2 ps, 0
   * - detailed placement
     - hold WNS, cells, SLVT
     - -8.4 ps, 136,069, 2.8%
   * - clock tree
     - clock gates, their copies, gated leaves, enable buffers
     - 145, 2,218, 2,363, 297
   * - clock tree
     - ungated registers, leaf buffers
     - 2,296 on 240
   * - clock tree
     - trunk
     - five ``BUFx16f`` over 141.1 um
   * - clock tree
     - port registers from the mean on the global route of the clock nets
     - 27.5 ps at SS, 27.2 ps at FF
   * - clock tree
     - setup WNS, hold WNS, cells
     - -81.8 ps, -72.9 ps, 139,393
   * - repair after the tree
     - stitched design before repair, setup and hold WNS
     - -83.3 ps, -73.7 ps
   * - repair after the tree
     - setup WNS, TNS after repair
     - +20.3 ps, 0
   * - repair after the tree
     - hold WNS after repair, hold buffers
     - +0.2 ps, 8,258
   * - repair after the tree
     - cells, SLVT
     - 148,198, 3.9%
   * - global route
     - setup WNS, TNS; hold WNS; overflow
     - -228.2 ps, -3.2 ns; -1.0 ps; none (one repair round)
   * - detailed route
     - violations after each pass, time, peak memory
     - 68,562, 18,216, 15,740, 1,276, 259, 74, 42, 42, 0; 1 h 50 min at
       six threads; 26.6 GB
   * - fill and later
     - \-
     - not run

Both repairs in run r12 ended short of their 40 ps setup margin, but with
no endpoint below zero.

Content stamps
~~~~~~~~~~~~~~

Each database depends on a stamp file, which ``flow/stamp.sh`` rewrites only
when the SHA-256 hash of the stage's inputs changes, file names included. A
stage is therefore redone when the content of its inputs changes, and never
for a new date alone. The inputs of every stage from the floorplan to the
final database are ``flow/settings.tcl``, ``flow/load.tcl``, the technology
stamp, the previous stage's database, its own scripts and the constraints it
reads.

The settings file counts only by the lines that set an array which the
stage's own Tcl files read (``set cts(leaf_size) 16``, for example), so a
comment or a setting of a later stage does not redo a stage. Every OpenROAD
stage reads ``flow/load.tcl``, which reads ``place``, so a placement setting
redoes every stage from the floorplan. Each stage reads the database of the
one before it, so every stage after the first one redone follows.

.. list-table::
   :header-rows: 1

   * - Settings changed
     - First stage redone
   * - ``design``, ``synth``
     - ``synth``
   * - ``floorplan``, ``place``
     - ``floorplan``
   * - ``scan``
     - ``scan``
   * - ``cts``
     - ``cts-tree``
   * - ``route``
     - ``route-global``
   * - ``eco``
     - ``route-eco``

The technology stamp hashes ``flow/tech.tcl``, ``flow/rc_calibrate.tcl`` and
the kit's Liberty, LEF, track, RC and extraction rule files, so a change of
kit redoes every stage. Settings from the environment (``NUM_THREADS``,
``DRC_ITERATIONS``) are not hashed. The views have no stamp and are written
whenever you ask for them.

Timing repair
-------------

Placement repairs setup against its margin with ideal clocks. After the
tree and the scan stitch, ``cts_repair.tcl`` first repairs the scan enable
and every other net for slew, capacitance and fanout, on signal wires whose
unit resistance is scaled by 1.6 and capacitance by 1.5, then repairs setup
and then hold on the unscaled estimate with the clocks propagated. The
resistance factor is the ratio of extraction to the placement estimate on
run r22's routed database (nets of 4 fF and more, 1.59). The capacitance
factor is run r23's trial value, not a fit: the fitted 1.05 left 2,386 pins
over the slew limit on the first global route (run r27) against 693 for 1.5
(run r23), since the nets that miss are those whose routes run longer than
the estimate. Setup is repaired unscaled because its repair on scaled wires
took 84 minutes at three threads (runs r23 and r27). Run r28 is the first
with this repair (commit ``0738724``). Global route repairs setup and hold again on its own
parasitics, in two rounds, because the reroute that ends a round changes the
wires of every net that repair and legalization touched (run r12: -12.0 ps
before the reroute, -228.2 ps after it, and +20.4 ps after a second round on
the same database). The incremental reroute keeps the routes of untouched
nets, so it can leave an overflow around new buffers (run r13 stopped on
six gcells at overflow 1 in the ``tx_in`` pin field) and send repaired nets
on detours (run r14: +12.5 to -190.2 ps). Each round therefore ends with a
full route, which clears the overflow but still left -172.5 ps on run r14's
design. Ranking the nets by slack for the router changed no figure (runs
r15 and r16), and how to keep the repaired resolver nets short is open. These two stages run their repairs to the end, whatever the
slack they start from. A hold repair that runs out of its buffer budget fails the
stage and keeps its database as ``cts/cts-failed.odb`` or
``route/global-failed.odb``, because its misses then belong to the tree.
Functional mode covers the scan paths as well, since a flip-flop's scan
input is timed whatever the scan enable.

``route-eco`` repairs the routed design before fill without touching a
wire. It extracts the routed wires with OpenRCX and the kit's rules, writes
the SPEF and reads it back. Setup is then repaired by moving cells to their
SLVT twins only. The resizer leaves registers alone, so the stage then moves
each LVT or RVT register that launches one of the 200 worst paths below
``eco(launch_margin)`` (5 ps) to its SLVT twin, whose clock-to-output at SS
is 10 to 14 ps shorter (SDFHx1: 48.0 against 58.9 ps at the table's second
load); a swap is kept only where the worst setup slack through the register
gains 1 ps, the total negative slack does not fall, and the hold slack
through its pins stays at the 2 ps hold margin or does not fall. Hold is
then repaired by moving cells on short paths to their next slower
twin (SLVT to LVT, LVT to RVT), one cell a path per round, chosen where setup
slack is largest and kept above 25 ps. Clock gates, latches and the clock
network keep their masters. A register may move to its slower twin when its
output and its data inputs keep the 25 ps: a scan link from a register on
one clock leaf to one on another has no other cell to slow, the twins' clock
pins differ by 0.02 fF, and the RVT register's clock-to-output at FF is
about 6 ps slower (trial t36 on run r31's database: hold from -8.9 ps on 103
endpoints to -2.1 ps on 2, ``runs/r32-routed-patch.rst``). The kit's three threshold voltages
share each cell's outline and pins, so every routed connection stays valid,
and the stage fails if any cell was added, removed or given another outline,
or if a clock tree cell changed.
The swaps are chosen in one session and made in a second one, which reads
the routed database again and runs no routing command, because the
incremental global route that the first session needs takes the detailed
wires off every net of a swapped cell (run r14's first GDS had 519 open
nets). The second session fails if a net of two pins or more has no wires,
writes ``route/eco.odb``, and only then extracts
the result and reports ``route_eco`` timing; ``route-patch`` reads both. Extraction rewrites every
wire's encoding in the database it reads: run r14's repair saved its
database after extracting, and the sign-off command's routing, DRC and LVS
checks then failed on shapes that the router had left clean (corner spacing
on M2 to M7, V1 enclosure on M2, 21 M2 shapes missing from the GDS). Saved
before extraction, the same swaps pass all three (run r18,
``runs/r18-routed-repair-extraction.rst``). Slew and capacitance misses that need a buffer are
left to the next stage.

``route-patch`` (``route_patch.tcl`` and ``route_patch_route.tcl``) repairs
what the swaps leave with buffers and sizing. Its first session reads ``route/eco.odb`` and the swap session's
SPEF, times the nets that the repair makes or changes on the placement
estimate scaled by 1.6 and 1.05 (as below), repairs slew and capacitance to
10% inside their limits with the scan enable's case analysis off, setup to 5
ps and hold to 2 ps with at most 1% of the cells in buffers, and fails if the
hold repair reaches that bound. Registers, latches and clock gates keep
their masters. The setup repair swaps no pins: a swap moves two routed nets
to other pins of one cell, so both are routed again, and in run r34 a swap
at an OA222 of the resolver's carried-state loop sent its 34-pin select net
to the patch's route, which gave the swapped pin 170.8 ps of slew and the
loop -44.0 ps (run r35, without swaps: -5.3 ps after the patch, from
-32.5 ps after the swaps). No global-route session is open during the first patch's repair, since the
resizer then builds its trees from the global route's guides and stopped on
a net whose guides reached one of its 17 pins (``RSZ-0074``, trial t35). The
new and resized cells are legalized around every other cell, locked, and
the wires come off the nets that the repair changed. The second session
routes those nets globally with the global-route stage's layer adjustments;
the router takes only nets without wires, every other net keeps its guides,
and the stage fails if it takes another number of nets or leaves overflow.
The block is then routed in detail from every other net's kept wires, in
attempts that ``route_patch_route.sh`` runs: the router plans pin access
only for the nets that it has to route, and in its third pass it may rip
up a net that kept its wires and stop on one of that net's pins without an
access point (``DRT-1231``; trial t35, runs r25 and r33). Such an attempt
ends its session with status 3, the script keeps the router's line, and
the next attempt takes the wires off that pin's net too. The attempt
numbered ``patch(route_attempts)`` (4) takes the wires off every net and
routes the whole block along its guides, as run r32 did in 2 h 8 min. In
run r33 the second attempt ended clean after seven passes; the two took
55 minutes; in run r34 the first attempt stopped on a control queue
register's scan input and the second ended clean after seven passes (49
minutes for both), and in run r35 the first stopped on a resolver
register's scan enable and the second ended clean after eight passes. Each attempt raises the clock trunk rule's spacing on
M6 and M7 to the LEF's 72 nm wherever the database holds less, which
``route-detail`` already sets (below), and draws every kept trunk wire on
those layers once more as a rectangle over its own outline. The router's
checker holds a path of a non-default rule to the spacing of the minimum
width but a rectangle to the LEF's value for its drawn width: run r35's
patched database, checked in a box around each of its sign-off routing
markers, showed none with the trunk as the database held it and every one
once the trunk's M6 wires were added as rectangles, so its patch had routed
new wires 64 nm from the trunk. The rectangles add no metal. The stage
fails on any router marker or unrouted net, writes ``route/patched.odb``,
then extracts and reports ``route_patch`` timing and its slew and
capacitance counts.

``route-mend`` (``route_mend.tcl``) puts repeaters on long wires of the
patched design's worst paths. It reads ``route/patched.odb`` and its SPEF,
opens an incremental global-route session (the router's callbacks stop the
tool on this database without one, trial t38), and repairs slew and
capacitance as the patch does, which mends the pins that the patch's route
left over the slew limit (run r35: 6 pins on one net). It then walks the
worst extracted path of each endpoint below ``mend(margin)`` (10 ps) and
lists each wire of at least ``mend(wire_delay)`` (8 ps) from driver to the
path's sink whose sinks all lie within ``mend(group_radius)`` (10 um) of
that sink and at least ``mend(distance)`` (20 um) from the driver; a wire
on several such paths is listed for the worst. Every net is then timed on
the placement estimate with the buffered repair's scaling, and each listed
wire is tried with a BUFx6f, BUFx12f and BUFx16f at 10, 20 and 35% of the
way from its driver to its sinks' centre, driving every sink; the try that
gains the endpoint most is kept where it gains at least ``mend(min_gain)``
(3 ps). A split is judged against the estimate of the whole wire and never
against its extracted delay: with every other net extracted, the split of
run r36's worst wire (108 um on M5, one sink, 37.2 ps extracted and 39.9
ps on the estimate) was judged worse by 19.5 ps at three times the unit
resistance (trial t43), where on the estimate alone a BUFx12f a fifth of
the way gains 20.9 ps and a BUFx4f halfway 6.1 ps (trial t45). The new
and resized cells are legalized around every other cell, the changed nets
lose their wires, and ``route/mend_placed.odb`` goes to the patch's route
session (``PATCH_STAGE=mend``), which writes ``route/mended.odb``, its SPEF
and the ``route_mend`` reports.

``route-repatch``, a trial stage that ``final`` no longer follows, runs
both of the patch's sessions again on ``route/patched.odb`` and
its SPEF (``PATCH_INPUT=patched PATCH_STAGE=repatch``), so that the nets
that the first patch made are repaired on their extracted wires, which its
placement estimate misjudged: run r35's patch left 6 pins over the slew
limit on one net that its slew repair had split, and -5.3 ps. On that
database (trial t38) the second repair mended the slew pins and took setup
to +1.5 ps on the estimate with 6 new cells; its route was not run. The
resizer there stopped the tool in the global router's database callbacks
(signal 11, both when rebuffering and when sizing) unless an incremental
global-route session is open, so the second patch opens one before its
setup repair, never closes it, and takes the changed nets' wires off as
the first one does. The session's callbacks also take the wires off the
nets of cells moved to a twin, which the first patch keeps routed: in run
r36, 30 of the 65 nets that the second route took (``runs/r36-trunk-rectangles-and-second-patch.rst``),
and the route gave -17.4 ps where the repair's estimate gave +1.5 ps. A repair that changes no net leaves nothing to route:
the route session then writes the database as it read it and extracts it.
The stage writes ``route/repatched.odb`` and reports ``route_repatch``.
Its routes cost setup: -17.4 ps in run r36 from the first patch's -5.3
ps, and -13.9 ps in trial t39, which left threshold voltages alone. Its
resizer could not rebuffer in the session (``RSZ-0075`` on every driver it
tried, in trials t39, t40 and t41, the last with the session opened and
closed again), and estimating the patch's new nets at three times the unit
resistance, the ratio that run r36's patched nets showed, took the first
patch's repair from -7.4 ps to -42.6 ps on its own estimate by its end
(trial t42), since every net that a move touches is then estimated anew.
Since detailed routes move wires, ``route-trim`` runs the swap
stage's two sessions again on the mended database
(``ECO_INPUT=mended ECO_OUTPUT=trimmed``), and ``finish.tcl`` reads
``route/trimmed.odb``: run r32's patch ended at -2.2 ps setup on one
endpoint and -0.6 ps hold on three, extracted, and run r33's at -2.8 ps and
+0.7 ps, which its trim took to +1.5 ps and +2.0 ps.

``route-buffer`` (``route_buffer.tcl``) repairs with buffers and sizing. It
reads ``route/eco.odb`` and the SPEF that the swap session wrote after
saving it, so that no extraction runs in its session before the route.
Nets that the repair makes or changes are timed on the placement estimate,
with the signal wires' unit resistance and capacitance scaled by 1.6 and
1.05, the ratios of extraction to that estimate on run r22's routed
database (``scripts/wire_scale_fit.tcl`` and ``scripts/wire_scale_fit.py``,
over the 18,036 signal nets of 4 fF and more: 1.59 and 1.06). Inside an
incremental global route it repairs slew and capacitance to 10% inside
their limits with the scan enable's case analysis off, setup to zero and
hold to 5 ps with at most 1% of the cells in buffers. Registers, latches and
clock gates keep their masters, since no other master is left free for them
(``set_dont_touch`` on the cells would also bar a buffer in front of their
pins, RSZ-3006). Every cell that kept its master and place is locked while
the new and resized ones are legalized. The incremental route is closed
and the whole block is routed globally again, with the global-route stage's
layer adjustments and no overflow allowed, since the incremental route fits
new nets around the kept routes and sent some on long detours (run r26:
-307.4 ps extracted where the repair's estimate gave +0.8 ps; on the same
repair the full route's estimate gave -85.1 ps against the incremental
route's -142.0 ps, trial t28, ``runs/r26-buffered-repair.rst``). Every net
then loses its wires and the whole block is routed in detail along the
guides: a route of the changed
nets alone stopped in its third pass on pins without an access point on
registers that the repair had not touched (run r25,
``runs/r25-buffered-eco-route.rst``), and on run r12 the router had taken up
every net of the block anyway. The stage fails on any router marker or
unrouted net, writes ``route/buffered.odb`` and then extracts and reports
``route_buffer`` timing and its slew and capacitance counts. Since commit
``0738724`` the stage is a trial stage that ``make route-buffer`` runs on
its own, because it cost setup on runs r26 and t28 after a new global
route of the whole block; ``route-patch`` keeps the global route's guides
instead.

Two changes in ``route-detail`` serve the stages after it. The clock trunk's
non-default rule, made by the tree stage at twice the minimum width, is
drawn at three times the minimum on M6 and M7, since the kit's deck forbids
an even multiple there (M6.W.3, M7.W.3; run r22's sign-off flagged both ends
of a short M6 piece at 64 nm). The rule's spacing is raised from the
doubled 64 nm to the 72 nm that the LEF's spacing table asks beside a wire
that wide, so the router keeps two tracks free on each side on the 64 nm
pitch; run r33's patch, routed under 64 nm, left eight wires 64 nm from the
trunk, which failed the sign-off routing check. Run r34 routed with 72 nm
clean in thirteen passes; its routing check had not ended when recorded. Nets named like an
instance are renamed before routing, since a SPEF node of such a net, written
``net:index``, reads back as a pin of the instance and is dropped
(STA-1652): run r22's routed stages warned so on the scan enable's leaf nets
and the clock gates' enable nets, and its final stage renamed 1,018 such
nets.

Settings by stage
-----------------

The settings stand in ``flow/settings.tcl`` by stage, and a few that belong
to one script stand in that script. Where a run decided a value, the table
names it. The others were set when the stage was written, from the plan
where it gives a value, and have not been measured against another value.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Value
     - Set from
   * - synthesis
     - corner, Vt, ABC delay target
     - SS, LVT, 780 ps
     - the 1,000 ps cycle less clock-to-output, setup and uncertainty
   * - synthesis
     - ABC's buffering pass
     - left out
     - run r05, whose buffer chains placement removed again
   * - floorplan
     - core
     - 282.258 x 225.990 um, as numbers
     - run r10's synthesis at 46% and 1.25 to 1, derived in the plan, and
       fixed from RTL freeze on
   * - floorplan
     - macro halo, narrowest channel, channel density
     - 2.0 um, 14.0 um, 50%
     - the plan, and run r03 for lifting the density limits before
       legalization
   * - power grid
     - M5 straps
     - pitch 5.376 um on M5 tracks, the rail stacks' M3 and M4 pads on
       routing tracks (``-ongrid``)
     - run r10, whose stack pads between tracks left spacing errors and
       shorts on M3 and M4
   * - scan flip-flops
     - ``u_tx.stage_1*``
     - ``SDFHx4_ASAP7_75t_L``
     - design review finding 10, held in run r10's electrical check
   * - placement
     - setup margin, density
     - 40 ps, 0.62
     - the plan's ceiling of 80 ps for the margin, not measured for the
       density
   * - placement
     - repair passes, TNS share
     - 200, 20%
     - run r04 for a bound, whose repair after the tree ran 33 minutes
       without a progress line
   * - placement
     - scan flip-flops with five or more loads
     - sized to x3
     - run r05 (140 to 170 ps from clock to output at x1)
   * - placement
     - repair after legalization
     - 100 passes, then legalization within 20 um
     - run r07 (legalization cost the worst path 65 ps)
   * - every stage that places cells
     - pin-dense cells (12 or more signal pins per um of width)
     - one free site on each side
     - run r10, whose router markers followed the signal pins per um2
       rather than the utilization (166 a bin at 18 to 20 pins per um2,
       9 at 10 to 12)
   * - clock tree
     - leaf drivers
     - at most 16 registers within 20 um, on a copy of their gate
       (``ICGx4``) or a ``BUFx6f`` leaf buffer, ``BUFx12f`` for an SRAM
     - run r11, trials on run r10's placement
   * - clock tree
     - shared enables of the gate copies
     - ``BUFx6f`` trees with a fanout of 12
     - run r11 (one enable net to 134 copies took 877.7 ps unbuffered)
   * - clock tree
     - trunk
     - ``BUFx16f`` at most 45 um apart, double width and spacing on M6 and
       M7
     - the plan for the layers, not measured for the spacing
   * - clock tree
     - port registers on the global route of the clock nets
     - aim 20 ps, leaf buffers of about 20 ps, 3 rounds, stop above 30 ps
     - run r10, whose port registers moved by up to 28 ps from that
       estimate to extraction, and design review finding 20
   * - scan stitch
     - after the tree, leaf by leaf in bands of arrival
     - at most 400 flip-flops, 20 ps bands
     - run r08
   * - scan stitch
     - ``ring_clk`` chain
     - port 0 in every run, and the stage stops unless the ``ring_clk``
       flip-flops form one chain
     - run r10, whose constraints timed that chain's ports against ``clk``
   * - repair after the tree
     - setup margin, passes
     - 40 ps, 100
     - the placement margin, not measured for the passes
   * - repair after the tree
     - hold margin, hold buffer budget
     - 5 ps, 20% of the cells
     - run r08 for the margin, compared with 15 ps in run r09. The budget
       was doubled after run r10 spent 10% (14,061 buffers) with 5,063
       endpoints still short
   * - global route
     - layer adjustment
     - M2 0.5, M3 0.4, M4 0.1, M5 0.2, M6 0.1, M7 0.2
     - pin access on M2 and M3; M4 and M6, the other horizontal layers, at
       0.1 after run r28: on its tree the first global route
       read -215.8 ps at 0.2 and -30.2 ps at 0.1, with detours through
       horizontal congestion at 0.2 (probe D, ``runs/r28-scaled-design-repair.rst``);
       run r31 routed it in detail, clean after fourteen passes
   * - global route
     - setup margin, passes
     - 20 ps, 100
     - not measured
   * - global route
     - hold margin, hold buffer budget
     - 0 ps, 4% of the cells
     - run r12: at 15 ps the repair took in 7,449 endpoints where 137 were
       short and mended about 60 a minute; run r28: at 5 ps it took in 832
       endpoints (293 short) in about 80 minutes in round 1 and ran for
       nearly three hours in round 2, one endpoint an iteration, each
       rerouting its nets; at 0 ps trial t31 and run r31 mended 166 and 52
       endpoints in minutes. The budget was doubled after run r10 skipped
       the repair with 7,333 endpoints short against a 2% budget
   * - global route
     - no ``repair_design``
     - \-
     - run r08 (not ended after 35 minutes)
   * - global route
     - end of each repair round
     - a full route after the incremental reroute
     - runs r13 (overflow left by the incremental reroute) and r14
       (-190.2 ps incremental, -172.5 ps full)
   * - detailed route
     - router passes
     - 64, or ``DRC_ITERATIONS``
     - not measured
   * - routed repair
     - setup margin, passes
     - 0 ps, 50, SLVT swaps only
     - run r12's routed database, where buffers made the router take up
       every net
   * - routed repair
     - hold margin, rounds, paths a round, setup slack kept
     - 2 ps, 30, 2,000, 25 ps
     - not measured; run r14 ended after three rounds

Stage margins and RC correlation
--------------------------------

Each stage before routing repairs setup against a fixed margin, so that its
estimate is no more optimistic than the extracted slack at the end. The
specification allows at most 8% of the period (80 ps) and asks that the
stage's slack less its margin be no better than the extracted slack on 95%
of the 1,000 worst extracted endpoints. The margin that meets this is the
95th percentile of the difference between stage slack and extracted slack
over those endpoints. The margins in use (40, 40 and 20 ps) were set before
any design was extracted and are not yet derived this way.

``stage-margins`` extracts the final database with OpenRCX and the kit's
rules at SS, reads the parasitics back, and writes its 1,000 worst
endpoints. It then times each stage's database as the stage did: placement
with ideal clocks and placement parasitics, the tree stage with propagated
clocks and placement parasitics, and global route with its own parasitics,
scaled by the track fill as the stage scales them. ``rc-correlation``
compares each signal net's total capacitance from the global route, as the
global-route stage estimates it, against OpenRCX extraction of the routed
database, on every net whose routed length exceeds 20 um. The
specification asks for 10% on 90% of those nets and 5% in total. The check
also reports the nets over and under, the coupling share, and both routes'
lengths per layer.

Both checks ran on run r10's databases with the kit's unit RC, which run
r10 used, and again with the derived unit RC, without running the flow
again.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Kit's unit RC (run r10)
     - Derived unit RC (run r10's databases)
   * - stage margin, placement (40 ps)
     - 95% of endpoints held
     - 0.0%
     - 0.0%
   * - stage margin, clock tree (40 ps)
     - 95% of endpoints held
     - 9.0%
     - 10.9%
   * - stage margin, global route (20 ps)
     - 95% of endpoints held
     - 30.4%
     - 39.2%
   * - nets within 10% of extraction
     - 90%
     - 33.6% of 24,282
     - 48.9% of 24,282
   * - total capacitance against extraction
     - within 5%
     - -7.53%
     - +1.99%

The derived unit RC meets the total, but the 44% track share was tuned on
the same routed database, so the next routed run is the first independent
check. The share of nets within 10% cannot reach 90% with one value per
layer. Coupling is 60.2% of the extracted capacitance and follows the
wiring around each net, and even the detailed route's own lengths with
each layer's capacitance fitted to the extraction bring only 52.9% of the
nets within 10% (run r10).

The margins did not miss by the estimate alone. In run r10 setup repair was
skipped after the tree and at global route, because the design missed by
more than 100 ps, and placement met timing (+33.4 ps) that the later stages
lost. The stages now repair to the end, so each stage's margin can be set
from the measured difference once a run with these repairs has been
extracted. Run r12 is the first such run.

Own checks
----------

The sign-off command measures most targets. The project's own checks cover
the rest, and each has a bad input on which it must fail. A bad-input case
passes only when the check judges the input and fails on it. A check that
stopped before its verdict, for a missing database say, fails the case.
``make ci`` runs the bad inputs of every check but ``rc-correlation`` and
``stage-margins``, whose bad inputs run only under ``make checks-bad``.

.. list-table::
   :header-rows: 1

   * - Target
     - Holds
     - Bad input that must fail
     - Result in run r22
   * - ``scan-shift``
     - an Icarus shift through every chain of the final netlist, with the
       project's clock gate model written under the name of every gate
       master in the netlist
     - a broken link, a flip-flop held out of shift
     - pass, 70 chains, 26,163 bits
   * - ``slvt-share``
     - SLVT at most 28% of the cells
     - ``slvt_heavy.def``
     - pass, 4.19%
   * - ``clock-check``
     - port registers within 50 ps of the mean at SS and FF, with
       insertion and skew
     - a late port register
     - pass, 26.2 ps at SS and 25.5 ps at FF (run r10: fail, 66.1 and 69.2 ps)
   * - ``rc-correlation``
     - as above
     - doubled layer capacitance, doubled fill factors
     - fail, 71.1% of 23,469 nets within 10%, total -1.06%
   * - ``stage-margins``
     - as above
     - margins that credit each stage 300 ps
     - fail, 17.5%, 41.9% and 71.3% held
   * - ``fourstate``
     - no control output unknown after reset, and ``in_ready`` rising
       within 100 ``ring_clk`` cycles of the later release, RTL and
       netlist, in three power-up orders: both clocks running, ``clk``
       and ``rst_n`` before ``ring_clk`` starts, ``ring_clk`` and
       ``ring_rst_n`` before ``clk`` starts
     - resets never applied; the synthesized netlist of commit
       ``ecf58bb``, before each domain synchronized the other's reset pin,
       fails the two late orders
     - pass, about 2,100 samples an order
   * - ``check-floorplan``
     - outline, utilization, macro grid, orientation and halos, pin
       channels, pin sides and byte order, chain lengths, routing layers
     - ``bad_floorplan.def``
     - pass
   * - ``check-flow``
     - after global placement in both modes: names that match nothing,
       unconstrained endpoints, macro legality, supply connections
     - a constraint on a missing port, ``tx_out`` without output delays
     - not part of ``make signoff``, run by CI

The bad inputs stand in ``tests/cases``. In run r10, ``clock-check``,
``stage-margins`` and ``check-floorplan`` first misjudged the routed
database and were mended (commits ``9a63c48`` and ``a7e3913``), and the
results above are from their second run on the same databases. The
rebuilt tree stage turns every clock gate into ``ICGx4_ASAP7_75t_L``, which
is why ``scan-shift`` writes a model for each gate master; it passes on run
r22's netlist with the rebuilt tree.

``make views-read`` reads the views back as the level above would. The
abstract and each corner's timing model are placed, linked and timed in a
top of two blocks, and the logic netlist is timed in sta with each mode's
SDC and each corner's SPEF. On run r10's database, rebuilt with the present
views stage, all nine reads passed, and the functional slack equalled the
sign-off command's to 0.1 ps at every corner. On run r22's views all nine
reads pass as well.

Continuous integration
----------------------

``make ci`` runs the sign-off command's function checks (lock, design,
bench, coverage and mutants), the flow through global placement with its
checks, ``signoff run --early`` on the placed database, the four-state check
on the RTL and the synthesized netlist, and each own check on its bad
input. ``.ci/run`` calls it with ``CI_JOBS=2`` and shares four cores out
between two lanes. ``make ci`` alone keeps ``CI_JOBS`` at 1 and runs the
parts in turn.

.. list-table::
   :header-rows: 1

   * - Part
     - Cores
     - Runs
   * - function checks, then the checks on bad inputs and the four-state
       check on the RTL
     - 3 (``FUNCTION_CORES``)
     - from the start
   * - synthesis to global placement
     - 1 (``NUM_THREADS``)
     - from the start, beside the function checks
   * - early sign-off
     - 3 (``EARLY_CORES``)
     - once the database is placed and the first part has ended
   * - flow and floorplan checks, flow check on bad constraints, four-state
       check on the netlist, in turn
     - 1
     - once the database is placed

One trial of each version ran on a shared machine. Run in turn, commit
``d9951c0`` took 1,814 s. In two lanes, commit ``3d24b41`` took 1,082 s
(18.0 minutes), under the 20 minutes aimed at, with the same check lines and
verdicts. The flow's chain of single-threaded stages (726 s) and the early
sign-off (337 s) now set the time.

Reusing the flow
----------------

A new block on this kit keeps the Makefile's stage rules, ``tech.tcl``,
``rc_calibrate.tcl``, ``load.tcl``, ``stamp.sh``, the stages from placement
to the views and the own checks. It must change these:

.. list-table::
   :header-rows: 1

   * - File
     - What to change
   * - ``rtl/``, ``design.json``, the Makefile's ``DESIGN``
     - the design description, its clocks, resets and bench
   * - ``flow/settings.tcl``
     - the top name, the core sides (whole sites of 0.054 um and rows of
       0.27 um, derived from the new block's synthesis), the pin layers, the
       strong scan flip-flops, and margins measured on the new block
   * - ``flow/floorplan.tcl``
     - the macro arrangement, the channels and the pin groups, which find
       this design's macros and ports by name
   * - ``flow/tech.tcl``
     - the list of SRAM macros
   * - ``flow/pdn.tcl``
     - the strap pitches, where the new floorplan needs others. An M5
       pitch must stay a multiple of the 0.048 um M5 track pitch
   * - ``constraints/``
     - one file per mode, by clock and interface, with the budgets counted
       from the mean arrival and the SRAM derates naming the new macros
   * - ``scripts/check_floorplan.tcl``
     - the aspect ratio, the pin sides and the byte order that it holds
   * - ``signoff/``
     - the configuration and the specification's limits

The tree stage takes the SRAM clock pin to be named ``clk`` and the clock
gates to be ``ICG`` cells with ``CLK``, ``ENA``, ``SE`` and ``GCLK`` pins.
The stitch takes scan ports named ``scan_in`` and ``scan_out``, and gives
port 0 to the one chain of ``ring_clk`` flip-flops. A block with other
clocks must change that rule and the constraints that time chain 0.

What has not worked yet
-----------------------

- Setup at SS is missed after the global route. The repair after the tree
  ends above its 40 ps margin, and the first full global route then reads
  about -175 ps (runs r17 and r22) on a few resolver nets that the router
  sends on detours; the repair rounds win it back, but the full route that
  ends each round loses most of it again (run r14: -172.5 ps at global
  route, -154.7 ps at sign-off; run r22: -142.1 and -87.5 ps).
- The buffered routed repair of run r26 took the slew misses at sign-off
  from 2,122 (run r22) to 298 and hold from -6.1 to -0.25 ps, but its
  incremental global route sent new nets in the resolver on detours and
  setup fell to -307.4 ps (``runs/r26-buffered-repair.rst``). The full global
  route after the repair, now in the stage, gave -85.1 ps on the estimate
  where the incremental one gave -142.0 ps, and -235.4 ps extracted (trial
  t28), still well behind the -88.3 ps of the swaps alone: the worst paths
  run through the repair's new repeaters in the resolver.
- A repair after the tree on scaled signal wires helps setup at the first
  global route: -142.3 ps with 1.5 on both resistance and capacitance (run
  r23), -97.3 ps with the extraction fit of 1.6 and 1.05 (run r27), against
  -174.8 ps unscaled. The fit left 2,386 slew pins there against 693 for
  1.5. Neither has been routed. Main's flow scales only the slew and
  capacitance repair (1.6 and 1.5, since commit ``0738724``): on run r28's
  first global route that left 597 slew pins against 2,936 unscaled, for
  41 ps of setup there (-215.8 against -174.8 ps), and the global route's
  hold repair then took about 80 minutes in its first round. The setup
  repair on wires scaled by 1.6 and 1.5 did not end in over three hours at
  three threads (trial r29, ``runs/r28-scaled-design-repair.rst``).
- The global router sent some resolver nets over routes three to five
  times their pin box (run r28's tree: ``_041328_``, two pins 66.7 um
  apart, over 239.4 um) through an area of horizontal congestion at x 40 to
  160 um, y 0 to 120 um, with M4 and M6 held back by 20% of their tracks.
  At 10% (commit ``d5124f9``) the same tree's first global route read -30.2
  ps instead of -215.8 ps, and run r31 ended its global route at -2.4 ps;
  the detailed route still ended clean, but after fourteen passes in 1 h 54
  min against run r22's seven in 49 min.
- Hold at FF after the routed repair: run r31 left 103 endpoints short
  (worst -8.9 ps), 53 of them scan inputs fed straight from a register on
  another clock leaf (for instance ``gen_slot[0]`` to ``gen_slot[2]``, 59
  ps of clock skew at FF), 14 SRAM data inputs and 36 other data inputs.
  Register swaps took them to -2.1 ps on two (trial t36, run r32), and run
  r32's patch to -0.6 ps on three after its detailed route.
- A detailed route of only the changed nets beside kept wires stops on
  ``DRT-1231`` once the router rips up a net that kept its wires (run r25,
  trial t35, run r33's first attempt), since it plans pin access only for
  the nets that it has to route. The patch therefore routes in attempts,
  each clearing the nets of the pins that stopped the ones before; a stop
  costs an attempt (25 minutes in run r33). Planning access for every pin
  first (``pin_access``, then ``detailed_route -no_pin_access``) has not
  been tried.
- The registers that the stitch makes chain heads and tails are not checked
  again after the stitch, and the trunk is not yet held to M6 and M7 (the
  design plan, section Clock tree).
- The stage margins and the RC correlation miss their targets (runs r10 to
  r26). From run r22's measured differences the global route needs a 40 ps
  margin, and placement and the tree over 160 ps, beyond the 80 ps ceiling
  (the design plan, section Stage margins), so the margins wait for an
  estimate closer to extraction before the tree.
