# Fetlar-QFP

Fetlar-QFP is a QUIC frame parser and dispatcher for one 200 Gb/s port of a
DPU receive pipeline. It takes decrypted packet payload as 32-byte beats,
finds up to three frame starts a cycle with a position decoder and a boundary
resolver, and sorts the frames into six queues held in nine SRAM macros:
stream and datagram descriptors and payload, ACK entries and control entries.
It also carries the host transmit bus through two register stages and sits on
the chip's register ring. It is built flat on ASAP7 at 1.0 GHz with our own
Yosys and OpenROAD flow.

**Status: not signed off.** The last whole sign-off is run r10 (commit
abe5eb9), which built the frozen RTL from an empty build folder to the GDS
and the hand-off views and ran `signoff` and the project's own checks on the
routed database: SIGNOFF FAIL, with setup -270.5 ps at SS, hold -81.6 ps at
FF, 20,742 routing violations after a detailed route bounded to two passes,
966 shorts, 2,603 slew misses, port registers up to 69.2 ps from the mean,
and RC correlation and stage margins missed. The logic checks, the bench,
coverage and mutants, placement, macros, grid, power, IR drop, corners,
parasitics, the scan flush and the SLVT share passed.

Since then the clock tree has been rebuilt from the register mass, the two
high-fanout enables have register copies, repairs run to the end, the scan
ports and shift-mode crossings are constrained by clock, unit RC is derived
from the kit, the grid's via stacks sit on the routing tracks and pin-dense
cells are padded. Run r12 took this flow (commit 688984e on the tree of
commit 3b693d5) from an empty build folder to global route: the tree held
its design figures on the estimates, and after the tree and its repair setup was +20.3 ps
and hold +0.2 ps with placement parasitics (8,258 hold buffers against
r10's 14,061). Global route ended without overflow but at -228.2 ps, because
the incremental reroute after hold repair lengthened a few nets that the
repair had already fixed; a second repair round on that database brought it
to +20.4 ps, and the flow now repairs in two rounds (`runs/r12-routed.rst`).
Detailed routing of r12's global route, run to its end to measure
routability, ended clean after nine passes in 1 hour 50 minutes at six
threads (68,562 and 18,216 violations after the first two passes, against
r10's 74,701 and 20,742). Extracted, its tree has port registers within
27.5 ps of the mean at SS and 24.8 ps at FF (r10: 66.1 and 69.2) and a skew
of 76.8 ps at SS (r10: 127.4); its data paths were not timed.
Run r13 (commit d7cfeb2), with the final grid and the tree's review fixes,
brought port registers within 19.5 and 18.1 ps on the routed clock
estimate and met setup (+22.2 ps) and hold (+3.1 ps) after the tree, but its
global route stopped with congestion in the reroute after the first repair
round, so the second round was not tried there (`runs/r13-global-route.rst`).
No run of the new flow has yet been repaired on its routed wires, had its
data paths timed on extracted wires, or been signed off. Each miss stands in `signoff/pending` with its latest
figure. Only SIGNOFF PASS from `signoff` signs the block off.

![Cells, macros and signal wires of run r10's final database](runs/r10-final.png)

## Targets and results

| Target (from the specification) | Limit | Result | Run |
|---|---|---|---|
| Sustained workload | at least 200 Gb/s | 214.5 Gb/s | bench `workload`, `signoff run --only ...,bench,...` at commit a0f52ad |
| Latency without contention | at most 16 cycles | 16 cycles | bench `latency`, same run |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs pass; 99.9% lines, 99.6% branches; 28 of 30 mutants and 19 of 20 in control logic caught | same run |
| Size | about 50,000 placed cells (planned ceiling 100,000; sign-off allows 150,000 after synthesis) | 118,224 cells after synthesis, 136,069 placed, 148,198 after the clock tree and its repair (8,258 hold buffers), 149,029 at global route | r12 |
| Main clock, setup | 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV and 30 ps uncertainty | open. Sign-off: -270.5 ps at SS, 1,564 endpoints (r10). Run r12: placed +29.2 ps (40 ps margin); after the tree and its repair +20.3 ps; global route -228.2 ps, TNS -3.2 ns | r10, r12 |
| Main clock, hold | at FF, 8 ps uncertainty | open. Sign-off: -81.6 ps at FF, 7,178 endpoints and 286 output ports (r10). Run r12: +0.2 ps after the tree and its repair, -1.0 ps at global route. Shift mode: -81.4 ps on r10's database with the new constraints, the functional miss (was -520.7 ps) | r10, r12, `r10-shift-constraints.rst` |
| Slew and capacitance | as locked: 320 ps and 23.04 fF | open: 2,603 pins over the slew limit at SS, 61 at FF; 7 to 9 pins over capacitance (sign-off `electrical`); the routed repair stage that follows from it has not yet run | r10 |
| Clock at port registers | within 50 ps of the mean arrival at every corner | open at sign-off (66.1 ps at SS, 69.2 ps at FF, r10). Rebuilt tree, extracted on r12's detailed route: 27.5 ps at SS and 24.8 ps at FF (`clock-check` passes at both; TT not run); 19.5 and 18.1 ps on the routed clock estimate with the stage's 20 ps aim (r13) | r10, r12, r13 |
| Clock pin slew | at most 60 ps at TT | open: 159.7 ps (r10, extracted). Rebuilt tree: 46.3 ps with placement parasitics, none over 60 (r12) | r10, r12 |
| Outline | about 1.25:1, 46% at start; die area at most 66,002 um2 | die 286.578 x 230.310 um (66,002 um2), core 282.258 x 225.990 um (1.249), 46.0% at start | r12 |
| Port budgets, exceptions, constrained endpoints | as locked | sign-off `sdc`, `constrained` and `exceptions` on r10's database with the new constraints: see `runs/r10-shift-constraints.rst` | r10 |
| Signals on M2 to M7, M8 and M9 for power | | open. Run r10: detailed route bounded to two passes left 20,742 violations, 966 shorts in the GDS (a router wire through the rail via stacks joins VDD to VSS). Run r12: global route without overflow (35.81% of the resources); detailed route clean after nine passes, 0 antenna violations; no GDS, DRC or LVS yet | r10, r12 |
| SLVT share | at most 28% of cells | 1.82% of the final database's cells (r10); 4.0% at global route (r12) | r10, r12 |
| Scan chains | at most 400 flip-flops, 100 MHz shift | 70 chains of 79 to 361 flip-flops (r12); `scan-shift` flushes every chain of r12's repaired tree (26,163 bits, pass) | r12 |
| Static IR drop | within 3% per rail | VDD 1.83%, VSS 2.87% (sign-off `ir`, r10); not yet measured on the new grid | r10 |
| RC correlation | 10% on 90% of nets over 20 um, 5% in total | open: 71.1% of 23,439 nets within 10%, total -0.95%, on r12's routed database with the global-route estimate scaled by the track fill along each route (47.8% and +2.55% with unit RC per layer); 73.2% of 24,282 and -1.04% on r10's | r12, r10, `r12-rc-estimate.rst` |
| Logic checks of signoff | size, structure, equivalence, gate-level simulation, crossings, RTL match | all pass on r10's final netlist; the RTL match rests on random cycles for 227 of 78,641 compare points | r10 |
| Stage margins | at most 80 ps, no more optimistic than extracted slack on 95% of the 1,000 worst endpoints | open: 40, 40 and 20 ps held on 0%, 10.9% and 39.2% of r10's endpoints with the derived unit RC (0%, 9.0% and 30.4% with the kit's) | r10 |

The design is flat, so flat timing across a hierarchy does not apply.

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
- Detailed routing has been run to its end only on run r12, whose global
  route missed setup by 228.2 ps, so no routed database of the new flow has
  yet been timed.
- The repair stage on the routed design (`route-eco`) has not yet run on any
  design.
- RC correlation: with unit RC per layer derived from the kit, run r10's
  routed database gives 48.9% of nets within 10% against the specification's
  90%. Most of the remaining error is in coupling to neighbours, which a
  capacitance per unit length cannot follow, and the track fill of the
  calibration layout was set on run r10.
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
when another fails. From an empty build folder it took 3 hours 55 minutes
on this machine (run r10: ten threads to global route, fourteen for
detailed routing bounded with `DRC_ITERATIONS=1`, then `NUM_THREADS=4 make
-k -j3 signoff SIGNOFF_ARGS="--record -j 10"`), so start it early and in a
build folder of its own (`RUN=name`). `SIGNOFF_ARGS=--record` also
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
repairs slew, capacitance, setup and hold on the extracted routed design and
routes only the changed nets again, ahead of fill. `make views` writes the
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
