=====================================
r56: release bars of release 1.4
=====================================

Run r56 is ``signoff run --release`` at both levels on the build of the
sign-off of record r55 (commit ``18bd194``), in the clone that made it and
with ``runs/signoff.csv`` equal to the committed file, each level on its
own output folder. The top ran at 8 threads and the partition at 6, side
by side, from 06:29 to 06:54. Both passed::

  SIGNOFF PASS re_match: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS re_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Under the release bars only the design file's twelve runs count for
coverage and mutants. The counts are those of r54
(``r54-release-bars.rst``): at the top 27 of 30 and 19 of 20, with top 19
set aside by the command's rule once its proof finished and another mutant
drawn and caught, survivors 1, 8 and 9 and control 101; in the partition
29 of 30 and 19 of 20, survivors 6 and control 95. Had the proof for top
19 run out, the top would have stood at 26 of 30, the bar (run u4, on an
earlier form of the same bench).

Not run at this release: another DRC draw (``--seed``); the draw of run
r49 (``--seed 11``) judged no marker on the same layouts.

The test command (``bash .ci/run``) passed afterwards on a clean clone of
commit ``9a8c0a0`` with an empty ``HOME`` and an empty ``build/``, in 9.9
minutes.
