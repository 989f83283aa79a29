=================================================================
Third top run to the routed layout
=================================================================

1 Run
=====

top-r3 took the top level ``lenok_dir`` from synthesis to GDS with the flow of this record's commit, on six threads, against the views of bank-r2. It keeps top-r2's floorplan, tree and repair, and changes only the steps around global routing, which had stopped top-r2. The changes are listed in the following table.

=========================================  ==================================================================  ==============================
Change                                     Reason                                                              Setting
=========================================  ==================================================================  ==============================
No repair after global routing             Its incremental route ended top-r2 with GRT-0116 after 1 h 48 min   SKIP_INCREMENTAL_REPAIR = 1
Slew repair before global routing          Replaces that repair, with a wider margin for routed wires          ROUTE_SLEW_MARGIN = 25
M7 adjustment 0.10 instead of 0.25         top-r2's vertical overflow lay over the north bank row              ROUTE_M7_ADJUSTMENT
=========================================  ==================================================================  ==============================

Synthesis, floorplan and placement took 30 min 39 s and the tree 3 min 22 s.

2 Clock tree
============

The tree builder's latency balancing, which top-r1 and top-r2 had to turn off, stops in ``dbBTerm::getBBox`` because ``core_clk`` is defined on a macro's output pin (``u_pll/clk_out``). A backtrace under gdb on top-r2's placed database showed::

    #0  odb::dbBTerm::getBBox()
    #1  cts::LatencyBalancer::balanceLatencies(int)
    #2  cts::LatencyBalancer::run()
    #3  cts::TritonCTS::balanceMacroRegisterLatencies()

With the bank clock pins taken off the net, or the forwarded clocks deleted, it still crashed. With ``core_clk`` defined on the mux output in the tree's session only (``CTS_BALANCE = 1``, cts_setup.tcl, and cts_finish.tcl reads the SDC again), it ran and inserted 85 delay buffers. That tree (top-r3b, from top-r3's placement) was compared with the unbalanced one in the following table, at SS with placement estimates.

===================================  ==================  ==================
Figure                               top-r3 (no         top-r3b (balanced)
                                     balancing)
===================================  ==================  ==================
Core clock insertion, both levels    807.7 ps            800.4 ps
Core clock skew, both levels         277.7 ps            359.6 ps
Top registers' arrival               529.9 to 807.7 ps   440.8 to 800.4 ps
Setup after repair, SS               -103.5 ps           -264.3 ps
Hold after repair, SS and FF         -87.9, -98.6 ps     -122.5, -160.3 ps
Hold buffers                         5,608               12,671
===================================  ==================  ==================

The balancer delays the register tree towards the banks' registers, which sit 141 to 226 ps behind the bank clock pins, but leaves the spread between gated branches wider. top-r3b was stopped in global routing, and the flow keeps ``CTS_BALANCE = 0``.

The worst setup path of top-r3 after the tree runs from ``u_bank4/clk`` through ``out_rsp_valid`` (389.6 ps in the bank view, of which about 225 ps is the bank's own insertion) and the response hub's arbitration into ``u_response_hub.g_bank[6].u_queue1.read_slot[0]``, at -174.9 ps before repair. The bank's registers are clocked about 200 ps after the top's, since the tree does not count the banks' insertion, and the response path pays for that.

3 Repair before global routing
==============================

Repair in the route stage's session left the slack in the following table. It met 11,397 endpoints with hold violations and inserted 5,608 hold buffers, and the setup miss limited hold repair, so hold ends worse than in top-r2 (-87.0 ps at FF, TNS -4,588 ps).

=============  ==========  ===========  ==========  ============
Corner         Setup       Setup TNS    Hold        Hold TNS
=============  ==========  ===========  ==========  ============
SS             -103.5 ps   -1,231 ps    -87.9 ps    -812 ps
FF             +200.4 ps   0            -98.6 ps    -18,225 ps
=============  ==========  ===========  ==========  ============

In a session with the FF corner alone, top-r2's tree had 5,790 endpoints under zero hold slack: 4,050 scan inputs (TNS -60.7 ns), 1,401 data inputs (TNS -55.8 ns) and 339 others. The scan chains are stitched by place and snake across gated branches whose arrival differs by up to 250 ps, so most scan hops need a buffer. Ordering each chain by clock gate first is the next change to try.

4 Global routing
================

The M7 adjustment cleared the vertical overflow over the north bank row by the tenth extra iteration (top-r2 needed fifteen). The horizontal overflow in the middle of the spine, over the response hub, stayed at 24 to 65 tiles over iterations 10 to 25, as the following table gives.

=================  ======================  =====================
Extra iteration    Congested tiles         Where
=================  ======================  =====================
5                  10,138 (10,000 vert.)   x 360 to 400 um, north row
10                 65                      spine, x 280 to 360 um
15                 58                      spine
20                 24                      spine
25                 32                      spine
=================  ======================  =====================

After its 29th iteration the router took the non-default rule off one clock net (GRT-0273) and started a second round of 30 iterations.

The second round ended at zero overflow on every layer, with 1,194,690 um of wire and M7 at 2.05% of its resources. The stage took 2 h 0 min 10 s, almost all of it in the router's extra iterations (6,355 s). The slack that the stage's session read with global-routing parasitics is far below the placement estimate (setup -952.5 ps at SS, hold -411.6 ps at SS and -389.1 ps at FF); those paths were not read, and the extracted figures of the routed database decide.

5 Detailed routing
==================

The first detailed route ran on six threads. Its iteration 0 took 58 min and left 29,021 violations, mostly on M2 to M4 in the spine (eolKeepOut 5,073 on M2, shorts 2,984 on M2, metal spacing 1,407 on M3); bank-r2 left 9,806 after its iteration 0 and reached zero after six more. At the rate of the first iteration after it (10% in 3.5 min), the route would have taken several hours, so it was stopped and detailed routing started again from the same global route on 14 threads (``DETAIL_ROUTE_CORES``).

On 14 threads, iteration 0 again left 29,021 violations, and the later iterations brought them down as the following table gives. The first 14-thread route reached iteration 8 and ended with the machine's session before it finished. It was run again from the same global route with ``DETAILED_ROUTE_END_ITERATION = 8``, and repeated the first route's counts exactly, as a fixed thread count should. Its stubborn-tile iteration 8 cleared the last 14 violations. The stage took 3 h 37 min, with a tree-stage run of the next top and helper jobs on the machine for most of it. Antenna checking after it found no violation.

=================  ===================
Iteration          Violations
=================  ===================
0 (6 threads)      29,021, stopped
0 (14 threads)     29,021
1                  4,952
2                  3,727
3                  266
4                  82
5                  21
6                  14
7                  14
8 (stubborn)       0
=================  ===================

6 Route ECO and final report
============================

The route ECO stage (eco_drc.tcl, the eco variant of the top) read no violation count above zero from the routing log and wrote the routed database unchanged, so the top's final results are top-r3's routing with fill. Fill placed 203,956 filler cells, and the flow reports 126,854 um2 of design area, 71% of the core with the banks counted. The final report took 15 min, and the GDS with the banks' layout merged in is 155 MB.

7 Timing of the routed top
==========================

The final report's extracted slack is far below the estimates before routing, as the following table gives.

=============  ==========  ============  ==========  ============
Corner         Setup       Setup TNS     Hold        Hold TNS
=============  ==========  ============  ==========  ============
SS             -899.0 ps   -109,351 ps   -411.7 ps   -494,492 ps
FF             -419.6 ps   -5,706 ps     -390.0 ps   -633,510 ps
=============  ==========  ============  ==========  ============

The worst hold path ends at a scan input of the response hub whose capture clock passes ``clknet_1_1_0_net554``, one of the two first branches of the core tree. That net joins two BUFx12 cells 83.3 um apart, but global routing took it around the crowded spine, so it has 471.9 um of wire (266.2 um on M5, 194.3 um on M4, 12.0 um on M6), 76.2 fF of load, a slew of 962 ps and 320 ps of wire delay. The router had also taken the tree's non-default rule off a clock net to relieve congestion (GRT-0273). Half of the core registers sit behind that branch, so the launch and capture clocks of many paths differ by over 300 ps. The worst setup paths end at outputs such as ``rsp1_data[79]``, whose flip-flop drives 100 fF, and at the request lane 1 slots, whose data inputs see slews above 2 ns.

A scan of the routed DEF for detours found the following nets, routed length against the half perimeter of their pins. About 30 signal nets are routed longer than 2.5 times their half perimeter plus 50 um, all in the spine. Repair before global routing had met timing on estimates, and the flow repairs nothing after global routing (``SKIP_INCREMENTAL_REPAIR``), so these detours were never seen by repair.

==========================================================  ==========  ==============
Net                                                         Routed      Half perimeter
==========================================================  ==========  ==============
``clknet_1_1_0_net554``                                     471.9 um    83.3 um
``clknet_4_8_0_net554``                                     184.1 um    91.9 um
``clknet_3_5__leaf_..._u_lane1.g_slot[0]...gated_clk``      240.7 um    148.8 um
``lane1_msg[2]``                                            801.0 um    139.2 um
``net990``                                                  541.0 um    69.0 um
==========================================================  ==========  ==============

The fix is a timing ECO on the routed database (repair with the extracted parasitics, buffers on the detoured nets, incremental global and detailed route), and in the next run a spine that global routing does not have to detour around. Neither was run for top-r3.

8 Sign-off and own checks
========================

The whole sign-off run so-top-1 (``signoff run signoff/lenok_dir.toml -j 6 --record`` at d7a8112) ran every check but the last. Its drc check had finished 84 of its 378 windows after 65 minutes, at a rate that would have needed about three more hours, and the run was stopped there, so levels, goals, faults and the record never ran and no verdict or report exists. The checks that ran gave the following results.

=============  =======  ==========================================================================================
Check          Result   Detail
=============  =======  ==========================================================================================
structure      FAIL     77 unread inputs not listed (reserved request bits 95 to 64, unused write-data bits)
crossings      FAIL     257 crossings with no entry (the fabric and core handshakes, resets, PLL lock)
electrical     FAIL     279 pins over the slew limit at SS (worst 2.487 ns), 11 over the capacitance limit
slack          FAIL     setup -680 ps (``req1_data[1]`` into request lane 1), output setup -1,014 ps, hold -412 ps
clocks         FAIL     port skew 374 ps at SS against 56 ps, clock slew 372 ps against 60 ps at TT
ir             FAIL     17.9% VDD at (373.5, 182.8) um and 3.9% VSS against 1.8%
drc            stopped  97,564 markers in the 89 windows started, mostly via rules on V4 to V7 and LIG.S.4-5
others         PASS     size, placement, design, parasitics, corners, equiv, grid, lvs, bench, power,
                        exceptions, constrained, sdc, rtl, coverage, macros, gatesim, routing
=============  =======  ==========================================================================================

The structure and crossings misses were configuration gaps. The unread inputs are the reserved request bits, ``ahb_htrans[0]`` and write-data bits that no register field uses, as the interface specification states, and the crossings are the synchronizers and qualified data of the design specification's reset and register-block sections. With ``[[allow]]`` and ``[[crossing]]`` entries added, ``--only structure,crossings`` passes (7 of 7 and 9 of 9). Taking out one name made structure fail, and a wrong scheme for the core-running synchronizer made crossings fail. The ``gated_by`` names of the qualified entries are not verified by this version of the command, which passed them when they were wrong.

The most frequent DRC markers in the finished windows are listed in the following table. Every rule in it is one that the command counts among the rules that stock blocks break too (via arrays under wide straps, the kit's cells and their abutment, wire rules that the technology LEF does not give the router), which it reports as ``drc_stock_markers`` and does not judge (``signoff help decks``, section ASAP7); the table's rules hold 87,221 of the 97,564 markers, and the rules of the other 10,343 were not read before the run was stopped.

===============  ==========
Rule             Markers
===============  ==========
V5.M6.AUX.2      37,628
V4.M5.AUX.2      13,344
V7.M8.AUX.2      11,865
LIG.S.4-5        8,105
V2.M3.AUX.2      6,635
M4.S.5           6,040
V6.M7.AUX.2      2,160
V1.S.4           1,444
===============  ==========

The project's own checks on the routed top gave the following results.

=================  =======  ==================================================================================
Check              Result   Detail
=================  =======  ==================================================================================
Scan shift         PASS     12 of 12 chains, 48,012 scan flops, 18,109 shift cycles (``make scan-sim-top``)
Layout, top        PASS     9 targets: channels 11.664 um, outline 1.862, SLVT 8.7%, PLL keep-out and blockage
Flat timing        FAIL     func SS -1002.7 ps setup, -412.0 ps hold, insertion 1163.1 ps, skew 660.0 ps
IR                 FAIL     PLL pins 12.7 / 18.1 mV, top 210.0 / 43.3 mV, bank and top 212.3 / 45.7 mV
=================  =======  ==================================================================================

Flat timing gives the following figures by mode and corner.

======  ======  ===========  ==========  ===========  ==========  ================
Mode    Corner  Setup        Hold        Insertion    Skew        Budget misses
======  ======  ===========  ==========  ===========  ==========  ================
func    SS      -1002.7 ps   -412.0 ps   1163.1 ps    660.0 ps    2,923
func    FF      -476.8 ps    -390.1 ps   898.8 ps     558.9 ps    2,383
shift   SS      +824.9 ps    -551.7 ps   --           --          2,967
shift   FF      +949.4 ps    -474.1 ps   --           --          2,466
======  ======  ===========  ==========  ===========  ==========  ================

Every session also counts 77 drivers without parasitics, as many as the unread inputs above, which were not traced. The drop of 210 mV sits on one M1 rail segment near (369, 182.8) um, in the channel at the north edge of the spine, where 579 rail nodes read below 0.68 V. The PLL pins read as on the placed top.

9 Not checked
=============

The DRC of the whole top, the levels and goals checks and a sign-off verdict were not reached. The timing ECO that the detours need was not run. top-r3 was placed and routed with the base bank views; the eco views that the committed flow reads have the same LEF byte for byte and Liberty values equal to the fifth significant digit, so a rebuild from the committed files is expected to give the same top but was not run.
