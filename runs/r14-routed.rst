Run r14: the reworked flow through detailed route, repair and sign-off
=====================================================================

Run r14 is the first run of the reworked flow that reached a GDS and the
sign-off command. It started from run r13's databases after the repair that
follows the clock tree, whose stamps matched, and ran the global route on
commit ``72f9fe0`` (a reroute that overflows routes every net again), the
detailed route on the same commit, and the routed repair, fill and GDS on
commit ``bd7c3b9``. Global route ran at six threads, detailed route at
twelve, the later stages at eight.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Figures from the stage's log
   * - global route and two repair rounds
     - 71
     - first route without overflow (35.70%), -221.2 ps; round 1: setup
       -50.0 ps on 5 endpoints, 1,300 hold buffers, the incremental reroute
       left an overflow of 1, so every net was routed again: -17.1 ps, TNS
       -33.7 ps, hold -4.4 ps; round 2: setup +12.5 ps, 224 hold buffers,
       incremental reroute without overflow: -190.2 ps, TNS -1.82 ns, hold
       -0.5 ps, 149,332 cells
   * - detailed route
     - 54
     - ten passes, 66,050 / 16,702 / 14,782 / 918 / 121 / 47 / 19 / 17 /
       17 / 0 violations, peak 27.8 GB; 0 antenna violations
   * - repair on the routed design
     - 15
     - extracted -164.0 ps, TNS -2.19 ns, hold -16.1 ps; SLVT swaps to
       -148.7 ps on 20 endpoints; 339 cells slowed for hold, -13.6 ps on 51
       endpoints; 535 cells swapped, none added, every net still routed
   * - fill, final database, GDS
     - 1
     - 1,018 nets renamed apart from instances

Global route
------------

The first round behaved as that commit intended: the incremental reroute
after 1,300 hold buffers left one gcell at overflow 1, the stage routed
every net again, and that route ended without overflow and at -17.1 ps,
better than the -50.0 ps that the repair had left. The second round's repair
reached +12.5 ps, but its incremental reroute took the design to -190.2 ps.

The worst path runs from a ``skid_select`` register of resolver group 5 to
``work_bits[84]`` of the same group. The net ``u_resolver.fresh_entry[987]``
on it carries 52.9 fF at a slew of 221 ps, and the next cell takes 306 ps.
Its driver stands at (65.8, 8.6) um and its three loads at about (135, 33)
um, so the net spans 90 um, and its guides reach from y = 1.7 to 73.5 um, 40
um beyond its pins. Other resolver nets of the same kind carry up to 61.5
fF. The reroute keeps untouched nets in place and takes the touched ones
around them.

Two reroutes of the stage's database, at three threads in one session, gave:

.. list-table::
   :header-rows: 1

   * - Global route database of run r14
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
   * - as saved (incremental reroute)
     - -190.2
     - -1.82
     - -0.5
   * - every net routed again
     - -172.5
     - -1.24
     - +0.5
   * - every net routed again, worst 10% by the previous route's timing first
     - -1.2
     - -0.001
     - -1.1

Inside the stage, ranking the nets changed no figure, whether by the
repaired timing (run r15) or by the rerouted timing (run r16), and both
runs ended at -172.5 ps (``runs/r15-global-route.rst``). What made the
test's second route differ was not found.

Detailed route
--------------

The router ended clean after ten passes in 49 minutes of routing at twelve
threads (run r12: nine passes in 1 hour 50 minutes at six threads, 68,562
and 18,216 violations after the first two). The antenna check found no
violation, as expected with the kit's LEF.

Repair on the routed design
---------------------------

The routed repair first inserted buffers and rerouted their nets. On run
r12's routed database the router then took up every net of the block and
the machine stopped it at 38 GB, so the stage now only swaps cells between
their LVT, RVT and SLVT twins, which share outline and pins (their LEF
macros differ only in the threshold-voltage layer). It took three tries in
this run, and the first two databases were discarded:

- The first version also slowed clock tree buffers (146 BUFx24 and 32
  BUFx6f moved to RVT), because a path's pins begin at the clock source,
  and the hold misses grew from 95 to 442 endpoints between rounds. Clock
  network pins are now passed over, and a changed clock tree cell fails the
  stage.
- The second version's GDS went to the sign-off command, whose lvs found
  519 nets open. The incremental global route that the swapping session
  needs had taken the detailed wires off every net of a swapped cell. The
  swaps are now chosen in one session and made in another that runs no
  routing command, and a net of two pins or more without wires fails the
  stage. The open nets had also made that database's timing look better:
  -20.2 ps at SS against -148.7 ps with the wires in place.

The figures above are from the third version (commit ``bd7c3b9``), which
reads the extracted SPEF for each corner.

The repair cannot mend what needs a buffer: setup on the resolver nets
above, and the hold misses left on scan links between leaves (for example
``skid_bits[50]`` of group 11 to ``work_bits[35]`` of group 2, -14.9 ps with
63 ps of clock difference).

Sign-off
--------

The sign-off command ran on the final database at ``-j 8`` and the own
checks beside it (``make signoff-run`` and ``make -k signoff-checks``).
Its result lines::

    PASS  size, structure, design, bench, equiv, coverage, gatesim, mutants, rtl, placement, crossings, parasitics, corners, grid, power
    OPEN  lvs          6 of 7 items passed, 1532 s
            fail gds/wires: 21 wires, vias or pins of the database are missing from the GDS: on M2 at 132.816 13.923 um, ...
    OPEN  drc          2 of 9 items passed, 1572 s
            fail rule/V1.M2.EN.2: 40648 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/M3.S.6: 5403, rule/M2.S.6: 1209, rule/V1.S.3: 44, rule/M4.S.2: 8, rule/M2.S.2: 2
    OPEN  electrical   1 of 13 items passed, 2525 s
            fail slew/func/SS: 2265 pins over; worst _183729_/C1 0.6686 ns (at most 0.32)
            fail capacitance/func/SS: 9 pins over; worst _133386_/Y 35.57 fF (at most 23.04)
            fail slew/func/TT: 341 pins over; worst u_resolver.gen_group[13].u_work_gate.u_icg/SE 0.5412 ns
    OPEN  slack        33 of 36 items passed, 2536 s
            fail setup/func/SS: -0.15467 ns, skid_select[5] to work_bits[77] of resolver group 3; 24 of 53786 endpoints miss, by 0.9391 ns in all
            fail hold/func/FF: -0.00518 ns, decode_outcome[109] to skid_bits[2] of group 13; 37 of 53783 endpoints miss, by 0.06579 ns in all
            fail hold/shift/FF: the same

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r10 (sign-off)
     - Run r14 (sign-off)
   * - setup at SS
     - -270.5 ps, 1,564 endpoints
     - -154.7 ps, 24 endpoints, TNS -0.94 ns
   * - hold at FF
     - -81.6 ps, 7,178 endpoints
     - -5.2 ps, 37 endpoints
   * - hold in shift mode
     - -81.4 ps (with the new constraints)
     - -5.2 ps, 37 endpoints
   * - slew over 320 ps at SS, TT, FF
     - 2,603, 132, 61 pins
     - 2,265, 341, 267 pins
   * - router violations left
     - 20,742 after two passes
     - 0 after ten passes
   * - shorts and opens in the GDS
     - 966 shorts
     - none; 21 M2 shapes missing
   * - port registers from the mean, SS and FF (``clock-check``)
     - 66.1 and 69.2 ps
     - 27.5 and 22.4 ps
   * - clk skew and insertion at SS (``clock-check``)
     - 127.4 ps, 514.3 to 641.7 ps
     - 69.3 ps, 401.0 to 470.3 ps

The own checks on the same database: ``scan-shift`` passes (70 chains,
26,163 bits), ``slvt-share`` passes (4.80%), ``clock-check`` passes at SS
and FF, ``fourstate`` passes on RTL and netlist, the floorplan check
passes, ``rc-correlation`` fails (47.7% of 23,443 nets within 10%, total
+2.96%, with the unit RC that this run's flow used; main's track-fill
estimate gives 70.4% and -0.82% on the same routed database), and
``stage-margins`` fails (40, 40 and 20 ps held on 29.9%, 45.7% and 63.9% of
the 1,000 worst endpoints).

The worst slew misses at TT and FF are resolver clock gates' SE pins, and
the slew and capacitance misses were not sorted further. The first DRC
markers that the command lists lie at x = 60 to 76 um and y = 50 to 82 um;
how the router's vias and pin access break V1 and M2 rules that its own
check passes was not traced.

The command's later lines::

    PASS  exceptions   3 of 3 items passed, 6969 s
    PASS  constrained  19 of 19 items passed, 6969 s
    FAIL  clocks       16 of 17 items passed, 6970 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:clocks: remove the row
    PASS  sdc          21 of 21 items passed, 6972 s
    PASS  ir           2 of 2 items passed, 7283 s
    PASS  macros       19 of 19 items passed, 7360 s

So the rebuilt tree passes the command's clock checks at every corner
(port skew, clock pin slew and the rest), and the row is gone from
``signoff/pending``. Static IR drop on the grid with the stacks on the
tracks is 1.84% on VDD and 2.74% on VSS (run r10: 1.83% and 2.87%). The
constraint checks took almost two hours, most of it in one single-threaded
audit for each mode.

The routing check, the last to end (8,391 s), found what the router's own
check passes::

    OPEN  routing      5 of 23 items passed, 8391 s
            fail rules/Corner_Spacing/M2: 2929, M3: 17548, M4: 7988, M5: 1342, M6: 44, M7: 10
            fail rules/Lef58EolKeepOut/M3: 9, M4: 21; Lef58SpacingEndOfLine/M2: 1, M3: 3, M4: 7; Metal_Spacing/M3: 3
    SIGNOFF FAIL fetlar_qfp (not signed off): 21 passed; failed: clocks, record; open: routing, drc, lvs, slack, electrical

Most M3 and M4 corner-spacing markers lie between VDD and a signal net. The
``record`` check fails because ``runs/signoff.csv`` still holds run r10's
figures; this run was not made with ``--record``.

What was not run
----------------

- The hand-off views were not written for this run.
- The routed repair's hold step covers functional mode only.
- The clock gates' lead over their registers, one of the plan's tree
  figures, was not measured on this run.
