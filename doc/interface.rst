===========================================
Cenote-FMC interface and register reference
===========================================

1. Overview
===========

Cenote-FMC meters IPFIX flows for one 400GbE port. Packet descriptors enter
on the west edge of ``fmc_top``, are hashed to one of four slices, and update
a flow record there. Records leave on the export port on the east edge when
they expire, are evicted or are flushed. Configuration and statistics
commands use the same descriptor port, and their replies use the export
port. Every port is synchronous to ``clk`` (1.125 GHz, 889 ps).

2. Top-level ports
==================

The top-level ports are listed in the following table.

=================  =====  =========  =====  ====================================
Port               Width  Direction  Edge   Function
=================  =====  =========  =====  ====================================
``clk``            1      in         west   Core clock
``rst_n``          1      in         west   Synchronous reset, active low
``desc_valid``     1      in         west   Descriptor offered
``desc_data``      192    in         west   Descriptor (section 3)
``desc_ready``     1      out        west   Descriptor taken when both are high
``tick``           1      in         west   One-cycle timestamp pulse
``exp_valid``      1      out        east   Export word offered
``exp_data``       256    out        east   Export word (section 5)
``exp_ready``      1      in         east   Export word taken when both are high
``scan_en``        1      in         west   Scan shift enable
``scan_in``        10     in         west   Scan chain inputs
``scan_out``       10     out        east   Scan chain outputs
=================  =====  =========  =====  ====================================

A transfer takes place at a rising edge of ``clk`` at which both valid and
ready are high. ``exp_valid`` and ``exp_data`` hold their value until the
word is taken. ``desc_ready`` may fall while ``desc_valid`` is high, and the
descriptor is then not taken. ``desc_valid`` needs no hold rule.

``tick`` is sampled at every edge. Each edge that samples it high advances
the 24-bit tick count ``now`` by one, modulo 2^24. ``now`` is 0 after reset
and counts the edges from D + 1 on (section 10). Section 6 states which
ticks a packet stamp and a read of ``now`` include.

3. Descriptor
=============

The field ``type`` selects a packet or a command. The descriptor word is laid
out as follows for a packet (``type`` = 0).

=========  =====  =====================================
Bits       Width  Field
=========  =====  =====================================
[31:0]     32     Source IPv4 address
[63:32]    32     Destination IPv4 address
[79:64]    16     Source port
[95:80]    16     Destination port
[103:96]   8      IP protocol
[111:104]  8      Ingress port
[127:112]  16     Byte length of the packet
[135:128]  8      TCP flags
[139:136]  4      ``type``
[191:140]  52     Reserved, ignored
=========  =====  =====================================

The flow key is ``desc_data[111:0]``. Two descriptors belong to one flow
when their keys are equal.

A command (``type`` not 0) uses the fields below. Other bits are ignored.

=========  =====  =====================================
Bits       Width  Field
=========  =====  =====================================
[15:0]     16     ``tag``, returned in the reply
[23:16]    8      ``address``
[55:24]    32     ``wdata``, write data
[139:136]  4      ``type``
=========  =====  =====================================

The command types are listed in the following table. Every command gets
exactly one reply.

====  ===================  ============================================
Type  Command              Action
====  ===================  ============================================
0     packet               Updates the record of its flow
1     configuration write  Writes ``wdata`` to register ``address``
2     configuration read   Returns register ``address``
3     statistics read      Returns statistics counter ``address``
4     flush                Exports every record held at the flush
5-15  unknown              No action, reply with ``error`` set
====  ===================  ============================================

4. Registers
============

The configuration registers are listed below. A write to an unknown or
read-only address changes nothing and sets ``error`` in its reply. A read
of an unknown address returns 0 with ``error`` set.

=======  ====================  =====  ===========  =====================================
Address  Register              Width  Reset        Function
=======  ====================  =====  ===========  =====================================
0x00     ``control``           3      0x3          Bit 0 ``learn_en``, bit 1 ``expire_en``,
                                                   bit 2 ``end_detect_en``
0x01     ``idle_timeout``      24     0x000400     Idle timeout in ticks, 0 disables
0x02     ``active_timeout``    24     0x004000     Active timeout in ticks, 0 disables
0x03     ``hash_seed``         32     0xFFFFFFFF   Initial value of the CRC-32
0x04     ``now``               24     0            Tick count, read only
=======  ====================  =====  ===========  =====================================

A write accepted at edge E is applied at edge E + 2, before any later
command is decoded, so a read returns what every earlier write left.
Timeouts take values from 1 to 2^23 - 1. A write of a larger value sets
``error`` and is ignored. ``learn_en`` = 0 stops new records: a packet that
misses is counted as dropped. ``expire_en`` = 0 stops idle and active
expiry only. A flush proceeds whatever the value of ``expire_en``.
``end_detect_en`` = 1 exports a TCP record that has seen FIN or RST, and
that expires on its idle timeout, with end reason 3 (section 5). Bits 3 to
31 of a ``control`` write are ignored and read as 0. Software should write
``control`` by read, modify and write, because a release 1.4 driver that
writes all ones sets ``end_detect_en``. ``idle`` counts the records
exported with reason 1 and those exported with reason 3.

The statistics counters are 48 bits wide, count from reset, wrap, and are
read by a statistics read with the index below. Each counts over all four
slices. A statistics read of an index above 7 returns 0 with ``error``
set. A read of ``packets`` counts exactly the packets accepted before it.

=====  ================  =====================================================
Index  Counter           Event
=====  ================  =====================================================
0      ``hits``          Packet matched a valid record
1      ``created``       Packet created a record
2      ``dropped``       Packet missed with ``learn_en`` = 0
3      ``evicted``       Record evicted for lack of resources (reason 5)
4      ``idle``          Record expired on the idle timeout (reason 1 or 3)
5      ``active``        Record expired on the active timeout or a counter
                         overflow (reason 2)
6      ``forced``        Record expired by a flush (reason 4)
7      ``packets``       Packet descriptors accepted
=====  ================  =====================================================

5. Export word
==============

The field ``kind`` tells a record from a reply. A record is laid out as
follows.

=========  =====  =====================================
Bits       Width  Field
=========  =====  =====================================
[111:0]    112    Flow key, as in the descriptor
[143:112]  32     Packet count
[183:144]  40     Octet count
[207:184]  24     First tick
[231:208]  24     Last tick
[239:232]  8      OR of the TCP flags
[242:240]  3      End reason (IPFIX flowEndReason)
[244:243]  2      Slice
[252:245]  8      Set
[253]      1      0
[255:254]  2      ``kind`` = 0
=========  =====  =====================================

The end reasons are 1 (idle timeout), 2 (active timeout or counter
overflow), 3 (end of flow detected), 4 (forced end by flush) and 5 (lack of
resources). Reason 3 is given, in place of 1, to a record that expires on
its idle timeout while ``end_detect_en`` is 1, whose IP protocol (key bits
[103:96]) is 6, and whose OR of TCP flags holds FIN (bit 232) or RST (bit
234). A record that expires on both timeouts counts as idle. The bit is
sampled as the record is loaded into the output register that drives
``exp_data``, so every record that leaves after the reply of a ``control``
write carries the new value, and a record that leaves before that reply
may carry either. A flush (4), the
active timeout (2) and an eviction (5) keep their reasons whatever the
flags. Reason 3 records that FIN or RST was seen. The export is still
made by the idle timeout, and a 5-tuple reused within the idle timeout
after a FIN also reports 3.

A reply is laid out as follows.

=========  =====  =====================================
Bits       Width  Field
=========  =====  =====================================
[15:0]     16     ``tag`` of the command
[19:16]    4      ``type`` of the command
[27:20]    8      ``address`` of the command
[28]       1      ``error``
[31:29]    3      0
[95:32]    64     Read data, 0 for other commands
[253:96]   158    0
[255:254]  2      ``kind`` = 1
=========  =====  =====================================

6. Record update
================

The slice and set of a key come from a CRC-32 with the generator
0x04C11DB7, not reflected, with ``hash_seed`` as its initial value and no
final XOR. Key bits are taken from bit 111 down to bit 0. The slice is
CRC[1:0] and the set is CRC[9:2].

A packet is stamped with the value of ``now`` at the edge that accepts it,
and keeps that stamp however long it waits. For a packet accepted at edge
E the stamp is the number of edges from D + 1 up to and including E that
sampled ``tick`` high, modulo 2^24, so a tick sampled at the same edge as
the packet is counted. A read of ``now`` accepted at edge E returns the same
count.

A packet that hits a valid record adds 1 to the packet count and its byte
length to the octet count, ORs its flags in, and sets the last tick to its
stamp. A packet that misses creates a record with a packet count of 1, its
byte length, its flags, and its stamp as first and last tick. It takes an
invalid way of the set, the lowest-numbered one, or else evicts the way that
the pseudo-LRU tree of the set names (reason 5). A hit or a creation makes its way the most
recently used.

A packet whose packet count or octet count would wrap exports the record
with reason 2, and then creates a new record from the packet in the same
way of the set, whatever the value of ``learn_en``. The packet counts in
``created``.

Packets of one flow are applied in the order of acceptance. A packet behind
another of the same flow, even in the next cycle, sees the record that the
first one left.

7. Expiry and flush
===================

The expiry scanner visits the sets in ascending order, wrapping from set
255 to set 0. A valid record whose idle time
(``now`` minus last tick) or active time (``now`` minus first tick), taken
modulo 2^24, has reached a non-zero timeout is exported with reason 1 or 2.
Idle takes precedence where both are reached. A record is visited at least
once in every 2^23 ticks while expiry is enabled and the export port moves.
A record not visited for 2^23 ticks or more can be aged wrongly.

A flush is ordered with the packets in each slice. It exports, with
reason 4, every record that exists when its pass first visits the set. A
packet accepted before the flush is applied before it, and its record is
exported by that flush. Packets behind the flush go on while the pass
runs. The pass notes the valid ways of a set at its first visit and
flushes only those. A visit of the pass whose mask is empty expires a
record whose timeout has been reached, as any visit does. A noted record whose idle or active timeout has also
been reached when the pass visits it is exported with reason 4. A record
that a later packet creates in a set that the pass has not yet visited is
exported by the flush, and one created in a set already visited survives
it. A later packet that hits a record not yet flushed is counted in the
flushed record. A record that is evicted or expired before the pass
reaches it, also while its flush waits, is exported once, with that
reason. The flush reply follows every record that the flush exported.

One pass runs at a time. A flush accepted while another flush's pass runs,
or while earlier flushes wait, waits without holding the descriptors
behind it, and its pass starts when the earlier reply has entered the
export queue. Passes and replies keep the order of the flushes. The reply
of a flush that waits behind k others, and every reply behind it, leaves
after k + 1 passes. A pass under saturating new flows takes up to 287,000
cycles at ``WAYS`` = 4. The waiting flushes, the running one and the
command replies not yet exported share four places. A command or flush
that finds none free is held, with every descriptor behind it, until the
running flush's reply leaves.

8. Ordering
===========

The following table gives the outcome wherever requests meet on one record
or resource.

===============================================  =====================================================
Case                                             Outcome
===============================================  =====================================================
Two packets of one flow, back to back            Both applied in order, one record
A packet and an expiry of its record             Either order. The packet either updates the record
                                                 before it expires, or creates a new one after
A packet after a ``learn_en`` write              The write applies to every packet accepted after it
A packet after a ``hash_seed`` write             The new seed applies to every packet accepted after
                                                 it. Records under the old seed are found again only
                                                 by packets whose key the new seed maps to the same
                                                 slice and set. The others leave by timeout,
                                                 eviction or flush
Replies against replies                          In the order of their commands
Replies against records                          Free, except that a flush reply follows every record
                                                 of its flush
A packet after a waiting flush, on a record      Exported by the running pass if that pass finds the
of a set that the running pass has not visited   record at its first visit there, else by the waiting
                                                 flush if its own pass finds it
A record held when a flush is accepted, evicted  Exported once with that reason, and not by the
or expired before that flush's pass reaches it   flush
A configuration write after a waiting flush      Applied at once, before the waiting flush's pass
                                                 starts. Timeouts and ``expire_en`` are in force
                                                 for that pass; ``learn_en`` and ``hash_seed`` act
                                                 on the packets behind the write
A configuration or statistics read after a       Value taken at edge E + 2 of its acceptance at E,
waiting flush                                    so it counts a record of that flush only if the
                                                 flush's pass had exported it by then. Its reply
                                                 follows that flush's reply
Two or more flushes back to back                 Passes one after the other, replies in command
                                                 order
Records of different slices                      Free
Records of one slice                             In the order in which the slice exported them
===============================================  =====================================================

A seed change moves every key by the same XOR of its index, because the CRC
is affine in its initial value. Keys that share a slice and set under one
seed share one under every seed.

9. Rates
========

The top accepts at most one descriptor per cycle. A slice completes one
operation every two cycles. While packets wait, the expiry scanner still
takes one read slot in 128. The export port moves at most one word every two
cycles, and one word every two cycles while words wait and ``exp_ready``
is high. If a fraction m of packets creates a record, the sustained rate is
at most 0.5/m descriptors per cycle. Traffic that sends more than about half
of its packets to one slice is held to that slice's rate.

The shortest latencies through the top are listed below, counted in edges
from the edge that takes the input to the first edge at which the output
can be taken. Writes and reads of the export queue take alternate cycles,
so a word may wait one edge more for its slot.

======  ===================================================================
Edges   Path
======  ===================================================================
5       A packet accepted, to its ``upd_valid`` sampled by the slice
10, 11  A command accepted, to its reply taken on the export port
5, 6    A word sampled from ``evt_data``, to the same word taken on the
        export port
4       The last initial ``upd_credit`` sampled, to ``desc_ready`` sampled
        high
======  ===================================================================

10. Reset
=========

``rst_n`` is synchronous and active low. It passes two registers at the top
before it reaches the top logic and the slices, and each slice registers it
once more. It must stay low for at least 8 cycles. A reset clears every
record without exporting it, and every queue, counter and register returns
to its reset value. The SRAM contents are not cleared. Each slice instead
clears the valid bits of its 256 sets, one set per cycle, after reset.

A flush that is outstanding or parked at reset is discarded with its
reply, and none of its records or markers reaches the export port after
reset. A flush accepted after reset runs as the only flush, and its reply
follows every record of its own pass. ``make test-flush-park`` asserts reset
with one flush outstanding and two or three parked (runs ``reset_three``
and ``reset_four``).

Let R be the first edge that samples ``rst_n`` low, and D the first edge
that samples it high again. The top registers are held in reset at the
edges from R + 2 to D + 1, and the slices at the edges from R + 3 to D + 2.
The ports behave as follows.

==========================  =================================================
Edge                        Behaviour
==========================  =================================================
up to R + 1                 Descriptors are still taken. A descriptor taken
                            at these edges, and every descriptor still
                            inside, is discarded
up to R + 2                 Words are still taken on the export port. Every
                            word still inside after R + 2 is discarded
R + 2 to D + 2              ``desc_ready`` is sampled low
R + 3 to D + 2              ``exp_valid`` is sampled low
D + 1 on                    Ticks count toward ``now``
D + 3 on                    Slices sweep their sets, 256 cycles, then return
                            their input credits. ``exp_valid`` stays low
                            until a word is queued
when all credits are back   ``desc_ready`` is sampled high at the fourth
                            edge after the top samples the last of the 32
                            credit pulses (D + 271 with the 256-cycle sweep)
==========================  =================================================

11. Slice ports
===============

The slice ``fmc_slice`` is placed four times. Its ports are listed below.
Every input is registered at the slice edge, and every output leaves from a
register. The ``upd_`` fields other than ``upd_valid`` are broadcast to all
four slices.

======================  =====  =========  ================================================
Port                    Width  Direction  Function
======================  =====  =========  ================================================
``clk``                 1      in         Core clock
``rst_n``               1      in         Reset from the top, active low
``upd_valid``           1      in         Input queue entry for this slice
``upd_flush``           1      in         The entry is a flush
``upd_learn``           1      in         ``learn_en`` at acceptance
``upd_set``             8      in         Set
``upd_key``             112    in         Flow key
``upd_bytes``           16     in         Byte length
``upd_flags``           8      in         TCP flags
``upd_time``            24     in         Stamp at acceptance
``upd_credit``          1      out        One input queue entry freed
``evt_valid``           1      out        Eviction word offered
``evt_data``            256    out        Record, or the flush marker
``evt_credit``          1      in         One top receive entry freed
``now``                 24     in         Tick count
``cfg_idle_timeout``    24     in         Idle timeout
``cfg_active_timeout``  24     in         Active timeout
``cfg_expire_en``       1      in         Idle and active expiry enabled
``stat_hit``            1      out        Pulse per hit
``stat_created``        1      out        Pulse per record created
``stat_dropped``        1      out        Pulse per packet dropped
``stat_evicted``        1      out        Pulse per record evicted (reason 5)
``stat_idle``           1      out        Pulse per idle expiry
``stat_active``         1      out        Pulse per active expiry or overflow
``stat_forced``         1      out        Pulse per record flushed
``scan_en``             1      in         Scan shift enable
``scan_in``             2      in         Scan chain inputs
``scan_out``            2      out        Scan chain outputs
======================  =====  =========  ================================================

The input queue holds 8 entries. After its sweep, a slice sends 8
``upd_credit`` pulses, then one for each entry that leaves the queue. The
top sends an entry only against a credit. The top receive buffer holds 2
words for each slice. Once all four slices have returned their 8 input
credits after reset, the top sends 2 ``evt_credit`` pulses to each slice,
then one for each word that it takes from that buffer. A slice counts
``evt_credit`` pulses from the first edge after its own reset ends, so it
also takes credits sent earlier. A slice
sends a word only against a credit.

An eviction word uses the record layout of section 5 with the slice field at
0, which the top fills in. The flush marker has ``kind`` = 2 and all other
bits 0. A slice sends it after the last record of its flush pass, and it
never leaves the top.
