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
   * - f1
     - ``ca518d9``
     - re_match
     - detailed route
     - -62.4
     - -637
     - +43.0 / +15.1
     - 118
     - 0
     - 4,866 um2
   * - f1
     - ``ca518d9``
     - re_encoder
     - detailed route
     - -11.0
     - -12.3
     - +44.7 / +15.9
     - 1
     - 0
     - 7,842 um2
   * - r5
     - ``bee30dc``
     - re_match
     - GDS, sign-off r6
     - +33.7
     - 0
     - +11.2
     - 137
     - 0
     - 30,595 (4,860 um2)
   * - r5
     - ``bee30dc``
     - re_encoder
     - GDS, sign-off r6
     - slack passes
     - 0
     - passes
     - n.a.
     - 138 router markers
     - 7,842 um2
   * - r9
     - ``2434902``
     - re_match
     - GDS, sign-off
     - +36.5
     - 0
     - +7.0
     - n.a.
     - 0
     - 4,820.8 um2
   * - r9
     - ``2434902``
     - re_encoder
     - global route failed
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.

Records: ``p0-placement-repair.rst``, ``r1-first-placement.rst``,
``r2-resolver-and-spine-column.rst``, ``f1-first-route.rst``, ``r6-first-signoff.rst``,
``r9-partition-signoff.rst``.
Slack and hold after routing come from the sign-off command where the stage
says so, and from the flow's own extraction otherwise.
