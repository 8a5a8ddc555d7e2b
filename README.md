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
signed off**. RTL freeze is declared at commit 35b119d (runs/freeze.rst). The
layout and sign-off figures below come from the run of the corner keep-outs
(640ff5b, brought to f94e3c3 before the repair stage, runs/route_r11.rst)
unless a row says otherwise.

The macros stand in three rows of three, and the logic lives in the channels
between them. Routes from a band into a street turn at the macro corners, and
on the earlier layout (the clean run of 12567c6, runs/route_r9.rst) the
detailed router's last violations gathered at two of them, among packed
cells. A keep-out of 30 by 30 um now stands outside each of the 24 corners
that face a street. With it the trial routes end at 5 router violations
after fifteen passes (109 before), the repair stage puts in 4,433 diodes and
repairs setup from -1.033 ns on the extracted trial routes to -0.244 ns by
the resizer's estimate, and the reroute stage routes the repaired block from
the start to 30 router violations (268 before), all on one net
(`bridge_repaired_net_16`) that the router took through the obstruction over
`u_sram_b1`. Those routes are the final ones. Routed again in place with a
bridge buffer, that net routed clean, but putting the clock trunk's wires back
after the in-place route shorted them to two signal nets, so that stage
(`make net-repair`) stays outside the build. The antenna
round and the timing ECO that change the routed block in place stay outside
the build, as on the earlier layout (runs/route_r9.rst).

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
checks on each. In its run on the corner keep-outs (`make -j2 signoff`, with
the sign-off command of `hca` run again after the pending row of DRC, under
which nothing failed, was taken out) the sign-off command ends SIGNOFF OPEN
for `hca`: DRC is clean, and the function, logic, grid, placement, macro,
power, IR-drop, parasitics, corner, clock and constraint checks pass. Routing
and LVS fail on the one net through `u_sram_b1` (2 shorts to the supplies,
and wires touching the SRAM's inner met1), and antennas, slack, electrical
limits and the die area fail, each in `signoff/pending`. Of the project's own
checks the scan flush and the four-state reset pass, and the clock tree (3.967
ns of insertion and 1.006 ns of skew against 3.5 and 0.6 ns) and the starting
utilization fail, both in `signoff/pending`. For `hca_eco` it ends SIGNOFF
OPEN with the frozen base passing; the ECO changes 48 cells, and its own
checks pass (cell count 48 against at most 200, scan flush, reset X) but for
the clock tree (3.968 ns and 1.008 ns), listed. The ECO's route leaves the
base's 30 router violations, and putting the clock trunk's wires back after it
adds two shorts and 9 DRC results. Setup misses by 1.620 ns at the slow corner
(265 endpoints) from the ZPHI backward pass's bank select into a classifier
table address register, and hold by 0.098 ns at the typical corner and 0.096
ns at the fast corner. 422 nets break the antenna ratio on the final routes,
although the repair stage put in 4,433 diodes for the trial routes: a net's
ratio does not carry over from one full route to the next, and the stages that
route in place after the final route have not served (runs/route_r9.rst).

![Final routes with the corner keep-outs (reroute stage of the run of 640ff5b and f94e3c3): met1 to met4 wires, SRAMs grey, keep-outs hatched, the 30 remaining router violations red, all on one net inside u_sram_b1](runs/route_640ff5b.png)

## Targets and results

Figures of `hca` and `hca_eco` are from the sign-off of the layout with the
corner keep-outs (`make -j2 signoff` on the run of 640ff5b, brought to f94e3c3
before the repair stage, with the sign-off command of `hca` run again after
its pending rows were corrected, runs/route_r11.rst). Every target that they
miss is open and stands in `signoff/pending`. Slack is on the parasitics that
sign-off extracted from the final layout.

| Target | Specification | `hca` | `hca_eco` | Run, commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass, DRC among them; routing, antenna, lvs, slack, electrical and goals (die area) open, each in `signoff/pending` | SIGNOFF OPEN: 22 checks pass (frozen among them); routing, antenna, drc, lvs, slack, electrical and goals open, each in `signoff/pending` | route_r11.rst, 640ff5b, f94e3c3 |
| Setup, every mode and corner | no negative slack | -1.620 ns at ss in func (265 endpoints, TNS -82.44 ns): `u_zphi_bwd.corr_bank` into `u_classifier.g_address[1].addr0_q[0]` | -1.621 ns at ss in func (292 endpoints, TNS -93.08 ns), the same path | route_r11.rst, 640ff5b, f94e3c3 |
| Hold, every mode and corner | no negative slack | -0.048 ns at ss (6 endpoints), -0.098 ns at tt (69) and -0.096 ns at ff (77): `u_kdp` slot registers into a scan input, and `u_zphi_bwd.d_gate` into `exponent_gate` | -0.049 ns at ss, -0.098 ns at tt, -0.096 ns at ff (77 endpoints) | route_r11.rst, 640ff5b, f94e3c3 |
| Insertion delay, skew (clk_core, ss) | at most 3.5 ns, 0.6 ns | 3.967 ns, 1.006 ns on sign-off's slow SPEF (own script) | 3.968 ns, 1.008 ns (own script) | route_r11.rst, 640ff5b, f94e3c3 |
| Port skew, clock slew | sign-off limits | pass: port skew 0.490 ns (clk_core, at most 0.5) and 0.180 ns (hclk) at ss; clock slew 139.6 ps at tt | pass: port skew 0.491 ns and 0.180 ns; clock slew 139.6 ps | route_r11.rst, 640ff5b, f94e3c3 |
| Slew, capacitance | Liberty and SDC limits | slew over on 888 pins at ss (worst 3.038 ns), capacitance over on 24 (worst 512.4 fF) | slew over on 884 pins at ss, capacitance over on 24 | route_r11.rst, 640ff5b, f94e3c3 |
| Global routing | no overflow | 437 overflowing gcell edges at placement (summed over the zones), 777 at the routing stage and 1,107 at the reroute stage | the base's, with the changed nets routed again | route_r11.rst, 640ff5b, f94e3c3 |
| Detailed routing | no violation | 30 router violations after fifteen passes of the reroute stage, all on `bridge_repaired_net_16`; sign-off: 2 shorts (that net to VDD and VSS), met1 shorts 14, met2 shorts 8, met3 shorts 14 | 30 router violations after the ECO route's fifteen passes (the base's); sign-off: 4 shorts (the base's two, and two signal nets to clock trunk wires put back after the route) | route_r11.rst, 640ff5b, f94e3c3 |
| DRC | clean | clean | 9 results (m1.2 1, m2.2 3, m3.2 5) at the clock trunk wires put back after the ECO route | route_r11.rst, 640ff5b, f94e3c3 |
| LVS | clean | 1 short (`bridge_repaired_net_16` to the supplies); 7 wires touching SRAM inner met1 | 3 shorts; 4 wires touching SRAM inner met1 or met2 | route_r11.rst, 640ff5b, f94e3c3 |
| Antennas | clean | 422 nets over the ratio, with the repair stage's 4,433 diodes from the trial routes | 423 nets over the ratio | route_r11.rst, 640ff5b, f94e3c3 |
| Static IR drop | at most 3% per rail | 0.36% VDD, 0.33% VSS | 0.36% VDD, 0.33% VSS | route_r11.rst, 640ff5b, f94e3c3 |
| Power | (figure only) | 141.2 mW on the workload at tt | 141.2 mW | route_r11.rst, 640ff5b, f94e3c3 |
| Frozen base | no change outside `except` | - | pass (9 of 9 items) | route_r11.rst, 640ff5b, f94e3c3 |
| ECO size | at most 200 cells added or moved | - | 48 (47 added, 1 removed, 0 moved), own script; 197 nets routed again | route_r11.rst, 640ff5b, f94e3c3 |
| Cells | 38,000 (sign-off's size bar at 1.5 times) | 53,579 synthesized (sign-off's count), 1.41 times | 47 cells added, 1 removed, 0 moved (eco.tcl) | route_r11.rst, 640ff5b, f94e3c3 |
| Die area | 3,570,000 to 3,642,000 um2 | 4,279,690 um2 (17.5% over), listed in `signoff/pending` | same outline | route_r11.rst, 640ff5b, f94e3c3 |
| Starting utilization | 46% | 27.29%, listed in `signoff/pending`; final 42.74% (44.29% with taps) | - | route_r11.rst, 640ff5b, f94e3c3 (own script) |
| Placed area | at most 1.15 times the scan-inserted netlist after placement, 1.20 times at the end | 1.195 times after placement (612,361 um2 against 512,642 um2), 1.359 times on the final routes (696,682 um2), listed in `signoff/pending` | - | route_r11.rst, 640ff5b, f94e3c3 (own scripts) |
| Zone density | no zone above 65% at the end | 39.5% at global placement, 55.5% after the tree stage, 56.7% on the final routes before fill (street_m1) | - | route_r11.rst, 640ff5b, f94e3c3 (own scripts) |
| Die aspect ratio | 1.49 to 1.51 | 1.5000 (2,533.68 x 1,689.12 um) | same outline | route_r11.rst, 640ff5b, f94e3c3 |
| Ray latency | at most 128 cycles | 79 cycles | - | route_r11.rst, 640ff5b, f94e3c3 |
| Gap between rays | at most 16 cycles | 7 cycles | - | route_r11.rst, 640ff5b, f94e3c3 |
| Stalls inside rays | 0 | 0 | - | route_r11.rst, 640ff5b, f94e3c3 |
| Coverage | 90% of lines and branches | pass (99.1% lines, 97.9% branches) | pass | route_r11.rst, 640ff5b, f94e3c3 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | route_r11.rst, 640ff5b, f94e3c3 |
| Bench, gate-level bench | pass | 16 of 16 items, twelve runs; gate-level 24 of 24 (synthesized and final netlists) | 16 of 16 with the ECO bench; gate-level 24 of 24 | route_r11.rst, 640ff5b, f94e3c3 |
| Crossings, equivalence, structure, RTL match | pass | pass | pass | route_r11.rst, 640ff5b, f94e3c3 |
| Scan flush, four-state reset | pass | pass: 11,180 flops on 8 chains, 1,532 pattern bits each; 5 outputs known for 50 cycles after reset | pass: 8 chains flushed, 1,532 pattern bits each; 5 outputs known after reset | route_r11.rst, 640ff5b, f94e3c3 |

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
chains, through buffers and delay cells) and, to show that it fails, on a
copy with a turned macro, a moved pin and a cut scan chain, on one with a zone
over its density limit, and on the same database with no pending list. The check prints the starting utilization as a miss while
`signoff/pending` lists it, and fails if the row is missing or the figure
meets the target. From a clean clone with an
empty HOME it took 339 s at cb14913 and 374 s at 6935857, beside the layout
runs of the mended RTL (runs/runs.rst).

`make zphi-front` builds the model's survey of the PIA that the ZPHI backward
pass leaves in front of a rain cell, for each of the 326 pairs of `ZPHI_B` and
`ZPHI_KA` that b from 0.6 to 1.0 gives (doc/spec.rst, ZPHI backward pass). It
has no pass or fail, and CI does not run it.

`make place`, `make cts`, `make route`, `make gds` and `make views` run the
later stages. The routing stage (`flow/route.tcl`) routes globally and in
detail; its routes are a trial. The repair stage (`flow/repair.tcl`) puts in
the diodes that the trial routes' antenna ratios call for and repairs slew,
capacitance, setup and hold on their parasitics (extracted by
`flow/closure_extract.tcl` in a session of its own), then takes every wire
off, and the reroute stage (`flow/reroute.tcl`) routes the repaired block from
the start with the routing stage's settings; its routes are the final ones,
and the finish stage fills them. Three stages that change the routed block
stay in the tree outside the build and CI, each with its run in
runs/route_r9.rst or runs/route_r7.rst: an antenna round (`make antenna1`, as
run at 819846f, `flow/antenna.tcl`: diodes for what the final routes break,
and the router on the routed block with every other wire kept, apart from the
nets that reach a pin drawn as more than one port, on which routes kept in
place stopped with DRT-1231), whose router left 19 clock trunk nets open; a
timing ECO after it (`make timing-eco`, as run at 8e59339,
`flow/timing_eco.tcl`: repairs on the extracted routes, the changed nets and
every net with a wire on li1 to met2 within half a micron of a changed cell
routed in place, the clock trunk's wires put back), which made setup and hold
worse; and the closure stage (`make closure`, `flow/closure.tcl`, as of
d81191f), which routes the whole block from its guides after its repairs and
took more than five hours. The first two run under `flow/route_round.sh`,
which runs a stage again with the nets of the named pins unwired when it stops
with DRT-1231, and take their diode and unwiring procedures from
`flow/in_place.tcl`. The GDS is streamed from the filled database. `make
signoff` (run as `make -j2 signoff`, so that the ECO routes beside the base
revision's sign-off) rebuilds both revisions from a clean checkout to GDS. For
`hca` it runs `signoff run signoff/hca.toml --record` and the project's own
checks: the scan flush through all eight chains and the four-state reset
simulation on `build/hca/final.v`, the clock insertion-delay and skew script
on the sign-off run's slow-corner SPEF, and the utilization script, each with
the fault case that it must fail on. For `hca_eco` it builds the patched RTL
and bench, synthesizes them, makes the edit list, runs `eco/eco.tcl` on
`build/hca/final.odb` (under `flow/route_round.sh`, with the routing stage's
fifteen passes) and streams the GDS, then runs `signoff run
signoff/hca_eco.toml --record`, the ECO cell count (`scripts/eco_cells.tcl`)
with its fault case, and the scan flush, reset and clock-tree checks on the
ECO database. It fails if any of them fails. On the mended RTL the stages took
88 s (synthesis) in the clean run of fb4dec8, then 5 s and 2 s (floorplan and
grid), 104 s (global placement), 260 s (placement), 309 s (tree), 1,822 s
(routing stage, its detailed routing at twelve threads), 105 s (extraction
and repair), 2,322 s (reroute), 13 s (fill and GDS) and 509 s for the ECO's
edit and route at six threads in the run of the corner keep-outs
(runs/route_r11.rst). The base revision's sign-off command took 880 s at
eight threads on the earlier layout, and the ECO's about 18 minutes
(runs/route_r9.rst).

`make views` writes the hand-off views of both revisions into
`build/hca/views` and `build/hca_eco/views`: the abstract LEF, the netlist, the
SDC of each mode, and a Liberty timing model and extracted SPEF for each of the
three corners, each corner in a session of its own (integration notes, "Hand-off views"). The
platform's extraction rules have a single RC corner, so the three SPEF files
hold the same parasitics. The views of both revisions were last written by
`make -j4 views NUM_CORES=2` (about two minutes) from the final databases of
the run of the corner keep-outs (runs/route_r11.rst), and each corner's model
holds its own delays (the first `est_ready` clock-to-output entry reads 4.846,
2.697 and 1.805 ns at ss, tt and ff). Both revisions fail sign-off, so the
views serve integration trials only.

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
- Detailed routing ends with violations. On the earlier layout the trial
  route ended at 109 after fifteen passes and the reroute stage at 268
  (runs/route_r8.rst, runs/route_r9.rst), gathered where the east street
  meets the bands at the north-east corners of `u_table1` and `u_sram_b1`,
  among cells packed to 74% to 86% of their rows. Placing the later repairs'
  cells over the keep-outs again did not lower the global route's overflow
  (runs/route_r10.rst), and padding every cell by a site cleared the corner
  of `u_table1` but ended the trial route at 174 (runs/route_r11.rst). Keep-outs
  at the 24 macro corners that face a street took the trial routes to 5 and
  the final routes to 30, all on `bridge_repaired_net_16`, which runs from the
  east street beside `u_sram_b1`'s south-east corner to the table street and
  which the router took through the SRAM's obstruction. Routed again in place
  with every other wire kept (`make net-repair`, flow/net_repair.tcl), the net
  took the same way and kept 19 violations; split by a bridge buffer in the
  junction of the table street and the east street, it routed clean, but the
  clock trunk's wires, put back after the in-place route as the ECO does,
  then shorted two signal nets that the router had moved onto their tracks.
  The stage stays outside the build until the trunk is held in place during
  such a route (runs/route_r11.rst).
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
- The stages that change the routed block in place have not served on the
  mended RTL, so the final routes are the reroute stage's and carry 422 nets
  over the antenna ratio and the setup and hold misses above with no repair
  after them (runs/route_r11.rst). On the earlier layout (runs/route_r9.rst): The antenna round (`make antenna1`) took
  the antenna nets to 54, but its router, run again on the routed block, left
  19 of the 31 clock trunk nets open; putting their wires back from the
  reroute stage's routes (the finish stage of f58b6c0) shorted them to what
  the round had routed in their place (165 shorts, 235 DRC results). The
  timing ECO (`make timing-eco`, flow/timing_eco.tcl) repaired 824 cells on
  the round's routes and routed them in place with no DRT-1231 stop, taking
  off the wires over every changed cell as well, but the in-place route left
  detours that made setup -2.871 ns and hold -0.076 ns at sign-off. The
  closure stage (`make closure`, as of d81191f) routes the whole block from
  its guides after its repairs and took more than five hours in its one run
  (0a87a14, runs/route_r7.rst). Routed in place, every one of these stages
  leaves several hundred router violations in the same two squares where the
  middle street meets the bands, which a full route left at 268. None of
  them has run on the routes of the corner keep-outs but the ECO's own route,
  which left the base's 30 violations and took 8 minutes.
- The layout keeps the pins placed first (runs/place_12567c6.png; the
  placement of fb4dec8 that split the host registers across `u_table1` is
  runs/place_fb4dec8.png). With the corner keep-outs setup at the end of the
  tree stage is +0.024 ns on placement parasitics (-0.670 ns before), but
  -1.033 ns on the extracted trial routes and -1.620 ns at sign-off, on a
  path from the ZPHI backward pass's bank select into a classifier table
  address register.
- The clock tree misses both of the plan's limits on the final layout:
  3.967 ns of insertion and 1.006 ns of skew on sign-off's slow SPEF (the
  project's script, runs/route_r11.rst; 3.840 ns and 0.836 ns on the earlier
  layout), against 3.453 ns and 0.474 ns on
  placement parasitics at the end of the tree stage (runs/clock_r3.rst).
  The sign-off command's own clock checks (port skew, clock slew) pass. The
  tree of revision 3 has six cells from the pin to every register; its
  branches cross the macro rows, and the sink that the routed tree reaches
  last is now a configuration register (`u_config.cfg[590]`).
- Diodes go in at the repair stage, for the trial routes' antenna ratios, and
  the reroute stage's full route then breaks the ratio on other nets (422 on
  the final routes). Repair on global routes, where the kit's notes place
  it, stopped with GRT-0183 or rerouted 16,380 nets for over 25 minutes
  (runs/route_r3.rst, runs/route_r5.rst), and the in-place antenna round
  broke the clock trunk (runs/route_r9.rst).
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
