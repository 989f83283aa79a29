====================================================================
Tenth top run: second route ECO and the core clock balanced again
====================================================================

top-r10 (``top_route_ninth.rst``) ended with 33 shorts of its timing ECO's route and 121.4 ps of core clock skew across both levels in flat timing. top-r10b keeps top-r10's netlist, placement, tree and routing up to and including its first route ECO (``5_3_eco_named.odb``), and redoes the ECOs after it with the scripts of 04a1e9f and b29bd26: a second route ECO on the timing ECO's database, route guides kept for held nets, the core clock balanced again on the extracted database, slew repair on the extracted wires, and hold repair by delay cells beside the endpoints. Every ECO ran on 14 threads in a variant folder of its own. top-r10b was finished to GDS but misses more than top-r10 (section 5), so top-r10 stays the latest top of record and so-top-4 its sign-off run.

1 Second route ECO: route guides
================================

The route ECO (``eco_drc.tcl``) now also runs on the timing ECO's database (stage ``5_7_eco_drc``), around the violations that the timing ECO's route kept. Its trial in the ninth run left over a thousand nets open (FLW-0777), since the timing ECO held every other net as special wiring and took their guides. On top-r10's timing ECO database (33 violations, 2,301 nets within 1 um of them):

* Global routing of the nets to route with every other net held, as the timing ECO does it: 26,319 violations after iteration 0, against 677 with the old guides; the global router sees none of the held wiring, so its guides run through it. Stopped.
* Guides taken from the flow's routed database by net name (``restore_route_guides``, FLW-0916 to 0919): 2,182 of the 2,301 nets took 70,621 guides. Detailed routing then read 10,345, 2,931, 2,442, 560, 316, 226, 153, 150 and 93 violations after iterations 0 to 8; iteration 9, the first on guide tiles, had not ended after ten minutes, and the run was stopped.
* ``hold_routed_nets`` now keeps each held net's guides and ``release_held_nets`` makes them again, so that a database that any later ECO writes keeps every guide. Kept as the objects that ``getBox`` returns, the guides made again missed their pins (section 4); they are now kept as numbers (b29bd26).
* The route ECO can run in rounds (``ECO_ROUNDS``), each stopped at iteration ``ECO_ROUND_ITERATIONS``, each round rerouting the nets around what the one before it left within a window that grows by ``ECO_WINDOW_UM`` a round. A start of four rounds on top-r10's database was stopped after iteration 2 (10,345, 2,931, 2,442, the same as above) to free the machine for top-r10b.

2 Core clock balanced again (``eco_clock.tcl``)
===============================================

Flat timing of top-r10 (func, SS, ``clock_levels.rpt``):

=======================  ======  ===============  ===============
Group                    Pins    Earliest (ps)    Latest (ps)
=======================  ======  ===============  ===============
top registers            13,393  469.0            583.0
banks 0, 1, 6, 7         4,292   517.4 to 518.8   560.6 to 561.9
  their SRAM clock pins  14      474.0 to 475.4   502.2 to 503.5
banks 2 to 5             4,292   546.5 to 547.2   589.6 to 590.4
  their SRAM clock pins  14      503.1 to 503.8   531.2 to 531.9
=======================  ======  ===============  ===============

A bank's SRAM clock pins arrive about 45 ps before its registers, so the sinks of one bank span 86 ps from its clock pin, and the skew across both levels can meet 100 ps only with the eight bank clock pins within a few picoseconds of each other and no top register before the earliest SRAM pin. The clock pins of banks 0, 1, 6 and 7 (columns 0 and 1) arrived at 321.4 to 322.7 ps and those of banks 2 to 5 at 350.4 to 351.1 ps: the routed wide trunk is faster than the estimate that aimed it, by different amounts on its two halves. 46 top registers, most of them of the reset control and the core status on the west free tap, lay at 469 to 490 ps, and 1,271 more at 490 to 500 ps.

The timing ECO now sources ``eco_clock.tcl`` after reading the extracted parasitics and before its repairs, so that the repairs see the clock as it will be and its cells are legalized and routed with theirs:

* A bank whose clock pin arrives more than 10 ps before the latest gets whole delay steps ahead of its tap buffer, rounded down (rounded up, its registers would pass the latest ones and the insertion limit). The step is the mean delay of the tree's own delay buffers (BUFx2 SLVT), 18.8 ps: one each for banks 0, 1, 6 and 7.
* The bound for the top's registers is the earliest bank clock pin after that, plus the bank view's min_clock_tree_path (141.0 ps), plus 12 ps (flat timing put the SRAM clock pins 11.7 ps after the view), plus 2 ps: 495.1 ps. Every leaf net with a register below it gets delay steps ahead of its driving buffer, rounded up: 90 of 1,405 leaf nets, 94 buffers.

On the database of pass 8 below (extracted, SS, before the second route ECO) the bank clock pins read 340.0 to 341.6 ps (banks 0, 1, 6, 7) and 350.5 to 351.2 ps (banks 2 to 5), and the top registers 492.0 to 582.7 ps. A leaf's step came out at about 11 ps, not 18.8 ps, where the delay buffer drives a leaf's BUFx8, so the earliest top register, ``u_core_status.fatal[1]``, stands 3 ps under the bound. Neither flat timing nor the clock report has run on a routed top-r10b.

3 Timing ECO passes
===================

Every pass started from ``5_3_eco_named.odb`` with its SPEF: -44.4 ps setup and -12.1 ps hold at SS, -31.4 ps hold at FF.

=====  =========================================================  ==========================================================
Pass   Settings                                                   Outcome
=====  =========================================================  ==========================================================
1      clock balance, slew repair (23 nets, 17 buffers), the      424 hold buffers; route 3,404, 552, 303, 108, 78 and 75
       resizer's hold repair, route not bounded                   violations; stopped, to bound the route
2      as 1, route bounded to iteration 8; request and response   iteration 7 of the route, the first on stubborn tiles,
       inputs held to -20 ps of minimum input delay for the       took 41 GB at 30% and was killed for want of memory
       repair (an extra SDC)
3      as 2, bounded to iteration 7                               422 hold buffers; killed again in iteration 7 (41 GB): the
                                                                  router's last iteration is the one numbered as the bound
4      as 2, bounded to iteration 6                               422 hold buffers, 77 violations kept; extracted: -132.9 ps
                                                                  setup at SS, on request inputs: slew repair had used an
                                                                  HB1xp67 as a repeater there (514 ps of slew)
5      as 4, the delay cells barred until hold repair             421 hold buffers, 84 violations kept; extracted: -121.2 ps
                                                                  setup at SS, on request inputs, where an HB4xp67 hold
                                                                  buffer beside the port drove 20 fF of wire at 484 ps of
                                                                  slew; the extra SDC was dropped
6      as 5 without the extra SDC                                 424 hold buffers again; stopped: the resizer puts its hold
                                                                  buffers at the driving end of long nets, and sees no wire
                                                                  on the nets that it makes
7      hold by delay cells beside the endpoints, to 10 ps         369 + 57 delay cells; route 5,351, 561, 326, 94, 80, 80;
       (``ECO_HOLD_AT_ENDPOINTS``)                                iteration 6, on stubborn tiles, killed at 45 GB
8      as 7, route bounded to iteration 3                         94 violations kept (FLW-0905); extracted: -23.3 ps setup
                                                                  and +11.6 ps hold at SS, +179.4 ps setup and -31.3 ps
                                                                  hold at FF
=====  =========================================================  ==========================================================

Pass 8's setup miss is at ``u_data_hub.g_station[1].u_station.u_output.out_data[19]`` (-23.3 ps; three more endpoints at -3.2 to -7.3 ps), before the second route ECO reroutes the nets around its 94 violations. Its FF hold misses are the AHB outputs against the flow's shift-mode output requirement, whose reference is one register of the response hub (``ahb_hreadyout`` -31.3 ps); sign-off measures that requirement from its own mean arrival, and passed it on top-r10, where the flow read -12.4 ps.

4 Second route ECO on pass 8
============================

* 1 um window: 3,762 nets, 16,688 and 5,001 violations after iterations 0 and 1; stopped to narrow the window.
* 0.3 um window, two rounds of iterations 0 to 8: round 1 took 1,545 nets (1,372 of them with guides from the flow's route) and read 11,246, 3,237, 2,549, 683, 316, 278, 228, 192 and 178 violations (37 min); round 2 took 633 nets and stopped in its guide reading: 144 pins not covered by guides (DRT-0215), then DRT-0218 on a clock leaf net. None of those warnings came in round 1. The guides of the nets held in round 1 had been made again from objects that ``getBox`` returned before ``clearGuides``; b29bd26 keeps them as numbers.
* One round with the 0.3 um window and iterations 0 to 8 (the defaults of b29bd26, 36 min): the same 11,246 ... 178 violations as round 1 above, kept (FLW-0932): 56 shorts, 36 metal spacing, 63 end-of-line keep-out, 12 end-of-line spacing, 9 cut spacing and 2 cut shorts, on M2 (57), M3 (42), M4 (62) and M5/M6/V2-V4 (17).

5 top-r10b finished, and its own checks
=======================================

Finished (``6_final``, GDS written) at b29bd26 from the second route ECO's database:

===================================  =======================================================================  ======
Check                                Figures (top-r10 in brackets)                                            Result
===================================  =======================================================================  ======
Final report (extracted)             -33.0 ps setup and +11.2 ps hold at SS, +155.8 ps setup and -33.7 ps     FAIL
                                     hold at FF (-3.7, +13.9, +173.1, -12.4); 178 router violations (33)
Flat timing (``flat_timing.py``      func SS -36.9 ps setup (41 endpoints), +22.4 ps hold; func FF -15.1 ps   FAIL
with the ecob netlist and SPEF)      hold (28); shift FF -47.1 ps hold (58); insertion 607.9 ps (590.4),
                                     skew 115.3 ps at SS (121.4) and 102.3 ps at FF (80.9); no unannotated
                                     driver (77 before the script's change); bank budgets missed at 87 pins
                                     at SS (worst -121.5 ps) and 51 at FF
Clock report (``clock-report``       SS: 607.9 ps insertion, 126.3 ps skew; bank clock pins 340.6 to 342.2    FAIL
with the ecob database and SPEF)     ps (banks 0, 1, 6, 7) and 353.8 to 354.5 ps (banks 2 to 5), top
                                     registers 492.6 to 607.9 ps; FF: 429.6 / 104.1 ps
===================================  =======================================================================  ======

Flat timing at SS gave the banks' SRAM clock pins 493.2 to 507.2 ps at their earliest and the banks' registers up to 593.7 ps: the bank sinks alone now span 100.5 ps, from 152.6 ps after a bank's clock pin (SRAM) to 239.2 ps after it (register) with the pins 13.9 ps apart. The top's latest registers, the response hub's bank-1 queue-1 slot-1 entries at 607.9 ps (582.7 ps before the second route ECO), lie on a clock leaf net that the second route ECO routed again. With the bank's SRAM clocks 87 ps ahead of its registers, no placement of the top's registers brings the skew across both levels under 100 ps unless the eight bank pins lie within a few picoseconds of each other; the SRAM clock arrival inside the bank is the larger lever, and it is the bank's.

top-r10b misses more than top-r10 on routing, setup and insertion, so top-r10 stays the finished top of record and so-top-4 its sign-off run; top-r10b had no sign-off run.

6 Open
======

* Shorts: the route ECOs hold every other net fixed in the crowded spine and converge slowly there; top-r10b keeps 178 router violations, top-r10 33. Fewer ECO cells in the spine, or a route of the ECO's nets with their neighbours free, is the next step.
* Skew across both levels: the bank's SRAM clock pins arrive 87 ps before its latest registers in flat timing, which leaves the top almost no room; the bank's SRAM clock arrival is to be moved towards its registers' before the top is aimed again.
* The clock balance's leaf step (about 11 ps against the 18.8 ps measured on the chains) and its bank step, which the second route ECO's reroute of a clock leaf net undid at one leaf.
* The flat-timing script no longer counts an input port whose net reaches no pin as an unannotated driver (the 77 of top-r10 are the unused upper request data bits and AHB write data bits); ``net_has_loads`` returned 0 for ``req0_data[64]`` and ``ahb_hwdata[14]`` and 1 for ``req0_data[3]``, ``ahb_hwdata[0]`` and ``ahb_hrdata[3]`` in a session on top-r10's netlist, and the run above read 0 unannotated drivers. The check was not run on an input with a loaded net and no parasitics.
