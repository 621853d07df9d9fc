=====================================================
r30: the partition's clock gates moved to their loads
=====================================================

Run r27 traced the partition's late clock pins to its clock gates. After
placement most of the 158 gates sat near the south edge, where the clock
port is, and far from the registers that they drive: the mean distance from
a gate to the centre of its clock loads was 27 um, and 20 gates were 60 to
125 um away (``u_bounds.u_gate3`` 125 um, the data gate of store bank 3
121 um, ``u_gate2`` 109 um, ``u_copy.u_hold_gate`` 89 um). The tree builder
then reaches each gated group through one long net from the gate.

Run r30 moved every clock gate to the centre of its clock loads before the
tree was built, in the clock tree stage's first hook, and let the legalizer
find it a site there. Everything else was r26's flow, from r26's netlist,
at 8 threads. The figures below are the flow's own stage reports at SS, with
the flow's extraction after detailed routing. No sign-off was run on r30.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - r26
     - r30
   * - clock tree
     - register clock pins (ps)
     - 233.0 to 261.6 (28.6)
     - 238.0 to 266.5 (28.5)
   * - clock tree
     - setup WNS (ps)
     - +40.6
     - +18.5
   * - global route
     - overflow (gcells)
     - 122
     - 76
   * - routed
     - register clock pins (ps)
     - 236.9 to 283.6 (46.7)
     - 238.7 to 286.9 (48.2)
   * - routed
     - setup WNS, hold WNS at FF (ps)
     - +21.9, +15.0
     - +8.1, +15.1
   * - routed
     - cells (area)
     - 28,891 (4,728.8 um2)
     - 29,176 (4,766.5 um2)

The spread at the tree did not change and the routed spread grew by 1.5 ps.
The latest pin is still behind the gate of ``u_copy.hold_q``
(``u_copy.hold_q[244]``, 286.9 ps). Its 262 registers span 40 x 120 um
whether the gate stands at their centre or not, so the depth of its subtree
and the wire that routing adds at the register pins set the tail, not the
gate's place. Setup lost 14 ps, because enables now travel from their logic
to the moved gates. The move was not kept, and the committed flow builds
r26's tree.

The top's flow of r30 was stopped after placement, since the partition was
not kept.
