Run r10: the scan ports and shift-mode crossings under new constraints
======================================================================

Run r10's sign-off timed the ``ring_clk`` chain's scan ports against
``clk``, and in shift mode it timed ``clk`` and ``ring_clk`` as one clock.
Three misses followed::

    setup/func/SS      scan_in[0] to the ring_clk chain's first flop     -49.3 ps
    output_hold/shift  scan_out[0] from the ring_clk chain's last flop  -368.7 ps
    hold/shift/SS      config_hold_role to config_role (ring_clk to clk) -520.7 ps

Cause
-----

The stitch gave scan ports to chains in the order of their wedges around
the scan pins, so the ``ring_clk`` chain took port 0 in run r10 only because
its wedge came first, and the constraints named no chain. In shift mode the
data paths between the two domains saw the whole ``clk`` insertion as hold
skew. Those paths carry nothing during shift: no chain crosses between the
domains, and every flip-flop takes its scan input while ``scan_en`` is 1.

Fix
---

- The stitch now gives the ``ring_clk`` chain port 0 in every run and stops
  if the ``ring_clk`` flops do not form exactly one chain.
- Both modes time ``scan_in[0]`` and ``scan_out[0]`` against ``ring_clk``
  with the scan ports' budget (380 ps in functional mode, 4 ns in shift).
  The ``[[crossing]]`` entry for ``scan_out`` goes, since the port is no
  longer timed against ``clk``.
- In shift mode the paths between ``clk`` and ``ring_clk`` keep a bound of
  one shift period (``set_max_delay -ignore_clock_latency``) and lose their
  hold check, with that written reason. Every path within each clock stays
  timed.

Before and after
----------------

The sign-off command ran ``--only sdc,constrained,exceptions,crossings,slack``
on run r10's final database with the new constraints (commit ``409bc5b``,
its crossing entry removed afterwards).

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - New constraints, r10's database
   * - ``scan_in[0]`` setup at SS, functional mode
     - -49.3 ps
     - +4,412.9 ps
   * - ``scan_in[0]`` hold at SS, functional mode
     - \-
     - -9.9 ps
   * - ``scan_out[0]`` output hold, shift mode
     - -368.7 ps
     - +109.1 ps
   * - worst hold in shift mode at SS
     - -520.7 ps
     - -81.4 ps, the functional mode's own miss
   * - crossings
     - pass
     - pass, once the ``scan_out`` entry, which matched nothing, was removed

The new ``scan_in[0]`` hold miss is an input hold path of the kind that the
hold repair after the tree mends. The other hold and setup misses of run
r10 are unchanged, since the database is r10's. The command's own lines::

    PASS  constrained  19 of 19 items passed, 7331 s
    PASS  exceptions   3 of 3 items passed, 7332 s
    PASS  sdc          21 of 21 items passed, 7334 s
    FAIL  crossings    7 of 8 items passed, 193 s
            fail other/ring_out_data: ring_out_data, scan_out: matches no crossing
            that an earlier entry has not taken

The crossing entry for ``scan_out`` was then removed, as above, and the
check run again on the same database::

    PASS  crossings    7 of 7 items passed, 95 s

On the routed database the three constraint checks took two hours, most of it in
one single-threaded audit for each mode. ``signoff run --early`` on the
placed database of the CI run at commit ``d7cfeb2`` passes the same three
checks with the new constraints (14 exceptions, 306 excepted endpoints).
