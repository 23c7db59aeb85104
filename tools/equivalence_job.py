"""Folder of one equivalence job.

Reads a job template (tools/equivalence_*.yml), the reference that the synthesis
program wrote with its boxes file, the folder of inner synthesis stages and
the netlist to prove. Writes into the job folder, which must be a real path
(no symbolic link on the way, as the equivalence program refuses one):

- in/ref.v and in/ref.v.boxes, copies of the reference;
- in/stages, a copy of the stages;
- in/net.v, the netlist with the named output ports turned into plain wires,
  since the reference lacks them (the scan outputs);
- job.yml, the template with $ASAP7_PLATFORM and the other variables of the
  environment filled in.

    python3 tools/equivalence_job.py --template T.yml --reference ref.v --stages DIR
        --netlist net.v --drop-port scan_out --out JOBDIR
"""

import argparse
import os
import re
import shutil
import sys


def drop_ports(text, ports):
    for port in ports:
        header = re.match(r"\s*module\s+\S+\s*\((.*?)\);", text, re.S)
        if not header:
            raise ValueError("the netlist has no module header")
        names = [n.strip() for n in header.group(1).split(",")]
        if port not in names:
            raise ValueError(f"the netlist has no port {port}")
        kept = ",\n    ".join(n for n in names if n != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
        if count != 1:
            raise ValueError(f"the output {port} is declared {count} times")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--template", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    try:
        if os.path.isdir(inputs):
            shutil.rmtree(inputs)
        os.makedirs(inputs)
        shutil.copy(args.reference, os.path.join(inputs, "ref.v"))
        shutil.copy(args.reference + ".boxes", os.path.join(inputs, "ref.v.boxes"))
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        with open(args.netlist) as handle:
            netlist = drop_ports(handle.read(), args.drop_port)
        with open(os.path.join(inputs, "net.v"), "w") as handle:
            handle.write(netlist)
        with open(args.template) as handle:
            job = os.path.expandvars(handle.read())
        if "$" in job:
            raise ValueError(f"{args.template}: a variable is not set: {job[job.index('$'):][:40]}")
        with open(os.path.join(out, "job.yml"), "w") as handle:
            handle.write(job)
    except (OSError, ValueError) as error:
        print(f"eqcheck_job: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"eqcheck_job: {out}: job.yml, in/net.v from {args.netlist} without {', '.join(args.drop_port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
