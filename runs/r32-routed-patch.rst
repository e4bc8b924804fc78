Run r32: register swaps for hold and a buffered patch on the routed design
=========================================================================

Run r31 (``runs/r31-global-route-settings.rst``) left three misses at
sign-off that its routed repair could not reach, since that repair only
swaps threshold voltages: setup -14.3 ps at SS on two endpoints behind a
NAND2x1 driving 24.3 fF, hold -8.9 ps at FF on 102 endpoints (53 of the
103 that the flow's own timing finds are scan links from a register on
another clock leaf, with no cell between the two registers), and 73 pins
over the 320 ps slew limit at SS, mostly scan-enable pins in the resolver.
Trials t33 to t36 ran on run r31's saved databases (``route/eco.odb`` and
``route/eco.spef``, twelve threads for routing, three or four for timing),
from trial scripts outside the repository; run r32 then ran the flow's
stages from ``route-eco`` on from a copy of run r31's build folder, whose
stamps matched up to the detailed route.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - What it did
     - Result
   * - t33
     - buffered setup and hold repair inside an incremental global route
       (``global_route -start_incremental``), as in the ``route-buffer``
       stage
     - stopped in the setup repair by ``RSZ-0074``: the resizer could not
       build a tree from the global route of ``_027881_`` (route to 1 of 17
       pins); no repair inside an open incremental route since
   * - t34
     - the routed repair's hold swaps with registers free to move to their
       slower twin
     - hold -8.9 ps on 103 endpoints to -2.1 ps on 2 with 252 swaps, but
       ``decode_length[305]`` went from met to -1.8 ps setup: the register
       had been chosen by the slack at its output, while its RVT twin also
       needs its data earlier
   * - t36
     - as t34, with a register's data inputs held to the same 25 ps setup
       margin as its output
     - hold -2.1 ps on 2 endpoints with 251 swaps, setup -14.3 ps and TNS
       -16.2 ps as before (run r31's figures)
   * - t35
     - on t34's swaps, without a global-route session: ``repair_design``
       (10% margins, scan enable's case analysis off), setup repair to 5
       ps, hold repair to 4 ps; new and changed cells legalized around the
       locked ones; wires taken off the 1,333 changed nets; in a second
       session a global route, which took only the 2,656 nets without wires
       and kept every other net's guides, then a detailed route from the
       kept wires
     - repair: 85 slew buffers in 54 nets, 13 setup buffers and 10 cells
       resized (setup +5.1 ps on the estimate), 1,225 hold buffers (at a
       4 ps margin; every endpoint was above 2 ps after 11 of them).
       Detailed route: full pin access (7 min 22 s), pass 0 4,926
       violations, pass 1 700, then stopped in pass 2 by ``DRT-1231``: pin
       ``u_resolver.gen_group[1].gen_position[0].skid_bits[36]$_DFF_P_/SE``
       has no access point. Its net, ``net11769`` with 76 pins, had kept
       its wires; run r25 stopped the same way on pins of untouched
       registers.

The register swaps rest on the kit's tables: a register and its RVT twin
share outline and pins, the clock pin differs by 0.02 fF (SDFHx1 at FF,
0.540 fF LVT and 0.520 fF RVT), far below a picosecond of leaf arrival,
and the RVT register's clock-to-output at FF is about 6 ps slower at the
lightest load in the table (28.8 against 34.6 ps).

Stage changes
-------------

- ``route-eco`` lets the hold swaps move a register (not a clock gate or
  latch) to its slower twin when its output and its data inputs keep the
  25 ps setup margin.
- ``route-patch`` (``flow/route_patch.tcl``, ``flow/route_patch_route.tcl``)
  is new and lies between ``route-eco`` and ``final``: the repair of trial
  t35 at a 2 ps hold margin, the global route of the nets without wires
  (the stage fails if the router takes another number of nets, or leaves
  overflow), and, because of ``DRT-1231``, the wires taken off every net
  and the whole block routed in detail along its guides, which are the
  global route stage's for every net that the repair did not change.

Run r32
-------

Run r32 copied run r31's build folder and ran ``make -k -j3 signoff
NUM_THREADS=12 SIGNOFF_ARGS=--record`` in a clone of commit ``9b05894``,
taken to ``4e633fb`` before ``route-patch`` and to ``3de82e9`` after the
patch's first session stopped on a variable named like a settings array.
The stamps up to ``route-detail`` matched, so ``route-eco`` was the first
stage redone; it is not a run from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Step
     - Run r32
     - Run r31
   * - ``route-eco``, extracted before the swaps
     - setup -44.9 ps, TNS -0.51 ns, hold -14.1 ps
     - same database
   * - ``route-eco``, after the swaps
     - setup -14.3 ps (TNS -16.2 ps), hold -2.1 ps; 1,913 swaps, 1,866 of
       them for hold in nine rounds
     - setup -14.3 ps, hold -8.9 ps; 1,458 cells slowed
   * - ``route-patch``, repair on the swap stage's SPEF
     - 73 slew pins to none: 83 buffers in 53 nets, one cell resized;
       setup +5.1 ps on the estimate with 13 buffers and 9 cells resized;
       7 hold buffers to +2.0 ps; 103 cells new, 3 of another outline, 192
       nets without wires
     - \-
   * - ``route-patch``, global route of the changed nets
     - 192 nets, no overflow, every other net's guides kept
     - \-
   * - ``route-patch``, detailed route of the whole block along its guides
     - clean after fourteen passes (67,890 / 19,829 / 17,455 / 1,881 / 609
       / 311 / 195 / 109 / 62 / 39 / 19 / 12 / 12 / 0), 2 h 8 min at
       twelve threads, 30.0 GB at its peak
     - clean after fourteen passes (67,243 / ... / 0), 1 h 40 min in the
       router, 27.4 GB
   * - ``route-patch``, extracted
     - setup -2.2 ps on one endpoint (``u_resolver.state_position[15]`` to
       ``stream_segment_low[0]``), hold -0.6 ps at FF on three resolver
       scan inputs (``skid_bits[16]`` of groups 3, 12 and 14), no pin over
       the slew or capacitance limit (scan enable's case analysis off)
     - \-
   * - own checks on the final database
     - ``slvt-share`` 4.27%
     - 4.26%

The swaps again
---------------

Trial t37 ran the swap stage's choice (``flow/route_eco.tcl`` of commit
``47f60a9``, two threads, timing only) on run r32's patched database and
the SPEF that the patch wrote: extracted setup -2.2 ps and hold -0.6 ps at
the start; the setup swaps took setup to +1.9 ps, and four hold rounds
slowed 190 cells for hold +2.0 ps, with 191 swaps in all (SS and FF loaded,
TT not). Commit ``09ae765`` makes that the ``route-trim`` stage ahead of
fill.
