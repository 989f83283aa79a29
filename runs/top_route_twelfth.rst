=====================================================================
Twelfth top run: repair on the routed wires, margins before routing
=====================================================================

top-r10c (``top_route_eleventh.rst``) ended at -38.1 ps of setup at SS because its timing ECO repaired on the flow's wires and the reroute after it replaced them. This record covers the passes of timing repair on the routed database's own wires, the causes of the gap between the estimate before routing and extraction, and the first top built on bank-r3 (``bank_route_third.rst``).

1 Causes read from top-r10
==========================

The estimate before detailed routing and the extraction after it were compared net by net on the 20 worst setup paths at SS of top-r10 (global-routing database against the timing ECO's extracted one, the trunk given its extracted parasitics on both sides).

* The gap is about 56 ps on the response hub's endpoints and about 1 ps elsewhere. 19 of the 20 paths run from ``u_bank3/out_rsp_msg[4]`` into ``u_response_hub.u_port0.u_output``, with the same cells on both sides.
* Over the whole design the extracted capacitance is 0.998 of the estimate, but on the hub's spine nets over 60 um it is 1.12 to 1.14 (coupling 62 to 64% of it, and 2.4 to 3 times the global route's vias). The routes follow their guides within 1.14 um. One net, ``net13118`` (a BUFx6f driving 30 loads), costs 38 ps alone: 29.8 fF estimated, 37.6 fF extracted, 189 against 259 ps of slew.
* A corrected layer RC moves the hub's paths further off (-76 ps), and a global capacitance scale that centres them (about 1.12) makes the rest of the design 13 to 22 ps pessimistic. The correction taken is a setup margin on the hub's registers alone.

The worst path of top-r10c, from ``u_bank4/out_rsp_valid`` to ``u_response_hub.g_bank[5].u_queue0.read_slot[0]``, is port 0's shared arbiter: its last buffer (a BUFx4f) drives 28 data-mux inputs with 271 to 323 ps of slack and, 91 um away, the NAND2x1 of the arbiter. The reroute moved that net from M4 to M6 onto M2 and M3 (214 to 249 um, 3,969 to 6,687 ohm), which cost about 60 ps. On the routed wires a BUFx12f there reads -3.6 ps (timed, not routed), which a repair on the routed wires finds.

2 Flow changes
==============

The changes of the following table went into the top's flow, each from the cause above or from so-top-5.

===========================================  ==============================================================
Change                                       Where
===========================================  ==============================================================
45 ps more setup uncertainty on the          ``lenok_dir_flow.sdc``; removed after global routing in
response hub's 3,590 register clock pins     ``route_hold.tcl``, before the route stage's SDC is written
Port input hold of shift mode, 15 ps         ``lenok_dir_flow.sdc`` (so-top-5: 12.7 ps between the modes)
Transition limit of 320 ps at the bank's     bank's timing views (``write_views.tcl``)
inputs
Timing ECO passes on the routed wires        ``eco_passes.sh``, the top's ``5_route.odb`` stage
===========================================  ==============================================================

Each pass extracts the routed database, repairs setup and hold with the ECO's margins, routes the changed nets, runs the route ECO on what that route left, and is taken only with no router violation; the passes stop when the sum of the extracted setup and hold misses gains less than 1 ps.

3 Passes on top-r10c
====================

The first pass on top-r10c's routed database read -38.1 ps setup and +5.1 ps hold at SS and -11.7 ps hold at FF after extraction, and its repair ended at +28.0 ps setup and +10.0 ps hold on the extracted wires (242 cells new, moved or resized).

Its route was tried three ways, each on the same repair, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Route of the changed nets
     - Nets routed
     - Outcome
   * - Every other net held as fixed metal, the nets within 1 um of the changed cells freed
     - 8,164
     - 41,569 violations after iteration 0, about 33,000 at 40% of iteration 1 (6 threads, 20 min an iteration); stopped
   * - No net held
     - 488
     - stopped in iteration 0 with ``[ERROR DRT-1231] Pin u_data_hub.g_station\[1\].u_station.u_north_queue.line_data\[49\]$_DFF_P_/SE does not have access point``
   * - No net held, the nets within 0.5 um of the changed cells freed
     - 5,249
     - 22,116 violations at 60% of iteration 0 (4 threads); stopped to free the machine for top-r11

None of the three reached a routed database, so the passes are not yet a stage of the flow: ``ECO_PASSES`` is 0, and the stage takes the route ECO's database. The held route fails as top-r10's did, since the changed cells sit in the crowded spine among fixed metal. The unheld route leaves the pin access of the routed nets to the router, which found a scan-enable pin beside a changed cell without access; the bank's slew ECO met the same error and routes the nets of every cell next to a new one again.

4 top-r11t to global routing
============================

top-r11t ran the top's flow to global routing on bank-r3's stand-in views from its tree stage, with the changes of section 2. The figures are given in the following table, with top-r10's at the same stage.

================================  ======================  ======================
Figure                            top-r11t                top-r10
================================  ======================  ======================
Setup at SS after placement       +83.2 ps (ideal clock)  --
Setup at SS after global routing  +19.3 ps                +21.2 ps
Hold at SS / FF                   +14.3 / -0.2 ps         +18.0 / +10.0 ps
Overflow                          0                       0
Wire length                       1,200,967 um            1,192,711 um
================================  ======================  ======================

The worst setup slack read +19.3 ps with the hub's margin (FLW-0942) and without it, so the hub's endpoints hold at least 64.3 ps on the estimate, of which 45 ps are for the gap that extraction takes there. The clock report on the globally routed database read 643.9 ps insertion and 89.3 ps skew at SS (449.2 ps and 93.4 ps at FF), with the eight bank clock pins within 3.2 ps of each other (382.5 to 385.7 ps) and the top's registers at 557.0 to 643.9 ps. The stand-in views carry the bank's tree on placement estimates, so the insertion figure was not taken as the top's; the tree stage had aimed the top's registers at 527.2 ps (top-r10: 511.0 ps).

5 top-r11
=========

top-r11 is the top's flow at b86318f on bank-r3's routed views, with the changes of section 2. It was started on the views of bank-r3's first slew ECO; when those views were written again by the second, the flow ran again from synthesis, because its synthesis and every later stage depend on the bank's Liberty and LEF. Its detailed route was started by hand (``do-5_2_route`` and the stages after it) on the global route of the first start, so that the run did not wait for the second; the views of both ECOs differ only on the bank's scan-enable branch.

The figures of each stage are given in the following table, with top-r10's (the same flow before section 2, on bank-r2's views).

================================  ================================  ================================
Stage                             top-r11                           top-r10
================================  ================================  ================================
Global route, setup at SS         -2.9 ps (one endpoint)            +21.2 ps
Global route, hold at SS / FF     +14.0 / +0.1 ps                   +18.0 / +10.0 ps
Overflow, wire length             0, 1,198,303 um                   0, 1,192,711 um
Detailed route                    25,168 after iteration 0,         24,784 after iteration 0,
                                  7 after iteration 8 (50 min)      3 after iteration 8 (50 min)
Route ECO                         0 (469 after its iteration 0)     0
Extracted, setup at SS            -6.3 ps (TNS -6.3 ps)             -44.4 ps (TNS -211.8 ps)
Extracted, hold at SS / FF        -3.8 / -22.5 ps                   -12.1 / -31.4 ps
================================  ================================  ================================

Setup moved 3.4 ps from global routing to extraction (top-r10: 65.6 ps). The worst setup endpoint at global routing was a request-lane slot clock gate's enable, outside the hub.

top-r11 was finished without a timing ECO (``ECO_TIMING_REPAIR=0 ECO_TIMING_ROUTE=1``), so that its figures show the flow before any repair on the routed wires: the final report reads -6.3 ps setup and -3.8 ps hold at SS and -22.5 ps hold at FF (TNS -157.4 ps), each setup and SS hold miss on one endpoint.

6 Own checks on top-r11
=======================

Flat timing (``make flat``, with bank-r3's routed netlist and SPEF) and the clock report gave the figures of the following table, with top-r10c's.

==========================================  ==========================  ==========================
Figure                                      top-r11                     top-r10c
==========================================  ==========================  ==========================
func SS setup                               -11.1 ps (5 endpoints)      -41.4 ps (22)
func FF hold                                -9.7 ps (51)                -16.6 ps (49)
shift FF hold                               -36.3 ps (69)               -20.1 ps (53)
Insertion at SS                             602.2 ps                    595.3 ps
Skew at SS / FF, flat                       106.0 / 96.3 ps             126.1 / 94.4 ps
Skew at SS / FF, clock report               111.3 / 96.3 ps             132.8 / 103.1 ps
Bank sinks, SRAM pins included, at SS       505.8 to 568.0 ps           not read (top-r10: 474.0 to 590.4)
Top registers at SS                         496.2 to 602.2 ps           469.3 to 595.3 ps
Bank budget misses, func SS / FF            571 / 408                   87 / 49
Bank budget misses, shift SS / FF           396 / 295                   104 / 62
==========================================  ==========================  ==========================

The banks' sinks now lie within 62.2 ps of each other, with the eight bank clock pins within 6.6 ps and each bank's SRAM pins inside 11.8 ps, so the skew across both levels is the top's own register spread of 106.0 ps: the earliest register is ``u_core_status.inject_bit_b[1]`` at 496.2 ps, and the latest, at 602.2 ps and over the insertion limit, are the request hub's lane-1 slot-0 entries. The budget check counts more misses than on top-r10c; the worst are the same paths as before (``u_bank3/out_rsp_msg[4]`` into the hub's slot clock-gate enable, -87.2 ps, and ``u_bank0/in_pull_data[56]`` in shift, -84.1 ps), and the rise in their count was not examined.

The other own checks passed on top-r11: the layout check (the bank at 55.4% utilization and 14.9% SLVT, the top's nine targets, 11.2% SLVT), the scan shift of all 12 top chains, and the IR check (PLL pins 1.99 mV VDD and 3.41 mV VSS against 7.0 mV, top worst 7.68 / 9.52 mV against 12.6 mV, bank and top 9.84 / 11.87 mV against 17.5 mV, with so-bank-10's bank figures).

7 Timing ECO on top-r11
=======================

A timing ECO on top-r11's extracted database (variant eco_t, b86318f's stages with the top's ECO margins) took setup to +5.4 ps and hold to +10.0 ps on the extracted wires with 452 new, moved or resized cells, most of them delay cells at 463 endpoints under the 10 ps hold margin. Its incremental global route of the new cells then stopped with ``[ERROR GRT-0116] Global routing finished with congestion``; with the congestion kept and reported (FLW-0945), the route of its 890 nets among held neighbours read 1,607 violations after iteration 0 and 70 after iteration 3. The route ECO on those (window 0.3 um, one round to iteration 8) read 7,379 after its iteration 0 and left 3, which the database keeps (``ECO_KEEP_REMAINING = 1``). Its final report reads +34.3 ps setup and +19.2 ps hold at SS and -4.7 ps hold at FF (one endpoint): the repair on the routed wires closes timing within a few ps, but its route among held nets does not end clean. It is a trial, not the top of record, and it had no sign-off run.

8 Clock leaf of the latest registers
=====================================

The latest top registers, ``u_request_hub.u_lane1.g_slot[0].entry[*]`` at 602.2 ps, hang on ``core_clock_leaf_net_218135``: a BUFx12 SLVT at x 440.1 um drives 8 registers spread from x 355.2 to 444.0 um, so the leaf's wire is 89 um long and its slew 103 ps at TT (sign-off's clock slew limit is 60 ps). The leaf buffer stands at one end of loads that placement spread across the spine; splitting such leaves or placing the buffer at its loads' centre is the next fix of the top's tree.

9 Sign-off of top-r11
=====================

so-top-6 (``-j 6 --record``, in a clean checkout of 3294cf8 with the build folders of bank-r3 and top-r11 and so-bank-10's report, 58 min) read SIGNOFF FAIL with 24 checks passed; drc passed on its windows, and levels and goals passed. Two checks failed outside the pending rows of that commit::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_register_block.error_first (fabric_clk) to scan_out[11] (core_clk)
    fail slew/func/TT: 103.25 ps (at most 60), u_request_hub.u_lane1.g_slot[0].entry[10]$_DFF_P_/CLK; 5 of 13682 pins over

Chain 11 now ends on ``error_first``, since the stitcher's last register follows placement; the crossing entry takes any register of the register block since 42107cd, and ``--only crossings`` passes. The clocks failure is the leaf of section 8, listed in ``signoff/pending``. Open: slack (-6.3 ps setup at SS on one endpoint, -4.6 ps hold at FF on 14, -21.8 ps output hold in shift at the AHB outputs) and electrical (55 pins at SS, worst 0.354 ns; so-top-5: 95, worst 0.520 ns). Its log is ``so_top_6.log``, and its figures are in ``signoff.csv``.

10 Bank budget misses examined
==============================

The per-port margins of ``make flat`` on top-r11 (``bank_budget_ports.rpt`` of each mode and corner, read in full) sort the misses into three kinds, counted in the following table.

==========================  ===========  ===========  ===========  ===========
Kind                        func SS      func FF      shift SS     shift FF
==========================  ===========  ===========  ===========  ===========
Output hold                 439          408          242          294
Input setup                 129          0            151          0
Output setup                3            0            3            0
Input hold                  0            0            0            1
==========================  ===========  ===========  ===========  ===========

Output hold is most of the count: ``out_reply_data``, ``out_rsp_msg`` and ``out_reply_mask`` of every bank, worst -40.9 ps (func SS), -32.3 ps (func FF). The bank's SDC gives these outputs a minimum output delay of 0, so the budget promises only that an output does not change before the bank's mean register clock, while the top's paths from them to the data hub's and response hub's registers, which are clocked after the banks' mean, rely on the bank's own clock-to-output time. Flat timing, which reads the bank's netlist, counts 51 hold misses in all at FF (section 6), the worst -9.7 ps on these paths, so most of the budget misses are the budget's, not the design's. Closing them needs either a minimum output delay in the bank's budget table (the bank then promises to hold its outputs for that long after its mean clock and is signed off against it) or hold delay on the top's side against the budget of 0; both change the bank or the top, and neither was run.

Input setup misses lie at the end banks: ``u_bank0`` and ``u_bank7`` on ``in_pull_data`` (86 of the 129 in func SS), ``in_pull_mask`` and ``in_req1_msg``, worst -80.8 ps at ``u_bank0/in_pull_data[56]``; the pull bus runs from the data hub in the spine's middle to both ends of the bank rows, and the top's part of those paths is longer than the budget allows. Output setup misses three ports (``u_bank3/out_rsp_msg[4]`` into the response hub's slot clock-gate enable, -87.2 ps). The rise from top-r10c's count is the output-hold kind: top-r10c's reports, read the same way, count 19 output hold misses in func SS and 48 in func FF, against 439 and 408 here, with worst figures of the same size (-30.7 and -32.1 ps). top-r10c had a timing ECO whose hold repair put delay on paths from the bank outputs, and top-r11 has none; that this accounts for the rise is likely but was not checked.

11 Timing ECO with clock balance, leaf splits and slew repair on top-r11
========================================================================

A second ECO trial on top-r11's extracted database (variant eco_u, on four threads, with the scripts of e902545 and 35f81cb) added the three stages that the timing ECO can run ahead of its repair: the clock balance of ``eco_clock.tcl``, the leaf splits of ``eco_leaf.tcl`` at 60 um, and ``repair_design`` on the extracted wires, with route ECO rounds 2 and one timing pass after it. A first start with a hold margin of 20 ps was stopped when the repair found 12,023 endpoints under it (463 under 10 ps); the run below kept 10 ps. What each stage did is listed in the following table.

==========================================  ==============================================================
Stage                                       Result
==========================================  ==============================================================
Clock balance                               bank clock pins 328.3 to 334.9 ps, none delayed (tolerance
                                            10 ps); step 19.5 ps, bound for the top's registers 504.8 ps;
                                            11 of 1,448 leaf nets took one delay buffer each
Leaf splits                                 6 leaves: the request hub's lane-1 slot 0 and 1 entry[10]
                                            (105.2 and 102.9 um from their BUFx12) and entry[0], the north
                                            port gate's reset synchronizer (93.8 um), one data-hub beat
repair_design                               16 slew violations, 13 buffers
Repair                                      setup +5.4 ps, hold +10.0 ps; 410 hold buffers; 506 cells new,
                                            moved or resized
Route of 988 nets among 46,878 held         2,199 violations after iteration 0, 71 after iteration 3
Extracted after that route                  setup -38.4 ps at SS, hold +19.5 ps at SS, -7.4 ps at FF
Route ECO, round 1 (1,297 nets)             7,535 after iteration 0, 11 after iteration 8
Route ECO, round 2 (531 nets)               stopped with DRT-0218 (a guide not connected, net17095)
==========================================  ==============================================================

The setup miss after the route is the hold repair's own: it put an HB4xp67 at the ``reply_ready`` input, which the repair judged without a wire, and once routed it drove 4.2 fF in 128.8 ps with 109 ps of slew on the path to ``u_data_hub.reply_event`` (-38.4 ps). The run ended at the second round of the route ECO, so it had no final report, no timing pass and no sign-off run.

Flat timing of the database after the timing ECO's route (71 router violations, its extracted SPEF; ``make flat``'s script with that netlist and SPEF) reads as follows, against top-r11 in section 6.

==========================================  ==========================  ==========================
Figure                                      eco_u, after its route      top-r11
==========================================  ==========================  ==========================
Setup, func SS                              -67.0 ps (4)                -11.1 ps (5)
Hold, func FF / shift FF                    -7.4 ps (1) / -11.1 ps (8)  -9.7 ps (51) / -36.3 ps (69)
Insertion at SS                             606.2 ps                    602.2 ps
Skew at SS / FF                             101.9 / 98.1 ps             106.0 / 96.3 ps
Top registers at SS                         504.3 to 606.2 ps           496.2 to 602.2 ps
Bank budget misses, func SS / FF            558 / 392                   571 / 408
==========================================  ==========================  ==========================

The clock balance raised the earliest top register by 8.1 ps as aimed. The split did not bring ``entry[10]`` earlier: fed from the leaf's input net, whose BUFx16f stands 34 um from the old leaf buffer, its new BUFx12 at (355.3, 313.1) um is reached over that net's longer wire, and the register arrives 4.0 ps later than before. The same split at the tree stage, on top-r11's placement, left the estimated latest register at 609.4 ps against 602.3 ps. The register itself lies 85 um from the other seven of its slot; the fix lies in placement (the slot's registers kept together), not in the tree. This is the fourth attempt at a post-route timing ECO that routes clean (item 10 of the closure list): top-r10c's reroute lost the repair's wires, eco_passes.sh's three routes on top-r10c did not converge, eco_t kept 3 router violations and eco_u 11 with its second round stopped.

12 Clock gate clones on top-r11's placement
===========================================

The latest top registers of top-r11 and of the release run's top are the request hub's lane-1 slot entries: each of the two slot gates clocks 64 registers in a column 129 um tall beside the spine (x about 440 um, y 184 to 313 um) and a row along it, and their trees run from the gate on the spine to the column's far end. The tree stage can now clone such a gate (``cts_trunk.tcl``, ``CTS_GATE_CLONE_UM``): the registers above the median y go to a clone with the same clock, enable and test enable, placed at their centre or, with ``CTS_GATE_CLONE_REACH_UM``, at most that far from the original gate. Each variant ran the tree stage and global routing from top-r11's placed database, on four threads, with the flow of 40c8647 and later; the estimate after the tree and the slack after global routing are listed in the following table.

===============================================  ========================  ==================  =============
Variant                                          Top registers, placed     Setup at global     Overflow
                                                 estimate at SS            routing (hub
                                                                           margin in)
===============================================  ========================  ==================  =============
top-r11 as built (no clone)                      506.9 to 602.3 ps         -2.9 ps             0
Clone at 80 um, late gates fed early (40 ps)     508.1 to 558.0 ps         -76.4 ps            0
Clone at 80 um, no early feed (60 ps)            508.2 to 583.6 ps         -19.8 ps            0
Clone at 80 um within 70 um, early feed          508.1 to 561.5 ps         -73.1 ps            0
Clone at 80 um within 70 um, no early feed       508.2 to 588.5 ps         -16.7 ps            0
Clone at 80 um, early feed, enable logic copied   508.1 to 558.0 ps         -146.6 ps           0
===============================================  ========================  ==================  =============

The clone brings the lane-1 registers 20 to 45 ps earlier, which is what the insertion limit and the skew across both levels need, but every variant misses setup at the clones' enable: the clock gating check at a clone compares ``req1_valid``'s path through the slot's AND3 and four repeaters, about 143 um, with the clone's clock pin at about 190 ps, and read -24.9 ps there in the variant without early feed (-27.7 ps with it); the clone within 70 um of its gate and without early feed lost the least, -16.7 ps against -2.9 ps, for its registers' 588.5 ps. The same settings on release 1.0's placement (top-r12's, trial top-r13t, stopped after the tree stage) did worse than no clone: the slot-1 clone came out 80.6 ps late and the placed estimate read 507.7 to 622.8 ps against top-r12's 508.2 to 607.6 ps, with -99.3 ps setup after the repair that follows the tree against +24.3 ps. The gain depends on where placement puts the slot's registers. A copy of the enable's logic cell beside each clone (``CTS_GATE_CLONE_ENABLE``: an AND3x1 and a NOR2x1 from the two slot gates) moved the long wire ahead of that cell, and setup at global routing fell to -146.6 ps (-80.8 ps after the tree's repair): the cell's inputs come from as far as its output went. Fed early from the trunk, a late gate's clock pin comes earlier still and the check loses the same again. No variant is a default of the flow; the enable's path to the clone is the next thing to shorten.
