=================================================================
Fifth top run: global routing over the banks and a 64 um spine
=================================================================

1 Rebuild of the bank
=====================

The machine of this run started with an empty build folder, so the bank was built again from RTL to its eco variant and views with ``make bank-views`` at 0a731e8, on eight threads. It repeated bank-r2 and bank-eco exactly: 9,806 violations after the first detailed-routing iteration and none at the end, the slew ECO's four BUFx6f groups on ``net2734``, and the final slack of bank-r2 (+3.0 ps setup and +33.0 ps hold at SS, +112.0 and +13.9 ps at FF). The whole run took 2 h 7 min, 76 min of it in detailed routing.

2 Trial runs top-b1 and top-b2
==============================

While the bank routed, two trial tops were placed and given their clock tree with stand-in bank views, written from the bank's tree-stage database by the new ``cts-views`` target of the bank flow (the abstract obstructs M1 to M6 over the whole outline, as the routed one does; the timing views use placement estimates). Both have a 64 um spine (section 4). top-b1 keeps the pin plan, with the request and response ports spread over bank columns 1 and 2; top-b2 narrows those 393 north ports to 120 um centred on the channel between the two columns. Both ran on four threads.

3 Global routing gave M7 no capacity over the banks
===================================================

A trial global route of top-b2 with the platform's adjustments (0.25, M7 0.10) kept an overflow of 12,988 after two rounds of five extra iterations: 9,433 on M3, 1,697 on M5 and 1,840 on M6. The congestion report held 10,000 vertical entries, nearly all over the north bank row between x 200 and 400 um, with a capacity of 0 and a usage of 1, on the request port nets (``req0_data[17]``, ``req1_data[47]`` and others, about 200 tiles each, the height of a bank).

The router's resource table explains it. M7's original resources were 1,720,654, about a third of what its tracks give over the whole die, in the same proportion as M3, which the bank abstract obstructs. M7 is not in the abstract (its obstructions are M1 to M6), the top's M7 straps take about 6% of the tracks, and removing them changed nothing that explains the gap. With the ``dir_bank`` master's type set to CORE for the route alone, M7's original resources read 4,759,438 and those of M3 to M6 did not change (3,181,717 on M3 against 3,174,577). The global router thus treats the BLOCK master as an obstruction on M7 as well, and the north ports could only cross the north row through the 12 um channels between bank columns and the margins.

route_setup.tcl, which the flow sources before global routing, now wraps ``global_route`` so that each of its calls in the stage sees ``dir_bank`` as a core cell, and the master is a block again as soon as the call returns. Pin access, detailed routing and every later stage see the block, and the abstract's obstructions on M1 to M6 still hold in global routing.

The trials, each a fresh global route of the tree-stage database with no repair before it, are compared in the following table.

====================  ==========  ===============  ===========================  ==========  ===============
Trial                 M7 over     Adjustments      Extra iterations logged      Time        Overflow
                      the banks
====================  ==========  ===============  ===========================  ==========  ===============
top-b2                blocked     0.25, M7 0.10    10 (two rounds of 5)         141 s       12,988
top-b2                open        0.25, M7 0.10    8                            121 s       0
top-b2                open        note 1           more than 20, not finished   stopped     --
top-b1                open        0.25, M7 0.10    6                            76 s        0
top-b1                open        note 1           13                           389 s       0
====================  ==========  ===============  ===========================  ==========  ===============

Note 1: 0.65 on M2, 0.5 on M3, 0.15 on M4 to M6 and 0.10 on M7, after the notes on ``signoff help closing`` for crowded lower layers. Those adjustments routed more slowly on both placements, and the narrow north ports gained nothing with the platform's adjustments, so the flow keeps the pin plan and the platform's adjustments with M7 at 0.10, now given as a list (``ROUTE_LAYER_ADJUSTMENTS``).

4 Spine height
==============

The design specification, section 6.2, counts 1,223 wires across the spine beside the hub, which take 80% of the usable M4 and M6 tracks of a 56 um spine at the flow's adjustment. On top-b1's placement, 1,645 nets have pins on both sides of x = 311 um and 1,656 of x = 330 um, because repeaters split the long buses and the hub's own nets cross the cut too; 1,188 of them span less than 150 um. top-r3's global route detoured spine nets and top-r4's kept an overflow over the hub. The spine is therefore 64 um (``SPINE_HEIGHT``), which leaves 30% of the usable tracks by the specification's count. The die is 580.608 x 319.95 um (ratio 1.815, within the own check's 10% of 2:1) and the core 183,962 um2.

5 top-b1 through the flow's global routing stage
================================================

top-b1 then ran the flow's grt stage with the wrapper (11c3c2a's flow, four threads). Its figures at SS and FF are given in the following table, with placement estimates before global routing and global-routing parasitics after it.

=====================  ==========  ===========  ==========  ===========  ==========
Point                  SS setup    SS hold      FF setup    FF hold      FF hold TNS
=====================  ==========  ===========  ==========  ===========  ==========
Tree, unrepaired       -75.5 ps    -156.5 ps    +190.6 ps   -147.0 ps    -92,894 ps
Tree, repaired         +26.2 ps    +15.5 ps     +213.6 ps   -10.2 ps     -90.6 ps
Global route           -13.6 ps    -10.9 ps     +203.8 ps   -20.7 ps     -165.6 ps
=====================  ==========  ===========  ==========  ===========  ==========

Global routing reached zero overflow on every layer after its extra iterations in 212 s, with 1,148,648 um of wire and M7 at 1.10% of its resources; top-r3 needed 2 h and top-r4 stopped after 3 h 5 min with 1,902. The stage took 21 min 37 s. top-b1's tree aimed the top registers at 524.8 ps and placed them between 501.8 and 599.1 ps with the stand-in views (bank clock pins 327.5 to 328.2 ps), so its insertion is not judged here.

With the flow's repair after global routing (``SKIP_INCREMENTAL_REPAIR = 0``), run again on the same tree database (top-b1i), the repair met 33 setup and 330 hold endpoints, inserted 15 buffers for slew and 339 hold buffers, and its incremental routes took 10 s and kept zero overflow. The slack after the stage became +21.7 ps setup and +18.7 ps hold at SS, and +7.1 ps hold at FF. The flow now keeps that repair for the top.

6 top-r5
========

top-r5 is the top from synthesis with the bank views of the rebuilt bank (section 1), on six threads and on 14 for detailed routing. Synthesis to the tree ran with the flow of 11c3c2a, and global routing and after with that of fe47a9f (the repair after global routing, the timing ECO stage and the wrapper in a file of its own); nothing before global routing differs between them. The grid keeps the 1.08 um halo around the banks (section 7).

6.1 Placement and tree
----------------------

Placement repair left +42.7 ps of setup at SS with ideal clocks. The trunk put the bank clock pins at 327.0 to 327.9 ps and aimed the top registers at 510.6 ps; 82 delay buffers before the group gates and 471 before leaves placed them between 497.9 and 573.7 ps. The clock report on the tree database (placement estimates) gives the following figures.

======================================  ===================  ===================
Figure                                  SS                   FF
======================================  ===================  ===================
Bank clock pins                         335.1 to 340.7 ps    --
Top core registers (13,393)             497.9 to 573.7 ps    --
Insertion, both levels (limit 595 ps)   573.7 ps             392.0 ps
Skew, both levels (limit 100 ps)        97.7 ps              74.4 ps
``core_clk_north`` from mean register   +99.5 ps             +77.5 ps
``core_clk_east`` from mean register    +38.8 ps             +28.5 ps
======================================  ===================  ===================

``core_clk_north`` is driven from a leaf 115.2 um from its port, so it arrives 99.5 ps after the mean top register at SS; its budget in the interface specification was not checked against this figure.

6.2 Repair and global routing
-----------------------------

=====================  ==========  ===========  ==========  ===========  ===========
Point                  SS setup    SS hold      FF setup    FF hold      FF hold TNS
=====================  ==========  ===========  ==========  ===========  ===========
Tree, unrepaired       -81.3 ps    -138.9 ps    +178.9 ps   -119.1 ps    -108,808 ps
Tree, repaired         +19.7 ps    +5.3 ps      +214.3 ps   -33.7 ps     -1,723 ps
Global route           +19.6 ps    +10.0 ps     +201.9 ps   +10.0 ps     0
=====================  ==========  ===========  ==========  ===========  ===========

Repair before global routing inserted 14 buffers for slew and 4,977 hold buffers (top-r4: 1,147, top-r3: 5,608). Global routing reached zero overflow on every layer in 152 s with 1,145,627 um of wire, M7 at 1.19% of its resources. The repair after it inserted 6 buffers and 428 hold buffers, and its incremental routes kept zero overflow. The stage took 26 min 10 s.

6.3 Detailed routing, first iterations
--------------------------------------

Detailed routing ran on 14 threads. Iteration 0 took 31 min 39 s and left 26,945 violations (top-r3: 29,021), mostly on M2 to M4: eolKeepOut 4,749 on M2, recheck 3,606 on M2, shorts 2,410 on M2, metal spacing 1,392 on M3 and 1,308 on M4. Iteration 1 left 5,103 (top-r3: 4,952). The route went on after this record was written, so top-r5 has no routed database, ECO, GDS or sign-off here. Where they lie was not read, since the router writes its report only after iteration 5 and at the end. In the global-routed database, 17 bins of 10 x 10 um in the spine hold over 60% cell area (up to 67%, about 2,000 pins and 60 to 170 hold buffers each).

7 Drop at the spine's edge rails
================================

The own IR check (``scripts/ir_pll.tcl``, TC, placement estimates, the bank's power and drop from so-bank-5) on top-r5's tree database reads the following. The worst VSS nodes, 210 of them over 12.6 mV, lie on the spine's lowest row at y 129.06 um, worst at x 352 um, half way between two channels. The grid trims each M5 strap to the outermost rails of its own net, and at the banks' grid halo of 1.08 um the VSS straps began at y 129.577 um, so the VSS rail at 129.06 um had no via to them and was fed only where the straps cross the channels. The VDD rail segment of 210 mV that top-r3's check found at y 182.8 um, the top row of its 56 um spine, lies in the same place relative to the banks.

The grid was built again on the same database with the halo at 0.54 um (``PDN_BANK_HALO``, be6db1b), after which the VSS straps begin at 129.037 um and reach that rail.

==========================  =================  =================  ============
Figure                      Halo 1.08 um       Halo 0.54 um       Limit
==========================  =================  =================  ============
PLL pins, VDD / VSS         12.69 / 18.05 mV   12.69 / 18.06 mV   7.00 mV
Top worst, VDD              28.10 mV           28.00 mV           12.60 mV
Top worst, VSS              91.90 mV           28.80 mV           12.60 mV
Worst standard cell         12.6 / 91.9 mV     12.7 / 12.7 mV     --
Bank and top, VDD / VSS     30.37 / 94.34 mV   30.27 / 31.24 mV   17.50 mV
==========================  =================  =================  ============

The top's worst nodes with the new halo are the banks' own supply nodes (u_bank3 and u_bank4, 28.0 and 28.8 mV), where the top's M7 straps meet the banks' M6 grid, and the PLL pins, which the halo does not touch. top-r5 keeps the 1.08 um halo, since its floorplan was built before the change.

8 Hold buffers on the scan chains
=================================

Of the hold buffers in top-r5's global-routed database (instances named ``hold*``), 9,538 loads are scan inputs (SI) of flip-flops, 950 data inputs, 1,761 other cells and 69 further hold buffers. top-r3's record proposed ordering each chain by clock gate, because the stock tree's gated branches differed by up to 250 ps. A session at FF alone on top-r5's tree database (placement estimates, the flow's SDC) shows that this no longer applies with the trunk: of the 13,662 scan hops from flip-flop to flip-flop, 6,338 had negative hold slack, while the clock arrivals at the two ends of 9,919 hops lay within 5 ps of each other and those of 12,559 within 15 ps. The hops miss hold because the flop's own clock-to-output and the short wire are below the scan input's hold time with the 10 ps margin, not because of skew, so ordering by clock gate would remove few of these buffers; it was not made.
