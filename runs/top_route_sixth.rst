==================================================================
Sixth top run: the grid's bank halo, hold cells and the PLL's drop
==================================================================

The build folder of the previous run was still in place, with top-r5's results to global routing and the bank's eco variant, views and sign-off report so-bank-5.

1 Cells of the hold repair before global routing
================================================

The flow applies ``DONT_USE_CELLS`` in its global-routing stage only after the hook that runs before it (``route_setup.tcl``), so the hold repair in that hook ran without the list. Its 4,977 hold buffers in top-r5 were HB4xp67 delay cells, which the platform's ``*xp*`` pattern bars. The hook's repair was run again on top-r5's tree database (``4_cts.odb``, four threads, one session each), with the list applied in full and with the list applied and the four HB delay cells freed. The figures are the flow's corner report with placement estimates.

=====================================  ==============  ===============  ==========  ==========  ==========
Cells for hold repair                  Hold buffers    Cells            SS setup    SS hold     FF hold
=====================================  ==============  ===============  ==========  ==========  ==========
List in full                           9,856           BUFx2            +20.1 ps    -40.0 ps    -65.7 ps
List, HB delay cells freed             4,977           HB4xp67          +19.7 ps    +5.3 ps     -33.7 ps
=====================================  ==============  ===============  ==========  ==========  ==========

The second row repeats top-r5's stage exactly. The hook now applies the list and frees the cells named by ``HOLD_DELAY_CELLS`` (the HB delay cells), so the flow does what top-r5 did by omission, and says so. The ECO stage ``eco_timing.tcl`` frees the same cells. The flow's own repair after global routing applies the full list and uses BUFx2.

2 Cause of the drop at the PLL's supply pins
============================================

The own IR check read 12.7 mV on VDD and 18.1 mV on VSS at the PLL's supply pins (limit 7.0 mV) on top-r5's tree database with the grid rebuilt at the 0.54 um bank halo, while the standard cells within 40 um of the PLL read at most 1.1 mV on VDD and 5.0 mV on VSS. The drop therefore lies between the top grid and the PLL's pins, not in the grid.

The analysis's resistive network of VDD, written with ``write_pg_spice`` from the same session (TT, bumps as in the check), shows where. The analysis ties the PLL's current to one node at the middle of each M5 supply stripe (y = 22.968 um, the middle of the 27 um stripe), and the V5 arrays of the PLL grid sit in the abstract's two open M6 bands, 8.5 um below and 7.3 um above that point. The 0.504 um M5 stripe reads 0.92 ohm/um (14.46 ohm between the two bands), so the middle of each stripe lies 6.68 ohm from its upper band's vias. In the network the middle node is joined only to the upper band's node, not to the lower one, so the two stripes give 3.34 ohm in parallel, about 10 mV at 3 mA. The V5 arrays (64 cuts, 0.98 ohm a half in the network) and the M6 and M7 straps add the rest.

The design specification's allowance of under 1.8 mV for the PLL counted only the via stack from M5 to M8, not the stripes' own resistance between the open bands and the point where the current is drawn. A third open M6 band at the middle of the abstract (13.5 to 16.5 um from its south edge, beside the present two) would put a V5 array on the point where the analysis draws the current, and shorten every point of the stripe to at most about 4 um from a band. That is a change of the PLL's abstract and of the top's grid, and it is left for the next top run; top-r6 keeps the two bands. The network's single link from the middle node is a property of the analysis, noted here as a weakness of the own check's model: with both links the two stripes would give about 1.8 ohm, still about 5 mV.

3 Grid trials for the PLL's pins and the banks' supply nodes
============================================================

The trials rebuilt the whole grid on top-r5's tree database (written to DEF and read again with the trial's PLL abstract, so that the abstract's obstructions could change) and ran the own IR check on it (TT, placement estimates, the modelled bumps, the bank's figures from so-bank-5). The control, the same path with the committed abstract and grid, read the figures of section 2 again to 0.01 mV.

The top's worst drop lies at the banks' supply nodes, for the same kind of reason as at the PLL. The analysis draws each bank's whole current at the middle of each of its M6 supply stripes (x at the bank's centre), and the top's M7 straps, on a 21.6 um pitch from the die's edge, cross the four bank columns at different offsets from their centres: 0.3 um in column 0, 3.6 um in column 1, 7.5 um in column 2 and 10.2 um in column 3. The 0.288 um M6 stripe reads 1.32 ohm/um, so in column 3 each of the 27 VDD stripes puts about 7.1 ohm between the bank's node and the straps, 0.26 ohm for the bank, about 20 mV at its 75 mA. Column 0 read 12.6 mV and column 3 28.0 mV.

====================================================================  ==============  ==============  ==============  ==============
Grid                                                                  PLL pins VDD    PLL pins VSS    Top worst       Bank and top
                                                                                                      VDD / VSS       VDD / VSS
====================================================================  ==============  ==============  ==============  ==============
Committed (control)                                                   12.69 mV        18.06 mV        28.00 / 28.80   30.27 / 31.24
Third open M6 band in the PLL abstract, PLL M6 straps every 8 um       3.41 mV         6.60 mV        28.00 / 28.80   30.27 / 31.24
As above, and the M7 straps over each bank in the bank's own grid,      3.41 mV         6.67 mV        15.10 / 17.60   17.37 / 20.04
on 21.6 um with a pair on the bank's centre, joined to M8
Limit                                                                  7.00 mV         7.00 mV        12.60           17.50
====================================================================  ==============  ==============  ==============  ==============

With the M7 straps in the banks' grid the top's own M7 straps stop at the bank halo, so each bank gets five pairs placed alike in all eight placements. The bank nodes then read 8.8 to 15.1 mV on VDD and 10.5 to 17.6 mV on VSS, and the worst standard cells 12.7 and 12.9 mV, at the spine's edge, so what remains lies in the M8 and M9 grid between the bumps. Both changes are for the next top run; top-r6 keeps the committed grid and abstract. Neither trial was routed or checked for DRC.

4 top-r6 to global routing
==========================

top-r6 is top-r5's synthesis (the synthesis results in the build folder were up to date) with the grid rebuilt at the 0.54 um bank halo, so the flow ran again from the grid: placement at bbb37f2 (six threads, 30 min), the tree and global routing at bf0ef26. Its placement read +75.8 ps of setup at SS (top-r5: +42.7 ps) at 68% utilization.

The clock report at the tree stage (placement estimates) is given in the following table.

==============================  ========================================  ========================================
Figure                          SS                                        FF
==============================  ========================================  ========================================
Insertion, both levels          577.7 ps                                  387.9 ps
Skew, both levels               99.3 ps                                   69.4 ps
Top registers                   491.9 to 567.3 ps, mean 530.4 ps          322.2 to 387.9 ps, mean 348.2 ps
Bank clock pins                 337.4 to 352.2 ps                         226.8 to 240.0 ps
``core_clk_north``              +75.2 ps from the mean top register       +60.7 ps
``core_clk_east``               +56.2 ps                                  +44.6 ps
==============================  ========================================  ========================================

The slack through the global-routing stage is given in the following table, from the flow's corner report.

=====================================  ==========  ==========  ==========  ==========
Point                                  SS setup    SS hold     FF setup    FF hold
=====================================  ==========  ==========  ==========  ==========
Tree, unrepaired                       -95.2 ps    -132.9 ps   +160.3 ps   -121.5 ps
Repaired before global routing         -83.6 ps    +11.2 ps    +202.3 ps   -45.7 ps
After global routing and its repair    +20.0 ps    +9.8 ps     +228.5 ps   +9.4 ps
=====================================  ==========  ==========  ==========  ==========

Setup repair before global routing reached +20.8 ps; the 7,934 hold buffers that followed (top-r5: 4,977) left one endpoint at -83.6 ps (TNS -84.0 ps), and hold at FF was not met within the buffer limit (RSZ-0064). Global routing reached zero overflow in 146 s with 1,149,264 um of wire (M2 19.6%, M4 24.8%, M6 24.3%, M7 1.0% of their resources); its repair met 81 setup endpoints (worst -15.7 ps with global-routing parasitics) and added 669 hold buffers. The stage ran on six threads.

5 First run of the timing ECO
=============================

``eco_timing.tcl`` had run only to its start before. It was run on the bank's routed eco database with the clock at 1,100 ps in place of 1,111 ps, so that extraction reads -8.0 ps of setup (two threads, while top-r6 routed). The repair resized 9 cells, 5 of them left with another master or place, and the script routed their 11 nets again with every other net held. 8 of the 11 had no route guide: incremental global routing gives guides only to the nets that the repair's own journal marks, and the bank's final database keeps none. Detailed routing left them unrouted, and the script stopped on its routed-design check (FLW-0774), as it should. Global routing now runs again on the nets to route, with the others held as special nets (61ce6aa). The same run then routed all 11 with 0 violations in five iterations and read +1.2 ps setup at SS and +14.1 ps hold at FF after the second extraction, in 25 min.

6 top-r6 detailed routing and the route-violation ECO
=====================================================

Detailed routing ran on 14 threads at bf0ef26 and took 4 h 32 min for its nine iterations (``DETAILED_ROUTE_END_ITERATION = 8``). The violations after each iteration are given in the following table, with top-r5's where it got that far.

=========  ==========  ==========  ================
Iteration  top-r6      top-r5      top-r6 time
=========  ==========  ==========  ================
0          26,092      26,945      44.2 min
1          5,241       5,103       43.4 min
2          3,837       4,313       26.7 min
3          929         1,391       26.4 min
4          604         --          about 25 min
5          529         --          about 25 min
6          445         --          24.7 min
7          371         --          21.5 min
8          331         --          about 30 min
=========  ==========  ==========  ================

Iteration 0 ran while CI and the timing ECO's trial shared the machine. Antenna checks found no violation. The route stage wrote ``5_route.odb`` with 331 violations left, so top-r6 has no clean routed database.

The route-violation ECO (``eco_drc.tcl``) first stopped on a net named with escaped brackets in the database but not in the router's report (FLW-0784); bd4d094 makes ``eco_drc.tcl`` try the escaped name. Run again, it took every net of the 331 violations and every net with metal within 1 um of one, 2,689 nets, and routed them with 51,129 nets held: 12,605 violations after its first iteration and 4,499 after its second, about 40 min each. It was stopped there, since it was not converging toward a clean database within the session; no ECO database, timing ECO, GDS or sign-off of top-r6 exists. A window of 1 um around violations that cluster in the spine takes in far more nets than the violations name; the next step is more iterations of the flow's own detailed route, or the ECO with the violations' own nets only.

7 Where the violations lie, and two ways tried to clear them
============================================================

Of the 331 violations in ``5_route_drc.rpt``, 202 lie within one 10 x 10 um square of the spine, (330, 165) to (340, 175) um, and the rest are scattered, none more than eight within 5 um. By rule they are Rect Only 129, Metal Spacing 84, Lef58EolKeepOut 64, Short 31, Lef58SpacingEndOfLine 11, Lef58CutSpacingTable 10 and Cut Short 2; by layer M2 101, M4 93, M5 61, M3 55, M6 9 and vias 12. 81 name a net of the clock trees, 67 of them the root net of a response-hub slot gate's tree (``clknet_0_u_response_hub.g_bank[*].u_queue*.g_slot[*].u_slot_gate.gated_clk``), and others the trunk net ``core_trunk_east_3``.

A script read the cells within (326, 162) to (342, 178) um from ``5_2_route.odb``: 164 um2 of the 256 um2 is cells (fill excluded), among them 218 scan flops of the response hub's eight bank queues, 187 HB4xp67 delay cells of hold repair and 14 clock gates with their trees. In the tree database 199 nets carry a non-default rule: the 33 nets of the designed trunk (rule ``core_trunk``) and the root and first level of each of the 82 trees that the tree builder made (``CTS_NDR_*``, double spacing); the slot gates' trees are among them, so this spot holds a dozen double-spaced clock nets beside the trunk.

Two ways to clear the violations without a new placement were tried on ``5_2_route.odb`` and stopped:

* The flow's own detailed route run again on the routed database (6 threads, the flow's arguments, up to 40 iterations): its first iteration read 415 violations at 30% of the die after 35 minutes, more than it started from, and it was stopped.
* The timing ECO (section 8) repaired hold on 691 endpoints, almost all scan inputs in the same square, and rerouted 1,556 nets with 53,026 held: its router read 1,758 violations at 60% of its first iteration, and it was stopped.

The next top run therefore changes the cause instead: trees without the double-spaced root rule, and scan chains that step between clock gates' branches far less often (``top_route_seventh.rst``).

8 top-r6 finished with its violations
=====================================

To reach a GDS and a whole sign-off run of the top, the ECO stages got two switches for a pass that may stay dirty (24aabf1): ``ECO_KEEP_VIOLATIONS = 1`` makes the route-violation ECO keep the router's violations and copy the database, and ``ECO_TIMING_REPAIR = 0`` makes the timing ECO write the database with its extracted slack unrepaired. Both are 0 and 1 by default, so ``make`` still stops on violations. The run was::

    make -C flow/lenok_dir .../eco/6_final.gds ECO_KEEP_VIOLATIONS=1 ECO_TIMING_REPAIR=0 DETAIL_ROUTE_CORES=8

Reading the extracted SPEF, the timing ECO's first session printed STA-1652 for internal nodes of 605 nets: every net of the designed trunk and its delay chains has the name of the buffer that drives it (``core_trunk_*``, ``core_clock_delay_*``), so the reader takes ``NAME:N`` for pin N of instance NAME and drops the node, and those nets were timed without their parasitics. That session read -85.6 ps setup and -57.7 ps hold at SS. The ECO now renames every net that is named as an instance with the suffix ``_clk`` before extraction (FLW-0789, 605 nets on top-r6), and ``cts_trunk.tcl`` and ``cts_trunk_finish.tcl`` name them so from the tree on. With the names apart the same database read:

=======================  ==========  ==========  ==========  ==========
Figure                   SS setup    SS hold     FF setup    FF hold
=======================  ==========  ==========  ==========  ==========
Slack (ps)               -63.1       -15.1       +183.1      -42.8
Total negative (ps)      -93.2       -27.9       0           -5,335.6
=======================  ==========  ==========  ==========  ==========

These are the final report's figures (extracted, one SPEF read for each corner), with no timing repair after global routing's. The hold misses at FF are scan inputs of the response hub, in and around the square of section 7, where global routing's estimate had read +9.4 ps. The final database has 126,888 um2 of design area (69%); the GDS with the banks' layout merged in is 143 MB. Fill, final report and GDS took about 25 minutes.

A slip worth noting: ``file copy`` keeps the source's date, so make took the copied ECO database for stale and, asked for the layout picture, started the route-violation ECO without the switch; it was stopped before it wrote anything, and the script now sets the copy's date.

9 Own checks on routed top-r6
=============================

=================  =======  ==================================================================================
Check              Result   Detail
=================  =======  ==================================================================================
Layout, top        PASS     9 targets: channels 11.664 um, outline 1.815, SLVT 9.5% of cells, PLL keep-out,
                            blockage and no signal wire over the PLL (``make layout-check``)
Layout, bank       MISS     utilization 56.6% against 54% +- 2% (bank-eco, unchanged)
Clock report       MISS     SS: insertion 620.4 ps (limit 595), skew 130.2 ps (limit 100); FF: 448.6 / 106.6 ps
Flat timing        MISS     see the table below
IR                 MISS     PLL pins 12.70 / 18.05 mV (limit 7.0); top 28.00 / 28.80 mV (12.6); bank and top
                            30.27 / 31.24 mV (17.5), VDD / VSS (``make ir-check``)
Scan shift         PASS     12 of 12 chains, 48,012 scan flops, 18,109 shift cycles, no miss or unknown bit
                            (``make scan-sim-top``, 423 s)
=================  =======  ==================================================================================

Flat timing (``make flat``, both levels' final netlists, each bank copy's SPEF):

======  ======  ===========  ==========  ==========  ==========  ================
Mode    Corner  Setup        Hold        Insertion   Skew        Budget misses
======  ======  ===========  ==========  ==========  ==========  ================
func    SS      -66.9 ps     -4.6 ps     629.8 ps    129.3 ps    141
func    FF      +170.3 ps    -42.8 ps    448.6 ps    106.6 ps    330
shift   SS      +836.1 ps    -358.1 ps   --          --          160
shift   FF      +957.2 ps    -273.8 ps   --          --          298
======  ======  ===========  ==========  ==========  ==========  ================

Against top-r3's routed figures (-1002.7 ps setup, -412.0 ps hold, 1163.1 ps insertion, 660.0 ps skew at SS in functional mode) the designed trunk brought functional timing to within 67 ps. Every session counts 78 drivers without parasitics, and the joined SPEF has no net for the bank port ``out_reply_last`` at any of the eight banks; neither was traced further. The shift-mode hold misses are crossings from the register domain into the core domain (section 10).

The clock report at SS places the top's 13,393 registers at 500.5 to 620.4 ps and the banks' clock pins at 349.2 to 390.5 ps, so the banks' registers at 490.2 to 615.9 ps; the two forwarded clocks sit +37.0 ps (north) and +50.2 ps (east) from the mean top register.

10 Sign-off run so-top-2 on top-r6f
===================================

The whole sign-off run so-top-2 (``signoff run signoff/lenok_dir.toml -j 8 --record``, signoff 1.6d, clean working tree at 24aabf1) took 1 h 46 min (its last check, drc, ended 6,382 s after the start) and ended SIGNOFF FAIL: 22 checks passed, seven failed, and frozen, antenna, rebuilt, faults and record had nothing to judge (record wrote 17 figures to ``runs/signoff.csv``). levels passed on so-bank-5's report, and goals passed.

=============  =======  ==========================================================================================
Check          Result   Detail
=============  =======  ==========================================================================================
electrical     FAIL     slew: 36 pins over 0.32 ns at SS, worst ``_36489_/A2`` 0.352 ns; 18 at TT and FF
slack          FAIL     func SS setup -63.1 ps (5 endpoints, ``u_bank4/out_rsp_msg[4]`` into the response hub's
                        port 1); func hold -13.0 ps SS, -10.2 ps TT, -42.8 ps FF (399 endpoints, response-hub scan
                        inputs); shift hold -358.1 ps SS (25 endpoints), -298.6 TT, -273.8 FF (424); shift output
                        hold at ``scan_out[11]`` -214.2 ps SS
clocks         FAIL     clock slew 196 ps at TT against 60 ps, 61 of 13,682 pins, request lane 1's slot 1 flops
ir             FAIL     3.57% VDD (25.0 mV) and 3.70% VSS (25.9 mV) at the PLL against 1.8%, fed at every M9 pin
routing        FAIL     46,197 markers of the router's checker on the layout read back from DEF: Min Area 39,957,
                        Corner Spacing 6,020, and the rest in the spine's square (27 shorts)
lvs            FAIL     19 wires or vias of the database missing from the GDS (M2), 17 shorts
drc            FAIL     40,131 judged markers in 378 of 1,888 windows: V1.M2.EN.2 36,384, M3.S.6 3,037, M2.S.6 506,
                        M4.W.3 92 and others; 202,948 markers in 21 rules that stock blocks break too, not judged
others         PASS     lock, size, structure, design, placement, crossings, equiv, parasitics, corners, grid,
                        bench, power, coverage, macros, exceptions, constrained, sdc, gatesim, rtl, mutants,
                        levels, goals
=============  =======  ==========================================================================================

The routing, lvs and drc figures are not those of the routed database alone. Reading the router's own check (``drt::check_drc``) over a box of 40 x 40 um, (0, 60) to (40, 100) um, the route stage's ``5_2_route.odb`` and the ECO's ``5_3_eco_drc.odb`` show no marker, and the timing ECO's ``5_route.odb`` (the database of so-top-2) shows 290 (184 Short, 72 Rect Only, 34 Min Area). The same session written before and after ``extract_parasitics`` gives 0 and 290: extraction changes the wires in memory, and the timing ECO wrote its database after extracting. 728e544 moves the extraction into a stage of its own (``eco_extract.tcl``), which writes the named database first, and the timing ECO writes its database before it extracts the new routing. The database was built again with it (variant eco2, the same switches), and its ``5_route.odb`` and ``6_final.odb`` read no marker in the same box.

The rebuilt database is top-r6g; it was finished with the same switches (fill, final report and GDS from 728e544's ECO stages) and took the place of top-r6f in the build folder. ``signoff run signoff/lenok_dir.toml --only routing,lvs,drc -j 12 --out build/so_top_layout`` ran on it from 17:51 to 18:58 (the working tree moved to 90be286 during the run, which changes only the PLL abstract's M6 obstruction, and the PLL is a black box taken as its LEF pins):

=============  ===========================================  ===========================================
Check          so-top-2 on top-r6f                          top-r6g
=============  ===========================================  ===========================================
routing        46,197 markers (Min Area 39,957)             279 markers, 31 shorts, at the router's
                                                            violations (Rect Only 129, EOL keep-out 64)
lvs            19 wires missing from the GDS, 17 shorts     0 wires missing, 18 shorts
drc            40,131 judged markers (V1.M2.EN.2 36,384)    189 judged markers, M4.W.3 81, M5.W.3 34,
                                                            M5.AUX.3 28, M4.AUX.3 24, and others
=============  ===========================================  ===========================================

The drc check ran on 378 of the die's 1,888 windows in both runs; on top-r6g every judged marker lies at the router's violations, most within (330, 168) to (337, 174) um, and 204,503 markers lie in 19 rules that the command counts among those that stock blocks break too. Flat timing and the clock report on top-r6g gave the figures of section 9 to the tenth of a picosecond. ``--only sdc,exceptions,constrained`` on top-r6f with the functional SDC of 90be286 (hold false paths behind ``cross_domain_hold``) passed 21, 3 and 19 items.
