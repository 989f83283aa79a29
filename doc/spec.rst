=================================================================
Lenok-DIR design specification
=================================================================

1 Design and function
=====================

Lenok-DIR is the directory slice that keeps the L2 caches of a chiplet GPU coherent by lazy release consistency. The GPU has eight slices, one beside each HBM3 stack, and sixteen L2s in the package. Each slice tracks 4 KiB regions and keeps, for every region it holds, a 12-bit version and a 16-bit owner mask with one bit per L2.

A release does not flush data. It raises the version of the region and adds the writer to the owner mask, and the dirty bytes stay in the writer's L2. An acquire carries the version that the L2 last adopted. When that version is current the slice answers at once, and otherwise it returns the new version and the owner mask, so the L2 knows that its copies are stale and who holds the newer bytes. A read miss to a region with exactly one other owner is forwarded to that owner. With two or more other owners the slice pulls each owner's dirty bytes into a merge buffer under their byte masks and replies with the merged line. A clean removes the sender from the owner mask.

The complete outcome of every request, the message formats, the ordering rules and the obligations of the L2s are defined in the Lenok-DIR interface specification, sections 3 to 5. This document describes how the slice implements them.

The slice accepts two requests per core cycle when they are spread over its banks, and moves one 256-bit beat per cycle in each direction on its data ports. It is built in ASAP7 at 900 MHz.

2 Architecture
==============

The slice is built in two levels. The top level is hardened as one block and contains eight placed copies of the bank partition and the PLL macro, as listed in the following table.

==================  =============  =====  ===============================================================
Instance            Module         Count  Content
==================  =============  =====  ===============================================================
(top)               ``lenok_dir``  1      Spine with request hub, data hub and reply chain, port registers, register block, clock and reset logic
``u_bank0..7``      ``dir_bank``   8      Request queue, lookup pipeline, directory, in-flight table, merge buffer, response queue
``u_pll``           ``core_pll``   1      Core clock source, 900 MHz from the 100 MHz reference
==================  =============  =====  ===============================================================

A region belongs to the bank selected by line address bits 8 to 6, so consecutive regions of one address range spread over all eight banks. Each bank is independent of the others, and no message passes from one bank to another.

Data moves through the slice on four paths. Requests enter from the north, are registered at the request hub in the middle of the spine and are broadcast along the spine to every bank, where the addressed bank takes them. Response messages leave each bank toward the hub, which arbitrates them onto the two north response ports. Owner answers enter from the east at the data hub and are broadcast west along the pull bus. Merged reply beats travel east along the reply chain to the data hub and leave on the east reply port.

The in-flight table depth ``IFT_DEPTH`` is the main size parameter of the bank. It may lie between 8 and 24 and is set once, from the placed cell count. It is 24, the depth that brings the placed bank nearest the planned 24,000 cells (section 6.4). It bounds how many recalls, evictions and merges one bank holds at a time.

3 Bank partition
================

3.1 Units
---------

Each bank contains the units in the following table, listed in the order in which a request passes through them.

====================  ==============================================================================
Unit                  Function
====================  ==============================================================================
Request queue         Eight entries, written by both lanes in one cycle, lane 0 first. Each removal returns one credit to the hub.
Lookup pipeline       Stages L0 to L3 over the four directory ways. One lookup or one directory write per cycle.
In-flight table       24 entries, each holding a region while its recalls or pulls are outstanding.
Merge buffer          32 lines of 64 bytes with byte-valid bits, written under byte mask from the pull input.
Pull input            One register that captures each owner answer and writes it to the merge buffer in the next cycle. There is no pull FIFO.
Response queue        Four items per response port, kept in the order that the bank performed the requests.
Reply output          Reads a merged line as two consecutive beats toward the reply chain.
====================  ==============================================================================

3.2 Lookup pipeline
-------------------

The pipeline has four stages in three cycles, as described in the following table. L2 is the register between the work of L1 and that of L3.

=====  ========  ========================================================================================
Stage  Cycle     Work
=====  ========  ========================================================================================
L0     1         Choose one source, drive the set address of all four way SRAMs (or the write of one way)
L1     2         The four way words arrive. SEC-DED check and correction of each way, region search in the in-flight table, and for each way the tag hit and the ``seen`` = ``V`` and ``V`` = 4095 compares
L2     end of 2  Register the corrected ways, error flags, compare results and held ways
L3     3         ``seen`` + ``C`` > ``V``, other-owner tests, outcome and victim choice. Push the response item, load the write-back register and pass any allocation to the in-flight table
=====  ========  ========================================================================================

L0 chooses among four sources in the following fixed priority:

1. the directory clear after reset (256 cycles, one set per cycle, all four ways written),
2. a directory write-back registered by L3,
3. a replay from the in-flight table, which performs a held release again after its last recall done,
4. the oldest request in the request queue.

Because the directory SRAMs are single-port, a write-back takes an L0 slot, and a lookup of a set that is read before an earlier write to it lands would see the old word. This hazard is removed by a stall, and no directory word is bypassed. A lookup, whether a new request or a replay, waits in L0 while a replay or a request other than ACQUIRE to the same set is in L1 or L2. The write-back takes the L0 slot right after L3, so a lookup behind a writer of its set issues 3 cycles later than it otherwise would, or 2 cycles later when the writer made no write. An ACQUIRE never writes, so it never makes another lookup wait. A replay that waits does not hold back a request to another set.

The region search in L1 compares the request's set and tag with every live in-flight entry, and also finds the ways of the set that live entries hold. In L3 a region match is answered RETRY, and so is a request that needs an entry when none is free, so the request queue always drains. Every lookup pushes one item into the response queues at L3, so L0 issues a lookup only while each port's queue has more free slots than there are lookups in L1 and L2. No response is ever dropped.

3.3 SRAMs
---------

Every bank holds nine macros, listed in the following table. All are instantiated through wrapper modules. The 1R1W wrapper carries the project's own simulation model, because the kit's model of ``fakeregfile_64x64`` has the ports of a single-port RAM.

=====================  =====  ==============  ============================================================
Macro                  Count  Size (um)       Use
=====================  =====  ==============  ============================================================
``fakeram_256x64``     4      16.72 x 42.00   Directory, one way each, 256 sets of one 64-bit word
``fakeregfile_64x64``  4      8.36 x 28.00    Merge data, 8 bytes of a beat each, row = line x 2 + beat
``fakeregfile_64x64``  1      8.36 x 28.00    Byte-valid bits, one 64-bit row per line
=====================  =====  ==============  ============================================================

The merge data is written under a bit mask in which each byte-mask bit enables eight data bits. In-flight entry ``n`` uses merge line ``n``, so no line allocator is needed, and the 32 lines cover the 24 entries. The byte-valid row is not cleared when a merge starts. Each line instead keeps one valid flag per half line, cleared when the merge entry is written, and the first beat written to a half writes all 32 byte-valid bits of that half. A half that no owner wrote is sent with an empty mask, and every byte that no owner supplied is sent as zero.

3.4 Directory word
------------------

Each directory word is a SEC-DED (64,57) codeword that holds 57 data bits. Data bit ``d`` is placed at the ``d``-th codeword position that is neither 0 nor a power of two. The fields are listed in the following table.

=============  =========  ==================  ===============================================
Field          Data bits  Codeword positions  Meaning
=============  =========  ==================  ===============================================
State          1:0        3, 5                01 for a tracked region, any other value for a free way
Tag            22:2       6 to 28             Line address bits 37 to 17
Version        34:23      29 to 41            1 to 4095 (0 is never stored)
Owner mask     50:35      42 to 57            One bit per L2
Release count  54:51      58 to 61            Releases since the owner set was formed, saturating at 15
Spare          56:55      62, 63              Written as 0
=============  =========  ==================  ===============================================

The position ranges skip the check positions. Check bit ``k`` (0 to 5) sits at position 1, 2, 4, 8, 16 or 32 and is the XOR of every position whose index has bit ``k`` set. Position 0 holds even parity over the whole word. The all-zero word is a valid codeword with a free state, so the reset clear writes zeros.

On a read, odd overall parity means a single error, which is corrected at the position that the syndrome gives. Even parity with a non-zero syndrome means a double error, which is fatal, and the way is then treated as free. Every lookup counts each way word that it finds in error, as one corrected or one fatal report. The 3-bit outputs ``out_ecc_corrected`` and ``out_ecc_fatal`` carry the number of each kind that a lookup found, 0 to 4, in the cycle after L2. The top registers the eight banks' counts, adds them in the next cycle and adds the sum to ECC_CORRECTED and ECC_FATAL in the cycle after that, so every report is counted three cycles after its lookup.

An injection from the register block flips one or two bits of the next write-back word of the addressed bank. The reset clear is never flipped, and a new injection replaces one that has not yet been applied.

3.5 In-flight table
-------------------

An entry is allocated in L3 and holds one region (an eviction holds two) until the end condition of its kind in the Lenok-DIR interface specification, section 4.4. Its fields are listed in the following table.

================  ====  ===================================================================
Field             Bits  Content
================  ====  ===================================================================
State             2     Free, waiting, ready or active
Answer count      5     Answers still owed, 0 to 16
Kind              2     Owner recall, wrap recall, eviction or merge
Way               2     Hit way of a recall or merge, victim way of an eviction
``flag_a``        1     ``flag_a`` of the REL_ACK that the replayed release sends, computed at allocation
Source            4     L2 that sent the held request
Transaction       8     ``txn`` of the held request
Line offset       6     Line within the region
Set               8     Directory set of the region
Tag               21    Directory tag of the region
================  ====  ===================================================================

No seen version and no victim region are stored. The replayed release needs only the precomputed ``flag_a``, and the victim region stays held through its way, because every way that a live entry names is held in that entry's set.

A release that allocates takes the lowest way that is invalid or fatal and not held. When there is none, the eviction victim is the first way not held, searched from a per-bank pointer that moves to the victim's way plus one after each eviction.

L3 passes an allocation to the table, which writes the entry one cycle later, out of the outcome's timing path. This is safe because a request to the same set reaches its region search no earlier than the cycle in which the entry is written, and the entry being written already counts as taken for the next allocation.

L3 pushes the RECALLs or PULLs that start an entry as one response item that names every destination. Each recall done or last pull beat that names the entry lowers the count. When the count reaches zero the entry becomes ready. A ready recall entry requests a replay, the lowest entry first, and a ready merge entry starts its reply. The entry is then active, and a recall entry is freed when its replay reaches L3.

A merge entry is freed only when the data hub reports that beat 1 of its reply has been accepted at the reply port. Until then any request to the region is answered RETRY, so no later FORWARD or PULL for the region can reach an L2 ahead of the merged reply.

3.6 Response queues
-------------------

Each bank keeps four items per response port. Every L3 item enters both port queues, so that the push does not wait for the late destination mask. An item names every L2 that it goes to. A wrap or eviction RECALL names all sixteen, and an owner RECALL or a PULL names each other owner. Each port's queue sends the item once to each named L2 of its port, lowest first, one message per cycle, and an item that names no L2 of a port leaves that port's queue in one cycle without a message. The bank sends at most one message per cycle toward the hub and alternates between the ports when both have a message and a credit.

3.7 Bank boundary
-----------------

Every bank input, ``bank_id`` included, is captured in a register before use, every output is driven from a register, and the top drives and captures them from registers too. Flow control uses credits, so no combinational path crosses the partition edge. The credit loops are listed in the following table.

==============  ================  ================  ==============================  ===========================
Flow            Credits held by   Initial credits   Credit returned on              Storage
==============  ================  ================  ==============================  ===========================
Requests        request hub       8 per bank        ``out_req_credit``              bank request queue
Responses       bank              2 per port        ``in_rsp_credit0/1``            hub FIFO per bank and port
Owner answers   data hub          5 per bank        ``out_pull_credit``             none, credits cover the loop
Reply beats     bank              2                 ``in_reply_credit``             reply station, one line per bank
==============  ================  ================  ==============================  ===========================

A bank starts a reply line only with two credits and sends its two beats in consecutive cycles, so its reply station holds at most one of its lines. The reply-done, error-injection and reset inputs are broadcasts that need no flow control.

The credit loops set what one bank alone can carry, as the following table shows. Owner answers reach the full rate from one bank, and responses and reply beats reach the rates of the Lenok-DIR interface specification, section 8, only with traffic spread over the banks.

==================  =======  ==========  ======================  ==================================
Flow                Credits  Loop        Rate of one bank        Full rate needs
==================  =======  ==========  ======================  ==================================
Response messages   2        3 cycles    0.667 of one port       Two banks sending to the port
Owner answers       5        5 cycles    1 beat per cycle        One bank
Reply beats         2        6 cycles    0.333 beat per cycle    Merges spread over three banks
==================  =======  ==========  ======================  ==================================

The bank's own timing at its boundary is given in the following table, in edges of the core clock.

=======================================  ==========================================================
Event                                    Timing
=======================================  ==========================================================
``out_ready`` after reset                Rises on the 257th edge, counting the first edge with ``rst`` = 0 as the first
Reply after the last owner answer        Beat 0 driven at edge P + 3 when the last pull beat is captured at edge P
Credit return                            One cycle after the pop
=======================================  ==========================================================

``out_ready`` stays 0 until the directory clear has finished, and the hub sends no request to a bank before it rises.

4 Top level
===========

4.1 Request hub
---------------

Each request lane of the hub captures its port into one of two input slots, so its ready comes from a register and the lane accepts one request per cycle. The lane dispatches only from its slots. Its oldest request is loaded into the lane's spine register, and from there reaches all eight banks, once the addressed bank has a credit. While it waits the lane takes at most one more request and then holds its ready low, so a lane is held up only by its own bank. Both lanes can deliver to one bank in the same cycle when that bank has two credits, lane 0's request first. When both want a bank that has one credit, they take turns for it. A turn bit per bank, cleared by reset, passes to the other lane at each such contest, so a lane held up by a flood from the other lane is sent at the latest with the bank's second returned credit. The turn bit is selected beside the registered credit flags and adds no stage to the dispatch. Both readies stay low until every bank reports ``out_ready``.

4.2 Response arbitration
------------------------

The hub keeps, for each bank, one two-entry FIFO per response port. Each response port takes one message per cycle from the eight FIFOs by round-robin in ascending bank order, from 7 back to 0, into its port register and returns a credit to the bank for each message taken. A message that arrives alone while nothing is stored for its port goes straight to the port register. Messages from one bank to one L2 keep their order because they share one FIFO. L2s accept responses independently of their own requests (interface specification, section 4.5), so the response ports never wait on the request ports.

4.3 Data hub and reply chain
----------------------------

The data hub at the east end of the spine captures the pull port into one of two input slots, as a request lane does (section 4.1), so ``pull_ready`` comes from a register and the port accepts one answer per cycle. Once the bank named by tag bits 7 to 5 of the oldest answer has a credit, that answer is loaded into the pull bus register, which drives the pull bus west to all banks. While it waits the port takes one more answer, and ``pull_ready`` falls only when both slots hold an answer. An answer whose bank has no credit therefore holds back every later answer, whatever its bank.

Merged replies return on one chained bus with one station per bank column. Each station holds one line, two beats, for each of its two banks and adds the bank number to the entry number. It passes whole lines east, choosing by round-robin among the line from upstream and the lines of its two banks, and keeps its choice from beat 0 to the last beat. Every hop of the chain is a link register with one skid entry, so each ready comes from a register and no ready path runs along the chain. The last station feeds the reply port register. When beat 1 of a line is accepted at the reply port, the data hub broadcasts the line's bank and entry to the banks on the reply-done lines.

4.4 Register block and clock-domain crossings
---------------------------------------------

The register block is the AHB-Lite slave of the Lenok-DIR interface specification, section 6, and runs on ``fabric_clk``. It never waits on the core clock. The signals that cross between its domain and the core's are listed in the following table. Every crossing except the static divider settings passes through a wrapped synchronizer, which is a two-flop ``lenok_sync`` unless the table names a ``lenok_reset_sync``.

=============================  ==============  ===============================================  ===============================================================
Signal                         Direction       Synchronizer                                     Use
=============================  ==============  ===============================================  ===============================================================
``core_rst_n``                 async to core   ``u_reset_control.u_core_reset_sync``            ``lenok_reset_sync``, asynchronous assertion, release on the core clock
``core_rst_n``                 async to core   ``u_north_port_gate.u_reset_sync``               ``lenok_reset_sync``, closes the request and response handshakes
``core_rst_n``                 async to core   ``u_east_port_gate.u_reset_sync``                ``lenok_reset_sync``, closes the pull and reply handshakes
PLL lock                       PLL to core     ``u_reset_control.u_lock_sync``                  Starts the settle count of the reset sequence
PLL lock                       PLL to fabric   ``u_register_block.u_lock_sync``                 ``STATUS.pll_lock``
Core running                   core to fabric  ``u_register_block.u_core_running_sync``         Clears the snapshot and idles the fabric side of every handshake
Snapshot request               fabric to core  ``u_core_status.u_snapshot_sync``                Four-phase request for a copy of the core counters and status
Snapshot acknowledge           core to fabric  ``u_register_block.u_snapshot_ack_sync``         Qualifies the snapshot data, which the core holds until the next request
``ECC_CLEAR`` request          fabric to core  ``u_core_status.u_clear_sync``                   Four-phase request, acts on its rising edge
``ECC_CLEAR`` acknowledge      core to fabric  ``u_register_block.u_clear_ack_sync``            Completes the handshake
``ECC_INJECT`` request         fabric to core  ``u_core_status.u_inject_sync``                  Four-phase request, the held setting is taken on its rising edge
``ECC_INJECT`` acknowledge     core to fabric  ``u_register_block.u_inject_ack_sync``           Completes the handshake
``PLL_DIV``                    fabric to PLL   none                                             Static levels, sampled by the PLL only when its reset is released
=============================  ==============  ===============================================  ===============================================================

A snapshot is refreshed at least every 8 fabric cycles while the core clock runs at 900 MHz, so the data read is at most about 12 fabric cycles old, within the limit of 40 in the Lenok-DIR interface specification, section 6.

A control request acts once, on the rising edge of the synchronized request in the core domain. While the core is in reset, the core's edge register follows the synchronized request, so a request that is high when the core leaves reset is absorbed without acting. A fabric reset lowers the request, and a falling request never acts. Neither reset alone can therefore create a clear or an injection.

4.5 Reset and clocking logic
----------------------------

The west column holds the PLL, the two wrapped clock muxes, the core reset synchronizer and the reset sequencer. The core mux selects ``u_pll/clk_out`` or ``ref_clk``, and the fabric mux selects ``fabric_clk`` or ``ref_clk``, both controlled by ``test_mode``. Each mux is one ``AO22x2_ASAP7_75t_R`` (``u_core_clock_mux/u_mux`` and ``u_fabric_clock_mux/u_mux``) with an inverter on ``test_mode``. The sequencer releases the core reset as described in section 5.3 and drives a registered synchronous reset to every bank.

Two port gates close the core ports' handshakes, each placed beside its port group. ``u_north_port_gate`` gates ``req0_ready``, ``req1_ready``, ``rsp0_valid`` and ``rsp1_valid``, and ``u_east_port_gate`` gates ``pull_ready`` and ``reply_valid``. Each has its own reset synchronizer, asserted by ``core_rst_n`` without a clock and released on the core clock, and one AND gate per handshake. The ports therefore fall idle at once when ``core_rst_n`` falls, even while the core clock is stopped. A gate opens no earlier than the edge at which the core reset clears the registers behind its ports, and those registers keep the ports closed until the logic leaves reset.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed in the following table. The same names are used in every constraint file and script.

==================  ========  ===============================================  ======
Clock               Period    Source                                           Modes
==================  ========  ===============================================  ======
``core_clk``        1.111 ns  ``u_pll/clk_out`` through the core mux           func
``fabric_clk``      2.0 ns    port ``fabric_clk``, asynchronous to core        func
``ref_clk``         10.0 ns   port ``ref_clk``, PLL reference                  func
``scan_clk``        10.0 ns   port ``ref_clk`` through both muxes              shift
``core_clk_north``  1.111 ns  generated on its output port from ``core_clk``   func
``core_clk_east``   1.111 ns  generated on its output port from ``core_clk``   func
==================  ========  ===============================================  ======

Setup uncertainty is 33 ps, which includes the PLL jitter, and hold uncertainty is 10 ps. Setup is timed at SS 0.63 V 100 C and hold at SS and FF 0.77 V 0 C, with 5% on-chip variation.

5.2 Modes
---------

The two timed modes are set by static inputs, as the following table shows.

=======  =============  ===========  ====================================================
Mode     ``test_mode``  ``scan_en``  Clocking
=======  =============  ===========  ====================================================
func     0              0            Core on the PLL, register block on ``fabric_clk``
shift    1              1            Every scan flop on ``ref_clk`` at 100 MHz
=======  =============  ===========  ====================================================

5.3 Resets
----------

``core_rst_n`` is asynchronous and active low. It resets the PLL and the core domain. The port gates close the valid and ready of every core port as soon as it falls, while the core clock may be stopped (section 4.5). After release the core stays in reset until the synchronized PLL lock has been seen and 16 further core cycles have passed, so that every synchronous reset sees clock edges. The count restarts whenever the synchronized lock is low, because the lock synchronizer can still hold its value from before the reset when the clock restarts. In test mode the wait for lock is skipped. The banks then clear the directory in 256 cycles, and only then do the request ports become ready. ``ahb_hresetn`` resets the register block directly, without a synchronizer, so the first AHB transfer after its release is taken.

The reset lengths and the effect of each reset alone are summarized in the following table. The binding statement is the Lenok-DIR interface specification, section 7.

=================  ==========================  =====================================================================  ================================================================
Reset              Minimum length              Reason for the length                                                  Effect of this reset alone
=================  ==========================  =====================================================================  ================================================================
``core_rst_n``     10 ``ref_clk`` cycles       Covers the PLL's minimum reset (core_pll datasheet) and 50 fabric       Directory and core state cleared, PLL restarts with ``PLL_DIV``,
                   (100 ns)                    cycles for the fabric side of every handshake to see the reset          AHB continues and reads ``core_ready`` = 0
``ahb_hresetn``    2 ``fabric_clk`` cycles     Two edges reach every synchronous reset of the register block          Registers to reset values, core and PLL run on unchanged
=================  ==========================  =====================================================================  ================================================================

The core start-up runs in the steps of the following table. The counts from lock onward were measured in the top-level testbench.

====  ==========================================================================  ============================================
Step  Event                                                                       Duration
====  ==========================================================================  ============================================
1     ``core_rst_n`` low, core ports idle at once, PLL held in reset               at least 100 ns
2     ``core_rst_n`` high, PLL takes ``PLL_DIV`` and starts to lock               lock time of the core_pll datasheet
3     PLL lock synchronized into the core domain                                  2 core cycles
4     Settle count of 16 cycles, then the registered ``rst`` falls                17 core cycles, ``rst`` low 19 cycles after lock
5     Directory clear, then ``out_ready`` of every bank rises                     On the 257th core edge, counting the first edge with ``rst`` low as the first
6     Hub sees every ``out_ready``, request ports ready                           278 core cycles after lock
====  ==========================================================================  ============================================

``STATUS.core_ready`` reads 1 from the first snapshot after step 6.

A core reset clears every version and owner mask, so the L2s' record of this slice is lost with it. Before the first request after a core reset, every L2 must write back its dirty bytes and drop every line and version of the slice's regions, as the Lenok-DIR interface specification, section 4.5, requires. A fatal directory error also needs such a core reset.

6 Floorplan
===========

6.1 Arrangement
---------------

The die is a rectangle of about 2:1. The eight banks stand in two rows of four with the spine between them, and a column on the west side holds the PLL and the register block. Column ``c`` (0 at the west) holds ``u_bank<c>`` in the north row, placed R0, and ``u_bank<7-c>`` in the south row, placed MX, so that every bank's pin edge faces the spine. The request hub sits on the spine between columns 1 and 2, and the data hub at its east end.

Bank signal pins lie on M5 along the spine-facing edge, and the logic lies along that edge. The macros lie along the far edge and the sides with their pins toward the logic, as described in section 6.3. ``u_pll`` sits in the south-west corner with its ``ref_clk`` pin to the south. An 8 um placement blockage surrounds it, and a blockage for signal routing covers its footprint on every layer. North ports are placed on M7 above columns 1 and 2, east ports on M4 and M6 at the east end of the spine, and the AHB-Lite, reset and scan ports on the west edge. The port gates stand beside their port groups. Banks route on M1 to M6, the top on M1 to M7, and the power grid uses M8 and M9.

6.2 Derived sizes
-----------------

The bank sizes in the following table are derived from the first synthesis of the bank (bank-p1, at ``IFT_DEPTH`` 16). The top sizes are derived from the plan and hold until the top is placed. Utilization counts the macros, as the placer's design-area report does.

=========================  ===================  ===================================================================
Item                       Size                 Derivation
=========================  ===================  ===================================================================
Bank std-cell area         3,533 um2            2,433 um2 of synthesized cells x 1.30 for scan, tree and repair, plus 370 for SRAM hold buffers (1,006 SRAM inputs x 5 x 0.073 um2)
Bank taps and macros       4,051 um2            72 of taps, plus 4 x 16.72 x 42 + 5 x 8.36 x 28 = 3,979 of macros
Bank core needed           14,045 um2           (3,533 + 4,051) / 0.54
Bank outline               121.824 x 119.88 um  282 columns of 0.432 um by 444 rows of 0.27 um, core inset 1.08 um on every side, 14,087 um2
Channels between banks     at most 12 um        The allowed maximum, plain routing
Wires beside the hub       1,223                Counted in the next table
Spine height               64 um                0.75 x 64 x (1 / 0.048 + 1 / 0.064) = 1,750 usable M4 and M6 tracks
West column width          50 um                8 + 25 + 8 for the PLL and its keep-out, plus 9 to the first bank column
Die                        580.608 x 319.95 um  Set by the top floorplan from the bank and PLL views, about 50 + 4 x 121.8 + 3 x 12 + 8 = 581 by 8 + 2 x 119.9 + 64 + 8 = 320 um
Bank pins, spine edge      929 on 121.8 um      2,538 M5 tracks, one pin every 2.7 tracks
East ports                 644 on 64 um         2,333 M4 and M6 tracks, one pin every 3.6 tracks
=========================  ===================  ===================================================================

The top floorplans of top-r1 to top-r4 had a 56 um spine and a die of 580.608 x 311.85 um, with a core of 179,273 um2. The spine was raised to 64 um for the runs after top-r4, which gives a die of 580.608 x 319.95 um (ratio 1.815) and a core of 183,962 um2.

The routed bank is held to 54% utilization within two points, because growth of 20 to 40% from synthesis for scan, tree and repair moves the figure from 52.1% to 55.6%. The bank outline ratio is held within 5% of 1.016 and the die ratio within 10% of 2:1.

The spine's worst cut lies just east of the request hub, where the wires to and from the east half of the banks meet the buses that run the whole spine. The wires crossing it are counted in the following table. A 56 um spine left 20% of its usable tracks for repeater access and detours, and global routing of top-r3 detoured spine nets while that of top-r4 kept an overflow over the hub, so the spine is 64 um, which leaves 30%. At the placed top the hub cut is crossed by more nets than the table counts (1,645 at x = 311 um and 1,656 at x = 330 um in the placed trial run top-b1), because repeaters split the buses and the hub's own nets cross it too.

=========================================  =====  ==========================================
Bundle                                     Wires  Derivation
=========================================  =====  ==========================================
Request lanes to the east banks            130    2 x (64 + valid)
Responses from the east banks              388    4 x (96 + valid)
Response and request credits               12     4 x (2 + 1)
Pull bus to the west banks                 300    data, mask, tag, beat, last, done, valid
Pull credits from the west banks           4      4 x 1
Reply chain from the west stations         350    349 bits of one beat and its tag, and one credit
Reply done and error injection             26     9 + 17
Bank status and reset                      13     4 x 3 + 1
Total                                      1,223
=========================================  =====  ==========================================

The top's own registers follow from the buffer depths of sections 3.7 and 4. With the response FIFOs and reply stations at a depth of two, the top synthesis at commit 57931b9 has 13,682 flops, against 21,894 at a depth of four. The top is still above the planned 15,000 cells (section 6.4), so the synthesized count decides its area. Its 5,829 um2 of cells take about a fifth of the spine.

6.3 Bank macros and pins
------------------------

The bank's macros are placed by script, each only mirrored and never rotated, with its pins on M4. In the bank's own orientation the logic lies along the south edge, which carries the pins. The four directory ways stand along the north edge in two facing pairs. Each pair shares a pin channel of about 10 um that opens south toward the lookup pipeline and carries a soft placement blockage. The merge files stand in a west and an east column with their pins facing inward, beside the pins of the beat bytes that they hold. The west column holds the files of beat bits 0 to 127, and the east column those of bits 128 to 255 and the byte-valid file. Every pin channel is at least 5 um wide, and the narrowest is 7.6 um.

The 929 bank signal pins lie on M5 along the south edge, which faces the spine in both rows. They are ordered west to east by data flow, in the groups of the following table.

====  ===============================  ===================================================================
Rank  Group                            Content
====  ===============================  ===================================================================
1     Merge bytes 0 to 15              Pull data and mask, reply data and mask, one byte at a time
2     Pull control                     Valid, tag, beat, last, done and pull credit
3     Injection, status and scan       Error injection, ECC reports, ``out_ready``, scan enable and chains
4     Request lanes                    Both lanes and the request credit, then ``rst``, ``clk`` at mid-edge and ``bank_id``
5     Responses                        Response valid and message, both response credits
6     Reply control                    Reply valid, routing fields, entry, reply credit and reply done
7     Merge bytes 16 to 31             As group 1
====  ===============================  ===================================================================

6.4 Cell counts
---------------

The cell counts measured so far are given in the following table. Placed counts leave out taps.

===============================  ===============================  =============================================================
Item                             Source                           Figure
===============================  ===============================  =============================================================
Bank synthesized, depth 16       bank-p1                          16,999 cells with the nine macros, 2,433 um2 of cells
Bank placed, depth 16            bank-p2                          18,102 cells, 48.8% utilization
Bank synthesized, depth 24       bank-p3                          20,312 cells with the nine macros
Bank placed, depth 24            bank-p3                          20,803 cells, 52% utilization, 13.1% SLVT
Top synthesized                  top synthesis at commit 57931b9  31,604 cells (29,226 logic cells), 13,682 flops, 76 clock gates, 5,829 um2
Top placed                       top-r6 at bbb37f2                35,798 cells without taps or macros; 68% utilization with banks and taps
Slice                            estimate                         About 198,000 cells from eight placed banks and the synthesized top, against the planned 207,000
===============================  ===============================  =============================================================

At 16 entries the placed bank had 18,102 cells and at 24 it has 20,803, so the largest allowed depth still leaves the bank below the planned 24,000 cells. Repair after the clock tree adds the rest of the bank's planned 54% utilization. bank-p3 met setup at SS with +78.6 ps before the clock tree, with ideal clocks. That slack rests on the typical-only SRAM views and is an estimate.

7 Clocking and timing budgets
=============================

7.1 Core clock tree
-------------------

``u_pll/clk_out`` drives the core mux, which drives a trunk of SLVT buffers routed with a non-default rule, north on M7 in the west column and east on M6 along the spine. The rule gives the trunk 0.16 um wires on M6 and M7, the next width that the kit's width table allows there, and double spacing; after global routing the trunk's route guides are moved to those two layers, since the global router binds no single net to a layer range. From the trunk the tree is balanced to the eight bank clock pins and to the top's registers. The farthest bank clock pin lies about 114 um north and 486 um east of the mux, about 600 um of route. The insertion budget from the PLL output pin is split as in the following table.

================================  =======  ==============================================
Segment                           Budget   Basis
================================  =======  ==============================================
PLL pin to core mux output        40 ps    One mux and its short input wire
Top trunk and balance             240 ps   600 um x 0.37 ps/um = 222 ps of SLVT trunk
Inside a bank                     270 ps   Tree for about 21,000 cells and nine macros
Margin                            45 ps
Total                             595 ps   The insertion limit
================================  =======  ==============================================

The top's registers are balanced to the banks' registers, not to the bank clock pins, so that skew across both levels stays within 100 ps. Hold between top and bank registers is the tight case, and the bank's port registers carry it (section 7.4).

The core clock leaves the slice on ``core_clk_north`` and ``core_clk_east``. Each is driven from a leaf of the tree beside the port registers that it serves. Its delay is measured by the clock report (``make -C flow/lenok_dir clock-report``) from the mean arrival of ``core_clk`` at all of the top's own registers, clock gates excluded, and not from the mean at the port registers alone. The port budgets of section 7.3 count from the port registers' mean, which the clock report does not give. The following table gives the figures of routed top-r10c (extracted, the routed bank's views, 13,393 registers), as in the Lenok-DIR integration notes, section 2.2. The delays are computed from the unrounded arrivals.

===================  ======  ===============  ===========================  ====================
Clock                Corner  Arrival at port  Mean top register arrival    Delay from the mean
===================  ======  ===============  ===========================  ====================
``core_clk_north``   SS      581.4 ps         528.2 ps                     +53.1 ps
``core_clk_north``   FF      396.4 ps         355.8 ps                     +40.6 ps
``core_clk_east``    SS      550.1 ps         528.2 ps                     +21.9 ps
``core_clk_east``    FF      372.9 ps         355.8 ps                     +17.1 ps
===================  ======  ===============  ===========================  ====================

7.2 Acquire latency
-------------------

An ACQUIRE whose version is current must be answered within 8 core cycles without contention. The register stages that it passes are counted in the following table, from the capture at the request port.

=====  =========================================================
Edge   Register
=====  =========================================================
1      Input slot of the request lane at the hub
2      Spine register of the lane (dispatch)
3      Bank input register
4      SRAM address and L1 register, at the end of L0
5      L2 register, at the end of L1
6      Response queue entry, at the end of L3
7      Bank output register
8      Response port register at the hub
=====  =========================================================

The request lanes always register a request in an input slot before they dispatch it. The bank's request queue and the hub's response FIFO add no stage when they hold nothing. The top-level testbench measures 8 cycles, which is the limit, so no edge is left in reserve and no spine station can be added on this path.

7.3 Slice port budgets
----------------------

Port budgets count from the mean arrival of the clock at the port registers, with a minimum of zero. They are listed in the following table.

===============================  ======  ===========  ===========  ============
Ports                            Edge    Clock        Input max    Output max
===============================  ======  ===========  ===========  ============
``req*``, ``rsp*``               north   core_clk     450 ps       450 ps
``pull_*``, ``reply_*``          east    core_clk     550 ps       550 ps
``ahb_*``                        west    fabric_clk   900 ps       900 ps
``scan_in``, ``scan_out``        west    scan_clk     3.0 ns       3.0 ns
===============================  ======  ===========  ===========  ============

``core_rst_n`` is asynchronous and is timed only to its synchronizers. ``test_mode`` and ``scan_en`` are static in both timed modes.

7.4 Bank port budgets
---------------------

Every bank port is registered on both sides, so a boundary path runs from a register in one level to a register in the other. Of the 1,078 ps that remain of the period after setup uncertainty, 650 ps go to the top for its launch, the spine wire and repeaters, and 428 ps to the bank. The response outputs ``out_rsp_valid`` and ``out_rsp_msg`` are the exception: a response that finds its hub queue empty passes the hub's port arbiter in the same cycle (section 7.2), so the top gets 850 ps there and the bank, which drives them straight from its output register, 228 ps. Every bank input and output except ``clk`` is therefore constrained against the mean clock arrival at the bank's registers, and each budget must hold in all eight placements.

In shift mode the functional ports keep these budgets against ``scan_clk``, and the scan ports take theirs from the slice's scan ports (section 7.3). Chain ``n`` enters at the west port ``scan_in[n]`` and reaches ``u_bank0/scan_in[n]`` through the port driver, one ``BUFx12f_ASAP7_75t_R`` repeater and the top's wire, about 103 ps at SS. It leaves from ``u_bank7/scan_out[n]`` over the top's wire to ``scan_out[n]``. The bank's scan input budget is therefore the slice's 3,000 ps plus that path and the offset of the top's clock reference from the bank's mean arrival, and the scan output budget likewise. The following table gives the derivation from flat timing of the routed slice (``make flat``), where the worst of the eight chains sets each figure.

========================================  ===================  ===================
Quantity                                  Scan input           Scan output
========================================  ===================  ===================
Slice scan port budget                    3,000 ps             3,000 ps
Top path and clock offset at SS           148.4 ps             99.8 ps
Needed from the bank's mean arrival, SS   3,148.4 ps           3,099.8 ps
Needed from the bank's mean arrival, FF   3,108.7 ps           3,063.3 ps
Bank budget, rounded up to 100 ps         3,200 ps             3,200 ps
Left to the bank of 9,967 ps              6,767 ps             6,767 ps
========================================  ===================  ===================

The scan ports were previously given the functional 650 ps, which left the top 2,498 ps short at ``u_bank0/scan_in``. The corrected maximum shortens the bank's share from 9,317 ps to 6,767 ps. The minimum stays zero, because at FF the top's earliest arrival at ``u_bank0/scan_in`` lies 38.6 ps after the bank's mean arrival and the top accepts a change at ``u_bank7/scan_out`` 102.7 ps earlier than the bank's promise. Flat timing in shift with the corrected budgets reads margins of +51.6 ps at SS and +91.3 ps at FF at ``u_bank0/scan_in``, and +100.2 ps and +136.7 ps at ``u_bank7/scan_out``. The step from one bank's ``scan_out`` to the next bank's ``scan_in`` has no register in the top, so it is checked whole by flat timing, not by the two budgets.

The budgets of both modes are listed in the following table, in ps from the mean clock arrival at the bank's registers.

=====  =========================================  =========  =========  ==========  ==========
Mode   Port group                                 Input min  Input max  Output min  Output max
=====  =========================================  =========  =========  ==========  ==========
func   Request lanes and credits                  0          650        0           650
func   Responses and credits                      0          650        0           850
func   Pull bus and credits                       0          650        0           650
func   Reply beats, credits and reply done        0          650        0           650
func   Injection, status, reset and ``bank_id``   0          650        0           650
func   ``scan_in``, ``scan_out``, ``scan_en``     0          650        0           650
shift  Every functional group                     as func    as func    as func     as func
shift  ``scan_in``, ``scan_out``                  0          3,200      0           3,200
shift  ``scan_en``                                0          650        none        none
=====  =========================================  =========  =========  ==========  ==========

With a minimum of zero the bank carries the hold margin at its own port registers, because flat timing reads hold slightly worse than the bank timed alone.

At the outputs a minimum of zero promises only that an output does not change before the bank's mean register clock, so the top's registers behind the bank outputs must hold against that promise, not against the bank's own clock-to-output delay. On routed top-r11 flat timing reads this check missed at 439 outputs in func at SS and 408 at FF, worst -40.9 ps, on ``out_reply_data``, ``out_rsp_msg`` and ``out_reply_mask``, whose hub registers are clocked after the banks' mean, while flat timing through the bank's netlist reads 51 hold misses in all at FF, the worst -9.7 ps on these paths (twelfth top run record, section 10). The budget is met either by a positive minimum output delay that the bank promises and is signed off against, or by hold delay in the top against the minimum of zero; neither is built yet.

Each bank port group is constrained with the weakest cell that drives its inputs and the largest load on its outputs, rounded up, found over the eight placements on the routed top at SS with its extracted parasitics and listed in the following table, in both modes. The load is the top's wire and pin capacitance on the net of each bank output, without the bank's own pin, and the slew is the transition at each bank input pin. The inputs of every group are driven by a ``BUFx2_ASAP7_75t_L`` except ``in_rsp_credit0/1`` and ``in_reply_credit``, which an ``INVx1_ASAP7_75t_R`` drives, and ``clk``, which keeps a ``BUFx4_ASAP7_75t_R``. The output loads are 15 fF (requests), 35 fF (responses), 28 fF (pull), 16 fF (reply), 37 fF (scan) and 23 fF (injection, status and every other output). The bank was previously timed with a ``BUFx4_ASAP7_75t_R`` and 10 fF, which the routed top exceeds at 670 of the 3,584 functional outputs.

============================  =======  ===========  ===========  =======  ===========  ===========
Port group                    Outputs  Load worst   Load 95th    Inputs   Slew worst   Slew 95th
============================  =======  ===========  ===========  =======  ===========  ===========
Requests                      8        14.5 fF      14.5 fF      1,040    538 ps       406 ps
Responses                     776      34.7 fF      23.6 fF      16       355 ps       355 ps
Pull                          8        28.0 fF      28.0 fF      2,400    670 ps       410 ps
Reply                         2,768    15.5 fF      10.7 fF      80       381 ps       362 ps
Injection, status and reset   24       23.0 fF      21.2 fF      144      433 ps       382 ps
Scan                          64       37.0 fF      34.5 fF      72       314 ps       300 ps
============================  =======  ===========  ===========  =======  ===========  ===========

The driver sets the cell but not the slew. A lumped driver that comes near the worst slews (a ``BUFx2_ASAP7_75t_R`` with 80 fF, 445 ps at the pin) also adds about 280 ps of its own delay after the 650 ps that the top has already spent, and left the bank 351 ps short at SS when it was tried. The top must therefore deliver every bank input within the kit's 320 ps transition limit. On the routed top 662 bank inputs exceed it, 486 of them at ``u_bank0`` and ``u_bank7``.

The routed bank of bank-r2 (its ECO database with extracted parasitics), timed alone with a single 40 fF load on every output and an ``INVx1_ASAP7_75t_R`` on every input, gives the slacks of the following table, as a bound for these constraints on the bank that was built for the previous ones. The three setup misses in func at SS are response outputs (worst ``out_rsp_msg[27]``) that drive 40 fF from the output register within their 228 ps. With the previous driver and load the same run read +7.5 ps setup and +29.9 ps hold in func at SS. The per-group hold margins at FF of ``make -C flow/dir_bank port-hold-ff`` have not been measured again with the new driver and load.

=====  ======  ============  ============
Mode   Corner  Worst setup   Worst hold
=====  ======  ============  ============
func   SS      -20.4 ps      +33.3 ps
func   FF      +102.4 ps     +13.9 ps
shift  SS      +6,547.6 ps   +49.8 ps
shift  FF      +6,657.7 ps   +19.7 ps
=====  ======  ============  ============

Timing that involves the SRAMs rests on their typical-only views and is an estimate. The constraints derate the SRAM cell delays by a further 10% in each direction to allow for this.

8 Power
=======

The top grid uses M8 and M9 and joins each bank's grid through M7 vias. On each of M8 and M9 every net has a 1.6 um strap every 5.4 um, VDD and VSS alternating, so that a 16 um bump pad covers at least two straps of its own net wherever the array lands; M8 and M9 carry no signals. Inside a bank the grid has straps on M5 and M6, and the bank's supply pins are on M6. Outside the banks a local mesh on M5 to M7 feeds the top's own rows and reaches the PLL's M5 supply pins. The static drop allowed on each rail is shared between the levels as the following table shows, as percentages of the 0.7 V supply.

=========================  =======  =======
Where                      Share    Drop
=========================  =======  =======
Inside a bank              0.7%     4.9 mV
Top grid                   1.8%     12.6 mV
Total per rail             2.5%     17.5 mV
PLL supply pins, at top    1.0%     7.0 mV
=========================  =======  =======

The bumps are placed on M9 at a pitch of 50 um for each rail, with the ground array offset by half a pitch in both directions, so that every bump has neighbours of the other rail 35 um away. The pitch is chosen from the behaviour of ASAP7's thin M9 (0.4 ohm per square). At 1.6 W/mm2 and 50 um per rail, a bump that feeds the straps under its whole 16 um pad gives about 1.3% of drop, against 2.7% when it feeds them at one point, so each bump is modelled as a set of feed points on the straps under its pad. Static drop scales with current, so the 1.8% top share should hold up to about 2.2 W/mm2, or about 400 mW over a die of about 0.181 mm2. That figure is an estimate until the die is set and the grid is analysed with the measured power. The array is aligned so that one bump of each rail lies within 25 um of the PLL supply pins, and the PLL's drop is then mostly its own via stack. A stack of single cuts from M5 to M8 measures 11.8 + 8.2 + 8.2 = 28.2 ohm, which would drop 85 mV at 3 mA, so each PLL supply pin gets at least 48 cuts at every via level, for under 1.8 mV. The M5 stripes themselves also count. At 0.92 ohm/um, 7 um of stripe between the vias and the point where the current is drawn gave 12.7 mV in the own IR check of earlier tops, so the PLL's abstract opens a third M6 band at the stripes' middle. The own IR check (``make ir-check``) on routed top-r10c reads 1.99 mV on VDD and 3.41 mV on VSS at the PLL supply pins, within the 7.0 mV limit. The figures rest on the PLL's abstract and its stated 3 mA and are estimates. Before the routed check, a trial grid with the third band had read 3.4 mV on VDD and 6.7 mV on VSS. The banks' M7 straps are part of the banks' own grid, with a pair on each bank's centre line, because the analysis draws a bank's current at the middle of its M6 supply stripes. On that trial grid the banks' nodes read up to 28.0 mV with the top's straps on the die's pitch, and up to 17.6 mV with the banks' own straps.

The macro powers used for analysis are listed in the following table.

=====================  =====  =========  ========
Macro                  Count  Each       Total
=====================  =====  =========  ========
``fakeram_256x64``     32     2.0 mW     64.0 mW
``fakeregfile_64x64``  40     1.2 mW     48.0 mW
``core_pll``           1      3 mA       2.1 mW
=====================  =====  =========  ========

The logic power comes from the workload run of the testbench. In the bank's whole sign-off run so-bank-5 (TT, the routed bank with extracted parasitics, activity of the workload run without cell delays), a bank reads 52.6 mW, of which 48.8 mW are its nine macros as stated above and 3.8 mW its logic: 1.7 mW clock, 1.2 mW leakage. The eight banks' logic is thus about 30.7 mW. The top's own logic is a measured figure pending until its sign-off run reads power.

9 Test
======

Every flop outside the reset synchronizers is a scan flop. Clock gates are wrapped ASAP7 ``ICGx1`` cells whose test enable is ``scan_en``. Each bank has eight chains that hold its 4,292 scan flops, 536 or 537 on each chain, stitched by location after global placement. The top has twelve chains between its west scan ports, laid out as in the following table.

========  ====================================================  ==============  ==========================
Chains    Content                                               Clock tree      Length
========  ====================================================  ==============  ==========================
0 to 7    Chain ``n`` of every bank, in placement order         core            4,288 or 4,296 flops
8 to 10   The top's core-domain flops                           core            4,462, 4,462 and 4,463
11        The register block's flops                            fabric          289
========  ====================================================  ==============  ==========================

In shift both trees carry ``ref_clk``, but the register block's flops are clocked well ahead of the core flops, so no chain crosses between the two trees. The functional paths that cross from the register domain into the core domain (the synchronizers' first stages and the data they qualify) are timed for hold in shift mode, and the implementation flow repairs them, although functional mode takes hold out between the two asynchronous clocks. Within a chain's band the flops are taken clock gate by clock gate, so that a chain steps between gated branches of the core tree, which are not balanced against each other, about 150 times in all instead of about 10,000. The step from one bank's chain to the next crosses the spine between banks whose clocks may differ by up to the skew limit, and the top's hold repair covers it, so no lock-up latch is inserted. The six flops of the reset synchronizers stay plain flops, because no ASAP7 scan flop has an asynchronous reset. No chain ends on the first stage of a synchronizer. The kit's scan flop has only an inverted output, so a chain may invert the shifted data, and the shift simulation takes each chain's parity from the netlist. The lengths of chains 8 to 11 are those of the first top run (top-r1).

10 Port drivers and loads
=========================

Every port, clocks included, is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. The neighbours are expected to register each port close to the slice's edge, so a port sees one buffer of moderate strength and a short wire. A drive of 4 gives transitions that lie between those of an ideal driver and those of a weak one, so port paths are neither flattered nor sent to repair without need. The load stands for about 50 um of wire at 0.17 fF/um and two flop or buffer inputs of about 0.5 fF each.

11 PLL
======

``u_pll`` is the ``core_pll`` macro, described in the core_pll datasheet. It is 25 by 30 um, takes the 100 MHz ``ref_clk`` and drives ``core_clk`` at 900 MHz with the reset value of ``PLL_DIV`` (multiplier 9, post divider 1). Its supply pins are on M5 and draw 3 mA. It samples its divider inputs only when its reset is released, so the paths from ``PLL_DIV`` carry a written exception as static paths, and its lock output is synchronized before use, which carries the second exception. Its keep-out and routing blockage are given in section 6.1, and its supply in section 8.

12 Protocol model results
=========================

The protocol is model-checked with two small Murphi models, run by rumur through ``make model``. The message model holds three L2s, one set of one way (so that a second region forces an eviction), a two-bit version whose wrap is scaled to 3, an in-flight table of one entry and a line of two bytes. It checks data (every read, and every copy kept at an acquire, holds at least the released value), version safety at acquire answers, ownership, order, that no message arrives that its receiver does not expect, and liveness. The pipeline model runs the bank's lookup pipeline cycle by cycle with the stall of section 3.2, the in-flight search and the replay of a parked release. It checks that each request is answered exactly once, that a lookup never reads a word older than a write-back already decided, that no two in-flight entries hold one region or way, and liveness. Each configuration must finish within five minutes, so the message model runs in four configurations instead of one. The runs are listed in the following table, measured on four threads.

=====================  =====  ============  ========  ======
Configuration          L2s    States        Time      Result
=====================  =====  ============  ========  ======
messages_ordered       3      6,397,994     53 s      pass
messages_concurrent    3      21,849,611    182 s     pass
messages_deadlock      3      4,504,997     152 s     pass
messages_read_ahead    2      2,343,728     9 s       pass
pipeline_one_way       2      65,568        1.4 s     pass
pipeline_two_sets      2      436,348       9 s       pass
pipeline_two_ways      2      6,435,704     226 s     pass
pipeline_merges        3      1,718,032     67 s      pass
=====================  =====  ============  ========  ======

The ordered run has two writes to one byte, the concurrent run one write to each byte, the deadlock run no data and a liveness check, and the read-ahead run a read outstanding beside a release or clean.

The models found seven rules that the L2s must keep, each shown by a counterexample with the rule removed, which ``make -C murphi counterexamples`` repeats. They are listed in the following table and stated in the Lenok-DIR interface specification, section 4.5.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Counterexample
     - Failing case
     - Rule that closes it
   * - fault_stale_drop
     - An L2 keeps a clean copy read before another L2's release.
     - Drop clean lines on ACQ_STALE
   * - fault_permission
     - An L2 keeps write permission after an acquire that lists another owner, writes and evicts, and the recalled owner's older byte overwrites memory.
     - Lose permission at such an answer
   * - fault_write_back
     - An owner sends a forwarded reader to memory before its own write-back has landed.
     - Answer only after own write-backs land
   * - fault_forward
     - A forwarded owner supplies a clean byte older than a concurrent release.
     - Answer a FORWARD with dirty bytes only
   * - fault_seen
     - A release acknowledged after an invalidating recall makes a stale L2 look current.
     - Do not adopt that release's version
   * - fault_dr3
     - Recall done is queued behind a request blocked by a full in-flight table.
     - Already in the plan (DR-3)
   * - fault_reply_order
     - A FORWARD reaches an owner before its merged reply is delivered.
     - Answer a FORWARD with dirty bytes only

The pipeline model found no fault in the bank's pipeline. With the stall removed, with a lookup allowed in the write-back slot, or with a response queue of one entry and no room check, it fails as expected.

Several rules had to be decided for the models and are stated in the interface specification. An L2 sends CLEAN only after its dirty bytes have reached memory, never has an ACQUIRE and a READ of one region outstanding together, and sends a retried request with its current ``seen``. A merge ends at acceptance at the reply port, and an empty PULL answer is beat 0.

The message model leaves out the hub's credits, the second response port, ECC and reset, and it runs the ordered and concurrent writers separately. Only the deadlock and pipeline runs check liveness. The pipeline model leaves out ECC, resets in mid-traffic, the rotation of the eviction victim, the merge-buffer beats and the values of ``seen``, which it chooses freely. The counterexamples that concern L2 behaviour are not yet cases of the testbench, which models L2s that keep every rule.
