=======================================
Bench at extension widths 16, 24 and 32
=======================================

The extension width ``EXT_BYTES`` is set at build time, and the model, the
case files and the testbenches now take it as a parameter. Every
expectation that depends on it follows the passage on the extension width
in *Melilite-RE encoder specification*, section Design. We ran the whole
bench set on the RTL at 16, 24 and 32 bytes, the RTL and the benches each
built at the same width, on commit ``4b98efd``. At 32 all fifteen runs
pass. At 16 one run fails and at 24 five fail. Both are findings against
the design, which was not changed, and the runs stay in as misses.

How it was run
==============

``make bench-width EXT_BYTES=N`` builds the RTL and the benches in the
simulator through ``tools/simulate.sh`` with the macro ``RE_EXT_BYTES`` set
to N, and runs three simulations at a time with one thread each. The set is
the twelve runs of the top bench from ``designs/re_encoder.json``, the
partition bench ``re_match_tb`` at seeds 1 and 2, and the four-state bench
``xprop_tb`` on the RTL. The case files are written by
``model/make_cases.py --ext-bytes N`` into ``build/bench/wN/cases``. At 32
the committed ``tests/cases`` are used, after the generator's ``--check``
found them unchanged. A run passes when the simulator exits 0, the run's
verdict is its last line and no ``BENCH FAIL`` line was printed.

The four-state bench runs on the RTL with every memory left unknown, where
its netlist check clears them first. The scan shift bench was not run. It
needs a netlist with stitched chains, and there is none at 16 or 24 bytes
in this checkout. Neither bench has a figure that depends on the width, so
neither file changed.

The figures are the runs' ``FIGURE`` lines. Ingress bytes a cycle come
from the workload run. The greatest anchor-to-result latency and its spread
come from the four partitions' latency registers, which every run reads at
its end. They were 11 cycles and 0 in every run at every width.

.. list-table:: Figures
   :header-rows: 1
   :widths: 52 16 16 16

   * - figure
     - 16
     - 24
     - 32
   * - ingress bytes a cycle (workload)
     - 8.000
     - 8.000
     - 8.000
   * - greatest anchor-to-result latency (cycles)
     - 11
     - 11
     - 11
   * - latency spread between partitions (cycles)
     - 0
     - 0
     - 0
   * - one-beat packets a cycle behind repeats (short)
     - 0.763
     - 1.000
     - 1.000

.. list-table:: Runs
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - 16
     - 24
     - 32
   * - test=workload,seed=1
     - pass
     - pass
     - pass
   * - test=repeat,seed=2
     - pass
     - FAIL
     - pass
   * - test=short,seed=3
     - FAIL
     - pass
     - pass
   * - test=long,seed=4
     - pass
     - FAIL
     - pass
   * - test=equal,seed=5
     - pass
     - pass
     - pass
   * - test=lap,seed=6
     - pass
     - pass
     - pass
   * - test=core_reset,seed=7
     - pass
     - pass
     - pass
   * - test=apb_reset,seed=8
     - pass
     - FAIL
     - pass
   * - test=resets_min,seed=9
     - pass
     - pass
     - pass
   * - test=stalls,seed=10
     - pass
     - FAIL
     - pass
   * - test=epoch,seed=11
     - pass
     - pass
     - pass
   * - test=partitions,seed=12
     - pass
     - FAIL
     - pass
   * - re_match_tb, seeds 1 and 2
     - pass
     - pass
     - pass
   * - xprop_tb
     - pass
     - pass
     - pass

The case counters differ between the widths only in ``short_alias``, whose
64-byte repeats give 4 tokens for 172 bytes at 32 and none at 24 or 16.
Their anchors lie too close to the packet end for a lookup of 24 or 16
bytes each way to reach 32 bytes.

Findings
========

At 24 bytes the lookups count too few bytes. The first wrong result is in
``test=partitions,seed=12``. At cycle 568 the partition at index 0
(``u_match_west_outer``) answers the lookup of packet 1 at offset 51, an
exact repeat of packet 0 stored in that partition at address 0, with hit,
back 8 and fwd 8. The specification gives back 24 and fwd 24. Every lookup
of the repeat gives 8 and 8, so back + fwd stays under 32 and the packet
leaves as literals::

    BENCH FAIL cycle 739: packet 1: repeat of 600 bytes stored in partition 0
    at 0 left as 0 tokens for 0 bytes, the first naming partition -1 at -1

The other four failing runs show the same, with no token for an exact
repeat. In our reading the count tree of the compare (``leading_ones`` in
``rtl/re_match_compare.sv``) halves the span vector at each level and is
right only when the span of 2 x ``EXT_BYTES`` bytes is a power of two, that
is at 16 and 32 bytes. At 24 it drops the third 16-byte group of the 48-byte
span. The specification accepts every width from 16 to 32. At 20 and 28
bytes only ``test=partitions,seed=12`` was run, on ``4013a38``, and it
fails the same way at cycle 739.

At 16 bytes ``test=short,seed=3`` sees ``in_ready`` low with ``out_ready``
high since the reset::

    BENCH FAIL cycle 2805: in_ready low although out_ready has been high
    since the last core reset

The run repeats a 64-byte packet and sends forty one-beat packets behind
each repeat. A debug copy of the bench, not committed, showed 64 packets in
flight at that edge, the oldest being the repeat with 8 of its 64 bytes
delivered. At 16 the repeat needs backward and forward steps of 32 bytes
where one backward step of 64 does at 32, so the resolver holds the packet
longer than 64 descriptors last at one packet a cycle. The stall itself
follows section Ingress, in which ``in_ready`` falls while the descriptors
are full. The same section says, though, that 64 packets in flight cover
the one-beat packets behind a matched packet, and at 16 they do not. Either
the specification limits that statement to 32 bytes, or the descriptors
have to grow at smaller widths. At 24 the run passes only because its
repeats do not match.

A third point comes from reading the RTL, and no run shows it. The RTL
derives the issue unit's skip horizon and the copies' counting horizon from
the span (2048 - 2 x ``EXT_BYTES``, 2016 positions at 16). The
specification keeps both at 1984 positions at every width, because their
spare positions are rows of the copies. At 16 a partition may therefore
count a byte whose copy row has been replaced. The bench would see it only
where the new bytes equal the stored ones.

Bench changes seen failing
==========================

A case file that the bench names and cannot open now ends the run. With
``repeat_1500.pkts`` renamed in a scratch copy of the cases, ``test=repeat``
at 32 stopped at cycle 344 and the simulator exited 1::

    BENCH FAIL cycle 344: case file build/bench/missing/pkts/repeat_1500.pkts not found
    FATAL: tb/re_encoder_tb.sv:787: case file build/bench/missing/pkts/repeat_1500.pkts not found

With ``shifted_repeat.expect`` renamed instead, the same run stopped at
cycle 2314 with exit 1. The cases of 16 bytes given to the bench at 32
failed ``test=equal`` on the width that the ``.expect`` file names.

Before the change the partition bench failed in the simulator at 32 too,
with unknown result bits from cycle 309 on, because its operations named
tags that no broadcast packet had opened. It now broadcasts one packet for
every tag first. The sign-off command runs it two-state, where it had
passed.

Sign-off at 32
==============

On commit ``4b98efd`` the top's ``--only lock,design,bench`` passed, the
twelve runs built by the command in Verilator (16 of 16 items, 35 s), and
the partition's ``--only lock,design,coverage`` passed with lines at 99.1%
and branches at 97.9%, with ``re_match_tb`` built there too.

The top's ``--only lock,design,bench,mutants -j 3`` on the same commit
caught 27 of 30 mutants and 19 of 20 in control logic, the counts in
*Mutants that survived the bench*, with the same survivors 1, 10, 20 and
100.
The partition's ``--only lock,design,mutants -j 3``, with the changed
partition bench as its extra bench, caught 29 of 30 and 18 of 20, with
survivors 6, 95 and 101, as in run r37.

After the count tree fix
========================

Commit ``5f98709`` put the span at the top of a power-of-two count tree
with zeros below it, and changed nothing at 32 bytes, where the partition's
synthesized netlist is the same, byte for byte, as before. The whole set
then ran again with ``make bench-width`` at every width from 16 to 32 in
steps of 4:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - width
     - runs passed
     - failing run
   * - 16
     - 14 of 15
     - ``test=short,seed=3``, 0.763 one-beat packets a cycle
   * - 20
     - 14 of 15
     - ``test=short,seed=3``, 0.763
   * - 24
     - 14 of 15
     - ``test=short,seed=3``, 0.763
   * - 28
     - 15 of 15
     -
   * - 32
     - 15 of 15
     -

The five runs that failed at 24 pass. ``test=short`` now fails at 20 and
24 as it does at 16, because with the counts right its short repeats match
and hold their descriptors for the extra steps. That miss and the horizon
found by reading stay open (rows D4 and D5 of the design review). Ingress
stayed at 8.000 bytes a cycle, and the greatest latency at 11 cycles with
no spread, at every width.

The sign-off's bench at every width (run w2)
============================================

The project's simulator and the sign-off's draw different random traffic
from the same seeds, and at 16 bytes the sign-off's bench failed
``test=workload``, ``test=repeat`` and ``test=short`` on commit ``0adb6dd``,
where the project's simulator failed only ``test=short``. After rows D4 to
D6 were fixed, run w2 ran ``signoff run signoff/re_encoder.toml --only
design,bench`` on commit ``420a98e`` (the RTL of the sign-off of record,
run r44) at every width from 17 to 32 bytes, each in a scratch copy whose
design files named that width and whose case files the generator wrote for
it, on one thread. Every width passed all 16 items, 12 runs of the locked
bench with the design and bench checks. At 16 bytes the same bench passed
in the sign-off of record. Before the fix of row D6, a run on commit
``476c440`` had failed ``test=repeat,seed=2`` at 18 bytes and passed at 17,
19, 20, 24 and 28.
