# Cenote-FMC

Cenote-FMC is the IPFIX flow metering cache of a 400GbE flow monitor ASIC,
implemented in ASAP7 at 1.125 GHz (889 ps). The top level `fmc_top` takes
192-bit packet descriptors, hashes each flow key with a seeded CRC-32 to one
of four slices and a set, and exports expired, evicted and flushed flow
records and command replies on a 256-bit port. The slice `fmc_slice` is a
4-way set-associative cache of 256 sets with a pipelined read-modify-write
update. It is hardened once and placed four times. The design holds 34
SRAMs, eight in each slice and two in the top's export queue.

![Routed top level, release 1.1 (commit 6337895)](doc/fmc_top_route.png)

## Release 1.1

Release 1.1 is commit 6337895. A single `make signoff` from a clean
checkout of that commit, with the locked limits and testbench beside it,
built both levels and ended in SIGNOFF PASS for `fmc_slice` and for
`fmc_top` with that slice merged. Flat timing met setup and hold on all
four instances and found no port below its minimum budget, but failed on
eight ports over a maximum budget (Open), and the project checks failed
for it; every other check, test and hand-off view passed (`runs/release_1_1.rst`, 62 minutes on six threads).

Release 1.1 takes out hold repair whose cause was the clock or scan plan,
and holds the top to the slice's port budgets. The function and the RTL
are those of release 1.0, and the slice layout is unchanged.

### Closed

- Hold buffers classified at both levels by a committed script
  (`make hold-classes`, `runs/hold_classes_1.rst` for release 1.0).
- Top: scan chains reordered by clock leaf, SRAMs clocked from the
  register tree, and hold repaired on the routed top with extracted
  parasitics. Hold buffers 1,775 (6,033 at release 1.0), placed cells
  23,523 (27,426), with setup +18.4 ps and hold +11.5 ps at sign-off.
- Budget contract: the top's layout keeps every slice port within its
  minimum budget at SS, TT and FF (`doc/budgets.rst`, section 7), and
  flat timing fails on a port below its minimum budget as on a maximum.
  The flat timing of the release run finds no port of any instance below
  its minimum budget at SS, TT or FF.
- Hand-off constraints are self-contained: each mode and corner names the
  reference register that sign-off resolved, and no copy of the sign-off
  command's helper is handed off (`doc/handoff.rst`).

### Open

- Flat timing fails on eight cases over a maximum budget: `rst_n` of
  `u_slice1` and `u_slice3` by up to 45.9 ps and `upd_credit` of the same
  instances by up to 16.5 ps, with flat setup slack of 220.9 ps or more
  there. `make signoff` therefore ends with the project checks failing.
- Slice hold buffers stay at 1,620 against a goal of 1,300 (1,053 of them
  needed by the `evt_*` minimum budget and the SRAM inputs). The variants
  that removed the rest broke the slice's 0.5% drop limit or the top's
  margins, so the slice layout of release 1.0 stands.
- Top scan-hop hold buffers are 284 against a goal of 250.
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

## Release 1.0

Release 1.0 is commit 6957e96. It rebuilds with `git checkout 6957e96`
followed by `make signoff` in a clean checkout with the locked limits
beside it (`runs/release_1_0.rst`, 45 minutes on six threads). Its slice
layout is the one of release 1.1.

## Targets

The following table gives the targets of the specification against the
release 1.1 run (commit 6337895). Power and IR drop are estimates.

| Target | Specification | Slice | Top |
|---|---|---|---|
| Setup at SS, 889 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +23.8 ps | +18.4 ps |
| Hold, SS, TT and FF, 8 ps uncertainty | slack >= 0 | +10.1 ps | +11.5 ps |
| Flat setup and hold, four instances, both modes | slack >= 0 | | +28.5 ps, +10.1 ps |
| Slice utilization, core less SRAMs | 56% | 56.2% | |
| SLVT share of placed cells | at most 32% | 12.9% | 8.7% |
| Static IR drop | 0.5% slice, 2.5% top, 3% summed | 0.44% | 1.44% (1.88% summed) |
| Channel between slices | at most 10 um | | 4.43 um |
| Port-register skew (sign-off) | within the sign-off window | 17.4 ps | 9.0 ps |
| Slice port registers against the top's (flat) | within 44.45 ps | | 27.2 ps |
| DRC and LVS | clean | clean | clean |
| Descriptor rate, 2,048 live flows | at least 990 per 1,000 cycles | | 1000 |
| Slice update rate, back to back | at least 495 per 1,000 cycles | 496.1 | |
| Mutants caught | 26 of 30, 14 of 20 control | 28, 20 | 29, 18 |
| Coverage, lines and branches | 90% | 99.5%, 99.2% | 99.7%, 99.6% |
| Power at TT | | 34.3 mW (own bench) | 144.7 mW with slices (workload) |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS |

The whole design places 100,699 cells (23,523 in the top and 19,294 in each
slice), with 8,255 hold buffers (1,775 in the top), against the statement's estimate of about 112,000. Synthesis gives
14,820 cells for the slice and 12,290 for the top. Four ways is the only
way count that gives the planned 34 SRAMs (specification, section 11).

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
both levels, with the project's checks on their bad inputs. It took 6 min
47 s on 15 cores at commit 6957e96 (not rerun for release 1.1).

The whole sign-off of both levels, with flat timing, the project checks,
the tests and the hand-off views, is:

    make signoff

It took 62 minutes on 15 cores at release 1.1 and fails unless both levels end in
SIGNOFF PASS and every check passes. The hand-off views alone, from the
signed-off databases, come from `make handoff` into `build/handoff/`.

Other targets: `make slice-final slice-views` (routed slice and its
hand-off views), `make top-final` (routed top with the slice merged),
`make flat-timing`, `make rebudget`, `make scan-sim`, `make xcheck`,
`make targets-check`, `make power-report`, `make ways-trial`, `make tests`
(own tests in the simulator) and `make model` (protocol models, outside
CI). The sign-off command is run as `signoff run signoff/fmc_slice.toml`
and `signoff run signoff/fmc_top.toml`; it is a tool the project needs,
beside those of `tools/README.rst`.
