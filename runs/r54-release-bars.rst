======================================================
r54: release bars of release 1.4 before the last cases
======================================================

Run r54 is ``signoff run --release`` at both levels on the build of the
sign-off of record r53 (commit ``1792a9e``), in the clone that made it and
with ``runs/signoff.csv`` equal to the committed file, each level on its
own output folder. The top ran at 8 threads and the partition at 6, side
by side, from 04:35 to 05:00. Both passed::

  SIGNOFF PASS re_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS re_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Under the release bars only the design file's twelve runs count for
coverage and mutants.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - mutants (twelve runs)
     - r49 to r51
     - r53
     - r54
   * - top, all modules
     - 25 of 30
     - 27 of 30
     - 27 of 30
   * - top, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - partition, all modules
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - partition, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20

In r54 the command's proof for top 19 finished, so 19 was set aside by its
rule and another mutant drawn, which the runs caught. The top's survivors
are 1, 8 and 9 and control 101. Had the proof run out, 19 would have
counted as a survivor and the top would have stood at 26 of 30, the bar,
as in run u4, where the proof ran out on the bench of commit ``66383f8``
and the twelve runs caught 26. The bench only grew after that commit. The
partition's survivors are 6 and control 95 (``mutants.rst``).

Not run at this release: another DRC draw (``--seed``); the draw of run
r49 (``--seed 11``) judged no marker on the same layouts.

The test command (``bash .ci/run``) passed afterwards on a clean clone of
commit ``01d0abe`` with an empty ``HOME`` and an empty ``build/``, in 9.5
minutes.
