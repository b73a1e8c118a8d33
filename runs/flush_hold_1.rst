=================================
Second flush held at dispatch
=================================

1. Run
======

The run is ``make test-flush-hold`` on the RTL of commit ``71ef7b8``, the
last one to change ``rtl/``, with the testbench of commit ``3cd9d83``
(``tests/flush_hold/fmc_flush_hold_tb.sv``), seed 1, in the simulator. The
export port is always ready and ``tick`` stays low, so no record ages and
every export is an eviction, a flushed record or a reply. Each run first
fills every set of every slice with four flows (4,096 records), then offers
a new flow of slice 0 in every cycle. After 4,000 cycles of this traffic
the first flush is sent, and the second follows after 0, 60,000 or 240,000
cycles of the same traffic, which goes on behind it until its release. A
last run sends the first flush alone and times its pass.

2. Results
==========

The hold runs from the first cycle at which the second flush is at the
head of the dispatch queue to its dispatch. While it is held nothing leaves
dispatch, so the traffic that saturated slice 0 waits behind it, and the
first pass ends at the rate of a slice without updates. The hold therefore
falls as the pass advances before the second flush, and the longest hold is
that of two flushes back to back on a full cache. The following table gives
the runs.

==============  ==========  ===========  ================  ==============  ========
Cycles between  Sets left   Visits left  Hold at dispatch  ``desc_ready``  Release
the flushes     at the      of slice 0   (cycles)          longest low     after
                hold                                       (cycles)        reply
==============  ==========  ===========  ================  ==============  ========
0               256         1,024        8,227             8,227           1
60,000          198         792          3,197             3,197           1
240,000         24          94           411               411             1
==============  ==========  ===========  ================  ==============  ========

Release is counted in cycles from the first reply entering the export queue
(``flush_done``) to the dispatch of the second flush. Back to back, the
second flush reached the head of dispatch 22 cycles before the first pass
started in slice 0, so the whole pass was left, and the log line of that run
reads 0 sets left, the count of a pass not yet started. The log lines of the
three runs are::

  RESULT between 0: second flush held 8227 cycles at dispatch, desc_ready low 8236 cycles (longest run 8227), released 1 cycles after the first reply was queued
  RESULT between 60000: second flush held 3197 cycles at dispatch, desc_ready low 3208 cycles (longest run 3197), released 1 cycles after the first reply was queued
  RESULT between 240000: second flush held 411 cycles at dispatch, desc_ready low 424 cycles (longest run 411), released 1 cycles after the first reply was queued

At 60,000 and 240,000 cycles the rest of the pass took 3,197 cycles for
792 visits and 411 cycles for 94, about 4 cycles per visit as in an idle
slice. Back to back, the first flush exports the 4,096 records of the full
cache through a port that moves one word in 2 cycles, which takes at least
8,192 cycles, and the hold was 8,227. Because the held flush stops every
update, the hold can only be the rest of one pass at these rates, so with
the export port always ready it is longest for a full cache flushed back
to back, about 2 cycles for each record held (7.3 us at 889 ps at
``WAYS`` = 4), and never the length of a pass under saturated updates.
This limit is reasoned from the design and the three runs, not searched
for.

The single pass under the same traffic ran as follows::

  slice 0 pass under saturation: reserved visit due and not issued in 1118 read slots for want of eviction entries, 0 for other reasons
  ERROR cycle 272956: saturated pass took 264217 cycles, above 262144
  RESULT pass only: saturated pass of slice 0 took 264217 cycles for 1023 visits, 258.3 cycles per visit, reply exported 264273 cycles after the flush was taken

Its length sets only the latency of the first reply. It scales with
256 times ``WAYS`` visits at 128 read slots each, plus the wait of each
reserved visit for two free eviction entries.

3. Broken copies
================

Both copies of ``fmc_dispatch.sv`` were caught::

  hold_stuck.log: exit 0, TEST FAIL: 5 errors
  ERROR cycle 71814: second flush still held 16 cycles after the first reply entered the export queue
  no_hold.log: exit 0, TEST FAIL: 4 errors
  ERROR cycle 68603: second flush dispatched before the first reply entered the export queue

4. Restated pass bound
======================

The single pass exceeded the bound of the specification, section 7, as it
was then stated, by 2,073 cycles (0.8%). That derivation counted read slots
only, one in 128 for each of 1,024 visits (262,144 cycles). A reserved
visit also needs two free eviction entries, and while new flows keep the
export port busy it waited 1,118 read slots in all for them. The marker at
the end of the pass takes one more scanner issue, which the derivation
also left out.

Section 7 now bounds the wait of a due visit from the RTL. At most two
eviction entries must leave, each 3 cycles after the top pops a record of
the slice from its receive buffer, and the round-robin of the export queue
over four slices and the reply queue pops that buffer within 5 write slots
of 2 cycles. The wait is therefore at most 24 cycles, scanner issues are at
most 280 cycles apart, and a pass with its marker ends within
1,025 x 280 = 287,000 cycles at ``WAYS`` = 4.

The testbench of commit ``2625120`` holds slice 0 to these figures from the
start of its saturation to its first marker, and adds a pass run in which
new flows go to all four slices in turn with a configuration read in every
fourth descriptor before the flush (``+contend +warm=60000``). The target
was rerun on the same RTL, seed 1. The following table compares the pass
runs with the two bounds.

==================  ===============  ============  ==============  ==============
Run                 Pass (cycles)    Longest gap   Longest wait    Result
                                     (cycles)      (cycles)
==================  ===============  ============  ==============  ==============
Pass, slice 0 only  264,217          268           12              pass
Pass, all slices    255,756          270           14              pass
Bound, first        262,144          256           0
Bound, restated     287,000          280           24
==================  ===============  ============  ==============  ==============

The three hold runs saw gaps of at most 268 cycles and waits of at most
12, and their holds are unchanged. The export queue held at most one word
in every run. The new lines of the pass runs read::

  slice 0 to its first marker: scanner issues at most 268 cycles apart (bound 280, 0 above it), due visit waited at most 12 cycles (bound 24, 0 above it), export queue at most 1 words
  RESULT pass only: saturated pass of slice 0 took 264217 cycles for 1023 visits, 258.3 cycles per visit, bound 287000 (262144 for read slots alone), reply exported 264273 cycles after the flush was taken
  slice 0 to its first marker: scanner issues at most 270 cycles apart (bound 280, 0 above it), due visit waited at most 14 cycles (bound 24, 0 above it), export queue at most 1 words
  RESULT pass only under contention: saturated pass of slice 0 took 255756 cycles for 1024 visits, 249.8 cycles per visit, bound 287000 (262144 for read slots alone), reply exported 257400 cycles after the flush was taken

Two more broken copies of ``fmc_slice_issue.sv`` were run. A reserved slot
that counts only the read slots no update takes was caught::

  reserve_late.log: exit 0, TEST FAIL
  ERROR cycle 5361: slice 0 scanner issued 778 cycles after its last issue, above 280

A visit that needs three free eviction entries was not caught. Under the
contended traffic its waits reached 22 cycles and its gaps 278, both
within the bound::

  visit_three.log: exit 0, TEST PASS
  visit_three.log: expected a caught fault

5. Misses and gaps
==================

The copy ``visit_three`` survives. Its run was moved from
``make test-flush-hold`` to a target of its own,
``make test-flush-hold-visit-three``, which ends in an error, and it stays
in as a listed miss. The design waited
at most 14 cycles against the bound of 24, and no run is known to reach
the worst case of the bound, which needs two records of the slice queued at
the top behind a turn of every other source. Whether 24 cycles can be
reached is not known. The bound is reasoned from the RTL and checked only
by these runs, and no proof was run. It assumes an export queue that is
never full, and the runs had the export port always ready. In the
contended run the flushed records of slices 1 to 3 are not counted against
1,024, because those slices evict records of their own before their passes
reach them.

Seeds 2 and 3 were run by hand with an earlier state of the same testbench
that differed only in its report lines: back to back the hold was 8,227
and 8,225 cycles, and the single pass took 264,475 and 263,957 cycles. Not
run: an export port that is not always ready (the hold then grows with
every stall of the port), ``WAYS`` other than 4, the netlist, and
Verilator. The flushed records are counted by slice and reason but not
compared with the reference model.
