#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = Path(os.environ.get("FRONT_BUILD", "/var/cache/prse-build/front/unit"))

RTL = [
    "rtl/prse_clock_gate.sv",
    "rtl/prse_sram_2048x39.sv",
    "rtl/prse_secded_encoder.sv",
    "rtl/prse_secded_decoder.sv",
    "rtl/prse_ingress.sv",
    "rtl/prse_grid.sv",
    "rtl/prse_grid_reader.sv",
    "rtl/prse_reference.sv",
    "rtl/prse_correlator.sv",
    "rtl/prse_front.sv",
]

# name, generator options, bench options
CASES = [
    ("clean", "--occasions 4 --obs 1,2,3,4,5,6,7,8", ""),
    ("all_obs", "--occasions 8 --obs 1,2,3,4,5,6,7,8 --disable --pause", ""),
    ("steady8", "--occasions 4 --obs 8", "+steady=1"),
    ("framing", "--occasions 15 --obs 1,2,3,5,8 --disable --framing --pause", ""),
    ("long_pause", "--occasions 3 --obs 2,8 --long-pause", ""),
    ("inject", "--occasions 3 --obs 3,8 --inject --disable", "+inject=1"),
    ("store_wait", "--occasions 4 --obs 4,8 --pause", "+store_delay=3000 +pending_gap=500"),
]


def build(lanes):
    folder = BUILD / f"lanes{lanes}"
    folder.mkdir(parents=True, exist_ok=True)
    package = (ROOT / "rtl/prse_pkg.sv").read_text()
    package, count = re.subn(r"parameter int LANES = \d+;", f"parameter int LANES = {lanes};", package)
    if count != 1:
        sys.exit("LANES not found in prse_pkg")
    (folder / "prse_pkg.sv").write_text(package)
    sources = [str(folder / "prse_pkg.sv")] + [str(ROOT / f) for f in RTL]
    sources += [str(HERE / "models/ICGx1_ASAP7_75t_R.sv"), str(HERE / "models/fakeram7_2048x39.sv"),
                str(HERE / "front_tb.sv")]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--timescale", "1ns/1ps", "--top-module", "front_tb", "-Mdir", str(folder / "obj"), "-o", "front_tb"]
    command += sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return folder / "obj/front_tb"


def run_secded():
    folder = BUILD / "secded"
    folder.mkdir(parents=True, exist_ok=True)
    vectors = folder / "secded_vectors.hex"
    subprocess.run([sys.executable, str(HERE / "make_secded_vectors.py"), str(vectors)], check=True)
    command = ["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "secded_tb",
               "-Mdir", str(folder / "obj"), "-o", "secded_tb", str(HERE / "secded_tb.sv"),
               str(ROOT / "rtl/prse_secded_encoder.sv"), str(ROOT / "rtl/prse_secded_decoder.sv")]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    run = subprocess.run([str(folder / "obj/secded_tb"), f"+vectors={vectors}"], capture_output=True, text=True)
    passed = "SECDED PASS" in run.stdout and run.returncode == 0
    print(f"{'pass' if passed else 'FAIL'} secded encoder and decoder")
    return passed


def run_case(binary, lanes, name, generate, bench, seed):
    folder = binary.parent.parent
    stimulus = folder / f"{name}_{seed}.stim"
    expected = folder / f"{name}_{seed}.expected"
    actual = folder / f"{name}_{seed}.actual"
    result = subprocess.run([sys.executable, str(HERE / "make_front_case.py"), "--seed", str(seed),
                             "--stimulus", str(stimulus), "--expected", str(expected)] + generate.split(),
                            check=True, capture_output=True, text=True)
    tones = int(result.stdout.strip())
    # At two lanes the pace of 12 cycles stalls ingress at eight observations by design.
    if lanes == 2:
        bench = bench.replace("+steady=1", "")
    run = subprocess.run([str(binary), f"+stimulus={stimulus}", f"+output={actual}", f"+tones={tones}"] + bench.split(),
                         capture_output=True, text=True, timeout=600)
    lines = run.stdout.splitlines()
    summary = next((line for line in lines if line.startswith("LANES")), "no summary")
    passed = "FRONT PASS" in run.stdout and "%Error" not in run.stdout and run.returncode == 0
    if not passed:
        print("\n".join(lines[-15:]))
    want = expected.read_text().splitlines()
    got = actual.read_text().splitlines() if actual.exists() else []
    if want != got:
        passed = False
        for index, (a, b) in enumerate(zip(want, got)):
            if a != b:
                print(f"first difference at line {index}:\n  model {a}\n  rtl   {b}")
                break
        if len(want) != len(got):
            print(f"model {len(want)} lines, rtl {len(got)} lines")
    print(f"{'pass' if passed else 'FAIL'} lanes={lanes} {name} seed={seed}: {summary}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", default="2,3,4")
    parser.add_argument("--seeds", default="1")
    parser.add_argument("--only", default="")
    args = parser.parse_args()
    passed = failed = 0
    if not args.only:
        if run_secded():
            passed += 1
        else:
            failed += 1
    for lanes in [int(x) for x in args.lanes.split(",")]:
        binary = build(lanes)
        for name, generate, bench in CASES:
            if args.only and name not in args.only.split(","):
                continue
            for seed in [int(x) for x in args.seeds.split(",")]:
                if run_case(binary, lanes, name, generate, bench, seed):
                    passed += 1
                else:
                    failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
