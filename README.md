# Fetlar-QFP

Fetlar-QFP is a QUIC frame parser and dispatcher for one 200 Gb/s port of a
DPU receive pipeline. It takes decrypted packet payload as 32-byte beats,
finds up to three frame starts a cycle with a position decoder and a boundary
resolver, and sorts the frames into six queues held in nine SRAM macros:
stream and datagram descriptors and payload, ACK entries and control entries.
It also carries the host transmit bus through two register stages and sits on
the chip's register ring. It is built flat on ASAP7 at 1.0 GHz with our own
Yosys and OpenROAD flow.

**Status: not signed off.** Release 1.0 is commit 7584ec4 and its run
r22, a `make signoff` from a clean checkout at twelve threads
(`runs/r22-release.rst`): SIGNOFF FAIL. Setup misses by 87.5 ps at SS on
39 of 53,786 endpoints (TNS -1.08 ns; run r14: 154.7 ps on 24, r10: 270.5
ps on 1,564), hold by 6.1 ps at FF on 32 endpoints in both modes, 2,122
pins are over the slew limit at SS and 5 to 7 over the capacitance limit.
DRC finds one rule beyond those that stock blocks break: two M6.W.3 markers
at the ends of a short piece of the clock trunk, whose non-default rule
makes M6 twice its minimum width. The detailed route ended clean in seven
passes (49 minutes), and LVS, the clock checks, IR drop, the logic checks,
bench, coverage and mutants pass. Of the project's own checks,
`clock-check` (port registers within 26.2 ps of the mean at SS, 25.5 ps at
FF), `scan-shift`, `slvt-share`, `fourstate` and the floorplan check pass;
`rc-correlation` (71.1% of nets within 10%, total -1.06%) and
`stage-margins` (17.5%, 41.9% and 71.3% held) fail.
The command's verdict: 24 checks passed; failed: drc; open: slack,
electrical. It took 72 minutes at `-j 12`, and the whole run 4 hours 49
minutes from an empty build folder.

Three attempts on the slew and hold misses are recorded. A repair on the
global route's wires reran the global router for every repeater (run r19).
A repair after the tree on signal wires scaled by 1.5 took the first global
route from 2,907 pins over the slew limit (run r14) to 693, and from -174.8
ps, TNS -1.89 ns, to -142.3 ps, TNS -0.33 ns, and the end of the global
route from -142.1 to -50.2 ps with 110 pins over the slew limit (run r23
against run r22, `runs/r20-scaled-repair.rst`; r23 ran at three threads and
was not routed in detail). It is not yet on main, since taking it there
redoes every stage from the repair after the tree. A buffered repair on the
routed design brought the estimate to +0.6 ps and 313 slew pins, but its
detailed router took the whole block through pin access and track
assignment and passed 18.9 GB in its first pass; both tries were stopped for
memory beside the release run, so whether it converges is not known (run
r24, `runs/r24-buffered-eco.rst`). Each miss
stands in `signoff/pending` with its latest figure. Only SIGNOFF PASS from
`signoff` signs the block off.

![Cells, macros and signal wires of run r22's final database](runs/r22-final.png)

## Targets and results

| Target (from the specification) | Limit | Result | Run |
|---|---|---|---|
| Sustained workload | at least 200 Gb/s | 214.5 Gb/s | bench `workload`, r22 sign-off (`runs/signoff.csv`) |
| Latency without contention | at most 16 cycles | 16 cycles | bench `latency`, r22 sign-off |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 16 of 16 bench items pass; 99.9% lines, 99.6% branches; 93.3% of mutants and 95.0% in control logic caught, three survivors argued below | r22 sign-off |
| Size | about 50,000 placed cells (planned ceiling 100,000; sign-off allows 150,000 after synthesis) | 118,215 cells after synthesis (sign-off `size`), 136,046 placed, 147,800 after the clock tree and its repair, 149,272 at global route | r22 |
| Main clock, setup | 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV and 30 ps uncertainty | open. Sign-off: -87.5 ps at SS, 39 of 53,786 endpoints, TNS -1.08 ns (r22; r14: -154.7 ps on 24, r10: -270.5 ps on 1,564). Global route: -142.1 ps (r22); -24.9 ps after the repair on scaled wires (trial r23) | r22, r23 |
| Main clock, hold | at FF, 8 ps uncertainty | open. Sign-off: -6.1 ps at FF, 32 endpoints, in both modes (r22; r14: -5.2 ps on 37, r10: -81.6 ps on 7,178) | r22 |
| Slew and capacitance | as locked: 320 ps and 23.04 fF | open: 2,122 pins over the slew limit at SS (worst 596.5 ps), 374 at TT, 346 at FF (worst the resolver clock gates' SE pins, 517.0 ps); 5 to 7 pins over capacitance (worst 30.2 fF) (sign-off `electrical`) | r22 |
| Clock at port registers | within 50 ps of the mean arrival at every corner | sign-off `clocks` passes; `clock-check`: 26.2 ps at SS and 25.5 ps at FF, skew 71.2 ps at SS (r10: 66.1 and 69.2 ps) | r22 |
| Clock pin slew | at most 60 ps at TT | sign-off `clocks` passes (r10: 159.7 ps) | r22 |
| Outline | about 1.25:1, 46% at start; die area at most 66,002 um2 | die 286.578 x 230.310 um (66,002 um2), core 282.258 x 225.990 um (1.249), 46.0% at start | r12 |
| Port budgets, exceptions, constrained endpoints | as locked | sign-off `sdc`, `constrained` and `exceptions` pass | r22 |
| Signals on M2 to M7, M8 and M9 for power | | routing passes; DRC open. Run r22: global route without overflow; detailed route clean after seven passes (49 min at twelve threads, 27.5 GB); the command's `routing` and `lvs` pass; `drc` finds two M6.W.3 markers on a clock trunk piece at twice M6's minimum width, beyond the 14 rules that stock blocks break | r22 |
| SLVT share | at most 28% of cells | 4.19% of the final database's placed cells (`slvt-share`) | r22 |
| Scan chains | at most 400 flip-flops, 100 MHz shift | 70 chains, none over 400 flip-flops (floorplan check); `scan-shift` flushes every chain of the final netlist (26,163 bits, pass) | r22 |
| Static IR drop | within 3% per rail | VDD 1.84%, VSS 2.74% (sign-off `ir`) | r22 |
| RC correlation | 10% on 90% of nets over 20 um, 5% in total | open: 71.1% of 23,469 nets within 10%, total -1.06%, with the global-route estimate scaled by the track fill along each route; 70.4% on r14's, 71.1% on r12's and 73.2% on r10's | r22, `r12-rc-estimate.rst` |
| Logic checks of signoff | size, structure, equivalence, gate-level simulation, crossings, RTL match | all pass on r22's final netlist | r22 |
| Stage margins | at most 80 ps, no more optimistic than extracted slack on 95% of the 1,000 worst endpoints | open: 40, 40 and 20 ps held on 17.5%, 41.9% and 71.3% of r22's endpoints against its extracted slack | r22 |

The design is flat, so flat timing across a hierarchy does not apply.

## Release 1.0

Release 1.0 is commit 7584ec4, built by run r22 (`make -k -j3 signoff
NUM_THREADS=12 SIGNOFF_ARGS=--record` in a fresh clone with an empty build
folder). Later commits change documents and run records only. The level is
not signed off, so `signoff run --release` was not run; the release is the
run's final database, GDS and views, with every miss in `signoff/pending`.
The views build, and `make views-read` read all nine back on run r22's
views: the abstract and each corner's timing model in a top of two blocks,
and the netlist with each mode's constraints and each corner's SPEF in sta.

## RTL freeze

The RTL of commit 9d47046 is frozen. It is the RTL of run r07 (commit
bcb819d) with 70 scan ports in place of 60, because the stitch on that run's
placed database built chains of up to 420 flip-flops. Synthesis since commit
c5b0e6c keeps the RTL's register names.

One change followed, with run r10's setup record as its reason: commit
107a90a gives two high-fanout enables register copies kept through
synthesis, because placement repair had driven them through chains of
buffers. The input stage's `load_word` is now 18 copies, one for every two
bytes of `in_data` and two for the packet fields, and each resolver group's
`skid_select` is six copies, one for each third of a position's record. No
copy drives more than 40 loads, against 590 and about 230 before, and the
function is unchanged (rows 17 and 18 of the design review). Synthesis gives
118,224 cells with 24,937 flip-flops (run r12), against 117,812 (run r10).
The outline is fixed as numbers since then (core 282.258 x 225.990 um, die
286.578 x 230.310 um), derived in the plan. A later RTL change needs a reason
from a report, a review or a failing test.

## Mutants that survive

Three mutants of signoff's default draw survive the bench, and each is
argued here. The mutant check passes with them.

- A look-ahead bit held at 1 (`u_lookahead.held_reach[5]`). It only matters
  for a byte past the packet end, where it decides between two outcomes that
  both write error 0x07 with the same entry, so no defined behaviour changes.
- The counters' snapshot held open one cycle longer (`~capture_high` stuck at
  1 in `u_counters.capture`). The snapshot then takes the low half one `clk`
  edge later and the high half with its carry one edge after that, which is
  still one edge's value of the counter. The interface specification leaves
  the snapshot edge free between the request and the acknowledge, and the
  acknowledge does not move.
- The resolver's finish held at 1 where it selects the next data start
  (`u_resolver.finish`). The changed value is written only on a held beat, in
  the cycle that also clears the carried frame's queue, and every path that
  sets that queue again also writes the data start, so the value is never
  read.

## Known weaknesses

- The reference model is checked only by the directed cases, with their stated
  intents, and by agreement with the separately written RTL.
- The stall counters are compared exactly only while no queue has held a word
  back since the last reset. That covers 17 of the 23 counter reads in the
  twelve bench runs, and the read in `descriptor_rate`. The interface
  specification leaves open when a queue that holds words back loses and
  regains room. At the other six reads (`backpressure`, the last two of
  `ring`, and the three `random` runs), the bench therefore checks only lower
  bounds and a nonzero full-queue count.
- The issue rules for the two payload queues were written into the interface
  specification after RTL freeze, from what the frozen block does. For those
  rules, the bench holds the RTL to its own behaviour.
- The `descriptor_rate` run is an extra bench in the sign-off configuration,
  because design.json holds the twelve runs that signoff allows. signoff runs
  it for coverage and mutants only, not in its bench check or at a release.
- The entry and payload queues repeat their output-buffer logic.
- More clock-gating checks face setup than before: each of the 2,363 gate
  copies of the rebuilt tree is an endpoint of its own, and every enable
  passes one or two enable buffers. The enables that come from a queue's
  `q_*_ready` input with its 450 ps budget missed by up to 81.8 ps after the
  tree; the repair after the tree closed them on placement parasitics (run
  r12), and whether they hold when extracted is not yet known.
- The tree's trunk carries double width and spacing on M6 and M7 only, and
  the global router takes it on M4 and M5 (run r12), so the trunk is not yet
  held to M6 and M7.
- Port registers are brought near the mean before the scan stitch, which
  then makes 140 more registers chain heads and tails; those are not checked
  again (the worst, -27.6 ps at SS on run r12's tree).
- The `rtl` check's proof leaves 227 of 78,641 compare points, all in the
  decoder (`u_decoder.second_end`), to 20,000 random cycles (run r10).
- The repair on the routed design (`route-eco`) swaps cells between their
  threshold-voltage twins only. Misses that need a buffer, such as run
  r22's slew misses and its hold misses on scan links between tree leaves,
  stay to sign-off. A buffered trial's detailed route took the whole block
  up again (run r24).
- The repair after the tree sees the placement estimate, on which 85 pins
  are over the slew limit where the global route puts about 2,000 to 2,900
  over it. Repairing on wires scaled by 1.5 helped (run r23), but the factor
  is a trial value, not fitted, and the flow on main does not use it.
- The global route still sends a few repaired resolver nets on detours
  (-142.1 ps on run r22, -172.5 ps on runs r15 and r16), and a second full
  route that kept them short in a test (-1.2 ps) is not understood.
- The clock trunk's non-default rule sets M6 at twice its minimum width,
  which the kit's deck forbids on short vertical-width pieces (M6.W.3, two
  markers in run r22).
- RC correlation: the track-fill estimate gives 70% to 73% of nets within
  10% on runs r10, r12 and r14, against the specification's 90%. A gcell's
  fill cannot tell bundled wires from spread ones, and the form of the
  estimate was chosen by comparing variants on runs r10 and r12.
- The global-route stage's repair rounds still see the unit RC estimate; the
  track-fill estimate times only the stage's final routes.
- The placed figures of run r07 come from the placement stage of commit
  bcb819d and its repair after legalization run in a second session, which
  the stage of commit dcd945d now does in one.

## Using it

You need the tools of this machine on the PATH: `signoff`, `yosys` (with
`read_slang`), `openroad`, `sta`, `verilator`, `iverilog` and `klayout`, and
ASAP7 as installed in `$FLOW_HOME/platforms/asap7`. `build/` holds every
result and is rebuilt from the committed files.

The test command, which CI runs, is:

    make ci

It runs signoff's lock, design, bench, coverage and mutant checks, the flow
through global placement with its checks of constraints, macros, supplies and
the floorplan, `signoff run --early` on the placed database, the four-state
reset check on RTL and netlist, and each own check on its bad input, which
must fail. `.ci/run` runs it in two lanes on four cores (`make ci CI_JOBS=2
NUM_THREADS=1 FUNCTION_CORES=3 EARLY_CORES=3`): 1,082 s on this machine,
against 1,814 s in turn (`runs/ci-time.rst`). Plain `make ci` runs the
parts in turn.

`make signoff` builds every stage from synthesis to the GDS and the hand-off
views, runs `signoff run signoff/fetlar_qfp.toml` on the build folder, and
the project's own checks: `scan-shift`, `slvt-share`, `clock-check`,
`rc-correlation`, `stage-margins`, `fourstate` and the floorplan check on the
final database. `make -k -j3 signoff` runs the views, the command and the
own checks side by side once the GDS is written, and each part runs even
when another fails. From an empty build folder it took 4 hours 49 minutes
on this machine at twelve threads (run r22: `make -k -j3 signoff
NUM_THREADS=12`, with the detailed route run to convergence), so start it
early and in a build folder of its own (`RUN=name`). `SIGNOFF_ARGS=--record` also
writes `runs/signoff.csv`.

Other targets, one a stage, each redone only when the content of its inputs
changes: `make synth`, `floorplan`, `scan`, `pdn`, `place-global`, `place`,
`cts-tree`, `stitch`, `cts`, `route-global`, `route-detail`, `route-eco`,
`final`, `gds` and `views`. `cts-tree` builds the clock tree and brings the port
registers' clocks to the mean arrival, the scan chains are then stitched
leaf by leaf of the tree, and `cts` repairs timing.
`make picture PICTURE_DB=...` draws a database's cells, macros and signal
wires into the build folder; the pictures under `runs/` are copies. `RUN=name`
picks the build folder and `NUM_THREADS` the thread count (4 by default; runs
repeat exactly at a fixed count). `DRC_ITERATIONS=N` in the environment
bounds the detailed router's passes (counted from 0) for a first look.

Timing repair after the clock tree and at global route runs to the end, and
a hold repair that runs out of its buffer budget fails its stage with the
database kept (`cts-failed.odb`, `global-failed.odb`). `make route-eco`
repairs setup and hold on the extracted routed design by threshold-voltage
swaps, which keep every wire, ahead of fill. `make views` writes the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per
corner, SDC per mode) and `make views-read` reads them back in a two-block
top and in `sta`. A stage's stamp counts the settings of the arrays that its
own scripts read, so a clock tree setting does not redo synthesis.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; top `fetlar_qfp` |
| `models/` | simulation models of the SRAM macros and the clock gate |
| `tb/`, `tests/` | testbench, reference model, directed cases, own checks |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | technology set-up, synthesis and physical design stages |
| `scripts/` | the flow's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface specification and design review |
| `runs/` | run table, run records and layout pictures |

## Documents

- `doc/plan.rst`: the specification's plan: units, budgets, floorplan and clocking.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/design_review.rst`: the review of the plan and of later changes, and the tests that cover it.
- `doc/integration.rst`: what chip integration needs to place, connect, time and test the block.
- `doc/flow.rst`: the flow as a later block on this kit would reuse it.
- `runs/runs.rst`: the run table.
