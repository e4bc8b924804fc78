Fetlar-QFP implementation flow
==============================

The flow takes the Fetlar-QFP RTL to a routed and filled layout, its GDS and
its hand-off views on ASAP7. Synthesis runs in Yosys, the physical stages in
OpenROAD and the GDS stream in KLayout. Each stage is one script that reads
the previous stage's result and writes its own. Make drives the stages, and a
later block on this kit can reuse them. Everything the flow
writes goes into ``build/RUN``, and no kit file is copied into the repository.

The figures below come from run r10 (commit ``abe5eb9``), the last run
through every stage, and each names its run so that a later run can replace
it.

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
   * - unit RC per layer and via (``rc.tcl``)
     - the ``set_layer_rc`` and ``set_wire_rc`` lines of ``setRC.tcl``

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

Three lines of ``rc.tcl`` change estimates rather than rules. M8 and M9 get
the extraction rules' resistance and M7's capacitance, because the kit gives
them none and the grid analysis stops without it (PSM-0021). Clock wires are
estimated with M5's unit RC instead of the kit's average.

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
     - Time in run r10
     - Threads in run r10
   * - ``tech``
     - ``tech.tcl``
     - ``tech/tech.tcl``
     - not recorded
     - \-
   * - ``synth``
     - ``synth.tcl`` (Yosys)
     - ``synth/netlist.v``
     - 4 min
     - 10
   * - ``floorplan``
     - ``floorplan.tcl``
     - ``floorplan/floorplan.odb``
     - 1 min
     - 10
   * - ``scan``
     - ``scan.tcl``
     - ``scan/scan.odb``
     - 1 min
     - 10
   * - ``pdn``
     - ``pdn.tcl``
     - ``pdn/pdn.odb``
     - 3 min
     - 10
   * - ``place-global``
     - ``place_global.tcl``
     - ``place/global.odb``
     - 3 min
     - 10
   * - ``place``
     - ``place_detail.tcl``
     - ``place/detail.odb``
     - 15 min
     - 10
   * - ``cts-tree``
     - ``cts.tcl``, ``port_clocks.tcl``
     - ``cts/tree.odb``
     - 8 min
     - 10
   * - ``stitch``
     - ``scan_stitch.tcl``
     - ``scan/stitched.odb``
     - 5 min
     - 10
   * - ``cts``
     - ``cts_repair.tcl``
     - ``cts/cts.odb``
     - 14 min
     - 10
   * - ``route-global``
     - ``route_global.tcl``
     - ``route/global.odb``
     - 16 min
     - 10
   * - ``route-detail``
     - ``route_detail.tcl``
     - ``route/detail.odb``
     - 61 min, two passes, 29.2 GB at its peak
     - 14
   * - ``final``
     - ``finish.tcl``
     - ``final/final.odb``, ``.def``, ``.v``
     - 1 min
     - 12
   * - ``gds``
     - ``stream.py`` (KLayout)
     - ``final/final.gds``
     - 1 min
     - 12
   * - ``views``
     - ``views.tcl``, four sessions
     - ``views/``
     - 13 min
     - 4

The sign-off command took 104 minutes on run r10's database at ``-j 10``.
``make signoff`` from an empty build folder took 3 hours 55 minutes. You set
the thread count with ``NUM_THREADS`` (4 by default), and a run repeats
exactly at a fixed count. ``DRC_ITERATIONS`` bounds the detailed router's
passes, counted from 0, and run r10 used 1.

Each database depends on a stamp file, which ``flow/stamp.sh`` rewrites only
when the SHA-256 hash of the stage's inputs changes, file names included. A
stage is therefore redone when the content of its inputs changes, and never
for a new date alone. The inputs of every stage from the floorplan to the
final database are ``flow/settings.tcl``, ``flow/load.tcl``, the technology
stamp, the previous stage's output, its own scripts and the constraints it
reads. The technology stamp hashes ``flow/tech.tcl`` and the kit's Liberty,
LEF, track and RC files, so a change of kit redoes every stage. Note that all
settings live in one file, so a change of any setting redoes every stage from
synthesis. Settings from the environment (``NUM_THREADS``, ``DRC_ITERATIONS``)
are not hashed. The views have no stamp and are written whenever you ask for
them.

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
     - 282.258 x 225.990 um
     - run r10's synthesis at 46% and 1.25 to 1, derived in the plan
   * - floorplan
     - macro halo, narrowest channel, channel density
     - 2.0 um, 14.0 um, 50%
     - the plan, and run r03 for lifting the density limits before
       legalization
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
   * - clock tree
     - root buffer, cluster size and diameter, trunk
     - ``BUFx16f``, 30 sinks and 50 um, M6 and M7 at double width and
       spacing
     - the plan for the trunk, not measured for the rest
   * - clock tree
     - gated branches balanced by RVT delay buffers
     - 25 ps a stage, 20 ps tolerance, 4 rounds
     - run r04, whose gates sat on an early tree of their own
   * - clock tree
     - port registers on branches of their own, delay cells of the tree's
       Vt
     - within the 50 ps limit
     - run r08
   * - scan stitch
     - after the tree, leaf by leaf in bands of arrival
     - at most 400 flip-flops, 20 ps bands
     - run r08
   * - repair after the tree
     - setup repair skipped beyond
     - 100 ps
     - run r08 (first pass not ended after 20 minutes)
   * - repair after the tree
     - setup margin, hold margin, hold buffer budget
     - 40 ps, 5 ps, 10% of the cells
     - run r08 for the hold margin, compared with 15 ps in run r09
   * - global route
     - layer adjustment
     - M2 0.5, M3 0.4, M4 to M7 0.2
     - pin access on M2 and M3
   * - global route
     - setup margin, hold margin, hold budget
     - 20 ps, 15 ps, 2% of the cells
     - run r06 for the budget (40 minutes without a progress line)
   * - global route
     - no ``repair_design``
     - \-
     - run r08 (not ended after 35 minutes)
   * - detailed route
     - router passes
     - 64, or ``DRC_ITERATIONS``
     - not measured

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
clocks and placement parasitics, and global route with its own parasitics.
``rc-correlation`` compares each signal net's total capacitance from the
global route, with the unit RC of the set-up, against OpenRCX extraction of
the routed database, on every net whose routed length exceeds 20 um. The
specification asks for 10% on 90% of those nets and 5% in total.

Run r10 misses both targets.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
     - Run
   * - stage margin, placement (40 ps)
     - 95% of endpoints held
     - 0.0%
     - r10
   * - stage margin, clock tree (40 ps)
     - 95% of endpoints held
     - 9.0%
     - r10
   * - stage margin, global route (20 ps)
     - 95% of endpoints held
     - 30.4%
     - r10
   * - nets within 10% of extraction
     - 90%
     - 33.6% of 24,282
     - r10
   * - total capacitance against extraction
     - within 5%
     - -7.53% (215,108.7 against 232,627.4 fF)
     - r10

On their most optimistic endpoints the stages' slack less margin still lay
217.5 ps above the extracted slack after the tree and 81.9 ps at global
route. At placement the scan inputs are not yet stitched, so its most
optimistic endpoint compares unlike paths. The stages did not miss by the
estimate alone. Setup repair was skipped after the tree and at global route,
since the design missed by more than 100 ps, and placement met timing
(+33.4 ps) that the later stages lost. The extraction also rests on a
detailed route that was stopped with 20,742 violations. The planned fix is
to fit the global route's layer resistance and capacitance to run r10's
extraction, and then to set each stage's margin from the measured
difference.

Own checks
----------

The sign-off command measures most targets. The project's own checks cover
the rest, and each has a bad input on which it must fail. ``make ci`` runs
the bad inputs of every check but ``rc-correlation`` and ``stage-margins``,
whose bad inputs run only under ``make checks-bad``.

.. list-table::
   :header-rows: 1

   * - Target
     - Holds
     - Bad input that must fail
     - Result in run r10
   * - ``scan-shift``
     - an Icarus shift through every chain of the final netlist
     - a broken link, a flip-flop held out of shift
     - pass, 70 chains, 25,981 bits
   * - ``slvt-share``
     - SLVT at most 28% of the cells
     - ``slvt_heavy.def``
     - pass, 1.82%
   * - ``clock-check``
     - port registers within 50 ps of the mean at SS and FF, with
       insertion and skew
     - a late port register
     - fail, 66.1 ps at SS and 69.2 ps at FF
   * - ``rc-correlation``
     - as above
     - doubled layer capacitance
     - fail, as above
   * - ``stage-margins``
     - as above
     - margins that credit each stage 300 ps
     - fail, as above
   * - ``fourstate``
     - no control output unknown after reset, RTL and netlist
     - resets never applied
     - pass, 300 samples
   * - ``check-floorplan``
     - outline, utilization, macro grid, orientation and halos, pin
       channels, pin sides and byte order, chain lengths, routing layers
     - ``bad_floorplan.def``
     - pass
   * - ``check-flow``
     - after global placement in both modes: names that match nothing,
       unconstrained endpoints, macro legality, supply connections
     - a constraint on a missing port, ``tx_out`` without output delays
     - not run in r10, run by CI

The bad inputs stand in ``tests/cases``. In run r10, ``clock-check``,
``stage-margins`` and ``check-floorplan`` first misjudged the routed
database and were mended (commits ``9a63c48`` and ``a7e3913``), and the
results above are from their second run on the same databases. CI also runs
``signoff run --early`` on the placed database.

Reusing the flow
----------------

A new block on this kit keeps the Makefile's stage rules, ``tech.tcl``,
``load.tcl``, ``stamp.sh``, the stages from placement to the views and the
own checks. It must change these:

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
     - the strap pitches, where the new floorplan needs others
   * - ``constraints/``
     - one file per mode, by clock and interface, with the budgets counted
       from the mean arrival and the SRAM derates naming the new macros
   * - ``scripts/check_floorplan.tcl``
     - the aspect ratio, the pin sides and the byte order that it holds
   * - ``signoff/``
     - the configuration and the specification's limits

The tree stage takes the SRAM clock pin to be named ``clk`` and the clock
gates to be ``ICG`` cells, and the stitch takes scan ports named
``scan_in`` and ``scan_out``.

What has not worked yet
-----------------------

- Detailed routing has not been run to convergence. Every run so far was
  bounded to two passes to end in the time at hand, and run r10 left 20,742
  violations.
- Setup repair after the tree and at global route has not run on the frozen
  RTL, because the design missed by more than its 100 ps bound in runs r08
  to r10. A trial of that repair without the bound, on run r10's stitched
  database, was stopped in its first iteration after about half an hour.
- Hold repair stops at its buffer budget, and run r10 left 7,178 endpoints
  short at FF.
- No stage repairs slew and capacitance on routed parasitics. Run r10 left
  2,603 pins over the slew limit at SS.
- The port registers' branches are tuned at one corner on estimated wires,
  and after extraction they lie up to 69.2 ps from the mean (run r10).
- The stage margins and the RC correlation miss their targets (run r10).
- ``make ci`` takes 36 to 45 minutes at full size, over the 20 minutes
  aimed at.
