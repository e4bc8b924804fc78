Run r19: slew and capacitance repair on the global route's wires
================================================================

Run r14's sign-off left 2,265 pins over the slew limit at SS and 9 to 11
over the capacitance limit (``runs/r14-routed.rst``), while the repair after
the tree, on the placement estimate, had found 85 pins over the slew limit.
On run r14's global-route database with global-route parasitics, 2,907 pins
were over the slew limit and 11 over the capacitance limit. Run r19 tried
the repair where those wires are first seen.

Change
------

Commit ``76d72cd`` ran ``repair_design`` on the first full global route's
wires, outside an incremental session (the stage had left it out since run
r08, whose incremental session had not ended it after 35 minutes). The same
commit raised the stage's hold margin from 5 to 10 ps and its setup margin
from 20 to 45 ps, and counted slew and capacitance misses at each step.
Run r19 took the global-route stage from the tree database of the
clean-checkout run r17 at four threads.

Result
------

``repair_design`` had not ended 14 minutes in, and no line of its own had
been written. A stack read with ``gdb`` on the running process showed
``est::EstimateParasitics::ensureWireParasitic`` calling
``GlobalRouter::updateDirtyRoutes`` and FastRoute: once global-route
parasitics are in use, every repeater that the repair inserts makes the
router route its nets again, also outside an incremental session. The run
was stopped.

The stage's first count of the pins over the limits called
``sta::max_fanout_violation_count`` as well, which crashed the session with
signal 11 inside ``sta::CheckFanouts``; the counts now use only the slew
and capacitance counters.

Decision
--------

Commit ``5077cd9`` took the change back, so that the global-route stage is
again that of run r14. Slew and capacitance are to be repaired before the
global route, on wires that are estimated nearer to the routed ones: run
r20 tests a repair after the tree on signal wires whose unit RC is scaled
up (``runs/r20-scaled-repair.rst``).
