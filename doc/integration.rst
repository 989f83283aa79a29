=================================================================
Lenok-DIR integration notes
=================================================================

1 Block and hand-off
====================

Lenok-DIR is delivered as one hardened block, ``lenok_dir``, of 580.608 x 319.95 um. It contains eight placed copies of the hardened bank ``dir_bank`` and the PLL macro ``core_pll``. These notes describe release 1.0 (commit a4853da), which is not signed off: its top, top-r12, read SIGNOFF FAIL in its release run so-top-7 with slack, clocks and electrical open, and its bank, bank-r3 as rebuilt by the release run, read SIGNOFF PASS in so-bank-11 (release 1.0 run record). Every figure below names the run that produced it.

The views of each level are listed in the following table with their state at release 1.0.

==========================  ======  ============================================================================================
View                        Level   State
==========================  ======  ============================================================================================
GDS                         top     Written by the final stage of top-r12, with the banks' GDS merged
GDS                         bank    Written by bank-r3, rebuilt at a4853da
LEF abstract                bank    Written by the bank's views flow from bank-r3 (section 7.1)
LEF abstract                top     Written by ``make views`` into ``build/handoff`` (pins on their edges, supply on M9)
Liberty, SS, TT and FF      bank    Written by the bank's views flow from bank-r3
Liberty, SS, TT and FF      top     Written by ``make views``, one corner a session; no arcs at the core-clock ports
Netlist and SPEF            top     Written by the final stage of top-r12
SDC                         both    Functional and shift modes, from the committed constraints
PLL views                   PLL     Abstract, three Liberty views and behavioural model, no GDS
==========================  ======  ============================================================================================

Timing across the two levels is judged flat, from both netlists and their parasitics. A Liberty view of the top hides the paths inside the banks, so it serves for chip-level timing at the slice's ports only.

2 Clocks
========

2.1 Clock ports
---------------

The slice takes two clocks from outside and generates its core clock inside, as the following table shows.

==================  =========  ==========  =================================================================
Clock               Direction  Frequency   Use
==================  =========  ==========  =================================================================
``ref_clk``         in         100 MHz     PLL reference on the south edge, and the scan clock in shift mode
``fabric_clk``      in         500 MHz     AHB-Lite clock on the west edge, asynchronous to the core clock
``core_clk_north``  out        900 MHz     Core clock for the request and response neighbours
``core_clk_east``   out        900 MHz     Core clock for the pull and reply neighbours
==================  =========  ==========  =================================================================

The core clock ``core_clk`` is defined at ``u_pll/clk_out``. A neighbour launches the slice's inputs and captures its outputs on the forwarded clock of its edge. In shift mode both trees carry ``ref_clk``, and the forwarded clocks are generated from it.

2.2 Arrivals and forwarded clock delays
---------------------------------------

The clock arrivals of routed top-r12 are given in the following table, from the clock report (``make -C flow/lenok_dir clock-report``) and flat timing (``make flat``) on the extracted database of release 1.0. SS is 0.63 V and 100 C, FF is 0.77 V and 0 C, both with 5% on-chip variation.

=========================================================  ============  ============  ========================
Quantity                                                   SS            FF            Run and report
=========================================================  ============  ============  ========================
``core_clk`` at the top's 13,393 registers                 491.2 to      316.7 to      top-r12, clock report
                                                           635.9 ps      453.1 ps
``core_clk`` mean arrival at the top's registers           525.6 ps      351.7 ps      top-r12, clock report
``core_clk`` at the eight bank clock pins                  325.5 to      227.1 to      top-r12, clock report
                                                           330.0 ps      230.2 ps
``core_clk`` insertion at the latest register              635.9 ps      453.1 ps      top-r12, flat timing
``core_clk`` skew over both levels                         144.7 ps      136.4 ps      top-r12, flat timing
``core_clk_north`` at its port                             590.7 ps      402.1 ps      top-r12, clock report
``core_clk_north`` from the mean top register arrival      +65.1 ps      +50.4 ps      top-r12, clock report
``core_clk_east`` at its port                              550.5 ps      367.6 ps      top-r12, clock report
``core_clk_east`` from the mean top register arrival       +24.8 ps      +15.9 ps      top-r12, clock report
``fabric_clk`` at the register block's 289 registers       138.1 to      79.7 to       top-r12, clock report
                                                           267.8 ps      160.2 ps
=========================================================  ============  ============  ========================

Insertion is counted from ``u_pll/clk_out`` and is limited to 595 ps, and skew across both levels to 100 ps. top-r12 misses insertion at SS by 40.9 ps and skew by 44.7 ps at SS and 36.4 ps at FF; the latest registers are the request hub's lane-1 slot entries (release 1.0 run record, section 3). The clock report reads 147.8 ps of skew at SS, because it takes the banks' registers at the range of the bank view instead of at each register. The forwarded clock delays are measured against the mean arrival at all of the top's core registers, which is how the clock report computes them. The port budgets of section 3.1 count from the mean arrival at the port registers instead.

The sign-off run so-top-7 measured the clock at the port registers alone, with the figures of the following table. Its timer and the clock report differ, so the two tables should not be subtracted from each other.

=========================  =============  ===========  ===========  ===========  =======================================
Clock                      Port regs      SS mean      TT mean      FF mean      Largest distance from the mean
=========================  =============  ===========  ===========  ===========  =======================================
``core_clk``               1,420          489.6 ps     384.2 ps     328.5 ps     104.6 ps at SS (limit 55.6 ps, missed)
``fabric_clk``             280            220.9 ps     163.5 ps     132.2 ps     92.7 ps at SS (limit 100 ps)
=========================  =============  ===========  ===========  ===========  =======================================

Inside a bank the core clock reaches the registers 162.6 to 219.7 ps after the bank's clock pin at SS and 105.1 to 139.7 ps at FF, as the bank's Liberty views state (bank-r3). The bank's own sign-off run so-bank-11 reads a mean arrival of 212.9 ps at SS and 130.8 ps at FF at its port registers, with 37.4 ps of skew.

3 Ports and budgets
===================

3.1 Slice port budgets
----------------------

The ports and their messages are defined in the Lenok-DIR interface specification, sections 2 and 3. Request and response ports lie on the north edge, pull and reply ports on the east edge, the AHB-Lite, reset and scan ports on the west edge and ``ref_clk`` on the south edge beside the PLL. Every budget counts from the mean clock arrival at the port registers, with a minimum of zero, in both modes. The slice's budgets are listed in the following table.

===============================  ======  ===========  ==========  ===========  ==========  ===================
Ports                            Edge    Clock        Input max   Input min    Output max  Output min
===============================  ======  ===========  ==========  ===========  ==========  ===================
``req*``, ``rsp*``               north   core_clk     450 ps      0            450 ps      0
``pull_*``, ``reply_*``          east    core_clk     550 ps      0            550 ps      0
``ahb_*``                        west    fabric_clk   900 ps      0            900 ps      0
``scan_in``, ``scan_out``        west    scan_clk     3.0 ns      0            3.0 ns      0
===============================  ======  ===========  ==========  ===========  ==========  ===================

In functional mode the scan ports carry a token budget of 100 ps only, so that every chain end is constrained. ``core_rst_n`` is asynchronous and is bounded to 2 ns to its synchronizers and the PLL. ``test_mode`` and ``scan_en`` are static in both modes. Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load, so a neighbour that drives more weakly or loads more heavily must time the ports concerned again.

3.2 Port paths that miss
------------------------

The port paths that missed in so-top-7 and in flat timing of top-r12 are listed in the following table.

===========================  ==================================================  ==============================  =====================
Mode and check               Path                                                Slack                           Run
===========================  ==================================================  ==============================  =====================
shift output hold            Register block to the ``ahb_hrdata`` outputs        -12.9 ps at FF (9 outputs)      so-top-7
shift output hold            Register block to the ``ahb_hrdata`` outputs        -28.6 ps at FF                  flat timing, top-r12
===========================  ==================================================  ==============================  =====================

The worst setup path of so-top-7 (-3.2 ps at SS) and its functional hold misses (-6.2 ps at FF) lie inside the slice, from the bank response outputs into the response hub, and are not port paths.

3.3 Bank port budgets
---------------------

The bank's port budgets are those of the table of port groups in the Lenok-DIR design specification, section 7.4 (Bank port budgets). One set of bank constraints must hold in all eight placements. Flat timing of top-r12 checks them at every bank pin and misses them as the following table shows.

=====  ======  ========  ========================================================  ========
Mode   Corner  Misses    Worst                                                     Run
=====  ======  ========  ========================================================  ========
func   SS      364 pins  -97.1 ps, input setup at ``u_bank4/in_inject_bit_b[0]``    top-r12
func   FF      210 pins  -32.3 ps, output hold at ``u_bank1/out_rsp_msg[5]``        top-r12
shift  SS      293 pins  -100.3 ps, input setup at ``u_bank4/in_inject_bit_b[0]``   top-r12
shift  FF      135 pins  -30.6 ps, output hold at ``u_bank1/out_rsp_msg[5]``        top-r12
=====  ======  ========  ========================================================  ========

Most misses are output holds at the reply and response outputs, against the budget's minimum output delay of zero, which does not count the bank's own clock-to-output delay (design specification, section 7.4); the input setup misses lie at the end banks' pull bus and the injection bus from the register block. The bank's scan inputs, which missed by 2.5 ns before the scan budgets of 89f4ddd, no longer miss.

4 Reset
=======

``core_rst_n`` resets the PLL and the core domain, and ``ahb_hresetn`` resets the register block alone. Their minimum lengths are given in the following table, from the Lenok-DIR design specification, section 5.3, and the core_pll datasheet, section 3.2.

==================================  ==============================  ==================================================
Requirement                         Value                           Reason
==================================  ==============================  ==================================================
``core_rst_n`` low                  100 ns (10 ``ref_clk`` cycles)  PLL reset and 50 fabric cycles for every handshake
``ahb_hresetn`` low                 2 ``fabric_clk`` cycles         Two edges at every register of the register block
``ahb_hresetn`` release             In step with ``fabric_clk``     Timed as an AHB input
``PLL_DIV`` written before release  at least 20 ns                  Divider setup at the PLL's ``reset_n``
``PLL_DIV`` held after release      at least 20 ns                  Divider hold at the PLL's ``reset_n``
==================================  ==============================  ==================================================

The start-up that follows the release of ``core_rst_n`` is timed in the following table.

====  ==================================================  ================================================
Step  Event                                               Time
====  ==================================================  ================================================
1     PLL lock                                            20th ``ref_clk`` edge after release, 200 ns
2     Both request ports ready                            278th core edge after lock, or 279th
3     ``STATUS.core_ready`` reads 1                       From the first snapshot after step 2
====  ==================================================  ================================================

In test mode the wait for lock is skipped, and the request ports are ready on the 278th ``ref_clk`` edge after the release. A start from power-up runs in the following order:

1. Start ``ref_clk`` and ``fabric_clk`` and hold both resets low.
2. Release ``ahb_hresetn``. While ``core_rst_n`` is still low, write ``PLL_DIV`` if the core clock is not to be 900 MHz.
3. Release ``core_rst_n`` at least 20 ns after the write has completed.
4. Wait until ``STATUS.core_ready`` reads 1.
5. Have every L2 write back and drop the slice's lines and versions, then start traffic.

Every core port's valid and ready fall as soon as ``core_rst_n`` falls, even while the core clock is stopped. A fatal directory error, counted in ``ECC_FATAL``, must be followed by a core reset, and every core reset requires step 5 again. The effect of each reset alone is stated in the Lenok-DIR interface specification, section 7.

5 PLL programming
=================

``u_pll`` multiplies the 100 MHz reference by ``fbdiv`` and divides by 2 to the power ``postdiv``. The register block holds both in ``PLL_DIV`` at offset 0x004 of the AHB-Lite window, and the PLL samples them only when ``core_rst_n`` rises. The programming rules are given in the following table.

==================================  ==============================================================================
Item                                Value
==================================  ==============================================================================
``PLL_DIV`` fields                  ``fbdiv`` in bits 6 to 0, ``postdiv`` in bits 9 to 8
Reset value                         0x0000_0009, ``fbdiv`` 9 and ``postdiv`` 0, 900 MHz
Output frequency                    100 MHz x ``fbdiv`` / 2 to the power ``postdiv``
Allowed ``fbdiv``                   4 to 127. Below 4 there is no output and no lock, so ``core_ready`` stays 0
Timed range                         900 MHz and below. The slice is timed at 900 MHz only
Taken                               At the next release of ``core_rst_n``, never while the PLL runs
Lock                                20 ``ref_clk`` cycles after the release, read as ``STATUS.pll_lock``
==================================  ==============================================================================

A write that completes within 20 ns of the release gives an unspecified core clock until the next core reset. A fabric reset returns ``PLL_DIV`` to its reset value without disturbing the running PLL. The paths into the divider pins and through ``lock`` carry the two written timing exceptions of the core_pll datasheet, section 4.

6 Power
=======

6.1 Supply and bumps
--------------------

The slice has one supply, VDD at 0.7 V, and its ground VSS. The PLL draws from them too. Both are taken from bump arrays on M9, on M8 and M9 straps of 1.6 um every 5.4 um with VDD and VSS alternating. The arrays of the own IR check (``make ir-check``) are described in the following table.

=================================  ==============================  ==============================
Item                               VDD                             VSS
=================================  ==============================  ==============================
Bumps                              72                              66
Pitch                              50 um                           50 um
Pad                                16 um, over a strap of its net  16 um, over a strap of its net
Placement                          Centred on the PLL's VDD pins   Offset 25 um in x and y
Nearest bump to a PLL supply pin   4.2 um                          20.6 um
=================================  ==============================  ==============================

6.2 Currents
------------

The currents that the package must supply are derived in the following table from the measured powers at 0.7 V.

=============================  ===========  ===========  ==============================================
Consumer                       Power        Current      Run
=============================  ===========  ===========  ==============================================
One bank                       52.43 mW     74.9 mA      so-bank-11, TT, workload run (estimate)
PLL                            2.1 mW       3.0 mA       core_pll datasheet (abstract, estimate)
Slice                          442.2 mW     632 mA       so-top-7, TT, workload run (estimate)
Slice, IR analysis             451.7 mW     645 mA       ``make ir-check`` on top-r12 (estimate)
=============================  ===========  ===========  ==============================================

Of the slice's 442.2 mW, sign-off counts 423.6 mW as macros, which are the eight banks and the PLL. The workload activity comes from a simulation without cell delays, so glitch power is left out. The IR analysis takes the top's own logic at the tool's default activity, hence its higher total.

6.3 Static drop
---------------

The static drop allowed on each rail is shared between the levels, because their drops add. The shares and the measured drops are given in the following table, as a share of 0.7 V.

=========================  ========  =========  ===========  ===========  =============================================
Where                      Share     Limit      VDD          VSS          Run
=========================  ========  =========  ===========  ===========  =============================================
Inside a bank              0.7%      4.9 mV     2.16 mV      2.35 mV      so-bank-11
Top grid                   1.8%      12.6 mV    7.68 mV      9.52 mV      ``make ir-check`` on top-r12, with the bumps
Top grid, all M9 pins fed  1.8%      12.6 mV    4.03 mV      4.88 mV      so-top-7, every M9 pin shape an ideal source
Bank and top per rail      2.5%      17.5 mV    9.84 mV      11.87 mV     ``make ir-check`` on top-r12
PLL supply pins            1.0%      7.0 mV     1.99 mV      3.41 mV      ``make ir-check`` on top-r12
=========================  ========  =========  ===========  ===========  =============================================

Every drop rests on the analysis powers of the SRAM macros (2.0 mW for each ``fakeram_256x64`` and 1.2 mW for each ``fakeregfile_64x64``) and on the PLL's stated 3 mA, not on models of those macros, so every figure of this section is an estimate. The sum per rail adds the bank's worst drop (so-bank-11) to the top grid's worst drop anywhere on the die.

7 Bank abstract and placement rules
===================================

7.1 Bank abstract
-----------------

The bank abstract is a CLASS BLOCK with the properties of the following table (bank-r3, as rebuilt by release 1.0 at a4853da).

=======================  ==================================================================================
Item                     Value
=======================  ==================================================================================
Size                     121.824 x 119.88 um
Signal pins              929, all on M5 at the south edge, their shapes from x = 2.016 to 121.656 um
Supply pins              VDD and VSS on M6, horizontal stripes across the bank's width
Obstruction              M1 to M6 from (1.08, 0) to (121.667, 119.669) um. M7 and above are open
Routing inside           M2 to M6 for signals
Clock pin                ``clk`` at mid-edge among the request lane pins
=======================  ==================================================================================

The pin order along the edge follows the data flow, as given in the Lenok-DIR design specification, section 6.3.

7.2 Placement
-------------

Column ``c`` (0 at the west) holds ``u_bank<c>`` in the north row, placed R0, and ``u_bank<7-c>`` in the south row, placed MX, so that every bank's pin edge faces the spine. The placed origins of top-r12 are listed in the following table.

==============  =======  ===========  ====================
Instance        Row      Orientation  Origin (um)
==============  =======  ===========  ====================
``u_bank0``     north    R0           (50.112, 191.856)
``u_bank1``     north    R0           (183.600, 191.856)
``u_bank2``     north    R0           (317.088, 191.856)
``u_bank3``     north    R0           (450.576, 191.856)
``u_bank7``     south    MX           (50.112, 8.016)
``u_bank6``     south    MX           (183.600, 8.016)
``u_bank5``     south    MX           (317.088, 8.016)
``u_bank4``     south    MX           (450.576, 8.016)
``u_pll``       south    R0           (7.776, 7.968)
==============  =======  ===========  ====================

The placement rules and what the layout check (``make layout-check``) reads on top-r12 are given in the following table.

==================================  =====================================================  ====================================
Rule                                Value                                                  top-r12
==================================  =====================================================  ====================================
Channels between bank columns       at most 12 um, plain routing                           11.664 um between every pair
Spine between the rows              64 um                                                  63.96 um, y = 127.896 to 191.856 um
Rows' halo around a bank            1.08 um
Top straps' halo around a bank      0.54 um, the bank's own M7 straps cross it
PLL placement keep-out              8 um around the footprint, hard blockage               0 cells, blockage present
PLL routing blockage                signal nets over the footprint on every layer          on all 10 routing layers
Signal wires over the PLL           none                                                   0 shapes of 46,878 routed nets
Top routing layers                  M2 to M7 for signals, M8 and M9 for the grid only      flow setting, not measured
Die outline ratio                   2:1 within 10%                                         1.815
SLVT share of the top's cells       at most 25%                                            11.0% (4,848 of 43,921)
==================================  =====================================================  ====================================

The PLL's placement blockage runs from (0.864, 1.08) to (40.776, 45.968) um, clipped to the core on its west and south sides. The top's supply reaches the PLL's M5 pins through the open M6 bands and M7 columns of its abstract, as described in the core_pll datasheet, section 6. The bank's own layout check on bank-r3 reads 55.4% utilization, within two points of the 54% target.

8 Estimates
===========

The figures of this document that rest on typical-only SRAM models or on abstracts are estimates, as listed in the following table.

=================================================  ===================================================================
Figure                                             Basis
=================================================  ===================================================================
Every timing path through an SRAM                  Typical-only views of ``fakeram_256x64`` and ``fakeregfile_64x64``, derated by a further 10% in each direction
The bank's Liberty views                           Made from the bank's timing, which includes those SRAM paths
Flat timing and the top's sign-off slack           Include the SRAM paths, and so-top-7 times the banks by their Liberty views
Bank and slice power, all IR drops                 Analysis powers of the SRAMs and the PLL's stated current
PLL supply drop                                    The PLL's abstract, whose pins stand for a layout that the slice does not hold
PLL timing                                         Liberty views written for the abstract, whose only arc to ``clk_out`` gives its stated transition
Top DRC and LVS                                    ``core_pll`` is a black box and ``dir_bank`` is traced to its pins
=================================================  ===================================================================

9 What was run
==============

The runs behind this document are listed in the following table. All of them were run by release 1.0's ``make signoff RELEASE=1`` at a4853da on the databases that it built, except the clock report, which was run on the same databases after it.

=======================================  ==========  ==============================================================
Run                                      Level       Result
=======================================  ==========  ==============================================================
Release sign-off so-bank-11              bank        SIGNOFF PASS, 28 checks passed, 6 not applicable
Release sign-off so-top-7                top         SIGNOFF FAIL, 26 passed; slack, clocks and electrical (68 slew pins at SS) open
Flat timing (``make flat``)              both        FAIL on setup, hold, insertion, skew and bank budgets
Clock report                             top         FAIL on insertion and skew
Layout check (``make layout-check``)     both        PASS: the bank's 4 targets and the top's 9
IR check (``make ir-check``)             both        PASS on every item
Scan shift (``make scan-sim-top``)       both        12 of 12 chains, 18,109 shift cycles
Hand-off set (``make handoff-check``)    top         PASS: agrees with the final report within 0.1 ps at SS and FF
=======================================  ==========  ==============================================================

The following were not run. No timing ECO was run on top-r12, whose setup, hold, clock and slew misses it needs; four such ECOs on earlier tops did not route clean. Sign-off's DRC deck ran on 378 of the die's 1,888 windows. LVS in this kit traces metal and vias to the cells' pins and extracts no device. The PLL has no GDS and was checked only as its abstract. Capture in scan mode is not timed.

10 Test mode and scan
=====================

In functional use ``test_mode`` and ``scan_en`` are tied to 0. With both at 1, ``ref_clk`` clocks every scan flop at up to 100 MHz, and each chain shifts one bit per cycle from ``scan_in[n]`` to ``scan_out[n]``. The twelve chains are assigned as in the following table.

========  ===============================================
Chains    Content
========  ===============================================
0 to 7    Chain ``n`` of each of the eight banks, in series
8 to 10   Core-domain flops of the top level
11        Register block flops
========  ===============================================

A chain may invert the shifted data, and each chain's exact length and parity are taken from the delivered netlist. The chain lengths are given in the Lenok-DIR design specification, section 9. The scan shift simulation passed all 12 chains on the netlist of top-r12 (release 1.0).

11 Obligations of the L2s
=========================

The slice keeps the L2s coherent only if every L2 keeps the rules of the Lenok-DIR interface specification, section 4.5. These rules cover write permission, when a version is adopted, answering every PULL, RECALL and FORWARD, accepting responses at all times, and writing back and dropping the slice's lines and versions after a core reset. An L2 that breaks any of them can receive stale data without any error being reported.
