=================================================================
Lenok-DIR implementation runs
=================================================================

1 Run table
===========

Every run that reached a stage is listed in the following table. Slack is at the slow corner with 33 ps setup uncertainty and 5% derates, before the clock tree with ideal clocks. Area is given as utilization, which counts cells, macros and taps over the core.

=============  ======  ========  ==========  ==========  ===========  ==========  ========  ===============  ==========
Run            Level   Stage     WNS (ps)    TNS (ps)    Hold (ps)    Overflow    DRC       Area             Commit
=============  ======  ========  ==========  ==========  ===========  ==========  ========  ===============  ==========
bank-p1        bank    place     -118.7      -14,445     --           0           --        45.4% util       before a9afb46
bank-p2        bank    place     -103.2      -20,586     -14.1        0           --        48.8% util       before a9afb46
bank-p3        bank    place     +78.6       0           -14.1        0           --        52% util         a9afb46
top-t1         top     place     -214        -2,593      --           0.19 gpl    --        17.4% util       fb1ed49
top-s2         top     synth     --          --          --           --          --        5,829 um2 cells  57931b9
top-p1         top     place     +86.8       0           --           0 (trial)   --        11.7% rows       see note
bank-r1        bank    final     +24.1       0           +3.1 FF      0           0         54.8% util       9924f56
top-r1         top     tree      -191.7      -7,280      -91.2 FF     1,814+      --        35,391 cells     c401104
bank-r2        bank    final     +3.0        0           +13.9 FF     0           0         56.6% util       f43e8fe
top-r2         top     grt       +8.9        0           -87.0 FF     0, note     --        --               875b563
bank-eco       bank    eco       +3.0        0           +13.9 FF     --          0         56.6% util       ec09eeb
top-r3b        top     tree      -264.3      -1,136      -160.3 FF    --          --        --               a0a8f90
top-r3         top     final     -899.0      -109,351    -390.0 FF    0           0         71% util         a0a8f90, 7269ee4
top-r4         top     grt       +8.1        0           -55.3 FF     1,902       --        --               7269ee4
top-b1         top     grt       +21.7       0           +7.1 FF      0           --        --               fe47a9f, note
top-b2         top     tree      +11.1       0           -26.1 FF     note        --        --               d1dc8ae, note
top-r5         top     grt       +19.6       0           +10.0 FF     0           --        --               11c3c2a, fe47a9f
top-r6         top     route     +20.0       0           +9.4 FF      0           331       --               bbb37f2, bf0ef26
top-r6f        top     final     -63.1       -93.2       -42.8 FF     0           331       69% util         24aabf1
top-r7a        top     grt       +20.3       0           +9.1 FF      0           --        --               b1c343c
top-r7b        top     grt       +20.3       0           -17.1 FF     0           --        69% util         b690145
top-r8t        top     grt       -86.4       -1,832      +5.2 FF      note        --        --               652b801, 55e93c3
top-r8         top     final     +6.8        0           +5.2 FF      0           229       69% util         652b801, 83102de
top-r9         top     tree      +19.3       0           -167.3 FF    --          --        --               7e006dc
top-r10        top     final     -3.7        -3.7        -12.4 FF     0           33        69% util         87e7116, c784713
top-r10b       top     final     -33.0       -284.0      -33.7 FF     0           178       69% util         b29bd26
top-r10c       top     final     -38.1       -299.7      -11.7 FF     0           0         69% util         7f3639c
bank-r3        bank    final     +15.1       0           +15.2 FF     0           0         55.4% util       89f4ddd
top-r11t       top     grt       +19.3       0           -0.2 FF      0           --        --               note
top-r11        top     final     -6.3        -6.3        -22.5 FF     0           0         --               b86318f
top-r11u       top     eco       -38.4       -49.6       -7.4 FF      --          71        --               35f81cb
top-c1         top     grt       -76.4       -161.4      0.0 FF       0           --        --               40c8647
top-c2         top     grt       -19.8       -38.5       0.0 FF       0           --        --               40c8647
top-c3         top     grt       -73.1       -153.6      +0.5 FF      0           --        --               6c40d94
top-c4         top     grt       -16.7       -30.0       +0.2 FF      0           --        --               6c40d94
top-r13t       top     tree      -99.3       -441.9      +9.3 FF      --          --        --               4f7fea2
top-c5         top     grt       -146.6      -285.4      -2.2 FF      0           --        --               note
top-r12        top     final     -3.2        -8.1        -16.9 FF     0           0         --               a4853da
top-s1         top     tree      +18.4       0           +8.7 FF      --          --        --               af90d78
top-s2         top     tree      -150.3      -1,154.4    -13.6 FF     --          --        --               note
top-s3         top     tree      +18.4       0           -65.8 FF     --          --        --               note
top-s4         top     tree      +18.4       0           -31.5 FF     --          --        --               note
top-s5         top     tree      +18.4       0           -31.5 FF     --          --        --               note
top-s6         top     grt       +23.5       0           +0.1 FF      0           --        --               af90d78
top-s7         top     tree      --          --          --           --          --        --               note
top-r14        top     final     +6.5        0           -47.3 FF     0           0         --               af90d78
top-r14e       top     final     +6.6        0           +2.1 FF      0           0         --               8ba35f2
bank-r4        bank    final     +19.7       0           +14.3 FF     0           0         55.4% util       b1c0104, 6d58f8e
top-r15t       top     final     -27.6       -90.3       -34.1 FF     0           302       --               b1c0104
top-r15        top     final     -26.6       -89.6       -39.7 FF     0           0         --               392e67c
top-g2         top     grt       -121.3      -332.0      -0.7 FF      0           --        --               note
top-g3         top     grt       +20.1       0           +0.9 FF      0           --        --               note
top-r16        top     final     +15.0       0           -39.9 FF     0           0         --               2082563
top-r16e       top     eco       --          --          --           --          6         --               2082563, note
top-a1         top     grt       +0.6        0           -190.5 FF    --          --        --               note
top-a2         top     tree      --          --          --           --          --        --               note
top-a3         top     tree      --          --          --           --          --        --               note
top-a4         top     tree      --          --          --           --          --        --               note
top-a5         top     tree      --          --          --           --          --        --               note
top-r17        top     final     -6.6        -6.6        -38.6 FF     0           0         --               3cd58c2
top-r17e       top     eco       -19.6       -31.6       +3.5 FF      --          77        --               6f5b3d3, note
top-r17e2      top     eco       -12.1       -12.1       +2.1 FF      --          72        --               6f5b3d3, note
top-r17e3      top     final     +10.2       0           -27.9 FF     0           0         --               a793315
=============  ======  ========  ==========  ==========  ===========  ==========  ========  ===============  ==========

top-t1 was placed with stand-in bank views of the earlier bank outline and the RTL before 57931b9, and its global placement stopped at an overflow of 0.19. top-s2 is a synthesis count only. top-p1 is the flow of the top level committed in the last commit of this table's series, placed with bank views written by the bank's view stage from a bank database whose last flow edits are not committed, so it is not yet reproducible from committed files alone. Its trial global route had no overflow. Its worst paths run from the banks' response outputs through the response hub's bypass, using about 824 ps of the top's 650 ps share, and pass only because the bank drives those outputs in about 160 ps. With a stand-in bank using its full 428 ps they missed by 134 ps before the added setup repair.

bank-r1 and top-r1 give the slack after the clock tree, with propagated clocks: bank-r1's from the extracted final database at SS (setup) and FF (hold), top-r1's from placement estimates after repair before global routing. top-r1's global routing was stopped with overflow between 1,814 and 3,498. top-r2 reached its global routing with 10,055 congested tiles at the fifth extra iteration, against 12,592 in top-r1, and reached zero overflow at the end of its extra iterations, but the slew repair after it ended the stage with congestion in its incremental route (GRT-0116); its clock tree read 797.3 ps of insertion and 273.5 ps of skew, because five repeaters that placement repair had put on the mux's output net before the tree took 240 ps.

bank-eco is the slew ECO on bank-r2's routed database (four buffers split ``net2734``); its whole sign-off run so-bank-3 passed every check but the pending row that it made stale. top-r3b is top-r3's placement with the tree's latency balancing (``CTS_BALANCE = 1``), stopped in global routing; its figures are after repair before global routing. top-r3 is recorded in ``top_route_third.rst``: its figures are the final report's with extracted parasitics, flow a0a8f90 to global routing and 7269ee4 from detailed routing on. top-r4 is top-r3's placement with the designed core-clock trunk, recorded in ``top_route_fourth.rst``; its figures are after repair before global routing, which stopped with overflow (GRT-0116).

top-b1 and top-b2 are trial tops with stand-in bank views from the bank's tree stage and a 64 um spine (top-b2 with its north ports narrowed to 120 um), recorded in ``top_route_fifth.rst``; top-b1's row is its global-routing stage run again with the repair after global routing (top-b1i), and top-b2's global routing was only tried in trial sessions, where it reached zero overflow once M7 was open over the banks. top-r5 is the top from synthesis on the rebuilt bank's views; its figures are those of its global-routing stage. top-r6 is top-r5's synthesis with the grid's bank halo at 0.54 um, placed at bbb37f2 and taken from the tree on at bf0ef26, recorded in ``top_route_sixth.rst``; its slack is that of its global-routing stage, and its DRC figure the violations left by its detailed route. top-r6f is top-r6's routed database finished to GDS with its 331 router violations kept and no timing repair after global routing's (``ECO_KEEP_VIOLATIONS = 1``, ``ECO_TIMING_REPAIR = 0``); its slack is the final report's, extracted, and it is the database of sign-off run so-top-2. Its timing ECO wrote the database after extracting it, which changed the wires; top-r6g is the same database rebuilt at 728e544, with the same slack, on which routing, lvs and drc were run again. top-r7a and top-r7b are tops from synthesis with the next grid and trees without their root rule, top-r7b also with scan chains ordered by clock gate and hold timed across the clock domains, recorded in ``top_route_seventh.rst``; their figures are those of the global-routing stage.

top-r8t is a trial top on stand-in bank views from the bank's tree stage, with the M8 and M9 straps at half the pitch; its global routing reached zero overflow, but the flow's incremental route after its repair ended with GRT-0116 (overflow 1 in two tiles of the response hub), and its row gives the stage run again without that repair (``SKIP_INCREMENTAL_REPAIR=1``), where the new delay-cell hook met hold. top-r8 is the same flow on the routed bank's views, to global routing at 75c0314 (+19.0 ps setup, +10.0 ps FF hold, zero overflow), then routed with 199 violations, and finished with the violations kept and the timing ECO on (83102de), whose route added 30; its row gives the final report. top-r9 is top-r8's placement with the trunk rule at double width only on M6 and M7, stopped after the tree. All three are recorded in ``top_route_eighth.rst``.

top-r10 is top-r8's netlist and placement (synthesized again, the same to the byte) with the trunk bound to M6 and M7 after global routing and routed there with 0.16 um wires, the AHB outputs' shift-mode hold in the flow's SDC and leaf clock buffers beside their registers, at 87e7116 to global routing (+21.2 ps setup, +10.0 ps FF hold, zero overflow); its detailed route left 3 violations, its route ECO (c784713) none, and its timing ECO's route 33, kept in a dirty pass; its row gives the final report. Three trial starts on the way were stopped (the trunk rule ordered for the estimate, and two wider hold margins around global routing). All are recorded in ``top_route_ninth.rst``, with the whole sign-off runs so-top-3 (top-r8) and so-top-4 (top-r10).

top-r10b is top-r10 from its first route ECO on, with the ECOs of 04a1e9f and b29bd26: the core clock balanced again on the extracted database, slew repair on the extracted wires, hold repaired with delay cells beside the endpoints, and a second route ECO; its row gives the final report of its database finished at b29bd26, whose second route ECO kept 178 router violations. It misses more than top-r10 (setup, insertion and routing), so top-r10 stays the top of record. Seven timing ECO passes before the one that it kept were stopped or killed, and the second route ECO's first starts stopped or crashed; all are recorded in ``top_route_tenth.rst``.

top-r10c is top-r10's flow built again from synthesis on an empty build folder at 7f3639c, which repeated top-r10 up to its timing ECO (global routing, 3 violations after the detailed route, none after the route ECO, the timing ECO's 419 cells and 840 nets); the timing ECO then left its nets unrouted and the whole block was routed again (``eco_reroute.tcl``: 1 violation after iteration 8), and the route ECO left none. Its row gives the final report: no router violation, but the timing ECO's repair, made on the flow's wires, no longer fits the new ones. It is recorded in ``top_route_eleventh.rst``, with the bank's rebuild, so-bank-7 and the whole sign-off run so-top-5.

bank-r3 is the bank rebuilt at 89f4ddd with the changes of ``bank_route_third.rst``; its row gives the final report of the base (the slew ECO leaves its slack unchanged). top-r11t is a trial of the top to global routing on bank-r3's stand-in views from its tree stage (``make -C flow/dir_bank cts-views``), with the response hub's setup margin and the shift mode's port input hold in the flow's SDC and the bank inputs' 320 ps limit in the bank's views; it was not routed (``top_route_twelfth.rst``). top-r11 is the top's flow at b86318f on bank-r3's routed views, finished without a timing ECO; its row gives the final report. A timing ECO on it (variant eco_t) is recorded in the same file.

top-r11u is the timing ECO trial eco_u on top-r11 (clock balance, leaf splits and slew repair before the repair); its row gives the extracted slack after the timing ECO's own route and that route's violations, since its second route round stopped with DRT-0218. top-c1 to top-c4 are the tree stage and global routing run again from top-r11's placement with the request hub's lane-1 slot gates cloned at 80 um: top-c1 with the late gates fed early, top-c2 without early feeds (``CTS_LATE_GATE_PS = 60``), top-c3 with the clones within 70 um of their gates (``CTS_GATE_CLONE_REACH_UM``), top-c4 with both; their rows give the global-routing stage with the response hub's margin in. top-r13t is top-c4's settings on release 1.0's placement, stopped after the tree stage; its row gives the slack after the repair that follows the tree. top-c5 is top-c1 with a copy of each clone's enable logic cell beside it (``CTS_GATE_CLONE_ENABLE = 1``, the commit after b241285). All six are recorded in ``top_route_twelfth.rst``, sections 11 and 12. top-r12 is release 1.0's top, built by ``make signoff RELEASE=1`` from an empty build folder at a4853da on bank-r3 rebuilt the same; its synthesis differs from top-r11's, which read the bank views before they were written again, and its row gives the final report (``release_1_0.rst``).

top-s1 to top-s6 are the tree stage and global routing run again from release 1.0's floorplan with the top's cells kept in the spine (``place_spine.tcl``); their rows give the slack after the repair that follows the tree (top-s6: after global routing, the response hub's margin in). top-s2 keeps the spine band without the slot boxes; top-s3 to top-s5 put the clock's hold uncertainty on the response hub's pins in the flow's SDC (top-s3 and top-s4 with an AHB output margin there as well), and each of their repairs stopped with RSZ-0064; they ran with the working tree before af90d78, which differs from it only there. top-r14 is top-s6 routed and finished without a timing repair; its FF hold is read on the stage SDC, which carries the AHB outputs' 25 ps margin (-6.4 ps with the functional SDC alone). top-s7 is top-s1 with the response hub's slots drawn together as well, stopped after the tree stage (its row has no repair figures; the top's registers read 509.4 to 559.7 ps at the estimate). top-r14e is the timing ECO on top-r14's routed database with hold repaired to 2 ps, whose route ended with no violation; 8ba35f2 made its settings the flow's defaults. All are recorded in ``top_route_thirteenth.rst``.

bank-r4 is the bank built from synthesis at b1c0104 with the four RTL mends, in an empty build folder; its row gives the final report of the base, and its slew ECO on net2690 came at 6d58f8e. top-r15 is the top's flow from synthesis on bank-r4's views, finished without a timing ECO (the default from 392e67c), and top-r15t the same database with the timing ECO of top-r14e's settings, whose route ECO kept 302 router violations; their FF hold is read on the stage SDC, which carries the AHB outputs' 25 ps margin. Both are recorded in ``top_route_fourteenth.rst``.

top-g1 to top-g5 are trials of the global-routing stage alone on top-r15's tree database (top-g5 from the floorplan, with a 70 um spine), run with the working tree before 2082563; top-g1, top-g4 and top-g5 were stopped before their stage ended, and top-g3 stopped on a missing variable after its slack report, before its guides were written. top-g2, with the clock layer range set again, repeated top-r15's stage exactly. top-r16 is the top's flow at 2082563 from top-r15's tree database, finished without a timing ECO; its FF hold is read on the stage SDC, which carries the AHB and scan outputs' 25 ps margin (-12.2 ps with the functional SDC alone). top-r16e is the timing ECO on top-r16 with delay cells beside the endpoints; its DRC figure is the violations that the first of its route ECOs left, and none of its routes ended clean, so it was not finished. All are recorded in ``top_route_fifteenth.rst``.

top-a1 to top-a5 are trials of the tree stage on top-r15's placement database with the working tree before 3cd58c2: top-a1 with the aim 20 ps earlier, whose row gives the repair after the tree at the start of global routing, where it was stopped; top-a2 and top-a3 with the aim 20 and 30 ps earlier and early taps only past 75 ps; top-a4 and top-a5 with the response hub's gates on gated buffers of their own, the aim as before and 10 ps earlier. Their spreads are in ``top_route_sixteenth.rst``, section 2. top-r17 is the top's flow at 3cd58c2 from top-r15's placement database, finished without a timing ECO; its FF hold is read on the stage SDC, which carries the AHB and scan outputs' 40 ps margin (-10.2 ps with the functional SDC alone). top-r17e and top-r17e2 are timing ECOs on top-r17's routed database (hold to 4 ps with slew repair, and hold to 2 ps); their rows give the extracted slack after the ECO's own route and the violations of the route ECO when it was stopped. top-r17e3 is the timing ECO with smaller hold cells on the setup paths first, run with the working tree that a793315 committed; its route ECO ended clean, and its FF hold is read on the stage SDC as above. All are recorded in ``top_route_sixteenth.rst``.

Hold before the clock tree is read with ideal clocks at the merge files' write-data pins and is left to hold repair after the tree.

2 Records
=========

The runs that decided something have a record each.

* ``bank_placement_first.rst``: bank-p1 to bank-p3, the first placed bank, the unregistered ``bank_id`` port and the choice of ``IFT_DEPTH``.
* ``top_size_first.rst``: top-t1 and top-s2, the top's buffer depths and its port-gate path.
* ``bank_route_first.rst``: bank-r1 and its whole sign-off run, the rtl check's register names and the bank's drop.
* ``top_route_first.rst``: top-r1, the clock tree's insertion and skew, hold repair and global routing's overflow.
* ``bank_route_second.rst``: bank-r2, with the register names, macro straps and hold margin that so-bank-1 called for.
* ``top_route_third.rst``: top-r3 and top-r3b, the tree builder's crash, global routing to zero overflow, the routed top and its first sign-off run.
* ``top_route_fourth.rst``: top-r4, the designed core-clock trunk at the tree stage.
* ``top_route_fifth.rst``: the bank's rebuild, the trials top-b1 and top-b2, global routing over the banks, the 64 um spine, top-r5 and the drop at the spine's edge rails.
* ``top_route_sixth.rst``: top-r6, the cells of the hold repair, the cause of the drop at the PLL's pins and the banks' supply nodes and the grid trials, the first run of the timing ECO, where the route left its violations, the finished top-r6f with its own checks, and sign-off run so-top-2.
* ``top_route_seventh.rst``: top-r7a and top-r7b to global routing, the scan order by clock gate, hold across the clock domains and the own IR check on the new grid.
* ``top_route_eighth.rst``: the bank rebuilt and so-bank-6, M8 and M9 at half the pitch, the trial top-r8t, the delay-cell hook after global routing, top-r8 to GDS with its own checks and partial sign-off run, and the trial top-r9.
* ``top_route_ninth.rst``: the whole sign-off run so-top-3 on top-r8 and its findings (width tables, shift-mode output hold, a far leaf buffer, stray V7 rows), the trunk bound to M6 and M7, top-r10 to GDS with its own checks, and so-top-4.
* ``top_route_tenth.rst``: route guides for a second route ECO, the core clock balanced again on extracted parasitics, the timing ECO's passes of top-r10b (memory, slew repair's repeaters, the resizer's hold buffers on long nets) and the second route ECO's rounds.
* ``top_route_eleventh.rst``: the reroute stage after the timing ECO, both levels built again from an empty build folder (so-bank-7), top-r10c with its own checks and its whole sign-off run so-top-5.
* ``bank_route_third.rst``: bank-r3 with delay cells for hold, the SRAM clocks aimed by trial feeds, the worst drivers and loads of the eight placements and the scan budgets from the slice's scan ports, and its slew ECO on a renamed net.
* ``top_route_twelfth.rst``: timing ECO passes on top-r10c's routed database, the trial top-r11t to global routing on bank-r3's stand-in views, top-r11, its bank budget misses by kind, the ECO trial top-r11u and the gate clones top-c1 to top-c4.
* ``top_route_thirteenth.rst``: the causes of release 1.0's top misses, the top's cells kept in the spine after global placement with each request hub slot drawn together, the trials top-s1 to top-s6, top-r14 and its sign-off run so-top-8, and top-r14e, the first timing ECO on a routed top whose route ended clean, with so-top-9.
* ``top_route_fourteenth.rst``: the four RTL mends and the PLL edge, bank-r4 with its slew ECO on a renamed net, top-r15 and the timing ECO that did not route clean, and the bench cases of the faults.
* ``top_route_fifteenth.rst``: the causes of top-r15's misses in global routing's detours at the response hub, the trials at global routing, top-r16 with M4 to M6 kept freer and the clock tree's nets bound to M4 and M5, the hold ECO that did not route clean, so-bank-15 and so-top-11.
* ``top_route_sixteenth.rst``: the core clock at the response hub read from top-r16, the tree-stage trials, top-r17 with the response hub's gates on gated buffers of their own and the aim 10 ps earlier, the bank outputs' hold margin at global routing, the timing ECO trials and top-r17e3, so-bank-16 and so-top-12.
* ``release_1_0.rst``: release 1.0's ``make signoff`` run, bank-r3 rebuilt and signed off as a release, top-r12 and its release sign-off run, the time of each step.
