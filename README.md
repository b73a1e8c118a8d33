# Cenote-FMC

Cenote-FMC is the IPFIX flow metering cache of a 400GbE flow monitor ASIC,
implemented in ASAP7 at 1.125 GHz (889 ps). The top level `fmc_top` takes
192-bit packet descriptors, hashes each flow key with a seeded CRC-32 to one
of four slices and a set, and exports expired, evicted and flushed flow
records and command replies on a 256-bit port. The slice `fmc_slice` is a
4-way set-associative cache of 256 sets with a pipelined read-modify-write
update. It is hardened once and placed four times. The design holds 34
SRAMs, eight in each slice and two in the top's export queue.

![Routed top level, release 1.6 (make top-route-picture on the layout of commit 3da0563)](doc/fmc_top_route.png)

## Release 1.6

Release 1.6 is commit 3da0563 (`runs/release_1_6.rst`). It rebuilds
with `git checkout 3da0563` followed by `make signoff` in a clean
checkout with the locked folder beside it. The slice is that of release
1.5, byte for byte. The top is a new layout from the RTL of record, which
now holds the end reason 3 change that release 1.5 made by metal.

A clean `make signoff` of 3da0563 (1 h 24 min, six threads, with CI
beside it) gave SIGNOFF PASS for `fmc_slice` (29 passed) and `fmc_top`
(30 passed), each with its record compared, and every figure below equal
to the working build's records. Both GDS equal the working build's byte
for byte (sha256 9284caa3b959b72f... for the slice, f23c36c01949e92e...
for the top). Flat timing, every project check but one, the tests, the
hand-off and the hold classes passed. It exited 2, because the own check
of the router's crosstalk-only timing fails on the slice, which stands in
`signoff/pending` (Open, below). Documents, records and two comments
follow in later commits. CI passed at 3da0563 in 854 s (19 steps).

### Closed

- `desc_ready` is cleared from the first reset stage, one edge ahead of
  the ingress logic, so it is sampled low from R + 2, the first edge at
  which the logic behind the port is in reset. Descriptors are taken up
  to R + 1 (interface, section 10; specification, section 2). `make
  test-reset-ready` offers a packet at every edge into single and
  repeated resets, requires `desc_ready` low from R + 2, and fails at
  R + 2 on a copy with the old reset.
- `scan_en` is timed by sign-off in the shift mode of both levels, at
  10 ns, at every scan multiplexer and clock gate test enable; the
  functional mode holds it at 0. The slice's `scan_en` budget in shift is
  5,600 ps (`doc/budgets.rst`, section 5), since the top's port has the
  4.0 ns shift input delay of the limits and its enable tree adds up to
  1,344 ps. The layout's setup exception on `scan_en` stays, with that
  reason (`flow/top/flow.sdc`).
- Full scan: `u_csr.end_detect_en` is an `SDFHx1` on a chain of the new
  top, and `make scan-sim` shifts 300 bits through all ten chains of the
  top and both of the slice with no mismatch. The end reason run and the
  commands run of the top testbench with the end reason checks
  (`tests/end_reason/fmc_top_tb.patch`) are an extra bench of the top's
  sign-off, and `make test-end-reason` fails on a copy that ignores the
  protocol.
- Sign-off on the working build with `--record`: SIGNOFF PASS for
  `fmc_slice` (setup +23.07, hold +7.18 ps, 21.07 mW) and `fmc_top` (setup
  +58.44, hold +7.69 ps, 94.31 mW against the 95.0 mW goal). Flat timing
  of the four slices with the top: +23.41/+7.15 ps in the functional mode
  and +4,308.2/+7.15 ps in shift, every port within both budgets. Port
  register skew 25.5 ps, hold buffers 849 in the slice and 690 at the
  top. The router's crosstalk-only timing passes on the top (+16.5 ps
  setup, +1.3 ps hold).
- The metal-only ECO of release 1.5 (`scripts/eco.mk`,
  `scripts/eco_tests.mk`, `scripts/eco_picture.mk`, `flow/eco/`, `eco/`,
  `signoff/fmc_top_eco*.toml`, `designs/fmc_top_eco.json`) stays in the
  tree outside the build and CI, and runs at commit c50c592.

### Open

- The router's crosstalk-only timing fails on the slice (-129.0 ps
  setup, 720 ends; -19.2 ps hold, 57 ends), as at release 1.5, so `make
  signoff`'s own checks fail on it and it exits 2. It stands in
  `signoff/pending` under the project's key `xtalk_report`. Its causes
  and the ten flows tried are in `runs/release_1_5.rst`, section 4.
- Spares are 1.47% of the slice's placed cells and 1.43% of the top's,
  against the plan's aim of about 1%.
- `make test-reset-ready` runs one seed and one traffic shape, and does
  not check the export port around a reset.
- No limit was found to misstate the requirements, and no item waits on
  the sign-off command.

## Release 1.5

Release 1.5 is commit 921f7f4; documents, a picture and one build fix
follow in later commits. It rebuilds with `git checkout 921f7f4` followed
by `make signoff` in a clean checkout with the locked folder beside it.
It lays both levels out again with spare cells and makes one
specification change, end reason 3, on the routed top by metal and via
layers alone (`runs/release_1_5.rst`). The top that ships is the ECO'd
top (`doc/fmc_top_metal_eco.png`). The ECO targets named in this section
(`make eco-*`) run at that commit and at c50c592, and are outside the
build since release 1.6.

A clean `make signoff` of 921f7f4 (2 h 20 min, six threads) gave SIGNOFF
PASS for `fmc_slice` (29 passed), the base `fmc_top` (30) and the ECO'd
`fmc_top_eco` (31), each with its record compared, and every figure below
equal to the working build's records. Flat timing, every project check
but one, the tests, the ECO's proof and tests, the hand-off from the
ECO'd top and the hold classes passed. It exited 2, because the own check
of the router's crosstalk-only timing fails on the slice (Open, below).
The working build was lost with its machine before this run ended, so the
GDS were not compared with it byte for byte; their digests are in
`runs/release_1_5.rst`, section 8. A second clean `make signoff`, of
commit bb7b53d (the ECO picture target and a build fix of the ECO stage's
stamp), rebuilt all three GDS byte for byte equal to that run's, with
the same figures and the same single failing check (2 h 28 min). CI
passed at 921f7f4 in 674 s and at 3d36039 in 612 s.

### Closed

- Spares at both levels (specification, sections 12.1 and 13.1): 20
  groups in the slice and 24 in the top, each of two `INVx3`, two
  `NAND2x2`, three `NOR2x2`, a `NAND3x2`, `AO21x2`, `OA21x2`, `XOR2x2`,
  `AO22x2` (multiplexer) and a `DFFHQNx1`, tied low by a `TIELOx1`, at
  the centres of clusters of the placed logic. The top's spare flops sit
  on the clock tree, the slice's on the group's tie. `make spare-report`
  passes: every placed cell lies within 36.5 um of a spare of each role in
  the slice (plan 40) and 58.6 um in the top (plan 85). Pictures:
  `doc/fmc_slice_spares.png`, `doc/fmc_top_spares.png`.
- Hold buffers: every hold repair takes `-hold_missed_only`, since the
  router's repair padded ends that already met its margin
  (`tools/README.rst`). Slice 849 (release 1.4: 1,308), top 685 (2,767).
- Sign-off on the working build: SIGNOFF PASS for `fmc_slice` (setup
  +23.1, hold +7.2 ps, 21.07 mW) and for the base `fmc_top` (setup +63.2,
  hold +7.6 ps, 94.29 mW against the 95.0 mW goal), and for the ECO'd
  `fmc_top_eco` (30 passed; setup +62.4, hold +7.6 ps, 94.29 mW; frozen
  base layers, pins, outline, clock tree and nine layers). `make
  eco-handoff` writes and reads back the ECO'd top's views. Flat timing of the four
  slices with the top: +23.4/+7.2 ps, every port within both budgets.
  Slice utilization 56.5% (window 55.5 to 56.5%), port register skew
  17.9 ps, summed drop 1.17%. Whole design 83.8 mW at TT on the workload
  window (`make power-report`), drop 1.18% summed with each SRAM at no
  less than 2 mW.
- The change: plan (`eco/plan.rst`, interface sections 4 and 5), review
  before the RTL (`doc/design_review.rst`, section 5, H1 to H11),
  `eco/rtl.patch`, and the patched bench with `+test=end_reason`; `make
  test-end-reason` fails on a copy that ignores the protocol.
- The metal-only ECO (`make eco-final`): 25 spares, no cell added,
  removed, moved or resized, M1 to M6 and V1 to V5 changed; 55 nets
  routed again on M2 to M4 (`doc/fmc_top_metal_eco.png`, `make
  eco-metal-picture`). `make
  eco-equiv` proves the ECO'd top EQUIVALENT to the patched RTL and `make
  test-eco-equiv` sees it NOT-EQUIVALENT to the RTL of record; sign-off's
  gate-level run of the patched bench passes. The first ECO's patch was
  wrong: it took a net that agrees with the reset on 65,536 random
  patterns but clears the new bit on a write of the idle timeout. The
  patch generator now reuses a net only where its cone reads the same
  registers and agrees on every assignment of up to 20 of them (`make
  test-eco-cones`).
- The router's crosstalk-only timing (`make xtalk-report`, the router's
  estimate, not sign-off) passes on the base top: +22.5 ps setup, +1.9 ps
  hold (release 1.4: -16.1 and -21.5 ps), and on the ECO'd top: +18.7 ps
  setup, +1.9 ps hold. The ECO first left one end, `exp_data[241]`, at
  -5.9 ps; its sessions now route the patch on the router's crosstalk
  timing and keep the assignment with the best of plain and crosstalk
  slack (commit 07aee3c, `runs/release_1_5.rst`, section 4).

### Open

- The router's crosstalk-only timing fails on the slice (-129.0 ps setup,
  720 ends; -19.2 ps hold, 57 ends, at its `evt_` outputs and SRAM write
  data), so `make signoff`'s own checks fail on it and it exits 2. Seven
  slice flows were laid out for the release. `make xtalk-steps` traced the
  setup ends to weak drivers of long, mostly coupled nets: in 600 of the
  720 ends the largest step lies at a register's output, and the worst
  end's x1 scan register grows by 162 ps. An eighth flow, which gave 1,116
  such registers the x3 size at global route, reached -81.9 ps setup and
  -18.5 ps hold, and a ninth, which also sized up 364 x1 gates, -52.5 ps
  and -17.9 ps, with the slice's utilization at 57.2%, over its window.
  A tenth, with double spacing on the 2,189 nets whose drivers' arcs grow
  most, did not route. None is in the release (`runs/release_1_5.rst`,
  section 4).
- Spares are 1.47% of the slice's placed cells and 1.43% of the top's,
  against the plan's aim of about 1%.
- No limit was found to misstate the requirements, `signoff/pending` is
  empty, and no item waits on the sign-off command.

## Release 1.4

Release 1.4 is commit 8e05e8d (`runs/release_1_4.rst`). It rebuilds with
`git checkout 8e05e8d` followed by `make signoff` in a clean checkout
with the locked folder beside it. It clocks each of the 34 SRAMs through a
clock gate of its own, enabled by the macro's enable register, so that a
macro sees a clock edge only on an access (specification, section 2.1).
The SRAM model charges its clock energy on every edge whatever its enable
is, so the whole design now draws 82.7 mW at TT on the workload window,
where release 1.3 drew 144.8 mW. Its SRAMs fall from 107.7 to 47.5 mW.
The saving is the clock energy of the SRAM model, and a compiled SRAM
that gates its clock inside would save less, so the figure is an
estimate. Nothing at the ports changed.

Both levels are new layouts from the RTL of record, which now carries
release 1.3's parked flushes (`rtl/fmc_dispatch.sv`), and `make signoff`
signs off `fmc_slice` and `fmc_top` built from `rtl/`. The top is laid
out without the router's crosstalk repeaters, which cost 0.59 mW
(`runs/release_1_4.rst`, section 4). The ECO stage stays as the flow's
stage for a later change; run on the routed 1.4 top with the RTL of
record, it found no changed endpoint and changed no cell (`make
eco-null`).

A single `make signoff` from a clean checkout of 8e05e8d, with the locked
limits and testbench beside it, exited 0 in 72 minutes on six threads:
SIGNOFF PASS for `fmc_slice` (29 passed) and for `fmc_top` with that
slice merged (30 passed, with the flush and power goals), and flat timing,
every project check and test, the hand-off views and the hold buffer
classes passed (`runs/release_1_4.rst`, section 6). Documents and records
follow in later commits, and one test (`make test-sram-clock`) gained a
check after it.

### Closed

- Power at TT on the workload window: 82.75 mW for the whole design
  (release 1.3: 144.85 mW), top 8.64 mW, each slice 18.1 to 19.1 mW
  (`make power-report`). Sign-off's own figure `power_mw`: slice 21.02 mW
  (34.33), top 93.41 mW (152.49), with goals at 21.5 and 95.0 mW.
- Static drop with every SRAM counted at no less than the statement's
  2 mW: 1.22% on VDD and 1.09% on VSS summed over both levels (limit 3%).
- Every SRAM clock gate stands within 4 um of its macro's clock pin. The
  slice's macros are clocked 2 to 12 ps ahead of its registers' mean at
  SS and the top's export SRAMs 55 ps after it, and the read slack at SS
  is 67.6 ps in the slice (53.9 before) and 365.4 ps at the top (`make
  sram-clock`).
  `make test-sram-clock` counts an edge at each macro for every access and
  none without, and fails on a copy with the enable tied high; both
  locked benches fail on a copy whose enable comes one cycle late.
- Slack at sign-off: slice +23.2/+10.5 ps, top +60.6/+12.8 ps. Flat timing
  of the four slices in both modes at SS, TT and FF: +35.4/+10.5 ps, every
  slice port within both budgets, with the single revised constraint set.
- The flush figures of release 1.3 come from the top's own bench: every
  `flush_low_excess_*` goal 0 of 0.

### Open

- Hold buffers: slice 1,308 (release 1.3: 1,109), top 2,767 (1,299). The
  top's slice event buses and export SRAM pins now carry the hold delay
  that the crosstalk repeaters had carried, and the slice's new placement
  added register-to-register and `evt_*` buffers (`runs/release_1_4.rst`,
  section 7).
- The router's own crosstalk timing fails on the top with or without its
  repeaters, by more without them. Sign-off does not count crosstalk.
- With the gates, `rd_out` holds its last word where it was unknown, so
  the sign-off benches would no longer catch a reader that sampled it
  late. `make test-sram-read-window` (after the release commit) runs both
  benches with the read data unknown outside its cycle, and they pass.
  The slice bench catches a late gate enable only on its watchdog.
- Mutant survivors: slice 25, top 28, 96 and 99 as at release 1.3, and
  the top's control mutant 95, which resets one record bank's enable to
  one and so clocks it during reset; `make test-sram-clock` catches that
  copy since commit 1e442cf, outside the sign-off draw.
- The message model of two waiting flushes, the sampled DRC windows and
  the power and drop estimates stand as at release 1.3.
- No limit was found to misstate the requirements, `signoff/pending` is
  empty, and no item waits on the sign-off command.

## Release 1.3

Release 1.3 is commit d305359. It parks a flush that meets another instead
of holding the descriptor port, as a functional ECO on the routed top of
release 1.2 (`runs/release_1_3.rst`). It rebuilds with `git checkout
d305359` followed by `make signoff` in a clean checkout, with beside it a
locked folder that holds the limits and the testbench of release 1.0:
releases 1.0 to 1.3 were signed off with that testbench, and the locked
folder now holds release 1.3's top testbench. That run took 106 minutes
on six threads and signed off the slice, the 1.2 top and the ECO variant.

## Release 1.2

Release 1.2 is commit f73ef39. It rebuilds with `git checkout f73ef39`
followed by `make signoff` in a clean checkout with the locked limits and
the testbench of release 1.0 beside it (`runs/release_1_2.rst`, 71
minutes on six threads). It holds every slice port within both of its
budgets from the top's side and gives each slice its own last reset stage.

## Release 1.1

Release 1.1 is commit 6337895. It rebuilds with `git checkout 6337895`
followed by `make signoff` in a clean checkout with the locked limits and
the testbench of release 1.0 beside it (`runs/release_1_1.rst`, 62 minutes on six threads). Its
`make signoff` ended with status 2, because flat timing found eight port
cases over a maximum budget.

## Release 1.0

Release 1.0 is commit 6957e96. It rebuilds with `git checkout 6957e96`
followed by `make signoff` in a clean checkout with the locked limits and
its testbench beside it (`runs/release_1_0.rst`, 45 minutes on six threads). Its slice
layout is the one of release 1.1.

## Targets

The following table gives the targets of the specification against
release 1.6 (sign-off of the working build with `--record`, own checks
and `make power-report` on the same build, `runs/release_1_6.rst`,
section 6). Power and IR drop are estimates.

| Target | Specification | Slice | Top |
|---|---|---|---|
| Setup at SS, 889 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +23.1 ps | +58.4 ps |
| Hold, SS, TT and FF, 8 ps uncertainty | slack >= 0 | +7.2 ps | +7.7 ps |
| Shift at 100 MHz, setup and hold, `scan_en` timed | slack >= 0 | signed off | signed off |
| Flat setup and hold, four instances, both modes | +15 ps, +5 ps | | +23.4 ps, +7.2 ps |
| Slice ports within both budgets (flat) | every port | | every port |
| Full scan | every flip-flop on a chain | 2 chains | 10 chains |
| No descriptor taken while the logic behind the port is in reset | `desc_ready` low from R + 2 | | `make test-reset-ready` |
| Slice utilization, core less SRAMs | 56% (55.5 to 56.5%) | 56.5% | |
| SLVT share of placed cells | at most 32% | 11.1% | 12.4% |
| Static IR drop | 0.5% slice, 2.5% top, 3% summed | 0.29% | 0.88% (1.17% summed) |
| Channel between slices | at most 10 um | | 4.43 um |
| Slice port registers against the top's (flat) | within 44.45 ps | | 25.5 ps |
| DRC and LVS | clean | clean | clean |
| Descriptor rate, 2,048 live flows | at least 990 per 1,000 cycles | | 1000 |
| Slice update rate, back to back | at least 495 per 1,000 cycles | 496.1 | |
| Power at TT, sign-off | goals 21.5 mW, 95.0 mW | 21.07 mW (own bench) | 94.31 mW with slices |
| Power at TT, workload window | at most 100 mW | | 83.8 mW with slices |
| Longest `desc_ready` low run, two to four flushes | that of one flush | | 17 cycles (one flush: 17) |
| Spare cells, share of placed cells | about 1% | 1.47% | 1.43% |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS |

The whole design places 99,797 cells (23,445 in the top and 19,088 in
each slice), with 4,086 hold buffers (690 in the top). Synthesis gives
14,738 cells for the slice and 12,527 for the top.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | Reference model package and the protocol models |
| `tb/` | Self-checking testbenches of the slice and the top |
| `constraints/` | SDC of each level and mode |
| `flow/` | Layout settings and scripts of each level |
| `scripts/` | Project checks, pictures and the landing check |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, floorplans, budgets, design review |
| `runs/` | Table and records of the layout runs |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The build needs the tools listed in `tools/README.rst`, OpenROAD-flow-scripts
with its ASAP7 platform at `$FLOW_HOME`, and the installed sign-off command
`signoff`. `build/` holds every result and is never committed.

The landing check, which CI runs, is:

    make ci

It runs the sign-off groups lock, design, bench, mutants and coverage at
both levels, takes the slice through global placement with its placed-design and
floorplan checks and the equivalence proof, and runs the early sign-off of
both levels, with the project's checks on their bad inputs, the SRAM
clock tests, the spare report's bad inputs, `make test-end-reason` and
`make test-reset-ready`. It passed
(19 steps) in 854 s with an empty home folder on 15 cores at commit
3da0563, with a `make signoff` beside it.

The whole sign-off of both levels, with flat timing, the project checks,
the tests and the hand-off views, is:

    make signoff

It builds the slice and the top from `rtl/` with their spares, signs off
both, and fails unless both end in SIGNOFF PASS and every check passes.
It took 1 h 24 min on six threads at release 1.6 (commit 3da0563), where it
exits 2 on the listed crosstalk check. The hand-off views alone, from the signed-off databases, come
from `make handoff` into `build/handoff/`.

Other targets: `make slice-final slice-views` (routed slice and its
hand-off views), `make top-final` (routed top with the slice merged;
`NOISE_CURES=1` lays it out with the router's crosstalk repeaters),
`make test-end-reason` and `make test-reset-ready` (directed top runs),
`make spare-report`, `make spare-pictures`,
`make xtalk-report` (the router's crosstalk timing), `make xtalk-steps`
(where its setup ends lose their time), `make sram-clock`, `make slice-gate-picture`,
`make flat-timing`, `make rebudget`, `make scan-sim`, `make xcheck`,
`make targets-check`, `make cell-list`, `make hold-classes`,
`make test-budget-views`, `make power-report`, `make ways-trial`, `make tests`
(own tests in the simulator) and `make model` (protocol models, outside
CI). The sign-off command is run as `signoff run signoff/fmc_slice.toml`
and `signoff run signoff/fmc_top.toml`; it is a tool the project needs,
beside those of `tools/README.rst`.
