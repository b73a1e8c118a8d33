======================================
Release 1.5 change: end reason 3
======================================

1. Problem
==========

IPFIX defines flowEndReason 3, end of flow detected, for a flow whose end
the metering process has seen, for example by the TCP FIN or RST flag.
Release 1.4 exports only reasons 1, 2, 4 and 5, so a TCP flow that closed
and then went idle is reported as an idle timeout (reason 1). A collector
can infer the close from the record's TCP flags, but not from its end
reason. With the change, reason 3 means that FIN or RST was seen and the
record was exported on its idle timeout. The export itself is still
triggered by the idle timeout, and a 5-tuple reused within the idle
timeout after a FIN also reports 3.

2. Change
=========

A new configuration bit ``end_detect_en`` is bit 2 of ``control``
(address 0x00). It resets to 0. While it is 0 the design behaves exactly
as release 1.4.

A record is exported with reason 3 in place of reason 1 when all of the
following hold as it is loaded into the export port's output register:

* ``end_detect_en`` is 1,
* the record's reason is 1 (idle timeout), tested as bit 240 set and bit
  242 clear, because a slice never exports 3,
* the IP protocol of its key (bits [103:96]) is 6 (TCP),
* its OR of TCP flags (bits [239:232]) has FIN (bit 232) or RST
  (bit 234) set.

No other reason is changed, and no other field of the record changes.

The following table gives the end reason of a TCP record with FIN or RST
seen while the bit is 1.

==========================================  ========  ===========================
Way the record leaves                       Reason    Note
==========================================  ========  ===========================
Idle timeout                                3         Rewritten from 1
Idle and active timeouts both reached       3         The slice reports idle (1)
Active timeout or counter overflow          2         Unchanged
Flush, also with a timeout reached          4         Unchanged
Eviction for lack of resources              5         Unchanged
==========================================  ========  ===========================

A record of any other protocol, a TCP record without FIN or RST, and
every record while the bit is 0, keeps the reason that the slice gave.

3. Where
========

The slices are unchanged. The bit is a register of ``fmc_csr`` beside
``learn_en`` and ``cfg_expire_en``, written by a configuration write to
address 0x00 (data bit 2) and returned by a read of that address in read
data bit 2. A write of ``control`` that sets bits 3 to 31 sets no error,
as before, and those bits read as 0.

The reason is rewritten in ``fmc_export``, on the word that enters the
output register ``exp_data``, from the export SRAMs' read data or from the
skid register. The word in the export SRAMs keeps the slice's reason.
Replies are never changed, because a reply's bits [242:240] are 0. The bit
is sampled when the word is loaded into ``exp_data``, so a word that waits
there while ``exp_ready`` is low keeps its reason. At the port, every
record that leaves after the reply of a ``control`` write carries the new
value, because that reply is read from the export queue after the write
is applied and the queue keeps its order. A record that leaves before the
reply may carry either value. No record word bypasses the export queue.

The first placement of the rewrite, on the word that the arbiter grants to
the export queue, was changed after the metal-only ECO of the first base
layout. The grant word reaches the queue's write register 100 to 175 ps
before its required time at SS, and the condition took four levels of
spare gates there, so setup missed by 218 ps at sign-off. The read side
has about 365 ps.

4. Statistics
=============

No counter is added. A record rewritten to reason 3 was expired by the
idle timeout in its slice, which counts it in ``idle`` (index 4) as
before. ``idle`` therefore counts records exported with reason 1 or 3,
and a split count would need a second 48-bit counter, which spare cells
cannot give. The sum of the counters ``evicted``, ``idle``, ``active`` and
``forced`` equals the number of records exported, modulo 2^48, once no
record is in flight (the slices count at expiry, before export).

5. Timing of FIN against idle expiry
====================================

A packet with FIN that hits a record before the scanner's visit reads it
updates the record's flags and last tick, also where the visit follows in
the next read slot, through the forwarding of specification section 4.2. The
visit then finds the record not idle, and the record leaves later with
reason 3 once its idle timeout is reached again. A visit that expires the
record before the packet arrives exports it with the flags that it held,
so with reason 1 where no FIN or RST had been seen, and the packet then
creates a new record whose flags hold FIN. One closed connection then
gives a reason-1 record and a one-packet record that leaves with reason 3,
or, with ``learn_en`` at 0, the reason-1 record alone and a dropped packet.
The tests place the FIN packet one read slot before, at and after the
idle threshold.

6. Implementation as a metal-only ECO
=====================================

The RTL of record (``rtl/``) stays at release 1.4. The change is carried
in ``eco/rtl.patch`` (``fmc_csr`` and ``fmc_export``), with
``eco/tb.patch`` for the top testbench and ``eco/tests.patch`` for the
tests that cover it. The base top is laid out from ``rtl/`` with spare
cells, and the ECO stage patches the routed base top by connecting spare
cells only (metal and via layers). The spare groups are planned in the
specification, sections 12 and 13.

The patched logic is small: one register with its write enable and
synchronous reset, one more term in read data bit 2 of the reply, and
in ``fmc_export`` a comparison of eight protocol bits, the OR of two flag
bits, a comparison of the three reason bits, and the OR into reason
bit 241 (1 becomes 3 by setting bit 1 of the reason). Spare flops sit on
the ungated clock tree in the base layout and on no scan chain, so the new
register is a non-scan flop, which scan patterns must treat as unknown.
The path from the export SRAMs' read data through the new gates into
``exp_data`` bit 241 is the deep one, and the long one runs from the new
register in the configuration logic to the export unit. Both are timed as
single-cycle paths, and the release record gives their slack before and
after the change with the spare cells used.
