==============================
Cenote-FMC protocol models
==============================

1. Models
=========

Two explicit-state models in Murphi check the protocols of Cenote-FMC at
the smallest sizes at which requests collide. ``model/fmc_messages.m``
holds the messages between ``fmc_top`` and its slices.
``model/fmc_slice_pipeline.m`` holds one slice pipeline, cycle by cycle,
with its tables. Both are checked with rumur, whose generated C is
compiled with ``-std=c11 -O2 -mcx16``. ``make model`` builds and runs both
under ``build/model/`` and then runs each seeded fault (section 5), which
must be reported as an error. The models are run outside CI.

Idle fields are undefined in both models, so that a state that differs
only in a dead field is stored once. Flow keys in the pipeline model and
slices in the message model are symmetric types, so states that differ
only by a renaming of the keys or slices are stored once.

2. Message model
================

2.1 Contents
------------

The model holds the parked flushes of the release 1.3 change
(``eco/plan.rst``). The top accepts descriptors one at a time into its
dispatch register. A packet goes to one slice against an input credit. A
flush goes to every slice in the same cycle and so needs a credit from
each. Every command takes a place in the reply queue at dispatch, and the
flush reply waits at its head until the markers of all slices have been
taken. At most one flush is outstanding. The outstanding flag is set when
a flush is broadcast and cleared when its reply enters the export queue,
which also clears the markers.

A flush that reaches dispatch while a flush is outstanding, or while
others wait, is parked. Its reply enters the reply queue at once and a
3-bit counter of waiting flushes is incremented. Parked flushes are
broadcast in order, each once no flush is outstanding and every slice has
a credit, and push no reply then. A broadcast of a parked flush takes the
broadcast register ahead of a packet at the head, and may share its cycle
with a command or with another flush being parked. One firing of the
dispatch rule is one such cycle, and all its decisions are taken on the
state before it, as in ``fmc_dispatch``.

Each slice takes entries from its input queue in order and returns a
credit for each. A packet may export one record (an eviction or a counter
overflow). A flush at the head starts a pass, which may export a record
tagged with its flush and ends with the marker. The scanner may also
export a record at any time, but not at the size of section 2.2. Every
word waits in the slice eviction
buffer until the slice holds a receive credit. The top moves words from
its receive buffers into the export queue in any order between slices and
returns a credit for each. It takes a marker from the head of its buffer
and never exports it.

Each wire is an ordered queue with any delay, so every relative timing of
the two levels is explored. A message that its receiver does not expect
is an error: an entry into a full input queue, a word into a full receive
buffer, a credit beyond its depth, a flush at the head of a queue while a
pass runs, or a marker that no open flush awaits.

Ghost fields, which the design does not hold, number each flush by its
command and carry that number on its input queue entry, its marker and
the records of its pass. A packet entry carries the number of commands
accepted before it. A queue of the parked flush numbers stands beside the
counter, so that the counter is checked against it.

2.2 Size
--------

The following table gives the sizes of the model against the design.

=========================  =====  ======
Item                       Model  Design
=========================  =====  ======
Slices                     2      4
Input queue entries        1      8
Eviction buffer entries    2      4
Receive buffer words       2      2
Export queue entries       2      256
Reply queue entries        3      4
Commands                   3      any
Packets                    1      any
Scanner expiries           0      any
Flushed records per slice  1      any
Waiting flushes, largest   2      4
=========================  =====  ======

Three commands are the fewest that hold one flush running and two
waiting, or two flushes with a command between them. The reply queue is
given 3 entries for the same case. The receive buffer is kept at 2 words.
At 1 word a marker can enter the buffer only after the record ahead of it
has left, so a top that counted markers as they arrived would pass
(section 5).

The scanner expiry of the release 1.2 model is left out. A trial run with
three commands and one expiry, at 4 threads on the development machine,
reached 22.2 million states in 180 seconds against 3.7 million without
it, which leaves no room for the seeded faults and the pipeline model
within the five minutes allowed for ``make model``. The packet that
exports a record still gives a record of no flush at any time relative to
a pass, but only in the slice that received the packet.

2.3 Checks
----------

The following table lists the checks of the message model.

===============================  ==============================================
Check                            Form
===============================  ==============================================
Input credits conserved          Credits at the top, entries on the wire and
                                 in the queue, and credits on the way back add
                                 up to the queue depth, for every slice
Receive credits conserved        The same for the receive buffer
No record lost or duplicated     Records made equal records delivered plus
                                 records in any queue or wire
Replies in command order         Each reply at the export port carries the
                                 next command number
Flush reply after its records    At the flush reply, the flush is not waiting
                                 or on its way to a slice, no record of it is
                                 left in a slice, a wire, a receive buffer or
                                 the export queue, and no pass of it runs
Markers of one pass              A marker is taken only while a flush is
                                 outstanding, at most once per slice until
                                 the flush reply leaves, and only from the
                                 pass of the outstanding flush
Reply released by its own pass   A flush reply leaves the reply queue only
                                 for the outstanding flush, whose markers
                                 were taken
Pass after its packets           When a flush entry starts a pass, no packet
                                 for that slice accepted before the flush is
                                 still at dispatch, on the wire or in the
                                 input queue
Waiting counter                  No increment at 7 or decrement at 0, the
                                 count equals the parked flushes, and it
                                 never exceeds the reply queue entries
Packet not held by a flush       A packet at dispatch that has its credit
                                 goes, except in the cycle in which a parked
                                 flush is broadcast
Unexpected message               Assertion at each receiver, and a reply
                                 pushed into a full reply queue
No deadlock                      Every state but the end state has a rule
                                 that leads out of it, and the end state has
                                 no flush waiting and every reply and every
                                 record delivered
===============================  ==============================================

A pass starts only after its flush was accepted, since its entry is
broadcast after that. The two checks of the pass and of the released
reply tie each reply to that pass, so a reply released by the markers of
an earlier pass is an error.

Every path of the model ends, so a state with no enabled rule is the only
form of deadlock. The model also reports cover points, each of which must
be hit (section 4): a flush parked while another is outstanding, a flush
parked behind a waiting one, two flushes waiting with and without one
outstanding, a packet dispatched while a flush waits, a parked flush
broadcast in the cycle in which another is parked, a packet held for that
one cycle, a command reply behind the reply of a waiting flush, and the
covers of release 1.2.

3. Slice pipeline model
=======================

3.1 Contents
------------

One rule is one clock cycle. Operations issue on even edges into the read
stage, the read data is registered on the next odd edge, the update stage
loads the write-back register on the following even edge, and the write
lands on the odd edge after that, three cycles after the read. The update
stage overlays the write-back register on the set that it read, for every
kind of operation. The pseudo-LRU bit and the flush mask are read and
written in the update stage only.

An update issues when the eviction buffer has a free entry for itself and
one for the operation in flight. A scanner visit or the flush marker needs
one entry more. Only one scanner operation is in flight, so the next visit
issues in the slot after its predecessor has left the update stage. The
reserved scanner slot comes due after one read slot passed while the
scanner waited, whether an update took that slot or waited for eviction
entries, and then no update issues until the visit has issued. An earlier
version counted only the slots that updates took, as the RTL then did, and
the slice bench run ``starve`` showed the visit coming due far too seldom
when eviction credits trickle back.

A flush leaves the input queue in a read slot of its own and starts the
pass. The first visit notes the valid ways of the set as the mask, each
visit exports the lowest masked way with reason 4, and the pass revisits
until the mask is empty. A mask bit is cleared when its record is expired
or replaced. The marker then takes a scanner slot and the entries of a
visit, passes the write-back register and enters the eviction buffer
behind the last flushed record. Idle and active expiry are a free choice
at each visit, made only while ``cfg_expire_en`` is 1, so that every age
is covered.

Every cycle may bring a packet (any of three keys, with ``learn_en`` 0 or
1) or a flush into the input queue. A packet carries a sequence bit for
its key. The eviction buffer sends a word whenever it holds a receive
credit, and the top returns credits at any time. A run starts once with
``cfg_expire_en`` at 0 and once at 1.

3.2 Size
--------

The following table gives the sizes of the model against the design.

=========================  ======  ========
Item                       Model   Design
=========================  ======  ========
Sets                       1       256
Ways                       2       3 to 6
Keys                       3       2^112
Packet counter range       1 to 2  32 bits
Input queue entries        2       8
Eviction buffer entries    3       4
Receive credits            2       2
Reserved scanner slot      1 in 2  1 in 128
Pseudo-LRU bits            1       3 or 7
=========================  ======  ========

Three eviction entries is the smallest buffer in which a visit can issue
in the slot right behind another operation, which is the case that the
forwarding overlay must cover for visits. With two entries a visit
issues only into an empty buffer with nothing in flight (section 5).

3.3 Checks
----------

The following table lists the checks of the pipeline model.

===============================  ==============================================
Check                            Form
===============================  ==============================================
Ownership                        No key is valid in two ways, in the SRAM and
                                 in the overlaid set of every update
Data                             Packets applied equal the packets of every
                                 exported record plus those of the records
                                 held, where held counts a write that has
                                 not landed yet
No record exported twice         An export that takes more packets than are
                                 held is an error (every record holds at
                                 least one)
Order                            A packet finds the record that the previous
                                 packet of its key left, by its sequence bit,
                                 or misses if that record has left
Flush semantics                  When the marker enters the eviction buffer,
                                 no record that existed as the flush left the
                                 queue is still held or behind the marker, and
                                 a reason 4 export only takes a record that
                                 was valid at the first visit
Scanner progress                 The scanner never loses more than one slot
                                 in two to waiting updates
No deadlock                      From any state, with no more input and every
                                 credit returned, the queue, the pipeline, the
                                 pass and the eviction buffer drain within
                                 40 cycles
===============================  ==============================================

The drain check may start in any reachable state, so it holds for every
state and stands in for a liveness property, which rumur checks far more
slowly. The model also reports cover points for a visit right behind an
update, an update right behind a write of its own key, and a reserved
visit taken while an update waits. A cover point that is never hit is
reported as an error.

4. Runs
=======

The following table gives the runs of ``make model`` at 4 threads on the
development machine (15-core AMD EPYC). Both passed, with every cover
point hit.

=====================  ==========  ===========  ========
Model                  States      Rules fired  Time, s
=====================  ==========  ===========  ========
fmc_messages           3,737,688   21,228,169   28
fmc_slice_pipeline     10,267,132  45,677,134   68
=====================  ==========  ===========  ========

The whole target, with the seeded faults, took 4 minutes 12 seconds while
a sign-off run shared the machine. The release 1.2 message model, with
two commands, a 2-entry reply queue and one scanner expiry, had 6,447,723
states and took 41 seconds. An earlier pipeline run in which the scanner
could issue a visit in every slot, before the specification allowed only
one visit in flight, also passed, with 10,806,972 states in 75 seconds.

5. Seeded faults
================

Each seeded fault is one constant of a model. ``make model`` sets it and
passes only when the checker stops with an error. The following table
lists the faults and the check that caught each in the last run. With
several threads the first error found can differ between runs (messages
FAULT=6 stopped on the missing reply at the end state in a trial run).

===================  ===========================================  ==================================
Variant              Fault                                        Caught by
===================  ===========================================  ==================================
messages FAULT=1     Command replies written at dispatch, and     Replies in command order
                     only flushes ordered by parking
messages FAULT=2     Flush at the head broadcast while another    Unexpected message (flush while a
                     is outstanding, not parked                   pass runs)
messages FAULT=3     Markers counted as they enter the receive    Flush reply after its records
                     buffer
messages FAULT=4     No input credit returned for a flush         Input credits conserved
messages FAULT=5     Parked flush broadcast while another is      Unexpected message (flush while a
                     outstanding                                  pass runs)
messages FAULT=6     Parked flush pushes no reply                 Replies in command order
messages FAULT=7     Parked flush pushes a second reply when it   No deadlock
                     is broadcast
messages FAULT=8     Counter not decremented when a parked flush  Waiting counter
                     goes in the cycle another is parked
messages FAULT=9     Packet held at dispatch while any flush      Packet not held by a flush
                     waits
messages FAULT=10    Flush parked only while one is outstanding,  Reply released by its own pass
                     so a new flush overtakes waiting ones
pipeline FAULT=1     Visits skip the forwarding overlay           Data
pipeline FAULT=2     No forwarding overlay                        Order (Data in an earlier run)
pipeline FAULT=3     Mask bit kept when its record is replaced    Flush semantics
pipeline FAULT=4     Marker entered when the pass ends, outside   Flush semantics
                     the pipeline
pipeline FAULT=5     No reserved scanner slot                     Scanner progress
EVICT_DEPTH=1        One-entry eviction buffer                    No deadlock
EVICT_DEPTH=2        Two-entry eviction buffer                    Cover point (visit right behind
                                                                  an update)
===================  ===========================================  ==================================

No variant stops first on the checks of a marker of another pass, of a
pass ahead of an earlier packet, of the counter limits, of the waiting
flushes against the reply queue, or of a push into a full reply queue.
Each of these was seen to fail once on a copy of the message model
outside the tree: FAULT=5 without the pass assertion, packets tagged as
accepted before every flush, a counter limit of 1, FAULT=8 without the
counter invariant, a counter stepped by 2, and FAULT=7 with a 2-entry
reply queue.

6. Counterexamples and the tests that must cover them
=====================================================

Neither model found an error in the design as the specification states
it, nor in the parked flushes of the release 1.3 change. Every trace below
comes from a seeded fault or a smaller size, and is given as a sequence
that a testbench can replay at the ports. Flows A, B and C are new flows
in one slice and one set unless stated.

6.1 Reply behind a flush
------------------------

Messages FAULT=1 orders only the flushes among themselves, which is all
that the flush ordering rule asks for on its own. A flush is followed at
once by a configuration read. The read reply is written to the export queue while the flush pass still
runs, and leaves ahead of the flush reply. The top bench must send a
flush to a full cache followed by a configuration read, a statistics read
and an unknown command, and check that the four replies leave in command
order.

6.2 Second flush
----------------

Messages FAULT=2 sends two flush commands back to back. The second flush
entry reaches the head of a slice input queue while that slice still runs
the first pass, so the markers of the two flushes mix. The top bench must
send two flushes back to back, with records in every slice, and check two
replies in order, each after every record of its flush.

6.3 Flush reply ahead of a record
---------------------------------

Messages FAULT=3 runs a flush in which one slice exports a flushed record
and its marker back to back. Both words sit in the receive buffer, the
marker is counted on arrival, and the flush reply enters the export queue
ahead of the record. The top bench must hold ``exp_ready`` low during a
flush until the receive buffers are full, then release it and check that
the reply follows every reason 4 record.

6.4 Visit behind an update
--------------------------

Pipeline FAULT=1 takes packets A, A and a flush on consecutive cycles
with ``expire_en`` at 0. The first visit of the pass issues in the slot
right behind the second update of A and, without the overlay, exports A
with one packet, and its write-back then drops the second packet. The
slice bench must replay this sequence and expect one reason 4 record of A
with a packet count of 2 before the marker. The same case with idle
expiry in place of the flush needs an idle timeout that A has reached.

6.5 Update behind an allocation
-------------------------------

Pipeline FAULT=2 stopped in one run on packets B and A of two new flows
on consecutive cycles. A reads the set before the write of B lands, takes
the same free way, and B is lost. In another run it stopped on two packets
of A on consecutive cycles, the second with ``learn_en`` at 0, which
misses the record that the first is still writing and is dropped. The slice bench must send two and three new flows of
one set back to back and expect a record for each, and two packets of one
new flow back to back and expect one record with a packet count of 2.

6.6 Record replaced during a pass
---------------------------------

Pipeline FAULT=3 takes packets B, A, A and a flush, then A again once the
first visit has flushed B. The packet counter of the model holds 2, so the
last A overflows. A leaves with reason 2, and a new A takes the same way.
With its mask bit kept, the next visit flushes the new A, which must
survive. In the design the overflow needs a record near 2^32 packets or
2^40 octets, so the slice bench must preload such a record. The same mask
rule is reached when a packet evicts a masked way during the pass (B, A,
flush, then C and D of the same set after the first visit), which the
slice bench must also run. The model reported only the overflow trace.

6.7 Marker ahead of a record
----------------------------

Pipeline FAULT=4 takes packets A and B and a flush. The second visit
flushes B and ends the pass, and a marker written at that point enters the
eviction buffer ahead of B. The top bench must flush a set that holds two
records in one slice and check that the flush reply follows both.

6.8 Scanner starved
-------------------

Pipeline FAULT=5 runs back-to-back updates with ``expire_en`` at 1, and
the scanner gets no slot. The top bench must run one flow at line rate
while a flush and an idle expiry are pending and check that both
complete.

6.9 Eviction buffer size
------------------------

With one eviction entry, a flush followed by one packet never completes.
The first visit needs two free entries and the buffer holds one, so the
pass never starts. With two entries no visit ever issues right behind an
update, so the hazard of section 6.4 cannot occur, and every visit waits
for an empty buffer and an empty pipeline. The design uses 4 entries.

6.10 Parked flushes
-------------------

The seeded faults of the parked flushes stopped on the following
sequences, each of which the top bench must run with records in every
slice and with passes slowed by ``exp_ready`` low, checking every reply,
its order and that it follows every record of its flush.

* Messages FAULT=5 takes two flushes back to back. The parked second
  flush is broadcast while the first passes run, and reaches the head of
  a slice input queue during the pass.
* Messages FAULT=6 takes two flushes and a command. The second flush is
  parked without a reply, so the command reply leaves right behind the
  first flush reply and the second flush reply is missing.
* Messages FAULT=7 takes a flush, a command, a packet and a flush. The
  parked second flush pushes a second reply when it is broadcast, and
  that reply waits at the head of the reply queue for markers that never
  come.
* Messages FAULT=8 takes three flushes back to back. The second goes in
  the cycle in which the third is parked, and the counter then holds 2
  for one parked flush. A later broadcast would start a pass that no
  reply awaits.
* Messages FAULT=9 takes two flushes and a packet. The second flush is
  parked while the first runs, and the packet behind it is held although
  its slice has a credit and the other slice has none yet. The bench must
  check that ``upd_valid`` of the packet's slice rises while the second
  flush waits.
* Messages FAULT=10 takes a flush, a packet and two flushes. The third
  flush reaches the head after the first reply has left and is broadcast ahead
  of the waiting second, whose reply is then released by the markers of
  the third flush's pass.

7. Decisions
============

The following decisions were taken in the models where the ordering rules
left a choice. The specification states the same choice for each, except
where noted.

* A flush is dispatched to every slice in one cycle, against a credit of
  each. The specification does not state this.
* A parked flush is broadcast ahead of the packet at the head, in a cycle
  that may also take a command or park another flush. The counter then
  stays at its value. The specification does not yet state parked
  flushes.
* Markers are cleared only when a flush reply leaves the reply queue, as
  in ``fmc_export``. The release 1.2 model also cleared them at the
  broadcast.
* Every reply takes its place in the reply queue at dispatch, and the
  flush reply waits at its head for all markers, so replies keep command
  order behind a flush.
* The flush marker takes a scanner slot and the eviction entries of a
  visit and passes the pipeline behind the last flushed record.
* A flush leaves the input queue in a read slot of its own, after every
  earlier packet has passed the update stage. The records that exist when
  the flush reaches the head are those of that state.
* A flush visit exports a masked way in preference to one whose timeout
  has been reached, with reason 4. The specification does not state this.
* An operation holds its eviction entry from issue until its write lands.
  The specification enters the eviction word in the update stage, one
  cycle earlier, and the reservation is the same.
* The eviction buffer has at least 3 entries (section 6.9).

Note that in release 1.2 a second flush held at dispatch also stops every
descriptor behind it. Under traffic that keeps a slice saturated, a pass
can take up to 262,144 cycles at ``WAYS`` = 4, so ``desc_ready`` can stay
low that long. This follows from the specification and was not run in a
model. With parked flushes a descriptor behind a waiting flush waits only
for a reply queue entry, or for one cycle when a parked flush is
broadcast.

8. What the models leave out
============================

The message model leaves out the content of records and updates, the
latency of each stage, the round-robin order of the arbiter, the rate of
the export queue, reset, and the pipeline inside a slice. It has two
slices, one packet, three commands, no scanner expiry, at most one
flushed record per slice and flush, and the smaller queues of section
2.2. A fault that needs a third slice, more than three outstanding
replies, three or four waiting flushes, a second packet, a record of no
flush in a slice that received no packet, or more than one record of a
flush in one slice is not seen. The bound of four waiting flushes in the
design follows from its 4-entry reply queue and is not reached in the
model, which reaches two. ``flush_done`` is registered one cycle after
the reply leaves, and ``reply_ready`` counts the reply push in flight.
The model takes both as part of the step that causes them. The model
checks that no state is stuck, not that a parked flush is broadcast in
bounded time while packets keep a slice's credits in use.

The pipeline model leaves out every set but one, so the set compare of
the overlay and the mask, a pass that moves between sets, and a pass that
starts in the middle of the scanner walk are not checked. It has two ways
and a 1-bit pseudo-LRU, so the 3-bit and 7-bit trees are not checked. Ages
are not modelled, and expiry is a free choice, so the age arithmetic, the
wrap of ``now`` and the precedence of idle over active expiry are not
checked. Octets, flags and ticks are not held, and the packet counter is
reduced to 2. The top is a receive credit counter. The reset sweep, the
initial credits, statistics pulses and the issue and access stages of the
specification, which the model folds into one issue edge, are not
modelled. The reserved slot comes due every second slot rather than every
128th.
