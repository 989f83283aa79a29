=================================================================
Third routed bank
=================================================================

1 Changes
=========

The third bank run (bank-r3) took four changes from synthesis to GDS and views on eight threads, in a build folder of its own, at 89f4ddd. Flat timing of routed top-r10c and the own layout check of bank-r2 had shown the causes listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Change
     - Cause found
     - Target
   * - Hold repair may use HB1 and HB2 cells
     - 7,554 plain BUFx2 hold buffers (551 um2), 5,642 of them on scan hops from a QN to the next SI, which need a few ps each
     - bank utilization
   * - SRAM clocks aimed 20 ps later, by trials of the nearest feeds
     - Routed bank-r2 put the SRAM clock pins at 168 to 196 ps against registers up to 254.8 ps. Its branches came out 12 ps faster and the registers 8 ps slower than the placement estimates, and each feed was chosen with the stage of the nearest one
     - skew across both levels
   * - Worst driver and load of the eight placements, by port group
     - 670 of 3,584 outputs over the SDC's 10 fF on routed top-r10c, and inputs driven by cells down to INVx1
     - bank budgets in all eight placements
   * - Scan ports budgeted from the slice's scan ports (3,200 ps)
     - The bank's shift SDC gave them the functional 650 ps, while the slice's scan ports take 3,000 ps
     - shift-mode bank budgets (-2,498 ps at ``u_bank0``)

The hold cells were chosen on trial tree stages of the same placement. With the four HB cells freed, the repair took 4,308 HB4xp67 (440 um2), with HB1 and HB2 it took 5,089 HB2xp67 (371 um2), against 7,554 BUFx2 (551 um2) before. A scan hop needs only a few ps, so the larger cells overshoot it.

2 Stages
========

The slack of each stage is given in the following table, with bank-r2 beside it.

==================  ====================  ====================  ====================  ==========
Stage               SS setup              SS hold               FF hold               Overflow
==================  ====================  ====================  ====================  ==========
Tree, repaired      +30.5 ps (+27.1)      +26.9 ps (+30.9)      +18.3 ps (+19.2)      --
Global route        +20.7 ps (+13.3)      +33.5 ps (+24.3)      +19.8 ps (+20.1)      0
Final               +15.1 ps (+3.0)       +33.7 ps (+33.0)      +15.2 ps (+13.9)      --
==================  ====================  ====================  ====================  ==========

Detailed routing went from 9,577 violations after iteration 0 to none after its last iteration in 38 min 16 s on eight threads. The placement estimates at the tree stage clocked the nine SRAMs at 203 to 220 ps (bank-r2: 181 to 213 ps) against a target of 207 ps.

3 Slew ECO
==========

The slew ECO splits one named net. Its first start stopped as it should, with ``[ERROR FLW-0791] Net net2734 is not in the database``, because bank-r3's nets are named otherwise. The one-corner slew report of the routed base (``report_check_types -max_slew`` with its SPEF) found 26 SE pins of the merge buffer's pull registers over the 320 ps limit, up to 348.4 ps at FF, all on ``net3707``, a ``BUFx24_ASAP7_75t_L`` scan-enable branch of 101 loads. The ECO now names that net.

4 Clock and area
================

The routed bank timed alone at SS with its SPEF (``load_corner.tcl``) gave the arrivals of the following table, from the bank's clock pin.

==================================  ======================  ======================
Sinks                               bank-r2 (eco)           bank-r3 (eco)
==================================  ======================  ======================
SRAM clock pins (14)                168.1 to 196.4 ps       191.6 to 203.4 ps
Registers                           210 to 254.8 ps         200 to 247.1 ps
Register mean                       235.4 ps                227.7 ps
All sinks                           86.7 ps                 55.5 ps
==================================  ======================  ======================

The 50 clock-gate cells arrive earlier (86.8 to 153.6 ps) and are not sinks. The own layout check on the routed base reads 55.4% utilization (7,808 of 14,087 um2), inside the 54% +- 2% band (bank-r2: 56.6%), and 14.9% SLVT cells.

5 Sign-off
==========

The whole sign-off run so-bank-8 (``-j 4 --record``, in a clean checkout of 89f4ddd with the build folder of bank-r3) read SIGNOFF FAIL with 25 checks passed. Two failed::

    fail slew/func/FF: 11 pins over; worst u_merge_buffer.pull_data[157]$_DFF_P_/SE 0.3283 ns (at most 0.32)
    fail driver/func: clk: driven by BUFx4_ASAP7_75t_R, and the specification has BUFx2_ASAP7_75t_L;
      in_reply_credit, in_rsp_credit0, in_rsp_credit1: driven by INVx1_ASAP7_75t_R, and the specification has BUFx2_ASAP7_75t_L

The slew ECO's groups of 32 loads still left 11 SE pins at 328 ps at FF; groups of 16 (seven ``BUFx6f_ASAP7_75t_L``) were routed with no violation. The sign-off configuration named the clock pin's and the credit inputs' drivers in entries after the ports' default, where they were not taken; ahead of it, ``--only sdc`` passes 20 of 20. Both fixes are in a7906d6. The whole run on them, so-bank-9, passed sdc and read the same 11 pins at the same 328.3 ps: the ECO had inserted its buffers without moving a load. It found each load pin by a name pattern, and a flop name with brackets and ``$`` (``u_merge_buffer.pull_data[157]$_DFF_P_/SE``) matched nothing, so ``insert_buffer`` took no load pin and ``net3707`` kept its 101 loads; bank-r2's loads had plain names. The ECO now finds each pin by its unescaped name, stops with FLW-0943 where one is not found and with FLW-0944 where the loads stay on the split net, which is what its run on bank-r3 before the fix shows (each group's log line named ``net3707`` as the net that drives the group).

so-bank-10, the whole run at 6b5c1c0 on the corrected ECO (``-j 4 --record``, clean checkout, 23 min), read SIGNOFF PASS with 27 checks passed: 0.335% static IR drop (2.35 mV), 55.4% utilization, +14.2 ps setup and +15.2 ps hold at the worst corners. Its log is ``so_bank_10.log``, and its figures are in ``signoff.csv``.

6 Not checked
=============

Flat timing across both levels needs a top built on these views, which the next top run gives. The bank budgets of the eight placements and the shift-mode budgets at ``u_bank0`` are therefore not yet measured with the new bank.
