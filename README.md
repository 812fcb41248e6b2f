# Sebastopol-PSI

`psi` is the pulse search and segment-memory indexer of a deep-memory
oscilloscope acquisition ASIC. It takes sixteen 8-bit samples per 115 MHz
clock from one channel, qualifies pulses against programmable rules (width,
amplitude and interval windows on two hysteresis levels, with interpolated
timestamps), streams a 128-bit record for each qualified pulse to the memory
controller, keeps the last 1,024 records and a time-ordered summary tree of
them on chip, and answers zoomed pulse-table queries from the host. It is one
flat block in IHP SG13G2 with nine SRAM macros of the new release (the
withdrawn 1,024x64 shape is replaced by 512x64 banks).

The block is **not signed off**. It is taken through placement; clock tree,
routing, GDS and the whole sign-off run are still to come.

![Placed block](runs/psi_place.png)

The picture shows the placed block of the CI run at commit b214e34: the
record-buffer pairs and the leaf pair in the east column, the header pair
north, the upper-level macro south, and the rule slices in the west.

## Targets and results

Figures come from commit b214e34 (flow and CI from a clean checkout) unless a
row names another run. The documents in `runs/` give the causes and the runs.

| Target | Required | Measured | Status |
|---|---|---|---|
| Sample clock, slow corner with 5% OCV | 8.70 ns, setup met | placed, ideal clocks, after repair: clk_smp WNS -0.12 ns, all groups -0.13 ns (flow mode, scan free), inside 5% of the period | met at placement, open until routed |
| Hold, slow and fast | met | not run; SRAM input pins at first placement: 347 below zero at slow (worst -0.645 ns), 345 at fast | open |
| Record rate | at most 2.0 cycles per record | 2.0 (bench, workload run) | met |
| Tree walk | one node per two cycles | 2.0 cycles per node (bench, from the trailer) | met |
| Pulse-table read latency | at most 4 cycles | 4 (bench, from the trailer) | met |
| Walk loop, node register to macro address | one cycle | about 1.7 ns of logic in the unit's own timing; not separated in the placed run | open until routed |
| Outline | about 4:3 | die 2,386.56 x 1,787.94 um (1.335) | met |
| Starting utilization | 53% | 53.2% at the floorplan, 55.2% after repair at placement | met |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1 | held by `tests/check_floorplan.py` | met at placement |
| Static IR drop | 3% per rail | estimate at placement, fed at every TopMetal1 pin: 0.32% VDD, 0.17% VSS | open (no sign-off run, feed points not fixed) |
| Cells | about 31,000 | about 47,800 logic cells at RULES = 4 (100,104 with ABC's buffers) | over the estimate, see below |
| Coverage | 90% of lines and branches | 99.1% lines, 98.7% branches | met |
| Mutants | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | met |

`RULES` is 4, the lowest accepted value. The first synthesis gave about
60,000 logic cells at 4 rules and 103,000 at 8 (`runs/synthesis.rst`), so no
accepted value comes near the 31,000 of the estimate; nothing was added or
cut to move the count.

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the memory
map, the design review table, the reference model (`model/psi_model.py`) and
its generated cases, the full RTL, the self-checking testbench (12 runs, all
passing, with the three goal figures), coverage and mutants, both constraint
modes, the run-time platform without the withdrawn shape and its test, the
designed floorplan, pins, grid and scan chains, placement with repair, and CI.

Open, with each item in `signoff/pending`: the clock tree and the early SRAM clock branch
chosen for SRAM input hold (`runs/sram_hold.rst`); routing, GDS, hand-off views
and every sign-off check that needs them; the TopMetal2 feed points for the IR
check. Weaknesses found by the bench and the mutants are listed in the review
document, section Results: four surviving mutants (two registers whose reset
value no port can show, a host-link reset-handshake level and the control
state register, which no reset test has reached yet), and width and interval
saturation, which need more than 65,536 words and are not in the bench.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model self-test and the case check,
`signoff run signoff/psi.toml --only lock,design,bench,coverage,mutants`, the
flow through placement (`make place`), the withdrawn-shape test, the
floorplan and scan check, and `signoff run --early` on the placed database.
From a clean checkout it takes about 10 minutes on 15 cores.

Other targets: `make platform`, `synth`, `floorplan`, `place`, `cts`,
`route`, `final` (stages of OpenROAD-flow-scripts with the project's own Tcl
hooks, each redone when the content of its inputs changes), and
`make picture` for the layout picture. The databases are kept under `build/`.

Tools: the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end,
Verilator, KLayout, Python 3 and the IHP SG13G2 kit (`$PDK_ROOT`). Only SIGNOFF
PASS from `signoff run signoff/psi.toml` signs the block off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `psi` |
| `tb/` | self-checking testbench |
| `model/`, `tests/` | reference model, case generator and cases, project checks |
| `flow/` | ORFS settings, constraints of both modes, floorplan, pins, grid, scan and repair scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, memory map, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
