"""Verilog models of the kit's cells, built from its Liberty with Yosys."""

import os

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
STAMPS = {"SEQ": "220123", "INVBUF": "220122"}


def cell_models(out_dir, lib_dir, run, fail):
    """Write the SS models of every flavour into out_dir once, and return their path.

    Without -lib the flops become registers that start unknown. The clock gates have a
    statetable, which read_liberty can't model, so each check writes their model itself.
    """
    path = os.path.join(out_dir, "asap7_cells.v")
    if os.path.exists(path) and os.path.getmtime(path) > os.path.getmtime(__file__):
        return path
    libraries = []
    for vt in ("L", "R", "SL"):
        for group in GROUPS:
            stamp = STAMPS.get(group, "211120")
            suffix = "" if group == "SEQ" else ".gz"
            library = os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_{stamp}.lib{suffix}")
            if not os.path.exists(library):
                fail(f"Liberty file {library} is missing")
            libraries.append(library)
    script = os.path.join(out_dir, "cells.ys")
    with open(script, "w") as stream:
        for library in libraries:
            stream.write(f"read_liberty -ignore_miss_func {library}\n")
        stream.write(f"write_verilog -noattr {path}.new\n")
    run(["yosys", "-q", "-s", script], os.path.join(out_dir, "cells.log"))
    os.replace(f"{path}.new", path)
    return path
