================================
Second draw of partition mutants
================================

Runs u8 and u9 drew the partition's mutants with ``--seed 2``
(``signoff run signoff/re_match.toml --only lock,design,bench,mutants
-j 4``, each on its own output folder). The command puts each mutant into
all four partitions and runs the top's bench against it. The verdicts and
reasons are in ``mutants.rst``, section The partition's second draw.

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 18 36

   * - Run
     - Commit
     - All modules, twelve runs (with the extra benches)
     - Control logic
     - Survivors
   * - u8
     - ``1e0783f``
     - 23/30 (24/30), FAIL
     - 14/20
     - 5, 13, 15, 16, 18, 27; control 96, 98, 101, 103, 105, 109
   * - u9
     - ``18bd194``
     - 27/30 (28/30)
     - 18/20
     - 5, 27; control 96, 105

Eight of u8's survivors each hit one entry of the packet table, and the
bench had never repeated a packet on those tags in a way that needs the
recorded end. Commit ``18bd194`` adds two cases at the end of
``test=repeat``: a copy on every one of the 64 tags, and chains on seven
tags behind 63 one-beat packets. Each new case was run on the command's
own mutated build with ``+signoff_mutant=N`` and caught all eight, and
``test=repeat`` passes at seeds 1 to 60 on the design. The twelve runs take
8.1 s together.

The four left change nothing that the top's ports show: a mask bit that
only a lookup below the 32-byte minimum reaches (5), a saturation that no
issued operation reaches (27), extra loads of a register that is written
again before it is read (96) and an open packet's entry marked with the
length it would be bounded by anyway (105). Monitors in a scratch copy of
the RTL counted how often the conditions of 5, 27 and 96 arose at seeds 1
to 60 of the twelve tests.

Not run: the chain case at the other 57 tags, and other draws.
