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
layout and sign-off figures below come from the first sign-off run of the
mended RTL (the clean run of 12567c6, brought to 775b6a8 stage by stage,
runs/route_r9.rst) unless a row says otherwise.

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
the resizer's estimate. The reroute stage routed the repaired block from the
start to 268 router violations in 70 minutes, and those routes are the final
ones. Two stages that change the routed block in place were tried after it
and stay outside the build: an antenna round (2,314 diodes, nets over the
ratio from 417 to 54) whose router left 19 of the 31 clock trunk nets open,
and a timing ECO that repaired 824 cells but made setup and hold worse
through detours of the nets that it routed again (runs/route_r9.rst).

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
checks on each. Its run on the mended RTL (the clean run's databases brought
to 775b6a8, with the sign-off command of `hca` run again at e505597 after its
pending rows were corrected, runs/route_r9.rst) is the first on the 4.28 mm2
outline. For `hca` the sign-off command ends SIGNOFF OPEN: the function,
logic, grid, placement, macro, power, IR-drop, parasitics, corner, clock and
constraint checks pass, and routing, DRC, LVS, antennas, slack, electrical
limits and the die area fail, each in `signoff/pending`. Of the project's own
checks the scan flush and the four-state reset pass, and the clock tree (3.840
ns of insertion and 0.836 ns of skew against 3.5 and 0.6 ns) and the starting
utilization fail, both in `signoff/pending`. For `hca_eco` it ends SIGNOFF
OPEN with the same open items and the frozen base passing; the ECO changes 42
cells, and its own checks pass (cell count 42 against at most 200, scan flush,
reset X) but for the clock tree (3.840 ns and 0.838 ns), listed. The detailed
router's last 268 violations sit in two squares where the middle street meets
the bands between the macro rows, beside `u_table1` and `u_sram_b1`, and leave
54 shorts and 61 DRC results there. Setup misses by 1.538 ns at the slow
corner on the classifier's class sums into its class gate, a path that is
launched 0.52 ns later on the clock tree than it is captured (3.497 against
2.976 ns) and spends 2.7 ns in six wire buffers; hold misses by 0.068 ns at
the fast corner on slot registers of `u_kdp` into the scan input of the next
slot. 417 nets break the antenna ratio on the final routes, although the
repair stage put in 4,885 diodes for the trial routes: a net's ratio does not
carry over from one full route to the next, and the stages that route in place
after the final route have not served (runs/route_r9.rst).

![Final routes of the mended RTL (reroute stage of the clean run of 12567c6, 775b6a8): met1 to met4 wires, SRAMs grey, keep-outs hatched, the 268 remaining router violations red](runs/route_775b6a8.png)

## Targets and results

Figures of `hca` are from the sign-off of the mended RTL's final layout (the
clean run of 12567c6 brought to 775b6a8: `make -j2 signoff`, with the
sign-off command run again at e505597 after its pending rows were corrected,
runs/route_r9.rst); figures of `hca_eco` are from the same run. Every target
that they miss is open and stands in `signoff/pending`. Slack is on the
parasitics that sign-off extracted from the final layout, which has 54
shorts.

| Target | Specification | `hca` | `hca_eco` | Run, commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass; routing, antenna, drc, lvs, slack, electrical and goals (die area) open, each in `signoff/pending` | SIGNOFF OPEN: 22 checks pass (frozen among them); the same seven open, each in `signoff/pending` | route_r9.rst, 775b6a8, e505597 |
| Setup, every mode and corner | no negative slack | -1.538 ns at ss in func (265 endpoints, TNS -69.4 ns): classifier class sums into the class gate | -1.535 ns at ss in func (272 endpoints, TNS -81.93 ns), the same path | route_r9.rst, 775b6a8 |
| Hold, every mode and corner | no negative slack | -0.034 ns at tt (9 endpoints) and -0.068 ns at ff (54): `u_kdp` slot registers into the next slot's scan input | -0.034 ns at tt, -0.068 ns at ff (55 endpoints) | route_r9.rst, 775b6a8 |
| Insertion delay, skew (clk_core, ss) | at most 3.5 ns, 0.6 ns | 3.840 ns, 0.836 ns on sign-off's slow SPEF (own script) | 3.840 ns, 0.838 ns (own script) | route_r9.rst, 775b6a8 |
| Port skew, clock slew | sign-off limits | pass: port skew 0.291 ns (clk_core) and 0.197 ns (hclk) at ss; clock slew 148.6 ps at tt | pass | route_r9.rst, 775b6a8 |
| Slew, capacitance | Liberty and SDC limits | slew over on 1,048 pins at ss (worst 3.109 ns), capacitance over on 15 (worst 512.2 fF) | slew over on 1,045 pins at ss, capacitance over on 15 | route_r9.rst, 775b6a8 |
| Global routing | no overflow | 405 overflowing gcell edges at placement, 757 at the routing stage and 1,155 at the reroute stage | the base's, with the changed nets routed again | route_r8.rst, route_r9.rst, clean run of 12567c6 |
| Detailed routing | no violation | 268 router violations after fifteen passes of the reroute stage; sign-off: 54 shorts, met1 shorts 119, met1 spacing 53, met2 shorts 34, met2 spacing 27, met3 shorts 24, met3 spacing 2 | 194 router violations after the ECO route's fifteen passes (the base's 268 among those it mended); sign-off: 54 shorts, met1 shorts 110, met2 shorts 48, met1 spacing 27, met2 spacing 16, met3 shorts 12, met3 spacing 8 | route_r9.rst, 775b6a8 |
| DRC | clean | 61 results (m1.2 41, m2.2 17, m3.2 2, m1.7 1) | 49 results (m1.2 31, m2.2 9, m3.2 6, m1.7 2, m2.7 1) | route_r9.rst, 775b6a8 |
| LVS | clean | 24 shorts; 11 wires touching SRAM inner met1 | 26 shorts (one of them between a signal net and the clock trunk net `clk_core_trunk_north_out`); 7 wires touching SRAM inner met1 | route_r9.rst, 775b6a8 |
| Antennas | clean | 417 nets over the ratio, with the repair stage's 4,885 diodes from the trial routes | 415 nets over the ratio | route_r9.rst, 775b6a8 |
| Static IR drop | at most 3% per rail | 0.35% VDD, 0.33% VSS | 0.35% VDD, 0.33% VSS | route_r9.rst, 775b6a8 |
| Power | (figure only) | 141.7 mW on the workload at tt | 141.7 mW | route_r9.rst, 775b6a8 |
| Frozen base | no change outside `except` | - | pass (9 of 9 items) | route_r9.rst, 775b6a8 |
| ECO size | at most 200 cells added or moved | - | 42 (41 added, 1 removed, 0 moved), own script; 355 nets routed again | route_r9.rst, 775b6a8 |
| Cells | 38,000 (sign-off's size bar at 1.5 times) | 53,579 synthesized (sign-off's count), 1.41 times | 41 cells added and 2 spare gates used, 1 removed, 0 moved (eco.tcl) | route_r9.rst, 775b6a8 |
| Die area | 3,570,000 to 3,642,000 um2 | 4,279,690 um2 (17.5% over), listed in `signoff/pending` | same outline | route_r9.rst, 775b6a8 |
| Starting utilization | 46% | 27.29%, listed in `signoff/pending`; final 42.31% (43.85% with taps) | - | route_r9.rst, 775b6a8 (own script) |
| Placed area | at most 1.15 times the scan-inserted netlist after placement, 1.20 times at the end | 1.180 times after placement (605,103 um2 against 512,642 um2), 1.345 times on the final routes (689,675 um2), listed in `signoff/pending` | - | route_r9.rst, clean run of 12567c6 at 775b6a8, measured at 0763c10 (own scripts) |
| Zone density | no zone above 65% at the end | 41.2% at global placement, 52.7% after the tree stage, 53.7% on the final routes before fill (street_m1) | - | route_r9.rst, clean run of 12567c6 at 775b6a8, measured at 0763c10 (own scripts) |
| Die aspect ratio | 1.49 to 1.51 | 1.5000 (2,533.68 x 1,689.12 um) | same outline | route_r9.rst, 775b6a8 |
| Ray latency | at most 128 cycles | 79 cycles | - | route_r9.rst, 775b6a8 |
| Gap between rays | at most 16 cycles | 7 cycles | - | route_r9.rst, 775b6a8 |
| Stalls inside rays | 0 | 0 | - | route_r9.rst, 775b6a8 |
| Coverage | 90% of lines and branches | pass (99.1% lines, 97.9% branches) | pass | route_r9.rst, 775b6a8 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | route_r9.rst, 775b6a8 |
| Bench, gate-level bench | pass | 16 of 16 items, twelve runs; gate-level 24 of 24 (synthesized and final netlists) | 16 of 16 with the ECO bench; gate-level 24 of 24 | route_r9.rst, 775b6a8 |
| Crossings, equivalence, structure, RTL match | pass | pass | pass | route_r9.rst, 775b6a8 |
| Scan flush, four-state reset | pass | pass: 11,180 flops on 8 chains, 1,532 pattern bits each; 5 outputs known for 50 cycles after reset | pass: 8 chains flushed, 1,532 pattern bits each; 5 outputs known after reset | route_r9.rst, 775b6a8 |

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
88 s (synthesis) and 12 s (floorplan and grid) in the clean run of fb4dec8,
then 94 s (global placement), 574 s (placement), 530 s (tree), 3,643 s
(routing stage at twelve threads), 110 s (extraction and repair), 4,174 s
(reroute), 13 s (fill and GDS) and 880 s (the base revision's sign-off command
at eight threads) in the clean run of 12567c6 as brought to 775b6a8, and
2,959 s for the ECO's edit and route at six threads and about 18 minutes for
its sign-off command (runs/route_r8.rst, runs/route_r9.rst).

`make views` writes the hand-off views of both revisions into
`build/hca/views` and `build/hca_eco/views`: the abstract LEF, the netlist, the
SDC of each mode, and a Liberty timing model and extracted SPEF for each of the
three corners, each corner in a session of its own (integration notes, "Hand-off views"). The
platform's extraction rules have a single RC corner, so the three SPEF files
hold the same parasitics. The views of both revisions were last written at
0763c10 from the final databases of the clean run of 12567c6 brought to
775b6a8, by `flow/views.tcl` with the settings of the two make recipes, one
session per corner and mode (runs/route_r9.rst); the make target itself
was not run on that build. Both revisions fail sign-off, so the views serve
integration trials only.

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
- Detailed routing ends with violations. On the mended RTL the trial route
  ends at 109 after fifteen passes and the reroute stage, after the repair
  stage's cells and diodes, at 268 (runs/route_r8.rst, runs/route_r9.rst),
  gathered in two squares where the middle street meets the bands between
  the macro rows: at the north-east corner of `u_table1`, beside the host
  registers and the AHB pins, and between `u_sram_b1` and `u_table1`. The
  same squares hold what every in-place route left, and the placement stage
  stacks cells there (40 um bins at 74% to 86% of their rows after
  placement, 96% at most after the reroute stage). Placing the later
  repairs' cells over the keep-outs again, and padding every cell by a site,
  did not lower the global route's overflow at placement (runs/route_r10.rst).
  On the RTL of 35b119d the clean run of b142c0e ended at 118 after an
  incremental global placement of repair's cells (runs/route_r4.rst).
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
  mended RTL, so the final routes are the reroute stage's and carry 417 nets
  over the antenna ratio and the setup and hold misses above with no repair
  after them (runs/route_r9.rst). The antenna round (`make antenna1`) took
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
  middle street meets the bands, which a full route leaves at 268.
- The layout of the mended RTL keeps its placement with the pins placed
  first (runs/place_12567c6.png; the placement of fb4dec8 that split the
  host registers across `u_table1` is runs/place_fb4dec8.png). Setup at the
  tree stage is -0.670 ns on placement parasitics, on the same class-sum
  path that misses at sign-off.
- The clock tree misses both of the plan's limits on the final layout:
  3.840 ns of insertion and 0.836 ns of skew on sign-off's slow SPEF (the
  project's script, runs/route_r9.rst), against 3.453 ns and 0.474 ns on
  placement parasitics at the end of the tree stage (runs/clock_r3.rst).
  The sign-off command's own clock checks (port skew, clock slew) pass. The
  tree of revision 3 has six cells from the pin to every register; its
  branches cross the macro rows, and the sink that the routed tree reaches
  last is a slot register of `u_kdp`.
- Diodes go in at the repair stage, for the trial routes' antenna ratios, and
  the reroute stage's full route then breaks the ratio on other nets (417 on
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
