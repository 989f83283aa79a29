# Earlier figures and open items

The front page of the repository as it stood at f324d6a, before it was cut to the latest figures. It holds the history of every target's figures over the runs, the whole sign-off runs up to so-top-6 and so-bank-10 with their notes, the open items of the runs up to top-r10c, and the front page's figures at 9264685, 443a4e5 and f7f580d. The run table and the run records are in `runs.rst` and the `.rst` records beside it.

## Targets and measured results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Request rate (acquires and releases) | >= 2.0 a cycle | 2.000 | `make bench`, run test=workload | 875b563 |
| Pull beat rate | >= 1.0 a cycle | 1.000 | same | 875b563 |
| Reply beat rate | >= 1.0 a cycle | 1.000 | same | 875b563 |
| Current acquire latency | <= 8 cycles | 8, no stage in reserve | run test=latency | 875b563 |
| Bench runs | all pass, < 40 s together | 11 of 11, 10 to 17 s of run time | `make bench` | 6732e62 |
| Coverage | 90% lines and branches | slice 100% lines, 98.7% branches; bank 100%, 99.0% | `make coverage`, so-bank-2 | 875b563, ecc2b7e |
| Mutants | 26 of 30, 14 of 20 in control | bank: 29 of 30, 20 of 20 in control (26 of 30 before the new cases) | so-bank-2 | ecc2b7e |
| Protocol models | pass within 5 minutes each | 8 of 8 configurations pass, longest 226 s | `make model` | 8073fc6 |
| Bank cells | planned 24,000 placed | 29,219 routed with taps, four of them from the ECO (25,837 in bank-r1) | `make layout-check` on bank-eco | 950873b |
| Bank setup and hold | >= 0 at SS and FF | +3.0 ps setup (SS), +13.9 ps hold (FF); equal after the ECO | bank-r2 final report, eco-check | f43e8fe, ec09eeb |
| Bank slew | <= 0.32 ns | no pin over (75 at SS before the ECO, worst 0.366 ns) | so-bank-4 | 950873b |
| Bank clock insertion | <= 270 ps | 220 ps at SS, 42 ps skew (sign-off); 254.8 ps to every clock pin in flat timing, the same on bank-eco | so-bank-2, `make flat-bank` | f43e8fe, 950873b |
| Bank utilization | 54% (own band +- 2%) | 56.6% (54.8% in bank-r1) | `make layout-check` on bank-r2 and bank-eco | f43e8fe, 950873b |
| Bank SLVT share | <= 25% | 13.5% of cells | `make layout-check` on bank-r2 | f43e8fe |
| Bank static IR drop | <= 0.7% | 0.348% (2.44 mV); 0.779% in so-bank-1 | so-bank-2 | f43e8fe |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed; the same after each rebuild | so-bank-4, so-bank-5, so-bank-6, so-bank-7 | 950873b, 11c3c2a, 55e93c3, 7f3639c |
| Top cells (own logic) | planned 30,000, synthesized at most 45,000 | 35,391 placed, 38,401 after the tree | top-r1 | c401104 |
| Top placed setup slack at SS | >= -55 ps (trial) | +106.3 ps with the routed bank's views | top-r1 | c401104 |
| Top SLVT share | <= 25% | 11.1% of cells (4,914 of 44,171) routed top-r10c and top-r10; 11.2% of cells (4,885 of 43,780) routed top-r8; 8.7% of cells (4,379 of 50,510) routed; 17.3% after top-r1's tree | `make layout-check` on top-r10c, top-r10, top-r8 and top-r3 | 7f3639c, c784713, 83102de, d7a8112 |
| Channels between banks | <= 12 um | 11.664 um | `make layout-check` on top-r3 | d7a8112 |
| PLL keep-out and routing blockage | no cell within 8 um, no signal wire over the PLL | 0 cells, 0 shapes, blockage on all 10 routing layers | same | d7a8112 |
| Core clock insertion | <= 595 ps | routed top-r10c (whole block routed again after the timing ECO): 595.3 ps at SS, 417.6 ps at FF in flat timing and in the clock report, at the response hub's bank-1 queue-1 slot-0 registers; routed top-r10b: 607.9 ps at SS, 429.6 ps at FF in flat timing, at the response hub's bank-1 queue-1 slot-1 registers, whose leaf net the second route ECO routed again (582.7 ps before it); routed top-r10 (trunk on M7 and M6): 590.4 ps at SS, 403.6 ps at FF in flat timing (clock report 583.0 / 403.6 ps); routed top-r8: 624.0 ps at SS, 445.1 ps at FF (flat timing and clock report); top-r8 after global routing (placement estimates, clock report): 568.2 ps at SS, 390.6 ps at FF; routed top-r6f: 629.8 ps at SS, 448.6 ps at FF in flat timing (clock report 620.4 / 448.6 ps); 577.7 ps at SS, 387.9 ps at FF at top-r6's tree stage (placement estimates); 573.7 / 392.0 ps in top-r5; 566.1 ps in top-r4; 1163.1 ps flat on routed top-r3 (807.7 ps at its tree stage) | `make flat` and clock report on top-r10c; `flat_timing.py` and clock report on top-r10b; `make flat` and clock report on top-r10 and top-r8; clock report on top-r8 at global routing; `make flat` and `make -C flow/lenok_dir clock-report` on top-r6f; clock report on top-r6, top-r5 and top-r4 at the tree stage; `make flat` on top-r3 | 7f3639c, b29bd26, c784713, 83102de, 75c0314, 24aabf1, bf0ef26, 11c3c2a, 7269ee4, d7a8112 |
| Core clock skew, both levels | <= 100 ps | routed top-r10c: 126.1 ps at SS, 94.4 ps at FF in flat timing (clock report 132.8 / 103.1 ps; bank clock pins 321.5 to 350.7 ps, top registers 469.3 to 595.3 ps); routed top-r10b (clock balanced again in the timing ECO): 115.3 ps at SS, 102.3 ps at FF in flat timing (clock report 126.3 / 104.1 ps; bank clock pins 340.6 to 354.5 ps; the banks' own sinks span 100.5 ps at SS, SRAM clock pins 87 ps before the latest registers); its timing ECO database before the second route ECO: bank clock pins 340.0 to 351.2 ps, top registers 492.0 to 582.7 ps; routed top-r10: 121.4 ps at SS, 80.9 ps at FF in flat timing (clock report 120.6 / 89.4 ps; bank clock pins 321.4 to 351.1 ps); routed top-r8: 108.7 ps at SS, 97.5 ps at FF in flat timing (clock report 130.8 / 97.8 ps); top-r8 after global routing: 92.8 ps at SS, 73.7 ps at FF; routed top-r6f: 129.3 ps at SS, 106.6 ps at FF in flat timing (clock report 130.2 / 106.6 ps); 99.3 ps at SS, 69.4 ps at FF (top-r6, tree stage); 97.7 / 74.4 ps in top-r5; 91.0 / 72.6 ps in top-r4; 660.0 ps flat on routed top-r3 | `make flat` and clock report on top-r10c (`runs/top_route_eleventh.rst`, section 4); `flat_timing.py` and clock report on top-r10b (`runs/top_route_tenth.rst`, sections 2 and 5); `make flat` and clock report on top-r10 and top-r8; clock report on top-r8 at global routing; same | 7f3639c, b29bd26, c784713, 83102de, 75c0314, 24aabf1, bf0ef26, 11c3c2a, 7269ee4, d7a8112 |
| Top setup and hold before global routing | >= 0 at SS and FF | top-r8: +22.7 ps setup, +10.7 ps (SS) and +9.8 ps (FF) hold, 2,437 hold buffers; top-r7b: +20.9 ps setup, +22.1 ps (SS) and +8.9 ps (FF) hold, 1,458 hold buffers; top-r6: -83.6 ps setup (SS, one endpoint), +11.2 ps (SS) and -45.7 ps (FF) hold, 7,934 hold buffers (top-r6); top-r5: +19.7, +5.3, -33.7 ps, 4,977 buffers; top-r4: +8.1, +8.3, -55.3 ps, 1,147 buffers | top-r8, top-r7b, top-r6, top-r5, top-r4, after repair | 652b801, b690145, bf0ef26, 11c3c2a, 7269ee4 |
| Top global routing | no overflow | top-r10c: the flow's stage as top-r10's; its reroute after the timing ECO 0 after 11 extra iterations, 1,199,910 um; top-r10: 0 after 9 extra iterations, 1,192,711 um, then +21.2 ps setup, +18.0 ps hold at SS, +10.0 ps hold at FF; top-r8: 0 after 10 extra iterations in 311 s, 1,192,212 um, then +19.0 ps setup, +20.8 ps hold at SS, +10.0 ps hold at FF, no delay cell needed after the repair; top-r7b: 0 after extra iterations in 486 s, 1,215,593 um, then +20.3 ps setup, +13.9 ps hold at SS, -17.1 ps hold at FF; top-r6: 0 in 146 s, 1,149,264 um, then +20.0 ps setup and +9.8 ps hold at SS, +9.4 ps hold at FF after the repair with global-routing parasitics (top-r6); top-r5: 0 in 152 s, +19.6 / +10.0 / +10.0 ps; top-r3: 0 after two rounds of extra iterations (2 h); top-r4 stopped with 1,902 | top-r10c, top-r10, top-r8, top-r7b, top-r6, top-r5, top-r3, top-r4 | 7f3639c, 87e7116, 75c0314, b690145, bf0ef26, fe47a9f, a0a8f90, 7269ee4 |
| Top detailed routing | 0 violations | top-r10c: the flow's route as top-r10's (24,784 to 3), route ECO 0; the whole block routed again after the timing ECO: 25,487 after iteration 0, 1 after iteration 8, 0 after the route ECO, so the finished database keeps none; top-r10b (the ECOs of b29bd26 on top-r10's first route ECO): the timing ECO's route kept 94 after iteration 3, the second route ECO 178 (one round of 1,545 nets, 0.3 um window); top-r10 (trunk on M7 and M6): 3 after iteration 8 (24,784 after iteration 0, 50 min 3 s), 0 after its route ECO; its timing ECO's route kept 33 shorts on M2 and M3 (dirty pass); top-r8: 199 after iteration 8 (25,822 after iteration 0, 55 min 35 s), 0 antenna violations, 195 of them on the trunk rule's nets; 331 after iteration 8 (26,092 after iteration 0), 0 antenna violations (top-r6), 202 of them in one 10 um square of the spine; kept in top-r6g, where sign-off's routing check reads 279 markers, lvs 18 shorts and drc 189 judged markers in 378 of 1,888 windows (`--only routing,lvs,drc`); top-r3: 0 after iteration 8 | top-r10c's stage logs; top-r10b's ECO logs; top-r10, top-r8, top-r6, top-r3 | 7f3639c, b29bd26, 87e7116, c784713, 75c0314, bf0ef26, 7269ee4 |
| Top setup and hold, routed | >= 0 at SS and FF | routed top-r10c: -38.1 ps setup and +5.1 ps hold at SS, -11.7 ps hold at FF (final report, extracted; the timing ECO's repair, made on the flow's wires, before the reroute); routed top-r10b: -33.0 ps setup and +11.2 ps hold at SS, -33.7 ps hold at FF (final report, extracted); routed top-r10: -3.7 ps setup and +13.9 ps hold at SS, -12.4 ps hold at FF (final report, extracted; -44.4 / -12.1 / -31.4 ps before the timing ECO); routed top-r8 (timing ECO on): +6.8 ps setup and +5.4 ps hold at SS, +5.2 ps hold at FF (final report, extracted; -57.8 / -23.0 ps before the ECO); top-r6f (no repair after global routing): -63.1 ps setup and -15.1 ps hold at SS, -42.8 ps hold at FF (final report, extracted); sign-off so-top-2: -63.1 ps setup SS, -42.8 ps hold FF in func, -358.1 ps hold SS in shift; top-r3: -899.0 / -411.7 ps at SS | top-r10c final report; top-r10b final report; top-r10 final; top-r8 final; top-r6f final, so-top-2; top-r3 final | b29bd26, c784713, 83102de, 24aabf1, 7269ee4 |
| Static IR at the PLL pins | <= 1% (7.0 mV) | routed top-r10c and top-r10: 1.99 mV VDD, 3.41 mV VSS; routed top-r8: 1.99 mV VDD, 3.41 mV VSS; 1.99 mV VDD, 3.41 mV VSS on top-r8's globally routed database (M8 and M9 at half the pitch, placement-level power); 12.70 mV VDD, 18.05 mV VSS on routed top-r6f, as on top-r3 (modelled bumps); sign-off so-top-2, fed at every M9 pin: 3.57% VDD, 3.70% VSS at the PLL against 1.8%; 3.4 / 6.7 mV with a third open M6 band in the PLL's abstract, on a trial grid over top-r5's tree database (in the next top run, see Open items) | `make ir-check` on top-r10c, top-r10 and top-r8; own IR check on top-r8 after global routing; `make ir-check` on top-r6f and top-r3; own IR check on the trial grid | 7f3639c, c784713, 83102de, 75c0314, 24aabf1, d7a8112, 7e5c78f |
| Bank and top drop per rail | <= 2.5% (17.5 mV) | routed top-r10c: 11.36 mV VDD, 11.99 mV VSS (top alone 9.09 / 9.55 mV); routed top-r10: 11.27 mV VDD, 11.99 mV VSS (top alone 9.00 / 9.55 mV); routed top-r8: 11.25 mV VDD, 11.99 mV VSS (top alone 8.98 / 9.55 mV); 10.30 mV VDD, 11.99 mV VSS on top-r8's globally routed database (top alone 8.03 / 9.55 mV against 12.6 mV, bank figures from so-bank-6); 30.27 mV VDD, 31.24 mV VSS on routed top-r6f (top alone 28.00 / 28.80 mV against 12.6 mV); top-r3: 212.3 / 45.7 mV | `make ir-check` on top-r10c, top-r10 and top-r8; own IR check on top-r8 after global routing; `make ir-check` on top-r6f and top-r3 | 7f3639c, c784713, 83102de, 75c0314, 24aabf1, d7a8112 |
| Flat timing across both levels | closes | misses on routed top-r10c: func SS -41.4 ps setup (22 endpoints; hold +8.6 ps), func FF -16.6 ps hold (49), shift FF -20.1 ps hold at the AHB outputs (53; shift SS +6.5 ps), insertion 595.3 ps, skew 126.1 ps, bank budgets missed at 87 pins (func SS, worst -92.5 ps), 49 (func FF), 104 (shift SS) and 62 (shift FF; worst -2,498.4 ps at `u_bank0`'s scan inputs, not examined), no unannotated driver; misses on routed top-r10: func SS -6.8 ps setup (3 endpoints; hold +19.9 ps), func FF +2.3 ps hold, shift SS +17.6 ps hold, shift FF -21.9 ps hold at 5 AHB outputs, skew 121.4 ps, 77 drivers without parasitics, bank budgets missed at 103 pins (SS, worst -85.6 ps) and 27 (FF); insertion 590.4 ps passes; misses on routed top-r8: func closes (SS +0.7 ps setup, +10.8 ps hold; FF +1.1 ps hold), shift hold -228.2 ps at SS and -181.0 ps at FF at the AHB outputs, insertion 624.0 ps, skew 108.7 ps, 77 drivers without parasitics, bank budgets missed at 55 pins (SS) and 26 (FF); misses on top-r6f: func SS -66.9 ps setup, -4.6 ps hold; func FF -42.8 ps hold; shift SS -358.1 ps hold, shift FF -273.8 ps; bank budgets missed at 141 to 330 pins; top-r3: -1002.7 / -412.0 ps at SS; the bank alone closes (+4.0 ps setup SS, +13.9 ps hold FF) | `make flat` on top-r10c, top-r10 and top-r8; `make flat` on top-r6f and top-r3, `make flat-bank` | 7f3639c, c784713, 83102de, 24aabf1, d7a8112, f43e8fe |
| Scan shift, every chain | passes | top: 12 of 12 chains on routed top-r10c's netlist, on top-r10's and on top-r8's; bank: 8 of 8 chains on bank-eco's routed netlist; top: 12 of 12 chains (48,012 scan flops, 18,109 shift cycles) on routed top-r6f's netlist, as on top-r3 | `make scan-sim-top` on top-r10c, top-r10 and top-r8; `make scan-sim-bank`, `make scan-sim-top` | 7f3639c, c784713, 83102de, f43e8fe, 24aabf1 |

Figures come from the runs recorded in `runs/runs.rst`. The IR figures of the top come from the project's own check with the bumps of the specification and a bank power of 52.5 mW; sign-off's own ir check of the top feeds every M9 strap instead.

## Sign-off runs

The whole sign-off runs made so far are listed in the following table.

| Run | Level | Verdict | Failed checks | Commit |
|---|---|---|---|---|
| so-bank-1 | `dir_bank`, bank-r1 | SIGNOFF FAIL, 24 passed | sdc (shift budget of the response outputs, fixed in c946c6c), ir (0.779%), rtl (register names), record | 9924f56 |
| so-bank-2 | `dir_bank`, bank-r2 | SIGNOFF FAIL, 26 passed | electrical (slew on one net, listed in `signoff/pending`) | ecc2b7e |
| so-bank-3 | `dir_bank`, bank-eco | SIGNOFF FAIL, 26 passed | only the stale pending row `dir_bank:electrical`, under which nothing failed | ec09eeb |
| so-bank-4 | `dir_bank`, bank-eco | SIGNOFF PASS, 27 passed | none | 950873b |
| so-bank-5 | `dir_bank`, bank-eco rebuilt | SIGNOFF PASS, 27 passed | none | 11c3c2a |
| so-bank-6 | `dir_bank`, bank-eco rebuilt again | SIGNOFF PASS, 27 passed | none | 55e93c3 |
| so-bank-7 | `dir_bank`, bank-eco rebuilt on a new machine | SIGNOFF PASS, 27 passed | none | 7f3639c |
| so-top-1 | `lenok_dir`, top-r3 | SIGNOFF FAIL | see below | d7a8112 |
| so-top-2 | `lenok_dir`, top-r6f | SIGNOFF FAIL, 22 passed | electrical, slack, clocks, ir, routing, lvs, drc | 24aabf1 |
| so-top-r8-partial (not whole) | `lenok_dir`, top-r8, 12 checks | SIGNOFF FAIL, 6 passed | ir (stale pending row only; drop 0.66% / 0.70%), slack, clocks, electrical, routing | 3381698 |
| so-top-3 | `lenok_dir`, top-r8 | SIGNOFF FAIL, 22 passed | crossings (chain 11's entry named the wrong last register; fixed in 6fbc953, `--only crossings` passes); open: routing, drc, lvs, slack, clocks, electrical | c42f318 |
| so-top-4 | `lenok_dir`, top-r10 | SIGNOFF FAIL, 23 passed | drc and clocks, only for their pending rows, under which nothing failed any more (removed since); open: routing (33 shorts), lvs (31 shorts), slack (-3.7 ps setup, -13.5 ps hold), electrical (58 slew pins at SS) | c784713 |
| so-top-5 | `lenok_dir`, top-r10c | SIGNOFF FAIL, 25 passed | routing and lvs, only for their pending rows, under which nothing failed any more (removed since); open: slack (-38.1 ps setup at SS, -22.4 ps hold), electrical (95 slew pins at SS) | 7f3639c |
| so-bank-10 | `dir_bank`, bank-r3 | SIGNOFF PASS, 27 passed | none (so-bank-8 and so-bank-9 on the same bank failed electrical and sdc, fixed since; `runs/bank_route_third.rst`) | 6b5c1c0 |
| so-top-6 | `lenok_dir`, top-r11 | SIGNOFF FAIL, 24 passed | crossings (chain 11 ends on another register; the entry now takes any register of the register block, and `--only crossings` passes), clocks (one leaf of 89 um: 103 ps clock slew at TT, 65.1 ps port skew); open: slack (-6.3 ps setup at SS, -21.8 ps output hold in shift at FF), electrical (55 slew pins at SS) | 3294cf8 |

so-top-5 was started in a clean working tree at 7f3639c with `-j 8 --record` on top-r10c (55 min; the README and records were edited while it ran) and wrote the present top figures in `runs/signoff.csv`; its log is `runs/so_top_5.log` and its figures are in `runs/top_route_eleventh.rst`, section 5. drc passed on 378 of 1,888 windows. With the stale rows removed, `--only routing,lvs --out build/so_top_5_rl` passed both (6 of 6 and 7 of 7 items, 23 min). so-top-4 was run in a clean working tree at c784713 with `-j 8 --record` on top-r10 (53 min) and wrote the present top figures in `runs/signoff.csv`; its log is `runs/so_top_4.log` and its figures are in `runs/top_route_ninth.rst`, section 8. Its drc judged no marker in the 378 of 1,888 windows that the deck ran on, its clocks check passed every item, and the shift-mode output hold at the AHB outputs passed; what stays open is the 33 shorts of the timing ECO's route (routing, lvs), a few picoseconds of setup and hold at SS and FF, and slew on 58 pins at SS.

so-top-3 was run in a clean working tree at c42f318 with `-j 8 --record` on top-r8 (64 min, drc 54 min of it) and wrote the present top figures in `runs/signoff.csv`; its log is `runs/so_top_3.log` and its figures are in `runs/top_route_ninth.rst`, section 1. Its drc found the trunk's double-width wires outside the kit's width tables (W.3 on M4 to M7) with bends at their via ends (AUX.3 on M4 and M5), and 14 V7 cuts standing out of their M8 strap at the north bank row's edge; lvs found 27 shorts.

so-top-2 was run in a clean working tree at 24aabf1 with `-j 8 --record` on top-r6f (top-r6's routing with its 331 router violations and no timing repair) and took 1 h 46 min; levels and goals passed, and its 17 figures stand in `runs/signoff.csv`. Its routing, lvs and drc figures come from a database that the timing ECO wrote after extraction (see Open items); the partial run of those three checks on the rebuilt database top-r6g is recorded in `runs/top_route_sixth.rst`, section 10.

so-top-1 was run in the working tree at d7a8112 with `-j 6 --record` and stopped in its drc check after 84 of 378 windows (65 min, about three hours left), so it has no verdict and wrote no record; every other check ran. It failed structure and crossings, which lacked configuration entries (added since; `--only structure,crossings` now passes), and electrical, slack, clocks and ir, whose figures are in the table above and in `runs/top_route_third.rst`; the 89 DRC windows it started hold 97,564 markers, 87,221 of them in rules that the command counts as broken by stock blocks too and does not judge (via arrays under wide straps, LIG.S.4-5, M4.S.5, V1.S.4); the rules of the other 10,343 were not read. It passed size, placement, design, parasitics, corners, equiv, grid, lvs, bench, power, exceptions, constrained, sdc, rtl, coverage, macros, gatesim and routing.

so-bank-7 was run in a clean working tree at 7f3639c with `-j 4 --record` (25 min), on the bank rebuilt from an empty build folder on a new machine, and left `runs/signoff.csv` unchanged; its log is `runs/so_bank_7.log`. so-bank-5 was run in a clean working tree at 11c3c2a with `-j 4 --record`, on the bank rebuilt from an empty build folder; its figures in `runs/signoff.csv` are those of so-bank-4. so-bank-6 was run in a clean working tree at 55e93c3 with `-j 4 --record` (29 min), on the bank rebuilt once more from an empty build folder on a new machine, and left `runs/signoff.csv` unchanged. so-bank-2 was run from a clean checkout of ecc2b7e with `--record`. so-bank-3 and so-bank-4 were run in the working tree at the named commits with `-j 6 --record`; during so-bank-3 only top flow files, which the bank's run does not read, were uncommitted, and during so-bank-4 none were; so-bank-4 wrote the present `runs/signoff.csv`.

## Open items

- **Latest top: top-r10c** (7f3639c; `runs/top_route_eleventh.rst`): top-r10's flow built again from synthesis on an empty build folder, which repeated top-r10 to its timing ECO, and then the whole block routed again on the timing ECO's netlist and placement (`eco_reroute.tcl`) instead of the timing ECO's route of its 840 nets among held neighbours. The reroute left 1 violation after iteration 8 and the route ECO none, so the shorts of top-r10 are gone and sign-off's lvs passes. The timing ECO's repair was made on the flow's wires and no longer fits the new ones: the final report reads -38.1 ps setup at SS (top-r10: -3.7 ps), at a bank-4 response output into the hub through a NAND2x1 stage of 178.6 ps, and flat timing -41.4 ps at 22 endpoints, 595.3 ps insertion (0.3 ps over) and 126.1 ps skew. A timing ECO on the rerouted database, with its few changed nets routed there or a second reroute after it, is the next step. Flat timing's shift-mode bank budgets miss by up to -2,498.4 ps at `u_bank0`'s eight scan inputs, which the top's scan ports drive; earlier records give no shift-mode budget figure, and the cause was not examined.
- **top-r10b** (04a1e9f, b29bd26; `runs/top_route_tenth.rst`): top-r10 from its first route ECO on, with the core clock balanced again in the timing ECO (one delay step ahead of the taps of banks 0, 1, 6 and 7, delay ahead of 90 early top leaves), slew repair on the extracted wires, hold repair by delay cells beside the endpoints, and a second route ECO with guides restored from the flow's route. Its timing ECO (eighth pass) kept 94 router violations; the second route ECO (one round of 1,545 nets) left 178, which the finished database keeps; its final report reads -33.0 ps setup at SS and -33.7 ps hold at FF, and flat timing 607.9 ps insertion and 115.3 ps skew at SS. It misses more than top-r10, which stays the top of record; it had no sign-off run. The ECO stages that make runs at b29bd26 are top-r10b's; top-r10's were those of c784713. Flat timing shows why the skew stays over 100 ps: a bank's SRAM clock pins arrive 87 ps before its latest registers, so the banks' sinks alone spanned 100.5 ps with their pins 13.9 ps apart; the SRAM clock arrival inside the bank is the lever. Seven timing ECO passes before it were stopped or killed: the router's stubborn-tile iterations took over 41 GB with 14 threads, slew repair used a hold cell as a repeater, and the resizer's hold buffers stood at the driving end of long request-input nets (-121.2 to -132.9 ps once extracted).
- **top-r10** (87e7116 to global routing, c784713 on; `runs/top_route_ninth.rst`), top-r8's placement with the trunk bound to M7 and M6 after global routing and routed there with 0.16 um wires (the next width of the kit's width table; so-top-3's drc flagged every double-width trunk wire), the AHB outputs' shift-mode output hold in the flow's SDC, and leaf clock buffers beside their registers. Its detailed route left 3 violations (top-r8: 199) and its route ECO none; its timing ECO's route of 840 nets did not converge (32 after 13 iterations) and, run as a dirty pass, kept 33 shorts on M2 and M3 among the new hold buffers in the spine, the same pathology as top-r8's (28). A route ECO on those nets, or hold buffers placed with room before detailed routing, was the next step; top-r10c routes the whole block again instead. Final report: -3.7 ps setup at SS, -12.4 ps hold at FF (the AHB outputs against the flow's shift-mode requirement, which the ECO's delay cells do not reach). Flat timing: insertion 590.4 ps now passes; skew 121.4 ps misses, because the wide trunk is faster than the estimate that aimed the registers, by 29 ps more on the east banks than on the west; shift-mode hold is +17.6 ps at SS and -21.9 ps at FF (top-r8: -228.2 / -181.0 ps). Sign-off's clock slew passes with the leaf buffers (top-r8: 109.5 ps on 24 flops).
- Two trial settings of top-r10 were stopped and taken back: a delay-cell margin of 15 ps after global routing (over a thousand cells, one for each endpoint) and the repair before global routing aimed at 20 ps of hold, which stopped with RSZ-0064 at -154.0 ps on a synchronizer's first stage.
- **top-r6** (placed at bbb37f2, tree and global routing at bf0ef26) left 331 router violations after nine iterations of detailed routing (4 h 32 min, 14 threads), 202 of them in one 10 um square of the spine where the response hub's slot gates and their double-spaced tree root nets sit beside the east trunk. Neither a route ECO on the nets around them nor the flow's detailed route run again on the routed database converged (sixth top run record, section 7). top-r6 was finished to GDS with the violations kept and no timing repair (`ECO_KEEP_VIOLATIONS=1 ECO_TIMING_REPAIR=0`): top-r6f, signed off as so-top-2 (SIGNOFF FAIL, 22 passed; electrical, slack, clocks, ir, routing, lvs, drc failed), and top-r6g, the same database rebuilt after the fix below, whose layout checks were run again (section 10 of the record).
- A database written after `extract_parasitics` in the same session read 290 router-check violations in a 40 um box where the database before it read none; the timing ECO wrote its database so, and so-top-2's routing, lvs and drc figures (46,197 and 40,131 markers) come from it. 728e544 extracts in a stage of its own after writing. The ECO also found 605 trunk nets named as their driving buffers, which the SPEF reader dropped (STA-1652); they are renamed before extraction and named apart from the tree on.
- Routed top-r6 misses: func SS -63.1 ps setup (bank 4's response outputs into the hub's port), func FF hold -42.8 ps on the hub's scan inputs, shift hold -358 ps on crossings from the register domain into the core domain and -214 ps at `scan_out[11]`, 36 pins over the slew limit, clock slew 196 ps at TT on one request slot, insertion 629.8 ps and skew 129.3 ps in flat timing, IR at the PLL.
- **top-r8** (652b801, global routing at 75c0314; `runs/top_route_eighth.rst`) is top-r7b's flow with M8 and M9 at half the pitch and a delay-cell hook after global routing. It met setup, hold and overflow at global routing (+19.0 ps setup, +20.8 ps hold at SS, +10.0 ps at FF, zero overflow after 10 extra iterations) and passed the own IR check there (PLL pins 1.99 / 3.41 mV, top worst 8.03 / 9.55 mV, bank and top 10.30 / 11.99 mV), the clock report (568.2 ps insertion, 92.8 ps skew at SS) and the scan shift of all 12 chains. Its detailed route took 55 min 35 s (top-r6: 4 h 32 min) and left 199 violations, 195 of them on nets of the trunk's double-width rule (171 Rect Only on M2, M4 and M5) and four shorts of two bank input nets against VDD on M6; the response hub's hotspot of top-r6 is gone. Narrowing the rule to M6 and M7 (trial top-r9) made the trunk 52 ps slower, since it runs on M4 and M5, and broke hold repair, so it was taken back; binding the trunk to M6 and M7 was the next thing to try (top-r10). Finished as a dirty pass (`ECO_KEEP_VIOLATIONS=1`, timing repair on), the timing ECO took extraction's -57.8 ps setup (SS) and -23.0 ps hold (FF) to +6.8 / +5.4 / +5.2 ps in the final report, but its route of 171 nets added 30 violations (28 M2 shorts among new hold buffers in the hub), and GDS was written. On the routed top, flat timing closes the functional mode (+0.7 ps setup SS, +1.1 ps hold FF) and misses shift hold at the AHB outputs (-228.2 ps), clock insertion (624.0 ps) and skew (108.7 ps flat, 130.8 ps in the clock report); the own IR check, scan shift and the top's layout targets pass.
- The grid of top-r7a and top-r7b (third open M6 band in the PLL's abstract, the banks' M7 straps centred on each bank) read 3.41 / 6.66 mV at the PLL pins, 15.10 / 17.60 mV top worst (limit 12.6 mV) and 17.37 / 20.04 mV bank and top (limit 17.5 mV) in the own check on top-r7a's globally routed database, the rest of the drop lying in M8 and M9 between the bumps. With M8 and M9 at half the pitch (top-r8) every item passes on the globally routed database; the routed top and sign-off's own ir check have not been run with that grid. Routed top-r6f, with the old abstract and grid, reads 12.70 / 18.05 mV and 28.00 / 28.80 mV.
- The routed top (top-r3, no router violation) misses timing badly: global routing detoured the first-level core clock net `clknet_1_1_0_net554` (471.9 um of wire for two cells 83.3 um apart, 76 fF, 962 ps of slew) and about 30 spine nets, and the flow repairs nothing after global routing, so the final report reads -899.0 ps setup and -411.7 ps hold at SS, flat timing -1002.7 / -412.0 ps with 1163.1 ps of insertion and 660.0 ps of skew. A timing ECO on the routed database and a less crowded spine are the next steps. The top's DRC markers in the first 89 of 378 windows lie mostly in rules that the command does not judge; the rules of 10,343 of them were not read. See `runs/top_route_third.rst`.
- The designed core-clock trunk (top-r4, from top-r3's placement) meets insertion (566.1 ps) and skew (91.0 ps) at the tree stage with placement estimates and cut hold buffers from 5,608 to 1,147, with -55.3 ps of hold left at FF on scan inputs. Its global route stopped after three rounds of extra iterations with an overflow of 1,902 (GRT-0116) over the response hub, where top-r3 already detoured, so the spine needs room before the trunk can be routed. The trunk's layers are not enforced, only its double width and spacing. See `runs/top_route_fourth.rst`.
- Earlier top runs: top-r1 missed the clock budget (796.8 ps insertion, 277.6 ps skew), because the core clock mux was placed 300 um from the PLL and the tree builder's latency balancing crashed, so gated branches and the banks' own insertion are unbalanced. Its 8,409 hold buffers and the response hub crowded the spine, and global routing kept an overflow of 1,814 to 3,498. top-r2 fixed the mux's place, buffers `scan_en` and spreads the hub, and reached +8.9 ps of setup after repair before global routing, with -47.5 ps (SS) and -87.0 ps (FF) of hold left; its tree still read 797.3 ps and 273.5 ps, because five repeaters that placement repair put on the mux's output net before the tree take 240 ps. Its global routing reached zero overflow after 30 extra iterations, but the slew repair after it inserted 362 buffers and its incremental route ended the stage with congestion (GRT-0116), so top-r2 has no detailed route. The tree's balancing and a designed trunk are still open.
- bank-r2's utilization of 56.6% misses the 54% +- 2% band of the own layout check (listed in `signoff/pending`).
- The bank's slew ECO holds every untouched net as special wiring while it routes; it was checked by a wire-by-wire comparison with the base, by eco-check at three corners and by the whole sign-off run so-bank-4, but the held nets lose their route guides, so a second ECO on the eco database would need new guides.
- The slice's mutants check passes at ecc2b7e but one mutant survives, `u_response_hub.g_bank[4].u_queue1.count_down[1]` stuck at 0 (`rtl/top/lenok_response_queue.sv`). No bench case can kill it: bit 1 of `count - 1` matters only at a count of 0 or 3, a pop at 0 needs an arrival, and the credits of each bank and port, with the messages in flight and in the hub queue, always add up to the depth of 2, so the count never reaches 3. `make formal` proves that sum, the bound of 2 and `count_down[1] = 0` on every pop without an arrival, by k-induction on the hub and the eight banks' response queues as RTL (11 s; the bank's lookup and L3 side are free inputs, and the clock gate is a latch-and-AND model of the kit cell). `make formal-fault`, the same proof with a bank reset that the hub does not see, fails with a counterexample at step 7 as it must. The mutants check itself still lists the survivor.
- The current acquire latency is exactly the limit of 8 cycles, with no stage left for a spine station.
- The counterexamples of the protocol models that concern L2 behaviour are not bench cases, because the bench's L2s keep every rule.
- CI's early top run synthesizes the banks as black boxes, so it does not judge the bank paths. `.ci/run` in fresh clones of 7f3639c and d2db6fa with an empty HOME passed its seven steps (bench, xcheck, formal, mutants, bank_check, early_bank, early_top); the later commits change records only.

## Front page figures at 9264685

The targets table of the front page as it stood at 9264685, with the figures of bank-r3, top-r11 and their sign-off runs so-bank-10 and so-top-6, before release 1.0's run replaced them.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Request rate (acquires and releases) | >= 2.0 a cycle | 2.000 | `make bench`, test=workload | 875b563 |
| Pull and reply beat rates | >= 1.0 a cycle each | 1.000 and 1.000 | same | 875b563 |
| Current acquire latency | <= 8 cycles | 8 | test=latency | 875b563 |
| Bench runs | all pass | 11 of 11 | `make bench` | 6732e62 |
| Coverage | 90% lines and branches | slice 100% lines, 98.7% branches; bank 100%, 99.0% | `make coverage`, so-bank-2 | 875b563, ecc2b7e |
| Mutants | 26 of 30, 14 of 20 in control | bank 29 of 30, 20 of 20 in control; slice: one survivor, see open items | so-bank-2, `make mutants` | ecc2b7e |
| Protocol models | pass within 5 minutes each | 8 of 8, longest 226 s | `make model` | 8073fc6 |
| Four-state reset run | no unknown control output after reset | pass | `make xcheck` in CI | cf3d657 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | so-bank-10 on bank-r3 | 6b5c1c0 |
| Bank setup and hold | >= 0 at SS and FF | +15.1 ps setup at SS, +15.2 ps hold at FF | bank-r3 final report | 89f4ddd |
| Bank utilization | 54% (own band +- 2%) | 55.4% | `check_layout.py` on bank-r3 | 89f4ddd |
| Bank SLVT share | <= 25% of cells | 14.9% | same | 89f4ddd |
| Bank clock sinks | narrow window | 191.6 to 247.1 ps at SS from the bank's clock pin, SRAM pins included (bank-r2: 168.1 to 254.8 ps) | bank-r3 timed alone (`runs/bank_route_third.rst`) | 89f4ddd |
| Bank static IR drop | <= 0.7% | 0.335% (2.35 mV) | so-bank-10 | 6b5c1c0 |
| Bank scan shift | every chain | 8 of 8 chains, 4,292 flops, 2,405 shift cycles | `make scan-sim-bank` on bank-r3 before its slew ECO fix | 89f4ddd |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 passed; failed crossings (fixed since, `--only crossings` passes) and clocks; open: slack, electrical | so-top-6 on top-r11 | 3294cf8 |
| Top setup and hold, routed | >= 0 at SS and FF | -6.3 ps setup (one endpoint) and -3.8 ps hold at SS, -22.5 ps hold at FF, no timing ECO | top-r11 final report | b86318f |
| Top slew | <= 0.32 ns | 55 pins over at SS, worst 0.354 ns | so-top-6 on top-r11 | 3294cf8 |
| Top global routing | no overflow | 0, 1,198,303 um; -2.9 ps setup, +14.0 / +0.1 ps hold at SS / FF | top-r11 | b86318f |
| Top detailed routing | 0 violations | 7 after iteration 8, 0 after the route ECO | top-r11 | b86318f |
| Core clock insertion | <= 595 ps | 602.2 ps at SS, 418.6 ps at FF, at the request hub's lane-1 slot-0 entries | `make flat` on top-r11 | b86318f |
| Core clock skew, both levels | <= 100 ps | 106.0 ps at SS, 96.3 ps at FF; banks' sinks within 62.2 ps, top registers 496.2 to 602.2 ps | `make flat` on top-r11 | b86318f |
| Flat timing across both levels | closes | func SS -11.1 ps setup (5 endpoints), func FF -9.7 ps hold (51), shift FF -36.3 ps hold (69) | `make flat` on top-r11 | b86318f |
| Bank budgets in all eight placements | held in both modes | missed at 571 pins (func SS, worst -87.2 ps), 408 (func FF), 396 (shift SS, worst -84.1 ps), 295 (shift FF) | `make flat` on top-r11 | b86318f |
| Top SLVT share | <= 25% of cells | 11.2% | `make layout-check` on top-r11 | b86318f |
| Channels between banks | <= 12 um | 11.664 um | same | b86318f |
| PLL keep-out and routing blockage | no cell within 8 um, no signal wire over the PLL | 0 cells, 0 shapes, blockage on all 10 routing layers | same | b86318f |
| Static IR at the PLL supply pins | <= 1% (7.0 mV) | 1.99 mV VDD, 3.41 mV VSS | `make ir-check` on top-r11 | b86318f |
| Bank and top drop per rail | <= 2.5% (17.5 mV) | 9.84 mV VDD, 11.87 mV VSS | same, with so-bank-10's bank figures | b86318f |
| Top scan shift | every chain | 12 of 12 chains | `make scan-sim-top` on top-r11 | b86318f |
| Outline goals | bank die <= 15,300 um2, top die <= 193,000 um2 | bank 14,604 um2, top 185,766 um2 | so-bank-10, so-top-6 | 6b5c1c0, 3294cf8 |
| Run | Level and database | Verdict | Open checks | Commit |
| Folder | Content |
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/lib/` holds the wrappers of SRAMs, clock gates, clock muxes and synchronizers |
| `tb/`, `ref/`, `tests/cases/` | the self-checking top-level bench, its Python reference model and the directed cases generated from it |
| `murphi/` | the protocol models, run by `make model` |
| `formal/` | the k-induction proof of the response credit loop, run by `make formal` |
| `views/` | the PLL's abstract, timing views and behavioural model, and the 1R1W model of `fakeregfile_64x64` |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts settings by level and the project's hook scripts |
| `signoff/` | sign-off configuration of each level with its locked limits |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, PLL datasheet, review table and integration notes |
| `runs/` | the run table and the records of runs that decided something |

## Front page figures at 443a4e5

The front page as it stood before the fourteenth top run, with top-r14e as the top of record.

### Status

Release 1.0 is commit a4853da, and **release 1.0 is not signed off**. One `make signoff RELEASE=1` in a clean clone of that commit built both levels to GDS, ran both sign-off runs as release runs, wrote the hand-off views and ran every own check in 228 minutes (`runs/release_1_0.rst`, excerpts in `runs/release_1_0/`). The bank `dir_bank` it built is bank-r3 again and reads SIGNOFF PASS as a release run (so-bank-11). The top `lenok_dir` it built, top-r12, is routed to GDS with the banks merged in and no router violation, and reads SIGNOFF FAIL with 26 checks passed (so-top-7): slack (-3.2 ps setup at SS, -12.9 ps output hold in shift at FF), clocks (port skew and clock slew on two trees) and electrical (68 slew pins). The project's flat timing misses insertion (635.9 ps), skew (144.7 ps) and the bank budgets; every other own check passes. Each open item is listed below with its figure and cause, and in `signoff/pending`. The history of the earlier runs is in `runs/history.md`, the run table in `runs/runs.rst`.

After release 1.0 the top was built again with its cells kept in the spine and each request hub slot's registers drawn together after global placement, and for the first time a timing ECO on the routed top ended with no router violation: top-r14e (the flow of af90d78 to detailed routing on release 1.0's synthesis and floorplan, its ECO with the settings of 8ba35f2; from 4adfda0 on the flow carries the settings of both, and no rebuild from it has been run). Sign-off run so-top-9 on top-r14e reads SIGNOFF FAIL with 24 checks passed: slack (-4.5 ps setup at SS on one input path, every hold check met), clocks (clock slew 62.4 ps at TT on two pins against 60 ps; port skew passes) and electrical (60 slew pins at SS on nets that bank outputs drive without a buffer); its levels check failed against release 1.0's bank report and passed when run alone after so-bank-12. Flat timing reads 595.0 ps insertion and 100.2 ps skew at SS, each over its limit by less than 0.2 ps. The bank's own run on this machine's bank-r3 GDS, so-bank-12, reads SIGNOFF PASS. Every other own check passes on top-r14e (`runs/top_route_thirteenth.rst`).

### Targets and measured results

Each target is listed once in the following table, with its latest figure, the run that made it and the commit it was made at.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Request rate (acquires and releases) | >= 2.0 a cycle | 2.000 | so-top-7 (release 1.0), test=workload | a4853da |
| Pull and reply beat rates | >= 1.0 a cycle each | 1.000 and 1.000 | same | a4853da |
| Current acquire latency | <= 8 cycles | 8 | so-top-7, test=latency | a4853da |
| Bench runs | all pass | 11 of 11 | so-top-7 | a4853da |
| Coverage | 90% lines and branches | slice 100% lines, 98.7% branches; bank 100%, 99.0% | so-top-7, so-bank-11 | a4853da |
| Mutants | 85% of all, 70% in control | slice and bank 29 of 30 (96.7%), 20 of 20 in control; the slice's survivor, see open items | so-top-7, so-bank-11 | a4853da |
| Protocol models | pass within 5 minutes each | 8 of 8, longest 226 s | `make model` | 8073fc6 |
| Four-state reset run | no unknown control output after reset | pass | release 1.0's `make signoff` | a4853da |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable; as a release run in so-bank-11 | so-bank-12 on bank-r3 | 4adfda0 |
| Bank setup and hold | >= 0 at SS and FF | +15.1 ps setup at SS, +15.2 ps hold at FF | bank-r3 final report, rebuilt by release 1.0 | a4853da |
| Bank utilization | 54% (own band +- 2%) | 55.4% | `make layout-check`, release 1.0 | a4853da |
| Bank SLVT share | <= 25% of cells | 14.9% | same | a4853da |
| Bank clock sinks | narrow window | 191.6 to 247.1 ps at SS from the bank's clock pin, SRAM pins included | bank-r3 timed alone (`runs/bank_route_third.rst`) | 89f4ddd |
| Bank static IR drop | <= 0.7% | 0.335% (2.35 mV) | so-bank-11 | a4853da |
| Bank scan shift | every chain | 8 of 8 chains | `make scan-sim-bank`, release 1.0 | a4853da |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL with 24 checks passed; open: slack, clocks, electrical; levels failed on release 1.0's bank report and passed alone after so-bank-12 | so-top-9 on top-r14e | 8ba35f2 |
| Top setup and hold, routed | >= 0 at SS and FF | -4.5 ps setup at SS (1 endpoint, `pull_valid` into `u_data_hub.pull_event`); hold at SS and FF and output hold in shift met | so-top-9 | 8ba35f2 |
| Top clocks | port skew <= 55.6 ps, clock slew <= 60 ps | port skew met; clock slew 62.4 ps at TT (2 pins of one response hub slot) | so-top-9 | 8ba35f2 |
| Top slew | <= 0.32 ns | 60 pins over at SS, worst 0.4925 ns, on bank 2's response outputs | so-top-9 | 8ba35f2 |
| Top global routing | no overflow | 0, 1,205,445 um; +23.5 ps setup with the hub's margin, +21.8 / +0.1 ps hold at SS / FF | top-r14 (trial top-s6) | af90d78 |
| Top detailed routing | 0 violations | 25,547 after iteration 0, 0 after iteration 8; the timing ECO's route 18, 0 after its route ECO | top-r14, top-r14e | af90d78, 8ba35f2 |
| Core clock insertion | <= 595 ps | 595.0 ps at SS (over by less than 0.1 ps), 415.3 ps at FF, at a response hub slot entry | `make flat` on top-r14e | 8ba35f2 |
| Core clock skew, both levels | <= 100 ps | 100.2 ps at SS, 96.2 ps at FF; top registers 494.8 to 595.0 ps at SS | same | 8ba35f2 |
| Flat timing across both levels | closes | func SS -12.9 ps setup (1 endpoint, `pull_valid`), func FF -3.7 ps hold (16), shift FF -3.7 ps hold (16) | same | 8ba35f2 |
| Bank budgets in all eight placements | held in both modes | missed at 345 pins (func SS, worst -116.2 ps at `u_bank7/in_req1_msg[11]`), 127 (func FF), 335 (shift SS), 117 (shift FF) | same | 8ba35f2 |
| Top SLVT share | <= 25% of cells | 11.4% | `make layout-check` on top-r14e | 8ba35f2 |
| Channels between banks | <= 12 um | 11.664 um | same | 8ba35f2 |
| PLL keep-out and routing blockage | no cell within 8 um, no signal wire over the PLL | 0 cells, 0 shapes, blockage on all 10 routing layers | same | 8ba35f2 |
| Static IR at the PLL supply pins | <= 1% (7.0 mV) | 1.99 mV VDD, 3.41 mV VSS | `make ir-check` on top-r14e | 8ba35f2 |
| Bank and top drop per rail | <= 2.5% (17.5 mV) | 9.84 mV VDD, 11.87 mV VSS | same, with so-bank-12's bank figures | 8ba35f2 |
| Top scan shift | every chain | 12 of 12 chains, 18,109 shift cycles | `make scan-sim-top` on top-r14e | 8ba35f2 |
| Hand-off set read back | agrees with the final report | setup -3.25 ps at SS, hold -16.92 ps at FF, within 0.1 ps | `make handoff-check`, release 1.0 | a4853da |
| Outline goals | bank die <= 15,300 um2, top die <= 193,000 um2 | bank 14,604 um2, top 185,766 um2 | so-bank-12, so-top-9 | 4adfda0, 8ba35f2 |
| `make signoff` time | under 5 hours | 228 minutes, with trials beside it | release 1.0 (`runs/release_1_0.rst`) | a4853da |

The IR figures of the top come from the project's own check with the bumps of the specification; sign-off's own ir check of the top feeds every M9 strap instead. Figures that rest on the typical-only SRAM views or on the bank's abstract are estimates (integration notes, section 8).

### Sign-off

Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS counts as signed off. The latest whole run of each level and release 1.0's are listed in the following table; every earlier one is in `runs/history.md` and the run records.

| Run | Level and database | Verdict | Open checks | Commit |
|---|---|---|---|---|
| so-bank-12 | `dir_bank`, bank-r3 on this machine | SIGNOFF PASS, 28 passed, 6 not applicable | none | 4adfda0 |
| so-top-9 | `lenok_dir`, top-r14e | SIGNOFF FAIL with 24 checks passed | slack (-4.5 ps setup at SS on `pull_valid`), clocks (clock slew 62.4 ps at TT on two pins), electrical (60 slew pins at SS); levels failed against release 1.0's bank report and passed with `--only levels` once so-bank-12 was in place | 8ba35f2 |
| so-bank-11 (release) | `dir_bank`, bank-r3 rebuilt by release 1.0 | SIGNOFF PASS, 28 passed, 6 not applicable | none | a4853da |
| so-top-7 (release) | `lenok_dir`, top-r12 of release 1.0 | SIGNOFF FAIL, 26 passed | slack (-3.2 ps setup at SS, -6.2 ps hold at FF, -12.9 ps output hold in shift at FF), clocks (port skew 104.6 ps at the request hub's lane-1 slot-0 entries, clock slew 80.2 ps at the north port gate's reset synchronizer), electrical (68 slew pins at SS) | a4853da |

`make signoff` rebuilds every level from a clean checkout and runs both sign-off runs, the hand-off views and the project's own checks; `make signoff RELEASE=1` makes both sign-off runs release runs. The own checks stand beside `signoff` only for targets that it does not measure: flat timing, insertion and skew across both levels, the bank budgets in all eight placements, the scan shift simulation, the four-state reset run, the layout targets and the drop at the PLL pins.

## Front page figures at f7f580d

The front page as it stood before the fifteenth top run, with top-r15 as the top of record.

### Status

Release 1.0 is commit a4853da, and **release 1.0 is not signed off**. One `make signoff RELEASE=1` in a clean clone of that commit built both levels to GDS, ran both sign-off runs as release runs, wrote the hand-off views and ran every own check in 228 minutes (`runs/release_1_0.rst`, excerpts in `runs/release_1_0/`). The bank `dir_bank` it built is bank-r3 again and reads SIGNOFF PASS as a release run (so-bank-11). The top `lenok_dir` it built, top-r12, is routed to GDS with the banks merged in and no router violation, and reads SIGNOFF FAIL with 26 checks passed (so-top-7): slack (-3.2 ps setup at SS, -12.9 ps output hold in shift at FF), clocks (port skew and clock slew on two trees) and electrical (68 slew pins). The project's flat timing misses insertion (635.9 ps), skew (144.7 ps) and the bank budgets; every other own check passes. Each open item is listed below with its figure and cause, and in `signoff/pending`. The history of the earlier runs is in `runs/history.md`, the run table in `runs/runs.rst`.

After release 1.0 the top was built again with its cells kept in the spine, and top-r14e (8ba35f2) read SIGNOFF FAIL with 24 checks passed in so-top-9, with 595.0 ps insertion and 100.2 ps skew in flat timing (`runs/top_route_thirteenth.rst`). Four faults at the slice's ports were then mended in the RTL, each with a bench case that fails before its mend and passes after it: an owner recall that restarted the release count and so lost data (fe07a33), port 1 held back for thousands of cycles while port 0 flooded one bank (b55c100), the pull port taking one bank's answers at 0.8 beats a cycle (e52894a), and lost ECC reports (c9521cb). The PLL's timing views now give `clk_out` its stated 30 ps edge (70e5400), which makes every core clock arrival later by about 8 ps at SS. Both levels were built again from synthesis in an empty build folder (`runs/top_route_fourteenth.rst`). The bank, bank-r4, reads SIGNOFF PASS with 28 checks passed (so-bank-14). The top, top-r15, is routed to GDS with no router violation and reads SIGNOFF FAIL with 26 checks passed (so-top-10): slack (-15.5 ps setup at SS, -13.7 ps hold at FF in shift) and electrical (178 slew pins at SS) are open, and clocks failed only on a pending row of top-r14e's that nothing failed under (port skew and clock slew are met). Flat timing reads 623.6 ps insertion and 118.5 ps skew at SS, -52.9 ps setup at SS on the pull bus to the end banks and -14.1 ps hold at FF. Each open item is listed below with its figure and cause, and in `signoff/pending`.

### Targets and measured results

Each target is listed once in the following table, with its latest figure, the run that made it and the commit it was made at.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Request rate (acquires and releases) | >= 2.0 a cycle | 2.000 | so-top-10, test=workload | 392e67c |
| Pull and reply beat rates | >= 1.0 a cycle each | 1.000 and 1.000 | same | 392e67c |
| Current acquire latency | <= 8 cycles | 8 | so-top-10, test=latency | 392e67c |
| Bench runs | all pass | 12 of 12, the four fault cases in one run | so-top-10, so-bank-14 | 392e67c, 6d58f8e |
| Coverage | 90% lines and branches | slice 100% lines, 99.0% branches; bank 100% lines, 99.5% branches | so-top-10, so-bank-14 | 392e67c, 6d58f8e |
| Mutants | 85% of all, 70% in control | slice 96.7%, 100% in control, one survivor (see open items); bank 96.7%, 95.0% in control | so-top-10, so-bank-14 | 392e67c, 6d58f8e |
| Protocol models | pass within 5 minutes each | 8 of 8, longest 281.9 s at 2 threads | `make model` | 70e5400 |
| Four-state reset run | no unknown control output after reset | pass, 140 checks | `make xcheck` | b1c0104 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | so-bank-14 on bank-r4 | 6d58f8e |
| Bank setup and hold | >= 0 at SS and FF | +21.3 ps setup at SS, +14.3 ps hold at FF | so-bank-14 | 6d58f8e |
| Bank utilization | 54% (own band +- 2%) | 55.4% | `make layout-check` on bank-r4 | 392e67c |
| Bank SLVT share | <= 25% of cells | 11.0% | same | 392e67c |
| Bank clock sinks | narrow window | registers 163.6 to 212.9 ps at SS after the bank's clock pin, from the bank's Liberty view | the top's clock report on top-r15 | 392e67c |
| Bank static IR drop | <= 0.7% | 0.341% (2.38 mV) | so-bank-14 | 6d58f8e |
| Bank scan shift | every chain | 8 of 8 chains, 2,405 shift cycles | `make scan-sim-bank` on bank-r4 before its slew ECO | b1c0104 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL with 26 checks passed; open: slack and electrical; clocks failed only on a pending row of top-r14e's that nothing failed under, and passed with `--only clocks` once the row was removed | so-top-10 on top-r15 | 392e67c |
| Top setup and hold, routed | >= 0 at SS and FF | -15.5 ps setup at SS (response hub count to `u_port0` output data); -7.3 ps hold at FF in func (13 endpoints) and -13.7 ps in shift (14), `rsp1_ready` to the port-1 output register; -9.4 ps output hold in shift at FF at `scan_out[11]` | so-top-10 | 392e67c |
| Top clocks | port skew <= 55.6 ps, clock slew <= 60 ps | met | so-top-10, `--only clocks` | 392e67c |
| Top slew | <= 0.32 ns | 178 pins over at SS, worst 0.9866 ns at `place15421/A`, in the response hub's crowded corner; 156 at TT and FF | so-top-10 | 392e67c |
| Top global routing | no overflow | 0 in the route, two gcells over by one after the hold and AHB steps; 1,224,627 um; -121.3 ps setup, -0.7 ps hold at FF at the stage's end | top-r15 | 392e67c |
| Top detailed routing | 0 violations | 30,013 after iteration 0, 0 after iteration 7; no timing ECO | top-r15 | 392e67c |
| Core clock insertion | <= 595 ps | 623.6 ps at SS, 437.4 ps at FF, at `u_response_hub.g_bank[1].u_queue1.g_slot[1].entry[52]` | `make flat` on top-r15 | 392e67c |
| Core clock skew, both levels | <= 100 ps | 118.5 ps at SS, 101.9 ps at FF; top registers 505.1 to 623.6 ps at SS | same | 392e67c |
| Flat timing across both levels | closes | func SS -52.9 ps setup (7 endpoints, pull bus bit 141 into `u_bank7` and `u_bank0`), func FF -10.9 ps hold (40), shift FF -14.1 ps hold (43) | same | 392e67c |
| Bank budgets in all eight placements | held in both modes | missed at 469 pins (func SS, worst -311.8 ps at `u_bank7/in_pull_data[141]`), 165 (func FF), 442 (shift SS), 156 (shift FF) | same | 392e67c |
| Top SLVT share | <= 25% of cells | 11.0% | `make layout-check` on top-r15 | 392e67c |
| Channels between banks | <= 12 um | 11.664 um | same | 392e67c |
| PLL keep-out and routing blockage | no cell within 8 um, no signal wire over the PLL | 0 cells, 0 shapes, blockage on all 10 routing layers | same | 392e67c |
| Static IR at the PLL supply pins | <= 1% (7.0 mV) | 1.99 mV VDD, 3.41 mV VSS | `make ir-check` on top-r15 | 392e67c |
| Bank and top drop per rail | <= 2.5% (17.5 mV) | 9.86 mV VDD, 11.90 mV VSS | same, with so-bank-14's bank figures | 392e67c |
| Top scan shift | every chain | 12 of 12 chains, 18,177 shift cycles | `make scan-sim-top` on top-r15 | 392e67c |
| Hand-off set read back | agrees with the final report | setup -3.25 ps at SS, hold -16.92 ps at FF, within 0.1 ps; not run on top-r15 | `make handoff-check`, release 1.0 | a4853da |
| Outline goals | bank die <= 15,300 um2, top die <= 193,000 um2 | bank 14,604 um2, top 185,766 um2 | so-bank-14, so-top-10 | 6d58f8e, 392e67c |
| `make signoff` time | under 5 hours | 228 minutes, with trials beside it; not run end to end since | release 1.0 (`runs/release_1_0.rst`) | a4853da |

The IR figures of the top come from the project's own check with the bumps of the specification; sign-off's own ir check of the top feeds every M9 strap instead. Figures that rest on the typical-only SRAM views or on the bank's abstract are estimates (integration notes, section 8).

### Sign-off

Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS counts as signed off. The latest whole runs of each level and release 1.0's are listed in the following table; every earlier one is in `runs/history.md` and the run records.

| Run | Level and database | Verdict | Open checks | Commit |
|---|---|---|---|---|
| so-bank-14 | `dir_bank`, bank-r4 | SIGNOFF PASS, 28 passed, 6 not applicable | none | 6d58f8e |
| so-top-10 | `lenok_dir`, top-r15 | SIGNOFF FAIL with 26 checks passed | slack (-15.5 ps setup at SS, -7.3 / -13.7 ps hold at FF in func / shift, -9.4 ps output hold in shift), electrical (178 slew pins at SS); clocks failed only on a stale pending row and passed with `--only clocks` without it | 392e67c |
| so-bank-13 | `dir_bank`, bank-r4 before its slew ECO named net2690 | SIGNOFF FAIL, 27 passed | electrical (20 pins at FF, worst 0.3227 ns) | b1c0104 |
| so-bank-11 (release) | `dir_bank`, bank-r3 rebuilt by release 1.0 | SIGNOFF PASS, 28 passed, 6 not applicable | none | a4853da |
| so-top-7 (release) | `lenok_dir`, top-r12 of release 1.0 | SIGNOFF FAIL, 26 passed | slack (-3.2 ps setup at SS, -6.2 ps hold at FF, -12.9 ps output hold in shift at FF), clocks (port skew 104.6 ps at the request hub's lane-1 slot-0 entries, clock slew 80.2 ps at the north port gate's reset synchronizer), electrical (68 slew pins at SS) | a4853da |

## Front page figures at 91add0e

The front page as it stood before the sixteenth top run, with top-r16 as the top of record.

### Status

Release 1.0 is commit a4853da, and **release 1.0 is not signed off**. One `make signoff RELEASE=1` in a clean clone of that commit built both levels to GDS, ran both sign-off runs as release runs, wrote the hand-off views and ran every own check in 228 minutes (`runs/release_1_0.rst`, excerpts in `runs/release_1_0/`). The bank `dir_bank` it built is bank-r3 again and reads SIGNOFF PASS as a release run (so-bank-11). The top `lenok_dir` it built, top-r12, is routed to GDS with the banks merged in and no router violation, and reads SIGNOFF FAIL with 26 checks passed (so-top-7): slack (-3.2 ps setup at SS, -12.9 ps output hold in shift at FF), clocks (port skew and clock slew on two trees) and electrical (68 slew pins). The project's flat timing misses insertion (635.9 ps), skew (144.7 ps) and the bank budgets; every other own check passes. Each open item is listed below with its figure and cause, and in `signoff/pending`. The history of the earlier runs is in `runs/history.md`, the run table in `runs/runs.rst`.

After release 1.0 the top was built again with its cells kept in the spine (top-r14e, `runs/top_route_thirteenth.rst`), and four faults at the slice's ports were mended in the RTL, each with a bench case that fails before its mend and passes after it; the PLL's timing views gained `clk_out`'s 30 ps edge (`runs/top_route_fourteenth.rst`). The bank of record, bank-r4, reads SIGNOFF PASS with 28 checks passed (so-bank-15, at 2082563). The top of record, top-r16, is the top's flow with global routing that keeps back 0.10 of M4 to M6 and binds the clock tree's own nets to M4 and M5 (`runs/top_route_fifteenth.rst`). It is routed to GDS with no router violation and reads SIGNOFF FAIL in so-top-11 with 27 checks passed: slack stays open on hold at FF (-12.2 ps, 18 endpoints, at bank 5's response outputs into its hub slot registers; -11.2 ps output hold in shift at `scan_out[11]`), and electrical failed only on top-r15's pending row, since no pin is over the slew limit. Setup, clocks and every other check pass. Flat timing meets insertion (594.7 ps) and skew (94.7 ps at SS) and setup (+10.7 ps at SS), and misses hold at FF (-17.9 ps) and the bank budgets (547 pins at func SS). Each open item is listed below with its figure and cause, and in `signoff/pending`.

### Targets and measured results

Each target is listed once in the following table, with its latest figure, the run that made it and the commit it was made at.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Request rate (acquires and releases) | >= 2.0 a cycle | 2.000 | so-top-11, test=workload | 2082563 |
| Pull and reply beat rates | >= 1.0 a cycle each | 1.000 and 1.000 | same | 2082563 |
| Current acquire latency | <= 8 cycles | 8 | so-top-11, test=latency | 2082563 |
| Bench runs | all pass | 12 of 12, the four fault cases in one run | so-top-11, so-bank-15 | 2082563 |
| Coverage | 90% lines and branches | slice 100% lines, 99.0% branches; bank 100% lines, 99.5% branches | so-top-11, so-bank-15 | 2082563 |
| Mutants | 85% of all, 70% in control | slice 96.7%, 100% in control, one survivor (see open items); bank 96.7%, 95.0% in control | so-top-11, so-bank-15 | 2082563 |
| Protocol models | pass within 5 minutes each | 8 of 8, longest 281.9 s at 2 threads | `make model` | 70e5400 |
| Four-state reset run | no unknown control output after reset | pass, 140 checks | `make xcheck` | b1c0104 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | so-bank-15 on bank-r4 | 2082563 |
| Bank setup and hold | >= 0 at SS and FF | +21.3 ps setup at SS, +14.3 ps hold at FF | so-bank-15 | 2082563 |
| Bank utilization | 54% (own band +- 2%) | 55.4% | `make layout-check` on bank-r4 | 2082563 |
| Bank SLVT share | <= 25% of cells | 11.0% | same | 2082563 |
| Bank clock sinks | narrow window | registers 163.6 to 212.9 ps at SS after the bank's clock pin, from the bank's Liberty view | the top's clock report on top-r16 | 2082563 |
| Bank static IR drop | <= 0.7% | 0.341% (2.38 mV) | so-bank-15 | 2082563 |
| Bank scan shift | every chain | 8 of 8 chains, 2,405 shift cycles | `make scan-sim-bank` on bank-r4 before its slew ECO | b1c0104 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL with 27 checks passed; open: slack (hold); electrical failed only on top-r15's pending row, and passed with `--only electrical` once the row was removed | so-top-11 on top-r16 | 2082563 |
| Top setup and hold, routed | >= 0 at SS and FF | +15.0 ps setup at SS; -12.2 ps hold at FF in func and in shift (18 endpoints each), bank 5's response outputs into its queue-0 slot registers; -11.2 ps output hold in shift at FF at `scan_out[11]` (11 output endpoints) | so-top-11 | 2082563 |
| Top clocks | port skew <= 55.6 ps, clock slew <= 60 ps | port skew 51.6 ps at SS, clock slew 49.4 ps at TT | so-top-11 | 2082563 |
| Top slew | <= 0.32 ns | no pin over; worst 0.3173 ns at SS | so-top-11, `--only electrical` | 2082563 |
| Top global routing | no overflow | 0, after 3 extra iterations; 1,192,270 um; +20.1 ps setup, +0.9 ps hold at FF at the stage's end | top-r16 | 2082563 |
| Top detailed routing | 0 violations | 26,940 after iteration 0, 0 after iteration 8; no timing ECO | top-r16 | 2082563 |
| Core clock insertion | <= 595 ps | 594.7 ps at SS, 409.4 ps at FF, at `u_response_hub.g_bank[3].u_queue0.g_slot[1].entry[3]` | `make flat` on top-r16 | 2082563 |
| Core clock skew, both levels | <= 100 ps | 94.7 ps at SS, 75.1 ps at FF; top registers 500.0 to 594.7 ps at SS (the clock report, which takes the bank registers from the bank view's range, reads 100.9 ps) | same | 2082563 |
| Flat timing across both levels | closes | func SS +10.7 ps setup; hold at FF -17.9 ps in func (56 endpoints) and in shift (76), bank 5's response outputs into its queue-0 slot registers | same | 2082563 |
| Bank budgets in all eight placements | held in both modes | missed at 547 pins (func SS; 188 of them pull data input setup at `u_bank0` and `u_bank7`, worst -81.9 ps at `u_bank0/in_pull_data[63]`), 197 (func FF), 473 (shift SS), 180 (shift FF) | same | 2082563 |
| Top SLVT share | <= 25% of cells | 11.2% | `make layout-check` on top-r16 | 2082563 |
| Channels between banks | <= 12 um | 11.664 um | same | 2082563 |
| PLL keep-out and routing blockage | no cell within 8 um, no signal wire over the PLL | 0 cells, 0 shapes, blockage on all 10 routing layers | same | 2082563 |
| Static IR at the PLL supply pins | <= 1% (7.0 mV) | 1.99 mV VDD, 3.41 mV VSS | `make ir-check` on top-r16 | 2082563 |
| Bank and top drop per rail | <= 2.5% (17.5 mV) | 9.86 mV VDD, 11.90 mV VSS | same, with so-bank-15's bank figures | 2082563 |
| Top scan shift | every chain | 12 of 12 chains, 18,177 shift cycles | `make scan-sim-top` on top-r16 | 2082563 |
| Hand-off set read back | agrees with the final report | setup +15.02 ps at SS, hold -39.86 ps at FF on the final report's SDC (its 25 ps output margin in) and -12.23 ps with the functional SDC, each within 0.1 ps | `make views`, `make handoff-check` on top-r16 | 2082563 |
| Outline goals | bank die <= 15,300 um2, top die <= 193,000 um2 | bank 14,604 um2, top 185,766 um2 | so-bank-15, so-top-11 | 2082563 |
| `make signoff` time | under 5 hours | 228 minutes, with trials beside it; not run end to end since | release 1.0 (`runs/release_1_0.rst`) | a4853da |

The IR figures of the top come from the project's own check with the bumps of the specification; sign-off's own ir check of the top feeds every M9 strap instead. Figures that rest on the typical-only SRAM views or on the bank's abstract are estimates (integration notes, section 8).

### Sign-off

Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS counts as signed off. The latest whole runs of each level and release 1.0's are listed in the following table; every earlier one is in `runs/history.md` and the run records.

| Run | Level and database | Verdict | Open checks | Commit |
|---|---|---|---|---|
| so-bank-15 | `dir_bank`, bank-r4 | SIGNOFF PASS, 28 passed, 6 not applicable | none | 2082563 |
| so-top-11 | `lenok_dir`, top-r16 | SIGNOFF FAIL with 27 checks passed | slack (-12.2 ps hold at FF in func and shift, 18 endpoints each; -11.2 ps output hold in shift at FF at `scan_out[11]`); electrical failed only on top-r15's stale pending row and passed with `--only electrical` without it | 2082563 |
| so-top-10 | `lenok_dir`, top-r15 | SIGNOFF FAIL with 26 checks passed | slack (-15.5 ps setup at SS, -7.3 / -13.7 ps hold at FF in func / shift, -9.4 ps output hold in shift), electrical (178 slew pins at SS) | 392e67c |
| so-bank-11 (release) | `dir_bank`, bank-r3 rebuilt by release 1.0 | SIGNOFF PASS, 28 passed, 6 not applicable | none | a4853da |
| so-top-7 (release) | `lenok_dir`, top-r12 of release 1.0 | SIGNOFF FAIL, 26 passed | slack (-3.2 ps setup at SS, -6.2 ps hold at FF, -12.9 ps output hold in shift at FF), clocks (port skew 104.6 ps at the request hub's lane-1 slot-0 entries, clock slew 80.2 ps at the north port gate's reset synchronizer), electrical (68 slew pins at SS) | a4853da |

`make signoff` rebuilds every level from a clean checkout and runs both sign-off runs, the hand-off views and the project's own checks; `make signoff RELEASE=1` makes both sign-off runs release runs. The own checks stand beside `signoff` only for targets that it does not measure: flat timing, insertion and skew across both levels, the bank budgets in all eight placements, the scan shift simulation, the four-state reset run, the layout targets and the drop at the PLL pins.
