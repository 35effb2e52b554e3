# ============================================================================
# preflight.py  --  free disk and memory against a run's needs
# ============================================================================
# python3 preflight.py --folder BUILD --disk-gb NEED --memory-gb NEED
#
# Free disk is the space left to an ordinary user on the file system that
# holds the folder (or its nearest existing parent). Free memory is
# MemAvailable; swap is not counted, since the needs were measured without
# it. Stops with exit 1, naming both figures, when either is short.
import argparse
import os
import sys

GB = 1024.0 ** 3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--disk-gb", type=float, required=True)
    parser.add_argument("--memory-gb", type=float, required=True)
    parser.add_argument("--what", default="the run")
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    while not os.path.isdir(folder):
        folder = os.path.dirname(folder)
    stat = os.statvfs(folder)
    disk_free = stat.f_bavail * stat.f_frsize / GB

    available = None
    with open("/proc/meminfo") as handle:
        for line in handle:
            if line.startswith("MemAvailable:"):
                available = int(line.split()[1]) * 1024 / GB
    if available is None:
        print("PREFLIGHT FAIL: /proc/meminfo gives no MemAvailable")
        return 1

    short = []
    if disk_free < args.disk_gb:
        short.append("disk")
    if available < args.memory_gb:
        short.append("memory")
    print(f"preflight: free disk {disk_free:.1f} GB under {folder}, {args.what} needs {args.disk_gb:.1f} GB")
    print(f"preflight: free memory {available:.1f} GB (MemAvailable), {args.what} needs {args.memory_gb:.1f} GB")
    if short:
        print(f"PREFLIGHT FAIL: too little {' and '.join(short)} for {args.what}: "
              f"disk {disk_free:.1f} of {args.disk_gb:.1f} GB, memory {available:.1f} of {args.memory_gb:.1f} GB")
        return 1
    print("PREFLIGHT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
