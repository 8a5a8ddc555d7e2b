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
signed off**. RTL freeze is declared at commit 35b119d (runs/freeze.rst).

`make signoff` builds both revisions from a clean checkout to GDS, routes the
ECO on the base database, and runs the sign-off command and the project's own
checks on each. Its last run (clean clone of c8134cb, with the ECO's repair
round of 35e13b5, runs/route_r2b.rst) fails routing, DRC, LVS, antennas,
timing, clocks and electrical limits on both revisions. These follow from one
cause. Signals may use met1 to met4 only, which the SRAMs block, and the
horizontal demand after placement is 96% of the horizontal tracks that
remain, in the 279 um of bands between the macro rows, so global routing
overflows and the detailed router leaves shorts and opens. Three floorplans of
the locked outline were tried (runs/floorplan_r2.rst) and none removed the
overflow, so the ECO and the hand-off views go on from the routed database
that the flow gives (the views were last written in the run of
runs/route_r2.rst). The clock tree misses its insertion-delay and skew limits
(runs/clock_r2.rst).

![Placed and filled block, floorplan revision 2: cells blue, SRAMs grey](runs/final_r2.png)

## Targets and results

Figures are from the last `make signoff` run (runs/route_r2b.rst, clean clone
of c8134cb with the ECO repair round of 35e13b5) unless the row says
otherwise. Slack is on the parasitics that sign-off extracted from a layout
with shorts and opens.

| Target | Specification | `hca` | `hca_eco` | Run, commit |
|---|---|---|---|---|
| Setup, every mode and corner | no negative slack | -19.624 ns at ss in func, 740 endpoints; -3.461 ns at tt | -19.623 ns at ss, 744 endpoints | route_r2b.rst, c8134cb |
| Hold, every mode and corner | no negative slack | -0.038 ns at ss, -0.128 ns at tt, -0.095 ns at ff | -0.038 ns at ss | route_r2b.rst, c8134cb |
| Insertion delay, skew (clk_core, ss) | at most 3.5 ns, 0.6 ns | 5.726 ns, 1.677 ns (own script, extracted SPEF) | 5.726 ns, 1.677 ns (own script, extracted SPEF) | route_r2b.rst, c8134cb |
| Port skew, clock slew | sign-off limits | port skew 0.543 ns against 0.5 ns; clock slew 672 ps against 150 ps at tt on 5,459 pins | port skew 0.545 ns; clock slew 672 ps at tt on 5,473 pins | route_r2b.rst, c8134cb |
| Slew, capacitance | Liberty and SDC limits | slew over on 7,044 pins at ss, capacitance over on 140 | slew over on 7,066 pins at ss (worst 5.204 ns at an ECO repair buffer), capacitance over on 141 | route_r2b.rst, c8134cb |
| Global routing | no overflow | 217,922 overflowing gcell edges (101,524 at placement) | the base's, with the changed nets routed again | route_r2b.rst, c8134cb |
| Detailed routing | no violation | 2,093,053 router violations after one pass; sign-off check fails 21 of 25 items with 53,094 markers | the base's, with the changed nets routed again; 53,646 markers | route_r2b.rst, c8134cb |
| DRC | clean | 24 of 27 items fail, 235,144 results in the 12 rules listed (m1.7 103,330, m1.2 62,499, m2.2 34,497, m2.7 26,086) | 24 of 27 items fail, 235,261 results in the 12 rules listed (m1.7 103,347, m1.2 62,525) | route_r2b.rst, c8134cb |
| LVS | clean | 1,744 shorts, 539,098 wires touching SRAM inner metal | 1,711 shorts, 539,115 wires touching SRAM inner metal | route_r2b.rst, c8134cb |
| Antennas | clean | 953 nets | 953 nets | route_r2b.rst, c8134cb |
| Static IR drop | at most 3% per rail | 0.38% VDD, 0.35% VSS (SRAM power estimated) | 0.38% VDD, 0.35% VSS | route_r2b.rst, c8134cb |
| Power | (figure only) | 143.4 mW on the workload (estimate) | - | route_r2b.rst, c8134cb |
| Frozen base | no change outside `except` | - | failed in this run (a clock gate copy moved); the script of 5a1706a moves none, and its result passes `signoff --only frozen` | route_r2b.rst, 5a1706a |
| ECO size | at most 200 cells added or moved | - | 121 (118 added, 1 removed, 2 moved), own script | route_r2b.rst, c8134cb with 5a1706a |
| Cells | about 38,000 (estimate) | 53,226 synthesized at two filter iterations | 30 gates, 2 buffers and 86 repair buffers added, 1 gate removed | runs/freeze.rst, 35b119d; route_r2b.rst |
| Starting utilization | 46% | 46.14%; final 69.29% (70.90% with taps) | - | route_r2b.rst, c8134cb |
| Die aspect ratio | 1.49 to 1.51 | 1.5001 (2,325.76 x 1,550.40 um) | same outline | runs/freeze.rst, 35b119d |
| Ray latency | at most 128 cycles | 79 cycles | - | bench `workload`, 9822b57 |
| Gap between rays | at most 16 cycles | 7 cycles | - | bench `workload`, 9822b57 |
| Stalls inside rays | 0 | 0 | - | bench `workload`, 9822b57 |
| Coverage | 90% of lines and branches | pass | pass | route_r2b.rst, c8134cb |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | - | runs/mutants.rst, d83cb1e |
| Bench, gate-level bench | pass | 13 of 13; gate-level pass (18 of 18) | 16 of 16; gate-level pass (24 of 24) | route_r2b.rst, c8134cb |
| Crossings, equivalence, structure, RTL match | pass | pass | pass | route_r2b.rst, c8134cb |
| Scan flush, four-state reset | pass | pass: 11,311 flops on 8 chains; 5 outputs known after reset | pass: 8 chains flushed; 5 outputs known after reset | route_r2b.rst, c8134cb |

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
pin and on one with a zone over its density limit. From a clean clone with an
empty HOME it takes about 18 minutes (runs/runs.rst).

`make place`, `make cts`, `make route`, `make gds` and `make views` run the
later stages. `make signoff` (run as `make -j2 signoff`, so that the ECO routes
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
run took 4 h 01 min to the end of the base revision's sign-off, of which
107 minutes were routing and about 107 minutes the sign-off command, most of
them in its DRC check (runs/route_r2b.rst).

`make views` writes the hand-off views of both revisions into
`build/hca/views` and `build/hca_eco/views`: the abstract LEF, the netlist, the
SDC of each mode, and a Liberty timing model and extracted SPEF for each of the
three corners, each corner in a session of its own (doc/integration.rst). The
platform's extraction rules have a single RC corner, so the three SPEF files
hold the same parasitics. The views of the last run were written from the
routed databases of both revisions, which fail sign-off, so they serve
integration trials only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-accurate reference model and its self-test |
| `tb/` | self-checking top-level bench (thirteen runs in sign-off), scan-flush and reset benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan (`spec.rst`), interface specification, design review |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the project writes for its own checks |

## Open items

Each miss stands in `signoff/pending`, the sign-off command's under keys
`hca:CHECK` and `hca_eco:CHECK`, and the project's own scripts' under keys
without a colon.

- The channels are too small for this netlist. Signals may use met1 to met4
  only, which the SRAMs block, and with the cells at 63% of the channel rows
  after placement the horizontal demand is 96% of the horizontal tracks, which
  lie only in the bands between the macro rows. Global routing overflows on
  101,524 gcell edges at placement and 217,922 after the tree (197,516 with
  the earlier lower tree) on floorplan
  revision 2 (runs/floorplan_r2.rst, runs/route_r2.rst). Placement by region,
  placement without regions, other band heights and macro columns by unit did
  not close it, nor did lower layer adjustments, routability-driven placement
  and a smaller mapping on the first floorplan (runs/place_trees.rst,
  runs/synth_trial.rst). A routable block needs a smaller netlist or a larger
  outline than the locked die area allows. The detailed router is stopped
  after its first pass while the guides overflow, and every routing, DRC, LVS,
  antenna, parasitics, slack and electrical figure above comes from that.
- The clock tree misses both limits: 4.688 ns of insertion and 0.915 ns of
  skew on placement parasitics at the end of the tree stage, with every clock
  gate driving its registers directly (runs/clock_r2.rst). Without the leaf
  buffers the gates' nets fail the sign-off clock slew limit (672 ps against
  150 ps at tt on 5,459 pins, against 372 pins with leaves), and global
  routing overflows 10% more (runs/route_r2b.rst). A tree that meets both
  needs strong leaves under the gates and a faster upper tree than the
  builder's H-tree, whose leaves reach the zone taps over up to 1,211 um
  across the macros (runs/cts_r2.png, runs/cts_r2_drivers.png). The tree
  stage's last legalization in the full table street leaves setup at
  -8.542 ns.
- Diode insertion is left out of routing, since its legalization failed in the
  full rows, so antenna violations remain.
- The ECO's repair round buffers its new nets with the base held, but the
  incremental router detours them through the overflowing base, so some ECO
  nets still miss slew on extracted parasitics (worst 5.204 ns at the repair
  buffer `wire6177`), and 25 endpoints of `u_zphi_bwd.integral` miss setup
  on placement parasitics, since base registers may not be resized
  (runs/route_r2.rst, runs/route_r2b.rst).
- The sign-off run of c8134cb failed `frozen` on `hca_eco`, because the ECO
  moved a clock gate copy and a tap cell to make room. The script now leaves
  those in place (5a1706a); on the same base its result passes `frozen` alone
  (`signoff run --only frozen`) with the two moved cells listed, but the whole
  sign-off of `hca_eco` has not run again since.
- The synthesized cell count is 1.4 times the planned 38,000, at the smallest
  number of filter iterations.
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
