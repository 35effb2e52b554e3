# ============================================================================
# stage_times.py  --  time of each build stage and run step
# ============================================================================
# python3 stage_times.py STEPS_TSV [LABEL=]BUILD [[LABEL=]BUILD ...]
#
# A stage's start is the time its input stamp was written and its end the
# time of its output, so the figures hold for a build that ran each stage
# once, from an empty folder. The steps files (make signoff's own, and
# signoff_checks/times.tsv of each build) hold label, start, end and exit
# status of each step. A build is named by its LABEL, or else by its folder.
import os
import sys
import time

STAGES = [
    ("synth", "synth/inputs.sha", "synth/vallenar_lsu.v"),
    ("floorplan", "floorplan/inputs.sha", "floorplan/vallenar_lsu.odb"),
    ("pdn", "pdn/inputs.sha", "pdn/vallenar_lsu.odb"),
    ("place", "place/inputs.sha", "place/vallenar_lsu.odb"),
    ("cts", "cts/inputs.sha", "cts/vallenar_lsu.odb"),
    ("route", "route/inputs.sha", "route/vallenar_lsu.odb"),
    ("finish", "finish/inputs.sha", "finish/vallenar_lsu.odb"),
    ("gds", "finish/vallenar_lsu.odb", "finish/vallenar_lsu.gds"),
]


def clock(seconds):
    return time.strftime("%H:%M:%S", time.gmtime(seconds))


def main():
    steps, builds = sys.argv[1], sys.argv[2:]
    print(f"{'build':<26} {'stage or step':<22} {'start':>8} {'end':>8} {'minutes':>8}")
    for entry in builds:
        label, _, build = entry.rpartition("=")
        label = label or os.path.basename(build)
        for name, first, last in STAGES:
            start = os.path.join(build, first)
            end = os.path.join(build, last)
            if not (os.path.exists(start) and os.path.exists(end)):
                continue
            begin, finish = os.path.getmtime(start), os.path.getmtime(end)
            print(f"{label:<26} {name:<22} {clock(begin):>8} {clock(finish):>8} "
                  f"{(finish - begin) / 60:8.1f}")
        print_steps(os.path.join(build, "signoff_checks", "times.tsv"), label)
    print_steps(steps, "make signoff")
    return 0


def print_steps(path, owner):
    if not os.path.exists(path):
        return
    with open(path) as handle:
        for line in handle:
            label, begin, finish, status = line.rstrip("\n").split("\t")
            begin, finish = int(begin), int(finish)
            mark = "" if status == "0" else f"  exit {status}"
            print(f"{owner:<26} {label:<22} {clock(begin):>8} {clock(finish):>8} "
                  f"{(finish - begin) / 60:8.1f}{mark}")


if __name__ == "__main__":
    sys.exit(main())
