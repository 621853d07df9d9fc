==================================
Descriptors behind 64-byte packets
==================================

The interface gave the descriptor limit for one-beat packets behind a slow
packet (design review row E1) but not for longer ones. Run k1, on the RTL
of commit ``51beea4``, derived the limit from the staging ring's bound and
ran it in the bench.

Every beat takes one 8-byte word of the ring, and egress starts each packet
on a new word, so a packet of B beats holds 8B bytes. When a packet takes
its first beat, every packet between it and the one at egress lies wholly
in the ring, which holds at most 3,920 bytes with ``out_ready`` high
(*Melilite-RE encoder specification*, section Resolution time). Packets of
B beats behind a packet of any length therefore hold at most
floor(3,920 / 8B) + 2 descriptors.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Packet length
     - Beats
     - Descriptors at most
   * - 57 to 64 bytes
     - 8
     - 63, one to spare
   * - 49 to 56 bytes
     - 7
     - 72 by the bound, so all 64 can be used
   * - 1 to 8 bytes
     - 1
     - R + B behind the slow packet (the earlier limit)

The shortest length that never runs the descriptors out is therefore 57
bytes. The interface's section Ingress states the limit with a worked
example.

Bench case
==========

``test=short`` now ends with ten back-to-back repeats of a stored packet of
1,280 to 2,048 bytes, two bytes changed in each, followed by 150 packets of
64 bytes at one beat a cycle with ``out_ready`` high. It fails if
``in_ready`` falls.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Traffic (``test=short``, scratch variants of the case)
     - seeds
     - ``in_ready`` falls
     - most in flight
   * - ten repeats, then 64-byte packets (the committed case)
     - 1 to 60
     - none
     - 49 descriptors, 3,552 ring bytes
   * - the same in 56-byte packets
     - 1 to 60
     - none
     - n.a.
   * - the same in 48-byte packets
     - 1 to 60
     - 10 edges at seed 56
     - n.a.
   * - literal packet of 2,048 to 3,900 bytes, then 64-byte packets
     - 3
     - none
     - 37 packets, 2,304 ring bytes
   * - literal packet of 2,048 bytes, then one-beat packets
     - 3
     - 219 edges
     - 64 descriptors

With the descriptors cut to 40 in a scratch copy of the RTL, the case fails
at ``test=short,seed=3``::

  BENCH FAIL cycle 10452: in_ready low at 16 edges with 64-byte packets behind repeats and out_ready high, though such packets hold at most 63 descriptors

No traffic that we tried came nearer the bound of 63 than 49 descriptors.
A long literal packet ahead does not hold egress back for long, because
only its first 2,048 bytes can be replaced and egress starts it before its
end. The encoder's own descriptor counts were read through internal
signals in a scratch copy of the bench, which the committed bench does not
do.
