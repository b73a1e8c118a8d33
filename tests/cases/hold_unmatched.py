#!/usr/bin/env python3
# ==========================================================================
# hold_unmatched.py : slice hold results with one buffer missing at SS
# ==========================================================================
import pathlib
import sys

HEADER = ["record", "level", "corner", "buffer", "cell", "chain", "start_pin", "start_kind", "launch_clock_pin",
          "launch_leaf", "launch_arrival", "clock_to_output", "end_pin", "end_kind", "capture_clock_pin",
          "capture_leaf", "capture_arrival", "uncertainty", "pessimism", "margin", "slack", "hold_delay",
          "hold_buffers", "other_cells"]

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for corner, buffers in (("FF", ["hold1", "hold2", "hold3"]), ("SS", ["hold1", "hold2"])):
    lines = ["\t".join(HEADER)]
    for name in buffers:
        lines.append("\t".join(["buffer", "fmc_slice", corner, name, "BUFx2_ASAP7_75t_R", name,
                                "u_a$_DFF_P_/QN", "register", "u_a$_DFF_P_/CLK", "clknet_leaf_1", "100.0", "40.0",
                                "u_b$_DFF_P_/SI", "register", "u_b$_DFF_P_/CLK", "clknet_leaf_2", "130.0", "8.0",
                                "0.0", "9.0", "20.0", "15.0", "1", "0"]))
    lines.append("\t".join(["sram", "fmc_slice", corner, "u_ram", "120.0", "140.0", "4", "118.0", "4", "106.0"]))
    lines.append("\t".join(["end", "fmc_slice", corner, str(len(buffers)), str(len(buffers)), "10.0"]))
    (folder / f"fmc_slice_{corner}.tsv").write_text("\n".join(lines) + "\n")
