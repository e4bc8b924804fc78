Run r18: the routed repair's database saved before extraction
==============================================================

Run r18 took run r14's detailed route (``route/detail.odb``) and its list
of 535 threshold-voltage swaps (``route/eco_swaps.txt``), and made the
swaps, fill, final database and GDS again with the routed repair's second
session of commit ``87d40b2``, which writes its database before it extracts.
It then ran the sign-off command's ``routing``, ``drc`` and ``lvs`` groups
on that GDS and database (``signoff run --only routing,drc,lvs`` with a
folder of its own, four cores). Nothing else changed: the detailed route,
the swaps and the fill are run r14's.

Cause
-----

Run r14's sign-off failed ``routing`` (corner spacing on M2 to M7, 17,548
markers on M3), ``drc`` (V1.M2.EN.2 40,648 and five more rules) and ``lvs``
(21 M2 shapes of the database missing from the GDS), though the router had
ended its tenth pass without a violation. The router's checker
(``drt::check_drc``) was run on one window of 5.4 by 30 um
((39.631, 15.0) to (45.0, 45.0) um) of each database along the way:

.. list-table::
   :header-rows: 1

   * - Database
     - Markers in the window
   * - ``route/detail.odb`` (detailed route)
     - 0
   * - ``route/eco.odb`` (routed repair, saved after extraction)
     - 28,851: 10,000 shorts and 10,000 rect-only (both at the checker's
       cap), 4,327 minimum area, 1,687 metal spacing, 1,302 end-of-line
       keep-out, 983 end-of-line spacing, 337 corner spacing, 214 enclosure
   * - detailed route with the 535 swaps only, saved
     - 0
   * - detailed route extracted (``extract_parasitics`` with the kit's
       rules), saved
     - 28,851, the same as the repair's database
   * - run r18's final database
     - 0

Extraction rewrites the encoding of every wire in the database that it
reads (net ``net4057`` held 207 wire entries before and 40 after), and a
database saved after it no longer holds the router's shapes. The swaps
change no wire. The routed repair's second session extracted to time its
result and saved the database after that.

Fix
---

``flow/route_eco_apply.tcl`` writes ``route/eco.odb`` straight after the
swaps and the check that every net keeps its wires, and extracts only
afterwards, for the stage's timing report and SPEF. No other stage saves a
database after extraction.

Result
------

.. list-table::
   :header-rows: 1

   * - Group
     - Run r14
     - Run r18
   * - routing
     - corner spacing M2 2,929, M3 17,548, M4 7,988, M5 1,342, M6 44, M7 10;
       end-of-line keep-out, end-of-line and metal spacing on M2 to M4
     - every item passes: 0 violations, 0 shorts, 0 of 143,732 nets open,
       nothing outside the die or above M7 (1,171 s)
   * - drc (140 of 696 windows)
     - V1.M2.EN.2 40,648, M3.S.6 5,403, M2.S.6 1,209, V1.S.3 44, M4.S.2 8,
       M2.S.2 2; 21 M2 shapes missing from the GDS
     - every item passes: 258 rules ran; no shape missing, no cell
       differing; 96,057 markers in 14 rules that stock blocks break too,
       which the command does not judge (2,046 s)
   * - lvs
     - 21 M2 shapes missing from the GDS
     - every item passes: no open of 143,734 nets, no short, every port
       labelled, every n-well tapped (303 s)

Each group failed only on its pending row, which no longer had anything
under it, and the rows for ``routing``, ``drc`` and ``lvs`` were removed. The
command ran only these three groups, so run r18 is not a sign-off: its
timing is run r14's, whose routed repair made the same swaps.
