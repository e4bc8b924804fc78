Run r31: M4 and M6 held back by 10%, hold repaired at global route without a margin
====================================================================================

Run r28 (commit ``0738724``) repaired slew after the tree on scaled wires
and took setup after the first global route's repair round to -35.2 ps, but
its global route's hold repair, which mended every endpoint inside a 5 ps
margin with one reroute an endpoint, ran for over three and a half hours
and the run was stopped before the detailed route. Probe D of its tree had
shown that holding back 10% of M4 and M6 instead of 20% in the global route
took the first route from -215.8 to -30.2 ps (commit ``d5124f9``). Commit
``6c9a66a`` repairs hold at global route only where it misses, without a
margin. Run r31 is the first detailed route and sign-off with both.

Run r31 is ``make -k -j3 signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` in a
fresh clone of commit ``c4902d0`` with an empty build folder, started at
10:34. At 11:04, while the run was in detailed placement, the clone was
brought to commit ``6c9a66a``, which changes only the global route's hold
margin, a setting that no stage before the global route reads; the stamps
of the stages before it hash the settings each stage reads, so every stage
of run r31 ran on commit ``6c9a66a``'s inputs. Beside it ran trials t31
and t32 (two threads each), t31's detailed route (ten threads, stopped) and
a CI trial of commit ``6c9a66a`` (passed, about 25 minutes).

Trials t31 and t32: the global route's hold repair
--------------------------------------------------

Both trials ran main's global-route stage (M4 and M6 at 10%) at two threads
on run r28's tree database, ``cts/cts.odb``, which run r31 made again
figure for figure. Trial t31 repairs hold without a margin in both rounds,
as commit ``6c9a66a`` does; trial t32 likewise, but in round 2 only.

.. list-table::
   :header-rows: 1

   * - Global route
     - Trial t31 (hold in both rounds, no margin)
     - Trial t32 (hold in round 2 only, no margin)
     - Run r28 (M4 and M6 at 20%, 5 ps margin)
   * - first full route
     - -30.2 ps, TNS -0.08 ns, hold -8.1 ps, no overflow
     - the same
     - -215.8 ps, TNS -1.81 ns, hold -18.9 ps
   * - round 1
     - setup repair +13.8 ps; 166 endpoints short of hold, mended by 222
       buffers in under ten minutes; rerouted +10.6 ps, hold -1.8 ps
     - setup repair +13.8 ps; no hold repair; rerouted +0.5 ps, hold
       -8.2 ps
     - setup repair -174.2 ps; 832 endpoints inside the margin mended by
       1,122 buffers in about 80 minutes; rerouted -35.2 ps
   * - round 2
     - setup repair +17.7 ps; 52 short of hold, 53 buffers; rerouted +12.8
       ps, TNS 0, hold -6.5 ps
     - setup repair +20.0 ps; 141 short of hold, 204 buffers; rerouted
       +13.9 ps, hold -7.7 ps
     - hold repair still running after nearly three hours
   * - end of stage (track-fill estimate)
     - -2.4 ps, TNS -2.4 ps, hold -16.0 ps, 149,730 cells
     - +15.5 ps, hold -11.5 ps, 149,659 cells
     - not reached
   * - stage time
     - 47 minutes at two threads
     - 47 minutes at two threads
     - over 3 h 30 min at twelve threads, stopped

Both settings close setup on the global route's own estimate, which no
earlier run had done (run r22 ended the stage at -142.1 ps). Trial t32 ends
slightly better, but its round-2 hold repair has no round after it to take
back the setup that its 204 new buffers cost; main keeps the repair in both
rounds. Trial t31's detailed route (ten threads) was stopped after its
second pass (67,243 and 19,014 violations, the same counts as run r31's
below), to leave memory to run r31's.

Stages
------

From the log and the files' time stamps, at twelve threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Run r31
     - Run r22 (commit ``7584ec4``)
   * - set-up to global placement
     - 10:53
     - \-
     - \-
   * - detailed placement and its repair
     - 11:16
     - +34.6 ps, hold -8.6 ps, 136,046 cells (run r28's figures)
     - the same
   * - clock tree, scan stitch
     - 11:29
     - stitched -85.6 ps, 141,706 cells
     - stitched -84.1 ps, 139,975 cells
   * - repair after the tree (slew on scaled wires, then setup and hold)
     - 11:55
     - +24.9 ps, hold -2.5 ps, 149,455 cells (run r28's figures)
     - +22.2 ps, hold +3.1 ps, 147,800 cells
   * - global route
     - 12:38
     - first route -30.2 ps; end of stage -2.4 ps, TNS -2.4 ps, hold
       -16.0 ps, 149,730 cells (trial t31's figures to the decimal; 43
       minutes)
     - first route -174.8 ps; end of stage -142.1 ps (111 minutes)
   * - detailed route
     - 14:32
     - clean after fourteen passes (67,243 / 19,014 / 17,667 / 1,879 /
       583 / 291 / 195 / 86 / 45 / 38 / 12 / 6 / 6 / 0), 1 h 54 min (the
       first 45 minutes beside trial t31's detailed route and the CI
       trial), peak 27.4 GB; 0 antenna violations
     - seven passes (64,981 / 16,274 / 14,925 / 991 / 158 / 33 / 0), 48
       min 38 s, 27.5 GB
   * - repair on the routed design (extracted)
     - 14:57
     - extracted -44.9 ps, TNS -0.51 ns, hold -14.1 ps; threshold-voltage
       swaps for setup and 1,458 cells slowed for hold in six rounds (1,504
       swaps in all); -14.3 ps, TNS -16.2 ps on 2 endpoints, hold -8.9 ps
       on 103
     - extracted -140.4 ps, TNS -3.71 ns, hold -11.2 ps; -90.3 ps on 34
       endpoints, TNS -1.10 ns, hold -7.2 ps on 54 after the swaps (631)
   * - fill, final database, GDS
     - 14:56
     - \-
     - \-
   * - views, own checks and the sign-off command
     - see below
     - SIGNOFF OPEN: slack and electrical open, 25 checks pass; own checks
       as below
     - SIGNOFF FAIL (72 minutes at ``-j 12``)

Sign-off
--------

``signoff run`` at ``-j 12`` with ``--record`` (``runs/signoff.csv`` is this
run's), from 14:56 to about 17:06, 2 h 10 min against run r22's 72
minutes; its ``routing`` item alone took 7,799 s. SIGNOFF OPEN, 25 checks
pass. Open, with their pending rows:

- slack: setup -14.3 ps at SS on 2 of 53,786 endpoints (TNS -16.2 ps), from
  ``u_decoder.gen_near[3].near[1]`` to ``decode_length[373]``, through a
  NAND2x1 that drives 24.3 fF at 273 ps slew; hold -8.9 ps at FF on 102
  endpoints and -0.15 ps at TT on one, in both modes.
- electrical: 73 pins over the 320 ps slew limit at SS in both modes, worst
  349.1 ps on scan enable pins of resolver registers; none at TT or FF,
  none over capacitance.

Passing: size, design, placement, structure, bench, grid, coverage (99.9%
lines, 99.6% branches), equiv, crossings, mutants (93.3%, 95.0% in control
logic), lvs, gatesim, macros, power, parasitics, corners, drc (no marker
beyond the rules that stock blocks break, on 140 of 696 windows), ir, rtl,
exceptions, clocks, constrained, sdc, routing and goals.

Own checks on the final database: ``clock-check`` passes (port registers
within 28.3 ps of the mean at SS and 24.5 ps at FF; clk insertion 398.8 to
470.7 ps at SS, skew 71.9 ps), ``scan-shift`` passes (70 chains, 26,163
bits), ``slvt-share`` passes (4.26%), ``fourstate`` passes on RTL and
netlist, the floorplan check passes (longest chain 361 flops).
``rc-correlation`` fails: 71.2% of 24,315 nets within 10%, total -0.85%
(coupling 60.5% of the extracted capacitance). ``stage-margins`` fails:
40, 40 and 20 ps held on 28.5%, 45.2% and 51.2% of the 1,000 worst
extracted endpoints (run r26: 15.4%, 38.1%, 65.0%).

What the routed repair left
---------------------------

A session on the swap stage's database with the extracted SPEF at SS and
FF (the flow's own timing, not the command's) found 103 endpoints short of
hold at FF, worst -8.9 ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Example
   * - scan inputs fed from a register on another clock leaf
     - 53
     - ``gen_slot[0].u_slot.coarse_data[8]`` through one hold buffer
       (BUFx2, RVT) to ``gen_slot[2].u_slot.coarse_data[183]/SI``: capture
       clock 319.4 ps, launch 260.5 ps at FF
   * - SRAM data inputs (``wd_in``)
     - 14
     - \-
   * - other data inputs
     - 36
     - ``decode_data``, ``u_decoder.view_byte``, ``beat_data``

The routed repair moves cells to slower twins only, and a scan link from a
register's output straight to the next scan input, or through a hold
buffer already at RVT, has no cell left to slow. These endpoints need delay
buffers on the routed design with a detailed route of their nets, which
the ``route-buffer`` trial stage does for the whole block at a cost in
setup (runs r26 and t28); a repair limited to these nets, or a hold margin
at global route on scan inputs only, is the next attempt. The two setup
misses are a weak driver on a long net, which a threshold-voltage swap
cannot mend either.

Reading
-------

- Holding back 10% of M4 and M6 in the global route ended the detours that
  cost setup since run r14: the stage ended at -2.4 ps, the extracted design
  read -44.9 ps, and the sign-off -14.3 ps on 2 endpoints, against -87.5 ps
  on 39 in run r22. The detailed route paid in passes: fourteen, 1 h 54
  min, against seven in 49 min, still clean and within 27.4 GB.
- The hold repair at global route without a margin takes minutes, and the
  hold misses that are left (-8.9 ps on 102) are more than run r22's (-6.1
  ps on 32), which had the 5 ps margin at global route.
- Slew at sign-off fell from 2,122 pins (run r22) to 73, none over
  capacitance: the repair after the tree on scaled wires holds to
  extraction.
