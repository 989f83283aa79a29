=================================================================
Second routed bank
=================================================================

1 Run
=====

The second bank run (bank-r2) took the changes that the first whole sign-off run called for, committed in f43e8fe, from RTL to GDS and views on eight threads. The changes are listed in the following table.

======================================  ==================================================================  ========================
Change                                  Reason                                                              Check it answers
======================================  ==================================================================  ========================
Register arrays mapped to flip-flops    Synthesis merged per-entry arrays into wide memory words            rtl (2,225 registers)
FSM recoding off                        The pending-entry register was recoded one-hot                      rtl
Constant write-word bits unregistered   Synthesis removed the constant flops that the RTL kept              rtl
M5 straps at 1.08 um over the macros    The merge files' M4 pins met the 4.32 um core straps twice          ir (0.779%)
Hold margin 20 ps                       FF hold ended at +3.1 ps, below the 4 to 6 ps flat timing loses     flat timing
======================================  ==================================================================  ========================

The slack of each stage is given in the following table.

==================  ==========  ==========  ==========  ==========  ==========  ==================
Stage               SS setup    SS hold     FF setup    FF hold     Overflow    Run time
==================  ==========  ==========  ==========  ==========  ==========  ==================
Tree, unrepaired    -55.1 ps    -43.9 ps    +140.0 ps   -38.7 ps    --          6 min 9 s
Tree, repaired      +27.1 ps    +30.9 ps    +140.4 ps   +19.2 ps    --          in the tree stage
Global route        +13.3 ps    +24.3 ps    +130.0 ps   +20.1 ps    0           6 min 18 s
Final               +3.0 ps     +33.0 ps    +112.0 ps   +13.9 ps    --          76 min 27 s route
==================  ==========  ==========  ==========  ==========  ==========  ==================

The bank alone in the project's flat timing script read +4.0 ps of setup at SS and +13.9 ps of hold at FF, with 254.8 ps of insertion and 43.4 ps of skew at SS. The scan shift simulation passed on all eight chains (536 or 537 flops, 4,292 in all), and the own layout check read 56.6% utilization (29,215 cells, 13.5% SLVT), over the 54% +- 2% band because hold repair at 20 ps added about 3,400 cells.

2 Sign-off
==========

The whole sign-off run of bank-r2 (so-bank-2) is given in ``signoff/pending`` and the README with its verdict. Its electrical check failed on one net::

    fail slew/func/SS: 75 pins over; worst _18717_/A 0.3664 ns (at most 0.32), _18520_/A 0.3664 ns (at most 0.32)

All 75 to 80 pins are loads of ``net2734``, which a ``BUFx10_ASAP7_75t_L`` from placement repair drives to 121 loads in the merge buffer's read-data select. The flow's repair had left it inside its 10% slew margin with placement estimates. It is fixed by an ECO stage on the routed database, not by a new run.

3 Not checked
=============

Setup at SS fell from +24.1 ps in bank-r1 to +3.0 ps. The paths were not read in detail; the extra hold buffers are the likely cause.

4 Slew ECO
==========

The ECO stage (``make -C flow/dir_bank eco``, flow/scripts/eco_slew.tcl) splits ``net2734`` into four groups of about 32 loads, each with a ``BUFx6f_ASAP7_75t_L``, legalizes only the new buffers (at most 2.0 um of movement), and routes 48 nets again. Its first runs stopped or crawled because a detailed route started in a new session works on the whole block: it ran pin access on all 31,620 instances and track assignment on 122,058 wires, and its checker found about 590 violations in the untouched wiring read back from the database, mostly metal spacing on M1 and M2 at its tile edges::

    [ERROR DRT-1231] Pin u_inflight.g_entry\[4\].stored_offset\[0\]$_DFF_P_/D does not have access point

The stage now holds every other routed net as special wiring with a copy of its wire, clears the pin access points of the first route (the router crashed in ``dbITerm::setAccessPoint`` with them left), and attaches the held wires again after routing. Detailed routing then went from 151 to 0 violations in 2 min 30 s, and the stage took 10 min 13 s on six threads. A comparison of every wire with the base found 29,860 nets identical, 39 changed (all in the rerouted set) and 4 added.

The one-corner check (``make -C flow/dir_bank eco-check``) gave the figures in the following table.

======  ======================  ===================  ===================
Corner  Slew violators          Setup (base, ECO)    Hold (base, ECO)
======  ======================  ===================  ===================
SS      75 -> 0                 +7.51, +7.51 ps      +29.89, +29.89 ps
TT      74 -> 0                 +79.03, +79.03 ps    +25.45, +25.45 ps
FF      80 -> 0                 +114.39, +114.39 ps  +13.91, +13.91 ps
======  ======================  ===================  ===================

The check fails on the base database (75 pins over their slew limit) and when the allowed loss is set below zero. The worst load slew of the net fell from 366 to 52.9 ps at SS. The eco views' LEF is byte for byte the base's, and their Liberty differs in the fifth significant digit.

The whole sign-off run of the eco variant (so-bank-3, ec09eeb, ``--record``) passed 26 checks, electrical among them. Its only failure was the row ``dir_bank:electrical`` in ``signoff/pending``, under which nothing failed any more, so the row was removed (950873b) and the run made again (so-bank-4).
