#!/usr/bin/env python3
# ==========================================================================
# flat_budget.py : flat results with one port over its budget
# ==========================================================================
import pathlib
import sys

PORTS = [("upd_key[3]", "input"), ("upd_credit", "output"), ("evt_data[7]", "output"), ("evt_credit", "input"),
         ("now[1]", "input"), ("cfg_idle_timeout[2]", "input"), ("stat_hit", "output"), ("rst_n", "input"),
         ("scan_in[0]", "input"), ("scan_out[0]", "output")]
INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
lines = []
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        lines.append(f"summary\t{mode}\t{corner}\tflat\t20.00\t0.00\t5.00\t0.00")
        lines.append(f"summary\t{mode}\t{corner}\tslice\t40.00\t0.00\t10.00\t0.00")
        for port, direction in PORTS:
            lines.append(f"port\t{mode}\t{corner}\tslice\t{port}\t{direction}\t100.00\t30.00")
            for instance in INSTANCES:
                # u_slice2 needs 20 ps more than the upd_* budget gives
                setup = "80.00" if (instance, port, mode) == ("u_slice2", "upd_key[3]", "func") else "150.00"
                lines.append(f"port\t{mode}\t{corner}\t{instance}\t{port}\t{direction}\t{setup}\t40.00")
(folder / "results.tsv").write_text("\n".join(lines) + "\n")
