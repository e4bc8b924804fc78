Run r37: repeaters on long wires of the patched design
======================================================

Run r37 lays out the same RTL as runs r35 and r36 with commit
``05c24f8``, which changes only the routed stages after ``route-patch``: a
new stage, ``route-mend``, puts repeaters on long wires of the patched
design's worst paths and routes only the nets that they change, and
``route-trim`` reads its database; the second patch (``route-repatch``)
is left as a trial stage. It is ``make -j3 gds NUM_THREADS=12`` in a fresh
clone, brought from ``7e5cc07`` to ``05c24f8`` by ``git pull`` between the
trials below, with a build folder copied from run r36's (its patch, second
patch, trim, final, check and sign-off outputs left out, then run r36's
``route-patch`` outputs and stamp copied back). The stamps hash every
input's content: every stage before ``route-mend`` found its inputs
unchanged, so its databases are run r36's, which were run r35's to
``route-eco`` (a clean checkout of ``f965620``; see its record), and
``route-patch``'s, which ``59e4da7`` makes as ``05c24f8`` does. This is not
a run from an empty build folder.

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

Stages
------

At twelve threads.

STAGES_TABLE

RESULT_TEXT
