=====================================================
m2: where the stalls of run m1 wait, and the fix
=====================================================

Run m1 (``runs/m1-seed-sweep.rst``) found three runs of the top bench that
fail at 16 bytes in the sign-off's simulator: ``test=workload`` at seeds 20
and 47, where ``in_ready`` falls while ``out_ready`` is high, and
``test=long,seed=22``, where a three-part repeat keeps 200 bytes as
literals. They are rows D7 and D8 of ``doc/design_review.rst``. Run m2
traced them cycle by cycle, tried four changes, and kept the one that
passes every run.

How it ran
==========

The bench was built with the sign-off's own simulator command line (taken
from the build folder of ``signoff run ... --only lock,design,bench``), from
a scratch copy of the RTL and of the bench. The copy of the bench had a probe
added that prints, per cycle, the issue decision (lookup, step, wait, drop),
the anchor queue's and hit FIFO's fill, the resolver's state, its open
candidate, the staging ring's fill and ``in_ready``. The probe was never part
of the project. Each variant of the RTL then ran seeds 1 to 60 of each of
the twelve tests, 720 runs, 8 at a time.

Traces of release 1.2
=====================

``test=workload,seed=20``
   The head packet (tag 3, 1,460 bytes) repeats content that partitions 0,
   2 and 3 hold, each at its own alignment, with a few bytes changed in
   each copy. The best result alternates between partitions from one anchor
   to the next. Partition 0's candidate grows to [812, 1453] and becomes L,
   and partition 2's [812, 1447] is dropped inside it. The hit FIFO still
   holds 16 hits of the packet, all inside L, and the close marker behind
   them. Each of those hits fails to join the open candidate, because its
   partition or delta differs, so it closes the candidate, opens a new one
   with a backward chain (the FIFO waits for its result), gets a forward
   chain at its own close, and is dropped at commit inside L. That is 14
   cycles a hit, with the FIFO full::

     T 19947 ... op0[812..1447 p2] fifo16 aq4 ring3120 POPH s907 e938 p3
     T 19948 ... op1[907..938 p3]  fifo15 aq6 ring3128 (backward setup)
     T 19960 ... op0[907..938 p3]  fifo16 aq6 ring3224 POPH s926 e957 p2
     ...
     T 20068 ... op1[1237..1268 p0] fifo16 aq2 ring4088
     BENCH FAIL cycle 20069: in_ready low although out_ready has been high

   The anchors of later packets wait behind the close marker, which waits for
   the FIFO, which waits for these round trips, while the staging ring fills
   from 3,112 to 4,088 bytes in 122 cycles.

``test=workload,seed=47``
   The failure moved to cycle 13152 once the first change below was made,
   and the trace there shows a second cause. Packet 15 (1,480 bytes) is
   matched whole in partition 0, and its candidate [0, 1479] reaches from
   the floor to the region end. The next hit lies in a second copy of the
   same content in partition 0 at another delta. It closes the candidate
   and is taken in the same cycle, while the commit of [0, 1479] is still
   in the commit pipeline, so the rule that drops the candidates of a
   covered packet does not see L yet. The hit then runs a backward chain of
   7 steps and a forward chain to the packet's end, 46 steps, and is
   dropped inside L.

``test=long,seed=22``
   The 2000-byte packet is partition 3's content for bytes 0 to 1099,
   partition 0's for 1100 to 1299 and partition 1's for 1300 to 1999. Two
   hits of the first part leave a 4-byte gap (751 to 754), so the candidate
   closes at 750 and a forward chain runs first. It starts 300 bytes behind
   ingress and issues 17 steps back to back, up to byte 1294, since steps
   take the slot before lookups and its results come 11 cycles later. The
   mismatch at 1099 shows at cycle 18895. For those 34 cycles the 8-entry
   anchor queue is full of anchors 890 to 1013, inside the part being
   chained, and every anchor of bytes 1100 to 1299 is dropped as it arrives
   (``QDROP`` at 20 cycles of the trace). No lookup finds the second part.

Changes tried
=============

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - change of release 1.2's RTL
     - runs passed
     - failures
   * - none (run m1)
     - 717 of 720
     - workload 20 and 47, long 22
   * - A: steps and lookups take turns while the anchor queue is nearly
       full, plus S below
     - 712
     - in_ready in apb_reset 54, repeat 12, 13, 49, 53 and workload 16, 30,
       36: chains became too slow
   * - S: a hit inside its partition's last committed candidate, with the
       same delta, is dropped
     - 718
     - workload 47, long 22
   * - S, C (a hit opens a candidate only once the commit before it is
       done) and B: a gap-bridging forward chain stops once it reaches the
       next hit
     - 709
     - in_ready in epoch 1 and 42, lap (7 seeds), repeat 7, workload 16:
       a long candidate then paid one round trip a gap
   * - S and Q (anchor queue of 16 entries)
     - 718
     - apb_reset 34, workload 47
   * - S, C and Q
     - 719
     - workload 25
   * - S, C, Q and H (ring pressure, see below)
     - 720
     -

The kept change is S, C, Q and H, in the specification's sections Issue,
Resolution and Staging ring (Resolution time). H gives the bound that the
other three cannot give alone: while the ring holds 3,520 bytes or more the
resolver starts no chain and drops every hit that does not join, and the
head packet is then done within 68 cycles. S removes the round trips of
seed 20, C those of seed 47, and Q lets the anchors of seed 22's second
part wait through the chain instead of being dropped.

Not done here
=============

The traces were read for the three failing runs only, and of seed 47 only
after change S. The cost in compression is measured on the release's
build in its own record, not here.
