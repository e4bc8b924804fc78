Fetlar-QFP integration guide
============================

Fetlar-QFP is a hard block of 286.578 by 230.310 um on ASAP7 that parses the
frames of one 200 Gb/s receive port at 1.0 GHz. The DPU holds four instances,
one per port. Payload enters on the west edge and leaves as six queues on the
east edge. The host transmit bus passes through the block from the south edge
to the north edge, and the register ring, the scan chains, the clocks and the
resets enter on the west edge. This guide tells you how to place, connect,
time and test the instances. What you see at the ports and registers is
specified in the Fetlar-QFP interface document.

The block is not signed off. Run r10 (commit ``abe5eb9``) is the last run
through every stage to the GDS, and most figures below are its own. The flow
has since changed its clock tree, its repairs, its power grid, its scan
constraints and its views. Run r12 (commit ``3b693d5``) is the first run of
the changed flow, and it has so far ended the clock tree and the repair after
it. Each figure names its run, so that a later run can replace it.

Outline
-------

The outline and the core are fixed numbers in the floorplan, so they do not
change with later runs. Every side and coordinate in this guide is given for
the block as drawn (orientation R0), with the origin at the lower left corner
of the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (the LEF's ``SIZE``)
     - 286.578 x 230.310 um, 66,002 um2
   * - core
     - 282.258 x 225.990 um, from (2.160, 2.160) to (284.418, 228.150)
   * - rows
     - 837 rows of 5,227 sites of ``asap7sc7p5t``
   * - cells at start, with their scan twins, and macros
     - 18,523 and 10,789 um2, 46.0% of the core (run r10)
   * - cells after the tree and its repair, taps included
     - 148,198 (run r12), 154,657 (run r10)
   * - SRAM macros
     - nine, all inside the block

Pins
----

Every signal pin lies on the die edge, in bit order within its group. On the
west and east edges the order runs from south to north, and on the south and
north edges from west to east. The transmit bus alternates between M5 and M7
from bit to bit, starting on M5.

.. list-table:: Pin placement of run r10 (positions along the edge in um)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - From
     - To
   * - west
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_data``
     - 2.22
     - 16.14
   * - west
     - M4
     - ``scan_en``, ``scan_in[69:0]``, ``scan_out[69:0]``
     - 16.28
     - 36.01
   * - west
     - M4
     - ``in_data[127:0]``, byte 0 at the south end
     - 38.36
     - 109.88
   * - west
     - M4
     - ``clk``, ``rst_n``, ``in_valid``, ``in_ready``, ``in_sop``,
       ``in_len``, ``in_space``, ``in_tag``
     - 110.27
     - 120.01
   * - west
     - M4
     - ``in_data[255:128]``
     - 120.59
     - 227.72
   * - east
     - M6
     - ``q_dd_*``, ``q_dp_*``, ``q_sd_*``, ``q_sp_*``, ``q_ctl_*``,
       ``q_ack_*`` in this order, each as valid, ready and data
     - 2.26
     - 228.05
   * - south
     - M5, M7
     - ``tx_in[575:0]``
     - 118.67
     - 204.43
   * - north
     - M5, M7
     - ``tx_out[575:0]``
     - 118.67
     - 204.43

In all there are 534 pins on the west edge, 940 on the east edge and 576
each on the south and north edges. The queue groups follow the order of
their macros from south to north. ``q_dd`` ends at 10.19 um, ``q_dp`` at
72.27 um, ``q_sd`` at 103.50 um, ``q_sp`` at 165.52 um and ``q_ctl`` at
196.75 um. The transmit bus spans the width of the payload macros, and each
``tx_out`` bit has the x position and the layer of its ``tx_in`` bit, so
instances stacked in a column at one x line up bit for bit. The abstract
holds these 2,626 signal pins and the ``VDD`` and ``VSS`` pins.

Routing over the block
----------------------

Inside the block, signals route on M2 to M7, and M8 and M9 carry power only.
The transmit bus crosses the payload macros on M5 and M7 between its two
register stages. The abstract obstructs M1 to M7 and the implant layers over
the whole outline, so route no signal over the block and connect to it only
at its pins. M8 and M9 are not obstructed. They hold only the block's supply
straps, which are pins, and the chip grid can run its own straps on M8 and M9
between them. The 2.16 um between the die edge and the core holds no cells.

Supplies and IR drop
--------------------

The supply pins are the grid's M9 and M8 straps. The M9 straps run north to
south over the core from y = 2.151 um to 228.159 um, and the M8 straps run
west to east, 1.6 um wide at the same pitch of 21.6 um for each net. The
chip grid must reach every M9 strap.

.. list-table:: M9 straps (run r10)
   :header-rows: 1

   * - Net
     - Straps
     - Position of the first strap (x, um)
     - Pitch (um)
   * - ``VDD``
     - 13, each 1.6 um wide
     - 16.16 to 17.76
     - 21.6
   * - ``VSS``
     - 13, each 1.6 um wide
     - 5.36 to 6.96
     - 21.6

The specification holds the block's static IR drop within 3% on each rail.
That limit is the block's own share. The drops of the levels in a hierarchy
add, so the chip's grid from its supply to these straps must stay within the
chip's total limit less the block's 3%. The block's figures are measured with
ideal supplies at its M9 straps, so they hold only where the chip's own drop
is counted apart from them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power on the workload, typical corner
     - 146.6 mW, an estimate, because the SRAMs' power is taken from their
       Liberty views and the specification's figure for each macro
     - r10
   * - supply current at 0.70 V, derived from that power
     - about 209 mA
     - r10
   * - static IR drop on ``VDD`` at 0.70 V
     - 1.83% (12.8 mV)
     - r10
   * - static IR drop on ``VSS`` at 0.70 V
     - 2.87% (20.1 mV)
     - r10

Four instances draw about 586 mW on the workload, four times run r10's
estimate. Reserve the full 3% for each instance rather than the measured
drop, because the figures above rest on estimated macro power and will move
with the closure runs. The grid inside the block has also changed since run
r10. Its M5 straps now lie on M5 tracks at a pitch of 5.376 um, and the M3
and M4 pads of the rail via stacks on routing tracks. Each supply keeps 53
M5 straps and the same via cuts, but no IR drop has yet been measured on
this grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (hold, setup)
     - Relation
   * - ``clk``
     - 1.0 ns
     - 8 ps, 30 ps
     - the main clock of the block
   * - ``ring_clk``
     - 5.0 ns
     - 8 ps, 150 ps
     - asynchronous to ``clk``, the register ring's clock

The block is timed with these uncertainties, so a chip clock whose jitter
needs more must be timed again. In scan shift both clocks run at 10 ns from
one source.

Run r10's ``clk`` tree has since been replaced by one built up from the
registers (the design plan, section Clock tree), which has not yet been
extracted. The table gives run r10's extracted figures, and the rebuilt
tree's figures with placement parasitics from run r11, which built it on run
r10's placement.

.. list-table:: Clock pins and insertion delay
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk`` pin capacitance (Liberty view)
     - 40.3 fF
     - 40.7 fF
     - 41.3 fF
     - r10
   * - ``clk`` mean arrival at the registers, extracted
     - 580.4 ps
     - 442.7 ps
     - 368.3 ps
     - r10
   * - ``clk`` insertion, earliest to latest register, extracted
     - 514.3 to 641.7 ps
     - not measured
     - 299.1 to 420.8 ps
     - r10
   * - ``clk`` mean arrival, rebuilt tree, placement parasitics
     - 418.5 ps
     - 325.0 ps
     - 272.3 ps
     - r11
   * - ``clk`` insertion, rebuilt tree, placement parasitics
     - 389.0 to 451.5 ps
     - 301.9 to 356.1 ps
     - 252.7 to 302.6 ps
     - r11
   * - ``ring_clk`` pin capacitance (Liberty view)
     - 4.0 fF
     - 4.2 fF
     - 4.5 fF
     - r10
   * - ``ring_clk`` mean arrival at the registers, extracted
     - 65.3 ps
     - 48.3 ps
     - 39.2 ps
     - r10

Resets
------

``rst_n`` resets the ``clk`` domain. It is asynchronous and active low, and
enters a two-flop synchronizer only, so it needs no timing relation to ``clk``
at the chip level. A pulse takes effect only where a rising edge of ``clk``
samples ``rst_n`` low, so hold it low for at least one ``clk`` period.
``ring_rst_n`` resets the ring domain. It is active low and
must be synchronous to ``ring_clk``, as the ring master drives it. It also
enters a two-flop synchronizer on ``clk``, whose path the block bounds to one
``clk`` period after the ring ports' outside share. A reset of
one domain alone leaves the other domain running. The interface document,
section Resets, gives the full behaviour. What a chip must respect is this:

.. list-table::
   :header-rows: 1

   * - Event
     - What the block does
   * - ``rst_n`` falls
     - The reset takes effect at the fourth rising edge of ``clk`` after the
       first edge at which ``rst_n`` is sampled low.
       Transfers may still complete at the three edges before it. From that
       edge ``in_ready`` and every ``q_*_valid`` are 0.
   * - ``rst_n`` rises
     - ``in_ready`` stays 0 until the ``clk`` domain has loaded a
       configuration from the ring domain. This needs ``ring_clk`` running
       and ``ring_rst_n`` high, and then takes at most 12 ``ring_clk`` cycles
       plus 18 ``clk`` cycles from the release. The load carries what the
       ring domain holds after the release, writes made during the reset
       included. The first beat offered after ``in_ready``
       rises is taken at once.
   * - ``ring_rst_n`` is 0 at a ``ring_clk`` edge
     - The node drops that cycle's word, and ``ring_out_valid`` is 0 in the
       next cycle.
   * - ``ring_rst_n`` rises
     - The word of the first cycle with ``ring_rst_n`` high is handled.

Note that the payload port never opens while the ring domain is held in
reset or ``ring_clk`` is stopped. Release ``ring_rst_n`` and run
``ring_clk`` before you expect ``in_ready``. Either domain may leave reset
first, but hold ``ring_rst_n`` low from power-up until ``ring_clk`` has
sampled it, so that the ring domain never runs unreset beside a released
``clk`` domain. The testbench's ``reset`` and
``ring_reset`` runs assert each reset alone in mid-traffic and access the
block in the first cycle after it. Both passed on the RTL and on the final
netlist in run r10.

Port budgets
------------

Every port has a register next to its pin, and no path runs from an input
to an output. The chip gets the outside share of each port's cycle, and the
block keeps the rest.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
   * - ``in_*``, ``scan_en``, ``scan_in[69:1]``, ``scan_out[69:1]``
     - ``clk``
     - 380 ps
     - 620 ps
   * - ``q_*``
     - ``clk``
     - 450 ps
     - 550 ps
   * - ``tx_in``, ``tx_out``
     - ``clk``
     - 550 ps
     - 450 ps
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``ring_clk``
     - 380 ps
     - 4.62 ns
   * - ``ring_*``
     - ``ring_clk``
     - 2.0 ns
     - 3.0 ns
   * - every port in scan shift
     - ``clk``, or ``ring_clk`` for the ring ports and chain 0
     - 4.0 ns
     - 6.0 ns

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The block's SDC takes that reference from the register
whose clock arrival lies nearest the mean over all corners
(``-reference_pin``). The SDC views are written with the extracted
parasitics read, so their reference registers follow each run's
extraction. Read them from the views of the run that you integrate.
At the chip level, therefore, an input must reach its pin no later than its
outside budget after the clock edge reaches the block's registers, which is
the edge at the clock pin plus the mean arrival in the clock table above.
For an output, the chip's path from the pin to its register may take the
outside budget, counted back from the next such edge. ``rst_n`` is bounded
inside the block to one ``clk`` period and needs no budget. The ports are
timed with a ``BUFx4_ASAP7_75t_R`` driving every input and a load of 5 fF on
every output.

The specification holds every port register within 50 ps of the mean
arrival at every corner. Run r10 misses this, so the budgets are not yet
exact at the edges of the block. The rebuilt tree aims its port registers
at 20 ps from the mean on a global route of the clock nets, and its stage
stops above 30 ps, which leaves the rest of the 50 ps for extraction. Run
r12 still aimed at 25 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - port registers farthest from the mean, extracted (limit 50 ps)
     - 66.1 ps at SS (6 of 2,521 registers over), 63.3 ps at TT (126),
       69.2 ps at FF (430)
     - r10
   * - port registers farthest from the mean on the global route of the
       clock nets, when the tree is built
     - 27.5 ps at SS, 27.2 ps at FF
     - r12
   * - worst output setup slack at SS
     - +58.9 ps (``tx_out[524]``)
     - r10
   * - worst output hold slack at FF
     - -16.9 ps, 286 ``tx_out`` ports under 0
     - r10

Transmit bus
------------

``tx_out`` shows ``tx_in`` exactly two ``clk`` cycles later, and each
instance that the bus passes through adds those two cycles. The stages have
no reset and take data in every cycle, so ``tx_out`` is unknown for the
first two cycles after ``clk`` starts. Each first-stage bit is an
``SDFHx4`` scan flip-flop, because its wire to the second stage crosses the
payload macros, where no repeater can stand. In run r10 neither those
flip-flops' outputs nor the second stage's data inputs were over the slew or
capacitance limits.

Two instances were stacked in a column in a test top, with ``tx_out`` of
the south one driving ``tx_in`` of the north one directly, and timed with
run r10's abstract and timing models. The top's wires carry no parasitics,
so the slack below is that of the models alone. Your wire and the skew
between the two clock pins take their share out of it.

.. list-table:: Slack between two stacked instances (run r10's views)
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - transmit bus
     - 504.6 ps
     - 32.0 ps
   * - register ring
     - 4,312.7 ps
     - 62.1 ps

Register ring
-------------

Each instance is one node of the chip's daisy-chained register ring. Connect
``ring_out_valid`` and ``ring_out_data`` of one node to ``ring_in_valid`` and
``ring_in_data`` of the next. A node passes a word on one ``ring_clk`` cycle
after it arrives, and a request is addressed by its hop count, which counts
the nodes that it passes before the target. Every instance answers with the
same ``ID`` (0x00514650), so software tells the four instances apart only by
their position on the ring. The word format, the registers and the counters
are in the interface document, section Register ring.

Two instances connected directly leave most of the 5.0 ns period to the
wire and to the skew between their ``ring_clk`` pins, as the table above
shows.

Scan
----

Each instance has 70 scan chains, which never mix the two clocks and end
near their ``scan_out`` pins on the west edge. Chain 0 is the ``ring_clk``
chain in every run, because the stitch gives it port 0 and stops if the
``ring_clk`` flip-flops do not form exactly one chain. Hold ``scan_en`` at 0
in functional mode. For shift, set ``scan_en``, ``rst_n`` and ``ring_rst_n``
to 1 and run both clocks at 100 MHz. A chain's output is its input delayed
by the chain's length, and inverted where that length is odd, because
ASAP7's scan flip-flop stores the inverse of its scan input.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flip-flops (run r10)
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``ring_clk``
     - 79
   * - 1 to 69
     - ``scan_in[69:1]``, ``scan_out[69:1]``
     - ``clk``
     - 358 (11 chains) or 359 (58 chains)

The specification allows at most 400 flip-flops a chain. The chain lengths
follow the placement, so read them again from each run. Four instances have
280 chains in all. In run r10 the ``scan-shift`` check flushed every chain
of the final netlist (25,981 bits, pass).

Both modes time ``scan_in[0]`` and ``scan_out[0]`` against ``ring_clk``
with the scan ports' budget. In shift mode the data paths between ``clk``
and ``ring_clk`` are bounded by one shift period and have no hold check.
No chain crosses between the two domains, and every flip-flop takes its
scan input while ``scan_en`` is 1, so those paths carry nothing during
shift. Every path within each clock stays timed, the scan links among them.
Run r10's sign-off used the earlier constraints, and the present ones were
timed on its final database.

.. list-table:: Scan timing on run r10's database (ps)
   :header-rows: 1

   * - Figure
     - Run r10
     - Present constraints
   * - ``scan_in[0]`` setup at SS, functional mode
     - -49.3
     - +4,412.9
   * - ``scan_in[0]`` hold at SS, functional mode
     - \-
     - -9.9
   * - ``scan_out[0]`` output hold at SS, shift mode
     - -368.7
     - +109.1
   * - worst hold at SS, shift mode
     - -520.7
     - -81.4, the functional mode's own miss

The new hold miss on ``scan_in[0]`` is an input hold path of the kind that
the hold repair after the tree mends, which no routed run has yet shown.
The scan output buffer ``scan_output_18`` had the worst input slew of the
block in run r10 (626 ps at SS against 320 ps), and no routed run has yet
repaired slew on extracted wires.

Hand-off views
--------------

``make views`` writes the GDS and then the views from the final database
into ``build/RUN/views``. The abstract and netlists come from one session,
the parasitics from a second, and each corner's Liberty and each mode's SDC
from a session of its own.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``build/RUN/final/final.gds``
     - the layout with the kit's cell layouts merged
   * - LEF
     - ``views/fetlar_qfp.lef``
     - abstract with the signal pins, ``VDD`` and ``VSS`` on the M8 and M9
       straps, and obstructions on M1 to M7
   * - Liberty
     - ``views/fetlar_qfp_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model per corner in functional mode, from the extracted
       parasitics and the functional SDC without its driving cell
   * - logic netlist
     - ``views/fetlar_qfp.v``
     - the final netlist without fill, decap and tap cells, for simulation,
       timing and equivalence
   * - physical netlist
     - ``views/fetlar_qfp_physical.v``
     - every cell with the ``VDD`` and ``VSS`` connections, for LVS
   * - SPEF
     - ``views/fetlar_qfp_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - one OpenRCX extraction with the kit's rules, written under each
       corner's name, because the rules hold one model for every corner
   * - SDC
     - ``views/fetlar_qfp_func.sdc``, ``views/fetlar_qfp_shift.sdc``
     - each mode's constraints as read, with the mean-arrival reference
       pins

The Liberty views leave out the ports' driving cell, which your chip
constraints supply. Run r10's own models counted it into every arc, the
clock's too, and the present ones differ from them on average by -22.7 ps
in clock to output, +57.1 ps in setup and -59.8 ps in hold at SS. The SRAMs
are the kit's abstracts and have no layout of their own, so the GDS holds
them as empty cells.

``make views-read`` reads the views back as a level above would. The views
were rebuilt from run r10's final database with the present views stage and
read back once.

.. list-table:: Views of run r10, read back
   :header-rows: 1

   * - Read
     - Result
   * - abstract and timing model in a top of two blocks, placed, linked
       and timed
     - pass at SS, TT and FF
   * - logic netlist (146,857 instances) in sta with each mode's SDC and
       each corner's SPEF
     - pass, 6 of 6, with the sign-off command's functional slack to
       0.1 ps at every corner
   * - physical netlist (356,767 instances) read in the same way, as a bad
       input
     - fails, as it must, on 22 masters without a timing model

The GDS was not read back, the test top routes nothing, so pin access
through the abstract was not tried, and no LVS tool has read the physical
netlist. Each timing model covers functional mode only.

Run r10's GDS is not clean. Its detailed route was bounded to two passes and
left 20,742 violations, and the GDS holds 966 shorts, ``VDD`` to ``VSS``
among them. Its timing misses setup by 270.5 ps at SS and hold by 81.6 ps at
FF. The flow now repairs slew, capacitance, setup and hold on the extracted
routed wires before fill, but that stage has not yet run on any design. A
chip level that uses the block through the sign-off command's level check
needs this block's own run to say SIGNOFF PASS on the same GDS, and run r10
said SIGNOFF FAIL.
