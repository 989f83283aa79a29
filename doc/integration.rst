=================================================================
Lenok-DIR integration notes
=================================================================

1 Hand-off views
================

Lenok-DIR is delivered as one hardened block, ``lenok_dir``, which contains eight copies of the hardened bank ``dir_bank`` and the PLL macro ``core_pll``. The Makefile builds every view from a clean checkout. The views handed over are listed in the following table.

==========================  =====================  =========================================================
View                        Levels                 Content
==========================  =====================  =========================================================
GDS                         top, bank              Routed layout, the bank merged into the top
LEF                         top, bank              Abstract with pins, blockages and supply pins
Liberty                     top, bank              Timing views at SS, TT and FF, one corner per view
Netlist                     top, bank              Routed Verilog netlist
SPEF                        top, bank              Extracted parasitics, the bank's read once per instance
SDC                         top, bank              Constraints for the func and shift modes
PLL views                   ``core_pll``           LEF, Liberty and simulation model, as in the core_pll datasheet
==========================  =====================  =========================================================

Timing across the two levels is judged flat, from both netlists and their parasitics. The top's Liberty view hides the paths inside the banks, so it serves for chip-level timing at the slice's ports only. Timing through the directory and merge SRAMs rests on their typical-only views and is an estimate. None of these views has been built yet.

2 Clocks
========

The slice needs two clocks from outside and generates its core clock inside, as the following table shows.

==================  =========  ==========  =================================================================
Clock               Direction  Frequency   Notes
==================  =========  ==========  =================================================================
``ref_clk``         in         100 MHz     PLL reference on the south edge, and the scan clock in shift mode
``fabric_clk``      in         500 MHz     AHB-Lite clock on the west edge, asynchronous to the core clock
``core_clk_north``  out        900 MHz     Core clock for the request and response neighbours
``core_clk_east``   out        900 MHz     Core clock for the pull and reply neighbours
==================  =========  ==========  =================================================================

A neighbour must launch the slice's inputs and capture its outputs on the forwarded clock of its edge. Each forwarded clock is balanced to the slice's port registers, and its delay from their mean arrival is given for each corner in the Lenok-DIR design specification, section 7.1.

3 Ports
=======

The ports and their messages are defined in the Lenok-DIR interface specification, sections 2 and 3. Request and response ports lie on the north edge, pull and reply ports on the east edge, and AHB-Lite, reset and scan ports on the west edge. The port budgets are given in the Lenok-DIR design specification, section 7.3, against the mean clock arrival at the port registers.

The slice is timed with a ``BUFx4_ASAP7_75t_R`` driving every input and a load of 10 fF on every output. A neighbour that drives more weakly or loads more heavily must re-time the ports concerned.

4 Power
=======

The slice has one supply, VDD at 0.7 V, and its ground VSS, and the PLL draws from them too. Both are taken from bumps on M9. The bump pattern, the static drop budget and the macro powers are given in the Lenok-DIR design specification, section 8. The following table summarizes what the package must provide.

=============================  ==============================================================
Item                           Value
=============================  ==============================================================
Bump pitch per rail            50 um, VSS offset by 25 um in both directions from VDD
Bumps per rail                 about 72 over a die of about 581 x 312 um, an estimate until the top is placed
Static drop at the top         at most 1.8% of VDD, with 0.7% more inside a bank
PLL supply drop                at most 1% at its M5 pins
Macro power                    114.1 mW (72 SRAMs and the PLL)
Logic power                    3.8 mW a bank at TT (so-bank-5), 30.7 mW for eight; the top's own logic is a measured figure pending
=============================  ==============================================================

5 Obligations of the L2s
========================

The slice keeps the L2s coherent only if every L2 keeps the rules of the Lenok-DIR interface specification, section 4.5. These rules cover write permission, when a version is adopted, answering every PULL, RECALL and FORWARD, accepting responses at all times, and writing back and dropping the slice's lines and versions after a core reset. An L2 that breaks any of them can receive stale data without any error being reported.

6 Reset and start-up
====================

``core_rst_n`` resets the PLL and the core domain, and ``ahb_hresetn`` resets the register block. Their minimum lengths and effects are given in the Lenok-DIR interface specification, section 7. A start from power-up runs in the following order:

1. Start ``ref_clk`` and ``fabric_clk`` and hold both resets low.
2. Release ``ahb_hresetn``. While ``core_rst_n`` is still low, write ``PLL_DIV`` if the core clock is not to be 900 MHz.
3. Release ``core_rst_n``. The PLL takes ``PLL_DIV`` at this point.
4. Wait until ``STATUS.core_ready`` reads 1. The request ports stay not ready until then, which is 278 core cycles after the PLL locks.
5. Have every L2 write back and drop the slice's lines and versions, then start traffic.

A later change of ``PLL_DIV`` takes effect only at the next core reset, which again requires step 5. A fatal directory error, counted in ``ECC_FATAL``, must also be followed by a core reset.

7 Test mode and scan
====================

In functional use ``test_mode`` and ``scan_en`` are tied to 0. With both at 1, ``ref_clk`` clocks every scan flop at up to 100 MHz, and each chain shifts one bit per cycle from ``scan_in[n]`` to ``scan_out[n]``. The twelve chains are assigned as in the following table.

========  ===============================================
Chains    Content
========  ===============================================
0 to 7    Chain ``n`` of each of the eight banks, in series
8 to 10   Core-domain flops of the top level
11        Register block flops
========  ===============================================

Chains 0 to 7 hold 4,288 or 4,296 flops each, 536 or 537 from each bank, and chains 8 to 11 hold about 4,460, 4,460, 4,460 and 290 flops. A chain may invert the shifted data, and each chain's exact length and parity are taken from the delivered netlist. Only the shift mode is timed for test. Capture runs on ``ref_clk`` with ``scan_en`` at 0 and is not separately timed.
