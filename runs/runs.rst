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
   * - r10
     - ``1fea56a``
     - re_match
     - GDS, 44%
     - +44.0
     - 0
     - +15.1
     - 378
     - 0
     - 29,481 (4,761.8 um2)
   * - r11
     - ``1fea56a``
     - re_match
     - global route, 52%, even strips
     - +37.5
     - 0
     - n.a.
     - 560
     - n.a.
     - 29,873 (4,791.6 um2)
   * - r12
     - ``1fea56a``
     - re_match
     - global route, 52%, wide compare strip
     - -104.8
     - -2,705
     - +14.4
     - 91
     - n.a.
     - 29,152 (4,727.3 um2)
   * - r13
     - ``6d5877c``
     - re_encoder
     - GDS, part of sign-off
     - +10.9
     - 0
     - +16.5
     - n.a.
     - 753 end-of-line (sign-off)
     - 47,451 (7,730.2 um2)
   * - r14
     - ``6d5877c``
     - re_match
     - GDS, sign-off
     - +33.9
     - 0
     - +14.0
     - 137
     - 0
     - 28,723 (4,715.4 um2)
   * - r18
     - ``ad55b5f``
     - re_match
     - GDS, SIGNOFF PASS
     - +39.8
     - 0
     - +12.6
     - n.a.
     - 0
     - 4,712.6 um2
   * - r19
     - ``8109cc5``
     - re_encoder
     - GDS, sign-off
     - +29.2
     - 0
     - +15.4
     - 4
     - 4 router markers
     - 47,813 (7,761.3 um2)
   * - r21
     - ``686b5f7``
     - re_match
     - GDS, SIGNOFF PASS
     - +50.9
     - 0
     - +11.7
     - 122
     - 0
     - 28,891 (4,728.8 um2)
   * - r22
     - ``d07d42c``
     - re_encoder
     - GDS, sign-off
     - +33.2
     - 0
     - +15.9
     - 1
     - 0
     - 47,178 (7,708.8 um2)
   * - r23
     - ``e45b0b1``
     - re_encoder
     - GDS, SIGNOFF OPEN
     - +31.1
     - 0
     - +15.9
     - 1
     - 8 router markers
     - 47,182 (7,708.9 um2)
   * - r24
     - before ``3507515``
     - re_encoder
     - IR check only, layout of r23
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - r25
     - before ``3507515``
     - re_encoder
     - IR check only, layout of r23
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - r26
     - ``3507515``
     - re_match
     - GDS, SIGNOFF PASS
     - +50.9
     - 0
     - +11.7
     - 122
     - 0
     - 28,891 (4,728.8 um2)
   * - r26
     - ``3507515``
     - re_encoder
     - GDS, SIGNOFF OPEN
     - +31.1
     - 0
     - +15.9
     - 1
     - 8 router markers
     - 47,182 (7,708.9 um2)
   * - r27
     - ``732c015`` with ``-max_skew 30``
     - re_match
     - GDS, no sign-off
     - +37.1
     - 0
     - +15.0
     - n.a.
     - 0
     - n.a.
   * - r28
     - ``732c015`` with ``-max_skew 0``
     - re_match
     - GDS, no sign-off
     - +37.1
     - 0
     - +15.0
     - n.a.
     - 0
     - n.a.
   * - r29
     - ``732c015`` with ``-clone_clock_gates``
     - re_match
     - GDS, no sign-off
     - +21.9
     - 0
     - +15.0
     - n.a.
     - 0
     - n.a.
   * - r30
     - ``c9e8a1e`` with clock gates moved to their loads
     - re_match
     - GDS, no sign-off
     - +8.1
     - 0
     - +15.1
     - 76
     - 0
     - 29,176 (4,766.5 um2)
   * - r31
     - ``22c7ae1`` with the memories' LEF named at the top
     - re_encoder
     - sign-off's drc alone, on r26's layout
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - 12,821 (M4.W.3)
     - n.a.
   * - r32
     - ``92a44e4``, ``make signoff``
     - re_match
     - GDS, SIGNOFF PASS
     - +50.9
     - 0
     - +11.7
     - 122
     - 0
     - 28,891 (4,728.8 um2)
   * - r32
     - ``92a44e4``, ``make signoff``
     - re_encoder
     - GDS, SIGNOFF OPEN (drc tool row)
     - +31.1
     - 0
     - +15.9
     - 1
     - 8 router markers
     - 47,182 (7,708.9 um2)
   * - r33
     - ``92a44e4``, release bars
     - re_match
     - SIGNOFF PASS on r32's layout
     - +50.9
     - 0
     - +11.7
     - n.a.
     - 0
     - 28,891 (4,728.8 um2)
   * - r33
     - ``92a44e4``, release bars
     - re_encoder
     - SIGNOFF FAIL (drc tool row) on r32's layout
     - +31.1
     - 0
     - +15.9
     - n.a.
     - 12,821 (M4.W.3)
     - 47,182 (7,708.9 um2)
   * - r34
     - ``b06fd65``, memories drawn as their pins
     - re_match
     - sign-off's drc and lvs alone; drc again with another seed
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - 240 and 206 (M4.S.2), lvs passed
     - n.a.
   * - r34
     - ``b06fd65``, memories drawn as their pins
     - re_encoder
     - sign-off's drc alone
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - 516 (M4.S.2), no M4.W.3
     - n.a.
   * - r35
     - ``43b6991``, ``make signoff``
     - re_match
     - GDS, SIGNOFF PASS
     - +50.9
     - 0
     - +11.7
     - n.a.
     - 0
     - 28,891
   * - r35
     - ``43b6991``, ``make signoff``
     - re_encoder
     - GDS, SIGNOFF OPEN (drc tool row)
     - +31.1
     - 0
     - +15.9
     - n.a.
     - 12,821 (M4.W.3)
     - 47,182
   * - r36
     - ``43b6991``, drc with ``--seed 2``
     - re_match
     - sign-off's drc alone on r35's build
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - 0
     - n.a.
   * - r36
     - ``43b6991``, drc with ``--seed 2``
     - re_encoder
     - sign-off's drc alone on r35's build
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - 12,718 (M4.W.3)
     - n.a.
   * - r37
     - ``225112a``, the partition's own bench
     - re_match
     - sign-off's mutants alone, 29/30 and 18/20
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - r38
     - ``b693db3``, the partition's own bench
     - re_match
     - whole sign-off on r35's build, SIGNOFF PASS
     - +50.9
     - 0
     - +11.7
     - n.a.
     - 0
     - 28,891
   * - r39
     - ``225a087``, memory supply landings joined
     - both
     - sign-off's drc, lvs and ir of the partition and drc of the top,
       all passed, M4.W.3 gone
     - +10.9 and +47.3 (flow)
     - 0
     - n.a.
     - n.a.
     - 0
     - 29,699 (re_match)
   * - w1
     - ``81ab218``, ``EXT_BYTES`` 16 to 32
     - re_match
     - placement at 16, 20, 24, 28 and 32 bytes
     - +57.2 to +94.3
     - 0
     - n.a.
     - n.a.
     - n.a.
     - 19,973 to 24,588 (3,679.1 to 4,293.3 um2)
   * - o1
     - ``62dae13`` and ``780949a``, outlines and memory straps at 16 bytes
     - both
     - floorplan at 52.07% and 54.06%; the partition's global route
       failed on congestion
     - n.a.
     - n.a.
     - n.a.
     - up to 149% of capacity
     - n.a.
     - 17,318 (re_match) and 37,829 (re_encoder) at the floorplan
   * - r35 drop
     - ``22f881f``, ``make two-level-drop`` on r35's build
     - both
     - static drop with both grids solved as one, 2.30% VDD and 2.58% VSS
       at the worst partition cell (3%)
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - b1
     - ``4b98efd`` and ``5f98709``, bench at 16 to 32 bytes
     - both (RTL)
     - bench set at each width; 15 of 15 at 28 and 32, 14 of 15 at 16, 20
       and 24 after the count tree fix
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - r41
     - ``5f98709``, sign-off of record of release 1.1
     - both
     - GDS, SIGNOFF PASS at both levels
     - +22.6 and +53.9
     - 0
     - +9.5 and +15.7
     - n.a.
     - 0
     - 29,699 and 47,976
   * - r42
     - ``5f98709``, release bars on r41's build
     - both
     - ``--release`` SIGNOFF PASS at both levels; drc ``--seed 3`` passed
       at both
     - +22.6 and +53.9
     - 0
     - +9.5 and +15.7
     - n.a.
     - 0
     - 29,699 and 47,976
   * - c1
     - ``fca48a3`` at 16 and 32 bytes, ``5f98709`` at 32, top bench
     - re_encoder (RTL)
     - bench 16 of 16 at each; 8.000 bytes a cycle, latency 11 with no
       spread and 1.000 one-beat packets a cycle at all three; workload
       bytes replaced 44.9% at 16 against 47.5% and 45.0% at 32
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - d4
     - ``10219d8`` and ``0ad59f3``, top bench at 16 bytes
     - re_encoder (RTL)
     - ``test=short`` from 0.763 to 1.000 one-beat packets a cycle in three attempts; every run passes
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - d6
     - ``1eb73fb``, sign-off bench at 16 bytes
     - re_encoder (RTL)
     - ``test=repeat,seed=2`` filled the staging ring at 16 bytes, passes after; bench 16 of 16
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - n0
     - ``0adb6dd``, first layout at 16 bytes
     - re_match
     - global route failed
     - n.a.
     - n.a.
     - n.a.
     - 6,921 tracks over 115%
     - n.a.
     - n.a.
   * - n1
     - ``697f90b``, scan chains grouped by clock gate
     - re_match
     - clock tree, 995 hold buffers against 2,805; global route failed
     - +36.9 at the tree
     - 0
     - +15.0 at the tree
     - overflow
     - n.a.
     - n.a.
   * - n2
     - wider compare channel (not kept)
     - re_match
     - global route failed
     - n.a.
     - n.a.
     - n.a.
     - 2,234 congested gcells
     - n.a.
     - n.a.
   * - n3
     - router capacity on M3 and M5 raised (not kept)
     - re_match
     - global route failed after slew repair
     - n.a.
     - n.a.
     - n.a.
     - 95 tracks
     - n.a.
     - n.a.
   * - e2
     - as n3 with a 40% density cap (not kept)
     - re_match
     - global route failed
     - n.a.
     - n.a.
     - n.a.
     - overflow
     - n.a.
     - n.a.
   * - e1
     - as n3 on run o1's outline (not kept)
     - re_match
     - detailed route stopped
     - -58.6 at global route
     - -686.0
     - -44.0 at global route
     - 0
     - 1,538
     - n.a.
   * - l1
     - pin lane as a blockage over rows
     - re_match
     - detailed placement refused taps and end caps under the blockage
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - l2
     - ``0642727``, pin lane with its rows cut
     - re_match
     - GDS; sign-off passed every check but the record, which compares release 1.1's figures
     - +50.0 (flow), +67.2 (sign-off)
     - 0
     - +15.1 (flow)
     - 0
     - 0
     - 21,225
   * - t1
     - ``0642727``, top at 16 bytes
     - re_encoder
     - GDS; 8 V5 cut shorts at partition scan outputs
     - +20.3 (flow)
     - 0
     - +18.0 (flow)
     - 0
     - 8
     - 42,553
   * - e1m6
     - ``11d6734``, partition M6 off its south edge
     - both
     - GDS; the top's sign-off without drc and mutants passed every check but levels, which needs the partition's own sign-off in the same build
     - +58.4 and +29.8 (flow), top +30.1 (sign-off)
     - 0
     - +15.2 and +17.8 (flow)
     - 0
     - 0
     - 21,259 and 41,739
   * - h1
     - r41's routed partition, shift paths at FF
     - re_match
     - analysis: 3,132 of 3,361 scan hold buffers on steps between clock gates
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - 29,699
   * - w2
     - ``420a98e``, sign-off bench at 17 to 32 bytes
     - re_encoder (RTL)
     - bench 16 of 16 items at every width
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - g1
     - ``afa92f9``, top grid on every partition strap, on r41's routed top
     - re_encoder
     - grid rebuilt on r41's layout; power, grid and ir passed; 41 of 41
       straps a net landed; two-level drop bound B 2.11% and 2.43%
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - t0 to tB
     - spine recoveries at 16 bytes (``doc/spine_area.rst``, section Runs)
     - re_encoder (synthesis)
     - the spine synthesized before and after each recovery
     - by the estimate
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - r43
     - ``5a23065``, sign-off of record at 16 bytes, first attempt
     - both
     - re_match SIGNOFF PASS; re_encoder SIGNOFF FAIL on mutants alone, 24
       of 30
     - +66.0 and +30.1 (sign-off)
     - 0
     - +14.5 and +17.5 (sign-off)
     - 0
     - 0
     - 21,259 and 41,739
   * - m1
     - ``5a23065``, top bench at seeds 1 to 60
     - re_encoder (RTL)
     - two more runs catch top mutants 4 and 13; ``test=workload`` seeds 20
       and 47 and ``test=long`` seed 22 fail at 16 bytes and pass at 32
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - r44
     - ``613538b``, sign-off of record of release 1.2
     - both
     - SIGNOFF PASS at both levels, 28 and 29 checks; two-level drop, own
       checks and views pass
     - +66.0 and +30.1 (sign-off)
     - 0
     - +14.5 and +17.5 (sign-off)
     - 0
     - 0
     - 21,259 and 41,739
   * - r45
     - ``613538b``, release bars and drc ``--seed 5`` on r44's build
     - both
     - release: re_match SIGNOFF PASS, 29 checks; re_encoder SIGNOFF FAIL on
       mutants alone, 24 of 30, 29 checks passed; drc at both levels 0
       markers
     - +66.0 and +30.1 (sign-off)
     - 0
     - +14.5 and +17.5 (sign-off)
     - 0
     - 0
     - 21,259 and 41,739
   * - m2
     - ``eb01bff`` to ``f5de368``, traces of D7 and D8 and four changes
     - re_encoder (RTL)
     - release 1.2's RTL 717 of 720 seeds; the kept change (rules S, C, Q,
       H) 720 of 720; two other variants 712 and 709
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - t2
     - ``f5de368`` with release 1.2's grid, top flow at 6 threads
     - re_encoder
     - routed to GDS; the new RTL closes: placement +38.8, and the top is
       proved equal to the RTL (equivalence check)
     - +30.1 (flow)
     - 0
     - +17.2 (flow, FF)
     - 5 gcells
     - 89 (power vias, router)
     - 44,055
   * - g2
     - ``a628d65``, the top's grid by columns (release 1.2's RTL)
     - re_encoder
     - whole top sign-off passes but ``record``; drop 0.61% and 0.82%
     - +37.7 (sign-off)
     - 0
     - +17.4 (sign-off)
     - 5 gcells
     - 0
     - n.a.
   * - u1
     - ``f5de368``, mutants of the new RTL with release 1.2's bench
     - re_encoder (RTL)
     - 25 of 30 (24 by the design's runs) and 16 of 20
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - u3
     - ``6acffe6``, mutants with the new checks and cases
     - re_encoder (RTL)
     - 26 of 30 (25 by the design's runs) and 19 of 20
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - m3
     - RTL of ``6b2e404``, ``test=short,seed=3`` followed in the simulator
     - re_encoder (RTL)
     - a matched 64-byte repeat pushes its end marker 72 cycles after its
       first beat; at most 60 descriptors in use
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - r46
     - ``6b2e404``, sign-off of record of release 1.3
     - both
     - SIGNOFF PASS at both levels, 28 and 29 checks; two-level drop, own
       checks, ``make bench-seeds`` (720 of 720) and views pass
     - +66.0 and +20.2 (sign-off)
     - 0
     - +14.5 and +17.6 (sign-off)
     - 0
     - 0
     - 21,259 and 44,068
   * - r47
     - ``6b2e404``, release bars and drc ``--seed 7`` on r46's build
     - both
     - release: SIGNOFF PASS at both levels, 29 and 30 checks, top
       mutants 26 of 30 with one set aside and redrawn; drc at both levels
       0 judged markers
     - +66.0 and +20.2 (sign-off)
     - 0
     - +14.5 and +17.6 (sign-off)
     - 0
     - 0
     - 21,259 and 44,068
   * - c1
     - ``6b2e404`` (r46's build), scripts of ``c4a2722``
     - both
     - trace of every added cell to its step and cause, and each stage's
       hold, slew and capacitance against the sign-off's
     - +66.0 and +20.2 (sign-off)
     - 0
     - +14.5 and +17.6 (sign-off)
     - 0
     - 0
     - 3,942 and 5,596 repair and hold cells
   * - c2
     - trials a1 to a12 from ``9d0e129``, scratch builds
     - both
     - routed; twelve trials of the recovery, two of them partition only;
       SLVT (a9, 10,957 repair and hold cells in the block) raised the
       partition's power, so a12 was kept
     - +44.4 (a12 partition, sign-off)
     - 0
     - +7.4 (a12 partition, sign-off)
     - 0
     - 0
     - 2,755 and 2,694 (a12)
   * - r48
     - ``c4a2722``
     - both
     - sign-off of record of release 1.4: SIGNOFF PASS at both levels, 28
       and 29 checks, every step of ``make signoff`` passed
     - +44.3 and +29.8 (sign-off)
     - 0
     - +10.9 and +12.8 (sign-off)
     - 0
     - 0
     - 20,418 and 40,783
   * - r49 to r51
     - ``c4a2722`` build, release bars; r50 with ``3654ad9``, r51 with ``81dcf23``
     - both
     - re_match SIGNOFF PASS (29 checks); re_encoder SIGNOFF FAIL three
       times on mutants alone, 25 of 30 by the twelve runs (top 19's proof
       ran out of time); drc ``--seed 11`` passed at both levels
     - +44.3 and +29.8 (sign-off)
     - 0
     - +10.9 and +12.8 (sign-off)
     - 0
     - 0
     - 20,418 and 40,783
   * - q1
     - ``51beea4`` and ``66383f8``
     - re_encoder
     - bench: the full-queue case traced, the ring's entries 0 to 2 explained; sixteen repeats fill every entry and catch top 21
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - k1
     - ``51beea4``
     - re_encoder
     - bench: descriptor limit of 57 bytes derived; 64-byte packets behind repeats keep ``in_ready`` high at seeds 1 to 60 (49 descriptors at most)
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - s1
     - ``51beea4``
     - re_match
     - synthesis only: the unused chunks' store reads stay at 16 bytes (enable logic 102 cells, 2.2 um2 for the fifth chunk)
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - u4
     - ``66383f8``
     - re_encoder
     - mutants, default draw: 26 of 30 by the twelve runs, 19 of 20
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - u5
     - ``66383f8``
     - re_encoder
     - mutants, ``--seed 2``: 23 of 30 and 13 of 20, FAIL
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - u6
     - ``3939aef``
     - re_encoder
     - mutants, ``--seed 2``: 27 of 30 and 17 of 20
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - u7
     - ``1792a9e``
     - re_encoder
     - mutants, ``--seed 2``: 28 of 30 and 17 of 20
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - r52
     - ``3939aef``
     - both
     - stopped during the top's sign-off after the partition's SIGNOFF PASS, because the bench changed (u6)
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - r53
     - ``1792a9e``
     - both
     - sign-off of release 1.4 before the cases of u8: SIGNOFF PASS at both levels, 28
       and 29 checks, every step of ``make signoff`` passed; layouts byte
       for byte r48's
     - +44.3 and +29.8 (sign-off)
     - 0
     - +10.9 and +12.8 (sign-off)
     - 0
     - 0
     - 20,418 and 40,783
   * - r54
     - ``1792a9e`` build of r53, release bars
     - both
     - release bars before the cases of u8: SIGNOFF PASS at both levels (29 and 30 checks); top
       mutants 27 of 30 and 19 of 20 by the twelve runs
     - +44.3 and +29.8 (sign-off)
     - 0
     - +10.9 and +12.8 (sign-off)
     - 0
     - 0
     - 20,418 and 40,783
   * - u8
     - ``1e0783f``
     - re_match
     - mutants, ``--seed 2``: 23 of 30 and 14 of 20, FAIL
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - u9
     - ``18bd194``
     - re_match
     - mutants, ``--seed 2``: 27 of 30 and 18 of 20
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
   * - r55
     - ``18bd194``
     - both
     - sign-off of record of release 1.4: SIGNOFF PASS at both levels, 28
       and 29 checks, every step of ``make signoff`` passed; layouts byte
       for byte r48's
     - +44.3 and +29.8 (sign-off)
     - 0
     - +10.9 and +12.8 (sign-off)
     - 0
     - 0
     - 20,418 and 40,783
   * - r56
     - ``18bd194`` build of r55, release bars
     - both
     - release bars: SIGNOFF PASS at both levels (29 and 30 checks); top
       mutants 27 of 30 and 19 of 20 by the twelve runs
     - +44.3 and +29.8 (sign-off)
     - 0
     - +10.9 and +12.8 (sign-off)
     - 0
     - 0
     - 20,418 and 40,783
   * - r57
     - ``7d60dab``
     - both
     - sign-off of record with the flat timing check's verdict: SIGNOFF
       PASS at both levels, 28 and 29 checks, every step of ``make
       signoff`` passed; flat timing PASS, +28.2 setup and +12.5 hold;
       top mutants 26 of 30 (top 19 not set aside)
     - +44.3 and +29.8 (sign-off)
     - 0
     - +10.9 and +12.8 (sign-off)
     - 0
     - 0
     - 20,418 and 40,783
   * - x1
     - ``7d60dab`` build of r57
     - both
     - flat timing check on bad inputs: 40 ps hold uncertainty (-17.5 ps),
       the partition's SPEF left out, ideal clocks: FAIL each; estimates
       allowed: PASS ON ESTIMATES
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.
     - n.a.

Records: ``p0-placement-repair.rst``, ``r1-first-placement.rst``,
``r2-resolver-and-spine-column.rst``, ``f1-first-route.rst``, ``r6-first-signoff.rst``,
``r9-partition-signoff.rst``, ``r11-partition-at-52.rst``, ``r13-top-layout.rst``,
``r19-top-signoff.rst``, ``r24-partition-supply-pins.rst``,
``r27-partition-clock-spread.rst``, ``r30-partition-clock-gates.rst``, ``r32-signoff-of-record.rst``, ``r33-release-bars.rst``,
``r34-memory-abstracts.rst``, ``r35-signoff-of-record.rst``,
``r39-memory-landings.rst``, ``r41-signoff-of-record.rst``, ``r42-release-bars.rst``, ``width-sweep.rst``, ``two-level-drop.rst``, ``bench-width.rst``, ``o1-outlines-at-16.rst``, ``d4-descriptors.rst``, ``d6-repeat-rate.rst``, ``width-16-cost.rst``, ``h1-scan-hold.rst``, ``l2-pin-lane.rst``, ``m1-seed-sweep.rst``,
``r44-signoff-of-record.rst`` (r43 and r44), ``r45-release-bars.rst``, ``m2-resolver-traces.rst``,
``g2-top-grid.rst``, ``r46-signoff-of-record.rst``, ``r47-release-bars.rst``,
``c1-added-cells.rst``, ``c2-recovery-trials.rst``, ``r48-signoff-of-record.rst``,
``r49-release-bars.rst`` (r49 to r51), ``q1-match-queue-ring.rst``,
``k1-descriptors-64.rst``, ``s1-store-reads.rst``, ``u5-second-draw.rst`` (u4 to u7),
``r53-signoff-of-record.rst`` (r52 and r53), ``r54-release-bars.rst``,
``u8-partition-second-draw.rst`` (u8 and u9), ``r55-signoff-of-record.rst``,
``r56-release-bars.rst``, ``r57-signoff-of-record.rst`` (r57 and x1), and
for the surviving mutants ``mutants.rst``.
Slack and hold after routing come from the sign-off command where the stage
says so, and from the flow's own extraction otherwise.
