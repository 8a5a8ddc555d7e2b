=========================================================
DRT-1231 on routes kept, and antenna rounds routed in place
=========================================================

runs/route_r6.rst left the flow with one full route after the closure
stage's repairs and diodes, and no second diode round: each full route of
this block breaks the antenna rules on nets of its own (430 nets on the
reroute stage's routes, 395 of them not broken on the trial's), and every
route that kept the other nets' wires had stopped in its first pass with
DRT-1231. This record covers the scratch routes that found what the stopping
pins have in common, the antenna stage built on that (f206294), and the
clean run of the closure stage of 0a87a14 that had not finished in the last
record.

The scratch routes
==================

All three ran on the final routes of d2d45d5 (the reroute stage's
``rerouted.odb`` of the clean run), three threads each, beside the clean run.

``ip1``/``ip2``: the diode round alone (430 nets over the ratio, 2,336 diodes,
wires taken off 763 nets), the database written, and the detailed router run
in a second OpenROAD session of its own, to see whether the stop came from
state that the diode round left behind in the session. It did not: the router
stopped in its first pass at 50% with the same line as the scratch route
of the last record, at the same count (5,593)::

    [ERROR DRT-1231] Pin g_filter\[0\].u_phase_filter.g_lead\[8\].u_slot.ctl\[7\]$_DFF_PN0_/RESET_B does not have access point

A query of the written database: the instance is an ``sdfrtp_1`` near the
west edge (x 95 um), no diode or new cell within 6 um of it in x and 3 um in y, its RESET_B net
(``fanout_..._rst_n_0_9_out``, 25 pins) untouched and wired, and the pin
holds three stored preferred access points where the cell's other pins hold
one. The flow platform's LEF of the library, which the flow reads, draws
RESET_B of that master as three ports (two on li1, one on met1; the kit's own
LEF of the library draws one). Of the three stops on record, two were RESET_B pins of
such flops; the third (route_r6.rst, 5eab5c8) was a clock leaf buffer's
output, a pin of one port. In that LEF 48 masters have signal pins of more
than one port (57 pins: RESET_B and SET_B of the flops with a
reset or set, the clock pin of the clock gates, A and B of the full adders,
select pins of the wide muxes, and others).

``ip3``: the same database, and in the routing session every net that reaches
a signal pin of more than one port loses its wire too (765 nets, beside the
763 of the diodes). The router ran its first three passes with no stop::

    pass                 1       2       3
    violations      21,132   5,133   4,491
    time (3 threads)   12 min   7 min   5 min

and the flow's own check then found 47 nets (50 pins) over the antenna ratio,
against 430 before the round.

``ant_smoke``: flow/antenna.tcl as committed in f206294, with the router cut
to one pass, on ``ip3``'s routes (round "9" in its messages): 703 diodes
(the repair's 30% margin counts more nets than the check's 47), wires taken
off 122 nets and 770 more for the multi-port pins, one router pass with no
stop (11,558 violations, the unfinished routes of ``ip3`` included), 13 nets
(14 pins) over the ratio after it, 1,330 s in all.

What is and is not shown
------------------------

The three routes show that the stop follows the wired nets of multi-shape
pins, not the session: with those wires off, two in-place routes of the
reroute stage's database ran with no DRT-1231. They do not show why the
router finds no access point there, nor that no other pin can stop it, and
the scratch routes ran at most three passes, so how far an in-place round
converges over fifteen is not known from them.

The antenna stage (f206294)
===========================

After the closure stage, flow/antenna.tcl runs twice (``antenna1.odb`` from
``closed.odb``, ``antenna2.odb`` from ``antenna1.odb``), each in a session
of its own: the flow's check; if anything is over the ratio, the closure
stage's diode round (rules off, ``repair_antennas -ratio_margin 30
-allow_congestion``, conb_1 padding mended), the wire off every net that
reaches a multi-shape signal pin, the detailed router with fifteen passes on
the routed block, the clock trunk's port wires put back, and the check
again. flow/finish.tcl reads ``antenna2.odb``. The closure stage is unchanged
(its copy of the diode procedures stays, so that its inputs and routes stay
as they are), and its comment that no second diode round follows is now out
of date.

A round of fifteen passes on the reroute stage's routes (scratch ``ar``)
=======================================================================

flow/antenna.tcl of c7325c0 ran as its driver runs it (round 1, eight
threads) on the reroute stage's ``rerouted.odb``, beside the clean run, to see
how far an in-place round converges: 430 nets over the ratio, 2,336 diodes,
763 nets and 765 multi-port nets unwired, no DRT-1231. The router, pass for
pass, beside the closure stage's full route of the same routes::

    pass         1       2       3      4      5      6      7      8      9     10     11     12    13
    in place 21,132   5,133   4,491  1,972  1,447  1,270  1,172  1,110  1,049  1,047    691    503     -
    closure  64,101  34,662  32,704  8,359  4,050  2,842  2,314  2,033  1,877  1,658  1,180  1,044   889

The in-place round is ahead of the full route pass for pass; it stood near
1,050 for three passes and fell to 691 in the eleventh and 503 in the
twelfth, still over four times what the reroute stage left (116), and its later passes take longer (14 and
19 minutes for the ninth and tenth). Both runs were still routing when this
record was landed, so neither's end, antenna count or timing is known. After
its eighth pass 305 of its 1,110 violations lie in one 100 um square, x 700 to
800 and y 1,500 to 1,600, which is also the closure route's worst square (438
after its eighth pass, against 44 on the reroute's routes). That square is the
north-east corner of the table SRAM ``u_classifier.u_table0`` (which ends at
x 721.28, y 1,546.40 um), where the north band meets the street east of it.
It holds 40 diodes of the 7,043 in the block, so the diodes do not crowd it;
the nets named in it are long nets through the north band (for example
``net3429``, driven from x 522 um and loading pins near x 1,891 um).

Where the violations lie
------------------------

.. image:: route_r7_violations.png

``runs/route_r7_violations.png``, drawn by ``scripts/drc_map.py`` from the
router's per-pass reports and the reroute stage's DEF (macros in blue, each
20 um square from white to red by its count, full red at ten): left, the
reroute stage after its eighth pass (682); middle, the closure stage's full
route after its thirteenth (889); right, the scratch in-place round after its
twelfth (503). Counts from the same reports::

    report                         all   in the corner x 580-800,   inside u_table0's   shorts with
                                         y 1,400-1,620 um          outline (met1-3)    u_table0 itself
    reroute, pass 8                682     150                        35                  13
    closure full route, pass 13    889     515                       278                  99
    in-place round, pass 12        503     106                         8                   1

So the closure stage's full route does not only crowd the corner: over half
of what it leaves lies there, 278 of it inside the outline of the SRAM, on
met1 to met3 where the SRAM's obstructions stand, and 99 are shorts with the
macro itself. The in-place round, which keeps the reroute's wires, puts almost
nothing there. Why the full route from the closure stage's guides enters the
macro when the reroute's full route did not was not found this session; the
guides of the nets named there are the next thing to read.

Where this leaves closure
=========================

Both ways of routing the closure stage's repairs and diodes, the full route
from the guides and the in-place round, leave several hundred violations
where the reroute stage's full route left 116, and both have their worst
square at the north-east corner of ``u_table0``, on long north-band nets;
the full route's are mostly inside the macro's outline. The next steps are
the guides of the nets that the full route takes into the macro, and less
demand at that corner (a partial placement blockage or a wider keep-out
there, judged at global route by the congestion map and the census of nets
through it), then the stages from placement on.
No sign-off run of the 4.28 mm2 outline has been made yet.
