==========================
Second draw of top mutants
==========================

Every mutant count of earlier releases came from the sign-off command's
default draw. Runs u4 to u7 ran the top's bench and mutants alone
(``signoff run signoff/re_encoder.toml --only lock,design,bench,mutants
-j 4``), each on its own output folder, u4 with the default draw and u5 to
u7 with ``--seed 2``. The verdict of each survivor and its test are in
``mutants.rst``, section Release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 20 20 24

   * - Run
     - Commit
     - Draw
     - All modules, twelve runs (with extra bench)
     - Control logic
     - Survivors
   * - u4
     - ``66383f8``
     - default
     - 26/30 (26/30)
     - 19/20
     - 1, 8, 9, 19; control 101
   * - u5
     - ``66383f8``
     - ``--seed 2``
     - 23/30 (24/30), FAIL
     - 13/20, FAIL
     - 1, 3, 5, 11, 16, 23; control 92, 94, 95, 96, 98, 110, 111
   * - u6
     - ``3939aef``
     - ``--seed 2``
     - 27/30 (28/30)
     - 17/20
     - 3, 5; control 94, 95, 111
   * - u7
     - ``1792a9e``
     - ``--seed 2``
     - 28/30 (29/30)
     - 17/20
     - 5; control 94, 95, 111

In u5 the top failed both bars, 80% against 85% over all modules and 65%
against 70% in control logic. Each survivor was rebuilt by hand in a
scratch copy of the RTL, and new directed cases in the long, lap and
partitions runs (commits ``972860f``, ``4509501`` and ``3939aef``) catch
nine of the thirteen in u6. Mutant 3 survived u6 because its scratch copy
had enabled the cache's refresh write in every way, while the command's
mutant enables it in way 1 alone; commit ``1792a9e`` adds four rounds that
put the original in each way, and u7 catches it. Both bars are met in u7,
93.3% and 85% by the twelve runs alone.

The survivors left are 5 (a register index that the APB decode never
produces), 94 (a copy row that is never compared at 16 bytes), 95 and 111
(the resolver launches or chains a hit later, with the same candidate).
The twelve runs take 9.4 s together.

Not run: other draws, and the partition's mutants with ``--seed 2``.
