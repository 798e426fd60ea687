#!/usr/bin/env python3
import argparse
import os
import shutil
import signal
import subprocess
import sys
import time

# JOBS
# Each job is one make call with a log of its own. A job starts once every job
# that it runs after has passed and its threads fit into the free cores, in
# the order of this table. The files that those jobs built are handed to its
# make with -o, so that no two makes remake the same file. A thread count is
# either fixed or a share of the cores, and is given to make as {threads}.
SYNTH_ENGINE = ["build/engine/synth/engine.v"]
SYNTH_AISRX = ["build/aisrx/synth/aisrx.v"]
PLACE_ENGINE = ["build/engine/place/engine_dp.def", "build/engine/engine_place.png"]
PLACE_AISRX = ["build/aisrx/place/aisrx_gp.def", "build/aisrx/place/aisrx_dp.def"]
PARTIAL_RUN = ["build/unit/partial/partial.log"]


class Job:
    def __init__(self, name, words, threads=1, share=None, after=(), builds=()):
        self.name = name
        self.words = words
        self.fixed = threads
        self.share = share
        self.after = list(after)
        self.builds = list(builds)
        self.state = "waiting"
        self.reason = ""
        self.threads = 0
        self.process = None
        self.started = 0.0
        self.seconds = 0.0
        self.cpu = 0.0


# The mutant runs set the length of the whole run, so both start first and
# take a share of the cores. Every other job takes one or two threads, so that
# none waits long for a larger gap.
def job_table():
    return [
        Job("mutants-aisrx", ["MUTANT_JOBS={threads}", "mutants-aisrx"], share=1 / 3),
        Job("mutants-engine", ["MUTANT_JOBS={threads}", "mutants-engine"], share=2 / 15),
        Job("synth-engine", ["THREADS={threads}", "synth-engine"], threads=2, builds=SYNTH_ENGINE),
        Job("synth-aisrx", ["THREADS={threads}", "synth-aisrx"], threads=2, builds=SYNTH_AISRX),
        Job("place-engine", ["THREADS={threads}", "place-engine"], threads=2, after=["synth-engine"], builds=PLACE_ENGINE),
        Job("place-aisrx", ["THREADS={threads}", "place-aisrx-dp"], threads=2, after=["synth-aisrx", "place-engine"],
            builds=PLACE_AISRX),
        Job("power-up-gate", ["POWER_UP_JOBS={threads}", "power-up-gate"], threads=2, after=["synth-engine", "synth-aisrx"]),
        Job("bench-aisrx", ["BENCH_JOBS={threads}", "bench-aisrx"], threads=2),
        Job("bench-engine", ["BENCH_JOBS={threads}", "bench-engine"], threads=2),
        Job("power-up-rtl", ["POWER_UP_JOBS={threads}", "power-up-rtl"], threads=2),
        Job("power-up-rtl-bad", ["POWER_UP_JOBS={threads}", "power-up-rtl-bad"], threads=2),
        Job("equivalence-aisrx", ["THREADS={threads}", "equivalence-aisrx"], threads=2, after=["place-aisrx"]),
        Job("equivalence-engine", ["THREADS={threads}", "equivalence-engine"], threads=2, after=["place-engine"]),
        Job("early-aisrx", ["EARLY_JOBS={threads}", "early-aisrx"], threads=2, after=["place-aisrx"]),
        Job("early-engine", ["EARLY_JOBS={threads}", "early-engine"], threads=2, after=["place-engine"]),
        Job("ci-flow", ["ci-flow"], after=["place-engine", "place-aisrx"]),
        Job("ci-flow-bad", ["ci-flow-bad"], after=["place-engine"]),
        Job("floorplan-check", ["floorplan-check"], after=["place-aisrx"]),
        Job("xcheck", ["xcheck"], after=["synth-engine", "synth-aisrx"]),
        Job("xcheck-bad", ["xcheck-bad"], after=["synth-engine", "synth-aisrx"]),
        Job("chip-runs", ["-j{threads}", "chip-runs"], threads=2),
        Job("regs-unit", ["regs-unit"]),
        Job("message-guard-bad", ["-j{threads}", "message-guard-bad"], threads=2),
        Job("message-race-bad", ["message-race-bad"]),
        Job("message-watch-bad", ["message-watch-bad"]),
        Job("regs-unit-bad", ["regs-unit-bad"]),
        Job("rx-units", ["-j{threads}", "rx-units"], threads=2),
        Job("rx-units-bad", ["-j{threads}", "rx-units-bad"], threads=2),
        Job("boundary-bad", ["-j{threads}", "boundary-bad"], threads=2),
        Job("boundary-checks-bad", ["boundary-checks-bad"]),
        Job("survivor-cases-bad", ["survivor-cases-bad"]),
        Job("bench-exit-bad", ["bench-exit-bad"]),
        Job("partial-window", ["partial-window"], builds=PARTIAL_RUN),
        Job("partial-window-bad", ["partial-window-bad"], after=["partial-window"]),
        Job("engine-bist-cut", ["engine-bist-cut"]),
        Job("engine-bist-cut-bad", ["engine-bist-cut-bad"]),
        Job("bist-cut", ["-j{threads}", "bist-cut"], threads=2),
        Job("bist-cut-bad", ["bist-cut-bad"]),
        Job("window-bad", ["window-bad"]),
        Job("engine-payloads", ["engine-payloads"]),
        Job("wide-space-check-bad", ["wide-space-check-bad"]),
    ]


def thread_count(job, cores):
    wanted = job.fixed if job.share is None else max(1, round(job.share * cores))
    return min(wanted, cores)


def predecessors(job, jobs):
    found = []
    stack = list(job.after)
    while stack:
        name = stack.pop()
        if name in jobs and name not in found:
            found.append(name)
            stack.extend(jobs[name].after)
    return found


def make_command(job, jobs, make, settings):
    words = [make, "--no-print-directory", "-k"]
    if job.threads > 1 and any(word.startswith("-j") for word in job.words):
        words.append("--output-sync=target")
    for name in predecessors(job, jobs):
        for path in jobs[name].builds:
            words += ["-o", path]
    words += settings
    words += [word.replace("{threads}", str(job.threads)) for word in job.words]
    return words


# RUN
def descendants(pid):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stream:
                fields = stream.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    found = []
    stack = [pid]
    while stack:
        for child in children.get(stack.pop(), []):
            found.append(child)
            stack.append(child)
    return found


def signal_all(pids, number):
    for pid in pids:
        try:
            os.kill(pid, number)
        except ProcessLookupError:
            pass


class Runner:
    def __init__(self, jobs, cores, logs, timeout, make, settings):
        self.jobs = {job.name: job for job in jobs}
        self.order = jobs
        self.cores = cores
        self.logs = logs
        self.timeout = timeout
        self.make = make
        self.settings = settings
        self.start = time.monotonic()

    def say(self, text):
        print(f"[{time.monotonic() - self.start:6.0f} s] {text}", flush=True)

    def free_cores(self):
        return self.cores - sum(job.threads for job in self.order if job.state == "running")

    def launch(self, job):
        job.threads = thread_count(job, self.cores)
        command = make_command(job, self.jobs, self.make, self.settings)
        log = open(os.path.join(self.logs, f"{job.name}.log"), "w")
        log.write(" ".join(command) + "\n")
        log.flush()
        environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
        job.started = time.monotonic()
        job.state = "running"
        try:
            job.process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                           start_new_session=True)
        except OSError as error:
            job.state = "failed"
            job.reason = f"could not start make: {error}"
            job.threads = 0
        log.close()
        if job.state == "running":
            self.say(f"start {job.name} ({plural(job.threads)})")

    # The processor time of a finished job is that of its make and all that
    # make waited for.
    def reap(self, job, block=False):
        pid, status, usage = os.wait4(job.process.pid, 0 if block else os.WNOHANG)
        if pid == 0:
            return None
        job.cpu = usage.ru_utime + usage.ru_stime
        return os.waitstatus_to_exitcode(status)

    # A run under timeout sits in a process group of its own, so every
    # process below the job's make is signalled, not only its group.
    def stop(self, job):
        family = [job.process.pid] + descendants(job.process.pid)
        signal_all(family, signal.SIGTERM)
        for _ in range(30):
            code = self.reap(job)
            if code is not None:
                signal_all(family[1:], signal.SIGKILL)
                return code
            time.sleep(1)
        signal_all(family, signal.SIGKILL)
        return self.reap(job, block=True)

    def finish(self, job, code):
        job.seconds = time.monotonic() - job.started
        job.state = "passed" if code == 0 else "failed"
        if code != 0 and not job.reason:
            job.reason = f"make exited with {code}"
        self.say(f"{'PASS' if code == 0 else 'FAIL'}  {job.name} in {job.seconds:.0f} s")

    def poll(self):
        for job in self.order:
            if job.state != "running":
                continue
            code = self.reap(job)
            if code is None and time.monotonic() - job.started > self.timeout:
                self.stop(job)
                job.reason = f"timed out after {self.timeout} s"
                code = -1
            if code is not None:
                self.finish(job, code)

    def settle_blocked(self):
        for job in self.order:
            if job.state != "waiting":
                continue
            broken = [name for name in job.after if name in self.jobs and self.jobs[name].state in ("failed", "not run")]
            if broken:
                job.state = "not run"
                job.reason = f"not run, since {', '.join(broken)} failed"
                self.say(f"FAIL  {job.name}: {job.reason}")

    def ready(self, job):
        return job.state == "waiting" and all(
            name not in self.jobs or self.jobs[name].state == "passed" for name in job.after)

    def run(self):
        while True:
            self.poll()
            self.settle_blocked()
            for job in self.order:
                if self.ready(job) and thread_count(job, self.cores) <= self.free_cores():
                    self.launch(job)
            if all(job.state in ("passed", "failed", "not run") for job in self.order):
                return
            time.sleep(1)

    def stop_all(self):
        for job in self.order:
            if job.state == "running":
                self.stop(job)
                job.state = "failed"
                job.reason = "stopped by a signal"
                job.seconds = time.monotonic() - job.started
            elif job.state == "waiting":
                job.state = "not run"
                job.reason = "not run, since the run was stopped"


# SUMMARY
def plural(threads):
    return f"{threads} thread" + ("s" if threads > 1 else "")


def tail(path, count):
    try:
        with open(path, errors="replace") as stream:
            return stream.readlines()[-count:]
    except OSError as error:
        return [f"(no log: {error})\n"]


def summary(runner, tail_lines):
    wall = time.monotonic() - runner.start
    failed = [job for job in runner.order if job.state != "passed"]
    with open(os.path.join(runner.logs, "jobs.tsv"), "w") as table:
        table.write("job\tresult\tseconds\tthreads\tcpu_seconds\n")
        for job in runner.order:
            table.write(f"{job.name}\t{job.state}\t{job.seconds:.0f}\t{job.threads}\t{job.cpu:.0f}\n")
    print("\nCI SUMMARY")
    for job in runner.order:
        result = "PASS" if job.state == "passed" else "FAIL"
        detail = f"{job.seconds:5.0f} s  {plural(job.threads):10s} {job.cpu:6.0f} s cpu" if job.threads else ""
        print(f"{result}  {job.name:22s} {detail}  {job.reason}".rstrip())
    for job in failed:
        if job.state == "not run":
            continue
        path = os.path.join(runner.logs, f"{job.name}.log")
        print(f"\n--- {job.name}: last {tail_lines} lines of {path}")
        print("".join(tail(path, tail_lines)), end="")
    if failed:
        print(f"\nCI FAIL: {len(failed)} of {len(runner.order)} jobs failed in {wall:.0f} s: "
              + " ".join(job.name for job in failed))
        return 1
    print(f"\nCI PASS: {len(runner.order)} jobs passed in {wall:.0f} s on {runner.cores} cores")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cores", type=int, required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--only", help="job names with commas between them")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one job")
    parser.add_argument("--tail", type=int, default=40)
    parser.add_argument("--make", default="make")
    parser.add_argument("settings", nargs="*", help="NAME=VALUE for every make call")
    args = parser.parse_args()

    if args.cores < 1:
        sys.exit(f"CI FAIL: {args.cores} cores")
    jobs = job_table()
    names = [job.name for job in jobs]
    for job in jobs:
        unknown = [name for name in job.after if name not in names]
        if unknown:
            sys.exit(f"CI FAIL: job {job.name} runs after unknown jobs {unknown}")
    if args.only:
        wanted = args.only.split(",")
        unknown = [name for name in wanted if name not in names]
        if unknown:
            sys.exit(f"CI FAIL: no job named {' '.join(unknown)}")
        jobs = [job for job in jobs if job.name in wanted]

    shutil.rmtree(args.logs, ignore_errors=True)
    os.makedirs(args.logs)
    runner = Runner(jobs, args.cores, args.logs, args.timeout, args.make, args.settings)
    runner.say(f"{len(jobs)} jobs on {args.cores} cores, logs in {args.logs}")

    def interrupted(number, frame):
        runner.stop_all()
        summary(runner, args.tail)
        sys.exit(1)

    signal.signal(signal.SIGTERM, interrupted)
    signal.signal(signal.SIGINT, interrupted)
    runner.run()
    sys.exit(summary(runner, args.tail))


if __name__ == "__main__":
    main()
