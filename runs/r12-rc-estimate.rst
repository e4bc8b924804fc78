Runs r12 and r10: global-route capacitance from the track fill
==============================================================

Global route now estimates each net's wire capacitance from the wiring
around its route, rather than from one value per layer. This record gives
the cause, the method, and the figures of ``make rc-correlation`` on the
routed databases of runs r12 and r10 (``route/detail.odb``, read in place
with their global-route guides). Nothing was routed again for these
figures. Every run here used four threads.

Cause
-----

Coupling to other signal wires is 60.2% of the extracted capacitance on
both runs. The unit capacitance of each layer comes from a calibration
block with 44% of its tracks filled, so it is right only for a wire whose
neighbours are as dense as that. A lone M4 wire in the south-east corner
has 40% of the unit value, and an M7 wire in a bundle 135% (record "Run
r10: RC correlation by class"). Run r12, whose database never served to set the 44%,
gave 47.8% of its nets within 10% with the unit values.

Method
------

The technology set-up draws 49 more calibration blocks of 24 by 24 um
beside the 44% block, in the same session and with the same kind of random
wires. In each block M2, M4 and M6 are filled to one share and M3, M5 and
M7 to another, each share one of 3%, 15%, 30%, 45%, 60%, 75% and 90%.
Every layer is thus extracted at each pair of its own fill and the mean
fill of the layers above and below, and the capacitance per um, ground and
coupling together, is written as a table relative to the layer's unit
value (``tech/rc_fill.tcl``). The axes hold the fill that the wires reach
inside the measured area, which is 2% to 3% at the lowest share. The table
spans these factors (set-up of this branch)::

    tech: M2  0.35 to 1.42 of the unit value from 3% to 90% of the tracks filled
    tech: M3  0.44 to 1.41 of the unit value from 2% to 90% of the tracks filled
    tech: M4  0.42 to 1.30 of the unit value from 3% to 90% of the tracks filled
    tech: M5  0.42 to 1.37 of the unit value from 2% to 90% of the tracks filled
    tech: M6  0.49 to 1.21 of the unit value from 3% to 90% of the tracks filled
    tech: M7  0.47 to 1.29 of the unit value from 3% to 90% of the tracks filled

After global route, ``flow/rc_neighbours.tcl`` lays every net's guides on
the gcells (0.57 um, 9 to 15 tracks). A guide across several gcells holds a
wire from the centre of its first gcell to the centre of its last, so its
end gcells get half a track and the others a whole one. Guides of a single
gcell hold a via or a pin and are left out. The supply rails and straps
are added by their width in tracks, because a wire beside a strap couples
to it as to a signal neighbour. Each piece of a route then takes the
table's factor at the fill of the other wires in its gcell (against the
other tracks of the gcell's capacity) and at the mean fill of the layers
above and below. Each net's factor is the mean over its pieces, weighted
by length and unit capacitance. The unit estimate is written as SPEF, each
net's capacitors are multiplied by its factor, and the file is read back.
The stage does this after its last repair round, so that ``route_global``
timing and its SPEF (``route/global_SS.spef`` and ``route/global_FF.spef``)
hold the new estimate. ``rc-correlation`` and the global-route part of
``stage-margins`` call the same procedure.

At global route the unit values and their 44% no longer set the result,
since a net's factor divides them out. No value of the table or of the
estimate was fitted to a routed run. The form of the estimate was chosen
with an offline copy of it, on an earlier draw of the table, on the data of
both runs, which therefore are not fully independent of that choice:

.. list-table::
   :header-rows: 1

   * - Form (offline copy)
     - Run r12 within 10%, total
     - Run r10 within 10%, total
   * - every gcell of every guide as a full track
     - 54.9%, +4.78%
     - not computed
   * - the wire that each guide holds
     - 66.7%, -3.97%
     - 68.7%, -4.03%
   * - the same with the supply wires (the flow's form)
     - 70.7%, -0.90%
     - 72.8%, -1.03%
   * - the same with the fill averaged over the gcells around
     - not computed
     - 70.9%, -2.48%

The gcell grid of the database also holds the router's usage, but that
counts the tracks under macros and straps as used (84% on M2 on average),
and the estimate it gave was 28% high in total on run r12, so the guides are counted
instead.

The SPEF reader takes a node such as ``scan_en_column_0:2`` for a pin of
the instance of that name and drops it with STA-1652. 996 nets of run r12
and 1,094 of run r10 share their names with instances (the scan-enable
tree and the clock-gate enable buffers), and without a fix these nets read
back with broken networks. The procedure therefore renames them in the
database while it reads the SPEF and names them back at once. The written
SPEF keeps their own names.

Results
-------

The check's lines after the change::

    r12  rc-neighbours: 135194 nets scaled by 0.41 to 1.30, mean 0.964, 996 read under other names, in 89 s
    r12  rc-correlation: worst net net9852, 8.22 fF against 3.75 fF extracted
    r12  rc-correlation: 3674 nets more than 10% over extraction, 3109 more than 10% under
    r12  rc-correlation: 16656 of 23439 nets within 10% (71.1%), limit 90%
    r12  rc-correlation: total 227668.9 fF against 229853.1 fF extracted (-0.95%), limit 5%
    r10  rc-neighbours: 138810 nets scaled by 0.40 to 1.27, mean 0.966, 1094 read under other names, in 106 s
    r10  rc-correlation: worst net net10160, 7.21 fF against 3.33 fF extracted
    r10  rc-correlation: 3587 nets more than 10% over extraction, 2931 more than 10% under
    r10  rc-correlation: 17764 of 24282 nets within 10% (73.2%), limit 90%
    r10  rc-correlation: total 230199.3 fF against 232627.4 fF extracted (-1.04%), limit 5%

.. list-table::
   :header-rows: 1

   * - Routed database
     - Nets within 10%
     - Total
     - Over and under by more than 10%
     - Worst net
   * - run r12, unit RC (before)
     - 11,209 of 23,439 (47.8%)
     - +2.55%
     - 6,743 and 5,487
     - ``q_dp_data[89]``, 9.71 against 3.85 fF
   * - run r12, track fill (after)
     - 16,656 of 23,439 (71.1%)
     - -0.95%
     - 3,674 and 3,109
     - ``net9852``, 8.22 against 3.75 fF
   * - run r10, unit RC (before)
     - 11,867 of 24,282 (48.9%)
     - +1.99%
     - 6,565 and 5,850
     - ``q_dp_data[88]``, 9.16 against 3.46 fF
   * - run r10, track fill (after)
     - 17,764 of 24,282 (73.2%)
     - -1.04%
     - 3,587 and 2,931
     - ``net10160``, 7.21 against 3.33 fF
   * - specification
     - at least 90%
     - within 5%
     -
     -

The "before" rows are the check of the main branch with the set-up of the
main branch on the same databases. The extraction is the same before and
after. The lone wires in the south-east corner are no longer the worst:
``q_dp_data[89]`` now has 4.27 fF against 3.85 fF. The worst nets now are
scan-enable buffers whose global route reaches each pin's gcell on its own
and is twice as long as the detailed route (``net9852``, 52 um against
25 um), and the most underestimated are wires in bundles, such as
``q_sp_data[232]`` (2.18 against 4.45 fF).

``make rc-correlation-bad`` on run r12's database fails on both bad inputs
(450 s for the two), and a missing database or fill table stops the check
with a failure::

    == rc-correlation with RC_LAYERS=tests/cases/rc_doubled.tcl CHECKS=build/bad/bad/layers must fail
    rc-correlation: FAIL 0.4% of nets within 10%, total +80.85%, against the specification's 90% and 5%
    == rc-correlation failed as it must
    == rc-correlation with RC_FILL=tests/cases/rc_fill_doubled.tcl CHECKS=build/bad/bad/fill must fail
    rc-correlation: FAIL 0.0% of nets within 10%, total +105.10%, against the specification's 90% and 5%
    == rc-correlation failed as it must
    Error: rc_correlation.tcl, 23 no database at build/no_such.odb
    rc-correlation: FAIL the check stopped, see build/missing/db/rc/rc_correlation.log
    Error: rc_correlation.tcl, 65 no fill table at build/no_such_fill.tcl
    rc-correlation: FAIL the check stopped, see build/missing/fill/rc/rc_correlation.log

Timing at global route
----------------------

Run r12's global-route database was timed at SS and FF, as the stage
times it, once with the unit estimate and once with the new one:

.. list-table::
   :header-rows: 1

   * - Run r12, ``route/global.odb``
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - unit RC
     - -228.2 ps
     - -3,175.9 ps
     - -1.0 ps
   * - track fill
     - -220.1 ps
     - -3,377.1 ps
     - -8.8 ps

The mean net has 3.6% less capacitance with the new estimate, so hold is
8 ps worse.

The stage itself then ran with this branch on run r12's tree database
(``cts/cts.odb``), at four threads, in 40 min with a peak of 9.7 GB. Its
route and its first round repeat run r12's figures. The second round,
which run r12 ran apart from its stage and without the reroute that ends
it, leaves +20.4 ps before that reroute and -18.9 ps after it, with the
unit estimate. The new estimate then gives the stage's figures::

    route_global_routed: setup WNS -171.0 ps, TNS -1247.7 ps, hold WNS -14.9 ps
    route: round 1, rerouted WNS -228.2 ps, TNS -3175.9 ps, hold WNS -1.0 ps
    route: round 2, rerouted WNS -18.9 ps, TNS -27.6 ps, hold WNS 4.5 ps
    rc-neighbours: 135307 routed nets and 711878 tracks of supply wires laid on 838159 gcells in 60 s
    rc-neighbours: 135307 nets scaled by 0.41 to 1.30, mean 0.964, 996 read under other names, in 135 s
    route_global: setup WNS -37.2 ps, TNS -78.7 ps, hold WNS -3.2 ps

The repair rounds still see the unit estimate, so they leave setup and hold
misses (-37.2 ps and -3.2 ps) that only the new estimate shows. No STA-1652
warning was printed, and the stage's SPEF keeps the nets' own names. On run
r12's global-route database, the read-back SPEF leaves the same 302 drivers
without parasitics as the unit estimate does (``report_parasitic_annotation``).

Stage margins
-------------

``make stage-margins`` with ``MARGIN_STAGES=global_route`` ran on run
r10's final and global-route databases (362 s), and the global-route part
of the main branch's script ran again on the same extracted endpoints:

.. list-table::
   :header-rows: 1

   * - Run r10, global route, 20 ps margin
     - Endpoints held (of 1,000)
     - Most optimistic endpoint, stage slack less margin against extracted
   * - unit RC (before)
     - 392 (39.2%)
     - +46.8 ps, ``u_decoder.first_over[8]``
   * - track fill (after)
     - 310 (31.0%)
     - +69.3 ps, ``u_input.hold_word[234]``

The better capacitance makes the global-route timing more optimistic
against extraction, not less. The unit estimate was 2% high in total and
so covered part of what the global route leaves out, probably the
detailed route's extra vias and their resistance (run r12: 418,850 V2 vias
detailed against 189,204 in the global route), which this change does not
touch. This was not traced path by path. The stage's margin has to be set
again from the measured difference in any case.

Run time
--------

The calibration now extracts 378,192 wires instead of 17,753 and takes
about 20 s instead of 3 s. The estimate at global route takes about 60 s
to lay the guides and weigh the nets, and 135 s in all with two corners
(each corner's SPEF of 177 MB is scaled and read back), 6% of the stage's
40 min at four threads. The check took
219 s on run r12 and 254 s on run r10 (148 and 154 s before), with a peak
of 5.3 GB (2.7 GB before).

What limits the estimate
------------------------

The estimate knows the fill of each gcell, not which tracks the detailed
router puts beside a wire. An offline copy of the estimate, which matches
the flow's factors to a median of 0.0005, gives these figures on the
check's own files:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r12
     - Run r10
   * - nets whose detailed route differs from the global route by more
       than 10% in length or in layer mix
     - 21.9% (5,123)
     - 19.2% (4,652)
   * - of those, within 10%
     - 68.3%
     - 70.1%
   * - nets whose two routes agree, within 10%
     - 71.8%
     - 73.9%
   * - the same factors on the detailed route's own lengths, within 10%
       (total)
     - 77.1% (-3.69%)
     - 78.3% (-3.61%)
   * - nets mostly on M4, within 10%
     - 82.7%
     - 81.6%
   * - nets mostly on M7, within 10%
     - 42.4%
     - 47.7%

Even where the two routes agree, 26% to 28% of the nets miss, so the
length and layer of the global route are not the main limit. The gcell fill
cannot tell a bundle, in which every wire has both neighbours, from the
same number of wires spread over the gcell. This matters most on M5 to M7,
where the transmit bus and the payload buses run in bundles, and the error
on nets mostly on M6 or M7 spreads by 15% to 18% (one standard deviation),
against 9% on M4. The specification's 90% is therefore not reached by a
gcell-level estimate on these runs.

Not checked
-----------

- The repair rounds at global route still use the unit estimate, and the
  stage ends 37.2 ps short of setup and 3.2 ps short of hold on the new
  one. Repairing on the new estimate changes the repair and is left open.
- Stage margins were measured on run r10's databases only, whose global
  route was repaired on the kit's unit RC.
- The stage's database of this branch was not routed in detail. Its routes
  do not depend on the change, since the estimate comes after the last
  repair, so the figures on run r12's own detailed route stand for it.
- Resistance is unchanged and was not compared with extraction.
- The table was drawn with one random seed. A second seed was not tried.
- The larger calibration layout moves the unit capacitance of M5 and M7 in
  the fifth digit (0.185767 to 0.185770 and 0.199921 to 0.199947 fF/um).
