==========================================
r55: sign-off of record of release 1.4
==========================================

Run r55 is one ``make signoff`` at 8 threads on a clean clone of commit
``18bd194`` with an empty ``build/``, from 05:43 to 06:29 (46 minutes). It
differs from run r53 (``r53-signoff-of-record.rst``) only in the bench,
which gained the packet table's cases of run u8 at the end of
``test=repeat``. Every step passed::

  signoff of record: commit 18bd194, 8 threads
  flow-re_match            pass     143 s
  flow-re_encoder          pass     205 s
  signoff-re_match         pass     618 s  SIGNOFF PASS re_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  bump-feed-points         pass       1 s
  signoff-re_encoder       pass    1622 s  SIGNOFF PASS re_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  two-level-drop           pass     123 s
  cell-classes             pass       2 s
  added-cells              pass      11 s
  own-checks               pass      31 s
  margin-gaps              pass      48 s
  bench-seeds              pass      88 s
  views                    pass      40 s

As in r53, the synthesized netlists and routed DEF files of both levels are
r48's byte for byte, ``runs/signoff.csv`` is unchanged by ``--record``, and
the project's own checks give r48's figures (two-level drop 0.746% VDD and
0.721% VSS at the worst partition cell, 720 of 720 runs in ``make
bench-seeds``). The sign-off's bench, coverage and mutants give r53's
counts: at the top 27 of 30 and 19 of 20 by the twelve runs, with top 19
set aside by rule and redrawn, lines 98.2% and branches 96.5%; in the
partition 29 of 30 and 19 of 20, lines 99.1% and branches 97.9%. The
default draw has no mutant in the packet table's close logic, so the new
cases change none of its verdicts.
