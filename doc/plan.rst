Fetlar-QFP design plan
======================

.. This section fixes the interfaces between the units. The sections on
   sizes, floorplan, clocking and power follow.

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
     - input register and skid buffer, packet framing, per-packet
       configuration, ``in_ready``
   * - Look-ahead
     - ``qfp_lookahead``
     - 1
     - holds beat *n* until beat *n+1* of the packet or the packet end, and
       forms the 48-byte view (beat plus 16 bytes)
   * - Position decoder
     - ``qfp_position_decoder``
     - 2
     - 32 decoder cells: outcome, header length, frame length, successor and
       second successor of every position
   * - Boundary resolver
     - ``qfp_boundary_resolver``
     - 1
     - carried-state loop, hold and skid, up to ``SLOTS`` starts per issue,
       payload segments, queue room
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
- At most one segment per payload queue per issue. A first segment is not
  issued in the same cycle as, or in the cycle after, the last segment of the
  frame before it in that payload queue.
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
