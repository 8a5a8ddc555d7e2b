===========================================
Floorplan revision 3: the 4.28 mm2 outline
===========================================

Revision 3 implements the block on trial 13c's outline (die 2,533.68 x
1,689.12 um, streets 207 um) and lists the die-area miss, since the frozen
outline's channels cannot carry the netlist (runs/floorplan_r2.rst, trial 12).
The budget at the placement stage's global route is zero overflow. The trials
below ran on the frozen RTL (35b119d) with the synthesized netlist of trial
13c, in scratch folders, four threads each unless said otherwise, and stop at
the placement stage. Overflow is the sum over the placement report's zones
(ten rip-up rounds), and "within capacity" is the routing stage's settings in
``scripts/wire_demand.tcl`` (five rounds).

Where trial 13c overflowed
==========================

We first counted the nets that global routing takes through gcells without
capacity on trial 13c's placed database (748 nets). Most of the overflow lies
over the middle column's macros (9,101 of 13,242 in the macros' gcells, then
1,334 to 1,574 in each of the ray-buffer street, the table street and the
north band) and is horizontal. About 340 of those nets hold a repair buffer,
and many are two-pin nets straight across a macro, for example::

    net1098   _64440_ xor2_1 at (1208, 629) ray   ->  wire1107 buf_6 at (1208, 1062) table

repair_design buffers a long wire along its straight line, over the macro,
and legalization puts each buffer in the row nearest to it, which is on the
far side of the macro from part of its net. Global routing searches for a
detour only near a net's box, so such a net, with no street inside its box,
is routed across the macro at any effort. Fifty rounds of rip-up on trial 14c
confirmed it: overflow rose to 14,372 and the wire to 5.66 m (against 14,226
and 4.5 m with five rounds), and CUGR on trial 14e ended at 79,904 with the
overflow growing in each of its stages.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow (macros)
     - Within capacity, usage
     - Nets needing a detour
     - Setup WNS (ns)
   * - 13c
     - reference, bands 77, 129, 94, 118 um
     - 13,242 (9,101)
     - 16,467, 47.7%
     - not counted
     - 0.005
   * - 14a
     - routability-driven second global placement
     - 11,431 (7,867)
     - 14,161, 49.0%
     - 268
     - 0.021
   * - 14b
     - bands 56, 129, 122, 111 um
     - 11,196 (6,923)
     - 14,051, 47.6%
     - 199
     - 0.002
   * - 14c
     - cells over a macro moved to the macro edge where their nets run
       shortest (``move_off_macros``)
     - 10,108 (6,690)
     - 14,226, 48.1%
     - 324
     - -0.024
   * - 14d
     - 14c and bridges (``bridge_crossings``)
     - 11,930 (7,559)
     - 16,826, 50.1%
     - 32
     - -0.646
   * - 14e
     - 14d, bands of 14b
     - 10,176 (6,020)
     - 13,513, 49.7%
     - 14
     - -0.711
   * - 14f
     - 14d, routability-driven
     - 10,244 (6,488)
     - 13,923, 51.1%
     - 38
     - -0.714
   * - 14g
     - 14d, bands 49, 129, 108, 132 um
     - 8,058 (4,878)
     - 10,870, 48.6%
     - 13
     - -1.001
   * - 14h
     - 14d, 8 um halo around the macros
     - 8,685 (5,518)
     - 11,556, 50.9%
     - 51
     - -0.601
   * - 14i
     - 14g, partial placement blockages (25%) over the middle column's
       table street and north band
     - legalization failed
     - -
     - -
     - -
   * - 14j
     - 14g, cells whose nets join two bands pulled into the streets
     - 11,345 (6,726)
     - 15,695, 50.0%
     - 17
     - -1.314
   * - 14k
     - 14g, setup repaired after the last bridges, eight threads
     - 8,061 (4,854)
     - 10,987, 48.5%
     - 21
     - 0.001

Bridges do what they are for. The nets whose box spans a macro row with no
street in it fell from between 199 and 324 (14a to 14c) to between 13 and 51
(14d to 14j), and the overflow of the shortest routes against the real
capacity from between 15,278 and 22,225 to between 2,529 and 3,653.
Yet global routing within capacity still overflows 10,870 to 16,826 gcell
edges, now on 376 to 749 nets that join a street to a band at the corner of
a macro. So the rest is congestion in the bands, not nets without a detour.
The bands are 30 to 46% full of cells, and the half-perimeter of the nets in
each band, counted in 100 um bins, reaches 258 nets in the ray-buffer street
(about 378 horizontal tracks), 182 in the table street (277) and 252 in the
north band (347), before Steiner trees, the pins of the streets' cells and
local wiring.

Trial 14g's placed layout shows two hot spots. One is the north band above
the middle column's east half (x 1,250 to 1,700 um): its 3,089 cells are the
host-side register file and the configuration copies (544 connections to
``u_config.cfg`` and 222 to ``u_regs``), whose outputs fan out to every unit.
The other is the table street's west end in the middle column, where 478
connections go to the phase filter's first iteration.

Not kept:

- Partial placement blockages (14i). The global placer honours them, but the
  detailed placer treats them as hard, and ``check_placement`` fails on the
  taps under them (DPL-0033, 2,200 cells not in rows).
- Pulling cells into the streets (14j), since it lengthened the band nets that
  it meant to shorten.
- Routability-driven placement (14a, 14f), whose gain was within the scatter
  between trials.

Trial 14g's band heights and the two steps of 14d (moving cells off the macros
and bridging nets that would cross one) go into the flow. Placement repairs
setup once more after the last bridges, since 14d to 14j ended with 8 to 25
failing endpoints behind a bridge (for example ``u_kdp`` slot control to
``u_config.access_dropped_q``, -1.00 ns through ``bridge_placed_82``).

Trial 14k
=========

Trial 14k is the flow as committed with this record, run with eight threads
on the netlist of trial 13c (the same RTL and synthesis settings). Placement
moved 58 cells off the macros after global placement and 848 after repair, and
added 360, 111 and 45 bridges in its three rounds. ``scripts/wire_demand.tcl``::

    wire_demand: half-perimeter of signal nets 1.687 m in x and 1.024 m in y, clock nets 0.156 m, clock-gate enable nets 0.006 m
    wire_demand: 21 signal nets need a detour around a macro, 0.004 m in all
    Total        636961786        456232            0.07%             2 / 12 / 2901
    wire_demand: shortest routes above
    Total          1044677        506687           48.50%            11 / 11 / 10987
    wire_demand: 554 nets in 8036 gcell passages without capacity, 29 of them on an SRAM pin

The shortest routes take 456,232 of the 1,044,677 tracks that routing may use
(43.7%). The placement report's zones, with placed area 0.614 mm2 of cells
and taps (37.7% of the core less macros) and setup met at the slow corner
with ideal clocks (WNS 0.001 ns for clk_core, 1.744 ns for hclk)::

    zone                                     box (um)    row um2   cell um2   cells  density of gcells  overflow
    south                               10 11 2524 60     117681      29072    5008    24.7%         2         2
    ray                               10 477 2524 605     304808     135282   17025    44.4%       304       382
    street_m1                        721 605 928 1022      84308      41167    3890    48.8%        27        41
    table                           10 1022 2524 1130     256204     117038   12646    45.7%       701      1007
    street_n2                     1611 1130 1818 1546      84308      38757    4627    46.0%        37        56
    north                               10 1546 2524 1678     323120     105100   14542    32.5%      1040      1650
    macro                                                      0          0       0     0.0%      4167      4854

``place_t14k.png`` shows the placed cells and the overflowing gcells in red.

Keep-outs over the two hot spots
================================

Trials 14l to 14q put placement keep-outs over the hot spots of trial 14g, on
the flow of trial 14k, two threads each (14l and 14m four threads).

.. list-table::
   :header-rows: 1

   * - Trial
     - Keep-outs (um)
     - Overflow (macros)
     - Setup WNS (ns)
   * - 14l, 14m
     - north band x 1,300 to 1,611 (and table street x 928 to 1,150), placement
       blockages only
     - legalization failed (DPL-0033): the taps stood in rows under the
       blockages
     - -
   * - 14n
     - north band x 1,300 to 1,611, rows cut under it before the taps
     - 5,795 (3,101)
     - -0.018
   * - 14o
     - 14n and table street x 928 to 1,150
     - 4,148 (2,022)
     - 0.017
   * - 14p
     - north band x 1,150 to 1,611, table street x 928 to 1,150 and 1,400 to
       1,611
     - 5,308 (2,520)
     - 0.003
   * - 14q
     - north band x 1,150 to 1,611, the whole table street over the middle
       column
     - 11,658 (7,586)
     - -0.230

Keeping the register file and the phase filter's cluster out of the middle
column halves the overflow (14o), but the clusters then form again beside the
keep-outs (14o's picture shows the table street's east end of the middle
column and the north band next to ``street_n2``), and wider keep-outs push the
logic so far that the overflow grows again (14p, 14q). Trial 14o's keep-outs go
into ``flow/floorplan.tcl``, drawn from the macro grid (the north band over the
east 45.5% of the middle column, the table street over its west 32.5%).

Trial 14r
=========

Trial 14r is the flow with the keep-outs, as committed with this section, run
once with three threads and once with eight (the same figures) on trial 13c's
netlist. Placement ends at setup WNS 0.017 ns (clk_core) and 2.423 ns (hclk)
at the slow corner with ideal clocks, 0.617 mm2 of cells, and no zone above
49.6%::

    zone                                     box (um)    row um2   cell um2   cells  density of gcells  overflow
    ray                               10 477 2524 605     304808     137147   17439    45.0%       369       470
    table                           10 1022 2524 1130     233807     108724   11032    46.5%       559       861
    street_n2                     1611 1130 1818 1546      84300      41834    4470    49.6%        78       122
    north                               10 1546 2524 1678     283346     104265   14738    36.8%       492       617
    macro                                                      0          0       0     0.0%      1559      1760

The placement report's global route (ten rounds) overflows 3,880 gcell edges,
1,760 of them over the macros, against 8,061 for trial 14k.
``scripts/wire_demand.tcl`` (five rounds) gives 7,402 at 49.3% usage, and the
shortest routes take 471,468 of the 1,049,934 tracks (44.9%)::

    wire_demand: half-perimeter of signal nets 1.751 m in x and 1.054 m in y, clock nets 0.157 m, clock-gate enable nets 0.006 m
    wire_demand: 32 signal nets need a detour around a macro, 0.003 m in all
    Total        636966496        471468            0.07%             2 / 14 / 3326
    Total          1049934        517432           49.28%             7 / 10 / 7402
    wire_demand: 487 nets in 5339 gcell passages without capacity, 41 of them on an SRAM pin

``place_t14r.png`` shows the placed cells, the keep-outs and the overflowing
gcells.

Routing on trial 14k's tree
===========================

The routing stage of commit e7d853e was started on trial 14k's tree-stage
database (runs/clock_r3.rst) with twelve threads. Global routing ended at
26,165 overflowing gcell edges (met1 14,322, met2 7,417, met3 3,803, met4 623)
after 974 s. ``repair_antennas -iterations 5 -ratio_margin 30`` found 1,663
violations, inserted 4,941 diodes and was still rerouting 16,961 nets after 38
minutes, when we stopped the run: with that much overflow the repair's
incremental global routes take most of the session, and detailed routing from
those guides would not have been clean. Routing waits for a placement and tree
without overflow.

What is open
============

Zero overflow at the placement stage's global route is not met. With the
keep-outs and bridges of trial 14r and the routing layer settings of 33c4637
(runs/route_r3.rst), the clean run of 1e307ed overflows 564 gcell edges at
placement (ray-buffer street 199, table street 184, north band 126, over the
macros 46), against 3,880 for trial 14r with the earlier settings; about 230
of them are vertical edges in the gcell rows that hold a macro row's edge,
which global routing counts as blocked. After the tree the routing stage
overflows 1,271 (runs/route_r3.rst).
