#!/usr/bin/env python3
# ============================================================================
# power_split.py  --  workload power by class and SRAM enable duty
# ============================================================================
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SRAM_CELL = "fakeram7_64x256"


def sram_clock_energy_pj(liberty):
    # Rise and fall energy of the clock pin, each one value across slews
    text = Path(liberty).read_text()
    pin = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        sys.exit(f"power split: no clk pin in {liberty}")
    energies = {}
    for edge in ("rise", "fall"):
        found = re.search(edge + r'_power\([^)]*\)\s*\{[^}]*values\s*\("([^"]*)"\)', pin.group(1), re.S)
        if not found:
            sys.exit(f"power split: no {edge} power on the clk pin of {liberty}")
        values = {float(value) for value in found.group(1).split(",")}
        if len(values) != 1:
            sys.exit(f"power split: clk {edge} power of {liberty} depends on slew, {sorted(values)}")
        energies[edge] = values.pop()
    return energies


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        found = pattern.match(line.strip())
        if found:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder of a build")
    parser.add_argument("--limits", required=True, help="limits file with the [power] adder")
    parser.add_argument("--liberty", required=True, help="the SRAM's Liberty")
    args = parser.parse_args()
    signoff = Path(args.signoff)

    adder_mw = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"][SRAM_CELL]
    energy = sram_clock_energy_pj(args.liberty)
    report = json.load(open(signoff / "report.json"))["figures"]

    # Groups as the sign-off power run formed them
    groups = {}
    for line in open(signoff / "power" / "clocks.log"):
        if line.startswith("GROUP "):
            _, group, name = line.split(None, 2)
            groups.setdefault(name.strip(), group)
    if not groups:
        sys.exit("power split: no GROUP line in clocks.log")

    classes = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    srams = {}
    hold = [0.0, 0]
    with open(signoff / "power" / "instances.tsv") as table:
        header = table.readline().split()
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power split: unexpected header {header}")
        for line in table:
            name, cell, internal, switching, leakage, _ = line.rstrip("\n").split("\t")
            internal, switching, leakage = float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3
            if cell == SRAM_CELL:
                key = "sram"
                srams[name] = (internal, switching, leakage)
            elif groups.get(name) == "clock":
                if name.startswith("sram_clock_"):
                    key = "clock: SRAM clock cells"
                elif "u_icg" in name or cell.startswith("ICG"):
                    key = "clock: clock gates"
                elif name.endswith("ring_clk"):
                    key = "clock: ring_clk tree buffers"
                else:
                    key = "clock: clk tree buffers"
            elif groups.get(name) == "sequential":
                key = "registers"
            else:
                key = "combinational"
                if name.startswith("hold") or cell.startswith("HB"):
                    hold[0] += internal + switching + leakage
                    hold[1] += 1
            entry = classes[key]
            entry[0] += internal
            entry[1] += switching
            entry[2] += leakage
            entry[3] += 1

    # ------------------------------------------------------------------------
    # Classes
    # ------------------------------------------------------------------------
    total = 0.0
    print(f"{'class':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'class_mw':>9s}")
    sram = classes["sram"]
    sram_mw = sram[0] + sram[1] + sram[2] + adder_mw * sram[3]
    print(f"{'SRAMs, Liberty power':34s} {sram[3]:7d} {sram[0]:9.3f} {sram[1]:9.3f} {sram[2]:9.3f} {sram[0] + sram[1] + sram[2]:9.3f}")
    print(f"{'SRAMs, limits adder':34s} {sram[3]:7d} {'':9s} {'':9s} {'':9s} {adder_mw * sram[3]:9.3f}")
    total += sram_mw
    clock_keys = sorted(key for key in classes if key.startswith("clock"))
    clock_mw = 0.0
    for key in clock_keys:
        entry = classes[key]
        print(f"{key:34s} {entry[3]:7d} {entry[0]:9.3f} {entry[1]:9.3f} {'':9s} {entry[0] + entry[1]:9.3f}")
        clock_mw += entry[0] + entry[1]
    total += clock_mw
    for key in ("registers", "combinational"):
        entry = classes[key]
        print(f"{key:34s} {entry[3]:7d} {entry[0]:9.3f} {entry[1]:9.3f} {'':9s} {entry[0] + entry[1]:9.3f}")
        total += entry[0] + entry[1]
    leakage = sum(entry[2] for key, entry in classes.items() if key != "sram")
    print(f"{'standard-cell leakage':34s} {'':7s} {'':9s} {'':9s} {leakage:9.3f} {leakage:9.3f}")
    total += leakage
    print(f"{'sum':34s} {'':7s} {'':9s} {'':9s} {'':9s} {total:9.3f}")
    print(f"sign-off power_mw {report['power_mw']:.3f}, macro_power_mw {report['macro_power_mw']:.3f}, "
          f"clock_power_mw {report['clock_power_mw']:.3f}")
    print(f"classes: SRAMs {sram_mw:.2f}, clock network {clock_mw:.2f}, "
          f"registers {classes['registers'][0] + classes['registers'][1]:.2f}, "
          f"combinational {classes['combinational'][0] + classes['combinational'][1]:.2f}, "
          f"leakage {leakage:.2f} mW")
    print(f"of the combinational class, {hold[1]} hold cells draw {hold[0]:.3f} mW with their leakage")

    # ------------------------------------------------------------------------
    # SRAM enables and a clock gated on them
    # ------------------------------------------------------------------------
    activity = read_activity(signoff / "activity" / "activity.tcl")
    print()
    print(f"{'SRAM':28s} {'ce_duty':>8s} {'clk_pin_mw':>10s} {'other_mw':>9s} {'now_mw':>8s} {'gated_mw':>9s}")
    duty_sum = 0.0
    gated_total = 0.0
    clock_pin_total = 0.0
    for name in sorted(srams):
        internal, switching, leakage = srams[name]
        try:
            clock_rate, _ = activity[f"{name}.clk"]
            _, duty = activity[f"{name}.ce_in"]
        except KeyError as missing:
            sys.exit(f"power split: no activity for {missing}")
        # Half the transitions rise and half fall
        clock_pin = clock_rate / 2 * (energy["rise"] + energy["fall"]) * 1e-12 * 1e3
        other = internal - clock_pin
        now = internal + switching + leakage + adder_mw
        gated = clock_pin * duty + other + switching + leakage + adder_mw
        duty_sum += duty
        gated_total += gated
        clock_pin_total += clock_pin
        print(f"{name:28s} {100 * duty:7.2f}% {clock_pin:10.4f} {other + switching + leakage:9.4f} {now:8.4f} {gated:9.4f}")
    print(f"sum of duties {duty_sum:.3f}, SRAMs enabled in an average cycle; clock pins {clock_pin_total:.3f} mW of "
          f"{sram[0]:.3f} mW internal; SRAMs {sram_mw:.2f} mW now, {gated_total:.2f} mW with the clock gated")
    if abs(total - report["power_mw"]) > 0.01:
        sys.exit(f"power split: classes sum to {total:.3f} mW, sign-off gives {report['power_mw']:.3f} mW")
    print("POWER SPLIT PASS")


if __name__ == "__main__":
    main()
