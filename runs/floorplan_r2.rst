==========================================
Floorplan revision 2: placement by region
==========================================

The second full run showed that the placer spread every unit over the whole
channel network and that the ray buffer's buses crossed rows S and M. We turned
the macros to the data flow (half A in MX and half B in R0, facing one
ray-buffer street; the tables in MX with port 0 to the north band), fixed the
outline at the frozen figures, and placed the logic by region. All runs below
are on the frozen RTL (35b119d) in the project's own build folder, eight
threads, and stop at the placement stage unless said otherwise.

Regions in the placer
=====================

The first two trials showed how the global placer of this OpenROAD treats a
region: as its bounding box, with nothing fixed inside it.

- Regions of several boxes (the forward pass in the south band, both streets
  beside row S and part of the ray-buffer street): the placer used each
  region's bounding box, and 14,875 of the forward pass's 21,980 cells lay
  outside its boxes, most of them in the input stage's part of the south band.
- One rectangle per unit, spanning the macro rows between its bands: the log
  shows each region with no fixed instance inside it::

      [INFO GPL-0014] Region name: forward.
      [INFO GPL-0015] Region area:                1215101.261 um^2
      [INFO GPL-0017] Fixed instances area:            0.000 um^2

  and a density map in 100 um bins showed 40 to 55% of cell area over the
  macros of row S.

So every region is now a macro-free rectangle: the four horizontal channels and
the six street segments beside the macro rows. A unit that needs more room than
one rectangle takes several, and its cells are shared out among them.

Sharing a unit among regions
============================

.. list-table::
   :header-rows: 1

   * - Trial
     - Share-out
     - Transition limit
     - Placed WNS after repair (ns)
     - Result
   * - 3
     - by pipeline position (hops from the upstream and downstream units)
     - 1.5 ns
     - -7.580
     - DPL-0016 on a repair buffer
   * - 4
     - nearest region to each cell in a first global placement without
       regions, nearest cells first, to 60% of each region
     - 0.75 ns
     - -0.744
     - DPL-0017 in the table street (67.8% after global placement)
   * - 5
     - as 4, forward pass before the ray buffer, forward pass capped at 78%
       of the ray-buffer street, 61.5%
     - 0.75 ns
     - -1.041
     - DPL-0016 on a buffer that joined a distant region
   * - 6
     - as 5, new cells join the nearest region of their net
     - 0.75 ns
     - -2.703
     - DPL-0017 on a port buffer; setup repair took 1,511 s

Cutting a unit by pipeline position cut through its logic cones, and the
cones' nets then crossed 400 to 700 um between regions. The first global
placement already keeps connected logic together, so cutting by its positions
crosses far fewer nets (trial 4). The 1.5 ns limit of trial 3 was taken back
with the share-out; the two changes were not tried apart.

The slack of trials 4 to 6 moved by 2 ns between runs that differ only in how
a few thousand cells were shared out. The worst endpoints were
``u_ray_buffer.admit`` (trials 4 and 5) and ``u_zphi_fwd.span_piat[0]``
(trial 6), both on the boundary between the forward pass and the ray buffer.

Legalization
============

With every member held inside its box, the detailed placer failed in trials 3
to 6 (DPL-0016 and DPL-0017). With the groups emptied for legalization, it ran
for over 20 minutes without end, since it kept the rows of an empty region from
every other cell (``DPL-0042 No cells found in group``). The flow now pulls
every member into its box, takes the regions down, legalizes, and sets them up
again with the same members.

Budgets at global placement
===========================

Region table of commit 17b06ef after the second global placement (scan flops
in, port buffers joined), from the CI run's floorplan check:

.. list-table::
   :header-rows: 1

   * - Region
     - Members
     - Density
   * - south
     - 16,951
     - 61.3%
   * - street_s1, street_s2
     - 2,380, 2,110
     - 60.9%, 61.1%
   * - ray
     - 14,675
     - 61.0%
   * - street_m1, street_m2
     - 2,062, 1,700
     - 61.1%, 61.4%
   * - table
     - 3,585
     - 62.4%
   * - street_n1, street_n2
     - 3,327, 2,885
     - 61.1%, 60.9%
   * - north
     - 2,843
     - 61.4%

Scan flops alone take the standard-cell area from 444,501 um2 to about
513,000 um2 (1.155 times), so the budget of 1.15 times the synthesized area at
placement is missed before any repair.

Trial 7: placement to its global route
======================================

Trial 6 was resumed from its checkpoint after setup repair with the
legalization above (commit 56ce9cb); the placement stage then ran to its end,
global routing included (1,560 s for the resumed part). Legalization placed
every cell (``Total Placement Failures: 0``), but it moved cells far enough to
open the worst path to -5.629 ns before the second repair, which left:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 7
     - Full run 1 (d34e46b)
   * - setup WNS / TNS, ideal clocks, ss (ns)
     - -2.330 / -80.9
     - -0.572 / -
   * - global-route overflow (trial 7: summed over the placement stage's
       congestion report, which stops at 20,000 gcells; run 1: the routing
       stage's total)
     - 75,084
     - 174,230

Density by region after placement (taps included), from the placement
report: south 69.6%, street_s1 76.8%, street_s2 78.8%, ray 76.6%,
street_m1 79.5%, street_m2 77.0%, table 91.2%, street_n1 74.1%,
street_n2 87.6%, north 94.7%. Repair added 7,835 cells that had joined no
region until the legalization step; the north band gained 2,087 of them and the
table street 838.

The worst setup path after repair runs from ``u_zphi_fwd.u_write.ctl[4]`` in
street_s2 to the ray-buffer admission logic and back and forth between
street_s2 (x 1,590 um) and street_m1 (x 815 um) four times::

    1.098 street_s2 (1586, 458) u_zphi_fwd.u_write.ctl[4]$_DFF_PN0_/Q
    4.321 street_s2 (1511, 518) _77871_/Y
    4.381 street_m1 ( 819, 636) _77872_/B1
    5.814 street_m1 ( 818, 652) _77933_/Y
    6.265 street_s2 (1591, 495) _78087_/B
    8.713 street_s2 (1553, 518) _78103_/Y
    9.155 street_m1 ( 811, 636) _78104_/A2

So the share-out still splits tightly coupled control logic between regions
that lie 800 um apart (the forward pass's write stage in street_s2, the ray
buffer's admission in street_m1). Of the reported overflow, 59,955 lies
outside every region, in gcells at and over the macro edges whose capacity is
0 once met1 to met4 are blocked over the macros, for example::

    srcs: net:u_zphi_bwd.ld_tail_clock net:u_zphi_bwd.u_term_gate.enable
    comment: capacity:0 usage:2 overflow:2
    bbox = (1614.6000, 752.1000) - (1621.5000, 759.0000) on Layer -

Not run: the clock tree, routing and sign-off on this placement; the net census
(scripts/net_census.tcl) did not finish before the session's end.

What follows from it:

- The regions must be filled to the room that repair and the tree need: the
  north band and the table street took the most repair cells and went past
  90%, while the plan's cap is 65% at the end. The table street (32 um) and
  the north band (41 um) are too narrow for what they hold.
- Units that meet at one interface (the write stage and the admission logic)
  must share one region, or the share-out must keep a register's fan-in cone
  with the register.
- The macro obstructions must leave the gcells along the pin faces their
  capacity, for example by an inset of half a gcell.

Picture
=======

``place_r2.png`` is trial 7's placed layout (cells blue, macros grey) with the
overflowing gcells of the placement stage's congestion report in red, drawn by
``scripts/layout_picture.py``. Most red lies over the macros, where met1 to
met4 are blocked, so the global router still takes many nets across the macro
rows instead of through the streets. The southeast macro is clear only because
the report stops at 20,000 gcells.
