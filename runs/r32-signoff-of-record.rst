=============================
r32: the sign-off of record
=============================

Run r32 is the first run of ``make signoff``: a clean clone of commit
``92a44e4`` with an empty ``build/``, on 15 cores at 8 threads a step. It
rebuilt both levels from synthesis to GDS, ran the sign-off command on each
in the checkout itself (so the locked limits were compared), checked the
committed bump feed points against the routed top, and ran the stand-in for
the top's DRC, the project's own checks and the hand-off views. Every step
passed, and the partition's and the top's layouts came out cell for cell as
in runs r21, r23 and r26. The summary that the target prints::

    signoff of record: commit 92a44e4, 8 threads
    flow-re_match            pass     614 s
    flow-re_encoder          pass     388 s
    signoff-re_match         pass    1198 s  SIGNOFF PASS re_match: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    bump-feed-points         pass       1 s
    signoff-re_encoder       pass    2864 s  SIGNOFF OPEN re_encoder (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    nested-drc               pass       4 s
    own-checks               pass      61 s
    views                    pass      57 s

The top's only open item is the pending row of its DRC::

    OPEN  drc          3 of 4 items passed, 2853 s
            fail rule/M4.W.3: 12821 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... [open: tool: ...]
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256

What changed since r26 is in the configurations only. The partition's
power check now carries each 256x128 memory at the specification's 3.0 mW
(0.18 mW over the Liberty's 2.82 mW), the top names each memory's kit LEF,
and the locked limits hold the outline goals. The lock_cells row left
``signoff/pending``, because the locked cell counts are the size check's
setting and not a miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - re_match
     - re_encoder
   * - setup and hold slack (ns)
     - +0.0509, +0.0117
     - +0.0311, +0.0159
   * - power at SS (mW), r26 before
     - 48.11 (46.67)
     - 212.81 (207.05)
   * - static drop VDD, VSS (%)
     - 0.327, 0.270 (limit 0.5)
     - 0.848, 1.148 (limit 2.5)
   * - die area (um2), goal
     - 27,177 (27,200)
     - 136,878 (137,000)
   * - cells after synthesis, placed
     - 22,083, 28,891
     - 37,569, 47,182
   * - lines, branches (%)
     - 99.1, 97.9
     - 98.9, 96.8
   * - mutants caught, all and control
     - 26/30, 17/20
     - 26/30, 18/20

The project's own checks on the same layouts gave flat setup +33.3 ps at SS
and hold +15.0 ps at FF, paths through the partitions' ports +103.9 ps and
+37.4 ps, clock insertion 401.7 ps and skew 58.7 ps over both levels (44.5
ps inside each partition), starting utilization 51.0% and 53.7%, no SLVT
cells, and scan shift and the four-state check passing. The sign-off's
mutant draw is the same as in r26, with the same six survivors at the top
and seven in the partition; the testbench was not changed before this run.

Not run here: the release bars, which run r33 applied afterwards on the
same checkout (``runs/r33-release-bars.rst``), and any analysis of both
levels' supply grids as one.
