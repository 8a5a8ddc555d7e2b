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
`sky130_sram_2kbyte_1rw1r_32x512_8` macros. It is **not signed off**. The
design has been taken through placement, clock tree and detailed routing once, but
the logic does not fit the channels between the macros: global routing
overflows on met1 to met3 and the detailed router still had about 900,000
violations after three passes, so no routed database or GDS has been kept and
the full sign-off run has not been made (runs/route.rst). The clock tree
misses its insertion-delay and skew limits (runs/cts.rst).

![Legally placed block: macros grey, cells blue, global-route overflow red](runs/place.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 80 MHz (12.5 ns) at ss, 1.60 V, 100 C | placed, ideal clocks: WNS -0.004 ns clk_core, -0.017 ns hclk | runs/place_trees.rst, placement 6, 7a36311 |
| Global routing | no overflow | 123,302 at placement (7a36311), 197,835 after the clock tree (9122428) | runs/place_trees.rst, runs/route.rst |
| Detailed routing | no violation | 906,885 after three passes | runs/route.rst, 9122428 |
| Cells | about 38,000 (planned) | 61,366 synthesized at FILTER_ITERATIONS = 2 | runs/route.rst, 9122428 |
| Starting utilization | 46% | 45.92% | runs/route.rst, 9122428 |
| Die aspect ratio | 1.49 to 1.51 | 1.5000 (2350.14 x 1566.72 um) | runs/place.rst, 436bf82 |
| Ray latency | at most 128 cycles | 79 cycles | bench `workload`, 497cd72 |
| Gap between rays | at most 16 cycles | 7 cycles | bench `workload`, 497cd72 |
| Stalls inside rays | 0 | 0 | bench `workload`, 497cd72 |
| Coverage | 90% of lines and branches | PASS | runs/mutants.rst, 497cd72 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | runs/mutants.rst, 8ec3940 |
| Setup and hold, every mode and corner | no negative slack | not run in sign-off (no routed database); after the clock tree -2.077 ns setup, 0.083 ns hold (placement parasitics, both corners) | runs/cts.rst, 9122428 |
| Insertion delay, skew | at most 3.5 ns, 0.6 ns | 8.772 ns, 2.214 ns (placement parasitics) | runs/cts.rst, 9122428 |
| Static IR drop | at most 3% per rail | not run: no routed database | runs/route.rst, 9122428 |
| DRC, LVS, antennas | clean | not run: no GDS; 1,102 nets over the antenna ratio at global routing | runs/route.rst, 9122428 |
| Crossings, equivalence, structure | pass | pass on the clock-tree database | runs/route.rst, 9122428 |
| Scan flush, four-state reset | pass | pass on the clock-tree netlist | runs/route.rst, 9122428 |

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
lock,design,bench,mutants`, synthesis, floorplan, power grid and global
placement with scan, `signoff run --early` on the globally placed database, and
`scripts/check_floorplan.tcl` on that database and, to show that it fails, on a
copy with a turned macro and a moved pin. From a clean clone it took 6 min 53 s
at eight threads and 11 min 38 s at three (runs/runs.rst, ce946ec and 9122428).

`make place`, `make cts`, `make route` and `make gds` run the later stages
(about 7 and 3 minutes for the first two; routing stopped after 100 minutes at this congestion, and `make gds` has not run yet). `make signoff` rebuilds
the block to GDS and runs `signoff run signoff/hca.toml --record` and the
project's own checks: the scan flush through all eight chains and the
four-state reset simulation on `build/hca/final.v`, the clock insertion-delay
and skew script, and the utilization script, each with the fault case that it
must fail on. It fails if any of them fails. It has not been run yet, since
routing has not finished.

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

Each unmet target of the project's own scripts stands in `signoff/pending`.


- The channels are too small for this netlist. Global routing overflows on
  123,302 gcell edges at placement and 197,835 after the clock tree, mostly on
  met1 to met3: the cells fill 62.6% of the channels at placement, the only
  area that signals may use, and the demand exceeds the capacity. Lower
  layer adjustments and routability-driven placement did not help
  (runs/place_trees.rst). The detailed router still had 906,885 violations
  after three passes, 85% of them shorts, and the fourth pass was stopped
  (runs/route.rst).
- The clock tree misses both limits (7.7 ns of insertion delay against 3.5 ns,
  1.65 ns of skew against 0.6 ns) because the registers behind each clock gate
  lie all over the die (runs/cts.rst).
- Diode insertion is left out of routing, since its legalization failed in the
  full rows, so antenna violations remain.
- RTL freeze is not declared. The runs call for a smaller netlist, nearer the
  planned 38,000 cells, or for registers of each clock gate kept together.
- The synthesized cell count is 1.6 times the planned 38,000, at the smallest
  number of filter iterations. The standard-cell area, 0.48 mm2, is close to
  the plan's 0.45 mm2.
- The latency and gap limits hold for rays of equal length. For a ray D gates
  shorter than the one before it, the specification bounds latency by 128 + D
  and the gap by 16 + D, and the bench checks those bounds.
- Three mutants survive the bench (runs/mutants.rst).
- ORFS synthesis reruns when `design.json` changes, bench entries included,
  because its stamp covers the whole file.
