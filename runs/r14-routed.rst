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

The first round behaved as the stage now intends: the incremental reroute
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

The ranking works from the timing that is loaded when the router starts,
here the timing of the detoured route. Run r15 showed that a ranking by
the repaired timing, in which those nets still meet, changes nothing, and
run r16 ranks by the rerouted timing (``runs/r15-global-route.rst``).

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

SIGNOFF_RESULTS

What was not run
----------------

- The hand-off views were not written for this run.
- The routed repair's hold step covers functional mode only.
