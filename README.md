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

The block is **signed off**: `signoff run signoff/psi.toml` gives SIGNOFF
PASS on the routed block (commits ffbef9e, f87bfa3 and f9ebce0, and with the release bars, `--release`, on the build of commit f9ebce0, last with the ten planted faults of commit e222dbb: 31 checks passed), judged in both modes (`func`,
`shift`) at the slow, typical and fast corners after four rounds of repair
on the routed database. One target of the requirements stays open: the cell
count, which is over the estimate at the lowest accepted number of rules
(`signoff/pending`, section Targets and results).

![Final block](runs/psi_final.png)

The picture shows the final database of that run: the record-buffer pairs
with their channels A and B and the leaf pair in the east column, the header
pair north, the upper-level macro south, and the rule slices in the west.

## Targets and results

Figures come from `make signoff` from an empty `build/` in a clean clone at
commit f9ebce0, on a replaced machine with no earlier build on it: 3 hours
6 minutes to GDS on 8 threads (detailed route to its end 1 hour 33 minutes
after the clock tree, the ECO stage's four rounds 1 hour 14 minutes), and 30
minutes more for the views, sign-off and the project's checks. The sign-off
run gave SIGNOFF PASS (29 checks passed; the lock comparison does not apply
in a checkout without the locked copy beside it, and the record check passed
all 18 items against `runs/signoff.csv`, which `signoff run signoff/psi.toml
--record` wrote on the build of commit ffbef9e), with the same figures as the
earlier builds at commits ffbef9e and 1e3676d with f87bfa3, and the project's
checks passed except the listed cell count. The SHA-256 of this build's
databases is in `runs/databases.sha256` (`make db-hashes`). Run record
"Third pass: targeted ECO moves on the routed block", sections "A fourth
round for the slow stages of near-critical paths" and "A rebuild on a
replaced machine (commit f9ebce0)". Rows that name another run say so.

| Target | Required | Measured | Status |
|---|---|---|---|
| Sample clock, slow corner with 5% OCV | 8.70 ns, setup met | sign-off: met, +0.167 ns at registers and SRAM pins (`gen_rule[0].u_slice.u_queue.head_entry[63]`), +0.154 ns at `rec_data[29]` | met |
| Hold, every corner | met | sign-off: met at slow, typical and fast (worst +0.035 ns, fast) | met |
| Port register skew | 0.5 ns | 0.255 ns (clk_smp, slow) | met |
| Clock pin slew at typical | 150 ps | 108 ps at most on 10,208 pins | met |
| Slew and capacitance limits | Liberty and SDC | none over at any corner; worst capacitance 53.17 of 64 fF (SRAM output), worst slew 0.522 of 0.595 ns (SRAM input), slow | met |
| Clock tree fanout | at most 8 | 8 on the final database, antenna diodes aside (`tests/clock_report.py`) | met |
| Record rate | at most 2.0 cycles per record | 2.0 (bench, workload run) | met |
| Tree walk | one node per two cycles | 2.0 cycles per node (bench, from the trailer) | met |
| Pulse-table read latency | at most 4 cycles | 4 (bench, from the trailer) | met |
| Outline | about 4:3 | die 2,386.56 x 1,787.94 um (1.335) | met |
| Starting utilization | 53% | 53.2% at the floorplan (59.8% of the core in the final block) | met |
| Layers | signals Metal1 to Metal5; grid Metal5 and TopMetal1 | held by `tests/check_floorplan.py` and `tests/check_targets.py` | met |
| Static IR drop | 3% per rail, fed at the TopMetal2 crossings | 0.143% (1.71 mV) on the worse rail | met |
| Power | reported from the workload run | 98.9 mW (42.6 mW in the clock network) | reported |
| Grid current | DC limits of the technology LEF | `tests/check_em.py` on sign-off's IR report: no segment over | met |
| DRC, LVS, antennas | clean | no marker (the kit's main rules; extra rules left out as at a release of this size, and run apart by `make drc-extra`: no marker), LVS and antennas pass | met |
| Scan | eight chains, 0 to 6 on clk_smp, 7 on clk_host | 10,208 scan flops; `tests/scan_shift.py` shifts every chain of the final netlist | met |
| Reset | no control output unknown after reset | `tests/four_state.py` on the final netlist | met |
| Cells | about 31,000 | 47,780 logic cells at RULES = 4 in synthesis (100,095 with ABC's buffers), 48,370 in the final database | over the estimate, see below |
| Coverage | 90% of lines and branches | 99.1% lines, 98.8% branches | met |
| Mutants | 85% of 30, 70% of 20 | 90% of all, 95% of control (four survivors) | met |

`RULES` is 4, the lowest accepted value. The first synthesis gave about
60,000 logic cells at 4 rules and 103,000 at 8 (run record "First synthesis and the choice of RULES"), so no
accepted value comes near the 31,000 of the estimate; nothing was added or
cut to move the count.

## RTL freeze and outline

The RTL is frozen at commit 5f2ea60, the last commit that changed `rtl/`.
The runs of both full passes called for no RTL change: their misses are
placement, clock-tree and routing-repair problems (run record "First full pass: clock tree, routing, GDS and sign-off").
A later RTL change needs a reason from a report, a review or a failing test.

The outline that the 53% starting utilization gave is a die of 2,386.56 x
1,787.94 um and a core of 2,371.20 x 1,750.14 um (4,149,932 um2 of core).

`psi` is one flat block with no partitions, so flat timing across a
hierarchy does not apply to it.

## What is closed and what is open

Closed: the specification and the interface description, the memory
map, the design review table, the reference model (`model/psi_model.py`) and
its generated cases, the full RTL, the self-checking testbench (12 runs, all
passing, with the three goal figures), coverage and mutants, ten planted
faults that undo fixes of the design review, each failing the bench run that
covers it (sign-off's faults check, patches in `tests/cases/faults`), both constraint
modes, the run-time platform without the withdrawn shape and its test, the
designed floorplan, pins, grid and scan chains, placement with repair, the
clock tree with the early SRAM clock branch and the clock gates split by
group (port register skew met), routing with no overflow and no DRC
violation, antenna repair, the routed-database ECO (four rounds of
extraction, targeted moves, repair and incremental routing), setup, hold,
clock pin slew, and the slew and capacitance limits at every corner in both
modes, fill,
GDS, hand-off views for each corner and an abstract LEF with the antenna areas behind its pins (`make views`), the TopMetal2 feed points
of the IR check, uninterrupted `make signoff` runs from an empty `build/`
(commits ac48000, cd6ff8a, 1e3676d with f87bfa3, and f9ebce0), SIGNOFF PASS (commits db17a9a, ffbef9e, f87bfa3 and f9ebce0),
and CI.

Open, with its row in `signoff/pending`: the cell count against the
estimate (a project check; sign-off's own size check passes). No sign-off
check is open, and no row of `signoff/pending` names one.

Weaknesses found by the bench, the mutants and the runs, listed in the review
document, section Results, and in the run records: four surviving mutants
(two registers whose reset value no port can show, a host-link
reset-handshake level that shows only after a reset pulse shorter than about
2.6 ns, and the control state register, which every sample-domain reset
returns to idle through the host-link closed level); a planted fault that
makes the record sequence check one cycle early (review row C4), which no
bench run catches, since the read data stays intact and the ports do not show
the latch cycle, and which is therefore not listed for the faults check; a
fault that removes the sequence check is caught by the saturation run alone
(by its bound of 1,024 record rows a query); and
an asynchronous clear of the far FIFO halves alone (the plan's form of row
C3) passes the bench in zero-delay simulation (review document, sections
"Planted faults" and the table); setup at the slow
corner is met by +0.15 to +0.2 ns on many paths (rule-slice queues and
peaks, `rec_data` outputs), and X1 stages at 1.0 to 2.2 ns of slew remain on
paths between +0.2 and +0.3 ns, so any later change needs its timing looked
at first; the kit's extra DRC rules are left out of the sign-off configuration as at a
release of this size (`make drc-extra` ran them on the final GDS of commits
ffbef9e and f9ebce0: 862 rules, no marker, in 2 hours 22 minutes and 1 hour
56 minutes, with the SRAM macros as black boxes and density not checked; run
record "Third pass", section "The kit's extra DRC rules on the final GDS"); the hand-off views are written from the final
constraints without their port drivers, which the top must apply.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the model self-test and the case check,
`signoff run signoff/psi.toml --only lock,design,bench,coverage,mutants`, the
flow through placement (`make place`), the withdrawn-shape test, the
floorplan and scan check, the feed-point check and its bad case, the scan
shift, four-state and targets checks on the placed database, and
`signoff run --early` on the placed database. From a clean checkout it took
15 minutes on 15 cores, beside a sign-off run (commit 9aa88c4); at commit
5e5acf2 CI took 14 minutes 47 seconds, at commit db17a9a 16 minutes 36
seconds, beside a sign-off run, at commit 371f489 19 minutes 44 seconds
on its own, at commit c11e22c 17 minutes 39 seconds on its own, and at
commit f9ebce0, on a replaced machine, 15 minutes 51 seconds on its own,
at commit 1c552bb 13 minutes 29 seconds on its own, and at commit 110eb07
15 minutes 3 seconds on its own (local clean clone, empty HOME).

`make signoff` rebuilds every result from the committed files to GDS, writes
the hand-off views (`make views`), and runs `signoff run signoff/psi.toml`
(whose faults check applies the planted faults of `tests/cases/faults` to
copies of the project, about two minutes; it is not part of `make ci`)
and then the project's own checks (`tests/signoff.sh`): floorplan targets,
the targets that sign-off does not judge (`tests/check_targets.py`), grid
current against the technology LEF (`tests/check_em.py`), the scan shift and
the four-state reset test on the final netlist, and the clock report. It
ends with FAIL, or with OPEN where every failure, the command's and the
project's, has a row in `signoff/pending`. From a clean checkout (commit
ac48000) it took about two hours on 8 threads; at commit cd6ff8a, on another
machine, it took 3 hours 40 minutes (routing alone about 2 hours), of which
the ECO stage's three rounds took about an hour and the sign-off run about
20 minutes. At commit ffbef9e the ECO stage's four rounds took 1 hour 45
minutes. From an empty `build/` at commits 1e3676d and f87bfa3 it took
4 hours 40 minutes in all, and at commit f9ebce0, on a replaced machine,
3 hours 35 minutes. `make db-hashes` writes the SHA-256 of the stage
databases to `runs/databases.sha256`, to compare a later build with. Variables
set on make's command line count as inputs of every stage, so set
`FLOW_HOME` and `PDK_ROOT` in the environment, or every stage is redone.

Other targets: `make platform`, `synth`, `floorplan`, `place`, `cts`,
`route`, `eco`, `final` (stages of OpenROAD-flow-scripts with the project's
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
