Run r11: the clock tree rebuilt on run r10's placement
======================================================

The clock tree stage (``flow/cts.tcl`` with ``flow/port_clocks.tcl``) was
rebuilt and tried on run r10's placed database (``place/detail.odb`` of
commit ``abe5eb9``), and on nothing else. Each trial ran the stage alone on a
copy of that database, at two or three threads, and wrote ``cts/tree.odb``.
Only the committed scripts' tree (trial t9) was taken further, through the
scan stitch and into the repair after the tree. Routing, extraction and the
sign-off command were not run on any trial. Every figure below was read from
the trial's ``tree.odb`` by a measurement script kept outside the repository,
one OpenROAD session a corner, with placement parasitics unless a global route
is named. That route is of the clock nets alone, with every other signal net
left out. A clock arrival is the midpoint of the early and late arrival, as in
the project's clock check. Run r10's own ``cts/tree.odb`` was measured the same way, as the
baseline.

Cause
-----

Run r10's builder put the 145 clock gates on a macro tree of their own and
built a tree for each gated net below it::

    [INFO CTS-0011]  Clock net "clk" for macros has 145 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2198 sinks.
    [INFO CTS-0098] Clock net "u_decoder.first_clock"
    [INFO CTS-0102]  Path depth 3 - 4
    cts: balance round 1, group means 474.4 to 613.5 ps, 190 delay buffers added

The gated registers were clocked through the gate's tree as well as the
macro tree, so 190 RVT delay buffers in front of the gates then brought the
group means together. Measured on that tree, the gates were clocked 65 to
222 ps ahead of the register mean at SS. This is one cause of the enable
misses. A gate's registers were also spread over much of the die
(``u_decoder.u_first_gate``: 2,278 registers over 104 by 111 um;
``gen_slot[0].u_slot.u_coarse_gate``: 250 registers over 128 by 130 um), so no
one place suits a single gate. The port branches were chains of BUFx2 delay
cells, which shrink more than the tree's large buffers from SS to FF.

Fix
---

The tree is now built from the registers up. Every register hangs on a leaf
driver that clocks one compact cluster of at most 16 registers within 20 um:
a copy of its clock gate (ICGx4) at the cluster's centre, or a leaf buffer for
the 2,198 ungated registers. Each SRAM gets a BUFx12f leaf buffer at its
clock pin. Gate copies share the gate's enable and test enable, take the name
``<gate>_clone_N``, and each shared enable is driven through a buffer tree
with a fanout of 12. A trunk of five BUFx16f runs 143 um from the clock pin to
the centre of the leaf drivers, and the builder balances the tree from there
to the leaf drivers with no sink clustering of its own. Port registers' leaves
are then checked at SS and FF on a global route of the clock nets. A late
leaf is moved onto a copy of the tree buffer above it, and an early one gets
leaf buffers. No delay chain is added after the builder.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - t1
     - gate copies as leaves (at most 24 registers within 24 um), BUFx4
       leaf buffers, own trunk, builder with its sink clusters of 30
     - insertion 356 to 473 ps at SS, skew 116.9 ps; gated and ungated
       means 406.4 and 413.0 ps. Setup -905.4 ps: one enable net fanned out
       to 134 copies from a NOR2x1, 877.7 ps on that net
   * - t2
     - enable buffer trees, leaves of at most 16 within 20 um
     - TT clock pin slew 45.4 ps at worst, none over 60; 2,604 hold
       endpoints short at FF. Setup -129.9 ps: several gates share one
       enable, and the net was buffered again for each of them, which put
       their top buffers in series. Each enable net is now buffered once
   * - t3
     - builder clusters of 10 within 30 um
     - stopped: the port step was edited while the trial ran, and the
       trial read a setting that did not exist yet. Each later trial ran from
       its own copy of the scripts
   * - t4, t5
     - late port leaves moved one level up the tree; SRAM leaf buffer
       BUFx12f (t5)
     - worst port register at SS on the routed estimate went from +48.5 to
       +90.3 ps in the second round, because the extra load on the upper net
       made every leaf below it later. Both trials were stopped
   * - t6
     - late port leaves split onto a copy of the builder buffer above them
     - skew 110.3 ps at SS; SRAMs within 16 ps of the mean; the transmit
       bus's first stage (``u_tx.stage_1``) +59.4 ps. A level-5 builder
       buffer drove a star of 19 cluster buffers over 50 by 40 um, a 55 fF
       net, and its far clusters came late. Splitting those leaves made them
       later, from +48.5 to +64.5 ps
   * - t7
     - builder on the leaf drivers directly, with no sink clustering
     - depth 7 on every path, stars of about 15 leaf drivers some 20 um
       across;
       skew 63.8 ps at SS; port registers within 27.4, 24.4 and 23.6 ps of
       the mean at SS, TT and FF
   * - t8
     - BUFx6f leaf buffers for the ungated registers, which include the
       transmit bus's x4 flip-flops
     - skew 62.6 ps at SS; gated and ungated means 418.7 and 415.8 ps;
       port registers within 26.4, 21.8 and 23.2 ps of the mean at SS, TT
       and FF, and within 27.4 and 24.7 ps at SS and FF on the routed
       estimate
   * - t9
     - the committed scripts (t8 with a check after the last round)
     - the same tree as t8, to the same log lines (below)

Trial t9's stage log, the committed scripts on run r10's placement, with the
builder's summary of the ``clk`` tree::

    cts: 145 clock gates, 2182 copies, 2327 gated leaves
    cts: 283 buffers on the clock gates' enables
    cts: 2198 ungated registers on 219 leaf buffers
    cts: trunk of 5 buffers over 143.4 um to 137.2 101.8 um
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 7.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 7.
    [INFO CTS-0207]  Dummy loads inserted 222
    cts: 321 trunk and tree nets at double width and spacing
    cts: round 1, routed clock estimate, SS port registers at most +30.6 ps from the mean (u_tx.stage_1\[372\]$_DFF_P_)
    cts: round 1, routed clock estimate, FF port registers at most +31.7 ps from the mean (u_tx.stage_1\[372\]$_DFF_P_)
    cts: port clocks round 1, 2 leaves and branches changed
    cts: round 2, routed clock estimate, SS port registers at most -27.6 ps from the mean (q_ack_data\[24\]$_DFF_P_)
    cts: round 2, routed clock estimate, FF port registers at most +24.4 ps from the mean (u_input.hold_word\[239\]$_DFFE_PP_)
    cts: port clocks round 2, 0 leaves and branches changed
    cts_built: setup WNS -47.0 ps, TNS -2870.0 ps, hold WNS -75.2 ps
    cts_built: 138963 cells, LVT 98.1%, RVT 0.0%, SLVT 1.9%

The stage took 10 minutes at three threads on a loaded machine (run r10's
took 8 at ten).

The project's clock check on t9's ``tree.odb``, one session a corner with
placement parasitics::

    clock-check: SS clk       24760 flops,  772 buffers, insertion 389.0 to 451.5 ps, mean 418.5 ps, skew 62.6 ps
    clock-check: SS clk        2410 port registers, worst 26.4 ps from the mean (q_ack_data\[24\]$_DFF_P_), limit 50.0 ps
    clock-check: PASS SS: port registers from the mean arrival clk 26.4 ps, ring_clk 1.3 ps, within the specification's 5% of the period
    clock-check: TT clk       24760 flops,  772 buffers, insertion 301.9 to 356.1 ps, mean 325.0 ps, skew 54.2 ps
    clock-check: PASS TT: port registers from the mean arrival clk 21.8 ps, ring_clk 1.4 ps, within the specification's 5% of the period
    clock-check: FF clk       24760 flops,  772 buffers, insertion 252.7 to 302.6 ps, mean 272.3 ps, skew 49.9 ps
    clock-check: PASS FF: port registers from the mean arrival clk 23.2 ps, ring_clk 1.5 ps, within the specification's 5% of the period

The scan stitch (``flow/scan_stitch.tcl``, four threads) read t9's tree and
built the same chains as in run r10, and the repair stage's first report, after
the scan enable's repair, is the stitched design's::

    scan: 70 chains, 79 to 359 flops
    cts_stitched: setup WNS -47.0 ps, TNS -3014.6 ps, hold WNS -75.2 ps

Run r10 gave ``cts_stitched: setup WNS -101.6 ps, TNS -11861.9 ps, hold WNS
-95.7 ps`` there, 1.6 ps past the 100 ps bound beyond which the stage skips
setup repair. On this tree setup repair ran::

    [INFO RSZ-0094] Found 844 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 168 out of 844 (20.00%) violating endpoints...

The 844 endpoints are those under the stage's 40 ps margin. The repair showed
no progress row after 19 minutes at four threads on a loaded machine and was
stopped, so the repaired design and its hold figures are open.

Before and after
----------------

Run r10's tree against trial t8, both measured on their ``tree.odb`` before
scan stitching and repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10's tree
     - t8
   * - ``clk`` insertion at SS, min, mean and max
     - 499.7, 557.2, 620.6 ps
     - 389.0, 418.5, 451.5 ps
   * - skew between ``clk`` registers at SS
     - 121.0 ps
     - 62.6 ps
   * - ``clk`` insertion at FF, min, mean and max
     - 297.8, 349.7, 401.0 ps
     - 252.7, 272.3, 302.6 ps
   * - skew between ``clk`` registers at FF
     - 103.2 ps
     - 49.9 ps
   * - clock gates ahead of the register mean at SS
     - 65.1 to 222.1 ps
     - 13.7 to 50.7 ps
   * - SRAM clocks from the register mean at SS
     - -8.7 to +56.9 ps
     - -13.4 to +10.8 ps
   * - clock-gating checks missed at SS, worst
     - 28, -64.9 ps
     - 123, -52.4 ps
   * - setup at SS before repair: WNS, TNS, endpoints
     - -74.5 ps, -8.5 ns, 359
     - -52.4 ps, -3.4 ns, 193
   * - hold at FF before repair: endpoints short, worst
     - 6,356, -91.9 ps
     - 1,593, -62.1 ps
   * - clock pin slew at TT: worst, pins over 60 ps
     - 193.0 ps, 233
     - 44.8 ps, 0
   * - port registers from the mean at SS, TT and FF
     - 24.9, 34.7, 45.3 ps
     - 26.4, 21.8, 23.2 ps
   * - the same on the global route of the clock nets, SS and FF
     - 45.0, 41.5 ps
     - 27.4, 24.7 ps
   * - skew at SS on that route
     - 168.9 ps
     - 70.2 ps
   * - cells on the clock nets: buffers, inverters (the builder's dummy
       loads), clock gates
     - 3,788, 455, 145
     - 555, 217, 2,327
   * - enable buffers
     - none
     - 283

What failed or was not checked
------------------------------

- The repair after the tree was stopped in its first setup pass (above).
  Routing, extraction and the sign-off command (with its clock gate proof
  and port skew check) are still to be run on this tree. The port figures
  rest on placement estimates and a global route of the clock nets alone.
  The 30 ps aim leaves 20 ps of the 50 ps limit for extraction. Run r10's
  port registers moved by up to 40 ps there, mostly on chains of small delay
  cells that this tree no longer has, but whether 20 ps is enough is not
  known until the tree is extracted.
- More clock-gating checks miss at SS, because each of the 2,327 gate copies
  is an endpoint of its own. The worst miss is smaller (-52.4 against
  -64.9 ps), but the enable's buffer tree adds one or two buffers to every
  enable path. The worst path runs from ``q_sp_ready`` (450 ps budget)
  through the enable's logic and two enable buffers. These misses are left
  to timing repair, or to enables registered a stage earlier in the RTL.
- Hold misses before repair remain at FF (1,593 endpoints, -62.1 ps). The
  worst in the stage's report are ``tx_in`` to ``u_tx.stage_1``, where the
  registers are clocked some 25 ps after the mean and 5% on-chip variation
  on about 420 ps of insertion takes another 40 ps.
- The builder added 222 dummy loads to even out its leaves. The design has
  2,327 clock gate cells instead of 145, about 670 um2 more cell area, and
  283 enable buffers.
- The stage's global route leaves its cell grid in the database. The global
  route stage was not run on it.
- Arrivals at SS and FF for the port step are read in one session with both
  corners. ``func.sdc`` has no generated clock, and the step's last figures
  agreed with the one-corner sessions within 0.3 ps.
