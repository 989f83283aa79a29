====================================================================
Ninth top run: whole sign-off of top-r8, the trunk bound to M6 and M7
====================================================================

The build folder of the eighth run was still in place, so the routed top-r8 was signed off as a whole first, and top-r10 was built from top-r8's placement with the trunk, shift-hold and clock-leaf changes that the run and its sign-off called for.

1 Whole sign-off run so-top-3 on top-r8
=======================================

``signoff run signoff/lenok_dir.toml -j 8 --record`` on a clean tree at c42f318, with top-r8's eco variant (``6_final.odb``, ``6_final.gds``) and the bank-eco views, took 64 min; drc was the longest check (3,224 s). Its log is ``runs/so_top_3.log``.

The verdict was SIGNOFF FAIL: 22 checks passed, crossings failed, and routing, drc, lvs, slack, clocks and electrical were open under their pending rows; frozen, antenna, rebuilt, faults and record had nothing to judge. It wrote 17 figures to ``runs/signoff.csv``: setup slack +6.8 ps, hold slack -203.0 ps (the shift-mode output hold at the AHB outputs), 1,087,980 um of wire, 443.2 mW.

===========  ======  =====================================================================================
Check        Result  Figures
===========  ======  =====================================================================================
crossings    FAIL    chain 11 now ends on ``u_register_block.error_second``, and its entry named
                     ``error_first``: one unlisted crossing, one entry matching nothing
routing      open    199 + 30 router violations of top-r8 (Rect Only 6 / 57 / 108 on M2 / M4 / M5, metal
                     spacing 1 / 1 / 12 / 9 on M2 to M5, shorts 28 on M2, 4 on M6); 32 shorts
drc          open    judged markers: M4.W.3 87, M5.W.3 44, M6.W.3 16, M7.W.3 6 (a width that is an even
                     multiple of the minimum), M4.AUX.3 20 and M5.AUX.3 58 (bends), V7.AUX.1 14 (V7 outside
                     M7 at y = 191.88 um, at x = 68.2 and 111.4 um), M3.S.6 1
lvs          open    27 shorts (the router's and the timing ECO's)
slack        open    func hold -7.4 ps at SS on ``req1_data[37]``; shift output hold -203.0 / -170.4 /
                     -157.7 ps (SS / TT / FF) at the 34 AHB outputs; shift hold -17.8 ps at SS
clocks       open    clock slew 109.5 ps at TT on 24 flops of request lane 1's slot gates (at most 60)
electrical   open    slew: 50 pins at SS (0.354 ns), 9 at TT, 11 at FF (at most 0.32 ns)
===========  ======  =====================================================================================

Three findings decided the next run:

* The drc deck allows only the widths of each layer's width table (M6 and M7: 0.032, 0.16, 0.288, 0.416 and 0.544 um; M4: 0.024, 0.12, ...). The trunk rule's double width (0.064 um on M6 and M7, 0.048 um on M4 and M5) is none of them, so every trunk wire broke W.3 on its layer, and its via ends broke AUX.3 and the router's Rect Only. The router does not check the width table.
* The shift-mode output hold at the AHB outputs comes from the port budgets: in shift mode they count from the mean arrival of scan_clk, which the core tree's 13,000 registers set at about 506 ps at SS, while the register tree launches the AHB outputs at about 145 ps.
* The clock slew is on the leaf nets of request lane 1's slot gates, whose BUFx12 stood 87 um from its eleven registers after the tree.

Chain 11's crossing entry now names ``error_second``; ``--only crossings`` (46 s, 6fbc953) passed 9 of 9.

2 Changes for top-r10
=====================

* Trunk bound to M6 and M7 (``route_trunk.tcl``, sourced at the end of the global-routing stage). The global router has no layer range of its own for a net: its clock range binds every clock net that drives no register, and that includes the 600 delay-chain nets of the top registers. So, once the stage's global routes are final, each trunk net's guides are moved to the wide layers along the same course (horizontal runs to M6, vertical ones to M7, a one-cell guide to both, each run one cell wider on either side), with a stack of guides from the pin layer up at every pin. The eight nets from a trunk buffer to a bank clock pin, each a few microns long, keep their guides. The nets then take a rule of 0.16 um on M6 and M7, the next width of the table, the default width below, and double spacing on M2 to M7. The tree is built and timed, and routed globally, with the old rule of double width and spacing, so that the trunk is aimed as in top-r8.
* AHB outputs in shift mode (``constraints/lenok_dir_flow.sdc``): the flow's SDC adds a zero minimum output delay on the AHB outputs against the core clock's mean register arrival, timed across the two clocks as the flow already does for hold, so that hold repair delays them. The sign-off SDCs are unchanged.
* Leaf buffers beside their registers (``cts_trunk_finish.tcl``): every leaf net whose driver lies more than 30 um (``CTS_LEAF_MAX_UM``) from the centre of its registers gets a BUFx12 at that centre. On top-r8's tree database this found five nets, 39.1 to 87.6 um off; the banks' clock pins are left out.
* The timing ECO repairs hold to 10 ps instead of 5 (``ECO_HOLD_MARGIN``).

3 Trials stopped on the way
===========================

* The first tree stage built the rule with M6 and M7 first, taking from the placement estimate's source that it scales a net's resistance by the width of the rule's first layer. The estimate did not follow the order: the bank clock pins came out at 379.6 to 381.0 ps (as in top-r9) instead of 327.4 to 328.2 ps, and the registers were aimed at 563.5 ps. The stage was stopped in global routing, and the tree stage now keeps the rule of double width everywhere (the second tree stage repeated top-r8's 327.4 to 328.2 ps and aim of 511.0 ps).
* A hold margin of 15 ps for the delay-cell hook after global routing (``GRT_HOLD_MARGIN``) gave a delay cell to every endpoint that the flow's repair had left between 10 and 15 ps: over a thousand had gone in, one at a time, when the stage was stopped.
* The repair before global routing aimed at 20 ps of hold instead of 10 stopped with RSZ-0064 at -154.0 ps (SS) and -190.9 ps (FF) on ``u_core_status.u_snapshot_sync.first_stage`` after 870 hold buffers, where the same repair at 10 ps met it (+10.8 / +9.8 ps in the first stage of this run). It was stopped, and the margins are top-r8's again.

4 top-r10 to detailed routing
=============================

top-r10 was built in a folder of its own (``WORK_HOME=build/lenok_dir_r10``) so that so-top-3 could read top-r8 meanwhile; the flow SDC's change made it synthesize again, which gave top-r8's netlist and placement to the byte (same ``1_2_yosys.v`` and ``3_place.odb``). Once routed it took top-r8's place as ``build/lenok_dir``.

* Tree (4 min 18 s, six threads): bank clock pins 327.4 to 328.2 ps, registers aimed at 511.0 ps, 501.2 to 565.1 ps after placement, as in top-r8; five leaf buffers (39.1 to 87.6 um from their old drivers). Repair before global routing: +23.6 ps setup, +10.8 ps hold at SS, +9.8 ps at FF (top-r8: +22.7 / +10.7 / +9.8), now with the AHB outputs' shift hold in the flow's SDC.
* Global routing: zero overflow after nine extra iterations, 1,192,711 um; after the flow's repair +21.2 ps setup, +18.0 ps hold at SS, +10.0 ps at FF, and no delay cell needed. The hook then bound 30 trunk nets to M6 and M7 (FLW-0910) and gave the 38 trunk nets the routing rule of 0.16 um on M6 and M7.
* Detailed routing (14 threads, 50 min 3 s): 24,784, 4,332, 3,019, 195, 63, 18, 13, 13 and 3 violations after iterations 0 to 8 (top-r8: 25,822 to 199). The three left are Rect Only on M4 on one net, ``net17241``, which the tree stage had cut from the trunk to feed the late clock gates of the response hub's port 0 and bank 7's queues: named apart, it kept the tree stage's rule of double width. The trunk runs on its wide layers: the root 113 um north on M7, the east trunk 88 to 130 um per segment on M6, the column trunks on M7 and the column taps on M6 and M7; the eight nets to the bank clock pins stay a few microns on M3 to M5.
* The route ECO gives every net that still has the tree stage's rule the routing rule and routes it again (``ECO_NDR_REPLACE``); a first start of the ECO without that was stopped.

5 top-r10 route and timing ECOs, GDS
====================================

* Route ECO (``make -C flow/lenok_dir .../eco/6_final.gds``): ``net17241`` took the routing rule (FLW-0915), and 116 nets, it and every net within 1 um of the three violations, were routed again with all other wiring held: 1,108, 223, 185, 75, 38, 29, 29, 5, 1 and 0 violations. The route is then clean.
* Extraction read -44.4 ps setup and -12.1 ps hold at SS, -31.4 ps hold at FF. The timing ECO (hold to 10 ps) left +10.3 ps setup and -12.3 ps hold in its own count, resized, moved or added 419 cells, and routed 840 nets again. That route read 3,014, 500, 291, 80, 65, 65, 34, 34, 33, 33, 33, 32 and 32 violations and was stopped: it was not converging. Run again as a dirty pass (``ECO_KEEP_VIOLATIONS=1``, bounded to eight iterations) it kept 33 violations (FLW-0905), all shorts, 32 on M2 and one on M3, between new hold buffers' nets and their neighbours in the spine from y = 130 to 190 um, among them the response hub's bank inputs, as in top-r8. The ECO took out the five VSS via rows of V7 that stood out of their M8 strap (FLW-0912, FLW-0913).
* Final report (extracted, every corner's SPEF): -3.7 ps setup at SS (one endpoint, ``u_response_hub.u_port0.u_output.out_data[19]``), +13.9 ps hold at SS, +173.1 ps setup and -12.4 ps hold at FF, the hold miss at the AHB outputs against the flow's shift-mode requirement (``ahb_hrdata[26]``), where the ECO's delay cells do not reach, since they serve register and macro pins only. Design area 126,229 um2 (69%). GDS 152 MB with the banks' GDS.

6 Own checks on routed top-r10
==============================

Each check ran on the eco variant's ``6_final`` database, SPEF and netlist, with the bank-eco netlist and views, while so-top-4 ran.

===================================  =======================================================================  ======
Check                                Figures                                                                  Result
===================================  =======================================================================  ======
Flat timing (``make flat``)          func SS -6.8 ps setup (3 endpoints), +19.9 ps hold; func FF +170.2 /     FAIL
                                     +2.3 ps; shift SS +839.6 / +17.6 ps (top-r8: -228.2 ps hold); shift FF
                                     +957.6 / -21.9 ps (5 endpoints, the AHB outputs; top-r8: -181.0 ps);
                                     insertion 590.4 ps (top-r8: 624.0), skew 121.4 ps (108.7) at SS; 77
                                     drivers without parasitics; bank budgets missed at 103 pins at SS
                                     (worst -85.6 ps at ``u_bank3/out_rsp_msg[4]``) and 27 at FF (-21.3 ps)
Clock report                         SS: 583.0 ps insertion, 120.6 ps skew; bank clock pins 321.4 to 322.7   FAIL
(``make -C flow/lenok_dir            ps (banks 0, 1, 6, 7) and 350.4 to 351.1 ps (banks 2 to 5), top
clock-report``)                      registers 469.0 to 583.0 ps; FF: 403.6 / 89.4 ps; ``core_clk_north``
                                     +58.8 / +46.0 ps, ``core_clk_east`` +26.0 / +20.8 ps from the mean top
                                     register (SS / FF)
IR (``make ir-check``)               PLL pins 1.99 / 3.41 mV, top worst 9.00 / 9.55 mV, bank and top         PASS
                                     11.27 / 11.99 mV
Scan shift (``make scan-sim-top``)   12 of 12 chains (196 s)                                                  PASS
Layout (``make layout-check``)       top: 9 of 9 targets (SLVT 11.1% of cells); bank-r2 utilization 56.6%    FAIL
                                     (bank)
===================================  =======================================================================  ======

The trunk on its wide layers took about 40 ps out of the insertion, but left the bank clock pins 29 ps apart between the west and the east columns, where the tree stage's estimate had them within 0.8 ps: the trunk is now faster than the estimate that aimed it, and by different amounts on its two halves. The registers were aimed with that estimate, so the skew across both levels stays over 100 ps; aiming them with the routed trunk is the next step.

7 Trial: a route ECO on the timing ECO's shorts
===============================================

While so-top-4 ran, the route ECO (``eco_drc.tcl``, six threads, a variant folder of its own) was run on the timing ECO's database with its 33 kept violations, to see whether they can be cleared. It routed 2,301 nets again, every net within 1 um of a violation, with the rest held: 677, 34, 9, 4, 4 and 0 violations. It then stopped with FLW-0777: over a thousand nets had no wires (ODB-0232), the first of them ``bank_reply_record`` nets between bank 1 and the data hub, which had wires before. The timing ECO held every net that it did not route as special wiring, and those nets lost their route guides, so the incremental global route gave the destroyed nets none and detailed routing left them open. The shorts can be cleared, but a second route ECO on the timing ECO's database needs new guides for the nets that it destroys; that is the next step, and the finished database of top-r10 keeps the 33 shorts.

8 Whole sign-off run so-top-4 on top-r10
========================================

``signoff run signoff/lenok_dir.toml -j 8 --record`` on a clean tree at c784713, with top-r10's eco variant and the bank-eco views, took 53 min while the own checks and the trial of section 7 ran beside it; its log is ``runs/so_top_4.log``. The verdict was SIGNOFF FAIL: 23 checks passed; drc and clocks failed only because nothing failed under their pending rows any more; routing, lvs, slack and electrical were open. It wrote 17 figures to ``runs/signoff.csv``: setup slack -3.7 ps, hold slack -13.5 ps, 1,089,570 um of wire, 443.3 mW.

===========  ======  =====================================================================================
Check        Result  Figures (so-top-3 on top-r8 in brackets)
===========  ======  =====================================================================================
crossings    pass    9 of 9 (failed: chain 11's entry)
routing      open    33 shorts, 32 on M2 and one on M3, all of the timing ECO's route; no Rect Only, no
                     spacing violation (229 router violations)
drc          pass    no judged marker in the 378 windows that the deck ran on (W.3 and AUX.3 on the
                     trunk's wires, V7.AUX.1 on the grid, M3.S.6); 252,277 markers in 17 rules that
                     stock blocks break too are not judged
lvs          open    31 shorts (27)
slack        open    func setup -3.7 ps at SS (one endpoint); func hold -1.1 ps at SS, -6.3 ps at FF;
                     shift hold -12.1 / -3.6 / -13.5 ps at SS / TT / FF, at the request and response
                     ports' first registers; the shift-mode output hold at the AHB outputs passes
                     (-203.0 ps)
clocks       pass    every item; clock slew within 60 ps at TT (109.5 ps on 24 flops)
electrical   open    slew: 58 pins at SS (0.379 ns), 27 at TT, 45 at FF (50, 9, 11)
===========  ======  =====================================================================================

The pending rows of drc and clocks were removed after the run, and the others carry top-r10's figures. ``--only clocks --out build/so_top_4_clocks`` with the new rows passed 13 of 13 items (485 s). drc was not run again with its row removed (it takes 50 min).
