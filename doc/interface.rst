=================================================================
Lenok-DIR interface specification
=================================================================

1 Scope
=======

This document defines what is seen at the ports and registers of ``lenok_dir``. It is complete enough to verify the slice from its ports alone. The internal organization is given in the design specification, and only outcomes are stated here.

Every L2 in the package has an identifier from 0 to 15. L2 ``n`` sends requests on request port ``n mod 2`` and receives every response message on response port ``n mod 2``. Addresses are 44-bit physical byte addresses. A line is 64 bytes, sent as two 256-bit beats. A region is 4 KiB and holds 64 lines.

2 Ports
=======

The ports are listed in the following table. Core-domain ports are timed from ``core_clk``, which is generated inside the slice and leaves it on ``core_clk_north`` and ``core_clk_east`` (section 10). Every valid/ready port transfers on a core clock edge where both are 1. Once a valid is asserted it stays asserted, with its data unchanged, until the transfer. The one exception is a core reset, at which the slice drops ``rsp0_valid``, ``rsp1_valid`` and ``reply_valid`` at once without a transfer (section 7), and the L2s drop ``pull_valid`` and every answer that they owed.

=========================  =====  ===  ===========  =========================================================
Port                       Width  Dir  Domain       Description
=========================  =====  ===  ===========  =========================================================
``req0_valid``             1      in   core         Request valid, lane 0 (even L2s)
``req0_ready``             1      out  core         Request accepted
``req0_data``              96     in   core         Request message (section 3.1)
``req1_valid``             1      in   core         Request valid, lane 1 (odd L2s)
``req1_ready``             1      out  core         Request accepted
``req1_data``              96     in   core         Request message
``rsp0_valid``             1      out  core         Response valid, to even L2s
``rsp0_ready``             1      in   core         Response accepted
``rsp0_data``              96     out  core         Response message (section 3.2)
``rsp1_valid``             1      out  core         Response valid, to odd L2s
``rsp1_ready``             1      in   core         Response accepted
``rsp1_data``              96     out  core         Response message
``pull_valid``             1      in   core         Owner answer valid
``pull_ready``             1      out  core         Owner answer accepted
``pull_data``              256    in   core         Dirty bytes of one beat
``pull_mask``              32     in   core         Byte mask of ``pull_data``
``pull_tag``               8      in   core         Tag from the PULL or RECALL message being answered
``pull_beat``              1      in   core         Beat within the line (0 is bytes 0 to 31)
``pull_last``              1      in   core         Last beat of this owner's answer to a PULL
``pull_done``              1      in   core         Recall done (data, mask, beat and last are ignored)
``reply_valid``            1      out  core         Merged reply beat valid
``reply_ready``            1      in   core         Reply beat accepted
``reply_data``             256    out  core         Merged bytes of one beat
``reply_mask``             32     out  core         Byte-valid mask of ``reply_data``
``reply_dest``             4      out  core         Requesting L2
``reply_txn``              8      out  core         Transaction of the read request
``reply_addr``             38     out  core         Line address (byte address bits 43 to 6)
``reply_beat``             1      out  core         Beat within the line
``reply_last``             1      out  core         Last beat of the line
``core_clk_north``         1      out  core         Core clock for the request and response neighbours
``core_clk_east``          1      out  core         Core clock for the pull and reply neighbours
``ahb_hsel``               1      in   fabric       AHB-Lite slave select
``ahb_haddr``              12     in   fabric       Byte address within the register window
``ahb_htrans``             2      in   fabric       Transfer type
``ahb_hwrite``             1      in   fabric       Write
``ahb_hsize``              3      in   fabric       Transfer size
``ahb_hwdata``             32     in   fabric       Write data
``ahb_hready``             1      in   fabric       Previous transfer complete
``ahb_hrdata``             32     out  fabric       Read data
``ahb_hreadyout``          1      out  fabric       Transfer complete
``ahb_hresp``              1      out  fabric       Error response
``ahb_hresetn``            1      in   fabric       HRESETn, active low, deasserted in step with ``fabric_clk``
``fabric_clk``             1      in   clock        AHB-Lite clock, 500 MHz
``ref_clk``                1      in   clock        PLL reference, 100 MHz, and scan clock in shift mode
``core_rst_n``             1      in   async        Core and PLL reset, active low
``test_mode``              1      in   static       Selects ``ref_clk`` for both clock trees
``scan_en``                1      in   test         Scan shift enable
``scan_in``                12     in   test         Scan chain inputs
``scan_out``               12     out  test         Scan chain outputs
=========================  =====  ===  ===========  =========================================================

3 Messages
==========

Field positions are given as bit ranges of the message. Reserved fields of a request are ignored. Reserved fields of a response are 0.

3.1 Request message
-------------------

The request message is laid out as in the following table.

=====  ========  ============================================================
Bits   Field     Meaning
=====  ========  ============================================================
1:0    ``op``    0 ACQUIRE, 1 RELEASE, 2 READ, 3 CLEAN
5:2    ``src``   Sending L2
13:6   ``txn``   Transaction number chosen by the sender, returned unchanged
51:14  ``line``  Line address (byte address bits 43 to 6)
63:52  ``seen``  Version of the region last adopted by the sender, 0 for none
95:64  none      Reserved
=====  ========  ============================================================

The region of a request is ``line[37:6]``. Its bank is ``line[8:6]``, its directory set ``line[16:9]`` and its directory tag ``line[37:17]`` (21 bits).

3.2 Response message
--------------------

The response message is laid out as in the following table.

=====  ===========  =========================================================
Bits   Field        Meaning
=====  ===========  =========================================================
3:0    ``op``       Response code (table below)
7:4    ``dest``     L2 that receives this message
11:8   ``req``      L2 whose request caused it
19:12  ``txn``      Transaction of that request
57:20  ``line``     Line address of that request (region base for a RECALL)
69:58  ``version``  Region version, as the code states
85:70  ``owners``   Owner mask, bit ``n`` for L2 ``n``, as the code states
93:86  ``tag``      Bank (7:5) and in-flight entry (4:0), for PULL and RECALL
94     ``flag_a``   As the code states
95     ``flag_b``   As the code states
=====  ===========  =========================================================

The response codes are listed in the following table. ``dest`` is always set. ``req``, ``txn`` and ``line`` are those of the request for every code except RECALL, which carries the region base with ``req`` and ``txn`` 0. Other fields not named for a code are 0.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 70

   * - Code
     - Name
     - Sent to
     - Fields and meaning
   * - 0
     - ACQ_CURRENT
     - requester
     - ``version`` (equal to ``seen``), ``owners``. The sender's copies are current.
   * - 1
     - ACQ_STALE
     - requester
     - ``version``, ``owners``. ``flag_a`` = 1 when the region is not in the directory (version 0, owners 0).
   * - 2
     - REL_ACK
     - requester
     - ``version`` and ``owners`` after the release. ``flag_a`` = 1 when ``seen`` equalled the version just before the release took effect. ``flag_b`` = 1 when other owners were recalled first.
   * - 3
     - READ_MEMORY
     - requester
     - No L2 other than the requester owns the region. Read the line from memory.
   * - 4
     - FORWARD
     - owner
     - ``req``, ``txn``, ``line``. The only other owner supplies the line to ``req``.
   * - 5
     - PULL
     - owner
     - ``req``, ``txn``, ``line``, ``tag``. Answer on the pull port with the dirty bytes of the line.
   * - 6
     - RECALL
     - L2
     - ``line`` (region base), ``tag``. Write back the region's dirty bytes, then answer with recall done. ``flag_a`` = 1 also drops every line of the region and the adopted version.
   * - 7
     - RETRY
     - requester
     - The request was not performed. Send it again.
   * - 8
     - CLEAN_ACK
     - requester
     - ``version`` and ``owners`` after the clean.

Codes 9 to 15 are never sent.

3.3 Owner answers on the pull port
----------------------------------

An L2 answers each PULL with one or two beats that carry the PULL's ``tag``. It sends only the beats that hold dirty bytes of the line, in either order, with ``pull_last`` on the one sent last, or a single beat 0 with an all-zero mask and ``pull_last`` set when it holds none. It answers each RECALL with one recall done, which carries the RECALL's ``tag`` and has ``pull_done`` set, after its dirty bytes of the region have reached memory. The data, mask, beat and last of a recall done are ignored. Beats of different answers may interleave. An answer whose tag names no waiting in-flight entry, or a beat whose kind does not match its entry, is a protocol error, and its outcome is undefined.

3.4 Reply beats
---------------

A merged read is returned as exactly two reply beats, beat 0 then beat 1 on consecutive transfers, with ``reply_last`` on beat 1. Beats of different lines never interleave. ``reply_mask`` marks the bytes that some owner supplied, and bytes outside it are 0. The requester takes every other byte from memory. When two owners supplied the same byte, the value of the answer that the pull port accepted later is returned (owners that remain together hold disjoint bytes, section 4.3).

4 Protocol
==========

4.1 Directory
-------------

Each bank tracks up to 1,024 regions, 256 sets of four ways, and keeps for each region its tag, a 12-bit version (1 to 4095), a 16-bit owner mask and a count of releases since the owner set was formed (0 to 15, saturating). A region that is not in the directory has version 0 and no owners, and every L2 holds no line of it (4.5). A region is dropped from the directory only after a RECALL with ``flag_a`` = 1 to all sixteen L2s has completed.

4.2 Outcome of each request
---------------------------

A request whose region is held by an in-flight entry (4.4) is answered RETRY, and nothing else happens. Otherwise the outcome is given by the following table, evaluated on the region's entry as it stands when the request is performed. The first row whose condition holds gives the outcome. ``others`` is the owner mask without the requester, ``V`` the version and ``C`` the count.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Request
     - Condition
     - Outcome
   * - ACQUIRE
     - region not in the directory
     - ACQ_STALE, version 0, owners 0, ``flag_a`` = 1
   * - ACQUIRE
     - ``seen`` = ``V``
     - ACQ_CURRENT with ``V`` and owners
   * - ACQUIRE
     - ``seen`` /= ``V``
     - ACQ_STALE with ``V`` and owners
   * - RELEASE
     - not in the directory, a way of the set is free
     - entry allocated in the lowest free way with ``V`` = 1, owners = {src}, ``C`` = 1. REL_ACK, ``flag_a`` = (``seen`` = 0)
   * - RELEASE
     - not in the directory, no way free
     - eviction (4.4), then performed again
   * - RELEASE
     - ``V`` = 4095
     - wrap recall (4.4), then ``V`` = 1, owners = {}, ``C`` = 0. REL_ACK, ``flag_a`` = 0, ``flag_b`` = 1
   * - RELEASE
     - ``others`` empty
     - ``V`` + 1, owners = {src}, ``C`` + 1 (1 if owners was empty). REL_ACK, ``flag_a`` = (``seen`` = ``V``)
   * - RELEASE
     - ``others`` not empty, ``C`` = 15 or ``seen`` > ``V`` - ``C``
     - owner recall (4.4), then ``V`` + 1, owners = {src}, ``C`` + 1 when src was an owner (``C`` = 15 stays 15), else ``C`` = 1. REL_ACK, ``flag_a`` = (``seen`` = ``V``), ``flag_b`` = 1
   * - RELEASE
     - ``others`` not empty, ``C`` < 15, ``seen`` <= ``V`` - ``C``
     - ``V`` + 1, src added to owners, ``C`` + 1. REL_ACK, ``flag_a`` = 0
   * - READ
     - ``others`` empty, or not in the directory
     - READ_MEMORY
   * - READ
     - ``others`` has one L2
     - FORWARD to that L2
   * - READ
     - ``others`` has two or more
     - merge (4.4), PULL to each, then two reply beats
   * - CLEAN
     - not in the directory
     - CLEAN_ACK, version 0, owners 0
   * - CLEAN
     - in the directory
     - src removed from owners, ``C`` = 0 if owners becomes empty. CLEAN_ACK

After an eviction the release is performed as an allocation, so its REL_ACK has ``flag_b`` = 0.

``V`` - ``C`` is the version just before the current owner set's first release. A release whose ``seen`` is above it may have observed that owner set's writes, so their dirty bytes must reach memory before its own can. A release at or below it is concurrent with them. A saturated count is always treated as observed. An owner recall writes back only the other owners. A releaser that was already an owner keeps the dirty bytes of its earlier releases, which may be as old as the owner set's first release, so its count goes on and ``V`` - ``C`` is unchanged.

Every row of the table is a directed case of the testbench (``tests/cases/``, run as ``test=directed``), whose expected messages are written by the reference model. The cases are listed in the following table.

=============================  ==========================================================================================
Rows                           Directed cases
=============================  ==========================================================================================
ACQUIRE, not in the directory  acquire_not_in_directory, acquire_of_evicted_region_is_stale
ACQUIRE, current and stale     acquire_current, acquire_stale
RELEASE, allocation            release_allocates_first_version, release_allocates_with_nonzero_seen
RELEASE, eviction              eviction_of_a_full_set, eviction_victim_rotation
RELEASE, ``V`` = 4095          version_wrap
RELEASE, ``others`` empty      release_sole_owner_seen_current, release_sole_owner_seen_old, release_after_owners_emptied
RELEASE, owner recall          ordered_writers_release_recalls, release_count_saturates
RELEASE, concurrent            concurrent_writers_release, concurrent_release_keeps_old_version
READ, memory                   read_by_sole_owner_goes_to_memory, read_not_in_directory_goes_to_memory
READ, forward                  read_forward_to_single_owner
READ, merge                    concurrent_writers_merged_read, ordered_writers_read_newest, merge_with_empty_pull_answer
CLEAN                          clean_not_in_directory, clean_by_non_owner, clean_by_last_owner_empties_owners
=============================  ==========================================================================================

4.3 Owner sets
--------------

Owners that remain together in one region were added by concurrent releases. Under data-race-free software their dirty bytes are disjoint, so merge order does not matter.

4.4 In-flight entries
---------------------

Each bank has ``IFT_DEPTH`` in-flight entries (24 in this release). An entry holds one region from its start until its end, as listed in the following table. A request that needs an entry when none is free is answered RETRY.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Kind
     - Start
     - End
   * - owner recall
     - RECALL, ``flag_a`` = 0, to each L2 in ``others``
     - last recall done, then the release is performed and acknowledged
   * - wrap recall
     - RECALL, ``flag_a`` = 1, to all sixteen L2s
     - last recall done, then the release is performed and acknowledged
   * - eviction
     - RECALL, ``flag_a`` = 1, to all sixteen L2s, for a victim region of the set not held by another entry
     - last recall done, the victim way is freed, and the release is performed again on the freed way
   * - merge
     - PULL to each L2 in ``others``
     - beat 1 of the reply has been accepted at the reply port

An eviction uses one entry, which holds both the victim and the released region. The victim is the first valid way of the set that no entry holds, searched from a per-bank pointer that moves to the victim's way plus one after each eviction. The pointer is way 0 after a core reset. The victim search sees the held ways one cycle earlier than the free entries, so an entry that has just ended can still keep its way from being the victim while its entry number can already be given to the eviction. When the release does not wait in the slice, this is the case for a RELEASE that evicts and is accepted two cycles before beat 1 of a merged reply of its set is accepted. Its RECALLs can then carry the merge's entry number, and the victim is a way other than the merged region's. A release that finds no free way and no victim outside the in-flight entries is answered RETRY.

4.5 Rules for the L2s
---------------------

The slice's correctness rests on the following rules, which every L2 keeps. The protocol models check them (design specification, section 12), and each rule below was needed to pass one of their checks. The one exception is the loss of permission at a software acquire, which the message model, whose directory holds one region at a time, does not exercise.

* An L2 writes to a region only while it holds write permission. It gains it from an acquire answer that lists no owner other than itself, or from a REL_ACK. It loses it at any RECALL of the region and at any acquire answer that lists an owner other than itself. A release that carries no dirty bytes is allowed and serves to gain permission. Synchronization is per region. An L2 loses write permission of every region at each acquire that its software performs, and from then on it writes a region only once it has acquired that region again.
* On REL_ACK the L2 adopts ``version`` only if ``flag_a`` is 1, and otherwise keeps its previous one. An L2 that receives a RECALL with ``flag_a`` = 1 while its RELEASE of that region is outstanding does not adopt the version of that release's REL_ACK. On an acquire answer it adopts ``version``. On ACQ_STALE it drops every clean line of the region and keeps its dirty bytes. On a RECALL with ``flag_a`` = 1 it drops every line of the region and adopts 0.
* An L2 answers every PULL and RECALL (3.3) and every FORWARD, and accepts responses whether or not its own requests can be sent. It answers a PULL, FORWARD or RECALL of a region only after every write-back of that region that it started, capacity evictions included, has reached memory. A FORWARD is answered with the owner's dirty bytes of the line only, or by sending the requester to memory when it has none, and the requester takes every other byte from memory.
* A reader keeps its own dirty bytes over reply, forward and memory data, and reads memory through its own write-back buffer. The merged reply of a read can reach the requester after a later FORWARD to it, because a merge ends when its reply is accepted at the port.
* An L2 sends CLEAN only after its dirty bytes of the region have reached memory. It never has an ACQUIRE and a READ of one region outstanding together, and a request that it sends again after RETRY carries its current ``seen``.
* After a core reset, every L2 writes back its dirty bytes and drops every line and version of the slice's regions before it sends the slice its first request.

5 Ordering
==========

Requests meet on one region, one bank, one port or one in-flight entry, and resets and register accesses meet traffic. The outcome of each meeting is given in the following table, or that its order is free. The last column names the testbench run and case (``make bench``, with the runs of the sign-off bench configuration) or the Murphi model (``make model``) that covers the rule, and says so where none does. The testbench's scoreboard checks every response, pull tag and reply beat of every run against its own model of the directory, so a rule that it enforces is covered by every run that exercises it.

.. list-table::
   :header-rows: 1
   :widths: 6 20 42 32

   * - Rule
     - Where requests meet
     - Outcome
     - Covered by
   * - O-1
     - Requests that one request port accepted for one bank
     - Performed in the order in which the port accepted them.
     - Every run, because the scoreboard performs the requests of one port and bank in acceptance order. test=races (seeds 1 and 2) exercises it most.
   * - O-2
     - Requests of one port for different banks
     - Sent to the banks in acceptance order. A request whose bank has no free request queue entry holds back every later request of its port, which accepts one more request and then holds its ready low. The order in which different banks perform them is free.
     - test=inflight, case flood_each_bank (every request credit of one bank in use, every request answered). The order is free, so nothing else is checked.
   * - O-3
     - The oldest waiting requests of both request ports name one bank
     - Sent in one cycle when the bank has two free request queue entries, with port 0's performed first. With one free entry the ports take turns for it: each time both wait for one bank's last free entry, the port that was not sent at the previous such wait for that bank is sent, port 0 first after a core reset. A request is therefore sent at the latest with the second entry that its bank frees while the other port floods it. In every other case the order between the ports is free.
     - test=directed, case same_cycle_lane_zero_first, and the lane_turns cases (both ports waiting for one bank's last free entry after a core reset, port 1 sent within 64 cycles while port 0 floods its bank, a RELEASE of a flag on port 1 performed during such a flood). The scoreboard takes the order between the ports for one set from the messages.
   * - O-4
     - Requests of both request ports for one region
     - As O-3. Each request is performed on the directory entry as the request performed before it left it.
     - test=directed, case same_cycle_lane_zero_first (two releases), and test=inflight, case acquire_behind_replay (acquires from both ports). Random traffic (test=races) never holds requests of both ports for one set at once, so no random case covers it.
   * - O-5
     - A request behind a directory write of its set
     - The request sees the entry as every request performed before it in its bank left it. The bank stalls the lookup for up to 3 cycles, which is not otherwise visible.
     - Murphi pipeline_one_way, pipeline_two_sets, pipeline_two_ways and pipeline_merges (lost-update check, with counterexamples fault_no_stall and fault_write_slot), and test=races.
   * - O-6
     - RELEASE and ACQUIRE of one region
     - Performed in bank order. An ACQUIRE performed before the release gets the old version and one performed after it the new version. While the release holds an in-flight entry (owner recall, wrap recall or eviction) the ACQUIRE is answered RETRY. The entry is freed when the replayed release is performed, and every ACQUIRE performed after that sees the new version.
     - test=inflight, case acquire_behind_replay (24 delays after the last recall done, in every bank), and test=races. Murphi messages_ordered and messages_read_ahead (version check at every acquire answer).
   * - O-7
     - Two RELEASEs of one region
     - Performed in bank order, each on the entry as the one before it left it, so the version rises by one for each. A release that needs a recall holds the region, and every request to the region, another release included, is answered RETRY until the replayed release has been performed. Two releases of one region are never in flight together.
     - test=directed, cases same_cycle_lane_zero_first, concurrent_writers_release and ordered_writers_release_recalls. test=races, whose scoreboard fails a request performed while its region is surely held, and a RETRY when neither its region nor the in-flight table can have been held. Murphi messages_ordered and messages_concurrent.
   * - O-8
     - A request that needs an in-flight entry while every entry is held
     - Answered RETRY. Requests that need no entry are performed as usual, so the request queue always drains.
     - test=inflight, cases inflight_table_full_of_recalls and inflight_every_table_0 to inflight_every_table_2. Murphi messages_deadlock and its counterexample fault_dr3.
   * - O-9
     - A RELEASE of a new region into a full set
     - The victim is chosen as in section 4.4. When every valid way of the set is held, or no entry is free, the release is answered RETRY.
     - test=directed, cases eviction_of_a_full_set and eviction_victim_rotation. test=inflight, case eviction_with_every_way_held.
   * - O-10
     - A FORWARD or PULL and the merged reply that it depends on
     - A merge holds its region from its PULLs until beat 1 of its reply is accepted at the reply port. Every request to the region in that time is answered RETRY, so no FORWARD or PULL for the region is sent before the merged reply has been taken. The reply can still reach its requester after a later FORWARD to it, because the two leave on different ports.
     - test=inflight, cases forward_waits_for_merged_reply and merge_line_reuse_0 to merge_line_reuse_2 (the reply of entry n never frees entry n + 16). Murphi messages_ordered, messages_concurrent and messages_deadlock with the order check. messages_read_ahead runs without it, and its counterexample fault_reply_order shows a FORWARD reaching an owner before that owner's merged reply, which the L2 rules of section 4.5 make harmless.
   * - O-11
     - Owner answers on the pull port
     - Taken in the order in which the pull port accepts them. An answer whose bank has no free credit holds back every later answer, and the port accepts one more answer before it holds ``pull_ready`` low. Beats of different answers may interleave, and the two beats of one answer may come in either order. When two answers of one merge carry the same byte, the one accepted later is returned.
     - test=races (answers delayed up to 12 cycles, interleaved and with their beats swapped). Seed 1 lets writers write the same byte, but no case forces two answers of one merge to carry it. Murphi messages_concurrent covers disjoint bytes only.
   * - O-12
     - Recall done and requests that wait for an in-flight entry
     - A recall done travels on the pull port and never waits behind a request. The response ports never wait on the request ports.
     - test=inflight, case inflight_table_full_of_recalls (request port stall and recall done wait measured). Murphi messages_deadlock and fault_dr3.
   * - O-13
     - Reply beats of different merges
     - A line leaves as beat 0 then beat 1 on consecutive transfers, with ``reply_last`` on beat 1, and lines never interleave. A line leaves only after the last answer of its merge has been taken. The order of the lines of different merges is free.
     - Every run checks the beat sequence at the reply port, and the scoreboard checks that each line follows its last answer. test=inflight, case two_merges_for_one_l2.
   * - O-14
     - Response messages of one bank to one L2
     - Leave in the order in which the bank performed the requests that caused them. Messages to L2s on different response ports are independent.
     - The scoreboard checks this order in every run for messages caused by requests of one port, except the acknowledgement of a replayed release. No check covers the order of messages to one L2 caused by requests of both ports.
   * - O-15
     - Messages of several banks for one response port
     - Each port takes the banks' stored messages in turn, in ascending bank order, from 7 back to 0, starting after the bank that it served last. A message that arrives alone while nothing is stored for the port goes straight to it. The order between banks is otherwise free.
     - test=inflight, case response_rotation.
   * - O-16
     - One message for several L2s (RECALL, PULL)
     - Each response port sends it to its L2s lowest first, at most one a cycle and at the rate of O-17, and sends none of the bank's later messages on that port before the last one.
     - The scoreboard checks that every named L2 gets it. No case checks the lowest-first order.
   * - O-17
     - Traffic of one bank against its credits
     - With its two credits for each port, a bank alone sends two messages in every three cycles on one response port. It starts a reply line only with two free reply credits. The full rates of section 8 need traffic spread over the banks.
     - test=latency, case one_bank_response_rate (RECALLs of one bank leave at that rate). The k-induction proof of the response credit loop (``make formal``). No case measures the reply rate of one bank.
   * - O-18
     - AHB reads during traffic
     - Completed with zero wait states. Counters come from a snapshot, at most 40 fabric cycles old while the core clock runs at 900 MHz, and read either the old or the new count, never another value.
     - test=registers, cases snapshot_age, register_back_to_back and event_counters_with_merges_and_retries.
   * - O-19
     - A write to ECC_CLEAR or ECC_INJECT while the previous write of the same register is outstanding
     - ERROR while the previous request is crossing to the core, and for a write in the transfer right after a taken one. One write that arrives while the acknowledgement is returning is held and acts once after it. A second such write gets ERROR.
     - test=registers, case ecc_injections_back_to_back (ERROR during the crossing). test=ecc_sweep, case ecc_every_position_way_and_bank (every refused write repeated until taken, every injection counted once). No case targets the held write of ECC_CLEAR.
   * - O-20
     - ECC_CLEAR and a directory error counted in the same core cycle
     - The clear wins, and the error of that cycle is not counted.
     - No case or model covers it.
   * - O-21
     - A write to ECC_CLEAR or ECC_INJECT while ``core_ready`` is 0
     - No effect, with an OKAY response.
     - No case or model covers it.
   * - O-22
     - Core reset in mid-traffic
     - ``req0_ready``, ``req1_ready``, ``pull_ready``, ``rsp0_valid``, ``rsp1_valid`` and ``reply_valid`` fall at once, even while the core clock is stopped, so no transfer completes in reset. Requests not yet answered are lost with their messages, entries and merges. A request held valid through the reset is accepted in the first cycle in which its port is ready.
     - test=core_reset, case core_reset_mid_traffic (ports checked idle at every fabric edge of the reset, both held requests taken in the first ready cycle), and test=both_resets.
   * - O-23
     - Core reset during AHB accesses
     - Transfers complete with zero wait states. ``STATUS`` reads 0 in both fields and every counter reads 0 while the core is in reset. They read 0 in every read whose address phase is sampled on the third rising edge of ``fabric_clk`` after ``core_rst_n`` falls or later, or on the fourth because the fall is asynchronous, and an earlier read can return the values from before the reset. After the reset the counters start again from 0.
     - test=core_reset, case core_reset_during_ahb_reads.
   * - O-24
     - Fabric reset during traffic and AHB accesses
     - The core and the PLL run on. A transfer in progress is dropped, and no transfer is taken while ``ahb_hresetn`` is low. ``PLL_DIV`` returns to its reset value without effect on the running PLL. Counters and ``STATUS.core_ready`` read 0 until the next snapshot, which returns the core's counts, because a fabric reset does not clear them. ``STATUS.pll_lock`` is not reset by ``ahb_hresetn`` and goes on showing the PLL's lock. The first transfer after the release is taken.
     - test=fabric_reset, cases fabric_reset_first_transfer, fabric_reset_refuses_transfers, pll_div_write_and_fabric_reset_while_locked and fabric_reset_through_snapshot_refresh.
   * - O-25
     - Either reset during an ECC_CLEAR or ECC_INJECT crossing
     - The clear or injection acts at most once and never without its write. It acts exactly once when a fabric reset comes two or more fabric cycles after the write's address phase.
     - test=fabric_reset, cases fabric_reset_through_clear_crossing and fabric_reset_through_inject_crossing. test=core_reset, case core_reset_through_inject_crossing. No case steps a core reset through the ECC_CLEAR crossing.
   * - O-26
     - Both resets together
     - Each acts as it does alone. The first AHB transfer after ``ahb_hresetn`` is taken even while the core is still in reset.
     - test=both_resets, case both_resets_in_mid_traffic (six offsets from -37 to +95 ns).
   * - O-27
     - The pull port after a core reset
     - ``pull_ready`` rises when the core leaves reset, before the directory clear ends and the request ports become ready. No answer is owed then, and an answer sent then is a protocol error.
     - No case or model covers it.
   * - O-28
     - An ECC injection and the bank's directory writes
     - The injection acts on the next directory word that its bank writes after it reaches the bank, never on the reset clear. A new injection replaces one that its bank has not yet applied. A bank writes one directory word for every REL_ACK that it sends and for every CLEAN of a region in the directory, whether or not the sender is an owner. These are the REL_ACKs of an allocation, a sole owner, a concurrent release and every replayed release, and the replay of an eviction writes the new region over the victim. ACQUIRE, READ, RETRY and the start of a recall write none.
     - test=registers, cases ecc_injection_names_its_bank and ecc_one_injection_per_write. No case writes two injections for one bank before a directory write.
   * - O-29
     - A response message or reply beat that its port's ready holds back
     - ``rsp0_valid``, ``rsp1_valid`` or ``reply_valid`` stays 1 with its data unchanged until the transfer, except at a core reset (O-22).
     - test=races holds the readies low at random, and the scoreboard would see a changed or lost message. No check compares valid and data from cycle to cycle.

What each Murphi model leaves out is stated in the Lenok-DIR design specification, section 12. The reference model performs one request at a time with everything it causes, so it decides outcomes and none of the orders above.

6 Registers
===========

The register block is an AHB-Lite slave on ``fabric_clk`` with zero wait states. Only 32-bit transfers (``ahb_hsize`` = 2) to word-aligned addresses of the table are accepted. Any other transfer gets a two-cycle ERROR response and has no effect. Reads never wait for the core clock and complete while the core is in reset. Core-domain values are read from a snapshot that is refreshed continuously, at most 40 fabric cycles old while the core clock runs at 900 MHz, and all 0 after a core reset until the first refresh. Reads of write-only registers return 0, and writes to read-only registers are ignored with an OKAY response. Bits that the table does not name read 0, and writes to them are ignored.

The registers are listed in the following table.

=======  ===============  ======  ============  ================================================================
Offset   Name             Access  Reset         Fields
=======  ===============  ======  ============  ================================================================
0x000    ID               RO      0x4C44_0100   Block identifier and revision
0x004    PLL_DIV          RW      0x0000_0009   ``fbdiv`` [6:0] (multiplier, 4 to 127), ``postdiv`` [9:8] (divide by 1, 2, 4, 8). Taken at the next release of ``core_rst_n``. A write that completes within 20 ns of that release gives an unspecified core clock until the next core reset, and an ``fbdiv`` below 4 gives no core clock, so ``core_ready`` stays 0
0x008    STATUS           RO      0             ``pll_lock`` [0], ``core_ready`` [1] (core out of reset and directory clear finished)
0x00C    ECC_CORRECTED    RO      0             Single-bit errors corrected in directory reads, saturating
0x010    ECC_FATAL        RO      0             Double-bit errors detected in directory reads, saturating
0x014    ECC_CLEAR        WO      none          Writing 1 to bit 0 clears both counters
0x018    ECC_INJECT       WO      none          ``bank`` [2:0], ``bit_a`` [13:8], ``bit_b`` [21:16], ``double`` [24]. One injection per write
0x020    REQ_COUNT        RO      0             Requests accepted on both request ports, wrapping
0x024    RSP_COUNT        RO      0             Responses sent on both response ports, wrapping
0x028    PULL_COUNT       RO      0             Beats and recall dones accepted on the pull port, wrapping
0x02C    REPLY_COUNT      RO      0             Beats sent on the reply port, wrapping
0x030    RETRY_COUNT      RO      0             RETRY responses sent, wrapping
=======  ===============  ======  ============  ================================================================

An injection flips bit ``bit_a`` (and ``bit_b`` when ``double`` is 1) of the next directory word that the named bank writes after the injection reaches it. With ``double`` = 1 and ``bit_b`` equal to ``bit_a`` that one bit is flipped, so the word reads as corrected. The requests that write a directory word are listed in section 5, O-28. Every lookup of the word's set counts one corrected or one fatal error for it until the word is written again. A corrected word is used as corrected. A word with a fatal error is treated as a free way, so its region is no longer tracked, and system software must then apply a core reset with the rule of section 4.5. Clear and inject act at most once per write. A write to ECC_CLEAR or ECC_INJECT while the previous write to the same register is not yet acknowledged by the core gets the ERROR response, and software writes it again. The core acknowledges a clear or an injection only once it is in effect in every bank, so once a later write to ECC_INJECT has been taken without ERROR, the earlier injection is armed in its bank. A write while ``core_ready`` is 0 has no effect. ECC_CORRECTED and ECC_FATAL saturate at 0xFFFF_FFFF and the event counters wrap. Where register accesses meet traffic, a reset or each other, the outcome is given in section 5 (O-18 to O-21 and O-23 to O-25).

7 Resets
========

The two resets and their effects are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 10 ``ref_clk`` cycles (100 ns)
     - Asynchronous assertion. Every core port's valid and ready fall at once, also while the core clock is stopped. The PLL restarts and takes ``PLL_DIV``. The directory, in-flight entries, queues and counters are cleared. ``pull_ready`` rises when the core leaves reset. Both request ports become ready on the 278th rising edge of the core clock after PLL lock, or on the 279th because lock is asynchronous. The count covers the lock synchronizer, 16 cycles, the 256-cycle directory clear and the ready pipeline. AHB transfers continue and read ``core_ready`` = 0.
   * - ``ahb_hresetn``
     - 2 ``fabric_clk`` cycles
     - Registers other than ``STATUS.pll_lock`` return to their reset values and a transfer in progress is dropped. The counters and ``STATUS.core_ready`` read 0 until the next snapshot, and the core's counts are not cleared. The first transfer after release is taken. The core and the PLL run on, and the new ``PLL_DIV`` value takes effect only at the next core reset.

No port accepts a transfer while the logic behind it is in reset. After a core reset the rule of section 4.5 applies. The bench runs each reset at its minimum length, alone, together and in mid-traffic, with an access in the first cycle after it (section 5, O-22 to O-26).

8 Throughput and latency
========================

Both request ports can accept a request every cycle, and both response ports can send a message every cycle, when the requests are spread over the banks. The pull port accepts one beat each cycle, and the reply port sends one beat each cycle when the merged lines are spread over at least three banks. An ACQUIRE whose version is current, with no other traffic, is answered on its response port at most 8 core cycles after the cycle in which the request port accepted it. The rates are measured by ``test=workload`` and the latency by ``test=latency``.

9 Test
======

With ``test_mode`` = 1, ``ref_clk`` clocks both the core and the register block, and ``scan_en`` = 1 shifts every chain by one bit each ``ref_clk`` cycle. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. With ``test_mode`` = 1 the reset sequence does not wait for PLL lock, and both request ports become ready on the 278th rising edge of ``ref_clk`` after ``core_rst_n`` rises (test=core_reset, case core_reset_in_test_mode). In functional use ``test_mode`` and ``scan_en`` are 0.

10 Port timing
==============

The core clock leaves the slice on ``core_clk_north`` beside the request and response ports and on ``core_clk_east`` beside the pull and reply ports. In the RTL both are the core clock itself, and the testbench checks that they agree at every falling edge. A neighbour launches and captures on the forwarded clock of its edge. The port budgets are given in the Lenok-DIR design specification, section 7.3, as input and output delays against the mean arrival of ``core_clk`` at the port registers. The forwarded clocks' delays at each corner, as measured on the latest routed top, are given in the Lenok-DIR integration notes, section 2.2.
