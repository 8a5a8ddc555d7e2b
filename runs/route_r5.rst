===========================================================
Diodes and routing again on the routed block
===========================================================

This record covers the two stops that kept the flow from going past the
detailed routes of b142c0e (runs/route_r4.rst): the global router's
``GRT-0183`` in every diode repair, and the detailed router's ``DRT-1010``
when it routed the block again in the closure stage. Scratch sessions ran on
the ``detail_routed.odb`` of b142c0e's clean run; the clean run of this
session's commits is at the end.

GRT-0183: the tree's rules
==========================

The kit's closing notes for sky130hd at size report ``GRT-0183`` (heap
underflow) on a clock net during repair, gone once the tree's non-default rules
were taken off the nets. All six stops of route_r4.rst came after the global
router had disabled the rule of trunk branches (``GRT-0273``). A scratch
session (three threads) took the rule off the 32 nets that carry one, ran
``repair_antennas -ratio_margin 30`` on the detailed routes and put the rules
back::

    antenna violations before        1,007 nets, 1,170 pins
    violations counted by the repair 1,521 (with the 30% margin)
    diodes inserted                  4,707
    repair                           104 s, no GRT-0183

The same repair with the rules on had stopped with ``GRT-0183`` after 2,384
diodes (route_r4.rst). 59bd9a7 takes the rules off around the repair in
``flow/antenna.tcl`` and puts them back before detailed routing.

DRT-1010: extraction reorders the wires
=======================================

The 76 nets that ``DRT-1010`` named in the closure scratch of route_r4.rst
have paths such as::

    NEW met1 ( 771190 838270 ) ( * 838610 ) ( 779930 * 0 )

a corner followed by a point with an explicit extension. The detailed
router's reader (``io::Parser::updateNetRouting``) closes a segment at a corner
only when the next point has no extension, so it joins the first and the third
point into one diagonal segment. The detailed router does not write such
paths: in the DEF of ``detail_routed.odb`` as written, each path holds one
segment or one via (``NEW met1 ( 1946490 14450 ) ( * 15130 )``). The chained
paths come from extraction, which reorders each net's wire; the closure stage
extracted before it routed. Three scratch sessions on the same routes, each
running one router pass (``-droute_end_iter 0``, twelve threads):

.. list-table::
   :header-rows: 1

   * - Before the router
     - Nets split
     - Result of one pass
     - met1 / met2 wire read (um)
   * - ``check_antennas`` only
     - 0 (no chained path)
     - not run (stopped by hand after the split count)
     - -
   * - extraction, then every path split after such a corner (a scratch
       procedure)
     - 490
     - no ``DRT-1010``; 874,669 violations (met2 shorts 484,788)
     - 733,417 / 1,984,792
   * - nothing
     - -
     - 658 violations (369 met3 and 132 met1 spacing beside clock nets)
     - 1,533,727 / 1,330,713

The total wire length was 4,089,007 um in both runs of the pass, and the
router changed no net in either (it skips nets with routes in its first three
passes), so the second row read the same wires on other layers: a chained path
holds several vias, and the reader takes each via's layer from the layer
where the path began. Splitting at corners is therefore not enough, and the
procedure was not committed. 59bd9a7 moves the closure stage's first
extraction to ``flow/closure_extract.tcl``, a session that writes only the
SPEF; ``flow/closure.tcl`` reads that SPEF, repairs, routes, writes
``closed.odb`` and extracts only then. No other stage extracts before a
detailed route.

The 658 violations of the last row were reported on routes that had ended
their routing stage at 118: the router counts the double spacing of the
clock nets' rule against neighbours that it had routed before.

The antenna stage on b142c0e's routes
=====================================

59bd9a7's ``flow/antenna.tcl`` on the same routes (scratch, six threads, beside
the clean run below). First round: 4,707 diodes, then five router passes::

    pass        1      2      3      4      5
    count  33,601  9,404  8,571  4,705  3,542

after which 164 nets (196 pins) still broke their antenna ratio; the second
round counted 371 violations with the margin and inserted 1,951 diodes. The
round took 2,946 s. Five passes leave too many violations for the closure
stage's router, so 0650d37 gives each round the routing stage's fifteen passes.

The kit's notes place the repair after global routing instead
(``repair_antennas -iterations 5 -ratio_margin 30``), where jumpers share the
work. A scratch session (three threads) tried that on b142c0e's
``global_routed.odb`` with the rules taken off as above: 1,644 violations, 914
jumpers on 783 nets, 959 violations left, 3,821 diodes, then ``GRT-0183`` on
net ``_12400_`` after 139 s. So the rules' removal cures the stop on detailed
routes only, and the diodes stay after detailed routing.

The clean run of da83546
========================

A clean clone of 59bd9a7 (eight threads, twelve for routing) ran ``make
signoff``; the clone was brought to 0650d37 and then da83546 while its routing
stage ran, before the antenna and closure stages started, and those commits
change only ``flow/antenna.tcl`` and ``flow/closure.tcl``, so every stage ran
on the files of da83546. Synthesis took 106 s, placement 496 s, the tree
stage 704 s, and routing 7,310 s (beside the scratch sessions above). The
databases up to ``detail_routed.odb`` have the sizes of b142c0e's, and the
router's counts repeat that run's pass for pass, ending at 118.

Antenna stage, first round: 1,007 nets and 1,170 pins over the ratio, the
rules taken off 32 nets, 4,707 diodes, then the router::

    pass        1      2      3      4      5      6      7      8      9     10
    count  33,601  9,404  8,571  4,705  3,542  3,012  2,714  2,518  2,235  2,176

From the sixth pass on, each pass took about 15 to 20 minutes at a load of
about four threads, while the count fell by a tenth or less. The run had not
finished its first round when this record was written; the rest of its
figures are not known.

What this leaves
================

- ``GRT-0183`` is avoided on detailed routes and not understood: with the
  rules taken off, the repair on global routes still stops.
- ``DRT-1010`` and the misread layers are avoided by extracting apart; the
  flow has no check that a database handed to the detailed router holds no
  reordered wires.
- The diodes cost the router more than a pass of its own: about 2,200
  violations stay after ten passes of the first round. Fewer diodes (a
  smaller ratio margin: 2,384 at 0, 2,922 at 10, 3,662 at 20 on these routes,
  runs/route_r4.rst) or one router run for the diodes and the closure
  repairs together are the next things to try. A scratch run at a 10% margin
  on b142c0e's routes (eight threads, started beside the clean run) put in
  2,922 diodes, and its router stood at 26,344, 7,092 and 6,336 after its
  first three passes, against 33,601, 9,404 and 8,571 at 30%; it had not
  finished when this record was written, and whether a 10% margin holds at
  sign-off is not known.
- The closure stage's repairs touched 6,526 nets in the scratch run; its
  router had passed 34,200 violations after its fifth pass at three threads.
