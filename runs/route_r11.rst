=====================================================
Corner keep-outs and cell padding against hot spots
=====================================================

The router's last violations on the layout of 12567c6 gather at the north-east
corners of ``u_table1`` and ``u_sram_b1``, where the east street meets the
north band and the table street (runs/route_r9.rst, runs/route_r10.rst). Of
the reroute stage's 268, 107 lie within x 1,617 to 1,643 um and y 1,552 to
1,571 um, just past the corner of ``u_table1``, 80 of them on met1 between
cells, and most of the rest within 30 um of the two corners and along the
middle column's east edge in the table street. We tried two changes, at
96a10a0 (k) and 28690e2 (p), which differ in records only, each in a scratch
clone that took synthesis and the earlier stages from the clean run of
12567c6 (the previous final layout), at the flow's eight threads and twelve
for routing.

Trial k: corner keep-outs
=========================

``flow/floorplan.tcl`` put a keep-out of 30 by 30 um, without rows,
diagonally outside each of the 24 macro corners that face a street, beside
the two existing keep-outs (26 in all). Judged at the placement stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - 12567c6 (previous final layout)
     - Trial k
   * - Placement's global route, overflow summed over the zones
     - 440 (ray 100, table 187, north 125, street_n2 6, macros 22)
     - 437 (ray 142, table 177, north 107, street_n2 1, east_n 4, macros 6)
   * - Bin x 1,600 to 1,640, y 1,560 to 1,600 um (rows, density)
     - 1,090 um2, under 62%
     - 623 um2, 90.8%
   * - Bin x 1,600 to 1,640, y 1,520 to 1,560 um
     - 1,071 um2, 80.0%
     - 644 um2, 87.4%
   * - Bin x 1,600 to 1,640, y 1,000 to 1,040 um
     - 1,188 um2, 73.9%
     - 656 um2, 87.7%
   * - Setup at placement, clk_core, ss, ideal clocks (ns)
     - -0.426
     - -0.060

The placer packed the rows left beside each corner keep-out tighter than it
had packed the corner before, and the overflow stayed where it was, along the
macros' pin faces and in a column of gcells at the east end of the table
street. ``place_k.png`` is its placement picture (keep-outs hatched,
overflowing gcells red). Since trial p (below) showed that the global route
does not tell how the detailed router fares at these corners, trial k went on
through the tree stage and the routing stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - 12567c6 (previous final layout)
     - Trial k
   * - Setup at the end of the tree stage, clk_core, placement parasitics (ns)
     - -0.670
     - +0.024
   * - Routing stage's global route: overflow
     - 757
     - 777
   * - Router's violations after passes 1 to 15
     - 58,634, 32,309, 30,133, 7,242 ... 612, 482, 292, 191, 128, 109
     - 57,784, 31,236, 28,631, 5,895 ... 172, 55, 35, 21, 5, 5

With the corners free of cells, the routes turn round them, and the trial
routes end at 5 violations against 109. The corner keep-outs went into the
flow, and the layout is built again from its floorplan stage.

Trial p: one site of padding on every cell
==========================================

``flow/setup.tcl`` padded every cell by one site on either side (in place of
``conb_1`` alone), so that every legalization keeps a site clear beside each
cell. This is trial s2 of runs/route_r10.rst without the re-placement of
the keep-outs' cells, and it was taken to the end of the routing stage this
time, since the router's violations are met1 shorts between packed cells
and the global route's overflow had not told whether padding helps there.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12567c6 (previous final layout)
     - Trial p
   * - Placement's global route, overflow summed over the zones
     - 440
     - 526 (ray 147, table 213, north 136, street_n2 7, macros 23)
   * - Bins x 1,280 / 1,600 / 1,600 um, y 1,560 / 1,520 / 1,000 um
     - 85.8%, 80.0%, 73.9%
     - 75.9%, 69.8%, 67.7%
   * - Setup at the end of the tree stage, clk_core, placement parasitics (ns)
     - -0.670
     - -0.167
   * - Routing stage's global route: overflow, wire
     - 757, 5.05 m
     - 1,043, 5.19 m
   * - Router's violations after passes 1 to 15
     - 58,634 ... 612, 482, 292, 191, 128, 109
     - 54,970 ... 658, 375, 301, 260, 189, 174
   * - Detailed routing time, twelve threads
     - 3,641 s
     - 2,802 s

Padding cleared the corner of ``u_table1``: the 100 um square at (1,600,
1,500) um held 63 of the 109 violations before and none now. But the table
street's east end and the north-east corner of ``u_sram_b1`` went from 46
to 168. There two nets from the table street to the east street
(``net4764``, from ``wire4773`` at (1,197, 1,055) um to ``wire3065`` at
(1,614, 933) um, and ``_27350_``) were routed through the macro's
obstruction at x 1,515 um, and seventeen nets crossed one another on met1 and
met2 at the corner itself (1,609 to 1,614, 1,021 to 1,027 um). So the
corner where the table street turns into the east street is the choke
point, and it takes more of the padded cells' wire than before. Padding did
not go into the flow. ``place_p.png`` is the trial's placement picture.

The layout with the corner keep-outs
====================================

Trial k's clone went on from its routing stage with the flow of f94e3c3
(the keep-outs of 640ff5b, and a repair-stage fix below), at the flow's
thread counts, so its stages from the floorplan on are the layout of the
keep-outs; synthesis is the clean run of 12567c6's, whose inputs are the
same.

Repair stage. Its first run stopped at the placement check::

    [WARNING DPL-0011] Padding check failed (2).
     u_ray_buffer.u_sram_b0.u_macro_316
     u_ray_buffer.u_sram_b0.u_macro_369
    [ERROR DPL-0033] detailed placement checks failed.

The two cells are ``conb_1`` ties, and the diodes ``ANTENNA_1865`` and
``ANTENNA_4382`` that ``repair_antennas`` had put against them ignore the
tie's padding. The stage now sets such diodes onto their tie, as the in-place
stages do, and leaves them unlocked in the legalization of the repairs'
cells (f94e3c3). It then put in 4,433 diodes (2 set aside) and repaired setup
from -1.033 ns (TNS -68.86 ns) on the extracted trial routes to -0.244 ns by
the resizer's estimate, with 676 cells added and 1,636 resized or moved.

Reroute stage. Global routing overflowed 1,107 gcell edges (1,155 before);
the router's violations after passes 1 to 15::

    57,403  31,152  29,259  6,506  1,704  918  592  553  500  486  154  83  77  77  30

against 268 after the fifteenth pass on the layout of 12567c6, in 2,322 s.
All 30 lie on ``bridge_repaired_net_16``, from ``bridge_repaired_16`` at
(1,614.6, 622.9) um in the east street to ``load_slew1740`` at (1,442.6,
1,025.4) um in the table street, which the router took through the
obstruction over ``u_sram_b1`` between x 1,495 and 1,525 um.

Sign-off (``make -j2 signoff``, then the command of ``hca`` again after the
pending row of DRC was taken out, since nothing failed under it and the
first run's verdict was FAIL for that alone):

.. list-table::
   :header-rows: 1

   * - Check
     - 12567c6 at 775b6a8
     - Corner keep-outs
   * - routing (sign-off's shorts; violation list)
     - 54; 268 lines in six rule groups
     - 2; met1 shorts 14, met2 shorts 8, met3 shorts 14, one net
   * - drc
     - 61 results
     - clean
   * - lvs
     - 24 shorts, 11 wires on SRAM inner met1
     - 1 short, 7 wires on SRAM inner met1
   * - antenna
     - 417 nets
     - 422 nets
   * - setup at ss (ns, endpoints)
     - -1.538, 265
     - -1.620, 265 (TNS -82.44 ns)
   * - hold at tt, ff (ns)
     - -0.034, -0.068
     - -0.098, -0.096
   * - slew, capacitance at ss (pins)
     - 1,048, 15
     - 888, 24
   * - clock tree, own script (insertion, skew, ns)
     - 3.840, 0.836
     - 3.967, 1.006
   * - placed area after placement, at the end (times the scan netlist)
     - 1.180, 1.345
     - 1.195, 1.359
   * - ECO (cells; sign-off shorts; DRC results)
     - 42; 54; 49
     - 48; 4; 9

The verdict lines of the two runs::

    SIGNOFF OPEN hca (not signed off): 22 passed; open: routing, antenna, lvs, slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN hca_eco (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, electrical, goals; not applicable: lock, rebuilt, levels, faults, record

and the project's own checks::

    clock_tree: insertion delay 3.967 ns at u_config.cfg[590]$_DFF_P_/CLK (at most 3.5 ns)
    clock_tree: skew 1.006 ns (at most 0.6 ns), latest minus earliest late arrival of the rising edge at ss_100C_1v60
    utilization: starting 27.29% (45.5% to 46.5%), 53579 synthesized cells of 444877 um2 in build/hca/synth.v, 9 macros
    SCAN FLUSH PASS: 8 chains, 1532 pattern bits each
    RESET X PASS: 5 outputs known for 50 cycles after reset
    eco_cells: total      48 against at most 200, build/hca_eco/final.odb against build/hca/final.odb

The worst setup path now runs from ``u_zphi_bwd.corr_bank`` into
``u_classifier.g_address[1].addr0_q[0]``. The tree reaches its last sink,
``u_config.cfg[590]``, at 3.967 ns and its first at 2.961 ns. The ECO's route
took 509 s with its edits (2,959 s before) and left the base's 30 violations; putting the
clock trunk's wires back after it shorted two of them to signal nets and left
the 9 DRC results beside them. Both revisions end SIGNOFF OPEN, and every
miss stands in signoff/pending with these figures.

Routing the last net again
==========================

``flow/net_repair.tcl`` takes the wire off every signal net that the reroute
stage's violation list names (here the one net), routes it again in place
with every other wire kept, and puts the clock trunk's wires back from a DEF
written at its start, as the ECO does. Run by ``flow/route_round.sh`` at four
threads on a copy of the reroute stage's database, it took 602 s, and the
router's violations after passes 1 to 15 were::

    499  543  534  82  24  24  19  19  19  19  19  19  19  19  19

all 19 again on ``bridge_repaired_net_16`` inside ``u_sram_b1`` (x 1,492 to
1,496 um): the net's global route still crosses the macro's corner.

The stage then put a ``buf_6`` bridge on the net at (1,650, 1,036) um, in the
junction of the table street and the east street north of the corner's
keep-out, legalized it with every other cell locked (it stood at (1,650.02,
1,033.60) um), and routed the two halves again. At eight threads on the same
copy, and again in the build at 38a0cdf at twelve, the router's violations
were::

    518  482  483  31  8  8  2  2  0

in 516 s. But sign-off's routing check on that layout (``--only
routing,lvs``, stopped after the routing group) found new faults at the
clock trunk: shorts of ``_20699_`` to ``clk_core_table_west_0_out`` on met2
at (281.29, 1,034.45) um and of ``host_cfg[93]`` to
``clk_core_table_east_0_out`` on met1 at (1,545.37, 1,081.71) um, and
spacing faults of ``_38247_`` and ``net5606`` to two other trunk nets. The
in-place router moved those signal nets onto tracks of the trunk nets,
whose wires the stage puts back afterwards from the DEF written at its
start, as the ECO does; the ECO revision of the keep-out layout has the same
shorts. So the stage went out of the build again (e2a70c1), the final layout
stays the reroute stage's, and ``make net-repair`` keeps the bridge. The
trunk nets must be held in place during an in-place route, not put back
after it, before this stage or the ECO's route can leave them clean.

``route_640ff5b.png`` is the final layout (met1 to met4, SRAMs grey,
keep-outs hatched, the reroute stage's 30 violations red).

Hand-off views
==============

``make -j4 views NUM_CORES=2`` wrote the views of both revisions from the
final databases in about two minutes, each corner and mode in a session of
its own. The first ``est_ready`` clock-to-output entry of the Liberty models
reads 4.846, 2.697 and 1.805 ns at ss, tt and ff for ``hca`` (3.868, 2.147
and 1.441 ns on the layout of 12567c6); the cause of the rise was not looked
into.
