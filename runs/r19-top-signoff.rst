==========================================
r19 to r23: whole sign-off runs of the top
==========================================

Each run took a clean export of its commit, the partition of the run named
beside it, and that partition's passing sign-off report, which the top's
``levels`` check reads.

r19 (commit ``8109cc5``, partition of run r18) was the first whole top run
since run r6. It passed 26 checks, among them structure, crossings, LVS,
routing, slack and levels, and failed two::

    FAIL  ir           drop/VDD: 3.5113 % (at most 2.5), 22.1 mV at u_match_west_inner (238.356, 98.496)
                       drop/VSS: 4.7906 % (at most 2.5), 30.2 mV at u_match_east_inner (477.492, 98.112)
    FAIL  electrical   slew/func/SS: 8 pins over; worst u_match_west_inner/anc_out[6] 0.3256 ns (at most 0.32)

``anc_out[6]`` leaves each partition through 40 fF of wire from its output
buffer, at 320 ps inside the partition. The partition now holds its outputs
to 250 ps (commit ``686b5f7``, run r21, SIGNOFF PASS), and the top's
electrical check passed from then on.

The drop peaks at the centres of the inner partitions, while the spine's
cells stay within 0.8%. Over the partitions the core grid has no M8, so the
M9 straps between two pads reach the partitions only through their own M6. r22 (commit
``d07d42c``, partition of run r21) gave the partitions M8 straps of their
own and passed 27 checks. It failed the drop and V4 spacing::

    FAIL  ir    drop/VDD: 4.0522 % (at most 2.5)   drop/VSS: 4.4748 % (at most 2.5)
    FAIL  drc   rule/V4.S.1-2-3: 40 markers at the west inner partition's near-edge pins

The V4 markers came from commit ``0c20bf4``, which had left the pin nets'
own cuts out of the partition's LEF; commit ``6ad6a4f`` takes it back. An
``--only ir`` run on the same layout had read 0.84% and 1.09%, because
without the partition's report beside it the partitions carried no power.
Only whole runs are compared below.

Two trial runs, with the same partition and its report, took two cut
columns in every M6-M9 stack in place of one, with and without the M8
straps over the partitions. Their M7 pads are 0.63 um wide against the
deck's 0.64 um, and neither had a DRC run.

.. list-table::
   :header-rows: 1

   * - Run
     - M8 over partitions
     - Cut columns a stack
     - VDD drop
     - VSS drop
   * - r19
     - no
     - 1
     - 3.51%
     - 4.79%
   * - e1
     - no
     - 2
     - 3.33%
     - 4.64%
   * - r22
     - yes
     - 1
     - 4.05%
     - 4.47%
   * - e2
     - yes
     - 2
     - 3.57%
     - 3.98%

Two further trials stopped in pdngen before any check: M8 straps of 3.2
and 4.0 um (PDN-0107, M8 is at most 2 um wide), and M8 straps of 2 um at a
5.2 um pitch over the whole die (PDN-0179, channels it could not repair).
No variant comes near 2.5%, so the drop stays open, and the committed grid
is that of r22 with one cut column, whose DRC showed no M7 marker.

The currents that the check wrote for run r22 show where the partitions'
power enters. The largest currents on M6, about 4 mA, all lie on the
partitions' vertical centre lines (x = 477.684 um in the east inner and
634.068 um in the east outer placement), one on each supply strap, and the
worst node of every placement sits on that line. This suggests that the check draws each
partition's current from the middle of each of its M6 straps, not from
along them as the partition's cells do, and the drop it reports is that of a
line load through the partition's middle. No analysis of our own with the
current spread over the straps was kept: one with the router's power-grid
solver, the platform's layer resistances and 0.01 on M8 and M9 read 15.8% on
VDD for run r23's layout, with or without each strap cut into 2.88 um pieces
in the partition's LEF, so it matched neither the check nor the intent.

r23 (commit ``e45b0b1``, partition of run r21) is the top's last whole run.
It ended SIGNOFF OPEN with 27 checks passed, the V4 markers gone and the
two open items on the pending list::

    OPEN  ir    drop/VDD: 4.0522 % (at most 2.5), 25.5 mV at u_match_west_inner (238.356, 98.496)
                drop/VSS: 4.4748 % (at most 2.5), 28.2 mV at u_match_east_inner (477.684, 98.112)
    OPEN  drc   rule/M4.W.3: 12821 [open: tool: ...]
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN re_encoder (not signed off): 27 passed; open: ir, drc

``make nested-drc`` on r23 found every one of the 12,821 M4.W.3 markers over
one of the 56 memories inside the partitions. Detailed route ended with
eight V5 cut shorts in the router's own count, two at the south-edge
``scan_out`` pins of each placement, each between a top wire and the
partition's cut on the same net; the sign-off's routing and LVS checks
passed. Setup slack is +31.1 ps and hold +15.9 ps at the top, and the
power 207.0 mW.
