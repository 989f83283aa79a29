# Lenok-DIR

Lenok-DIR is one lazy release-coherence directory slice of a chiplet GPU, built hierarchically in ASAP7 at 900 MHz. A release bumps a per-region version instead of flushing, an acquire is answered at once when its version is current, and a read to a region with several owners is merged from their dirty bytes. The top level `lenok_dir` holds the crossbar spine, the port registers, the AHB-Lite register block and the PLL `u_pll`, and eight copies of the hardened bank partition `dir_bank` (`u_bank0` to `u_bank7`), each with four directory SRAMs and five merge-buffer register files.

<img src="runs/lenok_dir_routed.png" alt="Routed top level with its eight banks, top-r11" width="480">

## Status

The design is **not signed off**, and release 1.0 has not been made. The bank `dir_bank` is signed off: bank-r3, built at 89f4ddd with its slew ECO fixed at 6b5c1c0, read SIGNOFF PASS with 27 checks passed in so-bank-10. The top `lenok_dir` is routed to GDS with the banks merged in, without router violations: top-r11, built on bank-r3's views, reads -6.3 ps setup and -22.5 ps hold at FF in its final report, without a timing ECO. Its whole sign-off run so-top-6 reads SIGNOFF FAIL with 24 checks passed, open on slack, slew and the clock leaf of one request-hub slot, and the project's flat timing misses skew (106.0 ps), insertion (602.2 ps) and the bank budgets. `make` builds top-r11's flow and ECO chain from d9887b1 on. Each open item is listed below with its figure and cause, and in `signoff/pending`. The history of the earlier runs and figures is in `runs/history.md`, the run table in `runs/runs.rst`.

## Targets and measured results

Each target is listed once in the following table, with its latest figure, the run that made it and the commit it was made at.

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

The IR figures of the top come from the project's own check with the bumps of the specification; sign-off's own ir check of the top feeds every M9 strap instead. Figures that rest on the typical-only SRAM views or on the bank's abstract are estimates (integration notes, section 8).

## Sign-off

Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS counts as signed off. The latest whole run of each level is listed in the following table; every earlier one is in `runs/history.md`.

| Run | Level and database | Verdict | Open checks | Commit |
|---|---|---|---|---|
| so-bank-10 | `dir_bank`, bank-r3 | SIGNOFF PASS, 27 passed | none (so-bank-8 and so-bank-9 on the same bank failed electrical and sdc, fixed since; `runs/bank_route_third.rst`) | 6b5c1c0 |
| so-top-6 | `lenok_dir`, top-r11 | SIGNOFF FAIL, 24 passed | crossings (chain 11 ends on another register; the entry now takes any register of the register block, and `--only crossings` passes), clocks (one leaf of 89 um: 103 ps clock slew at TT, 65.1 ps port skew); open: slack (-6.3 ps setup at SS, -21.8 ps output hold in shift at FF), electrical (55 slew pins at SS) | 3294cf8 |

`make signoff` rebuilds every level from a clean checkout and runs both sign-off runs, the hand-off views and the project's own checks. The own checks stand beside `signoff` only for targets that it does not measure: flat timing, insertion and skew across both levels, the bank budgets in all eight placements, the scan shift simulation, the four-state reset run, the layout targets and the drop at the PLL pins.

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
    make flat           # flat timing of both routed levels
    make scan-sim-bank  # scan shift through every bank chain (scan-sim-top for the top)
    make layout-check   # layout targets that sign-off does not measure
    make ir-check       # drop at the PLL pins and the sum of both levels per rail
    make views          # hand-off set of both levels in build/handoff
    make handoff-check  # the top's hand-off set timed as an integrator reads it

`build/` holds every result and is not committed. `make signoff` runs every step even after a failure and prints each verdict; a failed own check whose key stands in `signoff/pending` counts as open.

## Open items

- **Top timing after routing.** top-r11, built on bank-r3 with the response hub's 45 ps setup margin before detailed routing and the shift mode's port input hold in the flow's repair, moved only 3.4 ps of setup from global routing to extraction (top-r10: 65.6 ps) and reads -6.3 ps setup (one endpoint, `u_bank3/out_rsp_msg[4]` into the hub's port-0 output) and -22.5 ps hold at FF without any timing ECO. A timing ECO on its extracted wires reached +5.4 ps setup and +10.0 ps hold, but its 452 cells congested global routing (GRT-0116) and their route among held nets did not end clean (`runs/top_route_twelfth.rst`, section 7). Timing passes on the routed wires with the other nets free (`eco_passes.sh`) stopped on a pin without access (DRT-1231); they are not yet a stage of the flow.
- **Core clock across both levels.** top-r11: 602.2 ps insertion and 106.0 ps skew at SS in flat timing. The banks' sinks, SRAM pins included, lie within 62.2 ps and the bank clock pins within 6.6 ps, so the miss is the top's own register spread, 496.2 to 602.2 ps; the latest registers, the request hub's lane-1 slot-0 entries, sit on a leaf with 103 ps of clock slew at TT (sign-off's clocks check).
- **Bank budgets in all eight placements.** The shift-mode misses at `u_bank0`'s scan inputs are gone with the scan budgets derived from the slice's; the worst misses left are the top's own paths (the hub's slot clock-gate enables clocked about 215 ps early, -87.2 ps; the pull bus to the end banks in shift, -84.1 ps), and the count of misses rose from top-r10c's without being examined.
- **Slew on the top.** 55 pins over 0.32 ns at SS on top-r11 (top-r10c: 95), worst 0.354 ns.
- The slice's mutants check lists one survivor, `u_response_hub.g_bank[4].u_queue1.count_down[1]` stuck at 0. No bench case can kill it, because the credits of each bank and port always add up to the queue depth of 2 and the count never reaches 3; `make formal` proves this by k-induction, and `make formal-fault` fails as it must with a bank reset that the hub does not see.
- The top's Liberty in the hand-off set has no timing arcs for the core-clock ports (request, response, pull and reply), because `core_clk` starts inside the block at the PLL; chip-level timing of those ports needs the flat netlist and SPEF.
- The bench's scoreboard counts an eviction as two in-flight entries and so accepts a RETRY that the RTL would not give, and it applies the lane-0-first rule per set where the RTL applies it per bank at dispatch; three interface rules have no bench case or model (interface specification, section 5).
- The current acquire latency is exactly the limit of 8 cycles, with no stage left for a spine station.
- CI's early top run synthesizes the banks as black boxes, so it does not judge the bank paths. `.ci/run` in fresh clones of 3294cf8 and cf3d657 with an empty HOME passed its seven steps.
- `make signoff` now runs the bank's sign-off beside the top's flow; it has not been timed end to end from a clean checkout, and release 1.0 waits for it.
