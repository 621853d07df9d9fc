===================================================================
r57: sign-off of record with the flat timing check that can fail
===================================================================

Run r57 is one ``make signoff`` at 8 threads on a clean clone of commit
``7d60dab`` with an empty ``build/``, from 13:49 to 14:46 (57 minutes).
Against release 1.4 (commit ``18bd194``, run r55) the commit changes the
specification, the ports and registers document, the integration notes,
the README and run records, a comment in each level's constraints, and the
flat timing check, which now ends with a verdict. No RTL, constraint, flow
setting or bench changed. Every step passed::

  signoff of record: commit 7d60dab, 8 threads
  flow-re_match            pass     136 s
  flow-re_encoder          pass     165 s
  signoff-re_match         pass     684 s  SIGNOFF PASS re_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  bump-feed-points         pass       1 s
  signoff-re_encoder       pass    2060 s  SIGNOFF PASS re_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  two-level-drop           pass     221 s
  cell-classes             pass       4 s
  added-cells              pass      17 s
  own-checks               pass      53 s
  margin-gaps              pass      75 s
  bench-seeds              pass     110 s
  views                    pass      50 s

``runs/signoff.csv`` is unchanged by ``--record`` at both levels, the
two-level drop check gives r55's 0.746% VDD and 0.721% VSS at the worst
partition cell, and ``make bench-seeds`` passed 720 of 720 runs. The
checksums of this run's synthesized netlists and routed DEF files
(SHA-256, first 16 digits) are given for later runs to compare; r55
recorded none, so byte identity with r55 was not checked, and the
agreement rests on the figures above and below::

  re_match.v     f2d68df971876320    re_match.def     b9ab4f794c2d63e2
  re_encoder.v   f46543c2ccc5ba4b    re_encoder.def   1587611e7772282c

Mutants and coverage, from the sign-off's own notes: at the top 26 of 30
(86.7%) and 19 of 20 by the twelve runs, survivors 1, 8, 9 and 19 and
control 101. Top 19 was not set aside this time, as in run u4, so it
counts as a survivor; 26 is the bar's least count. Lines 98.2% and
branches 96.5%. In the partition 29 of 30 and 19 of 20, with partition 19
set aside by rule and redrawn, survivors 6 and control 95, lines 99.1% and
branches 97.9%.

Flat timing
-----------

The own checks' flat timing (``scripts/flat_timing.tcl``) read both levels
with their extracted SPEF files and propagated clocks, and its verdict line
reads ``PASS (no negative worst slack; extracted parasitics and propagated
clocks at both levels)``. Its figures are r55's:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - slack
     - worst path
   * - setup, SS, ``func``
     - +28.2 ps
     - a winnowing window register to ``anchor_offset[21]``
   * - hold, FF, both modes
     - +12.5 ps
     - ``in_data[49]`` to the ingress beat register
   * - setup through partition ports, SS, ``func``
     - +107.2 ps
     - into ``u_match_east_outer``
   * - hold through partition ports, FF
     - +21.9 ps
     - ``u_match_west_inner``'s result relay to the spine's collector

x1: the check on bad inputs
---------------------------

The check was run four more times on r57's layouts, each with its own
build folder for the checks and 3 threads, on 2026-12-25:

.. list-table::
   :header-rows: 1
   :widths: 10 40 30 20

   * - run
     - input
     - worst figures
     - verdict, exit
   * - x1a
     - a scratch copy of the top's constraints with 40 ps of hold
       uncertainty on ``clk`` in place of 10
     - hold at FF -17.5 ps; through partition ports -8.1 ps
       (``u_match_west_inner``) and -6.2 ps (``u_match_east_inner``)
     - FAIL, six negative figures listed; make exits 2
   * - x1b
     - ``MATCH_SPEF=`` (the partition's extracted SPEF left out, so its
       placement estimate is read)
     - hold at FF +6.1 ps, setup at SS +28.2 ps
     - FAIL, "re_match read with estimated parasitics"; make exits 2
   * - x1c
     - ``CLOCK_TREE=0`` (ideal clocks on the routed layouts)
     - hold at FF +0.6 ps, setup at SS +37.4 ps
     - FAIL, "clocks ideal"; make exits 2
   * - x1d
     - as x1b, with ``FLAT_ALLOW_ESTIMATES=1``
     - as x1b
     - PASS ON ESTIMATES, "not a sign-off figure"; make exits 0

Before this change the script failed only when a figure was missing, so
each of x1a to x1c would have passed the own checks: x1a with the negative
figures printed, x1b and x1c with a note in the summary. In x1c the note
gives the make rule's usual reason for ideal clocks ("at least one level
has no clock tree yet"), which is not the reason when ``CLOCK_TREE=0`` is
given by hand on routed layouts; only the wording of the note is wrong.
Continuous integration runs the flow only through placement and does not
run the flat timing check.

Continuous integration: ``bash .ci/run`` with an empty ``HOME`` and a
clean environment passed on a clean clone of commit ``9089a95``, the
commit that adds this record, in 802 seconds.
