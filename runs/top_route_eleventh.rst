====================================================================
Eleventh top run: the whole block routed again after the timing ECO
====================================================================

top-r10 (``top_route_ninth.rst``) kept 33 shorts from its timing ECO's route, which routed the 840 nets of the ECO's new, moved and resized cells with every other net held as fixed metal; top-r10b's second route ECO, again with its neighbours held, kept 178 (``top_route_tenth.rst``). The flow's own detailed route of the same placement, with every net free, had ended with 3 violations, which the first route ECO cleared. top-r10c keeps the timing ECO's netlist and placement and routes the whole block again after it. The machine of this run started with an empty build folder, so both levels were built again from committed files.

1 The reroute stage
===================

7f3639c adds the stage ``eco_reroute.tcl`` (``5_8_eco_reroute``) between the timing ECO and the second route ECO, and makes it the top's default (``ECO_TIMING_ROUTE = 0`` in the level's Makefile):

* The timing ECO runs as in top-r10 (no clock balancing, no slew repair on extracted wires, no delay cells beside the endpoints; the three stay available in ``config.mk``) and, with ``ECO_TIMING_ROUTE = 0``, writes its database after its incremental global route with the changed nets unrouted (FLW-0940).
* The reroute reads that database and the flow's SDC (without the SDC, global routing found no clock net; with it, 2,522 as the flow's stage), sets up global routing as the flow's stage does (layer adjustments, the banks' blockages), removes the fill, the wires and the route guides of every signal and clock net (FLW-0934), gives the trunk nets the wide rule, makes pin access again, routes globally with the flow's arguments, binds the trunk to M6 and M7 (``route_trunk.tcl``, which keeps the rule already in the database, FLW-0939), and routes in detail with the flow's arguments to iteration 8. The flow's repairs after global routing are not run, so no cell changes in the stage. It writes the violations left (FLW-0938), fills and connects the supplies.
* The second route ECO (``eco_drc.tcl``) then runs on the reroute's violations with the first route ECO's 1 um window and no bound on its iterations.

Checks made before the run:

* The timing ECO of 7f3639c on top-r10's named database, with top-r10's settings and ``ECO_TIMING_ROUTE = 0``, read the same -44.4 ps setup before it and left 4 hold buffers, 419 changed cells and 840 nets to route, as top-r10's; its database held the same 57,325 instances, masters, locations and orientations as top-r10's timing ECO database. The only differences were the supply connections of 413 changed cells, which the reroute makes (``global_connect``). This comparison ran on the earlier machine's build folder, which is gone.
* ``eco_reroute.tcl`` on a database without routed nets (the bank's placed database, ``3_place.odb``) stops with FLW-0933 ("No routed net in ..."), exit status 2.
* A first start of the reroute on top-r10's timing ECO database ended with the earlier machine; it had reached global routing's extra iterations.

2 Both levels built again from an empty build folder
====================================================

``make bank-views`` at 7f3639c (eight threads) took 73 min from synthesis to the eco variant's views and repeated bank-r2 and bank-eco: 9,806 violations after the first detailed-routing iteration and none at the end (45 min 57 s of detailed routing), +3.0 ps setup in the final report. The whole sign-off run of the rebuilt bank, so-bank-7 (``signoff run signoff/dir_bank.toml -j 4 --record``, clean working tree at 7f3639c, 25 min), read SIGNOFF PASS with 27 checks passed and left ``runs/signoff.csv`` unchanged; its log is ``runs/so_bank_7.log``. The landing checks (``.ci/run`` in a fresh clone of 7f3639c with an empty HOME) passed their seven steps beside it.

The top (``make -C flow/lenok_dir final picture``, 3 h 9 min in all) repeated top-r10 up to its timing ECO:

* Tree and repair: +23.6 ps setup, +10.8 ps hold at SS, +9.8 ps hold at FF; global routing: zero overflow, 1,192,711 um, then +21.2 ps setup, +18.0 ps hold at SS, +10.0 ps hold at FF, no delay cell needed (top-r10: the same).
* Detailed routing (14 threads, 53 min 11 s): 24,784, 4,332, 3,019, 195, 63, 18, 13, 13 and 3 violations after iterations 0 to 8, as top-r10. The route ECO took 116 nets around the 3 and read 1,108, 223, 185, 75, 38, 29, 29, 5, 1 and 0 (21 min).
* Timing ECO on the extracted database: -44.4 ps setup and -12.1 ps hold at SS, -31.4 ps hold at FF before; +10.3 ps setup and -12.3 ps hold after its repair on the old wires; 419 cells new, moved or resized, 840 nets left unrouted (FLW-0940), as in top-r10 (2 min, no route).

3 The reroute (top-r10c)
========================

``5_8_eco_reroute`` (14 threads, 63 min) removed the wires of 46,325 of the 47,256 signal and clock nets (the other 931 had no wire, the timing ECO's 840 nets among them), kept the trunk's wide rule from the database (FLW-0939) and bound 30 trunk nets to M6 and M7 after global routing. Global routing needed 11 extra iterations and ended with zero overflow and 1,199,910 um of wire (the flow's: 1,192,711 um). Detailed routing read 25,487, 4,348, 3,037, 168, 80, 33, 11, 11 and 1 violations after iterations 0 to 8 (the flow's route of top-r10: 24,784 ... 3); the one left was a metal spacing on M6 at (318.12, 196.74) um, net ``net13100`` against ``u_bank2`` (FLW-0938). The route ECO after it took the 15 nets within 1 um and read 9, 2, 1, 1 and 0 violations (2 min): the routed database holds no router violation (FLW-0779), against top-r10's 33 shorts.

Finished (fill, extraction of each corner, final report, GDS with the banks' GDS merged), the final report reads:

===========================  ===========  ===========  ===========  ===========
Run                          Setup SS     Hold SS      Setup FF     Hold FF
===========================  ===========  ===========  ===========  ===========
top-r10c (this run)          -38.1 ps     +5.1 ps      +202.4 ps    -11.7 ps
top-r10                      -3.7 ps      +13.9 ps     +173.1 ps    -12.4 ps
===========================  ===========  ===========  ===========  ===========

TNS at SS is -299.7 ps (top-r10: -3.7 ps). The timing ECO repaired setup and hold against the wires of the flow's route; the reroute gave every net new wires, and the repair no longer fits them. The worst path runs from ``u_bank4/out_rsp_valid`` (378.4 ps after the bank's clock pin) through four placement buffers and a NAND2x1 whose stage takes 178.6 ps to ``u_response_hub.g_bank[5].u_queue0.read_slot[0]`` (-38.1 ps). The FF hold misses are the AHB outputs against the flow's shift-mode output requirement, as in top-r10. The design area is 126,229 um2 (69%).

4 Own checks on top-r10c
========================

Run at 7f3639c on the finished database, beside sign-off run so-top-5:

=================================  ============================================================================  ======
Check                              Figures (top-r10 in brackets)                                                 Result
=================================  ============================================================================  ======
Flat timing (``make flat``)        func SS -41.4 ps setup, 22 endpoints (-6.8 ps, 3), +8.6 ps hold; func FF      FAIL
                                   -16.6 ps hold, 49 endpoints (+2.3 ps); shift SS +6.5 ps hold (+17.6 ps);
                                   shift FF -20.1 ps hold at the AHB outputs, 53 endpoints (-21.9 ps);
                                   insertion 595.3 ps at SS (590.4 ps), skew 126.1 ps at SS (121.4 ps) and
                                   94.4 ps at FF; no unannotated driver; bank budgets missed at 87 pins (func
                                   SS, worst -92.5 ps at ``u_bank4/out_rsp_msg[4]``), 49 (func FF), 104
                                   (shift SS) and 62 (shift FF)
Clock report (``clock-report``)    SS: insertion 595.3 ps, skew 132.8 ps (583.0 / 120.6 ps); bank clock pins    FAIL
                                   321.5 to 322.6 ps (banks 0, 1, 6, 7) and 348.4 to 350.7 ps (banks 2 to 5),
                                   top registers 469.3 to 595.3 ps; FF: 417.6 / 103.1 ps (403.6 / 89.4 ps)
Layout check (``layout-check``)    top: nine targets pass (SLVT 11.1% of cells, channels 11.664 um, no cell     top
                                   within the PLL's keep-out, no signal shape over it); bank: utilization       pass,
                                   56.6% misses 54% +- 2% (listed)                                              bank
                                                                                                                MISS
IR (``ir-check``)                  PLL pins 1.99 mV VDD, 3.41 mV VSS; top worst 9.09 / 9.55 mV; bank and top    PASS
                                   11.36 / 11.99 mV (1.99 / 3.41, 9.00 / 9.55, 11.27 / 11.99 mV)
Scan shift (``scan-sim-top``)      12 of 12 chains, 18,109 shift cycles                                          PASS
=================================  ============================================================================  ======

The latest top registers, the response hub's bank-1 queue-1 slot-0 entries at 595.3 ps, lie 0.3 ps over the insertion limit; the reroute gave the clock leaf nets new wires, and the tree was aimed on the flow's route. The shift-mode budget misses are at ``u_bank0``'s eight ``scan_in`` pins (-2,447.5 to -2,498.4 ps of setup against the bank constraints' budget), which the top's ``scan_in`` ports drive; the flat-timing records of earlier tops give no shift-mode budget figure to compare with, and these misses were not examined further in this run.

5 Whole sign-off run so-top-5
=============================

``signoff run signoff/lenok_dir.toml -j 8 --record`` started on a clean tree at 7f3639c (the README and records under ``runs/`` were edited while it ran), with top-r10c's eco variant (``6_final.odb``, ``6_final.gds``) and the rebuilt bank's views, after so-bank-7, took 55 min while the own checks of section 4 ran beside it; its log is ``runs/so_top_5.log``. It read SIGNOFF FAIL with 25 checks passed; failed: routing, lvs; open: slack, electrical. drc passed (3,281 s, 378 of 1,888 windows), as did levels and goals after so-bank-7.

* routing and lvs failed only for their pending rows, under which nothing failed any more (``nothing fails under the pending row ...: remove the row``): routing passed its other six items and lvs its other seven on the rerouted database (top-r10: 33 and 31 shorts). Both rows were removed after the run; ``signoff run signoff/lenok_dir.toml --only routing,lvs -j 2 --out build/so_top_5_rl`` with the rows removed then passed routing (6 of 6 items) and lvs (7 of 7), 23 min.
* clocks passed 13 of 13 items.
* electrical (open): 95 pins over the 0.32 ns slew limit at SS, worst 0.520 ns at the scan input of ``u_response_hub.g_bank[2].u_queue1.g_slot[1].entry[20]``; 58 at TT, 51 at FF (top-r10: 58, 27 and 45, worst 0.379 ns).
* slack (open): func setup -38.1 ps at SS (``u_bank4/out_rsp_valid`` into the hub's bank-5 queue 0; 21 of 31,184 endpoints, -299.7 ps in all); func hold -9.7 ps at SS, -12.5 ps at TT, -13.5 ps at FF and shift hold -22.4, -21.7 and -20.2 ps, each worst at ``req1_data[44]`` into the request hub's lane 1 (top-r10: -3.7 ps setup, -13.5 ps worst hold).
* mutants passed with the survivor of earlier runs (``count_down[1]`` of the hub's bank-4 queue 1, argued in the README's open items).

The pending rows of electrical, slack and flat timing now carry top-r10c's figures. ``runs/signoff.csv`` took the top's new figures: setup slack -0.038079 ns, hold slack -0.022418 ns, power 443.245 mW, wire length 1.0896e+06 um.

6 Open
======

* Timing after the reroute: the timing ECO repairs against the wires of the flow's route, and the reroute replaces them all. A timing ECO on the rerouted database (extracted again) whose few changed nets are routed there, or routed with the block once more, is the next step; each reroute takes about an hour on 14 threads.
* Clock: insertion 595.3 ps (0.3 ps over) and skew 126.1 ps in flat timing; the tree was aimed on the flow's route, and the bank's SRAM clock pins arrive well before its registers (tenth record, section 5).
* Slew: 95 pins over the limit at SS after the reroute (58 in top-r10).
* Flat timing's shift-mode bank budgets at ``u_bank0``'s scan inputs (about -2.5 ns), not examined.
