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

Trial 8: placement without regions
==================================

The region trials left two figures side by side in the logs of trial 7: the
first global placement of the floorplan stage, without regions, ends at
2.33 m of half-perimeter wire length, and the second one, with every unit held
to its regions, at 4.33 m. Holding the units to regions nearly doubled the
wire, and that wire is what overflowed the channels. Trial 8 places the same
netlist on the same floorplan (17b06ef) with no region at all; the channels
become zones that the reports, the floorplan check and the clock-gate copies
count by location (commit e847feb, ``flow/zones.tcl``). Eight threads, placement
stage to its global route in 923 s.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clocks)
     - Trial 7 (regions)
     - Trial 8 (no regions)
   * - wire length after the second global placement (HPWL)
     - 4.335 m
     - 2.628 m
   * - buffers and resized cells from ``repair_design``
     - 6,976 and 5,279 (+4.0% area)
     - 3,668 and 3,449 (+2.1%)
   * - setup WNS before and after the first setup repair (ns)
     - -8.696 / -2.703
     - -4.533 / -0.144
   * - setup WNS / TNS at the end of placement (ns)
     - -2.330 / -80.9
     - -0.285 / -0.885 (6 endpoints)
   * - cells added by repair
     - 7,835
     - 4,771 (52,518 to 57,289)
   * - standard-cell area after placement, taps included
     - 0.65 mm2
     - 0.608 mm2 (63.1% of the core less macros)
   * - densest zone at global placement
     - north band 94.7% (after repair)
     - table street 62.1%

The worst endpoint at the end of placement is a reset-release path from the
core reset synchronizer through the reset fanout tree (4.78 ns of arrival
against the removal check of ``RESET_B``), not a data path.

Global routing
--------------

The placement stage's global route still overflows. Run again on the placed
database with ``-verbose`` and the routing stage's layer adjustments (0.45,
0.35, 0.1, 0.1 on met1 to met4)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            140400        168807          120.23%             9 /  1 / 55813
    met2            166673        156557           93.93%             2 /  9 / 25403
    met3            184137        143788           78.09%             9 /  1 / 17220
    met4            117593         49173           41.82%             1 /  5 / 3088
    Total           608803        518325           85.14%            21 / 16 / 101524
    [INFO GRT-0018] Total wirelength: 4899931 um

Horizontal demand (met1 and met3, 312,595) is 96% of horizontal capacity
(324,537), while vertical demand is 72% of its capacity. With adjustments of
0.2, 0.2, 0.05 and 0.05 the overflow only falls to 70,678 (met1 at 95%). The
horizontal tracks below met5 exist only in the four bands between the macro
rows, 279 um of the core's 1,529 um height, because three macros of 683 um
fill 2,049 um of each row's 2,306 um. Most of the overflowing gcells lie over
the macros, where nets cross rows that have no capacity left below met5, and
most of those lie over row N (the tables), whose table street (32 um) and north
band (41 um) are the thinnest bands.

``place_r2_t8.png`` is trial 8's placed layout with the overflowing gcells of
the placement stage's congestion report in red (the report stops at 20,000
gcells, so the southeast macro is clear). Cells fill every channel evenly, and
the red lies over the macros, where the router runs out of room along the
rows.

What follows from it:

- Placement without regions halves the wire and brings placed setup within
  0.3 ns, so it stays.
- The remaining overflow is a shortage of horizontal tracks, about 10% of the
  demand on average and far more over row N. Trial 9 moves band height from the
  south band and the ray-buffer street to the table street and the north band.

Trial 9: band heights
=====================

Trial 9 moves 20 um of the south band and 10 um of the ray-buffer street to
the table street and the north band (77.08, 100.96, 52.66 and 48.32 um from
south to north), on the flow of e847feb, six threads. Placement ends at setup
-0.069 ns (TNS -0.207 ns), 0.610 mm2 of cells, and no zone above 74.9% after
repair. Global routing, run again with ``-verbose`` and the routing stage's
adjustments::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            140410        158861          113.14%            10 /  2 / 47213
    met2            166670        164148           98.49%             2 / 10 / 34636
    met3            183867        145125           78.93%            12 /  1 / 18679
    met4            117593         51921           44.15%             1 /  5 / 4889
    Total           608540        520055           85.46%            25 / 18 / 105417

Horizontal demand fell by 3% (304,000 against 312,600), vertical demand rose by
5%, and the overflow stayed where it was (105,417 against 101,524). Moving
height between the bands does not change the horizontal capacity, only where
it lies, so the band heights of revision 2 stay.

Net census
==========

``scripts/net_census.py`` on the placed DEF of trial 8 gives the
half-perimeter length of every net (3.38 m in all), with each net given the
unit that most of its named cells belong to, and counts the nets that pass a
macro row from below it to above it.
2,788 nets longer than 300 um carry 1.66 m, half of the wire. The largest
shares of the long nets:

.. list-table::
   :header-rows: 1

   * - Unit of the net
     - Nets over 300 um
     - Their length (m)
   * - cells named afresh by synthesis (no unit in the name)
     - 959
     - 0.468
   * - classifier
     - 440
     - 0.294
   * - ray buffer
     - 404
     - 0.263
   * - nets of more than 50 pins (resets, enables)
     - 87
     - 0.143
   * - configuration registers (core side)
     - 225
     - 0.127
   * - host registers
     - 155
     - 0.094

The classifier's and the ray buffer's long nets are their buses to the three
macros of a row, which stand 787 um apart, and the configuration nets reach
every unit from the host logic. Each record of the ray buffer is three words
in three macros of one row, so the read capture and the decoder gather
96 bits across the width of the block, which is horizontal traffic by
construction. Few long nets pass a whole macro row (67 past row S, 139 past
row M, 88 past row N), which agrees with the vertical demand of 72%: the
shortage lies along the rows, not across them.

Trial 10: macro columns by unit
===============================

The census shows that most long wire runs along the rows, because each
ray-buffer record and each table lookup spans the three macros of a row. Trial
10 turns the arrangement by 90 degrees in the sense of the data: half A stacked
in the west column, half B in the middle column and the tables in the east
column (all R0), with bands of 70.18, 73.36, 73.36 and 62.12 um, so that each
record is gathered along a street instead of along a band. The formatter pins
were given the east edge from y 440 to 1,110 um for the trial. Six threads,
uncommitted, on the flow of bf5f487.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 8
     - Trial 10
   * - wire length after the second global placement (HPWL)
     - 2.628 m
     - 2.951 m
   * - setup WNS / TNS at the end of placement (ns)
     - -0.285 / -0.885
     - -0.257 / -0.529
   * - standard-cell area after placement
     - 0.608 mm2
     - 0.621 mm2
   * - global-route wire length
     - 4.90 m
     - 5.41 m
   * - met1, met2, met3, met4 usage
     - 120%, 94%, 78%, 42%
     - 120%, 112%, 83%, 51%
   * - global-route overflow
     - 101,524
     - 124,181

The columns moved demand from the bands to the streets without lowering it:
the forward pass and the classifier now reach across the block to the columns
of the other units, and the vertical layers overflow as well. Revision 2's
rows stay.

Conclusion of trials 8 to 10
============================

Three well-founded changes of the floorplan (placement without regions, band
heights, macro columns by unit) leave global routing between 101,524 and
124,181 overflowing gcell edges at placement. In every one the demand on met1
to met4 is 85 to 93% of the capacity that the channels offer, with the cells
at 63 to 64% of the channel rows after placement. The channels below met5
cannot carry this netlist at this outline. The target stays in
signoff/pending with the best figure (trial 8).

Trial 11: a larger outline
==========================

Trial 11 asks whether a larger outline alone would route. The die grows to
2,533.68 x 1,689.12 um (4.280 mm2, 19% more, aspect 1.500) on the flow of
cbc8bf3, with the extra height in the bands (south band 150, ray-buffer
street 150, table street 60 and north band 56 um) and the streets at 207 um.
The change stayed in a scratch clone, since the locked die area is 3.57 to
3.642 mm2. Synthesis is that of the run in runs/route_r2c.rst, placement ran
on three threads, and global routing ran on the placed database with the
routing stage's layer adjustments, once with five rounds of rip-up (as the
routing stage) and once with fifty (the tool's default). The same two global
routes were run on the placement of the locked outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Locked outline
     - Trial 11
   * - standard-cell area after placement, share of the core less macros
     - 0.608 mm2, 63%
     - 0.604 mm2, 37%
   * - setup WNS at the end of placement (ideal clocks)
     - -0.285 ns
     - -0.015 ns
   * - global-route capacity, five rounds
     - 608,803
     - 1,045,968
   * - usage, wire and overflow, five rounds
     - 84.0%, 4.71 m, 106,169
     - 44.8%, 4.44 m, 42,904
   * - usage, wire and overflow, fifty rounds
     - 101.7%, 6.12 m, 139,311 (57 min)
     - 57.8%, 5.84 m, 40,468 (62 min)

With 72% more routing capacity and half of it unused, 42,904 gcell edges
still overflow. The congestion report of the five-round route lists 18,514
overflowing gcells, and those with no capacity, which lie over the macros,
carry 25,780 of the 30,425 overflow (85%), on 1,009 nets. On the locked
outline the share is the same (30,729 of 36,439 in the first 20,000 gcells of
the report). More rounds of rip-up make the routes longer without taking them
off the macros.

``place_t11.png`` is the trial's placed layout with the overflowing gcells of
the placement stage's estimate in red. The placer gathers the cells around the
middle column, in the two inner streets and the middle of the bands, and
leaves the outer bands almost empty. The nets between the two inner streets
then cross the middle column's macros, which have no tracks below met5, and
the table street (61,206 um2 of cells in 60 um) overflows along its length.
For example the repair buffer ``wire3089`` at (1507, 1191) drives
``wire3088`` at (1032, 1200), both in the table street, and the route crosses
162 gcells without capacity.

So the overflow is not only a shortage of tracks. The placer counts wire
length as if a net could cross a macro, and every net that it places across a
macro must detour through a band, where the tracks run out. A larger outline
does not change this, and neither would a smaller netlist on its own. A
routable placement has to keep each net's cells on one side of every macro
that the net cannot pass. Regions by unit (trial 7) did not do that, since
they split coupled logic between streets 800 um apart. Regions drawn from the
nets that cross each macro, and a macro arrangement with fewer streets between
connected logic, were not tried.

Trial 12: the wire that the netlist needs
=========================================

Trial 11 left open whether the overflow comes from where the placer puts the
cells or from how much wire the netlist needs. ``scripts/wire_demand.tcl``
measures both on a placed database: the half-perimeter wire by kind of net,
the nets whose box must detour around a macro (a macro row spanned with no
street inside the net's x range, or a macro column with no band inside its y
range), the length of the shortest routes (global routing with unlimited
capacity and no rip-up), and the routing stage's global route with the nets
that it takes through gcells without capacity. We ran it on the placed and
tree-stage databases of the cbc8bf3 run (runs/route_r2c.rst) and on trial 11's
placement, four threads each. A track below is one gcell edge (6.9 um) of one
routing track on met1 to met4, after the routing stage's layer adjustments.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Tree stage
     - Trial 11, placement
   * - half-perimeter of signal nets, x and y (m)
     - 1.813, 0.945
     - 2.294, 1.153
     - 1.499, 0.870
   * - half-perimeter of clock nets and clock-gate enables (m)
     - 0.177, 0.005
     - 0.355, 0.205
     - 0.140, 0.006
   * - nets that must detour around a macro, their detour
     - 291, 0.105 m
     - 275, 0.088 m
     - 121, 0.033 m
   * - shortest routes
     - 4.096 m, 593,600 tracks
     - 5.011 m, 726,200 tracks
     - 3.648 m, 528,700 tracks
   * - tracks that routing may use
     - 608,803
     - 605,726
     - 1,045,968
   * - shortest routes against those tracks
     - 98%
     - 120%
     - 51%
   * - routing stage's global route, usage and overflow
     - 84.1%, 106,294
     - 106.1%, 198,445
     - 44.9%, 42,701
   * - nets through gcells without capacity, of them on an SRAM pin
     - 1,906, 120
     - 3,141, 159
     - 1,005, 25

The tree-stage lines of the tool::

    Total        453149076        575918            0.13%             4 / 18 / 25041
    [INFO GRT-0018] Total wirelength: 5010862 um
    wire_demand: shortest routes above
    Total           605726        642756          106.11%            34 / 34 / 198445
    [INFO GRT-0018] Total wirelength: 5977601 um
    wire_demand: routes within capacity above
    wire_demand: 3141 nets in 38006 gcell passages without capacity, 159 of them on an SRAM pin

What the figures show:

- On the locked outline the shortest routes of the placed netlist already fill
  98% of the tracks that the routing stage leaves for signals, and those of
  the tree stage 120%. Pattern routes still cross a macro where that is
  shorter, so both are lower bounds. A separate global route of the tree-stage
  database with no layer adjustment at all counts 888,932 tracks, so the
  shortest routes would take 82% of every track on met1 to met4 and leave
  almost nothing for pin access. No placement or router setting brings this
  down to the usage at which a block routes.
- The tree stage adds 22% (0.92 m) to the shortest routes. The gate copies at
  the zone taps turn 153 clock gates into 1,182 gate cells, whose enable nets
  grow from 0.005 m to 0.205 m, the clock nets double, and timing and hold
  repair add the rest.
- Detours around the macros are not the cause. Only 291 nets must pass a
  macro to connect, and their detour is 0.105 m of 2.76 m. Global routing
  takes nets over the macros when their own channel is full. For example
  ``net840`` has its driver and both loads in the north band and crosses 89
  gcells without capacity. Fewer than one in ten of these nets reaches an SRAM
  pin. The explanation given under trial 11, that the placer puts connected
  cells on both sides of macros, is withdrawn.
- On trial 11's outline the same netlist needs about half of the tracks, and
  its overflow lies where the placer packs the thin bands (table street and
  ray-buffer street).

The congestion reports stop at 20,000 gcells, so the net counts come from the
first 20,000 entries. ``global_route -use_cugr``, the other global router of
this OpenROAD version, ended on the tree-stage database with 49,015 nets
overflowing and a total wire overflow of 255,607, so it does not change the
picture either.

Size of the netlist
-------------------

A count of the synthesized netlist of the cbc8bf3 run by register group (no
RTL change and no synthesis run) finds 11,311 flops with 236,000 of the
444,505 um2, about 307,000 um2 once they are scan flops. Most of them hold
what the pipeline must carry with each gate: the forward slots, the filter
windows, the backward pass and the two configuration banks. The largest
changes that keep function and throughput were estimated at about 15% of the
cell area: the gate index and ray number rebuilt at the write stage instead of
carried in every slot, the filters' pipeline registers placed after the half
sums, one texture window shared with the first filter, and one carry-save tree
for each class sum. That would leave the tree-stage netlist near 100% of the
tracks.

What follows:

- The locked outline cannot carry this netlist on met1 to met4. The shortest
  routes of the tree stage come to about 75% of the tracks only with 1.6 times
  the routing capacity of the channels. Trial 11's outline (4.28 mm2, 19%
  larger) leaves the placed netlist at 51%, and with the tree stage's 22%
  about 62% (an estimate, since the tree stage was not run on it).
- Die area (3.57 to 3.642 mm2) and the signal layers are fixed by the
  specification, so closure needs a decision of the specification's owner. The
  global-routing target stays in signoff/pending with this figure.

Trial 13: band heights on trial 11's outline
============================================

Trial 12 leaves one question for the specification's owner: would an outline
with enough tracks route? Trial 13 takes trial 11's outline (2,533.68 x
1,689.12 um) on the flow of cbc8bf3 in a scratch clone, with the placement
density lowered from 0.55 to 0.40, since the cells fill only 38% of its
channel rows and trial 11 packed the thin bands. Three placements were made
(eight threads) and measured with ``scripts/wire_demand.tcl``. 13a changes
only the density. In 13a the thin table street and north band overflowed
most, so 13b gives them height from the south band and the ray-buffer street,
and 13c moves 30 um more from the south band (24% dense in 13b) to the north
band.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 11
     - 13a
     - 13b
     - 13c
   * - bands south to north (um)
     - 150, 150, 60, 56
     - 150, 150, 60, 56
     - 112, 129, 94, 84
     - 77, 129, 94, 118
   * - setup WNS clk_core / hclk, ideal clocks (ns)
     - -0.015 / 2.356
     - 0.008 / 1.005
     - -0.051 / 1.408
     - 0.005 / 2.323
   * - shortest routes against the tracks
     - 51%
     - 57%
     - 55%
     - 55%
   * - global route, usage and overflow
     - 44.9%, 42,701
     - 50.3%, 40,599
     - 47.5%, 17,301
     - 47.7%, 16,467
   * - nets through gcells without capacity
     - 1,005
     - 904
     - 736
     - 748

The lines of the tool for 13c::

    Total        636961663        440141            0.07%             2 / 16 / 19505
    [INFO GRT-0018] Total wirelength: 3956335 um
    wire_demand: shortest routes above
    Total          1045420        498704           47.70%            13 / 12 / 16467
    [INFO GRT-0018] Total wirelength: 4545423 um
    wire_demand: 748 nets in 12862 gcell passages without capacity, 33 of them on an SRAM pin

The lower density alone spreads the cells and lengthens the wire without
lowering the overflow. Band heights that follow the traffic take it to 16,467
at 48% usage. ``place_t13.png`` (13c, overflowing gcells in red) shows what
remains: the nets between the ray-buffer street, the table street and the
north band cross the middle column's macros straight up, 400 um from the
nearest street, because the placer puts their cells in the middle of the
bands. The streets beside them stay below 50% density and overflow on fewer
than 60 edges each. So an outline of this size has the tracks, and what it
still needs is placement that brings those crossings to the streets (for
example regions for the cells that join the bands across the middle column).
The tree stage, routing and sign-off were not run on it, and the outline is
outside the specification's die area, so the trial stays in scratch.
