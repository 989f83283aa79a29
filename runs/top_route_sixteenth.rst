=====================================================================
Sixteenth top run: the core clock at the response hub
=====================================================================

top-r16 met setup, slew, insertion and skew, but missed hold at FF at the response hub's slot registers that the banks' response outputs feed (-12.2 ps in sign-off, -17.9 ps in flat timing), output hold in shift at ``scan_out[11]`` (-11.2 ps), and the bank budgets at more ports than top-r14e (547 against 345 in func at SS). This record reads the cause from top-r16's databases, gives the trials at the tree stage that chose the mend, and top-r17, the top built with it from top-r15's placement database, with the RTL as it stands. The bank, bank-r4, is not rebuilt.

1 Causes read from top-r16
==========================

Each figure of the following table was read from top-r16's final database with its extracted parasitics, one corner a session, and from flat timing's reports.

=================================================  ==================================================================
Miss                                               Cause
=================================================  ==================================================================
Hold at FF, -12.2 ps at                            The slot registers were clocked 82 ps after bank 5's own
``u_bank5/out_rsp_msg[79]`` into its queue-0       registers at FF in flat timing (393.4 against 310.9 ps). At SS the
slot 0 (-17.9 ps flat)                             response hub's slot registers arrived at a mean of 557.6 ps and
                                                   the data hub's at 525.5 ps (late arrival). Column 1's one gated
                                                   trunk buffer stood at x 269 um between the
                                                   data hub's station gates and the response hub's, drove 30 loads
                                                   over 274.8 um of wire (174.9 um of M6, 64.5 um of M7) and reached
                                                   the response hub's queue-0 gates, 45 to 70 um away, after 34 to 43
                                                   ps of wire at FF; the columns at the spine's ends took 2 to 5 ps
                                                   for 15 to 30 um. Every one of those gates also had one delay
                                                   buffer ahead of it from the tree stage's estimate
Bank budgets, 547 misses in func at SS             188 are pull data input setup at the end banks and 194 output hold
                                                   of ``out_rsp_msg`` and ``out_rsp_valid``, 131 output hold of the
                                                   reply outputs; at FF 161 and 36 of the latter two. The budgets
                                                   count from the midpoint of the early and late clock arrival at
                                                   the banks' registers, 502.8 to 506.3 ps at SS, and the hubs that
                                                   capture those outputs were clocked 21 ps (data hub) and 53 ps
                                                   (response hub slots) after it, late arrival
Aim of the tree                                    The tree stage aims the top's registers at the banks' clock pins
                                                   plus the middle of the bank view's insertion range: 525.4 ps at
                                                   its estimate. The pins came out at 330.3 to 334.5 ps extracted, 5
                                                   ps before the estimate, and the top's registers' late arrival
                                                   averaged 533.6 ps, 29 ps after the budgets' midpoint
Output hold in shift at FF, -11.2 ps at            Global routing's repair left the AHB and scan outputs at +0.9 ps
``scan_out[11]``                                   with their 25 ps margin, that is +25.9 ps; sign-off read -11.2 ps,
                                                   37 ps less
Hold at FF of the hub registers, read at           After the flow's repair to 10 ps, global routing had these
global routing                                     endpoints above its 5 ps margin; sign-off read -12.2 ps, 17 ps or
                                                   more below the stage's figure
=================================================  ==================================================================

2 Trials at the tree stage
==========================

Each trial ran the tree stage (``do-4_1_cts``, 4 minutes at 6 threads) on top-r15's placement database with the working tree of its time. The spread is the stage's own report of the top's 13,445 registers at SS after its delay chains (top-r16: 513.9 to 573.3 ps, mean 533.3 ps).

=========  ====================================================  ==================================================  ==========================
Trial      Change                                                Read                                                Outcome
=========  ====================================================  ==================================================  ==========================
top-a1     aim 20 ps earlier                                     ten response hub gates 47.6 to 59.1 ps late took    stopped in global routing
                                                                 early taps, all from ``core_trunk_east_3``: its
                                                                 load 51 fF, its stage 49.9 ps instead of about 25,
                                                                 the trunk's west half later by that; -168.3 ps of
                                                                 hold at SS after the stage's repair
top-a2     aim 20 ps earlier, late-gate threshold 75 ps          495.5 to 569.6 ps, mean 523.7 ps                    not routed: the earliest
                                                                                                                     registers move, the latest
                                                                                                                     do not
top-a3     aim 30 ps earlier, late-gate threshold 75 ps          485.1 to 569.6 ps, mean 520.7 ps                    not routed, as top-a2
top-a4     response hub gates on gated buffers of their own,     515.0 to 574.9 ps, mean 529.2 ps; the data hub's    not routed
           aim as before, threshold 75 ps                        station-0 output gate took no early tap and its
                                                                 registers were the latest
top-a5     as top-a4 with the aim 10 ps earlier                  503.8 to 576.4 ps, mean 522.6 ps, the same gate     not routed
                                                                 latest
top-r17    as top-a5, threshold 40 ps again, at most two early   502.7 to 555.5 ps, mean 522.4 ps; one early tap     chosen
           taps a trunk node                                     (the station-0 output gate, from
                                                                 ``core_trunk_west_half_2``)
=========  ====================================================  ==================================================  ==========================

3 Flow changes
==============

The following changes went into the top's flow at 3cd58c2.

===========================================  ==============================================================
Change                                       Where
===========================================  ==============================================================
The response hub's clock gates hang on a     ``cts_trunk.tcl`` (``CTS_GATED_SPLIT_PATTERNS``
gated trunk buffer of their own in each      ``u_response_hub.*``); the buffers are
region, at their centre                      ``core_trunk_column1_split_gated`` and ``_column2_``
The aim is 10 ps earlier than the banks'     ``cts_trunk_finish.tcl`` (``CTS_AIM_OFFSET_PS`` -10)
pins plus the view's middle
No trunk node feeds more than two early      ``cts_trunk_finish.tcl`` (``CTS_EARLY_TAPS_PER_NODE`` 2)
taps
Endpoints that a bank output drives          ``route_hold.tcl`` (``GRT_BANK_HOLD_MARGIN`` 25),
straight get delay cells to a 25 ps hold     ``insert_hold_delay_cells`` in ``eco_procs.tcl``
margin after global routing
The AHB and scan outputs' margin is 40 ps    ``GRT_AHB_HOLD_MARGIN`` in ``flow/lenok_dir/config.mk``
The stage's log gives the top registers'     ``route_hold.tcl`` (FLW-0972)
clock by top instance
===========================================  ==============================================================

4 top-r17
=========

top-r17 is the top's flow at 3cd58c2 from top-r15's placement database, on bank-r4's views. The flow's stages up to placement are unchanged since top-r15, which made that database; a rebuild of top-r17 from synthesis was not run. The following table gives each stage.

==================  ===============  ==============  ==============================================
Stage               Setup at SS      Hold at FF      Note
==================  ===============  ==============  ==============================================
Tree                --               --              the top's registers 502.7 to 555.5 ps at SS at
                                                     the stage's estimate (aim 515.4 ps); 69 delay
                                                     buffers for groups and 714 for leaves
Repair after tree   -2.3 ps          -55.0 ps        top-r16: +21.9 and -44.6 ps
Global routing      +26.1 ps         -0.3 ps         3 extra iterations, 0 overflow, 1,189,438 um;
                                                     207 hold buffers in the repair (200
                                                     endpoints), 87 delay cells before 88 endpoints
                                                     that bank outputs drive, 172 hold buffers for
                                                     the AHB and scan outputs' 40 ps margin (the
                                                     hold figure is with it in); top registers'
                                                     clock 521.5 to 582.1 ps at the estimate, none
                                                     over 595 ps (top-r16: 537.5 to 602.2 ps),
                                                     the data hub's mean 547.8 ps and the response
                                                     hub's 550.2 ps
Detailed routing    --               --              27,387 violations after iteration 0, 0 after
                                                     iteration 8 (52 min at 14 threads);
                                                     1,097,723 um
Extraction          -6.6 ps          -38.6 ps        FF hold on the stage SDC, with the 40 ps output
                                                     margin in; 3 pins over the 320 ps slew limit at
                                                     SS (``req0_data[19]`` and ``[27]`` at their
                                                     input buffers, 351 and 345 ps; the
                                                     ``rsp0_data[53]`` output buffer, 338 ps)
==================  ===============  ==============  ==============================================

Timed on the extracted wires with the functional and shift SDCs, one corner a session, top-r17 before its timing ECO read hold at FF of -10.2 ps in func (``req0_data[39]`` into the request hub's lane-0 slot registers; bank 5's response outputs into its queue-0 slots at -3.2 ps) and -0.5 ps in shift, and the one setup miss at SS (-6.6 ps) on the path from bank 7's ``out_rsp_valid`` into the response hub's port-1 output register ``out_data[80]``, whose last cell is an HB4xp67 from global routing's hold repair, 122 ps at SS. Flat timing of that database (``make flat``) read -10.9 ps of setup at SS (1 endpoint), -8.3 ps of hold at FF (20 endpoints in func and in shift), insertion 573.2 ps and skew 85.3 ps at SS (66.5 ps at FF), and 226, 91, 225 and 83 bank budget misses (func SS, func FF, shift SS, shift FF), worst -92.2 ps at ``u_bank7/out_rsp_valid`` output setup. The clock report read 573.2 ps insertion and 85.3 ps skew at SS and passed.

5 Timing ECO
============

Each trial below is the timing ECO on top-r17's routed database (``ECO_TIMING_REPAIR=1``, route at 6 threads), with the AHB and scan outputs held to 10 ps on the extracted wires (``eco_output_margin.tcl``) rather than to global routing's 40 ps margin.

==========  ==================================================  ==================================================  ==================
Trial       Settings                                            Read                                                Outcome
==========  ==================================================  ==================================================  ==================
top-r17e    hold margin 4 ps, slew repair on the extracted      repair_design 5 buffers on 8 nets (hold then        stopped
            wires (``ECO_REPAIR_DESIGN=1``)                     -40.3 ps), 51 hold buffers, 58 cells and 112
                                                                nets; after its route -19.6 ps setup at SS: an
                                                                HB4xp67 at the ``rsp1_ready`` port for the
                                                                port-1 ``out_valid`` register (2.0 ps before),
                                                                144 ps on the ``retry_event`` path; route ECO
                                                                77 violations after iteration 7
top-r17e2   hold margin 2 ps                                    31 hold buffers, 33 cells and 65 nets; after its    stopped
                                                                route -12.1 ps setup at SS at ``out_data[80]``,
                                                                the resizer's own setup repair there 5.5 ps worse
                                                                once routed; route ECO 72 violations after
                                                                iteration 6
top-r17e3   top-r17e2 with smaller hold cells on the paths      the HB4xp67 on the ``out_data[80]`` path to         kept
            that miss setup first (``eco_hold_cells.tcl``)      HB1xp67 (hold after it 9.4 ps, 41.1 before),
                                                                setup +10.1 ps; 31 hold buffers for 40
                                                                endpoints, 32 cells and 64 nets; its route 109,
                                                                14, 12 and 1 violations, the route ECO (29
                                                                nets) 274, 31, 15, 2, 2 and 0
==========  ==================================================  ==================================================  ==================

top-r17e3's final report read +10.2 ps of setup and +11.9 ps of hold at SS, and -27.9 ps of hold at FF on the stage SDC, whose AHB and scan outputs keep global routing's 40 ps margin. a793315 makes its settings the flow's defaults (``ECO_TIMING_REPAIR = 1``, ``ECO_CLOCK_TCL = eco_hold_cells.tcl``). The three slew pins were left as they are: the slew repair of top-r17e put buffers on those input nets and made their hold paths 40 ps faster.

6 Sign-off and own checks
=========================

so-bank-16 (``-j 4 --record`` at 3cd58c2, on bank-r4 with its slew ECO, the bank of so-bank-15) read SIGNOFF PASS with 28 checks passed, with the same figures as so-bank-15: +21.3 ps setup at SS, +14.3 ps hold at FF, 2.38 mV of drop, coverage 100% and 99.5%, the same two mutant survivors.

so-top-12 (``-j 8 --record`` at a793315, 53 min) on top-r17e3 read SIGNOFF FAIL with 27 checks passed. Its levels check passed against so-bank-16's report. The checks that did not pass are listed below:

::

   fail pending/*: nothing fails under the pending row lenok_dir:slack: remove the row
   fail slew/func/SS: 4 pins over; worst input390/A 0.3515 ns (at most 0.32), input399/A 0.3452 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst input390/A 0.3241 ns (at most 0.32)
   fail slew/shift/SS: 4 pins over; worst input390/A 0.3515 ns (at most 0.32), input399/A 0.3452 ns (at most 0.32)
   fail slew/shift/TT: 1 pins over; worst input390/A 0.3241 ns (at most 0.32)

Slack failed only on top-r16's pending row: setup was met at +10.2 ps (SS) and hold at +2.2 ps (FF), in func and in shift, output hold included. With the row removed and an electrical row added, ``--only slack,electrical`` (``--out build/so_top_12_slack``) passed slack with 36 of 36 items and left electrical open on its row. Clocks passed (port skew 36.7 ps at SS, clock slew 45.0 ps at TT). The four slew pins are the input buffers of ``req0_data[19]`` and ``req0_data[27]`` at the end of their port nets (0.3515 and 0.3452 ns), the repeater ``place16586`` (0.3399 ns) and the ``rsp0_data[53]`` output buffer (0.3379 ns); top-r16's worst slew was 0.3173 ns, with the same placement.

The rates and the acquire latency hold as before: 2.0 requests, 1.0 pull beat and 1.0 reply beat a cycle, and 8 cycles (so-top-12, test=workload and test=latency).

The project's own checks on top-r17e3 gave the figures of the following table.

=====================  ========================================================================  ======
Check                  Figures                                                                   Result
=====================  ========================================================================  ======
Flat timing            func SS +5.9 ps setup; func FF -2.7 ps hold (8), shift FF -2.7 ps hold    FAIL
                       (8), banks 5's and 2's response outputs into their queue-0 slots;
                       insertion 573.3 ps and skew 85.4 ps at SS (397.2 and 66.6 ps at FF);
                       bank budgets 223, 87, 221 and 80 misses, worst -75.3 ps at
                       u_bank7/out_rsp_valid (output setup, func SS)
Clock report           573.3 ps insertion, 85.4 ps skew at SS (bank registers from the bank      pass
                       view's range); 397.2 / 66.6 ps at FF
Layout check           bank 4 of 4 (55.4%, 11.0% SLVT), top 9 of 9 (11.3% SLVT, 11.664 um)       pass
IR check               PLL pins 1.99 / 3.41 mV, bank and top 9.86 / 11.90 mV per rail            pass
Scan shift             12 of 12 top chains, 18,177 shift cycles                                  pass
Hand-off views         ``make views`` wrote both sets; ``make handoff-check`` read setup +10.24  pass
                       ps at SS and hold -27.87 ps at FF on the final report's SDC (+2.25 ps
                       with the functional SDC), each within 0.1 ps of its reference
=====================  ========================================================================  ======

7 Against top-r14e and top-r16
==============================

The following table gives each figure for top-r14e (so-top-9 and flat timing before the four RTL mends), top-r16 (so-top-11 and ``make flat`` at 2082563) and top-r17e3 (so-top-12 and ``make flat`` at a793315). For insertion, top-r14e's figure had no PLL edge; the edge adds about 8 ps at SS.

=====================================  ============================  ============================  ============================
Figure                                 top-r14e                      top-r16                       top-r17e3
=====================================  ============================  ============================  ============================
Sign-off setup at SS (func)            -4.5 ps, 1 endpoint           +15.0 ps                      +10.2 ps
Sign-off hold at FF, func and shift    met                           -12.2 ps (18), -12.2 ps (18)  met, +2.2 ps
Sign-off output hold in shift at FF    met                           -11.2 ps (11)                 met
Slew pins over 0.32 ns                 60 at SS, worst 0.4925 ns     none, worst 0.3173 ns         4 at SS, worst 0.3515 ns
Clock slew and port skew               clock slew 62.4 ps at TT      met                           met (45.0 ps, 36.7 ps)
Flat timing, func SS setup             -12.9 ps, 1 endpoint          +10.7 ps                      +5.9 ps
Flat timing, FF hold                   -3.7 ps, 16 endpoints         -17.9 ps (56), -17.9 ps (76)  -2.7 ps (8), -2.7 ps (8)
Core clock insertion at SS             595.0 ps                      594.7 ps                      573.3 ps
Core clock skew, both levels           100.2 / 96.2 ps (SS / FF)     94.7 / 75.1 ps                85.4 / 66.6 ps
Bank budgets missed (func SS, func     345, 127, 335, 117;           547, 197, 473, 180;           223, 87, 221, 80;
FF, shift SS, shift FF)                worst -116.2 ps               worst -81.9 ps                worst -75.3 ps
=====================================  ============================  ============================  ============================

No figure of top-r17e3 is worse than top-r14e's: sign-off hold and output hold are met on both, and every other figure is better. Against top-r16, sign-off setup (+10.2 against +15.0 ps) and flat setup (+5.9 against +10.7 ps) are lower but met, and the slew limit is missed at 4 pins against none; every other figure is better.

8 Not run, and still open
=========================

A whole timed ``make signoff`` was not run, and top-r17 was not rebuilt from synthesis: it rests on top-r15's placement database, which the flow's stages up to placement, unchanged since, made. Still open: the four slew pins (the next step is a buffer beside the ports of ``req0_data[19]`` and ``[27]`` and the ``rsp0_data[53]`` output, with their hold judged after it, rather than the resizer's slew repair on the whole design); flat hold at FF at the hub's slots behind banks 5 and 2 (2.7 ps, a larger ECO margin on the paths from the bank outputs); the bank budgets, most of them pull data input setup at the end banks; the global-routing estimate, which read the paths from the bank outputs 28 ps and the port-1 output path 33 ps kinder than extraction; and the bank's two mutant survivors.
