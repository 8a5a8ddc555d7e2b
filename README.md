# Sevillana-HCA

The hydrometeor classification and attenuation-correction unit of an X-band
dual-polarization radar processor. It sits between the moment estimator and the
product formatter, takes one 96-bit gate a cycle, computes Z, Zdr, rhoHV and
PhiDP, unwraps and filters the phase along range, stores each ray in a
double-buffered, SEC-DED protected ray buffer, corrects attenuation by ZPHI
from the far gate inwards, and classifies every gate into eight hydrometeor
classes through three membership-table SRAMs. An AHB-Lite slave on its own
clock holds the configuration, the tables and the status.

The block is implemented flat in sky130hd at 80 MHz, with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros. It comes in two revisions, `hca`
and `hca_eco` (a functional ECO on the routed `hca` database), and **neither is
signed off**. RTL freeze is declared at commit 35b119d (runs/freeze.rst), and
three faults found after it are mended at 11ab686: PIA left in front of
strong rain cells by the ZPHI backward pass, the host taking the core for in
reset after `hresetn` alone, and a ray admitted under `RUN` = 1 that ran under a
`RUN` = 0 bank (runs/rtl_mends.rst). The layout figures below come from the
RTL before those mends unless a row names the mended RTL.

On the mended RTL the first placement, run without its pins, laid the host
registers out on both sides of `u_table1` and the texture unit around
`u_table0`, and placement overflowed 3,619 gcell edges. The AHB pins now stand
east of the middle column, and the pins take places in their regions before
the first global placement (12567c6). With that, placement overflows 405
gcell edges and the routing stage's global route 757, against 441 and 1,072
for b142c0e, the lowest on this outline. The clean run of 12567c6 routed
the trial routes to 109 router violations after fifteen passes (61 minutes at
twelve threads), and its repair stage put in 4,885 diodes and repaired setup
from -1.693 ns (TNS -66.65 ns) on the extracted trial routes to -0.030 ns by
the resizer's estimate. The stages after it (reroute, closure, antenna
rounds, GDS and sign-off) have not run on the mended RTL (runs/route_r8.rst).

The block misses two targets of the specification, its die area and its
starting utilization. It is implemented on a die of 2,533.68 x 1,689.12 um
(4.280 mm2, aspect 1.500), 17.5% over the 3.642 mm2 maximum, where the
synthesized cells fill 27.3% of the core less the macros against the 46%
target. Signals may use met1 to met4 only, which the SRAMs block, so the logic
routes in the channels between them. On the outline fixed at RTL freeze
(2,325.76 x 1,550.40 um, 3.606 mm2) the shortest routes of the netlist needed
98% of those channels' tracks at placement and 120% after the tree stage, and
three floorplans of it overflowed global routing (runs/floorplan_r2.rst). On
the larger outline they take about half. Both misses stand in
`signoff/pending`.

`make signoff` builds both revisions from a clean checkout to GDS, routes the
ECO on the base database, and runs the sign-off command and the project's own
checks on each. Its last run (clean clone of cbc8bf3, runs/route_r2c.rst) was
on the frozen outline and fails routing, DRC, LVS, antennas, timing, clocks
and electrical limits on both revisions, because global routing overflowed and
the detailed router left shorts and opens. On the larger outline the flow now
routes in detail (clean runs of b142c0e, da83546 and d2d45d5,
runs/route_r4.rst to runs/route_r6.rst): global routing overflows 441 gcell
edges at placement and 1,072 at the routing stage, against a budget of zero,
and the detailed router ends at 118 violations after its fifteen passes (84
minutes for b142c0e). Repairs that the detailed router had to mend in place
converged far more slowly (2,176 violations after ten passes of a diode
round), so the routing stage's routes are now a trial: the repair stage puts
in the diodes and the timing and electrical repairs that they call for, and
the reroute stage routes the repaired block again from the start, which ended
at 116 violations (d2d45d5, 8,407 s). On those final routes 430 nets still
break the antenna ratio, and setup is -1.541 ns (TNS -23.50 ns) with hold met,
on extracted parasitics. The closure stage puts in the last diodes and timing
repairs; routing them in place, with the other nets' wires kept, stopped with
DRT-1231 (a pin without an access point, on an untouched net) in every form
tried, so it now takes every wire off and routes the whole block from its
guides, as the kit's closing notes advise (0a87a14, runs/route_r6.rst); in
its clean run it stood at 889 router violations after thirteen of its fifteen
passes, after more than five hours. Routes kept in place stop with DRT-1231
only on nets that reach a pin drawn as more than one port (RESET_B of the
reset flops, among others); with those nets unwired, an antenna round routed
in place on the final routes ran with no stop and took the nets over the
antenna ratio from 430 to 47 in three passes, and stood at 503 router
violations after twelve passes. The antenna stage (c7325c0) runs two such
rounds after the closure stage. The closure stage routed in place the same
way in a scratch test on the trial routes of 12567c6, and stopped with
DRT-1231 in four attempts on pins of the cells that its timing repairs add
or resize (runs/route_r8.rst), so it still routes from its guides. Both routes still leave several hundred violations, gathered
at the north-east corner of the table SRAM `u_table0`, where 278 of the full
route's 889 lie inside the macro's outline (runs/route_r7.rst,
runs/route_r7_violations.png), and
neither had finished when this was written, so there is no closure result or
sign-off run of the larger outline yet. On parasitics extracted from the trial routes, before any
repair, setup was -1.465 ns (TNS -93.71 ns) and hold -0.087 ns at the slow corner. The clock
tree of revision 3 has six cells from the pin to every register and meets its
insertion-delay and skew limits at the end of the tree stage, on placement
parasitics (3.453 ns and 0.474 ns against 3.5 and 0.6 ns, runs/clock_r3.rst).

![Detailed routes of the clean run of 12567c6 (mended RTL, trial routes) after fifteen passes: met1 to met4 wires, SRAMs grey, keep-outs hatched, the 109 remaining router violations red](runs/route_12567c6.png)

## Targets and results

Figures are from the last `make signoff` run (runs/route_r2c.rst, clean clone
of cbc8bf3, on the frozen outline) unless the row says otherwise. Figures of
the 4.28 mm2 outline come from the clean runs (placement to detailed routing)
or scratch runs of the flow at the commit named, and none from a routed,
signed-off database of that outline; every target that they or the cbc8bf3 run miss is
open and stands in `signoff/pending`. Slack is on the parasitics that
sign-off extracted from a layout with shorts and opens.

| Target | Specification | `hca` | `hca_eco` | Run, commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: routing, antenna, drc, lvs, slack, clocks, electrical open, each in `signoff/pending` | SIGNOFF OPEN: the same seven open, frozen passes | route_r2c.rst, cbc8bf3 |
| Setup, every mode and corner | no negative slack | mended RTL, not yet signed off: -1.693 ns (TNS -66.65 ns) on the flow's extraction of the trial routes of 12567c6, before repair; -19.331 ns at ss in func, 707 endpoints; -3.022 ns at tt (frozen outline); 4.28 mm2 outline, not yet signed off: -1.541 ns (TNS -23.50 ns) on the flow's extraction of the final routes before closure | -19.331 ns at ss, 712 endpoints | route_r8.rst, clean run of 12567c6; route_r2c.rst, cbc8bf3; route_r6.rst, clean run of d2d45d5 |
| Hold, every mode and corner | no negative slack | mended RTL, not yet signed off: 0.002 ns on the flow's extraction of the trial routes of 12567c6; -0.572 ns at ss, -0.435 ns at tt, -0.293 ns at ff (frozen outline); 4.28 mm2 outline, not yet signed off: 0.021 ns on the flow's extraction of the final routes before closure | -0.572 ns at ss | route_r8.rst, clean run of 12567c6; route_r2c.rst, cbc8bf3; route_r6.rst, clean run of d2d45d5 |
| Insertion delay, skew (clk_core, ss) | at most 3.5 ns, 0.6 ns | 3.453 ns, 0.474 ns on placement parasitics at the end of the tree stage (own script), not yet routed; 5.708 ns, 1.737 ns on the extracted SPEF of the frozen outline | 5.708 ns, 1.737 ns on the frozen outline (own script, extracted SPEF) | clock_r3.rst, tree of 1dc47f1 on trial 14r (82c4473); route_r2c.rst, cbc8bf3 |
| Port skew, clock slew | sign-off limits | port skew 0.648 ns against 0.5 ns; clock slew 331 ps against 150 ps at tt on 372 pins | port skew 0.652 ns; clock slew 331 ps at tt on 372 pins | route_r2c.rst, cbc8bf3 |
| Slew, capacitance | Liberty and SDC limits | slew over on 6,104 pins at ss, capacitance over on 122 | slew over on 6,113 pins at ss (worst 5.033 ns at an ECO repair buffer), capacitance over on 125 | route_r2c.rst, cbc8bf3 |
| Global routing | no overflow | mended RTL: 405 overflowing gcell edges at placement and 757 at the routing stage with the pins placed first (12567c6); 899 and 4,655 before that, and 3,619 at placement with the AHB pins free along the north edge; RTL of 35b119d: 441 at placement and 1,072 at the routing stage on the 4.28 mm2 outline (564 and 1,271 before 2c48456), 1,390 at the reroute stage of d2d45d5 (route_r6.rst); 197,516 after the tree on the frozen outline | the base's, with the changed nets routed again | route_r8.rst, clean runs of e4df486 and 12567c6; route_r4.rst, clean run of b142c0e; route_r6.rst, clean run of d2d45d5; route_r2c.rst, cbc8bf3 |
| Detailed routing | no violation | mended RTL, trial routes of 12567c6: 58,634 after the first pass, 642 after the ninth, 109 after the fifteenth (met1 shorts 45, met1 spacing 25, met2 shorts 17, met3 shorts 12); RTL of 35b119d, 4.28 mm2 outline: 62,526 router violations after the first pass, 734 after the ninth, 118 after the fifteenth and last (met1 shorts 69, met2 23, met3 14); the final full route after the repair stage (d2d45d5) 116; the closure stage's route of 0a87a14 889 after its thirteenth pass, unfinished; an in-place antenna round on d2d45d5's final routes 691 after its eleventh (scratch), unfinished; not yet checked by sign-off; frozen outline: 1,809,535 after one pass, sign-off check fails 21 of 25 items with 47,579 markers | the base's, with the changed nets routed again; 47,683 markers | route_r8.rst, clean run of 12567c6; route_r4.rst, clean run of b142c0e; route_r6.rst, clean run of d2d45d5 and closure at 0a87a14; route_r7.rst, closure at 0a87a14 and scratch round of c7325c0; route_r2c.rst, cbc8bf3 |
| DRC | clean | 23 of 26 items fail, 211,932 results (m1.7 97,753, m1.2 59,897, m2.2 29,108, m2.7 14,173) | 23 of 26 items fail, 212,067 results | route_r2c.rst, cbc8bf3 |
| LVS | clean | 1,933 shorts, 486,907 wires touching SRAM inner metal | 1,900 shorts, 486,911 wires touching SRAM inner metal | route_r2c.rst, cbc8bf3 |
| Antennas | clean | 933 nets; 4.28 mm2 outline: 1,007 nets and 1,170 pins over the ratio on the detailed routes by the flow's own check; 4,707 diodes in the first round, after which 164 nets were still over (scratch, five router passes); on the final routes of d2d45d5, with the trial's 4,707 diodes in, 430 nets and 507 pins over, 47 nets and 50 pins after one diode round routed in place for three passes (scratch); not yet checked by sign-off | 934 nets | route_r2c.rst, cbc8bf3; route_r5.rst, da83546 and scratch on b142c0e; route_r6.rst, d2d45d5; route_r7.rst, scratch on d2d45d5 |
| Static IR drop | at most 3% per rail | 0.44% VDD, 0.40% VSS (SRAM power estimated) | 0.44% VDD, 0.40% VSS | route_r2c.rst, cbc8bf3 |
| Power | (figure only) | 150.6 mW on the workload (estimate) | 150.6 mW | route_r2c.rst, cbc8bf3 |
| Frozen base | no change outside `except` | - | pass (only the removed gate `_73423_` changes) | route_r2c.rst, cbc8bf3 |
| ECO size | at most 200 cells added or moved | - | 121 (120 added, 1 removed, 0 moved), own script | route_r2c.rst, cbc8bf3 |
| Cells | 38,000 (sign-off's size bar at 1.5 times) | 53,588 synthesized at two filter iterations, 1.41 times (53,226 at 35b119d) | 30 gates, 2 buffers and 88 repair buffers added, 1 gate removed (on the RTL of 35b119d) | clean run of fb4dec8 (runs.rst); runs/freeze.rst, 35b119d; route_r2c.rst, cbc8bf3 |
| Die area | 3,570,000 to 3,642,000 um2 | 4,279,690 um2 (17.5% over), listed in `signoff/pending`; 3,605,858 um2 on the frozen outline | same outline | floorplan_r3.rst, trial 14r (82c4473); route_r2c.rst, cbc8bf3 |
| Starting utilization | 46% | 27.29% (27.27% before the mends), listed in `signoff/pending`; 46.14% on the frozen outline, final 70.06% (71.67% with taps) | - | CI of e4df486 (runs.rst); floorplan_r3.rst, trial 14r (82c4473); route_r2c.rst, cbc8bf3 |
| Die aspect ratio | 1.49 to 1.51 | 1.5000 (2,533.68 x 1,689.12 um); 1.5001 on the frozen outline | same outline | floorplan_r3.rst, trial 14r (82c4473); route_r2c.rst, cbc8bf3 |
| Ray latency | at most 128 cycles | 79 cycles | - | route_r2c.rst, cbc8bf3 |
| Gap between rays | at most 16 cycles | 7 cycles | - | route_r2c.rst, cbc8bf3 |
| Stalls inside rays | 0 | 0 | - | route_r2c.rst, cbc8bf3 |
| Coverage | 90% of lines and branches | pass (99.1% lines, 97.8% branches) | pass | route_r2c.rst, cbc8bf3 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (at 11ab686 as at cbc8bf3) | pass | rtl_mends.rst, 11ab686; route_r2c.rst, cbc8bf3 |
| Bench, gate-level bench | pass | RTL bench 16 of 16 items, twelve runs, at 11ab686 (`make function`); gate-level pass (18 of 18) at cbc8bf3 | 16 of 16; gate-level pass (24 of 24) | rtl_mends.rst, 11ab686; route_r2c.rst, cbc8bf3 |
| Crossings, equivalence, structure, RTL match | pass | pass | pass | route_r2c.rst, cbc8bf3 |
| Scan flush, four-state reset | pass | pass: 11,311 flops on 8 chains; 5 outputs known after reset | pass: 8 chains flushed; 5 outputs known after reset | route_r2c.rst, cbc8bf3 |

## Tools

The project needs the tools of the chip machine image: the `signoff` command,
which is the project's sign-off, OpenROAD-flow-scripts (synthesis only),
OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout with its Python module,
and the sky130A kit with `sky130_sram_macros` under `$PDK_ROOT`. Only a
`SIGNOFF PASS` from `signoff` counts as signed off.

## Test command

    make ci

CI calls it through `.ci/run`, which first installs the Debian packages that
the Makefile calls and checks that the machine's tools are present. It runs the
model's self-test, `signoff run signoff/hca.toml --only
lock,design,bench,mutants,coverage` (coverage since RTL freeze), synthesis,
floorplan, power grid and global placement with scan, `signoff run --early` on
the globally placed database, and `scripts/check_floorplan.tcl` on that
database (outline, macros, channels, obstructions, zone densities, pins, scan
chains) and, to show that it fails, on a copy with a turned macro and a moved
pin, on one with a zone over its density limit, and on the same database with
no pending list. The check prints the starting utilization as a miss while
`signoff/pending` lists it, and fails if the row is missing or the figure
meets the target. From a clean clone with an
empty HOME it took 7 to 11 minutes beside this session's layout runs (fb4dec8
to d81191f, runs/runs.rst).

`make place`, `make cts`, `make route`, `make gds` and `make views` run the
later stages. The routing stage (`flow/route.tcl`) routes globally and in
detail; its routes are a trial. The repair stage (`flow/repair.tcl`) puts in
the diodes that the trial routes' antenna ratios call for and repairs slew,
capacitance, setup and hold on their parasitics (extracted by
`flow/closure_extract.tcl` in a session of its own), then takes every wire
off, and the reroute stage (`flow/reroute.tcl`) routes the repaired block from
the start with the routing stage's settings. The closure stage
(`flow/closure.tcl`) then repairs timing on the final routes' extracted
parasitics, puts in the diodes that those routes still call for, takes every
wire off and routes the whole block from its guides. Two antenna rounds
(`flow/antenna.tcl`) follow, each in a session of its own: diodes for what
the routes still break, and the router on the routed block with every other
wire kept, apart from the nets that reach a pin drawn as more than one port,
on which routes kept in place stopped with DRT-1231 (runs/route_r7.rst). Both
stages take their diode and unwiring procedures from `flow/in_place.tcl`, and
each antenna round runs under `flow/route_round.sh`, which runs it again with
the nets of the named pins unwired when it stops with DRT-1231 all the same.
Fill and GDS follow. `make signoff` (run as `make -j2 signoff`, so that the ECO routes
beside the base revision's sign-off) rebuilds both revisions from a clean
checkout to GDS. For `hca` it runs `signoff run signoff/hca.toml --record` and
the project's own checks: the scan flush through all eight chains and the
four-state reset simulation on `build/hca/final.v`, the clock insertion-delay
and skew script on the sign-off run's slow-corner SPEF, and the utilization
script, each with the fault case that it must fail on. For `hca_eco` it builds
the patched RTL and bench, synthesizes them, makes the edit list, runs
`eco/eco.tcl` on `build/hca/final.odb` and streams the GDS, then runs
`signoff run signoff/hca_eco.toml --record`, the ECO cell count
(`scripts/eco_cells.tcl`) with its fault case, and the scan flush, reset and
clock-tree checks on the ECO database. It fails if any of them fails. The last
run took 4 h 42 min, of which 92 minutes were routing and about 124 minutes
the base revision's sign-off command, most of them in its DRC check
(runs/route_r2c.rst).

`make views` writes the hand-off views of both revisions into
`build/hca/views` and `build/hca_eco/views`: the abstract LEF, the netlist, the
SDC of each mode, and a Liberty timing model and extracted SPEF for each of the
three corners, each corner in a session of its own (integration notes, "Hand-off views"). The
platform's extraction rules have a single RC corner, so the three SPEF files
hold the same parasitics. The views of both revisions were last written from
the final databases of the cbc8bf3 run, the `hca_eco` one after the ECO's
repair round (runs/route_r2c.rst). Both revisions fail sign-off, so the views
serve integration trials only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-accurate reference model and its self-test |
| `tb/` | self-checking top-level bench (twelve runs in sign-off), scan-flush and reset benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | the project's own checks, and generators of the pictures under runs/ (`layout_picture.py`, `drc_map.py`) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan (`spec.rst`), interface specification, design review |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the project writes for its own checks |

## Open items

Each miss stands in `signoff/pending`, the sign-off command's under keys
`hca:CHECK` and `hca_eco:CHECK`, and the project's own scripts' under keys
without a colon.

- Global routing overflows. Signals may use met1 to met4 only, which the SRAMs
  block, so every route runs in the channels between the macros. On the
  frozen outline the shortest routes of the netlist needed 98% of the tracks
  that the routing stage leaves for signals at placement and 120% after the
  tree stage, and global routing overflowed 197,516 gcell edges at the routing
  stage (runs/floorplan_r2.rst, runs/route_r2c.rst), so the block moved to the
  4.28 mm2 outline with the die-area miss listed. There, keep-outs over the
  two densest clusters, cells kept off the macros and bridge buffers for nets
  that would cross a macro (runs/floorplan_r3.rst), a tree of few long stages
  (runs/clock_r3.rst), the kit's layer adjustments on met1 and met2 with
  ten rounds of rip-up (runs/route_r3.rst), and repair's cells placed again by
  an incremental, routability-driven placement (runs/route_r4.rst) brought the
  overflow to 441 edges at placement and 1,072 at the routing stage. About a
  quarter of that is
  vertical edges in the gcell rows that hold a macro row's edge, which global
  routing counts as blocked; most of the rest lies in the first street beside
  the middle macro row and where the streets meet the bands.
- Detailed routing ends with violations. Before 2c48456 the router's
  violations fell from 66,369 after the first pass to 1,837 after the twelfth
  while a pass grew to 29 minutes; they gathered beside the north-middle SRAM,
  where repair's buffers had been legalized at the edges of a macro and a
  keep-out (50 um bins at 76% to 93% of their rows). With those cells placed
  again by an incremental global placement, the clean run of b142c0e ends at
  118 after fifteen passes in 84 minutes (runs/route_r4.rst), in the
  ray-buffer street under the middle SRAM of row M and along the west edge
  channel, where global routing had dropped a trunk branch's double-width
  rule (seven branches lose it, GRT-0273).
- Diode repair stopped in the tool's incremental global routing (GRT-0183,
  heap underflow in 3D maze routing) in every form tried with the clock
  tree's non-default rules on the nets (runs/route_r4.rst). With the rules
  taken off around the repair and put back before detailed routing (59bd9a7),
  repair_antennas runs on the detailed routes: 4,707 diodes for 1,007 nets
  and 1,170 pins over the ratio. On global routes, where the kit's notes place
  it, it still stops the same way (scratch, runs/route_r5.rst), and with
  `-diode_only` it put in about 10,000 diodes in three iterations before
  stopping on congestion (GRT-0232, scratch, runs/route_r6.rst). The repair
  moves no other cell but takes the whole wire off each net that it gives a
  diode (1,521 nets on b142c0e's routes), and the router then mends those
  nets in place slowly (2,176 violations after ten passes), so the repair
  stage now places the trial routes' diodes before a full route. A net's
  antenna ratio does not carry over from one full route to the next: on the
  final routes of d2d45d5, with the trial's 4,707 diodes in, 430 nets are
  over the ratio, 395 of which the trial routes did not break.
- The closure stage (`flow/closure.tcl`) has not completed a run (its clean
  run at 0a87a14, which routed from its guides, stood at 889 router
  violations after thirteen of fifteen passes when it was stopped), nor has
  the antenna stage that follows it (`flow/antenna.tcl`; a scratch round of
  it on the final routes of d2d45d5 stood at 503 after twelve passes,
  runs/route_r7.rst). Routed in place as the antenna stage does, it stopped
  with DRT-1231 on pins of the cells that its repairs add or resize, in four
  attempts with 3, 7, 1 and 9 new pins (scratch on the trial routes of
  12567c6, runs/route_r8.rst), so it routes from its guides. Its
  router stopped in its first pass at first (DRT-1010) because the stage had
  extracted first: extraction reorders each wire into chained paths, which
  the router misreads, and it then reads wires of other nets on the wrong
  layers (874,669 violations in one pass over unchanged routes, against 658
  without extraction, runs/route_r5.rst); the extraction now runs in a session
  of its own (`flow/closure_extract.tcl`). On the final routes of d2d45d5
  every route that kept the untouched nets' wires then stopped in its first
  pass with DRT-1231 (a pin with no access point, on an unchanged flop's
  reset pin or a clock leaf buffer's output), with the diodes, the timing
  repairs or both (runs/route_r6.rst), so the stage routes the whole
  block from its guides after its repairs (0a87a14). On the final routes,
  before its repairs, setup is -1.541 ns (TNS -23.50 ns) and hold 0.021 ns;
  its repairs change 701 cells. So every DRC, LVS, antenna, parasitics,
  slack, clock and electrical figure in the table still comes from the frozen
  outline's run (cbc8bf3).
- The layout of the mended RTL stops at the repair stage (clean run of
  12567c6, runs/route_r8.rst): the reroute, closure, antenna, GDS and
  sign-off stages and the ECO revision have not run on it, so every sign-off
  figure in the table still comes from the RTL of 35b119d. Its placement
  with the pins placed first is runs/place_12567c6.png, and the placement of
  fb4dec8 that split the host registers across `u_table1` is
  runs/place_fb4dec8.png (overflowing gcells red). Setup at the tree stage is
  -0.670 ns on placement parasitics (classifier class sums into the class
  gate).
- The clock tree misses both limits: 5.29 ns of insertion and 1.44 ns of skew
  on placement parasitics at the end of the tree stage, and 5.708 ns and
  1.737 ns on the extracted slow SPEF (runs/clock_r2.rst, runs/route_r2c.rst).
  Each register hangs on a leaf buffer under its gate, and the sign-off clock
  slew limit still fails on 372 pins (331 ps against 150 ps at tt), on the
  parasitics of the overflowing routing. A tree without the leaf level
  (3438893) gave 4.688 ns and 0.915 ns at the tree stage, but 5.726 ns and
  1.677 ns after routing, and failed the clock slew limit on 5,459 pins
  (runs/route_r2b.rst), so the leaves came back. A tree that meets both limits
  needs a faster upper tree than the builder's H-tree, whose leaves reach the
  zone taps over up to 1,211 um across the macros (runs/cts_r2.png,
  runs/cts_r2_drivers.png).
- On the frozen outline diode insertion was left out of routing, since its
  legalization failed in the full rows, so antenna violations remained there.
  The routing stage now inserts diodes after detailed routing (up to two
  rounds); repair on global routes was tried on the 4.28 mm2 outline and
  stopped, since it rerouted 16,380 nets for over 25 minutes
  (runs/route_r3.rst).
- The ECO's repair round buffers its new nets with the base held, but the
  incremental router detours them through the overflowing base, so some ECO
  nets still miss slew on extracted parasitics, and 25 endpoints of
  `u_zphi_bwd.integral` miss setup on placement parasitics, since base
  registers may not be resized (runs/route_r2.rst, runs/route_r2c.rst). No
  base cell moves to make room, and 11 repair buffers aimed at points on a
  macro stand 340 to 470 um from their targets (runs/route_r2c.rst).
- The synthesized cell count, 53,588, is 1.41 times the specification's
  38,000 at the smallest number of filter iterations, inside sign-off's size
  bar of 1.5 times.
- The latency and gap limits hold for rays of equal length. For a ray D gates
  shorter than the one before it, the specification bounds latency by 128 + D
  and the gap by 16 + D, and the bench checks those bounds.
- Two mutants survive the bench (19 and 110, runs/mutants.rst). The ports show
  no forbidden difference for either, and the design check refuses a bench
  that reaches inside the design, so no assertion can stand in.
- The sign-off bench runs the RTL from a zero start only. The KDP alignment
  assertion fired from a random start until 35b119d, and the other
  assertions have not been run from one.
- ORFS synthesis reruns when `design.json` changes, bench entries included,
  because its stamp covers the whole file.
- Release 1.0 is not tagged, since `signoff run --release` needs nothing open.
