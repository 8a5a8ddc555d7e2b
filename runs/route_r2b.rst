===================================================
Sign-off run with the two-stage lower clock tree
===================================================

This run rebuilds both revisions with the lower clock tree of trial E
(runs/clock_r2.rst: every driver drives its registers directly, 24 drivers a
zone tap) and the ECO's repair round, to see what the tree does to routing,
timing and the clock checks after extraction. Placement is the same as in the
run of runs/route_r2.rst.

How it ran
==========

The first attempt, a clean clone of 450de72, stopped at once::

    make: *** No rule to make target 'build/hca/final.def', needed by 'build/hca_eco/stamps/eco.md5'.  Stop.

The ECO's stamp had gained the base DEF in the previous session, whose run
already had the file. The Makefile now has an empty rule for it on
``final.odb`` (c8134cb). ``make -j2 signoff`` then ran in a clean clone of
c8134cb (eight threads, twelve for the base's detailed routing, six for the
ECO). The ECO's repair round (35e13b5) was pulled into the clone during the
base's routing, before the ECO's stamp was made; no other file changed.
The CI run of 35e13b5 ran beside the detailed router for 22 minutes.

Stage times: synthesis 116 s, global placement 81 s, placement 562 s, tree
828 s, routing 6,425 s, finish 10 s, ECO 1,326 s.

Base revision
=============

Placement reproduced the earlier run exactly (setup -0.285 ns with ideal
clocks, 63.1% of the core less macros). The tree stage gave the same figures
as the trial in runs/clock_r2.rst (setup -8.542 ns, hold +0.090 ns on
placement parasitics). Global routing then overflowed more than before::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            134865        210439          156.04%            15 /  2 / 96429
    met2            166673        204548          122.72%             2 / 16 / 67305
    met3            184137        180087           97.80%            16 /  2 / 38177
    met4            117593         76818           65.33%             1 /  9 / 16011
    Total           603268        671892          111.38%            34 / 29 / 217922

Demand rose by 29,395 gcell edges, most of it on met2. The tree has 864 more
gate copies than before, and each copy's enable and test-enable inputs are
signal nets that now reach more places; we did not measure the share of each
net class.

.. list-table::
   :header-rows: 1

   * - Figure
     - 9b07543 (runs/route_r2.rst)
     - c8134cb
   * - global-route overflow after the tree
     - 197,516
     - 217,922
   * - router violations after the first pass
     - 1,809,535
     - 2,093,053
   * - wire (met1 / met2 / met3 / met4, m)
     - 1.59 / 1.48 / 1.10 / 0.43
     - 1.62 / 1.61 / 1.12 / 0.45
   * - timing on global routes, setup / hold (ns)
     - -11.85 / -0.04
     - -14.17 / -0.06
   * - sign-off routing markers (21 of 25 items fail)
     - 47,579
     - 53,094
   * - LVS shorts, wires touching SRAM inner metal
     - 1,933 and 486,907
     - 1,744 and 539,098
   * - antenna nets
     - 933
     - 953
   * - setup at ss, func (extracted)
     - -19.331 ns, 707 endpoints
     - -19.624 ns, 740 endpoints
   * - setup at tt
     - -3.022 ns
     - -3.461 ns, 14 endpoints
   * - hold at ss / tt / ff
     - -0.572 / -0.435 / -0.293 ns
     - -0.038 / -0.128 / -0.095 ns (4, 16 and 21 endpoints)
   * - port skew (clk_core, ss)
     - 0.648 ns
     - 0.543 ns, 1 of 311 port registers over 0.5 ns
   * - clock slew at tt (limit 150 ps)
     - 331 ps on 372 of 11,319 pins
     - 672 ps on 5,459 of 11,319 pins
   * - slew and capacitance at ss
     - 6,104 and 122 pins
     - 7,044 and 140 pins
   * - DRC (24 of 27 items fail in both runs)
     - 211,932 results in 23 rules
     - 235,144 results in the 12 rules listed (m1.7 103,330, m1.2 62,499,
       m2.2 34,497, m2.7 26,086)
   * - static IR drop, VDD and VSS
     - 0.44% and 0.40%
     - 0.38% and 0.35%
   * - power on the workload (estimate)
     - 150.6 mW
     - 143.4 mW
   * - insertion and skew at ss, project script on the extracted SPEF
     - 5.708 and 1.737 ns
     - 5.726 and 1.677 ns

The worst setup path is again ``u_classifier.class_sum[35]`` to
``class_gate[0]`` in the table street. Hold moved from -0.572 ns to -0.038 ns
at ss because the tree's skew fell, and no hold repair ran after routing.

The clock slew check got much worse. Every gate (``sdlclkp_4``, the largest
clock gate in the library) now drives its registers without a leaf buffer, so
its output sees the leaf's whole load. The worst pin, at 672 ps,
is a register of ``g_filter[0].u_phase_filter.g_lead[4].u_slot``, whose gate
drives eight registers on one net. The leaf level cannot simply go, so a tree
that meets the 150 ps limit needs ``clkbuf_8`` or larger leaves under the
gates, and its insertion must be found in the upper tree instead.

The tree's gain on placement parasitics (4.688 ns and 0.915 ns against 5.290
and 1.440 ns) did not survive routing: on the extracted slow SPEF the latest
sink is the same register as the worst clock slew, at 5.726 ns, and the skew
is 1.677 ns. The gates' nets carry the routed detours of the overflowing
block directly into the register clock pins, where a leaf buffer used to
restore the edge. The trial was judged at the tree stage, which does not see
this.

The sign-off verdict was ``SIGNOFF OPEN hca (not signed off): 21 passed;
open: routing, antenna, drc, lvs, slack, clocks, electrical``, so every miss
matched a pending row. The hca sign-off took about 6,400 s, most of it in the
DRC check again. The project's checks: the scan flush passes through eight
chains (11,311 flops), the four-state reset passes, utilization passes
(46.14% starting, 69.29% final, 70.90% with taps), and each fault case fails
as it must. The clock-tree script fails with the figures above.

ECO revision
============

The ECO with its repair round on this base added 118 cells (30 gates, two
buffers of its own rules and 86 repair buffers), removed ``_73423_`` and
moved two cells to make room, 121 changes against 200. Those two were the
clock gate copy ``u_zphi_bwd.u_integral_gate.u_cell_3`` and a tap cell, so the
sign-off of ``hca_eco`` failed ``frozen``::

    FAIL  frozen       7 of 9 items passed, 574 s
        fail placement: 1 changes: u_zphi_bwd.u_integral_gate.u_cell_3 (was 1873.58 620.16 MY, is 1865.76 614.72 R0)
        fail clock_tree: 1 changes: u_zphi_bwd.u_integral_gate.u_cell_3 ...

The script now leaves tap cells, clock gates and every cell that drives a
clock net in place (5a1706a). Run again on the same base (four threads, about
28 minutes), it moves ``fanout_net155_0_423`` by 1.4 um and
``u_zphi_bwd.a_tail[8]`` by 50.5 um instead, which signoff/hca_eco.toml now
lists under ``except``. ``signoff run signoff/hca_eco.toml --only frozen`` on
that result passes 9 of 9, and ``scripts/eco_cells.tcl`` counts 121 of 200.
The whole sign-off of that result was not run.

Figures of the ``hca_eco`` sign-off in this run (the script before 5a1706a):
routing 21 of 25 items fail with 53,646 markers, LVS 1,711 shorts and 539,115
wires touching SRAM inner metal, 953 antenna nets, setup -19.623 ns at ss
(744 endpoints), hold -0.038 ns at ss, port skew 0.545 ns, clock slew 672 ps
at tt on 5,473 pins, slew over on 7,066 pins at ss and capacitance on 141.
The worst slew, 5.204 ns, is at ``wire6177/A``, a buffer of the repair round.
Bench 16 of 16, gate-level bench 24 of 24, equivalence, RTL match, crossings,
parasitics, grid, IR drop and power pass.
DRC: 24 of 27 items fail with 235,261 results in the 12 rules listed (m1.7
103,347, m1.2 62,525, m2.2 34,542). The verdict was ``SIGNOFF FAIL hca_eco
(not signed off): 21 passed; failed: frozen; open: routing, antenna, drc,
lvs, slack, clocks, electrical``. On the ECO database the cell count passes
(121 of 200) and fails its fault case as it must, and the scan flush passes
through all eight chains and the four-state reset passes. The clock-tree script gives the base's 5.726 ns and 1.677 ns.

Pictures
========

``cts_r2_drivers.png`` is this run's tree database, drawn as in
runs/clock_r2.rst: the pin buffer (red), the builder's H-tree, its leaves'
lines to the zone taps (blue) and the taps' lines to the gates and driver
buffers (violet), registers left out. ``final_r2b.png`` is the placed and
filled base revision.
