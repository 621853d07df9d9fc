=================================================
m1: the top bench at other seeds, at 16 bytes
=================================================

Run r43, the first sign-off of record at 16 bytes, failed the top on its
mutants alone: the twelve runs of ``designs/re_encoder.json`` caught 24 of the
30 mutants drawn over all modules, against the bar of 26
(``runs/r44-signoff-of-record.rst``). The design check takes at most twelve
runs, and the bench and its twelve runs are fixed. Run m1 ran the same bench
at other seeds, first to find runs that catch the survivors, and then on the
unchanged RTL, to see whether the design passes traffic that the twelve do
not draw.

How it ran
==========

Every run used the binaries that the sign-off command had built for
``signoff run signoff/re_encoder.toml --only lock,design,bench,coverage,mutants``
on commit ``5a23065`` at 16 bytes, in the simulator that the command uses. A
run is one test of the bench (``+test=NAME``) at one ``+seed``, and it passed
when it printed ``BENCH PASS`` and no failure.

- Survivors: the command's mutated build, with ``+signoff_mutant=N``, for the
  six survivors of the draw over all modules. Seeds 1 to 14 of each of the
  twelve tests ran on all six, and seeds 15 to 40 on the four that none had
  caught.
- Unchanged RTL: the same build with no mutant on, seeds 1 to 60 of each of
  the twelve tests, 720 runs. Each failure was run again on the command's own
  bench build of the RTL, with the same result.
- At 32 bytes: a scratch checkout with ``RE_EXT_BYTES`` at 32 in both design
  files and the cases written by the generator at 32, through
  ``signoff run ... --only design,bench`` with the failing runs as its runs.

Survivors
=========

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - mutant
     - change
     - caught by
   * - 4
     - ``re_op_packets.sv:161``, bit 1 of the head packet's start row
       inverted
     - ``test=workload,seed=11`` and ``test=apb_reset,seed=5``: in_ready falls
       although out_ready is high
   * - 13
     - ``re_match_bounds.sv:176``, bit 5 of ``anchor_distance_q`` inverted in
       ``u_match_west_inner``'s test of a usable anchor
     - ``test=partitions,seed=7``: a stale result
   * - 1, 8, 9, 19
     - see ``runs/mutants.rst``
     - none at seeds 1 to 40

Commit ``613538b`` adds ``test=apb_reset,seed=5`` and
``test=partitions,seed=7`` as an extra bench of the top's configuration. In
the sign-off's own run of the check (``--only design,bench,coverage,mutants``
on that configuration) the top catches 26 of 30 and 18 of 20. Under the
release bars an extra bench does not count, and the twelve runs catch 24.

Unchanged RTL
=============

Three of the 720 runs fail. Every other run passes.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - run
     - failure
     - at 32 bytes
   * - ``test=workload,seed=20``
     - cycle 20069: in_ready low although out_ready has been high since the
       last core reset
     - passes
   * - ``test=workload,seed=47``
     - cycle 17436: the same
     - passes
   * - ``test=long,seed=22``
     - cycle 19091: a three-part repeat of 2000 bytes (partitions 3, 0 and 1)
       left as 2 tokens for 1800 bytes
     - passes

The first was followed part of the way, in a copy of the RTL with
printouts, not committed. At cycle 20069 the staging ring holds 4,088 bytes
and three packets are in flight, so ingress must stop. The resolver is still
on the head packet, tag 3, of about 1,460 bytes, whose content it found in
two partitions. From cycle 19773 to 19931 it ran two candidates one after
the other, each with a backward chain (7 and 10 steps) and a forward chain to
the packet's end (18 and 17 steps of 32 bytes), and each step took an issue
slot. From 19931 to the stall it issued no step and pushed no match, waiting
for the rest of the packet's results and its close marker from the hit FIFO.
Why those came so late was not traced. By reading ``re_issue``, a step
takes the issue slot before a lookup, so no lookup went out while the
chains ran, and anchors waited in the eight-entry anchor queue or were
dropped. At 32 bytes a step covers 64 bytes, a chain takes half the steps,
and the same traffic passes. Rule D6 of ``doc/design_review.rst``
spares a candidate its forward chain only once the packet has closed and L
reaches its end. The second failure
of ``test=workload`` was not traced. The failure of ``test=long`` was not
traced either: the run drops 480 of its 3,083 anchors at the anchor queue,
and a 200-byte third part can lose all of its anchors, but that was not
shown. The three are rows D7 and D8 of the design review, and open.

The project's width bench (``tb/bench_width.py`` with ``--run``), which runs
the project's simulator, passes all three runs at 16 bytes. Its random stream for a seed was
not compared with the sign-off's simulator, so that says nothing about the
failures.

Not run
=======

The control draw's survivors (101 and 106) were not run at other seeds. No
run above seed 60 of the unchanged RTL, no gate-level run, and no fix.
