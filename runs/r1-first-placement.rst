==============================================
r1: both levels placed from the committed RTL
==============================================

Run r1 took commit ``20eaa6c`` from a clean export through synthesis,
floorplan, scan swap, global placement with scan stitching, setup repair and
detailed placement of the partition, then its abstract (LEF and Liberty), then
the same stages for the top with the partition placed four times. It took
about three minutes on 8 threads.

Both levels met setup at placement with ideal clocks::

    re_match    die 150.984 x 180.000 um   standard cells 24674, taps 7337, macros 14
                standard cell area 4458.5 um2, utilization 53.9%   scan flops 6140
                worst slack max 54.5   tns max 0.0
    re_encoder  die 701.784 x 191.160 um   standard cells 39146, taps 5165, macros 6
                standard cell area 7123.5 um2   scan flops 10978
                worst slack max 32.9   tns max 0.0

The partition's worst path runs from ``u_compare.backward_q`` through the
backward count into ``res_out`` (17 cells). The top's runs from the ingress
beat register through the fingerprint XOR tree into ``u_hash.fingerprint``.

The early sign-off (``signoff run --early``) failed first on the partition's
ports, which had no ``[[timing.port]]`` entry for their own budgets, and on the
top's case analysis lines, which had no reason beside them. With both added it
passed on the placed partition and on the synthesized top. The starting
utilization of the spine column read 55.4% against the specification's 54%,
because the outline script sizes the column without its taps. That stays
open. The partition's read 51.1%.

Not run: clock trees, routing, hold, IR drop and the full sign-off.
