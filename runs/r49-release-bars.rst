==============================================
r49 to r51: release bars on run r48's build
==============================================

Each run is ``signoff run --release`` on run r48's build (commit ``c4a2722``
and later commits that change only documents and scripts outside the
flow), on its own ``--out``, with ``runs/signoff.csv`` equal to the
committed file of r48.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - run
     - level
     - verdict
   * - r49
     - re_match, ``-j 6``
     - SIGNOFF PASS, 29 checks, figures compared with ``runs/signoff.csv``;
       mutants 29 of 30 and 19 of 20, partition 19 set aside by rule and
       redrawn; drc on 54 of 270 windows, 39,271 stock markers not judged
   * - r49
     - re_encoder, ``-j 8``, with the partition's DRC draw beside it
     - SIGNOFF FAIL on mutants alone: 25 of 30 (83.3%, at least 85%) by the
       twelve runs; every other check passed (29)
   * - r50
     - re_encoder, ``-j 8``, alone, with ``patience = 2`` (commit
       ``3654ad9``)
     - SIGNOFF FAIL on mutants alone, 25 of 30
   * - r51
     - re_encoder, ``-j 6``, alone, ``patience`` removed again (commit
       ``81dcf23``)
     - SIGNOFF FAIL on mutants alone, 25 of 30

Cause
=====

The survivors are top 1, 8, 9, 19 and 21. The twelve runs caught top 19 in
no run; it inverts the reset value of ``addressed2`` in one partition, which
only scan mode shows. The command sets such a survivor aside when a proof
shows that only scan mode sees it, and that proof (``spread19``, ``pdr`` in
``yosys-abc`` under a 45 s CPU limit) needs about 30 to 36 s of search:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - run
     - proof of top 19
     - verdict of top 19
   * - r46 (release 1.3, record)
     - stopped at 35.3 s
     - survivor, 25 of 30
   * - r47 (release 1.3, release)
     - proved in 35.5 s
     - set aside, 26 of 30
   * - r48 (release 1.4, record)
     - proved in 30.2 s
     - set aside, 27 of 30 with the extra bench
   * - r49, r50, r51
     - stopped at 34.7, 33.1 and 33.5 s
     - survivor, 25 of 30

The RTL and the bench are release 1.3's, and the bench is locked in this
job, so no better test could be added. ``patience = 2``, which the command's
help says multiplies every tool's time-out, left that proof's limit at 45 s
(r50), and was taken out again. Mutant 21 is caught by the extra bench,
which does not count at a release. The top's release bar therefore hangs
on the time that one proof takes, as it did in release 1.3.

DRC draws
=========

``signoff run --only drc --seed 11`` on r48's build, each on its own
``--out``: the partition passed on 54 of its 270 windows with 42,713 stock
markers not judged, and the top on 280 of its 1,400 windows with 274,019
stock markers not judged. Neither judged a marker.

Result
======

Release 1.4 is signed off (r48) but does not pass the top's release bar, so
it is not declared, and release 1.3 stays the declared release.
