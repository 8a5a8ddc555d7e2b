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
`sky130_sram_2kbyte_1rw1r_32x512_8` macros. It is **not signed off**. RTL
freeze is declared at commit 35b119d (runs/freeze.rst). `make signoff` has
been run from a clean checkout to GDS and through the whole sign-off run in
both modes at the three corners (runs/signoff.rst), and the routed, streamed
block fails routing, DRC, LVS, antennas, timing, clocks and electrical limits.
All of these follow from one cause. The logic does not fit the channels
between the macros, the only area where signals may run, so global routing
overflows and the detailed router is left with shorts. The clock tree misses its insertion-delay and skew
limits for a related reason (runs/cts.rst).

Since then the floorplan has been revised (runs/floorplan_r2.rst): the two
ray-buffer halves face one street, the tables face port 0 to the host logic,
and the logic is placed by region. The revised flow runs through placement
(commit 17b06ef with 56ce9cb): global-route overflow at placement fell to
75,084 but is not zero, placed setup slack is -2.330 ns, and the regions end at
70 to 95% against 65%. The clock tree, routing and sign-off have not been run
on it, so the figures in the table below are still those of the old floorplan.
The ECO revision `hca_eco` exists as RTL and bench patches in `eco/` with its
bench runs; its physical ECO has not been made.

![Routed block: met1 blue, met2 green, met3 yellow, met4 magenta, SRAMs grey, router violations red](runs/final.png)

## Targets and results

Figures are from the second `make signoff` run (commit 9822b57, RTL of
35b119d) unless the row says otherwise.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup, every mode and corner | no negative slack | -7.693 ns at ss in func, 706 endpoints (extracted from a layout with shorts) | runs/signoff.rst, 9822b57 |
| Hold, every mode and corner | no negative slack | -0.493 ns at ss, -0.360 ns at tt, -0.254 ns at ff | runs/signoff.rst, 9822b57 |
| Insertion delay, skew (clk_core, ss) | at most 3.5 ns, 0.6 ns | 8.379 ns, 2.827 ns (own script, extracted SPEF) | runs/signoff.rst, 9822b57 |
| Port skew, clock slew | sign-off limits | port skew 0.966 ns against 0.5 ns; clock slew 987 ps against 150 ps at tt | runs/signoff.rst, 9822b57 |
| Slew, capacitance | Liberty and SDC limits | slew over on 6,471 pins at ss, capacitance over on 57 | runs/signoff.rst, 9822b57 |
| Global routing | no overflow | 187,813 overflowing gcell edges | runs/signoff.rst, 9822b57 |
| Detailed routing | no violation | 874,470 after two passes (stopped) | runs/signoff.rst, 9822b57 |
| DRC, LVS, antennas | clean | DRC 177,720 in 23 rules; LVS 1,692 shorts; 798 antenna nets | runs/signoff.rst, 9822b57 |
| Static IR drop | at most 3% per rail | 0.58% VDD, 0.49% VSS (SRAM power estimated) | runs/signoff.rst, 9822b57 |
| Power | (figure only) | 163.15 mW on the workload | runs/signoff.rst, 9822b57 |
| Cells | about 38,000 (estimate) | 53,226 synthesized at two filter iterations | runs/freeze.rst, 9822b57 |
| Starting utilization | 46% | 46.14% | runs/signoff.rst, 9822b57 |
| Final utilization | (figure only) | 70.67% (72.20% with taps) | runs/signoff.rst, 9822b57 |
| Die aspect ratio | 1.49 to 1.51 | 1.5001 (2,325.76 x 1,550.40 um) | runs/freeze.rst, 9822b57 |
| Ray latency | at most 128 cycles | 79 cycles | bench `workload`, 9822b57 |
| Gap between rays | at most 16 cycles | 7 cycles | bench `workload`, 9822b57 |
| Stalls inside rays | 0 | 0 | bench `workload`, 9822b57 |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.8% of branches | runs/freeze.rst, 35b119d |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | runs/freeze.rst, 35b119d |
| Gate-level bench | passes from three random starts and all ones | 18 of 18 (synthesized and final netlists) | runs/signoff.rst, 9822b57 |
| Crossings, equivalence, structure, RTL match | pass | pass (crossings, equiv, structure, rtl) | runs/signoff.rst, 9822b57 |
| Scan flush, four-state reset | pass | pass (11,311 flops on 8 chains; 5 outputs known after reset) | runs/signoff.rst, 9822b57 |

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
database and, to show that it fails, on a copy with a turned macro and a moved
pin. From a clean clone with an empty HOME it took 7 min 38 s at 47b9ea2, with a
`make signoff` run beside it, and 7 min 45 s at edc636c (runs/runs.rst).

`make place`, `make cts`, `make route`, `make gds` and `make views` run the
later stages. `make signoff` rebuilds the block from a clean checkout to GDS
and runs `signoff run signoff/hca.toml --record` and the project's own checks:
the scan flush through all eight chains and the four-state reset simulation on
`build/hca/final.v`, the clock insertion-delay and skew script on the sign-off
run's slow-corner SPEF, and the utilization script, each with the fault case
that it must fail on. It fails if any of them fails. At 9822b57 it took
2 h 3 min on eight threads (twelve for detailed routing), of which about
an hour was routing and 45 minutes the sign-off command.
`make views` writes the hand-off views into `build/hca/views`: the abstract
LEF, the SDC, the netlist, and a Liberty timing model and extracted SPEF for
each of the three corners, each corner in a session of its own. On the
database of 9822b57 it took 2 min 58 s. The platform's extraction rules have a
single RC corner, so the three SPEF files hold the same parasitics.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-accurate reference model and its self-test |
| `tb/` | self-checking top-level bench (nine runs), scan-flush and reset benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan (`spec.rst`), interface specification, design review |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the project writes for its own checks |

## Open items

Each miss stands in `signoff/pending`, the sign-off command's under keys
`hca:CHECK` and the project's own scripts' under keys without a colon.

- The channels are too small for this netlist. At 46% starting utilization
  the cells fill 63.2% of the channels after placement and
  70.7% at the end, and signals may use met1 to met4 only, which the
  SRAMs block. Global routing overflows on 187,813 gcell edges, mostly on
  met1 and met2, and the detailed router is stopped after two passes with
  874,470 violations, so routing, DRC, LVS and the timing on extracted
  parasitics all fail (runs/signoff.rst). Three attempts did not close it:
  lower layer adjustments, routability-driven placement
  (runs/place_trees.rst), and a smaller mapping with the met4 straps at twice
  the pitch (runs/synth_trial.rst, runs/signoff.rst). Obstructions over the
  macros left the overflow as it was, so it does not come from routes across
  them. A routable block needs a smaller netlist or a larger core than the
  46% outline gives.
- The clock tree misses both limits because the registers behind each clock
  gate lie along the channels, far apart. Gates at the root, balanced levels
  and gate copies were tried (runs/cts.rst).
- Diode insertion is left out of routing, since its legalization failed in the
  full rows, so antenna violations remain.
- The synthesized cell count is 1.4 times the planned 38,000, at the smallest
  number of filter iterations.
- The latency and gap limits hold for rays of equal length. For a ray D gates
  shorter than the one before it, the specification bounds latency by 128 + D
  and the gap by 16 + D, and the bench checks those bounds.
- Three mutants survive the bench (runs/mutants.rst).
- The sign-off bench runs the RTL from a zero start only. The KDP alignment
  assertion fired from a random start until 35b119d, and the other
  assertions have not been run from one.
- ORFS synthesis reruns when `design.json` changes, bench entries included,
  because its stamp covers the whole file.
