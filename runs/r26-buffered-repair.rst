Run r26: the buffered routed repair as a stage, and the trunk at an odd width
============================================================================

Run r26 is ``make -k -j3 signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`` of
commit 022328c, which added three things to the routed flow:

- ``route-detail`` draws the clock trunk's non-default rule at three times
  the minimum width on M6 and M7 (96 nm), since the kit's deck forbids an
  even multiple (run r22's two M6.W.3 markers), and renames the 1,018 nets
  that share an instance's name before routing, since the routed stages'
  SPEF reads dropped their nodes (STA-1652);
- a new ``route-buffer`` stage after the swaps repairs slew, capacitance,
  setup and hold with buffers and sizing on the swap session's extracted
  wires, with new nets estimated on wires scaled to run r22's extraction
  (resistance 1.6, capacitance 1.05), closes the incremental global route,
  takes the wires off every net (run r25 had stopped on DRT-1231 with only
  the changed nets unrouted, ``runs/r25-buffered-eco-route.rst``) and routes
  the block in detail along the guides;
- ``finish.tcl`` reads the new stage's database.

The run restarted from run r22's saved databases: its build folder held
copies of run r22's stages up to the global route, whose content stamps
matched commit 022328c, so ``route-detail`` was the first stage redone
(19:59). It is not a clean-checkout run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r26
     - Run r22
   * - ``route-detail``
     - 54 min, eight passes to a clean route (48,100 violations after the
       first), peak 27.9 GB; 1,018 nets renamed; trunk at 96 nm
     - 54 min, seven passes, 27.5 GB
   * - ``route-eco``, extracted before the swaps
     - -150.4 ps, TNS -4.20 ns, hold -10.8 ps
     - -140.4 ps
   * - ``route-eco``, after 1,076 swaps
     - -88.3 ps, TNS -1.08 ns, hold -6.3 ps; 12 min
     - -90.3 ps, hold -7.2 ps; 11 min
   * - ``route-buffer``, start (the swaps' SPEF, every node read)
     - 2,257 pins over the slew limit, 7 over capacitance
     - (run r24 on the same stage of run r22: 1,622 and 7, with the
       STA-1652 nodes dropped)
   * - ``route-buffer``, repairs on the estimate
     - ``repair_design``: 44 slew pins, none over capacitance; setup +0.8
       ps; 38 endpoints short of hold, then +5.0 ps; 2,057 cells new or
       changed, 1,922 nets changed and 1,927 new
     - \-
   * - ``route-buffer``, detailed route
     - 143,596 nets without wires; 55 min, eight passes, clean, peak 34.1 GB
       (the session also holds the timer and the parasitics)
     - \-
   * - ``route-buffer``, extracted
     - setup -307.4 ps, TNS -6.54 ns, hold -0.3 ps; 325 slew pins, 2 over
       capacitance; 151,199 cells; 72 min for the stage
     - \-

Sign-off
--------

The command ran 70 minutes at ``-j 12`` beside the views and own checks
(22:18 to 23:28): SIGNOFF FAIL, 24 passed; failed: drc; open: slack,
electrical.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r26
     - Run r22
   * - drc
     - no marker beyond the 14 rules that stock blocks break (96,105 markers
       there, not judged); the item fails only because the pending row for
       M6.W.3 no longer matches a fault ("remove the row")
     - two M6.W.3 markers on the trunk
   * - slack, setup
     - -307.4 ps at SS on 84 of 53,786 endpoints (TNS -6.54 ns), from
       ``u_resolver.gen_group[2].skid_select[5]``; -53.8 ps at TT on 3; FF
       meets
     - -87.5 ps at SS on 39 (TNS -1.08 ns)
   * - slack, hold
     - -0.25 ps at FF on one endpoint in each mode (``dp_data[149]`` into
       an SRAM's ``wd_in[149]``)
     - -6.1 ps at FF on 32
   * - electrical
     - 298 pins over the slew limit at SS, 258 at TT, 272 at FF (worst
       ``load_slew19677/A``, 1.42 ns); 2 over capacitance (``_117212_/Y``
       47.1 fF, ``_163342_/Y`` 58.6 fF)
     - 2,122 slew pins at SS, 374 at TT, 346 at FF; 5 to 7 over capacitance
   * - routing, lvs, clocks, ir (2.74%), logic, bench, coverage, mutants
     - pass
     - pass

The flow's extracted figure (-307.4 ps) and sign-off's (-307.35 ps) agree.
Own checks on the run: ``clock-check`` passes (port registers 26.1 ps from
the mean at SS, 22.2 ps at FF), ``scan-shift`` (70 chains, 26,163 bits),
``slvt-share`` (4.12%), ``fourstate`` and the floorplan check pass;
``rc-correlation`` (71.0%, -1.05%) and ``stage-margins`` (15.4%, 38.1% and
65.0% held) fail.

Cause of the setup loss
-----------------------

The worst path runs from a resolver skid-select register through
``_163342_`` (OR4x1, at 55 um from the west edge) to the repair's repeater
``wire19428`` (at 101 um) and on to ``_163343_`` (at 148 um). The first net
of that chain, 46 um long by its pins, extracted at 58.6 fF, where about 9
fF would be expected: its route went a long way round. Comparing the
placement estimate of every net of the routed database with its extraction
(``scripts/wire_scale_fit.tcl``; over all nets the ratios stayed at run
r22's, 1.06 for capacitance and 1.74 for resistance) found 119 nets with
over 10 fF extracted and more than 2.5 times their estimate; the worst 25 are
almost all nets that the repair made (``net19393``: 7.5 fF estimated, 82.0
fF extracted). The incremental global route keeps every other net's route
and fits the new nets around them, and in the resolver's crowded area it
sent them round. The detailed route follows those guides.

Trial t28: a full global route after the repair
-----------------------------------------------

Trial t28 repeated the stage's repair on run r26's ``route/eco.odb`` at
three threads (the same figures to the first decimal), closed the
incremental route and timed it on the global route's estimate, then routed
every net globally again with the global-route stage's layer adjustments and
timed that:

.. list-table::
   :header-rows: 1

   * - Global route after the repair
     - Setup WNS
     - TNS
     - Slew pins
   * - incremental (as run r26)
     - -142.0 ps
     - -1.74 ns
     - 120
   * - full, no overflow, 6.5 minutes
     - -85.1 ps
     - -0.51 ns
     - 137

The full route is on main since commit 225978b. Trial t28 then took every
wire off, routed the block in detail at twelve threads (57 minutes, clean
after eight passes, peak 29.4 GB, beside a CI trial) and extracted it:

.. list-table::
   :header-rows: 1

   * - Extracted, after the buffered repair
     - Setup WNS
     - TNS
     - Hold WNS
     - Slew pins
     - Capacitance pins
   * - incremental global route (run r26)
     - -307.4 ps
     - -6.54 ns
     - -0.3 ps
     - 325
     - 2
   * - full global route (trial t28)
     - -235.4 ps
     - -3.98 ns
     - -4.1 ps
     - 311
     - 1
   * - before the repair, after the swaps (run r26)
     - -88.3 ps
     - -1.08 ns
     - -6.3 ps
     - 2,257
     - 7

The full route recovers 72 ps and 2.6 ns of TNS, but the stage still loses
setup against the swaps alone: t28's worst path, again in the resolver
(``gen_group[3]``), runs through the repair's new repeaters ``wire19430``
(driving 60.0 fF) and ``wire19429`` (330.7 ps). The global route's estimate
(-85.1 ps) did not foresee that (-235.4 ps extracted). Whether the cause is
where the legalizer put the new repeaters among the locked cells or how
both routers take their nets through the resolver has not been traced. So
the ``route-buffer`` stage on main trades setup for slew, hold and
capacitance: on this design it is not yet a net gain, and its setup loss is
the next thing to close.
