# Lenok-DIR

Lenok-DIR is one lazy release-coherence directory slice of a chiplet GPU, built hierarchically in ASAP7 at 900 MHz. A release bumps a per-region version instead of flushing, an acquire is answered at once when its version is current, and a read to a region with several owners is merged from their dirty bytes. The top level `lenok_dir` holds the crossbar spine, the port registers, the AHB-Lite register block and the PLL `u_pll`, and eight copies of the hardened bank partition `dir_bank` (`u_bank0` to `u_bank7`), each with four directory SRAMs and five merge-buffer register files.

<img src="runs/lenok_dir_routed.png" alt="Routed top level with its eight banks, top-r17e3" width="480">

## Status

Release 1.0 is commit a4853da, and **release 1.0 is not signed off**. One `make signoff RELEASE=1` in a clean clone of that commit built both levels to GDS, ran both sign-off runs as release runs, wrote the hand-off views and ran every own check in 228 minutes (`runs/release_1_0.rst`, excerpts in `runs/release_1_0/`). The bank `dir_bank` it built is bank-r3 again and reads SIGNOFF PASS as a release run (so-bank-11). The top `lenok_dir` it built, top-r12, is routed to GDS with the banks merged in and no router violation, and reads SIGNOFF FAIL with 26 checks passed (so-top-7): slack (-3.2 ps setup at SS, -12.9 ps output hold in shift at FF), clocks (port skew and clock slew on two trees) and electrical (68 slew pins). The project's flat timing misses insertion (635.9 ps), skew (144.7 ps) and the bank budgets; every other own check passes. Each open item is listed below with its figure and cause, and in `signoff/pending`. The history of the earlier runs is in `runs/history.md`, the run table in `runs/runs.rst`.

After release 1.0 the top was built again with its cells kept in the spine (top-r14e, `runs/top_route_thirteenth.rst`), and four faults at the slice's ports were mended in the RTL, each with a bench case that fails before its mend and passes after it; the PLL's timing views gained `clk_out`'s 30 ps edge (`runs/top_route_fourteenth.rst`), and global routing was mended at the response hub (top-r16, `runs/top_route_fifteenth.rst`). The bank of record, bank-r4, reads SIGNOFF PASS with 28 checks passed (so-bank-16, at 3cd58c2). The top of record, top-r17e3, is the top's flow with the response hub's clock gates on gated trunk buffers of their own, the tree aimed 10 ps earlier, delay cells for the paths from the banks' outputs and a 40 ps margin for the AHB and scan outputs at global routing, and a timing ECO that first makes the hold cells on failing setup paths smaller (`runs/top_route_sixteenth.rst`). It is routed to GDS with no router violation and reads SIGNOFF FAIL in so-top-12 with 27 checks passed: electrical is open on 4 slew pins at SS (worst 0.3515 ns at the input buffer of `req0_data[19]`), and slack failed only on top-r16's pending row, since setup (+10.2 ps at SS) and hold (+2.2 ps at FF) are met in func and shift; with the row removed, `--only slack` passed 36 of 36. Clocks and every other check pass. Flat timing meets setup (+5.9 ps at SS), insertion (573.3 ps) and skew (85.4 ps at SS), and misses hold at FF by 2.7 ps (8 endpoints) and the bank budgets (223 pins at func SS). Each open item is listed below with its figure and cause, and in `signoff/pending`.

## Targets and measured results

Each target is listed once in the following table, with its latest figure, the run that made it and the commit it was made at.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Request rate (acquires and releases) | >= 2.0 a cycle | 2.000 | so-top-12, test=workload | a793315 |
| Pull and reply beat rates | >= 1.0 a cycle each | 1.000 and 1.000 | same | a793315 |
| Current acquire latency | <= 8 cycles | 8 | so-top-12, test=latency | a793315 |
| Bench runs | all pass | 12 of 12, the four fault cases in one run | so-top-12, so-bank-16 | a793315, 3cd58c2 |
| Coverage | 90% lines and branches | slice 100% lines, 99.0% branches; bank 100% lines, 99.5% branches | so-top-12, so-bank-16 | a793315, 3cd58c2 |
| Mutants | 85% of all, 70% in control | slice 96.7%, 100% in control, one survivor (see open items); bank 96.7%, 95.0% in control | so-top-12, so-bank-16 | a793315, 3cd58c2 |
| Protocol models | pass within 5 minutes each | 8 of 8, longest 281.9 s at 2 threads | `make model` | 70e5400 |
| Four-state reset run | no unknown control output after reset | pass, 140 checks | `make xcheck` | b1c0104 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, 6 not applicable | so-bank-16 on bank-r4 | 3cd58c2 |
| Bank setup and hold | >= 0 at SS and FF | +21.3 ps setup at SS, +14.3 ps hold at FF | so-bank-16 | 3cd58c2 |
| Bank utilization | 54% (own band +- 2%) | 55.4% | `make layout-check` on bank-r4 | a793315 |
| Bank SLVT share | <= 25% of cells | 11.0% | same | a793315 |
| Bank clock sinks | narrow window | registers 163.6 to 212.9 ps at SS after the bank's clock pin, from the bank's Liberty view | the top's clock report on top-r17e3 | a793315 |
| Bank static IR drop | <= 0.7% | 0.341% (2.38 mV) | so-bank-16 | 3cd58c2 |
| Bank scan shift | every chain | 8 of 8 chains, 2,405 shift cycles | `make scan-sim-bank` on bank-r4 before its slew ECO | b1c0104 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL with 27 checks passed; open: electrical (4 slew pins); slack failed only on top-r16's pending row, and passed 36 of 36 with `--only slack` once the row was removed | so-top-12 on top-r17e3 | a793315 |
| Top setup and hold, routed | >= 0 at SS and FF | +10.2 ps setup at SS, +2.2 ps hold at FF, in func and in shift; output hold met | so-top-12 | a793315 |
| Top clocks | port skew <= 55.6 ps, clock slew <= 60 ps | port skew 36.7 ps at SS, clock slew 45.0 ps at TT | so-top-12 | a793315 |
| Top slew | <= 0.32 ns | 4 pins over at SS, worst 0.3515 ns at `input390/A` (`req0_data[19]`), and 1 at TT (0.3241 ns) | so-top-12 | a793315 |
| Top global routing | no overflow | 0, after 3 extra iterations; 1,189,438 um; +26.1 ps setup at SS, -0.3 ps hold at FF with the AHB and scan outputs' 40 ps margin in, at the stage's end | top-r17 | 3cd58c2 |
| Top detailed routing | 0 violations | 27,387 after iteration 0, 0 after iteration 8; the timing ECO (32 cells, 64 nets) and its route ECO ended with 0 | top-r17, top-r17e3 | 3cd58c2, a793315 |
| Core clock insertion | <= 595 ps | 573.3 ps at SS, 397.2 ps at FF, at `u_response_hub.g_bank[3].u_queue0.g_slot[1].entry[18]` | `make flat` on top-r17e3 | a793315 |
| Core clock skew, both levels | <= 100 ps | 85.4 ps at SS, 66.6 ps at FF; top registers 487.9 to 573.3 ps at SS, bank registers inside that (the clock report, which takes the bank registers from the bank view's range, reads 85.4 ps and passes) | same | a793315 |
| Flat timing across both levels | closes | func SS +5.9 ps setup; hold at FF -2.7 ps in func and in shift (8 endpoints each), banks 5's and 2's response outputs into their queue-0 slot registers | same | a793315 |
| Bank budgets in all eight placements | held in both modes | missed at 223 pins (func SS; 133 of them pull data input setup at `u_bank0` and `u_bank7`, 60 response output hold, worst -75.3 ps at `u_bank7/out_rsp_valid` output setup), 87 (func FF), 221 (shift SS), 80 (shift FF) | same | a793315 |
| Top SLVT share | <= 25% of cells | 11.3% | `make layout-check` on top-r17e3 | a793315 |
| Channels between banks | <= 12 um | 11.664 um | same | a793315 |
| PLL keep-out and routing blockage | no cell within 8 um, no signal wire over the PLL | 0 cells, 0 shapes, blockage on all 10 routing layers | same | a793315 |
| Static IR at the PLL supply pins | <= 1% (7.0 mV) | 1.99 mV VDD, 3.41 mV VSS | `make ir-check` on top-r17e3 | a793315 |
| Bank and top drop per rail | <= 2.5% (17.5 mV) | 9.86 mV VDD, 11.90 mV VSS | same, with so-bank-16's bank figures | a793315 |
| Top scan shift | every chain | 12 of 12 chains, 18,177 shift cycles | `make scan-sim-top` on top-r17e3 | a793315 |
| Hand-off set read back | agrees with the final report | setup +10.24 ps at SS, hold -27.87 ps at FF on the final report's SDC (its 40 ps output margin in) and +2.25 ps with the functional SDC, each within 0.1 ps | `make views`, `make handoff-check` on top-r17e3 | a793315 |
| Outline goals | bank die <= 15,300 um2, top die <= 193,000 um2 | bank 14,604 um2, top 185,766 um2 | so-bank-16, so-top-12 | a793315 |
| `make signoff` time | under 5 hours | 228 minutes, with trials beside it; not run end to end since | release 1.0 (`runs/release_1_0.rst`) | a4853da |

The IR figures of the top come from the project's own check with the bumps of the specification; sign-off's own ir check of the top feeds every M9 strap instead. Figures that rest on the typical-only SRAM views or on the bank's abstract are estimates (integration notes, section 8).

## Sign-off

Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS counts as signed off. The latest whole runs of each level and release 1.0's are listed in the following table; every earlier one is in `runs/history.md` and the run records.

| Run | Level and database | Verdict | Open checks | Commit |
|---|---|---|---|---|
| so-bank-16 | `dir_bank`, bank-r4 | SIGNOFF PASS, 28 passed, 6 not applicable | none | 3cd58c2 |
| so-top-12 | `lenok_dir`, top-r17e3 | SIGNOFF FAIL with 27 checks passed | electrical (4 slew pins at SS, worst 0.3515 ns; 1 at TT); slack failed only on top-r16's stale pending row and passed with `--only slack` without it | a793315 |
| so-top-11 | `lenok_dir`, top-r16 | SIGNOFF FAIL with 27 checks passed | slack (-12.2 ps hold at FF in func and shift, 18 endpoints each; -11.2 ps output hold in shift at FF at `scan_out[11]`); electrical failed only on top-r15's stale pending row and passed with `--only electrical` without it | 2082563 |
| so-bank-11 (release) | `dir_bank`, bank-r3 rebuilt by release 1.0 | SIGNOFF PASS, 28 passed, 6 not applicable | none | a4853da |
| so-top-7 (release) | `lenok_dir`, top-r12 of release 1.0 | SIGNOFF FAIL, 26 passed | slack (-3.2 ps setup at SS, -6.2 ps hold at FF, -12.9 ps output hold in shift at FF), clocks (port skew 104.6 ps at the request hub's lane-1 slot-0 entries, clock slew 80.2 ps at the north port gate's reset synchronizer), electrical (68 slew pins at SS) | a4853da |

`make signoff` rebuilds every level from a clean checkout and runs both sign-off runs, the hand-off views and the project's own checks; `make signoff RELEASE=1` makes both sign-off runs release runs. The own checks stand beside `signoff` only for targets that it does not measure: flat timing, insertion and skew across both levels, the bank budgets in all eight placements, the scan shift simulation, the four-state reset run, the layout targets and the drop at the PLL pins.

## Hand-off

`make views` writes the hand-off set of each level into `build/handoff/` from its final routed database: GDS (the top's with the banks merged), LEF abstract, Liberty at SS, TT and FF, Verilog netlist, SPEF of each corner and a standalone SDC of each mode. `make handoff-check` times the top's set as an integrator reads it, without the flow's database, and compares it with the final report. The PLL's views are in `views/`, the bank port budgets in the design specification, section 7.4, and the integration notes in `doc/integration.rst`.

## RTL freeze

The RTL is frozen at f43e8fe. Every later change to `rtl/` gives its reason in its commit message.

## Layout of the repository

| Folder | Content |
|---|---|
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

## Tools

The project needs the machine's tools as installed: `signoff` (the sign-off command; only SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, SymbiYosys with Yices, Python 3 and rumur (for `make model`, outside CI).

## Use

    make bench          # signoff lock, design and bench checks of both levels
    make model          # protocol models
    make formal         # k-induction of the response credit loop (formal-fault: its failing variant)
    make bank-place     # bank through placement and repair
    make bank-views     # bank to GDS, views and picture
    make ci             # the landing checks, as .ci/run calls them
    make signoff        # every level to GDS, sign-off of both, and the project's own checks
    make signoff RELEASE=1  # the same, with both sign-off runs as release runs
    make coverage       # line and branch coverage of both levels
    make flat           # flat timing of both routed levels
    make scan-sim-bank  # scan shift through every bank chain (scan-sim-top for the top)
    make layout-check   # layout targets that sign-off does not measure
    make ir-check       # drop at the PLL pins and the sum of both levels per rail
    make views          # hand-off set of both levels in build/handoff
    make handoff-check  # the top's hand-off set timed as an integrator reads it

`build/` holds every result and is not committed. `make signoff` runs every step even after a failure and prints each verdict; a failed own check whose key stands in `signoff/pending` counts as open.

## Open items

- **Flat hold at FF.** Flat timing of top-r17e3 misses hold at FF by 2.7 ps in func and in shift (8 endpoints each), at the response hub's queue-0 slot registers that the response outputs of banks 5 and 2 drive; flat timing reads these paths a few ps worse than the levels alone, and the timing ECO holds them to 2 ps on the top's views. A larger ECO margin on the paths from the bank outputs was not tried.
- **Bank budgets in all eight placements.** 223 misses in func at SS on top-r17e3, 87 at FF, 221 and 80 in shift: 133 are pull data input setup at the end banks `u_bank0` and `u_bank7`, the pull bus's far end, 60 output hold at the response outputs against a budget minimum of zero that ignores the bank's clock-to-output delay (specification, section 7.4), and 5 output setup, the worst -75.3 ps at `u_bank7/out_rsp_valid`.
- **Top slew.** Sign-off reads 4 pins over the 0.32 ns limit at SS on top-r17e3 (worst 0.3515 ns at the input buffer of `req0_data[19]`, then `req0_data[27]`, one repeater and the `rsp0_data[53]` output buffer) and 1 at TT. The timing ECO's slew repair on the extracted wires buffered these nets but made their hold paths 40 ps faster, and its route ECO was stopped with 77 violations (top-r17e), so it is not in the flow's defaults.
- **Global-routing estimate.** The global-routing stage times the tree with its own routes, before the tree's nets are bound to M4 and M5 for detailed routing. On top-r17 it read the top registers at 521.5 to 582.1 ps (487.9 to 573.3 ps extracted), had every endpoint that a bank output drives above its 25 ps margin where extraction read down to -3.2 ps, and had the port-1 output path at +26.1 ps of setup where extraction read -6.6 ps; the timing ECO closed both.
- **Hold repair of the response hub before routing.** The hub's setup margin in the flow's SDC is a clock pin uncertainty, which takes the clock's hold uncertainty off those pins, so the repairs before routing leave them about 10 ps short; set on the pins as well, it stopped the repair early (RSZ-0064) (`runs/top_route_thirteenth.rst`, sections 1 and 3).
- **`make signoff`.** A whole timed `make signoff` has not been run since release 1.0; its row gives release 1.0's figure. top-r17 was built from top-r15's placement database, which the flow's stages up to placement, unchanged since top-r15, made; a rebuild of top-r17 from synthesis has not been run (`runs/top_route_sixteenth.rst`, section 4).
- The timing ECO is the flow's default again (a793315): it makes the hold cells on failing setup paths smaller (`eco_hold_cells.tcl`), then repairs setup and hold to 2 ps, with the AHB and scan outputs held to 10 ps (`eco_output_margin.tcl`); it built top-r17e3. The bank's slew ECO on bank-r3's net3707 ran at a4853da and now names bank-r4's net2690. The ECO's clock balance (`eco_clock.tcl`) and its passes on the routed wires (`ECO_PASSES`) last ran on top-r10b and top-r11u, at b29bd26 and 35f81cb, its delay cells at the endpoints (`ECO_HOLD_AT_ENDPOINTS`) on top-r16e at 2082563, and its slew repair (`ECO_REPAIR_DESIGN`) on top-r17e at 6f5b3d3.
- The bank's mutants check on bank-r4 (so-bank-16) lists two survivors that no bench case kills yet: a constant bit of the write to `u_merge_buffer.written`, and in control `stage2_set == replay_set` stuck at 0 in `u_lookup.replay_blocked` (`rtl/bank/dir_lookup.sv`). so-bank-11 on bank-r3 listed one survivor and none in control; no case has been written for these two.
- The slice's mutants check lists one survivor, `u_response_hub.g_bank[4].u_queue1.count_down[1]` stuck at 0. No bench case can kill it, because the credits of each bank and port always add up to the queue depth of 2 and the count never reaches 3; `make formal` proves this by k-induction, and `make formal-fault` fails as it must with a bank reset that the hub does not see.
- The top's Liberty in the hand-off set has no timing arcs for the core-clock ports (request, response, pull and reply), because `core_clk` starts inside the block at the PLL; chip-level timing of those ports needs the flat netlist and SPEF.
- The bench's scoreboard counts an eviction as two in-flight entries and so accepts a RETRY that the RTL would not give. It takes the order of the two ports' requests for one set from the messages, so an answer from the older directory state is accepted as performed first when its request was taken before the other port's message appeared. Three interface rules have no bench case or model (interface specification, section 5).
- The lane_turns bound of 64 cycles rests on an estimate of about 30 cycles (22 measured), and its share checks rest on the bench's fixed traffic; in that traffic port 1 won all eight contested pairs, so no pair shows port 0 winning after port 1.
- The current acquire latency is exactly the limit of 8 cycles, with no stage left for a spine station.
- CI's early top run synthesizes the banks as black boxes, so it does not judge the bank paths. `.ci/run` in a fresh clone of e4b8360 with an empty HOME passed its 8 steps (8 passed, 0 failed) in 25 minutes.
