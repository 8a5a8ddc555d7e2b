=============================
Clock tree on floorplan rev 2
=============================

All trials below build the tree on the placed database of trial 8
(runs/floorplan_r2.rst, no regions) and are judged by the project's clock-tree
script (``scripts/clock_tree.tcl``) on placement parasitics at the slow corner,
over all 10,652 sinks of ``clk_core`` (10,634 register clock pins and 18 SRAM
clock pins). The limits are 3.5 ns of insertion delay and 0.6 ns of skew.
Trials V1 to V6 stop after the tree and its legalization; the last row is the
whole tree stage with repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Structure
     - Added cells
     - Insertion (ns)
     - Skew (ns)
   * - stock
     - gate copy for every zone share (351 copies of 122 gates), builder on
       every clock net, ``clkbuf_16`` everywhere
     - 2,196 tree buffers and 317 delay buffers, all ``clkbuf_16``
     - 6.22 at the latest register in the skew report
     - 4.02 (``report_clock_skew``, after repair)
   * - V1
     - copies only for shares of 24 registers or more (41 copies),
       ``-tree_buf clkbuf_8 -balance_levels``
     - -
     - 8.401
     - 3.209
   * - V2
     - no copies, as V1
     - -
     - 8.228
     - 5.615
   * - V3
     - lower tree built by the flow: every register under one leaf buffer
       (at most 16) and every leaf under one driver (a gate or its copy, or a
       driver buffer for ungated registers, at most 8 leaves); the builder
       only on the root nets
     - 355 copies, 15 drivers, 977 leaves
     - 6.908
     - 3.586
   * - V4
     - V3 with a zone tap above every 12 drivers, 6 leaves a driver, shares
       within 250 um and leaves within 80 um
     - 1,185 copies, 165 taps and drivers, 3,522 leaves
     - 5.652
     - 1.932
   * - V5
     - V4 with shares within 300 um, leaves within 150 um, one trunk buffer
       instead of two
     - 1,029 copies, 147 taps and drivers, 2,144 leaves
     - 5.389
     - 1.696
   * - tree stage
     - V5 with the root buffer put back beside the pin after the builder
       moved it, then repair and legalization
     - as V5
     - 5.271
     - 1.850
   * - V6
     - V5, SRAM clock pins hung on the nearest leaf under a driver buffer
       (the first search took clock gates for registers)
     - as V5
     - 5.124
     - 1.214
   * - V7
     - SRAM clock pins taken into the lower tree like registers, by their
       pin positions, so that each sits three stages below a zone tap
     - as V5, with the SRAM pins' own leaves
     - 5.103
     - 1.242

Cause
=====

At the slow corner every clock stage costs 0.31 to 0.51 ns (``clkbuf_16``),
a gate 0.44 to 0.51 ns and a leaf buffer 0.33 to 0.40 ns. The latest register
of V5 sees the pin buffer (1.22 ns with the wire to the tree's centre), four
levels of the builder's H-tree (2.04 ns, the last one driving 14 zone taps and
0.63 pF in 0.90 ns), a zone tap (0.81 ns), a gate copy (0.44 ns) and a leaf
(0.33 ns)::

     1    0.31    0.81    0.70    0.70 ^ clk_core (in)
     1    0.01    0.07    0.52    1.22 ^ clk_core_root_buffer/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.17    0.27    0.41    1.63 ^ clkbuf_0_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.09    0.17    0.42    2.05 ^ clkbuf_1_0_0_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
     2    0.04    0.09    0.31    2.36 ^ clkbuf_2_1_0_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
    14    0.63    0.94    0.90    3.26 ^ clkbuf_3_2_0_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
    11    0.19    0.30    0.81    4.08 ^ clk_core_root_zone_table_0/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.01    0.11    0.44    4.51 ^ g_filter[1]...u_clock_gate.u_cell_16/GCLK (sky130_fd_sc_hd__sdlclkp_4)
     3    0.05    0.16    0.33    4.84 ^ g_filter__1___..._gclk_16_leaf_0/X (sky130_fd_sc_hd__clkbuf_8)

The stock builder pads the shallow branches with delay buffers to the deepest
one (ten ``clkbuf_16`` delay buffers on one V2 path), so its insertion grows
with the deepest gate subtree. Building the two lowest levels in the flow with
the same depth under every driver halves the skew, and the rest comes from the
builder's H-tree, whose branches end with unequal loads (0.09 to 0.63 pF).

In the tree stage, setup repair reached -0.001 ns, hold repair added 565
buffers, and the final legalization then moved cells up to 375 um in the table
street (95.3% full), which opened setup to -7.303 ns (TNS -75.9 ns) at the end
of the stage. Hold ends at -0.048 ns.

Tree stage with repair after each legalization
==============================================

With the tree of V7 and a repair after every legalization (commit 8545005,
placement of trial 8, eight threads, 773 s), the stage ends at 5.290 ns of
insertion and 1.440 ns of skew (project script, placement parasitics). Setup
repair reaches +0.029 ns, the legalization after it opens -8.467 ns, the second
repair brings that to -0.716 ns and the third to -1.153 ns, and the last
legalization leaves -6.568 ns (TNS -143.1 ns). Hold ends at +0.049 ns after
705 hold buffers. The worst paths run through the classifier in the table
street (96.6% of its rows at the end) and the zones beside row N (80 to 90%),
where small cells such as ``o21ai_0`` end up driving wires with 2.2 ns of
slew. The zones are simply too full for legalization to keep a repaired path
in place.

Picture of the tree
===================

``cts_r2.png`` is the tree database of the clean-clone run at 9b07543 (tree
stage 761 s, same figures as above), drawn by
``scripts/clock_tree_picture.tcl`` and ``scripts/layout_picture.py --lines``
as straight lines from each clock driver to its sinks, coloured by depth, over
grey cells. Register sinks are left out. One line (red) joins the pin buffer
at the southwest corner to the builder's H-tree (orange to green, 15 buffers),
whose 8 leaves reach 102 zone taps (blue), and those reach 1,141 drivers (gate
copies and buffers, violet), 2,030 leaves and the 18 SRAM clock pins
(magenta). The blue fans show where the insertion goes: an H-tree leaf to a
zone tap is 461 um on average and up to 1,211 um, across the macros, while a
tap to its driver is 66 um on average.

Drivers without leaf buffers
============================

The trace of V7's latest sink shows where the time goes after the builder's
H-tree: a zone tap (0.82 ns with a 0.95 ns input slew), a gate copy (0.63 ns)
and a leaf buffer (0.39 ns). The trials below take the placed database of the
clean-clone run at 9b07543 (the same placement as trial 8), four threads each,
and stop after the tree and its legalization, as V1 to V7 did.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from V7
     - Insertion (ns)
     - Skew (ns)
   * - A
     - the builder's sink clustering (four sinks, 300 um): not applied, the
       builder still stops at 15 sinks a leaf (``CTS-0032``)
     - 5.103
     - 1.242
   * - B
     - as A, two repeaters on the 1.9 mm wire from the pin buffer to the
       builder's first buffer
     - 5.529
     - 1.242
   * - D
     - every driver drives its registers directly (at most 16 within
       150 um), 12 drivers a tap: 276 taps, H-tree depth 5
     - 4.655
     - 0.991
   * - E
     - as D, 24 drivers a tap: 187 taps and drivers, depth 4
     - 4.594
     - 0.808
   * - F, G
     - as E, a branch buffer under each builder leaf for every 4 or 6 taps
     - 4.779, 4.725
     - 0.907, 0.875
   * - K, L
     - as E, builder leaves with more than 8 or 6 taps copied on the same
       input net
     - 4.707, 4.646
     - 1.096, 0.865
   * - H, I
     - as E, ungated drivers as ``clkbuf_2`` or ``clkbuf_4``
     - 4.594, 4.594
     - 0.856, 0.814
   * - J
     - as E, each ungated driver and each tap resized toward the latest gate
       and tap on placement parasitics
     - 5.526
     - 1.691

Every stage that a trial added cost more than the load that it took off its
parent. Trial J's in-session arrivals did not follow the resizing (a tap's
output arrival fell from 3.90 to 3.71 ns when it went from ``clkbuf_16`` to
``clkbuf_4``), so its choices were wrong and it is not used. The flow now
builds the lower tree of trial E (``flow/clock_gates.tcl``).

The whole tree stage with E's tree and repair on the same placement (eight
threads, 710 s) gives, against the tree stage of the clean-clone run:

.. list-table::
   :header-rows: 1

   * - Figure (placement parasitics)
     - 9b07543
     - E's tree
   * - gate copies, taps and drivers, leaf buffers
     - 1,029, 163, 2,160
     - 1,893, 187, none
   * - insertion and skew at ss (project script)
     - 5.290 and 1.440 ns
     - 4.688 and 0.915 ns
   * - hold buffers
     - 705 (953 endpoints)
     - 282 (437 endpoints)
   * - setup WNS / TNS at the end of the stage
     - -6.568 / -143.1 ns
     - -8.542 / -225.3 ns
   * - hold WNS at the end of the stage
     - +0.049 ns
     - +0.090 ns

The worst setup path at the end is again a classifier path in the table street
(``u_classifier.class_sum[34]`` to ``class_gate[1]``), where ``nand2_1``
cells drive 0.07 pF at 1.15 ns of slew after the last legalization moved
them. That street holds 53,075 um2 of cells in 58,252 um2 of rows, so the
stage's setup result rests on where legalization finds room, as before.

The routed block (runs/route_r2b.rst) took this gain back: 5.726 ns and
1.677 ns on the extracted SPEF against 5.708 and 1.737 ns with leaf buffers,
and the sign-off clock slew check failed on 5,459 register clock pins (672 ps
at tt) against 372 before, since each gate now drives its registers' routed
wire itself.

Still to do
===========

- A trunk built by the flow in place of the builder's H-tree: the drivers'
  zone taps reached from the pin through a placed ``clkbuf_16`` chain with the
  branch delay set per zone, which is the structure that the budget of about
  3.1 ns assumes. At 0.4 to 0.5 ns a stage at the slow corner, a path of
  3.8 mm with a tap and a gate below it comes to about 3.6 ns on placement
  parasitics by our estimate, so it was not built.
- Room in the table street and the north band for the clock cells and hold
  buffers, and a repair after the final legalization.
- SRAM clock pins: in V6 some hung on leaves up to 747 um away, since few
  registers are ungated. From V7 on they join the lower tree by their pin
  positions. The clean-clone run at 9b07543 built that tree with repair
  (runs/route_r2.rst).

After routing
=============

The tree of trial E did not keep its gain through routing. On the extracted
slow SPEF of the clean-clone run at c8134cb it gave 5.726 ns and 1.677 ns,
against 5.708 ns and 1.737 ns with the leaf level, and the sign-off clock slew
limit failed on 5,459 clock pins against 372 (runs/route_r2b.rst). The leaf
level came back in 9382861, and the run at cbc8bf3 reproduced the tree and
figures of 9b07543 (runs/route_r2c.rst).
