#!/usr/bin/env python3
"""Four-state reset check of circle_lde in Icarus Verilog: no control output unknown after reset."""

import argparse
import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def sources(rtl_dir):
    # Packages compile before the modules that import them
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
    models.sort(key=lambda path: not path.endswith("_pkg.sv"))
    rtl = sorted(glob.glob(os.path.join(rtl_dir, "*.sv")))
    return models + rtl + [os.path.join(ROOT, "tb", "reset_x_tb.sv")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder (default rtl/)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "reset_x"), help="work folder")
    parser.add_argument("--core-reset-ns", type=float, help="core reset length instead of the minimum")
    parser.add_argument("--apb-reset-ns", type=float, help="APB reset length instead of the minimum")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    image = os.path.join(args.build, "reset_x.vvp")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb"] + sources(args.rtl)
    result = subprocess.run(compile_command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        print("reset_x_check: FAIL (Icarus could not compile the design)")
        return 1

    run_command = ["vvp", "-n", image]
    if args.core_reset_ns is not None:
        run_command.append("+core_reset_ns=%g" % args.core_reset_ns)
    if args.apb_reset_ns is not None:
        run_command.append("+apb_reset_ns=%g" % args.apb_reset_ns)
    try:
        result = subprocess.run(run_command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("reset_x_check: FAIL (simulation timed out)")
        return 1
    sys.stdout.write(result.stdout + result.stderr)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    passed = result.returncode == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
    print("reset_x_check: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
