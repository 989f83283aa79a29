# Lenok-DIR

Lenok-DIR is one lazy release-coherence directory slice of a chiplet GPU, built hierarchically in ASAP7 at 900 MHz. A release bumps a per-region version instead of flushing, an acquire is answered at once when its version is current, and a read to a region with several owners is merged from their dirty bytes. The top level `lenok_dir` holds the crossbar spine, the port registers, the AHB-Lite register block and the PLL `u_pll`, and eight copies of the hardened bank partition `dir_bank` (`u_bank0` to `u_bank7`), each with four directory SRAMs and five merge-buffer register files.

<img src="runs/lenok_dir_routed.png" alt="Routed top level with its eight banks, top-r12 of release 1.0" width="480">

## Status

Release 1.0 is commit a4853da, and **release 1.0 is not signed off**. One `make signoff RELEASE=1` in a clean clone of that commit built both levels to GDS, ran both sign-off runs as release runs, wrote the hand-off views and ran every own check in 228 minutes (`runs/release_1_0.rst`, excerpts in `runs/release_1_0/`). The bank `dir_bank` it built is bank-r3 again and reads SIGNOFF PASS as a release run (so-bank-11). The top `lenok_dir` it built, top-r12, is routed to GDS with the banks merged in and no router violation, and reads SIGNOFF FAIL with 26 checks passed (so-top-7): slack (-3.2 ps setup at SS, -12.9 ps output hold in shift at FF), clocks (port skew and clock slew on two trees) and electrical (68 slew pins). The project's flat timing misses insertion (635.9 ps), skew (144.7 ps) and the bank budgets; every other own check passes. Each open item is listed below with its figure and cause, and in `signoff/pending`. The history of the earlier runs is in `runs/history.md`, the run table in `runs/runs.rst`.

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
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS as a release run, 28 checks passed, 6 not applicable | so-bank-11 on bank-r3 (release 1.0) | a4853da |
| Bank setup and hold | >= 0 at SS and FF | +15.1 ps setup at SS, +15.2 ps hold at FF | bank-r3 final report, rebuilt by release 1.0 | a4853da |
| Bank utilization | 54% (own band +- 2%) | 55.4% | `make layout-check`, release 1.0 | a4853da |
| Bank SLVT share | <= 25% of cells | 14.9% | same | a4853da |
| Bank clock sinks | narrow window | 191.6 to 247.1 ps at SS from the bank's clock pin, SRAM pins included | bank-r3 timed alone (`runs/bank_route_third.rst`) | 89f4ddd |
| Bank static IR drop | <= 0.7% | 0.335% (2.35 mV) | so-bank-11 | a4853da |
| Bank scan shift | every chain | 8 of 8 chains | `make scan-sim-bank`, release 1.0 | a4853da |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL as a release run, 26 passed; failed: slack, clocks, electrical | so-top-7 on top-r12 (release 1.0) | a4853da |
| Top setup and hold, routed | >= 0 at SS and FF | -3.2 ps setup (4 endpoints) at SS; -6.2 ps hold at FF (15); -12.9 ps output hold in shift at FF; no timing ECO | so-top-7 | a4853da |
| Top clocks | port skew <= 55.6 ps, clock slew <= 60 ps | port skew 104.6 ps at SS (4 lane-1 port registers), clock slew 80.2 ps at TT (5 pins) | so-top-7 | a4853da |
| Top slew | <= 0.32 ns | 68 pins over at SS, worst 0.367 ns | so-top-7 | a4853da |
| Top global routing | no overflow | 0, 1,197,678 um; +22.9 ps setup, +13.7 / +0.1 ps hold at SS / FF | top-r12 (release 1.0) | a4853da |
| Top detailed routing | 0 violations | 4 after iteration 8, 0 after the route ECO | top-r12 | a4853da |
| Core clock insertion | <= 595 ps | 635.9 ps at SS, 453.1 ps at FF, at the request hub's lane-1 slot-0 entries | `make flat`, release 1.0 | a4853da |
| Core clock skew, both levels | <= 100 ps | 144.7 ps at SS, 136.4 ps at FF; top registers 491.2 to 635.9 ps at SS | same | a4853da |
| Flat timing across both levels | closes | func SS -8.6 ps setup (8 endpoints), func FF -11.6 ps hold (56), shift FF -28.6 ps hold (72) | same | a4853da |
| Bank budgets in all eight placements | held in both modes | missed at 364 pins (func SS, worst -97.1 ps), 210 (func FF), 293 (shift SS, worst -100.3 ps), 135 (shift FF) | same | a4853da |
| Top SLVT share | <= 25% of cells | 11.0% | `make layout-check`, release 1.0 | a4853da |
| Channels between banks | <= 12 um | 11.664 um | same | a4853da |
| PLL keep-out and routing blockage | no cell within 8 um, no signal wire over the PLL | 0 cells, 0 shapes, blockage on all 10 routing layers | same | a4853da |
| Static IR at the PLL supply pins | <= 1% (7.0 mV) | 1.99 mV VDD, 3.41 mV VSS | `make ir-check`, release 1.0 | a4853da |
| Bank and top drop per rail | <= 2.5% (17.5 mV) | 9.84 mV VDD, 11.87 mV VSS | same, with so-bank-11's bank figures | a4853da |
| Top scan shift | every chain | 12 of 12 chains, 18,109 shift cycles | `make scan-sim-top`, release 1.0 | a4853da |
| Hand-off set read back | agrees with the final report | setup -3.25 ps at SS, hold -16.92 ps at FF, within 0.1 ps | `make handoff-check`, release 1.0 | a4853da |
| Outline goals | bank die <= 15,300 um2, top die <= 193,000 um2 | bank 14,604 um2, top 185,766 um2 | so-bank-11, so-top-7 | a4853da |
| `make signoff` time | under 5 hours | 228 minutes, with trials beside it | release 1.0 (`runs/release_1_0.rst`) | a4853da |

The IR figures of the top come from the project's own check with the bumps of the specification; sign-off's own ir check of the top feeds every M9 strap instead. Figures that rest on the typical-only SRAM views or on the bank's abstract are estimates (integration notes, section 8).

## Sign-off

Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS counts as signed off. The latest whole run of each level is listed in the following table; every earlier one is in `runs/history.md`.

| Run | Level and database | Verdict | Open checks | Commit |
|---|---|---|---|---|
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

- **Top timing after routing.** top-r12 (release 1.0) reads -3.2 ps setup at SS (4 endpoints, `u_bank0/out_rsp_msg[4]` into the response hub's port-0 output), -6.2 ps hold at FF on bank outputs into the hub's slot entries, and -12.9 ps output hold in shift at the AHB outputs, with no timing ECO. Four timing ECOs on routed tops did not end clean: top-r10c's reroute lost the repair's wires, `eco_passes.sh`'s three routes on top-r10c did not converge, eco_t on top-r11 kept 3 router violations, and eco_u, with the clock balance, leaf splits and slew repair before its repair, kept 11 and stopped in its second route round with DRT-0218, its hold delay cell at `reply_ready` costing 38.4 ps of setup once routed (`runs/top_route_twelfth.rst`, sections 7 and 11).
- **Core clock across both levels.** top-r12: 635.9 ps insertion and 144.7 ps skew at SS in flat timing, and 104.6 ps port skew in sign-off's clocks check. The latest registers are the request hub's lane-1 slot entries, whose two gates each clock a column 129 um tall beside the spine. Cloning those gates for the upper half of their registers brought the placed estimate of the top's registers from 506.9-602.3 ps to 508.1-558.0 ps on top-r11's placement, but cost setup at the clones' enable at global routing (-16.7 ps at best, with the latest at 588.5 ps, against -2.9 ps), and on release 1.0's placement the same settings made the latest register later (622.8 ps against 607.6 ps); it is in the flow, off by default (`runs/top_route_twelfth.rst`, section 12). A leaf split at the far register (eco_u) made it 4 ps later, not earlier.
- **Clock slew at the north port gate.** 80.2 ps at TT against 60 ps on 5 pins of top-r12; in top-r11 that reset synchronizer's leaf reached it 93.8 um from its buffer.
- **Bank budgets in all eight placements.** 364 misses in func at SS on top-r12. Most are output hold at the reply and response outputs, against a budget minimum of zero that ignores the bank's clock-to-output delay while the hub registers behind those outputs are clocked after the banks' mean (specification, section 7.4); the input setup misses lie at the end banks' pull bus and the injection bus from the register block (worst -97.1 ps at `u_bank4/in_inject_bit_b[0]`).
- **Slew on the top.** 68 pins over 0.32 ns at SS on top-r12, worst 0.367 ns.
- The slice's mutants check lists one survivor, `u_response_hub.g_bank[4].u_queue1.count_down[1]` stuck at 0. No bench case can kill it, because the credits of each bank and port always add up to the queue depth of 2 and the count never reaches 3; `make formal` proves this by k-induction, and `make formal-fault` fails as it must with a bank reset that the hub does not see.
- The top's Liberty in the hand-off set has no timing arcs for the core-clock ports (request, response, pull and reply), because `core_clk` starts inside the block at the PLL; chip-level timing of those ports needs the flat netlist and SPEF.
- The bench's scoreboard counts an eviction as two in-flight entries and so accepts a RETRY that the RTL would not give, and it applies the lane-0-first rule per set where the RTL applies it per bank at dispatch; three interface rules have no bench case or model (interface specification, section 5).
- The current acquire latency is exactly the limit of 8 cycles, with no stage left for a spine station.
- CI's early top run synthesizes the banks as black boxes, so it does not judge the bank paths. CI now runs `make coverage` as well: `.ci/run` in a fresh clone of 4a05738 with an empty HOME passed its 8 steps in 23 minutes, part of them beside a six-thread trial run.
