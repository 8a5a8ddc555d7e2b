===================================================
Layout of the mended RTL: host pins and placement
===================================================

This record covers the layout runs of the RTL mended at 11ab686 (constraints
of 60642d6: ``hresetn`` with the AHB budget).

Host registers split across u_table1
====================================

The clean run of fb4dec8 placed the block with 3,619 overflowing gcell edges
at the placement stage's global route, against 408 in a scratch run of the
same flow on the RTL of 60642d6 (synthesis to the tree stage) and 441 in the
clean run of b142c0e. Most of the new overflow lay over the north-middle SRAM
``u_table1`` (2,362 in the zone count over macros) and in the north band
(995). The nets through gcells without capacity were the host's: gated
register clocks of ``u_regs`` (``u_regs.g_register[5].g_stored.register_clock``
in 70 such gcells), ``host_cfg`` bits and the bridge buffers' nets between
them.

The AHB pins may take the whole north edge, and the flow places them after a
first global placement in which nothing yet ties the host logic to a side. In
fb4dec8's run that placement left the host registers on both sides of
``u_table1`` (``u_regs`` flops in 300 um bins at x 600, 900 and 1,500 um), the
pins followed them from x 837 to 2,493 um, and the second placement kept the
split. In the scratch run of 60642d6 the pins had landed from x 1,669 um east,
and the host registers with them.

The AHB pins now stand on the north edge east of the middle column (x 1,641.38
to 2,493.56 um, ``flow/pins.tcl``), where the host registers gathered in the
run that routed. Placement of the mended RTL with that change, a scratch run
in the clean clone of fb4dec8 with only ``flow/pins.tcl`` changed:

.. list-table::
   :header-rows: 1

   * - Zone
     - fb4dec8 (pins on the whole edge)
     - pins east of the middle column
     - 60642d6, scratch (RTL before the mends)
   * - north band
     - 995
     - 349
     - 122
   * - table street
     - 538
     - 199
     - 96
   * - ray-buffer street
     - 210
     - 197
     - 211
   * - over macros
     - 2,362
     - 276
     - 22
   * - all gcell edges
     - 3,619
     - 899
     - 408
   * - AHB pins, x (um)
     - 837 to 2,493
     - 1,641 to 2,493
     - 1,669 to 2,493

What remains over the macros lies at their corners, mostly at the south-east
corner of ``u_table2`` beside the east edge (108 of the 276 in one 100 um
square at x 2,400 um, y 1,100 um), where formatter pins stand up to 60 um
above the table street and the classifier's output clocks and several bridge
nets turn into the 23 um east channel. The scratch run of 60642d6 had no
overflow there, so this is placement variance rather than a new cause, and it
is left for the routing stage's figures to judge.

hresetn with the AHB budget
===========================

With ``hresetn`` at 10 ns of input delay from a ``buf_2`` (60642d6), a scratch
session on the tree stage's database of the scratch run of 60642d6 (placement
parasitics, slow corner) reported for paths from ``hresetn``::

    Endpoint: u_regs.u_core_reset_sync.q$_DFF_PN0_ (recovery check against rising-edge clock hclk)
              7.140   slack (MET)

That synchronizer no longer has a reset at 11ab686. Sign-off has not yet
timed ``hresetn`` on a routed database.

Global routing after the tree
=============================

The clean run of e4df486 (the clone of fb4dec8, its synthesis and floorplan
stamps kept) built the tree (setup -0.075 ns, hold +0.093 ns on placement
parasitics) and routed globally in 992 s, with eleven trunk branches losing
their double-width rule (``GRT-0273``), against seven in b142c0e's run::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            380214        236891           62.30%             5 /  1 / 1400
    met2            371287        206672           55.66%             1 /  8 / 2021
    met3            306971        135834           44.25%             3 /  1 / 991
    met4            201853         49663           24.60%             0 /  4 / 243
    Total          1260325        629060           49.91%             9 / 14 / 4655

That is four times the 1,072 of b142c0e's routing stage. Setup on global-route
parasitics is -2.41 ns and hold -0.12 ns. Half of the overflow (2,324 of
3,971 congested gcells) lies over macros. The worst nets there cross
``u_table0`` from the west edge channel to the north band: bridge buffers
that placement put in the 28 um channel at the table street's west end drive
loads in the north band above the macro (``bridge_repaired_net_250`` from
(11, 1,142) to (222, 1,553) um, through 62 gcells without capacity), where the
texture unit (``u_texture_z``) stands split between the table street and the
north band on either side of ``u_table0``. Bridge nets from street_n1 to the
north band east of ``u_table1`` run along the inside of that macro's top edge
(``bridge_legalized_net_11``, 66 such gcells). The texture unit stood in the
same places in the scratch run of 60642d6, whose routing stage did not run,
so the comparison stops at placement there.

Trial: no rows in the edge channels beside the macro rows
=========================================================

The worst gcells over ``u_table0`` carried nets from bridge buffers in the
28 um west edge channel, so a scratch trial (clone of 7638392, three threads)
drew keep-outs without rows over both edge channels beside all three macro
rows, leaving those channels to routing as the plan's macro faces intend.
Placement then overflowed 2,631 gcell edges (north band 676, table street 408,
over macros 1,393) against 899 without the keep-outs, so the trial was
stopped at the tree stage and the change left out. The edge channels carry
the side-face pins of the west and east columns, and their cells serve those
pins; without rows there the drivers stand further off and their nets cross
the macros instead.

Pins placed before the first placement
======================================

The first global placement ran with the pins left out (``-skip_io``), so
nothing tied the forward pass, the host logic or the output stage to a side
of the die, and the pins were then placed where that placement had put their
cells. The host split of the clean run of fb4dec8 was one result, and the
texture unit split around ``u_table0`` another. ``flow/global_place.tcl`` now
places the pins inside their regions first, runs the first placement with
them, and places them again after scan as before. A scratch run of this change
on the mended RTL (three threads, clone of 7638392) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - pins after the first placement (AHB east)
     - pins before it
   * - overflow at placement (gcell edges)
     - 899 (276 over macros)
     - 405 (22 over macros)
   * - overflow at the routing stage's global route
     - 4,655 (met1 1,400, met2 2,021, met3 991, met4 243)
     - 757 (met1 207, met2 381, met3 129, met4 40)
   * - global-route wire demand (tracks)
     - 629,060
     - 561,314
   * - trunk branches that lost their rule (``GRT-0273``)
     - 11
     - 4
   * - setup at placement, clk_core (ns, ideal clocks)
     - -0.001
     - -0.426
   * - setup and hold at the tree stage (ns, placement parasitics)
     - -0.075 and +0.093
     - -0.670 and +0.087
   * - setup and hold on global-route parasitics (ns)
     - -2.41 and -0.12
     - -2.39 and +0.02
   * - standard-cell area after placement (um2)
     - 638,666
     - 630,231

The overflow at the routing stage is the lowest of any run on this outline
(1,072 for b142c0e). Setup at the tree stage is 0.6 ns worse, so the repair
stages have more to do. The clean run of fb4dec8 with the AHB pins east had
reached pass 11 of its detailed route at 4,298 violations (85,016, 52,974,
47,093, 20,224, 12,296, 8,969, 7,586, 6,541, 5,662, 4,693 and 4,298 after
passes 1 to 11, against 62,526 to 311 for b142c0e) and was stopped for a clean
run of the change (12567c6).

Clean run of 12567c6: routing and repair stages
===============================================

The clean run of 12567c6 (the clone of fb4dec8 with its synthesis and
floorplan stamps, everything from global placement on run again) gave the
same placement and tree as the scratch trial (405 and 757 overflowing edges,
tree stage setup -0.670 ns). Global routing took 289 s (992 s before), and the
detailed router's fifteen passes took 3,641 s at twelve threads::

    pass        1       2       3      4      5      6    7    8    9   10   11   12   13   14   15
    b142c0e  62,526  35,107  32,291  8,220  3,100  1,439 1,005  902  734  616  311  229  181  148  118
    12567c6  58,634  32,309  30,133  7,242  2,236  1,208  947  814  642  612  482  292  191  128  109

The 109 left after the last pass are met1 shorts 45, met1 spacing 25, met2
shorts 17, met3 shorts 12, met2 spacing 7 and met3 spacing 3; 63 of them lie
in one 200 um square at x 1,600 to 1,800 um, y 1,400 to 1,600 um, where
``street_n2`` meets the north band beside the host registers. Wire length is
3.90 m (met1 1.48, met2 1.24, met3 0.88, met4 0.29 m), against 4.13 m on the
final routes of d2d45d5. The routed picture is runs/route_12567c6.png
(``scripts/layout_picture.py --routes`` on the routed DEF, violations red).

The repair stage then extracted the trial routes and put in 4,885 diodes.
Its lines::

    repair: trial: setup WNS -1.693 ns, TNS -66.65 ns, hold WNS 0.002 ns, 4213 slew and 106 capacitance violations (both corners)
    repair: repaired: setup WNS -0.030 ns, TNS -0.06 ns, hold WNS 0.053 ns, 89 slew and 3 capacitance violations (both corners)
    repair: 656 cells added and 1743 resized or moved by the timing and electrical repairs

The "repaired" figures are the resizer's, on placement estimates for the
changed nets. The reroute stage, which would route the repaired block from
the start (2.3 hours for d2d45d5), was not started, since it could not finish
within this session.

Closure stage routed in place: scratch test on the trial routes
===============================================================

efc43e4 made the closure stage route in place, as the antenna stage does,
with the nets of multi-port pins unwired and ``flow/route_round.sh`` to run
it again after a DRT-1231 stop. It was tested in a scratch build on the
routing stage's trial routes of 12567c6 (copied as the stage's input, ten and
then twelve threads), the only routed database of the mended RTL. The
extraction, the repairs (2,308 cells added or resized, 5,968 nets unwired),
the diode round (4,398 diodes, 905 nets unwired), the multi-port unwiring
(555 nets) and the listed-pin unwiring all ran. The router then stopped in
its first pass with DRT-1231 in every attempt, on new pins each time::

    closure: attempt 1 stopped with DRT-1231 on load_slew1673/X u_kdp_g_lead__3___u_slot_gclk_2_leaf_2/X u_kdp_g_lead__5___u_slot_gclk_1_leaf_2/X; again with their nets unwired
    closure: attempt 2 stopped with DRT-1231 on _52207_/Y _66214_/Y g_filter__1___u_phase_filter_g_lead__6___u_slot_gclk_5_leaf_1/X load_slew4756/X load_slew7091/X wire6813/X wire6865/X; again with their nets unwired
    closure: attempt 3 stopped with DRT-1231 on u_regs_g_register__26___g_stored_register_clock_leaf_1/X; again with their nets unwired
    closure: attempt 4 stopped with DRT-1231 on _42840_/A _43619_/B _81540_/Y g_filter__1___u_phase_filter_u_pair_gclk_6_leaf_2/X load_slew2251/X rebuffer3865/A rebuffer7207/A wire2725/X wire877/A; again with their nets unwired

The first attempt's driver took one pin an attempt, and 0f9d685 made it take
every pin that an attempt names. The pins are those of buffers and gates that
the repairs add, resize or move, with other nets' wires kept over them, which
the antenna stage's diodes alone had not met. Each attempt repeats the repairs
and diodes (about ten minutes), and the fifth was stopped. The closure stage
routes the whole block from its guides again (flow/closure.tcl after
0f9d685), while the diode and unwiring procedures that the test ran stay
shared in ``flow/in_place.tcl``. Taking off the wires that lie over every
changed cell, not only its own nets', is the next form to try.

Pictures
========

``scripts/layout_picture.py`` on the placed DEF with the placement stage's
congestion report (overflowing gcells red): runs/place_fb4dec8.png (clean run
of fb4dec8, 3,619 overflowing edges) and runs/place_12567c6.png (clean run of
12567c6, 405). The routed picture of the trial routes of 12567c6 is
runs/route_12567c6.png.
