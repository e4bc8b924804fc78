Fetlar-QFP interface
====================

Fetlar-QFP takes the decrypted payload of QUIC packets as 32-byte beats and
sorts the frames into six output queues. This document gives everything that
you can see at the ports and through the register ring. A testbench and a
reference model can be written from it alone.

Frame handling follows RFC 9000 (QUIC), section 12.4 and section 19, and
RFC 9221 (unreliable datagram extension), section 4.

Ports
-----

All ports are registered inside the block. Every data port is synchronous to
``clk`` except the ring ports, which are synchronous to ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - west
     - reset of the ``clk`` domain, active low, asynchronous
   * - ``ring_clk``
     - in
     - 1
     - west
     - register ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - reset of the ring domain, active low, synchronous to ``ring_clk``
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - west
     - payload handshake
   * - ``in_data``
     - in
     - 256
     - west
     - payload beat, byte *i* on bits ``8i+7:8i``
   * - ``in_sop``
     - in
     - 1
     - west
     - first beat of a packet
   * - ``in_len``
     - in
     - 14
     - west
     - packet payload length in bytes, read with ``in_sop``
   * - ``in_space``
     - in
     - 2
     - west
     - packet type, read with ``in_sop``
   * - ``in_tag``
     - in
     - 16
     - west
     - connection tag, read with ``in_sop``
   * - ``q_sd_valid``, ``q_sd_ready``, ``q_sd_data``
     - out, in, out
     - 1, 1, 128
     - east
     - stream descriptor queue
   * - ``q_sp_valid``, ``q_sp_ready``, ``q_sp_data``
     - out, in, out
     - 1, 1, 256
     - east
     - stream payload queue
   * - ``q_dd_valid``, ``q_dd_ready``, ``q_dd_data``
     - out, in, out
     - 1, 1, 32
     - east
     - datagram descriptor queue
   * - ``q_dp_valid``, ``q_dp_ready``, ``q_dp_data``
     - out, in, out
     - 1, 1, 256
     - east
     - datagram payload queue
   * - ``q_ack_valid``, ``q_ack_ready``, ``q_ack_data``
     - out, in, out
     - 1, 1, 128
     - east
     - ACK entry queue
   * - ``q_ctl_valid``, ``q_ctl_ready``, ``q_ctl_data``
     - out, in, out
     - 1, 1, 128
     - east
     - control entry queue
   * - ``tx_in``
     - in
     - 576
     - south
     - host transmit bus, into the block
   * - ``tx_out``
     - out
     - 576
     - north
     - host transmit bus, ``tx_in`` two cycles later
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - west
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - west
     - ring word to the next node
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - west
     - scan chain ends

Handshakes
~~~~~~~~~~

A transfer takes place at a rising edge of ``clk`` at which both valid and
ready are 1. A sender that raises valid holds it and its data unchanged until
the transfer. A receiver may change ready at any time. The block follows these
rules on every ``q_*`` port, and expects them on ``in_*``. ``in_ready`` and
every ``q_*_valid`` come straight from registers.

Payload input
-------------

A packet is a run of ``ceil(in_len / 32)`` beats. Its first beat has
``in_sop`` set and carries ``in_len``, ``in_space`` and ``in_tag``, which the
block reads only on that beat. ``in_len`` is 1 to 16,383. Bytes of the last
beat beyond the packet length are ignored. ``in_sop`` is read only where a
packet's first beat is expected. A beat without it there is dropped and
counted as a framing error, and the block expects a first beat again.

``in_space`` gives the packet type:

.. list-table::
   :header-rows: 1

   * - ``in_space``
     - Packet type
   * - 0
     - Initial
   * - 1
     - 0-RTT
   * - 2
     - Handshake
   * - 3
     - 1-RTT

Send a packet's beats back to back. A gap inside a packet is allowed. It
delays the frames of the beat before the gap by the gap's length, because the
block decodes each beat together with the first 16 bytes of the next beat of
the same packet.

Frame parsing
-------------

The block reads the packet's bytes as a sequence of frames, from offset 0.
Each frame starts with a one-byte type. A type byte of 0x40 or more is a
multi-byte frame type, none of which is defined here.

Reach and sizing
~~~~~~~~~~~~~~~~

The reach of a frame is its type byte and the 16 bytes after it. A frame is
sized when every field that sets its length (table below) ends inside the
reach. The frame's length then follows
from those fields alone. Sizing reads the reach even where it extends past the
packet end.

.. list-table::
   :header-rows: 1

   * - Type
     - Frame
     - Fields that set the length
   * - 0x00
     - PADDING
     - see below
   * - 0x01
     - PING
     - none (length 1)
   * - 0x02, 0x03
     - ACK, ACK with ECN counts
     - largest acknowledged, ACK delay, range count, first range, each gap
       and range length, and for 0x03 the three ECN counts
   * - 0x04
     - RESET_STREAM
     - stream ID, error code, final size
   * - 0x05
     - STOP_SENDING
     - stream ID, error code
   * - 0x06
     - CRYPTO
     - offset, length (the data follows)
   * - 0x07
     - NEW_TOKEN
     - token length (the token follows)
   * - 0x08 to 0x0f
     - STREAM
     - stream ID, offset if bit 2 is set, length if bit 1 is set (the data
       follows, up to the packet end if bit 1 is clear)
   * - 0x10, 0x12, 0x13, 0x14, 0x16, 0x17, 0x19
     - MAX_DATA, MAX_STREAMS, DATA_BLOCKED, STREAMS_BLOCKED,
       RETIRE_CONNECTION_ID
     - one integer
   * - 0x11, 0x15
     - MAX_STREAM_DATA, STREAM_DATA_BLOCKED
     - two integers
   * - 0x18
     - NEW_CONNECTION_ID
     - sequence number, retire prior to, and the one-byte connection ID
       length (the ID and a 16-byte token follow)
   * - 0x1a, 0x1b
     - PATH_CHALLENGE, PATH_RESPONSE
     - none (length 9)
   * - 0x1c
     - CONNECTION_CLOSE
     - error code, frame type, reason length (the reason follows)
   * - 0x1d
     - CONNECTION_CLOSE (application)
     - error code, reason length (the reason follows)
   * - 0x1e
     - HANDSHAKE_DONE
     - none (length 1)
   * - 0x30
     - DATAGRAM
     - none (the data runs to the packet end)
   * - 0x31
     - DATAGRAM with length
     - length (the data follows)

A length field's value counts as given, whatever its encoding. An ACK frame
with a range count above what its reach can hold is not sized.

A zero byte starts a PADDING frame that runs over the zero bytes that follow,
up to the first nonzero byte, the end of its reach (17 bytes), or the packet
end, whichever comes first. The next frame starts after it. A long run of
padding therefore reads as several PADDING frames of up to 17 bytes.

Checks
~~~~~~

At each frame start the block applies these rules in order. The first that
matches decides the frame's outcome.

.. list-table::
   :header-rows: 1

   * - Rule
     - Outcome
   * - The type is not in the table above.
     - Error 0x07 (FRAME_ENCODING_ERROR).
   * - The type is not allowed in this packet type or for this endpoint role
       (table below).
     - Error 0x0a (PROTOCOL_VIOLATION).
   * - The frame is not sized and fewer than 17 bytes of the packet remain
       from its type byte.
     - Error 0x07.
   * - The frame is not sized.
     - Exception.
   * - The frame ends past the packet end.
     - Error 0x07.
   * - A STREAM or CRYPTO frame's stream ID is 2\ :sup:`46` or more, or its
       offset is 2\ :sup:`48` or more.
     - Exception.
   * - The frame's class is disabled in the ``ENABLE`` register.
     - Dropped and counted, parsing goes on.
   * - Otherwise.
     - Dispatched to its queue.

No other field is checked. A frame that breaks another rule of RFC 9000, such
as a connection ID length of 0, is dispatched as it stands, and software
applies those rules.

Allowed frame types by packet type (RFC 9000, section 12.4, Table 3, and
RFC 9221 for DATAGRAM):

.. list-table::
   :header-rows: 1

   * - Frames
     - Initial
     - 0-RTT
     - Handshake
     - 1-RTT
   * - PADDING, PING, CONNECTION_CLOSE (0x1c)
     - yes
     - yes
     - yes
     - yes
   * - ACK, CRYPTO
     - yes
     - no
     - yes
     - yes
   * - NEW_TOKEN, PATH_RESPONSE, HANDSHAKE_DONE
     - no
     - no
     - no
     - yes
   * - every other defined type, DATAGRAM included
     - no
     - yes
     - no
     - yes

When the ``ROLE`` register says server, NEW_TOKEN and HANDSHAKE_DONE are not
allowed in any packet (RFC 9000, sections 19.7 and 19.20). When it says
client, no frame is allowed in a 0-RTT packet, because clients never receive
one.

An error ends the packet. The block writes one error entry to the control
queue and drops every later byte of the packet. A frame of the packet that
started before the failing one stays delivered. An exception also ends the
parse of the packet: the bytes from the failing frame's type byte to the
packet end go to the datagram queues under one exception descriptor, and
nothing of the packet is lost.

Queues
------

Frames go to the queues as follows.

.. list-table::
   :header-rows: 1

   * - Frame
     - Queue
     - What is written
   * - PADDING
     - none
     - dropped, its bytes counted
   * - STREAM, CRYPTO
     - stream descriptor, stream payload
     - one descriptor, then the data as payload beats
   * - DATAGRAM
     - datagram descriptor, datagram payload
     - one descriptor, then the data as payload beats
   * - ACK, ACK_ECN of at most 12 bytes
     - ACK
     - one entry
   * - any other frame of at most 12 bytes
     - control
     - one entry
   * - ACK or other frame of 13 bytes or more, sized
     - datagram descriptor, datagram payload
     - one long-frame descriptor, a header beat, then the frame as payload
       beats
   * - exception
     - datagram descriptor, datagram payload
     - one exception descriptor, a header beat, then the packet's remaining
       bytes as payload beats
   * - error
     - control
     - one error entry

Each queue delivers its entries in the order of the frames in the input. The
queues are independent, so the order between two queues is free. Payload beats
of one descriptor follow each other in its payload queue, in the order of its
descriptors.

Payload beats
~~~~~~~~~~~~~

A descriptor of length *n* is followed in its payload queue by
``ceil(n / 32)`` beats. The first data byte is byte 0 of the first beat, and
the unused bytes of the last beat are zero. A descriptor of length 0 has no
payload beats. An exception or long-frame descriptor is followed by one header
beat and then by its ``ceil(n / 32)`` beats. The header beat holds:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Contents
   * - 0
     - packet type (``in_space``)
   * - 1, 2
     - offset of the frame's type byte in the packet, little endian, 14 bits
   * - 3 to 31
     - zero

Stream descriptor (``q_sd_data``, 128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - connection tag
   * - 18:16
     - kind: 0 STREAM in 1-RTT, 1 STREAM in 0-RTT, 2 CRYPTO in Initial,
       3 CRYPTO in Handshake, 4 CRYPTO in 1-RTT
   * - 19
     - FIN (STREAM type bit 0; 0 for CRYPTO)
   * - 33:20
     - data length in bytes
   * - 81:34
     - offset (0 where the frame has none)
   * - 127:82
     - stream ID (0 for CRYPTO)

Datagram descriptor (``q_dd_data``, 32 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - connection tag
   * - 17:16
     - kind: 0 DATAGRAM in 1-RTT, 1 DATAGRAM in 0-RTT, 2 exception,
       3 long frame
   * - 31:18
     - length in bytes: the datagram data, the bytes from the failing frame
       to the packet end, or the whole long frame

ACK and control entries (``q_ack_data``, ``q_ctl_data``, 128 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - connection tag
   * - 17:16
     - packet type
   * - 18
     - entry kind: 0 frame, 1 error
   * - 19
     - zero
   * - 23:20
     - byte count, 1 to 12
   * - 31:24
     - zero
   * - 127:32
     - bytes, byte *i* on bits ``32+8i+7:32+8i``, unused bytes zero

A frame entry holds the whole frame, type byte first. An error entry is
written to the control queue with a byte count of 4 and these bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - RFC 9000 error code: 0x07 FRAME_ENCODING_ERROR or 0x0a
       PROTOCOL_VIOLATION
   * - 1
     - the failing frame's type byte
   * - 2, 3
     - offset of that byte in the packet, little endian, 14 bits

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Queue
     - Holds
   * - stream payload, datagram payload
     - 128 beats each (4 KB) in two macros, plus the output stages
   * - stream descriptor, datagram descriptor, ACK, control
     - 256 entries each in one macro word, plus a small output buffer

A full queue holds back the parser, and ``in_ready`` falls. No entry is ever
dropped for lack of room.

Throughput and latency
----------------------

The frame starts of a beat are the type bytes that lie in it, those of
PADDING frames and of a frame that ends its packet in an error or an exception
included. They are issued to the extraction slots in order. A beat whose
starts can all be issued in one cycle takes one cycle. Otherwise the beat is
held, and each cycle issues the longest run of the remaining starts that keeps
these rules:

- At most three starts are issued in a cycle.
- The stream descriptor, datagram descriptor, ACK and control queues each take
  at most one descriptor or entry in a cycle. An error entry counts for the
  control queue, and a long frame or an exception for the datagram descriptor
  queue.
- A STREAM or CRYPTO frame whose data starts in the beat is not issued in the
  cycle in which stream data carried in from an earlier beat ends.
- A frame whose datagram payload starts in the beat is not issued in the cycle
  in which datagram data carried in from an earlier beat ends, nor in the
  cycle right after one in which any datagram data ended. The payload of a
  long frame or an exception starts at its type byte.
- A frame dropped by ``ENABLE`` counts for no queue and no payload in these
  rules.
- If the data of a frame whose type byte lay in the previous beat starts in
  this beat and goes to the datagram payload queue, and datagram data ended in
  the cycle before, the whole beat waits one cycle.

A queue can therefore be offered a descriptor or entry in every cycle. Frames
that write only a descriptor or an entry (a STREAM, CRYPTO or DATAGRAM frame
without data, an ACK or control frame of at most 12 bytes, or an error) may
reach one queue in consecutive beats at one beat per cycle, and while the
queue holds no word in its macros their words leave the port one per cycle
while it is ready. A queue that holds words in its macros, which happens only
after its reader has held words back, gives a word at least every second
cycle while it is ready. A descriptor or entry queue then takes and gives one
word a cycle between them, because its macro has one port. Two of them for one
queue in the same beat exceed the rule: the block holds the beat for exactly
one more cycle and issues the second frame then. Nothing is dropped or
reordered when a beat is held. The beats behind it wait, and ``in_ready``
falls once the stages ahead of the parser are full.

A beat is also held while a queue that one of the starts to be issued writes,
or the payload queue of its carried data, has no room (see Sizes).

The datagram rule reaches from one beat to the next only when the second
beat follows the first directly. To place the beats in time, take each beat
as ready in the cycle in which it was accepted or, unless it is its packet's
last beat, in the cycle before the next beat of its packet was accepted,
whichever is later. A beat dropped for a missing ``in_sop`` takes no place in
the timeline. A beat is issued from the later of its ready cycle and the cycle
after the previous beat's last issue. It follows that beat directly
when its first issue comes in the cycle right after. The parser sees every
beat a fixed number of cycles later than these times, which changes none of
the counts.

The latency of a frame is counted from the rising edge that accepts the beat
holding its type byte to the first rising edge at which its descriptor or
entry is valid at its output port. With the packet's beats back to back, empty
queues and every ``q_*_ready`` at 1, the latency is at most 16 cycles where
the issue rules hold the frame's beat for at most three cycles before the
frame is issued, and one cycle more for each further held cycle.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. Each node passes a word on
one cycle after it arrives: ``ring_out_valid`` and ``ring_out_data`` are
``ring_in_valid`` and ``ring_in_data`` delayed by one register, except where
the node answers a request. ``ring_out_data`` is free while ``ring_out_valid``
is 0.

Ring word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:42
     - hop count
   * - 41:39
     - operation
   * - 38:32
     - register address
   * - 31:0
     - data

.. list-table::
   :header-rows: 1

   * - Operation
     - Name
     - Meaning
   * - 0
     - READ
     - read a configuration register
   * - 1
     - WRITE
     - write a configuration register
   * - 2
     - SNAPSHOT
     - take a snapshot of a counter
   * - 3
     - FETCH
     - return the last snapshot
   * - 4
     - OK
     - response, done
   * - 5
     - BUSY
     - response, not done yet, ask again
   * - 6
     - ERROR
     - response, refused
   * - 7
     - (reserved)
     - passed on unchanged

A request (operations 0 to 3) with a nonzero hop count is passed on with the
hop count decreased by one. A request with a hop count of 0 is taken by this
node, which sends its response in the same slot, one cycle later: hop count 0,
the same address, and the data given below. A response (operations 4 to 7)
is passed on unchanged. No response ever needs a slot of its own.

.. list-table::
   :header-rows: 1

   * - Request
     - Response
   * - READ of a configuration register
     - OK with the register's value
   * - WRITE of a writable configuration register
     - OK with the register's new value
   * - SNAPSHOT of a counter, none in progress, the last ``clk`` reset seen
       to end
     - OK, data 0; the snapshot starts
   * - SNAPSHOT while one is in progress
     - BUSY, data 0; nothing changes
   * - SNAPSHOT from at most 3 ``ring_clk`` cycles after a ``clk`` reset
       takes effect until at most 11 ``ring_clk`` plus 14 ``clk`` cycles
       after ``rst_n`` rises
     - ERROR, data 0
   * - FETCH after the last snapshot completed
     - OK with the counter's value
   * - FETCH while the snapshot is in progress
     - BUSY, data 0
   * - FETCH with no completed snapshot since the ring reset, or after a
       snapshot whose counter was not copied before a ``clk`` reset took
       effect
     - ERROR, data 0
   * - any other request, such as an unknown address or a write to ``ID``
     - ERROR, data 0

An unknown address is refused with ERROR before any BUSY.

FETCH ignores its address. A completed snapshot can be fetched again until the
next SNAPSHOT starts. A snapshot completes within 8 ``ring_clk`` cycles of its
request while ``clk`` runs and no ``clk`` reset takes effect. Its value is the
counter at some ``clk`` edge
between the request and the completion.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x40
     - ``ROLE``
     - read, write
     - 0
     - bit 0: 0 server, 1 client; other bits read 0
   * - 0x41
     - ``ENABLE``
     - read, write
     - 0x1f
     - bit 0 STREAM, bit 1 CRYPTO, bit 2 DATAGRAM, bit 3 ACK, bit 4 control
       frames; other bits read 0
   * - 0x42
     - ``ID``
     - read
     - 0x00514650
     - block identifier

``ENABLE`` covers frames that would be dispatched, and long frames by the class
of their type. Exceptions and error entries are always written.

Each packet is parsed with the configuration in force when its first beat is
accepted. A write reaches the ``clk`` domain within 10 ``ring_clk`` cycles of
its response plus 8 ``clk`` cycles, and then applies from the next packet whose
first beat is accepted. A write answered before a ``clk`` reset takes effect,
or during it, applies from the first packet after that reset. A packet in
flight is never parsed with a mix of two
configurations.

Counters
~~~~~~~~

Every counter is 32 bits, counts up in the ``clk`` domain, wraps, and is
cleared by ``rst_n``. Read a counter with SNAPSHOT, then FETCH.

.. list-table::
   :header-rows: 1

   * - Address
     - Counts
   * - 0x00
     - packets whose first beat was accepted
   * - 0x01
     - STREAM descriptors written
   * - 0x02
     - CRYPTO descriptors written
   * - 0x03
     - DATAGRAM descriptors written
   * - 0x04
     - ACK entries written
   * - 0x05
     - control frame entries written
   * - 0x06
     - PADDING bytes
   * - 0x07
     - stream payload bytes (the sum of stream descriptor lengths)
   * - 0x08
     - datagram payload bytes (the sum of datagram descriptor lengths)
   * - 0x09
     - error entries written
   * - 0x0a
     - exceptions
   * - 0x0b
     - long frames written
   * - 0x0c
     - frames dropped by ``ENABLE``
   * - 0x0d
     - beats dropped for a missing ``in_sop``
   * - 0x0e
     - cycles a beat was held while more than three of its starts remained
   * - 0x0f
     - other cycles a beat was held by the issue rules of Throughput and
       latency
   * - 0x10
     - other cycles a beat was held because a queue had no room

Counters 0x00 to 0x0d count events. A beat, frame or held cycle is counted
before any word of a later packet reaches a port. A held cycle counts once in
0x0e to
0x10. It counts in 0x0e while more than three starts of the beat remain,
otherwise in 0x0f when the first start that is not issued breaks an issue
rule, and otherwise in 0x10. A cycle in which the whole beat waits for its
carried data counts in 0x0f under the datagram rule and in 0x10 for a payload
queue without room, whatever remains of the beat.

While every queue takes each word in the cycle in which it becomes valid, no
queue runs out of room. Counter 0x10 then stays 0, and 0x0e and 0x0f follow
exactly from the issue rules and the cycles at which the beats were accepted.
Once a queue has held a word back, the cycles at which queues lose and regain
room depend on their output buffers and macros, which this specification
leaves open, and so do the three stall counts until the next reset.

Resets
------

``rst_n`` resets the ``clk`` domain. It is synchronized in both directions, so
the block acts on it at ``clk`` edges. ``ring_rst_n`` resets the ring domain and
is sampled at ``ring_clk`` edges.

.. list-table::
   :header-rows: 1

   * - Event
     - What you see
   * - ``rst_n`` falls
     - The reset takes effect at the fourth rising edge of ``clk`` counted
       from the first edge at which ``rst_n`` is sampled low. A pulse takes
       effect only where a rising edge of ``clk`` samples ``rst_n`` low, so
       hold it low for at least one ``clk`` period. Transfers may complete
       at the three edges before it. From that edge until the reset ends,
       ``in_ready`` and every ``q_*_valid``
       are 0. Everything inside the ``clk`` domain is lost, beats accepted
       before that edge included, as are queued entries and counters.
   * - ``rst_n`` rises
     - ``in_ready`` stays 0 until a configuration has been loaded from the
       ring domain, which needs ``ring_clk`` running and ``ring_rst_n`` high.
       The first load begins after the release and carries the
       configuration that the ring domain holds then, so a write made during
       the reset applies from the first packet. With ``ring_clk`` running and
       ``ring_rst_n`` high, ``in_ready`` rises within 12 ``ring_clk`` cycles
       plus 18 ``clk`` cycles of ``rst_n`` rising.
       The first beat offered after ``in_ready`` rises is taken at once.
       Counters read 0.
   * - ``ring_rst_n`` is 0 at a ``ring_clk`` edge
     - The node drops the word of that cycle, and ``ring_out_valid`` is 0 in
       the next. The configuration registers return to their reset values,
       and the snapshot state to none taken.
   * - ``ring_rst_n`` rises
     - The word of the first cycle with ``ring_rst_n`` high is handled. The
       reset configuration reaches the ``clk`` domain as any write does and
       applies from the next packet.

A reset of one domain alone leaves the other running. During ``rst_n``, ring
requests are answered: READ and WRITE as usual (a write applies from the first
packet after the reset), SNAPSHOT with ERROR until the ring node has seen the
reset end, and FETCH of a snapshot that the reset interrupted with ERROR. A
snapshot in progress when a ``clk`` reset takes effect fails, unless its
counter was copied before the reset, and then it may complete with that
value. A FETCH tells which. During
``ring_rst_n`` the ``clk`` domain goes on with the configuration it holds and
keeps its counters.

Transmit bus
------------

``tx_out`` equals ``tx_in`` exactly two ``clk`` cycles earlier. The two stages
have no reset and pass data in every cycle, so ``tx_out`` is unknown for the
first two cycles after ``clk`` starts.

Scan
----

In functional mode ``scan_en`` is 0. With ``scan_en`` at 1, ``rst_n`` and
``ring_rst_n`` at 1 and both clocks at 100 MHz, each chain shifts from its
``scan_in`` bit to its ``scan_out`` bit. A chain holds at most 400
flip-flops, all on one clock. ASAP7's scan flip-flop stores the inverse of
what it shifts in, so each chain's output is its input delayed by its length,
and inverted where that length is odd.
