=====================================
Legal placement with fanout trees
=====================================

Repair after global placement stalled on the two widest nets, the scan enable
behind its port buffer (``net155``, 11,482 pins) and the synchronized core reset
(1,123 pins), because ``repair_design`` re-estimates a whole net after each
buffer it adds (runs/place.rst). ``flow/fanout.tcl`` now gives every non-clock
net of over 100 pins a buffer tree by location before repair: leaves of at
most 24 loads on ``buf_4``, at most 12 buffers per net above them on ``buf_8``::

    fanout: g_filter\[0\].u_phase_filter.g_lead\[10\].u_slot.rst_n with 1123 pins gets 51 buffers in 2 levels
    fanout: net115 with 680 pins gets 32 buffers in 2 levels
    fanout: net155 with 11482 pins gets 523 buffers in 3 levels

Fourteen nets got trees. ``repair_design`` then finished in 43 s::

    [INFO RSZ-0039] Resized 3766 instances.
    [INFO RSZ-0038] Inserted 4275 buffers in 3660 nets.

The first legal placement (same flow without the setup repair) read
-1.840 ns on ``clk_core``. The worst path reached
``u_classifier.pair_sum[0][16]`` through fourteen ``buf_6`` wire buffers
(3.3 ns), because its flop sits in the northeast corner, next to its loads and
far from its adder. ``repair_timing -setup`` is now run once after repair and
once after the first legalization, which took the design to::

    clk_core setup WNS -0.004 ns, TNS -0.004 ns, 1 failing endpoints (slow corner, ideal clocks)
    hclk     setup WNS -0.017 ns, TNS -0.017 ns, 1 failing endpoints (slow corner, ideal clocks)
    standard cells 650073 um2 over core less macros 1038756 um2: 62.6%

The taps that tapcell had placed in the rows of the S/M gaps (DPL-0004 on 300
of them) are gone, since ``flow/floorplan.tcl`` now cuts those rows at each
column's halo before the taps go in.

The floorplan check (``scripts/check_floorplan.tcl``) first read the chains of
the legal database as broken, since repair puts buffers on the chain links. It
now follows a link through buffers, and passes on both databases.

Density and congestion by region
================================

From ``build/hca/reports/place_regions.rpt``. Density is cell area over row
area, taps included; the last two columns are the gcells that overflow in a
global route with the routing stage's layer adjustments (0.45, 0.35, 0.1, 0.1)
and ten rip-up rounds, and the sum of their overflow::

    region                                   box (um)    row um2   cell um2   cells  density of gcells  overflow
    south_band                         10 11 2340 109     222495     140572   20654    63.2%       313       636
    middle_street                    10 953 2340 1088     299887     217612   22668    72.6%      1238      4224
    north_band                      10 1505 2340 1556     108962      76764   10738    70.4%       494      1637
    west_street_low                   728 109 832 953      83505      55377    6958    66.3%       433      1015
    other                                                      0          0       0     0.0%     16717     26676

"other" is the area over the macros, whose LEF obstructs 97 to 99.5% of met1
to met4. Global routing overflows badly. A separate global route of the same
database with ``-verbose`` gave, by layer::

    met1            152065        183566          120.72%             8 /  2 / 55748
    met2            172464        185135          107.35%             2 /  8 / 41329
    met3            191147        159766           83.58%             7 /  1 / 20727
    met4            118630         60175           50.72%             1 /  5 / 5498
    Total           634306        588642           92.80%            18 / 16 / 123302
    [INFO GRT-0018] Total wirelength: 5571011 um

With the stock adjustment of 0.2 on met1 and met2 and 30 rounds, the
overflow was still 106,376 (6.82 m of wire). The demand is close to the
whole capacity of the channels: 66,800 signal nets have 3.9 m of minimum
spanning tree, and 5,386 nets made by repair buffering long wires hold 1.67 m
of the 3.41 m of half-perimeter wire length. The clock nets before the tree
hold 0.34 m. Units spread over every band and street (the 82 registers of one
phase-filter slot lie from the west channel to the east street), since the
cells fill 62.6% of the only area that they may use.

SRAM pins and clock root
========================

``build/hca/reports/place_sram_summary.rpt`` (placement parasitics, slow corner)::

    u_classifier.u_table2.u_macro                    559.9 um       0.747 ns
    u_ray_buffer.u_sram_a0.u_macro                  1041.0 um       0.470 ns
    u_ray_buffer.u_sram_b1.u_macro                   336.7 um       0.742 ns

Every SRAM input pin meets the SDC's 0.75 ns transition and none meets the
Liberty's 0.04 ns. ``place_clock_root.rpt``::

    root west_street    at (779.9, 530.8) um: trunk 1294 um, farthest sink 2563 um, longest path 3858 um
    root middle_street  at (1175.1, 1020.7) um: trunk 2179 um, farthest sink 2163 um, longest path 4343 um

Not run here: hold (the placement stage repairs setup only), the fast corner.

Routability-driven global placement
===================================

A trial on the same netlist and floorplan (commit 5dd5b6c) with
``-routability_driven`` on the second global placement, the rest of the
placement stage unchanged, came out worse in every respect::

    middle_street                    10 953 2340 1088     299887     237197   24962    79.1%      1388      4846
    other                                                      0          0       0     0.0%     16526     28293
    clk_core setup WNS -4.293 ns, TNS -35.668 ns, 22 failing endpoints (slow corner, ideal clocks)

The placer's own estimate had 72% of its tiles overflowing throughout, so its
cell inflation only moved cells into the middle street. The trial is not in
the flow.
