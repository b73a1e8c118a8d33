======================================
Release 1.3 change: parked flushes
======================================

1. Problem
==========

A flush that reaches the head of the dispatch queue while an earlier
flush is outstanding is held there until the reply of the earlier flush
has entered the export queue (specification, section 8). Every descriptor
behind it waits with it, and ``desc_ready`` stays low for up to 8,227
cycles on a full cache (section 8.1). The hold exists so that the flush
markers of two passes never mix at the top, which counts one marker per
slice, and because a slice starts a pass only when its previous pass has
ended, so a second flush at the head of a slice input queue would stop
that slice's updates as well.

2. Change
=========

The change is confined to ``fmc_dispatch``. The slice, the export unit
and the reply queue are unchanged.

A flush that reaches the head of the dispatch queue while another flush is
outstanding, or while earlier flushes are still waiting, is parked. Parking
takes the flush off the queue, pushes its reply into the reply queue in
that cycle (so it needs ``reply_ready`` like any command) and counts it in
a new register ``flush_waiting``. The entries behind it then go on.

A parked flush is dispatched to all four slices once no flush is
outstanding and every slice has a credit. It takes the broadcast register
ahead of the packet at the head of the queue, because it was accepted
before that packet. It pushes no reply, since its reply is already queued.

A flush that reaches the head while no flush is outstanding and none is
waiting is dispatched as in release 1.2.

The following table gives the dispatch decisions. ``outstanding`` is the
existing register ``flush_outstanding``, set when a flush is dispatched and
cleared by ``flush_done`` when its reply enters the export queue.

==================  ===========================================  ====================
Decision            Condition                                    Effect
==================  ===========================================  ====================
Parked flush goes   waiting > 0, not outstanding, every credit   Broadcast flush,
(``waiting_go``)                                                 waiting - 1,
                                                                 outstanding set
Flush dispatched    head flush, waiting = 0, not outstanding,    Pop, broadcast flush,
(``flush_go``)      every credit, ``reply_ready``                reply pushed,
                                                                 outstanding set
Flush parked        head flush, outstanding or waiting > 0,      Pop, reply pushed,
(``flush_park``)    ``reply_ready``                              waiting + 1
Packet dispatched   head packet, credit of its slice,            Pop, broadcast packet
(``packet_go``)     no ``waiting_go``
Command dispatched  head command, ``reply_ready``                Pop, reply pushed
(``command_go``)
==================  ===========================================  ====================

``flush_waiting`` has 3 bits and resets to 0 with ``flush_outstanding``
and the reply queue. A parked flush can go and another flush can park in
the same cycle, so its next value is ``flush_waiting + flush_park -
waiting_go``. Every waiting flush and the outstanding one hold an entry of
the 4-entry reply queue, so together they are at most four, and an
assertion holds the sum to that.

The next value of each credit counter is chosen by the late take signal
from values prepared from the registers, to keep the added terms of
``packet_go`` off the longest paths.

3. Why it is correct
====================

Markers never mix. A flush is broadcast only while none is outstanding,
and the outstanding flag clears only when the reply of the outstanding
flush leaves the reply queue, which is after all four of its markers were
taken and ``marker_seen`` cleared. No slice therefore holds two flushes,
and no slice meets a flush at the head of its input queue while a pass
runs.

Each reply follows its own pass. Replies enter the reply queue in the
order of their commands, parked flushes included, and the reply queue
pops in order. A flush reply leaves only with four markers seen since the
previous flush reply left, and the next flush is broadcast only after
that, so these markers are those of its own pass. Command replies behind a
parked flush's reply wait for it, so replies keep command order.

Each pass starts after its flush was accepted. A parked flush is broadcast
behind every packet accepted before it, since those left dispatch before
it was parked. Packets accepted after it may reach the slices before it.
The pass exports what specification section 8 states for a single flush:
the records valid at its first visit to each set. A record created by a
later packet before that visit is exported by the flush, exactly as for a
packet behind a single flush whose set the pass has not reached.

No packet waits for a parked flush, except for the one cycle in which a
parked flush takes the broadcast register. Commands are different. A
command or flush at the head needs a reply queue entry, and the
outstanding flush, the waiting flushes and the queued command replies
share the four entries. Once they fill it, the command waits at the head
and the port stops for the rest of the outstanding pass, as it does behind
a single flush with three commands queued. The reply of the k-th waiting
flush, and every reply behind it, leaves after k + 1 passes, each of which
runs at the loaded rate of section 7 (at most 287,000 cycles at
``WAYS`` = 4).

4. Outcomes at the interface
============================

==================================================  =======================================
Case                                                Outcome
==================================================  =======================================
Packet accepted after a waiting flush, its record   Exported by that flush if the record
in a set the flush has not yet visited              exists at the flush's first visit
Packet accepted after a waiting flush, its record   Survives that flush
created after the first visit
Packet accepted after a waiting flush, its record   Exported by the earlier pass if that
in a set that the outstanding pass has not visited  pass finds it at its first visit there,
                                                    ahead of the earlier reply
Record held when a flush was accepted, evicted or   Leaves once, with that reason, and is
expired before that flush's pass reaches it         not exported by the flush
Configuration write accepted after a waiting flush  Applies in hash A, before the flush's
                                                    pass starts. Timeouts and expire_en
                                                    are then in force for that pass;
                                                    learn_en and hash_seed act on the
                                                    packets behind the write
Statistics or configuration read accepted after a   Value taken in hash A, so it counts
waiting flush                                       none of that flush's records. Its reply
                                                    follows that flush's reply
Two or more waiting flushes                         Passes run one after the other in
                                                    command order, replies in command order
==================================================  =======================================

5. Cost
=======

Three flip-flops (``flush_waiting``) and their next-state logic, the
parked-flush select on the broadcast flush bit and credit take, and one
more term in the reply push. No SRAM, port or slice pin changes.
