=========================
Melilite-RE design review
=========================

The architecture plan was reviewed against the requirements before design
work started, independently of its writing. The review worked concrete
cases through the plan step by step, recomputed its budgets, and reports
only faults that a failing case shows. Rows R1 to R14 are that review.
Rows S1 to S6 come from a second pass over the same plan, which worked
further cases through the store, the resolution and the staging ring. Rows
D1 and D2 are changes made during design, each caused by a failing case.
Each fix below is in the specification, and where two rows touch the same
rule the later one holds.

Bench runs are named by their plusargs (``test=NAME``). The state column
gives each row's outcome as of run r26. Every bench run named there passed
in run r26's sign-off, on the RTL and, in its gate-level check, on the
synthesized and routed netlists from four start states, and again in the
sign-off of record r32 (commit ``92a44e4``), which rebuilt the same layouts,
and in run r35 (commit ``43b6991``), which rebuilt them once more after the
GDS trial of run r34 had been taken back. Run r39 joined the memory
supply landings of the partition's grid and rebuilt both layouts, and the
sign-off of record of release 1.1 (run r41) judged them. The model tests are
those of the reference model (``make refmodel``), and all 40 of them pass on
commit ``5f98709``. Rows D3 to D5 come from running the bench at extension
widths other than 32 (``runs/bench-width.rst``), row D6 from the
sign-off command's bench at 16, and rows D7 and D8 from that bench at other
seeds (run m1), and D9 from the seed sweep of release 1.3. Rows E1 to E5
review the fix of D7 and D8.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - id
     - severity
     - failing case
     - fix
     - state
   * - R1
     - high
     - With 64-byte packets back to back, a backward continuation for packet
       N reads copy row 0 after N+1 or N+2 has rewritten it, and a 1-bit
       packet parity cannot tell them apart. N "matches" a stored packet it
       differs from, and the decoder gets the wrong byte.
     - Copies are 2048-byte rings by stream position. A per-tag table holds
       each packet's bounds, compares stop at the oldest byte held, and an
       operation whose bytes have left is skipped and counted.
     - Closed in run r26 by ``test=short`` (case ``short_alias``).
   * - R2
     - high
     - An exact repeat of a stored 1500-byte packet asks for two
       continuations per hit, about 1.4 operations a cycle against 0.5
       slots. Serial chains reach 5.3 bytes a cycle, slower than ingress.
     - Continuations only at the ends of a run. Chain steps go back to back,
       one a slot, and results after the first short step are discarded.
       Continuations go ahead of anchors.
     - Closed in run r26 by ``test=repeat`` and ``test=workload``, which took
       8.000 bytes a cycle and read 1,519 dropped anchors over APB.
   * - R3
     - high
     - A 9000-byte packet is known to be long only after byte 2048, when its
       owner has stored and inserted its first 2048 bytes. A repeat then
       matches bytes the decoder never stored.
     - A long packet is an ordinary packet for its first 2048 bytes, and
       the rest leaves as literals. The decoder does the same.
     - Closed in run r26 by ``test=long`` (case ``long_9000``).
   * - R4
     - high
     - A forward continuation for packet M runs from a stored packet into
       the next packet of the same partition, which the decoder does not
       hold yet when it decodes M.
     - Each partition keeps its write address at every packet's start, and
       compares for that packet stop there.
     - Closed in run r26 by ``test=long`` (case ``split_flows``).
   * - R5
     - high
     - ``rst_n`` in mid-traffic resets the packet count and ring pointers
       while the decoder keeps its own, so later tokens name the wrong
       bytes.
     - The first packet after a core reset opens with a reset token,
       ingress waits for ``in_start``, and a cut packet gets no
       ``out_end``.
     - Closed in run r26 by ``test=core_reset``.
   * - R6
     - high
     - The kit's SRAM models OR a write into the old word and start as X,
       and the 64x256 has none, so a store lap reads corrupt data.
     - Plain behavioural models behind the wrappers. The kit's files are
       used as views only.
     - Closed in run r26 by ``test=lap``. The sign-off's macro check found the
       models' ports equal to the kit's LEF views.
   * - R7
     - medium
     - A lookup used all 45 operation bits, so a continuation decoded as a
       lookup and was inserted into the cache.
     - A kind bit. The lookup carries only the 24 fingerprint bits the cache
       uses.
     - Closed in run r26 by ``test=repeat``. No mutant of run r26's draw
       touched the kind decode, so that part of the coverage is not
       shown there.
   * - R8
     - medium
     - The 256x128 has no write mask, so a stored packet's last chunk holds
       undefined lanes that a forward compare can match.
     - Stored packets start 16-byte aligned and unused lanes are written as
       zero, in the decoder too.
     - Closed in run r26 by ``test=long`` (case ``odd_lengths``).
   * - R9
     - medium
     - A beat offered while ``rst_n`` falls is lost, and an APB read during
       a long core reset holds ``apb_pready`` low for the whole reset.
     - ``in_ready`` is forced low from the reset synchronizer. APB accesses
       to the ``clk`` domain complete at once with an error during a core
       reset. ``rst_n`` lasts at least three ``pclk`` periods.
     - Closed in run r26 by ``test=core_reset``, ``test=apb_reset`` and
       ``test=resets_min``.
   * - R10
     - medium
     - With the rightmost minimum, a 256-byte run of zero bytes makes every
       position an anchor, and the queue stays full for hundreds of cycles.
     - Robust winnowing, which keeps the selected position on a tie.
     - Closed in run r26 by ``test=equal``, with the anchor count read over
       APB.
   * - R11
     - high
     - At about 2.4 W/mm\ :sup:`2`, bumps 50 um apart given as single feed
       points drop about 4% at the top alone.
     - Separate interleaved VDD and VSS bump arrays, each bump given as the
       feed points under its pad. Dense M8 and M9 straps. 3% split as 0.5%
       in the partition and 2.5% at the top.
     - Closed in run r26 by the IR check of both levels at sign-off: 0.85% on
       VDD and 1.15% on VSS at the top against 2.5%, and 0.33% and 0.27%
       in the partition against 0.5%. The sign-off of record r32, with the
       partition at 48.1 mW, read the same. Not covered: the top's check
       ties each partition's pins to one node. The project's analysis of
       both levels as one grid (``make two-level-drop``, on r35's layouts)
       gives 2.30% on VDD and 2.58% on VSS at the worst partition cell
       against 3%. It also found that the top's grid lands on only 13 of
       each partition's 41 M6 straps a net, so the partition's 0.5% share,
       taken with every strap at the supply, does not hold through the
       top: fed at those landings alone the partition drops 1.34%. Open.
   * - R12
     - medium
     - Four 141 um partitions, a 48 um spine and four channels need 652 um
       in a 640 um die, and the spine starts near 60% utilization.
     - Partition 142 x 180 um, spine column 51 um, die 665 x 190 um.
     - Closed in run r26 with the outlines that the floorplan scripts derive
       from the netlists: partition 150.984 x 180 um, spine column
       88.344 um, die 716.04 x 191.16 um, starting at 51.0% and 53.7%
       (project utilization check, run record r24 to r26).
   * - R13
     - medium
     - The stock tree puts the SRAM clock pins on a macro tree with 150 ps
       of spread, and its wire estimate gives up to 480 ps inside a block,
       so 590 ps and 100 ps do not close.
     - SRAM clock pins on the register tree, clock wires estimated on M5,
       large tree buffers.
     - Closed in run r26 on the limits by the project's clock tree check:
       latest sink 401.7 ps against 590 ps and skew 58.7 ps against 100
       ps. Open: the spread inside each partition is 44.5 ps against its
       40 ps share, and trials r27 to r30 did not reduce it.
   * - R14
     - medium
     - A staging ring that holds whole packets passes 64-byte traffic at
       about 3 bytes a cycle.
     - The ring is kept by byte position with packet descriptors.
     - Closed in run r26 by ``test=workload`` and ``test=short``.
   * - S1
     - high
     - All packets are 2048 bytes, so 16 fill a partition's ring. Packet N
       overwrites old packet O at the same addresses, and a hit into O is
       accepted because it was judged against the write address at N's
       start. N compares against its own bytes and the decoder restores O.
     - The usable region is judged per byte when the store is read, against
       the current write address as well as the one at the packet's start.
     - Closed in run r26 by ``test=lap``, and by the model test
       ``test_overwritten_region_is_stale``.
   * - S2
     - high
     - Anchors 100 and 190 hit with the same delta but anchor 160 misses,
       so bytes 133 to 158 are never compared, yet the plan joined them into
       one run. A changed byte 145 is restored from the old packet.
     - Results join only when their matched bytes touch or overlap. A gap is
       two run ends, and chains extend across it before a join.
     - Closed in run r26 by ``test=repeat`` (repeats with one byte changed),
       and by the model test ``test_gap_inside_a_run_is_compared``.
   * - S3
     - high
     - After a core reset the write address returns to 0 but the cache and
       store keep old contents. An old entry from epoch 7 hits and a token
       names bytes the decoder has emptied.
     - The ``lapped`` flag. Until the ring has filled once after reset only
       addresses written since the reset are usable, for lookups and
       continuations.
     - Closed in run r26 by ``test=epoch``, which fills the store seven times,
       resets the core and sends the same packets again, and by the
       model tests ``test_reset_after_seven_laps`` and
       ``test_backward_continuation_stops_at_reset_address``.
   * - S4
     - high
     - Early bytes of a packet leave as literals, then a later anchor hits
       and its backward chain covers them, so the match duplicates sent
       bytes.
     - Egress sends a packet's bytes only up to the next final match, and
       the rest after the packet's end marker.
     - Closed in run r26 by ``test=repeat`` (early anchors kept out of the
       cache), and by the model test
       ``test_backward_chain_reaches_released_bytes``.
   * - S5
     - high
     - Even and odd staging rows still collide when egress is an even
       number of rows behind, so a row write is lost or a read is wrong,
       depending on traffic.
     - A holding register for each completed ingress row, written when
       egress does not use that memory.
     - Closed in run r26 by ``test=stalls``.
   * - S6
     - medium
     - One-beat packets behind a 64-byte packet use up eight tags and
       descriptors before its first result returns, so ingress stalls below
       8 bytes a cycle.
     - A 5-bit tag in the lookup payload's spare bits, 32 per-tag entries
       and 32 descriptors. The operation bus stays at 45 bits.
     - Replaced by D1. The case runs in ``test=short`` (one-beat packets, and
       8-byte packets behind a 64-byte one), and in the model test
       ``test_one_beat_packets_behind_a_short_one``.
   * - D1
     - medium
     - With 32 tags, one-beat packets behind a matched packet still run out
       of tags and descriptors before its end marker returns (S6 case).
     - A 6-bit tag on operation bus bits 42:37 and 64 per-tag entries and
       descriptors. The result bus echoes the tag's low 5 bits.
     - Closed in run r26 by ``test=short``, 384 beats in 384 cycles with no
       stall. The wider tag alone still stalled 89 of 473 cycles. Run r2
       added the resolver's early start of a lone hit's backward chain and
       found at most 42 descriptors in use, a figure the bench does not
       report.
   * - D2
     - medium
     - After a core reset the cache kept its old entries, and ways never
       written since power-up read as unknown in four-state simulation.
     - Each partition writes zero to all 256 sets after its reset, one set
       a cycle, and ingress holds ``in_ready`` low for 264 cycles.
     - Closed in run r26 by ``test=core_reset`` and by the project's four-state
       run of the routed top netlist, which found every control output
       known 734 cycles after reset.
   * - D3
     - high
     - At an extension width of 24 bytes an exact repeat looked up in
       ``test=partitions`` counted back 8 and fwd 8, where the rule gives
       24 and 24, and the repeat left as literals. The count tree halved a
       48-byte span unevenly.
     - The span sits at the top of a power-of-two count tree with zeros
       below it. At 32 bytes the synthesized partition is unchanged.
     - Closed by ``make bench-width EXT_BYTES=24`` (commit ``5f98709``),
       where the runs that failed pass; see ``runs/bench-width.rst``.
   * - D4
     - medium
     - At 16 and 24 bytes a matched short repeat keeps its descriptor for
       more continuation steps, and ``test=short`` runs out of the 64
       descriptors, 0.763 one-beat packets a cycle against 1.000 at 32.
     - The resolver keeps the descriptors and the specification's rules.
       A lone hit with both counts full is launched in the cycle it is
       written, and its first forward step goes out in the slot after its
       backward step instead of after that step's result, unless another hit
       arrives first.
     - Closed on commit ``0ad59f3`` by ``make bench-width EXT_BYTES=16``:
       ``test=short`` at 1.000 one-beat packets a cycle, and all fifteen
       runs pass at 16, 20, 24, 28 and 32 (run record *Descriptors behind
       short repeats at 16 bytes*).
       The margin at 16 is one descriptor, with at most 63 of the 64 in
       use against 43 at 32.
   * - D5
     - medium
     - Found by reading, not by a run. The specification keeps the
       horizon at 1984 positions at every width, because its spare 64
       positions are two copy rows. The RTL takes the margin as twice the
       width (``re_op_packets``, ``re_match_bounds``), which is 2016 at 16
       bytes, one copy row short.
     - Both take one horizon of 1984 positions from the package. At 32
       nothing changes.
     - Closed on commit ``0989c0f`` by ``make bench-width EXT_BYTES=16``,
       by reading. At 16 ``test=workload``,
       ``test=repeat``, ``test=lap`` and ``test=apb_reset`` reach the
       horizon, and their skipped and continuation counts move, but all of
       them pass before and after. A check of the copy bytes counted, not
       committed, found the first replaced byte at 2025 positions, so no
       run can fail on 2016. ``re_match_tb`` cannot reach the horizon,
       because it broadcasts 512 bytes and takes only a seed and a clock
       period.
   * - D6
     - medium
     - At 16 bytes ``test=repeat,seed=2`` filled the staging ring at cycle
       9591 in the sign-off command's bench. Hits of back-to-back repeats
       that land in a partition other than L's open candidates inside L,
       and each ran a forward chain to the packet end before the commit
       dropped it. Two 1496-byte repeats took 428 and 534 cycles from their
       first beat to their end marker, and 330 hits were lost.
     - Once L reaches the end of the packet's final region, a candidate that
       starts at or above L's start is committed without a forward chain,
       because it is dropped whatever the chain finds. The matches do not
       change. Its backward chain still runs.
     - Closed on commit ``1eb73fb`` by the sign-off command's bench at 16,
       16 of 16 items, and by ``make bench-width EXT_BYTES=16`` (run record
       *Back-to-back repeats at 16 bytes (row D6)*). The two repeats take
       334 and 312 cycles. The margin is thin, because the last three
       repeats of the run now take up to 758 cycles and pass only because
       no traffic follows them.
   * - D7
     - medium
     - Found by run m1, outside the sign-off's runs. At 16 bytes
       ``test=workload`` at seeds 20 and 47 stops ingress while egress is
       ready (cycles 20069 and 17436), in the sign-off's simulator. At seed
       20 the staging ring holds 4,088 bytes behind a head packet of about
       1,460 bytes whose content two partitions hold. The resolver ran its
       two candidates' chains, 25 and 27 steps of 32 bytes, one after the
       other, and then waited 138 cycles for the rest of the packet's
       results. Both runs pass at 32 bytes.
     - Traced in run m2 (``runs/m2-resolver-traces.rst``). After the packet's
       main candidate became L, 16 hits inside L from three partitions each
       closed the open candidate and ran chains both ways before being
       dropped at commit, 14 cycles a hit. At seed 47 a hit of a second copy
       was taken while L's commit was still under way, so the covered rule
       missed it. Fix: rules S (a hit inside its partition's last committed
       candidate, same delta, is dropped) and C (a hit opens a candidate only
       after the commit before it), and the ring guard H (section Resolution
       time).
     - Closed by run m2: seeds 1 to 60 of every bench test, 720 of 720, and
       by ``make bench-seeds`` in the sign-off of record.
   * - D8
     - medium
     - Found by run m1, outside the sign-off's runs. At 16 bytes
       ``test=long,seed=22`` leaves a three-part repeat of 2000 bytes as 2
       tokens for 1800 bytes. It passes at 32 bytes.
     - Traced in run m2. A forward chain, started by a 4-byte gap between two
       hits of the first part, took every slot for 34 cycles while the
       8-entry anchor queue was full of anchors inside the chained part, so
       every anchor of the 200-byte second part was dropped. Fix: rule Q, an
       anchor queue of 16 entries.
     - Closed by run m2 and ``make bench-seeds``, as D7. The run is also an
       extra bench of the top's sign-off configuration.
   * - D9
     - low
     - Found by ``make bench-seeds`` on the bench's longest-packet case in
       ``test=long``. At seed 23 the 200-byte repeat of packet 194, one of
       four sent back to back behind the longest packet, left as literals,
       because every hit of its lookups found the hit FIFO full while the
       previous repeat's forward chain ran (9 hits lost). The bench had
       required all four whole, more than the specification's sections
       Issue and Results allow.
     - The bench requires the four whole only when ``HITS_LOST`` and
       ``ANCHORS_DROPPED`` stay unchanged over the case, and notes the counts
       otherwise. Its close-time and ring bounds stay.
     - Closed by ``make bench-seeds``.

Changes after the review
========================

Five rules of the specification differ from the reviewed plan. The
specification states each of them as the design, and the reason is kept
here. Like any later change to the architecture, they get the same review,
and its findings are added to the table above.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - 6-bit tag, 64 per-tag entries and descriptors
     - One-beat packets must not exhaust tags over the resolution lag (S6,
       D1). The three extra tag bits come from the lookup payload's five
       spare bits, so the operation bus stays at 45 bits, and the result bus
       keeps a 5-bit echo.
   * - slot bit on the broadcast bus
     - The outer partitions leave reset a cycle after the inner ones and see
       each bus a cycle later. A slot bit that travels with the data gives
       all partitions the same phase without a slot counter of their own.
   * - usable region judged when the store is read
     - The region fixed at a packet's start cannot see what the packet
       itself and later packets overwrite, nor what a reset left behind (S1,
       S3).
   * - resolution one packet at a time with a hit FIFO
     - Joining only touching results and chaining across gaps (S2) needs
       the hits of a packet in order, while chains hold up the resolver. The
       FIFO takes the results as they arrive and keeps the commit state to
       one packet.
   * - egress up to the next final match
     - A byte may leave only when no later match can cover it (S4). A pushed
       match is final, so the bytes before it are safe.

Found sound
===========

The review found these figures sound: the anchor-to-result latency of 11
cycles from every partition, the macro areas against the kit's LEF views, a
64-byte span touching at most five store banks, a 16-byte store write every
two cycles keeping up with ingress, egress never needing more beats than
ingress, about 25 ps for the unbuffered inner-to-outer relay on M6, over
500 ps of slack in each SRAM stage with a 10% derate on the typical-only
views, and the ingress and egress port budgets.

Review of the change to release 1.2
===================================

Release 1.2 sets the extension width to 16 bytes, brings the horizon to
1984 positions at every width, shortens the wait of a matched short
repeat's descriptor, makes the spine recoveries A to H of *Spine area
audit*, section Recoveries, sizes both outlines to 52.0% and 54.0%, finds
the memory vias by query, lands the top grid on every M6 strap of each
partition, and follows scan chains by cell function. This review worked
concrete cases through that change on commit ``0adb6dd``. It ran
``make bench-width EXT_BYTES=16 BENCH_JOBS=2`` (14 of 15 runs pass, and
``test=short`` fails with 0.763 one-beat packets a cycle, as in D4). It ran
the project's utilization count (``scripts/targets.tcl``) in the router on
run r41's kept floorplans and placements of both levels, which gave 51.0%
and 54.4% in the partition and 53.7% and 55.3% in the spine column, and it
counted the tap cells and the M6 landings in the same layouts. The drop
figures are those of run r41's two-level drop report. No recovery was
built, and no synthesis, placement or drop analysis was run on a changed
design, so the timing of C6 is an estimate from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - id
     - severity
     - failing case
     - fix
     - state
   * - C1
     - medium
     - The top grid cannot land on all 41 M6 straps of a net. The
       partitions' own M8 straps (1.6 um wide, 10 um apart per net, VDD
       centred at y = 14.632 + 10k and VSS at 12.032 + 10k) cross every
       partition, and 8 of the 41 VDD M6 straps lie under a VSS M8 strap
       (y = 12.096 under 12.032, and 42.336, 72.576, 81.216, 102.816,
       111.456, 141.696, 171.936), as do 8 VSS straps under VDD M8
       (24.672 under 24.632, up to 184.512). No stack of the strap's own
       net can pass there. In run r41 the 13 landed rows (VDD 29.376 to
       167.616) all lie in the free bands between M8 pairs. Method B's
       bound, 3.245% on VDD and 3.781% on VSS in r41, is therefore worked
       against a grid that cannot be drawn.
     - Each placement got a grid of its own over the partition, with M8
       straps only in the wide gaps between the partition's strap pairs,
       placed from the partition's pins, so that stacks land on all 41
       straps of each net (commit ``afa92f9``). A floorplan step counts
       the vias on every strap and stops the flow on a bare one.
     - Closed. At 16 bytes the top's floorplan lands on all 328 straps of
       the four placements (run t1), and the two-level drop of the
       sign-off of record is in the README.
   * - C2
     - medium
     - The partition outline's estimate does not give the floorplan's
       figure. In run r41 the outline script expects 51.9% (4,001 um\
       :sup:`2` of cells and 306.4 of taps over 8,300.7 um\ :sup:`2`), and
       the floorplan counts 51.0% (4,001.2 and 218.0 over 8,273.7). The
       script takes 10 row ends (6 memory columns) and one tap per 25 um
       in each of the 658 rows, 10,508 taps, while the tap step placed
       7,475. It puts one tap per 50 um in each row, offset by 25 um from
       row to row, a tap every 25 um only in the rows at the edge of a
       row area, and a tap at each end of each row segment. The copies
       stand only from y = 44.976 to 140.544 and no row lies west of the
       cache column, so a row has 1 to 6 segments, not 6. The free area is
       also taken over a core 177.84 um high, while the 658 rows cover
       177.66 um, which is 26.9 um\ :sup:`2` less.
     - The outline script now places the memory columns as the macro step
       will, counts the taps by the tap step's rule and takes the core as
       the rows cover it (commit ``6de2b52``).
     - Closed. At 16 bytes the estimate gives 51.97% and the floorplan
       measures 52.05% (run l2, which also keeps the pin lane of
       ``runs/l2-pin-lane.rst``).
   * - C3
     - medium
     - The top's spine column misses in the same way. In run r41 the
       outline expects 53.9% (6,839 um\ :sup:`2` of cells and 102.1 of taps
       over 12,879 um\ :sup:`2`), and the floorplan counts 53.7% (6,859.1
       and 65.1 over 12,894.5). The script takes 5 taps in each of the
       700 rows (3,500), and about 2,230 are placed in the column. It takes the
       partitions' 1 um keepouts over the column's full 189 um, 378 um\
       :sup:`2`, but the partitions stand on the 10 um south channel, so
       their keepouts reach only from y = 9.032 to the core's top, 362.1
       um\ :sup:`2`. The floorplan also holds 20.1 um\ :sup:`2` more cell
       area than the script counted, and where it comes from was not
       traced.
     - The spine column's outline counts the taps where the tap step places
       them, the channel rows included, and clips the keepouts as the
       floorplan count does (commit ``780949a``).
     - Closed. The spine column measures 54.09% at the floorplan (run t1).
   * - C4
     - medium
     - The 0.2-point tolerance cannot be held by rounding the partition's
       width up to four sites (0.216 um). At 16 bytes one step is 0.216 x
       177.66 = 38.4 um\ :sup:`2` of about 7,000 um\ :sup:`2` free (the
       144.072 um die of the width sweep), which is 0.28 points at 52%, so
       the start lands anywhere from 51.72% to 52.0%. Any netlist whose exact width lies more than 0.15 um below a
       step starts under 51.8%. In run r41 the exact width 150.886 um was
       rounded to 150.984 um, 0.11 points down.
     - The width now steps by one site and takes the width nearest the
       target (commit ``6de2b52``).
     - Closed. Runs l2 and t1 start at 52.05% and 54.09%, within 0.2
       points, which ``scripts/targets.tcl`` now checks.
   * - C5
     - medium
     - Two of the waits that the change means to shorten for D4 are fixed.
       The locked bench requires every LAT register to read 0x0B0B, that
       is 11 cycles from ``op_q`` to the spine's result register, and one
       operation every two cycles is what the partition memories are
       booked for. At 16 bytes a repeated 64-byte packet matches from its lookup
       only as [p-15, p+16], so for an anchor below byte 47 a forward step
       follows, whose pointer is known only from the lookup's result, so one more round trip of 11
       cycles and a slot follows in any design. In ``test=short`` the
       64 descriptors cover the first round's 41 packets and 23 of the
       next, so stalls start in round 1, and 119 stall cycles over rounds
       1 to 7 mean that the repeat's descriptor is held about 17 cycles
       too long in every round.
     - The 11 cycles and the slot stay. The forward step now follows the
       backward step in the next slot, and a lone hit is launched as it is
       written (commits ``10219d8`` and ``0ad59f3``, row D4).
     - Closed. ``test=short`` passes at 16 bytes in the sign-off's bench,
       1.000 one-beat packets a cycle (``runs/d4-descriptors.rst``).
   * - C6
     - medium
     - Recovery C's rebuilt end is long. The path runs from ``tag_q`` in
       egress at the north edge through the +1 of ``following_tag`` and a
       64-to-1 selection of the 13-bit ends (832 flops, each tag bit
       driving 416 selection inputs at the first level) to two
       subtractions, 13 and 16 bits, into ``next_end``. Run vX met it by
       0 ps before any wire or fan-out buffer. Moving the subtractions
       behind the read register, as the audit proposes, puts them in
       series before ``token_last`` (a 16-bit add of ``pos_q`` and the
       length, then a 16-bit equality) and ``queue_pop``, and with D that
       path ends in the match queue's read index, count and ``full``,
       which feeds the resolver.
     - The ends are still rebuilt, but the test for the previous 8 KB is
       made for every descriptor beside the read, so no compare follows
       the 64-to-1 selection (commit ``4a4c04b``).
     - Closed by run t1. Routed and extracted, the rebuilt ends of the head
       and next descriptors keep +128.2 ps and +124.7 ps at SS. The
       latest new path is D's, from the staging ring's closed flag into
       the match queue's head, at +19.7 ps.

The review found these cases of the change sound.

- At 16 bytes the RTL follows every other width rule of the specification.
  A lookup waits for byte p+16, a forward step for byte e+32, a close marker
  falls due at 2,064 bytes, a lookup counts only with both counts at 16,
  and an early backward chain starts 16 positions after the window start.
  Only the horizon differs (D5), and 1984 at every width is on the safe
  side of the RTL's 2016.
- C's 13 bits hold at the ring bound. Ingress holds ``in_ready`` low above
  4,088 bytes of ring use, no end that egress reads lies more than a word
  behind its own position, and the rebuild is exact up to 8,191 positions
  behind the newest end.
- D gives egress exactly the specification's 8-entry queue. No wait of
  egress depends on the resolver pushing another entry, so a full queue
  cannot deadlock.
- E selects the right start after a reset. The current tag and the list of
  starts are cleared together, and an anchor comes within 6 cycles of its
  beat, so its packet is among the last eight started since the reset.
- F's leaving word is the byte 32 positions back for every beat, because
  every beat takes one 8-byte word of the stream and the other holding
  register is overwritten only by the row after the current one. The hash
  and the holding registers both start at zero after a reset and see the
  same beats, so the roll stays exact. Note that the audit's reason, a
  residue exact after 32 bytes from any start, does not hold for a roll
  that takes the leaving bytes out, where an error e stays as e times
  x\ :sup:`64` per beat. When the hash steps past the matchable region,
  the winnowing's valid must stay gated by the region, because a beat
  beyond it carries offset bits 0 and would enter the winnowing as beat 0
  of its packet.
- F's path runs from the holding registers beside the staging memories
  (from y = 52.8 um up) through a 2-to-1 and a 4-to-1 word selection and
  about seven XOR levels into the hash at the south edge. That is about 12
  logic levels and 50 to 100 um of wire, well inside 1 ns.
- G's echo equals the sidecar offset for every operation, because every
  partition echoes the offset of the operation it answers, in the cycle
  the spine expects.
- With every strap landed, method B closes if no landing drops more than
  2.72% on VDD and 2.67% on VSS. Run r41's worst landings were 1.958% and
  2.506% with 13 straps landed and up to 1.0 mA a stack, and three times
  the landings lower the stack currents. The mirrored placements change
  nothing, because the M6 straps run east to west and MY keeps their
  heights, as r41's landing rows show. The partition fed at every landing
  was not computed.
- The die areas stay under the locked ceilings. At 16 bytes the partition
  is 144.072 x 180 um (25,933 um\ :sup:`2` against 27,200), and four such
  partitions with r41's spine column give a die of about 688 x 191.16 um
  against 137,000 um\ :sup:`2`.

Review of the change to release 1.3
===================================

Release 1.3 changes the resolver and the anchor queue to fix D7 and D8
(rules S, C, Q and H of run m2, in the specification's sections Issue,
Resolution and Resolution time). Before the change was committed, it was
reviewed from the requirements, the specification and a one-page statement
of the change, by working concrete cases through the changed RTL in the
sign-off's simulator with directed traffic of the review's own, and by
reading it. Seeds 61 to 100 of every bench test passed on the changed RTL,
480 of 480. Not checked in the review: the flag rising and falling around
its level, the flag together with a launched forward step, a directed write
of ``CTRL.match_enable`` from 1 to 0, widths other than 16, netlists and
scan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - id
     - severity
     - failing case
     - fix
     - state
   * - E1
     - high
     - A stored 2048-byte packet is repeated with ``CTRL.match_enable`` at 0
       until byte 1800, then 1, and 100 one-beat packets follow. The
       repeat's first hit comes at byte 2014, and its backward chain of 45
       steps runs after the packet's end. All 64 descriptors are in use at
       cycle 1352, and ``in_ready`` stays low for 163 edges with
       ``out_ready`` high, the same on release 1.2. The ring peaks at 2,552
       bytes, so H does not act. The interface promised a beat every cycle.
       It did not say whether 64-byte packets can run the descriptors out.
     - No resolution time protects the descriptors: in-order egress also
       holds one for each egress beat of the packet ahead, so 256 literal
       beats alone exhaust them. The interface, section Ingress, now states
       the limit, R + B one-beat packets behind a packet done R cycles after
       its last beat that leaves in B beats. More descriptors or egress out
       of order would change the tag width or the bus formats. It also
       states that packets of 57 bytes or more cannot run them out, since
       each beat holds 8 bytes of the ring and the ring holds at most 3,920
       bytes, so at most 63 descriptors are in use. For packets of 49 to 56
       bytes the bound allows all 64.
     - Open, a limit of the architecture. The literal case follows from the
       rules. In a scratch copy of the bench (run k1) a 2,048-byte literal
       packet followed by 150 one-beat packets used all 64 descriptors, and
       ``in_ready`` was low at 219 edges with ``out_ready`` high. The last
       case of ``test=short`` repeats a stored packet of 1,280 to 2,048
       bytes ten times with two bytes changed in each, back to back, sends
       150 64-byte packets behind the repeats with ``out_ready`` high, and
       fails if ``in_ready`` falls. In run k1 it passed at seeds 1 to 60
       with up to 49 descriptors in use and the ring at up to 3,552 bytes,
       and it failed with the descriptors cut to 40 in a scratch copy of
       the RTL.
   * - E2
     - medium
     - The first bound of H (67 cycles against a 576-byte margin) left out
       the flag's register, a hit that waits for a commit, the end of a
       chain and a push cycle, which left 2 cycles to spare. It also said
       that the head packet is always closed when the flag rises, but
       finished packets draining at 8 bytes a cycle let an open head see
       it. Directed traffic with four copies of a packet at shifts 0, 5, 13
       and 27 held the ring at up to 3,728 bytes for 171 cycles.
     - Level at 3,328 bytes (768 below the size), falling at 3,072, and
       the bound written with every term: 74 cycles, 592 bytes, 3,920 at
       most. The specification states that an open head is hurried from its
       start and that the flag can stay up under literal traffic.
     - Fixed in the commit of the change. Covered by ``make bench-seeds``
       and the bench's directed bound case.
   * - E3
     - medium
     - Same traffic at shift 0: the first hit lands in partition 1 and its
       forward chain runs to 2042. Later hits from partition 0 each open a
       candidate with chains both ways inside L = [0, 2042], since the
       records are kept a partition and partition 0 has none yet, and L
       stops short of the region end. The ring reaches 3,600 bytes and H
       cuts the next repeats (tag 5 keeps [117, 2047], tag 6 [655, 2047]).
     - Proposed: on a tie in back + fwd, prefer the open candidate's
       partition over the lowest index. Not made, because the tie rule is
       the best-of-four's and the model cannot follow a rule that depends
       on when a hit is written.
     - Open, compression only.
   * - E4
     - medium
     - The RTL commits a candidate that starts inside an L reaching the
       final region's end without a forward chain, so its record keeps the
       unextended end. The reference model extended it, and a later hit of
       that alignment between the two ends would be dropped by the model
       but would close the open candidate in the RTL.
     - The model gets the same rule (``Resolver.forward_due``). Records cut
       by a skipped step or by H still differ, because the model has no
       timing.
     - Fixed. ``make refmodel`` and ``make cases-check`` pass.
   * - E5
     - low
     - The anchor queue's header still said eight entries.
     - Corrected.
     - Fixed.

