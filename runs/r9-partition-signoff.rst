=====================================================
r9: partition sign-off with its own scan-enable tree
=====================================================

Run r9 took commit ``2434902`` from a clean export through both flows and the
sign-off of the partition with ``--record``, which wrote ``runs/signoff.csv``.

The partition passed 26 checks: bench, coverage, mutants (26 of 30 and 17 of
20), gatesim, equivalence, rtl, structure, crossings, slack in both modes at
every corner (setup +36.5 ps, hold +7.0 ps), clocks, placement, routing, DRC,
LVS, grid, power (46.7 mW) and the static drop within 0.5%. The scan-enable
tree built after the stitch held the slew of every scan flop, but one item
still failed::

    FAIL  electrical   slew/func/SS: 15 pins over; worst u_gate6.u_icg/SE 0.4216 ns (at most 0.32)

Since the previous commit the clock gates' test enable is scan_en OR
scan_mode, so their 94 test-enable pins hang on the OR gate's net, which the
tree hook does not cover. The hook should take that net too.

The first try of this run stopped in placement, because the tree hook refused
a pair of inverters that repair had put on scan_en; the hook now removes them
with the buffers. The top's global route then stopped with no access point for
``u_match_west_outer/bc_in[51]`` on the new partition abstract, so this commit
has no routed top. The last routed top is that of run r5.

.. list-table::
   :header-rows: 1

   * - re_match
     - r6
     - r9
   * - checks passed
     - 25
     - 26
   * - scan-enable slew
     - 24 pins, 0.484 ns
     - 0 scan flops, 15 clock gates at 0.422 ns
   * - mutants, all and control
     - 24/30, 16/20
     - 26/30, 17/20
   * - setup / hold
     - +33.7 / +11.2 ps
     - +36.5 / +7.0 ps
