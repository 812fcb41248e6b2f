Runs
====

Each row is one run of the flow on the full block. Slack is setup slack at
slow_1p08V_125C with ideal clocks, placement parasitics, 0.25 ns uncertainty
and 5% derates. Overflow is from a global-route trial on the placed database.
Area is the standard-cell area after placement. Hold is the worst hold slack
at the fast corner unless the row says otherwise. The records beside this
table give the causes and fixes.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 12 12 8 10 8 12

   * - Run (commit)
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Util.
     - Cell area (um2)
   * - RULES 8, first floorplan (before 05ad532)
     - place
     - -17.65
     - -106,510
     - not run
     - 375
     - not run
     - 56%
     - not taken
   * - RULES 4, area script (working tree near ad263a8)
     - place
     - -9.83
     - -50,867
     - not run
     - 20
     - not run
     - 54.8%
     - 1,049,353
   * - RULES 4, resized core, area script
     - place
     - -6.75
     - -53,509
     - not run
     - 0
     - not run
     - 54.3%
     - 1,042,679
   * - Speed script, repair in a scratch session
     - place
     - -1.79
     - -137.9
     - not run
     - not run
     - not run
     - 55%
     - not taken
   * - Speed script, pipelined RTL (d0b7a97), scan held, scratch repair
     - place
     - -0.05
     - -0.06
     - not run
     - not run
     - not run
     - 55%
     - not taken
   * - Flow repair at placement, scan free (98d11a5)
     - place
     - -0.47
     - -1,396
     - not run
     - not run
     - not run
     - 54.7%
     - not taken
   * - CI from a clean checkout (5f2ea60)
     - place
     - -0.54 (clk_smp -0.47)
     - -1,519
     - not run
     - not run
     - not run
     - 55.1%
     - 1,146,991

   * - CI from a clean checkout, second repair pass (b214e34)
     - place
     - -0.13 (clk_smp -0.12)
     - -26.1
     - not run
     - not run
     - not run
     - 55.2%
     - about 1,150,000
   * - Clock tree trial (5f2ea60, one repair pass at placement)
     - cts
     - -3.93
     - -2,049
     - 1,360 hold buffers inserted
     - not run
     - not run
     - not taken
     - not taken
   * - Full pass 1, first tree (flow of 7c348c5), stopped before detailed route
     - global route, after repair
     - -0.614
     - -13.9
     - -0.543 (1,129 + 47 buffers)
     - 0
     - not run
     - not taken
     - not taken
   * - Full pass 2, gated roots moved (flow of 55d040e), global route
     - global route, after repair
     - +0.020
     - 0
     - -0.035 (1,053 + 33 buffers)
     - 0
     - not run
     - not taken
     - not taken
   * - Full pass 2, routed, unrepaired; sign-off (flow of b806d9a)
     - final, sign-off
     - -0.845
     - -52.7
     - -0.480 (slow), -0.326 (fast)
     - 0
     - 0 (main rules)
     - not taken
     - not taken
   * - Full pass 2, ECO with every net routed again (not kept)
     - ECO
     - -1.732
     - -219.0
     - -0.096
     - 0
     - not run
     - not taken
     - not taken
   * - Clock gates split by group (scratch build, flow of 86eed19)
     - global route, after setup repair
     - +0.006
     - 0
     - not finished (-0.219 when stopped)
     - 0
     - not run
     - not taken
     - not taken
   * - Clean checkout, ``make signoff``, routed, unrepaired; sign-off (ac48000)
     - final, sign-off
     - -1.359
     - -46.7
     - -0.065 (slow), -0.056 (fast)
     - 0
     - 0 (main rules)
     - 59.6%
     - 1,338,641
   * - Leaf clock buffers moved (flow of 2d22c47), stopped at global route
     - global route, after repair
     - +0.001
     - 0
     - -0.040 (global-route parasitics)
     - GRT-0116 after repair
     - not run
     - not taken
     - not taken
   * - ECO round 1 on the clean checkout's routed block (flow of 653c22e)
     - ECO
     - -0.932
     - -8.69
     - +0.036
     - 0
     - 0 (router)
     - not taken
     - not taken
   * - ECO round 2 (flow of 653c22e)
     - ECO
     - -0.466
     - -1.32
     - +0.035
     - 0
     - 0 (router)
     - not taken
     - not taken
   * - After two ECO rounds; sign-off (0e3bb34)
     - final, sign-off
     - -0.466
     - -1.19
     - met at every corner (+0.035)
     - 0
     - 0 (main rules)
     - 59.7%
     - 1,343,115
   * - Targeted ECO moves, scratch round on the block above (flow of f787769)
     - ECO
     - -0.152
     - -0.15
     - -0.122
     - 0
     - not taken
     - not taken
     - not taken
   * - Three ECO rounds with targeted moves; sign-off (f787769)
     - final, sign-off
     - +0.0016
     - 0
     - met at every corner (+0.022)
     - 0
     - 0 (main rules)
     - 59.7%
     - 1,343,899
   * - Three ECO rounds, a clock buffer for each register group; sign-off (8749768)
     - final, sign-off
     - +0.034
     - 0
     - met at every corner (+0.032)
     - 0
     - 0 (main rules)
     - 59.7%
     - 1,343,986
   * - Larger drives for loaded nets, clean build; sign-off (cd6ff8a)
     - final, sign-off
     - +0.054
     - 0
     - met at every corner (+0.036)
     - 0
     - 0 (main rules)
     - 59.7%
     - 1,343,700
   * - SRAM output buffers, 10% slew margin; sign-off PASS (024e359, db17a9a)
     - final, sign-off
     - +0.011
     - 0
     - met at every corner (+0.034)
     - 0
     - 0 (main rules)
     - 59.8%
     - 1,344,200
   * - Trial fourth ECO round, slow stages buffered, on the 024e359 database
     - ECO round 4
     - +0.148
     - 0
     - +0.034
     - 0
     - not run
     - not taken
     - not taken
   * - Fourth ECO round with slow-stage moves; sign-off PASS (ffbef9e)
     - final, sign-off
     - +0.154
     - 0
     - met at every corner (+0.035)
     - 0
     - 0 (main rules)
     - 59.8%
     - 1,344,285
   * - Kit's extra DRC rules on the ffbef9e GDS (``make drc-extra``)
     - final, drc only
     - not run
     - not run
     - not run
     - 0
     - 0 (862 rules)
     - 59.8%
     - 1,344,285
   * - ``make signoff`` from an empty build: stages at 1e3676d, views and
       sign-off at f87bfa3; databases equal to ffbef9e's; sign-off PASS
     - final, sign-off
     - +0.154
     - 0
     - met at every corner (+0.035)
     - 0
     - 0 (main rules)
     - 59.8%
     - 1,344,285
   * - ``make signoff`` from an empty build on a replaced machine, all at
       f9ebce0; same figures; sign-off PASS
     - final, sign-off
     - +0.154
     - 0
     - met at every corner (+0.035)
     - 0
     - 0 (main rules)
     - 59.8%
     - 1,344,285
   * - Segment-table mend (813413e), empty build, routed block; stopped in
       ECO round 4
     - ECO
     - -2.313
     - -58.6
     - +0.046
     - 0
     - not run
     - not taken
     - not taken
   * - Header read registered (053ea02), empty build, global route
     - global route, after repair
     - -0.10
     - -0.13
     - not taken
     - 0
     - not run
     - not taken
     - not taken
   * - Header read registered (053ea02), final; sign-off with the shift
       constraints of the closing commit
     - final, sign-off
     - +0.137
     - 0
     - met at every corner (+0.024)
     - 0
     - 0 (main rules)
     - 59.2%
     - 1,320,800
   * - Scan stitch off SRAM read data (6800eb1), empty build, global route
     - global route, after repair
     - -0.03
     - not taken
     - -0.044 (one SCD pin)
     - 0
     - not run
     - not taken
     - not taken
   * - Scan stitch off SRAM read data (6800eb1), routed block, ECO round 4
     - ECO
     - -0.177
     - -0.18
     - +0.050
     - 0
     - 0 (router)
     - not taken
     - not taken
   * - Same, final after round 4; sign-off FAIL (hold at fast on
       ``scan_in[2]``, slew at slow on an SRAM input)
     - final, sign-off
     - +0.064
     - 0
     - -0.005 (fast)
     - 0
     - 0 (main rules)
     - not taken
     - about 1,322,000
   * - Corner rounds (15ae4e1), final; sign-off PASS
     - final, sign-off
     - +0.064
     - 0
     - met at every corner (+0.050)
     - 0
     - 0 (main rules)
     - 59.2%
     - 1,322,050

From the full-pass rows on, clocks are propagated through the built tree.
The global-route rows use the flow's global-route parasitics; the sign-off
and ECO rows use the extracted parasitics with sign-off's corner scaling
(capacitance 1.12 at slow, 0.88 at fast). The records "First full pass: clock tree, routing, GDS and sign-off",
"Second full pass: a clean checkout, the routed-database ECO, leaf clock
buffers" and "Third pass: targeted ECO moves on the routed block", "Fourth pass: the
segment-table mend in a new layout" and "Fifth pass: the four-state run on a
new layout" give the causes and fixes. The ECO round rows give the round's own measurement after
routing, on its extraction.

In the 5f2ea60 row the worst clk_smp endpoint is ``u_query_engine.record[47]``,
a wire across the die from the bank-multiplexer registers in the east
channels, and the worst of all is the recovery of ``u_record_buffer``'s DOUT
registers from the reset bypass with ``scan_mode`` free. Utilization at the
floorplan was 53.2%. In the b214e34 row the worst clk_smp endpoint is
``u_record_builder.acc_seq[19]``. The clock tree trial was run once, outside
CI, to see what the next stage meets: its worst path runs from the
``scan_mode`` port through the reset bypass into recovery checks, a path that
exists only because the flow leaves ``scan_mode`` free, and that sign-off's
functional mode holds at 0. The flow's mode for scan has to be settled
before the tree is judged. The SRAM input hold figures of the first RULES 4
placement are in the SRAM input hold record.
