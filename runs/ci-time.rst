CI time
=======

CI runs the test command, ``make ci``, through ``.ci/run`` on a clean
checkout. It runs the sign-off command's function checks (lock, design,
bench, coverage and mutants), the flow through global placement with its
checks of constraints, macros, supplies and the floorplan, the early
sign-off on the placed database, the four-state reset check on RTL and the
synthesized netlist, and each own check on its bad input. The
specification aims CI at 20 minutes.

Each trial below ran on a fresh clone of the commit that it names, in a
folder of its own, with an empty ``HOME``::

    env -i PATH=$PATH FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT HOME=$(mktemp -d) CI=true bash .ci/run

Every line of its output was stamped with the seconds since the start. The
machine was shared with other work throughout, at a load average of 11 to
20 on its 15 cores, so each figure is one run under that load. Every trial
passed.

Where the time went
-------------------

The trial of commit ``d9951c0`` ran every part in turn and took 1,814 s
(30.2 minutes). The function checks ran at the command's own default core
count, with up to five of its processes seen at once, and every OpenROAD
stage and the early sign-off at four.

The parts share little. The function checks need only the RTL and the
bench, and nothing of the flow waits for them. The flow is one chain from
synthesis to global placement, of which synthesis (270 s), the power grid
(177 s) and global placement (235 s) take most. Four parts then read the
placed database and nothing else: the early sign-off (271 s), the flow
check in its two modes (82 and 65 s), the flow check on its two bad
constraint files (92 s) and the floorplan check (7 s). The four-state run
on the netlist (57 s) needs only the synthesized netlist, and the other
checks on bad inputs take 24 s together. No part was done twice: synthesis
ran once, and the sign-off command reads the RTL for its function checks
only.

Fix
---

``make ci`` now runs its parts under ``make -j $(CI_JOBS)``. With
``CI_JOBS`` at 2, which ``.ci/run`` sets, there are two lanes. One runs the
function checks and then the checks on bad inputs, while the other runs the
flow's chain. Once the database is placed, the early sign-off runs in one
lane and the other checks of the placed database, with the four-state run
on the netlist, run in turn in the other. The early sign-off also waits for
the function checks. ``.ci/run`` shares four cores out: three for the
function checks (``FUNCTION_CORES``) beside one for each flow stage
(``NUM_THREADS=1``), then three for the early sign-off (``EARLY_CORES``)
beside one for the other checks. Every check still runs, on the same
inputs, and global placement took as long at one thread as at four.
``make ci`` alone keeps ``CI_JOBS`` at 1 and runs the parts in turn.

Two earlier versions were tried on the way. With every part in one list
under ``make -j2`` (commit ``565ac49``), make ran the checks on bad inputs
and the four-state run on the netlist in the flow's lane, between synthesis
and the floorplan, which held the chain up by 92 s. With those moved
(commit ``e80d0be``), make started the other checks of the placed database
in both lanes first, and the early sign-off, the longest part, only about
three minutes after placement.

Before and after
----------------

Times are in seconds, from the stamps of each trial's log. In the
parallel trials a part's time runs from the end of the part before it in
its lane.

.. list-table::
   :header-rows: 1

   * - Part
     - ``d9951c0``, in turn
     - ``565ac49``
     - ``e80d0be``
     - ``3d24b41``, two lanes
   * - function checks
     - 476 (default cores)
     - 892 (3 cores)
     - 722 (3 cores)
     - 723 (3 cores)
   * - synthesis
     - 270
     - 364
     - 261
     - 258
   * - floorplan, scan flip-flops, power grid
     - 233
     - 272, after 92 of other checks
     - 233
     - 225
   * - global placement
     - 235 (4 threads)
     - 233 (1 thread)
     - 252 (1 thread)
     - 241 (1 thread)
   * - early sign-off
     - 271 (4 cores)
     - 417 (3 cores)
     - 359 (3 cores), started 3 minutes after placement
     - 337 (3 cores), started 19 s after placement
   * - total
     - 1,814
     - 1,385
     - 1,286
     - 1,082

The last version (commit ``3d24b41``) took 1,082 s (18.0 minutes), under
the 20 minutes aimed at, on four cores. The flow's chain was done at 726 s
and the function checks at 723 s. The checks on bad inputs followed in
their lane until 745 s, and the early sign-off then ran to the end at
1,082 s, beside the other checks of the placed database and the four-state
run on the netlist, which ended at 1,046 s. Every check line, every
verdict of the checks on bad inputs and every line of the sign-off
command's verdicts in its log equals that of the trial of ``d9951c0``,
apart from the seconds.

Open
----

- Each version ran once, under the other work on the machine. The three
  parallel trials differ by up to 170 s in the function checks alone, so
  the 18.0 minutes may not hold under a heavier load.
- On the critical path are now the flow's chain (726 s) and the early
  sign-off (337 s). With more cores the function checks and the early
  sign-off get shorter, but the chain of single-threaded stages does not.
- The README still gives 36 to 45 minutes for ``make ci``.
