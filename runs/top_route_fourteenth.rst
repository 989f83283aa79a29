=====================================================================
Fourteenth top run: four RTL mends and the PLL edge, both levels
=====================================================================

Four faults were found at the slice's ports and one in the PLL's timing views. Each was mended at its cause, the bank and the top were laid out again from synthesis on a new machine with an empty build folder, and both levels were signed off again. This record gives each fault, its cause and its mend, then the runs.

1 Faults and mends
==================

The following table gives each fault, what was seen at the ports, its cause and the mend, with the commit that made it.

=====================  ================================================  ================================================  =========
Fault                  Seen                                              Cause and mend                                    Commit
=====================  ================================================  ================================================  =========
Owner recall count     A release by an L2 that had acquired after an     The replay of an owner recall wrote C = 1, so     fe07a33
                       owner's release was taken as concurrent, and a    V - C no longer bounded the releaser's older
                       merged read returned that owner's older byte      dirty bytes. The replay writes C + 1 (15 stays
                                                                         15) when the releaser was an owner
Port 1 starved         Port 1 took no request for 2,800 cycles while     Lane 0 always took a bank's last credit. A turn   b55c100
                       port 0 asked one bank for more than it could      bit per bank passes at every contest for it
                       take, and a RELEASE of a flag was never
                       performed
Pull port at 0.8       pull_ready fell in 23 of 131 cycles during a      The pull credit loop is five cycles long and had  e52894a
                       burst of owner answers to one bank                four credits. Five credits
ECC reports lost       ECC_CORRECTED read 396 where 1,206 were due       One report of each kind a bank a cycle from a     c9521cb
                                                                         pending count of seven, against up to four
                                                                         words a lookup. 3-bit counts from each lookup,
                                                                         all eight banks added each cycle
PLL edge               The core clock mux saw a 0 ps edge (34.2 ps of    clk_out had no arc in the PLL's views. An arc     70e5400
                       AO22x2 delay at SS against 42.1 ps with 30 ps)    from ref_clk carries its 30 ps transition
=====================  ================================================  ================================================  =========

The other credit loops were checked against the rates that the documents give for them (request, response, reply and the port registers), by counting their registers and in a Verilator harness of the hubs and one bank. Only the pull loop fell short.

2 Bank: bank-r4
===============

bank-r4 is the bank built from synthesis at b1c0104 with ``make bank-views`` on an empty build folder (65 min at 8 threads). Its detailed route ended with no violation, and its final report read +19.7 ps setup at SS and +14.3 ps hold at FF. The bank's pins now include the two 3-bit ECC count buses, which the pin plan places with the error-injection group.

The first sign-off run, so-bank-13 (``-j 4 --record`` at b1c0104), read SIGNOFF FAIL with 27 checks passed. Its electrical check failed at FF only:

::

   fail slew/func/FF: 20 pins over; worst _18551_/A 0.3227 ns (at most 0.32), _29902_/A 0.3226 ns (at most 0.32)

All 20 pins lie on net2690, a BUFx10 that drives the merge buffer's beat-select input of 128 AND gates. The slew ECO still named net3707, the scan-enable branch of bank-r3, and on this netlist that name belongs to a one-load net, which the ECO buffered without complaint. The ECO now splits net2690 into eight groups, and stops with FLW-0967 when a named net has fewer loads than two groups; run on bank-r4's base with net3707 it stopped there with exit 2. The ECO's route of its 113 nets ended with no violation. ``--only electrical,slack`` then passed 13 of 13 and 36 of 36 items.

so-bank-14 (``-j 4 --record`` at 6d58f8e on the bank with that ECO, 26 min) read SIGNOFF PASS with 28 checks passed. Its figures are given in the following table, beside bank-r3's (slack from so-bank-12, coverage, mutants and drop from so-bank-11, utilization from release 1.0's layout check).

=============================  ===================  ===================
Figure                         so-bank-12, bank-r3  so-bank-14, bank-r4
=============================  ===================  ===================
Setup at SS                    +14.2 ps             +21.3 ps
Hold at FF                     +15.2 ps             +14.3 ps
Utilization                    55.4%                55.35%
Branch coverage                99.0%                99.5%
Mutants killed                 96.7%                96.7% (95.0% in control)
Static IR drop                 2.35 mV              2.38 mV
=============================  ===================  ===================

The bank's scan shift (``make scan-sim-bank``, 8 chains, 2,405 shift cycles) and the four-state reset run (``make xcheck``, 140 checks) passed on bank-r4 before its slew ECO, which changes no register or chain.

3 Top: top-r15 to detailed routing
==================================

top-r15 is the top's flow (``make -C flow/lenok_dir final picture``) at b1c0104 from synthesis on bank-r4's views, with the settings that built top-r14e. Its first pass reached global routing at +22.4 ps setup at SS and 0.0 ps hold at FF. Then the bank's slew ECO wrote the bank's views again, and the flow's make, which takes the bank's Liberty as an input of synthesis, ran the top again from synthesis on them; the second pass, on the bank of so-bank-14, is top-r15. The slack of each stage is given in the following table.

==================  ===============  ==============  ==============================
Stage               Setup at SS      Hold at FF      Note
==================  ===============  ==============  ==============================
Tree                -112.2 ps        -286.2 ps       before repair
Repair after tree   +21.9 ps         -44.6 ps        RSZ-0064 at a synchronizer's
                                                     first stage (cross-domain hold
                                                     of the flow's SDC)
Global routing      -121.3 ps        -0.7 ps         0 overflow in the route itself;
                                                     two gcells over by one after
                                                     the hold and AHB steps
Detailed routing    --               --              30,013 violations after
                                                     iteration 0, 0 after iteration 7
                                                     (43 min at 14 threads)
Extraction          -26.6 ps         -39.7 ps        AHB outputs with their 25 ps
                                                     margin (hold); 5 setup endpoints
==================  ===============  ==============  ==============================

The global-routing figure of -121.3 ps appeared in the flow's repair after global routing, which met 415 hold endpoints at the response hub's bank-1 port-1 slot; a timing run of the stage's database with placement parasitics read +28.5 ps, and one with the route guides read back +76.6 ps, so the path behind it was not found before detailed routing started. Global routing used 1,224,627 um of wire.

4 Top: timing ECO and finishing
===============================

The timing ECO with the flow's settings (setup margin 5 ps, hold margin 2 ps) read -26.6 ps setup at SS and -39.7 ps hold at FF on the extracted wires. The hold figure is the AHB outputs against the flow's 25 ps output margin (``ahb_hrdata[29]``), and the worst setup path runs from ``req1_valid`` over about 150 um of buffered wire to the enable of the request hub's lane-1 slot-1 clock gate. The repair changed 147 cells and routed 289 nets again, and its route left 48 violations after three iterations. The route ECO then freed 817 nets within 0.3 um of them and ended with 302 violations after eight iterations, 276 of them inside 20 um by 20 um at x 300 um, y 160 um, where the response hub's slots meet the column-1 and column-2 gated trunks (the two gcells over capacity after global routing lie beside it). That variant, top-r15t, finished with -27.6 ps setup at SS and -34.1 ps hold at FF, no better than the unrepaired wires. A second route ECO round on it with a 2 um window (2,751 nets) was started and stopped before its first iteration ended, so that sign-off could start.

The unrepaired variant, top-r15, is the top of record: its detailed route ended with no violation, and its final report reads as the extraction above. The flow's default is now ``ECO_TIMING_REPAIR = 0``.

5 Bench cases of the four faults
================================

Each fault has a test of the bench (one run, ``+test=recall_count,lane_turns,pull_rate,ecc_count``, since the design check allows at most twelve runs). Each was run on the RTL before its mend and after it, with the results in the following table.

==============  ==================================================================  ==========================================
Test            Before the mend (first failing lines)                               After the mend
==============  ==================================================================  ==========================================
recall_count    RELEASE src=2 seen=2 acknowledged without the recall that it        every message as expected, X = 2
                needs (REL_ACK version=4 owners=0014); L2 9 read X as 1,
                expected 2
lane_turns      second contest for bank 3 after the core reset won by port 0;       port 1's request answered in 22 cycles,
                port 1's ACQUIRE of bank 3 not answered within 64 cycles; port 1    longest port 1 stall 1 cycle, the flag's
                held req1_ready low for 1,398 cycles; the RELEASE of the flag on    RELEASE acknowledged in 17 cycles, 384
                port 1 not performed 3,000 cycles after it was taken                and 384 requests taken
pull_rate       pull_ready low in 23 of 119 cycles while an answer of bank 6        96 beats in 96 cycles
                waited
ecc_count       register 0x00C reads 0x1C6 (454), expected 0x4B6 (1,206), and the   ECC_CORRECTED and ECC_FATAL both 1,206
                same for ECC_FATAL
==============  ==================================================================  ==========================================

With the count rule in the reference model and the scoreboard, test=races (seeds 1 and 2) also fails on the RTL before the first mend. The scoreboard no longer applies port 0 first to requests of both ports for one set; it takes their order from the messages, and it fails lane_turns on the mended RTL when the old rule is put back. The rates and the acquire latency are unchanged: 2.0 requests, 1.0 pull beat and 1.0 reply beat a cycle, and 8 cycles (so-bank-14; the slice's design, bench, coverage and mutants checks at 111eedd).

6 Sign-off and own checks of top-r15
====================================

so-top-10 (``-j 8 --record`` at 392e67c, 51 min) read SIGNOFF FAIL with 26 checks passed. Its levels check passed against so-bank-14's report. The open checks are listed below:

::

   fail setup/func/SS: -0.015466 ns (at least 0), u_response_hub.g_bank[2].u_queue0.count[0]$_SDFFE_PP0N_/QN to u_response_hub.u_port0.u_output.out_data[77]$_DFF_P_/D; 5 of 31288 endpoints miss
   fail hold/func/FF: -0.007259 ns (at least 0), rsp1_ready to u_response_hub.u_port1.u_output.out_valid$_SDFF_PP0_/D; 13 of 31269 endpoints miss
   fail hold/shift/FF: -0.013713 ns (at least 0), rsp1_ready to u_response_hub.u_port1.u_output.out_valid$_SDFF_PP0_/D; 14 of 31277 endpoints miss
   fail output_hold/shift/FF: -0.00941 ns (at least 0), u_register_block.error_first$_SDFF_PN0_/QN to scan_out[11]; 1 of 584 endpoints miss
   fail slew/func/SS: 178 pins over; worst place15421/A 0.9866 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row lenok_dir:clocks: remove the row

The clocks check failed only on top-r14e's pending row, since port skew and clock slew are now met; with the row removed, ``--only clocks`` passed 13 of 13 items. The worst slew pin lies on net15420, a buffered net named in global routing's congestion report, whose route detours round the crowded corner of section 4.

The project's own checks on top-r15 gave the figures in the following table.

=====================  ========================================================================  ======
Check                  Figures                                                                   Result
=====================  ========================================================================  ======
Flat timing            func SS -52.9 ps setup (7, pull bus bit 141 into u_bank7 and u_bank0),     FAIL
                       func FF -10.9 ps hold (40), shift FF -14.1 ps hold (43); insertion 623.6
                       ps and skew 118.5 ps at SS (101.9 ps at FF); bank budgets 469, 165, 442
                       and 156 misses, worst -311.8 ps at u_bank7/in_pull_data[141]
Clock report           623.6 ps insertion, 129.1 ps skew at SS; 437.4 / 102.8 ps at FF; bank      FAIL
                       clock pins 330.9 to 338.8 ps at SS
Layout check           bank 4 of 4 (55.4%, 11.0% SLVT), top 9 of 9 (11.0% SLVT, 11.664 um)       pass
IR check               PLL pins 1.99 / 3.41 mV, bank and top 9.86 / 11.90 mV per rail            pass
Scan shift             12 of 12 top chains, 18,177 shift cycles                                  pass
=====================  ========================================================================  ======

Against top-r14e, the insertion rose by 28.6 ps: the PLL's edge adds about 8 ps to every arrival, and the latest top register is now a response hub slot entry of the crowded corner, ``u_response_hub.g_bank[1].u_queue1.g_slot[1].entry[52]``, while the earliest stays near 505 ps.

7 Not run, and still open
=========================

``make views`` and ``make handoff-check`` were not run on bank-r4 and top-r15, and no whole ``make signoff`` was timed. The bank's mutants check lists two survivors with no case yet (README, open items). The cause of the -121.3 ps at the end of global routing was not found. Next, the response hub's crowded corner: keep the hub's slot registers of banks 1 and 2 off the column-1 and column-2 gated trunks, or widen the spine there, and judge it at global routing before the timing ECO is tried again.
