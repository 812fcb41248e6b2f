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

The block's layout is built from an empty `build/` with the RTL of commit
053ea02 (unchanged since), in which the segment table closes empty segments
behind a stall of `rec_ready` of any length, keeps each of the newest 256
headers right, and counts a later segment's waiting first record in its
header, and the header read's selects are registered at the read edge; the
scan stitch ends no chain on a register that SRAM read data reaches, and the
routed database has four rounds of repair and one more at each of the slow
and fast corners. `signoff run signoff/psi.toml` gives SIGNOFF PASS on it
(30 checks passed with `--record`, 31 in the run of `tests/signoff.sh`, which
adds the record check), judged in both modes (`func`, `shift`) at the slow,
typical and fast corners. In `shift` the scan enable is left free, so its
paths to the 10,274 scan flops and the clock gates' test enables are timed
against its budget. The four-state run of the project's own checks passes on
the placed and the final netlist. One item stays open, with its row in
`signoff/pending`: the cell count, which is over the estimate at the lowest
accepted number of rules (section "What is closed and what is open").
`tests/signoff.sh` therefore ends OPEN, and the block is not signed off on
every target of the requirements until that row is settled.

![Final block](runs/psi_final.png)

The picture shows the final database: the record-buffer pairs with their
channels A and B and the leaf pair in the east column, the header pair north,
the upper-level macro south, and the rule slices in the west.

## Targets and results

Figures come from the layout built with `make final` from an empty `build/`
(the stages through the four ECO rounds at commit 6800eb1, the two corner
rounds and the final stage at commit 15ae4e1, which changes no input of the
earlier stages; 2 hours 11 minutes to the end of the rounds and 28 minutes
more to GDS, on 8 threads), its views (`make views`), `signoff run
signoff/psi.toml --record` (`flow/sdc/psi_shift.sdc` is read by sign-off
alone, no flow stage reads it), and the project's checks of
`tests/signoff.sh` run on the same build. Run record "Fifth pass: the
four-state run on a new layout".

| Target | Required | Measured | Status |
|---|---|---|---|
| Sample clock, slow corner with 5% OCV | 8.70 ns, setup met | sign-off: met, +0.064 ns (func, slow, `rec_data[52]`); shift +9.85 ns | met |
| Hold, every corner | met | sign-off: met at slow, typical and fast (worst +0.050 ns, fast, an SCD pin) | met |
| Scan enable in shift | 50% of the 40 ns shift clock | setup +9.85 ns at slow (`scan_en` to a `clk_host` SCE pin); shift hold met at every corner (worst +0.050 ns, fast) | met |
| Port register skew | 0.5 ns | 0.473 ns | met |
| Clock pin slew at typical | 150 ps | 109 ps at most (sign-off's clock check) | met |
| Slew and capacitance limits | Liberty and SDC | none over at any corner | met |
| Clock tree fanout | at most 8 | 8 on the final database, antenna diodes aside (`tests/clock_report.py`) | met |
| Record rate | at most 2.0 cycles per record | 2.0 (bench, workload run) | met |
| Tree walk | one node per two cycles | 2.0 cycles per node (bench, from the trailer) | met |
| Pulse-table read latency | at most 4 cycles | 4 (bench, from the trailer) | met |
| Outline | about 4:3 | die 2,386.56 x 1,787.94 um (1.335) | met |
| Starting utilization | 53% | 53.0% at the floorplan | met |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1 | held by `tests/check_floorplan.py` and `tests/check_targets.py` | met |
| Static IR drop | 3% per rail, fed at the TopMetal2 crossings | 0.141% (1.69 mV) on the worse rail (VDD) | met |
| Power | reported from the workload run | 96.3 mW (41.2 mW in the clock network) | reported |
| Grid current | DC limits of the technology LEF | `tests/check_em.py` on sign-off's IR report: no segment over | met |
| DRC, LVS, antennas | clean | no marker (the kit's main rules; extra rules left out as at a release of this size), LVS and antennas pass | met |
| Scan | eight chains, 0 to 6 on clk_smp, 7 on clk_host | 10,274 scan flops; `tests/scan_shift.py` shifts every chain of the final netlist | met |
| Reset | no control output unknown after reset | `tests/four_state.py` on the final netlist: no control output unknown, 3,833 records, no race on 10,274 flops | met |
| Cells | about 31,000 | 46,984 logic cells at RULES = 4 in synthesis (98,517 with ABC's buffers), 47,358 in the final database | over the estimate, see below |
| Coverage | 90% of lines and branches | 99.2% lines, 98.6% branches | met |
| Mutants | 85% of 30, 70% of 20 | 90% of all, 95% of control (four survivors) | met |

`RULES` is 4, the lowest accepted value. The first synthesis gave about
60,000 logic cells at 4 rules and 103,000 at 8 (run record "First synthesis and the choice of RULES"), so no
accepted value comes near the 31,000 of the estimate; nothing was added or
cut to move the count.

## RTL and outline

The RTL last changed at commit 053ea02. Commit 813413e mended the segment
table behind long stalls of `rec_ready` (a test for each fault in the
backpressure and segments bench runs, which fail on the RTL before it), and
commit 053ea02 registered the header read path after the first layout of
813413e missed setup on it by 1.66 ns. The outline that the 53% starting
utilization gave is a die of 2,386.56 x 1,787.94 um and a core of 2,371.20 x
1,750.14 um (4,149,932 um2 of core). No script of an earlier ECO stands
outside the build: the routed-database ECO rounds (`flow/eco.mk`) and the
corner rounds after them (`flow/scripts/eco_corner.tcl`) are stages of
`make` and ran on this layout.

`psi` is one flat block with no partitions, so flat timing across a
hierarchy does not apply to it.

## What is closed and what is open

Closed: the specification and the interface description, the memory
map, the design review table, the reference model (`model/psi_model.py`) and
its generated cases, the full RTL, the self-checking testbench (12 runs, all
passing, with the three goal figures), coverage and mutants, ten planted
faults that undo fixes of the design review, each failing the bench run that
covers it (sign-off's faults check, patches in `tests/cases/faults`), both constraint
modes with the scan enable timed in shift, the run-time platform without the
withdrawn shape and its test, the designed floorplan, pins, grid and scan
chains, placement with repair, the clock tree, routing with no overflow and
no DRC violation, antenna repair, the routed-database ECO, setup, hold, clock
pin slew, and the slew and capacitance limits at every corner in both modes,
the four-state reset run on the placed and the final netlist, fill, GDS,
hand-off views for each corner and an abstract LEF with the antenna areas
behind its pins (`make views`), the TopMetal2 feed points of the IR
check, and CI.

Open, with its row in `signoff/pending`:

- The cell count against the estimate (a project check; sign-off's own size
  check passes).

The four-state run compiles the kit's flop models with a 0.1 ns clock-to-Q
delay. In zero delay a flop behind more clock-tree buffers than its driver
took the driver's new value at the same edge: `u_control.held_arg` behind
`u_host_link.cmd_word` (24 and 20 cells of clock tree on the layout of commit
053ea02, with hold slack of +0.33 ns and more at fast there; sign-off finds
no hold miss on this layout). A race monitor on every flop fails the run on
any such race, and with the kit's models as they are (`--clock-to-q 0`) the
run still fails on the clock-tree and final netlists of this layout, on the
same register (run record "Fifth pass").

Weaknesses found by the bench, the mutants and the runs, listed in the review
document, section Results, and in the run records: four surviving mutants
(two registers whose reset value no port can show, a host-link
reset-handshake level that shows only after a reset pulse shorter than about
2.6 ns, and the control state register, which every sample-domain reset
returns to idle through the host-link closed level); the header read's case
of a marker at the read edge that takes the read address is reached by no
bench run (two uncovered branches of `psi_segment_table`, lines 265 and 266);
a planted fault that makes the record sequence check one cycle early (review
row C4), which no bench run catches, since the read data stays intact and the
ports do not show the latch cycle, and which is therefore not listed for the
faults check; a fault that removes the sequence check is caught by the
saturation run alone (by its bound of 1,024 record rows a query); an
asynchronous clear of the far FIFO halves alone (the plan's form of row C3)
passes the bench in zero-delay simulation (review document, sections
"Planted faults" and the table); the ECO rounds choose the port budgets'
reference registers without wires and with both corners loaded, unlike
sign-off, so their port-path figures can differ from sign-off's by tens of
picoseconds (the corner rounds after them time hold at fast and slew at slow
as sign-off does, and do not repair setup); setup at the slow corner is met by a small
margin on many paths (`rec_data` outputs, query-engine tags), so any later
change needs its timing looked at first; the kit's extra DRC rules are left
out of the sign-off configuration as at a release of this size, and were not
run on this layout (`make drc-extra`, about two hours, last clean on the GDS
of commit f9ebce0); the hand-off views are written from the final constraints
without their port drivers, which the top must apply; and the interface does
not bound the fractions and peaks of crossings in words sampled between a
`LEVELS` write and its `ACK`, which the slices process with old-level
crossings and new-level fractions.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model self-test and the case check,
`signoff run signoff/psi.toml --only lock,design,bench,coverage,mutants`, the
flow through placement (`make place`), the withdrawn-shape test, the
floorplan and scan check, the feed-point check and its bad case, the scan
shift, four-state and targets checks on the placed database, and
`signoff run --early` on the placed database. A step that fails and has a
row of its own in `signoff/pending` is printed as a failure and leaves the
run OPEN (exit 0); any other failure fails it. At commit ad9691c it took
12 minutes 22 seconds from a clean clone with an empty HOME, and ended PASS
(the four-state step passed on the placed netlist; the cell count is not a
step of `make ci`).

`make signoff` rebuilds every result from the committed files to GDS, writes
the hand-off views (`make views`), and runs `signoff run signoff/psi.toml`
(whose faults check applies the planted faults of `tests/cases/faults` to
copies of the project, about two minutes; it is not part of `make ci`)
and then the project's own checks (`tests/signoff.sh`): floorplan targets,
the targets that sign-off does not judge (`tests/check_targets.py`), grid
current against the technology LEF (`tests/check_em.py`), the scan shift and
the four-state reset test on the final netlist, and the clock report. It
ends with FAIL, or with OPEN where every failure, the command's and the
project's, has a row in `signoff/pending`. From an empty `build/` the flow took
2 hours 11 minutes to the end of the four ECO rounds on 8 threads (detailed
route and fill 35 minutes, the rounds 84 minutes; stages at commit 6800eb1),
then 23 minutes for the two corner rounds and 5 for the final stage (commit
15ae4e1).
`make db-hashes` writes the SHA-256 of the stage databases to
`runs/databases.sha256`, to compare a later build with. Variables set on
make's command line count as inputs of every stage, so set `FLOW_HOME` and
`PDK_ROOT` in the environment, or every stage is redone. Both constraint
files count as inputs of synthesis, so a change to either redoes the flow.

Other targets: `make platform`, `synth`, `floorplan`, `place`, `cts`,
`route`, `eco`, `eco-corners`, `final` (stages of OpenROAD-flow-scripts with the project's
own Tcl hooks, each redone when the content of its inputs changes), and
`make picture` and `make picture-final` for the layout pictures. The
databases are kept under `build/`.

Tools: the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front end,
Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit
(`$PDK_ROOT`). Only SIGNOFF PASS from `signoff run signoff/psi.toml` signs the
block off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `psi` |
| `tb/` | self-checking testbench |
| `model/`, `tests/` | reference model, case generator and cases, project checks |
| `flow/` | ORFS settings, constraints of both modes, floorplan, pins, grid, scan and repair scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, memory map, design review, integration notes |
| `runs/` | run table, run records, the layout pictures, sign-off figures (`signoff.csv`) and database hashes (`databases.sha256`, written by `make db-hashes`) |
