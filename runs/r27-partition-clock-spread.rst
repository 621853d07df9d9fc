=========================================
r27 to r29: the partition's clock spread
=========================================

The plan gives the partition 40 ps of the 100 ps clock skew, and the
partition's tree has stayed a few picoseconds over it while the skew over
both levels meets its limit. Three trials of the partition's flow, each
from the placement of run r26 with one change to the tree builder's
arguments, looked for a cause that a setting could remove. None was kept.

In r26 the tree builder reports 27.4 ps of skew at the tree (222.0 to
249.4 ps), and the routed layout spreads its register clock pins over
236.9 to 283.6 ps at SS. The histogram of the routed arrivals is narrow:
all but 64 of the 6,156 register and memory clock pins fall between 245 and
280 ps. The tails belong to two groups:

* the earliest five are ``u_relay.res_fields_q`` bits on one leaf buffer,
  at 236.9 ps;
* the latest, from 278 ps on, sit behind clock gates: 23 on one leaf of
  the gate of ``u_copy.hold_q``, 21 on one leaf of the data gate of store
  bank 0 and four behind ``u_gate5``. The output of the ``u_copy.hold_q``
  gate has two levels of buffers under it, the first driving 162 um of wire
  to ten leaf buffers, and that level alone takes 55 ps.

The clock nets were routed mostly on M5 and M6, as estimated, but about a
quarter of their length (2,800 of 11,050 um) lies on M2 and M3 at the
register pins, which the tree's estimate does not see.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree builder arguments
     - Skew at the tree (ps)
     - Routed spread of registers (ps)
     - Setup at SS, flow's extraction (ps)
   * - r26
     - buffer list
     - 27.4
     - 46.7 (236.9 to 283.6)
     - +21.9
   * - r27
     - ``-max_skew 30``
     - 34.4
     - 43.6 (252.4 to 296.0)
     - +37.1
   * - r28
     - ``-max_skew 0``
     - 34.4
     - 43.6 (252.4 to 296.0)
     - +37.1
   * - r29
     - ``-clone_clock_gates``
     - 27.4
     - 46.7 (236.9 to 283.6)
     - +21.9

With any bound on skew the builder kept back 44 ps for what routing may add
(CTS-0911) and built a tree that was wider at first and 3 ps narrower once
routed, but later by 12 to 16 ps. r28 gave the same tree as r27. In r29 no
clock gate was copied, and the layout is that of r26. None of the trials
brings the spread under 40 ps, so the committed flow keeps the tree of r26,
and the overrun stays listed in the README. Shortening the gated subtree of
``u_copy.hold_q``, for example with a second clock gate for its far half,
would be the next step, but it changes the RTL after the freeze and was not
tried. The arrivals and wire lengths above were read from the routed database and
the flow's own extraction at SS by a short script that is not part of the
project. No sign-off was run on r27 to r29.
