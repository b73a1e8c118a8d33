=============================
Cenote-FMC plan review record
=============================

1. Findings
===========

The plan of Cenote-FMC was reviewed against the statement of work before
any design work, by working concrete cases through it. Findings R1 to R15
come from the first review and S1 to S5 from a second review of the same
plan. The specification (:doc:`spec`) and :doc:`interface` carry every fix.
Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. A top bench run is named by its
plusargs in ``tb/fmc_top_tb.sv`` and a slice bench run in
``tb/fmc_slice_tb.sv``, and any other run by its make target. The cover
column names the run that checks the case, not its result, which the bench
records. Every cover named here ran at the commit of release 1.0
(``6957e96``): the bench runs and mutants in its whole sign-off, the make
targets in its ``make signoff`` or beside it (``runs/release_1_0.rst``),
and ``make model`` in a clean clone of that commit.

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - An expiry visit right behind an update or an expiry of the same set
       read it before the write landed, so it exported a record twice or
       expired it without its last packet.
     - high
     - Every operation passes the update stage and its forwarding overlay
       (specification, section 4.2).
     - Slice bench ``+test=protocol`` and ``+test=hazard``. Top bench
       ``+test=expiry``. Pipeline model of :doc:`protocol_models`, seeded
       fault 1.
   * - R2
     - One flow at line rate kept its slice input queue full, and the
       scanner used idle slots only, so that slice never expired a record
       or finished a flush.
     - high
     - The scanner takes one read slot in 128 while updates wait, and the
       single-slice rate is stated (sections 7 and 9).
     - Top bench ``+test=single_flow`` (each slice saturated in turn and
       held to 127 updates in 128 read slots, idle expiry and a flush
       complete). Slice bench ``+test=starve``.
   * - R3
     - During a flush, a flow that reached one set every few cycles was
       expired and allocated again without end. An idle timeout of 0 did
       the same.
     - medium
     - A flush pass expires only the ways valid at its first visit, visits
       a set at most ``WAYS`` times, and a timeout of 0 disables it.
     - Top bench ``+test=flush_traffic`` (one set hammered through a
       flush with zero timeouts) and ``+test=expiry`` (zero timeouts).
       Slice bench ``+test=expiry`` (zero timeouts disable).
   * - R4
     - Random new keys fill the 4,096 records within a few thousand cycles,
       after which nearly every descriptor evicts and the port settles near
       500 descriptors per 1,000 cycles.
     - medium
     - The rate law of 0.5/m is stated, and the throughput figure is
       defined on 2,048 live flows after a warm-up (section 9).
     - Top bench ``+test=workload`` (the figure) and ``+test=new_flows``
       (the rate law at m = 1, no count lost).
   * - R5
     - A separate done signal overtook the last flushed record still in a
       top receive buffer. Two flushes back to back gave one done, so no
       later reply came.
     - high
     - Flush marker words on the eviction buses, the reply after all four
       markers, and a second flush held at dispatch (section 8).
     - Top bench ``+test=protocol``, ``+test=flush_stall`` and
       ``+test=sets``. Message model, seeded faults 2 and 3.
   * - R6
     - During a flush or a mass expiry the scanner took every freed
       eviction entry, so hits waited and ``desc_ready`` fell for
       thousands of cycles.
     - medium
     - A visit issues only when one more entry is free than an update
       needs (section 4.4).
     - Top bench ``+test=flush_traffic`` (at least 900 descriptors per
       1,000 cycles during the pass).
   * - R7
     - A timeout of 2^24 - 1 was reached for one tick only, and a scanner
       without guaranteed progress could miss it and keep the record
       another 2^24 ticks.
     - medium
     - Timeouts from 1 to 2^23 - 1, the reserved slot bounds the pass, and
       the unvisited-record caveat is stated (section 7).
     - Slice bench ``+test=expiry`` (largest timeout, wrap of ``now``).
       ``make test-wrap`` (top bench across the wrap). Top bench
       ``+test=expiry`` (timeout limits) and ``+test=long_ages`` (ages past
       2^17 ticks). Slice bench ``+test=ages`` (both age compares at
       their boundaries).
   * - R8
     - Commands were decoded in cycle 3, so a descriptor accepted one or
       two cycles after a seed write was hashed with the old seed.
     - medium
     - A seed write loads the seed at the end of hash A, the stage that
       uses it, so the next descriptor already sees it (section 6).
     - Top bench ``+test=commands`` (seed writes followed at once by
       packets, checked against the reference model).
   * - R9
     - The ports kept handshaking for about two cycles after ``rst_n`` was
       first sampled low.
     - low
     - ``desc_ready`` is reset with the ingress registers, and the
       transfers around a reset are defined edge by edge (interface
       reference, section 10).
     - Top bench ``+test=reset`` (the edges around a mid-traffic reset,
       a descriptor at the first ready edge). Slice bench
       ``+test=reset``.
   * - R10
     - The cell limits of 48,000 and 32,000 are twice the estimates, and
       sign-off allows 1.5 times that.
     - high (no change)
     - The limits are ceilings, because synthesis settings alone move a
       count by half. The size is held by the outline at RTL freeze and
       the count is reported against the estimate (section 11).
     - First synthesis of both levels (14,621 slice cells in
       :doc:`floorplan`, 12,378 top cells in :doc:`floorplan_top`), and
       ``make ways-trial`` with the ``WAYS`` decision (specification,
       section 11).
   * - R11
     - The SRAM power was counted twice (Liberty and 2 mW), about 5.1 mW
       per macro. With one feed point per bump the top read 3.7% against
       its share.
     - medium
     - The Liberty figure alone, several feed points per bump, and a split
       of 2.5% top and 0.5% slice (section 14).
     - IR items of both sign-off runs and the ``ir_drop_sum`` line of
       ``make targets-check`` (1.880% at release 1.0), and
       ``make power-report`` at the workload's power (:doc:`power`,
       section 8).
   * - R12
     - Two ways of data and the write bus over an inner SRAM needed about
       86% of its reduced M6 tracks.
     - medium
     - Ways 0 and 1, and ways 2 and 3, are merged before the crossing, so
       one 242-bit bundle crosses each inner SRAM (section 12).
     - Slice early global route with its M6 map (``make
       slice-crossing``, :doc:`floorplan`, section 7): 48.4% and 60.2% of
       the free M6 tracks over the two inner banks, the second above the
       half aimed at. Global route after the clock tree
       (``make slice-grt-report``): 45.7% and 61.3% at release 1.0, routed
       without a violation.
   * - R13
     - 3,500 um2 of cells in a 200 by 93 um slice is 47.5%, not 56%, and a
       narrower slice shrinks the spine below what the eviction buses
       need.
     - medium
     - The outline rests on 4,100 um2 routed, the spine height on its
       track count, and the outline is derived again at RTL freeze
       (sections 12 and 13).
     - Floorplan check (``make slice-check``) on the placed slice. The
       first routed slice read 58.0%, and the outline was derived again
       from the routed area (:doc:`floorplan`, section 1). Top global
       route, 51.5% at the busiest spine cut (:doc:`floorplan_top`,
       section 4). Routed slice at 55.8% in the targets check
       (:doc:`own_checks`, section 6).
   * - R14
     - The CRC is affine in its seed, so keys that share a set share one
       under every seed.
     - low (no change)
     - The statement of work fixes a seeded CRC. The property is stated
       (section 6).
     - Top bench ``+test=commands`` (two colliding keys after a seed
       change).
   * - R15
     - A 3-bit tree fits four ways only, while ``WAYS`` may be 3 to 6.
     - medium
     - A tree over the next power of two (3 or 7 bits) that never picks a
       missing way (section 4.3).
     - The slice elaborates at 3, 5 and 6 ways without error (lint run
       against the slice file list). Slice bench ``+test=evict`` checks
       the victims at 4 ways against the reference model. ``make
       ways-trial`` synthesizes the slice at 3, 4, 5 and 6 ways. The
       trees at 3, 5 and 6 ways are not simulated, since the benches run
       at 4.
   * - S1
     - While new flows saturate the export port, every freed eviction
       entry goes to an update, and a visit, which needs two, never
       issues. Expiry and flush starve.
     - high
     - Once the reserved visit is due, no update issues until it has
       (section 7).
     - Slice bench ``+test=starve``. Top bench ``+test=flush_stall``
       (new flows saturate export while a flush runs). Pipeline model,
       seeded fault 5.
   * - S2
     - A flush on a separate wire overtook packets accepted before it, and
       clearing ``learn_en`` discarded new flows already queued.
     - high
     - The flush is an ordered input queue entry (``upd_flush``), and
       ``learn_en`` travels with each update (``upd_learn``) (sections 6
       and 8).
     - Top bench ``+test=sets`` (packets right before a flush, packets
       right before a ``learn_en`` write). Slice bench ``+test=flush``
       (flush right behind queued packets) and ``+test=evict``
       (``upd_learn`` low).
   * - S3
     - A flush that tracked ways rather than records could expire a record
       created behind it and leave an old one.
     - high
     - A mask of the ways valid at the first visit, cleared on expiry or
       replacement, with revisits until it is empty (section 8).
     - Slice bench ``+test=flush`` and ``+test=protocol``, ``make
       test-overflow`` (a masked record replaced during the pass). Top
       bench ``+test=flush_traffic``. Pipeline model, seeded fault 3.
   * - S4
     - With expiry disabled a flush could never finish, and a second
       flush, held at dispatch, then blocked the port until reset.
     - high
     - ``cfg_expire_en`` gates idle and active expiry only (section 7).
     - Top bench ``+test=expiry`` (a flush with ``expire_en`` at 0,
       retried at once). Slice bench ``+test=expiry`` and ``+test=flush``
       (flushes with ``cfg_expire_en`` low).
   * - S5
     - Packets held by backpressure were stamped at update, not at
       acceptance.
     - medium
     - The acceptance stamp travels with the update as ``upd_time``
       (section 6).
     - Top bench ``+test=backpressure`` (first and last ticks of every
       record checked while export is held).

2. Changes to the plan after review
===================================

The plan gives the top one reset synchronizer whose second stage resets
every unit and all four slices. Release 1.2 changes that structure for a
reason found in layout, not in review, and the following table records
it in the form of section 1. Every cover of the row ran in the ``make
signoff`` of release 1.2 (commit ``f73ef39``, ``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - One ``rst_stage2`` on the spine drives the ``rst_n`` pins of all
       four slices, whose window at SS is 305 to 510 ps. The near slices
       need padding for the minimum at FF and TT, which the far ones
       carry past the maximum at SS (release 1.1, flat timing of
       ``u_slice1`` and ``u_slice3``).
     - medium
     - Each slice takes ``rst_n`` from its own copy of the second stage
       (``rst_slice0`` to ``rst_slice3``), placed beside its pin, with
       the same edge as ``rst_stage2`` (specification, section 2;
       :doc:`floorplan_top`, section 9).
     - ``make test-reset-copies`` (induction, and equivalence with the
       top whose slices take ``rst_stage2``), top bench ``+test=reset``, ``make scan-sim``,
       ``make flat-timing``.

3. Review of the release 1.3 change
===================================

Release 1.3 parks a flush that meets another instead of holding it at
dispatch (:doc:`spec`, section 8). Its plan (``eco/plan.rst``) was
reviewed before the patch was committed, against the specification and
the interface alone, by working cases of two to five flushes with
packets, writes and reads around them. The message model of
:doc:`protocol_models` was extended to two waiting flushes at the same
time, and found no counterexample against the plan. The following table
gives the findings of the review in the form of section 1. Each cover ran
in ``make eco-tests`` or in the sign-off of the variant ``fmc_top_eco``
(``runs/release_1_3.rst``). From release 1.4 the RTL of record carries the
change, and the same runs are ``make test-flush-hold`` and ``make
test-flush-park`` on ``rtl/``, the top bench and its extra bench in the
sign-off of ``fmc_top``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - E1
     - Five flushes back to back. A parked flush is sent in the same cycle
       as the fifth parks. A priority choice between the two decisions
       either loses a flush, whose reply then waits for markers that never
       come, or sends one with no reply, whose markers release the next
       reply ahead of its own records.
     - high
     - The count is ``flush_waiting + flush_park - waiting_go``, both
       allowed in one cycle, and an assertion bounds the outstanding and
       waiting flushes by the four reply queue entries (specification,
       section 8).
     - ``make eco-flush-tests`` (``+coincide=24``, the copy
       ``both_no_decrement`` caught: 73 flushes broadcast, 72 sent).
       Message model, seeded fault 8. ECO top ``+test=protocol`` (five
       flushes back to back).
   * - E2
     - The plan said that no descriptor waits for a parked flush. Two
       flushes and two reads fill the reply queue, and a write behind them
       holds the port for the rest of the running pass.
     - medium
     - The guarantee is stated for packets only. Commands share the reply
       queue with the outstanding and waiting flushes, and the limit is
       stated (specification, section 8.1; :doc:`interface`, section 7).
       A deeper reply queue would change the export unit.
     - ECO top ``+test=flush_stall`` (four flushes, then a read, a flush
       and 300 packets, all complete). ``make eco-flush-tests``
       (``+extra=3`` is not run, because the port then stops as stated).
   * - E3
     - Replies of parked flushes, and every reply behind them, leave after
       several passes at the loaded rate, up to 287,000 cycles each,
       where release 1.2 ran the later passes with the port stopped.
     - medium
     - The latency is stated: k + 1 passes for a flush behind k others
       (specification, section 8.1; :doc:`interface`, section 7).
     - ``make eco-flush-tests`` (second reply 290,807 to 527,077 cycles
       after the first flush). ``tests/flush_park`` runs of three and four
       flushes.
   * - E4
     - Outcomes left unstated: a packet behind a waiting flush whose
       record the running pass exports, a record evicted or expired while
       its flush waits, configuration writes and reads behind a waiting
       flush.
     - medium
     - Rows added to :doc:`interface`, section 8, and the text of section
       7.
     - ECO top ``+test=protocol`` (writes of ``control`` and timeouts,
       ``learn_en`` = 0 with 200 new keys, forced counter floors and
       ceilings on statistics reads behind waiting flushes).
   * - E5
     - Text of the specification and interface still described the held
       flush.
     - low
     - Sections 8, 8.1 and 16 of the specification and section 7 of
       :doc:`interface` rewritten. The message model holds parked flushes.
     - ``make model`` (seeded faults 5 to 10).
   * - E6
     - The reset value of ``flush_waiting`` was not stated. A count left
       over a reset sends flushes that have no reply.
     - low
     - It resets to 0 with ``flush_outstanding`` and the reply queue.
     - ``make eco-own-checks`` (xcheck: no control output unknown after
       reset, on the patched RTL and the ECO's netlist). Not covered by a
       reset in the middle of parked flushes.
   * - E7
     - "At most four flushes wait" holds only with none outstanding.
     - low
     - Stated as the outstanding and the waiting flushes together.
     - Assertion in ``fmc_dispatch`` (every simulation of the patched
       RTL).

4. Review of the release 1.4 SRAM clock gates
=============================================

Release 1.4 clocks each SRAM through a clock gate of its own
(:doc:`spec`, section 2.1). The plan was reviewed before the RTL was
committed, against the specification and the interface alone, with the
Liberty and models of the two cells. The review timed small netlists of
its own at TT. The following table gives its findings in the form of
section 1, and each cover runs in the ``make signoff`` of release 1.4
(``runs/release_1_4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - G1
     - The gate at x1 drives the 25 fF macro clock pin in 113 ps at TT,
       where release 1.3's tree buffer took about 25 ps. The read path
       loses that delay and every SRAM input loses it in hold; the plan
       checked only the read path's setup. The first slice layout showed
       it: SRAM clocks 155 to 203 ps after the registers at SS, an edge of
       0.45 ns at the pin, setup -7.7 ps on a read path.
     - medium
     - Each macro keeps its own ``BUFx12`` between the gate and the pin,
       and the gate is fed higher in the tree to make up for its delay.
       Setup and hold at the SRAM inputs join the read path in the
       before and after table.
     - ``make sram-clock`` (both levels, SS and FF), sign-off slack,
       ``make hold-classes`` (SRAM input class).
   * - G2
     - With ``scan_en`` held high by the shift mode's case analysis, an
       ASAP7 gate whose test enable is ``scan_en`` passes no edge in the
       layout flow's timer, so the registers behind every register clock
       gate have no check in shift there. The same holds for the SRAM
       gates had their test enable been ``scan_en``.
     - medium
     - The SRAM gates have their test enable tied low. The register gates
       are unchanged since release 1.0; sign-off's own timer checks their
       registers in shift, which the layout flow's timer does not.
     - Sign-off slack, mode ``shift``, at SS and FF.
   * - G3
     - The drop analysis floor of 2 mW lies below what one bank can draw:
       a key bank in the sweep after reset, or the record bank of one flow
       at line rate, at up to 3.16 mW.
     - medium
     - The floor is the statement's figure, as planned. Release 1.3's
       drop analysis counted every SRAM at 3.17 mW and read 1.75% summed
       against 3%, which bounds every bank at that power.
     - ``make power-report`` (floor applied, both levels). Release 1.3's
       ``make power-report`` of ``d305359``.
   * - G4
     - The workload run never reaches the export queue, so a copy whose
       queue gate is never enabled passes an edge count taken on it alone.
     - medium
     - The edge count runs on top runs that reach all 34 macros, the
       export queue included.
     - ``make test-sram-clock``.
   * - G5
     - With the gate, ``rd_out`` holds the last word, so a reader that
       samples one cycle late reads the right word unless another access
       came between. The late-enable copy does not test the readers.
     - medium
     - No reader changed. In release 1.3, and in every earlier release,
       ``rd_out`` was unknown after every edge without an access, and the
       benches passed. From commit ``1e442cf`` onward a test wrapper makes
       the read data unknown in every cycle that does not follow an
       access, under both benches.
     - ``make test-sram-read-window`` (after the release commit ``8e05e8d``:
       ten bench runs pass, and a copy whose export queue reads a cycle
       late fails).
   * - G6
     - Wording: the enable registers are reset two edges after ``rst_n``
       at the top and three in a slice, so an access already issued is
       still clocked; in shift the macro is clocked when its enable
       register holds a one; the kit's Verilog model ORs write data into
       the word and is no model of the design's SRAM.
     - low
     - Reworded in section 2.1 of the specification.
     - None needed.

5. Review of the release 1.5 change
===================================

Release 1.5 adds end reason 3 (``eco/plan.rst``, :doc:`interface`,
section 5). The plan was reviewed before any RTL was written, against the
specification, the interface and the plan alone. The review read no RTL
and ran nothing. The following table gives its findings in the form of
section 1, with the change to the plan or the test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - H1
     - The change is about a dozen gates and a flop, and
       ``end_detect_en`` crosses about 400 um of the top from the
       configuration logic to the export column in one cycle.
     - medium
     - The reason test uses bits 240 and 242 only, because a slice never
       exports 3. The spare cells used and their distances are recorded
       with the ECO, and the long net is timed as a single-cycle path.
     - ECO stage report and sign-off slack of the ECO variant
       (``runs/release_1_5.rst``).
   * - H2
     - The rewrite adds gates after the arbiter's multiplexer, ahead of
       the write register of reason bit 241.
     - medium
     - The plan states that no record bypasses the export queue. On the
       first base layout the metal-only ECO missed setup at that register
       by 218 ps, so the rewrite moved to the word that enters the output
       register ``exp_data``, after the export SRAMs' read (plan,
       section 3).
     - Sign-off slack of the base and the ECO variant.
   * - H3
     - A spare flop is on no scan chain, and a patch must not need a new
       clock wire.
     - low
     - Spare flops are sinks of the ungated tree in the base layout
       (spec, section 12.1). The used flop is a non-scan flop, which scan
       patterns treat as unknown. Chain lengths do not change.
     - ``[frozen]`` ``clock_tree`` of the ECO variant, ``make scan-sim``.
   * - H4
     - No rule at the ports covered records in flight at a ``control``
       write.
     - medium
     - Every record that leaves after the write's reply carries the new
       value, and one that leaves before it may carry either (interface,
       sections 4 and 5).
     - ``+test=end_reason`` of the patched top bench: toggle with the
       export port stopped, with and without queued flushes.
   * - H5
     - A release 1.4 driver that writes all ones to ``control`` now sets
       the bit, and the locked bench reads back bit 2.
     - low
     - ``control`` is written by read, modify and write (interface,
       section 4). The locked bench is the base's and fails on the
       patched RTL, as expected.
     - ``+test=end_reason`` (reads 0x3, 0x7, 0x4 after the writes) and
       ``+test=commands`` of the patched bench.
   * - H6
     - ``idle`` no longer tells reason 1 from reason 3, and the counters'
       sum holds only with no record in flight.
     - low
     - Stated in the interface and the plan. A split counter would need
       48 bits that spare cells cannot give.
     - The patched bench's counter checks (``idle`` equals reason-1 plus
       reason-3 records).
   * - H7
     - Reason 3 here means FIN or RST seen and exported on the idle
       timeout, and a reused 5-tuple reports 3 too.
     - low
     - Plan section 1 and interface section 5 say so.
     - None needed beyond the documents.
   * - H8
     - A FIN that meets an idle expiry can end as one reason-3 record or
       as a reason-1 record and a one-packet reason-3 record.
     - low
     - Plan section 5 gives both outcomes, in read slots.
     - ``+test=end_reason``: FIN at idle age -1, 0 and +1 tick, with
       ``learn_en`` 1 and 0.
   * - H9
     - The case table had no test for each row.
     - medium
     - One directed test with a row for each case, at the bit's both
       values. Counter overflow with FIN needs about 2^32 packets and is
       not run.
     - ``+test=end_reason``; ``make test-end-reason`` fails on a copy
       that ignores the protocol test.
   * - H10
     - Nothing checked that the patched top behaves as release 1.4 with
       the bit clear.
     - medium
     - The ECO'd top is proved equal to the patched RTL, and the patched
       units to release 1.4's with the bit held at 0.
     - ``make eco-equiv`` and ``make test-eco-equiv``; the unit proofs
       are not in the repository.
   * - H11
     - The plan cited specification sections that did not exist, and the
       rule stood in three places.
     - low
     - The rule stands in interface section 5, and the specification and
       the plan refer to it.
     - None needed.
