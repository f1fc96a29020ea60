c3: fitted RC in the flow, routing rules for the capacitance fit, and predictive stage margins
==============================================================================================

Run s5 is run s4's flow (commit b088881) built again from an empty folder on a new machine and signed off:
SIGNOFF PASS with every figure equal to s4's (setup +0.245 ns, hold +0.067 ns, 40,920 cells). Its
extraction is the one that the layer values below are fitted to.

Layer R and C for each corner
-----------------------------

Sign-off extracts with one nominal rule set and takes the slow and fast corners as 1.12 and 0.88 times its
capacitance, with the resistance unchanged. We fitted the layer values on the 11,434 signal nets over
100 um of run s5 at each corner, the vias on the same nets, and the single values that placement uses
(``set_wire_rc``) as the layers weighted by the routed wire on each. The technology set-up writes them from
``flow/platform/fitted_rc.tsv`` for both corners that the flow times.

.. list-table::
   :header-rows: 1

   * - Layer (share of signal wire)
     - Platform R (ohm/um)
     - Fitted R
     - Platform C (fF/um)
     - Fitted C, slow
     - Fitted C, fast
   * - Metal2 (8.2%)
     - 2.535
     - 0.440
     - 0.169
     - 0.151
     - 0.119
   * - Metal3 (25.0%)
     - 1.543
     - 0.442
     - 0.183
     - 0.194
     - 0.152
   * - Metal4 (24.1%)
     - 0.631
     - 0.441
     - 0.166
     - 0.186
     - 0.146
   * - Metal5 (42.7%)
     - 0.684
     - 0.440
     - 0.086
     - 0.163
     - 0.128
   * - signal wire (placement)
     - 2.073
     - 0.441
     - 0.173
     - 0.175
     - 0.138
   * - vias (ohm a cut)
     - 2
     - 20.1
     -
     -
     -

The platform's Metal5 capacitance is half the extracted, on the layer that carries the most signal wire,
and its vias a tenth of the kit's. With the fitted values at placement, the tree and global routing and no
stage margin (run b1), sign-off setup slack came out at +0.842 ns against +0.245 ns on run s5, because
repair now sees the long Metal5 nets as sign-off does.

Capacitance within 10%
----------------------

The per-layer constants cannot follow the coupling between neighbours. On run s5 a net's extracted
capacitance per micron spreads from 0.115 to 0.210 fF/um (5th to 95th percentile), and the error of the
best per-layer fit is the same for short and long nets and does not follow the via count:

.. list-table::
   :header-rows: 1

   * - Net length (um)
     - Nets
     - Within 10%
     - 5th to 95th percentile of the error
   * - 100 to 150
     - 3,463
     - 43.3%
     - -22.4% to +35.9%
   * - 150 to 250
     - 3,120
     - 44.1%
     - -23.1% to +37.6%
   * - 250 to 500
     - 2,780
     - 42.2%
     - -25.2% to +36.1%
   * - 500 to 1,000
     - 1,537
     - 36.4%
     - -25.4% to +36.5%
   * - over 1,000
     - 534
     - 41.8%
     - -26.3% to +32.1%

Two attempts acted on that cause with routing rules, each judged at global and detailed routing on a copy
of run s5's build:

- t3, double spacing on long nets. Every signal net that global routing found over 100 um (18,213 nets) got a
  rule of twice the spacing on Metal2 to Metal5, and global routing ran again. It dropped the rule on over
  1,000 nets to relieve congestion, and detailed routing had 402,170 violations after its first pass against
  3,330 without the rule. We stopped it after 19 minutes. At 56% final utilization the block has no room for
  that many wide-spaced nets.
- t4, capacity held back on Metal4 and Metal5. Global routing used 55% of their tracks instead of 85%
  (adjustment 0.45 for 0.15), so that long wires there meet fewer neighbours. It routed clean (0 violations,
  flow setup +0.807 ns), and the best per-layer fit on its extraction put 45.6% of nets within 10% (45.4%
  with the run s5 values), against 42.3% on run s5. The spread per micron stayed at 0.116 to 0.206 fF/um.

Neither comes near 95%, so neither was kept. With c1 (platform values) and c2 (fitted constants) these are
four attempts, and the target stays open in the pending list with its best figure.

Stage margins
-------------

For the 500 worst setup endpoints at sign-off (func, slow corner), the slack each stage saw less the slack
sign-off found, and the least margin that leaves 95% of them within 0.15 ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run s5, platform RC
     - Run s5, fitted RC (estimate only)
     - Run b1, fitted RC in the flow
   * - placement: 95th percentile, margin needed
     - +1.067, 0.92
     - +1.090, 0.94
     - +0.349, 0.20
   * - after the tree
     - +0.694, 0.55
     - +0.760, 0.61
     - +0.140, 0.00
   * - global route
     - +0.691, 0.55
     - +0.014, -0.13
     - +0.025, -0.12

On run s5's layout the fitted values remove the global routes' optimism, while placement and the tree keep
theirs, because those endpoints were repaired against the platform's low Metal5 capacitance and their long
nets still read short in the placement estimate. Built with the fitted values (run b1), repair sees those nets
as sign-off does and every stage's optimism falls. The first margins were derived on run b1, each 0.05 ns
above what was needed and none below zero: 0.25 ns at placement, 0.05 ns after the tree and 0.00 ns on the
global routes, and setup repair at each stage aims at its margin. Judged on run s6 they held on the global
routes but not at placement or after the tree, because the output-stage fences came after b1. Derived again
on run s6 (0.60, 0.53 and 0.00 ns), they held on runs s7 and s9 (record s6 to s9).
