=================================================================
Lenok-DIR integration notes
=================================================================

1 Block and hand-off
====================

Lenok-DIR is delivered as one hardened block, ``lenok_dir``, of 580.608 x 319.95 um. It contains eight placed copies of the hardened bank ``dir_bank`` and the PLL macro ``core_pll``. The block is not signed off. Its latest routed database is top-r10c, built at commit 7f3639c, whose whole sign-off run so-top-5 read SIGNOFF FAIL with setup, hold and slew open. The bank alone is signed off (so-bank-7, SIGNOFF PASS). Every figure below names the run that produced it, and the figures of top-r10c will change with the next top run.

The views of each level are listed in the following table with their state at top-r10c.

==========================  ======  ============================================================================================
View                        Level   State
==========================  ======  ============================================================================================
GDS                         top     Written by the final stage of top-r10c, with the banks' GDS merged
GDS                         bank    Written by bank-eco, rebuilt at 7f3639c
LEF abstract                bank    Written by the bank's views flow from bank-eco (section 7.1)
LEF abstract                top     Written by ``make views`` into ``build/handoff`` (pins on their edges, supply on M9)
Liberty, SS, TT and FF      bank    Written by the bank's views flow from bank-eco
Liberty, SS, TT and FF      top     Written by ``make views``, one corner a session; no arcs at the core-clock ports
Netlist and SPEF            top     Written by the final stage of top-r10c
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

The clock arrivals of routed top-r10c are given in the following table, from the clock report (``make -C flow/lenok_dir clock-report``) and flat timing (``make flat``) on the extracted database. SS is 0.63 V and 100 C, FF is 0.77 V and 0 C, both with 5% on-chip variation.

=========================================================  ============  ============  ========================
Quantity                                                   SS            FF            Run and report
=========================================================  ============  ============  ========================
``core_clk`` at the top's 13,393 registers                 469.3 to      323.2 to      top-r10c, clock report
                                                           595.3 ps      417.6 ps
``core_clk`` mean arrival at the top's registers           528.2 ps      355.8 ps      top-r10c, clock report
``core_clk`` at the eight bank clock pins                  321.5 to      222.8 to      top-r10c, clock report
                                                           350.7 ps      248.8 ps
``core_clk`` insertion at the latest register              595.3 ps      417.6 ps      top-r10c, flat timing
``core_clk`` skew over both levels                         126.1 ps      94.4 ps       top-r10c, flat timing
``core_clk_north`` at its port                             581.4 ps      396.4 ps      top-r10c, clock report
``core_clk_north`` from the mean top register arrival      +53.1 ps      +40.6 ps      top-r10c, clock report
``core_clk_east`` at its port                              550.1 ps      372.9 ps      top-r10c, clock report
``core_clk_east`` from the mean top register arrival       +21.9 ps      +17.1 ps      top-r10c, clock report
``fabric_clk`` at the register block's 289 registers       140.9 to      80.7 to       top-r10c, clock report
                                                           270.3 ps      160.2 ps
=========================================================  ============  ============  ========================

Insertion is counted from ``u_pll/clk_out`` and is limited to 595 ps, and skew across both levels to 100 ps. top-r10c misses both at SS by 0.3 ps and 26.1 ps. The clock report reads 132.8 ps of skew at SS and 103.1 ps at FF, because it takes the banks' registers at the range of the bank view instead of at each register. The forwarded clock delays are measured against the mean arrival at all of the top's core registers, which is how the clock report computes them. The port budgets of section 3.1 count from the mean arrival at the port registers instead.

The sign-off run so-top-5 measured the clock at the port registers alone, with the figures of the following table. Its timer reads the earliest port register at 455.0 ps at SS, before the earliest top register of the clock report (469.3 ps), so the two timers differ and the two tables should not be subtracted from each other.

=========================  =============  ===========  ===========  ===========  =====================================
Clock                      Port regs      SS mean      TT mean      FF mean      Largest distance from the mean
=========================  =============  ===========  ===========  ===========  =====================================
``core_clk``               1,420          490.7 ps     386.3 ps     331.3 ps     35.7 ps at SS (limit 55.6 ps)
``fabric_clk``             280            224.0 ps     164.8 ps     132.7 ps     93.0 ps at SS (limit 100 ps)
=========================  =============  ===========  ===========  ===========  =====================================

Inside a bank the core clock reaches the registers 141.0 to 225.5 ps after the bank's clock pin at SS and 91.7 to 145.2 ps at FF, as the bank's Liberty views state (bank-eco). The bank's own sign-off run so-bank-7 reads a mean arrival of 220.2 ps at SS and 134.7 ps at FF at its port registers, with 42.1 ps of skew.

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

The port paths that missed in so-top-5 and in flat timing of top-r10c are listed in the following table. They will change with the next top run.

===========================  ==================================================  ==============================  =====================
Mode and check               Path                                                Slack at SS, TT and FF          Run
===========================  ==================================================  ==============================  =====================
func hold                    ``req1_data[44]`` into the request hub's lane 1     -9.7, -12.5 and -13.5 ps        so-top-5
shift hold                   ``req1_data[44]`` into the request hub's lane 1     -22.4, -21.7 and -20.2 ps       so-top-5
shift hold                   Register block to the ``ahb_hrdata`` outputs        -20.1 ps at FF, SS passes       flat timing, top-r10c
===========================  ==================================================  ==============================  =====================

The worst setup path of so-top-5 (-38.1 ps at SS) lies inside the slice, from ``u_bank4/out_rsp_valid`` into the response hub, and is not a port path.

3.3 Bank port budgets
---------------------

The bank's port budgets are those of the table of port groups in the Lenok-DIR design specification, section 7.4 (Bank port budgets). One set of bank constraints must hold in all eight placements. Flat timing of top-r10c checks them at every bank pin and misses them as the following table shows.

=====  ======  ========  ====================================================  ========
Mode   Corner  Misses    Worst                                                 Run
=====  ======  ========  ====================================================  ========
func   SS      87 pins   -92.5 ps, output setup at ``u_bank4/out_rsp_msg[4]``  top-r10c
func   FF      49 pins   -32.1 ps, output hold at ``u_bank1/out_rsp_msg[27]``  top-r10c
shift  SS      104 pins  -2,498.4 ps, input setup at ``u_bank0/scan_in[6]``    top-r10c
shift  FF      62 pins   -2,458.7 ps, input setup at ``u_bank0/scan_in[6]``    top-r10c
=====  ======  ========  ====================================================  ========

The shift-mode misses lie at ``u_bank0``'s eight scan inputs, which the top's ``scan_in`` ports drive. The bank's shift constraints of 7f3639c gave these inputs the functional 650 ps, while the slice's own scan ports take 3.0 ns of the period. The bank's constraints of 89f4ddd give the bank's scan ports 3,200 ps, derived in the design specification, section 7.4, and flat timing of top-r10c's layout with them reads +51.6 ps at SS and +91.3 ps at FF at ``u_bank0/scan_in``. The functional misses lie in the top's own paths and are to be measured again on a top built on bank-r3.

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

The slice has one supply, VDD at 0.7 V, and its ground VSS. The PLL draws from them too. Both are taken from bump arrays on M9, on M8 and M9 straps of 1.6 um every 5.4 um with VDD and VSS alternating. The arrays of the own IR check on top-r10c (``make ir-check``) are described in the following table.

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
One bank                       52.59 mW     75.1 mA      so-bank-7, TT, workload run (estimate)
PLL                            2.1 mW       3.0 mA       core_pll datasheet (abstract, estimate)
Slice                          443.2 mW     633 mA       so-top-5, TT, workload run (estimate)
Slice, IR analysis             453.5 mW     648 mA       ``make ir-check`` on top-r10c (estimate)
=============================  ===========  ===========  ==============================================

Of the slice's 443.2 mW, sign-off counts 424.9 mW as macros, which are the eight banks and the PLL. The workload activity comes from a simulation without cell delays, so glitch power is left out. The IR analysis takes the top's own logic at the tool's default activity, hence its higher total.

6.3 Static drop
---------------

The static drop allowed on each rail is shared between the levels, because their drops add. The shares and the measured drops are given in the following table, as a share of 0.7 V.

=========================  ========  =========  ===========  ===========  =============================================
Where                      Share     Limit      VDD          VSS          Run
=========================  ========  =========  ===========  ===========  =============================================
Inside a bank              0.7%      4.9 mV     2.27 mV      2.44 mV      so-bank-7
Top grid                   1.8%      12.6 mV    9.09 mV      9.55 mV      ``make ir-check`` on top-r10c, with the bumps
Top grid, all M9 pins fed  1.8%      12.6 mV    4.66 mV      4.90 mV      so-top-5, every M9 pin shape an ideal source
Bank and top per rail      2.5%      17.5 mV    11.36 mV     11.99 mV     ``make ir-check`` on top-r10c
PLL supply pins            1.0%      7.0 mV     1.99 mV      3.41 mV      ``make ir-check`` on top-r10c
=========================  ========  =========  ===========  ===========  =============================================

Every drop rests on the analysis powers of the SRAM macros (2.0 mW for each ``fakeram_256x64`` and 1.2 mW for each ``fakeregfile_64x64``) and on the PLL's stated 3 mA, not on models of those macros, so every figure of this section is an estimate. The sum per rail adds the bank's worst drop (so-bank-7) to the top grid's worst drop anywhere on the die.

7 Bank abstract and placement rules
===================================

7.1 Bank abstract
-----------------

The bank abstract is a CLASS BLOCK with the properties of the following table (bank-eco, as rebuilt at 7f3639c).

=======================  ==================================================================================
Item                     Value
=======================  ==================================================================================
Size                     121.824 x 119.88 um
Signal pins              929, all on M5 at the south edge, from x = 2.016 to 121.632 um
Supply pins              VDD and VSS on M6, horizontal stripes across the bank's width
Obstruction              M1 to M6 from (1.08, 0) to (121.667, 119.624) um. M7 and above are open
Routing inside           M2 to M6 for signals
Clock pin                ``clk`` at mid-edge among the request lane pins
=======================  ==================================================================================

The pin order along the edge follows the data flow, as given in the Lenok-DIR design specification, section 6.3.

7.2 Placement
-------------

Column ``c`` (0 at the west) holds ``u_bank<c>`` in the north row, placed R0, and ``u_bank<7-c>`` in the south row, placed MX, so that every bank's pin edge faces the spine. The placed origins of top-r10c are listed in the following table.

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

The placement rules and what the layout check (``make layout-check``) reads on top-r10c are given in the following table.

==================================  =====================================================  ====================================
Rule                                Value                                                  top-r10c
==================================  =====================================================  ====================================
Channels between bank columns       at most 12 um, plain routing                           11.664 um between every pair
Spine between the rows              64 um                                                  63.96 um, y = 127.896 to 191.856 um
Rows' halo around a bank            1.08 um
Top straps' halo around a bank      0.54 um, the bank's own M7 straps cross it
PLL placement keep-out              8 um around the footprint, hard blockage               0 cells, blockage present
PLL routing blockage                signal nets over the footprint on every layer          on all 10 routing layers
Signal wires over the PLL           none                                                   0 shapes of 47,171 routed nets
Top routing layers                  M2 to M7 for signals, M8 and M9 for the grid only      flow setting, not measured
Die outline ratio                   2:1 within 10%                                         1.815
SLVT share of the top's cells       at most 25%                                            11.1% (4,914 of 44,171)
==================================  =====================================================  ====================================

The PLL's placement blockage runs from (0.864, 1.08) to (40.776, 45.968) um, clipped to the core on its west and south sides. The top's supply reaches the PLL's M5 pins through the open M6 bands and M7 columns of its abstract, as described in the core_pll datasheet, section 6. The bank's own layout check on bank-eco reads 56.6% utilization against the 54% target within two points, which stays an open miss.

8 Estimates
===========

The figures of this document that rest on typical-only SRAM models or on abstracts are estimates, as listed in the following table.

=================================================  ===================================================================
Figure                                             Basis
=================================================  ===================================================================
Every timing path through an SRAM                  Typical-only views of ``fakeram_256x64`` and ``fakeregfile_64x64``, derated by a further 10% in each direction
The bank's Liberty views                           Made from the bank's timing, which includes those SRAM paths
Flat timing and the top's sign-off slack           Include the SRAM paths, and so-top-5 times the banks by their Liberty views
Bank and slice power, all IR drops                 Analysis powers of the SRAMs and the PLL's stated current
PLL supply drop                                    The PLL's abstract, whose pins stand for a layout that the slice does not hold
PLL timing                                         Liberty views written for the abstract, with no arc to ``clk_out``
Top DRC and LVS                                    ``core_pll`` is a black box and ``dir_bank`` is traced to its pins
=================================================  ===================================================================

9 What was run
==============

The runs behind this document are listed in the following table. All of them were run on the databases built at 7f3639c.

=======================================  ==========  ==============================================================
Run                                      Level       Result
=======================================  ==========  ==============================================================
Whole sign-off so-bank-7                 bank        SIGNOFF PASS, 27 checks passed
Whole sign-off so-top-5                  top         SIGNOFF FAIL, 25 passed, slack and electrical (95 slew pins at SS) open
``--only routing,lvs`` after so-top-5    top         Both pass (6 of 6 and 7 of 7 items)
Flat timing (``make flat``)              both        FAIL on setup, hold, insertion, skew and bank budgets
Clock report                             top         FAIL on insertion and skew
Layout check (``make layout-check``)     both        Top passes 9 targets. Bank utilization 56.6% misses
IR check (``make ir-check``)             both        PASS on every item
Scan shift (``make scan-sim-top``)       both        12 of 12 chains, 18,109 shift cycles
=======================================  ==========  ==============================================================

The following were not run. The top's LEF abstract and Liberty views were not built from top-r10c, so chip-level timing from them has not been checked. A timing ECO on the rerouted database, which top-r10c needs for its setup, hold and insertion misses, has not been run. Sign-off's DRC deck ran on 378 of the die's 1,888 windows. LVS in this kit traces metal and vias to the cells' pins and extracts no device. The PLL has no GDS and was checked only as its abstract. Capture in scan mode is not timed.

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

A chain may invert the shifted data, and each chain's exact length and parity are taken from the delivered netlist. The chain lengths are given in the Lenok-DIR design specification, section 9. The scan shift simulation passed all 12 chains on the netlist of top-r10c.

11 Obligations of the L2s
=========================

The slice keeps the L2s coherent only if every L2 keeps the rules of the Lenok-DIR interface specification, section 4.5. These rules cover write permission, when a version is adopted, answering every PULL, RECALL and FORWARD, accepting responses at all times, and writing back and dropping the slice's lines and versions after a core reset. An L2 that breaks any of them can receive stale data without any error being reported.
