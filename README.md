# Fetlar-QFP

Fetlar-QFP is a QUIC frame parser and dispatcher for one 200 Gb/s port of a
DPU receive pipeline. It takes decrypted packet payload as 32-byte beats,
finds up to three frame starts a cycle with a position decoder and a boundary
resolver, and sorts the frames into six queues held in nine SRAM macros:
stream and datagram descriptors and payload, ACK entries and control entries.
It also carries the host transmit bus through two register stages and sits on
the chip's register ring. It is built flat on ASAP7 at 1.0 GHz with our own
Yosys and OpenROAD flow.

**Status: not signed off.** The RTL is frozen (see below), and its placed
database meets timing at the slow corner. Run r08 took the frozen RTL through
the clock tree, scan stitch, repair and global routing without overflow, but
its detailed route did not end within the session (73,818 violations after
the router's first pass), so there is no routed database, GDS or whole
sign-off run yet. After the tree, setup misses by about 130 ps on
clock-gate enables and hold by up to 151 ps on scan and data inputs. Each
miss stands in `signoff/pending`. The table below says what is closed, and
from which run and commit.

![Cells of run r08 at global route, after the clock tree and its repair](runs/r08-global-route.png)

## Targets and results

| Target (from the specification) | Limit | Result | Run |
|---|---|---|---|
| Sustained workload | at least 200 Gb/s | 214.5 Gb/s | bench `workload`, CI run at commit 9d47046 |
| Latency without contention | at most 16 cycles | 16 cycles | bench `latency`, CI run at commit 9d47046 |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs pass; 99.9% lines, 99.6% branches; 28 of 30 mutants and 19 of 20 in control logic caught | `make ci` at commit 9d47046 |
| Size | about 50,000 placed cells (planned ceiling 100,000; sign-off allows 150,000 after synthesis) | 117,682 cells after synthesis, 135,444 placed, 154,733 after the clock tree and its repair (14,068 hold buffers) | r07, r08 |
| Main clock, setup | 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV and 30 ps uncertainty | placed: WNS +37.1 ps, no failing endpoint. Open after the clock tree: -132.6 ps (TNS -16.0 ns), led by clock-gate enables; -211.2 ps (TNS -46.4 ns) at global route | r08 |
| Main clock, hold | at FF, 8 ps uncertainty | open: -151.3 ps after the clock tree and 14,068 hold buffers (27,721 endpoints short of the repair's 15 ps margin before it). With the flow of commit 845827f on the same placement: -99.6 ps and 18,833 endpoints short before repair | r08 |
| Clock at port registers | within 50 ps of the mean arrival at every corner | open on run r08's tree: 26.9 ps at SS, 72.6 ps at FF (`u_input.hold_word[152]`). With the flow of commit 845827f on the same placement: 31.5 ps at SS and 44.5 ps at FF (`clock-check` passes on the tree) | r08 |
| Outline | about 1.25:1, 46% at start | die 286.470 x 230.040 um, core 282.150 x 225.720 um (1.250), 46.0% | r07 |
| Port budgets, exceptions, constrained endpoints | as locked | early sign-off passes on the placed database | CI run at commit 9d47046 |
| Signals on M2 to M7, M8 and M9 for power | | global route on M2 to M7 without overflow (36.2% of the resources); open: detailed route stopped in its second pass, 73,818 violations after the first | r08 |
| SLVT share | at most 28% of cells | 1.8% after placement, 1.5% after the clock tree and its repair | r08 |
| Scan chains | at most 400 flip-flops, 100 MHz shift | 70 chains of 79 to 359 flip-flops, stitched after the tree; `scan-shift` flushes every chain (25,981 bits, pass) on the netlist that the fill stage wrote from run r08's global-route database | r08 |
| Static IR drop | within 3% per rail | open: not run, no routed database | |
| RC correlation | 10% on 90% of nets over 20 um, 5% in total | open: not run, no routed database | |
| Logic checks of signoff | size, structure, equivalence, gate-level simulation, crossings, RTL match | on the stitched netlist of run r08's global-route database: size, structure, equiv, gatesim and crossings pass; rtl open (registers unmatched by name, 37 decoder copies reported differing) | r08 |
| Stage margins | at most 80 ps, no more optimistic than extracted slack on 95% of the 1,000 worst endpoints | open: margins of 40 ps (placement, clock tree) and 20 ps (global route) are set, not yet measured | |

The design is flat, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL of commit 9d47046 is frozen. It is the RTL of run r07 (commit
bcb819d) with 70 scan ports in place of 60, because the stitch on that run's
placed database built chains of up to 420 flip-flops. At 46% starting
utilization and 1.25:1 it gives a die of 286.470 x 230.040 um and a core of
282.150 x 225.720 um (run r07). A later RTL change needs a reason from a
report, a review or a failing test.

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
- Clock gates sit at the top of their own trees, about 300 ps ahead of the
  registers that make their enables, so after the tree the gates' enable
  paths lead the setup misses (run r08). A fix is either in the tree (gates
  cloned or placed nearer their registers) or, with a report as its reason,
  in the RTL (enables registered a stage earlier).
- The tree builder ends each branch in a star of up to 15 clusters, and
  clusters at a star's far end come about 100 ps after the mean. The flow
  gives late port registers branches of their own, but other registers keep
  the spread, and 5% OCV on some 400 ps of insertion at FF leaves thousands
  of hold misses between leaves.
- In functional mode `scan_in[0]`, timed against `clk` with the scan ports'
  380 ps budget, feeds the `ring_clk` chain, and the one-period bound on
  `clk` to `ring_clk` paths leaves that path -41.5 ps (run r08).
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
when another fails. It takes several hours at full size, so start it early
and in a build folder of its own (`RUN=name`). `SIGNOFF_ARGS=--record` also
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
