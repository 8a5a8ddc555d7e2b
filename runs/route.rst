=======================
First routing
=======================

``make route`` at commit 9122428 (the decode-path change of 5dd5b6c
included): synthesis, placement and the clock tree as before, then
``flow/route.tcl``. Global routing ran five rounds with congestion allowed::

    met1            152292        201411          132.25%             9 /  2 / 71555
    met2            172464        206746          119.88%             2 /  9 / 61319
    met3            191147        191730          100.31%             8 /  2 / 41469
    met4            118630         94342           79.53%             1 /  6 / 23492
    Total           634533        694229          109.41%            20 / 19 / 197835

runs/cts.png shows the clock-tree database with the overflowing gcells of this
global route in red (made by ``scripts/layout_picture.py`` from a DEF of
``build/hca/cts.odb`` and ``build/hca/reports/route_congestion.rpt``).

The clock tree and its 4,500 hold buffers raised the overflow from 123,302 at
placement to 197,835. On global-route parasitics the worst slacks were::

    worst slack max -4.85
    worst slack min -0.79

``check_antennas`` found 1,102 nets and 1,412 pins over the ratio, since
diode insertion is left out (its legalization failed in full rows, DPL-0036).

The detailed router was given three iterations, to see every class of
violation rather than to close::

    [INFO DRT-0199]   Number of violations = 1030171.
    [INFO DRT-0199]   Number of violations = 921090.
    [INFO DRT-0199]   Number of violations = 906885.

Each pass took 31 to 32 minutes on 12 threads (5 h 45 min of CPU). After the
third, the violations by layer were::

    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing        274      0    732      0    754      0   1076      0
    Metal Spacing        0  34185      0  23602      0  48930      0  26612
    Short                0 239496   3345 199168   5491 203110   4284 115320

The option ``-droute_end_iter 3`` runs a fourth pass, which was slower still
(30% after 27 minutes, 880,665 violations), and we stopped it, so no routed
database, GDS or full sign-off run came out of this session. Shorts on every
layer make up 85% of the violations: the router had no room to take the
guides' overflow away.

Sign-off checks on the clock-tree database
==========================================

``signoff run`` on a copy of ``signoff/hca.toml`` outside the project whose
``files.odb`` names ``build/hca/cts.odb``, with ``--only
size,structure,equiv,crossings,placement,macros,grid``::

    PASS  size         2 of 2 items passed, 10 s
    FAIL  grid         6 of 7 items passed, 16 s
            fail pins: 30076 supply pins are on no net of their kind (global_connect ties cells that were added late): rebuffer4861/VGND, ...
    PASS  structure    7 of 7 items passed, 21 s
    PASS  placement    4 of 4 items passed, 26 s
    PASS  macros       7 of 7 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 36 s
    PASS  crossings    10 of 10 items passed, 36 s
    figures: synth_cells=61366 die_area_um2=3.682e+06 core_area_um2=3.5996e+06 cell_area_um2=7.3724e+05

The cells that repair adds after the last ``global_connect`` had no supply:
the placement and clock-tree stages now end with one. The structure check
passed once ``htrans[0]`` was allowed unread, and crossings once the eight
entries of ``signoff/hca.toml`` were written.

The project's own checks on a netlist written from the same database
(routing does not change the netlist):

- ``make scan-flush``: ``SCAN CHAINS PASS: 11330 flops on 8 chains`` and
  ``SCAN FLUSH PASS: 8 chains, 1553 pattern bits each`` (8 spare flops left
  off the chains; the trace first failed on them)
- ``make reset-x``: ``RESET X PASS: 5 outputs known for 50 cycles after reset``
- ``make utilization CHECK_DB=build/hca/cts.odb``: starting 45.92%
  (61,366 cells, 477,046 um2), 70.97% at the clock tree without taps
- ``make clock-tree CHECK_DB=build/hca/cts.odb`` as in runs/cts.rst

Not run: the full sign-off run in either mode, timing on extracted
parasitics, DRC, LVS, IR drop, gate-level simulation and the fault targets of
the own checks on this netlist.
