===================================================================
Seventh top run: tree rules, scan order by clock gate, the new grid
===================================================================

Two tops were built from synthesis to global routing on the bank-eco views, both with the grid prepared after top-r6 (the PLL abstract's third open M6 band and the banks' M7 straps centred on each bank, sixth top run record, section 3): top-r7a at b1c343c and top-r7b at b690145. Neither was routed in detail. Both ran on 6 threads beside the sign-off run so-top-2 of top-r6f.

1 What changed, and why
=======================

* **Tree rules (top-r7a and top-r7b).** 202 of top-r6's 331 router violations lay in one 10 um square of the spine, among the response hub's slot gates, whose trees' root nets carried the tree builder's double-spaced rule (sixth top run record, section 7). The trees are now built with ``-apply_ndr none``; the designed trunk keeps its own rule. The tree database of each run has 32 nets with a rule, all ``core_trunk``, against 199 in top-r6.
* **Scan order by clock gate (top-r7b).** Within each chain's band the flops are grouped by the clock net that reaches them (each gate drives its flops directly when the chains are stitched), the groups follow in the snake order of their mean position, and each group keeps its snake order (``scan_stitch.tcl``). A step between two gates' branches, which the tree does not balance against each other, needs hold repair, and in top-r6 hold repair on scan inputs took most of its 8,603 delay cells.
* **Hold across the clock domains (top-r7b).** so-top-2 found shift-mode hold misses of up to -358 ps at SS on crossings from the register domain into the core domain, which the flow never timed, since the functional SDC takes hold out across the two asynchronous clocks. The flow's SDC now sets ``cross_domain_hold``, and the functional SDC then keeps hold across the clocks; their periods of 1111 and 2000 ps share the edge at 0, so the requirement is 0 ps, as in shift mode. Sign-off's SDC is unchanged. On top-r6f's final database the flow SDC shows 19 such endpoints at SS, -337.1 to -219.9 ps (the synchronizers' first stages and the injection data they qualify); ``scan_out[11]`` read +145.7 ps there, with the SDC read before the clocks were propagated, so this trial does not show whether the flow will see its shift-mode miss.

2 Figures
=========

The scan steps are counted on each placed database by ``scripts/scan_clock_steps.tcl`` (top-r6 at bbb37f2); the chain wire is the stitcher's sum of Manhattan distances between consecutive flops; slack is the flow's corner report with placement estimates after the tree's repair, and with global-routing parasitics after the repair that follows global routing.

=========================================  ===================  ===================  ===================
Figure                                     top-r6               top-r7a              top-r7b
=========================================  ===================  ===================  ===================
Scan hops that change clock net            9,908 of 13,672      10,037 of 13,672     147 of 13,672
Top chain wire (chains 8 to 11)            --                   34,793 um            88,004 um
Hold before repair, after the tree (SS)    -132.9 ps            -86.9 ps             -327.3 ps
Hold cells, repair after the tree          7,934                10,455               1,458
After that repair: setup SS                -83.6 ps             +20.6 ps             +20.9 ps
After that repair: hold SS / FF            +11.2 / -45.7 ps     +3.5 / -50.7 ps      +22.1 / +8.9 ps
Global routing overflow                    0                    0                    0, after extra
                                                                                     iterations
Global routing time                        146 s                170 s                486 s
Global routing wire                        1,149,264 um         1,150,506 um         1,215,593 um
Hold cells, repair after global routing    669                  1,169                7
After that repair: setup SS                +20.0 ps             +20.3 ps             +20.3 ps
After that repair: hold SS / FF            +9.8 / +9.4 ps       +8.2 / +9.1 ps       +13.9 / -17.1 ps
Design area after global routing           --                   --                   126,213 um2 (69%)
=========================================  ===================  ===================  ===================

top-r7b's -327.3 ps before repair are the crossings that the flow now times. Its hold cells fell from 10,455 to 1,458 and its FF hold after the tree is positive for the first time. After global routing, repair left -17.1 ps at FF (-63.7 ps in all) on data inputs of one slot of the response hub's bank-1 queue 0 (``u_response_hub.g_bank[1].u_queue0.g_slot[1].entry[*]``), with RSZ-0064 (unable to repair within the margin). A session on top-r7b's ``5_1_grt.odb`` with global-routing parasitics traced the worst of them: bank 1's output ``out_rsp_msg[45]`` drives six hub flops directly (18.65 fF), arrives at 399.8 ps at FF against a capture clock of 432.1 ps, and has 910.2 ps of setup slack at SS, so delay fits on that net; why the repair left it was not found. The chains' wire grew by 53,211 um and the global-routing wire by 65,087 um, and global routing needed its extra iterations to reach zero overflow, so the spine is more crowded than in top-r7a; whether detailed routing gains from the cleaner clock nets or loses to the longer chains has not been run.

3 The grid on top-r7a
=====================

The own IR check (``scripts/ir_pll.tcl``, the modelled bumps, bank figures from so-bank-5) on top-r7a's globally routed database, with placement-level power:

=================================  ============  ============  ==========
Node                               VDD           VSS           Limit
=================================  ============  ============  ==========
PLL supply pins                    3.41 mV       6.66 mV       7.0 mV
Top, worst                         15.10 mV      17.60 mV      12.6 mV
Bank and top                       17.37 mV      20.04 mV      17.5 mV
=================================  ============  ============  ==========

These equal the trial grid's figures on top-r5's tree database. The PLL's pins pass; the top's own worst drop and the VSS sum still miss, with the drop left in M8 and M9 between the bumps.

4 Scan shift on top-r7b
=======================

``scripts/scan_sim/run.sh --out build/scan_sim/top_r7b top`` on top-r7b's globally routed database with the bank-eco netlist traced 12 of 12 chains (48,012 scan flops) and shifted a flush and a pattern through each of them without a miss or an unknown bit (18,109 shift cycles, 480 s), so the order by clock gate keeps every chain whole.

5 Not run
=========

Neither run was routed in detail, finished or signed off; the next step is detailed routing of top-r7b (its database to global routing is in the build folder) and the timing ECO for the FF hold left above. The FF hold left on the response hub's data inputs, the chain wire and the M8/M9 drop are open.
