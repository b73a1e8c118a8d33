#!/usr/bin/env python3
# ==========================================================================
# flat_minimum.py : flat results with one port below its minimum
# ==========================================================================
import pathlib
import sys

PORTS = [("upd_key[3]", "input"), ("upd_credit", "output"), ("evt_data[7]", "output"), ("evt_credit", "input"),
         ("now[1]", "input"), ("cfg_idle_timeout[2]", "input"), ("stat_hit", "output"), ("rst_n", "input"),
         ("scan_in[0]", "input"), ("scan_out[0]", "output")]
INSTANCES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]

# Flat hold where it differs from the slice alone (30 ps). The second case
# lies 0.4 ps below, inside the check's 0.5 ps, and must not be counted.
FLAT_HOLD = {
    ("u_slice1", "now[1]", "func", "FF"): "18.00",
    ("u_slice3", "evt_credit", "shift", "TT"): "29.60",
}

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
                hold = FLAT_HOLD.get((instance, port, mode, corner), "40.00")
                lines.append(f"port\t{mode}\t{corner}\t{instance}\t{port}\t{direction}\t150.00\t{hold}")
(folder / "results.tsv").write_text("\n".join(lines) + "\n")
