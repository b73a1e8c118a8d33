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

4. Misses and gaps
==================

The single pass misses the bound of the specification, section 7, by
2,073 cycles (0.8%). The bound counts read slots only, but a reserved
visit also needs two free eviction entries, and while new flows keep the
export port busy it waited 1,118 read slots in all for them. The run stays
in the target as a failing run, so ``make test-flush-hold`` ends in an
error.

Seeds 2 and 3 were run by hand with an earlier state of the same testbench
that differed only in its report lines: back to back the hold was 8,227
and 8,225 cycles, and the single pass took 264,475 and 263,957 cycles. Not
run: an export port that is not always ready (the hold then grows with
every stall of the port), ``WAYS`` other than 4, the netlist, and
Verilator. The flushed records are counted by slice and reason but not
compared with the reference model.
