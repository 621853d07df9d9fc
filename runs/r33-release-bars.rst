============================
r33: the release bars on r32
============================

Run r33 applied the sign-off command's release bars (``signoff run
--release``) to both levels, in the checkout of run r32 (commit
``92a44e4``) and on its layouts, one level after the other, each with its
own output folder. The release bars fail every open item.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Time
   * - re_match
     - SIGNOFF PASS
     - 29 passed, the record compared with ``runs/signoff.csv``
     - 35 minutes
   * - re_encoder
     - SIGNOFF FAIL
     - 29 passed, drc failed
     - 48 minutes

The top fails on its only pending row, the tool fault of rule M4.W.3::

    FAIL  drc          3 of 4 items passed, 2784 s
            fail rule/M4.W.3: 12821 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... [open: tool: ...]
    SIGNOFF FAIL re_encoder (not signed off): 29 passed; failed: drc;
            not applicable: frozen, antenna, rebuilt, faults

The markers are the 12,821 of runs r26, r31 and r32, all over the memories
inside the partitions, which the command leaves undrawn at the top. Its
stand-in, ``make nested-drc``, passed on r32. So the partition passes the
release bars, and the top cannot until the command draws those memories.
