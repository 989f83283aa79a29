=================================================================
Lenok-DIR design review
=================================================================

1 Review of the architecture
============================

The architecture was reviewed against the requirements alone, before design work began. Each finding below was shown with a concrete failing case, and the architecture and the Lenok-DIR interface specification were corrected for every one. The last column names the bench run and case, model or flow run that must cover the finding. A finding is closed when that run passes.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A region's way is reused, the region returns at version 1, and an L2 that saw the old version 1 is answered current with old data. A version wrap after 4,096 releases does the same.
     - serious
     - A way is reused, and a version passes 4095, only after a recall that drops the region in all sixteen L2s. An acquire that misses is answered stale. A core reset makes every L2 drop its versions.
     - messages_ordered and messages_concurrent models; bench run test=directed, cases eviction_of_a_full_set, acquire_of_evicted_region_is_stale and version_wrap (pass)
   * - DR-2
     - Two writers of one byte both stay owners, and a merge that takes the older writer's beat last returns the old byte.
     - serious
     - Each release carries its seen version and each entry counts releases since its owner set formed. A release that may have seen a current owner's release first recalls the other owners.
     - messages_ordered and messages_concurrent models; bench run test=directed, cases ordered_writers_release_recalls, ordered_writers_read_newest, concurrent_writers_release and concurrent_writers_merged_read (pass)
   * - DR-3
     - A full in-flight table waits for recall done, which waits on the request port behind a request that needs an entry.
     - serious
     - Owner answers use the pull port. A request that finds the table full is answered RETRY. L2s accept responses independently of their requests.
     - messages_deadlock model and its counterexample fault_dr3; bench run test=inflight, case inflight_table_full_of_recalls (pass)
   * - DR-4
     - An owner with no dirty bytes in the pulled line sends nothing, and the merge never ends.
     - serious
     - Every PULL is answered with exactly one last beat, with an empty mask when nothing is dirty.
     - message models; bench run test=directed, case merge_with_empty_pull_answer (pass)
   * - DR-5
     - Two merges for one L2 in different banks return beats that cannot be told apart, and beats of two lines interleave.
     - serious
     - Every reply beat carries requester, transaction and line address, and a line's two beats leave back to back.
     - bench run test=inflight, case two_merges_for_one_l2 (pass)
   * - DR-6
     - The core reset stops the PLL clock with port valid and ready still high, and the first edge after lock takes a transfer into a register that it also clears.
     - serious
     - The reset synchronizer forces port valid and ready low at once, the core stays in reset for 16 cycles after lock, and the reset has a stated minimum length.
     - bench run test=core_reset, case core_reset_mid_traffic, and test=both_resets (pass)
   * - DR-7
     - The first AHB transfer after HRESETn rises is lost while a reset synchronizer still holds the register block.
     - serious
     - ``ahb_hresetn`` resets the register block directly and is timed as an AHB input.
     - bench run test=fabric_reset, case fabric_reset_first_transfer (pass)
   * - DR-8
     - An AHB read of core status waits on the core, the core reset stops its clock, and the bus hangs.
     - serious
     - The register block never waits on the core. Core status arrives as snapshots through a four-phase handshake that returns to idle on either reset.
     - bench run test=core_reset, case core_reset_during_ahb_reads, and test=fabric_reset, case fabric_reset_through_snapshot_refresh (pass)
   * - DR-9
     - A fabric reset alone returns the divider register to its reset value while the PLL is locked, and the core clock moves.
     - serious
     - The PLL samples its divider inputs only when its own reset is released.
     - bench run test=fabric_reset, case pll_div_write_and_fabric_reset_while_locked (pass)
   * - DR-10
     - About 1,430 wires cross the spine beside the hub against about 1,200 usable tracks in a 44 um spine.
     - serious
     - Spine of 56 um with 1,531 usable tracks, die set from the placed bank outline (design specification, section 6.2). The recount in the design specification, section 6.2, gives 1,223 wires. After top-r3 and top-r4, the spine is 64 um (1,750 usable tracks), and global routing sees M7 over the banks, which it had taken as blocked.
     - top global route with no overflow at the hub: top-r3 reached zero only after two rounds of extra iterations (2 h) with spine nets detoured, top-r4 stopped with 1,902; top-r5 (64 um, M7 open) reached zero in 152 s (Fifth top run record, section 6.2)
   * - DR-11
     - An RVT trunk at 0.5 ps/um over about 620 um, with the mux and a bank tree, gives 615 ps against the 595 ps insertion limit.
     - serious
     - SLVT trunk buffers at about 0.37 ps/um and a budget of 40, 240 and 270 ps with 45 ps of margin.
     - clock report of both levels after the top's tree: 577.7 ps insertion and 99.3 ps skew at SS with placement estimates (top-r6, sixth top run record, section 4); flat timing of routed top-r6f with the designed trunk: 629.8 ps insertion and 129.3 ps skew at SS (miss; sixth top run record, section 9); routed top-r10, trunk on M7 and M6: 590.4 ps insertion (pass) and 121.4 ps skew (miss) at SS in flat timing (ninth top run record, section 6); routed top-r11 on bank-r3: 602.2 ps insertion and 106.0 ps skew at SS (miss), the banks' sinks within 62.2 ps and the top's registers spread over 106.0 ps (twelfth top run record, section 6); routed top-r12 of release 1.0: 635.9 ps insertion and 144.7 ps skew at SS (miss), the latest registers in the request hub's lane-1 slot trees (release 1.0 run record, section 3); routed top-r14, with the top's cells kept in the spine and each request hub slot's registers drawn together after global placement: 595.4 ps insertion and 100.4 ps skew at SS (miss by 0.4 ps each), and top-r14e after its timing ECO 595.0 ps and 100.2 ps (miss by under 0.1 and 0.2 ps), the port skew of sign-off's clocks check passing on both (thirteenth top run record, sections 4 and 5); those slot gates cloned at the tree stage on top-r11's placement: 558.0 to 588.5 ps latest at the placement estimate, with setup lost at the clones' enable (twelfth top run record, section 12); routed top-r3, without the trunk, read 1163.1 ps
   * - DR-12
     - Scan, tree and repair growth and about 5,000 SRAM hold buffers push a 122 x 120 um bank to 55 to 60% utilization.
     - moderate
     - 30% growth plus the hold buffers, bank outline 126 x 124 um, in-flight depth set from the placed count.
     - scripts/check_floorplan.py at placement (bank-p3, 52%); after routing the own layout check read 56.6% on bank-r2, outside its 54% +- 2% band, and reads 55.4% on bank-r3 (pass), whose hold repair takes delay cells instead of buffers on the scan hops (third bank run record, sections 1 and 4), and 55.4% on bank-r3 rebuilt by release 1.0's run (pass; release 1.0 run record, section 2)
   * - DR-13
     - One reply beat per cycle and 1.5 requests per cycle together need more response messages than two ports carry.
     - moderate
     - Request rate measured in a window of acquires and releases, beat rates in a window of two-owner merges with one beat per owner.
     - bench run test=workload, figures request_rate 2.0, pull_rate 1.0, reply_rate 1.0 (pass)
   * - DR-14
     - The clock trunk was planned east-west on M7, which is a vertical layer in this kit.
     - moderate
     - Trunk north on M7 in the west column and east on M6 along the spine.
     - top clock tree run records (fourth to eighth top runs): the designed trunk runs north in the west column and east along the spine; up to top-r8 the router was not bound to M7 and M6 and ran the trunk mostly on M4 and M5. Since top-r10 its route guides are moved to M7 and M6 after global routing and it is routed there with 0.16 um wires: the routed root runs 113 um north on M7 and the east trunk 88 to 130 um per segment on M6 (ninth top run record, section 4)
   * - DR-15
     - In shift both trees carry ``ref_clk``, the register block's flops clock about 400 ps before the core's, and a chain that steps between them races.
     - moderate
     - Chain 11 holds only the register block's flops.
     - scan shift simulation: 12 of 12 top chains pass on routed top-r3's and top-r6f's netlists; on routed top-r6f no chain step misses hold between the trees, but functional crossings from the register domain into the core domain (synchronizer first stages and the data qualified by them) and chain 11's ``scan_out[11]`` port miss hold in shift mode, by up to 358 ps at SS (sign-off run so-top-2, flat timing; sixth top run record, sections 9 and 10); the next top run's flow times hold across the two domains (seventh top run record); the AHB outputs, launched by chain 11's register tree and timed in shift against the core tree's mean arrival, missed output hold by 203.0 ps at SS on routed top-r8 (so-top-3), and by 21.9 ps at FF in flat timing of top-r10, whose flow adds that requirement (ninth top run record); on routed top-r12 of release 1.0 they miss by 12.9 ps at FF in sign-off run so-top-7 and by 28.6 ps in flat timing, and 12 of 12 chains shift (release 1.0 run record); with a 25 ps margin repaired after global routing and kept for the timing ECO, routed top-r14 still missed by 28.1 ps (so-top-8) without that ECO, and top-r14e, after it, passes output hold in sign-off run so-top-9, and the worst shift hold at FF in its flat timing, -3.7 ps, lies on response hub entries (thirteenth top run record, section 5)
   * - DR-16
     - A single via stack from the M8 grid to the PLL's M5 supply pin drops about 85 mV at 3 mA.
     - minor
     - A local M5 to M7 mesh outside the banks and at least 48 cuts at every via level of each PLL supply pin.
     - own IR check at the PLL pins: 12.7 mV VDD and 18.1 mV VSS against 7.0 mV on routed top-r3 and on top-r5's tree database (miss); the M5 stripes between the open M6 bands and the point where the analysis draws the current cause it (sixth top run record, section 2), and a third open band read 3.4 / 6.7 mV on a trial grid (commit 7e5c78f) and on top-r7a's globally routed database (seventh top run record); routed top-r6f, with the old abstract, reads 12.70 / 18.05 mV and sign-off run so-top-2 3.57% / 3.70% at the PLL against 1.8%; with M8 and M9 at half the pitch as well, top-r8's globally routed database reads 1.99 / 3.41 mV at the PLL and passes every item of the check (eighth top run record); on routed top-r12 of release 1.0 the own check reads 1.99 / 3.41 mV at the PLL pins (pass) and sign-off run so-top-7's ir check passes (0.58% / 0.70% with every M9 pin fed; release 1.0 run record)

2 Second review
===============

The changes that followed the first review were reviewed again in the same way. Its findings are listed in the following table. All six are fixed in the specifications and the RTL, and the last column gives the state of each covering run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix and status
     - Covered by
   * - R2-1
     - Older owners are recalled only at a later release, so an L2 that evicts a dirty line to memory before its own release can overwrite newer data there with its old bytes.
     - serious
     - Fixed. An L2 writes only while it holds write permission (interface specification, section 4.5).
     - messages models and counterexample fault_permission; bench run test=directed, case release_sole_owner_seen_current and ordered_writers_release_recalls (pass); an L2 that breaks the rule is not a bench case
   * - R2-2
     - A release acknowledgement hands its version to an L2 that missed earlier releases, so a stale L2 appears current.
     - serious
     - Fixed. REL_ACK carries ``flag_a``, and the L2 adopts the version only when it is set (interface specification, sections 3.2, 4.2 and 4.5).
     - bench run test=directed, case concurrent_release_keeps_old_version (pass)
   * - R2-3
     - The 900 MHz ports had no clock at the block boundary, so no neighbour could meet the port budgets.
     - serious
     - Fixed. ``core_clk_north`` and ``core_clk_east`` are forwarded and balanced to the port registers (design specification, section 7.1).
     - forwarded clocks core_clk_north and core_clk_east in the RTL and SDC; at the top's tree stage (top-r6) +75.2 / +60.7 ps and +56.2 / +44.6 ps from the mean top register at SS / FF, on routed top-r6f +37.0 ps (north) and +50.2 ps (east) at SS (clock report; sixth top run record, sections 4 and 9)
   * - R2-4
     - A core reset loses released data that is still dirty in the L2s.
     - serious
     - Fixed. Every L2 writes back and drops the slice's lines and versions before its first request after a core reset (interface specification, section 4.5).
     - bench run test=directed, case core_reset_empties_directory (pass)
   * - R2-5
     - A FORWARD overtakes the merged reply that it depends on.
     - serious
     - Fixed. A merge holds its in-flight entry until reply beat 1 is accepted at the reply port, and requests to the region are answered RETRY meanwhile.
     - bench run test=inflight, case forward_waits_for_merged_reply (pass); counterexample fault_reply_order
   * - R2-6
     - A reset of one domain alone makes a toggle crossing show a false clear or injection.
     - serious
     - Fixed. Controls cross as four-phase requests that act on a rising edge, and during a core reset the core's edge register follows the synchronized request.
     - bench runs test=core_reset and test=fabric_reset, cases core_reset_through_inject_crossing, fabric_reset_through_clear_crossing and fabric_reset_through_inject_crossing (pass)
