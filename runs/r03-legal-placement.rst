Run r03: first legal placement
==============================

The flow on the reworked RTL (four slots, 126,197 cells after synthesis, the
RTL of commit ``bb45b50``), through detailed placement, at four threads for
placement and eight for the stages before it. Build folder ``build/r1``.

Legalization
------------

Run r02 could not legalize the queue logic of the east column. The cause was
in the floorplan, not in the placer's reach: the pair channels carried
placement blockages with a 50% density limit, and the detailed placer treats
any blockage that is not soft as a full one. On the floorplan alone,
``check_placement`` already reported every end cap of the 818 channel row
segments as outside its row::

    [WARNING DPL-0004] Placed in rows check failed (1636).

The density limits now stay for global placement and are lifted right after
it, and each channel is sized from the area of the flip-flops and fan-in
cones that its queue keeps there, at 50% density: 35.2 um for the ACK and
control pair, 35.3 um for the stream descriptors and 20.6 um for each payload
pair. Legalization then moved no cell more than 20.9 um (0.3 um on average)
and ``check_placement`` was clean.

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS at SS (ps)
     - TNS (ns)
     - Cells
   * - global placement, before repair
     - -96,848 (unbuffered)
     - \-
     - 124,245
   * - after ``repair_design`` (7,881 buffers)
     - -1,609
     - -790
     -
   * - after ``repair_timing`` at a 40 ps margin and legalization
     - -590
     - -623
     - 132,572

Hold before the clock tree is -8.4 ps at FF. Utilization is 48% and SLVT
2.6% of the cells.

The worst path is the resolver's carried-state loop, from the skid select to
the datagram segment flags::

    u_resolver.use_skid$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)     45.4
    ... 17 buffers ...                        load_slew8370/Y  454.2
    ... 10 AO211 and OA31 stages in a row ...   _187455_/Y    1073.7
    ... start select, segment high, NOR3 ...    _195898_/Y    1407.1
    datagram_segment_last$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)   1531.5
    slack (VIOLATED)                                          -589.7

Two causes stand out. The skid select drives the multiplexers of all 32
positions' records, about 1,900 loads, and costs 450 ps in its buffer chain;
synthesis merges register copies of it, so replicas need a keep on their
flip-flops. The ten AO211 and OA31 stages in a row are a priority chain over
the byte positions that ABC mapped as a ripple. Both lie in the loop that the
plan allows one cycle, so they are the next RTL work, before the clock tree
and routing.

Worst slack by unit after placement:

.. list-table::
   :header-rows: 1

   * - Unit
     - WNS (ps)
   * - resolver outputs, resolver loop
     - -590, -586 (the loop alone -555)
   * - position decoder
     - -536
   * - counters
     - -298
   * - input port
     - -268
   * - datagram and stream payload queues
     - -236, -177
   * - extraction slots
     - -47 to -195
   * - dispatcher
     - -129
   * - transmit pipeline, ring node, synchronizers
     - met

The RTL changes these call for, in order: a skid select that is chosen before
a register or kept in protected copies per group of positions; the 26 bits per
position that the loop reads registered in one compact block beside the
resolver, since 190 ps of buffered wire lie between its two selects; a
log-depth priority after the cut; a shorter decoder stage around the ACK walk; a
registered carry in the 32-bit counters; and the skid select of the input port
and the fill count of the payload queues. Buffering before placement was
tried and built chains of 16 large buffers in series, and repairing a fifth
of the failing endpoints reached the same slack in the same time; both were
dropped.
