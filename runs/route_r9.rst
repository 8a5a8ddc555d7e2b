=====================================================
Layout of the mended RTL: final route, ECOs, sign-off
=====================================================

This record covers the stages after the repair stage on the mended RTL
(11ab686, pins placed first at 12567c6): the reroute stage, the flow after it
as changed at 819846f and cec953a, and the first sign-off runs on the
4.28 mm2 outline. The clean run is the clone of 12567c6 whose stages up to
the repair stage are in runs/route_r8.rst; it was brought to 819846f and then
cec953a between stages, and the content stamps kept every stage before the
changed ones.

Reroute stage
=============

The reroute stage routed the repaired block (4,885 diodes, 656 cells added
and 1,743 resized or moved by the repair stage) from the start, at twelve
threads: global routing with 1,155 overflowing gcell edges (trial route 757)
and 5,141,942 um of wire, in 291 s; the detailed router's violations after
passes 1 to 15::

    59,696  33,234  29,951  7,064  2,836  1,539  1,131  898  880  856  573  330  318  318  268

The stage took 4,174 s (d2d45d5's reroute on the RTL of 35b119d took
8,407 s for 116). The worst setup path on the flow's own extraction of these
routes (flow/closure_extract.tcl, then OpenSTA with the SDC, scratch) is the
classifier's class sum into the class gate::

    setup -1.293 ns (TNS -26.49 ns), hold -0.061 ns, 763 slew and 17 capacitance violations
    u_classifier.class_sum[70] -> u_classifier.class_gate[0]: arrival 15.80 ns, required 14.51 ns;
    launch clock 3.24 ns, capture clock 2.81 ns; 1.5 ns of it in three wire buffers
    (wire4147, wire412, wire411) between the two halves of the comparison

The repair stage had estimated -0.030 ns setup after its repairs on the
trial routes' parasitics, with the changed nets estimated from placement; a
full route moves that by more than a nanosecond. So the block needs a repair
after its final route.

Sign-off of a stand-in layout
=============================

The tail of the flow (finish, stream-out, sign-off) had never run on this
outline. To see its time and what it finds, the trial routes of 12567c6
(routing stage, 109 router violations, before the repair stage) were taken
as a stand-in for the antenna stage's output in a scratch clone: finish.tcl,
the flow's stream-out, and ``signoff run signoff/hca.toml -j 3 --only
layout,decks,timing,logic``. The run took 1,084 s at three threads, DRC 1,000 s
into it: the 2-hour DRC of the frozen outline's run came from its 211,932
results. What it found (SIGNOFF PARTIAL, 15 checks passed):

- passed: size, structure, placement, crossings, equiv, parasitics, corners,
  constrained, exceptions, sdc, grid, power, macros, ir.
- routing: 22 shorts and 7 rule groups failing (met1 shorts 40, met1 spacing 25,
  met2 shorts 18, met3 shorts 14), in two places: 58 of the 106 report lines
  around (1,635, 1,560) um, just off the north-east corner of ``u_table1``,
  and 46 around the north-east corner of ``u_sram_b1`` (x 1,400 to 1,700,
  y 900 to 1,100 um).
- drc: m1.2 21, m2.2 4, m1.7 1, m3.2 1, the same two squares.
- lvs: 12 shorts, and 17 places where a wire touches the inner met1 of an SRAM
  near (1,511 to 1,518, 937.89) um, inside ``u_sram_b1``.
- antenna: 887 nets (no diodes yet on the trial routes).
- slack: setup -1.874 ns at ss in func, 318 endpoints; hold met (0.031 ns).
- electrical: 3,614 slew and 111 capacitance violations at ss (before the
  repair stage).
- clocks: clock slew 163.4 ps against 150 ps at tt on one pin.

The project's own checks ran on the stand-in's netlist and database as well:
scan-flush, scan-flush-fault, reset-x, reset-x-fault and utilization-fault
passed; utilization failed on the starting utilization (27.29% against 45.5%
to 46.5%), its pending miss, with a final utilization of 40.61%.

ECO revision on a routed base
=============================

eco/eco.tcl stopped its router after the first pass, since the frozen
outline's base overflowed. On the stand-in base it routed with the flow's
fifteen passes through ``flow/route_round.sh`` (819846f): the first attempt
stopped with DRT-1231 on ``u_regs.g_register[25].g_stored.value_q[20]``'s
RESET_B (a pin drawn as three ports), the second routed its 41 added cells
and one removed cell with 89 router violations left (the base's 109 among
them) and 1,109 antenna pin violations (the base's, without diodes), in
1,293 s at three threads.

Timing ECO in place
===================

The closure stage, routed in place, had stopped with DRT-1231 on pins of
cells that its repairs add or resize (runs/route_r8.rst). flow/timing_eco.tcl
(cec953a) takes the wire off every net with a wire or via on li1 to met2
within half a micron of a changed cell as well. On the stand-in (scratch,
three threads) its repairs changed 2,308 cells (setup -1.693 ns to -0.030 ns
by the resizer's estimate), and the router took pin access and its first
pass with no DRT-1231 stop, with 5,968 + 6,495 + 301 nets unwired and
100,122 violations after the first pass.
