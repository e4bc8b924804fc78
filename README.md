# Fetlar-QFP

Fetlar-QFP is a QUIC frame parser and dispatcher for one 200 Gb/s port of a
DPU receive pipeline. It takes decrypted packet payload as 32-byte beats,
finds up to three frame starts a cycle with a position decoder and a boundary
resolver, and sorts the frames into six queues held in nine SRAM macros:
stream and datagram descriptors and payload, ACK entries and control entries.
It also carries the host transmit bus through two register stages and sits on
the chip's register ring. It is built flat on ASAP7 at 1.0 GHz with our own
Yosys and OpenROAD flow.

**Status: not signed off.** The RTL, testbench, constraints and the flow
through detailed placement are in place. Placement misses timing by 590 ps in
the resolver loop, the design is more than twice the size estimate, and the
clock tree, routing and a whole sign-off run are still open; each miss stands
in `signoff/pending`. The table below says what is closed.

![Placed cells, run r03](runs/r03-placed.png)

## Targets and results

| Target (from the specification) | Limit | Result | Run |
|---|---|---|---|
| Sustained workload | at least 200 Gb/s | 214.5 Gb/s | bench `workload`, commit e2b837b |
| Latency without contention | at most 16 cycles | 15 cycles | bench `latency`, commit e2b837b |
| Bench, coverage, mutants | all runs pass; 90% lines and branches; 85% and 70% of mutants | 12 of 12 runs pass; 99.8% lines, 99.6% branches; 29 of 30 mutants and 20 of 20 in control logic caught | `make ci`, commit 4895e6c |
| Size | about 50,000 placed cells (ceiling 100,000 planned) | 120,952 cells after synthesis, `SLOTS` = 3 | r01 |
| Main clock | 1.0 GHz at SS, 0.63 V, 100 C with OCV; hold at FF | open: WNS -590 ps, TNS -623 ns after detailed placement, all in the resolver loop; hold -8.4 ps before the clock tree | r03 (four slots) |
| Outline | about 1.25:1, 46% at start | core 279.9 x 224.1 um (1.249), 46.0% | r03 |
| Port budgets, exceptions, constrained endpoints | as locked | early sign-off passes | r02 |
| Signals on M2 to M7, M8 and M9 for power | | flow settings checked in CI | r02 |
| SLVT share | at most 28% of cells | 2.6% after placement; not measured after the clock tree | r03 |
| Scan chains | at most 400 flip-flops, 100 MHz shift | open: 60 chains fixed in the RTL for 20,991 flip-flops; the stitch stage ran only on the older 32-port RTL | r04 |
| Static IR drop | within 3% per rail | open | |
| RC correlation | 10% on 90% of nets over 20 um, 5% in total | open | |
| Stage margins | at most 80 ps, no more optimistic than extracted slack on 95% of the 1,000 worst endpoints | open: placement margin 40 ps; not measured without a routed database | |

The design is flat, so flat timing across a hierarchy does not apply.

One mutant of signoff's default draw survives the bench: a look-ahead bit
held at 1 (`u_lookahead.held_reach[5]`). It only matters for a byte past
the packet end, where it decides between two outcomes that both write error
0x07 with the same entry, so no behaviour that the interface specification
defines changes. The mutant check passes with it.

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
must fail. At full size it takes about 35 minutes on this machine, over the
20 minutes aimed at; synthesis and global placement take most of it.

The own checks that need later stages run with `make checks` once the stages
exist: `scan-shift`, `slvt-share`, `clock-check`, `rc-correlation` and
`stage-margins` (see `flow/checks.mk` for the databases they read).

Other targets, one a stage, each redone only when the content of its inputs
changes: `make synth`, `floorplan`, `scan`, `pdn`, `place-global`, `place`,
`stitch`, `cts`, `route-global`, `route-detail`, `final`, `gds` and `views`.
The stages after `place` are written but have not yet run through on the
design (runs r03 and r04). `RUN=name` picks the build folder and
`NUM_THREADS` the thread count (4 by default; runs repeat exactly at a fixed
count). There is no `make signoff` yet.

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
