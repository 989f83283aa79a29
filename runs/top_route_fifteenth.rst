=====================================================================
Fifteenth top run: global routing at the response hub
=====================================================================

The top of the fourteenth top run, top-r15, missed its timing targets by more than top-r14e had before the four RTL mends: sign-off read -15.5 ps of setup at SS, hold misses at FF and 178 slew pins (so-top-10), and flat timing read 623.6 ps of insertion, 118.5 ps of skew and -52.9 ps of setup at SS. This record reads the cause from top-r15's databases, gives the trials at global routing that chose the mend, and top-r16, the top built with it on top-r15's tree database, with the RTL as it stands. The bank, bank-r4, is not rebuilt.

1 Causes read from top-r15
==========================

Each figure of the following table was read from top-r15's databases: the route guides and the routed DEF for wire lengths, sign-off's SS parasitics for arrivals and slews, and the global-routing stage's log.

=================================================  ==================================================================
Miss                                               Cause
=================================================  ==================================================================
-121.3 ps setup at the end of global routing;      Global routing needed 10 extra iterations to clear its overflow at
-52.9 ps in flat timing; worst bank budget         the response hub, and nets in and beside the hub took long detours
-311.8 ps at ``u_bank7/in_pull_data[141]``         on M2 and M3. The pull bus net of bit 141 (net15420, a BUFx5 with
                                                   three loads in a box of 137 by 23 um) was routed over 363 um, 159
                                                   um of it on M3 and 79 um on M2: 322.6 ps of wire and 966 ps of slew
                                                   at its far buffer. The stage's worst setup endpoints were that bit
                                                   into banks 7, 0 and 6 (-121.3, -120.1 and -68.9 ps)
178 slew pins at SS, worst 0.9866 ns               The same detours: bank 1's response nets into the hub, driven
                                                   straight from the bank's pins, ran up to 353 um for a box of 120 by
                                                   9 um (``in_data[78]``: 138 um of M3, 57 um of M2), up to 967 ps at
                                                   the slot registers; the rest are buffered hub and pull nets of the
                                                   same area
Insertion 623.6 ps and skew 118.5 ps at SS         Extracted, 295 top registers arrived after 595 ps, all of them in
                                                   four response hub slots (bank 1 queue 1 slot 1: 96; bank 6 queue 1
                                                   slot 1: 92; bank 3 queue 0 slots 0 and 1: 57 and 50). In the first
                                                   slot the net from the gate tree's root buffer to its four next
                                                   buffers was routed over 206 um, 115 um of it on M2 and M3 (its
                                                   guides ran over 122 um of M2 and 117 um of M3), and the stage after
                                                   it took 104.4 ps. The tree stage's estimate had put the latest top
                                                   register at 573.3 ps
Hold at FF after routing                           The global-routing repair met 415 hold endpoints behind that slot's
                                                   late clock (13 hold buffers and 92 resized cells in the hub)
=================================================  ==================================================================

The platform's clock layer range (M4 to M7) did not bind the tree's own nets: the guides of the gate tree's root net above lay mostly on M2 and M3.

2 Trials at global routing
==========================

Each trial ran the global-routing stage alone (``do-5_1_grt`` at 6 threads) on top-r15's tree database, with the working tree of its time; the following table gives what each changed and read. Wire is the global route's total; the slack is the stage's last report (setup at SS, hold at FF).

========  ==================================================  ========================================================  =======================
Trial     Change                                              Read                                                      Outcome
========  ==================================================  ========================================================  =======================
top-g1    clock layer range M4 to M7 set again in the         1,214,455 um in 10 min 19 s                               stopped in the repair,
          stage, and the router's resistance-aware mode                                                                 to free the machine
top-g2    clock layer range M4 to M7 set again in the         1,224,627 um, -121.3 ps setup, 415 hold endpoints in      identical to top-r15
          stage                                               the repair: top-r15's stage exactly; top registers'
                                                              clock 657.5 ps latest, 702 over 595 ps
top-g3    0.10 of M4, M5 and M6 kept back (the platform       3 extra iterations, 1,192,270 um in 1 min 9 s; 139 hold   chosen
          keeps 0.25), M2 and M3 as before                    endpoints in the repair; +20.1 ps setup, +0.9 ps hold
top-g4    top-g3 and the resistance-aware mode                1,188,358 um in 5 min 2 s; 102 hold endpoints             stopped in the repair
top-g5    a 70 um spine, from the floorplan                   --                                                        stopped in placement
========  ==================================================  ========================================================  =======================

top-g3 stopped after its last slack report on a variable that the new clock report of the stage did not find (``CLOCK_INSERTION_LIMIT_PS``, since set in the flow's configuration), before its route guides were written; top-r16 reran the stage with it set. The spine of top-g5 would have changed the floorplan and the documents, and top-g3 had met the stage's targets first, so it was stopped.

3 Flow changes
==============

The following changes went into the top's flow at 2082563.

===========================================  ==============================================================
Change                                       Where
===========================================  ==============================================================
Global routing keeps back 0.10 of M4, M5     ``ROUTE_LAYER_ADJUSTMENTS`` in ``flow/lenok_dir/config.mk``
and M6 (and M7, as before)
Every clock net that drives only buffers,    ``route_trunk.tcl`` (``ROUTE_CLOCK_TREE_LAYERS`` M4 M5,
inverters and clock gates and spans more     ``ROUTE_CLOCK_TREE_MIN_UM`` 10), after the trunk's own binding
than 10 um takes guides on M4 and M5 along
its global route's course, the wire that
the tree was aimed with
The scan outputs take the AHB outputs'       ``route_hold.tcl``
25 ps hold margin after global routing
The stage's log names its worst setup        ``route_hold.tcl`` (FLW-0970, with ``CLOCK_INSERTION_LIMIT_PS``)
endpoints and the core clock's spread at
the top's registers
===========================================  ==============================================================

4 top-r16
=========

top-r16 is the top's flow at 2082563 from top-r15's tree database, on bank-r4's views. The flow's stages up to the tree are unchanged since top-r15, which made that database, and top-g2 reproduced top-r15's global routing from it exactly; a rebuild of top-r16 from synthesis was not run. The following table gives each stage.

==================  ===============  ==============  ==============================================
Stage               Setup at SS      Hold at FF      Note
==================  ===============  ==============  ==============================================
Repair after tree   +21.9 ps         -44.6 ps        as top-r15
Global routing      +20.1 ps         +0.9 ps         3 extra iterations, 0 overflow, 1,192,270 um;
                                                     156 hold buffers in the repair (139 endpoints),
                                                     93 for the AHB and scan outputs' margin; top
                                                     registers' clock 537.5 to 602.2 ps at the
                                                     estimate; 23 trunk nets bound to M6 and M7 and
                                                     322 tree nets to M4 and M5
Detailed routing    --               --              26,940 violations after iteration 0, 0 after
                                                     iteration 8 (46 min at 14 threads);
                                                     1,098,338 um (top-r15: 1,131,434 um)
Extraction          +15.0 ps         -39.9 ps        FF hold on the stage SDC, whose AHB and scan
                                                     outputs keep the 25 ps margin (scan_out[11]);
                                                     no slew pin over the limit at either corner
==================  ===============  ==============  ==============================================

Timed on the extracted wires with the functional and shift SDCs, one corner a session, top-r16 read hold at FF of -12.2 ps in func (20 endpoints, bank 5's response outputs into its queue-0 slot registers) and -11.8 ps in shift (4, ``rsp1_ready`` into the port-1 output register), and setup at SS of +15.0 ps (the port-1 output data). The top's registers arrived at 500.0 to 594.7 ps at SS, the latest a slot register of bank 3's queue 0.

5 Hold ECO, not kept
====================

The timing ECO with delay cells at the endpoints (``ECO_TIMING_REPAIR=1 ECO_HOLD_AT_ENDPOINTS=1``, 2 ps margin) put 40 HB2xp67 cells before 44 endpoints in three rounds. Its route of the 72 changed nets left 10 router violations after three iterations, all in the response hub. The route ECO then read, in turn:

* one round with a 0.3 um window (138 nets): 1,539 violations after iteration 0, 6 after iteration 8;
* three rounds: round 1 as above, and round 2 (0.6 um, 381 nets) stopped with DRT-0218 (route guides not connected, on 14 nets);
* one round with a 1 um window (358 nets): 3,447 violations after iteration 0 and 97 after iteration 6, stopped.

None routed clean, so top-r16 is the top of record without it, and the flow's default stays ``ECO_TIMING_REPAIR = 0``. Delay cells beside the banks' response pins, at the spine's north edge where the cells are sparse, rather than beside the slot registers in the hub, are the next step; they were not tried.

6 Sign-off and own checks
=========================

so-bank-15 (``-j 4 --record`` at 2082563, on bank-r4 with its slew ECO, the bank of so-bank-14) read SIGNOFF PASS with 28 checks passed: +21.3 ps setup at SS, +14.3 ps hold at FF, 2.38 mV of drop, coverage 100% and 99.5%, mutants 96.7% and 95.0% in control, the same as so-bank-14.

so-top-11 (``-j 8 --record`` at 2082563, 51 min) on top-r16 read SIGNOFF FAIL with 27 checks passed. Its levels check passed against so-bank-15's report. The checks that did not pass are listed below:

::

   fail pending/*: nothing fails under the pending row lenok_dir:electrical: remove the row
   fail hold/func/FF: -0.01223 ns (at least 0), u_bank5/out_rsp_msg[79] to u_response_hub.g_bank[5].u_queue0.g_slot[0].entry[79]$_DFF_P_/D; 18 of 31269 endpoints miss
   fail hold/shift/FF: -0.01223 ns (at least 0), u_bank5/out_rsp_msg[79] to u_response_hub.g_bank[5].u_queue0.g_slot[0].entry[79]$_DFF_P_/D; 18 of 31277 endpoints miss
   fail output_hold/shift/FF: -0.011228 ns (at least 0), u_register_block.error_first$_SDFF_PN0_/QN to scan_out[11]; 11 of 584 endpoints miss

Electrical failed only on top-r15's pending row: no pin is over the slew limit (worst 0.3173 ns at SS), and with the row removed ``--only electrical`` passed 13 of 13 items. Setup passed at +15.0 ps (SS), and clocks passed (port skew 51.6 ps at SS, clock slew 49.4 ps at TT). The slack row of ``signoff/pending`` now gives top-r16's figures.

The project's own checks on top-r16 gave the figures of the following table.

=====================  ========================================================================  ======
Check                  Figures                                                                   Result
=====================  ========================================================================  ======
Flat timing            func SS +10.7 ps setup; func FF -17.9 ps hold (56), shift FF -17.9 ps     FAIL
                       hold (76); insertion 594.7 ps and skew 94.7 ps at SS (409.4 and 75.1 ps
                       at FF); bank budgets 547, 197, 473 and 180 misses, worst -81.9 ps at
                       u_bank0/in_pull_data[63]
Clock report           594.7 ps insertion, 100.9 ps skew at SS (bank registers from the bank     FAIL
                       view's range); 409.4 / 75.5 ps at FF
Layout check           bank 4 of 4 (55.4%, 11.0% SLVT), top 9 of 9 (11.2% SLVT, 11.664 um)       pass
IR check               PLL pins 1.99 / 3.41 mV, bank and top 9.86 / 11.90 mV per rail            pass
Scan shift             12 of 12 top chains, 18,177 shift cycles                                  pass
Hand-off views         ``make views`` wrote both sets; ``make handoff-check`` read setup +15.02  pass
                       ps at SS and hold -39.86 ps at FF on the final report's SDC (-12.23 ps
                       with the functional SDC), each within 0.1 ps of its reference
=====================  ========================================================================  ======

The rates and the acquire latency hold as before: 2.0 requests, 1.0 pull beat and 1.0 reply beat a cycle, and 8 cycles (so-top-11, test=workload and test=latency).

7 Against top-r14e and top-r15
==============================

The following table gives each figure for top-r14e (so-top-9 and flat timing before the four RTL mends), top-r15 (so-top-10) and top-r16 (so-top-11 and ``make flat`` at 2082563). For insertion, top-r14e's figure had no PLL edge; the edge adds about 8 ps at SS.

=====================================  ============================  ============================  ============================
Figure                                 top-r14e                      top-r15                       top-r16
=====================================  ============================  ============================  ============================
Sign-off setup at SS (func)            -4.5 ps, 1 endpoint           -15.5 ps, 5 endpoints         +15.0 ps
Sign-off hold at FF, func and shift    met                           -7.3 ps (13), -13.7 ps (14)   -12.2 ps (18), -12.2 ps (18)
Sign-off output hold in shift at FF    met                           -9.4 ps (1)                   -11.2 ps (11)
Slew pins over 0.32 ns                 60 at SS, worst 0.4925 ns     178 at SS, worst 0.9866 ns    none, worst 0.3173 ns
Clock slew and port skew               clock slew 62.4 ps at TT      met                           met
Flat timing, func SS setup             -12.9 ps, 1 endpoint          -52.9 ps, 7 endpoints         +10.7 ps
Flat timing, FF hold                   -3.7 ps, 16 endpoints         -10.9 ps (40), -14.1 ps (43)  -17.9 ps (56), -17.9 ps (76)
Core clock insertion at SS             595.0 ps                      623.6 ps                      594.7 ps
Core clock skew, both levels           100.2 / 96.2 ps (SS / FF)     118.5 / 101.9 ps              94.7 / 75.1 ps
Bank budgets missed (func SS, func     345, 127, 335, 117;           469, 165, 442, 156;           547, 197, 473, 180;
FF, shift SS, shift FF)                worst -116.2 ps               worst -311.8 ps               worst -81.9 ps
=====================================  ============================  ============================  ============================

Setup, slew, clocks, flat setup, insertion, skew and the worst budget margin are better than top-r14e's and meet their targets. Hold at FF in sign-off and in flat timing, output hold in shift and the number of budget misses are worse than top-r14e's.

8 Not run, and still open
=========================

A whole timed ``make signoff`` was not run. The hold misses at the hub's slot registers and at ``scan_out[11]`` and the bank budgets stay open (README, open items; ``signoff/pending``). The next steps are hold delay cells beside the banks' response pins rather than in the hub, a tree aim for the hub's slot registers nearer the banks' mean arrival, which would also take most output-hold budget misses, and the scan and AHB outputs' hold with extracted wires rather than the global-routing estimate.
