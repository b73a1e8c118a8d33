# Cenote-FMC

Cenote-FMC is the IPFIX flow metering cache of a 400GbE flow monitor ASIC,
implemented in ASAP7 at 1.125 GHz (889 ps). The top level `fmc_top` takes
192-bit packet descriptors, hashes each flow key with a seeded CRC-32 to one
of four slices and a set, and exports expired, evicted and flushed flow
records and command replies on a 256-bit port. The slice `fmc_slice` is a
4-way set-associative cache of 256 sets with a pipelined read-modify-write
update. It is hardened once and placed four times. The design holds 34
SRAMs, eight in each slice and two in the top's export queue.

![Routed top level](doc/fmc_top_route.png)

## Status

The design is not signed off yet. Both levels are routed at full size and
have run the whole sign-off. The slice's last whole run failed only its
mutant score, which the testbench has since raised to 28 of 30 and 20 of 20
in `--only mutants` runs. The top's last whole run failed two items, both
caused by the slice: four LVS shorts through one tie cell that drives four
constant slice outputs, and the levels check, which needs a passing slice
run. Both are listed in `signoff/pending`, and the slice flow is being
changed to give each constant output its own tie. The RTL is frozen at
commit 71ef7b8.

The following table gives the targets of the specification against the
measured results. Slice figures come from the whole sign-off of commit
5c4e0c9, top figures from the whole sign-off of commit 012adac, flat timing
from `make flat-timing` on those two layouts (`runs/flat_timing_1.rst`).
Power and IR drop rest on the SRAMs' typical-only Liberty and are estimates.

| Target | Specification | Slice | Top |
|---|---|---|---|
| Setup at SS, 889 ps, 25 ps uncertainty, 5% OCV | slack >= 0 | +41.4 ps | +18.3 ps |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +10.0 ps | +5.5 ps |
| Flat setup and hold, four instances | slack >= 0 | | +29.9 ps setup at SS, +1.75 ps hold at FF |
| Slice utilization, core less SRAMs | 56% | 55.6% | |
| SLVT share | at most 32% of cells | 2.2% | 2.2% at placement |
| Static IR drop | 0.5% slice, 2.5% top, 3% summed | 0.40% | 1.44% (1.84% summed) |
| Channel between slices | at most 10 um | | 4.2 um |
| Port-register skew window | 5% of the period | 12.8 ps | 20.6 ps |
| DRC and LVS | clean | clean | DRC clean, LVS 4 shorts (open) |
| Descriptor rate, 2,048 live flows | at least 990 per 1,000 cycles | | 1000 |
| Slice update rate, back to back | at least 495 per 1,000 cycles | 496.1 | |
| Mutants caught | 26 of 30, 14 of 20 control | 28, 20 | 28, 18 |
| Coverage, lines and branches | 90% | 99.5%, 99.2% | 99.7%, 99.6% |
| Sign-off verdict | SIGNOFF PASS | FAIL (mutants, since raised) | FAIL (lvs, levels) |

Synthesized cells are 14,717 in the slice and 12,393 in the top against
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
