Run r33: a clean checkout through the incremental patch route
================================================================

Run r32 (``runs/r32-routed-patch.rst``) ran its patch from run r31's saved
databases and routed the whole block a second time in detail (2 h 8 min at
twelve threads), because a detailed route from the kept wires had stopped
on ``DRT-1231`` (trial t35). Commit ``a50d386`` routes the patch from the
kept wires in attempts: an attempt that stops on a pin without an access
point ends its session with status 3, ``flow/route_patch_route.sh`` notes
the router's line, and the next attempt also takes the wires off that
pin's net; the fourth attempt would route the whole block along its guides
as run r32 did.

Run r33 is ``make route-eco NUM_THREADS=12`` in a fresh clone of commit
``3e91c7d`` with an empty build folder on this machine, started at 02:55,
followed at 05:17 by ``make -k -j3 signoff NUM_THREADS=12
SIGNOFF_ARGS=--record`` in the same clone brought to commit ``a50d386``.
That commit changes only ``route-patch``'s scripts and a ``patch(...)``
setting, which no earlier stage reads, so every stage before ``route-patch``
ran on its own inputs and the later ones on ``a50d386``'s. A CI trial of
``a50d386`` ran beside the global route (``.ci/run`` in a fresh clone with
an empty ``HOME``: pass, 993 s).

Stages
------

From the logs and the files' time stamps, at twelve threads. Each figure
compared up to ``route-eco`` (the stitched tree, the repair after the tree,
the global route, every pass of the detailed route and the swaps) equals
run r31's or run r32's to the decimal, so the flow repeated exactly at a
fixed thread count on this machine as well.

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Run r33
     - Runs r31 and r32
   * - synthesis, floorplan, scan, grid
     - 03:01
     - \-
     - \-
   * - global and detailed placement
     - 03:15
     - \-
     - \-
   * - clock tree, stitch, repair after the tree
     - 03:35
     - stitched -85.6 ps; +24.9 ps, hold -2.5 ps
     - the same
   * - global route
     - 03:56
     - -2.4 ps, TNS -2.4 ps, hold -16.0 ps, 149,730 cells
     - the same (run r31: 43 minutes)
   * - detailed route
     - 05:04
     - clean after fourteen passes (67,243 / 19,014 / 17,667 / 1,879 / 583
       / 291 / 195 / 86 / 45 / 38 / 12 / 6 / 6 / 0), 1 h 2 min elapsed in
       the router, peak 27.8 GB
     - the same passes; 1 h 54 min in run r31
   * - ``route-eco``
     - 05:17
     - extracted -44.9 ps, TNS -0.51 ns, hold -14.1 ps; 1,913 swaps (1,866
       for hold in nine rounds); -14.3 ps, TNS -16.2 ps, hold -2.1 ps
     - the same (run r32)
   * - ``route-patch``, repair and legalization
     - 05:25
     - 73 pins over the slew limit to none; setup +5.1 ps and hold +2.0 ps
       on the repair's estimate; 103 new cells, 3 changed in outline, 7
       moved to a twin; wires off 89 nets, 103 nets new
     - the same (run r32)
   * - ``route-patch``, attempt 1
     - 05:50
     - global route of the 192 nets without wires, no overflow; pin
       access for 5,588 pins; passes of 2,484 and 318 violations (9 min
       40 s and 9 min 5 s), then stopped in the third pass: ``[ERROR
       DRT-1231] Pin u_resolver.gen_group\[1\].gen_position\[0\].skid_bits\[36\]$_DFF_P_/SE
       does not have access point``, the pin of trial t35
     - run r32: the whole block routed again along its guides
   * - ``route-patch``, attempt 2
     - 06:20
     - the scan-enable net ``net11769`` (76 pins) cleared as well, 193
       nets routed globally; clean after seven passes (2,558 / 322 / 201 /
       26 / 4 / 4 / 0), 19 min 18 s in the router, peak 29.3 GB;
       extracted -2.8 ps, TNS -5.2 ps, hold +0.7 ps, no pin over the slew
       or capacitance limit
     - run r32: fourteen passes in 2 h 8 min; extracted -2.2 ps, hold
       -0.6 ps
   * - ``route-trim``
     - 06:30
     - setup swaps to +1.5 ps, 5 cells slowed for hold (7 swaps);
       extracted +1.5 ps, TNS 0, hold +2.0 ps
     - trial t37 on run r32's patch: +1.9 ps, hold +2.0 ps
   * - final database, GDS
     - 06:31
     - 149,833 cells
     - \-

The patch's detailed route took 55 minutes in two attempts, against the
whole block's 2 h 8 min in run r32 on the same repair. Each attempt spends
about four minutes planning pin access and about nine minutes in each of
its first two passes, which visit the whole die even when few nets are
open; the first attempt's 25 minutes were lost to the stop.

The router plans pin access only for the pins of the nets that it has to
route (5,588 pins here), and the pin that stopped attempt 1 belongs to a
net that had kept its wires: the third pass ripped that net up and found
no access point. The database holds a preferred access point for that pin
from the first detailed route, and the register kept its master and place
in the patch, so the stop comes from the router's planning, not from the
cell. An untried remedy is to plan access for every pin (``pin_access``)
and route with ``-no_pin_access``, which would save the failed attempt.

Sign-off
--------

The sign-off command (``signoff run`` at ``-j 12`` with ``--record``;
``runs/signoff.csv`` is this run's) ran from 06:31 to 07:39, 68 minutes
beside the views and the own checks (run r31: 2 h 10 min), its ``routing``
item 4,092 s. SIGNOFF FAIL, 25 checks pass; failed: ``routing`` and
``slack``.

- ``slack``: 36 of 37 items pass; the one that fails is the pending list's
  row for slack, under which nothing fails (setup +1.486 ps at SS, hold
  +2.013 ps, the record's figures). The run's checkout still listed that
  row; it is removed since.
- ``routing``: 5 of 6 items pass; 8 metal spacing markers on M6 between
  the clock trunk net ``clknet_5_1_0_clock_trunk_4`` and wires of six
  nets, at y 27.0 to 27.2 um and x 80.4 to 90.7 um: three new nets of the
  patch (``net19841``, ``net19842``, ``net19848``), one net whose pins the
  patch changed (``_042123_``) and two that the patch's router rerouted
  (``_065618_``, ``net10507``). The trunk's wires are those of the first
  detailed route (224 wire segments before and after the patch). The
  trunk is drawn at 96 nm on M6, three times the minimum width, and its
  rule keeps 64 nm of spacing, twice the minimum; the LEF's spacing table
  asks 72 nm beside any shape wider than 33 nm. Routed from the kept
  wires, the router held the new wires to the rule's 64 nm; the whole-block
  routes of runs r31 and r32 passed this item. Commit ``62af25b`` sets the
  rule's spacing on M6 and M7 to the table's value for the drawn width in
  the patch's routing session; it has not yet run through the sign-off
  command.
- Every other check passes: drc (no marker beyond the 14 rules that stock
  blocks break), LVS, electrical (13 of 13, no pin over the slew or
  capacitance limit at any corner), clocks, IR drop, power (142.2 mW),
  the logic checks, bench, coverage and mutants.

Own checks on the final database (``make signoff-checks``):

- ``clock-check``: pass; port registers within 28.3 ps of the mean at SS
  and 24.5 ps at FF (clk), 1.1 ps (ring_clk).
- ``scan-shift``: pass, 70 chains, 26,163 bits compared.
- ``slvt-share``: pass, 4.27% of 142,024 placed cells.
- ``fourstate`` on RTL and netlist, and the floorplan check: pass.
- ``rc-correlation``: fail, 71.2% of nets within 10%, total -0.85% (the
  same routed database as run r31's).
- ``stage-margins``: fail; the margins of 40, 40 and 20 ps hold on 32.3%,
  50.9% and 62.9% of the 1,000 worst extracted endpoints (worst extracted
  slack +1.5 ps). The stage slack less its margin stands at most +207.9 ps
  (placement, a resolver clock gate's enable), +104.1 ps (tree) and +50.4
  ps (global route) above the extracted slack. The 95th percentile of the
  difference between stage and extracted slack is 112.5 ps at placement
  (where 150 of the endpoints, the enables of clock-gate copies that the
  tree stage makes, do not exist yet and count as not held), 84.1 ps after the tree and 44.0 ps at
  global route.

Trial t38: the patch with the trunk's spacing raised
----------------------------------------------------

Trial t38 ran ``route_patch_route.sh`` of commit ``62af25b`` at twelve
threads on run r33's ``route/patch_placed.odb``, in a folder of its own.
The session raised the trunk rule's spacing on M6 and M7 from 64 to 72 nm;
attempt 1 then ran as run r33's did (2,484 and 318 violations in its first
two passes) and stopped on the same ``DRT-1231`` pin. Attempt 2 ended clean
after the same seven passes as run r33's (2,558 / 322 / 201 / 26 / 4 / 4 /
0) with the same extracted timing (-2.8 ps, TNS -5.2 ps, hold +0.7 ps).
Identical counts suggest that the raised spacing did not change the
router's work, so the eight M6 markers may well remain; no check of the
trial's wires against the trunk was run, and it has not been through the
sign-off command.

