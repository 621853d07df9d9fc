================================================
r2: resolver lag, and the spine column's outline
================================================

Run r2 placed both levels again after two changes found by the bench and by
the target scripts.

The bench's ``short`` run sends a repeated 64-byte packet followed by forty
one-beat packets, eight times. With 32 packet tags ingress stalled 160 of 544
cycles, and with 64 tags still 89 of 473, because the matched packet's end
marker came 45 to 100 cycles after its close and the one-beat packets behind it
used up the descriptors. A probe on the resolver showed 26 cycles spent on
the matched packet after it popped the hit: the backward chain only started
then, and the commit went through three stages. The resolver now starts a lone
hit's backward chain as soon as the hit is written and skips the trim stage
when the packet has no earlier match. The run then takes 384 beats in 384
cycles, with at most 42 descriptors in use, and all eleven bench runs pass.

The spine column started at 55.3% against the specification's 54%, because
its outline was divided by the die height and left the taps out. With both
counted the column is 88.1 um wide and starts at 53.7%.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - ``short`` run, stalled cycles
     - 89 of 473 (64 tags, before the resolver change)
     - 0 of 384
   * - Spine column at the floorplan
     - 55.4%
     - 53.7%
   * - re_match WNS at placement
     - +54.5 ps
     - +73.3 ps
   * - re_encoder WNS at placement
     - +32.9 ps
     - +37.2 ps
   * - re_encoder standard cells
     - 39,146
     - 40,061

Not run: clock trees, routing and the full sign-off.
