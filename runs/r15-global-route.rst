Runs r15 and r16: ranking the global route by timing
=====================================================

Run r14's global route ended at -190.2 ps, because the incremental reroute
at the end of its second round sent a few repaired resolver nets on detours
(``runs/r14-routed.rst``). Runs r15 and r16 took the global-route stage
again from run r14's tree database, whose stamps matched, at six threads,
with two changes to the end of each repair round. Both runs were judged at
global route only.

Tests on run r14's database
---------------------------

Three routes of the same database in one session gave:

.. list-table::
   :header-rows: 1

   * - Global route database of run r14
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
   * - as saved, after the incremental reroute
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

The worst net of the first two, ``u_resolver.fresh_entry[987]``, joins a
driver at (65.8, 8.6) um to three loads near (135, 33) um, and its route
reached 40 um beyond its pins. An unranked full route keeps such detours.

Run r15
-------

Commit ``fecbdcc`` ended each round with a full route, ranked by
``-critical_nets_percentage 10``. Every figure of the stage matched run r14
to 0.1 ps where the two runs did the same work, and the ranking changed
nothing:

.. list-table::
   :header-rows: 1

   * - Stage point
     - Run r14 (incremental reroute)
     - Run r15 (full route, ranked)
   * - first route
     - -221.2 ps
     - -221.2 ps
   * - round 1, after its reroute
     - -17.1 ps (a full route, after an overflow)
     - -17.1 ps
   * - round 2, setup repair
     - +12.5 ps
     - +12.5 ps
   * - round 2, after its reroute
     - -190.2 ps
     - -172.5 ps, TNS -1.24 ns

The router ranks the nets by the timing that is loaded when it starts. At
the end of a round that is the repaired timing, in which the resolver nets
still meet, so they are not among the worst 10%, whereas in the test above
the ranking followed a route in which those nets had already taken their
detours. Run r16 tested that reading. The detailed route that run r15 had started from this database was
stopped, since it could only repeat run r14.

Run r16
-------

Commit ``c770004`` keeps the incremental reroute that closes each round,
times it, and then routes every net again ranked by that timing.

Every figure matched runs r14 and r15 to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Stage point
     - Run r16
   * - round 1, incremental reroute
     - -241.0 ps
   * - round 1, full route ranked by that timing
     - -17.1 ps, TNS -33.7 ps, hold -4.4 ps
   * - round 2, setup repair
     - +12.5 ps
   * - round 2, incremental reroute
     - -190.2 ps
   * - round 2, full route ranked by that timing
     - -172.5 ps, TNS -1.24 ns, hold +0.5 ps

So the ranking, whether by the repaired or by the rerouted timing, changes
no figure of the stage, and the -1.2 ps of the test above did not come from
the ranking. That test's ranked route was the second full route of an
unchanged design in one session, which the stage never does, and what made
it differ was not found. Main keeps the full route at the end of each round,
which clears the incremental reroute's overflow and gave -172.5 against
-190.2 ps, and drops the ranking. The stage took about 90 minutes at six threads.

What was not run
----------------

- No detailed route was made from runs r15 and r16, since their global
  routes repeat run r14's setup miss.
- A second full route of the unchanged design inside the stage, the one
  difference left between the stage and the test, has not been tried.
