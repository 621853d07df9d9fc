==============================
Match queue ring behind egress
==============================

Top mutant 21 inverts bit 0 of the length in ring entry 3 of the match
queue, and until now only the extra bench caught it. The full-queue case at
the end of ``test=stalls`` repeats eight stored packets in one packet while
egress is held, and should have filled the ring. Run q1 traced that case on
commit ``51beea4`` in a scratch copy of the RTL that printed every push and
pop of the queue, and then wrote the case that reaches every entry.

Where the tokens went
=====================

The case's tokens were pushed about 72 cycles apart. The first six were
popped at once although ``out_ready`` was low:

.. code-block:: text

   MQ 17004000 push end=0 len=216 tag=9 ring_write=0 slot=0 count=0 mq_valid=0
   MQ 17005000 pop count=0
   ...
   MQ 17386000 push end=0 len=192 tag=9 ring_write=0 slot=0 count=0 mq_valid=0
   MQ 17451000 push end=0 len=176 tag=9 ring_write=1 slot=0 count=0 mq_valid=1
   MQ 17453000 push end=0 len=216 tag=9 ring_write=1 slot=1 count=1 mq_valid=1
   MQ 17454000 push end=1 len=0 tag=9 ring_write=1 slot=2 count=2 mq_valid=1

Egress decides a beat whenever it holds a credit, and its credits count
the beats in its three pipeline stages, the output register and the
four-entry buffer, five in all. Five token beats were decided and waited
there, the sixth token stayed in the queue's head register, and the ring
took the last two tokens and the end marker. The write index stood at 0
because the end markers of the packets before had wrapped it round. So a
held egress keeps the first six entries of the queue out of the ring, and
the ring fills only when thirteen entries or more wait.

The case
========

The stalls run now ends with sixteen stored packets of 96 to 128 bytes (a
multiple of 8) repeated in one packet behind a held egress, with four idle
cycles ahead of each beat. The trace of the new case shows the ring full
(``count=7``) with a token in every entry. With the inverted bit a token is
one byte too long and names a byte beyond its stored packet.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``test=stalls``, seeds 1 to 60
     - design
     - mutant 21 (scratch copy)
   * - runs that pass
     - 60
     - 0
   * - runs whose first failure is in the new case
     - none
     - 39
   * - sixteen tokens for all bytes
     - 58 (two dropped anchors)
     - n.a.

The design file's run fails with the mutant at::

  BENCH FAIL cycle 19707: packet 90 after reset, byte 920 of 1808: expected 0x3c, decoded 0x00 from a copy token

The other eleven runs of the design file pass with the mutant. The twelve
runs took 8.4 s together on the design. The sign-off command's own pass
(run u4, commit ``66383f8``) caught 21 in ``test=stalls,seed=10``.

Not checked: the trace was taken at one seed, and the ring's write index
at the start of the new case was read only at that seed.
