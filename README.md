# Cenote-FMC

Cenote-FMC is the IPFIX flow metering cache of a 400GbE flow monitor ASIC,
implemented in ASAP7 at 1.125 GHz (889 ps). The top level `fmc_top` takes
192-bit packet descriptors, hashes each flow key with a seeded CRC-32 to one
of four slices and a set, and exports expired, evicted and flushed flow
records and command replies on a 256-bit port. The slice `fmc_slice` is a
4-way set-associative cache of 256 sets with a pipelined read-modify-write
update. It is hardened once and placed four times. The design holds 34
SRAMs, eight in each slice and two in the top's export queue.

![Routed top level, release 1.0 (commit 6957e96)](doc/fmc_top_route.png)

## Release 1.0

Release 1.0 is commit 6957e96, tagged `v1.0`. A single `make signoff` from
a clean checkout of that commit, with the locked limits beside it, built
both levels, ended in SIGNOFF PASS for `fmc_slice` and for `fmc_top` with
that slice merged, met setup and hold in flat timing of all four slice
instances at SS, TT and FF in both modes, passed every project check and
test, and wrote and read back every hand-off view (`runs/release_1_0.rst`,
45 minutes on six threads). A rebuild of the commit repeats both GDS files
byte for byte. The RTL is frozen at commit 71ef7b8. `signoff/pending` is
empty.

### Closed

- Both levels and the flat design at the specification's targets, from one
  run, with the slice port budgets revised once from the first complete
  flat timing (`doc/budgets.rst`).
- Clock trees of both levels in SLVT: slice insertion 187 ps at SS instead
  of 328 ps, and slice branches at the top that track the top's tree at SS
  and FF (`doc/floorplan_top.rst`, section 10).
- Hand-off views from `make handoff` with their manifest (`doc/handoff.rst`),
  integration notes (`doc/integration.rst`), power and drop at the
  workload's activity (`doc/power.rst`).

### Open

- Flat timing lists 52 port, mode and corner cases, mostly `rst_n` and
  `stat_*`, whose earliest outside arrival lies below the revised minimum
  budget, by up to 91.6 ps. The minimum came from the slower top of the
  first flat run. Flat hold there is 47 ps or more and passes, but the
  slice's hold alone no longer bounds those ports.
- The top keeps 6,033 hold buffers, 2,252 of them on scan hops between
  clock leaves, because its chains are not reordered by leaf.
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

## Targets

The following table gives the targets of the specification against the
release run (commit 6957e96). Power and IR drop are estimates.

| Target | Specification | Slice | Top |
|---|---|---|---|
| Setup at SS, 889 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +23.8 ps | +19.2 ps |
| Hold, SS, TT and FF, 8 ps uncertainty | slack >= 0 | +10.1 ps | +6.5 ps |
| Flat setup and hold, four instances, both modes | slack >= 0 | | +24.7 ps, +6.5 ps |
| Slice utilization, core less SRAMs | 56% | 56.2% | |
| SLVT share of placed cells | at most 32% | 12.9% | 7.9% |
| Static IR drop | 0.5% slice, 2.5% top, 3% summed | 0.44% | 1.44% (1.88% summed) |
| Channel between slices | at most 10 um | | 4.43 um |
| Port-register skew (sign-off) | within the sign-off window | 17.4 ps | 9.9 ps |
| Slice port registers against the top's (flat) | within 44.45 ps | | 19.9 ps |
| DRC and LVS | clean | clean | clean |
| Descriptor rate, 2,048 live flows | at least 990 per 1,000 cycles | | 1000 |
| Slice update rate, back to back | at least 495 per 1,000 cycles | 496.1 | |
| Mutants caught | 26 of 30, 14 of 20 control | 28, 20 | 29, 18 |
| Coverage, lines and branches | 90% | 99.5%, 99.2% | 99.7%, 99.6% |
| Power at TT | | 34.3 mW (own bench) | 152.9 mW with slices |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS |

The whole design places 104,602 cells (27,426 in the top and 19,294 in each
slice) against the statement's estimate of about 112,000. Synthesis gives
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
47 s on 15 cores at commit 6957e96.

The whole sign-off of both levels, with flat timing, the project checks,
the tests and the hand-off views, is:

    make signoff

It takes about 45 minutes on 15 cores and fails unless both levels end in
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
