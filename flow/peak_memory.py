"""Wall time and peak resident memory of a build step's process tree.

    python3 flow/peak_memory.py run RECORD NAME -- COMMAND [ARGS...]
    python3 flow/peak_memory.py watch RECORD NAME PID

'run' starts COMMAND and returns its exit status. 'watch' follows a process that is already running (a make
recipe's subshell, say) until it ends or the watcher gets SIGTERM. Once a second, the resident sizes of the
process and all its descendants are read from /proc and summed; the largest sum is the step's peak, and the
largest single process at any sample is given beside it. One line is appended to RECORD when the step ends:

    NAME<TAB>wall s<TAB>peak of the tree GB<TAB>largest process GB<TAB>samples

'run' adds the kernel's maximum resident size of the waited descendants, which also covers a step shorter
than a second. A watched step whose tree could not be read once gives no figure: the watcher then writes
'unread' in place of the sizes and exits with status 2.
"""
import os
import resource
import signal
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")


def tree_rss(root):
    """Resident bytes of root and its descendants, and of the largest of them, from one pass over /proc.

    A process that has exited but not yet been waited for (a zombie) counts as gone."""
    children = {}
    rss = {}
    alive = False
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
        except OSError:
            continue
        # The command name may hold spaces and brackets: the fields start after the last ')'.
        fields = stat[stat.rindex(")") + 2:].split()
        pid = int(entry)
        if pid == root:
            alive = fields[0] not in ("Z", "X")
        children.setdefault(int(fields[1]), []).append(pid)
        rss[pid] = int(fields[21]) * PAGE
    total = largest = 0
    todo = [root]
    while todo:
        pid = todo.pop()
        total += rss.get(pid, 0)
        largest = max(largest, rss.get(pid, 0))
        todo.extend(children.get(pid, []))
    return alive, total, largest


class Watch:
    def __init__(self, record, name):
        self.record, self.name = record, name
        self.start = time.time()
        self.peak = self.largest = self.samples = 0
        self.stopped = False

    def sample(self, pid):
        alive, total, largest = tree_rss(pid)
        if alive:
            self.samples += 1
            self.peak = max(self.peak, total)
            self.largest = max(self.largest, largest)
        return alive

    def write(self):
        wall = time.time() - self.start
        sizes = f"{self.peak / 2**30:.1f}\t{self.largest / 2**30:.1f}" if self.samples else "unread\tunread"
        with open(self.record, "a") as handle:
            handle.write(f"{self.name}\t{wall:.0f}\t{sizes}\t{self.samples}\n")
        return self.samples > 0


def main(argv):
    if len(argv) >= 5 and argv[0] == "run" and argv[3] == "--":
        watch = Watch(argv[1], argv[2])
        process = subprocess.Popen(argv[4:])
        while process.poll() is None:
            watch.sample(process.pid)
            time.sleep(1.0)
        # The kernel's maximum resident size over the waited descendants covers a step shorter than a sample.
        waited = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss * 1024
        watch.peak, watch.largest = max(watch.peak, waited), max(watch.largest, waited)
        watch.samples += 1
        watch.write()
        return process.returncode
    if len(argv) == 4 and argv[0] == "watch":
        watch = Watch(argv[1], argv[2])
        pid = int(argv[3])
        signal.signal(signal.SIGTERM, lambda *_: setattr(watch, "stopped", True))
        while not watch.stopped and watch.sample(pid):
            time.sleep(1.0)
        return 0 if watch.write() else 2
    sys.stderr.write(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
