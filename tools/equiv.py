import argparse
import os
import re
import shutil


def strip_port(text, port):
    """The netlist without one output port: its declaration, its assigns and its pin connections go."""
    text = re.sub(r"^\s*assign\s+%s(\[\d+\])?\s*=.*?;\s*\n" % port, "", text, flags=re.M)
    text = re.sub(r"^\s*output\s+(\[\d+:\d+\]\s+)?%s\s*;\s*\n" % port, "", text, flags=re.M)
    text = re.sub(r"\.(\w+)\(\s*%s(\[\d+\])?\s*\)" % port, r".\1()", text)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",") if p.strip() != port]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    if re.search(r"\b%s\b" % port, text):
        raise SystemExit("equiv: %s is still named in the netlist" % port)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Inputs are copied below the real path, because eqcheck rejects inputs in its working folder and links
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    shutil.copy(args.reference, os.path.join(inputs, "ref.v"))
    shutil.copy(args.reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))
    with open(args.netlist) as stream:
        netlist = strip_port(stream.read(), "scan_out")
    with open(os.path.join(inputs, "net.v"), "w") as stream:
        stream.write(netlist)

    libs = ", ".join("'%s'" % os.path.realpath(lib) for lib in args.libs.split())
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'hoodoo_rmd'",
        "verilog_design2_top: 'hoodoo_rmd'",
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "threads: %s" % args.threads,
        "budget_wall_s: 3600",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(out, "job.yaml"), "w") as stream:
        stream.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
