Egress shaper interface
=======================

The egress shaper takes the merge fabric's time-ordered packet stream on
``clk_core``, stores it in a 128 KB packet buffer and sends it in the same
order to one capture MAC on ``clk_mac``, at a programmed rate. Every packet
leaves whole, trimmed to its source port's snap length, or not at all. A
16-byte capture trailer follows the last byte of every packet that leaves.
This document gives what is seen at the ports and registers, fully enough to
verify the block from.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - 1.4 GHz main clock
   * - ``clk_mac``
     - in
     - 
     - 700 MHz, from the same PLL, rising edges aligned with ``clk_core``
   * - ``pclk``
     - in
     - 
     - 100 MHz APB clock, asynchronous to both
   * - ``scan_clk``
     - in
     - 
     - 200 MHz test clock, used in scan shift only
   * - ``rst_core_n``, ``rst_mac_n``, ``rst_apb_n``
     - in
     - async
     - active-low resets, one for each domain
   * - ``in_valid``, ``in_ready``
     - in, out
     - ``clk_core``
     - ingress handshake
   * - ``in_data[1023:0]``
     - in
     - ``clk_core``
     - beat data, byte 0 in ``in_data[7:0]``
   * - ``in_sop``, ``in_eop``
     - in
     - ``clk_core``
     - first and last beat of a packet
   * - ``in_empty[6:0]``
     - in
     - ``clk_core``
     - unused bytes at the top of the last beat, read only with ``in_eop``
   * - ``in_timestamp[63:0]``
     - in
     - ``clk_core``
     - capture timestamp, read only with ``in_sop``
   * - ``in_port[3:0]``
     - in
     - ``clk_core``
     - source port, read only with ``in_sop``
   * - ``out_valid``, ``out_ready``
     - out, in
     - ``clk_mac``
     - egress handshake
   * - ``out_data[1023:0]``, ``out_sop``, ``out_eop``, ``out_empty[6:0]``
     - out
     - ``clk_mac``
     - egress beat, as at the ingress; ``out_empty`` is 0 on beats without ``out_eop``
   * - ``out_timestamp[63:0]``, ``out_port[3:0]``
     - out
     - ``clk_mac``
     - the packet's timestamp and source port, on every beat of the packet
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - in
     - ``pclk``
     - APB4 requester signals; ``apb_pprot`` is not decoded
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - APB4 completer signals
   * - ``scan_mode``, ``scan_en``
     - in
     - 
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - ``scan_clk``
     - scan chain ends, one bit for each of the 32 chains

Beats and packets
-----------------

A beat is transferred on a rising edge of its clock where valid and ready
are both high. While valid is high and ready is low the sender holds the
beat. Byte ``k`` of a beat is ``data[8k+7:8k]``, and byte 0 is the first on
the wire. A packet is the beats from one with ``sop`` to the next with
``eop``, and a single-beat packet has both. Its length is 128 bytes for each
beat, less ``empty`` of the last. Packets of 1 to 9,728 bytes are carried.

The ingress accepts every beat while ``in_ready`` is high, so overload is
handled by admission and never by back-pressure. ``in_ready`` is low only
while ``clk_core`` is in reset, while the buffer is being initialised, and
until the first configuration has been loaded after a reset (``in_ready``
rises at most 300 ``clk_core`` cycles after the later release of
``rst_core_n`` and ``rst_apb_n``).

Framing faults at the ingress have these outcomes:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Beats before the first ``in_sop`` after a reset, or between an
       ``in_eop`` and the next ``in_sop``
     - accepted and discarded, with no count
   * - ``in_sop`` while a packet is open
     - the open packet is dropped and counted as dropped in its class, and
       the beat starts a new packet
   * - A packet longer than 9,728 bytes
     - dropped whole and counted as dropped

Egress packet
-------------

An egress packet is the stored bytes of the packet followed at once by the
16-byte trailer. The stored bytes are the whole packet, or its first *S*
bytes where the packet is trimmed to the snap length *S* of its source port.
The trailer may start at any byte of a beat, and when more than 112 bytes of
the last beat are used, the trailer runs into one more beat. ``out_empty``
counts the unused bytes of the last beat, after the trailer.

The trailer's fields are little-endian:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 7
     - capture timestamp, as received with ``in_sop``
   * - 8 and 9
     - original length in bytes
   * - 10 and 11
     - bytes of the packet sent ahead of this trailer
   * - 12
     - source port, in bits 3 to 0
   * - 13
     - class, in bits 1 to 0
   * - 14
     - flags: bit 0 trimmed, bit 1 truncated
   * - 15
     - trailer format, 0x01

A packet is *trimmed* when it is longer than its snap length and was
admitted with a trim verdict. A packet is *truncated* when a ``clk_core``
reset or a link parity error ended it on the egress port after it had
started (see Resets). Unused bits of the trailer are 0.

Admission
---------

Admission decides at each packet head whether the packet is stored full,
trimmed to its port's snap length, or dropped. The decision is taken in two
``clk_core`` cycles from the smoothed occupancy, the thresholds of the port's
class and the free cells and descriptors. The packet buffer holds 1,024
cells of 128 bytes, and the descriptor FIFO 512 descriptors.

Smoothed occupancy *A* follows the used cells *U* each ``clk_core`` cycle as
*A* += (*U* - *A*) / 2^\ *w*, with 16 fraction bits, where *w* is
``SMOOTH.weight`` and the division is an arithmetic shift that rounds down.
The update may lag *U* by up to two cycles. The integer part of *A* is
compared with the thresholds.

A full verdict needs 78 free cells (76 for a 9,728-byte packet, plus 2), a
trim verdict needs ceil(*S*/128) + 2, and any verdict other than drop needs 3
free descriptors. The two extra cells and descriptors cover the cells and
descriptors that the two preceding cycles may still be taking, which the free
counts do not yet show. With *F* the free cells, *D* the free descriptors,
and the thresholds ``trim`` and ``drop`` of the packet's class:

.. list-table::
   :header-rows: 1

   * - Condition, first that holds
     - Verdict
   * - *D* < 3, or *A* >= ``drop``
     - drop
   * - *A* >= ``trim``
     - trim if *F* >= ceil(*S*/128) + 2, else drop
   * - *F* >= 78
     - full
   * - *F* >= ceil(*S*/128) + 2
     - trim
   * - otherwise
     - drop

A packet with a trim verdict that is no longer than *S* leaves whole, without
the trimmed flag, and is counted as admitted.

Counters
--------

Each of the four classes has three 32-bit packet counters, which wrap:

- admit: packets that leave whole,
- trim: packets that leave with bytes removed,
- drop: packets that do not leave.

A packet is counted once, within 6 ``clk_core`` cycles after its last beat,
after the ``in_sop`` that cut it, or, for a packet longer than 9,728 bytes,
after its 77th beat. A packet that is truncated at the egress keeps
the count it was given at the ingress. Software reads the counters through a
snapshot. The snapshot takes each counter's value after the increment of the
capture cycle, and the clear option then restarts every counter from 0, so
no increment is lost or counted twice.

Change ``lost_count`` adds one more 32-bit counter, of the packets lost at link
errors (see Lost packets), read through the same snapshot as ``LOST``.

Shaping
-------

The shaper is a token bucket in bytes, in the ``clk_mac`` domain. Its level
*B* has 16 fraction bits and starts at 0 after a ``clk_mac`` reset. A packet
may start in a cycle where *B* >= 0 and ``MAC_CTRL.hold`` is 0, and its whole
egress length *L* (stored bytes plus 16) is taken from *B* as it starts. In a
cycle where a packet starts *B* becomes min(*B* - *L* + ``RATE``,
``DEPTH``), and in every other ``clk_mac`` cycle min(*B* + ``RATE``,
``DEPTH``). Once started, a packet is never paused by the shaper, only by
``out_ready``.

A packet of more than one beat starts only once its second beat is in the
egress, so the egress holds at least one beat in hand while the packet is
sent. That beat absorbs one read slot taken by a beat write within the
packet. Each further such slot pauses the packet for one ``clk_mac`` cycle,
and a slot is taken only while every free cell is in the bank being read.

So over any window of *T* ``clk_mac`` cycles, the bytes of packets started
are at most ``DEPTH`` + ``RATE`` x *T* + 9,744. A ``RATE`` of 128.0 or more
never holds a packet back. 400 Gb/s is a ``RATE`` of 71.43 bytes a cycle
(0x476DB7).

Latency and throughput
----------------------

With an empty buffer, shaper credit and ``out_ready`` high, a single-beat
packet is presented at the egress within 20 ``clk_core`` cycles, counted from
the ``clk_core`` edge that accepts it to the ``clk_mac`` edge at which its
first beat is first valid. The ingress takes one beat in every ``clk_core``
cycle, and the egress sends one beat in every ``clk_mac`` cycle while data
and credit are available and ``out_ready`` is high. A packet dropped after
its storing began (longer than 9,728 bytes, or cut by an ``in_sop``) keeps
its cells and a descriptor until the read engine reaches it in arrival
order. The read engine then frees its cells at one a ``clk_mac`` cycle
without sending them, and the egress waits for those cycles.

Registers
---------

All registers are 32 bits wide. Writes use ``apb_pstrb`` byte lanes. Bits
not listed read 0 and ignore writes. An access to an offset not listed or not
a multiple of 4, or a write to a read-only register, completes with
``apb_pslverr`` and changes nothing, and its read data is 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - Offset
     - Name
     - Access
     - Domain
     - Fields and reset value
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x45534801
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - APB
     - bit 0 ``core_ready``, bit 1 ``mac_ready``, bit 2 ``core_busy``,
       bit 3 ``mac_busy``, bit 4 ``snapshot_busy``, bit 8 ``link_error``
       (sticky, write 1 to clear)
   * - 0x008
     - ``SNAPSHOT``
     - WO
     - core
     - bit 0 ``take``, bit 1 ``clear``; reads complete with ``apb_pslverr``
   * - 0x010
     - ``MAC_CTRL``
     - RW
     - mac
     - bit 0 ``hold``: no packet starts while set; reset 0
   * - 0x014
     - ``RATE``
     - RW
     - mac
     - bits 23 to 0, bytes per ``clk_mac`` cycle with 16 fraction bits;
       reset 0x800000 (128.0)
   * - 0x018
     - ``DEPTH``
     - RW
     - mac
     - bits 19 to 0, bucket depth in bytes; reset 0x04000
   * - 0x020
     - ``SMOOTH``
     - RW
     - core
     - bits 3 to 0 ``weight`` *w*; reset 4
   * - 0x030 + 4\ *c*
     - ``CLASS_THR``\ *c*, *c* = 0 to 3
     - RW
     - core
     - bits 10 to 0 ``trim``, bits 26 to 16 ``drop``, in cells; reset
       0x07FF07FF
   * - 0x040 + 4\ *p*
     - ``PORT_CFG``\ *p*, *p* = 0 to 15
     - RW
     - core
     - bits 13 to 0 ``snap`` in bytes (0 and values above 9,728 act as
       9,728), bits 17 to 16 ``class``; reset 0x00002600
   * - 0x100 + 16\ *c*
     - ``ADMIT``\ *c*
     - RO
     - core
     - admit counter of class *c* at the last snapshot; reset 0, as are the
       other snapshot registers
   * - 0x104 + 16\ *c*
     - ``TRIM``\ *c*
     - RO
     - core
     - trim counter at the last snapshot
   * - 0x108 + 16\ *c*
     - ``DROP``\ *c*
     - RO
     - core
     - drop counter at the last snapshot
   * - 0x140
     - ``OCCUPANCY``
     - RO
     - core
     - bits 10 to 0 used cells, bits 25 to 16 used descriptors, at the last
       snapshot
   * - 0x144
     - ``LOST``
     - RO
     - core
     - packets lost at link errors (see Lost packets), at the last
       snapshot; added by change ``lost_count``

Configuration
~~~~~~~~~~~~~

A write to a ``core`` or ``mac`` register updates its APB-side image, which
then reaches the domain by a handshake. The domain takes all of its image at
once. A write that arrives while that domain's handshake is in flight waits,
with ``apb_pready`` low, until the handshake ends (at most 8 ``pclk``
cycles), and is then applied and sent. Every write to a ``core`` or ``mac``
configuration register starts a handshake, even with ``apb_pstrb`` at 0.
Reads of ``core`` and ``mac`` configuration registers return the APB-side
image. ``STATUS.core_busy`` and ``mac_busy`` are set while a handshake is in
flight. A write takes effect at the ``pclk`` edge that completes the access,
and a new value is in use in ``clk_core`` or ``clk_mac`` at most four cycles
of that clock after that edge. An access that a reset cuts before it
completes changes nothing.

``OCCUPANCY`` counts the cells and descriptors not yet returned. A packet
being read holds the cells not yet read but no longer its descriptor, and
after the buffer
up to five single-beat packets can wait in the egress (four FIFO entries and
the head register), so with the egress held the two counts may differ.

A write of ``SNAPSHOT`` with ``take`` set requests a snapshot, with
``clear`` also set a snapshot and clear. ``STATUS.snapshot_busy`` is set
until the snapshot registers hold the new values. A write of ``SNAPSHOT``
while a snapshot is in flight waits like a configuration write, and so does a
read of a counter, of ``OCCUPANCY`` or of ``LOST`` (change ``lost_count``). A write of ``SNAPSHOT`` without
``take`` does nothing.

Resets
------

Each domain has its own asynchronous reset, released through a synchronizer
in its domain. A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``rst_core_n``
     - The buffer, descriptors, admission state, counters and snapshot
       registers are cleared. ``in_ready`` is low from the assertion until
       the buffer is initialised and the core configuration has been loaded
       again from the APB image. Beats that arrive before the next
       ``in_sop`` are discarded. The egress takes the reset two or three
       ``clk_mac`` edges after its assertion and sends what the egress FIFO
       holds until then. It then ends a packet whose first beat has been
       valid on the egress port: the beat waiting on the port is still sent,
       and a trailer follows it with the truncated flag set, with its own
       ``out_eop``. A packet whose last beat had already left the egress FIFO
       ends whole. Packets that had not started are lost.
   * - ``rst_mac_n``
     - ``out_valid`` falls at the next ``clk_mac`` edge, and a beat
       transferred at that edge belongs to the abandoned packet. The packet
       on the egress is abandoned without ``out_eop``, and the rest of the
       packet being read is discarded in the buffer. Packets waiting in the
       egress FIFO, and packets whose first beat is between the buffer and
       the egress FIFO, are lost. After the reset, packets start again from
       the next whole one, once the mac configuration has been loaded again
       from the APB image. The shaper level restarts at 0. Admission and
       counters are not affected.
   * - ``rst_apb_n``
     - The APB registers return to their reset values, and ``apb_pready`` is
       low until the reset has been released. The snapshot registers keep
       their values. The configuration in use in ``clk_core`` and
       ``clk_mac`` stays until it is written again. A handshake in flight is
       abandoned at both ends.

Each fast reset reaches the APB domain through a synchronizer, even when it
is shorter than a ``pclk`` cycle. From the fifth ``pclk`` edge after its
assertion until ``STATUS`` shows the domain ready again (``STATUS.core_ready``
or ``mac_ready``), an access to one of its registers completes with
``apb_pslverr`` and changes nothing. An access that completes before the
fourth edge is served, and one that completes at the fourth may be served or
refused. A read then returns the values from before the reset, a
configuration write reaches the domain with the configuration that is sent
to it after the reset, and a snapshot request is dropped. The snapshot
registers are cleared once that configuration has arrived. The first access
after a reset ends, in the first ``pclk`` cycle that ``STATUS`` shows the
domain ready, is served normally.

A link parity error in the buffer makes the read engine stop following the
chain. The packet on the egress ends as truncated, ``STATUS.link_error`` is
set, and the buffer is initialised again as after a ``rst_core_n`` reset,
while counters and configuration are kept. The packet open at the ingress is
dropped and counted as dropped, and beats are discarded until the next
``in_sop``. Packets that were waiting in the buffer are lost and keep the
counts they were given, so after a link error the counters no longer match
the egress. Since change ``lost_count`` the lost packets are counted in
``LOST``, as the next section gives.

Lost packets (change ``lost_count``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet *starts on the egress* when its first beat leaves the buffer for
the egress FIFO. From there it is sent on the egress port, whole, trimmed or
truncated, unless a ``rst_core_n`` or ``rst_mac_n`` reset ends it first.
The *error cycle* of a link error is the ``clk_core`` cycle after the one in
which the bad link is read, and the buffer's initialisation starts in the
cycle after the error cycle.

A packet is lost at a link error, and counted once in the lost counter, when
it was counted as admitted or trimmed and had not started on the egress in
the error cycle. Its descriptor may still be on its way to the descriptor
FIFO: the admission publishes a descriptor in the cycle in which it counts
the packet, the FIFO takes it a cycle later, and the descriptors of packets
counted in the error cycle and the cycle before it are discarded by the
initialisation. Those packets are lost and counted like the others. Every
packet that started before the error cycle is sent, and the one that was
being read ends truncated. The beats between the buffer and the egress FIFO
are discarded in the error cycle, so a packet whose first beat is among them
has not started and is counted, and an error may then end no packet as
truncated. The packet open at the ingress is counted as dropped, as is each
packet whose last beat had arrived but that was not yet counted (a count
comes within 6 ``clk_core`` cycles of the last beat), and no dropped packet
counts as lost.

The block keeps the number of *waiting* packets: those counted as admitted or
trimmed and not yet started, less those whose first beat a ``rst_mac_n``
reset discarded before it left the buffer (they are lost to the reset, not
to a link error, and are not counted). In the error cycle the lost counter
adds the waiting packets of that cycle, and the number of waiting packets
restarts from 0. Events in the error cycle have these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event in the error cycle
     - Outcome
   * - A packet is counted as admitted or trimmed
     - It is waiting, and counted as lost.
   * - A first beat between the buffer and the egress FIFO is discarded by
       the error, or by a ``rst_mac_n`` reset in the same cycle
     - The packet has not started, and is counted as lost.
   * - A snapshot
     - ``LOST`` at the snapshot includes the packets of this error.
   * - A snapshot with ``clear``
     - ``LOST`` at the snapshot includes the packets of this error, and the
       lost counter then restarts from 0, so none is lost or counted twice.

No first beat enters the egress FIFO in an error cycle, and one that entered
before it has started. A snapshot in the cycle before the error cycle leaves
the error's packets to the next snapshot.

A second link error cannot come before the initialisation of the first has
ended: the read engine follows no link while the buffer is being
initialised. The number of waiting packets is then 0 or counts only packets
admitted since, and each error adds its own.

The lost counter is 32 bits wide and wraps like the packet counters. It and
``LOST`` are cleared by ``rst_core_n``, and the lost counter by a snapshot
with ``clear``. The number of waiting packets is cleared by ``rst_core_n`` and
by a link error, and never by a snapshot. ``rst_mac_n`` and ``rst_apb_n`` do
not change the lost counter or ``LOST``. ``STATUS.link_error`` reaches the APB
domain through the core handshake, which is held for 32 ``clk_core`` cycles
after ``rst_apb_n`` is released, so a link error during ``rst_apb_n`` or in
that hold is counted in ``LOST`` but may leave the flag clear. After an APB
reset, software must read ``LOST`` rather than rely on the flag.

Over an interval that starts at the release of ``rst_core_n`` with no beat
of an earlier packet on the egress port, or at a snapshot with ``clear``
taken while no counted packet is waiting, on its way from the buffer or on
the egress, and that ends at a snapshot taken with the ingress idle and the
egress drained, with no ``rst_core_n`` or ``rst_mac_n`` reset in between, the
packets sent on the egress port (whole, trimmed or truncated, each one
``out_sop``) plus ``LOST`` equal the sum of ``ADMIT`` and ``TRIM`` over the
four classes, modulo 2^32. A ``rst_mac_n`` reset loses the packets in the
egress and the packets whose first beat it discards, none of which ``LOST``
counts, so over an interval with such a reset the sum of ``ADMIT`` and
``TRIM`` is at least the packets sent plus ``LOST``.

Shared resources
----------------

Where two requests meet on one resource inside the block, the outcome is
fixed, and none of them is lost.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - SRAM read and beat write on one bank
     - A data macro of the bank being read is never written in that cycle.
       The writer takes a cell of another bank. Where the bank being read is
       the only one with free cells, the write takes the cycle and the read
       slot is skipped.
   * - Link write and link read on one link macro
     - The read goes first, and the write waits in the bank's two-entry
       write queue. A link read that matches a queued write returns the
       queued value.
   * - Descriptor write and descriptor read on one macro
     - The read goes first, and the write waits in a staging register.
   * - Allocation and return on one free list
     - Both take effect in the same cycle.
   * - Counter increment and snapshot, or snapshot with clear
     - The snapshot includes the increment, and the clear keeps none of it.
   * - Link error and snapshot, or snapshot with clear (change
       ``lost_count``)
     - The snapshot's ``LOST`` includes the packets of the error, and the
       clear keeps none of them.
   * - APB write and a handshake in flight for the same domain
     - The write waits until the handshake ends.
   * - APB access and a reset of the register's domain
     - ``apb_pslverr``, nothing changed.
