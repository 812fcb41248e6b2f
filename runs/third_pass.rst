Third pass: targeted ECO moves on the routed block
=================================================

The second pass left setup at three leaf-SRAM pins (-0.466 ns), eleven pins
over the capacitance limit and 33 register clock pins over the clock slew
limit. Reading the worst path and the nets showed three causes that the
general repair cannot see, and each round of the ECO stage now deals with
them before it repairs (``flow/scripts/eco_targets.tcl``).

Causes
------

Hold delay cells on setup paths. The worst path, from
``u_index_memory.leaf_word_0[29]`` to ``u_leaf_1/A_ADDR[3]``, held four
``sg13g2_dlygate4sd3_1`` cells (0.73, 0.64, 0.72 and 0.86 ns at the slow
corner), left there by the hold repair before routing. On the routed block
the same pin had 0.958 ns of hold slack at the fast corner::

   hold12785/X (sg13g2_dlygate4sd3_1)     0.257    1.886
   hold12786/X (sg13g2_dlygate4sd3_1)     0.313    2.260
   u_leaf_1.u_macro/A_ADDR[3]                      2.407 arrival
                                                   0.958 slack (MET)

``repair_timing`` never takes out a hold cell. The move now turns each delay
cell on a path within the setup margin into an ``sg13g2_buf_2`` and measures
the hold slack through it, and swaps it back if that falls under 0.10 ns. On
the second pass's final block it took setup from -0.466 to -0.097 ns before
any other change.

Long nets over the capacitance limit. ``hold_record[57]`` drove a buffer
796 um away in channel B and one beside it (360.5 fF); the ``A_DOUT`` pins of
the header SRAMs, whose Liberty limit is 64 fF, drove 69 to 75 fF; one
multiplexer drove a single load 1,100 um away. The repair had buffered such
nets before, but it timed its buffers on placement estimates, and the routed
nets came out longer. The move puts an ``sg13g2_buf_4`` halfway to the far
group of loads (or outside an SRAM's keep-out, next to its output pin) and
measures again, up to three passes.

Clock pin slew. The leaf buffers of the ``hold_record`` gated tree stand
about 1,200 um from their registers. The move gives the register clock pins
over 0.16 ns at the slow corner a clock buffer of their own.

Two tool problems had to be worked round. ``insert_buffer`` stopped with
``EST-0104`` ("inconsistent parasitics state") on the routed block with its
extraction read, so the buffers are made in the database directly; the
estimator was then unusable for the repair (``EST-0104`` again in
``repair_design``), so after the moves the round estimates every net again
and reads the extraction over the estimates for every net that the moves did
not split (``flow/scripts/spef_drop_nets.py``).

Rounds on the clean checkout's routed block
-------------------------------------------

``make eco`` at commit f787769 ran three rounds (``PSI_ECO_ROUNDS``) on the
routed database of the clean checkout (commit ac48000, unchanged since). Each
row is measured on that round's extraction with sign-off's corner scaling;
the last row is the extraction after round 3.

.. list-table:: ECO rounds at commit f787769 (eight threads)
   :header-rows: 1
   :widths: 16 18 18 14 14 20

   * - Round
     - Setup WNS / TNS
     - Hold WNS
     - Slew / cap. pins
     - Moves
     - Repair
   * - 1, before
     - -1.359 / -48.44 ns
     - -0.067 ns
     - 67 / 19
     - 15 hold cells, 19 splits, 8 clock buffers
     - 38 + 15 buffers, 66 resized, 16 hold buffers; 832 nets routed again
   * - 2, before
     - -0.245 / -1.17 ns
     - -0.060 ns
     - 6 / 5
     - 5 splits, 2 clock buffers
     - 2 + 2 buffers, 30 resized, 2 hold buffers; 144 nets
   * - 3, before
     - -0.219 / -0.39 ns
     - +0.032 ns
     - 0 / 3
     - 3 splits, 2 clock buffers
     - 2 buffers, 11 resized, 1 hold buffer; 34 nets
   * - after round 3
     - -0.005 / -0.005 ns
     - +0.022 ns
     - 0 / 1
     -
     -

A scratch round on the second pass's final block (six threads) gave -0.152 ns
of setup and -0.122 ns of hold after routing: one clock buffer for all the
slow registers of a leaf net still drove 208 fF, because those registers lie
hundreds of microns apart, and the hold of a scan input between two of them
(``hold_record[35]`` to ``hold_record[34]``) came out 0.25 ns worse than the
repair had estimated.

Sign-off after the three rounds (commit f787769)
------------------------------------------------

``make signoff`` at commit f787769 took the clean checkout's routed database
(the stage hashes of synthesis to routing matched), ran the three rounds,
fill, GDS, the views and ``signoff run signoff/psi.toml``. Its verdict was
``SIGNOFF FAIL`` only because ``slack`` now passed while ``signoff/pending``
still had a row for it, and because ``record`` still held the second pass's
figures. With the row taken out and the figures recorded (``signoff run
signoff/psi.toml --record``) the verdict on the same database is
``SIGNOFF OPEN``: 27 checks pass, and clocks and electrical stay open.

.. list-table:: Sign-off before and after the targeted moves
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Two rounds (0e3bb34)
     - Three rounds with targeted moves (f787769)
   * - Setup, func, slow
     - -0.466 ns (``u_leaf_1/A_ADDR[3]``), 5 endpoints
     - +0.107 ns (``node_select[0]`` to ``u_rb_hi_1/A_MEN``)
   * - Output setup, slow
     - -0.095 ns (``rec_data[58]``)
     - +0.0016 ns (``rec_data[29]``)
   * - Hold, slow / typ / fast
     - met (+0.035 ns)
     - +0.083 / +0.053 / +0.022 ns
   * - Capacitance pins over, slow / typ
     - 11 / 5 (worst 360.5 fF)
     - 1 / 0 (``fanout4166/X``, 325.8 fF)
   * - Clock pin slew, typ
     - 222 ps on 33 pins
     - 283 ps on 3 pins (``hold_record[59]``)
   * - Port register skew, slow
     - 0.257 ns
     - 0.225 ns
   * - Placed cells, utilization
     - 65,728, 59.7%
     - 65,787, 59.7%
   * - Wire length
     - 4,649,056 um
     - 4,648,315 um
   * - Power (workload, typ), IR drop
     - 98.9 mW, 0.143%
     - 99.0 mW (42.7 mW clock), 0.143%
   * - DRC, LVS, antennas
     - clean (main rules)
     - clean (main rules)

The bench in that run had the saturated-leaf read of the saturation run, which
took the netlist simulations from 397 to 440 s.

Clock buffers for each group of registers (commit 8749768)
-----------------------------------------------------------

The three clock pins over the limit in the run above are registers of a
``hold_record`` leaf net whose ECO clock buffer, put at the centroid of
registers that lie hundreds of microns apart, drove a long net itself
(``eco1_buf_20`` drove 208 fF, and the slew at ``hold_record[34]`` stayed
0.28 ns at the slow corner). The move now groups the slow registers of each
clock net around the one farthest from the driver, within 60 um, and gives
each group an ``sg13g2_buf_4`` at its centroid: 16 buffers in round 1 in
place of 8.

The three rounds ran in a second checkout of the clean build, with the flow
files of commit 8749768 (its ECO stage hash is that commit's), and
``make signoff`` was run there at commit 8749768 itself. Its verdict was
``SIGNOFF OPEN``: 28 checks passed and electrical stays open.

.. list-table:: Sign-off with one clock buffer a net and with one a group
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - One a net (f787769)
     - One a group (8749768)
   * - Setup, func, slow
     - +0.107 ns; output +0.0016 ns (``rec_data[29]``)
     - +0.141 ns; output +0.034 ns (``rec_data[52]``)
   * - Hold, slow / typ / fast
     - +0.083 / +0.053 / +0.022 ns
     - +0.095 / +0.095 / +0.032 ns
   * - Clock pin slew, typ
     - 283 ps on 3 pins
     - 108 ps at most, none over
   * - Port register skew, slow
     - 0.225 ns
     - 0.248 ns
   * - Capacitance pins over, slow / typ
     - 1 / 0 (325.8 fF)
     - 5 / 1 (worst 344.7 fF on ``_105040_/X``)
   * - Placed cells, wire length
     - 65,787, 4,648,315 um
     - 65,815, 4,647,846 um
   * - Power, IR drop
     - 99.0 mW, 0.143%
     - 99.0 mW (42.6 mW clock), 0.143%

The version with a buffer for each group was kept: it closes the clock
check, and it leaves capacitance as the only open sign-off item. The five
pins over their limit are long nets to the record-buffer macros and their
data registers (``_105040_``, ``fanout9442``, ``fanout4166``,
``read_latched`` and ``hold_record[54]``); the last round's own repair left or
made them, and each round has so far split the ones that it measured and
left a few new ones after routing. A fourth round was not run in this
session.

Larger drives, SRAM output buffers and a slew margin (commits cd6ff8a to db17a9a)
--------------------------------------------------------------------------------

The five capacitance misses of commit 8749768 were all X1 drivers
(``_105040_`` ``sg13g2_mux2_1``, ``fanout9442`` and ``fanout4166``
``sg13g2_buf_1``, ``read_latched`` and ``hold_record[54]``
``sg13g2_sdfrbpq_1``). Each round had split the nets that it measured over
the limit and put the split buffers at the macro edge, which left long driver
nets, and after the round's routing the same kind of driver came back a few
percent over 300 fF. Commit cd6ff8a gives each standard-cell driver above 85%
of its limit the next larger drive of its function in every round (kept where
hold slack would fall under the margin), and estimates parasitics again after
the targeted moves in every round: before, a round that resized cells but
split no net stopped with EST-0104.

``make signoff`` at commit cd6ff8a, from an empty ``build/`` on a new
machine, gave ``SIGNOFF OPEN`` with one pin left:

::

    OPEN  electrical   17 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_index_memory.u_upper.u_macro/A_DOUT[14] 64.46 fF (at most 64)

That pin drives one register over a long wire, and the last round had
measured it under the limit. The same run's slew passed with 0.3% to spare:
2.500 ns against 2.507 ns at ``_098275_/B1``, an 800 um net of an X1 NAND3
(``_098273_``, 0.166 pF before the slow corner's scaling), a cell with no
larger drive. Two fixes went into the next run: commit 3b9d1b5 buffers each
SRAM output above 85% of its limit next to its macro (17 buffers in round 1),
and commit 024e359 runs the rounds' ``repair_design`` with a 10% slew margin
(35 slew repairs in round 1 in place of 12). The ECO stage and everything
after it were run again from the same routed database; the earlier stages'
hashes did not change.

``make signoff`` at commit 024e359 found nothing over a limit; its only
failure was the pending row of the closed item (``nothing fails under the
pending row psi:electrical: remove the row``). With the row removed (commit
db17a9a), ``signoff run signoff/psi.toml --record`` on the same database
gave ``SIGNOFF PASS psi: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record``. The project's checks of the ``make signoff`` run passed,
except the listed cell count.

.. list-table:: Sign-off of the last three ECO versions
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - 8749768
     - cd6ff8a
     - 024e359 (db17a9a)
   * - ECO round 3, project's view after routing
     - not kept
     - setup +0.048 ns, hold +0.036 ns, none over
     - setup +0.011 ns, hold +0.034 ns, none over
   * - Setup, func, slow: registers / output
     - +0.141 / +0.034 ns
     - +0.157 / +0.054 ns
     - +0.011 / +0.023 ns
   * - Hold, slow / typ / fast
     - +0.095 / +0.095 / +0.032 ns
     - +0.074 / +0.085 / +0.036 ns
     - +0.076 / +0.086 / +0.034 ns
   * - Capacitance, slow
     - 5 pins over (worst 344.7 fF)
     - 1 pin over (SRAM output 64.46 of 64 fF)
     - none over (worst SRAM output 53.17 of 64 fF)
   * - Slew, slow
     - none over
     - none over (2.500 of 2.507 ns)
     - none over (worst SRAM input 0.522 of 0.595 ns)
   * - Port register skew, slow, clk_smp
     - 0.248 ns
     - 0.235 ns
     - 0.256 ns
   * - Clock pin slew, typ
     - 108 ps
     - 108 ps
     - 108 ps
   * - Cell area, wire length
     - 1,343,986 um2, 4,647,846 um
     - 1,343,700 um2, 4,650,400 um
     - 1,344,200 um2, 4,650,970 um
   * - Power (clock), IR drop
     - 99.0 (42.6) mW, 0.143%
     - 98.9 (42.6) mW, 0.143%
     - 99.0 (42.6) mW, 0.143%
   * - Verdict
     - OPEN, electrical
     - OPEN, electrical
     - PASS

The setup margin at the slow corner is now thin: +0.011 ns from
``u_segment_table.open_segment[0]`` to ``u_query_engine.record[103]``. Why
this run left less than the one before was not traced. The path is met, and
it is the first place to look after any later change.

A fourth round for the slow stages of near-critical paths (commit ffbef9e)
-------------------------------------------------------------------------

The worst path of the sign-off at commit 024e359, from
``u_segment_table.open_segment[0]`` to ``u_query_engine.record[103]``, had
two stages that each drove a long wire from an X1 cell that has no larger
drive in the library (sign-off's report, func, slow)::

     1   91.0109    1.3768    1.2210    9.4391 ^ _099828_/Y (sg13g2_o21ai_1)
     1   73.0340    1.1028    1.3774   10.8165 v _099830_/Y (sg13g2_nand3_1)
     1    8.1421    0.3206    0.4596   11.2761 ^ _099833_/Y (sg13g2_a22oi_1)
                                        0.0107   slack (MET)

The third round's log shows why it was left so: the round's repair met the
path with a pin swap and a resize, which its estimates put at +0.135 ns, and
after the 26 changed nets were routed the round measured +0.011 ns. A
listing of the paths under 0.3 ns on that database, with each stage whose
output slew was above 0.45 ns at slow, found the same pattern on
``record[109]`` (an X1 NAND3 at 1.62 ns of slew) and on the ``rec_data``
outputs (``sg13g2_mux2_2`` at 1.05 to 1.21 ns, driving the wire to the
output buffer).

Commit ffbef9e adds ``eco_weak_stages`` to the targeted moves of the last
round: each stage of a path under the setup margin (0.15 ns) whose output
slew at slow is above ``PSI_ECO_WEAK_SLEW`` (0.9 ns) gets the next larger
drive of its function, or, where the library has none, a ``sg13g2_buf_4``
next to it for all its loads; a change that would take the hold slack under
the margin is undone. Clock nets, SRAM outputs and nets with a port are left
alone. A round now repairs also when setup is met by less than the margin,
and ``PSI_ECO_ROUNDS`` is 4. The move was tried first as a fourth round on
the database of commit 024e359, then ``make signoff`` ran the ECO stage
again from the same routed database: rounds 1 to 3 gave the same ``eco``
log lines as before (round 3 without the measurement after routing, which
only the last round makes, and which round 4 repeats as its starting point),
and round 4 the same as the trial::

    eco round 4: before setup WNS 0.011 ns, TNS 0.000 ns, hold WNS 0.034 ns, 0 slew and 0 capacitance violations
    eco targets: _099828_/Y (sg13g2_o21ai_1) slew 1.377 ns on a path of 0.011 ns: buffer eco4_buf_1 at (816.8, 1585.7), hold slack 0.797 -> 0.621 ns
    eco targets: _099830_/Y (sg13g2_nand3_1) slew 1.103 ns on a path of 0.011 ns: buffer eco4_buf_2 at (1224.6, 1551.7), hold slack 0.621 -> 0.586 ns
    eco targets: _099767_/Y (sg13g2_nand3_1) slew 1.620 ns on a path of 0.072 ns: buffer eco4_buf_3 at (1258.7, 1566.9), hold slack 0.724 -> 0.619 ns
    eco targets: _104719_/X (sg13g2_mux2_2) slew 1.205 ns on a path of 0.116 ns: buffer eco4_buf_4 at (2107.4, 999.7), hold slack 0.573 -> 0.341 ns
    eco targets: _104725_/X (sg13g2_mux2_2) slew 1.054 ns on a path of 0.138 ns: buffer eco4_buf_5 at (2164.0, 999.7), hold slack 0.488 -> 0.282 ns
    eco targets: slow stages on paths under 0.15 ns: 0 given a larger drive, 5 buffered, 0 kept for hold
    eco round 4: 17 nets to route again
    eco round 4: after setup WNS 0.148 ns, TNS 0.000 ns, hold WNS 0.034 ns, 0 slew and 0 capacitance violations

The round's general repair then resized three cells on the ``rec_data`` paths
and stopped at +0.148 ns on its estimates (RSZ-0062, the margin not reached
on ``rec_data[29]``); before it, ``repair_design`` had found one pin within
its 10% slew margin.
The sign-off run of that ``make signoff`` gave ``SIGNOFF PASS psi: 30
passed; not applicable: frozen, rebuilt, levels, faults``, and the project's
checks passed except the listed cell count.

.. list-table:: Sign-off before and after the fourth round
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 024e359 (three rounds)
     - ffbef9e (four rounds)
   * - Setup, func, slow: registers
     - +0.011 ns (``open_segment[0]`` to ``record[103]``)
     - +0.167 ns (``gen_rule[0]`` ``interval_max[8]`` to ``u_queue.head_entry[63]``)
   * - Setup, func, slow: outputs
     - +0.023 ns (``rec_data[52]``)
     - +0.154 ns (``rec_data[29]``)
   * - Setup, typ / fast
     - +1.079 / +1.655 ns
     - +1.138 / +1.686 ns
   * - Hold, slow / typ / fast
     - +0.076 / +0.086 / +0.034 ns
     - +0.073 / +0.084 / +0.035 ns
   * - Capacitance and slew, slow
     - none over (worst 53.17 of 64 fF, 0.522 of 0.595 ns)
     - none over (the same pins and figures)
   * - Port register skew, slow, clk_smp
     - 0.256 ns
     - 0.255 ns
   * - Cell area, wire length
     - 1,344,200 um2, 4,650,970 um
     - 1,344,285 um2, 4,650,000 um
   * - Power (clock), IR drop
     - 99.0 (42.6) mW, 0.143%
     - 98.9 (42.6) mW, 0.143%
   * - Verdict
     - PASS
     - PASS

The worst setup paths are now spread over the rule slices' queues and peaks
and the ``rec_data`` outputs, at +0.15 to +0.2 ns; the listing above shows
more X1 stages with slews of 1.0 to 2.2 ns on paths between +0.2 and
+0.3 ns, which the move leaves alone since they are over the margin.


The kit's extra DRC rules on the final GDS
------------------------------------------

Sign-off's drc check leaves the kit's extra rules out, as at a release of
over 10,000 cells (``decks.extra_rules = false``). ``make drc-extra`` runs the
command's drc check alone from a run-time copy of the configuration with the
setting turned on. It ran on the final GDS of commit ffbef9e (the one of the
sign-off run above), on 4 cores beside a routing run of another checkout::

   PASS  drc          3 of 3 items passed, 8548 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../signoff-extra/drc
   figures: drc_violations=0

The sign-off run itself ran 590 rules. The 272 extra rules found no marker,
so the earlier finding of the first full pass, on an older GDS, now holds for
the signed-off one too. Density is not checked in either run. The run was
made once, outside ``make signoff``, because it takes about two and a half
hours.

It ran again on the final GDS of the build of commit f9ebce0 (databases as
in ``runs/databases.sha256``), from the working checkout at commit 3cb87b2,
on 4 cores beside the release-bar run below for its first 31 minutes::

   PASS  drc          3 of 3 items passed, 6987 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../signoff-extra/drc
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   figures: drc_violations=0

so the extra rules find no marker on the GDS that the README's figures come
from either. The SRAM macros are black boxes in both runs.


A clean rebuild of the signed-off block (commits 1e3676d and f87bfa3)
---------------------------------------------------------------------

``make signoff`` ran in a clean clone with an empty ``build/`` on 8 threads.
The stages ran at commit 1e3676d: synthesis to the clock tree in 20 minutes,
global route with its repair in 62, detailed route in 49, the four ECO rounds
in 1 hour 49 minutes and the final stage in 6, 4 hours 7 minutes in all,
beside a 4-core DRC run. The run was then stopped after its final stage and
the clone brought to commit f87bfa3, whose stage inputs are the same, so that
``make signoff`` wrote the new hand-off views and ran sign-off and the
project's checks on the same database in 32 minutes.

The placed, clock-tree, routed, ECO and final databases are byte for byte
those of the build of commit ffbef9e (SHA-256 of ``3_place.odb``,
``4_cts.odb``, ``5_2_route.odb``, ``5_4_eco_1.odb`` to ``5_4_eco_4.odb`` and
``6_final.odb``), so the flow repeats exactly at 8 threads. The synthesis
netlist's file differs, and so does the GDS file, which sign-off holds again
to the database (no shape missing, no cell different). Sign-off gave SIGNOFF
PASS, 29 checks passed, with the same 93 figures as at commit ffbef9e except
the RTL simulation time (11.0 s against 9.4 s). The project's checks passed
except the cell count, which is listed.


A rebuild on a replaced machine (commit f9ebce0)
-------------------------------------------------

The machine was replaced, with an empty ``/var/cache``, so no database of the
earlier builds was left. ``make signoff`` ran at commit f9ebce0 in a clean
clone with an empty ``build/`` on 8 threads, with no other run beside it:
synthesis to the clock tree in 14 minutes, global route with its repair in
53, detailed route in 40, the four ECO rounds in 1 hour 14 minutes and the
final stage in 6, 3 hours 6 minutes to GDS, and 30 minutes more for the
hand-off views, sign-off and the project's checks (3 hours 35 minutes in
all, from 00:09 to 03:45 UTC on 2026-12-24).

The ECO rounds logged the same figures as before; the last gave setup
+0.148 ns, TNS 0 and hold +0.034 ns on its own extraction, with no slew or
capacitance violation. Sign-off gave SIGNOFF PASS, 29 checks passed, and its
record check passed all 18 items against ``runs/signoff.csv``. The figures
that the README's table quotes are all the same: setup +0.154 ns at the slow
corner, hold +0.035 ns at the fast corner, port skew 0.255 ns, clock pin slew
108 ps, cell area 1,344,285 um2, utilization 59.8%, power 98.9 mW, IR drop
0.143%, no DRC marker, coverage 99.1% of lines and 98.8% of branches, and
mutants 90% and 95%; the RTL simulation took 11.5 s. The project's checks
passed except the listed cell count (48,370 logic cells). ``make
picture-final`` wrote a picture identical to the committed one.

The databases of the earlier builds were lost with the machine, so they
could not be compared byte for byte with these. ``make db-hashes`` now
writes the SHA-256 of the placed, clock-tree, routed, ECO and final databases
to ``runs/databases.sha256`` (here from this build), so that a later build can
be compared with ``sha256sum -c`` in ``build/flow/results/ihp-sg13g2/psi/base``.
The last ECO database and the final database have the same hash, as the
final stage adds no fill and changes nothing.


The release bars on the build of commit f9ebce0
-----------------------------------------------

``signoff run signoff/psi.toml --release --out build/signoff-release -j 4``
ran on the build of commit f9ebce0 (databases as in
``runs/databases.sha256``), from the working checkout at commit 3cb87b2,
whose stage inputs are the same, beside a 4-core DRC run, in 31
minutes::

   figures: ... power_mw=98.945 period_ns=8.7 setup_slack_ns=0.15449 hold_slack_ns=0.0353 ...
   SIGNOFF PASS psi: 30 passed; not applicable: frozen, rebuilt, levels, faults

With the release bars every check ran and passed, the lock comparison (2 of
2) among them, since the locked copy is beside this checkout; the record
check passed all 18 items against ``runs/signoff.csv``. The mutants check
listed the same four survivors as the review document does. No fault is
listed, so the faults check had nothing to judge.


Planted faults and the release bars (commit e222dbb)
----------------------------------------------------

Commit e222dbb lists ten faults in ``signoff/psi.toml``. Each is a patch in
``tests/cases/faults`` that undoes one fix of the design review (rows C1 to
C3, C5, C6, R1, R2, R5, R7 and R8), and each names the bench run that must
fail on it. ``signoff run signoff/psi.toml --release --out
build/signoff-release2 -j 8`` then ran on the same build of commit f9ebce0,
in 19 minutes 25 seconds::

   PASS  faults       10 of 10 items passed, 134 s
           note: the project is over 3 GB, so its copies lack 94 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=98.945 period_ns=8.7 setup_slack_ns=0.15449 hold_slack_ns=0.0353 ...
   SIGNOFF PASS psi: 31 passed; not applicable: frozen, rebuilt, levels

Every figure is as in the release run above. The faults check applies each
patch to a copy of the project and runs the bench there; the bench reads no
built file, so the files left out of the copies do not matter. The review
document's section "Planted faults" gives each fault's first message.

Three faults were written and left out or found weak. The sequence check one
cycle early (row C4) passes all 12 runs, because a record accepted at the
edge that loads the read address is written two cycles later, after the
macro has latched the address, so both forms read intact data and differ
only at the exact overwrite point, where the bench accepts either answer. It
is not listed, since the check would fail on it. Removing the sequence check
(row R2) passes the wrap run, whose short leaves let the span check reject
every overwritten record, and fails the saturation run only at its watchdog.
An asynchronous clear of the far FIFO halves alone (the plan's form of row
C3) passes every run in zero-delay simulation, and the listed C3 fault also
clears the host port registers.

A named check for the fault without the sequence check
------------------------------------------------------

The bench's saturated-leaf query (saturation run) now bounds its record rows
at 1,024, the records that the buffer holds once acquisition has stopped
("Sebastopol-PSI memory map", section Record buffer), and stops the run at the
first row beyond it. The correct design gives 1,023 record rows there (921 of
leaf 0, 102 of leaf 1). With the patch that removes the sequence check (row
R2) the run used to end at its watchdog, at 1.5 ms; it now ends at 0.77 ms
with::

   ERROR at 767718.2 ns: query gave 1025 record rows, at most 1024 can be on chip; row 1024: e40008ae 00000000 200c8000 06e00000 01019b04
   BENCH FAIL (record rows over 1024, run saturation)

``signoff run signoff/psi.toml --only lock,design,bench,coverage,mutants,faults
--out build/signoff-bench3 -j 8`` on the changed bench, in 5 minutes 46
seconds::

   PASS  bench        16 of 16 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 24 s
   PASS  mutants      2 of 2 items passed, 218 s
   PASS  faults       10 of 10 items passed, 127 s
   figures: bench_walk_cycles_per_node=2 bench_read_latency_cycles=4 bench_record_cycles_per_record=2

The same four mutants survive. ``--only gatesim`` (24 of 24 items, 94 s)
passed on the synthesized and final netlists of the f9ebce0 build. The
correct saturated-leaf query ends at 1.32 ms, 0.18 ms inside the run's 1.5 ms
watchdog. Under Verilator 5.046 a ``$finish`` inside a loop of a task leaves
only that loop, and the caller runs on to its next wait: the new stop
therefore forks ``$finish`` and waits, while the bench's older stops (response
time-out, stopped record stream, ``hin_ready`` that never rises) can print
further errors after their ``BENCH FAIL`` line. Each of those runs still
fails.
