#!/usr/bin/env python3
# ==========================================================================
# flat_early.py : outside arrivals with two ports below their minimum
# ==========================================================================
import pathlib
import sys

PORTS = [("upd_key[3]", "input"), ("upd_credit", "output"), ("evt_data[7]", "output"), ("evt_credit", "input"),
         ("now[1]", "input"), ("cfg_idle_timeout[2]", "input"), ("stat_hit", "output"), ("rst_n", "input"),
         ("scan_in[0]", "input"), ("scan_out[0]", "output")]
INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
REFERENCE = {"SS": 400.0, "TT": 300.0, "FF": 250.0}

# Outside arrival in ps against the reference, 400 where the budget is met.
# The input lies 15 ps below its 45 ps at FF, the output 15 ps below its
# 65 ps at SS, the scan output 10 ps below its 15 ps at FF in shift, and
# the fourth case 0.4 ps below, inside the check's 0.5 ps. The last is a
# functional port in shift mode, which the check leaves to func mode.
OUTSIDE = {
    ("u_slice0", "upd_key[3]", "func", "FF"): 30.0,
    ("u_slice3", "stat_hit", "func", "SS"): 50.0,
    ("u_slice1", "scan_out[0]", "shift", "FF"): 5.0,
    ("u_slice2", "cfg_idle_timeout[2]", "func", "TT"): 84.6,
    ("u_slice2", "now[1]", "shift", "FF"): 10.0,
}

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
lines = []
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        reference = REFERENCE[corner]
        lines.append(f"summary\t{mode}\t{corner}\tflat\t20.00\t0.00\t5.00\t0.00")
        lines.append(f"summary\t{mode}\t{corner}\tslice\t40.00\t0.00\t10.00\t0.00")
        for instance in INSTANCES:
            lines.append(f"reference\t{mode}\t{corner}\t{instance}\t{instance}/r_q/CLK\t{reference:.2f}")
        for port, direction in PORTS:
            lines.append(f"port\t{mode}\t{corner}\tslice\t{port}\t{direction}\t100.00\t30.00")
            for instance in INSTANCES:
                lines.append(f"port\t{mode}\t{corner}\t{instance}\t{port}\t{direction}\t150.00\t40.00")
                outside = OUTSIDE.get((instance, port, mode, corner), 400.0)
                if direction == "input":
                    lines.append(f"early\t{mode}\t{corner}\t{instance}\t{port}\t{direction}\t"
                                 f"{reference + outside:.2f}\t{reference:.2f}\tnone")
                else:
                    # The output changes 100 ps after the reference, and the top
                    # keeps outside + 100 ps of hold slack behind it.
                    lines.append(f"early\t{mode}\t{corner}\t{instance}\t{port}\t{direction}\t"
                                 f"{reference + 100.0:.2f}\t{reference:.2f}\t{outside + 100.0:.2f}")
(folder / "results.tsv").write_text("\n".join(lines) + "\n")
