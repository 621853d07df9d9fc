===============================
Melilite-RE ports and registers
===============================

The encoder sits in one port's 64-bit stream between the classifier and the
tunnel encapsulator, on the core clock ``clk`` (1.0 GHz). It is set up and
observed over an APB3 port on ``pclk`` (100 MHz), which is asynchronous to
``clk``. The formats of tokens and the decoder's rules are part of the
specification (*Melilite-RE encoder specification*, section Tokens and the
decoder). This document says what is seen at the ports.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - ingress beat offered
   * - ``in_start``
     - in
     - 1
     - ``clk``
     - first beat of a packet
   * - ``in_end``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``in_bytes``
     - in
     - 4
     - ``clk``
     - valid bytes of the beat, 1 to 8
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - beat data, lane 0 (bits 7:0) first
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - the encoder takes a beat
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - egress beat offered
   * - ``out_start``
     - out
     - 1
     - ``clk``
     - first beat of a packet
   * - ``out_end``
     - out
     - 1
     - ``clk``
     - last beat of a packet
   * - ``out_token``
     - out
     - 1
     - ``clk``
     - the beat is a token
   * - ``out_bytes``
     - out
     - 4
     - ``clk``
     - literal bytes, 1 to 8, and 0 on token beats
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - literal bytes from lane 0, or the token
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - the encapsulator takes a beat
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - access failed
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode
   * - ``scan_in``
     - in
     - 41
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 41
     -
     - scan chain outputs

In function ``scan_en`` and ``scan_mode`` must be 0. All outputs are driven
from registers, apart from ``in_ready``, which is also forced low
asynchronously during a core reset.

Ingress
=======

A beat transfers at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. A beat offered while ``in_ready`` is low is not
taken, and the classifier may hold it or change it.

* ``in_start`` marks the first beat of a packet and ``in_end`` the last. A
  one-beat packet has both.
* ``in_bytes`` is 8 on every beat but the ``in_end`` beat, where it is 1 to
  8. The valid bytes are in lanes 0 to ``in_bytes`` - 1, and the other lanes
  are ignored. The encoder reads ``in_bytes`` only on the ``in_end`` beat,
  and takes 0 or a value above 8 there as 8.
* Packets may have any length. Only the first 2048 bytes of a packet can be
  replaced by tokens.
* A beat with ``in_start`` while a packet is open ends the open packet after
  its last accepted beat and opens a new one. The open packet leaves with
  ``out_end`` as usual.
* A beat without ``in_start`` while no packet is open is taken and
  discarded.

``in_ready`` is low while the core is in reset and for a while after it (see
Resets), and it falls a cycle ahead when the staging ring or the 64 packet
descriptors could fill. With ``out_ready`` high the encoder takes a beat
every cycle, packet boundaries included, and that also holds for a one-beat
packet that cuts an open packet, as long as the 64 descriptors last. Note
that egress keeps packets in order and starts a packet only once its matches
are known, so a packet's resolution lag and its own egress beats are carried
by the packets behind it, and each of those holds a descriptor until its
last beat has been decided at egress. Behind a packet that is done R cycles
after its last beat and leaves in B beats, about R + B one-beat packets
wait. Once that reaches 63, ``in_ready`` falls although ``out_ready`` is
high. A packet of 2,048 literal bytes (256 beats) followed by one-beat
packets at one a cycle stops ingress this way, and so does a repeat whose
chains take more than about 60 cycles after its last beat. The staging ring
has no such limit, because the spine guarantees a resolution time while the
ring fills (see *Melilite-RE encoder specification*, section Resolution
time).

Packets of 57 bytes or more cannot run the descriptors out while
``out_ready`` stays high, because they also hold the ring. Every beat takes
one 8-byte word of the staging ring, so a packet of B beats holds 8B bytes
of it, and a packet counts as in flight from the edge that takes its first
beat until two cycles after egress decides its last beat. When a packet
takes its first beat, every packet between it and the packet at egress lies
wholly in the ring, and with ``out_ready`` high the ring holds at most 3,920
bytes (the bound of the specification's section Resolution time, which
assumes that the match queue has room). Behind a packet of any length,
packets of B beats therefore use at most 3,920 / 8B, rounded down, plus 2
descriptors. For 8 beats, which covers every length from 57 to 64 bytes,
that is 61 + 2 = 63, so one descriptor stays free, and the 64th would need
3,968 bytes in the ring. For 7 beats (49 to 56 bytes) it is 72: 62 such
packets fill 3,472 bytes, which the ring can reach once it is past its hurry
level of 3,328 bytes, so shorter packets can run the descriptors out. The
worst case for 64-byte packets is a slow packet that keeps the ring near its
bound while its own bytes leave as literal beats, with 64-byte packets
behind it at one beat a cycle. When egress decides that packet's last beat
with 3,912 to 3,920 bytes in the ring, 61 of the 64-byte packets lie behind
it and a 62nd is taking its first beat, so 63 descriptors are in use. A
repeat comes less near, because each of its tokens takes many bytes out of
the ring in one beat. A long literal packet ahead comes less near still.
Only its first 2,048 bytes can be replaced, so egress starts it before its
end, and behind literal packets of 2,048 to 3,900 bytes the ring stayed
under 2,310 bytes with at most 37 packets in flight (run k1).

In the ``short`` run a matched 64-byte packet is followed by forty
one-beat packets. At the design's extension width of 16 bytes the repeat
needs a backward and a forward step, and its end marker is pushed 72 cycles
after its first beat, so that it is done at egress about 75 cycles after
it. At most 60 of the 64 descriptors are then in use, so ingress keeps
descriptors to spare (run m3 on the RTL of commit ``6b2e404``, which
followed ``test=short,seed=3`` in the sign-off's simulator; earlier run
record *Descriptors behind short repeats at 16 bytes*).

At the end of the ``short`` run a stored packet of 1,280 to 2,048 bytes is
repeated ten times with two bytes changed in each, back to back, and 150
packets of 64 bytes follow at one beat a cycle with ``out_ready`` high. The
repeats hold egress back and the ring passes its hurry level. The bench
counts up to 42 packets in flight, to their ``out_end`` beat, and up to
3,520 bytes in the ring, and ``in_ready`` stays high (run k1 on the RTL of
commit ``51beea4``, ``test=short,seed=3``). The encoder's own counts, read
in a scratch copy of the bench, reached 41 descriptors and 3,496 bytes, with
the hurry flag up for 22 cycles. Over seeds 1 to 60 the bench's counts
reached 50 packets and 3,571 bytes, and the encoder's 49 descriptors and
3,552 bytes. The same traffic in 48-byte packets stopped ingress for 10
edges at seed 56 of the 60, and in 56-byte packets at none of them (run k1,
scratch variants of the case).

Egress
======

A beat transfers at a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high, the beat stays
unchanged until it is taken. ``out_ready`` may be low at any time, and the
encoder then holds back ingress once the staging ring or the descriptors
fill.

* Packets leave in the order they arrived, each once, with ``out_start`` on
  the first beat and ``out_end`` on the last.
* A literal beat has ``out_token`` 0 and carries ``out_bytes`` bytes of the
  packet in lanes 0 upwards. The bytes of one literal beat come from one
  aligned 8-byte word of the input stream, so a beat can carry fewer than 8
  bytes in mid-packet, before and after a token. The lanes above
  ``out_bytes`` are zero.
* A token beat has ``out_token`` 1 and ``out_bytes`` 0, and ``out_data``
  holds the token in the specification's format.
* The first packet after a core reset starts with a reset token, which is
  the packet's first beat.
* Decoding the egress stream as the specification's decoder does gives back
  each packet byte for byte, apart from packets cut by a core reset.
* Not counting the reset token, a packet never leaves in more beats than it
  arrived in.

APB registers
=============

The port is APB3 with a 12-bit byte address and 32-bit data. Address bits
1:0 are ignored. An access starts with ``apb_psel``, whether or not
``apb_penable`` is already high, and a CTRL write takes effect at the edge
that completes it. Registers in the ``pclk`` domain answer without wait
states. Registers in the ``clk`` domain are reached by a request and
acknowledge handshake through two-flop synchronizers, so an access to them
takes a few wait states. ``apb_pslverr`` is high only for an access to a
``clk``-domain register while the core is in reset, and until STATUS[0]
reads 0 after it (see Resets). Unmapped addresses read 0 and ignore writes,
without wait states or an error. Writes to read-only registers are ignored,
without an error outside a core reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 12 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x52450001
     - identification
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - [0] ``match_enable``. When 0, no anchor is issued and all packets
       leave as literals. ``pclk`` domain, reset by ``presetn``.
   * - 0x008
     - CLEAR
     - WO
     -
     - Writing 1 to [0] clears the counters and the LAT registers. Reads
       0. ``clk`` domain.
   * - 0x00C
     - STATUS
     - RO
     -
     - [0] the core is in reset, as seen in the ``pclk`` domain
   * - 0x010 to 0x04C
     - counters
     - RO
     - 0
     - sixteen 32-bit counters, see below, ``clk`` domain
   * - 0x080 + 4k, k = 0 to 3
     - LAT_k
     - RO
     - 0x000000FF
     - [7:0] least and [15:8] greatest operation-to-result latency in
       cycles from the partition with ``part_id`` k since the last clear,
       over lookups and continuations alike, ``clk`` domain

Bits not listed read 0. The LAT_k registers are 0x000000FF after a clear
(least 0xFF, greatest 0) and take the first result's latency for both fields.
Partition k is ``u_match_west_outer`` (0), ``u_match_west_inner`` (1),
``u_match_east_inner`` (2) and ``u_match_east_outer`` (3). With the fixed
latency each LAT_k reads 0x00000B0B once that partition has answered an
operation.

Counters
--------

The counters are 32 bits wide, wrap, and are cleared by a core reset and by
CLEAR. Packet and byte counts at the ports count transfers, that is beats
taken with valid and ready both high.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - address
     - counter
     - increments by
   * - 0x010
     - PACKETS_IN
     - one for each ingress beat taken with ``in_start``
   * - 0x014
     - BYTES_IN
     - the bytes of each ingress beat taken into a packet, with
       ``in_bytes`` read as above (discarded beats are not counted)
   * - 0x018
     - PACKETS_OUT
     - one for each egress beat taken with ``out_end``
   * - 0x01C
     - BYTES_OUT
     - the packet bytes that each egress beat taken stands for:
       ``out_bytes`` of a literal beat, the length of a copy token, and 0
       for a reset token
   * - 0x020
     - ANCHORS_FOUND
     - each new anchor that winnowing selects, before any drop
   * - 0x024
     - ANCHORS_ISSUED
     - one for each lookup issued to the partitions
   * - 0x028
     - ANCHORS_DROPPED
     - each anchor dropped by the limit of two per beat, and each anchor
       that found the anchor queue full
   * - 0x02C
     - LOOKUPS
     - one for each lookup result received from a partition, so four for
       each lookup issued
   * - 0x030
     - HITS
     - one for each lookup that at least one partition answers with hit
       set
   * - 0x034
     - STALE_HITS
     - one for each lookup result with stale set, up to four per lookup
   * - 0x038
     - CONTINUATIONS
     - one for each continuation step issued
   * - 0x03C
     - MATCHES
     - one for each copy token taken at egress
   * - 0x040
     - BYTES_REPLACED
     - the length of each copy token taken at egress
   * - 0x044
     - OPS_SKIPPED
     - one for each lookup or continuation step not issued because its
       bytes had left the copies
   * - 0x048
     - LONG_BYTES
     - the bytes at packet offset 2048 and above of each ingress beat taken
   * - 0x04C
     - HITS_LOST
     - one for each hit that found the hit FIFO full, and each hit of a
       lookup that was issued past a held close marker

Anchors discarded while ``match_enable`` is 0 are found but not dropped.
Continuation results are not counted in LOOKUPS. When all packets sent
since a clear have left and no reset came between, PACKETS_OUT equals
PACKETS_IN, BYTES_OUT equals BYTES_IN, and LOOKUPS is four times
ANCHORS_ISSUED. If ``match_enable`` was 1 throughout and OPS_SKIPPED is 0,
ANCHORS_FOUND is then the sum of ANCHORS_ISSUED and ANCHORS_DROPPED.

Requests that meet
==================

Where two requests can reach the same address or resource in one cycle, the
outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - CLEAR and a counter or LAT increment
     - The clear wins. An event that is still being added when the clear
       takes effect is lost, and later events count from 0.
   * - counter read and an increment
     - The read returns the value the counter held in one ``clk`` cycle
       during the access, as a whole 32-bit word. Increments after that
       cycle show in the next read.
   * - CTRL write and traffic
     - ``match_enable`` reaches the ``clk`` domain two or three ``clk``
       cycles after the write completes. Anchors already queued are still
       issued. A packet in flight may leave partly encoded, which the decoder
       handles like any other packet.
   * - lookup and insert on one cache set
     - The insert in the second cycle of a slot is seen by every lookup of a
       later slot and by no lookup of its own slot.
   * - store write and span read on one bank
     - They never share a cycle. The span read is in a slot's first cycle
       and the owner's write in its second, so a chunk written in one slot
       can be compared from the next slot on.
   * - copy row write and span read
     - The operation sees every byte that it may reference (specification,
       section Operation bus), whether the row is in both copies, in one, or
       still being assembled.
   * - ingress row write and egress read in one staging memory
     - The egress read goes first and the row waits in the holding register.
       No row is lost, and egress waits a cycle when the holding register
       must be emptied.

Resets
======

What each reset does and its minimum length are given in the specification
(*Melilite-RE encoder specification*, section Resets). At the ports the
outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - ingress beat and ``rst_n``
     - ``in_ready`` is low at each edge at which the core is in reset, so
       no beat is taken then. Beats taken before the reset belong to a
       packet that is cut, and that packet never gets ``out_end``.
   * - ingress right after ``rst_n``
     - ``in_ready`` rises after the 267th rising ``clk`` edge that follows
       the release of ``rst_n`` (the 268th if the release meets an edge),
       that is two edges of the synchronizer, 264 cycles of cache clear and
       the ready register. Ingress then ignores beats until one with
       ``in_start``, which may come in the first cycle.
   * - egress beat and ``rst_n``
     - ``out_valid`` is low from the first ``clk`` edge at which the core is
       in reset. A beat that was offered when the reset arrived may be taken
       at that edge, and the packet stays cut. The next packet opens with a
       reset token.
   * - APB access to a ``clk``-domain register during a core reset
     - The access completes in its first access cycle, without wait states,
       with ``apb_pslverr`` high. A read returns 0 and a CLEAR write has no
       effect.
   * - APB access waiting for the ``clk`` domain when ``rst_n`` is asserted
     - The ``clk``-domain word that carries a read back is not cleared by
       the core reset, so an acknowledge already on its way still returns
       the value it was raised for. If the ``pclk`` side sees the reset
       first, the access completes with an error and a read returns 0.
       Otherwise it completes without an error and a read returns the value
       from before the reset.
   * - APB access right after a core reset
     - An access gets an error exactly when STATUS[0] reads 1 in its setup
       cycle. Later accesses complete normally, and counters read 0 or
       their counts since the reset.
   * - APB access to a ``pclk``-domain register during a core reset
     - It completes normally. STATUS[0] reads 1.
   * - APB access during ``presetn``
     - ``apb_pready`` is low from the first ``pclk`` edge at which the
       ``pclk`` domain is in reset, and an access whose ``apb_pready`` was
       already high when ``presetn`` was asserted may complete at that
       edge. An access that is still selected after the release
       is served from the start. A ``clk``-domain request that was raised
       before the reset runs to its end, so a CLEAR write whose request was
       raised takes effect.
   * - APB access right after ``presetn``
     - An access in the first ``pclk`` cycle after the ``pclk`` domain
       leaves reset completes normally. A ``clk``-domain access may first
       wait until a request that was under way at the reset has finished.
       CTRL reads 0x00000001 and the counters have kept counting.
   * - traffic during ``presetn``
     - Ingress and egress go on. ``match_enable`` returns to 1 two or
       three ``clk`` cycles after the reset reaches CTRL.
   * - both resets
     - Both outcomes together. After ``presetn`` is released, accesses to
       ``clk``-domain registers get an error until STATUS[0] reads 0.
