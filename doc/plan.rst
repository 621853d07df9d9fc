=================================
Melilite-RE encoder specification
=================================

Melilite-RE is the redundancy-elimination encoder of one 50 GbE port of the
WAN gateway. It takes packets from the classifier at 8 bytes a cycle
(1.0 GHz), finds byte runs of 32 bytes or more that also occurred in packets
it sent earlier, and replaces each run by a shim token. The token tells the
decoder at the far end of the tunnel where in its packet store it finds
the same bytes. Both ends keep the same store (four 32 KB rings), so a token
may only name bytes that the decoder already holds when it decodes the
packet.

The design is ASAP7 at 1.0 GHz, about 101,000 cells and 58 SRAMs. It consists
of a spine and one hardened partition, ``re_match``, placed four times around
it.

Design
======

Data flow
---------

Each accepted ingress beat goes three ways in the spine. It is written into
the staging ring, where the packet waits until its matches are known. It
enters the fingerprint unit, which computes a 32-bit fingerprint of each
32-byte window and picks anchors by winnowing. And it is sent on the
broadcast bus to all four partitions, which keep copies of the
recent stream.

Packets are stored round-robin, packet number N in partition N mod 4 (its
owner). Each partition holds a fingerprint cache for its slice of the store.
The issue unit sends each anchor as a lookup to all four partitions at
once. A partition whose cache knows the fingerprint compares 64 bytes around
the anchor, 32 before and 32 after, between the new packet and its store,
and returns the number of equal bytes each way. All four partitions answer each
operation, hit or not, exactly 11 cycles after issue.

The spine takes the best of the four results, joins results that belong to
one run into a candidate match, extends candidates past the 64-byte span with
continuation steps, and resolves overlapping candidates longest first. Final
matches go to egress, which reads the packet back from the staging ring and
sends literal beats and token beats to the tunnel encapsulator.

As an example, take a 1500-byte packet that repeats a packet sent a little
earlier and stored in partition 0. Its first anchor lies between bytes 31
and 62 and each later anchor is at most 32 bytes after the previous one.
Each lookup hits in partition 0 with the same distance between store
address and packet offset, and the results join into one candidate. If the
first anchor is at byte 40, its span starts at byte 9, so one backward step
extends the candidate to byte 0. The last result reaches its span end, so
forward steps run to byte 1499. The packet leaves as one token beat of
length 1500 instead of 188 literal beats.

Levels, names and clocks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - top level
     - ``re_encoder``
   * - hardened partition
     - ``re_match``, one master placed four times
   * - partition instances, west to east
     - ``u_match_west_outer``, ``u_match_west_inner``, ``u_match_east_inner``,
       ``u_match_east_outer``, with ``part_id`` tied to 0, 1, 2, 3
   * - spine
     - ``re_spine`` (instance ``u_spine``), not hardened
   * - core clock
     - ``clk``, 1.0 ns in mode ``func`` and 10 ns in mode ``shift``
   * - APB clock
     - ``pclk``, 10 ns in both modes, asynchronous to ``clk``, top level only
   * - modes
     - ``func`` (``scan_en`` 0, ``scan_mode`` 0) and ``shift`` (both 1)
   * - resets
     - ``rst_n`` for the ``clk`` domain and ``presetn`` for the ``pclk``
       domain, active low
   * - sizing parameter
     - ``EXT_BYTES``, bytes compared each way per operation, 32 (16 to 32
       accepted)

All sizes and bus field positions are held in the package ``re_pkg``.
Byte order is little-endian throughout. Lane i of a 64-bit beat is bits
[8i+7:8i] and lane 0 is the earliest byte. A 32-byte row holds byte j in
bits [8j+7:8j].

All flops outside the reset synchronizers have a synchronous reset, because
ASAP7 has no scan flop with an asynchronous reset.

Extension width
---------------

The figures in this document are those of the planned width, ``EXT_BYTES``
= 32. At a width E from 16 to 32 the rules in the table below change with
E. The fingerprint window, winnowing, the 32-byte minimum match, the
matchable region, the latencies, the bus formats and the memories are the
same at every width.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - rule
     - at width E
     - at 32
   * - lookup span at p
     - p-(E-1) to p+E, back and fwd 0 to E
     - p-31 to p+32
   * - continuation step
     - 2E bytes, s-2E to s-1 or e+1 to e+2E, count 0 to 2E
     - 64 bytes
   * - forward-full flag
     - fwd = E (lookup) or 2E (step)
     - 32 or 64
   * - backward chain of a new candidate
     - back = E
     - back = 32
   * - lookup ready
     - byte p+E seen
     - byte p+32
   * - forward step ready
     - byte e+2E seen
     - byte e+64
   * - close marker due
     - 2048 + E bytes seen
     - 2,080 bytes
   * - extension rate
     - E bytes a cycle
     - 32 bytes a cycle

The horizon of 1984 positions for skipped operations and for the copies does
not follow the width. Its 64 spare positions are two rows of the copies (see
Copy rings), which are 32 bytes wide at every width.

A lookup result is still ignored below back + fwd = 32, so at a smaller
width a lookup needs more of its span equal. At 16 both counts must be full.
A 64-byte packet repeated exactly is matched at 32 from any anchor, but at 16
only from an anchor at byte 47 or below, because an anchor higher up has
fewer than 16 bytes after it. In the example of Data flow the first anchor
at byte 40 gives a span from byte 25 at 16, and one backward step of 32
bytes reaches byte 0 as before.

Spine
=====

Ingress
-------

Ingress registers the port at the south edge of the spine and turns it into
the internal beat stream. A beat transfers when ``in_valid`` and
``in_ready`` are both high. ``in_start`` marks the first beat of a packet and
``in_end`` the last. All beats but the last carry 8 bytes.

Each packet starts at an 8-byte aligned stream position and its bytes take
consecutive positions. The padding of its last beat is not part of the
packet. The stream position counts bytes mod 65536, and the spine and the
partitions count it the same way from the broadcast beats.

Packets are numbered from 0 after a core reset. The packet's tag is its
number mod 64, and its owner partition is its number mod 4 (equal to the tag
mod 4). Up to 64 packets can be in flight, which covers the one-beat packets
that arrive while the resolver still works on a matched packet ahead of them.

Two cases need a rule. A beat with ``in_start`` while a packet is open first
closes the open packet after its last accepted beat, and that packet ends
normally with ``out_end``. A beat without ``in_start`` while no packet is
open is accepted and discarded. After a core reset ingress therefore ignores
beats until the next ``in_start``.

``in_ready`` is low while the core is in reset, after it while the
partitions clear their caches (see Resets), and while the staging ring or
the 64 packet descriptors are full.

Matchable region
~~~~~~~~~~~~~~~~

Only the first min(length, 2048) bytes of a packet take part in matching.
They are fingerprinted, anchored, stored, looked up, compared and replaced
by tokens. Bytes beyond 2048 leave as literals and are counted in
``LONG_BYTES``. Because the length is only known at the end, a long packet
is an ordinary packet for its first 2048 bytes. It takes its packet number
and owner, and it is stored and inserted into the cache. The decoder does the
same.

Fingerprint
-----------

The fingerprint of the window that ends at byte p is the remainder of the
window's 256 bits, read as a polynomial over GF(2), divided by

   P(x) = x\ :sup:`32` + x\ :sup:`22` + x\ :sup:`2` + x + 1

which is irreducible (``re_pkg::FP_POLY`` holds its low 32 bits,
0x00400007). The window is bytes p-31 to p. Byte p-31 comes first and each
byte is taken MSB first, and the first bit is the highest power
(x\ :sup:`255`). The remainder is what a serial shift-register division
leaves when it starts from a zero register and shifts in all 256 bits. Note
that, unlike a CRC, the message is not multiplied by x\ :sup:`32` first.
The division and its use as a signature register follow G. Kemnitz, *Test
und Verlässlichkeit von Rechnern*, Springer 2007, section 4.1.2.3
(Umkehrung der Polynommultiplikation und Polynomdivision) and section 4.4.1.1
(Signaturregister).

Some windows and their fingerprints, for checking:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - window, byte p-31 first
     - fingerprint
   * - 31 zero bytes, then 0x01
     - 0x00000001
   * - 27 zero bytes, 0x01, 4 zero bytes
     - 0x00400007
   * - 0x00, 0x01, 0x02, ... 0x1F
     - 0x9858BBF5
   * - 32 bytes of 0xFF
     - 0xF3123499

The unit forms eight fingerprints a cycle, one for each byte of the beat. It
keeps the residue of the aligned four-beat window and forms each of the
eight from that residue, the entering bytes and the leaving bytes through
constant GF(2) matrices. A constant function computes those matrices at
elaboration by running the serial division, so the RTL holds no table typed
by hand. A window counts only when it lies wholly inside the packet's
matchable region, that is 31 <= p <= 2047. The unit restarts at each
``beat_start``.

Winnowing
---------

We pick anchors by robust winnowing over 32 consecutive fingerprints of a
packet. Let f\ :sub:`q` be the fingerprint at position q. Winnowing window q
covers fingerprints q-31 to q, so the first complete window is q = 62. For
each q from 62 up to the last fingerprint position of the matchable region
the selected position is

* sel(q) = q if q > 62, sel(q-1) >= q-31 and f\ :sub:`q` < f\ :sub:`sel(q-1)`,
* sel(q) = sel(q-1) if q > 62, sel(q-1) >= q-31 and
  f\ :sub:`q` >= f\ :sub:`sel(q-1)`,
* otherwise the rightmost minimum of window q.

A position becomes an anchor the first time it is selected (sel never
decreases). A packet with fewer than 32 fingerprints, that is under 63
bytes, has no anchors.

Keeping the selected position on a tie matters for runs of equal bytes. In a
run of zero bytes all fingerprints are 0. Window 62 selects 62, windows 63
to 93 keep it, window 94 no longer holds 62 and takes its rightmost minimum
94, and so on. The run gives one anchor every 32 positions. With the
rightmost minimum alone every position would be an anchor.

On random data about 2/33 of the positions are anchors, which is 0.48 a
cycle at 8 bytes a cycle, against one issue slot every two cycles. At most
two anchors per beat are passed on, the two lowest new positions whose
window q lies in that beat. The others are dropped and counted in
``ANCHORS_DROPPED``. An anchor is passed on within 6 cycles of the beat that
holds its window position q, and anchors of one packet come in increasing
position.

Issue
-----

One operation is issued every two cycles, in a slot. The spine's slot
register ``slot_q`` is 0 after reset and toggles every cycle, and it travels
on the broadcast bus (bit 71). The issue register ``op_q`` loads a valid
operation only at an edge where ``slot_q`` is 0 and is cleared at the next
edge, so a valid operation is always on the bus together with slot bit 1.
Each partition takes its slot phase from that bit and needs no slot
counter.

Anchors wait in an 8-entry anchor queue. An anchor that finds the queue full
is dropped and counted in ``ANCHORS_DROPPED``. While ``CTRL.match_enable`` is
0 anchors are discarded at the queue input and not counted as dropped, so
all packets leave as literals.

A slot goes to the next step of a running continuation chain if that step
is ready, and otherwise to the anchor at the head of the queue if it is
ready. A lookup at p is ready once the beat that holds byte p+32 (or the
packet's last byte) was on the beat stream in an earlier cycle than the
issue decision. A forward step from e is ready in the same way for byte
e+64, and a backward step at once. The wait makes all bytes of the span
visible in the partitions (see Operation bus).

An operation whose span start lies more than 1984 positions behind the end
of the newest beat on the beat stream is not issued and is counted in
``OPS_SKIPPED``. The test looks at beats up to three cycles before ``op_q``
is loaded, and at most one skip is counted per slot.
The partitions count packet bytes over the same 1984 positions (see Copy
rings).

Results
-------

All four results of an operation reach the spine's result registers in the
same cycle, 11 cycles after the operation was in ``op_q``. The spine knows
from the cycle count which operation a result belongs to, and the results
also echo the tag and offset.

For a lookup the best result is the one with hit set and the greatest
back + fwd, and a tie goes to the lowest partition index. A best result with
back + fwd under 32 is ignored. Lookup hits enter a 16-entry hit FIFO in
arrival order. A hit that finds the FIFO full is lost and counted in
``HITS_LOST``.

The issue unit places a close marker for each packet in the FIFO, in order,
after the packet's last lookup. A marker falls due 7 cycles after its packet
has ended, been cut or had 2,080 bytes seen, and it is written once no anchor
of the packet is left in the anchor queue and the FIFO has room. Two markers
due in one slot share a FIFO entry. Markers are never lost, because the
issue unit holds a marker while the FIFO is full.

Lookups of a later packet wait while an earlier packet's marker is held. To
keep the anchor queue from overflowing, the head lookup goes out anyway once
the queue holds 7 or more anchors. Its owner still inserts it, but a hit it
returns is dropped and counted in ``HITS_LOST``.

Resolution
----------

The resolver works on one packet at a time, the oldest one that is not yet
done, and reads the hit FIFO in order. A hit with anchor p gives a candidate

* start = p - back + 1,
* end = p + fwd,
* its partition, and
* delta = (ptr - p) mod 2\ :sup:`15`.

The resolver keeps one open candidate. A new hit joins it when both are in
the same partition with the same delta and start <= open.end + 1, that is,
when the matched bytes touch or overlap. The open candidate then takes the
lower start and the higher end, and the forward-full flag of whichever has
the higher end (the two flags OR-ed when the ends are equal). The flag is set
when the end came from a span whose forward count reached the span end
(fwd = 32 for a lookup, 64 for a forward step). Two results with a gap
between them do not join, even with the same delta, because the bytes in the
gap were not compared.

When a hit does not join, the open candidate closes. If its forward-full
flag is set and end + 1 < region end, a forward chain runs first, and the
join is tested once more with the extended end and the flag cleared. The
region end is min(length, 2048) once the packet has closed, and 2048 while
it is open. Otherwise the open candidate is committed and the hit opens a
new candidate. The new candidate gets a backward chain if back = 32 and its
start lies above the floor, which is K.end + 1 (see Commit rule) or 0 until
the packet has pushed a match.

Continuation chains
~~~~~~~~~~~~~~~~~~~

A chain issues its steps back to back, one a slot, without waiting for
results, so extension runs at 32 bytes a cycle. Each step covers 64 bytes,
and the last one is clipped at the packet bound (the partition's count also
stops there).

* A backward step from start s with store pointer ptr compares packet bytes
  s-64 to s-1 against store bytes ptr-64 to ptr-1, counting down from s-1.
* A forward step from end e compares packet bytes e+1 to e+64 against store
  bytes ptr+1 to ptr+64, counting up from e+1.

The chain goes on while each step counts all 64 bytes and the next step
starts inside the region. The first result with a count under 64 ends the
chain, the outstanding steps are waited for and their results are
discarded. A step that would be skipped because its bytes have left the
copies also ends the chain. A forward step is ready once byte e+64 or the
packet's close has been seen, and it is dropped if it would start past the
region end.

The resolver does not stop for a chain. Hits still join during a backward
chain, and join a forward chain's candidate up to the bytes its steps have
confirmed. A commit runs while the next candidate opens, and the next
packet's first backward chain can start before the current packet is
done.

Commit rule
~~~~~~~~~~~

Matches are committed longest first. L is the last committed match and K
the one before it, which has already been pushed to egress. A new candidate
n is handled as follows.

#. n.start is raised to K.end + 1 if it lies below.
#. If n overlaps L, the longer of the two keeps its bytes (on a tie, L). The
   other is trimmed to the side that does not overlap.
#. If n lies wholly inside L, n is dropped. If L loses and n.start <=
   L.start, L is dropped.
#. A match of fewer than 32 bytes is dropped.
#. If n is kept and lies before L, which happens when n loses to L and keeps
   only its bytes below L.start, n is pushed at once and becomes K, and L
   stays. Otherwise L (if kept) is pushed and n becomes L.

The pushes therefore come in ascending position. Once L reaches from the
floor to the region end of a closed packet, later candidates of that packet
are dropped without chains.

Three examples, with byte ranges given inclusive:

* L = [100, 300] and n = [250, 500]. n is longer (251 bytes against 201),
  so L is trimmed to [100, 249] and pushed, and n becomes L.
* L = [100, 400] and n = [350, 420]. L wins, and n is trimmed to
  [401, 420] and dropped, because 20 bytes are under 32.
* L = [300, 700] and n = [150, 420], after a backward chain. L wins, n is
  trimmed to [150, 299], pushed at once and becomes K, and L stays.

A packet is done when its close marker has been read from the hit FIFO, no
chain is running, and the open candidate is closed and committed. L is then
pushed, followed by the packet's end marker.

Match queue and egress
----------------------

The match queue (8 entries) carries, for each packet in packet order, its
matches in ascending position and then one end marker. Every packet gets an
end marker, with or without anchors. A pushed match is final, because later
candidates of the packet start after it.

Egress sends a packet's bytes as literals up to the start of the next match
in the queue, then the match's token beat, skips the matched bytes, and goes
on. After the packet's end marker it sends the rest of the packet as
literals, including bytes beyond 2048 as they arrive. Egress therefore does not
send a byte that a later match could still cover. A long packet's close
marker falls due after 2,080 bytes, so egress waits for its end marker at
about offset 2080 and not for the packet's end.

Each literal beat carries bytes of one aligned 8-byte word of the ring, so
a literal run that starts or ends inside a word gives a short beat. A token
replaces at least 32 bytes, that is at least three whole words, so a packet
never leaves in more beats than it arrived in, apart from the reset token.
Egress sends one beat a cycle while ``out_ready`` is high. The beats at the
port are described in *Melilite-RE ports and registers*, section Egress.

Staging ring
------------

Two 64x256 memories form a 4096-byte ring addressed by stream position mod
4096, even 32-byte rows in one memory and odd rows in the other. Each of the
64 packet descriptors (indexed by tag) holds the packet's end position and a
closed flag. A tag is released once egress has decided which beat is the
packet's last.

Ingress beats are assembled into 32-byte rows in a holding register for
each memory. A row is written once it is complete, or when a packet ends in
it, in a cycle in which egress does not read that memory. Rows complete at
most once every four cycles, so the holding register always finds a free
cycle before the next row, if need be by holding egress for one cycle.

The ring holds a packet's first 2048 bytes until its end marker or its
matches allow them out, and beyond that the bytes that arrive meanwhile.
With 2048 bytes reserved for the packet, the other 2048 bytes last 256
cycles at 8 bytes a cycle, which is the time the spine has to resolve a
packet after its byte 2047 before ``in_ready`` falls.

Partition re_match
==================

Each partition has fourteen memories and nothing else is an SRAM.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - wrapper
     - count
     - use
   * - ``re_sram_256x34``
     - 4
     - fingerprint cache, one way each
   * - ``re_sram_256x128``
     - 8
     - store banks, a 32 KB ring in 16-byte chunks
   * - ``re_sram_64x256``
     - 2
     - copies of the recent stream, 2048 bytes each

All memories have a one-cycle synchronous read. A read in the same cycle as
a write to the same address returns the old word.

Relays
------

The partition registers ``bc_in``, ``anc_in`` and ``rst_n`` in its input
registers. The inner partition drives its far edge (``bc_out``, ``anc_out``,
``relay_rst_n``) straight from those registers, so the outer partition sees
everything one cycle later and in the same order. The outer partition's
result enters the inner partition's far edge, is registered once
(``relay_res_q``) and leaves the near edge as ``relay_res_out``. Because the
slot bit, the operations and the reset travel together, each partition sees
the same sequence relative to its reset.

Copy rings
----------

Each copy is a 2048-byte ring addressed by stream position mod 2048 (row =
position[10:5]) and written with each broadcast beat, across packet
boundaries. Both copies hold the same bytes. Beats are assembled into a
32-byte row in a register, and a complete row moves to a holding register
and is written into one copy and then the other, in the second cycles of the
next two slots. A packet end writes no partial row. Its bytes stay in the
assembly register until the row completes, and every read bypasses that
register.

A byte that an operation may reference (see Operation bus) is read from the
copies, or taken from the assembly register or the holding register while
its row is not yet in the copy that is read. The copies hold the last 2048
broadcast positions, but a compare counts a packet byte at position x only
if F1 - x <= 1984, where F1 is the position just after the last beat
broadcast before the operation. The 64 positions to spare cover the row
that is assembled, and may replace the oldest row, while the last row of a
span is still being read.

Per-tag table
-------------

Each partition numbers the packets itself from the start beats on the
broadcast bus, in step with the spine. The table has 64 entries, indexed by
tag. An entry holds the packet's start stream position, the partition's
store write address W\ :sub:`N` at the packet's start, and the packet's
matchable length once it has ended (by its end beat or by the next start
beat). An entry is rewritten at the packet's start beat. The compare takes
the packet bounds from it, so that only offsets 0 to min(length, 2048) - 1
that were already broadcast can count.

Store ring
----------

The store is a 32 KB ring in 16-byte chunks. Chunk c lies in bank c mod 8 at
row c / 8, so consecutive chunks are in consecutive banks and a 64-byte span
touches at most five banks.

The absolute write address W is an 18-bit byte counter (mod
2\ :sup:`18`) and is always a multiple of 16. Its low 15 bits are the ring
address and bits [17:15] are the epoch. Only the owner stores a packet. At
the packet's start W is 16-aligned, the first min(length, 2048) bytes are
written one chunk per slot in the slot's second cycle, and the unused lanes
of the last chunk are written as zero. W then advances by the padded length.
A stored packet's length may be 8 mod 16 and need one extra chunk, but the
next three packets go to other partitions, which gives the owner time to
catch up. When a start beat cuts a packet that the partition owns, the cut
packet's last chunk is flushed with that beat, so W\ :sub:`N` of the new
packet already lies past it.

The flag ``lapped`` is set once W has advanced by 32768 or more since reset.

Cache
-----

The cache has 256 sets and four ways. An entry holds:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 33:18
     - partial tag, fingerprint[23:8]
   * - 17:3
     - store pointer, ring address of the anchor byte
   * - 2:0
     - epoch of the anchor byte

A lookup reads all four ways of set fingerprint[7:0] in a slot's first
cycle. The owner inserts each lookup of its own packet with p < 2048 in the
second cycle of the same slot. The entry is {partial tag, (W\ :sub:`N` +
p)[14:0], (W\ :sub:`N` + p)[17:15]}. The way is one whose tag already equals
(a refresh), or else the way named by a 2-bit round-robin counter of the
partition, which advances on each insert that was not a refresh.

A lookup takes the lowest way whose partial tag equals its own. It hits if
that way's anchor byte is usable (see below) and is stale otherwise.

A core reset empties the cache. For 256 cycles after the partition leaves
reset, one set a cycle is written with zero in all four ways, and ingress
holds back traffic until the clear is over. Note that a cleared way reads as
partial tag 0 at address 0. A lookup with partial tag 0 can therefore hit it
once address 0 is usable, which is harmless, because the compare then runs
on bytes the decoder holds.

Usable store region
-------------------

A store byte may be named in a token only if the decoder holds the same byte
at that address when it decodes the packet. For an operation of packet N,
each store byte x (absolute, mod 2\ :sup:`18`) is judged in the cycle in
which the store is read. W\ :sub:`t` is the write address at that time, so
all chunks below it have been written, and the slot's own write comes after
the read. Byte x is usable if it lies in [L, W\ :sub:`N`), counted mod
2\ :sup:`18` downwards from W\ :sub:`N`. L is 0 until ``lapped`` is set
and W\ :sub:`t` - 32768 after. Below W\ :sub:`N` means that x was stored
before packet N started. L excludes the bytes overwritten since then and,
before the first lap, everything left from before the last core reset.

For example, take W\ :sub:`N` = 0x09000 and W\ :sub:`t` = 0x09400 in a
lapped partition. L is 0x01400, so a cache way pointing at 0x013F0 is stale
although it lies less than one ring below W\ :sub:`N`, because packets
written after N started have reused its address.

A cache way gives x directly as {epoch, pointer}. A continuation's 15-bit
pointer is widened to the most recent absolute address below W\ :sub:`t`
with that ring address.

Compare
-------

An operation reads 64 store bytes from at most five banks, each bank
addressed for its chunk, and the matching 64 bytes of the packet from the
copies. Both are registered as they leave the SRAMs, realigned to the span,
compared byte by byte, and counted from the centre. A byte counts only if it
is valid on both sides (in the packet bounds, held in the copies and usable
in the store) and equal.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - operation
     - span (packet against store)
     - counts
   * - lookup at p
     - p-31 to p+32 against ptr-31 to ptr+32
     - back counts down from p (0 to 32), fwd up from p+1 (0 to 32)
   * - backward step at s
     - s-64 to s-1 against ptr-64 to ptr-1
     - back counts down from s-1 (0 to 64), fwd is 0
   * - forward step at e
     - e+1 to e+64 against ptr+1 to ptr+64
     - fwd counts up from e+1 (0 to 64), back is 0

Pipeline
--------

An operation on ``anc_in`` in cycle t gives its result on ``res_out`` in
cycle t+8, after the input register and seven stages. Stage Ck works in
cycle t+k. In C1 the input register holds the operation together with slot
bit 1, so C1 and C3 are first cycles of a slot.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - C1
     - operation decoded from the input register, per-tag entry read, span
       start and first copy row formed, W\ :sub:`N` + p formed, all four
       cache ways read
   * - C2
     - partial tags compared at the cache outputs, owner insert written,
       candidate way registered, first copy row read from the copy that is
       not being written, packet offsets of the span formed
   * - C3
     - store span read from four or five banks, copy rows 2 and 3 read (one
       from each copy), packet range within the span, distances to
       W\ :sub:`N` and W\ :sub:`t` (W\ :sub:`t` sampled here)
   * - C4
     - bank outputs and copy rows registered, with the assembly and holding
       register bypass, size of the usable region, hit and stale
   * - C5
     - store and copy bytes realigned to the span and compared, valid range
       [low, high) of the span combined from both sides
   * - C6
     - equal flags masked to the valid range
   * - C7
     - back and fwd counted
   * - C8
     - result register, driving ``res_out``, all zero between results

Bus formats
===========

Broadcast bus
-------------

The broadcast bus ``bc`` (72 bits) is driven from a spine register.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:0
     - data, lane 0 first
   * - 67:64
     - bytes, 1 to 8
   * - 68
     - start of packet
   * - 69
     - end of packet
   * - 70
     - valid
   * - 71
     - slot, 1 in the first cycle of every two-cycle slot

Operation bus
-------------

The operation bus ``anc`` (45 bits) is driven from ``op_q``. An operation may
reference any packet byte whose beat was on the broadcast bus in an earlier
cycle than the operation.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 44
     - valid
   * - 43
     - kind, 0 lookup, 1 continuation
   * - 42:37
     - tag
   * - 36:26
     - offset in the packet (p, s or e)
   * - 25:0
     - payload

.. list-table:: Lookup payload
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 25:24
     - zero
   * - 23:16
     - set, fingerprint[7:0]
   * - 15:0
     - partial tag, fingerprint[23:8]

.. list-table:: Continuation payload
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 25:24
     - partition addressed
   * - 23
     - direction, 0 backward, 1 forward
   * - 22:8
     - store pointer, the ring address of byte s (backward) or e (forward)
   * - 7:0
     - zero

Result bus
----------

Each partition returns one result per operation on ``res`` (48 bits).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 47
     - valid, 1 for each operation in all partitions
   * - 46
     - hit. For a lookup, a way matched the tag and its anchor byte is
       usable. For a continuation, this partition is the one addressed.
   * - 45
     - stale. For a lookup, a way matched the tag but none had a usable
       anchor byte.
   * - 44:30
     - pointer. For a lookup, the ring address of the anchor byte from the
       chosen way, hit or stale, and 0 if no way has an equal tag. For a
       continuation, the pointer it carried.
   * - 29:23
     - back count, 0 to 64
   * - 22:16
     - fwd count, 0 to 64
   * - 15:11
     - tag echo, the tag's low 5 bits
   * - 10:0
     - offset echo

Both counts are 0 when hit is 0. The spine places results by their cycle,
so five tag bits are enough for the echo.

Tokens and the decoder
----------------------

A token beat has ``out_token`` = 1 and ``out_bytes`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits of ``out_data``
     - field
   * - 14:0
     - store address of the match's first byte
   * - 16:15
     - partition
   * - 28:17
     - length, 32 to 2048
   * - 61:29
     - zero
   * - 63:62
     - kind, 0 copy, 1 reset

In a reset token all fields but the kind are zero. The first packet after a
core reset opens with a reset token as its first beat (``out_start`` = 1). A
packet cut by a core reset never gets ``out_end``.

The decoder keeps four 32 KB stores, a write address W for each partition
and a packet counter n. It works as follows.

#. A reset token empties the four stores, sets all four W to 0 and n to 0.
#. A copy token appends store[partition][(address + i) mod 32768] for
   i = 0 to length - 1 to the packet.
#. A literal beat appends its ``out_bytes`` bytes from lane 0.
#. When the packet ends (``out_end``), its first min(length, 2048) bytes are
   written at W of partition n mod 4, zero-padded to a multiple of 16. W
   advances by the padded length (mod 32768) and n increments.

A packet that is cut by a new ``out_start`` without ``out_end`` is dropped
and not stored. Only a reset token can follow it.

Resets
======

Both resets are asserted asynchronously and released through a two-flop
synchronizer (``re_reset_sync``). In scan mode the synchronizer is bypassed
and the pin drives the reset directly.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` alone
     - Clears the ``clk`` domain: ingress, fingerprint and issue state, the
       resolver, the staging ring and its descriptors, egress, the counters
       and latency registers, and through the partition reset each
       partition's table, write address, ``lapped`` flag and round-robin
       counter. Each partition then clears its cache. The store keeps its
       contents, but the usable-region rule excludes everything written
       before the reset. CTRL and the APB slave keep their state. The next
       packet opens with a reset token.
   * - ``presetn`` alone
     - Returns CTRL to its reset value and the APB slave to idle. The
       datapath, the counters and the latency registers are untouched.
   * - both
     - Everything above. The two may be released in either order.

The spine sends a registered reset (``part_rst_n_q``) to both inner
partitions, and each partition registers it again (``rst_q``) and relays it,
so an inner partition enters and leaves reset two cycles after the spine and
an outer partition three cycles after. Operations and broadcast beats travel
the same path, so the offset does not matter.

The minimum lengths follow from what each reset has to reach.

* ``rst_n`` must be low for at least 30 ns (three ``pclk`` periods). The
  ``pclk`` side learns of the core reset through a two-flop synchronizer
  (``STATUS[0]`` and the error response of the APB port), which needs two
  ``pclk`` edges plus one period for an arbitrary phase. The ``clk`` side
  needs less. Its synchronizer holds the reset for two edges after release,
  and the three-register partition reset chain copies the pulse length.
* ``presetn`` must be low for at least 10 ns (one ``pclk`` period). The
  ``pclk`` logic needs only one edge in reset, which its synchronizer gives
  in any case, and the handshake with the ``clk`` domain runs to its end on
  its own. The 30 ns of ``rst_n`` are also safe, so one reset generator can
  serve both.

No port accepts a transfer while the logic behind it is in reset.
``in_ready`` is forced low from the synchronizer's asynchronous output while
the core is in reset, and ingress keeps it low for 264 cycles after the
release. The partitions leave reset up to three cycles after the spine and
clear their caches in 256 cycles, so the 264 cycles leave five to spare.
APB accesses to ``clk``-domain registers complete at once with an error
during a core reset. The exact outcomes at the ports are
given in *Melilite-RE ports and registers*.

Sizes and margins
=================

The cell counts are the plan's estimates until the first synthesis, at
0.18 um\ :sup:`2` a cell: about 21,000 cells (3,800 um\ :sup:`2`) in a
partition and 17,000 cells (3,100 um\ :sup:`2`) in the spine. Utilization
is standard-cell area, taps included, over the core less the macros and
their halos.

After the first synthesis at ``EXT_BYTES`` = 32 the planned size is about
22,100 cells in a partition and about 37,600 in the spine. The spine is more
than twice its first estimate, mostly because of the exact 32-position
winnowing at eight positions a cycle and the tables for 64 packets in
flight, which the function needs. The sign-off configurations set their
size check at twice the first estimates (42,000 and 34,000 cells), because
synthesis settings alone move the count by half, and the check allows 1.5
times that, so both levels are well inside it. The outlines below were
derived from the first estimates and were then sized by the floorplan
scripts from the synthesized netlists.

Partition outline
-----------------

The macro sizes are those of the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 28 18 12 21 21

   * - macro
     - size (um)
     - count
     - area (um\ :sup:`2`)
     - 1 um halo (um\ :sup:`2`)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 11,236
     - 1,644
   * - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 4
     - 1,500
     - 423
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112
     - 328
   * - total
     -
     - 14
     - 15,848
     - 2,395

At 52% the partition's 3,800 um\ :sup:`2` of cells need 7,300
um\ :sup:`2` of placeable area. With the macros and halos the core is
15,850 + 2,400 + 7,300 = 25,550 um\ :sup:`2`, which gives the outline of
142 x 180 um (25,560 um\ :sup:`2`). The height is set by the store. Two
84 um banks stacked in a column take 172 um with their halos, which fits in
180 um, so the eight banks stand in four columns. The width also holds the
row of memory columns: the cache column (8.93 um), four store columns
(4 x 16.72 um) and the copies (33.25 um) take 109 um, which leaves 33 um for
the halos and the logic strips between the columns.

Spine column
------------

The spine has the two 64x256 staging memories (3,112 um\ :sup:`2` and
328 um\ :sup:`2` of halo). At 54% its 3,100 um\ :sup:`2` of cells need
5,740 um\ :sup:`2`, so the column needs 9,180 um\ :sup:`2`, which at the
partitions' height of 180 um is 51 um wide.

Die
---

The row is outer, inner, spine, inner, outer. Across it 4 x 142 + 51 um of
blocks and four channels of up to 10 um take 659 um, so the die is about
665 x 190 um with about 3 um at each end. The blocks are 180 um tall and a
10 um channel runs under the whole row along the south edge. That channel
carries the top's clock branches, the scan enables and the scan chains to
each partition's south edge, because at the top nothing but M7 may cross a
partition.

Bus plan and latency
--------------------

Both chains are the same: spine, inner partition, outer partition.

.. list-table::
   :header-rows: 1
   :widths: 12 8 30 30 20

   * - bus
     - bits
     - path
     - stations
     - latency (cycles)
   * - ``bc``
     - 72
     - spine, inner, outer
     - inner input register
     - 1 to inner, 2 to outer
   * - ``anc``
     - 45
     - spine, inner, outer
     - inner input register
     - 1 to inner, 2 to outer
   * - ``res``
     - 48
     - outer, inner, spine
     - inner ``relay_res_q``, and two spine stations on the inner results
     - 3 from inner, 2 from outer
   * - ``rst_n``
     - 1
     - spine, inner, outer
     - ``part_rst_n_q``, inner ``rst_q``
     - 1 to inner, 2 to outer

The latency from ``op_q`` (cycle 0) to the spine's result register is the
same from all partitions.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - step
     - inner
     - outer
   * - operation in ``op_q``
     - 0
     - 0
   * - partition input register
     - 1
     - 2
   * - partition result register (``res_out``)
     - 8
     - 9
   * - inner ``relay_res_q``
     -
     - 10
   * - spine station 1
     - 9
     -
   * - spine station 2
     - 10
     -
   * - spine result register
     - 11
     - 11

That is 11 cycles from all four partitions, one under the required 12.
The two spine stations on the inner results are there to equalize the
latency, not for timing. Any change must keep all four paths equal.

Each partition bus port sits directly on a register. The 1 ns hop from one
partition's register to the next is budgeted as 400 ps inside the sender,
200 ps in the channel and 400 ps inside the receiver, which sets the
partition's port constraints at 600 ps each way. The longest hop is from the
inner partition's input register across the inner partition (142 um) to the
outer partition's input register. The 166 wires that cross the inner
partition (``bc``, ``anc``, the reset and the outer result) take about
11 um of its 180 um edge on M6.

Memory ports per slot
---------------------

The memories are fully booked at the highest anchor rate, so any added access
must take a slot that no operation uses.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - memory
     - first cycle of a slot
     - second cycle
   * - cache, 4 ways
     - lookup reads all four ways
     - owner inserts one way
   * - store, 8 banks
     - span read, at most 5 banks
     - owner writes one 16-byte chunk
   * - copies, 2
     - each copy reads one row of the previous slot's span
     - one copy reads a row of this slot's span, the other writes a row

A 64-byte span covers at most three 32-byte rows. A row completes at most
every four cycles, that is every second slot, and each row is written to the
two copies in turn in consecutive slots. One 16-byte chunk per slot is
exactly the ingress rate of 8 bytes a cycle. The cache clear after a core
reset uses the cache write port in every cycle, which is free because no
operation is issued before ingress opens.

Clock
-----

The clock enters at the centre of the die's south edge. The top tree runs
east and west in the south channel to each partition's clock pin at the
centre of its south edge, with branches up into the spine. The required
insertion is at most 590 ps to every flop and macro pin across both levels,
with at most 100 ps skew.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - insertion (ps)
     - skew (ps)
   * - root, pin to the first buffers
     - 50
     -
   * - top trunk to an outer partition's pin (about 260 um)
     - 150
     - 20 between partition pins
   * - inside a partition, pin to the farthest flop or SRAM pin
     - 300
     - 40
   * - inside the spine
     -
     - 40
   * - total
     - 500
     - 100

The 500 ps leave 90 ps of margin. The skew budget is the worst pair, the
earliest sink in the spine against the latest sink in an outer partition:
40 ps of spread in the spine, 20 ps between the spine's tree and the
partition pins, and 40 ps of spread in the partition. The inner partitions
and the spine are delayed to match the outer ones. The SRAM clock pins join
the register tree (a separate macro tree spreads their arrival by 150 ps or
more), clock wires are estimated with M5's resistance and capacitance, and
the tree is built from large buffers. Hold between the spine and the
partitions is checked in flat timing with both levels' extracted parasitics.

Power grid and IR drop
----------------------

The partition has M1 rails, straps on M5 and M6, and its supply pins on M6
over the whole partition. The top has straps on M8 and M9, joined to the
partition pins and the spine grid through M7 via stacks. Every M9 strap
lands a stack on every partition pin of its net that it crosses. Over a
partition the top's M8 straps lie only in the gaps between the partition's
pairs of pins, since an M8 strap over a pin, or close to it, would leave
that pin without a stack. Power enters at bumps on a 50 um pitch, with VDD
and VSS in separate interleaved arrays, and
each bump is given to sign-off as the feed points under its 16 um pad.

The drop at a partition cell is the top's drop at the partition pin plus the
partition's drop, so the 3% static limit per rail is split as 0.5%
in the partition and 2.5% at the top. At 0.63 V that is 3.2 mV and 15.8 mV.
The partition is fed over all its M6 pins, which keeps its share small.

Power estimate
--------------

These figures are estimates. The SRAM models are abstract and typical only.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - memory
     - assumed (mW)
     - Liberty clock and leakage (mW)
     - carried (mW)
     - per partition (mW)
   * - 256x128
     - 3.0
     - 2.83
     - 3.0
     - 24.0 (8)
   * - 256x34
     - 1.2
     - 2.83
     - 2.83
     - 11.3 (4)
   * - 64x256
     - 2.5
     - 2.83
     - 2.83
     - 5.7 (2)

Each memory is carried at the larger of the assumption and the Liberty
figure (2.7 mW of clock power and 0.13 mW of leakage), about 41 mW of SRAM a
partition and 5.7 mW in the spine. With about 25 mW of logic in each of the
five blocks the total is about 300 mW, or 2.4 W/mm\ :sup:`2` over the
0.126 mm\ :sup:`2` die. The logic figure is replaced by the workload run's
activity once that exists.

The sign-off's power check carries the table's figures: the Liberty gives
each memory 2.82 mW of internal and leakage power, and the partition's
configuration adds 0.18 mW to each 256x128. On the ``workload`` activity at
SS, run r32 gave 41.5 mW for a partition's fourteen memories and 48.1 mW
for the whole partition, and 212.8 mW for the block with its four
partitions, or 1.55 W/mm\ :sup:`2` over the 0.137 mm\ :sup:`2` die.

Floorplan
=========

The row is one long, narrow strip, west to east: outer, inner, spine, inner,
outer. The partition master is drawn with its near (spine) edge to the west.
The east partitions are placed R0 and the west partitions MY, so one master
fills all four places.

Inside the partition the cache column (four 256x34, 4 x 42 um) stands at the
near edge, where operations arrive. The store banks stand in two facing pairs
of columns further east, each pair with its pins turned toward a realignment
and compare channel between them, and the two copies sit beside that
channel. Each SRAM has its pins on one side edge (M4), so each faces logic.
Macros get 1 um halos.

The spine column holds the ingress registers and the fingerprint unit at its
south edge, the staging memories in the middle, and egress and APB at its
north edge.

.. list-table:: Partition pins
   :header-rows: 1
   :widths: 20 80

   * - edge
     - ports
   * - near (west in the master)
     - ``bc_in[71:0]``, ``anc_in[44:0]``, ``rst_n``, ``res_out[47:0]``,
       ``relay_res_out[47:0]``
   * - far (east in the master)
     - ``bc_out[71:0]``, ``anc_out[44:0]``, ``relay_rst_n``,
       ``relay_res_in[47:0]``
   * - south, centre
     - ``clk``, ``part_id[1:0]``, ``scan_en``, ``scan_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``

At the outer positions the far-edge outputs are left open and
``relay_res_in`` is tied low.

.. list-table:: Top-level pins
   :header-rows: 1
   :widths: 30 70

   * - edge
     - ports
   * - south, at the spine
     - ingress, ``clk`` at the centre with ``rst_n`` beside it, scan
   * - north, at the spine
     - egress, APB, ``pclk``, ``presetn``

Layers
------

Partitions route M1 to M6. The top routes M1 to M7 and uses only M7 over
partitions, and M8 and M9 carry power. M7 runs north-south in ASAP7, so an
east-west bus cannot pass over a partition at the top. The outer
partitions' buses therefore cross the inner partitions through them, as the
inner partition's nets on M4 and M6, and over the macros on M6. The
partition's bus pins at the near and far edges are on M4, and its south
pins on M5.

Scan
====

We use full scan with clock gating. Each partition has 8 chains on its
scan ports. The spine has 8 chains on ``clk`` and one on ``pclk``, because the
two clocks are kept apart in shift as in function. That gives 41 scan inputs
and 41 scan outputs at the top (their assignment is in *Melilite-RE
integration notes*, section Scan).

``scan_en`` drives the test enable of all clock gates (94 in each
partition), and ``scan_mode`` bypasses the reset synchronizers. The flops of
the reset synchronizers have an asynchronous reset and are not on a chain.
The partition has no reset synchronizer, so its RTL leaves ``scan_mode``
unused, together with ``scan_in``. The RTL ties ``scan_out`` low.
The flops are replaced by scan flops after the floorplan and stitched by
location after a first placement, and a shift simulation through each chain
checks the result.
