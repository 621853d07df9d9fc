======================================
What the 16-byte extension width costs
======================================

Release 1.2 builds the design at an extension width of 16 bytes, the size of
the requirements (run w1). Run c1 measures what that width costs at the ports
against 32 bytes, with the sign-off command's top bench in its own simulator
(Verilator). Each build ran
``signoff run -j 2 signoff/re_encoder.toml --only design,bench`` with an
output folder of its own, and every build passed 16 of 16 items.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - build
     - commit
     - width and cases
   * - 16, release 1.2
     - ``fca48a3``
     - as committed, 16 bytes, case files generated at 16
   * - 32, release 1.2
     - ``fca48a3``
     - a scratch checkout with ``"RE_EXT_BYTES": 32`` in both design files
       and the cases regenerated with
       ``python3 model/make_cases.py --ext-bytes 32 --directory tests/cases``,
       not committed
   * - 32, release 1.1
     - ``5f98709``
     - a scratch checkout, where the RTL falls back to 32 and the committed
       cases are at 32

Results
=======

The rates and latencies are the bench's FIGURE lines. The shares come from
the counters that ``test=workload,seed=1`` prints at the end of its workload
part (the ``workload`` note line), which is 238 packets of 166,504 bytes with
9,489 anchors found at every width.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - 16, ``fca48a3``
     - 32, ``5f98709``
     - 32, ``fca48a3``
   * - ingress bytes a cycle (``workload``)
     - 8.000
     - 8.000
     - 8.000
   * - greatest anchor-to-result latency, cycles
     - 11
     - 11
     - 11
   * - latency spread, cycles
     - 0
     - 0
     - 0
   * - one-beat packets a cycle (``short``)
     - 1.000
     - 1.000
     - 1.000
   * - bytes replaced by tokens (``workload``)
     - 74,716, 44.9%
     - 74,925, 45.0%
     - 79,056, 47.5%
   * - anchors dropped of anchors found (``workload``)
     - 2,704, 28.5%
     - 1,519, 16.0%
     - 1,518, 16.0%

The latency and its spread are the same in all twelve runs of each build.
Some further counters of the workload part:

.. code-block:: text

   16, fca48a3:  ANCHORS_ISSUED=6785 HITS=2514 CONTINUATIONS=3329 MATCHES=160 OPS_SKIPPED=223 HITS_LOST=859
   32, 5f98709:  ANCHORS_ISSUED=7970 HITS=3297 CONTINUATIONS=1820 MATCHES=163 OPS_SKIPPED=257 HITS_LOST=1399
   32, fca48a3:  ANCHORS_ISSUED=7971 HITS=3305 CONTINUATIONS=1903 MATCHES=155 OPS_SKIPPED=170 HITS_LOST=1358

Why the figures differ
======================

The port rates and the latency do not move. Ingress keeps 8 bytes a cycle,
every result comes 11 cycles after its operation, and after the fixes of
design review rows D4 and D6 the ``short`` run takes a one-beat packet every
cycle at 16 as at 32.

What the width costs is issue slots. A lookup at 16 compares 32 bytes
instead of 64, and a continuation step covers 32 bytes instead of 64, so a
run of repeated bytes needs about twice the steps. In the workload the
continuation steps rose from 1,903 to 3,329 on the same commit, and with one
operation a slot the lookups lost those slots. The 8-entry anchor queue then
overflows more often, so 1,186 more anchors are dropped, which is the whole
rise from 16.0% to 28.5%. The drops by the limit of two a beat do not depend
on the width. Fewer lookups also give fewer hits, and fewer of them are
lost at the hit FIFO.

The share replaced falls less than the drops rise, from 47.5% to 44.9% on
the same commit, because a repeat is found from any of its anchors and
chains cover the rest. A lookup at 16 also counts only with both counts full
(16 and 16), so a short repeat is found from fewer of its anchors. In the
``short`` run the 64-byte repeats gave 12 tokens for 768 bytes at 16 against
22 tokens for 1,284 bytes at 32, because only anchors at byte 47 or below
match at 16.

At 32, release 1.2 replaces 47.5% of the workload's bytes against 45.0% in
release 1.1. The resolver changes of rows D4 and D6 and the changed timing
of the area recoveries lie between the two, and we did not separate them.
The horizon is 1984 positions at 32 in both. Against release 1.1, the design
at 16 replaces about the same share (44.9% against 45.0%).

Not run
=======

The gate-level runs, coverage and mutants were not run at either width, and
no layout was built at 32 on the current commit. The figures hold for the
bench's traffic only. The greatest fill of the staging ring and the
descriptors in use were not measured in these runs.
