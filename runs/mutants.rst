===============================
Mutants that survived the bench
===============================

The sign-off draws 30 mutants over all of a level's RTL and 20 more in its
control logic, and runs the twelve bench runs against each. The partition is
tested through the top's bench, with its mutant in all four ``re_match``
instances. In the whole runs r26 and r32 (the same draw) six mutants
survived at the top and seven in the partition. Each was rebuilt in a copy
of the project outside the checkout and run through the sign-off's bench,
and the RTL around it was read. Five can be seen at the ports and now fail a
bench run. The other eight change nothing that the ports show, or nothing
that the specification fixes, and the reasons are given below.

Outcome
=======

.. list-table::
   :header-rows: 1
   :widths: 8 30 16 46

   * - Mutant
     - Change
     - Verdict
     - Test or reason
   * - top 1
     - ``re_fp_window.sv:84``, clock gate enable of ``u_prefix_gate`` becomes
       ``prefix_valid | ~rst``
     - equivalent
     - Extra loads of registers that are read only at the next merge edge,
       see below
   * - top 10
     - ``re_clock_gate.sv:9``, clock inverted at the start gate of table
       entry 5 in ``u_match_east_inner``
     - equivalent at the top
     - The entry loads half a cycle early, which only an operation of tag 5
       in the cycle of tag 5's start beat could see
   * - top 13
     - ``re_winnow.sv:223``, ``last_min_q[4]`` stuck at 0
     - killed
     - ``test=long,seed=4`` (ANCHORS_FOUND), also ``test=partitions``
   * - top 20
     - ``re_match.sv:269``, reset value of ``addressed2`` in
       ``u_match_west_outer`` becomes 1
     - equivalent
     - Reads without a result in the reset and the cycle after it
   * - top 100
     - ``re_staging.sv:100``, ``aged_q`` of staging memory 0 stuck at 0
     - equivalent in function
     - Egress sends a beat a cycle earlier now and then, with the same beats
   * - top 106
     - ``re_op_packets.sv:82``, ``cur_tag`` loads on ``beat_start`` without
       ``beat_valid``
     - killed
     - ``test=stalls,seed=10``, repeat with gaps
   * - partition 6
     - ``re_match_cache.sv:102``, bit 1 of way 2's set inverted for inserts
       and lookups
     - equivalent
     - A fixed permutation of way 2's sets, which the clear empties whole
   * - partition 14
     - ``re_match.sv:336``, ``offset3[5]`` inverted
     - killed by the partition's own bench
     - ``re_match_tb``, ``+seed=2`` (run r37), the offset echo of every
       result; the top's bench cannot see it, since the spine drops those
       bits
   * - partition 20
     - ``re_match_copy.sv:161``, no holding-register bypass for the span's
       second row
     - killed
     - ``test=partitions,seed=12``, repeats that end in a row completed
       behind them
   * - partition 22
     - ``re_match_bounds.sv:122``, bit 10 of the open packet's end offset
       stuck at 0
     - killed
     - ``test=long,seed=4``, three-part repeat
   * - partition 95
     - ``re_match_table.sv:75``, beat counter resets to 2
     - equivalent
     - The partition's stream position only has to agree with itself
   * - partition 101
     - ``re_match.sv:428``, ``read4`` stuck at 1
     - equivalent
     - Extra loads of compare registers after their values were used
   * - partition 108
     - ``re_match_table.sv:111``, every close also writes the end fields of
       entry 33
     - killed
     - ``test=repeat,seed=2``, tag 33 repeats

New tests
=========

Winnowing packets.
   Top 13 keeps bit 4 of the minimum that ended the previous beat at 0, so a
   new minimum in lane 0 that is lower only through that bit is missed. The
   packets that ``send_until_owner`` sends now have new minima at 80 and 88
   (fingerprints 0x50 and 0x4F above the caller's partial tag), and the bench
   counts the anchor that the mutant loses. ANCHORS_FOUND then differs from
   the bench's own count::

     BENCH FAIL cycle 19718: long: ANCHORS_FOUND reads 3008, the bench counted 3035

Noise between beats and a repeat with gaps.
   Top 106 lets ``in_start`` of a cycle without a transfer change the issue
   unit's current packet. Its anchors are then issued before their bytes
   have arrived. The driver now puts noise from a generator of its own on
   ``in_start``, ``in_end``, ``in_bytes`` and ``in_data`` whenever
   ``in_valid`` is low (*Melilite-RE ports and registers*, section Ingress,
   counts only transfers). The stalls run ends with a 1200-byte repeat sent
   with four idle cycles ahead of every beat, whose last anchor lies 30
   bytes before its end::

     BENCH FAIL cycle 13859: repeat with gaps: repeat of a stored 1200-byte packet replaced only 1184 bytes (1 tokens)

Two-beat packet behind the tag repeats.
   Partition 108 lets every close overwrite the length of entry 33. The tag
   repeats of the repeat run were followed by two one-beat packets, but a
   one-beat packet is opened and closed by the same beat and never raises
   the table's close. The second one now has two beats, so its close lands
   while the tag 33 repeat's last operations are in flight::

     BENCH FAIL cycle 12562: tag 33: repeat of 704 bytes (packet 33, stream position 4096) stored in partition 3 at 0 left as 1 tokens for 619 bytes

Three-part repeat.
   Partition 22 cuts the end bound of an open packet by 1024 bytes while 1024
   to 2047 bytes of it have been broadcast, so every lookup issued then
   counts nothing. A two-part repeat was tried first. It failed the mutant
   in one partition, but with the mutant in all four the chains that run
   after the packet's end made up the lost lookups. The long run now sends a
   2000-byte packet whose bytes 1100 to 1299 repeat a third stored packet
   and are bordered by other data, so only their own lookups can match them.
   It must leave as three tokens for all 2000 bytes::

     BENCH FAIL cycle 19484: three-part repeat of 2000 bytes (partitions 3, 0 and 1) left as 2 tokens for 1800 bytes

Repeats whose last row completes behind them.
   Partition 20 reads a span's second row from copy A even while that row
   waits in the holding register, which happens only when the row was
   completed by a packet that came after the operation. The partitions run
   now sends eight short repeats of partition 3 whose last anchor
   (fingerprint 1) is the last byte of a row and which end in lanes 0 to 2
   of the next row. The byte 32 before the anchor is changed in the repeat,
   so the last lookup alone covers the packet's end, and the next packet
   follows after 6 + lane idle cycles. An anchor that would be the third new
   one of its beat is dropped, so such packets are drawn again (the
   package's ``anchor_windows`` gives the window that first selects each
   anchor). Four of the eight rounds fail the mutant::

     BENCH FAIL cycle 49172: repeat of 76 bytes ending in lane 1, its byte 31 changed, left as 1 tokens for 32 bytes (expected the last 44 bytes in one token)

Every new check was seen to fail its rebuilt mutant, both with the mutant
in ``u_match_east_outer`` alone and in all four partitions, and passes on the
design, also from an all-ones start.

Equivalent mutants
==================

For each of these the rebuilt copy was run with a bench that also printed
every ingress and egress transfer and every partition's ``res_out`` with its
cycle (a scratch copy that reaches inside the design, never committed). All
twelve runs gave the same lines as the design except where noted.

Top 1.
   The registers behind ``u_prefix_gate`` are read only by the merge stage,
   whose registers load only when ``merge_valid`` is high. ``merge_valid`` is
   ``prefix_valid`` a cycle later and is cleared by reset, so at every edge
   where the merge stage loads, the prefix registers were loaded at the edge
   before with ``prefix_valid`` high, the same in both designs. The loads in
   idle cycles and the clear that the mutant skips in reset are overwritten
   before the merge stage reads them.

Top 10.
   With ``CLK`` inverted the gate opens at the falling edge, so the start
   fields of entry 5 take the same values (the beat counter and start chunk
   are stable through the cycle) half a cycle early. They are read only into
   the C2 registers, at an edge where a valid operation is in C1, addressed
   by its tag. A difference needs an operation of tag 5 in the very cycle in
   which a start beat opens tag 5. The spine never issues one. An operation
   may name only bytes broadcast in an earlier cycle, so it cannot belong to
   the new packet, and a tag is given out again only after egress has
   released the previous packet of that tag, whose operations have all
   returned by then. Beats and operations reach the partition on the same
   path, so the order holds there too.

Top 20.
   With ``addressed2`` high in reset and in the first cycle after it, the
   copies read a row and then a span is read from the store and copies, and
   ``read4``, ``read5`` load ``pair_data_q`` and the compare's registers. The
   valid flags stay low throughout, so no result, insert or hit follows, and
   reads change no memory. No beat is broadcast for 264 cycles after a
   reset, so no row write meets these reads, and every register they load is
   loaded again by the next operation whose counts are used.

Top 100.
   ``write_busy`` stops egress from reading a staging memory whose row has
   waited a cycle. Egress reads a memory one cycle after a literal beat that
   misses its row buffer, and two such beats in consecutive cycles are never
   in the same memory. Consecutive literal beats are adjacent words, so
   either they lie in the next row, which is in the other memory, or in the
   same row, which misses again only if the stored mark passed the cached
   limit within one cycle, and a row write holds the mark at its row start
   for at least a cycle. A row that waits for an egress read is therefore
   always written in the next cycle, and the mutant only removes a wait of
   egress that was not needed. In the workload run one packet's beats leave
   a cycle earlier (from cycle 4222) and all beats are the same. A scratch
   check in the RTL saw no two consecutive reads of one staging memory and no
   row waiting two cycles in any run, with and without the mutant. The
   specification fixes no cycle for an egress beat, so no test written from
   it can tell the two apart. *Melilite-RE ports and registers*, section
   Requests that meet, says that egress waits a cycle when the holding
   register must be emptied, and with this design that case does not arise.

Partition 6.
   Way 2 uses set s XOR 2 for every insert and every lookup, so its sets are
   consistently permuted. The clear after reset, whose address is not
   inverted, writes all 256 sets of the way with zero, and the permutation
   maps that onto itself. Nothing else addresses the way. The sign-off sets
   aside an address bit inverted at every access, but the clear keeps this
   one from matching that rule.

Partition 14.
   ``offset3`` goes only to the result's offset echo (bits 10:0 of
   ``res_out``), and bit 5 of it is inverted in every result of the
   partition. The spine keeps bits 47:16 of each result and places results
   by their cycle, so the top's ports never show it. It can be seen only at
   the partition's own ports. The printed results differed in every run and
   the top's transfers in none. The partition's own bench,
   ``tb/re_match_tb.sv`` (commit ``225112a``), checks the offset echo of
   every result and kills it.

Partition 95.
   The partition counts beats from its own reset to address the copy rows
   and lanes, to record each packet's start in the table and to form the
   frontier. Rows are written and read with the same count, and the bounds
   use only the difference of the frontier and a packet's start. No bus field
   carries a stream position. A count that starts two beats ahead shifts the
   copy layout by 16 bytes, consistently, and changes no result.

Partition 101.
   ``read4`` enables ``pair_data_q`` and, through ``read5``, the compare's
   equal flags. A result's counts are used only with hit set, and hit
   implies that the span was read (a lookup's way matched, or the
   continuation is addressed to this partition), so ``read4`` is 1 for every
   operation that matters. The extra loads come after the compare has
   registered its values and are loaded again by the next such operation.

Counts
======

The mutants-only passes ran in the checkout at commit ``c3f0752`` (bench
changes ``e750b8c`` and ``c3f0752``) with ``signoff run ... --only
lock,design,bench,coverage,mutants -j 4``, into
``/var/cache/melilite-re/mut/top`` and ``/var/cache/melilite-re/mut/part``.
Both used the default draw, the same as in r26 and r32.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Level, draw
     - r26 and r32
     - ``c3f0752``
     - Survivors now
   * - top, all
     - 26/30
     - 27/30
     - 1, 10, 20
   * - top, control
     - 18/20
     - 19/20
     - 100
   * - partition, all
     - 26/30
     - 28/30
     - 6, 14
   * - partition, control
     - 17/20
     - 18/20
     - 95, 101

The partition then gained a bench of its own, ``tb/re_match_tb.sv``, run
as an ``[[extra_bench]]`` of ``signoff/re_match.toml`` with two seeds. It
drives ``re_match`` alone through a reset for each ``part_id`` with random
lookups and continuations, and checks every result eight cycles after its
operation, and the relays. Run r37 (commit ``225112a``, ``--only
design,mutants -j 8``, the same draw) gave 29/30 and 18/20 in the partition,
with survivors 6, 95 and 101, whose reasons are above. The partition's
whole sign-off with the bench in its configuration (run r38, commit
``b693db3``) gave the same counts and passed. The extra bench does
not count at a release, where the top's bench alone binds (28/30 and
18/20, as the run noted).

With the width-parametric benches (commit ``4b98efd``) and the layouts of
release 1.1, the sign-off of record r41 (commit ``5f98709``) gave 27/30 and
19/20 at the top, survivors 1, 10, 20 and 100, and 29/30 and 18/20 in the
partition. Under the release bars (run r42) the partition gave 28/30 and
18/20, with 14 surviving as well, because the extra bench does not count
there.

In the top's pass, mutant 102 (control), which hung in the last whole run,
now fails the short run and counts as caught as before. The twelve runs take
about 16 s together on the design, the same as before the change, so the
mutants step of ``make ci`` keeps its length. With four cores it took 571 s
at the top and 407 s in the partition.

Release 1.2 at 16 bytes
=======================

The RTL of release 1.2 draws other mutants at the top, since the spine's
recoveries and the resolver's changes rewrote many expressions. In run r43
(commit ``5a23065``) the twelve runs caught 24 of 30 at the top, under the
bar of 26, and 18 of 20 in its control logic; the partition gave 29/30 and
19/20. Run m1 (``runs/m1-seed-sweep.rst``) ran the survivors at other seeds
of the same bench, and commit ``613538b`` adds the two runs that catch two of
them as an extra bench of the top. Run r44 counts them.

.. list-table::
   :header-rows: 1
   :widths: 8 34 16 42

   * - Mutant
     - Change
     - Verdict
     - Test or reason
   * - top 1
     - ``re_fp_window.sv:84``, as top 1 above
     - equivalent
     - as top 1 above
   * - top 4
     - ``re_op_packets.sv:161``, bit 1 of the head packet's start row
       inverted
     - killed by the extra bench
     - ``test=apb_reset,seed=5``, ingress stops
   * - top 8
     - ``re_match_store.sv:211``, bank 4 of ``u_match_east_outer`` never
       read as the fifth chunk
     - survives
     - By reading the RTL only: it shows in a read that starts in bank 0
       off a chunk boundary, in that one partition, and only where the
       fifth chunk's bytes decide a count. No seed from 1 to 40 of any test
       caught it.
   * - top 9
     - ``re_clock_gate.sv:9``, as top 10 above
     - equivalent at the top
     - as top 10 above
   * - top 13
     - ``re_match_bounds.sv:176``, bit 5 of ``anchor_distance_q`` inverted
       in ``u_match_west_inner``
     - killed by the extra bench
     - ``test=partitions,seed=7``, a stale result
   * - top 19
     - ``re_match.sv:269``, as top 20 above
     - equivalent
     - as top 20 above
   * - top 101
     - ``re_staging.sv:106``, as top 100 above
     - equivalent in function
     - as top 100 above
   * - top 106
     - ``re_op_packets.sv:83``, ``cur_tag`` loads without ``beat_valid``
     - survives
     - ``test=stalls,seed=10`` caught it in release 1.1 and does not now.
       Not run at other seeds and not analysed.

Under the release bars the extra bench does not count, so the top stays at
24 of 30 there, and its release run fails on this item alone
(``runs/r45-release-bars.rst``).

Release 1.3
===========

The RTL of release 1.3 changes the resolver, the anchor queue and ingress
(run m2), which redraws some mutants. Commits ``c38a1cd`` to ``1b294d0``,
``c56b31e`` and ``6acffe6`` add checks and directed cases to the existing
tests of the design file, which keep their seeds. Run u3 (``signoff run
... --only lock,design,bench,mutants`` on commit ``6acffe6``) gave 26 of 30
in the draw over all modules and 19 of 20 in the control draw. By the design
file's twelve runs alone, which is what a release counts, that is 25 of 30
and 19 of 20.

.. list-table::
   :header-rows: 1
   :widths: 8 34 16 42

   * - Mutant
     - Change
     - Verdict
     - Test or reason
   * - top 4
     - ``re_op_packets.sv:161``, bit 1 of the head packet's start row
       inverted
     - killed
     - ``test=long,seed=4``: a 2048-byte repeat in four rounds that cover
       both 16-byte phases of its start leaves as one token for 1984 bytes
   * - top 13 (release 1.2)
     - ``re_match_bounds.sv:176``, bit 5 of ``anchor_distance_q``
       inverted in ``u_match_west_inner``
     - killed (not drawn in release 1.3)
     - ``test=partitions,seed=12``: an anchor 32 bytes below the write
       address of partition 1 leaves its repeat as literals
   * - top 106 (release 1.2)
     - ``re_op_packets.sv:83``, ``cur_tag`` loads without ``beat_valid``
     - killed
     - ``test=stalls,seed=10``: a repeat with ``in_start`` high between its
       beats and one anchor
   * - top 8
     - ``re_match_store.sv:211``, bank 4 of ``u_match_east_outer`` never
       read as the fifth chunk
     - survives, no effect at 16 bytes
     - A read off a chunk boundary that starts in bank 0 covers span bytes
       at read offsets o to o + 31 (o from 1 to 15), all in the first three
       chunks. The fifth chunk starts at offset 64 - o, so only the unused
       tail of the 64-byte read is lost. The new bank-0 rounds of
       ``test=partitions`` fail the same change at 32 bytes, in a scratch
       copy.
   * - top 21
     - ``re_op_match_queue.sv:75``, bit 0 of the length in ring entry 3 of
       the match queue inverted
     - killed by the extra bench only
     - ``test=workload,seed=20``. The new case of ``test=stalls`` that fills
       the match queue behind a held egress does not catch it: a scratch
       copy that inverts the bit in every ring entry fails at once, but
       in the case itself only entries 0 to 2 took a match. Why the held
       egress leaves the queue that short was not found then (it is
       answered under Release 1.4).
   * - top 1, 9, 19; control 101
     - as top 1, 10 and 20 and top 100 of the first table
     - equivalent
     - the reasons of the first table still hold

In r46's own run the top's twelve runs thus caught 25 of 30, one short of
the release bar. Under the release bars of run r47 the sign-off set top 19
aside by its rule for reset values and drew another mutant, which the
twelve runs caught, so the top met the bar with 26 of 30
(``runs/r47-release-bars.rst``), with no margin.

Release 1.4
===========

Release 1.4 changes no RTL, and its top netlist is built against the new
partition's timing view. In its first sign-off (run r48, before the cases
below) the command set top 19 aside by its rule and drew another mutant in
the run itself, which the twelve runs caught. The top's survivors are 1, 8
and 9, as before, and 21, which only the extra bench catches: 27 of 30 with
it and 26 of 30 (86.7%) by the twelve runs alone, which is what binds at a
release. The control draw caught 19 of 20 (survivor 101), and the partition
29 of 30 and 19 of 20.

With the cases below, the sign-offs r53 and r55 and the release bars r54
and r56 (commits ``1792a9e`` and ``18bd194``) all give 27 of 30 and 19 of 20 at the top by the twelve
runs alone, with top 19 set aside again, survivors 1, 8 and 9 and control
101. The partition gives 29 of 30 and 19 of 20, survivors 6 and control 95.

The match queue's ring (top 21)
-------------------------------

Top 21 inverts bit 0 of the length in ring entry 3 of the match queue. We
traced ``test=stalls,seed=10`` in a scratch copy that printed every push and
pop of the queue (run q1), which answers why the full-queue case reached
only entries 0 to 2. With ``out_ready`` low, egress still decides beats
until its five output slots are taken (its three pipeline stages, the
output register and the four-entry buffer share one credit count), and each
token beat pops the queue. The first five of the eight tokens therefore
left the queue, the sixth waited in the head register, and only the last
two tokens and the end marker went into the ring. The end markers of
earlier packets had wrapped the write index round to 0, so they took
entries 0 to 2. A token reaches a chosen entry only when 13 entries or more
wait behind a held egress, or when the write index happens to stand there.

The stalls run now ends with sixteen repeats in one packet behind a held
egress. Thirteen tokens take the five output slots, the head and all seven
ring entries wherever the write index stands, and the rest wait. The
stored packets are multiples of 8 bytes long, so the inverted bit makes a
token one byte too long, and it copies a byte that the packet does not
have. A token one byte too short would still be a valid encoding, followed
by one literal byte. The packet arrives with four idle cycles ahead of
each beat, so that the resolver keeps pace. At seeds 1 to 60 the design
left all sixteen tokens in 58 runs, and the other two dropped anchors,
which the case allows. A scratch copy with the mutant failed the stalls
run at every seed from 1 to 60 (21 of them before the new case), and the
design file's run fails with::

  BENCH FAIL cycle 19707: packet 90 after reset, byte 920 of 1808: expected 0x3c, decoded 0x00 from a copy token

The other eleven runs pass with the mutant. In the command's own pass on
commit ``66383f8`` (run u4, ``--only lock,design,bench,mutants``, the
default draw) ``test=stalls,seed=10`` caught 21.

Reads in reset (top 19)
-----------------------

Top 19 holds ``addressed2`` of ``u_match_west_outer`` high through that
partition's reset and the cycle after it, so its copies and store are read
while it is in reset. The reads change no stored byte and no result follows
them (top 20 in the first table). A rule that no memory is enabled while
its partition is in reset would catch it, but we did not write one into the
specification. It would fix no output and no stored content beyond what
section Resets already fixes, and the power of a few reads during a reset
of some tens of cycles is not a requirement. A bench could check it only by
looking at the memories inside the design, which the sign-off's bench may
not do. Top 19 stays a survivor that only the command's set-aside rule
removes. With top 21 caught, the twelve runs catch 26 of the default draw's
30 whatever verdict that proof reaches (run u4: the proof ran out, and 19
counted as a survivor).

Unused store reads at 16 bytes (top 8)
--------------------------------------

Top 8 never reads bank 4 of ``u_match_east_outer`` as a span's fifth
chunk. At 16 bytes a span ends in the first three chunks of the 64-byte
read, yet the store enables the bank of every one of the four or five
chunks, so two bank reads of every span read fetch bytes that nothing uses,
and each also loads the 128 data registers behind that bank. Synthesis keeps
all of it (run s1, on the synthesized partition of record and on scratch
syntheses of the partition). A macro's enable is never removed, and the
data registers and the shifter serve every chunk position because the first
bank moves with the address. The enables' logic is 102 cells (8.0
um\ :sup:`2`), and the term that the mutant removes is 27 of them (2.2
um\ :sup:`2`), so this is a finding of power rather than area. The
sign-off's power does not show it, because the memory's Liberty model
charges every clock edge whether or not the bank is enabled. On a memory
whose accesses cost energy, the two unused reads would be 40 to 50% of the
store's read energy. Reading only the chunks that the width needs is an
RTL change, listed as an open finding.

Another draw (``--seed 2``)
---------------------------

Every count above comes from the command's default draw, which has barely
moved since release 1.1. Run u5 drew again with ``--seed 2`` on commit
``66383f8`` (``--only lock,design,bench,mutants``). It failed both bars:
24 of 30 over all modules (23 by the twelve runs) and 13 of 20 in control
logic, with 13 survivors. Each was rebuilt by hand in a scratch copy of the
RTL, confirmed to pass the twelve runs, and traced. Where a port shows the
change in a way that the specification fixes, a directed case now fails
it. Each new case was seen to fail its mutant at every seed of its test
that was tried, and passes on the design at seeds 1 to 60.

.. list-table::
   :header-rows: 1
   :widths: 8 34 16 42

   * - Mutant
     - Change
     - Verdict
     - Test or reason
   * - 1
     - ``re_staging.sv:224``, the closed flag of tag 46 never cleared by
       the tag's next start
     - killed
     - ``test=lap``: a 9,000-byte packet on tag 46, whose first 2,048
       bytes repeat a stored packet. Egress takes the old packet's end, so
       it waits at the tail that is still arriving, the ring fills and
       ingress stops for good (``the staging ring holds 3936 bytes, more
       than 3920``). Short packets are closed before egress reaches them.
   * - 3
     - ``re_match_cache.sv:79``, the cache's refresh write enabled on every
       equal tag in ``u_match_west_inner``
     - killed
     - ``test=partitions``: a lookup of a packet that partition 1 does not
       own rewrites set 0 with the new packet's address when the equal tag
       is in way 1, and a later repeat finds the entry stale and names
       another partition. A single-anchor packet is repeated by the next two
       owners and the tie must go to the original. The first version of the
       case (six rounds) was written against a scratch copy that enabled the
       write for every way, and the command's mutant, which enables way 1
       alone, survived it (run u6). Four more rounds in set 0 now put
       partition 1's original in each of its ways in turn
   * - 5
     - ``re_counters.sv:102``, read limit 20 becomes 28
     - equivalent
     - Only register indexes 20 to 27 read differently, and the APB decode
       never produces them (counters 0 to 15, LAT 16 to 19, CLEAR 30)
   * - 11
     - ``re_match_table.sv:149``, start bit 11 of tag 43 stuck at 1 in
       ``u_match_west_outer``
     - killed
     - ``test=partitions``: a tag-43 packet that starts below stream
       position 16 KB looks 16 KB older to partition 0, which returns no
       counts. Packet 43 repeats packet 40 of partition 0 soon after a
       reset and must leave as one token
   * - 16
     - ``re_op_packets.sv:143``, the 2,048-byte region flag of tag 41 never
       set
     - killed
     - ``test=lap``: once a later packet has started, the region of a
       2,048-byte packet on tag 41 comes out as 0 and its last forward step
       is dropped. A 2,048-byte repeat with one-beat packets behind it must
       leave as one 2,048-byte token (the same change on every tag was
       already caught by ``test=long``)
   * - 23
     - ``re_sram_256x128.sv:11``, row bit 5 of store bank 1 stuck at 1 in
       ``u_match_west_outer``
     - killed
     - ``test=partitions``: store bytes 4 KB apart alias in partition 0.
       One packet in each partition is stored below 4 KB, one-byte runs
       then carry every partition past 8 KB, and each repeat must leave as
       one token
   * - 92
     - ``re_op_packets.sv:127``, the start of tag 23 reloaded at every
       packet start
     - killed
     - ``test=lap``: a 2,040-byte repeat on tag 23 with sixteen one-beat
       packets behind it gets too small a region and loses its last forward
       step
   * - 94
     - ``re_match_copy.sv:96``, copy B written in the first cycle of a slot
       in ``u_match_west_inner``
     - equivalent at 16 bytes
     - Copy B holds the same bytes. Only the pair read of copy B in that
       cycle returns the wrong row, and it is a span's third row, which is
       never compared at 16 bytes. At 32 bytes the existing partitions case
       fails the same change (scratch copy)
   * - 95
     - ``re_resolve.sv:298``, ``held_valid`` stuck at 1
     - equivalent in function
     - At 16 bytes every hit has a full backward count, so the held
       registers always hold the newest hit and the mutant launches the
       right one, only later. The chain rules give the same candidate, and
       only the workload run's pushes moved in time
   * - 96
     - ``re_resolve.sv:376``, ``outstanding == 1`` inverted in
       ``probe_result``
     - killed
     - ``test=long``: with a hit launched together with its forward step,
       the first backward result is taken as the forward one. Four 64-byte
       repeats whose hits are launched behind the close markers of forty
       one-beat packets must leave as one token each
   * - 98
     - ``re_egress.sv:208``, a token waits until its packet has closed
     - killed
     - ``test=lap``: the 9,000-byte packet of mutant 1 holds its first
       token until its end, and the ring fills
   * - 110
     - ``re_resolve.sv:414``, ``probe_pos`` never loaded at a launch
     - killed
     - ``test=long``: the launched forward step reads from a stale
       position, its count comes back short and no forward chain follows,
       so the same 64-byte repeats lose their tail
   * - 111
     - ``re_resolve.sv:287``, the early chain's start flag held at 0
     - equivalent in function
     - The early chain never starts, and the hit gets its normal backward
       chain when it opens a candidate, with the same result later. The
       specification lets that chain start early and fixes no time for it.
       In two runs the later chains took the ring past the hurry level
       (3,429 bytes against 3,338), within the 3,920-byte bound

The failing lines at the design file's seeds:

.. code-block:: text

   1:   BENCH FAIL cycle 22396: the staging ring holds 3936 bytes, more than 3920
   3:   BENCH FAIL cycle 73330: second repeat of partition 1: repeat of 85 bytes (packet 103, stream position 47848) stored in partition 1 at 11280 left as 1 tokens for 85 bytes, the first naming partition 2 at 12224 (expected one token for 85 bytes)
   11:  BENCH FAIL cycle 59565: tag 43 from partition 0: repeat of 384 bytes (packet 43, stream position 1104) stored in partition 0 at 320 left as 0 tokens for 0 bytes, the first naming partition -1 at -1 (expected one token for 384 bytes)
   16:  BENCH FAIL cycle 20927: repeat on tag 41, anchors 46 to 2030: repeat of 2048 bytes (packet 105, ...) left as 1 tokens for 2047 bytes ... (expected one token for 2048 bytes)
   23:  BENCH FAIL cycle 69869: repeat of partition 0 after 8 KB of stores: repeat of 1010 bytes (packet 64, stream position 39032) stored in partition 0 at 704 left as 7 tokens for 752 bytes, the first naming partition 0 at 704 (expected one token for 1010 bytes)
   92:  BENCH FAIL cycle 20329: repeat on tag 23, anchors 62 to 2014: repeat of 2040 bytes (packet 87, ...) left as 1 tokens for 2031 bytes ... (expected one token for 2040 bytes)
   96:  BENCH FAIL cycle 27236: launched 64-byte repeat, anchor at byte 37: repeat of 64 bytes (packet 241, stream position 21280) stored in partition 3 at 20832 left as 1 tokens for 42 bytes, the first naming partition 3 at 20854 (expected one token for 64 bytes)
   98:  BENCH FAIL cycle 22140: the staging ring holds 3936 bytes, more than 3920
   110: BENCH FAIL cycle 27212: launched 64-byte repeat, anchor at byte 37: repeat of 64 bytes (packet 241, stream position 21280) stored in partition 3 at 20832 left as 1 tokens for 54 bytes, the first naming partition 3 at 20832 (expected one token for 64 bytes)

Three of the cases aim at the one tag or partition that the mutant hit
(tags 23, 41 and 46), because the draw changed one instance of a loop. The
same change at another tag would need the case at that tag. Mutants 96 and
110 failed the new long case at 58 and 57 of 60 seeds. Commits ``972860f``,
``4509501``, ``3939aef`` and ``1792a9e`` add the cases. The twelve runs take 9.4 s
together.

The counts of the second draw (run records ``u5-second-draw.rst``), by
the twelve runs alone and, in parentheses, with the extra bench:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Run, commit
     - all modules
     - control logic
     - survivors
   * - u5, ``66383f8``
     - 23/30 (24/30)
     - 13/20
     - 1, 3, 5, 11, 16, 23; control 92, 94 to 96, 98, 110, 111
   * - u6, ``3939aef``
     - 27/30 (28/30)
     - 17/20
     - 3, 5; control 94, 95, 111
   * - u7, ``1792a9e``
     - 28/30 (29/30)
     - 17/20
     - 5; control 94, 95, 111

The partition's second draw
---------------------------

Run u8 drew the partition's mutants with ``--seed 2`` on commit
``1e0783f`` (``signoff run signoff/re_match.toml --only
lock,design,bench,mutants``). Each mutant goes into all four partitions,
and the top's bench runs against it. It failed the bar over all modules,
23 of 30 by the twelve runs (24 with the extra benches) against 85%, and
met the control bar at 14 of 20. Eight of the twelve survivors sit in the
packet table and each hits one entry, which the bench never used in the
way that shows it. Commit ``18bd194`` adds two cases at the end of
``test=repeat``. One walks a copy through every one of the 64 tags, half
of the copies cut by the next start beat, with a packet behind each copy
whose bytes also follow the original in the store, so a bound past the
copy's end decodes too long and one short of it leaves a shorter token.
The other chains a repeat back over about 1,350 bytes on seven tags while
63 one-beat packets take every other tag. Each was confirmed on the
command's own mutated build.

.. list-table::
   :header-rows: 1
   :widths: 8 34 16 42

   * - Mutant
     - Change
     - Verdict
     - Test or reason
   * - 13, 15, 16, 98, 103
     - ``re_match_table.sv``, the entry of tag 59, 43, 47, 59 or 55 never
       recorded as ended
     - killed
     - The partition bounds that packet by the stream position, and an
       operation issued after the next start counts bytes past its end.
       The tag walk fails (``packet 315 after reset decodes to more than
       its 144 bytes`` for 13)
   * - 18
     - ``re_match_table.sv:71``, bit 9 of the length recorded when a start
       beat cuts an open packet inverted
     - killed
     - A cut packet under 512 bytes gets a bound 512 bytes past its end
       (``packet 195 after reset decodes to more than its 160 bytes``)
   * - 101
     - ``re_match_table.sv:111``, tag 49's entry closed by every other
       packet's close and never by its own
     - killed
     - The tag walk's repeat on tag 49 leaves a shorter token
   * - 105
     - ``re_match_table.sv:70``, the open packet's entry closed on every
       beat
     - equivalent
     - It is marked ended with the length so far, which is the bound that
       the design uses for an open packet anyway
   * - 109
     - ``re_match_table.sv:110``, entry 46 reopened at every beat once
       tag 45 has started
     - killed
     - A chain on tag 46 still running after 63 more packets have started
       reads a wrong start and stops early (``chain behind 63 packets, tag
       46``). The case covers seven of the 64 tags
   * - 5
     - ``re_match_compare.sv:144``, bit 3 of the mask's low bound cleared
       for byte 16
     - equivalent at the top
     - A lookup's forward count can rise from 0 to 1, which the spine drops
       below the 32-byte minimum, and continuations never count that byte.
       The partition's own result shows it
   * - 27
     - ``re_match_bounds.sv:110``, the saturation of the oldest offset
       never taken
     - equivalent
     - An issued operation never sees a packet start more than about 265
       beats back, against the 512 that the branch needs
   * - 96
     - ``re_match_store.sv:125``, the write queue's tail loaded at every
       push
     - equivalent
     - The extra loads are overwritten before the tail is read, and the
       queue never overflows (at most two chunks in 720 runs)

Counts of the partition's second draw, by the twelve runs alone:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Run, commit
     - all modules
     - control logic
     - survivors
   * - u8, ``1e0783f``
     - 23/30, FAIL
     - 14/20
     - 5, 13, 15, 16, 18, 27; control 96, 98, 101, 103, 105, 109
   * - u9, ``18bd194``
     - 27/30
     - 18/20
     - 5, 27; control 96, 105

Not done
========

* The partition's own bench (``tb/re_match_tb.sv``) still sends no packet
  start beats, so a lookup's
  pointer is checked only against earlier results of the same tag, hit and
  stale only as one of the two, and the counts only in their ranges. It
  leaves the stale bit of a continuation unchecked, which the specification
  does not define, and starts operations only after the 256-cycle cache
  clear. It does not count at a release, where partition 14 survives.
* Top 100 could be told apart only by a check of egress cycles, which the
  specification does not give, so none was written.
* The reasons for top 10 and top 20 rest on the spine's behaviour as the
  specification describes it (tags reused only after release, no beat for
  264 cycles after reset), not on the partition alone.
* The row-completion rounds depend on when the last lookup is issued, which
  the bench cannot see. With seed 12 four of eight rounds fail the mutant.
  Another seed or a change ahead of them in the partitions run may shift
  this, and the mutant would then survive again without any failure.
* Only the default draw and ``--seed 2`` were run at each level. Run u5 shows that another draw can find weak
  spots that the default one does not, so the counts above are those of
  two draws, not a bound on what the bench misses.
* The new cases of the lap run aim at tags 23, 41 and 46, and the
  partitions cases at the instance that each mutant hit. They were not
  repeated at other tags or instances.
* Mutants 95 and 111 of the second draw and top 100 change only when
  things happen, which the specification does not fix, and top 19 and
  mutant 94 change nothing at the ports at 16 bytes.
