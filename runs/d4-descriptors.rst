==============================================
Descriptors behind short repeats at 16 bytes
==============================================

The design is now built at an extension width of 16 bytes for the size of
the requirements (run w1). At that width ``test=short,seed=3`` failed: it
repeats a 64-byte packet eight times, each repeat followed by forty 8-byte
packets with ``out_ready`` high, and ``in_ready`` fell at cycle 2805 with
all 64 descriptors in use. This record follows design review row D4 through
three changes of the resolver, on commits ``10219d8`` and ``0ad59f3``. The
horizon fix of row D5 (commit ``0989c0f``) came first and is described at
the end.

Where the repeat waits
======================

We put temporary prints into a scratch copy of the spine, not committed,
and followed each repeat from ingress to egress. The table gives the third
repeat (tag 21), in cycles, on ``0989c0f`` at 16 and 32 and on ``0ad59f3``
at 16.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - wait
     - 16 before
     - 32
     - 16 after
   * - previous repeat's match pushed to lookup issued
     - 14
     - 14
     - 14
   * - lookup issued to hit in the hit FIFO
     - 13
     - 13
     - 13
   * - hit to backward step in ``op_q``
     - 5
     - 5
     - 3
   * - hit to forward step in ``op_q``
     - 25
     - none
     - 5
   * - lookup issued to match pushed
     - 54
     - 34
     - 34
   * - match pushed to packet done at egress
     - 3
     - 3
     - 3
   * - one round, push to push
     - 68
     - 48
     - 48
   * - repeat's start to packet done
     - 115
     - 55
     - 75
   * - packets in flight, greatest
     - 64
     - 43
     - 63

The anchor of each repeat lies at byte 35. At 32 its lookup spans bytes 4
to 67, counts back 32 and fwd 28, and one backward step finishes the match.
At 16 it spans bytes 20 to 51 and both counts are full, so a backward step
and a forward step are needed. The forward step was asked for only when the
candidate closed at its packet's marker, after the backward result, which
cost 8 cycles plus the forward step's 12. The resolver works one packet at
a time, and the next repeat's lookup waits until the markers of the forty
short packets are in the 16-entry hit FIFO, so every round lasted the
repeat's resolution plus the ends of the short packets: 68 cycles against
48 cycles of arrivals. The packets in flight grew by about 20 a round until
the descriptors ran out. The match queue was never full in these rounds,
so the egress queue (and its removal in the area recovery D) enters only
through the 3 cycles from push to done.

Attempts
========

#. Forward step behind the backward step (commit ``10219d8``). A hit that
   the resolver launches early with a full forward count also asks for its
   first forward step in the slot after its backward steps. The result is
   taken as the chain's last one and merged when the chain finishes.
   ``test=short`` rose to 0.972 one-beat packets a cycle with 11 stall
   cycles. A round took 50 cycles, because the forward result came two
   cycles after the backward one, which itself arrived as the hit reached
   the FIFO head. All other runs at 16 passed.
#. Launch at once. A hit that finds no other hit in the FIFO was launched
   in the cycle it was written, two cycles earlier. ``test=short`` passed
   at 1.000, but ``test=workload,seed=1`` filled the staging ring at cycle
   19476 (7.999 bytes a cycle). The early launch also took hits that
   another hit of the same packet followed a slot later, whose forward
   step was wasted, and the moved timing let a later 1500-byte packet take
   50 cycles longer to resolve. Not committed alone.
#. Launch at once, and cancel the forward step when another hit is written
   before it is asked for (commit ``0ad59f3``). The candidate's forward
   chain then runs at its close as before. All runs pass.

The staging ring's greatest fill in ``test=workload,seed=1`` at 16 shows
how little room that run has at this width:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - RTL
     - greatest ring fill (bytes of 4,088)
   * - ``0989c0f``
     - 3,720
   * - attempt 1
     - 3,712
   * - attempt 2
     - 4,096, stall
   * - attempt 3
     - 3,880

Results
=======

``test=short,seed=3``, the rate over the eight rounds of repeats and short
packets:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - width, commit
     - one-beat packets a cycle
     - beats
     - cycles
     - stall cycles
   * - 16, ``0989c0f``
     - 0.763
     - 384
     - 503
     - 119
   * - 16, ``10219d8``
     - 0.972
     - 384
     - 395
     - 11
   * - 16, ``0ad59f3``
     - 1.000
     - 384
     - 384
     - 0
   * - 32, ``0989c0f``
     - 1.000
     - 384
     - 384
     - 0
   * - 32, ``0ad59f3``
     - 1.000
     - 384
     - 384
     - 0

On ``0ad59f3`` ``make bench-width`` passes all fifteen runs at 16, 20, 24
and 28 bytes. At 32 it stops before the runs (see below), and the same
fifteen runs pass with case files generated at 32. Ingress stayed at 8.000
bytes a cycle and the greatest latency at 11 cycles with no spread. The
tokens of the case files are unchanged, and elsewhere only timing-dependent
counts moved (for example ``test=workload`` at 16 went from 159 tokens
for 75,224 bytes to 191 tokens for 73,447 bytes).

Horizon (row D5)
================

Commit ``0989c0f`` sets both horizons to 1984 positions. At 16 the change
moves the counts of four runs and fails none:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run, final counters
     - 2016 positions
     - 1984 positions
   * - ``test=workload,seed=1``
     - 382 skipped, 171 tokens
     - 346 skipped, 159 tokens
   * - ``test=repeat,seed=2``, repeat part
     - 45 skipped, 28,412 bytes
     - 48 skipped, 27,947 bytes
   * - ``test=lap,seed=6``
     - 11 skipped
     - 12 skipped
   * - ``test=apb_reset,seed=8``, first part
     - 75 skipped
     - 72 skipped

To see whether the old horizon could ever fail, a temporary check in the
partition compared every copy byte that a compare counted with the byte
broadcast at its position. With the horizon at 2016 it found no wrong byte
in any run at 16. Raised to 2304 positions on both sides, it flagged bytes
from 2025 positions behind the frontier on, so the old horizon was safe by
9 positions in these runs, and no bench run can show it. ``re_match_tb``
takes only a seed and a clock period and broadcasts 512 bytes, so it cannot
reach the horizon at all.

Failed or not checked
=====================

* The sign-off command's bench (Verilator) at 16 passes 15 of 16 items.
  ``test=repeat,seed=2`` fails with ``in_ready`` low at cycle 9591 (29
  edges), because the staging ring fills. It fails the same way on
  ``0989c0f`` and on ``0adb6dd``, where ``test=workload`` and
  ``test=short`` fail too, and it passes in the simulator's
  ``make bench-width`` run. There the resolver needs 429 and 535 cycles
  for two 1500-byte repeats that start 187 cycles apart. This is not
  covered by row D4 and was not worked on.
* ``make bench-width EXT_BYTES=32`` stops at the case check, because
  ``tb/bench_width.py`` compares the committed case files with the
  generator at 32 and those files are now generated at 16.
* At 16 the descriptors have almost no room: 63 were in use, and ingress
  takes a new packet only while 62 or fewer are. The first repeat of
  ``test=short`` reaches the FIFO head without an early launch, takes the
  old path, and leaves about 20 more packets in flight, which the later
  48-cycle rounds never drain. Letting the resolver's own backward setup
  ask for the forward step as well would remove that, and was not tried.
* Synthesis, equivalence, timing and the mutant runs were not run on the
  changed spine, so its cell count and slack are not known.
