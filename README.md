# Cenote-FMC

Cenote-FMC is the IPFIX flow metering cache of a 400GbE flow monitor ASIC,
implemented in ASAP7 at 1.125 GHz (889 ps). The top level `fmc_top` takes
192-bit packet descriptors, hashes each flow key with a seeded CRC-32 to one
of four slices and a set, and exports expired, evicted and flushed flow
records and command replies on a 256-bit port. The slice `fmc_slice` is a
4-way set-associative cache of 256 sets with a pipelined read-modify-write
update. It is hardened once and placed four times. The design holds 34
SRAMs, eight in each slice and two in the top's export queue.

![Routed top level, release 1.2 (commit f73ef39)](doc/fmc_top_route.png)

## Release 1.3

Release 1.3 is commit d305359. It parks a flush that meets another
instead of holding the descriptor port (specification, section 8.1): a
second, third or fourth flush holds `desc_ready` low for 0 cycles, where
release 1.2 held it for up to 8,227, and the longest low run stays at the
17 cycles of a single flush. Passes still run one at a time, each reply
follows every record of its own pass, and replies keep command order.

Release 1.3 is a functional ECO on the routed top of release 1.2. `rtl/`,
`tb/` and the 1.2 scripts are unchanged, so `make top-final` still
rebuilds the 1.2 top, byte for byte. `make eco-final` then applies
`eco/rtl.patch` to a copy of the RTL, synthesizes it with the flow's own
settings, copies the changed cones into the routed 1.2 top (347 cells
added, 210 swept, none moved or resized, 1,271 nets rerouted), repairs and
routes incrementally and streams the GDS. The slice is untouched. The
record is `runs/release_1_3.rst`, and `doc/fmc_top_eco.png` shows the new
cells.

A single `make signoff` from a clean checkout of d305359, with the locked
limits and testbench beside it, rebuilt release 1.2, applied the ECO and
exited 0 in 106 minutes on six threads: SIGNOFF PASS for `fmc_slice`, for
the 1.2 `fmc_top` (signed off again in the same run) and for the ECO
variant `fmc_top_eco` (`signoff/fmc_top_eco.toml`, with the locked top
limits, a frozen table on the 1.2 top and the flush and cost goals), and
flat timing, every project check and test, the hand-off from the ECO'd top
and the hold buffer classes passed.

### Closed

- Flush figures at sign-off: `desc_ready` low at most 17 cycles after one
  flush and after two (0, 60,000 and 240,000 cycles apart), three and four
  flushes on a full cache with a new flow in every cycle (goals
  `flush_low_excess_*` 0 of 0).
- Top setup +54.2 ps and hold +11.5 ps at sign-off, flat timing of the
  four slices with the ECO'd top +25.8/+10.1 ps in both modes at SS, TT and
  FF, every slice port within both budgets, as in release 1.2.
- The ECO's netlist is proved equal to the patched RTL (`make eco-equiv`),
  and the proof fails against the RTL of release 1.2 (`make
  test-eco-equiv`).
- The ECO's own cost: 320 more SLVT cells (4.2% of all cells against
  4.0%), 14.7 um2 of top cell area, and 0.08 mW at TT (144.85 against
  144.77 mW, `make power-report` on both tops). Die areas, drop and rates
  are those of release 1.2.
- `make test-visit-three` and `make test-active-age` catch the copy
  `visit_three` and top mutant 28, and `make eco-park-tests` asserts reset
  with parked flushes.
- CI (`make ci`, with lock, design and bench of the ECO variant) passed at
  commit d305359 in 8 min with `make signoff` running beside it.

### Open

- Mutant survivors 28 (caught by `make test-active-age`, outside the
  sign-off draw), and 96 and 99 of the control draw, in the variant's
  run. 96 and 99 are the mutants 95 and 98 of release 1.2
  (`fmc_slice_issue.sv` lines 143 and 193), proved equivalent only inside
  their module (`runs/mutants_1.rst`). The broken copy `both_no_decrement` is caught only by the test
  that reads the design.
- The message model holds two waiting flushes, not four.
- The open items of release 1.2 below, but for the second flush, stay.

## Release 1.2

Release 1.2 is commit f73ef39. It rebuilds with `git checkout f73ef39`
followed by `make signoff`, and the ECO of release 1.3 starts from its top
as `make top-final` rebuilds it. A single `make signoff` from a clean
checkout of that commit, with the locked limits and testbench beside it,
built both levels and ended in SIGNOFF PASS for `fmc_slice` and for
`fmc_top` with that slice merged, and exited 0: flat timing, every
project check and test, the hand-off views and the hold buffer classes
passed (`runs/release_1_2.rst`, 71 minutes on six threads).

Release 1.2 holds every slice port within both of its budgets from the
top's side and gives each slice its own last reset stage. The function at
the ports is that of release 1.1, and the slice constraint set is the one
revised once.

### Closed

- Flat timing of all four instances in both modes at SS, TT and FF: setup
  +25.8 ps, hold +10.1 ps, no port over its maximum or below its minimum
  budget (release 1.1 had eight cases over a maximum).
- Both budgets of every slice port reach the top's layout through its
  copies of the slice views, the maximum as a setup check or a late arc,
  and the generic bounds of the layout constraints are gone
  (`doc/budgets.rst`, section 7). `make test-budget-views` cuts one
  budget by 100 ps and sees the routed top fall short by exactly that.
- Each slice takes `rst_n` from its own copy of the second reset stage
  (`rst_slice0` to `rst_slice3`), placed beside its pin and padded into the
  port's window with SLVT buffers. `make test-reset-copies` proves the
  copies equal `rst_stage2` after the first edge and the top's ports equal
  to release 1.1's.
- One list of unused cells (`flow/dont_use.txt`) serves synthesis, every
  layout stage and both ECO sessions. `make cell-list` checks the final
  netlists of both levels against it.
- Slice hold buffers 1,109 (1,620 at release 1.1, goal 1,300), top hold
  buffers 1,299 (1,775), top scan-hop hold buffers 196 (goal 250).
- Top setup +54.2 ps and hold +11.5 ps, slice setup +25.8 ps and hold
  +10.1 ps at sign-off.

### Open

- The top places 24,350 cells against release 1.1's 23,523. The
  router's crosstalk repeaters on the nets into and over the blocks (about
  7,000) stay, because turned off they left 19,442 cells but 3,607 hold
  buffers, and three other attempts left the count unchanged
  (`runs/release_1_2.rst`, section 6).
- Mutant survivors: top 28 has no test that reaches it, top 95 and 98 and
  slice 9 are proved equivalent only inside their module, slice 25 is
  unproved (`runs/mutants_1.rst`).
- A visit that needs three eviction entries is not caught by the flush
  tests (`make test-flush-hold-visit-three` fails as a listed miss), and a
  second flush holds the descriptor port for up to 8,227 cycles
  (specification, section 8.1).
- The DRC deck runs on sampled windows (245 of the top's 1,225 and 38 of
  the slice's 190). Power and IR drop rest on the SRAMs' typical-only
  Liberty and are estimates.

## Release 1.1

Release 1.1 is commit 6337895. It rebuilds with `git checkout 6337895`
followed by `make signoff` in a clean checkout with the locked limits
beside it (`runs/release_1_1.rst`, 62 minutes on six threads). Its
`make signoff` ended with status 2, because flat timing found eight port
cases over a maximum budget.

## Release 1.0

Release 1.0 is commit 6957e96. It rebuilds with `git checkout 6957e96`
followed by `make signoff` in a clean checkout with the locked limits
beside it (`runs/release_1_0.rst`, 45 minutes on six threads). Its slice
layout is the one of release 1.1.

## Targets

The following table gives the targets of the specification against the
release 1.3 run (commit d305359), whose slice and top are the ECO'd top
of release 1.2 with the slice of release 1.2. Power and IR drop are
estimates.

| Target | Specification | Slice | Top |
|---|---|---|---|
| Setup at SS, 889 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +25.8 ps | +54.2 ps |
| Hold, SS, TT and FF, 8 ps uncertainty | slack >= 0 | +10.1 ps | +11.5 ps |
| Flat setup and hold, four instances, both modes | slack >= 0 | | +25.8 ps, +10.1 ps |
| Slice ports within both budgets (flat) | every port | | every port |
| Slice utilization, core less SRAMs | 56% | 56.0% | |
| SLVT share of placed cells | at most 32% | 11.2% | 4.2% |
| Static IR drop | 0.5% slice, 2.5% top, 3% summed | 0.45% | 1.44% (1.89% summed) |
| Channel between slices | at most 10 um | | 4.43 um |
| Port-register skew (sign-off, SS/TT/FF) | within the sign-off window | 10.7/7.5/6.6 ps | 9.3/10.6/13.6 ps |
| Slice port registers against the top's (flat) | within 44.45 ps | | 24.2 ps |
| DRC and LVS | clean | clean | clean |
| Descriptor rate, 2,048 live flows | at least 990 per 1,000 cycles | | 1000 |
| Slice update rate, back to back | at least 495 per 1,000 cycles | 496.1 | |
| Mutants caught | 26 of 30, 14 of 20 control | 28, 20 | 29, 18 |
| Coverage, lines and branches | 90% | 99.5%, 99.2% | 99.7%, 99.6% |
| Power at TT | | 34.3 mW (own bench) | 144.85 mW with slices (workload) |
| Longest `desc_ready` low run, two to four flushes | that of one flush | | 17 cycles (one flush: 17) |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS (`fmc_top_eco`) |

The whole design places 101,039 cells (24,487 in the ECO'd top, 137 more
than in release 1.2, and 19,138 in each slice), with 5,735 hold buffers
(1,299 in the top), against the statement's estimate of about 112,000. Synthesis gives 14,820 cells for the
slice, 12,530 for the 1.2 top and 12,456 for the patched top. Four ways is the only way count that gives the planned
34 SRAMs (specification, section 11).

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
both levels, with the project's checks on their bad inputs, and lock,
design and bench of the ECO variant on its patched copies. It took 8 min
on 15 cores at commit d305359, with the release's `make signoff` running
beside it.

The whole sign-off of both levels, with flat timing, the project checks,
the tests and the hand-off views, is:

    make signoff

It rebuilds release 1.2, applies the ECO of release 1.3 and signs off the
slice, the 1.2 top and the ECO'd top. It took 106 minutes on 15 cores at
release 1.3 and fails unless all three end in SIGNOFF PASS and every check
passes. The hand-off views alone, from the
signed-off databases, come from `make handoff` into `build/handoff/`.

Other targets: `make slice-final slice-views` (routed slice and its
hand-off views), `make top-final` (routed top of release 1.2 with the
slice merged), `make eco-final` (the release 1.3 ECO on it), `make
eco-tests`, `make eco-own-checks`,
`make flat-timing`, `make rebudget`, `make scan-sim`, `make xcheck`,
`make targets-check`, `make cell-list`, `make hold-classes`,
`make test-budget-views`, `make power-report`, `make ways-trial`, `make tests`
(own tests in the simulator) and `make model` (protocol models, outside
CI). The sign-off command is run as `signoff run signoff/fmc_slice.toml`,
`signoff run signoff/fmc_top.toml` and `signoff run
signoff/fmc_top_eco.toml`; it is a tool the project needs,
beside those of `tools/README.rst`.
