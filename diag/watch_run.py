"""Diagnosis, not a check: sample a command's process tree and out folder.

Runs COMMAND, and once every INTERVAL seconds writes to LOG one line per
process of its tree (elapsed seconds, pid, resident MB, the command's first
words) and one line per file that appeared or changed under OUT (elapsed
seconds, size, path), with the tree's total resident memory and its peak.

usage: python3 diag/watch_run.py LOG OUT INTERVAL -- COMMAND...
"""
import os
import subprocess
import sys
import time


def children():
    kids = {}
    for pid in os.listdir("/proc"):
        if not pid.isdigit():
            continue
        try:
            with open(f"/proc/{pid}/stat") as f:
                stat = f.read()
            ppid = int(stat.rsplit(")", 1)[1].split()[1])
            kids.setdefault(ppid, []).append(int(pid))
        except (OSError, IndexError, ValueError):
            pass
    return kids


def rss_mb(pid):
    try:
        with open(f"/proc/{pid}/status") as f:
            for line in f:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1]) // 1024
    except OSError:
        pass
    return 0


def args(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as f:
            words = f.read().split(b"\0")
        return " ".join(w.decode(errors="replace") for w in words if w)[:160]
    except OSError:
        return "?"


def tree(root):
    kids = children()
    out, todo = [], [root]
    while todo:
        p = todo.pop()
        out.append(p)
        todo.extend(kids.get(p, []))
    return out


def main():
    if len(sys.argv) < 6 or sys.argv[4] != "--":
        raise SystemExit(__doc__)
    log, outdir, interval = sys.argv[1], sys.argv[2], float(sys.argv[3])
    start = time.time()
    proc = subprocess.Popen(sys.argv[5:])
    seen = {}
    peak = 0
    with open(log, "w") as f:
        f.write(f"# command: {' '.join(sys.argv[5:])}\n# start {time.strftime('%H:%M:%S')}\n")
        while True:
            done = proc.poll() is not None
            t = int(time.time() - start)
            total = 0
            for p in tree(proc.pid):
                mb = rss_mb(p)
                total += mb
                if mb >= 50:
                    f.write(f"{t} proc {p} {mb} MB {args(p)}\n")
            peak = max(peak, total)
            f.write(f"{t} total {total} MB peak {peak} MB\n")
            for root, _, files in os.walk(outdir):
                for name in files:
                    path = os.path.join(root, name)
                    try:
                        st = os.stat(path)
                    except OSError:
                        continue
                    if seen.get(path) != st.st_mtime:
                        seen[path] = st.st_mtime
                        f.write(f"{t} file {st.st_size} {path}\n")
            f.flush()
            if done:
                f.write(f"# end {time.strftime('%H:%M:%S')} exit {proc.returncode} "
                        f"after {t} s, peak {peak} MB\n")
                return proc.returncode
            time.sleep(interval)


if __name__ == "__main__":
    sys.exit(main())
