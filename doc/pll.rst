=================================================================
core_pll datasheet
=================================================================

1 Description
=============

``core_pll`` multiplies the 100 MHz reference on ``ref_clk`` to the core clock of the slice. It is placed once, as ``u_pll``, in the south-west corner of ``lenok_dir``. Its output frequency is set by a feedback divider and a post divider, both read only when the PLL leaves reset. With the reset settings of the register block (``fbdiv`` = 9, ``postdiv`` = 0) the output runs at 900 MHz, a period of 1.111 ns.

The macro is delivered as an abstract (``views/core_pll.lef``), timing views at the SS, TT and FF corners of the kit (``views/core_pll_ss.lib``, ``_tt.lib``, ``_ff.lib``) and a behavioural model (``views/core_pll.sv``). No analog layout is part of the slice, and the macro has no GDS.

2 Pins
======

The pins are listed in the following table. Positions are the pin centres in um from the macro's south-west corner.

================  =====  ======  =====  =========  ==================================================
Pin               Dir    Side    Layer  Centre x   Function
================  =====  ======  =====  =========  ==================================================
``ref_clk``       in     south   M5     12.492     Reference clock, 100 MHz
``reset_n``       in     north   M5     1.980      Reset, active low, asynchronous
``fbdiv[6:0]``    in     north   M5     2.940 to   Feedback divider, bit 6 at the west end, 0.96 um
                                        8.700      apart
``postdiv[1:0]``  in     north   M5     9.660,     Post divider, bit 1 at the west end
                                        10.620
``lock``          out    north   M5     11.580     Loop locked
``clk_out``       out    north   M5     23.532     Output clock, at the north-east corner
``VDD``           inout  inside  M5     6.012,     Supply, two stripes 0.504 um wide from y = 1.5 to
                                        16.044     28.5 um
``VSS``           inout  inside  M5     8.988,     Ground, two stripes 0.504 um wide from y = 1.5 to
                                        19.020     28.5 um
================  =====  ======  =====  =========  ==================================================

Every signal pin is 0.024 um wide and reaches 0.384 um into the macro from its edge.

3 Operation
===========

3.1 Output frequency
--------------------

The output frequency is

    f\ :sub:`out` = f\ :sub:`ref` x ``fbdiv`` / 2\ :sup:`postdiv`

with ``fbdiv`` from 4 to 127 and ``postdiv`` from 0 to 3. Some settings are given in the following table.

==========  ===========  ==========  ==========
``fbdiv``   ``postdiv``  Frequency   Period
==========  ===========  ==========  ==========
9           0            900 MHz     1.111 ns
8           1            400 MHz     2.5 ns
4           3            50 MHz      20 ns
==========  ===========  ==========  ==========

The slice is timed at 900 MHz. A setting above 900 MHz is outside its timed range. A ``fbdiv`` below 4 gives no output and no lock.

3.2 Reset and lock
------------------

While ``reset_n`` is low, ``lock`` is low and ``clk_out`` is held low. When ``reset_n`` falls, ``lock`` falls at once, and ``clk_out`` completes a high phase that is in progress and then stays low, so it never gives a short pulse.

``fbdiv`` and ``postdiv`` are sampled when ``reset_n`` rises and are ignored at every other time. A change while the PLL runs therefore takes effect only at the next release of reset. ``clk_out`` starts with a rising edge on the first rising edge of ``ref_clk`` after the release. Before lock its period is never shorter than the locked period, because the loop approaches its target from below. ``lock`` rises on the 20th rising edge of ``ref_clk`` after the release, 200 ns with a 100 MHz reference, and stays high until the next reset. Logic clocked by ``clk_out`` must be held in reset until ``lock`` has been seen through a synchronizer.

The timing requirements and characteristics are given in the following table.

==================================================  ===========  ==========================
Parameter                                           Value        Note
==================================================  ===========  ==========================
``reset_n`` low time                                20 ns min    Two reference cycles
Divider setup before ``reset_n`` rises              20 ns min
Divider hold after ``reset_n`` rises                20 ns min
``ref_clk`` high or low time                        3 ns min     In the Liberty views
``ref_clk`` transition                              100 ps max   In the Liberty views
Lock time after ``reset_n`` rises                   20 cycles    Of ``ref_clk``
``reset_n`` falling to ``lock`` falling             50 to 170    By corner and load, in the
                                                    ps           Liberty views
``clk_out`` duty cycle                              50%
``clk_out`` jitter                                  within the   33 ps of setup uncertainty
                                                    uncertainty  on ``core_clk``
``clk_out`` load                                    40 fF max
``clk_out`` transition at 20 fF                     30 ps max    In the Liberty views
==================================================  ===========  ==========================

4 Timing views
==============

The three Liberty files use the kit's units (ps, fF, pW) and its operating conditions, as the following table shows.

======  =====================  =========  ===========  ================  ==========
Corner  File                   Voltage    Temperature  Conditions        Leakage
======  =====================  =========  ===========  ================  ==========
SS      ``core_pll_ss.lib``    0.63 V     100 C        PVT_0P63V_100C    1.89 mW
TT      ``core_pll_tt.lib``    0.70 V     25 C         PVT_0P7V_25C      2.10 mW
FF      ``core_pll_ff.lib``    0.77 V     0 C          PVT_0P77V_0C      2.31 mW
======  =====================  =========  ===========  ================  ==========

The cell has an area of 750 um2. Its input capacitances are 1.2 fF on ``ref_clk``, 0.8 fF on ``reset_n`` and 0.6 fF on each divider bit.

The views hold two timing arcs. One runs from ``reset_n`` falling to ``lock`` falling. The other runs from ``ref_clk`` to ``clk_out`` and carries only the output transition, 30 ps up to 20 fF and 45 ps at the 40 fF maximum in every corner, with a delay of 0. The constraints create ``core_clk`` on ``u_pll/clk_out``, which stops ``ref_clk`` there, so that delay is never timed. ``lock`` has no arc from a clock, because its rise follows the loop and is asynchronous to every clock of the slice. The divider inputs have a setup and a hold check against ``reset_n`` rising with no margin, so that the paths into them end at the PLL and carry the exception below. The 20 ns of setup and hold in the table above are kept by the reset sequence (``PLL_DIV`` is written before ``core_rst_n`` is released), which no timing run can check.

The slice's constraints (``constraints/lenok_dir_common.sdc``) state two exceptions for the PLL. The paths into ``fbdiv`` and ``postdiv`` are bounded to 2 ns, with no hold check, because the PLL reads them only when ``reset_n`` rises. The paths through ``lock`` are bounded to one core period and have no hold check, because ``lock`` is read only through the two-stage synchronizers of the core and register domains. They start at ``core_rst_n``, which reaches ``lock`` through ``reset_n`` by the one arc of the views.

5 Physical view
===============

The macro is a CLASS BLOCK of 25 x 30 um on the kit's 1 nm manufacturing grid, and may be placed R0 or mirrored. Its pins lie on the M5 tracks of the kit (0.012 um plus a multiple of 0.048 um) when its origin lies on a multiple of 0.048 um in x. The slice places it at (7.776, 7.968) um.

The obstructions of the abstract are listed in the following table.

======  ===================================================================================================
Layer   Obstruction
======  ===================================================================================================
M1-M4   The whole footprint
M5      The whole footprint, except a notch 0.072 um wide on each side of every pin
M6      The whole footprint, except three bands, from y = 5.5 to 8.5 um, 13.5 to 16.5 um and 21.5 to 24.5 um
M7      The whole footprint, except a full-height column over each supply stripe,
        0.164 um wider than the stripe on each side
======  ===================================================================================================

The open M6 bands and M7 columns carry the top's supply straps to the M5 supply pins. The slice adds a routing blockage for signal nets over the whole footprint on every layer, so no signal wire crosses the PLL, and a placement keep-out of 8 um around it.

6 Power
=======

The PLL draws 3 mA from ``VDD`` at every corner, whether running or in reset, which is 2.1 mW at 0.7 V. The Liberty views give this current as leakage at each corner's voltage, and no internal or switching power. The drop at the supply pins must stay within 1% of the supply (7 mV at 0.7 V).

At the top, a pair of M6 straps 0.544 um wide in each open band joins the two stripes of each net, an M7 strap 0.544 um wide in each open column joins those straps, and the M7 straps end on the top's M8 straps that cross the PLL. Each supply stripe is thus reached by V5 vias in all three bands, and no point of a stripe lies more than 4 um from them. The middle band was added because the 0.504 um M5 stripe reads 0.92 ohm/um in the drop analysis, which draws the PLL's current at the middle of each stripe: with the two outer bands alone, 7.3 um of stripe lay between that point and the nearest vias.

7 Behavioural model
===================

``views/core_pll.sv`` models the pins and the behaviour of section 3 with ``#`` delays under ``timescale 1ns/1ps``. It assumes a 100 MHz reference and does not follow the frequency of ``ref_clk``. Edges of ``clk_out`` are placed on an ideal time line kept in femtoseconds and rounded to 1 ps, so the mean period is exact at every setting. ``lock`` rises and falls 0.1 ns after the ``ref_clk`` or ``reset_n`` edge that causes it. A divider bit that is unknown when ``reset_n`` rises makes ``clk_out`` and ``lock`` unknown until the next reset, so a four-state simulation shows an unset divider. Jitter, the approach to lock and the supply are not modelled.

8 Checks of the views
=====================

The checks that were run on these views are listed in the following table.

=========================================================  =======================  ==================================================
Check                                                      Tool                     Result
=========================================================  =======================  ==================================================
``read_lef`` with the kit's technology LEF                 OpenROAD 26Q2            One BLOCK of 25 x 30 um, 13 signal and 2 supply
                                                                                    pins, obstructions on M1 to M7, no message
``read_liberty`` and ``report_lib_cell``, three corners    OpenSTA 3.1.0            Pins, directions, capacitances and the one arc
                                                                                    as stated, no warning
``read_liberty -lib``, three corners                       Yosys 0.69               Black box with the model's ports and widths
Model against six divider settings, with a reset between   Icarus 13, Verilator     Lock on the 20th reference edge, mean period
each, divider writes while running, and ``fbdiv`` = 3      5.046                    within 0.05% at 900, 400, 1,270 and 50 MHz, no
                                                                                    output in reset. Seen to fail with a lock count
                                                                                    of 19 and with a fixed period
Placement and power grid in the slice's floorplan          OpenROAD 26Q2            Pins on the M5 tracks, V5 vias on all four
                                                                                    supply stripes, no supply shape inside an
                                                                                    obstruction
Static drop at the supply pins on routed top-r10c          OpenROAD 26Q2,           1.99 mV on VDD and 3.41 mV on VSS, within the
                                                           ``make ir-check``        7 mV limit of section 6
=========================================================  =======================  ==================================================

The static drop check gives the PLL its 3 mA and reads the worst node on its supply pins, on the finished database of the routed top with the bump arrays of the Lenok-DIR integration notes, section 6.1. It rests on this abstract and is an estimate. Earlier runs of the same check on a trial grid, over the tree-stage database of an earlier top with its grid rebuilt, read 12.7 mV on VDD and 18.1 mV on VSS with two open M6 bands, and 3.4 and 6.7 mV with three.
