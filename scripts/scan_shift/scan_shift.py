#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  --  scan shift simulation of a netlist's chains
# ============================================================================
import argparse
import glob
import os
import re
import subprocess
import sys

import cell_models

CHAINS = 16
RING_CHAIN = CHAINS - 1
FIRST_STAGE = re.compile(r"sync\.stage\[0\]")
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def fail(message):
    print("scan_shift: FAIL: " + message)
    sys.exit(1)


def liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    pattern = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM",
                           "asap7sc7p5t_%s_%s_SS_nldm_*.lib*")
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(pattern % (group, flavour)))
            if not found:
                fail("no Liberty for %s %s" % (group, flavour))
            files.append(found[0])
    return files


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "clock", "length", "first", "last"]:
            fail("%s: unexpected header %s" % (path, header))
        for line in handle:
            chain, clock, length, first, last = line.rstrip("\n").split("\t")
            chains[int(chain)] = (clock, int(length), first, last)
    if sorted(chains) != list(range(CHAINS)):
        fail("%s lists chains %s" % (path, sorted(chains)))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", nargs="?")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "vallenar_lsu", "scan_shift"))
    options = parser.parse_args()
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)
    netlist = os.path.abspath(options.netlist)

    # Flip-flops of the netlist
    with open(netlist) as handle:
        text = handle.read()
    # Spare flip-flops (spare_*) are counted apart, since their scan inputs
    # stay tied and no chain holds them.
    names = re.findall(r"^\s*SDFH\w+\s+\\?(\S+)", text, re.M)
    spare_flops = sum(1 for name in names if name.startswith("spare_"))
    scan_flops = len(names) - spare_flops
    plain_flops = len(re.findall(r"^\s*(DFF|SDFL|DHL|DLL)\w+\s", text, re.M))
    print("scan_shift: %d scan flip-flops, %d spare flip-flops left out, %d other flip-flops or latches"
          % (scan_flops, spare_flops, plain_flops))
    if plain_flops:
        fail("%d flip-flops or latches are not scan flip-flops" % plain_flops)
    if scan_flops == 0:
        fail("the netlist has no scan flip-flop")

    chains = read_chains(options.chains) if options.chains else None
    if chains:
        longest = max(length for _, length, _, _ in chains.values())
    else:
        longest = scan_flops
    cycles = longest + 200

    # Models, file list and simulation
    models = os.path.join(out, "cell_models.v")
    try:
        count = cell_models.write_models(netlist, liberty_files(), models, skip={"fakeram7_64x256"})
    except ValueError as error:
        fail(str(error))
    print("scan_shift: %d cell models from the kit's Liberty" % count)

    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        for path in (models, os.path.join(ROOT, "tb", "fakeram7_64x256.sv"), netlist,
                     os.path.join(HERE, "scan_shift_tb.sv")):
            handle.write(path + "\n")

    log = os.path.join(out, "scan_shift.log")
    command = [os.path.join(ROOT, "tools", "simulate.sh"), "scan_shift_tb", file_list, log,
               "+cycles=%d" % cycles]
    result = subprocess.run(command)
    if not os.path.exists(log):
        fail("the simulator wrote no log (exit %d)" % result.returncode)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        fail("the simulator exited with %d; see %s" % (result.returncode, log))

    # Results
    lengths = {}
    errors = []
    for line in lines:
        match = re.match(r"CHAIN (\d+) LENGTH (\d+)$", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
        elif line.startswith("CHAIN "):
            errors.append(line)
    if "SCAN SHIFT PASS" not in lines:
        errors.append("no SCAN SHIFT PASS line in %s" % log)
    for chain in range(CHAINS):
        if chain not in lengths and not any(e.startswith("CHAIN %d " % chain) for e in errors):
            errors.append("chain %d has no result" % chain)

    if chains:
        for chain, (clock, length, first, last) in sorted(chains.items()):
            expected_clock = "ring_clk" if chain == RING_CHAIN else "clk"
            if clock != expected_clock:
                errors.append("chain %d is on %s, not %s" % (chain, clock, expected_clock))
            if chain in lengths and lengths[chain] != length:
                errors.append("chain %d shifts through %d flip-flops, %d listed"
                              % (chain, lengths[chain], length))
            if FIRST_STAGE.search(last):
                errors.append("chain %d ends on the synchronizer first stage %s" % (chain, last))
    if sum(lengths.values()) != scan_flops and len(lengths) == CHAINS:
        errors.append("the chains hold %d flip-flops of %d" % (sum(lengths.values()), scan_flops))

    for chain in sorted(lengths):
        print("scan_shift: chain %2d  %4d flip-flops" % (chain, lengths[chain]))
    for error in errors:
        print("scan_shift: " + error)
    if errors:
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS: %d chains, %d flip-flops, %d cycles" % (CHAINS, scan_flops, cycles))


if __name__ == "__main__":
    main()
