=============================
Cenote-FMC release 1.6 record
=============================

1. Change
=========

Release 1.6 mends three faults of release 1.5 and lists the one check
that ``make signoff`` still fails. The slice's RTL and layout are
unchanged, and its GDS is byte for byte that of release 1.5. The top is a
new layout from the RTL of record, which now carries the end reason 3
change of release 1.5 and the reset change below.

2. Descriptor taken at the first edge of reset
==============================================

``desc_ready`` was reset by the ingress's own reset, ``rst_stage2``, so
it was cleared by edge R + 2 itself and was still high when the sender
sampled it there. A descriptor taken at R + 2 entered the port registers
at the edge that reset them and was dropped, although its handshake had
completed. ``rtl/fmc_ingress.sv`` now clears ``desc_ready`` from
``rst_stage1``, one edge ahead of its logic, so it is sampled low from
R + 2 and descriptors are taken up to R + 1 (:doc:`../doc/interface`,
section 10). No other ready or credit accepts a transfer from logic that
is not reset with it: the slices' update and eviction credits are reset
on both sides, and the export port only offers words.

``make test-reset-ready`` (``tests/reset_ready/``) offers a packet at
every edge from four edges before a reset and requires ``desc_ready``
high at R and R + 1, low from R + 2, and high again at the fourth edge
after the last of the 32 initial credits. A second run adds resets while
``desc_ready`` is low, two edges after it rises, and one edge after D.
On a copy with the old reset both runs fail at R + 2:

::

   ERROR cycle 299: desc_ready sampled high at R + 2 of reset 1, inside the reset

The locked top testbench counts transfers up to R + 2 and passes on
both. ``make test-reset-copies`` compared the top with release 1.1's,
whose reset edges at the port no longer hold. It now compares it with a
copy of itself whose slices take ``rst_stage2``.

3. Scan enable
==============

Both modes of both levels held ``scan_en`` by case analysis, so no path
from it was timed, while it runs unregistered from the west pin to every
scan multiplexer and clock gate test enable of the top and the four
slices. The shift modes (``constraints/fmc_top_shift.sdc``,
``constraints/fmc_slice_shift.sdc``) now leave it free, so sign-off times
its setup and hold at 10 ns. The functional modes still hold it at 0.

Flat timing then failed all four instances by 4.3 to 4.8 ns against the
slice's ``scan_en`` maximum of 530 ps, which is a functional budget: in
shift the top's port has the 4.0 ns input delay of the limits, and the
top's enable tree adds 858 to 1,344 ps to the slice pins. The slice's
shift maximum for ``scan_en`` is now 5,600 ps (:doc:`../doc/budgets`,
section 5). Flat timing in shift then reads +4,308.2 ps setup at SS and
+7.15 ps hold at FF. The layout's setup exception on ``scan_en``
(``flow/top/flow.sdc``) stays, with the reason that shift-mode sign-off
times it.

=================================  =================  =================
Figure                             Release 1.5        Release 1.6
=================================  =================  =================
Slice timed ends (sign-off)        22,494             27,469
Slice exceptions (sign-off)        2                  1
Top timed ends (sign-off)          25,322             30,905
Top exceptions (sign-off)          2                  1
=================================  =================  =================

4. Full scan of the top
=======================

Release 1.5 made ``end_detect_en`` of a spare ``DFFHQNx1`` by metal,
which is on no chain. The RTL of record now holds ``eco/rtl.patch``, so
the new layout gives the register an ``SDFHx1`` on a chain. The model
carries the bit, and the end reason run and the commands run of the top
testbench with the end reason checks (``tests/end_reason/fmc_top_tb.patch``)
run as an extra bench of the top's sign-off. ``make scan-sim`` traced the
ten chains of the top (2,482, 2,481 and 2,764 flip-flops per chain kind)
and shifted 300 bits through each with no mismatch, once its tracer took
the kit's clock inverter (``CKINVDCx16``) that repair put on the scan net
from ``scan_in_near_q[2]`` as an inverter.

The metal-only path (``scripts/eco.mk``, ``scripts/eco_tests.mk``,
``scripts/eco_picture.mk``, ``flow/eco/``, ``eco/``,
``signoff/fmc_top_eco*.toml``, ``designs/fmc_top_eco.json``) stays in the
tree outside the build and CI. It runs at commit c50c592.

5. Pending
==========

``signoff/pending`` lists the project's check ``xtalk_report``: the
router's crosstalk-only timing of the slice, -129.0 ps setup at SS (720
ends) and -19.2 ps hold at FF (57 ends), as at release 1.5
(``runs/release_1_5.rst``, section 4). The new top passes it (+16.5 ps,
+1.3 ps).

6. Targets
==========

The following table compares release 1.5's base top and the new top, from
the sign-off runs of the working build with ``--record``, ``make
own-checks``, ``make hold-classes`` and ``make power-report`` on the same
build. The slice's figures are those of release 1.5.

==================================  ==================  ==================  =====================
Target                              Release 1.5         Release 1.6         Limit
==================================  ==================  ==================  =====================
Slice setup, hold (sign-off)        +23.07, +7.18 ps    +23.07, +7.18 ps    >= 0
Top setup, hold (sign-off)          +63.24, +7.63 ps    +58.44, +7.69 ps    >= 0
Flat setup, hold, four slices       +23.41, +7.15 ps    +23.41, +7.15 ps    +15, +5 ps
Slice ports outside a budget        0                   0                   0
SLVT share, top                     12.6%               12.4%               at most 32%
Port register skew (flat)           17.9 ps             25.5 ps             at most 44.45 ps
Hold buffers, top                   685                 690                 at most 1.4's
Power at TT, sign-off, top          94.29 mW            94.31 mW            95.0 mW (goal)
Power at TT, workload               83.76 mW            83.81 mW            at most 100 mW
Crosstalk-only, top (router)        +22.5, +1.9 ps      +16.5, +1.3 ps      >= 0 (own check)
==================================  ==================  ==================  =====================

7. Sign-off run
===============

``make signoff`` builds and signs off the slice and the top, and runs the
project checks, the tests, the hand-off and the hold classes on both
(``scripts/signoff.mk``). It ran from a clean clone of commit 3da0563 on
six threads, with the locked folder beside it and CI beside it, in 1 h 24
min, and exited 2:

::

   SIGNOFF PASS fmc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fmc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL xtalk-report: fmc_slice 720 crosstalk-only setup ends at SS below +0.0 ps, worst -129.0 ps;
     fmc_slice 57 crosstalk-only hold ends at FF below +0.0 ps, worst -19.2 ps

Both records were compared and passed. Every other own check, the tests,
``make test-own-checks``, ``make test-budget-views``, the hand-off with
its bad inputs and the hold classes passed. The slice and top GDS equal
the working build's byte for byte (sha256 9284caa3b959b72f... and
f23c36c01949e92e...). CI (``.ci/run`` with an empty home folder) passed at
3da0563 in 854 s, 19 steps.

8. Open and unchecked
=====================

- The slice's crosstalk-only timing, as in section 5. Nothing was tried
  on it in this release.
- Spares are 1.47% of the slice's placed cells and 1.43% of the top's,
  against the plan's aim of about 1%.
- ``test-reset-ready`` runs one seed and one traffic shape, and does not
  check the export port around a reset.
- The shift mode times ``scan_en`` with the limits' 4.0 ns input delay at
  the top's port. The chip's own scan enable path is not known here.
