Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who got only the requirements and the plan. They worked concrete cases through
it and reported faults that they could show. A second reading of the plan gave
six more cases (rows 11 to 16). A later change of the RTL or of the clock
structure gets the same reading of the plan and the change alone before it
lands (rows 17 on). Each row gives the failing case, its severity,
what was changed, and the run that covers it. Runs are the testbench's
``+test=`` names, and layout runs are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Each zero byte was a PADDING frame, so a padded beat made 32 starts and
       a 1,450-byte probe took about 363 cycles instead of 46.
     - high
     - A zero byte starts a PADDING frame that runs to the next nonzero byte,
       the end of its reach or the packet end. Padding is counted in bytes.
     - ``padding``, ``workload``
   * - 2
     - The exception copy went to the control queue at 12 bytes every two
       cycles, so a 1,450-byte packet behind an unsized ACK_ECN frame took 242
       cycles.
     - high
     - Exceptions go to the datagram queues as payload beats at the beat rate.
       CRYPTO goes to the stream queues.
     - ``exceptions``
   * - 3
     - Toggle crossings lost their parity when one domain was reset alone.
     - medium
     - Four-phase level handshakes, a full configuration reload after either
       reset, a snapshot register without reset, and ERROR for a counter read
       during ``rst_n``.
     - ``reset``, ``ring_reset``
   * - 4
     - ``in_ready`` stayed high on the edge at which the reset took effect, and
       the ring node dropped the first word after ``ring_rst_n`` rose.
     - medium
     - The ports close one cycle before the logic resets. ``ring_rst_n`` is
       synchronous, so the first word after it is handled.
     - ``reset``, ``ring_reset``
   * - 5
     - A functional-mode false path on the scan ports made them asynchronous
       and removed the hold check of ``scan_out``.
     - medium
     - The scan ports keep their delays in functional mode, and ``scan_en`` is
       held by case analysis.
     - ``signoff run --early`` in CI, both modes
   * - 6
     - An ACK and four control frames in one beat left at 13 to 19 cycles,
       because the macro took one entry every two cycles.
     - medium
     - Each entry queue has an output buffer that takes one entry a cycle.
     - ``latency``
   * - 7
     - A gap inside a packet delayed the frames of the beat before it past
       16 cycles.
     - medium
     - The latency bound applies to back-to-back beats. A gap is allowed and
       delays the beat before it.
     - ``latency``, ``backpressure``
   * - 8
     - The drawn macro column did not fit the 180 um core.
     - high
     - The payload pairs form a block in the middle of the east half, and the
       other macros stand in one column at the east edge.
     - first placement run, floorplan check in CI
   * - 9
     - The resolver loop and its hold did not close: 775 to 815 ps of logic
       against 828 ps, and stopping about 1,100 decoder registers took 805 to
       845 ps.
     - high
     - The decoder registers each position's successor and second successor,
       and the resolver's chain stage works out the whole chain of starts
       from every position ahead of a working register that holds through
       clock gates. The loop is then one select by the carried position,
       and the skid sits ahead of the chain stage.
     - placed timing at the slow corner, run r07 (met: block +27.4 ps,
       resolver +35.7 ps; -590 ps in run r03); after the rebuilt tree and
       its repair the block meets with placement parasitics (run r12,
       +20.3 ps); at global route the worst path runs from a resolver
       group's ``skid_select`` copy into its ``work_bits`` (-228.2 ps after
       the reroute, +20.4 ps after a second repair round on r12's database);
       not yet extracted
   * - 10
     - Stage-1 transmit flip-flops drive 27 to 31 fF over the macros with no
       room for a repeater, giving 390 to 450 ps of slew against 320 ps.
     - low
     - Each stage-1 bit is driven by a strong flip-flop or an x4 buffer.
     - the scan stage gives stage 1 x4 scan flip-flops; sign-off's
       electrical check on run r10 finds no slew or capacitance miss on
       their outputs or on the ``tx_out`` registers' data inputs
   * - 11
     - Exception descriptors had room for only two kind bits, so two
       exceptions of one connection from different packet types could not be
       told apart.
     - high
     - Each exception and long-frame payload starts with a header beat that
       holds the packet type and the frame's offset.
     - ``exceptions``
   * - 12
     - A legal STREAM offset of 2\ :sup:`48` or more was an error and closed
       the connection.
     - high
     - A stream ID or offset beyond its descriptor field makes the frame an
       exception, which loses nothing.
     - ``exceptions``
   * - 13
     - After ``rst_n`` alone, the first packets were checked with the reset
       configuration, so a client rejected HANDSHAKE_DONE.
     - high
     - ``in_ready`` stays low after ``rst_n`` until the first configuration
       has been loaded from the ring domain.
     - ``reset``
   * - 14
     - The asynchronous assertion of ``rst_n`` changed ``in_ready`` and
       ``q_*_valid`` inside the neighbours' setup window.
     - medium
     - ``rst_n`` is synchronized on both edges, and the ports close from a
       register one cycle before the logic resets.
     - ``reset``, port timing at sign-off
   * - 15
     - A counter read had no free ring slot for its response.
     - medium
     - A read is a SNAPSHOT and a later FETCH, and every response goes out in
       its request's own slot.
     - ``ring``
   * - 16
     - ACK and control frames of several entries stalled beats that must take
       one cycle.
     - medium
     - ACK and control frames of at most 12 bytes take one entry. A longer
       sized frame goes alone to the datagram queues as a long frame, and
       parsing goes on after it.
     - ``exceptions``, ``workload``
   * - 17
     - The register copies of ``load_word`` and ``skid_select`` (commit
       107a90a) index the select copy of record bit b as 3j + b / 20. A
       record wider than 60 bits would address a seventh copy that does not
       exist. The reading found no fault in the copies' next state, reset,
       held beats, shift or gated cycles, and a side-by-side simulation of
       the old and new modules over 13,000 random cycles matched.
     - low
     - None. The record is 58 bits wide, fixed by the decoder's fields.
     - ``bench`` and ``mutants`` at commit 107a90a
   * - 18
     - The same change makes the late ``hold`` reach about 119 data inputs
       instead of about 38: 96 select copies, 18 load copies and
       ``use_skid``. In run r10 the select registers' inputs already had
       -19.2 to +48.8 ps at SS, and the work gates' enables -111.7 ps.
     - medium
     - None before a run shows the slack at these endpoints.
     - the first placed and routed run of commit 107a90a (run r12)
   * - 19
     - The rebuilt clock tree (commit 3b693d5) turns every clock gate into
       ``ICGx4_ASAP7_75t_L``, which the scan-shift check had no model for,
       so the final netlist would not compile there.
     - high
     - The check writes the project's clock gate model under the name of
       every gate master in the netlist.
     - ``scan-shift`` on the netlist of run r12's repaired tree
   * - 20
     - The tree stage aimed port registers at 25 ps on the global route of
       the clock nets and corrected only leaves beyond it at both SS and FF.
       Run r10's tree moved by up to 28 ps from that estimate to extraction,
       so ``beat_data[187]`` at +27.2 ps at FF (run r12) could land near
       55 ps against 50.
     - medium
     - Aim at 20 ps, correct a leaf that is beyond the aim at one corner and
       on the same side at the other, and stop the stage above 30 ps.
     - the tree stage of the next run, then ``clock-check`` and the sign-off
       command's port skew on its extracted database
   * - 21
     - The trunk's double width and spacing is defined on M6 and M7 only,
       while the clock nets may use M4 to M7: the global route put the
       trunk's 175 um on M4 and M5 at default width (run r12).
     - low
     - None yet. The plan says that the trunk is not yet held to M6 and M7.
     - open
   * - 22
     - The port step runs before the scan stitch, which makes 140 more
       registers chain heads and tails, so those are never checked: the tail
       on ``scan_out[46]`` is -27.6 ps at SS (run r12).
     - low
     - None yet. The plan says so.
     - open
   * - 23
     - A clock gate whose output drives no register stopped the tree stage
       with a bare Tcl error.
     - low
     - Such a gate is skipped with a log line.
     - no such gate in the design; the tree stage of the next run
   * - 24
     - The plan said that each chain takes the flip-flops of one tree leaf
       together, but a chain's wedge is narrower than a leaf: 7,847 links
       run between leaves, 3,936 of them into a later leaf at FF (run r12).
     - low
     - The plan now says so. The hold repair after the tree mends these
       links.
     - run r12's repair after the tree: hold +0.2 ps with placement
       parasitics

