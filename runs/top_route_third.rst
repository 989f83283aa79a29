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

On 14 threads, iteration 0 again left 29,021 violations (38 min, with other jobs on the machine), and the later iterations brought them down as the following table gives. The route was still in its eighth iteration, with 14 violations, when this record was written, so the routed database, GDS, extracted slack and the top's sign-off run are not part of it.

=================  ===================  ==================
Iteration          Violations           Ended at
=================  ===================  ==================
0 (6 threads)      29,021               58 min, stopped
0 (14 threads)     29,021               13:24
1                  4,952                14:00
2                  3,727                14:30
4                  82                   about 15:00
6                  14                   about 15:25
7                  14                   about 15:40
=================  ===================  ==================

6 Not checked
=============

The routed top, its GDS and picture, the top's sign-off run, flat timing of both levels, scan shift through the routed top's netlist, and the routed top's layout and IR checks do not exist for top-r3 yet. top-r3 was placed and routed with the base bank views; the eco views that the committed flow now reads have the same LEF byte for byte and Liberty values equal to the fifth significant digit, so a rebuild from the committed files is expected to give the same top but was not run.
