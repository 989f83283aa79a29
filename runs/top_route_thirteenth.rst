=====================================================================
Thirteenth top run: the top's cells kept in the spine
=====================================================================

Release 1.0's top (top-r12, ``release_1_0.rst``) read SIGNOFF FAIL on three checks: clocks (port skew 104.6 ps at the request hub's lane-1 slot-0 entries, clock slew 80.2 ps at the north port gate's reset synchronizer), electrical (68 pins over the 0.32 ns slew limit at SS) and slack (-3.2 ps setup at SS, -6.2 ps hold at FF, -12.9 ps AHB output hold in shift mode at FF). This record reads the cause of each from top-r12's databases, gives the flow changes that follow, the trials at the tree stage and global routing that chose them, and top-r14, the run built with them.

1 Causes read from top-r12
==========================

Each class was read from top-r12's placed and routed databases and sign-off reports (so-top-7); the following table gives the cause found.

==============================================  ==============================================================
Miss                                            Cause
==============================================  ==============================================================
Port skew and insertion at the request hub's    The global placer pulled the slot registers towards the north
lane-1 slot entries                             ports: each lane-1 slot's 64 registers spanned x 303 to 446 um
                                                and y 185 to 314 um, up the channel between banks 2 and 3 and
                                                along the north margin above bank 2, while the architecture
                                                routes the north ports over the banks on M7 to the hub in the
                                                spine. 294 top registers and about 900 other cells lay outside
                                                the spine in top-r12's placement
Clock slew at the north port gate's reset       place_gates.tcl put the synchronizer in the middle of the north
synchronizer                                    ports, at the north edge (y 317 um), 93 um from its leaf buffer
                                                in the spine
68 slew pins at SS                              Eight long buffered nets of the response hub (six to 48 loads,
                                                up to 157 um); the repair after global routing kept the flow's
                                                10% slew margin, and the hub's long spine nets extract up to
                                                1.37 times the estimate's sink slew (twelfth top run record,
                                                section 1)
Hold at FF on the response hub's slot entries   The hub's setup margin in the flow's SDC is a clock pin
                                                uncertainty, which replaces the clock's uncertainty for hold as
                                                well: the repair before routing timed those pins' hold with no
                                                uncertainty, so its 10 ps margin was about 0 ps of sign-off's
AHB output hold in shift mode at FF             The global-routing estimate read these paths 42 to 48 ps kinder
                                                than extraction: the fabric_clk port net 23.4 fF estimated
                                                against 9.7 fF extracted, and the delay cells' nets about twice
                                                their extracted load. The flow's requirement equals sign-off's
                                                to 0.4 ps
==============================================  ==============================================================

The hold figures come from a comparison of top-r12's database after global routing, timed on the estimate, with its extracted database at FF, endpoint by endpoint; the comparison's own reproduction of the flow's estimate was within about 5 ps.

2 Flow changes
==============

The changes of the following table went into the top's flow (af90d78, 0f82389).

===========================================  ==============================================================
Change                                       Where
===========================================  ==============================================================
After global placement, every top cell       ``place_spine.tcl`` (``PLACE_SPINE_BAND_UM`` 12), from
north or south of the spine moves into a     ``place_global.tcl``
12 um band of it, keeping its x and order
Each request hub slot's registers drawn      ``place_spine.tcl`` (``PLACE_SPINE_COMPACT``,
into a box of at most 30 by 12 um at their   ``PLACE_SPINE_COMPACT_UM`` 30)
centre, their clock gate at its middle
The north port gate's synchronizer in the    ``place_gates.tcl``
spine below the middle of its ports
The flow's repair after global routing       ``GRT_SLEW_MARGIN`` 30, set for the stage in
with a 30% slew and load margin              ``route_setup.tcl``
The AHB outputs' hold repaired once more     ``route_hold.tcl`` (``GRT_AHB_HOLD_MARGIN`` 25)
after global routing with a 25 ps margin
===========================================  ==============================================================

``place_spine.tcl`` stops with FLW-0962 where a pattern of ``PLACE_SPINE_COMPACT`` matches no register group; it was seen to do so with ``u_request_hub.u_lane9.g_slot*``.

3 Trials at the tree stage and global routing
=============================================

Each trial ran from release 1.0's floorplan (the same synthesis and floorplan, which global placement repeats exactly) on bank-r3's views, on six threads. The following table gives the top registers' arrival at the tree stage's estimate and the slack after the repair that follows the tree.

========  ============================================  ====================  ========================  ==================
Trial     Change                                        Top registers at SS   Setup SS / hold FF        Outcome
                                                        (tree estimate)       after the tree's repair
========  ============================================  ====================  ========================  ==================
top-r12   release 1.0's placement (top-r13t record)     508.2 to 607.6 ps     +24.3 / -- ps             --
top-s1    spine band and slot boxes                     507.4 to 552.6 ps     +18.4 / +8.7 ps           stopped in
                                                                                                        global routing
                                                                                                        with top-s2
top-s2    spine band alone                              509.5 to 591.2 ps     -150.3 / -13.6 ps         stopped
top-s3    top-s1, hub pins' hold uncertainty 10 ps and  507.4 to 552.6 ps     +18.4 / -65.8 ps          stopped
          a 50 ps AHB hold margin in the flow's SDC
top-s4    as top-s3 with a 25 ps AHB margin             507.4 to 552.6 ps     +18.4 / -31.5 ps          stopped
top-s5    top-s1, hub pins' hold uncertainty 10 ps      507.4 to 552.6 ps     +18.4 / -31.5 ps          stopped
top-s6    top-s1, the AHB margin after global routing   507.4 to 552.6 ps     +18.4 / +8.7 ps           routed as top-r14
========  ============================================  ====================  ========================  ==================

The slot boxes decide the clock: with the spine band alone the lane-1 slots' trees still reach 591.2 ps. In top-s3 to top-s5 the repair after the tree stopped with RSZ-0064 ("unable to repair all hold checks within margin") after 39 to 42 hold buffers, against 2,731 in top-s1, and left the core status block's synchronizer first stages at -33.6 ps and the AHB outputs at -20.6 ps (top-s4, read again with the repair repeated on its database). Restating the hold uncertainty on the hub's pins therefore stays out of the flow's SDC, and the AHB outputs take their margin in a repair of their own after global routing.

top-s6's global routing read no overflow and 1,205,445 um of wire; setup +23.5 ps at SS with the hub's margin in, hold +0.1 ps at FF. Its AHB step read +11.5 ps before the margin, -13.5 ps with it, and +0.2 ps with it after its repair (39 hold buffers). The stage's SDC kept the margin's -25 ps minimum, since ``set_output_delay -add_delay`` against the same clock and reference keeps the lower minimum; 0f82389 takes it out with ``unset_output_delay`` first, which was seen to give the SDC's 0 again on top-s6's database. top-r14's own stage SDC, which the route ECO and the final report read, still carries it.

4 top-r14
=========

top-r14 is top-s6 carried on: the flow of af90d78 from global placement, on release 1.0's synthesis and floorplan and bank-r3's views, detailed routing on 14 threads, the route ECO and the timing ECO stage without repair (``ECO_TIMING_REPAIR = 0``, as for top-r12). Its figures are given in the following table, with top-r12's.

================================  ================================  ================================
Stage                             top-r14                           top-r12 (release 1.0)
================================  ================================  ================================
Top registers, tree estimate      507.4 to 552.6 ps                 508.2 to 607.6 ps
Global route, setup at SS         +23.5 ps (hub margin in)          +22.9 ps
Global route, hold at SS / FF     +21.8 / +0.1 ps                   +13.7 / +0.1 ps
Overflow, wire length             0, 1,205,445 um                   0, 1,197,678 um
Detailed route                    25,547 after iteration 0,         4 after iteration 8
                                  0 after iteration 8 (47 min)
Route ECO                         not needed (0)                    0
Extracted, setup at SS            +6.5 ps                           -3.2 ps
Extracted, hold at SS / FF        +14.2 / -47.3 ps (stage SDC)      +8.8 / -16.9 ps
================================  ================================  ================================

The extracted FF hold of the stage's SDC carries the AHB outputs' -25 ps margin (section 3). Read with the functional SDC that sign-off uses, the worst FF hold is -6.4 ps at ``u_response_hub.u_port1.u_output.skid_data[82]`` with 17 endpoints under 0: 15 of the response hub's port-1 output skid registers and the lane-1 request slots' ``entry[14]`` (-1.9 and -1.3 ps). On the worst, the launching slot register's clock arrives at 311.6 ps and the skid register's at 394.6 ps, and the hub pins' hold was repaired without its uncertainty (section 1).

Flat timing (``make flat`` with bank-r3's routed netlist and SPEF) and the clock report on top-r14 gave the figures of the following table, with top-r12's from release 1.0.

==========================================  ==========================  ==========================
Figure                                      top-r14                     top-r12 (release 1.0)
==========================================  ==========================  ==========================
Insertion at SS                             595.4 ps                    635.9 ps
Skew at SS / FF, flat                       100.4 / 96.6 ps             144.7 / 136.4 ps
Skew at SS, clock report                    104.9 ps                    not read
Top registers at SS                         495.0 to 595.4 ps           491.2 to 635.9 ps
Latest top register                         a response hub slot entry   the request hub's lane-1
                                            (g_bank[6], queue 0)        slot-0 entries
Bank sinks at SS, SRAM pins included        505.4 to 565.2 ps           503.0 to 563.2 ps
func SS setup                               -13.7 ps (1 endpoint)       -8.6 ps (8)
func FF hold                                -15.2 ps (59)               -11.6 ps (56)
shift FF hold                               -42.0 ps (89)               -28.6 ps (72)
Bank budget misses, func SS / FF            353 / 133                   364 / 210
Bank budget misses, shift SS / FF           338 / 122                   293 / 135
==========================================  ==========================  ==========================

The slot boxes took 40.5 ps off the insertion and 44.3 ps off the skew at SS; both now miss by 0.4 ps. The worst shift hold is the AHB outputs again (``ahb_hrdata[29]``): the 25 ps margin after global routing was short of the estimate's gap.

The other own checks passed on top-r14: the layout check (the bank's four targets as before; the top's nine, 11.4% SLVT), the IR check (PLL pins 1.99 mV VDD and 3.41 mV VSS, bank and top 9.84 / 11.87 mV, as on top-r12) and the scan shift of all 12 top chains (18,109 shift cycles).

Sign-off run so-top-8 (``-j 8 --record`` in the repository at 0f82389 with top-r14's build folder, 62 min) read SIGNOFF FAIL with 25 checks passed: drc, routing, lvs, ir and the rest passed; slack, clocks and electrical are open, and levels failed. The following table gives the open checks against so-top-7's on top-r12.

==========================================  ==================================  ==================================
Check                                       so-top-8 on top-r14                 so-top-7 on top-r12
==========================================  ==================================  ==================================
Setup at SS                                 -4.3 ps, 1 endpoint                 -3.2 ps, 4 endpoints
                                            (``pull_valid`` into
                                            ``u_data_hub.pull_event``)
Hold at FF, func and shift                  -10.1 ps, 29 endpoints (bank        -6.2 ps, 15 and 16
                                            outputs into hub slot entries)
Output hold in shift at FF (AHB)            -28.1 ps, 25 endpoints              -12.9 ps, 9
Port skew                                   pass                                104.6 ps against 55.6 ps
Clock slew at TT                            61.7 ps, 1 pin                      80.2 ps, 5 pins
Slew at SS                                  49 pins, worst 0.4925 ns            68 pins, worst 0.367 ns
==========================================  ==================================  ==================================

The levels check failed with "dir_bank: no run of its own has judged this GDS": the top was signed off against the bank report of release 1.0's run, whose bank GDS was built in another folder and differs from this machine's bank-r3 GDS in its header. The bank's own run so-bank-12 on this GDS followed (section 6). The worst slew pins are the inputs of two buffers on ``u_bank2``'s response outputs, whose nets run 125 to 147 um to two loads with no buffer at the bank pin; the repair after global routing with its 30% margin did not buffer them.

5 top-r14e: the timing ECO on top-r14
=====================================

top-r14e ran the timing ECO on top-r14's routed database (variant ``eco_t``): repair on the extracted wires with 5 ps of setup and 2 ps of hold margin, the changed nets routed among held nets, and the route ECO on what that left, both on six threads. Its steps are given in the following table.

==========================================  ==============================================================
Step                                        Result
==========================================  ==============================================================
Extracted, before the repair                setup +6.5 ps at SS, hold +14.2 ps at SS and -47.3 ps at FF
                                            (stage SDC, the AHB margin in)
Repair                                      91 endpoints under the hold margin, 146 hold buffers; 196
                                            cells new, moved or resized; setup +6.5 ps, hold +1.7 ps
Route of 390 nets among 47,952 held         18 violations after iteration 3
Route ECO, round 1 (358 nets, 0.3 um)       2,672, 601, 395, 75 ... 30 violations, 0 after iteration 8
Final report                                setup +6.6 ps at SS, hold +14.1 ps at SS and +2.1 ps at FF
==========================================  ==============================================================

This is the first timing ECO on a routed top whose route ended with no violation; the four before it (top-r10c's reroute, eco_passes.sh on top-r10c, eco_t and eco_u on top-r11) repaired 242 to 506 cells in a crowded spine. 8ba35f2 makes its settings the flow's defaults (``ECO_TIMING_REPAIR = 1``, ``ECO_HOLD_MARGIN = 2``, ``ECO_ROUTE_CORES = 6``).

Flat timing of top-r14e gave the figures of the following table.

==========================================  ==============================  ==============================
Figure                                      top-r14e                        top-r14
==========================================  ==============================  ==============================
Insertion at SS                             595.0 ps (over by less          595.4 ps
                                            than 0.1 ps)
Skew at SS / FF                             100.2 / 96.2 ps                 100.4 / 96.6 ps
func SS setup                               -12.9 ps (1, ``pull_valid``)    -13.7 ps (1)
func FF hold                                -3.7 ps (16)                    -15.2 ps (59)
shift FF hold                               -3.7 ps (16)                    -42.0 ps (89)
Bank budget misses, func SS / FF            345 / 127                       353 / 133
Bank budget misses, shift SS / FF           335 / 117                       338 / 122
==========================================  ==============================  ==============================

The other own checks passed on top-r14e: the layout check (the bank's four targets, the top's nine, 11.4% SLVT), the IR check (PLL pins 1.99 mV VDD and 3.41 mV VSS, bank and top 9.84 / 11.87 mV with so-bank-12's bank figures) and the scan shift of all 12 top chains. The clock report read 595.0 ps insertion and 104.7 ps skew at SS (miss) and 415.3 / 96.2 ps at FF (pass).

6 Sign-off of top-r14e and of the bank
======================================

so-bank-12 (``-j 4 --record`` at 4adfda0 on this machine's bank-r3, 23 min) read SIGNOFF PASS with 28 checks passed; it was run because so-top-8's levels check would not take release 1.0's bank report for this GDS. With its report in place, ``signoff run --only levels`` passed for top-r14 and for top-r14e.

so-top-9 (``-j 6 --record`` in a checkout of 8ba35f2 whose build folder links top-r14e's results as the top's final ones and this machine's bank-r3, 62 min) read SIGNOFF FAIL with 24 checks passed. Its levels check failed as so-top-8's did, since the run read the bank's report before so-bank-12's was copied in; lock read not applicable in that checkout, which has no lock beside it. The open checks are given in the following table.

==========================================  ==================================  ==================================
Check                                       so-top-9 on top-r14e                so-top-8 on top-r14
==========================================  ==================================  ==================================
Setup at SS                                 -4.5 ps, 1 endpoint                 -4.3 ps, 1 endpoint
                                            (``pull_valid`` into
                                            ``u_data_hub.pull_event``)
Hold at SS and FF, func and shift           pass                                -10.1 ps, 29 endpoints
Output hold in shift at FF (AHB)            pass                                -28.1 ps, 25 endpoints
Port skew                                   pass                                pass
Clock slew at TT                            62.4 ps, 2 pins                     61.7 ps, 1 pin
Slew at SS                                  60 pins, worst 0.4925 ns            49 pins, worst 0.4925 ns
==========================================  ==================================  ==================================

The timing ECO closed every hold check of sign-off, the AHB outputs with the margin that it kept; sign-off read 11 more slew pins on top-r14e than on top-r14, which were not examined. Its logs are ``so_top_8.log``, ``so_top_9.log`` and ``so_bank_12.log``, and so-top-9's and so-bank-12's figures are in ``signoff.csv``.

7 Open, and the next fixes
==========================

The misses left on top-r14e, each with the cause read and the fix that follows from it, none of them run yet:

* Setup at SS on ``pull_valid`` into ``u_data_hub.pull_event`` (-4.5 ps in sign-off, -12.9 ps in flat timing): the flow's final report read this input path above its 5 ps ECO margin, so sign-off's view of the port differs from the flow's by about 11 ps. In so-top-9 the register is clocked from column 0's tap at the spine's west end, while ``pull_valid`` enters at the east edge: the port's input buffer, an AND3x4 and three BUFx3 repeaters take 404 ps against the port's 550 ps budget. Placing ``pull_event`` towards its port, or moving the ECO's setup margin to the measured gap, follows from this; neither was run.
* Slew on nets that bank outputs drive straight over 125 to 147 um (bank 2's response outputs, worst 0.4925 ns): a buffer beside each bank output pin whose net runs further than a set length, placed after global placement.
* Clock slew of 62.4 ps at TT on two response hub slot registers against 60 ps: one leaf of ``u_response_hub.g_bank[0].u_queue1.g_slot[0]``; not yet read.
* Insertion 595.0 ps and skew 100.2 ps at SS: the latest register is now a response hub slot entry (``g_bank[6]``, queue 0, slot 1) and the earliest ``u_core_status.inject_bit_b[4]`` at 494.8 ps. Drawing the response hub's 32 slots together as well (trial top-s7: ``PLACE_SPINE_COMPACT`` with ``u_response_hub.g_bank*.u_queue?.g_slot*``, each slot's 96 registers from about 130 by 20 um into 30 by 12 um) gave no gain at the tree stage's estimate: the top's registers 509.4 to 559.7 ps against top-s1's 507.4 to 552.6 ps; it was stopped there. Lifting the earliest top registers by a few ps with the tree stage's leaf delay remains, not run.
* Hold at FF on the response hub's slot entries (-3.7 ps in flat timing on top-r14e, -10.1 ps in sign-off on top-r14 before its ECO): the hub's hold uncertainty is missing from the repairs before routing (section 1); taking the hub's setup margin out before ``route_hold.tcl``'s delay cells, rather than after them, gives those cells the true figure.
* The bank budgets (345 misses in func at SS on top-r14e), as listed for release 1.0.
