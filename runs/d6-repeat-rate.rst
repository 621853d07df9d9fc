=========================================
Back-to-back repeats at 16 bytes (row D6)
=========================================

At an extension width of 16 bytes, the width set for the size of the
requirements (run w1), the sign-off command's bench passed 15 of its 16
items. ``test=repeat,seed=2`` failed in Verilator:

.. code-block:: text

   BENCH FAIL cycle 9591: in_ready low although out_ready has been high since the last core reset
   note cycle 16504: in_ready was low at 29 edges while out_ready stayed high

The project's own ``make bench-width EXT_BYTES=16`` passed the same run,
because the bench's random timing differs between the two simulators. This
record follows design review row D6 to commit ``1eb73fb``.

Where the time goes
===================

We built the sign-off's Verilator bench ourselves with temporary prints in
the resolver, the issue unit and ingress (not committed), and followed the
part of the run that sends a 1496-byte packet followed by four exact
repeats and four shifted repeats of it, back to back at 8 bytes a cycle.
Every copy that has been sent is stored, in the partition that owns it, so
a lookup of a later repeat can hit in up to four partitions. The best result
goes to the lowest partition on a tie, and which partitions hold a given
anchor depends on which lookups were dropped earlier. Some hits of a repeat
therefore land in a partition other than L's, do not join, and open
candidates of their own.

Chain steps do go out back to back at 16. For one such candidate of the
fifth packet (tag 21) the backward steps were granted every 2 cycles, each
result came 13 cycles after its grant, and the forward chain's first step
went out 7 cycles after the last backward result. A forward chain that
chases ingress is limited by the bytes seen, one 32-byte step every second
slot. That candidate's chains took 124 cycles (7 backward steps, 39
forward steps), and it was then dropped, because it ended up equal to L,
which wins the tie. At 32 the same chains take about half the steps.

The two slow repeats took 428 and 534 cycles from their first beat to
their end marker. The second of them started its backward chain after its
first bytes had left the copies, so the chain was skipped, L did not reach
byte 0, and each later hit of another partition went through a backward
setup, a skipped step, a forward setup, another skipped step and a commit,
14 cycles a hit. The hit FIFO filled, 330 hits were lost, and the staging
ring filled.

What the specification promises
================================

The specification promises extension at E bytes a cycle, 16 at this width,
and it gives the resolver 256 cycles after a packet's byte 2047 (Staging
ring). A chain across a 2048-byte packet takes 2048 / 32 = 64 steps, one a
slot, which is 128 cycles, and 13 more to its last result, 141 cycles in
all. At 32 it takes 32 steps and 64 + 13 = 77 cycles. One candidate of another partition that needs a backward chain
and a forward chain over the whole packet therefore needs 282 cycles at 16,
more than the 256, while at 32 it needs 154. The specification does not
bound how many such candidates a packet gets, so for this traffic it
promises no resolution time at either width. The run passes on its
margin.

Fix
===

Commit ``1eb73fb`` changes only the decision to run a forward chain in
``re_resolve``. Once L reaches the end of the packet's final region, a
candidate that starts at or above L's start cannot end beyond L, so rule 3
of the commit drops it whatever the chain finds. It is committed at once
without the chain. The matches are those of the specification. Its
backward chain still runs, because it may take the candidate below L's
start, where it could win. The Commit rule of the specification states the
case next to the existing one for an L that reaches from the floor.

Results
=======

Cycles from each packet's first beat to its end marker in the match queue,
``test=repeat,seed=2``, for the 1496-byte packet (tag 17) and the eight
repeats behind it. The run at 32 uses case files generated at 32.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 9 9 9 9 9 9 9

   * - build
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
     - 24
     - 25
   * - 16 before
     - 216
     - 224
     - 225
     - 224
     - 428
     - 534
     - 379
     - 361
     - 272
   * - 16 after
     - 216
     - 224
     - 225
     - 224
     - 334
     - 312
     - 445
     - 591
     - 758
   * - 32 before
     - 216
     - 218
     - 217
     - 273
     - 471
     - 385
     - 273
     - 275
     - 536
   * - 32 after
     - 216
     - 218
     - 217
     - 273
     - 428
     - 316
     - 310
     - 267
     - 566

Greatest staging ring fill in bytes (ingress stops taking beats above
4,088), before and after:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - run
     - 16 before
     - 16 after
     - 32 before
     - 32 after
   * - ``test=repeat,seed=2``
     - 4,096, stall
     - 3,608
     - 3,808
     - 3,464
   * - ``test=workload,seed=1``
     - 3,584
     - 3,368
     - 3,584
     - 3,432
   * - ``test=short,seed=3``
     - 592
     - 592
     - 528
     - 528

On ``1eb73fb`` the sign-off command's bench at 16 passes:

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 27 s
   figures: bench_ingress_bytes_per_cycle=8 bench_anchor_latency_cycles=11 bench_anchor_latency_spread_cycles=0 bench_short_packet_beats_per_cycle=1

``make bench-width EXT_BYTES=16 BENCH_JOBS=2`` passes all 15 runs. The
twelve runs of the sign-off's list pass at 32 in a Verilator build of the
same options with case files generated at 32, before and after the change.
In ``test=repeat,seed=2`` at 16 the repeat part's final counters moved from
25 matches for 26,780 bytes with 330 hits lost to 36 matches for 27,254
bytes with 352 hits lost.

Failed or not checked
=====================

* The margin is thin. The last three repeats at 16 took longer after the
  change (445, 591 and 758 cycles), because the moved timing changed which
  lookups were dropped and so which partitions hold each anchor. Their
  other-partition candidates now run long backward chains, each up to
  about 100 cycles, and the run passes because no traffic follows them. A
  few more such packets behind them would fill the ring again, at 16 and
  at 32 alike (``test=repeat`` at 32 took 536 cycles for its last repeat
  before the change).
* Only the twelve runs of the sign-off's list were run. No other seed was
  tried.
* Synthesis, equivalence, timing and the mutant runs were not run on the
  changed resolver. The added term is an 11-bit compare and a 12-bit
  equality into ``forward_due``, which already held a 12-bit add and compare.
* Pipelining a candidate's forward chain right behind its backward steps,
  which would save about 20 cycles for each candidate that closes at once,
  was not tried.
