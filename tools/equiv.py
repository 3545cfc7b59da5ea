#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def drop_ports(text, ports):
    # The dropped outputs become plain wires of the netlist copy.
    for port in ports:
        text = re.sub(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
        text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--drop", nargs="*", default=[])
    parser.add_argument("--libraries", nargs="+", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="3600")
    args = parser.parse_args()

    # eqcheck takes no path through a link, and its inputs one folder below it.
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(inputs)

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference,
               "--findings", os.path.join(folder, "findings.txt"), "--threads", args.threads]
    for library in args.libraries:
        command += ["--lib", library]
    for port in args.drop:
        command += ["--remove-port", port]
    subprocess.run(command + args.sources.split(), check=True)

    netlist = os.path.join(inputs, "net.v")
    with open(args.netlist) as source, open(netlist, "w") as copy:
        copy.write(drop_ports(source.read(), args.drop))

    held = {}
    for item in args.hold:
        name, value = item.split("=")
        held[name] = int(value)
    job = os.path.join(folder, "job.yaml")
    with open(job, "w") as out:
        out.write("input_paths:\n")
        out.write("  - ['in/ref.v', 'in/ref.v.boxes']\n")
        out.write("  - ['in/net.v', 'in/ref.v.boxes']\n")
        out.write(f"verilog_design1_top: '{args.top}'\n")
        out.write(f"verilog_design2_top: '{args.top}'\n")
        out.write("liberty_files: [" + ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.libraries) + "]\n")
        out.write("mode: replace\n")
        out.write("golden_x: free\n")
        out.write("coarse_cells: true\n")
        out.write("clock: ['clk']\n")
        if held:
            out.write("constants: {" + ", ".join(f"{name}: {value}" for name, value in held.items()) + "}\n")
        out.write(f"hints: ['{os.path.realpath(args.hints)}']\n")
        out.write(f"threads: {args.threads}\n")
        out.write(f"budget_wall_s: {args.wall}\n")
        out.write("report_json: report.json\n")
        out.write("log_file: eqcheck.log\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    print(f"equiv.py: eqcheck exit {result.returncode}" + (", proved equal" if result.returncode == 0 else ", not proved"))
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
