Run r08: full pass of the frozen RTL
====================================

The run meant to take the frozen RTL (commit ``9d47046``) through every
stage to the GDS, the views, the sign-off command and the project's own
checks, with ``make`` in a build folder of its own (``rel2``). It reached
detailed routing, which did not end within the session. The clock tree stage and its repair
are those of commit ``87f0073``: scan chains stitched after the clock tree in
the order of clock arrival, the scan enable repaired with its case analysis
off, port registers brought to the mean clock arrival after the stitch, and
setup repair skipped beyond 100 ps. The stages after it are those of commits
``7c843fa`` (global route), ``6bea95d`` (detailed route) and ``5894403``
(fill), and the sign-off configuration that of ``bb238ed``. Synthesis,
floorplan and global placement were taken from the CI run at commit
``9d47046``, whose stage stamps match; detailed placement ran at eight
threads, the clock tree and its repair at twelve, routing at fourteen and
fifteen.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - detailed placement
     - WNS +37.1 ps, TNS 0, hold -8.5 ps; 135,444 cells, SLVT 1.8%
     - 32 min
   * - clock tree
     - group means 462.8 to 629.6 ps at SS, within 31 ps after 434 delay
       buffers; 707 trunk nets at double width and spacing; WNS -129.6 ps,
       hold -104.4 ps; 139,492 cells
     - 12 min
   * - scan stitch
     - 70 chains of 79 to 359 flip-flops, one of them ``ring_clk``; clock
       arrivals 36.6 to 406.8 ps at FF
     - 7 min
   * - repair after the tree
     - scan enable: 121 slew misses mended with 258 buffers; port registers
       from 105.0 to 31.0 ps of the mean at SS with 550 buffers on 30
       branches; setup repair skipped at WNS -132.6 ps; hold repair stopped
       at its budget (14,068 buffers, WNS -168.3 to -151.5 ps, TNS -310.3 to
       -168.5 ns); 154,733 cells, SLVT 1.5%
     - 40 min
   * - global route
     - no overflow after 10 extra iterations, 36.2% of the resources;
       WNS -211.2 ps, TNS -46.4 ns, hold -155.8 ps
     - 14 min, then repair
   * - detailed route
     - not finished. The first run (up to 64 passes) was stopped at 90% of
       its first pass, 44,236 violations open after 40 minutes. The second,
       bounded with ``DRC_ITERATIONS=1``, ended its first pass with 73,818
       violations (37.5 minutes, 26.7 GB at its peak); the bound counts from
       pass 0, so a second pass followed, and it was stopped at 10% after 6
       minutes, when it could no longer end within the session
     - 58 + 58 min with pin access, stopped
   * - fill, GDS, views
     - tried on the global-route database only: 202,125 fill cells, 1,437
       nets renamed apart from instances, GDS streamed with no error; the
       views need routed wires for their SPEF
     - 5, 1 min
   * - sign-off and own checks
     - not reached on a routed database; the logic checks and the scan-shift
       flush ran on the global-route database's netlist (below)
     - \-

Stages that had not run before at this size stopped the run three times, and
each was mended and the run taken on from that stage: detailed routing
refused its layer options in this OpenROAD (DRT-0509, commit ``10cbbda``),
and a trial of the stages after it on the global-route database showed the
filler placer wanting fill cells of every Vt in use (DPL-0050) and a netlist
that did not compile, since the scan enable tree's buffers and nets shared
their names (commits ``ed075cc`` and ``5894403``). The first detailed route
was stopped after its first pass had taken 40 minutes with 44,236
violations open: at that pace the router's later passes would not have ended
within the session, so it was run again bounded to one pass
(``DRC_ITERATIONS=1``, commit ``6bea95d``). That run did not end within the
session either (below), so this pass has no routed database, GDS from it,
views, whole sign-off run or own checks on it.

The global route stage first ran with ``repair_design`` in incremental mode
and was stopped after 35 minutes in it: sampled stacks showed each repeater
rerunning the global router's overflow passes on the dirty nets
(``updateDirtyRoutes`` from ``makeRepeater``). The stage was run again
without it (commit ``7c843fa``).

Findings on the way
-------------------

Each was read from the stage's reports or from a session on its database
with placement parasitics; the counts are of endpoints.

- Setup after the tree is led by clock-gating checks: the worst paths end at
  clock gates' enables, such as ``u_queue_ctl.buffer_count[0]`` to
  ``u_queue_ctl.gen_buffer[0].u_gate.u_icg`` (-132.6 ps) and
  ``u_queue_ack.room`` to ``u_resolver.gen_group[2].u_work_gate.u_icg``
  (-117.2 ps). A gate is clocked about 300 ps ahead of the registers below it,
  and so ahead of the registers that make its enable, which lose that time.
  The first repair pass after the tree had not ended after 20 minutes (first
  attempt, stopped), so setup repair is now skipped beyond 100 ps.
- A setup path of the scan-only kind: ``scan_in[0]``, whose func-mode budget
  of 380 ps counts from the ``clk`` registers' mean arrival (615 ps at SS),
  feeds the ``ring_clk`` chain's first flip-flop, and the crossing bound of one
  ``clk`` period leaves it -41.5 ps.
- Hold at FF on the stitched database, before the port-register step, with
  clock reconvergence pessimism removal on: 18,004 endpoints short at no
  margin, 11,436 of them scan inputs and 5,583 data inputs. Chain neighbours
  ordered by arrival still sit on different leaves whose clock paths part near
  the root, and 5% OCV on each side of about 400 ps of insertion at FF costs
  some 40 ps there. Ordering each chain leaf by leaf, so that most links share
  their whole clock path (flow of the next run), cut the count of endpoints
  short at the repair's 15 ps margin from 27,721 to 19,183 (TNS -310.3 to
  -219.3 ns) on the same tree.
- The port-register step ran after the stitch, and moved registers up to
  100 ps earlier under chain links already made: the worst hold path after
  repair runs from such a register, ``tx_out[374]`` (279.0 ps at FF), into
  ``u_queue_ack.room`` (453.8 ps), -151.3 ps. The step now comes before the
  stitch.
- The port-register step tuned its branches at SS with RVT delay cells. At SS
  the worst port register then lay 26.9 ps from the mean (limit 50), but at FF
  72.6 ps (``u_input.hold_word[152]``): RVT cells shrink more than the tree's
  LVT buffers from SS to FF. Its delay cells are now LVT.
- Tried and dropped: repeaters every 30 um on the clock tree's long star
  wires (728 repeaters) left the late tail of port registers at +90 ps and
  made more of them late (about 580 against 480), with hold WNS -146 ps
  against -110 ps; and moving late registers up their own branch made more
  of them late each round (172, 242, 393 on the first full pass's tree),
  since each move loaded the nets above.

Logic checks ahead of routing
-----------------------------

The fill stage and the GDS stream were first tried on the global-route
database, in a scratch folder, to find the stages' faults before the
detailed route ended. On that database's netlist, ``signoff run --only
size,equiv,rtl,structure,crossings,gatesim`` gave::

    PASS  size         2 of 2 items passed, 107 s
    FAIL  structure    6 of 7 items passed, 121 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:structure: remove the row
    FAIL  equiv        6 of 7 items passed, 365 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:equiv: remove the row
    FAIL  gatesim      24 of 25 items passed, 1437 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:gatesim: remove the row
    OPEN  rtl          4 of 6 items passed, 1840 s
            fail registers: 14771 of 22794 registers' next states differ from the RTL
            fail macros: 50 of 1531 macro inputs differ from the RTL

and ``crossings``, once the configuration listed the crossings with their
schemes (commit ``bb238ed``), passed all but its pending row (8 of 9 items).
The ``rtl`` check matched the RTL's registers by name: its list of points
has 14,734 registers unmatched (4,370 of them in the resolver's generate
groups, 1,171 in the slots), 5,023 found only in the netlist, 50 SRAM
inputs unmatched and 37 registers that differ, all copies of the decoder's
first-stage registers (``u_decoder.first_header[1]``, ``first_left[1]``),
which synthesis keeps as copies. Planned: keep the flip-flops' names through
synthesis, as the command's guide asks, and look at the 37 copies again.
The scan-shift flush passed on the same netlist::

    scan-shift: 24839 scan flops, 24839 on chains
    scan-shift: trace passed, 70 chains, longest 359 flops
    scan-shift: PASS 70 chains, 25981 bits compared

Planned fixes
-------------

- Detailed routing: 73,818 violations after the first pass, against none
  left after global routing, on a design at 53% utilization with 14,068
  hold buffers. Read the violation report by type and layer, and the
  congestion map, on the next run before choosing a fix; fewer hold buffers
  (the leaf-by-leaf stitch) come first.
- Hold: the flow on main now brings port clocks to the mean before the
  stitch and stitches leaf by leaf (18,833 endpoints short of the 15 ps
  margin before repair, WNS -99.6 ps). Most of those are links within a
  leaf, with a few ps of real slack; the repair margin and the scan links'
  own delay are the next things to settle.
- Setup: the clock-gate enables (about 130 ps) need the gates clocked
  nearer their registers, or enables a stage earlier in the RTL with this
  record as the reason.
- ``rtl`` check: keep flip-flop names through synthesis, as the command's
  guide asks, and look again at the decoder's first-stage copies.
- Time: routing took most of the session. The next run starts from the
  placed database of this one with the flow on main, at the session's
  start, and its detailed route runs alone on the machine.

The picture ``r08-global-route.png`` shows the cells and macros of the
global-route database, drawn with ``make picture``; global routing has guides
only, so no wires are drawn.
