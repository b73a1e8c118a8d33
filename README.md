# Cenote-FMC

Cenote-FMC is the IPFIX flow metering cache of a 400GbE flow monitor ASIC,
implemented in ASAP7 at 1.125 GHz (889 ps). The top level `fmc_top` takes
192-bit packet descriptors, hashes each flow key with a seeded CRC-32 to one
of four slices and a set, and exports expired, evicted and flushed flow
records and command replies on a 256-bit port. The slice `fmc_slice` is a
4-way set-associative cache of 256 sets with a pipelined read-modify-write
update. It is hardened once and placed four times. The design holds 34
SRAMs, eight in each slice and two in the top's export queue.

![Routed top level, commit 012adac](doc/fmc_top_route.png)

## Status

Both levels pass the whole sign-off: the slice at commit f137cb8
(`runs/fmc_slice_signoff_4.rst`) and the top, with that slice merged, at
commit 980488f (`runs/fmc_top_signoff_3.rst`), each ending in SIGNOFF PASS.
The project's own flat timing of the two layouts meets setup everywhere but
misses hold at FF by 3.45 ps on three `exp_ready` paths of the top
(`runs/flat_timing_2.rst`), so the design is not yet signed off as a whole.
That miss stands in `signoff/pending`. The single rebudget of the slice
ports has not been applied. The RTL is frozen at commit 71ef7b8. Both
whole runs were made in clean worktrees without the locked limits beside
them, so their lock check reads N/A; `signoff lock` passes in the checkout
and in CI.

The following table gives the targets of the specification against the
measured results. Slice figures come from the whole sign-off of commit
f137cb8, top figures from the whole sign-off of commit 980488f, and flat
timing from `runs/flat_timing_2.rst`. Power and IR drop rest on the SRAMs'
typical-only Liberty and are estimates.

| Target | Specification | Slice | Top |
|---|---|---|---|
| Setup at SS, 889 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +48.7 ps | +20.5 ps |
| Hold, SS and FF, 8 ps uncertainty | slack >= 0 | +10.3 ps | +4.3 ps |
| Flat setup and hold, four instances | slack >= 0 | | +28.9 ps setup, -3.45 ps hold at FF (open) |
| Slice utilization, core less SRAMs | 56% | 55.5% | |
| SLVT share | at most 32% of cells | 2.2% | 2.2% at placement |
| Static IR drop | 0.5% slice, 2.5% top, 3% summed | 0.40% | 1.44% (1.84% summed) |
| Channel between slices | at most 10 um | | 4.2 um |
| Port-register skew | within the sign-off window | 12.8 ps at 5c4e0c9 | 9.1 ps |
| DRC and LVS | clean | clean | clean |
| Descriptor rate, 2,048 live flows | at least 990 per 1,000 cycles | | 1000 |
| Slice update rate, back to back | at least 495 per 1,000 cycles | 496.1 | |
| Mutants caught | 26 of 30, 14 of 20 control | 28, 20 | 28, 18 |
| Coverage, lines and branches | 90% | 99.5%, 99.2% | 99.7%, 99.6% |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS |

Synthesized cells are 14,717 in the slice and 12,687 in the top against
estimates of 24,000 and 16,000. Four ways is the only way count that gives
the planned 34 SRAMs (specification, section 11).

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
both levels,
takes the slice through global placement with its placed-design and
floorplan checks and the equivalence proof, and runs the early sign-off of
both levels, with the project's checks on their bad inputs. It takes about
nine minutes on 15 cores.

Other targets: `make slice-final slice-views` (routed slice and its
hand-off views), `make top-final` (routed top with the slice merged),
`make flat-timing`, `make scan-sim`, `make xcheck`, `make targets-check`,
`make ways-trial`, `make tests` (own tests in the simulator) and
`make model` (protocol models, outside CI). The sign-off command is run as
`signoff run signoff/fmc_slice.toml` and `signoff run signoff/fmc_top.toml`.
