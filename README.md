# Cenote-FMC

Cenote-FMC is the IPFIX flow metering cache of a 400GbE flow monitor ASIC,
implemented in ASAP7 at 1.125 GHz (889 ps). The top level `fmc_top` takes
192-bit packet descriptors, hashes each flow key with a seeded CRC-32 to one
of four slices and a set, and exports expired, evicted and flushed flow
records and command replies on a 256-bit port. The slice `fmc_slice` is a
4-way set-associative cache of 256 sets with a pipelined read-modify-write
update. It is hardened once and placed four times. The design holds 34
SRAMs, eight in each slice and two in the top's export queue.

![Top level after placement](doc/fmc_top_place.png)

## Status

The design is not signed off. Both levels are placed at full size. Routing,
GDS and the whole sign-off are in progress. The figures below come from the
runs named in the last column, listed in `runs/README.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, slice | 889 ps at SS, WNS >= 0 | WNS -21.9 ps after placement | fmc_slice_place_1 (6640e2d) |
| Clock, top | 889 ps at SS, WNS >= 0 | WNS -146.3 ps after placement, rough slice view | fmc_top_place_1 (a722dfa) |
| Slice utilization | 56% | 54.0% after placement | fmc_slice_place_1 |
| SLVT share | at most 32% per level | slice 7.4%, top 2.8% after placement | both placement runs |
| Channel between slices | at most 10 um | 4.2 um | fmc_top_place_1 |
| Descriptor rate | at least 990 per 1,000 cycles | not yet measured by the bench | |
| Slice update rate | at least 495 per 1,000 cycles | not yet measured by the bench | |
| Static IR drop | 3% (2.5% top, 0.5% slice) | not yet run | |
| Sign-off | SIGNOFF PASS at both levels | not yet run | |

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

It runs the sign-off groups lock, design, bench and mutants at both levels,
takes the slice through global placement with its placed-design and
floorplan checks and the equivalence proof, and runs the early sign-off of
both levels. Other targets: `make slice-place`, `make top-place`,
`make model` (protocol models, outside CI).
