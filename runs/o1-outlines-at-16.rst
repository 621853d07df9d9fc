=========================================================
o1: outlines, memory straps and scan check at 16 bytes
=========================================================

With the width at 16 bytes the floorplans no longer started at the plan's
utilization. The outline scripts sized each level for 52% and 54%, but
counted taps that the tap step does not place: a tap every 25 um along each
row, where the step staggers them 50 um apart, so the partition measured
51.0% and the spine column 53.7%. The width sweep (run w1) also left two
faults of the floorplan open. At 16 and 28 bytes an M5 strap covered only
the end of some memory supply stripes and got no via, and the scan check
read a chain through a ``CKINVDCx20`` as broken.

Fix
===

The outline scripts now plan the macros where the macro steps put them (the
partition's columns come from ``re_match_columns.tcl``, which both use) and
count the taps by the tap step's own rule (``tap_estimate.tcl``). Rows are
cut around each macro grown by the row halo, and each piece of row gets a
tap at both ends. Inside a piece the taps stand every 50 um, offset by
25 um on even rows and 50 um on odd rows. The core's first and last rows,
and any piece directly above or below a cut, get one every 25 um. The
distance is ``TAP_DISTANCE`` in each level's config, which the tap step
(``taps.tcl``) reads too. Each outline steps by one site, not four, to the
width whose planned utilization is nearest the target, and tie cells count
once for each load, because the floorplan gives every load its own tie.

The partition's M5 straps keep their width, spacing and 2.88 um pitch, but
their offset from the core edge is now the first one, in 48 nm steps from
0.6 um, at which every strap lies wholly on a memory supply stripe of its
net or clears it. The stripes are read from the placed memories' pins. The
step after the grid counts each crossing of an M5 strap over a stripe of its
own net and stops the flow on any crossing without a via.

The scan check reads the level's Liberty and follows a chain through any
cell whose function is a buffer or an inverter.

How it was run
==============

Everything ran in this branch's build with 4 threads or fewer, from a
netlist synthesized at 16 bytes (``SYNTH_DEFINES`` from the design files),
and at 28 bytes in a build folder of its own. Partition floorplans are at
commit ``62dae13``. The top needs the partition's routed views, which do
not exist at 16 bytes (see below). Its floorplan at commit ``780949a`` used a
LEF written by ``write_abstract_lef`` from this branch's 16-byte partition
after the clock tree (143.262 x 180 um), and the timing views of run r41's
32-byte partition for the top's synthesis, whose ports are the same at every
width. Utilization is that of ``scripts/targets.tcl`` on ``2_floorplan.odb``.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Partition before
     - o1, partition
     - o1, top
   * - Die (um)
     - 144.072 x 180
     - 143.262 x 180
     - 684.720 x 191.160
   * - Die area (um\ :sup:`2`)
     - 25,933
     - 25,787 (limit 27,200)
     - 130,891 (limit 137,000)
   * - Spine column (um)
     -
     -
     - 87.912
   * - Taps planned, placed
     - 7,337 placed
     - 7,344, 7,337
     - 2,233, 2,233 in the column
   * - Planned utilization
     - 52% (stated)
     - 51.99%
     - 53.99%
   * - Utilization at the floorplan
     - 51.0%
     - 52.07%
     - 54.06% (53.7% before, at 32 bytes in r32)

What remains between plan and floorplan is the floorplan's own timing
repair, which sizes up cells before any placement: 6.7 um\ :sup:`2` in the
partition and 8.5 um\ :sup:`2` in the spine, about 0.1 points each. At
28 bytes the same scripts gave a partition of 148.446 x 180 um
(26,720 um\ :sup:`2`) at 52.11%.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Memory straps
     - M5 offset (um)
     - Crossings
     - Without a via
   * - 16 bytes, o1 die
     - 1.416
     - 14,760
     - 0
   * - 28 bytes, o1 die
     - 0.552
     - 14,298
     - 0
   * - 16 bytes, w1 die (scratch)
     - 1.752
     - 14,760
     - 0
   * - 16 bytes, w1 die, offset forced to 0.6 (scratch)
     - 0.6
     - 14,296
     - 656, the flow stopped

In the last run the grid step warned of 218 vias left out on VDD
(PDN-0110), the figure of run w1, but the count found 656 crossings without
a via, 436 on VDD and 220 on VSS. The other 438 are straps that overlap a
stripe's end by less than their width, for which the grid step gives no
warning.

The scan check passed on the 16-byte placement with 8 chains of 727 or 728
flops. On a scratch copy with a ``CKINVDCx20`` put between two flops of chain
4 it passed, where the previous check failed it (chain 4 ending after 600
flops, 127 flops on no chain). On a copy with that flop's scan input cut from
the chain it failed with the same three misses.

Failed or not run
=================

The partition at 16 bytes does not route. Global routing stopped with
``Routing congestion too high`` (27% of the die over capacity, up to 149%
near (62.7, 51.3) um, between the west store pair and the copies). A scratch
run at run w1's die of 144.072 um (51.0%) stopped the same way, up to 143%
near (61.6, 93.5) um, so the cause is not the narrower outline. The
compare channel's west strip is 7.0 um wide at 16 bytes against 9.9 um at
32 bytes, while the nets into the memories there do not shrink with the
width. So no partition at 16 bytes has routed views, and the top was taken
only to its floorplan, on the scratch LEF above. Nothing past placement was
run, and no sign-off, drop analysis or check of the other branches' rows D4
and D5.
