#!/usr/bin/env python3
"""Write the eqcheck job that proves a netlist of vieques_iommu or its derivative against the RTL."""

import argparse
import re
import shutil
from pathlib import Path

CLOCKS = ("core_clk", "hclk")


def without_port(text, port, top):
    """The netlist with an output port turned into a wire, as the reference lacks it."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"eqcheck_job: no module {top} in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"eqcheck_job: the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + port + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        raise SystemExit(f"eqcheck_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="vieques_iommu")
    parser.add_argument("--golden", type=Path, help="a netlist to prove against, in place of the RTL's ref.v")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--stages", type=Path, required=True)
    parser.add_argument("--lib", type=Path, action="append", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=6)
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    folder = args.folder.resolve()
    inputs = folder / "in"
    text = args.netlist.read_text()
    for port in args.remove_port:
        text = without_port(text, port, args.top)
    (inputs / "netlist.v").write_text(text)
    if args.golden:
        golden = args.golden.read_text()
        for port in args.remove_port:
            golden = without_port(golden, port, args.top)
        (inputs / "golden.v").write_text(golden)
    shutil.rmtree(inputs / "stages", ignore_errors=True)
    shutil.copytree(args.stages.resolve(), inputs / "stages")

    libraries = ", ".join(f"'{lib.resolve()}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in CLOCKS)
    # A synthesized golden holds library cells and macros alone, like the
    # netlist, so it needs neither the boxes of ref.v nor word cells.
    if args.golden:
        paths = "  - 'in/golden.v'\n  - 'in/netlist.v'"
        coarse = "false"
    else:
        paths = "  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/netlist.v', 'in/ref.v.boxes']"
        coarse = "true"
    job = f"""input_paths:
{paths}
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: {coarse}
clock: [{clocks}]
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: report.json
log_file: eqcheck.log
"""
    (folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
