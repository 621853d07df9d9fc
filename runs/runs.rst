====
Runs
====

One row for each run that decided something. Slack is the worst setup slack at
SS in ``func`` with 5% OCV and 30 ps uncertainty, in ps. Hold, overflow and DRC
are given once the clock tree and routing exist.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 14 9 8 8 9 7 15

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells (area)
   * - p0
     - before ``6cf66b6``
     - re_match
     - placement
     - -98 to -47
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - about 22,000
   * - r1
     - ``20eaa6c``
     - re_match
     - placement
     - +54.5
     - 0
     - n.a.
     - n.a.
     - n.a.
     - 24,674 (4,458.5 um2)
   * - r1
     - ``20eaa6c``
     - re_encoder
     - placement
     - +32.9
     - 0
     - n.a.
     - n.a.
     - n.a.
     - 39,146 (7,123.5 um2)
   * - r2
     - ``ccb4f39``
     - re_match
     - placement
     - +73.3
     - 0
     - n.a.
     - n.a.
     - n.a.
     - 24,745 (4,472.7 um2)
   * - r2
     - ``ccb4f39``
     - re_encoder
     - placement
     - +37.2
     - 0
     - n.a.
     - n.a.
     - n.a.
     - 40,061 (7,261.7 um2)

Records: ``p0-placement-repair.rst``, ``r1-first-placement.rst``, ``r2-resolver-and-spine-column.rst``.
