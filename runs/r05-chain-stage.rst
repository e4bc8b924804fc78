Run r05: resolver chain stage and placed timing
===============================================

Three placements of the reworked RTL, each through detailed placement at four
threads from an empty build folder (``make place``). Run r03 had shown the
resolver loop 590 ps short after placement, with its skid select driving
about 1,900 loads through a chain of buffers.

The RTL changes between r03 and these runs:

- input port, counters, queues, realigner and slots with shorter paths
  (commit ``77ae26a``)
- the decoder's ACK walk moved from stage 1 to stage 2 (``ffa2832``)
- a chain stage in the resolver: per position, the chain of up to three
  starts, their queues and the start that leaves the beat are worked out
  ahead of a working register, so the loop is one select by the carried
  position (``dbd4089``). Latency grows from 15 to 16 cycles.
- the decoder's stage-3 compares registered in stage 2 (``038b113``)

Synthesis also stopped running ABC's buffering pass (``8107638``), whose
buffer chains placement removed anyway.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build folder
     - RTL
     - Cells after synthesis
     - WNS after fanout repair (ps)
     - WNS after placement (ps)
     - TNS (ns)
     - Placed cells
   * - ``fp1``
     - before the rework (``b27a1f4``)
     - 120,980
     - -1,341
     - -557.3
     - -597.4
     - 127,012
   * - ``place6``
     - ``dbd4089``
     - 118,804
     - -451.6
     - -70.3
     - -8.4
     - 137,148
   * - ``place7``
     - ``038b113``, flow of ``254b7b7``
     - 117,749
     - -995.4
     - -293.4
     - -192.9
     - 135,486

Hold before the clock tree is -8.7 to -8.8 ps at FF in every run.

In ``place6`` the loop is no longer the worst path. Worst slack by unit after
placement:

.. list-table::
   :header-rows: 1

   * - Unit
     - WNS (ps)
     - Path
   * - resolver
     - -70.3
     - ``active`` to ``state_payload``: the leaving start's index, then its
       payload
   * - position decoder
     - -62.0
     - ``first_after_four`` to ``second_end`` in stage 2
   * - dispatcher
     - -36.8
     - ``datagram_segment_high`` to the datagram realigner
   * - input port
     - +21.7
     -
   * - queues, ring node, counters, transmit pipeline
     - +142 and more
     -

Both of the two worst paths start at an x1 scan flip-flop with 140 to 170 ps
from clock to output at 17 to 23 fF. Timing repair sizes gates but not
flip-flops, so detailed placement now gives every scan flip-flop with five or
more loads the x3 output stage (4,182 flip-flops in ``place7``).

Regression in place7
--------------------

``place7`` lost 223 ps against ``place6``. Its worst path starts at the skid
select of the chain stage::

    u_resolver.gen_group[0].skid_select$_SDFF_PP0_/QN (SDFHx4)       42.7
    ... 25 buffers ...                                 load_slew8735/Y  707.1
    ... 12 gates ...          gen_group[5].gen_position[1].work_bits[84]/D
    slack (VIOLATED)                                                -293.4

The RTL holds 16 copies of that select, one for each clock gate group, to
split its fanout. Commit ``038b113`` put the copies on the free clock, and
synthesis then merged them into one flip-flop, whose net took 700 ps of
buffers. The keep attribute on the RTL signal does not reach the flip-flop
cell. Synthesis now marks every flip-flop whose signal carries the attribute
before it merges anything, and a netlist then holds all 16 copies. The same
check showed that the decoder's four copies of the packet end's low bits had
been merged into one since they were written; they are now kept as well.

What was not run
----------------

The placement with both fixes is run r07. The unit-level figures that
guided the RTL changes came from placing each unit alone without timing
repair and are not recorded here.
