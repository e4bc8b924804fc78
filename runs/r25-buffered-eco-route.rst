Run r25: detailed route of the buffered routed repair
====================================================

Run r24 left the buffered repair of run r22's routed database saved before
its detailed route (``buffered-placed.odb``: 541 repair buffers, hold
buffers, 1,634 cells new or changed, wires taken off 1,560 nets and 1,516
nets new), because both of its routes were stopped for memory beside run
r22's sign-off command (``runs/r24-buffered-eco.rst``). Run r25 routes that
database with the machine to itself, at twelve threads, from a trial script
on branch ``eco`` (not on main). Before routing, the script set the clock
trunk's non-default rule on M6 and M7 to three times the minimum width (96
nm for 64 nm, since the kit's deck forbids an even multiple, M6.W.3 and
M7.W.3) and took the wires off the rule's 321 nets, so that the router drew
them again at that width.

Result
------

.. list-table::
   :header-rows: 1

   * - Step
     - Run r25, buffered repair, changed and trunk nets without wires
     - Run r22, full detailed route of the same block
   * - pin access
     - 3 min 28 s (41 min 16 s of CPU)
     - 3 min 34 s (42 min 25 s of CPU)
   * - pass 0
     - 8 min 27 s, 16,532 violations, peak 27.7 GB
     - 14 min 46 s, 47,975 violations, peak 26.1 GB
   * - pass 1
     - 7 min 30 s, 1,241 violations, peak 27.9 GB
     - 16 min 12 s, 15,050 violations
   * - pass 2
     - stopped 1 min 7 s in by ``DRT-1231``: pins
       ``u_decoder.second_data[334]$_DFF_P_/D`` and
       ``dp_data[120]$_DFF_P_/SI`` have no access point
     - 10 min 47 s, 14,246 violations; clean after seven passes, 54 min

Cause
-----

Neither register was changed by the repair. The router works the whole
block in each pass and rips up wires next to its violations, here next to
the new and moved cells. The likely cause, which was not traced further
here, is that the pins of a net that kept its wires got no access point in
the set-up, so that such a net, once ripped up, cannot be routed again. With the machine to itself the
router did keep to the time of a partial route in its first two passes
(16 minutes, against 31 for the full route's), and its memory stayed at the
full route's level (27.9 GB against 27.5 GB).

Fix
---

The flow's ``route-buffer`` stage (``flow/route_buffer.tcl``) takes the
wires off every net after the incremental global route has given the new
and changed nets their guides, and routes the whole block along the guides.
Every net of run r24's saved database had guides (145,116 nets with two
pins or more; 142,039 with wires), so the full route needs no new global
route. This costs the time of the ``route-detail`` stage. The stage is
first run in run r26 (``runs/r26-buffered-repair.rst``).
