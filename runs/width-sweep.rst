===========================================================
Width sweep: the extension width at synthesis and placement
===========================================================

The extension width ``EXT_BYTES`` is the number of bytes that a partition
compares each way in one operation, so it sets the compare unit's
``2 * EXT_BYTES`` byte lanes, its count trees and part of the bounds
arithmetic. The plan allows 16 to 32 bytes and takes 32. Both levels came
out above the plan's cell counts, so we synthesized the partition and the
spine at 16, 20, 24, 28 and 32 bytes and placed the partition at each
width. Nothing in the design, the constraints or
the flow was changed, and no width other than 32 is proposed here.

How it was run
==============

Every figure below comes from a clean export of commit ``81ab218``
(``git archive``), whose RTL, constraints, synthesis script and layout flow
are those of ``badbacc``. Each width had a build folder of its own
(``FLOW_BUILD``), none under ``build/flow``, and took the width as
``SYNTH_DEFINES=RE_EXT_BYTES=N`` on the make command line. Jobs ran one at a
time with ``TOOL_THREADS=3``, which sets both the synthesis threads and the
flow's ``NUM_CORES``.

The settings are the flow's own. Synthesis ran at medium effort on the slow
corner with LVT and RVT cells (no SLVT), the flow's dont-use list, and every
register kept under its name and polarity. ``place-re_match`` then ran the
partition's floorplan, scan swap, global placement, scan stitch, scan enable
tree and placement repair. Timing after placement is at SS with ideal clocks,
30 ps of setup uncertainty, 5% derates on cells and nets and 10% on the
memories, as the stage report of the flow reads it. ``check-re_match`` (the
floorplan and scan check) was run on each floorplan and placement.

Cell counts leave out the 14 memories of a partition, the spine's two
memories and its four partitions, and the taps, as the sign-off figures do.
So r32's 22,083 is the 22,097 instances of the partition netlist less its 14
memories.

The spine
---------

The top's synthesis needs the partition's slow timing view, which needs a
routed partition. We ran the flow's own target ``synth-re_encoder`` for each
width, with the partition's four views copied into that width's build folder
and marked up to date with ``make -o``, so that no partition layout was
rebuilt. The views were those of ``build/flow/re_match/views`` before the
sweep (``re_match_SS.lib`` with sha256 ``267b2d3e22f0``), whose routed
partition has r32's 28,891 cells. The partition is then a black box given by
its slow view, as in the flow, and the synthesis script is unchanged, so no
variant of it was needed. The partition's ports do not depend on
``EXT_BYTES``, so the same view serves every width. Its timing arcs are those
of the 32-byte layout. The spine's figure is the top netlist less its four
partitions and two memories. At 32 bytes this gives 37,569 cells and 11,233
registers, both exactly r32's.

Results
=======

Synthesis of the partition
--------------------------

The area column is the standard cells alone. With the memories (15,504.3 um2
by their Liberty views) the totals run from 18,452.9 um2 at 16 bytes to
19,057.4 um2 at 32.

.. list-table::
   :header-rows: 1

   * - ``EXT_BYTES``
     - Cells
     - Registers
     - Cell area (um2)
   * - 16
     - 17,296
     - 5,822
     - 2,948.7
   * - 20
     - 18,554
     - 5,902
     - 3,103.7
   * - 24
     - 19,746
     - 5,982
     - 3,251.7
   * - 28
     - 20,800
     - 6,062
     - 3,399.6
   * - 32
     - 22,083
     - 6,142
     - 3,553.2

The partition grows almost linearly, by about 300 cells, 20 registers and
38 um2 a byte. At 16 bytes it has 21.7% fewer cells and 17.0% less cell area
than at 32. At 32 the netlist is the same as the flow's own at 8 threads
(the same cell report, cell for cell).

Spine and whole design
----------------------

The whole design is four partitions and the spine, at synthesis.

.. list-table::
   :header-rows: 1

   * - ``EXT_BYTES``
     - Spine cells
     - Spine registers
     - Spine cell area (um2)
     - Whole design cells
     - Whole design registers
   * - 16
     - 37,700
     - 11,233
     - 6,028.5
     - 106,884
     - 34,521
   * - 20
     - 37,749
     - 11,233
     - 6,015.3
     - 111,965
     - 34,841
   * - 24
     - 37,402
     - 11,233
     - 6,014.0
     - 116,386
     - 35,161
   * - 28
     - 37,649
     - 11,233
     - 6,013.7
     - 120,849
     - 35,481
   * - 32
     - 37,569
     - 11,233
     - 6,012.4
     - 125,901
     - 35,801

The width does not reach the spine. Its registers are the same at every
width, and its cell count moves within 350 cells without a trend, because
only a few comparison constants (the lookup count in ``re_collect`` and the
anchor and expiry limits in ``re_op_packets``) depend on it. At 16 bytes the
whole design has 15.1% fewer cells than at 32, and still 106,884 at synthesis
against the plan's 101,000 placed. In r32 placement and routing took the
whole design from 125,901 to 162,746 cells.

Placement of the partition
--------------------------

.. list-table::
   :header-rows: 1

   * - ``EXT_BYTES``
     - Die (um)
     - Cells after placement
     - Cell area (um2)
     - Utilization with taps
     - Setup WNS (ps)
     - Scan chains
   * - 16
     - 144.072 x 180
     - 19,973
     - 3,679.1
     - 55.3%
     - +62.9
     - 8 of 727 or 728
   * - 20
     - 145.800 x 180
     - 21,228
     - 3,829.9
     - 55.0%
     - +94.3
     - 8 of 737 or 738
   * - 24
     - 147.528 x 180
     - 22,340
     - 3,983.1
     - 54.8%
     - +76.1
     - 8 of 747 or 748
   * - 28
     - 149.256 x 180
     - 23,659
     - 4,163.8
     - 55.0%
     - +79.1
     - 8 of 757 or 758
   * - 32
     - 150.984 x 180
     - 24,588
     - 4,293.3
     - 54.5%
     - +57.2
     - 8 of 767 or 768

TNS was 0 at every width, every placement took 34 to 62 s, and the
floorplan and scan check passed at every width. Placement added 2,500 to
2,860 cells to the netlist, so at 16 bytes the partition has 18.8% fewer
cells than at 32. The outline is sized from the netlist, but the memories and
their halos (18,243 um2) fill most of it, so the die at 16 bytes is only 4.6%
smaller (25,933 against 27,177 um2). The 32-byte placement is the flow's
reference, and its count and slack equal the stage report of ``build/flow``
from before the sweep, and r32's 28,891 cells are that layout after the clock tree
and routing, not after placement.

Every width meets setup after placement, and the slack has no trend with the
width. At 16 to 28 bytes the worst path is the relay's registered broadcast
to ``bc_out``, a port path with 600 ps of output delay that the width does
not touch. The worst path between registers ends in ``u_compare.equal_q`` at
16, 24 and 28 bytes (+65.7, +81.2 and +86.7 ps), in the bounds unit at 20
(+94.7 ps) and at ``insert_chunk2`` at 32 (+57.2 ps). A first pass of the
same placements, on a working tree that also held a power-grid change not
committed at the time, came out up to 169 cells and 29 ps away from these
figures, so differences between widths of that size are placement noise.

Floorplan at 16 and 28 bytes
----------------------------

The placements finished, but the power grid is not the same at every width.
The logic strips shrink with the die, so the store columns move, while the
M5 straps keep their 2.88 um pitch from the core's edge. At 16 bytes a VDD
strap overlaps the east end of the M4 supply stripes of store banks 2 and 3
by only 24 nm, and at 28 bytes those of banks 0 and 1 by 6 nm, too little
for a cut. The grid step leaves out the M4 to M5 via at all 218 crossings
(PDN-0110) and goes on.
Each memory is still joined by its other straps, but neither the floorplan
check nor anything else in the flow stops on it, and the drop was not
analysed. At 20, 24 and 32 bytes no via is left out.

The first pass also showed a weakness of the scan check. At 28 bytes its
placement repair put a ``CKINVDCx20`` inverter on scan chain 6, and the
check, which follows only cells named ``BUF``, ``INV`` and ``HB`` between
flops, read that chain as ending after 287 flops with 471 flops on no chain.
Traced through that inverter, all eight chains were whole. The clean runs
placed no such cell on a chain.

Not run
=======

No clock tree, routing, sign-off, equivalence check, simulation or bench was
run at any width, and the top was not placed, since it needs the partition's
routed views. The spine at widths other than 32 was synthesized against the
32-byte partition's timing view, not its own. Cell counts after routing and
the whole design's placed count are therefore known only at 32 (r32). The
power-grid drop with the missing vias at 16 and 28 bytes was not computed.
