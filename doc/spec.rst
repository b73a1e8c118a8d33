========================
Cenote-FMC specification
========================

1. Design
=========

Cenote-FMC is the IPFIX flow metering cache of a 400GbE flow monitor ASIC.
It keeps a record for each live flow of one port, counts the packets,
octets and TCP flags of the flow into it, and exports the record when it
expires, is evicted or is flushed. It is built in ASAP7 for a clock of
1.125 GHz (889 ps). The ports, the descriptor and export words, the
registers and the ordering rules are given in :doc:`interface`, and this
document does not repeat them.

The design has two levels. The top level ``fmc_top`` takes packet
descriptors and commands on its west edge, hashes each flow key with a
seeded CRC-32 to one of four slices and one of 256 sets, and sends the
update to that slice. It drains the records that the slices export, and
the replies to commands, through a 256-entry export queue to the export
port on its east edge. The partition ``fmc_slice`` is one slice of the
cache, a set-associative store of 256 sets by ``WAYS`` ways. It is hardened
once and placed four times, as ``u_slice0`` to ``u_slice3``.

The following table gives the size of each level at the planned ``WAYS``
of 4. The cell counts are the estimates of the statement of work.

=============  =========  =====  ===============  =======
Level          Instances  SRAMs  Cells, estimate  Records
=============  =========  =====  ===============  =======
``fmc_slice``  4          8      24,000           1,024
``fmc_top``    1          2      16,000
Whole design              34     112,000          4,096
=============  =========  =====  ===============  =======

2. Clock and reset
==================

The design has one clock, ``clk``, with a period of 889 ps, and no other
clock domain. The timestamp input ``tick`` is a one-cycle pulse synchronous
to ``clk``. It advances the 24-bit tick count ``now``, which is held in
``fmc_csr`` and sent to every slice.

The reset ``rst_n`` is synchronous and active low. It passes two register
stages at the top and one more register inside each slice. The second
stage is built five times, once for the top's own units and once for each
slice, as the following table lists. These are plain registers and not
synchronizers, because the reset is synchronous to ``clk``. The reset must
stay low for at least 8 cycles. That is longer than the three register
stages between the pin and the slice logic, so every register of both
levels samples the reset at several edges.

==============  ==============  ==============================================
Register        Input           Drives
==============  ==============  ==============================================
``rst_stage1``  ``rst_n``       The five registers below
``rst_stage2``  ``rst_stage1``  ``u_ingress``, ``u_csr``, ``u_hash``,
                                ``u_dispatch``, ``u_export``
``rst_slice0``  ``rst_stage1``  ``u_slice0``
``rst_slice1``  ``rst_stage1``  ``u_slice1``
``rst_slice2``  ``rst_stage1``  ``u_slice2``
``rst_slice3``  ``rst_stage1``  ``u_slice3``
==============  ==============  ==============================================

Each slice takes ``rst_n`` from its own copy of the second stage. The
layout places each copy beside the ``rst_n`` pin of its instance, so that
the four paths are equally short and each can meet the window of the slice
port (:doc:`budgets`), which one register on the spine cannot do for all
four instances. Synthesis must keep the copies as separate registers. The
copies and ``rst_stage2`` power up with any value and hold the same value
at every edge after the first, so every port behaves as if each slice took
``rst_stage2``, cycle for cycle. ``make test-reset-copies`` proves both
facts with the units cut at their ports, and ``make test-reset-copies-full``
proves the second on the whole design with only the SRAM macros and clock
gate cells cut at their pins.

A reset clears no SRAM. Each slice instead clears the valid bit of every
way in its 256 sets after the reset, one set per cycle, through the write
port of its key banks. A slice returns its initial input queue credits
only when this sweep is complete. The top holds ``desc_ready`` low from
the reset until all four slices have returned their credits, so that no
descriptor is accepted while any logic behind the port is in reset or
still sweeping. ``desc_ready`` is cleared from the first reset stage, one
edge ahead of the ingress registers, so that it is sampled low at the
first edge at which they are held in reset. The behaviour of both ports at each edge around a
reset, including the descriptors taken before the reset reaches the logic,
is given in :doc:`interface`, section 10.

2.1 SRAM clock gates
--------------------

From release 1.4 each of the 34 SRAMs is clocked through a clock gate of
its own, so that a macro sees a clock edge only in a cycle in which it is
accessed. The SRAM Liberty charges 1.345 pJ on each edge of the macro's
``clk`` whatever ``ce_in`` is (:doc:`power`, section 5), and the slice
banks are accessed in 40% to 52% of the cycles and the export queue in
none of the workload window, so the ungated macro clocks were the largest
item of the power report of release 1.3. This section is the plan of the
change.

Gate and enable
    The wrapper ``fmc_sram_256x128`` passes ``clk`` through one
    ``fmc_clock_gate`` (``ICGx1_ASAP7_75t_R``), whose enable is the
    wrapper's ``enable`` input, the net that drives ``ce_in``. Every
    ``enable`` is a register output (section 4.1): ``key_enable_q`` and
    ``record_enable_q`` of each way (``fmc_slice_way``) and ``ram_enable``
    of the export queue (``fmc_export``). Nothing else in the wrapper or at
    any port changes.

Enable timing
    The gate holds its latch open while its clock pin is low and closes it
    at the rising edge, so the enable must be set up before the rising edge
    at the gate's own clock pin. That pin is one cell delay ahead of the
    macro pin. The enable register is launched from a register leaf of the
    tree and the gate's clock pin is fed from the net one level above the
    nearest register leaf (below), so the enable path has almost the whole
    period: a clock-to-output, a wire of a few um and the gate's setup.
    Hold at the enable is against the same rising edge, and the enable
    register is clocked after the gate's pin, so the hold check has the
    register's clock-to-output and the leaf buffer's delay to spare (the
    gate's hold constraint is negative, -10 to -70 ps in the Liberty). Both
    checks are timed by sign-off in both modes, since the gate's test
    enable is not held high by either mode (below).

Read data in cycles without an edge
    The project's SRAM model (``tests/models/fmc_cell_models.sv``) sets
    ``rd_out`` to unknown at an edge with ``ce_in`` low and to the addressed
    word at an edge with ``ce_in`` high. With the gate there is no
    edge in a cycle without an access, so ``rd_out`` keeps the word of the
    last access instead of going unknown. The word of the cycle right after
    an access is unchanged. Every reader samples ``rd_out`` only in the cycle
    right after its access and masks it otherwise, so a known value where
    there was an unknown one changes no result:

    * tag compare, ages and valid (``fmc_slice_way``): combinational on the
      bank words, registered in ``fmc_slice_pair`` under ``read_valid``;
    * way select and victim choice (``fmc_slice_pair``, ``fmc_slice_update``):
      from those registered flags and from the pair bundles, taken in the
      read cycle under ``read_valid``;
    * forwarding overlay (section 4.2): from the pending write-back
      registers, not from ``rd_out``;
    * expiry scanner visits: the same read and registers as an update, with
      ``op_visit``;
    * export queue (``fmc_export``): ``ram_read_data`` is taken into the
      output register or the skid register only in the cycle after a read
      (``read_pending``), and the output multiplexer selects it only then.

    The unknown of release 1.3 allowed any value in those cycles, so the
    gated design's behaviour at the ports is one that release 1.3 could
    have shown. The locked benches must pass unchanged.

Scan shift
    The gate's test enable is tied low, unlike the register clock gates,
    whose test enable is ``scan_en`` (section 3). A macro holds no scan
    state, so shift needs no edge at it. With the test enable low the rule
    "an edge only with ``ce_in`` high" holds in every mode: in shift the
    enable register is a scan flip-flop, and the macro is clocked exactly
    when that register holds a one before the edge, with ``ce_in`` high at
    that edge. Shift
    mode's case analysis holds ``scan_en`` high, and an ASAP7 gate whose
    test enable is held high passes no rising edge in the timer of the
    layout flow, which would leave the macro pins untimed in that flow's
    shift timing. Capture (``scan_en`` low) behaves as ``func``. The macro
    contents after shift are undefined, as in release 1.3, since the
    addresses and enables shift too.

Reset
    The reset is synchronous. ``key_enable_q``, ``record_enable_q`` and
    ``ram_enable`` are reset, two edges after ``rst_n`` falls at the top and
    three in a slice, so an access already issued is still clocked at that
    edge, and from the next edge a macro sees no edge until its first access
    after the reset. The sweep after reset (section
    2) writes every key bank once a cycle for 256 cycles, so the key banks
    are clocked in the sweep; the record banks and the export queue are
    clocked first at their first access. At power-up, before the first edge,
    the enable registers and the gates' latches are unknown and a macro may
    or may not see that edge; no SRAM is cleared by reset and no reader
    takes ``rd_out`` before an access, so this changes nothing.

Place and clock tree
    In release 1.3 the layout took each macro's clock pin off the net
    before the tree and, after it, gave the pin a tree buffer of its own
    beside the pin, fed from the net that drives the nearest register leaf
    (slice) or from a chosen tap (top), so that the macro pins follow the
    routed register tree. From release 1.4 the gate's clock pin takes the
    place of the macro pin in that scheme, and the macro keeps its own tree
    buffer (``BUFx12``) between the gate and the pin, since the gate at x1
    drives the 25 fF pin with an edge of about 0.45 ns at SS. The gate is
    placed beside that buffer and fed enough tree levels higher to make up
    for its own delay, so that the macro pins arrive with the registers as
    before. Each macro's clock arrival against the registers' mean, the
    setup slack of its read path (240 ps derated read, four-way compare, way
    select), and the setup and hold slack at its inputs and at its gate's
    enable are given at SS and FF before and after in
    ``runs/release_1_4.rst`` (``make sram-clock``, which also fails where a
    gate stands more than 10 um from its macro pin).

Power and drop
    The clock energy of a gated macro falls to its share of accessed
    cycles. At the workload window's access rates this saves about 55 mW of
    the whole design's 144.85 mW at TT. The saving is the clock energy of
    the SRAM model; a compiled SRAM that gates its clock inside on its
    enable would save less, so the figure is an estimate. The drop analysis
    counts each SRAM at no less than 2 mW, the statement's full-rate figure
    (section 14), since the gated Liberty figure falls below it. A single
    bank can draw more than that for a while (a key bank in the sweep after
    reset, or the record bank of one flow at line rate, at up to 3.16 mW);
    release 1.3's drop analysis counted every SRAM at 3.17 mW and read
    1.75% summed, which bounds that case.

Tests
    ``make test-sram-clock`` counts the clock edges at each of the 34
    macros in top runs that reach every macro, the export queue included,
    and fails where a macro sees an edge with ``ce_in`` low or misses an
    edge with ``ce_in`` high. It is seen to fail on a copy with the enable
    tied high. The locked benches are seen to fail on a copy whose gate
    enable comes one cycle late (``make test-sram-clock-late``).

3. Modes
========

The design has two modes, named ``func`` and ``shift`` in the constraints
and the sign-off limits. The following table lists them.

=========  =========  ===========  ================================
Mode       ``clk``    ``scan_en``  Use
=========  =========  ===========  ================================
``func``   1.125 GHz  low          Normal operation
``shift``  100 MHz    high         Shift through every scan chain
=========  =========  ===========  ================================

Sign-off holds ``scan_en`` low in ``func``. In ``shift`` it is timed as
an input at the 10 ns period, so that its setup and hold at every scan
multiplexer and clock gate test enable are signed off.

The design is full scan, and every flip-flop is a scan flip-flop. Every
clock gate is an integrated gate behind the wrapper ``fmc_clock_gate``.
The gates of registers have their test enable driven by ``scan_en``, so
that gated registers shift with the rest. The SRAM gates have it tied low
(section 2.1). The chains are listed in the following table.

===========  ===================  ========================
Level        Chains of its own    Chains at its ports
===========  ===================  ========================
Slice        2                    2
Top          2                    10 (2 own, 8 of slices)
===========  ===================  ========================

The chains enter on ``scan_in`` at the west edge of the top and leave on
``scan_out`` at the east edge. A slice chain passes one top register on its
way in and two on its way out, so each of chains 0 to 7 is three flip-flops
longer at the top ports than inside its slice.

The signal name ``scan`` and the prefix ``scan_`` are reserved for test
logic. The logic that ages records is therefore called the expiry scanner,
and its enable is ``cfg_expire_en``.

4. Pipeline
===========

4.1 Stages
----------

The following table gives the position of an uncontended update in each
cycle, counted from the cycle that ends with the edge that accepts its
descriptor. Every stage registers its result at the end of its cycle.

=====  =====  ========  ====================================================
Cycle  Level  Stage     Work
=====  =====  ========  ====================================================
1      top    ingress   Descriptor registered at the port
2      top    decode    Type decoded
3      top    hash A    A command applied, stamp and ``learn_en`` taken,
                        first half of the seeded CRC-32 over the 112-bit
                        key
4      top    hash B    Slice and set bits of the CRC completed, slice taken
                        from CRC[1:0] and set from CRC[9:2], entry written to
                        the dispatch queue
5      top    dispatch  Credit of the slice taken, broadcast registers
                        loaded
6      slice  receive   Broadcast captured at the slice port registers
7      slice  queue     Entry written to the input queue
8      slice  issue     Entry taken from the input queue in a read slot,
                        set address loaded into the SRAM input registers
9      slice  access    Banks driven from their input registers, address
                        taken by the banks at the end of the cycle
10     slice  read      Banks read, key compared, ages and counter overflow
                        tested in every way, each pair of ways merged, the
                        pair bundles registered
11     slice  update    Way select, forwarding overlay, victim choice,
                        counter and pseudo-LRU update, eviction word
                        entered, write loaded into the SRAM input registers
12     slice  write     Key or record bank written at the end of the cycle
=====  =====  ========  ====================================================

The SRAM inputs are driven only from registers, so that no logic lies in
front of the setup and hold of the banks. The slice SRAMs are single
port. Reads take place on edges of one parity and writes on edges of the
other, so a bank never sees a read and a write at the same edge, and a
slice completes one operation every two cycles.

An uncontended update is written back at the end of cycle 12, and at the
end of cycle 13 if it waits one cycle for its read slot. The bound from
acceptance to write-back is 14 cycles without contention, so one cycle is
left for a repeater stage that flat timing may need across the spine. Such
a stage is added at the top, after the broadcast registers, on the path to
all four slices alike, so that the slices keep one abstract and one
constraint set. The shortest latencies through the top as seen at its
ports are given in :doc:`interface`, section 9.

4.2 Forwarding
--------------

An operation reads its set at edge t and its write lands at edge t+3. The
next operation in the same slice reads at t+2, before that write. The
update stage therefore overlays the pending write-back (the way that it
writes, with its key, valid bit and record) on the set that it has read.
Operations issue at most once in two cycles, so exactly one write-back can
be pending and forwarding spans exactly one cycle. Every operation passes
the update stage and its overlay, whether it is an update, an expiry visit
or a flush visit, and every hit, victim and expiry decision is taken on
the overlaid set.

The following table lists the cases that the overlay covers. In each, the
second operation reads the set at t+2, before the write of the first.

==========================  ==========================  ====================================
First operation             Second operation            Outcome on the overlaid set
==========================  ==========================  ====================================
Update that hits F          Update of F                 Hits F with the first packet counted
Update that creates F       Update of F                 Hits the new record
Update that evicts F for G  Update of F                 Misses, F has already left
Expiry of F                 Update of F                 Misses and creates a new record
Expiry of F                 Revisit of the same set     Sees F invalid and does not export
                                                        it again
Update that hits F          Expiry visit to the set     Ages F from the last tick of that
                                                        packet
Update that hits F          Flush visit to the set      Exports F with that packet counted
==========================  ==========================  ====================================

4.3 Pseudo-LRU
--------------

The pseudo-LRU state of each set is a binary tree over the next power of
two at or above ``WAYS``. A hit or a creation points every node on the
path of its way away from that way. The victim walk follows the nodes from
the root and takes the other half wherever the named half holds no way
below ``WAYS``, so a missing way is never chosen. Expiry, flush and
eviction leave the tree alone. The state is held in flip-flops for the 256
sets of a slice and is read and written in the update stage, so it needs
no forwarding. The following table gives its size.

========  ======  ============
``WAYS``  Leaves  Bits per set
========  ======  ============
3         4       3
4         4       3
5         8       7
6         8       7
========  ======  ============

A miss takes the lowest-numbered invalid way of its set, or else evicts
the way that the tree names. The node numbering is that of the reference
model ``model/fmc_ref_pkg.sv``.

4.4 Issue and backpressure
--------------------------

Nothing stalls between the read and the write, so an operation must hold
an eviction buffer entry before it issues. An update issues only when the
slice eviction buffer has a free entry for itself and one for every
operation already in flight. An expiry or flush visit issues only when one
entry more than that is free, so that the scanner cannot take the entries
that waiting updates need. The eviction buffer holds 4 entries. It must
hold at least 3, because a visit needs two free entries and with fewer it
can issue only into an empty pipeline, or, with one entry, never. When the
export path backs up, the slices stop
issuing, their input queues fill, dispatch stops at the head descriptor
and ``desc_ready`` falls. The credits that carry this across the partition
edge are given in :doc:`interface`, section 11.

5. Units
========

The top contains the units below, one module per file.

=================  ==========================================================
Unit               Function
=================  ==========================================================
``fmc_ingress``    Port registers, registered ``desc_ready``, type decode
``fmc_hash``       Seeded CRC-32 in two stages, stamp and ``learn_en``
                   taken with each packet
``fmc_dispatch``   Dispatch queue of 6 entries, credit counter of each
                   slice, flush hold, broadcast registers
``fmc_csr``        Configuration registers, tick count ``now``, statistics
                   counters, reply words
``fmc_export``     Receive buffers of 2 words for each slice, reply queue of
                   4 entries, round-robin arbiter, flush markers, export
                   queue control, output skid buffer
=================  ==========================================================

The slice contains the units below.

====================  =======================================================
Unit                  Function
====================  =======================================================
``fmc_slice_fifo``    Input queue of 8 entries
``fmc_slice_issue``   Slot scheduler for updates, the expiry scanner and the
                      reset sweep
``fmc_slice_way``     One instance for each way, with its two SRAMs, its key
                      compare and its age tests
``fmc_slice_pair``    One instance for each pair of ways, which merges the
                      pair into one bundle in the read stage with the
                      overflow test of its counters
``fmc_slice_update``  Way select, forwarding, victim choice, counter and
                      timestamp update, flush mask
``fmc_slice_plru``    Pseudo-LRU state of the 256 sets
``fmc_slice_expiry``  Expiry scanner for idle, active and forced end
``fmc_slice_evict``   Eviction buffer of 4 entries and credits toward the top
====================  =======================================================

The SRAMs and clock gates are reached only through the wrappers
``fmc_sram_256x128`` and ``fmc_clock_gate``.

6. Updates and commands
=======================

The result of each update on its record is given in :doc:`interface`,
section 6. This section gives what the pipeline must carry to reach it.

A packet is stamped with the tick count at its acceptance, and the stamp
travels with the update as ``upd_time`` through the dispatch queue, the
broadcast and the slice input queue. A packet held by backpressure
therefore keeps the time of its acceptance and not the time of its update.
The stamp is defined in :doc:`interface`, section 6, and counts the ticks
up to and including the accepting edge. It is taken in hash A from ``now``,
which lags ``tick`` by one register, so the value taken there is the count
at the accepting edge.

The value of ``learn_en`` that applies to a packet is the one left by every
command accepted ahead of it. A configuration write loads its register at
the end of hash A, and each packet takes ``learn_en`` at the end of the
same stage, so a write that clears ``learn_en`` affects only the packets
behind it. The value travels with the update as ``upd_learn``, and the
packets already queued in a slice are applied as they were accepted.

A seed write loads the seed at the end of hash A (cycle 3), and the seed is
used in hash A, so the new seed applies to every descriptor accepted after
the write. Records under the old seed are found again only by packets
whose key the new seed maps to the same slice and set. The others leave by
timeout, eviction or flush, so no count is lost.

The CRC has no final XOR, so it is linear in its initial value and the
message together: the CRC of key k from seed s equals the CRC of k from
zero, XOR the CRC of an all-zero key from s. A seed change therefore moves
the slice and set index of every key by the same XOR, and keys that share a
slice and set under one seed share them under every seed. The statement of
work fixes a seeded CRC, so the design keeps this property, and a seed
change cannot separate flows that collide.

Command replies leave through the export queue in the order of their
commands. The slices send one pulse per event on their ``stat_`` outputs,
and the top counts them in 48-bit counters. The ``packets`` counter is
counted at the top.

7. Expiry scanner
=================

The expiry scanner of each slice visits the sets in ascending order, wrapping
from set 255 to set 0. A visit is
an operation like an update. It reads one set, passes the forwarding
overlay, and expires at most one way, the lowest-numbered valid way whose
idle age (``now`` minus the last tick) or active age (``now`` minus the
first tick) has reached its timeout. Idle takes precedence where both are
reached. Ages are taken modulo 2^24 ticks. Timeouts run from 1 to 2^23 - 1
ticks, and 0 disables that timeout. A visit that expires a way is followed
by another visit to the same set, and the scanner moves on after a visit
that expires nothing or after ``WAYS`` visits to the set in one pass.

Only one visit is in flight at a time, because whether the set is
visited again is known only when the visit leaves the update stage. An
idle slice therefore visits one set in every 4 cycles.

The scanner takes the read slots that no update uses. While updates wait,
it still takes one read slot in every 128. Every read slot since the last
visit counts toward the 128, including one in which an update waits for
eviction entries. Once that reserved visit is due, no further update issues
until the visit has issued. A visit needs two free eviction entries, and
without this rule every entry freed while new flows saturate the export
port would be taken by an update. A slice with
waiting updates therefore still completes at least 496 updates in 1,000
cycles while three or more of its eviction entries are free. With exactly
two free, each due visit waits one slot for the update in flight, and
``make test-visit-three`` measured 492. With one free, a due visit cannot
issue and no update issues behind it until an entry is freed.

The reserved slot bounds the time between visits to a record. A visit
falls due 128 read slots (256 cycles) after the last scanner issue and then
waits only for two free eviction entries, because no update issues behind
it. At most two entries must leave, each 3 cycles after the top pops a
record of the slice from its receive buffer. The export queue is written
in every second cycle by a round-robin over the four slices and the reply
queue, which pops a receive buffer that holds a record within 5 write
slots. The two records therefore leave the receive buffer by cycles 9 and
19 after the visit falls due, the second entry is freed in cycle 22, and
the visit issues within 24 cycles. Scanner issues are thus at most 280
cycles apart while the export queue is not full, which it never is while
the export port takes every word. A pass makes at most 256 times ``WAYS``
visits and its marker takes one more scanner issue, so it ends within
1,025 x 280 = 287,000 cycles at ``WAYS`` = 4. ``now`` advances at most once
per cycle, so this is far below 2^23 ticks. A record that the scanner does
not visit for 2^23 ticks or more, because expiry is disabled or the export
port stops for that long, can be aged wrongly, since its age is known only
modulo 2^24.

``cfg_expire_en`` (bit 1 of ``control``) gates idle and active expiry only.
The scanner keeps running while it is 0, so that a flush pass completes.

7.1 End of flow detected
------------------------

The top rewrites end reason 1 to 3 (end of flow detected)
on a TCP record (protocol 6) whose OR of TCP flags holds FIN or RST, while
``end_detect_en`` (bit 2 of ``control``, reset 0) is set. The slices are
not changed. They expire the record on its idle timeout with reason 1 and
count it in ``idle``, and ``fmc_export`` rewrites the reason in the word
that enters its output register, after the export queue. The register
lives in
``fmc_csr`` beside the other ``control`` bits. A record expired on both
timeouts has reason 1 from its slice and so can become 3. The rule itself
is given in :doc:`interface`, section 5.

8. Flush
========

A flush is a command on the descriptor port. It is carried through the
pipeline as an ordered entry in the input queue of every slice
(``upd_flush``), behind every packet accepted before it, and not on a wire
of its own. Dispatch sends it to all four slices in one cycle, so it waits
there until it holds a credit of each slice. When the entry reaches the
head of a slice input queue, that slice starts its flush pass, and the
packets behind it go on while the pass runs.

The pass is run by the expiry scanner. It starts at the set where the
scanner stands and covers all 256 sets once. At its first visit to a set it
notes a mask of the ways that are valid there. Each visit exports the
lowest way of the mask with reason 4, in preference to a way whose timeout
has been reached. A mask bit is cleared when its record is expired for any
reason or replaced by an eviction or a counter overflow, because that
record has then left with its own reason. The pass visits the set again
until its mask is empty, and moves on as section 7 states. The mask never gains a bit, so a
busy set cannot hold the pass, and a record created in a set after its
first visit survives the flush.

Each slice ends its pass with the flush marker (``kind`` = 2) on its
eviction bus, behind its last flushed record. The marker takes a scanner
slot and the eviction entries of a visit, so it cannot overtake a record.
The top takes the markers from the heads of its receive buffers and never
exports them. The flush reply enters the reply queue when the flush leaves
the dispatch queue, like any other reply, and waits at its head until all
four markers have been taken. The records ahead of each marker have left
its receive buffer by then, so the reply follows every record of the
flush, and later replies keep their command order behind it.

Only one pass runs at a time, so that the markers of two flushes never mix
and no slice meets a flush at the head of its input queue while a pass
runs. A flush is outstanding from its broadcast until its reply enters the
export queue. A flush that reaches the head of the dispatch queue while
another is outstanding, or while earlier flushes wait, is parked. It
leaves the queue with its reply, the register ``flush_waiting`` counts it,
and the entries behind it go on. The oldest parked flush is broadcast in
the first cycle in which no flush is outstanding and every slice holds a
credit, ahead of the packet at the head of the queue, which waits that one
cycle. ``flush_waiting`` can gain one flush and lose one in the same
cycle. The outstanding flush and the parked ones hold one reply queue
entry each, so they are at most four together.

Each pass therefore starts after its flush was accepted and behind every
packet accepted before it, and exports what this section states for a
single flush. Packets accepted after a parked flush can reach the slices
before it. A record that such a packet creates is exported by the parked
flush if the record exists at its pass's first visit to the set, as for a
packet behind a single flush, and by the outstanding pass if that pass
finds it first. Release 1.2 held the second flush at dispatch instead, and
section 8.1 compares the two at the descriptor port.

8.1 Flushes behind flushes
--------------------------

No packet waits for a parked flush, except for the one cycle in which a
parked flush takes the broadcast register. The passes of the outstanding
and the parked flushes run at the rate of a slice under load, one after
the other, so the reply of the k-th parked flush, and every reply behind
it, leaves after k + 1 passes of at most 287,000 cycles each at ``WAYS`` =
4 (section 7).

Commands still need a reply queue entry. The outstanding flush, the parked
flushes and the queued command replies share its four entries, and a
command or flush that finds them taken waits at the head of the dispatch
queue until the outstanding reply leaves. ``desc_ready`` then falls as the
queue fills behind it, for the rest of the outstanding pass. Behind one
flush this takes four commands, as in release 1.2, and behind a flush with
one parked flush three.

The following table gives the flush-hold runs on the full cache, with new
flows reaching slice 0 at its full rate before and between the two
flushes. The release 1.2 column is ``runs/flush_hold_1.rst`` (``make
test-flush-hold``, RTL of commit 71ef7b8), and the release 1.3 column is
``make eco-tests`` on the patched RTL of ``eco/rtl.patch``, seed 1
(``runs/release_1_3.rst``). The longest ``desc_ready`` low run of the same
traffic with a single flush is 17 cycles.

==================  ================  ================  ================  ================
Cycles between the  Hold at dispatch  Hold at dispatch  ``desc_ready``    ``desc_ready``
flushes             1.2 (cycles)      1.3 (cycles)      longest low 1.2   longest low 1.3
==================  ================  ================  ================  ================
0                   8,227             0                 8,227             17
60,000              3,197             0                 3,197             17
240,000             411               0                 411               17
==================  ================  ================  ================  ================

In release 1.3 the second flush was broadcast 264,254 cycles after the
first in all three runs, one cycle after the first reply entered the
export queue, and the second reply left 290,807, 349,875 and 527,077
cycles after the first flush was taken. With three and four flushes back
to back the longest low run was also 17 cycles (``tests/flush_park``).

A single flush under that traffic took 264,217 cycles from the start of
the pass in slice 0 to its marker (235 us), at 258.3 cycles per visit, which
is within the 287,000 cycles of section 7.

9. Rates
========

Three limits bound the descriptor rate. They are listed in the following
table.

=============  ===============================  ==========================
Limit          Rate                             Set by
=============  ===============================  ==========================
Top            1 descriptor per cycle           Ingress and dispatch
Slice          1 operation per 2 cycles, less   Single-port banks, expiry
               one read slot in 128             scanner
Export         0.5 records per cycle            Export queue on alternate
                                                cycles
=============  ===============================  ==========================

Every record that is created leaves exactly once. If a fraction m of the
descriptors creates a record, the sustained rate is therefore at most
0.5/m descriptors per cycle. One flow, or any mix that sends more than
about half of the descriptors to one slice, is held to the rate of that
slice, about 558 M updates/s, which is below the 595 Mpps of minimum-size
400GbE frames. This is a limit of the design. One descriptor per cycle
holds for hashed traffic over a population of live flows that the cache
holds.

The rate figures of the benches are defined as follows. The goals that
they are held to are the specification's limits in ``signoff/``.

==============================  ==============================================
Figure                          Run
==============================  ==============================================
``bench_desc_per_kcycle``       Top bench ``+test=workload``. Descriptors
                                accepted per 1,000 cycles over a window of
                                at least 20,000 cycles, offered one per
                                cycle, on 2,048 live flows chosen uniformly
                                after a warm-up that allocates them, with
                                the exporter always ready, no commands and
                                timeouts longer than the run
``bench_updates_per_kcycle``    Slice bench ``+test=back_to_back``. Updates
                                completed per 1,000 cycles with updates
                                offered back to back
==============================  ==============================================

A second top run (``+test=new_flows``) offers only new flows and checks
the rate law and that no count is lost.

10. Memories
============

Every SRAM is ``fakeram_256x128``, reached through the wrapper
``fmc_sram_256x128``. It is a single-port macro of 256 words by 128 bits,
16.72 um wide and 84 um high, with a 218 ps read and its pins on the west
edge on M4. Its views are characterized at the typical corner only, so
timing sign-off derates it by 10% (a 240 ps read), and every power, IR
drop and timing figure that rests on it is an estimate.

The word layout of each memory is given in the following table.

===============  =================  =========================================
Memory           Count              Word
===============  =================  =========================================
Key bank         1 per way, 4 per   Flow key 112, valid 1, zero 15
                 slice
Record bank      1 per way, 4 per   Packets 32, octets 40, first tick 24,
                 slice              last tick 24, TCP flags 8
Export queue     2 in the top       Low and high halves of the 256-bit
                                    export word
===============  =================  =========================================

The export queue holds 256 words. It is written and read on alternate
cycles, so it moves at most one word every two cycles in each direction.

11. Size and the WAYS parameter
===============================

``WAYS`` sets the ways of each slice. It is planned at 4 and accepted from
3 to 6. Each way costs two SRAMs in every slice, so only ``WAYS`` = 4 gives
the planned 34 macros. The following table gives what follows from each
accepted value.

========  ===============  ==========  ===============  ============
``WAYS``  SRAMs per slice  SRAMs, all  Pseudo-LRU bits  Records, all
========  ===============  ==========  ===============  ============
3         6                26          3                3,072
4         8                34          3                4,096
5         10               42          7                5,120
6         12               50          7                6,144
========  ===============  ==========  ===============  ============

The cells of both levels are counted at the first synthesis at ``WAYS`` =
4. The parameter is then set to the value that comes nearest the planned
size of about 24,000 cells for the slice, 16,000 for the top and 34
macros. A count that still lies off the estimate corrects the planned
size, and logic is never added to reach a size. The sign-off cell limits
(48,000 for the slice and 32,000 for the top) are ceilings at twice each
estimate, because synthesis settings alone move a count by about half.
The size itself is held by the outline, which joins the limits at RTL
freeze.

The counts of the first synthesis of each level are recorded in the
following table. The slice count comes from ``make slice-synth``, as
recorded in :doc:`floorplan`, section 1. The top count comes from the
synthesis of the top with the slice as a black box, in the run of
:doc:`floorplan_top`, section 8.

=============  ======================================  ========  =======
Level          Cells at ``WAYS`` = 4                   Estimate  Limit
=============  ======================================  ========  =======
``fmc_slice``  14,621, of which 4,954 are registers    24,000    48,000
``fmc_top``    12,378, of which 5,520 are registers    16,000    32,000
=============  ======================================  ========  =======

Both counts lie below their estimates, the slice by about 40% and the top
by about 23%.

The slice was then synthesized at every accepted value with ``make
ways-trial``, which edits the default of ``WAYS`` in a copy of
``fmc_slice.sv`` under ``build/ways/``. The following table gives that run
on the RTL of commit 5fb26dd. The area includes the SRAMs.

========  ======  =========  ======  ========
``WAYS``  Cells   Registers  Macros  Area, um2
========  ======  =========  ======  ========
3         13,038  4,681      6       10,436
4         14,725  4,957      8       13,411
5         16,828  5,474      10      16,481
6         19,244  5,750      12      19,492
========  ======  =========  ======  ========

Every value elaborates and synthesizes. Six ways would come nearest the
24,000 cells of the slice estimate, but it gives 50 macros against the
planned 34, and four ways is the only value that gives 34. ``WAYS`` stays
at 4, and the planned size is corrected to the measured counts: about
14,700 synthesized cells for the slice and 12,400 for the top. The cell
limits of sign-off are not changed by this.

11.1 RTL freeze and outlines
----------------------------

The RTL is frozen at commit 71ef7b8, the last commit that changes
``rtl/``. Every later change to the RTL needs a reason from a report, a
review or a failing test, named in its commit. Coverage runs in the landing
check from this point.

The outlines below become the outline targets. The slice outline is derived
from its measured routed cell area at the 56% utilization of section 12,
and the top outline from the slice outline, the spine and the export column
(:doc:`floorplan_top`). The slice figures come from the whole sign-off of
commit 5c4e0c9, and the top figures from the whole sign-off of commit
012adac. The slice cell area counts taps, the sign-off figure
``cell_area_um2`` leaves them out.

=============  ================  ==========  ===========  ===========
Level          Die, um           Die, um2    Core, um2    Cells, um2
=============  ================  ==========  ===========  ===========
``fmc_slice``  181.764 x 97.20   17,667      17,070       3,241
``fmc_top``    481.14 x 240.57   115,748     114,091      4,434
=============  ================  ==========  ===========  ===========

The slice cell area is 55.6% of its core less the SRAM footprints
(5,834 um2). Its die holds 11,236 um2 of SRAMs.

12. Slice floorplan
===================

Utilization is the standard-cell area (logic, sequential, clock, repair
buffers, taps and ties, without fill or decap) over the core area less the
SRAM footprints. It is measured on the routed slice and must be 56%. The
sign-off figure ``utilisation_pct`` counts the SRAMs as well and is a
different number.

The first outline is derived in the following table from the estimated
cell count. The routed area is used because utilization is measured after
routing, and 3,500 um2 in the same outline would give only 47.5%.

=====================================  ================================
Quantity                               Value
=====================================  ================================
Synthesized cell area, estimate        3,500 um2
Growth for taps, clock tree, repair    15%
Routed cell area                       4,100 um2
Free area at 56%                       7,300 um2
SRAM footprints (8 of 16.72 x 84 um)   11,236 um2
Core area                              18,540 um2
Outline                                about 200 x 93 um
=====================================  ================================

The first synthesis gave a smaller cell area than this estimate. The
outline in use is derived from the measured area of the routed slice, with
only the central column changing width, and is given with its derivation
in :doc:`floorplan`. It is derived again at RTL freeze.

The slice is drawn as it stands in the north row of the top, with its pins
on its south edge. The eight SRAMs stand in one row along the north edge
in four way pairs. In each pair the key bank is mirrored (MY) so that its
pins face east, and the record bank is unrotated with its pins facing
west, and the way logic fills the channel between them. Two pairs lie west
of a central column and two east of it. The central column holds the
update stage, the pseudo-LRU state and the expiry scanner. The band along
the south edge holds the port registers, the input queue and the eviction
buffer. The SRAMs are only unrotated or mirrored, so that their M4 pins
are reached along M4.

Only M5 and M6 are free over an SRAM, and M6 is the only horizontal layer
there, so the way data reaches the central column across the inner SRAMs
on M6. To keep that crossing near half of the M6 tracks, ways 0 and 1 are
merged in the channel of way 1 and ways 2 and 3 in the channel of way 2.
One 242-bit bundle and the hit bits then cross each inner SRAM, and the
central column makes the last choice. Global route must confirm the M6
usage over the inner SRAMs before detailed routing. The early global route
of :doc:`floorplan`, section 7, uses 48.4% of the free M6 tracks over the
way 1 record bank and 60.2% over the way 2 key bank, where the write data
of all four ways also crosses, so the second crossing lies above the half
aimed at.

The pins are placed on M5 along the south edge in the groups listed in the
following table, from west to east.

==============================================  ==========================
Pins                                            Partner at the top
==============================================  ==========================
``upd_``                                        Dispatch
``rst_n``, ``cfg_``, ``now``, ``scan_en``,      West end of the spine
``scan_in``
``clk``                                         Clock tree
``stat_``, ``scan_out``                         Spine
``evt_``                                        Export column
==============================================  ==========================

The slice routes on M1 to M6.

12.1 Spare cells
----------------

Both levels carry spare cells from release 1.5, so that a change after
masks can be made in the metal and via layers alone. A metal-only patch is
built from the cell types in the following table. ASAP7 has no
two-input multiplexer cell, so the AND-OR ``AO22x2`` with a spare
inverter on the select serves as one. The flop is the plain ``DFFHQNx1``,
whose synchronous reset and hold come from the AND-OR and OR-AND gates,
as for the design's own registers. The logic spares drive two or three
times the input of the x1 cells, because a patch draws its cells from
groups 45 to 80 um apart: the first end-reason ECO on x1 spares missed
setup by 14 ps at SS with its best assignment, on wires between groups
that x1 gates drive slowly.

==========  ========================  =========  ====================================
Role        Cell                      Per group  Use in a patch
==========  ========================  =========  ====================================
inverter    ``INVx3_ASAP7_75t_R``     2          Inversion, mux select, repeater
nand        ``NAND2x2_ASAP7_75t_R``   2          AND with inversion
nor         ``NOR2x2_ASAP7_75t_R``    3          OR with inversion
nandwide    ``NAND3x2_ASAP7_75t_R``   1          Wide AND with inversion
andor       ``AO21x2_ASAP7_75t_R``    1          AND-OR, set terms, reset gating
orand       ``OA21x2_ASAP7_75t_R``    1          OR-AND, clear terms
xor         ``XOR2x2_ASAP7_75t_R``    1          Comparison, parity
mux         ``AO22x2_ASAP7_75t_R``    1          Two-input multiplexer, hold loop
flop        ``DFFHQNx1_ASAP7_75t_R``  1          New state bit
tie         ``TIELOx1_ASAP7_75t_R``   1          Ties the group's inputs
==========  ========================  =========  ====================================

A group holds thirteen spares and its tie. The slice has 20 groups and
the top 24. The slice's routed layout holds about 19,300 placed logic
cells, and its 280 spare cells are about 1.4% of them. The top held
19,037 at release 1.4, but with the router's crosstalk cures and their
hold buffers release 1.5 places about 23,400, and its 336 spare cells are
about 1.4% of those. The groups first held nine spares (about 1.0%). The
first metal-only change drew seven or eight NOR2 from a few groups and
needed an AND of about eleven inputs, so each group gained two NOR2, a
NAND2 and a NAND3. The groups are
placed after global placement at the centres of 20 clusters of the placed
logic (k-means on the cell centres, distance along x plus y), so that each
group serves about the same number of cells and dense logic gets groups
closer together. On the release 1.4 placements 20 such centres leave
every placed logic cell within 34.4 um of a group in the slice and 73.6 um
in the top. The plan's limit, which ``make spare-report`` checks for each
role, is 40 um in the slice and 85 um in the top, to allow for the
detailed placer and a new placement. With 20 groups the top's first 1.5
layout left cells at the north end of the export column, where the cures
and hold buffers come after the spares, 96 um from a spare, which is why
the top has 24. The figures are kept in ``flow/spares.txt``.

Every input of a spare gate is tied to its group's ``TIELOx1``, and its
output is left open. A patch cuts the tie connection of each input that it
uses. The spare gates are marked so that repair neither resizes nor
removes them. In the top, the spare flop's clock pin is on ``clk`` before
the clock tree is built, so that it is a sink of the ungated tree like any
register, and a patch needs no clock wire; repair may size it, so it stays
the x1 flop. In the slice, the spare flop's clock pin is on the group's tie
with its other inputs, off the tree: on the tree, the slice's 20 spare
flops and their clock wire made its first 1.5 layout draw 0.15 mW more in
clock tree and spares than release 1.4's, and each slice counts four times
in the top's 95 mW goal. A slice change that uses a spare flop connects its
clock pin to the nearest leaf of the tree by metal; the clock tree is then
changed and its freeze cannot be kept for that change. Its D input is tied
low. The spare flops
are not on the scan chains (``DFFHQNx1`` has no scan input). A used spare
flop is therefore neither set nor read by scan, scan patterns treat it as
unknown, and the stuck-at faults of a patch are tested only where they
reach a scan flop or a port through other logic. Chain lengths do not
change when a spare is used.

In the slice, the spares come with each of its four instances in the top.
The spares' share of the level's utilization is given with the routed
results.

13. Top floorplan
=================

The top is a 2:1 rectangle. Slices 0 and 1 form the north row unflipped,
and slices 2 and 3 form the south row flipped about the x axis (MX), so
that all four pin edges face a horizontal spine between the rows. The
channel between the two slices of a row is at most 10 um. The spine holds
the ingress, hash and dispatch at its west end and the configuration and
statistics logic, and it carries the broadcast east and the eviction buses
toward the east. A column along the east edge holds the two export queue
SRAMs as a facing pair, the export logic and the output registers. Each
slice therefore sits at its own distance from the broadcast source and
from the export column, and all four share one abstract and one
constraint set.

The first estimate of the main sizes is given in the following table.

===================  ===============  =============================================
Quantity             Value            Basis
===================  ===============  =============================================
Spine height         about 45 um      1,032 eviction bus nets and the
                                      configuration and statistics wires on M2,
                                      M4 and M6, under 60% of the tracks after
                                      the router's reductions
East column width    about 55 um      Facing SRAM pair and the export logic
Slice channel        at most 10 um    Statement of work
Outline              470 x 235 um     First estimate, two slice rows, spine and
                                      east column
===================  ===============  =============================================

The outline in use is computed from the slice view and derived in
:doc:`floorplan_top`, so it moves with the slice outline. With a slice view
of 179.82 by 97.2 um it is 481.14 by 240.57 um, with a 44.01 um spine and a
53.46 um export column. The slice
is narrower than first estimated, so the 2:1 outline leaves a wider east
end of the spine, which takes the receive buffers of the eviction buses.

The top routes signals on M1 to M7 and uses M8 and M9 for power only.

13.1 Spare cells
----------------

The top holds 24 spare groups of its own, as given in section 12.1, placed
at the centres of 24 clusters of its placed logic. They therefore gather
where the top's logic is: the spine, the receive buffers at its east end,
and the export column. The slices' own spares serve changes inside a
slice. A change at the top is made with the top's spares only, so that
the slice's GDS stays unchanged.

14. Power grid and IR drop
==========================

The slice grid has M1 and M2 rails, M5 straps, which also cross the SRAMs
and reach their M4 supply stripes, and M6 straps. The supply pins of the
slice are its M6 straps. The top grid has the same lower layers in its own
regions, M7 straps, and an M8 and M9 mesh that reaches the slice M6 pins
through M7. The top is fed at points on M9 that stand for the chip bumps,
and each bump is modelled as several feed points across its pad, not as a
single point. The bump array and its feed points are given in
:doc:`floorplan_top`, section 7.

The static drop of the two levels adds, so the 3% limit on each rail is
shared out as given in the following table.

=========  ==========  ==============================================
Level      Drop limit  Reason
=========  ==========  ==============================================
Top        2.5%        Remainder of the 3%
Slice      0.5%        Fed over its M6 straps across its whole area
Sum        3.0%        Statement of work
=========  ==========  ==============================================

The statement of work assumes 2 mW per SRAM at full rate. The SRAM Liberty
charges about 1.35 pJ on each clock edge, about 3.1 mW per macro at
1.125 GHz with leakage. From release 1.4 a macro is clocked only on an
access (section 2.1), and its Liberty power at the workload's rates falls
to about 1.4 mW. Power analysis takes the Liberty figure alone. Drop
analysis counts each SRAM at that figure or at 2 mW, whichever is larger,
so that no SRAM counts below the statement. Both are estimates. The sum of the two drops is checked against 3% by
the project's targets check (:doc:`own_checks`, section 6).

15. Timing
==========

The top port delays are given in the following table. They are counted
from the mean clock arrival at the registers.

==============  ===========  ============
Ports           Input delay  Output delay
==============  ===========  ============
``desc_``       355 ps       355 ps
``tick``        445 ps
``exp_``        485 ps       485 ps
==============  ===========  ============

Setup uncertainty is 25 ps and hold uncertainty 8 ps, and the on-chip
variation derate is 5%. Setup is signed off at the SS corner (0.63 V,
100 C) and hold at SS and FF. The SRAMs take their 10% derate on top.

Each slice port budget is derived from the floorplan. An input budget is
the clock-to-output of the top launch register plus the wire to the
farthest slice, and an output budget is the wire from the farthest slice
plus the setup of the top capture register. One constraint set serves all
four instances unchanged. After the first complete flat run, each port
budget is set once to the worst case over the four instances, and the
slice is closed again. Flat timing reads the netlists and parasitics of
both levels, each slice with its parasitics at its instance path. The
budget table, and the per-port budget and flat slack before and after the
rebudget, are kept in :doc:`budgets`. The flat run and the rebudget are
project checks (:doc:`own_checks`, section 3).

For each slice instance, the late clock arrival at its port registers and
at the top registers that face them must lie within 44.45 ps (5% of the
period) of their joint mean. This is the window that sign-off holds the
port registers of each level to, applied across the two levels, because
the slice budgets count from the mean clock arrival of the slice and the
top budgets from that of the top.

No multicycle or false path inside ``clk`` is planned. One that is added
needs a written reason and a proof or a bench assertion.

16. Protocol models
===================

The messages between the top and its slices, and the slice pipeline cycle
by cycle, are checked in two Murphi models at the smallest sizes at which
requests collide. Their contents, sizes, runs and omissions are given in
:doc:`protocol_models`. Neither model found an error in the design as
this specification states it, and every seeded fault was reported as an
error. The choices that the models had to make are stated in sections 4.4
and 8: the flush sent to all slices in one cycle, the reply queue entry
taken when the flush leaves the dispatch queue (broadcast or parked), one
pass at a time with parked flushes behind it, the marker passed through
the pipeline, the mask taken before age, and at least 3 eviction entries.

Each counterexample of a seeded fault is a case that a bench must replay.
The cases and the runs that replay them are listed in the following table.

============================  ==========================================  ==============================
Case                          Sequence                                    Run
============================  ==========================================  ==============================
Reply behind a flush          Flush of a full cache, then a               Top ``+test=protocol``
                              configuration read, a statistics read
                              and an unknown command
Second flush                  Two flushes back to back                    Top ``+test=protocol``,
                                                                          ``+test=flush_stall``
Flush reply ahead of a        Export held during a flush until the        Top ``+test=protocol``,
record                        receive buffers are full                    ``+test=flush_stall``
Visit behind an update        Packets A, A and a flush on consecutive     Slice ``+test=protocol``,
                              cycles, expiry disabled                     ``+test=hazard``
Update behind an allocation   Two and three new flows of one set back     Slice ``+test=protocol``,
                              to back, two packets of a new flow          top ``+test=sets``
Record replaced during a      Counter overflow, or an eviction of a       Slice ``+test=protocol``,
pass                          masked way, after the first visit           ``make test-overflow``
Marker ahead of a record      Flush of a set holding two records in one   Top ``+test=protocol``
                              slice
Scanner starved               One flow at line rate with a flush and an   Top ``+test=single_flow``,
                              idle expiry pending                         slice ``+test=starve``
Parked flush sent early       Two flushes back to back with records in    ECO top ``+test=flush_stall``,
                              every slice                                 ``make eco-flush-tests``
Parked flush without reply    Two flushes, then a command                 ECO top ``+test=protocol``,
                                                                          ``make eco-flush-tests``
Park and send in one cycle    A flush that reaches the head as a parked   ``make eco-flush-tests``
                              one is sent                                 (``+coincide``)
Packet held by a parked       Packets of every slice behind two flushes   ``tests/flush_park``,
flush                                                                     ``make eco-flush-tests``
Flush ahead of a parked one   Three flushes back to back, a command       ECO top ``+test=protocol``
                              behind them
============================  ==========================================  ==============================

The ECO top bench is ``tb/fmc_top_tb.sv`` with ``eco/tb.patch`` applied,
which the sign-off variant ``fmc_top_eco`` runs.

17. Risks
=========

The known risks are listed in the following table.

=========================  ====================================================
Risk                       Content
=========================  ====================================================
Read cycle                 SRAM access (240 ps with the derate), the wire to
                           the way logic and a 112-bit compare
Update cycle               Select between the pair bundles and the pending
                           write-back, the 40-bit add, and the eviction count
                           that follows the push decision
Spine                      The broadcast and the eviction buses cross up to
                           400 um. One spare cycle is left for a repeater
                           stage
SRAM hold                  About 50 ps of hold at every corner on the SRAM
                           inputs, so the channels must leave room for hold
                           buffers
Clock balance              The SRAM clock pins and the slice clock latency
                           must be balanced against the top registers on every
                           port path
M6 over the SRAMs          Way data and write data cross the inner SRAMs on
                           one horizontal layer, 60.2% of the free tracks
                           over the way 2 key bank in the early global route
Single-slice rate          One flow is held to about 558 M updates/s
Unvisited records          A record not visited for 2^23 ticks can be aged
                           wrongly
=========================  ====================================================
