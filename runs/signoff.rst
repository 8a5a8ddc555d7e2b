=========================
First full sign-off runs
=========================

``make signoff`` was run twice from a clean clone with an empty build folder:
at d34e46b, and at 9822b57 after the fixes that the first run called for. Each
rebuilt the block from synthesis to GDS, ran ``signoff run signoff/hca.toml
--record`` in both modes at the three corners, and then the project's own
checks with their fault cases. The clone sits outside the project's folder, so
the ``lock`` check had no lock to compare and reports N/A there.

Run 1, d34e46b
==============

``make signoff`` took 6,076 s (1 h 41 min) and exited with an error, as it
must while checks fail. Stage times from its log:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 60
     - 53,561 cells, 447,127 um2 of standard cells
   * - floorplan, power grid, global placement with scan
     - 38
     - die 2,329.90 x 1,553.12 um
   * - placement and repair
     - 351
     - clk_core WNS -0.572 ns (ideal clocks); cells 63.0% of the core less macros
   * - clock tree and repair
     - 197
     - setup -1.197 ns, hold 0.065 ns (placement parasitics, both corners); 3,823 hold cells
   * - global and detailed routing (two passes)
     - 2,878
     - overflow 174,230; 820,565 then 625,875 router violations
   * - fill, GDS
     - 17
     -
   * - sign-off command
     - 2,218 (drc the longest)
     - SIGNOFF FAIL, 19 checks passed, 9 failed
   * - own checks and fault cases
     - about 500
     - clock tree failed, the rest passed

Global routing, with the met4 straps at twice the pitch and the smaller
netlist, overflowed less than at 9122428 (174,230 against 197,835), and each
detailed pass took 17 to 25 minutes instead of 32::

    met1            141914        186969          131.75%             9 /  2 / 66374
    met2            171004        194483          113.73%             2 /  8 / 56000
    met3            184938        174916           94.58%             8 /  2 / 32393
    met4            120575         83007           68.84%             2 /  7 / 19463
    Total           618431        639375          103.39%            21 / 19 / 174230

The sign-off command's verdict::

    SIGNOFF FAIL hca (not signed off): 19 passed; failed: gatesim, rtl, routing,
    antenna, drc, lvs, slack, clocks, electrical

Checks that passed: design, size, structure, bench, grid, crossings,
placement, equiv, parasitics, corners, coverage, macros, constrained,
exceptions, sdc, power (159 mW), ir, mutants and goals. The failures:

- ``routing``: 4 of 25 rules held. The router left shorts and spacing errors
  on every layer (for example 6,641 met3 spacing and 2,971 via3 cut shorts).
- ``drc``: 3 of 24 rules held, for example m1.2 spacing 54,280, m2.2 33,546,
  m3.2 9,831, m4.2 4,891, 159,006 in all. The deck took 37 minutes.
- ``lvs``: 1,819 shorts, and 420,274 wires that touch the SRAMs' inner metal
  where global routing had crossed the macros.
- ``antenna``: 743 nets over the ratio (diodes are left out).
- ``slack``: setup -3.885 ns at ss in func
  (``g_filter[1].u_phase_filter.g_lead[1].u_slot.ctl[4]`` to ``u_pair.data[168]``),
  561 endpoints; hold -0.711 ns at ss, -0.430 ns at tt and -0.230 ns at ff, in
  both modes. These figures rest on parasitics extracted from a layout with
  shorts.
- ``clocks``: port skew 1.158 ns against 0.5 ns at ss, clock slew 747 ps
  against 150 ps at tt on 2,554 pins.
- ``electrical``: slew over the limit on 5,520 pins at ss (worst 2.05 ns on a
  long repair wire), capacitance over on 42 pins.
- ``gatesim``: every bench run failed on the synthesized netlist from the
  all-ones and one random start, and on the final netlist from all ones, with
  ``AHB address phase never taken``. The bench drove the slave's ``hready``
  from an event on ``hreadyout``, and a flop that powers up at its reset value
  of 1 gives none, so ``hready`` stayed low. The older netlist of 9122428 fails
  the same way, so the synthesis change is not the cause. The bench now samples
  the pin once at the start (35b119d), and all nine runs then passed from all
  ones and from that random start on the synthesized netlist.
- ``rtl``: 23 of 11,597 registers' next states differ from the RTL, all in
  ``u_classifier.class_sum``. Yosys stored the unpacked array of eight 11-bit
  sums as two 44-bit rows, so the check paired RTL word 1 with the netlist's
  word 4 by name. A simulation of the workload showed the same sums in RTL and
  netlist at 40 sample points. The array is packed now (35b119d).

The project's own checks: the scan trace found 11,311 flops on eight chains and
the flush passed; the four-state reset simulation passed (five outputs known
for 50 cycles); utilization was 45.81% at the start and 70.47% at the end
(72.03% with taps); the clock-tree check failed at 7.857 ns of insertion delay
and 1.831 ns of skew (placement parasitics, since this commit did not yet give
it the extracted SPEF). Each fault case failed as it must.

An RTL run of the bench from a random start showed that the KDP alignment
assertion fired before reset, since it had no reset condition. It is disabled in
reset now (35b119d). The sign-off bench runs the RTL from a zero start only, so
no check had seen it.

Run 2, 9822b57
==============

``make signoff`` took 7,394 s (2 h 3 min) and exited with an error. Routing
took 3,738 s of it and the sign-off command about 45 minutes, most of it the
DRC deck (2,612 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1, d34e46b
     - Run 2, 9822b57
   * - synthesized cells (Yosys)
     - 53,561
     - 53,226
   * - placed WNS, ideal clocks
     - -0.572 ns
     - -0.537 ns
   * - setup after the tree (placement parasitics)
     - -1.197 ns
     - -3.527 ns
   * - global-route overflow
     - 174,230
     - 187,813
   * - router violations after passes 0 and 1
     - 820,565, 625,875
     - 1,090,940, 874,470
   * - sign-off setup, ss, func
     - -3.885 ns, 561 endpoints
     - -7.693 ns, 706 endpoints
   * - sign-off hold, ss / tt / ff
     - -0.711 / -0.430 / -0.230 ns
     - -0.493 / -0.360 / -0.254 ns
   * - DRC deck
     - 159,006 in 21 rules
     - 177,720 in 23 rules
   * - LVS shorts, SRAM-edge faults
     - 1,819, 420,274
     - 1,692, 451,300
   * - antenna nets
     - 743
     - 798
   * - static IR drop VDD / VSS
     - passed
     - 0.58% / 0.49%
   * - power (workload)
     - 159 mW
     - 163.15 mW
   * - insertion delay, skew (own script, ss)
     - 7.857 ns, 1.831 ns (placement parasitics)
     - 8.379 ns, 2.827 ns (extracted SPEF)
   * - utilization, start / final
     - 45.81% / 70.47%
     - 46.14% / 70.67%

The verdict::

    SIGNOFF FAIL hca (not signed off): 21 passed; failed: routing, antenna,
    drc, lvs, slack, clocks, electrical

``gatesim`` now passes 18 of 18 items and ``rtl`` 7 of 7, so the fixes of
35b119d did what was asked of them. The other failures are those of run 1,
and all follow from the unfinished routing: global routing overflows in every
band and over the macros (runs/final.png shows the router's violations in
red, many of them where routes cross the western SRAMs), the router is
stopped with shorts on every layer, LVS finds those shorts and the wires that
touch the SRAMs' internal metal, and the extracted parasitics of a shorted
layout give the slack, slew and capacitance figures. The setup path at ss
runs from ``u_moments.u_magnitude_slot.ctl[2]`` to
``u_moments.u_calibrate_slot.data[15]``, launched 0.7 ns late and captured
early by the clock tree.

The small RTL change of 35b119d moved the placement enough to make routing
worse (overflow 187,813 against 174,230), which shows how far past its
capacity the channel is: the result swings with noise.

A probe on the clock-tree database of this run put obstructions on met1 to
met4 over every macro before global routing. The overflow stayed at 189,275
(187,813 without), so routes across the macros are not what overflows; the
channels are.

The project's own checks: scan flush through 11,311 flops on eight chains
passed, the four-state reset simulation passed, utilization passed (46.14% at
the start), and the clock-tree check failed at 8.379 ns of insertion delay and
2.827 ns of skew on the extracted slow-corner SPEF. Each fault case failed as
it must.

What was not run: ``levels`` (no hardened block), ``faults`` (no project
fault is listed), ``lock`` (the clone lies outside the project folder), and
``record``, which the run renews (runs/signoff.csv is this run's).

Hand-off views
==============

``make views`` in the clone of run 2, after the Makefile gained the target
(47b9ea2, no stage input changed), wrote the abstract LEF (2,325.76 x 1,550.40
um), the SDC, the netlist, and a timing model and SPEF for each corner in
2 min 58 s. The platform's extraction rules have a single RC corner, so the
three SPEF files hold the same parasitics and only the timing models differ.
The views come from a layout that fails routing, so they serve integration
trials only.
