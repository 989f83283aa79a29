# Lenok-DIR

Lenok-DIR is one lazy release-coherence directory slice of a chiplet GPU, built hierarchically in ASAP7 at 900 MHz. A release bumps a per-region version instead of flushing, an acquire is answered at once when its version is current, and a read to a region with several owners is merged from their dirty bytes. The top level `lenok_dir` holds the crossbar spine, the port registers, the AHB-Lite register block and the PLL `u_pll`, and eight copies of the hardened bank partition `dir_bank` (`u_bank0` to `u_bank7`), each with four directory SRAMs and five merge-buffer register files.

<img src="runs/lenok_dir_routed.png" alt="Routed top level with its eight banks, top-r14e" width="480">

## Status

Release 1.0 is commit a4853da, and **release 1.0 is not signed off**. One `make signoff RELEASE=1` in a clean clone of that commit built both levels to GDS, ran both sign-off runs as release runs, wrote the hand-off views and ran every own check in 228 minutes (`runs/release_1_0.rst`, excerpts in `runs/release_1_0/`). The bank `dir_bank` it built is bank-r3 again and reads SIGNOFF PASS as a release run (so-bank-11). The top `lenok_dir` it built, top-r12, is routed to GDS with the banks merged in and no router violation, and reads SIGNOFF FAIL with 26 checks passed (so-top-7): slack (-3.2 ps setup at SS, -12.9 ps output hold in shift at FF), clocks (port skew and clock slew on two trees) and electrical (68 slew pins). The project's flat timing misses insertion (635.9 ps), skew (144.7 ps) and the bank budgets; every other own check passes. Each open item is listed below with its figure and cause, and in `signoff/pending`. The history of the earlier runs is in `runs/history.md`, the run table in `runs/runs.rst`.

After release 1.0 the top was built again with its cells kept in the spine and each request hub slot's registers drawn together after global placement, and for the first time a timing ECO on the routed top ended with no router violation: top-r14e (the flow of af90d78 to detailed routing on release 1.0's synthesis and floorplan, its ECO with the settings of 8ba35f2; from 4adfda0 on the flow carries the settings of both, and no rebuild from it has been run). Sign-off run so-top-9 on top-r14e reads SIGNOFF FAIL with 24 checks passed: slack (-4.5 ps setup at SS on one input path, every hold check met), clocks (clock slew 62.4 ps at TT on two pins against 60 ps; port skew passes) and electrical (60 slew pins at SS on nets that bank outputs drive without a buffer); its levels check failed against release 1.0's bank report and passed when run alone after so-bank-12. Flat timing reads 595.0 ps insertion and 100.2 ps skew at SS, each over its limit by less than 0.2 ps. The bank's own run on this machine's bank-r3 GDS, so-bank-12, reads SIGNOFF PASS. Every other own check passes on top-r14e (`runs/top_route_thirteenth.rst`).

## Targets and measured results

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

## Sign-off

Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS counts as signed off. The latest whole run of each level and release 1.0's are listed in the following table; every earlier one is in `runs/history.md` and the run records.

| Run | Level and database | Verdict | Open checks | Commit |
|---|---|---|---|---|
| so-bank-12 | `dir_bank`, bank-r3 on this machine | SIGNOFF PASS, 28 passed, 6 not applicable | none | 4adfda0 |
| so-top-9 | `lenok_dir`, top-r14e | SIGNOFF FAIL with 24 checks passed | slack (-4.5 ps setup at SS on `pull_valid`), clocks (clock slew 62.4 ps at TT on two pins), electrical (60 slew pins at SS); levels failed against release 1.0's bank report and passed with `--only levels` once so-bank-12 was in place | 8ba35f2 |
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

- **Top timing after routing.** top-r14e reads -4.5 ps setup at SS in so-top-9 on one input path, `pull_valid` into `u_data_hub.pull_event`, which the flow's final report read above its ECO's 5 ps margin; every hold check passes there. Its timing ECO (146 hold buffers, 196 cells) is the first on a routed top whose route ended clean; the four before it did not (`runs/top_route_twelfth.rst`, sections 7 and 11; `runs/top_route_thirteenth.rst`, section 5).
- **Core clock across both levels.** top-r14e: 595.0 ps insertion and 100.2 ps skew at SS in flat timing, each over its limit by less than 0.2 ps (release 1.0's top: 635.9 and 144.7 ps). The latest top register is now a response hub slot entry, the earliest `u_core_status.inject_bit_b[4]` at 494.8 ps. The request hub's slot registers, which made release 1.0's latest, are drawn together after global placement (`place_spine.tcl`); the gate clones of the twelfth top run record stay off.
- **Clock slew.** 62.4 ps at TT against 60 ps on two pins of one response hub slot (`u_response_hub.g_bank[0].u_queue1.g_slot[0]`) on top-r14e; not yet read. The north port gate's synchronizer, 80.2 ps in release 1.0, now sits in the spine and passes.
- **Slew on the top.** 60 pins over 0.32 ns at SS on top-r14e, worst 0.4925 ns, on nets that bank 2's response outputs drive over 125 to 147 um with no buffer at the bank pin; the repair after global routing, now with a 30% margin, did not buffer them.
- **Bank budgets in all eight placements.** 345 misses in func at SS on top-r14e. Most are output hold at the reply and response outputs, against a budget minimum of zero that ignores the bank's clock-to-output delay while the hub registers behind those outputs are clocked after the banks' mean (specification, section 7.4); the input setup misses lie at the end banks' request and pull buses (worst -116.2 ps at `u_bank7/in_req1_msg[11]`).
- **Hold repair of the response hub before routing.** The hub's setup margin in the flow's SDC is a clock pin uncertainty, which takes the clock's hold uncertainty off those pins, so the repairs before routing leave them about 10 ps short; set on the pins as well, it stopped the repair early (RSZ-0064). top-r14 read -10.1 ps there before its ECO, which closed it (`runs/top_route_thirteenth.rst`, sections 1 and 3).
- The slice's mutants check lists one survivor, `u_response_hub.g_bank[4].u_queue1.count_down[1]` stuck at 0. No bench case can kill it, because the credits of each bank and port always add up to the queue depth of 2 and the count never reaches 3; `make formal` proves this by k-induction, and `make formal-fault` fails as it must with a bank reset that the hub does not see.
- The top's Liberty in the hand-off set has no timing arcs for the core-clock ports (request, response, pull and reply), because `core_clk` starts inside the block at the PLL; chip-level timing of those ports needs the flat netlist and SPEF.
- The bench's scoreboard counts an eviction as two in-flight entries and so accepts a RETRY that the RTL would not give. It takes the order of the two ports' requests for one set from the messages, so an answer from the older directory state is accepted as performed first when its request was taken before the other port's message appeared. Three interface rules have no bench case or model (interface specification, section 5).
- The lane_turns bound of 64 cycles rests on an estimate of about 30 cycles (22 measured), and its share checks rest on the bench's fixed traffic; in that traffic port 1 won all eight contested pairs, so no pair shows port 0 winning after port 1.
- The current acquire latency is exactly the limit of 8 cycles, with no stage left for a spine station.
- CI's early top run synthesizes the banks as black boxes, so it does not judge the bank paths. CI now runs `make coverage` as well: `.ci/run` in a fresh clone of 8c69c37 with an empty HOME passed its 8 steps in 19 minutes.
