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
