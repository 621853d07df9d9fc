=================
Spine area audit
=================

The spine is all of ``re_encoder``'s logic outside the four ``re_match``
placements: ``re_spine`` (instance ``u_spine``) with its units, and the few
cells of the top's own glue. The plan's first estimate gave it about 17,000
cells. Run r32 synthesized it at ``EXT_BYTES`` = 32 to 37,569 standard cells
with 11,233 registers, not counting the two staging memories and the
partitions, and the same synthesis repeated here (run s3) gives them
6,012 um\ :sup:`2` of cell area. This audit counts those cells
unit by unit, names the register arrays and the section of the
specification that needs each, and measures what can be recovered without
losing any of the specification's function.

In short, the specification's function and the 1.0 GHz pipeline need about
9,650 registers, 14% fewer than synthesized. Six recoveries were measured
together and take 1,487 cells, 867 registers and 283 um\ :sup:`2` (4.0%,
7.7% and 4.7%). A seventh, estimated by hand, would take about 700
registers more. The spine therefore stays near 36,000 cells, and the
17,000 of the first estimate could not have held, because the register
floor alone is 2,800 um\ :sup:`2` of flops, against 3,100 um\ :sup:`2`
planned for the whole spine.

No RTL was changed. The runs named in the tables are described in `Runs`_.

Cells by unit
=============

Run s1 keeps every module but optimises across the module borders as the
flat run does, and then gives each cell to its module. Its cells of each
type and its area are exactly those of the flat netlist, so its units add up
to r32's 37,569 cells. Run s2 builds each module apart. It needs 679 cells
(1.8%) more, because constants and shared terms no longer cross the
borders. The clock gates, synchronizers and memory wrappers are counted in
the unit that holds them, and only standard cells are counted. The units'
areas add up to about 0.1 um\ :sup:`2` less than the whole design's, given in
`Runs`_, because the report rounds the area of each cell type.

.. list-table:: Cells, registers and cell area by unit, runs s1 and s2
   :header-rows: 1
   :widths: 30 14 9 9 10 9 10

   * - unit
     - instance
     - cells, s1
     - registers
     - area (um\ :sup:`2`), s1
     - cells, s2
     - area (um\ :sup:`2`), s2
   * - top glue
     - ``re_encoder``
     - 236
     - 0
     - 11.24
     - 11
     - 0.74
   * - spine's own logic
     - ``u_spine``
     - 454
     - 79
     - 54.50
     - 239
     - 34.48
   * - ingress
     - ``u_ingress``
     - 632
     - 209
     - 101.03
     - 813
     - 110.03
   * - fingerprint stage
     - ``u_fingerprint``
     - 83
     - 19
     - 9.88
     - 62
     - 8.86
   * - fingerprint hash
     - ``u_hash``
     - 1,859
     - 512
     - 319.30
     - 2,187
     - 336.71
   * - winnowing
     - ``u_winnow``
     - 1,644
     - 168
     - 199.23
     - 1,597
     - 194.97
   * - window minima
     - ``u_window``
     - 7,171
     - 1,832
     - 1,066.76
     - 7,475
     - 1,079.59
   * - operations glue
     - ``u_operations``
     - 701
     - 0
     - 69.63
     - 3
     - 0.17
   * - issue
     - ``u_issue``
     - 710
     - 121
     - 103.24
     - 560
     - 78.18
   * - packet table
     - ``u_packets``
     - 3,229
     - 1,843
     - 722.03
     - 3,722
     - 768.42
   * - anchor queue
     - ``u_anchor_queue``
     - 1,190
     - 584
     - 234.67
     - 1,253
     - 249.09
   * - result collection
     - ``u_collect``
     - 1,439
     - 709
     - 262.38
     - 1,587
     - 274.93
   * - hit FIFO
     - ``u_hit_fifo``
     - 1,426
     - 737
     - 299.81
     - 1,709
     - 331.70
   * - resolver
     - ``u_resolve``
     - 2,125
     - 392
     - 304.98
     - 2,554
     - 340.59
   * - match queue
     - ``u_match_queue``
     - 570
     - 340
     - 124.58
     - 577
     - 129.52
   * - latency monitor
     - ``u_latency_mon``
     - 813
     - 187
     - 124.69
     - 924
     - 127.28
   * - staging ring
     - ``u_staging``
     - 6,391
     - 1,719
     - 948.56
     - 6,081
     - 982.32
   * - egress
     - ``u_egress``
     - 3,787
     - 992
     - 586.72
     - 3,681
     - 560.46
   * - counters
     - ``u_counters``
     - 2,537
     - 704
     - 386.05
     - 2,909
     - 433.05
   * - APB slave
     - ``u_apb``
     - 572
     - 86
     - 83.03
     - 304
     - 42.42
   * - total
     -
     - 37,569
     - 11,233
     - 6,012.31
     - 38,248
     - 6,083.54

The top's own RTL is only the tie-off of the nine spine scan outputs and the
tied partition numbers, which run s2 builds from two tie cells and nine
buffers. In run s1 the top also gets 224 inverters. They turn the outputs of
spine registers, which are all ``DFFHQNx1`` with an inverted output, into the
118 partition bus bits and the 106 output port bits, and the grouping places
them on the nets that cross the spine's border. In the same way run s1
places the shared logic of the operations units (701 cells) in
``u_operations`` and the counters' read selection in ``u_apb``, which s2
builds inside ``u_counters``.

The fingerprint unit (hash, winnowing and window minima) takes 10,757 cells
and 2,531 registers, 29% of the spine. The tables indexed by tag take 2,688
registers in the packet table and the staging descriptors. Both are what
*Melilite-RE encoder specification*, section Sizes and margins, names as the
cause of the spine's growth.

Register arrays
===============

Every register of run s1 is listed below by array. A state array holds
something the named section needs. A stage is a pipeline register that the
RTL adds to meet the 1.0 GHz clock. Sections are those of *Melilite-RE
encoder specification* unless *Melilite-RE ports and registers* (*ports and
registers* in the table) is named.
The letters refer to the recoveries in `Recoveries`_.

.. list-table:: Register arrays, run s1
   :header-rows: 1
   :widths: 14 34 14 8 20 10

   * - unit
     - array
     - entries x bits
     - registers
     - section
     - role
   * - spine's own
     - broadcast register (data, bytes, start, end, valid)
     - 1 x 71
     - 71
     - Broadcast bus
     - state
   * - spine's own
     - ``slot_q`` and ``part_rst_n_q``
     - 2 x 1
     - 2
     - Issue, Resets
     - state
   * - spine's own
     - reset synchronizers (core, APB, ``in_ready``)
     - 3 x 2
     - 6
     - Resets
     - state
   * - ingress
     - beat stream (data, bytes, flags, tag, offset, beyond, position)
     - 1 x 105
     - 105
     - Ingress
     - state
   * - ingress
     - open packet (flag, tag, next tag, position, offset)
     - 1 x 41
     - 41
     - Ingress, Matchable region
     - state, 6 (H)
   * - ingress
     - close event and deferred close (valid, tag, end)
     - 2 x 23
     - 46
     - Ingress
     - state, 6 (C)
   * - ingress
     - packets in flight, ready, cache clear wait
     - 7 + 1 + 9
     - 17
     - Ingress, Resets
     - state
   * - fingerprint
     - beat index, bytes and tag beside the hash register
     - 1 x 19
     - 19
     - Fingerprint
     - stage
   * - hash
     - window fingerprints of the beat (lane 7 is the residue)
     - 8 x 32
     - 256
     - Fingerprint
     - state
   * - hash
     - leaving bytes, the last four beats
     - 4 x 64
     - 256
     - Fingerprint
     - (F)
   * - winnowing
     - two anchors (valid, offset, 24 fingerprint bits) and tag
     - 2 x 36 + 6
     - 78
     - Winnowing, Operation bus
     - state
   * - winnowing
     - selection (age, lane, last window minimum)
     - 1 x 38
     - 38
     - Winnowing
     - state
   * - winnowing
     - merge and select beat stages
     - 19 + 25
     - 44
     - Winnowing
     - stage
   * - winnowing
     - found and dropped anchors
     - 2 x 4
     - 8
     - *ports and registers*, Counters
     - state, 1 (A)
   * - window minima
     - suffix minima of four beats, three block minima, positions
     - 31 x 32 + 73
     - 1,065
     - Winnowing
     - state
   * - window minima
     - prefix, suffix and run minima of the newest beat
     - 14 x 32 + 16
     - 464
     - Winnowing
     - stage
   * - window minima
     - window minima with age and lane
     - 8 x 32 + 47
     - 303
     - Winnowing
     - stage
   * - issue
     - issue register ``op_q``
     - 1 x 45
     - 45
     - Issue, Operation bus
     - state
   * - issue
     - close markers (tag, markers due, flags)
     - 6 + 7 + 3
     - 16
     - Issue
     - state
   * - issue
     - first-cycle look (two ages, flags) and span position
     - 41 + 16
     - 57
     - Issue, Results
     - stage
   * - issue
     - counter increments
     - 3 x 1
     - 3
     - *ports and registers*, Counters
     - stage
   * - packet table
     - packet start by tag, position / 8
     - 64 x 13
     - 832
     - Issue, Continuation chains
     - state
   * - packet table
     - matchable region by tag
     - 64 x 12
     - 768
     - Resolution
     - (B)
   * - packet table
     - starts of the last eight packets (tag, start)
     - 8 x 19
     - 152
     - Winnowing, Issue
     - state, 48 (E)
   * - packet table
     - current packet, readiness limit, expiry, close delay
     - 48 + 7 x 2
     - 62
     - Issue
     - state
   * - packet table
     - head packet's start, region and final flag
     - 1 x 29
     - 29
     - Resolution
     - stage, 3 (A)
   * - anchor queue
     - entries (tag, offset, set and partial tag, span position)
     - 8 x 57
     - 456
     - Issue
     - state
   * - anchor queue
     - input stage
     - 2 x 58
     - 116
     - Issue
     - stage
   * - anchor queue
     - pointers, count, dropped
     - 12
     - 12
     - Issue
     - state
   * - result collection
     - spine stations on the inner results
     - 4 x 32
     - 128
     - Bus plan and latency
     - state
   * - result collection
     - result registers (hit, stale, pointer, back, fwd, valid)
     - 4 x 32
     - 128
     - Results, Result bus
     - state
   * - result collection
     - sidecar (kind, direction, partition, offset, tag, span, flags)
     - 6 x 41
     - 246
     - Results
     - state, 55 (G)
   * - result collection
     - best of four in two stages, continuation count
     - 109 + 68 + 19
     - 196
     - Results
     - stage
   * - result collection
     - lookups in flight, counter increments
     - 4 + 7
     - 11
     - Results
     - state
   * - hit FIFO
     - entries (marker, partition, delta, start, end, full flags)
     - 16 x 42
     - 672
     - Results, Resolution
     - state
   * - hit FIFO
     - registered head entry
     - 1 x 42
     - 42
     - Resolution
     - stage
   * - hit FIFO
     - pointers and counts
     - 23
     - 23
     - Results
     - state
   * - resolver
     - open candidate
     - 1 x 41
     - 41
     - Resolution
     - state
   * - resolver
     - L with its length, and the floor above K
     - 52 + 12
     - 64
     - Commit rule
     - state
   * - resolver
     - commit stage (n, lengths, flags)
     - 1 x 99
     - 99
     - Commit rule
     - stage
   * - resolver
     - chain and the step it asks to issue
     - 33 + 64
     - 97
     - Continuation chains
     - state
   * - resolver
     - early backward chain and the entry behind the head
     - 51 + 29
     - 80
     - Resolution
     - stage
   * - resolver
     - head tag and state
     - 11
     - 11
     - Resolution
     - state
   * - match queue
     - entries (start, length, partition, address, end marker)
     - 8 x 41
     - 328
     - Match queue and egress
     - state
   * - match queue
     - pointers, count, valid, full
     - 12
     - 12
     - Match queue and egress
     - state
   * - latency monitor
     - issue stamps, cycle count, indices
     - 8 x 8 + 23
     - 87
     - *ports and registers*, APB registers
     - state
   * - latency monitor
     - samples
     - 4 x 9
     - 36
     - *ports and registers*, APB registers
     - stage
   * - latency monitor
     - least and greatest latency by partition
     - 8 x 8
     - 64
     - *ports and registers*, APB registers
     - state
   * - staging ring
     - holding registers (row, row number, pending, aged)
     - 2 x 269
     - 538
     - Staging ring
     - state
   * - staging ring
     - descriptor end positions
     - 64 x 16
     - 1,024
     - Staging ring
     - state, 192 (C)
   * - staging ring
     - descriptor closed flags
     - 64 x 1
     - 64
     - Staging ring
     - state
   * - staging ring
     - write front, stored word, read select
     - 27
     - 27
     - Staging ring
     - state
   * - staging ring
     - newest end, head and next descriptor for egress
     - 66
     - 66
     - Match queue and egress
     - stage
   * - egress
     - input queue behind the match queue, pointers
     - 4 x 41 + 8
     - 172
     - Match queue and egress
     - (D)
   * - egress
     - formatter state and row cache tag
     - 38 + 25
     - 63
     - Match queue and egress
     - state
   * - egress
     - read, register and format stages
     - 3 x 42 + 12
     - 138
     - Match queue and egress
     - stage
   * - egress
     - row buffer
     - 1 x 256
     - 256
     - Staging ring
     - state
   * - egress
     - output buffer and port register
     - 5 x 71 + 8
     - 363
     - Match queue and egress
     - stage
   * - counters
     - counts
     - 16 x 32
     - 512
     - *ports and registers*, Counters
     - state
   * - counters
     - increments
     - 16 x 12
     - 192
     - *ports and registers*, Counters
     - stage, 138 (A)
   * - APB slave
     - read data on each side of the handshake
     - 2 x 32
     - 64
     - *ports and registers*, APB registers
     - state
   * - APB slave
     - CTRL, state, handshake, synchronizers
     - 22
     - 22
     - *ports and registers*, APB registers
     - state

Three large arrays stay, for these reasons. The window state is the smallest
that exact winnowing at eight positions a cycle allows, because a window of
32 fingerprints that ends in the newest beat reaches 31 positions back, and
in the worst case (fingerprints rising from left to right) every one of them
is still a possible minimum. The row buffer stays, because the staging
memory's read data changes with every write to it, and the holding
registers write each memory in turn. The output buffer stays, because
egress decides a beat three stages before the port and counts credits
instead of looking at ``out_ready``, so five beats can be in flight.

Floor
=====

The floor below counts the registers that remain when every recovery in
`Recoveries`_ is made, including the estimated ones (B and the ingress tag of
H). Each of them is a state array that a section needs at that section's
bounds, or a stage that the 1.0 GHz pipeline needs as the RTL is built. The
cells after recovery are the unit's cells in run s1 less the measured savings
of its own recoveries. The audit did not bound the combinational logic
below that, so the cell figure is an upper bound on the floor.

.. list-table:: Registers and cells at the floor, run s1 and runs vA to vG
   :header-rows: 1
   :widths: 28 14 14 14 16 14

   * - unit
     - registers
     - register floor
     - cells
     - cells after recovery
     - recoveries
   * - top glue
     - 0
     - 0
     - 236
     - 236
     -
   * - spine's own
     - 79
     - 79
     - 454
     - 454
     -
   * - ingress
     - 209
     - 197
     - 632
     - 622
     - C, H
   * - fingerprint stage
     - 19
     - 19
     - 83
     - 83
     -
   * - fingerprint hash
     - 512
     - 256
     - 1,859
     - 1,646
     - F
   * - winnowing
     - 168
     - 167
     - 1,644
     - 1,644
     - A
   * - window minima
     - 1,832
     - 1,832
     - 7,171
     - 7,171
     -
   * - operations glue
     - 0
     - 0
     - 701
     - 701
     -
   * - issue
     - 121
     - 121
     - 710
     - 710
     -
   * - packet table
     - 1,843
     - 1,088
     - 3,229
     - 3,137
     - A, B, E
   * - anchor queue
     - 584
     - 584
     - 1,190
     - 1,190
     -
   * - result collection
     - 709
     - 654
     - 1,439
     - 1,330
     - G
   * - hit FIFO
     - 737
     - 737
     - 1,426
     - 1,426
     -
   * - resolver
     - 392
     - 392
     - 2,125
     - 2,125
     -
   * - match queue
     - 340
     - 340
     - 570
     - 570
     -
   * - latency monitor
     - 187
     - 187
     - 813
     - 813
     -
   * - staging ring
     - 1,719
     - 1,527
     - 6,391
     - 5,967
     - C, F
   * - egress
     - 992
     - 820
     - 3,787
     - 3,250
     - D
   * - counters
     - 704
     - 566
     - 2,537
     - 2,244
     - A
   * - APB slave
     - 86
     - 86
     - 572
     - 572
     -
   * - total
     - 11,233
     - 9,652
     - 37,569
     - 35,891
     -

The cells after recovery add up to 35,891, while run vX, which makes the
measured recoveries together, gives 36,082. The difference is the draw of
synthesis, which any change of the text redraws. In runs vA to vG the units
that were not changed moved by up to 311 cells in either direction.

Recoveries
==========

Each recovery was measured in a run of its own on a copy of the RTL changed
for that purpose, and all measured ones together in run vX. The savings are
those of the changed units, so that the draw elsewhere is left out. The
copies were also run in the testbench (see `Runs`_).

.. list-table:: Recoveries and their savings
   :header-rows: 1
   :widths: 5 15 34 10 9 11 8 8

   * - id
     - unit
     - change
     - registers
     - cells
     - area (um\ :sup:`2`)
     - run
     - bench
   * - A
     - counters
     - increment registers as wide as the increments
     - -138
     - -293
     - -68.7
     - vA
     - equal
   * - B
     - packet table, staging ring
     - region taken from the descriptor's end and the start, with a flag per
       tag for 2048 bytes reached
     - -704
     - about -300
     - about -100
     - estimate
     - not run
   * - C
     - staging ring, ingress
     - descriptor end positions in 13 bits
     - -198
     - -491
     - -88.0
     - vC
     - equal
   * - D
     - egress
     - egress takes the match queue's head, without a queue of its own
     - -172
     - -537
     - -92.3
     - vD
     - passes
   * - E
     - packet table
     - tags of the last eight starts taken from the current tag
     - -48
     - -92
     - -18.3
     - vE
     - equal
   * - F
     - hash, staging ring
     - leaving bytes read from the staging holding registers
     - -256
     - -156
     - -45.7
     - vF
     - equal
   * - G
     - result collection
     - sidecar offset taken from the result's offset echo
     - -55
     - -109
     - -18.7
     - vG
     - equal
   * - A, C to G
     - spine
     - all measured recoveries together
     - -867
     - -1,487
     - -283.2
     - vX
     - passes

"Equal" means that the tests gave the same counters and the same cycle
count as the unchanged RTL. Note that D saved 1,051 cells in ``u_egress``
alone, but run vD places 521 cells of the new path from the match queue to
egress in the spine's own level, so the table gives the net.

A. Increment registers
----------------------

Each counter registers its increment in a 12-bit ``step_q`` before the
adder. Only BYTES_OUT and BYTES_REPLACED need 12 bits, and the others need
1 to 4 bits, because their increments arrive that wide. The other 138 bits
are tied to 0, and because synthesis keeps every register, they stay, and so
do the adder bits behind them. Cutting each ``step_q`` to its
increment's width leaves every count the same in every cycle. Four more
registers hold a constant in the same way, bit 3 of the winnowing's dropped
count and bits 2:0 of the packet table's ``head_start``. They were not part
of run vA.

B. Region by tag
----------------

The packet table rewrites each packet's region, min(length, 2048), on
every beat, in 64 x 12 registers. The staging descriptors already hold the
packet's end position and the packet table its start, so the region of a
closed packet is the end less the start, or 2048 once that many bytes were
seen. A flag per tag records the latter, and it also covers packets of
64 KB and more, whose end wraps the 16-bit position. The resolver's reads
of the region then need a third read port on the descriptor ends and a
second read port on the starts, each a 64-to-1 selection of 13 bits.
Removing the table saves its 768 flops, 64 clock gates and 12-bit read port,
about 1,250 cells. The two new ports, the flags and the subtraction add
about 950, by the cost per bit of the descriptor table seen in run vC, so the
estimate is about 300 cells and 100 um\ :sup:`2`, mostly the flops' area.
This recovery was not built or run.

C. Descriptor end positions
---------------------------

Egress only compares an end position with its own position and the newest
beat's end. Ingress holds ``in_ready`` low before the ring holds more than
4,096 bytes, so every descriptor that egress reads (its own packet and the
next) ends inside the ring, less than 4,096 positions behind the newest
beat's end. The low 13 bits of the end therefore give the full position, as
the newest end less (newest end - stored end) mod 8192. Run vC stores 13
bits and rebuilds the 16-bit end as it reads the head and next descriptors.
Ingress then loses the top three bits of its close and deferred end
positions, because nothing reads them. In run vX the rebuilt end of the
next descriptor is the latest path, met with 0 ps by the estimate, so the
subtraction may have to move behind the descriptor's read register.

D. Second match queue
---------------------

The specification gives the match queue 8 entries. The RTL has those in
``u_match_queue`` and a further 4-entry queue at the input of egress, so
more matches can wait than the specification allows for. Run vD lets egress
pop the match queue's head directly, which gives exactly the specification's
queue. Every test passes, but the
queue fills a little earlier under load, and the resolver then waits, so
counts that depend on timing change. This is the one recovery that changes
what the bench sees.

.. list-table:: Counters that differ with D, runs v0 and vD
   :header-rows: 1
   :widths: 16 42 42

   * - test
     - unchanged RTL
     - with D
   * - ``long``
     - 3,224 issued, 72 dropped
     - 3,223 issued, 73 dropped
   * - ``equal``
     - 313 continuations, 31 matches, 102 hits lost, 7,077 cycles
     - 259 continuations, 32 matches, 105 hits lost, 6,867 cycles
   * - ``stalls``
     - 1,056 hits, 126 continuations, 154 hits lost
     - 1,051 hits, 118 continuations, 144 hits lost
   * - ``partitions``
     - 6,187 issued, 111 dropped, 2,307 hits, 221 continuations
     - 6,194 issued, 110 dropped, 2,311 hits, 217 continuations

The path from the match queue's entry selection into the egress decision is
new, and its timing was not studied.

E. Tags of recent starts
------------------------

The packet table keeps the tag and start of the last eight packets, so that
each anchor finds its packet's start. Tags are given out in order, so the
k-th newest start always belongs to tag ``cur_tag`` - k, and the eight
stored tags repeat what ``cur_tag`` already says. Run vE selects the entry
by that difference instead of comparing stored tags. Anchors only come from
the last eight packets, so both forms select the same entry, also right
after a reset.

F. Leaving bytes
----------------

The hash keeps the last four beats (``recent_q``) for the bytes that leave
each window. The byte 32 positions back lies in the same word of the
previous 32-byte row, and that row is still in the other staging holding
register, which is overwritten only when the row after the current one
arrives. Run vF reads the leaving word there and lets the hash step on every
beat, also past the matchable region, so that the bytes it sees are those of
the stream. The rolling residue is exact after 32 bytes whatever it started
from, so the fingerprints of each packet's matchable region are unchanged.
The new path runs from the holding registers, beside the staging memories,
to the hash at the south edge, and its timing was not studied.

G. Sidecar offset
-----------------

The sidecar carries each operation's tag, offset and span for 11 cycles,
while every result echoes the offset (*Melilite-RE encoder specification*,
section Result bus). Run vG registers the west outer partition's offset echo
beside its result register and drops the offset from the six sidecar
stages. The tag echo has only five bits and the span is not echoed, so
those stay.

H. Small ones, not measured
---------------------------

The ingress keeps ``tag_q``, which always equals ``next_tag_q`` - 1 while a
packet is open (6 registers). The APB slave registers the read word twice,
once in each clock domain, and ``apb_prdata`` could come from the ``clk``
side's word, which is held still through the handshake, at the cost of a
crossing that the constraints must then time (about 30 registers). The hit
FIFO keeps a registered copy of its head entry for the resolver's timing
(42 registers). Only the first is counted in the floor.

Left as they are
----------------

The stages of the window minima (767 registers) and the broadcast register
were also looked at. Removing a stage of the window minima is a timing
question, and run s1 meets the clock by only 9 ps by the estimate. Driving
the broadcast bus from the ingress beat register would move the beats one
cycle earlier relative to the partitions' 1984-position count, which the
skip test of *Melilite-RE encoder specification*, section Issue, was derived
against.

Runs
====

All runs use the RTL of commit ``badbacc``, whose spine is that of r32's
commit ``92a44e4`` (the extension width became a build-time setting, left at
32). Synthesis read the slow-corner Liberty of LVT and RVT cells and the
partition's slow view from ``build/flow/re_match/views/re_match_SS.lib``,
with ``constraints/re_encoder_func.sdc``, effort medium, the cells barred by
``tools/synth.tcl`` and its register settings (registers kept under their
own names and polarity), on 2 threads. The netlist does not depend on the
thread count. The hierarchy runs use ``tools/synth_units.tcl`` from the same
commit as this document, and ``tools/unit_counts.py`` adds up their reports
by unit::

    SYNTH_KEEP=across SYNTH_VT="LVT RVT" SYNTH_EFFORT=medium SYNTH_THREADS=2 \
    SYNTH_BLOCK_LIBS=build/flow/re_match/views/re_match_SS.lib \
      $(SYNTH) tools/synth_units.tcl re_encoder constraints/re_encoder_func.sdc \
      NETLIST REPORT_DIR $(ENCODER_RTL)
    python3 tools/unit_counts.py REPORT_DIR/synth_cells.txt

``SYNTH``, ``SYNTH_SDC_DIR``, ``FLOW_HOME`` and ``ENCODER_RTL`` are those of
``tools/tools.mk`` and ``flow/flow.mk``.

.. list-table:: Synthesis runs
   :header-rows: 1
   :widths: 8 40 14 12 12 14

   * - run
     - what
     - cells
     - registers
     - area (um\ :sup:`2`)
     - clock by the estimate
   * - s1
     - every module kept, ``SYNTH_KEEP=across``
     - 37,569
     - 11,233
     - 6,012.4
     - met, 9 ps
   * - s2
     - every module kept, ``SYNTH_KEEP=borders``
     - 38,248
     - 11,233
     - 6,083.7
     - missed, 18 ps
   * - s3
     - flat, ``tools/synth.tcl`` as the flow runs it
     - 37,569
     - 11,233
     - 6,012.4
     - met, 9 ps
   * - vA to vG
     - as s1, on a copy with one recovery
     - 36,856 to 37,408
     -
     -
     - missed, 18 to 66 ps
   * - vX
     - as s1, on a copy with A and C to G
     - 36,082
     - 10,366
     - 5,729.3
     - met, 0 ps

Run s3 gave the same netlist, byte for byte, as the flow's own synthesis,
and run s1 the same cells of every type. Every miss of the clock in the
table is on the egress port path from ``out_q`` to ``out_data`` or
``out_token``, which none of the recoveries changes, so it shows the spread of the
estimate between draws and not a cost of the changes. The latest path of
run vX is the one named under C.

The testbench ``tb/re_encoder_tb.sv`` ran in the simulator, four-state,
with seed 1 (``+seed=1``). On the unchanged RTL (run v0) and on the copy of
run vX it ran all twelve tests, and on each of the copies of runs vA to vG
the tests ``workload``, ``long``, ``equal``, ``stalls`` and ``partitions``.
Every run passed.

Recovery B and the small ones of H were not built. No recovery was run
through equivalence, layout or sign-off, and the timing of the new paths of
C, D and F was not studied. The changed copies of the RTL are not
committed.
