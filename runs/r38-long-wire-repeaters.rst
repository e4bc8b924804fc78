Runs r37 and r38: repeaters on long wires of the patched design
===============================================================

Runs r37 and r38 lay out the same RTL as runs r35 and r36 with a new
stage, ``route-mend``, which puts repeaters on long wires of the patched
design's worst paths and routes only the nets that they change;
``route-trim`` reads its database, and the second patch
(``route-repatch``) is left as a trial stage.

- Run r37: ``make -j3 gds NUM_THREADS=12`` in a fresh clone, brought from
  ``7e5cc07`` to ``05c24f8`` by ``git pull`` between the trials below,
  with a build folder copied from run r36's (its patch, second patch,
  trim, final, check and sign-off outputs left out, then run r36's
  ``route-patch`` outputs and stamp copied back). The stamps hash every
  input's content: every stage before ``route-mend`` found its inputs
  unchanged, so its databases are run r36's, which were run r35's to
  ``route-eco`` (a clean checkout of ``f965620``; see its record), and
  ``route-patch``'s, which ``59e4da7`` makes as ``05c24f8`` does. It is not
  a run from an empty build folder, and it had no sign-off.
- Run r38: ``make -j3 gds NUM_THREADS=12`` in a fresh clone of
  ``af880e4`` with run r37's build folder up to ``route-patch``. It was
  cut off in its route: the machine that held its build folder was
  replaced, and every database of runs r35 to r38 went with it.

Why repeaters
-------------

Run r36's first patch left -5.3 ps extracted on three endpoints, and its
second patch -17.4 ps. Probes outside the flow on run r36's databases
(a comparison of each wire's delay from its driver to the path's sink,
placement estimate at the unit resistance against extraction, over the 151
wires of at least 3 ps on the 40 worst extracted paths of
``repatched.odb``) found the extracted delay 1.7 times the estimate on
wires that both patches kept, 2.9 times on wires that the first patch
routed and 3.3 times on those of the second. The patches estimate their
new nets at 1.6 times. Two changes followed from that and failed:

- Estimating the patch's new and changed nets at three times the unit
  resistance (trial t42, ``7e5cc07``): the first patch's repair, which
  reached -0.1 ps on its estimate at 1.6, reached -7.4 ps and then fell to
  -42.6 ps on 48 endpoints by its end. Every net that a move touches loses
  its extracted wires for the estimate, at three times, so the moves that
  its checks accepted were judged anew and worse. The run was stopped and
  the change reverted (``020c630``).
- Rebuffering in the second patch: its resizer cannot rebuffer inside the
  global-route session that it needs on a patched database (``RSZ-0075``
  on every driver tried, run r36 and trial t39), neither with the estimate
  and SPEF read again after the session opened (trial t40) nor with the
  session opened and closed again (trial t41).

The worst path of run r36's patched database, to ``stream_segment_low[3]``,
ends in an AO21x2 that drives one sink 108 um away on M5: 22.2 fF, 65.0 ps
in the cell and 37.2 ps of wire, 131.5 ps of slew at the sink. The placement
estimate gives that wire 39.9 ps at 1.6 times the unit resistance, close to
the extraction, since the wire is straight on one layer. A probe (trial t45)
put repeaters of four sizes at three places on it with every net on the
estimate: a BUFx12f a fifth of the way gained 20.9 ps, a BUFx6f there 18.7
ps, a BUFx4f halfway 6.1 ps. The repeater near the weak driver takes most of
the wire's load off it. Judged instead against the extracted delay of the
whole wire, with every other net extracted, splits of this wire and of a
23-sink wire looked 19.5 and 18.9 ps worse at three times the unit
resistance (trial t43): a split wire's estimate cannot be set against an
extraction. A first rule-based version (trial t44: a BUFx4f halfway on
wires of at least 20 ps and 50 um) was replaced before its route ended.

So ``route-mend`` lists the wires on the worst extracted paths that a
repeater can serve (all sinks within 10 um of the path's sink, at least 20
um from the driver, 8 ps of extracted wire or more), then times every net
on the estimate and keeps, for each listed wire, the best of nine tries
where it gains the endpoint at least 3 ps on that estimate. Its slew repair
also mends the pins that the patch's route left over the slew limit, which
the second patch had mended in run r36.

Run r37
-------

At twelve threads, on run r36's databases to ``route-patch``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r37
   * - ``route-mend``, repair and repeaters
     - 8 repeaters, 7 minutes; no pin over the slew limit after its slew
       repair
   * - ``route-mend``, attempt 1
     - stopped: ``[ERROR DRT-1231]`` on the scan input
       ``u_decoder.first_after_four[172]``'s ``SE``
   * - ``route-mend``, attempt 2
     - clean after eight passes (414 / 69 / 58 / 33 / 20 / 6 / 6 / 0), 21
       minutes in the router, peak 29.3 GB; extracted -3.2 ps, TNS -3.2 ps,
       no pin over the slew limit
   * - ``route-trim``
     - one threshold-voltage swap; -3.2 ps, hold +2.0 ps
   * - final database, GDS
     - 148,583 cells; GDS written

The repeaters took the patched design from -5.3 ps on three endpoints to
-3.2 ps on one. Its worst path (report of ``trimmed.odb`` with its SPEF at
SS, a script outside the flow) starts at ``u_resolver.state_position[18]``,
runs down the resizer's repeater chain of that register's fan-out
(``load_slew8778``, ``load_slew8777``, then ``wire8776``, 101.4 ps at its
output), and ends at ``u_resolver.gen_group[15].skid_select[1]`` through
an AND2x6 (``_185024_``) that drives 34.7 fF on two sinks, 36.9 ps of wire
to the farther one. That wire has a sink beyond 10 um of the path's, so
the rule of ``05c24f8``, which sends every sink of a wire to the repeater,
left it.

Run r38
-------

``af880e4`` lets a repeater drive only the sinks near the path's sink, on a
wire of at most 8 sinks, if the total negative slack on the estimate falls
by no more than 1 ps. Its ``route-mend`` put 10 repeaters, among them a
BUFx12f at 0.35 of the way on ``_185024_``'s wire that serves the path's
one sink. Its route's first attempt stopped on the same DRT-1231 as run
r37's; the run was cut off in the second attempt, so it gave no extracted
figure.
