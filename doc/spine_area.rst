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
specification that needs each, and recovers what the specification's
function does not need.

The audit was first made at 32 bytes on copies of the RTL (runs s1 to s3 and
vA to vX). It found that the function and the 1.0 GHz pipeline need about
9,650 registers, 14% fewer than synthesized, and measured six recoveries
together at 1,487 cells (4.0%). The design's width is now 16 bytes, and the
requirements size the whole design at about 101,000 placed cells, which it
still exceeds at 16 bytes (run w1, *Width sweep: the extension width at
synthesis and placement*). We have therefore made all eight recoveries,
A to H, in the RTL, one commit each, and measured them at 16 bytes (runs t0
to tB, see `Runs`_). The width moves only the partition, so at 16 the spine
before the recoveries has the same 11,233 registers and nearly the same
cells, 37,556 (6,022.5 um\ :sup:`2`). After them it has 35,515 cells, 9,715 registers and
5,524.5 um\ :sup:`2`, that is 2,041 cells (5.4%), 1,518 registers (13.5%)
and 498.0 um\ :sup:`2` (8.3%) less. Every function of the specification is
kept. Only recovery D changes what the bench sees, because egress now has
exactly the specification's eight-entry match queue and no more.

The 17,000 cells of the first estimate could not have held, because the
register floor alone is 2,800 um\ :sup:`2` of flops, against
3,100 um\ :sup:`2` planned for the whole spine.

Cells by unit
=============

Runs t0 and tB synthesize the spine at 16 bytes before and after the
recoveries. Each keeps every module but optimises across the module borders
as the flat run does, and then gives each cell to its module, so its units
add up to the flat netlist's standard cells. The clock gates, synchronizers
and memory wrappers are counted in the unit that holds them, and only
standard cells are counted.

.. list-table:: Cells, registers and cell area by unit at 16 bytes, runs t0 and tB
   :header-rows: 1
   :widths: 24 18 9 9 10 9 9 10

   * - unit
     - instance
     - cells, t0
     - registers, t0
     - area (um\ :sup:`2`), t0
     - cells, tB
     - registers, tB
     - area (um\ :sup:`2`), tB
   * - top glue
     - ``re_encoder``
     - 238
     - 0
     - 11.61
     - 236
     - 0
     - 11.52
   * - spine's own logic
     - ``u_spine``
     - 467
     - 79
     - 60.61
     - 832
     - 79
     - 100.20
   * - ingress
     - ``u_ingress``
     - 642
     - 209
     - 101.77
     - 611
     - 197
     - 96.22
   * - fingerprint stage
     - ``u_fingerprint``
     - 92
     - 19
     - 10.53
     - 93
     - 19
     - 10.57
   * - fingerprint hash
     - ``u_hash``
     - 1,867
     - 512
     - 319.78
     - 1,767
     - 320
     - 284.37
   * - winnowing
     - ``u_winnow``
     - 1,636
     - 168
     - 198.36
     - 1,643
     - 167
     - 198.04
   * - window minima
     - ``u_window``
     - 7,176
     - 1,832
     - 1,066.45
     - 7,064
     - 1,832
     - 1,062.66
   * - operations glue
     - ``u_operations``
     - 670
     - 0
     - 68.75
     - 714
     - 0
     - 70.20
   * - issue
     - ``u_issue``
     - 710
     - 121
     - 103.50
     - 698
     - 121
     - 102.93
   * - packet table
     - ``u_packets``
     - 3,228
     - 1,843
     - 721.88
     - 2,816
     - 1,088
     - 536.67
   * - anchor queue
     - ``u_anchor_queue``
     - 1,193
     - 584
     - 235.15
     - 1,136
     - 584
     - 226.63
   * - result collection
     - ``u_collect``
     - 1,440
     - 709
     - 262.25
     - 1,329
     - 654
     - 243.85
   * - hit FIFO
     - ``u_hit_fifo``
     - 1,421
     - 737
     - 299.69
     - 1,420
     - 737
     - 298.98
   * - resolver
     - ``u_resolve``
     - 2,145
     - 392
     - 309.05
     - 2,086
     - 392
     - 301.97
   * - match queue
     - ``u_match_queue``
     - 559
     - 340
     - 124.04
     - 867
     - 339
     - 156.35
   * - latency monitor
     - ``u_latency_mon``
     - 818
     - 187
     - 125.06
     - 818
     - 187
     - 124.74
   * - staging ring
     - ``u_staging``
     - 6,389
     - 1,719
     - 947.43
     - 5,878
     - 1,527
     - 860.22
   * - egress
     - ``u_egress``
     - 3,826
     - 992
     - 589.61
     - 2,620
     - 820
     - 435.60
   * - counters
     - ``u_counters``
     - 2,486
     - 704
     - 384.77
     - 2,318
     - 566
     - 320.32
   * - APB slave
     - ``u_apb``
     - 553
     - 86
     - 82.26
     - 569
     - 86
     - 82.48
   * - total
     -
     - 37,556
     - 11,233
     - 6,022.54
     - 35,515
     - 9,715
     - 5,524.51

The spine's own level grows by 365 cells in run tB, because synthesis groups
there the path from the egress decision to the match queue, which now
crosses from egress into the operations side (recovery D). The match queue
grows too, because it now presents its head from a register. Units that no
recovery changed move by up to 112 cells between t0 and tB, which is the
draw of synthesis.

At 32 bytes
-----------

The audit's first count was at 32 bytes. Run s1 keeps every module as run
t0 does, so its units add up to r32's 37,569 cells. Run s2 builds each
module apart. It needs 679 cells (1.8%) more, because constants and shared
terms no longer cross the borders. The units' areas add up to about
0.1 um\ :sup:`2` less than the whole design's, given in `Runs`_, because the
report rounds the area of each cell type.

.. list-table:: Cells, registers and cell area by unit at 32 bytes, runs s1 and s2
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

At 32 bytes the fingerprint unit (hash, winnowing and window minima) takes
10,757 cells and 2,531 registers, 29% of the spine. The tables indexed by tag take 2,688
registers in the packet table and the staging descriptors. Both are what
*Melilite-RE encoder specification*, section Sizes and margins, names as the
cause of the spine's growth.

Register arrays
===============

Every register of run s1 is listed below by array, as the RTL was before the
recoveries. Run t0 at 16 bytes has the same arrays and the same 11,233
registers. A state array holds something the named section needs. A stage is a pipeline register that the
RTL adds to meet the 1.0 GHz clock. Sections are those of *Melilite-RE
encoder specification* unless *Melilite-RE ports and registers* (*ports and
registers* in the table) is named.
The letters refer to the recoveries in `Recoveries`_, whose registers are
gone in run tB.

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

The floor counts the registers that remain when every recovery in
`Recoveries`_ is made. Each of them is a state array that a section needs at
that section's bounds, or a stage that the 1.0 GHz pipeline needs as the RTL
is built. The audit set it at 9,652 registers at 32 bytes, and it is the same
at 16. Run tB, with all recoveries made, has 63 registers more: the 64 of
the hash's ``leaving_q``, which recovery F keeps so that the path from the
staging holding registers ends in a register (see `F. Leaving bytes`_), and
one fewer in the match queue. The audit did not bound the combinational
logic, so the cells of tB are an upper bound on the floor's cells.

.. list-table:: Registers and cells at the floor at 16 bytes, runs t0 and tB
   :header-rows: 1
   :widths: 24 12 12 12 12 12 16

   * - unit
     - registers, t0
     - register floor
     - registers, tB
     - cells, t0
     - cells, tB
     - recoveries
   * - top glue
     - 0
     - 0
     - 0
     - 238
     - 236
     -
   * - spine's own
     - 79
     - 79
     - 79
     - 467
     - 832
     -
   * - ingress
     - 209
     - 197
     - 197
     - 642
     - 611
     - C, H
   * - fingerprint stage
     - 19
     - 19
     - 19
     - 92
     - 93
     -
   * - fingerprint hash
     - 512
     - 256
     - 320
     - 1,867
     - 1,767
     - F
   * - winnowing
     - 168
     - 167
     - 167
     - 1,636
     - 1,643
     - A
   * - window minima
     - 1,832
     - 1,832
     - 1,832
     - 7,176
     - 7,064
     -
   * - operations glue
     - 0
     - 0
     - 0
     - 670
     - 714
     -
   * - issue
     - 121
     - 121
     - 121
     - 710
     - 698
     -
   * - packet table
     - 1,843
     - 1,088
     - 1,088
     - 3,228
     - 2,816
     - A, B, E
   * - anchor queue
     - 584
     - 584
     - 584
     - 1,193
     - 1,136
     -
   * - result collection
     - 709
     - 654
     - 654
     - 1,440
     - 1,329
     - G
   * - hit FIFO
     - 737
     - 737
     - 737
     - 1,421
     - 1,420
     -
   * - resolver
     - 392
     - 392
     - 392
     - 2,145
     - 2,086
     -
   * - match queue
     - 340
     - 340
     - 339
     - 559
     - 867
     - D
   * - latency monitor
     - 187
     - 187
     - 187
     - 818
     - 818
     -
   * - staging ring
     - 1,719
     - 1,527
     - 1,527
     - 6,389
     - 5,878
     - B, C, F
   * - egress
     - 992
     - 820
     - 820
     - 3,826
     - 2,620
     - D
   * - counters
     - 704
     - 566
     - 566
     - 2,486
     - 2,318
     - A
   * - APB slave
     - 86
     - 86
     - 86
     - 553
     - 569
     -
   * - total
     - 11,233
     - 9,652
     - 9,715
     - 37,556
     - 35,515
     -

Recoveries
==========

The recoveries were made in the order A, E, G, H, C, F, D, B, one commit
each, and each was synthesized after its commit. The savings below are
those of the units that the recovery changed, from the run before it to its
own, so that the draw elsewhere is left out. The last row is the whole
spine from t0 to tB, draw included. "Equal" means that the bench gave the
same counters and the same cycle counts in every test as before.

.. list-table:: Recoveries and their savings at 16 bytes
   :header-rows: 1
   :widths: 5 16 33 10 9 11 8 8

   * - id
     - unit
     - change
     - registers
     - cells
     - area (um\ :sup:`2`)
     - run
     - bench
   * - A
     - counters, winnowing, packet table
     - increment registers as wide as the increments, and four constant
       registers
     - -142
     - -315
     - -70.8
     - tA
     - equal
   * - E
     - packet table
     - starts of recent packets selected by their age from the current tag
     - -48
     - -101
     - -18.5
     - tE
     - equal
   * - G
     - result collection
     - sidecar offset taken from the result's offset echo
     - -55
     - -114
     - -18.2
     - tG
     - equal
   * - H
     - ingress
     - open tag taken as the next tag less one
     - -6
     - -18
     - -2.5
     - tH
     - equal
   * - C
     - staging ring, ingress
     - descriptor end positions in 13 bits
     - -198
     - -516
     - -88.7
     - tC
     - equal
   * - F
     - hash, staging ring
     - leaving bytes taken from the staging holding registers
     - -192
     - -88
     - -29.1
     - tF
     - equal
   * - D
     - egress, match queue
     - egress pops the match queue's head, without a queue of its own
     - -173
     - -466
     - -79.8
     - tD
     - passes
   * - B
     - packet table, staging ring
     - region taken from the descriptor's end and the start, with a flag per
       tag for 2048 bytes reached
     - -704
     - -334
     - -166.6
     - tB
     - equal
   * - A to H
     - spine
     - all recoveries together
     - -1,518
     - -2,041
     - -498.0
     - t0 to tB
     - passes

The recoveries' own units add up to 1,952 cells and 474.2 um\ :sup:`2`. At
32 bytes, on copies of the RTL, the audit had measured A at 293 cells, C at
491, D at 537, E at 92, F at 156 and G at 109, and estimated B at about 300.
F saves 64 registers fewer than the audit's 256, because the leaving word is
registered beside the hash, and D 1 more, because the match queue's head
register is one of its eight entries.

Each recovery's new path is listed in `Timing of the new paths`_.

A. Increment registers
----------------------

Each counter registered its increment in a 12-bit ``step_q`` before the
adder. Only BYTES_OUT and BYTES_REPLACED need 12 bits, and the others need
1 to 4 bits, because their increments arrive that wide (the drop count is
at most 6 rate drops and 2 queue drops a cycle). The other 138 bits were
tied to 0, and because synthesis keeps every register, they stayed, and so
did the adder bits behind them. Each ``step_q`` is now as wide as its
increment, which leaves every count the same in every cycle. Four more
registers held a constant in the same way, bit 3 of the winnowing's dropped
count (at most six of eight found) and bits 2:0 of the packet table's
``head_start``. Both are now left out of the registers.

B. Region by tag
----------------

The packet table rewrote each packet's region, min(length, 2048), on every
beat, in 64 x 12 registers. The staging descriptors already hold the
packet's end position and the packet table its start, so the region of a
closed packet is the end less the start, or 2048 once that many bytes were
seen. A flag per tag records the latter, rewritten on every beat of its
packet, and it also covers packets of 8 KB and more, whose 13-bit end (see
C) wraps. The resolver's head region is now the low 11 bits of the head
packet's descriptor end, from a third read port of the descriptors, less the
low 11 bits of its start, from a second read port of the starts. While the
head packet is the newest one, its region comes from the bytes seen instead
(2048 while it is open, as before). That case also covers a one-beat packet
that cuts an open one, whose close reaches the descriptors a cycle after its
beat, because ingress defers it.

The table's 768 registers and 64 clock gates are gone, and the packet table
keeps 64 flag registers. Run tB saves 334 cells and 704 registers in the
changed units, with the same bench notes as run tD. We kept B, because it
saves cells and its new path meets the clock by the estimate (see
`Timing of the new paths`_). The bench does not reach the one-beat case,
so the bytes-seen path for the newest packet rests on the reasoning above.

C. Descriptor end positions
---------------------------

Egress only compares an end position with its own position and the newest
beat's end. Ingress holds ``in_ready`` low before the ring holds more than
4,096 bytes, so every descriptor that egress reads (its own packet and the
next) ends inside the ring, at most 4,096 positions behind the newest beat's
end. The descriptors now store the low 13 bits of each end, and ingress
loses the top three bits of its close and deferred end positions. As the
head and next descriptors are read, the full end takes the newest end's top
three bits, less one when the stored end lies in the previous 8 KB. That is
the case exactly when the stored end's top two bits exceed the newest end's,
which holds for ends up to 6,143 positions behind. The test is made for all
64 descriptors beside the selection, so that the rebuilt bits leave the
64-way selection through one 2-to-1 select, like the stored bits. Making the
test after the selection instead (run tC1) took 171 cells fewer, but left
the rebuilt bits of the next end 24 ps later by the path report. With the
test forced off, the bench failed 9 of its 16 items.

D. Second match queue
---------------------

The specification gives the match queue 8 entries. The RTL had those in
``u_match_queue`` and a further 4-entry queue at the input of egress, so
more matches could wait than the specification allows for. Egress now pops
the match queue's head directly, which gives exactly the specification's
queue. To keep the entry selection out of the egress decision, the match
queue holds its oldest entry in a head register and the other seven in a
ring behind it. Egress reads the head from registers, and its pop is the
last 2-to-1 select of the head, the ring pointers, the count and full,
whose other values are worked out ahead of it. Letting egress read the
queue's 8-way selection instead (run tD1) took 102 cells fewer in the three
units than run tD, but put the selection in front of the egress decision. Loading the
head through a clock gate (run tDg) missed the gate's enable by 29.6 ps by
the estimate in a later run, because a gate needs its enable earlier than a
register its input, so the head is a plain register again.

Every test of the bench passes that passed before, but the queue fills a
little earlier under load, and the resolver then waits, so counts that
depend on timing change. This is the one recovery that changes what the
bench sees. The three tests that already failed on ``in_ready`` low fail
with fewer such edges.

.. list-table:: Counters at the end of each test that differ with D, runs t0 and tD
   :header-rows: 1
   :widths: 14 43 43

   * - test
     - before D
     - with D
   * - ``workload``
     - 7,031 issued, 2,480 dropped, 2,665 hits, 2,928 continuations, 168
       matches, 67,644 bytes replaced, 24,057 cycles, ``in_ready`` low at
       25 edges
     - 6,997 issued, 2,514 dropped, 2,647 hits, 2,995 continuations, 169
       matches, 68,793 bytes replaced, 24,167 cycles, ``in_ready`` low at
       17 edges
   * - ``repeat``
     - 39 continuations, 16,864 cycles, ``in_ready`` low at 29 edges
     - 43 continuations, 17,984 cycles, ``in_ready`` low at 15 edges
   * - ``short``
     - 6,001 cycles, ``in_ready`` low at 119 edges
     - 5,991 cycles, ``in_ready`` low at 117 edges
   * - ``long``
     - 2,695 issued, 494 dropped, 819 hits, 563 continuations, 21,798 cycles
     - 2,692 issued, 497 dropped, 810 hits, 565 continuations, 21,768 cycles
   * - ``stalls``
     - 3,478 issued, 580 dropped, 814 hits, 947 continuations, 47 skipped,
       193 hits lost
     - 3,486 issued, 572 dropped, 818 hits, 938 continuations, 59 skipped,
       187 hits lost
   * - ``partitions``
     - 5,669 issued, 429 dropped, 1,979 hits, 797 continuations, 53,724
       cycles
     - 5,681 issued, 421 dropped, 1,989 hits, 784 continuations, 53,514
       cycles
   * - ``core_reset``
     - 26 found, 0 dropped, 17,769 cycles
     - 28 found, 2 dropped, 17,759 cycles

The counts of ``epoch`` and ``resets_min`` differ only before their end
(one anchor more issued) or in the cycle count (61,493 to 61,443). At 32
bytes the audit's run vD had changed ``long``, ``equal``, ``stalls`` and
``partitions``.

E. Tags of recent starts
------------------------

The packet table keeps the start of the last eight packets, so that each
anchor finds its packet's start. Tags are given out in order, so the k-th
newest start always belongs to tag ``cur_tag`` - k, and the eight stored
tags repeated what ``cur_tag`` already says. The entry is now selected by
that difference. Anchors only come from the last eight packets, so both
forms select the same entry, also right after a reset.

F. Leaving bytes
----------------

The hash kept the last four beats (``recent_q``) for the bytes that leave
each window. The byte 32 positions back lies in the same word of the
previous 32-byte row, and that row is still in the other staging holding
register, which is overwritten only when the row after the current one
arrives. With each beat the staging ring now selects the word that leaves
with the next beat, 24 positions back, which is the next word of the other
memory's row, or the first word of this row after a row's last word. The
hash registers it in ``leaving_q`` (64 registers), so the path from the
holding registers beside the staging memories to the hash at the south edge
ends in a register, and the hash's own path starts from ``leaving_q`` as it
did from ``recent_q``. Run tF1, without the register, saved 64 registers
and 61 cells more in the hash but put the selection into the hash's
fingerprint path.

The hash now steps on every beat, also past the matchable region, so that
its state and the holding registers follow the same bytes. Both are zero
after a reset, which is a consistent start, and from there the leaving word
is always the one that entered 32 bytes earlier. Beats past the region are
still not winnowed. The fingerprints of each packet's matchable region are
unchanged. Note that the rolling residue does not correct itself: a state
that disagreed with the holding registers would stay wrong, so the two must
keep stepping on the same beats.

G. Sidecar offset
-----------------

The sidecar carried each operation's tag, offset and span for 11 cycles,
while every result echoes the offset (*Melilite-RE encoder specification*,
section Result bus). Result collection now registers the west outer
partition's offset echo beside its result register, and the sidecar no
longer carries the offset through its six stages. The tag echo has only
five bits and the span is not echoed, so those stay.

H. Small ones
-------------

The ingress kept ``tag_q``, which always equals ``next_tag_q`` - 1 while a
packet is open (6 registers). It is now taken from ``next_tag_q``, and it
differs from the old register only before the first packet after a reset,
when no beat is valid. Two more were not built. The APB slave registers the
read word twice, once in each clock domain, and ``apb_prdata`` could come
from the ``clk`` side's word, which is held still through the handshake, at
the cost of a crossing that the constraints must then time (about 30
registers). The hit FIFO keeps a registered copy of its head entry for the
resolver's timing (42 registers).

Timing of the new paths
-----------------------

The new paths were timed in synthesis in two ways. The estimate of the
layout buffers nets of high fan-out and gives the clock's slack and the
four latest register paths of a run. The path report gives the worst path
into any group of registers, but with ideal clocks and wires by fan-out
before any buffering, so a select that drives many registers is far slower
there than after layout. Between runs the same unchanged path moves by up
to about 60 ps in the path report and 30 ps in the estimate, so a figure
counts only against the same path in the run before. None of these paths
has a timing exception.

.. list-table:: New paths by the synthesis path report (slack in ps)
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - id
     - path
     - before
     - after
     - with all, tB
   * - C
     - egress tag, descriptor selection and rebuild, to the head and next
       end registers
     - +62.0, +68.4 (tH)
     - -8.6, +2.4 (tC)
     - +0.3, +11.4
   * - C
     - the same, with the test after the selection (tC1)
     - +68.4 (tH)
     - -21.7 (tC1)
     -
   * - D
     - match queue entries or read pointer into egress
     - +8.2 from egress's own queue (tF)
     - no path (tD); -116.1 without the head register (tD1)
     - no path
   * - D
     - match queue head register into egress
     -
     - -27.9 (tD)
     - -28.4
   * - D
     - egress decision into the match queue
     - -32.8 into egress's own queue (tF)
     - -113.0 (tD)
     - -38.7
   * - F
     - holding registers to ``leaving_q``, data
     -
     - +683.4 (tF)
     - +704.2
   * - F
     - beat position's word select to ``leaving_q``
     -
     - -243.6 (tF)
     - -419.4
   * - F
     - hash fingerprint registers
     - -50.4 (tC)
     - -39.3 (tF); -65.6 without ``leaving_q`` (tF1)
     - -33.8
   * - B
     - resolver's head tag, both selections and the subtraction, to
       ``head_region``
     - +102.8 (tD)
     - -29.5 (tB)
     - -29.5
   * - E
     - current tag, age and start selection, to the anchor queue's input
     - -95.8 (tA)
     - -89.8 (tE)
     - -69.9

By the estimate none of the paths of C, B, E and F's selection is among the
four latest register paths of its run, which in tB all meet the clock by
16 ps or more. The hash's path from ``leaving_q`` is the third latest in tF
at +14.1 ps, as the hash's path from its own registers was in t0 at +3.0 ps.
The path from the egress decision into the match queue was not among the
latest four in tD and tB, and in a run of B over the clock-gated head of tDg
its gate's enable was the second latest at -29.6 ps, which is why that form
was dropped. The worst path of the beat position's word select is its
select net of up to 131 loads, unbuffered in the path report. Only four cells
lie behind it, so the layout's buffers should bring it in, but it is the
path to read first after placement.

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

At 16 bytes
-----------

Runs t0 to tB synthesized the spine of the commits below with
``RE_EXT_BYTES=16``. Synthesis read the slow-corner Liberty of LVT and RVT
cells and the partition's slow view of run r41, which is a 32-byte
partition. Its ports do not depend on the width (``rtl/re_match.sv`` sizes
them by ``BC_BITS``, ``OP_BITS``, ``RES_BITS`` and ``PART_CHAINS`` alone), so
the view holds at 16. The other settings are those of the runs at 32 below,
on 2 threads. ``tools/synth_paths.tcl`` runs ``tools/synth_units.tcl`` and
then writes the estimate's latest paths and the path reports of
`Timing of the new paths`_::

    SYNTH_KEEP=across SYNTH_VT="LVT RVT" SYNTH_EFFORT=medium SYNTH_THREADS=2 \
    SYNTH_DEFINES="RE_EXT_BYTES=16" \
    SYNTH_BLOCK_LIBS=build/flow/re_match/views/re_match_SS.lib \
    SYNTH_PATHS_TO="ENDPOINT PATTERNS" SYNTH_PATH_PAIRS="FROM>TO PATTERNS" \
      $(SYNTH) tools/synth_paths.tcl re_encoder constraints/re_encoder_func.sdc \
      NETLIST REPORT_DIR $(ENCODER_RTL)
    python3 tools/unit_counts.py REPORT_DIR/synth_cells.txt

The runs were made with a copy of the wrapper outside the repository, which
was then committed as ``tools/synth_paths.tcl``. Run tB repeated with the
committed wrapper gave the same cells in every unit and the same path
figures. Runs tC1, tF1 and tD1 synthesized copies of the RTL that were not
committed, each the commit of tC, tF or tF with the change named.

.. list-table:: Synthesis runs at 16 bytes
   :header-rows: 1
   :widths: 8 12 34 12 11 12 13

   * - run
     - commit
     - what
     - cells
     - registers
     - area (um\ :sup:`2`)
     - clock by the estimate
   * - t0
     - ``0adb6dd``
     - before the recoveries
     - 37,556
     - 11,233
     - 6,022.5
     - missed, 73 ps
   * - tA
     - ``7bb4484``
     - A
     - 37,031
     - 11,091
     - 5,921.2
     - missed, 45 ps
   * - tE
     - ``be99eb8``
     - and E
     - 37,029
     - 11,043
     - 5,912.5
     - met, 1 ps
   * - tG
     - ``f59112c``
     - and G
     - 36,807
     - 10,988
     - 5,893.0
     - missed, 63 ps
   * - tH
     - ``bfc07c0``
     - and H
     - 37,033
     - 10,982
     - 5,898.8
     - met, 1 ps
   * - tC1
     - copy
     - C with its test after the selection
     - 36,152
     - 10,784
     - 5,772.9
     - missed, 7 ps
   * - tC
     - ``4a4c04b``
     - and C
     - 36,476
     - 10,784
     - 5,806.6
     - missed, 4 ps
   * - tF1
     - copy
     - F without ``leaving_q``
     - 36,102
     - 10,528
     - 5,759.4
     - missed, 11 ps
   * - tF
     - ``5e96591``
     - and F
     - 36,386
     - 10,592
     - 5,779.9
     - missed, 63 ps
   * - tD1
     - copy
     - D without the head register
     - 35,685
     - 10,420
     - 5,681.7
     - missed, 61 ps
   * - tD0
     - ``36fa1ac``
     - and D
     - 36,002
     - 10,419
     - 5,699.5
     - met, 1 ps
   * - tDg
     - ``5a251af``
     - D's head through a clock gate
     - 35,924
     - 10,419
     - 5,696.2
     - met, 3 ps
   * - tD
     - ``366ad1f``
     - D's head by the pop again
     - 35,797
     - 10,419
     - 5,689.8
     - missed, 63 ps
   * - tB
     - ``0753a36``
     - and B, all recoveries
     - 35,515
     - 9,715
     - 5,524.5
     - missed, 59 ps

The cells are the units' standard cells. Every miss of the clock in the
table but one is on the egress port path from ``out_q`` to ``out_data``,
``out_bytes`` or ``out_valid``, which no recovery changes. The one is run
tA, whose latest path is the 32-bit adder of a counter with a 1-bit
increment (45 ps short). Such adders are among the estimate's latest paths
in some later runs too (tD1, 40.7 ps short), and in none before A, so
synthesis may build them slower once the increment is narrow. They are
paths to check after placement.

Each commit from ``7bb4484`` on ran the bench through the sign-off command at
16 bytes (``signoff run signoff/re_encoder.toml --only design,bench`` with an
output folder of its own). ``design`` passed with 14 of 14 items and
``bench`` gave 13 of 16 on every commit, as on ``0adb6dd``: ``workload``,
``repeat`` and ``short`` fail on ``in_ready`` low while ``out_ready`` is high,
before and after the recoveries. Up to recovery F every test's notes
(counters and cycle counts) were those of ``0adb6dd``. With D they changed as
the table under D gives, and the three failing tests had fewer edges with
``in_ready`` low. With B they were those of D. ``make bench-width EXT_BYTES=16
BENCH_JOBS=2`` on ``0753a36`` passed 14 of its 15 runs, the four-state
``xprop_tb`` among them. ``test=short,seed=3`` failed at cycle 2802 with
0.766 short-packet beats a cycle and ``in_ready`` low at 117 edges, where
*Bench at extension widths 16, 24 and 32* records cycle 2805 before the
recoveries. The RTL lint gives the same 76 warnings as on ``0adb6dd``.

No recovery was run through equivalence, layout or sign-off beyond the
bench. The timing of the new paths comes from synthesis alone.

At 32 bytes
-----------

All runs at 32 use the RTL of commit ``badbacc``, whose spine is that of r32's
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

.. list-table:: Synthesis runs at 32 bytes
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

At 32 bytes recovery B and the small ones of H were not built, and the
changed copies of the RTL were not committed.
