=====================================================================
Release 1.0 run record
=====================================================================

Release 1.0 is commit a4853da. It was built and judged by one ``make signoff RELEASE=1`` in a clean clone of that commit, with ``build/`` empty (a link to an empty folder), on this machine's 15 cores: both levels to GDS, both sign-off runs as release runs (``signoff run --release``), the hand-off views and every own check. **Release 1.0 is not signed off**: the bank reads SIGNOFF PASS as a release run, and the top reads SIGNOFF FAIL. The excerpts of its reports are in ``runs/release_1_0/`` (written by ``scripts/release_excerpts.py``), and the sign-off logs in ``so_bank_11.log`` and ``so_top_7.log``.

1 Steps and time
================

Each step of the run is listed in the following table with its verdict and its minutes. The bank's sign-off, scan simulation and four-state run ran beside the top's flow, and the hand-off views and the own checks beside the top's sign-off.

==============================  ========  =======  ==================================================
Step                            Verdict   Minutes  Note
==============================  ========  =======  ==================================================
Bank to GDS and views           pass      62       bank-r3 again, see section 2
Top to GDS                      pass      114      top-r12, see section 3
Bank sign-off (release)         pass      22       SIGNOFF PASS, 28 checks passed, 6 not applicable
Bank scan shift                 pass      0        8 chains
Four-state reset run            pass      0
Top sign-off (release)          fail      50       SIGNOFF FAIL, 26 passed; slack, clocks, electrical
Hand-off views                  pass      7
Hand-off set read back          pass      2        agrees with the final report within 0.1 ps
Top scan shift                  pass      3        12 chains, 18,109 shift cycles
Flat timing                     open      6        listed in ``signoff/pending``
Layout targets                  pass      0        bank 4 of 4, top 9 of 9
Static IR                       pass      7
Whole run                       fail      228      3 h 48 min
==============================  ========  =======  ==================================================

The run took 228 minutes against the five hours that a session can afford. Its top flow and sign-off shared the machine with four-thread trials on other databases (the twelfth top run record, sections 11 and 12), so the figure is an upper bound for the machine alone.

2 Bank
======

The bank that the release built is bank-r3 again: its final netlist has the same checksum as bank-r3's, and its final report reads the same +15.1 ps setup at SS and +15.2 ps hold at FF (third bank run record). Its release run read SIGNOFF PASS with every check that applies passed, among them bench, coverage (100% lines, 99.0% branches), mutants (96.7%, control 100%), equiv, rtl, drc, lvs, ir (0.335%, 2.35 mV) and record.

3 Top
=====

The top that the release built is not top-r11: top-r11 was synthesized at 23:46 on the day before from bank views that its slew ECO fix rewrote at 00:24, and the top's synthesis reads the bank's Liberty and abstract, so the release's synthesis netlist differs and the whole top flow follows a different path. It is recorded as top-r12. Its figures are listed in the following table, with top-r11's beside them.

==========================================  ==============================  ==============================
Figure                                      top-r12 (release 1.0)           top-r11
==========================================  ==============================  ==============================
Global routing setup / hold SS / hold FF    +22.9 / +13.7 / +0.1 ps         -2.9 / +14.0 / +0.1 ps
Global routing wire, overflow               1,197,678 um, 0                 1,198,303 um, 0
Detailed routing violations, after ECO      4 after iteration 8, 0          7, 0
Final setup SS / hold SS / hold FF          -3.2 / +8.8 / -16.9 ps          -6.3 / -3.8 / -22.5 ps
Sign-off slack, setup func SS               -3.2 ps, 4 endpoints            -6.3 ps, 1 endpoint
Sign-off slack, hold func FF                -6.2 ps, 15 endpoints           -4.6 ps, 14 endpoints
Sign-off slack, output hold shift FF        -12.9 ps at ahb_hrdata[16], 9   -21.8 ps at ahb_hrdata[14], 10
Sign-off slack, hold shift FF               -6.2 ps, 16 endpoints           -6.3 ps, 18 endpoints
Sign-off clocks                             port skew 104.6 ps at SS (4 of  port skew 65.1 ps (1), clock
                                            1,420), clock slew 80.2 ps at   slew 103.3 ps at TT (5)
                                            TT (5 pins)
Sign-off electrical, slew pins SS/TT/FF     68 / 42 / 33, worst 0.367 ns    55 / 21 / 25, worst 0.354 ns
Flat setup func SS                          -8.6 ps (8)                     -11.1 ps (5)
Flat hold func FF / shift FF                -11.6 ps (56) / -28.6 ps (72)   -9.7 ps (51) / -36.3 ps (69)
Insertion at SS                             635.9 ps                        602.2 ps
Skew at SS / FF                             144.7 / 136.4 ps                106.0 / 96.3 ps
Top registers at SS                         491.2 to 635.9 ps               496.2 to 602.2 ps
Bank budget misses, func SS / FF            364 / 210                       571 / 408
Bank budget misses, shift SS / FF           293 / 135                       396 / 295
==========================================  ==============================  ==============================

The setup miss is again a bank response output into the response hub's port-0 output register (``u_bank0/out_rsp_msg[4]``), and the hold misses lie on the bank outputs into the hub's slot entries and, in shift, at the AHB outputs. The latest register is again in the request hub's lane-1 slot 0 (``entry[9]``), whose gate's registers stand in a column beside the spine (twelfth top run record, section 12); in this placement it arrives 33.7 ps later than top-r11's latest, and the four lane-1 port registers over the port skew limit are that tree's. The clock slew miss is at the north port gate's reset synchronizer; in top-r11 its leaf reached it 93.8 um from its buffer (twelfth top run record, section 11), and top-r12's leaf was not measured. The worst bank budget miss is an input setup at ``u_bank4/in_inject_bit_b[0]`` (-97.1 ps), the injection bus from the register block.

The other checks of the release all passed on top-r12: the layout targets (55.4% bank utilization, top SLVT share 11.0%, channels 11.664 um, PLL keep-out and blockages), the static IR check (PLL pins 1.99 mV VDD and 3.41 mV VSS against 7.0 mV; bank and top 9.84 / 11.87 mV against 17.5 mV), the scan shift of all 12 top chains, and the hand-off set, which timed at SS and FF as an integrator reads it agrees with the final report within 0.1 ps (setup -3.25 ps at SS, hold -16.92 ps at FF with the flow's SDC; -6.25 ps at FF with the functional SDC).

4 Open at release
=================

Each item that keeps release 1.0 from being signed off is listed with its figure and cause in the README's open items and in ``signoff/pending``: the top's slack after routing (no timing ECO routes clean on the routed top: four attempts, twelfth top run record, section 11), the lane-1 slot trees (insertion, skew, port skew), the north port gate's leaf (clock slew), the slew pins on the top, and the bank budgets (output hold against a budget minimum of zero, input setup at the end banks and the injection bus).
