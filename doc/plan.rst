Fetlar-QFP design plan
======================

Fetlar-QFP parses the decrypted payload of QUIC packets for one 200 Gb/s port
of the DPU receive pipeline and sorts the frames into six queues. It runs at
1.0 GHz on ASAP7, takes one 32-byte beat per cycle, and is implemented flat as
one level, ``fetlar_qfp``. What is seen at its ports and registers is specified
in the interface document. This plan gives the units, the budgets they were
sized from, the floorplan, and the clock and power plans.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A beat of 32 bytes a cycle at 1.0 GHz carries 256 Gb/s. The port needs
200 Gb/s of packet bytes, so beats may be held for at most 22% of the cycles,
partial last beats included. Holds come only from beats with more starts than
slots and from a second frame to one queue within two cycles.

Latency
~~~~~~~

The budget is 16 cycles from the edge that accepts a beat to the first
descriptor or entry of a frame in it, with back-to-back beats and empty, ready
queues.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - input register and look-ahead (waits for the next beat)
     - 2
   * - position decoder
     - 3
   * - boundary resolver, chain stage and first issue of the beat
     - 2
   * - further issues of a beat with many starts: three fit the budget,
       enough for the worst case of the review (an ACK and four control
       frames in one beat), and each further issue adds a cycle
     - 0 to 3
   * - extraction slot
     - 3
   * - dispatcher
     - 2
   * - queue, empty, to its output register
     - 1
   * - total
     - 13 to 16, and one more for each further issue beyond three

Cycle budget
~~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C) a cycle of 1,000 ps loses 30 ps to
setup uncertainty, about 50 ps to clock-to-output and setup of the flip-flops,
and 5% to on-chip variation on the data path. That leaves about 830 ps, or 20
to 24 gate levels, of logic per stage. The resolver's carried-state loop has
to fit one such stage. The decoder therefore registers successors and second
successors, and the resolver's chain stage works out, for every position, the
whole chain of up to ``SLOTS`` starts that follows from it, with their queues,
the start that leaves the beat and its fields. The loop then reads one
working register and needs a single select by the carried position per issue.
The working register holds through clock gates, so the late hold signal
drives a few gate enables rather than every record bit, and the skid sits
ahead of the chain stage.

Port budgets
~~~~~~~~~~~~

The outside world takes the stated share of each port's cycle, counted from
the mean clock arrival at the port registers. What is left for the block is:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside, before uncertainty
   * - ``in_*``, ``scan_*``
     - 380 ps
     - 620 ps from pin to register
   * - ``q_*``
     - 450 ps
     - 550 ps from register to pin
   * - ``tx_in``, ``tx_out``
     - 550 ps
     - 450 ps, pin to stage 1 and stage 2 to pin
   * - ``ring_*``
     - 2.0 ns of 5.0 ns
     - 3.0 ns

Every port has a register next to its pin, so these budgets hold only wire and
buffer delay, beside a few gates from ``in_valid`` and ``in_sop`` to the
``in_ready`` register.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Queue
     - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - stream payload, datagram payload
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.80
     - 6,224
   * - stream descriptors
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.00
     - 1,404
   * - datagram descriptors
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.00
     - 351
   * - ACK entries, control entries
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.00
     - 2,809
   * - total
     -
     - 9
     -
     - 10,788

The macros have a typical timing view only, so sign-off derates them by 10%
and every figure that rests on them is an estimate.

Pipeline and unit interfaces
----------------------------

The parse pipeline runs on ``clk`` from west to east:

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cycles
     - Job
   * - Input port
     - ``qfp_input``
     - 1
     - input register, packet framing, per-packet configuration,
       ``in_ready`` from the room in the stages ahead of the resolver
   * - Look-ahead
     - ``qfp_lookahead``
     - 1
     - holds beat *n* until beat *n+1* of the packet or the packet end, and
       forms the 48-byte view (beat plus 16 bytes)
   * - Position decoder
     - ``qfp_position_decoder``
     - 3
     - 32 decoder cells: outcome, header length, frame length, successor and
       second successor of every position
   * - Boundary resolver
     - ``qfp_boundary_resolver``
     - 2
     - skid, chain stage (the chain of starts from every position), working
       register, carried-state loop and hold, up to ``SLOTS`` starts per
       issue, payload segments, queue room
   * - Extraction slots
     - ``qfp_extract_slot``
     - 3
     - window select from 48 bytes, field decode, descriptor and entry
       formatting
   * - Dispatcher
     - ``qfp_dispatcher``
     - 2
     - queue writes, payload realigners, header beats, counter events
   * - Queues
     - ``qfp_queue_entry``, ``qfp_queue_payload``
     - 1 to 3
     - write staging, output buffer, macro, output register

While the working register holds a beat, each stage ahead of it takes the
beat behind it as long as it or a later stage is empty, so idle cycles and
beats dropped for a missing ``in_sop`` close up behind a held beat. The
stage enables come from registered valid bits, and ``in_ready`` falls only
once the input register, the look-ahead, the three decoder stages and the
skid are all full.

The outcome of every frame is decided in the decoder, from the type byte, the
reach, the packet type, the packet end and the configuration. The resolver
then only selects starts and cuts payload into segments, and the slots only
format what the decoder has classified.

Outcome codes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Written
   * - 0
     - ``PAD``
     - nothing; its length goes to the padding counter
   * - 1
     - ``STREAM``
     - stream descriptor, data to the stream payload queue
   * - 2
     - ``CRYPTO``
     - stream descriptor, data to the stream payload queue
   * - 3
     - ``DATAGRAM``
     - datagram descriptor, data to the datagram payload queue
   * - 4
     - ``ACK``
     - ACK entry (frame of at most 12 bytes)
   * - 5
     - ``CONTROL``
     - control entry (frame of at most 12 bytes)
   * - 6
     - ``LONG``
     - datagram descriptor kind 3, header beat and the frame to the datagram
       payload queue
   * - 7
     - ``EXCEPTION``
     - datagram descriptor kind 2, header beat and the rest of the packet to
       the datagram payload queue; ends the packet's parse
   * - 8
     - ``ERROR_ENCODING``
     - error entry with code 0x07 to the control queue; ends the packet
   * - 9
     - ``ERROR_VIOLATION``
     - error entry with code 0x0a to the control queue; ends the packet
   * - 10
     - ``DROP``
     - nothing; counted as dropped by ``ENABLE``

For ``EXCEPTION`` the frame length is the number of bytes from the type byte to
the packet end. For a STREAM frame without a length field and for DATAGRAM
0x30 the frame runs to the packet end. For ``PAD`` the length is the padding
run of at most 17 bytes.

Issue bundle
~~~~~~~~~~~~

The resolver hands one issue per cycle to the slots and the dispatcher. A beat
with more starts than slots, or with a queue conflict, is issued again in the
following cycles with the remaining starts. All signals come from registers in
the resolver.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``issue_valid``
     - 1
     - the bundle is valid
   * - ``issue_data``
     - 384
     - the beat (bytes 0 to 31) and its look-ahead (bytes 32 to 47, zero
       after the packet end)
   * - ``issue_tag``
     - 16
     - connection tag
   * - ``issue_space``
     - 2
     - packet type
   * - ``issue_offset``
     - 14
     - packet offset of byte 0 of the beat
   * - ``start_valid``
     - ``SLOTS``
     - slot *s* has a start; starts fill slots from slot 0 in byte order
   * - ``start_position``
     - ``SLOTS`` x 5
     - byte position of the type byte, 0 to 31
   * - ``start_outcome``
     - ``SLOTS`` x 4
     - outcome code
   * - ``start_length``
     - ``SLOTS`` x 14
     - frame length in bytes
   * - ``start_header``
     - ``SLOTS`` x 5
     - header length in bytes up to the data (frame length for frames
       without data), 1 to 17
   * - ``stream_segment_valid``
     - 1
     - this issue carries stream payload bytes
   * - ``stream_segment_low``, ``stream_segment_high``
     - 6, 6
     - the bytes ``[low, high)`` of the beat, ``low < high <= 32``
   * - ``stream_segment_first``, ``stream_segment_last``
     - 1, 1
     - first and last segment of one frame's data
   * - ``datagram_segment_valid``, ``_low``, ``_high``, ``_first``, ``_last``
     - as above
     - datagram payload bytes, for DATAGRAM data, long frames and exceptions
   * - ``datagram_segment_header``
     - 1
     - write a header beat ahead of this first segment; its offset is
       ``issue_offset + datagram_segment_low``

The resolver keeps these rules, so that the units after it never stall:

- At most one start per issue whose outcome writes the stream descriptor
  queue, and likewise for the datagram descriptor, ACK and control queues.
  Errors count for the control queue, long frames and exceptions for the
  datagram descriptor queue.
- At most one segment per payload queue per issue. A first datagram segment
  is not issued in the cycle after the last datagram segment of the frame
  before it, because that cycle may be taken by a header beat or the flush of
  the last partial beat. The stream realigner has no header beats and keeps
  one beat in reserve, so stream frames need no such gap.
- No issue writes to a queue whose ``room`` bit is 0.

Queue write ports
~~~~~~~~~~~~~~~~~

The dispatcher writes each queue through a port of three signals:
``QUEUE_write``, ``QUEUE_data`` and ``QUEUE_room``, for the queues ``sd``,
``sp``, ``dd``, ``dp``, ``ack`` and ``ctl``. The queue takes a write in every
cycle in which ``QUEUE_write`` is 1. ``QUEUE_room`` is a register. While it is
1 the queue can take at least 8 more writes, at any rate up to one a cycle,
whatever its reader does. The resolver sees each queue's room ANDed with the
dispatcher's own room for that queue, so that the dispatcher's staging in the
payload realigners is covered too. Room bits are ordered ``sd``, ``sp``,
``dd``, ``dp``, ``ack``, ``ctl`` (bits 0 to 5).

Counter events
~~~~~~~~~~~~~~

Each unit reports events to ``qfp_counters`` as pulses or counts in the cycle
they happen:

.. list-table::
   :header-rows: 1

   * - Source
     - Signals
   * - ``qfp_input``
     - ``event_packet``, ``event_framing``
   * - ``qfp_boundary_resolver``
     - ``event_stall_slots``, ``event_stall_conflict``, ``event_stall_full``
   * - ``qfp_dispatcher``
     - ``event_stream``, ``event_crypto``, ``event_datagram``, ``event_ack``,
       ``event_control``, ``event_error``, ``event_exception``,
       ``event_long`` (one bit each), ``event_dropped`` (3 bits),
       ``event_padding_bytes`` (7 bits), ``event_stream_bytes`` and
       ``event_datagram_bytes`` (14 bits each)

Configuration and resets in the clk domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``qfp_reset_sync`` gives ``rst_ports``, which closes ``in_ready`` and every
``q_*_valid`` one cycle before ``rst_logic`` resets the logic and opens them one
cycle after. ``qfp_config_sync`` holds the configuration on the ``clk`` side
(``config_role``, ``config_enable[4:0]``) and ``config_loaded``, which is 0
from reset until the first configuration has arrived from the ring domain.
``qfp_input`` keeps ``in_ready`` at 0 while ``config_loaded`` is 0, and latches
the configuration with each packet's first beat, so the packet carries it down
the pipeline.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (hold, setup)
     - Domain
   * - ``clk``
     - 1.0 ns
     - 8 ps, 30 ps
     - everything but the ring node
   * - ``ring_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 8 ps, 150 ps
     - ring node and configuration registers

``rst_n`` is synchronized on both edges by two ``clk`` flip-flops, so every
reset action starts at a ``clk`` edge and the port registers see only timed
paths. ``ring_rst_n`` comes from the ring master, synchronous to ``ring_clk``,
and resets the ring node directly. All resets inside the block are
synchronous, because ASAP7's scan flip-flop has no asynchronous reset.

Three handshakes cross between the domains, each a four-phase exchange on
level signals through two-flop synchronizers:

- reset status, from ``qfp_config_sync`` to the ring node: every ``clk`` reset
  raises it, and it stays up until the ring node has acknowledged it and the
  reset has ended, so the ring domain sees even a reset of one ``clk`` edge;
  the ring node acknowledges only once it sees ``rst_n`` high, and the
  ``clk`` side takes the acknowledge as low while it sees ``ring_rst_n`` low;
- configuration, from the ring node to ``qfp_config_sync``, with its data
  held in a register while the request is up, sent after every write, after
  a ring reset, and once the ring node sees the reset status fall;
- counter snapshot, from the ring node to ``qfp_counters``, which copies one
  counter into a snapshot register without reset.

When the ring node sees the reset status, it drops both requests, fails a
snapshot whose counter was not yet copied, and answers SNAPSHOT with ERROR
until the status falls. The ``clk`` side takes no request while the status is
up, and after it only a request that it has first seen low, so a request
raised before the release, or held by ring flip-flops that were never
clocked, is never taken. Each side also synchronizes the other domain's reset
pin, because a known pin is the only defined input that a side has while the
other's clock has not yet run. In a four-state simulation the acknowledge is
then low and known through the ``clk`` reset, and through the ring reset
where ``rst_n`` was released first, so the status settles in either order.
The exchange relies on a ``ring_clk`` period of more
than three ``clk`` periods: with three ``clk`` resets within about two
``ring_clk`` cycles, the ring node could rewrite the held configuration while
the ``clk`` side captures it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - ``func``
     - ``clk`` 1.0 ns, ``ring_clk`` 5.0 ns
     - ``scan_en`` = 0
   * - ``shift``
     - both at 10 ns
     - ``scan_en`` = 1, ``rst_n`` = 1, ``ring_rst_n`` = 1

Scan chains hold at most 400 flip-flops, never mix the two clocks, and end
near their ``scan_out`` pins. Clock gates are the kit's ICG cell behind
``qfp_clock_gate``, with the test enable on ``scan_en``.

Floorplan
---------

The data flows from west to east, and the floorplan follows it. The core is a
rectangle of 1.25 to 1, wider east to west, whose area holds the synthesized
cells with their scan twins and the nine macros at 46% utilization. The
outline is fixed at RTL freeze, so a later change of cell area does not move
it. Run r10 synthesized the frozen RTL to 18,523 um2 of cells with their scan
twins and 10,789 um2 of macros, 29,312 um2 in all. At 46% that needs
63,722 um2 of core, and at 1.25 to 1 a width of 282.23 um. Rounded up to whole
sites of 0.054 um and rows of 0.27 um, the core is 5,227 sites by 837 rows,
282.258 by 225.990 um (aspect 1.249, 46.0% at start). A margin of 40 sites and
8 rows on each side, 2.16 um, gives a die of 286.578 by 230.310 um
(66,002 um2), which is the specification's ceiling on die area. The flow
settings hold these two core sides as numbers.

.. code-block:: text

   x: 0                                   ~105          ~195 ~207      276
      +-----------------------------------+-------------+--------------+
      | in_ pins, byte 0 at the south     | tx stage 2  | ACK |ch| CTL |
      | input, look-ahead                 +-------------+  (MY | R0)  |  q_
      | position decoder                  | SP0 |ch| SP1+--------------+  pins
      | resolver at the decoder's centre  | DP0 |ch| DP1| SD0 |ch| SD1 |
      | slots, dispatcher                 +-------------+--------------+
      | ring and scan pins                | tx stage 1  | DD  |        |
      +-----------------------------------+-------------+--------------+
                                           south: tx_in, north: tx_out

- The west edge takes the payload input on M4, byte 0 at the south end, so
  that each decoder cell lies level with its bytes. The ring and scan pins sit
  at the south end of the west edge, and the clocks and resets in its middle.
- The payload macros stand as two mirrored pairs, ``MY`` beside ``R0``, in a
  block in the middle of the east half. Their pins face a shared channel,
  which holds that queue's write, output buffer and read logic.
- The ACK, control and stream descriptor pairs and the datagram descriptor
  macro stand in one column flush with the east core edge.
- Each channel is sized from the area of the cells that its queue keeps
  there (its flip-flops and their fan-in), at 50% density, and is never
  narrower than 14 um. Global placement sees a density limit in the channels,
  which is lifted before legalization.
- Every macro has a 2 um halo covered by a hard blockage. Macros are never
  rotated and sit on the manufacturing grid.
- ``q_*`` pins are on M6 on the east edge, in the order of their macros.
- ``tx_in`` and ``tx_out`` spread over the payload block's width on M5 and M7,
  on the south and north edges. The stage-1 registers sit in the band below
  the block and the stage-2 registers in the band above, and the wires
  between them cross the macros on M5 and M7.
- Taps stand every 25 um, inside the kit's 30 um, and rows beside the macros
  get end caps.

Layers and power grid
---------------------

Signals route on M2 to M7. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width and pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
   * - M5
     - straps in pairs, on M5 tracks
     - 0.12, pitch 5.376
   * - M6
     - straps
     - 0.288, pitch 5.4
   * - M7
     - sparse straps, leaving tracks for the transmit bus
     - 0.544, pitch 21.6
   * - M8, M9
     - mesh; the M9 straps are the block's supply pins
     - 1.6, pitch 21.6

The rails join the M5 straps through via stacks whose M3 and M4 pads are put
on the nearest routing tracks, because pads between two tracks blocked both
and left spacing errors and shorts in run r10's routing. The macros join the
grid through M4 to M5 connections. The via arrays
between M6 and M7 and between M8 and M9 use a wider cut pitch than the
grid generator's default, because its default breaks the kit's via spacing.
Static IR drop must stay within 3% on each rail (19 mV at 0.63 V) with 6 mW
for each 256x128 or 64x256 macro, 4 mW for each 256x64 and 3 mW for the
256x32.

Parasitic estimates
-------------------

The stages before detailed routing estimate wire parasitics from a
resistance and a capacitance per um. Global route starts from the values
of each wire's layer and scales every net by the track fill along its
route, as described at the end of this section. Placement and the clock
tree use the mean of M2 to M7 for signal nets and the values of M5 for
clock nets. The technology set-up derives all of these from the kit's
OpenRCX rules each time it is built. It draws a calibration block of 40 by
40 um in which random wires of 1 to 9 um cover 44% of every track of M2 to
M7, extracts it with the rules, and divides
each layer's extracted capacitance, ground and coupling together, and its
resistance by the length of its wires. Wires within 3 um of the block's edge
are left out. M1, M8 and M9 carry no signal wires, so each takes the values
of a single wire alone. Vias keep the kit's resistances. You find the values
in ``tech/rc.tcl`` and the calibration's log in ``tech/rc_calibrate.log`` of
the build folder. The set-up of commit ``e319962`` derives these, with the
capacitance of the kit's own ``setRC.tcl`` for comparison:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance (fF/um)
     - Resistance (ohm/um)
     - Kit's capacitance (fF/um)
   * - M2
     - 0.1875
     - 29.82
     - 0.1845
   * - M3
     - 0.1654
     - 31.40
     - 0.1540
   * - M4
     - 0.1967
     - 18.13
     - 0.1894
   * - M5
     - 0.1858
     - 19.09
     - 0.1716
   * - M6
     - 0.2073
     - 11.96
     - 0.1761
   * - M7
     - 0.1999
     - 12.59
     - 0.1470

The 44% track share is the only value set by hand. It was chosen on the
routed database of run r10, as the share at which the total stays well
within the specification's 5% while the most nets fall within 10%, so the
figures of run r10 below come from a fit tuned on that run. The next routed
run is the first that checks it independently.

.. list-table::
   :header-rows: 1

   * - Unit RC (run r10, routed database, ``make rc-correlation``)
     - Nets over 20 um within 10%
     - Total
   * - kit's ``setRC.tcl``
     - 33.6% of 24,282
     - -7.53%
   * - derived by the set-up
     - 48.9% of 24,282
     - +1.99%
   * - specification
     - at least 90%
     - within 5%

Coupling to neighbouring wires makes up 60% of the extracted capacitance,
and it depends on where a wire runs more than on its layer. An M4 wire in the
nearly empty corner east of the datagram descriptor macro has 0.08 fF/um,
against 0.20 fF/um in the calibration block. One value per layer therefore
cannot bring 90% of the nets within 10%: on run r10, even the detailed
route's own lengths with each layer's capacitance fitted to the extraction
bring only 52.9% of the nets within 10%.

The global-route estimate therefore follows the fill around each route.
The set-up draws 49 more blocks of 24 by 24 um in the calibration layout.
In each of them M2, M4 and M6 are filled to one share and M3, M5 and M7 to
another, both taken from 3% to 90% in seven steps, so that every layer is
extracted at each pair of its own fill and the mean fill of the layers
above and below. The capacitance per um at each pair, relative to the
layer's unit value, forms the layer's fill table in ``tech/rc_fill.tcl``.
After routing, the global-route stage counts the wire in every gcell and
layer from all nets' guides. A guide across several gcells holds a wire
from the centre of its first gcell to the centre of its last, and the
supply rails and straps count by their width in tracks. Each piece of a
net's route takes the table's value at the fill of the other wires in its
gcell, against the gcell's other tracks, and at the mean fill of the
layers above and below. The net's capacitors in the unit estimate are
scaled by the mean of these values along the route, weighted by length,
and the scaled SPEF is read back, so that the stage's timing and
``make rc-correlation`` see the same capacitance. Nothing in the tables is
fitted to a routed run, and the unit values divide out of each net's
result, so the 44% share no longer sets the global-route estimate. The scaling adds
about two minutes to the stage.

.. list-table::
   :header-rows: 1

   * - Global-route estimate (routed databases, ``make rc-correlation``)
     - Nets over 20 um within 10%
     - Total
   * - unit RC per layer, run r12
     - 47.8% of 23,439
     - +2.55%
   * - scaled by the track fill, run r12
     - 71.1% of 23,439
     - -0.95%
   * - scaled by the track fill, run r10
     - 73.2% of 24,282
     - -1.04%
   * - specification
     - at least 90%
     - within 5%

The fill of a gcell cannot tell a bundle, in which every wire has both
neighbours, from the same number of wires spread across it. Where the
global and detailed routes agree within 10% in length and layers, 72% of
run r12's nets fall within 10%, and the same factors on the detailed
route's own lengths reach 77%. The 90% share is not met on these runs.

Clock tree
----------

The ``clk`` tree is built up from its registers. Every register hangs on a
leaf driver that clocks one compact cluster of at most 16 registers within
20 um. For a gated register the leaf driver is a copy of its clock gate
(ICGx4), placed at the cluster's centre, so a gate whose registers are spread
over the die gets one copy for each cluster. The copies share the gate's
enable and test enable and carry its name with the suffix ``_clone_N``, and
each shared enable is driven through a tree of buffers with a fanout of 12.
The ungated registers get BUFx6f leaf buffers in the same way. Each SRAM clock
pin (25 fF) gets a BUFx12f leaf buffer of its own, so the macros are clocked
with the registers that feed them rather than on an early macro tree.

A trunk of BUFx16f buffers, about 35 um apart, runs from the clock pin in the middle
of the west edge to the centre of the leaf drivers. From its end the tree
builder balances an H-tree down to the leaf drivers themselves, in stars of
about 15 leaf drivers some 20 um across. The trunk and every net above the
leaf drivers carry a rule of double width and spacing on M6 and M7. The
global router still takes most of these nets on M4 and M5, where the rule
does not reach (run r12: the trunk's 175 um of guides on M4 and M5), so the
trunk is not yet held to M6 and M7. A clock gate
is therefore clocked only its own delay and its leaf wire ahead of its
registers, and the builder balances gated and ungated registers alike.

The registers at every port must lie within 50 ps (5% of the period) of their
clock's mean arrival at every corner. The stage checks them on a global route
of the clock nets at SS and FF, because extraction moved port registers by up
to 40 ps against the placement estimate (run r10). A leaf whose port registers
are late at both corners, and more than 20 ps late at one of them, is moved
onto a copy of the tree buffer above it, which drives only such leaves, and
one early in the same way gets leaf buffers in front of its driver. The stage
stops if a port register is still more than 30 ps from the mean on the
global route, because extraction moved run r10's port registers by up to
28 ps against that estimate. The registers that the scan stitch later makes
chain heads and tails are not yet checked again after the stitch. Every correction is
made of the tree's own cells, so it tracks the tree from SS to FF. The
``ring_clk`` tree is small and stays in the west.

The tree is held to the figures below, with placement parasitics unless a
global route is named. Run r11 met each of them with the tree built on run
r10's placement, before the scan stitch and repair, which it did not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Design value
     - Derivation
   * - ``clk`` insertion at SS
     - about 420 ps on average, at most 480 ps to any register
     - trunk of five BUFx16f over 143 um, about 145 ps; seven tree levels
       of 25 to 50 ps; leaf driver about 50 ps
   * - skew between ``clk`` registers at SS
     - at most 75 ps, also on the global route
     - tree levels balanced within about 30 ps; leaf loads of 1 to 16
       registers spread the leaf delay by about 25 ps; star and leaf wires
       about 15 ps
   * - clock gate ahead of its registers at SS
     - at most 60 ps
     - one ICGx4 delay and its leaf wire
   * - clock pin slew at TT
     - at most 60 ps
     - the specification's limit; a leaf of 16 registers (8 to 10 fF of
       pins and about 10 fF of wire) on an ICGx4 or BUFx6f gives about 45 ps
   * - port registers from their clock's mean
     - within 50 ps at SS, TT and FF; within 30 ps on the global route at
       SS and FF when the tree is built
     - the specification's 5% of the period, less 20 ps for the difference
       between the estimate and extraction; run r10's tree moved by 21 ps at
       SS and 28 ps at FF from that estimate to extraction, so the stage aims
       at 20 ps

The scan chains are stitched once the tree is built, in wedges around the
scan pins, and within a wedge from leaf to leaf from later to earlier
arrival. A wedge is narrower than a leaf of 20 um, so a leaf is split over
about three chains, and links between leaves lose to the clocks' spread and
on-chip variation (run r12: 7,847 such links for 2,611 leaves, 3,936 of
them into a later leaf at FF). The hold repair after the tree mends them.

LVT is the main threshold voltage. SLVT is used only where timing repair needs
it, and stays under 28% of the cells.

Stage margins
-------------

Each stage before routing repairs setup against a fixed margin, so that its
estimate is no more optimistic than the extracted slack at the end. The
margin is at most 8% of the period (80 ps). Placement uses 40 ps.

The margins are derived from the difference between each stage's setup
slack and the final extracted slack on the 1,000 worst extracted endpoints,
as ``stage-margins`` measures it. On run r22 (the tables in its
``checks/margins`` folder) the differences were:

.. list-table::
   :header-rows: 1

   * - Stage
     - Endpoints
     - Median
     - 90th percentile
     - 95th percentile
     - Largest
     - Margin in the flow
   * - placement (ideal clocks)
     - 690
     - 62.1 ps
     - 142.8 ps
     - 161.6 ps
     - 290.5 ps
     - 40 ps
   * - after the tree
     - 1,000
     - 50.6 ps
     - 109.7 ps
     - 173.6 ps
     - 200.2 ps
     - 40 ps
   * - global route
     - 1,000
     - 9.8 ps
     - 32.0 ps
     - 37.4 ps
     - 67.0 ps
     - 20 ps

A margin held on 95% of the endpoints is the 95th percentile. At global
route that is 37.4 ps, so a margin of 40 ps there is derived from run r22;
it is not yet in the flow, since it changes the global route, and it is
judged only on a later run. At placement and after the tree the 95th
percentile lies over twice the 80 ps ceiling, so no margin within it can
hold: the estimate itself is too optimistic there. Extraction gave run
r22's signal nets of 4 fF and more 1.59 times the placement estimate's wire
resistance and 1.06 times its capacitance (``scripts/wire_scale_fit.py``),
which is one cause; the detours that the global route's full reroutes give
repaired nets are another (``runs/r22-release.rst``). The repair after the
tree on wires scaled by that fit is run r27's trial
(``runs/r27-fitted-scale.rst``).
