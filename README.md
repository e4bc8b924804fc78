# Fetlar-QFP

Fetlar-QFP is a QUIC frame parser and dispatcher for one 200 Gb/s port of a
DPU receive pipeline. It takes decrypted packet payload as 32-byte beats,
finds up to three frame starts a cycle with a position decoder and a boundary
resolver, and sorts the frames into six queues held in nine SRAM macros:
stream and datagram descriptors and payload, ACK entries and control entries.
It also carries the host transmit bus through two register stages and sits on
the chip's register ring. It is built flat on ASAP7 at 1.0 GHz with our own
Yosys and OpenROAD flow.

**Status: not signed off.** Run r10 (commit abe5eb9) built the frozen RTL
from an empty build folder through every stage to the GDS and the hand-off
views, and ran the whole sign-off and the project's own checks on the
routed database (`make signoff`). The logic checks (size, structure,
equivalence, RTL match, gate-level simulation, crossings), the bench,
coverage and mutants, placement, macros, grid, power, IR drop, corners,
parasitics, the scan flush and the SLVT share pass. Open: setup misses by
270.5 ps at SS and hold by 81.6 ps at FF; detailed routing, bounded to two
passes, left 20,742 violations, so the GDS has DRC errors and 966 shorts;
2,603 pins miss the slew limit; port registers sit up to 69.2 ps from the
mean clock arrival; and RC correlation and stage margins miss their
targets. Each miss stands in `signoff/pending`, and the run record
`runs/r10-whole-signoff.rst` gives its diagnosis and planned fix. The
command's verdict on run r10 was SIGNOFF FAIL: besides the six open checks
(routing, drc, lvs, slack, clocks, electrical), thirteen checks failed only
because their pending rows, written for run r08, had nothing left under
them, and those rows are now removed. Only SIGNOFF PASS from `signoff`
signs the block off. The table below says what is closed, and from which
run and commit.

![Cells, macros and signal wires of run r10's final database](runs/r10-final.png)

## Targets and results

| Target (from the specification) | Limit | Result | Run |
|---|---|---|---|
| Sustained workload | at least 200 Gb/s | 214.5 Gb/s | bench `workload`, CI run at commit 9d47046 |
| Latency without contention | at most 16 cycles | 16 cycles | bench `latency`, CI run at commit 9d47046 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs pass; 99.9% lines, 99.6% branches; 28 of 30 mutants and 19 of 20 in control logic caught | `make ci` at commit 9d47046 |
| Size | about 50,000 placed cells (planned ceiling 100,000; sign-off allows 150,000 after synthesis) | 117,812 cells after synthesis (`size` passes), 135,710 placed, 154,657 after the clock tree and its repair (14,061 hold buffers, 7,809 taps) | r10 |
| Main clock, setup | 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV and 30 ps uncertainty | open: -270.5 ps at SS, 1,564 endpoints, TNS -95.8 ns (sign-off); -47.1 ps at TT. Placed: +33.4 ps; after the tree -101.6 ps; global route -259.7 ps | r10 |
| Main clock, hold | at FF, 8 ps uncertainty | open: -81.6 ps at FF, 7,178 endpoints and 286 output ports (sign-off), after 14,061 hold buffers stopped at the repair's budget; shift mode -520.7 ps at SS on paths from `ring_clk` to `clk` registers | r10 |
| Slew and capacitance | as locked: 320 ps and 23.04 fF | open: 2,603 pins over the slew limit at SS (worst `scan_output_18/A`, 626 ps), 61 at FF; 7 to 9 pins over capacitance (sign-off `electrical`) | r10 |
| Clock at port registers | within 50 ps of the mean arrival at every corner | open: 66.1 ps at SS, 69.2 ps at FF from the mean, extracted (`clock-check` of commit 9a63c48); 28.6 ps at SS when the tree was built, with placement parasitics | r10 |
| Outline | about 1.25:1, 46% at start | die 286.58 x 230.31 um, core 282.26 x 225.99 um (1.249), 46.0% at start (floorplan check of commit a7e3913 passes) | r10 |
| Port budgets, exceptions, constrained endpoints | as locked | early sign-off passes on the placed database | CI run at commit 9d47046 |
| Signals on M2 to M7, M8 and M9 for power | | global route without overflow (36.99% of the resources); detailed route bounded to two passes: 20,742 violations left; wires on M2 to M7 only (floorplan check of commit a7e3913). Open: DRC (16 rules beyond those that stock blocks break, on 140 of 696 windows) and 966 shorts in the GDS | r10 |
| SLVT share | at most 28% of cells | 1.82% of the final database's cells (`slvt-share` passes) | r10 |
| Scan chains | at most 400 flip-flops, 100 MHz shift | 70 chains of 79 to 359 flip-flops; `scan-shift` flushes every chain of the final netlist (25,981 bits, pass) | r10 |
| Static IR drop | within 3% per rail | VDD 1.83%, VSS 2.87% (sign-off `ir` passes) | r10 |
| RC correlation | 10% on 90% of nets over 20 um, 5% in total | open: 33.6% of 24,282 nets within 10%, total -7.53% (`rc-correlation`) | r10 |
| Logic checks of signoff | size, structure, equivalence, gate-level simulation, crossings, RTL match | all pass on the final netlist; the RTL match rests on random cycles for 227 of 78,641 compare points | r10 |
| Stage margins | at most 80 ps, no more optimistic than extracted slack on 95% of the 1,000 worst endpoints | open: margins of 40, 40 and 20 ps held on 0%, 9.0% and 30.4% of the endpoints (placement, clock tree, global route; `stage-margins` of commit 9a63c48) | r10 |

The design is flat, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL of commit 9d47046 is frozen. It is the RTL of run r07 (commit
bcb819d) with 70 scan ports in place of 60, because the stitch on that run's
placed database built chains of up to 420 flip-flops. At 46% starting
utilization and 1.25:1 it gives a die of 286.470 x 230.040 um and a core of
282.150 x 225.720 um (run r07). Synthesis since commit c5b0e6c keeps the
RTL's register names, and gives the same RTL 117,812 cells and a core of
282.26 x 225.99 um at the same utilization (run r10). A later RTL change
needs a reason from a report, a review or a failing test.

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

- The reference model is checked only by the directed cases, with their
  stated intents, and by agreement with the separately written RTL.
- Stall counters are checked only as zero or nonzero.
- The entry and payload queues repeat their output-buffer logic.
- The interface specification does not say whether frames that only write
  descriptors may reach one queue every cycle. The RTL takes one a cycle, and
  the backpressure run relies on that.
- Clock gates are clocked ahead of the registers that make their enables
  (by about 190 ps after run r10's tree), so 34 enables miss setup, by up
  to 137.5 ps. A fix is either in the tree (gates cloned or placed nearer
  their registers) or, with a report as its reason, in the RTL (enables
  registered a stage earlier).
- Synthesis and the repair before the tree drive high-fanout nets through
  chains of buffers: `u_input.load_word` reaches some 600 loads through 16
  buffers in a row (run r10), which leads the setup misses with the
  resolver's `skid_select`.
- The tree builder ends each branch in a star of up to 15 clusters, and
  clusters at a star's far end come about 100 ps after the mean. The flow
  gives late port registers branches of their own, but other registers keep
  the spread, and 5% OCV on some 400 ps of insertion at FF leaves thousands
  of hold misses between leaves.
- In functional mode `scan_in[0]`, timed against `clk` with the scan ports'
  380 ps budget, feeds the `ring_clk` chain, and the one-period bound on
  `clk` to `ring_clk` paths leaves that path -49.3 ps (run r10).
- In shift mode `clk` and `ring_clk` are timed as one clock, so data paths
  between the two domains miss hold by up to 520.7 ps (run r10). No chain
  crosses the domains, and the constraints do not yet say so.
- The `rtl` check's proof leaves 227 of 78,641 compare points, all in the
  decoder (`u_decoder.second_end`), to 20,000 random cycles.
- Detailed routing has not yet been run to convergence: each run so far was
  bounded to two passes to end within the time at hand.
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
must fail. At full size it takes 36 to 45 minutes on this machine, over the
20 minutes aimed at; synthesis, global placement and the mutants take most
of it.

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
`cts-tree`, `stitch`, `cts`, `route-global`, `route-detail`, `final`, `gds`
and `views`. `cts-tree` builds the clock tree and brings the port
registers' clocks to the mean arrival, the scan chains are then stitched
leaf by leaf of the tree, and `cts` repairs timing.
`make picture PICTURE_DB=...` draws a database's cells, macros and signal
wires into the build folder; the pictures under `runs/` are copies. `RUN=name`
picks the build folder and `NUM_THREADS` the thread count (4 by default; runs
repeat exactly at a fixed count). `DRC_ITERATIONS=N` in the environment
bounds the detailed router's passes (counted from 0) for a first look.

Timing repair after the clock tree and at global route is skipped while the
design misses by more than 100 ps, and hold repair stops at its buffer
budget and the stage goes on, so that a design far from closure still runs
through and its reports show what is left. At global route, hold repair is
skipped when more endpoints are short than its budget could mend.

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
- `doc/design_review.rst`: the review of the plan and the tests that cover it.
- `runs/runs.rst`: the run table.
