#!/usr/bin/env python3
"""Clock skew, insertion delay and clock slew of the final titlis_lac layout, in every mode and corner."""

import argparse
import os
import pathlib
import statistics
import subprocess
import sys

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
MODES = ("func", "shift")

# LIMITS
# The SRAMs' input hold grows with the slew at their clock pins, and the hold buffers were
# sized for 0.2 ns. The tree is built for 0.15 ns of skew; 0.3 ns keeps every register within
# the 300 ps of the mean arrival that the port budgets allow.
SRAM_SLEW_NS = 0.2
SKEW_NS = 0.3


def measure(args, mode, corner, folder):
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram"
    libs = [platform / f"lib/sg13g2_stdcell_{corner}.lib", kit / f"lib/{args.sram}_{CORNERS[corner]}.lib"]
    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef", kit / f"lef/{args.sram}.lef"]
    spef = ""
    if args.spef_dir:
        spef = pathlib.Path(args.spef_dir) / f"{corner}.spef"
        if not spef.exists():
            sys.exit(f"FAIL  no parasitics for {corner}: {spef}")
    out = folder / f"{mode}_{corner}.txt"
    env = dict(os.environ, CLOCK_LEFS=" ".join(map(str, lefs)), CLOCK_LIBS=" ".join(map(str, libs)),
               CLOCK_DEF=str(args.def_file), CLOCK_SDC=str(args.sdc), CLOCK_SPEF=str(spef),
               CLOCK_MODE=mode, CLOCK_OUT=str(out), SRAM_MACRO=args.sram)
    log = folder / f"{mode}_{corner}.log"
    with open(log, "w") as handle:
        done = subprocess.run(["openroad", "-no_splash", "-exit", str(pathlib.Path(__file__).with_name("clock_measure.tcl"))],
                              env=env, stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode or not out.exists():
        sys.exit(f"FAIL  the timer stopped in {mode} at {corner}; see {log}")
    sinks, tree = [], []
    for line in out.read_text().splitlines():
        fields = line.split()
        if fields[0] == "sink":
            sinks.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
        else:
            tree.append((fields[1], float(fields[2])))
    return sinks, tree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef-dir", help="CORNER.spef for each corner; without it wires are estimated from placement")
    parser.add_argument("--out", required=True, help="folder for the timer's logs and pin lists")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--sram", default=os.environ.get("SRAM_MACRO", SRAM), help="the ring's macro")
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    if not args.spef_dir:
        print("note: no parasitics given; wires are estimated from placement")

    failures = []
    print(f"{'mode':<6} {'corner':<16} {'clock':<11} {'sinks':>6} {'latency min/mean/max ns':>24} "
          f"{'skew ns':>8} {'SRAM slew ns':>13} {'tree slew ns':>13}")
    for mode in args.modes:
        for corner in args.corners:
            sinks, tree = measure(args, mode, corner, folder)
            clocks = sorted({clock for _, _, clock, _, _ in sinks})
            if not clocks:
                failures.append(f"{mode} {corner}: no clocked sink found")
            for clock in clocks:
                flops = [latency for _, cell, name, latency, _ in sinks if name == clock and cell != args.sram]
                srams = [(pin, slew) for pin, cell, name, _, slew in sinks if name == clock and cell == args.sram]
                if not flops:
                    failures.append(f"{mode} {corner} {clock}: no register on the tree")
                    continue
                skew = max(flops) - min(flops)
                worst_sram = max(srams, key=lambda item: item[1]) if srams else ("none", 0.0)
                worst_tree = max((slew for _, slew in tree), default=0.0)
                print(f"{mode:<6} {corner:<16} {clock:<11} {len(flops):>6} "
                      f"{min(flops):>8.3f}/{statistics.mean(flops):.3f}/{max(flops):.3f} "
                      f"{skew:>8.3f} {worst_sram[1]:>13.3f} {worst_tree:>13.3f}")
                if skew > SKEW_NS:
                    failures.append(f"{mode} {corner} {clock}: skew {skew:.3f} ns over {SKEW_NS} ns")
                for pin, slew in srams:
                    if slew > SRAM_SLEW_NS:
                        failures.append(f"{mode} {corner} {clock}: slew {slew:.3f} ns at {pin}, over {SRAM_SLEW_NS} ns")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  skew within {SKEW_NS} ns and SRAM clock slew within {SRAM_SLEW_NS} ns in every mode and corner")


if __name__ == "__main__":
    main()
