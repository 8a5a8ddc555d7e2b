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
`sky130_sram_2kbyte_1rw1r_32x512_8` macros. It is **not signed off**: the
design has been taken through legal placement with repair, where global
routing overflows badly (runs/place_trees.rst); clock tree, routing, GDS and
the full sign-off run have not been done yet.

![Legally placed block: macros grey, cells blue, global-route overflow red](runs/place.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock | 80 MHz (12.5 ns) at ss, 1.60 V, 100 C | placed, ideal clocks: WNS -0.004 ns clk_core, -0.017 ns hclk | runs/place_trees.rst, placement 6 |
| Global routing | no overflow | 123,302 at placement, 188,734 after the clock tree | runs/place_trees.rst, runs/cts.rst |
| Cells | about 38,000 (planned) | 62,410 synthesized at FILTER_ITERATIONS = 2 | runs/synth_trial.rst, 6107018 |
| Starting utilization | 46% | 46.17% | runs/place.rst, 436bf82 |
| Die aspect ratio | 1.49 to 1.51 | 1.5000 (2350.14 x 1566.72 um) | runs/place.rst, 436bf82 |
| Ray latency | at most 128 cycles | 79 cycles | bench `workload`, 497cd72 |
| Gap between rays | at most 16 cycles | 7 cycles | bench `workload`, 497cd72 |
| Stalls inside rays | 0 | 0 | bench `workload`, 497cd72 |
| Coverage | 90% of lines and branches | PASS | runs/mutants.rst, 497cd72 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | runs/mutants.rst, 8ec3940 |
| Setup and hold, every mode and corner | no negative slack | not run | |
| Insertion delay, skew | at most 3.5 ns, 0.6 ns | 7.710 ns, 1.651 ns (first tree, placement parasitics) | runs/cts.rst, clock tree 1 |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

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
(runs/runs.rst, ce946ec). `make place` adds fanout trees, repair and
legalization (about 7 minutes).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-accurate reference model and its self-test |
| `tb/` | self-checking top-level bench (eight runs) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | plan (`spec.rst`), interface specification, design review |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the project writes for its own checks |

## Open items

Each unmet target of the project's own scripts stands in `signoff/pending`.


- Global routing of the legal placement overflows on 123,302 gcell edges,
  mostly on met1 and met2: the cells fill 62.6% of the channels, the only area
  that signals may use, and the demand is about the whole capacity
  (runs/place_trees.rst).
- Clock tree, routing, GDS, the full sign-off run in both modes and the
  project's own scripts for scan shift, four-state reset, insertion delay and
  skew have not been written or run. Gate-level simulation, equivalence and
  crossings have not run.
- The synthesized cell count is 1.6 times the planned 38,000, at the smallest
  number of filter iterations. The standard-cell area, 0.48 mm2, is close to
  the plan's 0.45 mm2.
- The latency and gap limits hold for rays of equal length. For a ray D gates
  shorter than the one before it, the specification bounds latency by 128 + D
  and the gap by 16 + D, and the bench checks those bounds.
- Three mutants survive the bench (runs/mutants.rst).
- ORFS synthesis reruns when `design.json` changes, bench entries included,
  because its stamp covers the whole file.
