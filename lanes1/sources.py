#!/usr/bin/env python3
"""Sources of vieques_iommu_lanes1, written from release 1.3's patched tree."""
import argparse
import json
import os
import re
import shutil
import sys


class SourceError(Exception):
    pass


def expect_once(text, pattern, where, flags=0):
    count = len(re.findall(pattern, text, flags=flags))
    if count != 1:
        raise SourceError(f"{where}: expected exactly one match of {pattern}, found {count}")


def substitute(text, pattern, replacement, where, flags=0):
    expect_once(text, pattern, where, flags)
    return re.sub(pattern, replacement, text, flags=flags)


def read(path):
    if not os.path.isfile(path):
        raise SourceError(f"{path}: missing")
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="build/eco/keep_snapshot/src")
    parser.add_argument("--design", default="lanes1/design.json")
    parser.add_argument("--out", default="build/lanes1/src")
    args = parser.parse_args()

    # Written beside the old tree and swapped in at the end, so that a failure
    # leaves no half-written tree behind.
    out = args.out + ".new"
    if os.path.exists(out):
        shutil.rmtree(out)

    # RTL: the top under its own name, with one lane by default
    rtl_in = os.path.join(args.source, "rtl")
    top_file = os.path.join(rtl_in, "vieques_iommu.sv")
    top = read(top_file)
    top = substitute(top, r"^module vieques_iommu #\(", "module vieques_iommu_lanes1 #(", top_file, re.M)
    top = substitute(top, r"^(\s*)parameter int LANES = 2$", r"\1parameter int LANES = 1", top_file, re.M)
    write(os.path.join(out, "rtl", "vieques_iommu_lanes1.sv"), top)

    rtl_files = ["rtl/vieques_iommu_lanes1.sv"]
    for name in sorted(os.listdir(rtl_in)):
        if not name.endswith(".sv") or name == "vieques_iommu.sv":
            continue
        shutil.copy(os.path.join(rtl_in, name), os.path.join(out, "rtl", name))
        rtl_files.append(f"rtl/{name}")

    # vq_pkg must be read first
    if "rtl/vq_pkg.sv" not in rtl_files:
        raise SourceError(f"{rtl_in}: no vq_pkg.sv")
    rtl_files.remove("rtl/vq_pkg.sv")
    rtl_files.insert(0, "rtl/vq_pkg.sv")

    # Macro models
    models_in = os.path.join(args.source, "models")
    model_files = []
    os.makedirs(os.path.join(out, "models"))
    for name in sorted(os.listdir(models_in)):
        if name.endswith(".sv"):
            shutil.copy(os.path.join(models_in, name), os.path.join(out, "models", name))
            model_files.append(f"models/{name}")
    if not model_files:
        raise SourceError(f"{models_in}: no macro models")

    # Bench top: the one-lane bench on the renamed top
    tb_in = os.path.join(args.source, "tb")
    bench_file = os.path.join(tb_in, "vieques_iommu_lanes1_tb.sv")
    bench = read(bench_file)
    bench = substitute(bench, r"^// Bench top for vieques_iommu built with one lane$",
                       "// Bench top for vieques_iommu_lanes1", bench_file, re.M)
    bench = substitute(bench, r"^(\s*)vieques_iommu #\(\.LANES\(1\)\) dut \(\.\*\);$",
                       r"\1vieques_iommu_lanes1 dut (.*);", bench_file, re.M)
    expect_once(bench, r"^\s*vq_bench #\(\.LANES\(1\)\) bench \(\.\*\);$", bench_file, re.M)
    write(os.path.join(out, "tb", "vieques_iommu_lanes1_tb.sv"), bench)

    tb_files = ["tb/vq_model_pkg.sv", "tb/vq_bench.sv", "tb/vieques_iommu_lanes1_tb.sv"]
    write(os.path.join(out, tb_files[0]), read(os.path.join(args.source, tb_files[0])))

    # Bench body: the grant check in every run, and its own test
    body_file = os.path.join(tb_in, "vq_bench.sv")
    body = read(body_file)
    body = substitute(body, r"^(    // Acceptance\n)", r"    grant_edge(ready, valid);\n\n\1", body_file, re.M)
    body = substitute(body, r"^(  //-+\n  // Run\n)", r'  `include "vq_grant.svh"\n\n\1', body_file, re.M)
    body = substitute(body, r'^([ \t]*)("hstatus": test_hstatus\(\);\n)', r'\1\2\1"grant": test_grant();\n', body_file, re.M)
    write(os.path.join(out, tb_files[1]), body)
    grant_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tb", "vq_grant.svh")
    write(os.path.join(out, "tb", "vq_grant.svh"), read(grant_file))
    write(os.path.join(out, "tb", "files.f"), "\n".join(["+incdir+tb"] + rtl_files + model_files + tb_files) + "\n")

    # Runs: those that sign-off runs, from the design file
    design = json.loads(read(args.design))
    plusargs = (design.get("bench") or {}).get("plusargs") or []
    if not plusargs:
        raise SourceError(f"{args.design}: the bench has no runs")
    write(os.path.join(out, "tb", "runs.txt"), "\n".join(plusargs) + "\n")

    # Bench script: the one-lane top by default, every line of runs.txt
    script_file = os.path.join(tb_in, "run_bench.sh")
    script = read(script_file)
    script = substitute(script, r"^top=vieques_iommu_tb$", "top=vieques_iommu_lanes1_tb", script_file, re.M)
    script = substitute(script, r"^# The one-lane top runs a subset.*?^fi\n",
                        "runs=$(grep -v '^[[:space:]]*$' tb/runs.txt | grep -v '^#')\n", script_file, re.M | re.S)
    write(os.path.join(out, "tb", "run_bench.sh"), script)
    os.chmod(os.path.join(out, "tb", "run_bench.sh"), 0o755)

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.rename(out, args.out)
    print(f"{args.out}: {len(rtl_files)} RTL files, {len(model_files)} models, {len(plusargs)} runs")


if __name__ == "__main__":
    try:
        main()
    except SourceError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
