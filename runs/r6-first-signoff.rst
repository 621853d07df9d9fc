============================================
r6: first whole sign-off run of both levels
============================================

Run r6 took the routed layouts of run r5 (the flow of commit ``bee30dc``, with
scan outputs buffered, the partition's M5 straps every 2.88 um and a 20% slew
margin in repair) through the sign-off command at both levels, one level at a
time. The partition took 8 minutes and the top 15.

The partition passed 25 checks, among them bench, gatesim, equivalence to the
synthesized netlist and to the RTL, crossings, slack (setup +33.7 ps and hold
+11.2 ps over both modes and all corners), clocks, placement, routing, DRC,
LVS and the static drop within its 0.5% share::

    FAIL  electrical   slew/func/SS: 24 pins over; worst store_shift5[5]$_DFF_P_/SE 0.4844 ns (at most 0.32)
    FAIL  mutants      all: 80 % (at least 85), 24 of 30 caught
    ERROR record       runs/signoff.csv has no row for re_match

The slew misses are all on the scan-enable tree. The first sign-off of the
partition, before this run, had 67 such pins at 0.354 ns, a static drop of
0.505% on VDD and 0.563% on VSS, the scan outputs driven straight from the
chains and ``part_id`` missing setup by 65 ps; r6 shows the fixes for all but
the scan-enable tree, which the 20% slew margin made worse, not better.

The top passed slack (42 items), clocks, equivalence, gatesim, power, the
static drop and mutants (27 of 30 and 18 of 20), and failed these::

    FAIL  structure    unread_input: 33 unread inputs (apb_paddr[1:0] and unused apb_pwdata bits)
    FAIL  crossings    198 APB crossings with no entry; rst_n reaches 7,000 flops
    FAIL  electrical   slew at u_match_*_outer/relay_res_in (0.316 ns against 0.28); scan_in[40] unbuffered
    FAIL  lvs          re_match is not drawn as in its library
    FAIL  routing      Lef58EolKeepOut on M4 (64) and M5 (74) at the partitions' edges

The raw reset reached the flops because synthesis built each reset
synchronizer's scan-mode bypass as an OA222 whose consensus term passes rst_n
whatever scan_mode holds. The bypass was removed, the APB crossings listed,
and the unread bits allowed, for the next run. The top's static drop was taken
over every M9 strap, which shows little; the bump feed points were added for
the next run. The layout items stay open.
