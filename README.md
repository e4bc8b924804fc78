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
r22 (`runs/r22-release.rst`), a `make signoff` from a clean checkout:
SIGNOFF FAIL with drc, slack and electrical open.

The RTL on main mends three faults that the block had at its ports: idle
input cycles held behind a stalled beat (every stage ahead of the resolver
now closes up empty slots), a first configuration load after `rst_n` that
could begin before the release, and a `clk` reset shorter than a `ring_clk`
period that a snapshot could miss (a held reset status with its own
handshake now reports every `clk` reset to the ring node). The testbench's
`latency`, `reset` and `ring` runs check each of them; those checks fail on
the RTL before the mends (commit 91f5cd8) and pass now. Each domain also
synchronizes the other's reset pin: the ring node acknowledges the reset
status only once it sees `rst_n` high, and the `clk` side takes the
acknowledge as low while it sees `ring_rst_n` low, so that the handshake
settles in a four-state simulation whichever domain leaves reset first. The
four-state check runs three power-up orders on RTL and netlist; on the
synthesized netlist of commit ecf58bb, before that change, `in_ready` stays
unknown to the end in the two orders where one clock starts late, and
every order passes now.

The present RTL (commit 884ba4c and its constraints of commit 8a769a0)
has no finished layout. Run r40 (`runs/r40-reset-pin-crossings.rst`, `make
-k -j3 signoff NUM_THREADS=14 SIGNOFF_ARGS=--record` from an empty build
folder) reached the detailed route, where its fourteenth pass still left 107
markers at the end of the working time, so it has no extracted figure, GDS
or sign-off. Its global route ended at -4.9 ps setup and -4.8 ps hold with
no overflow. The swap stage's move of launching registers to SLVT (commit
c838f21) has run only on a placed database, outside the flow. A run from an
empty build folder to the sign-off now takes longer than a working day on
this machine.

Run r36 (`runs/r36-trunk-rectangles-and-second-patch.rst`) is the latest
layout, of the RTL before the reset pin crossings (commit 59e4da7): `make
-k -j3 signoff NUM_THREADS=12 SIGNOFF_ARGS=--record`
in a fresh clone of commit 59e4da7 with a build folder copied from run
r35's (itself a clean checkout of f965620; see its record), so every stage
before `route-patch`, whose inputs' content was unchanged, kept run r35's
databases; it is not a run from an empty build folder. It reran
`route-patch`, the new `route-repatch` and `route-trim` to the GDS in 1 h
33 min, and the sign-off command ran on its final database with the
pending list of commit 38ff11a. Its verdict is SIGNOFF OPEN: 26 checks pass, and slack alone is open.
Runs r37 and r38 (`runs/r38-long-wire-repeaters.rst`) tried repeaters on
its patched route (`route-mend`): -3.2 ps after `route-trim` in run r37,
against -5.3 ps; neither had a sign-off.

- Routing passes: the patch's route session draws the kept clock trunk
  wires on M6 and M7 once more as rectangles, since the router's checker
  holds a path of a non-default rule to the minimum width's spacing and
  so had let run r35's patch route three wires 64 nm from the 96 nm trunk,
  where the LEF asks 72 nm.
- Electrical passes: a second patch (`route-repatch`) repairs on the first
  one's extracted wires and mended the 6 slew pins that run r35 left.
- Slack is open: setup at SS is -17.467 ps on two endpoints (worst
  `u_resolver.state_position[6]` to `stream_segment_low[3]`, through a
  BUFx24 whose net to 18 pins takes 105.2 ps), hold +2.006 ps. The first patch left -5.3 ps, as in run r35; the second
  patch's repair gave +1.5 ps on its estimate but -17.4 ps once routed,
  because its open global-route session took the wires off 30 nets whose
  only change was a sink moved to a twin of another threshold voltage,
  among them both nets of that repeater chain. A second patch without
  twin moves (trial t39) kept those two nets routed and gave +1.6 ps on
  its estimate but -13.9 ps once routed, the worst path again through the
  resolver state registers' long fan-out nets; that is what needs closing
  next.
- RC correlation (71.2% of nets within 10%, total -0.86%) and stage
  margins (40, 40 and 20 ps held on 21.9%, 73.1% and 65.7% of the 1,000
  worst endpoints) fail as own checks; the cell count stays over the
  specification's estimate. Each open item stands in `signoff/pending`.

drc, LVS, routing, electrical, clocks, IR drop, power, the port budgets
and exceptions, the logic checks (size, structure, equivalence, gate-level
simulation, crossings, RTL match), bench, coverage and mutants pass on run
r36, and the own checks `slvt-share` (4.27%), `clock-check` (26.1 ps at
SS), `scan-shift` (26,156 bits), both four-state checks and the floorplan
check pass. The CI trials of commits 0c80ec4 and 22e8463 passed (fresh clone, empty
HOME).

Run r35 (`runs/r35-patch-without-pin-swaps.rst`), the last run of every
stage from an empty build folder, reached the GDS in 3 h 52 min and
ended SIGNOFF FAIL on three trunk spacing markers, with slack (-5.317 ps)
and electrical (6 slew pins) open.

The way there, failed runs included, is in the run table (`runs/runs.rst`)
and its records; run r33 (`runs/r33-incremental-patch.rst`) was the last
sign-off of the RTL before the mends (slack +1.486 ps). Only SIGNOFF PASS
from `signoff` signs the block off.

![Cells, macros and signal wires of run r36's final database](runs/r36-final.png)

## Targets and results

The results are run r36's, a layout of the RTL before the reset pin
crossings, except the bench, coverage and mutant figures, which are the CI
trial's of commit c5d7101 on the present RTL.

| Target (from the specification) | Limit | Result | Run |
|---|---|---|---|
| Sustained workload | at least 200 Gb/s | 214.5 Gb/s | bench `workload`, r36 sign-off (`runs/signoff.csv` is r36's) |
| Latency without contention | at most 16 cycles | 16 cycles | bench `latency`, r36 sign-off |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 16 of 16 bench items pass; 99.9% lines, 99.4% branches; 90.0% of mutants and 90.0% in control logic caught, five survivors argued below | CI trial of c5d7101 (r36's sign-off on the RTL before the reset pin crossings: 100.0%, 99.8%, 93.3%, 90.0%) |
| Size | about 50,000 placed cells (planned ceiling 100,000; sign-off allows 150,000 after synthesis) | 117,641 cells after synthesis by sign-off's count (117,650 by the synthesis report; `size` passes), 135,402 placed, 148,388 after the clock tree and its repair, 148,485 at global route (r35, whose databases r36 kept to `route-eco`); 148,581 in r36's final database with 140,772 placed cells beside taps and fill | r35, r36 |
| Main clock, setup | 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV and 30 ps uncertainty | open: sign-off -17.467 ps at SS on 2 endpoints, 31.6 ps in all (r36); r35: -5.317 ps; r33, before the RTL mends: +1.486 ps. r36's flow: global route -0.8 ps, extracted after the detailed route and the swaps -32.5 ps, after the patch -5.3 ps, after the second patch -17.4 ps, after `route-trim` -17.5 ps | r36 |
| Main clock, hold | at FF, 8 ps uncertainty | met: sign-off +2.006 ps (r36; r35: +2.006 ps, r33: +2.013 ps) | r36 |
| Slew and capacitance | as locked: 320 ps and 23.04 fF | met: sign-off `electrical` passes (r36); r35's 6 pins over the slew limit (worst 385.6 ps) were mended by the second patch | r36 |
| Clock at port registers | within 50 ps of the mean arrival at every corner | sign-off `clocks` passes; `clock-check`: 26.1 ps at SS (r36; r33: 28.3 ps) | r36 |
| Clock pin slew | at most 60 ps at TT | sign-off `clocks` passes (r10: 159.7 ps) | r36 |
| Outline | about 1.25:1, 46% at start; die area at most 66,002 um2 | die 286.578 x 230.310 um (66,002 um2), core 282.258 x 225.990 um (1.249), 46.0% at start | r12 |
| Port budgets, exceptions, constrained endpoints | as locked | sign-off `sdc`, `constrained` and `exceptions` pass | r36 |
| Signals on M2 to M7, M8 and M9 for power | | met: sign-off `routing`, `drc` and `lvs` pass (r36; r35 failed on 3 M6 spacing markers at clock trunk nets, r33 on 8), drc with no marker beyond the 14 rules that stock blocks break; detailed route clean after fifteen passes (r35: 1 h 8 min, 27.7 GB), the patch after eight and the second patch after six | r36 |
| SLVT share | at most 28% of cells | 4.27% of the final database's placed cells (`slvt-share`; r35: 4.25%) | r36 |
| Scan chains | at most 400 flip-flops, 100 MHz shift | 70 chains, none over 400 flip-flops (longest 361); `scan-shift` flushes every chain of the final netlist (26,156 bits, pass) | r36 |
| Static IR drop | within 3% per rail | sign-off `ir` passes (r36); worst rail 2.74% (r26); VDD 1.84%, VSS 2.74% (r22) | r36, r26, r22 |
| RC correlation | 10% on 90% of nets over 20 um, 5% in total | open: 71.2% of nets within 10%, total -0.86%, with the global-route estimate scaled by the track fill along each route (r35 and r36, the same global and detailed routes); 71.2% on r33's, 71.0% on r26's, 71.1% on r22's, 73.2% on r10's | r35, `r12-rc-estimate.rst` |
| Logic checks of signoff | size, structure, equivalence, gate-level simulation, crossings, RTL match | all pass on r36's final netlist | r36 |
| Stage margins | at most 80 ps, no more optimistic than extracted slack on 95% of the 1,000 worst endpoints | open: 40, 40 and 20 ps held on 21.9%, 73.1% and 65.7% of r36's endpoints, against its extracted -17.5 ps (r35: 22.1%, 73.3%, 64.9%) | r36 |

The design is flat, so flat timing across a hierarchy does not apply.

## Release 1.0

Release 1.0 is commit 7584ec4, built by run r22 (`make -k -j3 signoff
NUM_THREADS=12 SIGNOFF_ARGS=--record` in a fresh clone with an empty build
folder). Commits after it change the routed stages (run r26 and the full
global route after the routed repair), documents and run records. The level is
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

Five mutants of signoff's default draw survive the bench, and each is
argued here. The mutant check passes with them (CI trial of commit
c5d7101; the first four also in the CI trial of commit 2a5e5f7 and run
r35's sign-off).

- The `clk` side's copy of `ring_rst_n` held high (`u_config_sync.ring_rst_n`
  stuck at 1 in `~ring_rst_n`), so that side never takes the reset status
  acknowledge as low during a ring reset. In a two-state simulation the
  ring node's own reset clears the acknowledge within one `ring_clk` cycle
  anyway, so by the handshake's timing the mutation can only move by a few
  cycles when `in_ready` rises, inside its bound (reasoned, not simulated). What the input is for, a known
  acknowledge while the ring domain has never been clocked, shows only in a
  four-state simulation: the project's four-state check, run by hand on the
  synthesized netlist of the RTL with this mutation, fails in the order where
  `clk` and `rst_n` come first (`in_ready` unknown to the end) and passes in
  the other two. signoff's mutant check runs the bench only.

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
- The ring node's configuration hold register loaded in every `ring_clk`
  cycle (`config_start` stuck at 1 as its load condition in `u_ring`). The
  hold register then follows `ROLE` and `ENABLE` instead of keeping them
  from the start of a transfer. The `clk` side captures it within three
  `clk` cycles of seeing the request, and a write changes the registers no
  sooner than one `ring_clk` cycle after the request rose, so at the
  specified clocks the captured value is the same. A later value could only
  reach the `clk` domain sooner, which the interface specification, with
  its upper bound for a write, allows.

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
- The tree's trunk carries a wide rule on M6 and M7 only (twice the width
  and spacing for the global route; three times the width and the LEF's
  72 nm spacing in the detailed route, since the deck forbids even
  multiples and asks that spacing beside wide metal), and the global router
  takes it on M4 and M5 (run r12), so the trunk is not yet held to M6 and
  M7.
- The reset status handshake between the domains relies on a `ring_clk`
  period of more than three `clk` periods (plan, Clocks, resets and
  modes). The bounds for `in_ready` after `rst_n` and for SNAPSHOT refusals
  come from counting synchronizer stages; the bench measured them only at
  the specified 5:1 ratio, at a few phases.
- The reset status handshake settles in a four-state simulation only where
  `ring_rst_n` is low from power-up until `ring_clk` has sampled it, or where
  the ring domain is reset before `rst_n` is released (integration guide,
  Resets). A ring domain that runs unreset beside a released `clk` domain
  leaves the `clk` side's configuration state unknown until the next
  `rst_n`; the four-state check does not run that order.
- The swap stage moves registers that launch failing paths to SLVT and
  judges hold through each in functional mode only; shift mode's hold with
  the shorter clock-to-output is left to the sign-off's timing check.
- The `reset` run's check that `in_ready` stays 0 after power-up with
  `ring_clk` never toggling passes on the RTL before the reset mends too,
  because Verilator starts every flip-flop at zero; from an all-ones start,
  run by hand, it fails there. The sign-off's gate-level runs start from
  random states and all ones.
- Port registers are brought near the mean before the scan stitch, which
  then makes 140 more registers chain heads and tails; those are not checked
  again (the worst, -27.6 ps at SS on run r12's tree).
- The `rtl` check's proof leaves 227 of 78,641 compare points, all in the
  decoder (`u_decoder.second_end`), to 20,000 random cycles (run r10).
- The routed patch (`route-patch`) routes from the kept wires, but the
  router plans pin access only for the nets that it routes and stops on
  `DRT-1231` when it rips up a net that kept its wires (run r25, trial t35,
  run r33's first attempt). Each stop costs an attempt (25 minutes in run
  r33); after three, the fourth attempt routes the whole block again (2 h 8
  min in run r32). Planning access for every pin first has not been tried.
- The patch's repairs judge the nets that they change on the placement
  estimate, and those nets are then routed beside kept wires, where their
  extracted wire delay on run r36's worst paths was 2.9 times the estimate
  at the unit resistance (1.7 times on kept nets; the patch assumes 1.6).
  Raising the patch's factor to 3 made its repair worse, not better (trial
  t42), and the second patch (`route-repatch`), which cannot rebuffer in
  the global-route session that it needs, cost setup once routed (run r36:
  -17.4 ps from -5.3 ps), so it is a trial stage. `route-mend` chooses its
  repeaters on the estimate too; where a repeater drives only some of a
  wire's sinks, the rest stay on a wire that is routed again. The resolver
  state registers' wide fan-out nets (BUFx24 repeaters on 30 to 44 fF
  nets to some 20 sinks, 58 to 72 ps of wire to the far sinks) are left as
  they are; a register copy or a placement-time buffer tree would shorten
  them and has not been tried.
- The router's checker holds a wire of the clock trunk's non-default rule
  to the minimum width's spacing; the patch's session draws the kept trunk
  wires once more as rectangles so that it sees the LEF's 72 nm (run r35's
  three markers). The full detailed route in `route-detail` has no such
  step and relies on the rule's raised spacing while it routes the trunk
  itself; run r35's and r36's sign-off found no marker from it.
- The buffered routed repair (`route-buffer`) costs a second full detailed
  route (55 minutes, 34.1 GB at twelve threads, run r26), since a route of
  the changed nets alone stopped on pins without an access point (run r25).
  Its incremental global route sent new nets on detours (run r26: -307.4 ps);
  with the full global route after it that is on main, setup still fell
  from -88.3 to -235.4 ps extracted (trial t28), through the repair's new
  repeaters in the resolver; the cause is not traced, and the flow with it
  has not run through the sign-off command. Since commit 0738724 it is a
  trial stage that the final database does not go through.
- The flow's routed stages dropped the SPEF nodes of nets named like an
  instance (STA-1652) up to run r22, so their repairs saw those nets' wires
  incomplete; run r26 is the first with them renamed before routing.
- The repair after the tree sees the placement estimate, on which 85 pins
  are over the slew limit where the global route puts about 2,000 to 2,900
  over it. Extraction gives about 1.6 times the estimate's wire resistance
  and 1.05 times its capacitance (run r22). Repairing on wires scaled by 1.5
  (run r23) and by that fit (run r27) both helped setup at the first global
  route; neither has been routed, and the flow on main uses neither.
- The global route still sends a few repaired resolver nets on detours
  (-142.1 ps on run r22, -172.5 ps on runs r15 and r16), and a second full
  route that kept them short in a test (-1.2 ps) is not understood.
- RC correlation: the track-fill estimate gives 70% to 73% of nets within
  10% on runs r10, r12, r14, r22 and r26, against the specification's 90%. A gcell's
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
when another fails. From an empty build folder at twelve threads it reached
the GDS in 3 hours 52 minutes on this machine (run r35: `make -k -j3 signoff
NUM_THREADS=12`, with the detailed routes run to convergence; run r33: 3
hours 36 minutes); `route-mend`, added since, took about 50 minutes more in
run r37. Run r40 (fourteen threads) had spent over two hours on its
detailed route without converging when the working time ended, about five
hours after its start, so it reached no GDS. The
sign-off command runs after the GDS (88 minutes in run r35, 72 in run r36,
beside the views and the own checks), so start it early and in
a build folder of its own (`RUN=name`). `SIGNOFF_ARGS=--record` also
writes `runs/signoff.csv`.

Other targets, one a stage, each redone only when the content of its inputs
changes: `make synth`, `floorplan`, `scan`, `pdn`, `place-global`, `place`,
`cts-tree`, `stitch`, `cts`, `route-global`, `route-detail`, `route-eco`,
`route-patch`, `route-mend`, `route-trim`, `final`, `gds` and `views`
(`route-repatch` and `route-buffer` are trial stages that `final` does not
follow). `cts-tree` builds the clock tree and brings the port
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
swaps, which keep every wire; `make route-patch` repairs what they leave
with buffers and sizing and routes the changed nets from every other net's
wires, `make route-mend` puts repeaters on long wires of the patched
route's worst paths and routes the nets that they change in the same way,
and `make route-trim` swaps once more on that route, ahead of fill. `make views` writes the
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
