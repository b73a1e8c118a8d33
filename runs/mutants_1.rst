==========================
Survivors of the mutants
==========================

1. Cause and fix
================

The last whole sign-off of each level left survivors in the mutants check:
mutants 23, 28, 95 and 98 of the top draw and mutants 9 and 25 of the slice
draw. Each was read against the RTL and the log of its last run, and judged
as follows.

=======  =========================================  ================================  =========================================
Mutant   Place                                      Judgment                          Answer
=======  =========================================  ================================  =========================================
Top 23   ``fmc_export.sv:246``, reset of            Changes the export order          New check in ``+test=new_flows``, caught
         ``last_grant`` held on
Top 28   ``fmc_slice_way.sv:99``, active age        Changes an output only after      None, still a survivor
         compare of ``u_slice0`` ways 2 and 3       16.6 million ticks
Top 95   ``fmc_slice_issue.sv:143``,                Equivalent                        Proof ``issue: reserve``
         ``reserve_q[1]`` inverted
Top 98   ``fmc_slice_issue.sv:193``,                Equivalent where the flag         Proof ``issue: flush``, with reading
         ``iss_flush_q`` inverted                   is sampled
Slice 9  ``fmc_clock_gate.sv:11``, test enable of   Equivalent where the bundle       Proof ``pair: gate``, with reading
         the pair 0 clock gate inverted             is used
Slice    ``fmc_slice_update.sv:263``,               Equivalent by reasoning           Not proved
25       ``rd_flush_q`` loaded with 1 on each read
=======  =========================================  ================================  =========================================

Top mutant 23
-------------

With the reset condition held on for ``last_grant`` alone, the register
stays at the reply source, so the arbiter always starts its search at
slice 0 and becomes a fixed priority of slice 0, 1, 2, 3 and then the
reply queue. The bench compared records only within each slice, so the
order across sources was never checked. While new flows saturate export,
every receive buffer holds a record and a reply leaves only when all four
are empty at one write slot.

The new flows run now sends eight batches of four configuration reads
after its rate window, with new flows still at the full rate. The reply of
a command that directly follows another command must come after at most
one record of each slice (four records) behind the reply before it, since
the round-robin arbiter takes the waiting reply within one turn. The run
also fails if fewer than 24 replies were checked. The run passes on the
RTL with seeds 1 to 10, and the checked gaps were 2 to 4 records where they
were printed (seeds 1 and 6). On the mutant it failed with every one of
those seeds, with 7 to 14 errors and gaps of 5 to 91 records. The mutant
run of the sign-off ended::

  ERROR cycle 14159: 47 records between the replies of two commands sent back to back: tag 0120 type 2 address 01 error 0 data 00000000007fffff
  24 replies checked against the arbiter turn under saturated export
  FIGURE new_flow_desc_per_kcycle 468
  BENCH FAIL new_flows: 11 errors

Top mutant 28
-------------

The mutated bit sits in the magnitude compare of the first tick against
``now_snap`` (the upper bound of the active window). The compare then
reads false, where it should read true, when the two agree in bits 23 to
17, the first tick has bit 16 set and ``now_snap`` has it clear. The first
tick then lies above ``now_snap`` by less than 2^17, so the record's active
age lies between 2^24 - 2^17 (16,646,144) and 2^24 ticks. The mutant keeps
such a record young where the RTL expires it. At the top ``now`` is read
only and advances at most once per cycle. A stamp in a way comes from a
packet accepted several cycles before the visit that reads it, so by
reading it is not above ``now_snap`` unless ``now`` has moved on by almost
2^24 ticks since. A record reaches that age only when its
active timeout is off, or expiry disabled, for at least 16.6 million cycles
before the timeout is set. At the bench's simulation speed of about 50 us
of simulated time per second that is about 5 minutes, far above the
40 s allowed for all runs together. No test was written and the mutant
stays a survivor.

Top mutant 95
-------------

The mutant inverts bit 1 at the register output of ``reserve_q`` for every
reader, including the hold path, so the register flips that bit in each
cycle in which it holds. Read slots come every other cycle, and in each
slot cycle the mutated count equals the original one. The two differ only
in the cycles between slots, where ``reserve_due`` is not used. The proof
``issue: reserve`` shows every output of ``fmc_slice_issue`` equal in every
cycle.

Top mutant 98
-------------

Here the issue flag ``iss_flush_q`` is inverted for every reader,
including its hold path. It flips in each cycle without an issue, so it is
wrong in the cycle after an issue and right again two cycles after it,
when ``read_valid`` is high. The proof ``issue: flush`` shows every other
output equal in every cycle and ``iss_flush`` equal in every cycle with
``read_valid`` high. The task ``issue: flush_strict``, which compares the
flag in every cycle, fails at once. That ``iss_flush`` is used only in read
cycles rests on reading ``fmc_slice_update.sv``: it loads ``rd_flush_q``
only while ``read_valid`` is high, and its ``visit_mask`` reaches only the
carried bundle of the pairs, whose clock is gated by ``read_valid``. No
proof at the slice or top scope was run.

Slice mutant 9
--------------

With the test enable inverted at the cell pin, the clock gate of pair 0 is
always open in function mode, and the carried key, record and overflow are
loaded in every cycle, not only in read cycles. The proof ``pair: gate``
holds ``scan_en`` low and shows the way flags equal in every cycle and the
carried bundle equal in every cycle after a read. The task
``pair: gate_strict``, which compares the bundle in every cycle, fails at
the first step. That the update stage uses the bundle only in the cycle
after a read (``rd_valid_q`` high) rests on reading ``fmc_slice_update.sv``
and ``fmc_slice_evict.sv``. The bundle reaches the eviction word, which is
stored only on a push, the write-back registers, which are clocked only on
a write, and the overflow of a hit, which counts only for an update in
flight. No proof at the slice scope was run.

Slice mutant 25
---------------

The mutant sets ``rd_flush_q`` on every read. The register is read by
``masked_now`` and by the flush mask update, and both matter only for a
visit. The mask is all ways only on the first visit of a set in a flush
pass, and ``mask_q`` otherwise. So the mutant changes a plain expiry visit
only if ``mask_q`` is not zero outside a flush pass. Masked ways are
expired ahead of aged ones, and each flush visit removes the way that it
expires from the mask. At most four ways are masked at the first visit,
and the scanner leaves a set after a visit that expires nothing or after
its fourth visit, so the mask is empty when it moves on and stays empty
until the next pass. ``mask_set_q`` does change under the mutant, but it
is used only while ``mask_q`` is not zero. This argument spans the
scanner, the issue stage and the update stage and was not proved. The
mutant stays a survivor, listed as unproved.

2. Runs
=======

The bench change is commit ``bde47b9`` and the proofs are commit
``aad58ff``. Both levels were run with
``signoff run signoff/fmc_top.toml --only design,bench,mutants,coverage -j 4``
and the same for ``signoff/fmc_slice.toml``, each with an output folder of
its own. The slice bench is unchanged. The top run was made with the bench
of ``bde47b9``, and the draw of both levels is the same as in the last
whole runs. The top run ended::

  PASS  mutants      2 of 2 items passed, 367 s
          note: survivor 28 (all): rtl/fmc_slice_way.sv:99: bit 17 of '~(a ^ b)' stuck at 0 in 'equal[2*i+1] & above[2*i]', in the logic of u_slice0.g_pair[1].u_pair.entry_active
          note: survivor 95 (control): rtl/fmc_slice_issue.sv:143: u_slice0.u_issue.reserve_q[1] inverted (Yosys's $dff, pin Q, bit 1 of 7)
          note: survivor 98 (control): rtl/fmc_slice_issue.sv:193: u_slice1.u_issue.iss_flush_q inverted
  SIGNOFF PARTIAL fmc_top (not signed off): 4 passed; not run: lock, gatesim, ...

and the slice run::

  PASS  mutants      2 of 2 items passed, 109 s
          note: survivor 9 (all): rtl/fmc_clock_gate.sv:11: g_pair[0].u_pair.u_gate.test_enable inverted at pin SE of g_pair[0].u_pair.u_gate.u_icg
          note: survivor 25 (all): rtl/fmc_slice_update.sv:263: u_issue.iss_flush_q stuck at 1 in 'if (read_valid) begin', in the logic of u_update.rd_flush_q
  SIGNOFF PARTIAL fmc_slice (not signed off): 4 passed; not run: lock, gatesim, ...

Mutant 23 is now caught by ``test=new_flows``. The proofs of the checks
are not seen by the sign-off, which still counts 95, 98 and 9 as
survivors.

The proofs were run at ``aad58ff`` with the open formal tools, one task
each, with the results in the following table.

========================  =================  ======
Task                      Result             Time
========================  =================  ======
``issue: reserve``        PASS               67 s
``issue: flush``          PASS               67 s
``issue: reserve_stuck``  FAIL, as expected  68 s
``issue: flush_strict``   FAIL, as expected  1 s
``pair: gate``            PASS               1 s
``pair: gate_strict``     FAIL, as expected  1 s
========================  =================  ======

3. Results
==========

The following table compares these runs with the last whole sign-offs
(top at ``d053a97``, slice at ``f137cb8``).

=====================================  ==============  ==============
Figure                                 Before          After
=====================================  ==============  ==============
Top mutants caught, all                28 of 30        29 of 30
Top mutants caught, control            18 of 20        18 of 20
Slice mutants caught, all              28 of 30        28 of 30
Slice mutants caught, control          20 of 20        20 of 20
Top coverage, lines and branches       99.7%, 99.6%    99.7%, 99.6%
Slice coverage, lines and branches     99.5%, 99.2%    99.5%, 99.2%
Top bench, 12 runs, wall time                          8.5 s
Slice bench, 11 runs, wall time                        2.6 s
``bench_new_flow_desc_per_kcycle``                     498
=====================================  ==============  ==============

4. Open
=======

Top mutant 28 is a survivor that no short bench reaches. Slice mutant 25
is judged equivalent without a proof. For top mutant 98 and slice mutant 9
the proofs cover one module, and the step from there to the slice rests on
reading the update stage. The own proofs are not part of ``make tests`` or
the landing check. Gate-level simulation and the other sign-off groups
were not run, because the RTL and the layout are unchanged.
