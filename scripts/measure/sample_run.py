# ============================================================================
# sample_run.py  --  disk, memory and process peaks of a long run
# ============================================================================
# python3 sample_run.py --out DIR --path FOLDER [--path FOLDER ...]
#                       [--interval SECONDS] [--du-every N] [--stop-file FILE]
#
# Samples the machine every few seconds until the stop file appears (or the
# process is stopped): memory in use (MemTotal - MemAvailable), swap in use,
# free and used space of the file system under the first folder, the size of
# each folder, and the resident set of every process. Each process's peak is
# its kernel-kept high-water mark (VmHWM), read at every sample, so a peak
# between two samples is not lost; only a process that lives less than one
# interval can be missed.
#
# Writes to DIR:
#   samples.tsv    one line a sample
#   processes.tsv  every process seen whose peak reached 200 MB: pid, first
#                  and last seen (seconds from the start), peak resident set,
#                  command line
#   summary.txt    the peaks, written at every sample so that a stopped run
#                  keeps them
import argparse
import os
import signal
import subprocess
import sys
import time

GB = 1024.0 ** 3


def meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0]) * 1024
    return values


def folder_size(path):
    # du of a folder that vanished or is being rewritten may fail; that is a
    # missing figure, recorded as -1, never as zero.
    try:
        out = subprocess.run(["du", "-sb", path], capture_output=True, text=True, timeout=600)
        return int(out.stdout.split()[0]) if out.stdout else -1
    except (subprocess.SubprocessError, ValueError, IndexError):
        return -1


def processes():
    seen = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/status") as handle:
                status = handle.read()
            with open(f"/proc/{name}/cmdline", "rb") as handle:
                cmd = handle.read().replace(b"\0", b" ").decode(errors="replace").strip()
        except OSError:
            continue
        peak = 0
        for line in status.splitlines():
            if line.startswith("VmHWM:"):
                peak = int(line.split()[1]) * 1024
        if cmd:
            seen[int(name)] = (peak, cmd[:300])
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--path", action="append", required=True)
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("--du-every", type=int, default=12)
    parser.add_argument("--stop-file")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    stopping = []
    signal.signal(signal.SIGTERM, lambda *_: stopping.append(1))
    signal.signal(signal.SIGINT, lambda *_: stopping.append(1))

    start = time.time()
    stat = os.statvfs(args.path[0])
    disk_start = (stat.f_blocks - stat.f_bfree) * stat.f_frsize
    procs = {}
    peak = {"mem": 0.0, "mem_at": 0.0, "swap": 0.0, "disk": 0.0, "disk_at": 0.0, "free_min": None}
    sizes = {path: -1 for path in args.path}
    size_peak = {path: -1 for path in args.path}
    samples = open(os.path.join(args.out, "samples.tsv"), "w")
    samples.write("seconds\tmem_used_gb\tswap_used_gb\tdisk_used_gb\tdisk_free_gb\tdisk_grown_gb\t"
                  + "\t".join(f"size_gb:{path}" for path in args.path) + "\n")
    count = 0
    while not stopping:
        now = time.time() - start
        info = meminfo()
        mem = (info["MemTotal"] - info["MemAvailable"]) / GB
        swap = (info.get("SwapTotal", 0) - info.get("SwapFree", 0)) / GB
        stat = os.statvfs(args.path[0])
        used = (stat.f_blocks - stat.f_bfree) * stat.f_frsize
        free = stat.f_bavail * stat.f_frsize / GB
        if count % args.du_every == 0:
            sizes = {path: folder_size(path) for path in args.path}
            for path, size in sizes.items():
                size_peak[path] = max(size_peak[path], size)
        for pid, (hwm, cmd) in processes().items():
            key = (pid, cmd)
            if key in procs:
                procs[key][1] = now
                procs[key][2] = max(procs[key][2], hwm)
            else:
                procs[key] = [now, now, hwm]
        if mem > peak["mem"]:
            peak["mem"], peak["mem_at"] = mem, now
        peak["swap"] = max(peak["swap"], swap)
        grown = (used - disk_start) / GB
        if grown > peak["disk"]:
            peak["disk"], peak["disk_at"] = grown, now
        peak["free_min"] = free if peak["free_min"] is None else min(peak["free_min"], free)
        samples.write(f"{now:.0f}\t{mem:.2f}\t{swap:.2f}\t{used / GB:.2f}\t{free:.2f}\t{grown:.2f}\t"
                      + "\t".join(f"{sizes[path] / GB:.2f}" if sizes[path] >= 0 else "-1"
                                  for path in args.path) + "\n")
        samples.flush()
        count += 1
        if count % 6 == 1:
            write_summary(args, procs, peak, size_peak, now)
        if args.stop_file and os.path.exists(args.stop_file):
            break
        time.sleep(args.interval)
    write_summary(args, procs, peak, size_peak, time.time() - start)


def write_summary(args, procs, peak, size_peak, now):
    rows = sorted(((hwm, pid, first, last, cmd) for (pid, cmd), (first, last, hwm) in procs.items()
                   if hwm >= 200 * 1024 ** 2), reverse=True)
    with open(os.path.join(args.out, "processes.tsv.new"), "w") as handle:
        handle.write("peak_rss_gb\tpid\tfirst_s\tlast_s\tcommand\n")
        for hwm, pid, first, last, cmd in rows:
            handle.write(f"{hwm / GB:.2f}\t{pid}\t{first:.0f}\t{last:.0f}\t{cmd}\n")
    os.replace(os.path.join(args.out, "processes.tsv.new"), os.path.join(args.out, "processes.tsv"))
    with open(os.path.join(args.out, "summary.txt.new"), "w") as handle:
        handle.write(f"sampled_seconds      {now:.0f}\n")
        handle.write(f"peak_memory_gb       {peak['mem']:.1f} at {peak['mem_at']:.0f} s "
                     f"(MemTotal - MemAvailable, whole machine)\n")
        handle.write(f"peak_swap_gb         {peak['swap']:.1f}\n")
        handle.write(f"peak_disk_growth_gb  {peak['disk']:.1f} at {peak['disk_at']:.0f} s "
                     f"(file system of {args.path[0]}, from the first sample)\n")
        handle.write(f"least_free_disk_gb   {peak['free_min']:.1f}\n")
        for path, size in size_peak.items():
            text = f"{size / GB:.1f}" if size >= 0 else "not measured"
            handle.write(f"peak_size_gb         {text}  {path}\n")
        for hwm, pid, first, last, cmd in rows[:8]:
            handle.write(f"process_peak_gb      {hwm / GB:.1f}  pid {pid}  {first:.0f}-{last:.0f} s  {cmd[:120]}\n")
    os.replace(os.path.join(args.out, "summary.txt.new"), os.path.join(args.out, "summary.txt"))


if __name__ == "__main__":
    sys.exit(main())
