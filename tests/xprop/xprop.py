#!/usr/bin/env python3
"""Four-state reset simulation of the seward_eq RTL in Icarus Verilog."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent


def fail(message):
    print(f"xprop: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--replace", type=Path, action="append", default=[], metavar="FILE",
                        help="use FILE in place of the RTL file of the same name")
    parser.add_argument("--out", type=Path, default=Path("build/xprop"))
    args = parser.parse_args()

    files = json.loads(args.design.read_text())["files"]
    out = args.out
    shutil.rmtree(out / "rtl", ignore_errors=True)
    (out / "rtl").mkdir(parents=True)

    # copies of the rtl, with any replacement
    copies = []
    for name in files:
        source = Path(name)
        for replacement in args.replace:
            if replacement.name == source.name:
                print(f"{name} replaced by {replacement}")
                source = replacement
        copy = out / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, copy)
        copies.append(copy)
    unused = [str(path) for path in args.replace if path.name not in {Path(name).name for name in files}]
    if unused:
        fail(f"no RTL file to replace by {' '.join(unused)}")

    # Icarus 13 cannot parse the |-> of a concurrent assertion, nor a genvar inside an
    # instance port expression next to an array assignment indexed by the same genvar.
    # The patch rewrites those lines of the copies into equivalent forms.
    patched = subprocess.run(["patch", "-p1", "-s", "-d", str(out), "-i", str(HERE / "icarus.patch")],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if patched.returncode != 0:
        fail(f"icarus.patch no longer applies to the RTL:\n{patched.stdout}")

    # Concurrent assertions that the patch leaves with |-> (the multicycle checks, which use
    # $stable and $past) are taken out of the copies; the bench evaluates them, and none of
    # them drives a signal.
    removed = 0
    for copy in copies:
        text = copy.read_text()
        kept = re.sub(r"assert property \((?:(?!;).)*?\|->(?:(?!;).)*?else \$error\((?:(?!;).)*?\);",
                      lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        removed += text.count("|->") - kept.count("|->")
        copy.write_text(kept)
    if any("|->" in copy.read_text() for copy in copies):
        fail("an assertion with |-> is left that neither the patch nor its removal covers")
    print(f"assertions with |-> taken out of the copies: {removed}")

    # build
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "xprop_tb",
               "-o", str(out / "xprop.vvp"), str(HERE / "xprop_tb.sv")]
    command += [str(path) for path in copies + models]
    with open(out / "iverilog.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        fail(f"iverilog failed, see {out / 'iverilog.log'}")

    # run
    start = time.time()
    run = subprocess.run(["vvp", "-n", str(out / "xprop.vvp")], stdout=subprocess.PIPE,
                         stderr=subprocess.STDOUT, text=True)
    seconds = time.time() - start
    (out / "xprop.log").write_text(run.stdout)
    print(run.stdout, end="")
    print(f"simulation {seconds:.0f} s")
    passed = run.returncode == 0 and "XPROP PASS" in run.stdout
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
