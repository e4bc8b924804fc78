Run r10: first whole sign-off on a routed design
================================================

The run took commit ``abe5eb9`` from an empty build folder through every
stage to the GDS and the views with ``make``, then ran the sign-off command
and the project's own checks with ``make -k -j3 signoff`` on the routed
database. It is the first run of the synthesis that keeps the RTL's
register names (commit ``c5b0e6c``). Synthesis to global route ran at ten
threads, detailed routing at fourteen with ``DRC_ITERATIONS=1`` (two
passes), fill and the GDS at twelve, and the sign-off part at four with the
command at ``-j 10``. The command's figures are in ``runs/signoff.csv``,
written by this run.

Three of the project's own checks misjudged the routed database on their
first run and were mended (commits ``9a63c48`` and ``a7e3913``);
``clock-check``, ``stage-margins`` and the floorplan check were then run
again, with the mended scripts, on this run's databases. Their figures below
are from that second run; the first run's are given where they differ.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis, floorplan, scan flops, grid
     - 117,812 cells and 9 SRAM macros, 24,839 flip-flops; core 282.258 x 225.990 um at 46.0%
     - 4, 1, 1, 3 min
   * - global placement
     - 128,476 cells
     - 3 min
   * - detailed placement
     - WNS +33.4 ps, TNS 0, hold -8.7 ps; 135,710 cells, SLVT 2.0%
     - 15 min
   * - clock tree
     - group means 474.4 to 613.5 ps at SS, then 575.9 to 608.9 ps after 190
       delay buffers; 709 trunk nets at double width and spacing; port
       registers' clocks from 462 buffers on 21 branches, the worst 28.6 ps
       from the mean at SS; WNS -74.5 ps, hold -100.0 ps; 139,969 cells
     - 8 min
   * - scan stitch
     - 70 chains of 79 to 359 flip-flops, one of them ``ring_clk``
     - 5 min
   * - repair after the tree
     - scan enable: 116 slew misses mended with 248 buffers; setup -101.6 ps
       (TNS -11.9 ns), so setup repair was skipped, 1.6 ps past the
       stage's 100 ps bound; hold: 12,292 endpoints short of the 5 ps
       margin, 14,061 buffers before the budget stopped the repair
       (RSZ-0060), hold WNS -95.7 to -80.2 ps; 154,657 cells, SLVT 1.7%
     - 14 min
   * - global route
     - no overflow, 36.99% of the resources, 2,042,442 um; WNS -259.7 ps,
       TNS -55.2 ns, hold -94.9 ps; setup repair skipped, hold repair
       skipped (7,333 endpoints short against a budget of 3,093); cell area
       33,927 um2
     - 16 min
   * - detailed route
     - pass 0: 74,701 violations; pass 1: 20,742; 1,714,190 um of wire,
       2,013,792 vias, no antenna violation; 19,822 DRC markers written;
       29.2 GB at its peak
     - 61 min
   * - fill, GDS, views
     - 202,101 fill cells, 1,094 nets renamed apart from instances; GDS
       streamed with no error; SPEF, netlist, LEF, SDC and Liberty at SS,
       TT and FF
     - 1, 1, 13 min
   * - sign-off command
     - see below
     - 104 min

Sign-off command
----------------

``signoff run signoff/fetlar_qfp.toml`` on the build folder, every check,
with the pending list of the run's commit, whose rows still described run
r08. The lines below are the command's own, shortened where marked::

    PASS  size         2 of 2 items passed, 53 s
    FAIL  antenna      0 of 1 items passed, 54 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:antenna: remove the row
            note: the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 102 s
    FAIL  placement    4 of 5 items passed, 111 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:placement: remove the row
    PASS  design       14 of 14 items passed, 132 s
    PASS  bench        16 of 16 items passed, 133 s
    FAIL  grid         7 of 8 items passed, 155 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:grid: remove the row
    PASS  crossings    8 of 8 items passed, 312 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  coverage     3 of 3 items passed, 314 s
    PASS  gatesim      24 of 24 items passed, 728 s
    OPEN  lvs          6 of 7 items passed, 1078 s
            fail shorts: 966 shorts: VDD to VSS to _003358_ to _003526_, _004579_ to _067449_ to net6106 to net6130, ... and 961 more
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    FAIL  power        4 of 5 items passed, 1256 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:power: remove the row
    FAIL  macros       19 of 20 items passed, 1387 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:macros: remove the row
    OPEN  electrical   1 of 13 items passed, 1537 s
            fail slew/func/SS: 2603 pins over; worst scan_output_18/A 0.626 ns (at most 0.32), _161963_/B 0.5657 ns (at most 0.32)
            fail capacitance/func/SS: 7 pins over; worst _146944_/Y 35.16 fF (at most 23.04), _146740_/Y 28.69 fF (at most 23.04)
            fail slew/func/FF: 61 pins over; worst scan_output_18/A 0.4041 ns (at most 0.32), scan_output_10/A 0.3774 ns (at most 0.32)
            ... the same in shift mode, and at TT 132 pins over slew and 7 over capacitance
    FAIL  parasitics   3 of 4 items passed, 1542 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:parasitics: remove the row
    OPEN  slack        24 of 36 items passed, 1549 s
            fail setup/func/SS: -0.27054 ns (at least 0), u_resolver.gen_group[2].skid_select$_DFF_P_/QN to u_resolver.gen_group[2].gen_position[1].work_bits[47]$_DFF_P_/D; 1564 of 51345 endpoints miss, by 95.83 ns in all
            fail hold/func/SS: -0.081446 ns (at least 0), q_ack_data[97]$_DFF_P_/QN to u_queue_ctl.ram_read_address[2]$_SDFFE_PP0P_/SI; 3115 of 51341 endpoints miss, by 51.74 ns in all
            fail setup/func/TT: -0.047056 ns (at least 0), u_input.load_word$_DFF_P_/QN to u_input.hold_word[234]$_DFFE_PP_/D; 36 of 51345 endpoints miss, by 0.9725 ns in all
            fail hold/func/TT: -0.076362 ns (at least 0), u_input.hold_word[277]$_DFFE_PP_/QN to u_decoder.view_remaining[8]$_DFF_P_/SI; 4542 of 51341 endpoints miss, by 65.3 ns in all
            fail hold/func/FF: -0.081585 ns (at least 0), u_input.hold_word[200]$_DFFE_PP_/QN to u_decoder.view_byte[304]$_SDFF_PP0_/D; 7178 of 51341 endpoints miss, by 100.3 ns in all
            fail output_hold/func/FF: -0.016892 ns (at least 0), tx_out[50]$_DFF_P_/QN to tx_out[50]; 286 of 1629 endpoints miss, by 2.222 ns in all
            fail hold/shift/SS: -0.52072 ns (at least 0), config_hold_role$_DFFE_PP_/QN to config_role$_DFFE_PP_/D; 3152 of 51344 endpoints miss, by 57.39 ns in all
            fail output_hold/shift/SS: -0.36865 ns (at least 0), ring_out_data[1]$_DFF_P_/QN to scan_out[0]; 1 of 1630 endpoints miss, by 0.3686 ns in all
            fail hold/shift/FF: -0.33236 ns (at least 0), config_hold_role$_DFFE_PP_/QN to config_role$_DFFE_PP_/D; 7218 of 51344 endpoints miss, by 104.9 ns in all
            fail output_hold/shift/FF: -0.25516 ns (at least 0), ring_out_data[1]$_DFF_P_/QN to scan_out[0]; 287 of 1630 endpoints miss, by 2.477 ns in all
            ... and shift mode at TT
    FAIL  corners      11 of 12 items passed, 1549 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:corners: remove the row
    PASS  mutants      2 of 2 items passed, 1653 s
    FAIL  ir           2 of 3 items passed, 1825 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:ir: remove the row
            note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9
    OPEN  drc          3 of 19 items passed, 1833 s
            fail rule/M4.AUX.3: 288 of 'M4 may not bend' ...
            fail rule/M4.S.1: 190 of 'Min. vertical spacing between M4 : 24nm' ...
            fail rule/M4.S.2: 474 of 'Min. horizontal spacing between M4 : 40nm' ...
            ... and 13 more rules
            note: the deck ran on 140 of the die's 696 windows; --seed draws others
            note: 96021 markers lie in 15 rules that stock blocks break too, and are not judged
    FAIL  rtl          7 of 8 items passed, 2191 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:rtl: remove the row
            note: not a full proof: 227 of 78641 compare points rest on 20000 random cycles (u_decoder.second_end[0][0], ... and 224 more)
    FAIL  exceptions   3 of 4 items passed, 4802 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:exceptions: remove the row
    OPEN  clocks       11 of 16 items passed, 4816 s
            fail port_skew/func/SS/clk: 0.066099 ns (at most 0.05), u_queue_sp.read_bank$_DFF_P_/CLK at 0.5143, mean 0.5804; 6 of 2521 port registers over
            fail slew/func/TT: 159.74 ps (at most 60), gen_slot[2].u_slot.reach[7]$_DFF_P_/CLK; 186 of 24839 pins over
            fail port_skew/func/TT/clk: 0.063292 ns (at most 0.05), u_queue_sp.read_bank$_DFF_P_/CLK at 0.3794, mean 0.4427; 126 of 2521 port registers over
            fail port_skew/func/FF/clk: 0.069187 ns (at most 0.05), u_input.hold_word[229]$_DFFE_PP_/CLK at 0.2991, mean 0.3683; 430 of 2521 port registers over
            fail slew/shift/TT: 159.74 ps (at most 60), gen_slot[2].u_slot.reach[7]$_DFF_P_/CLK; 186 of 24839 pins over
    FAIL  constrained  19 of 20 items passed, 4816 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:constrained: remove the row
    FAIL  sdc          21 of 22 items passed, 4819 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:sdc: remove the row
    OPEN  routing      4 of 38 items passed, 5792 s
            fail rules/Cut_Short/V2: 38 in .../signoff/routing/violations.txt: _020730_ and _054871_ at 82.701 74.637 um, ... and 35 more
            fail rules/Lef58CutSpacingTable/V3: 510 in .../signoff/routing/violations.txt: VDD and _022919_ at 110.675 55.377 um, ... and 507 more
            fail rules/Lef58EolKeepOut/M2: 7107 in .../signoff/routing/violations.txt: _000002_ at 34.767 93.258 um, ... and 7104 more
            fail rules/Lef58EolKeepOut/M4: 2254 in .../signoff/routing/violations.txt: VDD and _006589_ at 29.601 122.871 um, ... and 2251 more
            ... and 30 more rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row fetlar_qfp:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    figures: bench_throughput_gbps=214.5 bench_latency_cycles=16 synth_cells=1.1781e+05 die_area_um2=66002 core_area_um2=63787 cell_area_um2=22911 wire_length_um=1.7142e+06 power_mw=146.58 period_ns=1 setup_slack_ns=-0.27054 hold_slack_ns=-0.52072 timed_endpoints=1.0595e+05 exceptions=10 excepted_endpoints=158 max_delays_ns=1
    SIGNOFF FAIL fetlar_qfp (not signed off): 10 passed; failed: rtl, placement, macros, grid, antenna, power, ir, corners, parasitics, sdc, constrained, exceptions, record; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Every check ran. The thirteen that failed did so only on pending rows that
still described run r08, with nothing left failing under them; the pending
list now drops those rows and gives the six open checks this run's figures.
A run of ``--only size,antenna,placement,grid,record,goals`` with the new
list passed size, placement, grid and record (antenna N/A: the kit has no
antenna rules); goals could not be judged there, since the bench was left
out of that run. The whole run took 1 hour 44 minutes; ``make signoff``
took 3 hours 55 minutes from an empty build folder.

The ``rtl`` check now matches every register of the final netlist to the
RTL with the names that synthesis keeps and the registers listed as
removed; the earlier runs' unmatched names are gone.

Own checks
----------

``make signoff`` ran them on this run's databases (``final/final.odb``, the
final netlist, and for the stage margins each stage's database); the
floorplan check, ``clock-check`` and ``stage-margins`` ran again with the
scripts of commits ``9a63c48`` and ``a7e3913``::

    FOURSTATE PASS   (RTL and synthesized netlist: 300 samples, 0 with an unknown control output)
    scan-shift: 24839 scan flops, 24839 on chains
    scan-shift: PASS 70 chains, 25981 bits compared
    slvt-share: 146848 cells: LVT 143841, RVT 335, SLVT 2672, other 0
    slvt-share: PASS SLVT 1.82% of placed cells, within the specification's 28%
    clock-check: SS clk       24760 flops, 4243 buffers, insertion 514.3 to 641.7 ps, mean 580.4 ps, skew 127.4 ps
    clock-check: SS clk        2522 port registers, worst 66.1 ps from the mean (u_queue_sp.read_bank$_DFF_P_), limit 50.0 ps
    clock-check: SS ring_clk     79 flops,   16 buffers, insertion 63.7 to 67.1 ps, mean 65.3 ps, skew 3.3 ps
    clock-check: FF clk       24760 flops, 4243 buffers, insertion 299.1 to 420.8 ps, mean 368.3 ps, skew 121.7 ps
    clock-check: FF clk        2522 port registers, worst 69.2 ps from the mean (u_input.hold_word\[229\]$_DFFE_PP_), limit 50.0 ps
    clock-check: FAIL SS and FF
    rc-correlation: 24282 signal nets longer than 20.0 um
    rc-correlation: worst net q_dp_data[88], 8.80 fF against 3.46 fF extracted
    rc-correlation: 8153 of 24282 nets within 10% (33.6%), limit 90%
    rc-correlation: total 215108.7 fF against 232627.4 fF extracted (-7.53%), limit 5%
    rc-correlation: FAIL 33.6% of nets within 10%, total -7.53%, against the specification's 90% and 5%
    stage-margins: final, worst slack -270.5 ps
    stage-margins: FAIL place margin 40 ps held on 0 of 1000 endpoints (0.0%), under the specification's 95%
    stage-margins: FAIL cts margin 40 ps held on 90 of 1000 endpoints (9.0%), under the specification's 95%
    stage-margins: FAIL global_route margin 20 ps held on 304 of 1000 endpoints (30.4%), under the specification's 95%
    check: 70 chains, longest 359 flops, 24839 of 24839 stitched flops on them
    check: routing layers recorded as levels 2 to 7; 148229 nets routed, 78 of them with patches on M1 pins
    check: PASS   (outline 282.26 x 225.99 um core, aspect 1.249, 46.0% at start; macros, pin channels, pin sides)

On their first run, ``clock-check`` and ``stage-margins`` ran the extraction
but timed without its parasitics, since extraction fills the database only
and the scripts did not read the SPEF back: they gave a mean clk insertion
of 342.4 ps at SS and a final worst slack of +85.0 ps, and held the margins
on 61.8%, 89.8% and 89.0% of the endpoints. The floorplan check left the
chain lengths unjudged, since repair had put buffers on chain links, and
failed every net for its route guides on M1, which lead the router to the
cells' pins.

Diagnosis by class
------------------

Counts are of endpoints or pins from the command's timing and electrical
reports; paths were read from its ``setup.rpt`` and ``hold.rpt``, and from
this run's stage reports.

Setup (1,564 endpoints at SS, worst -270.5 ps, TNS -95.8 ns)
    1,529 are data inputs and 34 clock-gate enables (worst -137.5 ps). The
    1,000 worst lie in the decoder (406: ``first_header``, ``second_end``,
    ``first_after_four``, ``first_counted``), the top's decode outputs
    (308: ``decode_length``, ``decode_second``, ``decode_queue_successor``),
    the resolver (203, ``work_bits`` behind ``skid_select``) and the input
    stage (78, ``hold_word``). Two causes are read from the paths. First,
    the repair before the tree buffered high-fanout nets as chains: the
    input stage's ``load_word`` reaches the enables of its ``hold_word``
    registers, some 600 loads, through 16 buffers in a row, about 930 ps,
    and each ``skid_select`` its loads through five. Second, setup repair never ran after the tree: the
    stitched design missed by 101.6 ps, 1.6 ps past the stage's bound, and
    global route by 259.7 ps, so the flow skipped both repairs. Placement
    alone met timing (+33.4 ps), so its margin did not foresee either cause
    (``stage-margins`` below). The enables miss because a gate is clocked
    ahead of the registers that make its enable: after the tree,
    ``u_resolver.gen_group[11].u_work_gate`` at 427 ps at SS against 620 ps
    for the register that drives its enable.

Hold (7,464 endpoints at FF in functional mode, worst -81.6 ps)
    3,894 data inputs, 2,639 scan inputs, 631 SRAM write-data inputs, 286
    ``tx_out`` outputs and 14 SRAM address inputs. The repair after the tree
    stopped at its budget (14,061 buffers, RSZ-0060) with 5,063 endpoints
    still short, and global route did not repair hold (7,333 short against a
    budget of 3,093). The clock tree is the cause: 580 ps of insertion at SS
    and a skew of 127 ps between flops, so 5% OCV and the spread between
    leaves leave thousands of short paths. After the tree, with placement
    parasitics, the worst SRAM paths ran from gated staging registers
    clocked at 319 ps at FF to an SRAM clocked at 412 ps, with its 50 ps
    hold time. The worst data path at sign-off runs from a port register
    (``u_input.hold_word[200]``, clocked at 284 ps) to a gated decoder
    register (about 410 ps): the port branches' chains of small delay cells
    shrink more from SS to FF than the tree's large buffers.

Hold in shift mode (7,505 endpoints at FF, worst -520.7 ps at SS)
    Shift mode clocks ``clk`` and ``ring_clk`` together, and data paths from
    ``ring_clk`` registers to ``clk`` registers (``config_hold_role`` to
    ``config_role``) then see the whole ``clk`` insertion as hold skew. No
    scan chain crosses the two domains, and the data inputs are unselected
    while ``scan_en`` is held at 1, so these paths carry no shift data.

Slew and capacitance (2,603 pins over the 320 ps slew limit at SS, 61 at FF;
7 to 9 pins over 23.04 fF)
    At SS, 1,962 are inputs of logic gates, 431 scan enables and 162
    flip-flop data and scan inputs; the rest are flip-flop outputs, ten scan
    output buffers, whose ``scan_output_18/A`` is the worst at 626 ps, and
    six clock leaf buffers' inputs. The stage-1 transmit flip-flops
    (``u_tx.stage_1``, x4 scan flip-flops) drive their wires to the
    ``tx_out`` registers within the limits: neither their outputs nor those
    registers' data inputs are among the misses, as finding 10 of the
    design review asks. Eleven of their scan-enable inputs are over the
    slew limit, with the other scan enables. The ``tx_out`` registers miss
    output hold at FF by up to 16.9 ps on 286 ports (hold above). Design repair ran only before routing, and no stage after it
    repairs on routed parasitics.

DRC (20,742 router violations; 966 shorts in the GDS)
    Detailed routing was bounded to two passes, and the second left 20,742
    violations: M2 10,919 (end-of-line keep-out 7,107, end-of-line 1,549,
    shorts 1,165, recheck 645, spacing 453), M3 4,271, M4 3,765, cut spacing
    on V3 and V4 874. The command's deck, on 140 of 696 windows, found 16
    rules broken beyond those that stock blocks break (M4 bends 288, M4
    spacing 474 and 190), and the LVS trace 966 shorts, VDD to VSS among
    them. These are the unfinished router passes, not a routing shortage:
    global route had no overflow at 37% of the resources.

Antenna
    No violation: the router's check found none, and the kit has no antenna
    rules for the command's check.

IR drop
    Static drop within the 3% limit: VDD 1.83% and VSS 2.87% worst case
    (12.8 and 20.1 mV), with ideal supplies at the 13 M9 pin shapes of each.
    The ground rail is 0.13 points from its limit.

Clock arrival at ports
    The flow placed port registers within 28.6 ps of the mean at SS with
    placement parasitics; extracted, the worst is 66.1 ps at SS and 69.2 ps
    at FF (limit 50). The port branches' delay chains were tuned at one
    corner on estimated wires.

RC correlation and stage margins
    Global-route capacitance was within 10% of extraction on 33.6% of the
    signal nets over 20 um, and 7.5% low in total. The stage margins of 40,
    40 and 20 ps were held on 0%, 9.0% and 30.4% of the 1,000 worst
    endpoints. Less their margins, the stages' slack was still 217.5 ps
    above the extracted slack after the tree and 81.9 ps at global route on
    their most optimistic endpoints. At placement the scan inputs are not
    yet stitched, so its most optimistic endpoint, a scan input, compares
    unlike paths.

Planned fixes
-------------

- Setup: rebuffer high-fanout nets as trees rather than chains, and, with
  this record as the reason, give ``u_input.load_word`` and the resolver's
  ``skid_select`` copies kept through synthesis, each with its share of the
  loads; then let the repairs after the tree and at global route run. A
  trial of the repair after the tree without its 100 ps bound, on this
  run's stitched database at eight threads, was still in its first
  iteration (1,008 endpoints, WNS -101.6 ps) after about half an hour and
  was stopped, so the repair needs the cheaper start first. A second trial
  ran the placement stage's design repair on this run's global placement
  with a max fanout of 24 (none is set now): the worst path through
  ``load_word`` then passed four buffers of a tree and arrived at 446 ps,
  against 16 buffers in a chain and 924 ps without the limit, but the fanout trees are built of
  BUFx2, and the worst slack before timing repair went from -349.1 to
  -614.0 ps (``skid_select``'s path -29.1 to -304.1 ps), so the limit needs
  stronger buffers or timing repair after it before it can be judged.
- Clock-gate enables: place each gate near the registers that make its
  enable, or clone the gates, so that a gate is clocked with its enable's
  registers.
- Hold: a tree with less insertion and skew (fewer levels, the SRAMs on
  leaves of their own near the mean), port branches tuned at both corners
  on estimated routed wires, and a hold budget sized from this run's
  counts.
- Shift mode: constrain the paths between ``clk`` and ``ring_clk`` in shift
  mode as not timed, with the written reason that no chain crosses the two
  domains and that data inputs are unselected while ``scan_en`` is 1.
- Slew and capacitance: a design repair on the routed database with
  extracted parasitics, as a scripted ECO stage before fill.
- DRC and shorts: run detailed routing to convergence, from the start of a
  session, and read the violations by layer again; M2's end-of-line
  keep-outs point at pin access in dense rows, so lower the density where
  the resolver and decoder sit.
- RC correlation and margins: fit the global-route layer resistance and
  capacitance to this run's extraction, then set each stage's margin from
  the measured difference.

The picture ``r10-final.png`` shows the final database's cells, macros and
signal wires, drawn with ``make picture``.
