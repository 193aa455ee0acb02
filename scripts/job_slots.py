#!/usr/bin/env python3
# ==============================================================================
# job_slots.py : runs a command on make job slots for its threads
# ==============================================================================

import fcntl
import os
import re
import signal
import subprocess
import sys
import time


def fail(message):
    print(f"job_slots.py: {message}", file=sys.stderr)
    sys.exit(2)


def jobserver(flags):
    """The job limit and the jobserver of a make call, from its MAKEFLAGS."""
    limit = None
    server = None
    for word in flags.split():
        if re.fullmatch(r"-j\d+", word):
            limit = int(word[2:])
        elif word.startswith("--jobserver-auth=") or word.startswith("--jobserver-fds="):
            server = word.split("=", 1)[1]
    return limit, server


def open_server(server):
    # A description of its own, which reads without waiting
    if not server.startswith("fifo:"):
        fail(f"jobserver {server} is no named pipe, which make 4.4 and later give")
    try:
        return os.open(server[5:], os.O_RDWR | os.O_NONBLOCK)
    except OSError as error:
        fail(f"cannot open the jobserver {server}: {error.strerror}")


def take_place(folder, count):
    """Holds one of count lock files in folder, so that at most count such commands run at once."""
    os.makedirs(folder, exist_ok=True)
    while True:
        for number in range(count):
            place = os.open(os.path.join(folder, str(number)), os.O_RDWR | os.O_CREAT, 0o644)
            try:
                fcntl.flock(place, fcntl.LOCK_EX | fcntl.LOCK_NB)
                return place
            except BlockingIOError:
                os.close(place)
        time.sleep(2)


def others_first(folder):
    """Whether a command of a limited kind, which goes first, waits for slots in folder."""
    try:
        names = os.listdir(folder)
    except FileNotFoundError:
        return False
    for name in names:
        try:
            os.kill(int(name), 0)
            return True
        except (ValueError, ProcessLookupError):
            continue
    return False


def note(text):
    """Adds a line to the log that JOB_SLOTS_LOG names, if any."""
    log = os.environ.get("JOB_SLOTS_LOG")
    if log:
        with open(log, "a") as stream:
            stream.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')} {os.getpid()} {text}\n")


def main():
    arguments = sys.argv[1:]
    places = None
    if arguments[:1] == ["--one-of"]:
        if len(arguments) < 3 or not arguments[2].isdigit() or int(arguments[2]) < 1:
            fail("usage: job_slots.py [--one-of FOLDER COUNT] THREADS COMMAND [ARGUMENT ...]")
        places = (arguments[1], int(arguments[2]))
        arguments = arguments[3:]
    if len(arguments) < 2 or not arguments[0].isdigit() or int(arguments[0]) < 1:
        fail("usage: job_slots.py [--one-of FOLDER COUNT] THREADS COMMAND [ARGUMENT ...]")
    threads = int(arguments[0])
    command = arguments[1:]
    cores = len(os.sched_getaffinity(0))
    if threads > cores:
        fail(f"{threads} threads asked for on {cores} cores")

    limit, server = jobserver(os.environ.get("MAKEFLAGS", ""))
    extra = 0
    if server is not None and limit is not None:
        extra = min(threads, limit) - 1
    elif server is not None:
        fail("a jobserver without a job limit in MAKEFLAGS")

    # The command lends its own slot back while it waits, and takes all the
    # slots that it needs at once or none: one that waited with a part of
    # them would keep those idle and hold back narrower commands that fit.
    # A command with a place, such as a long sign-off run, goes first: other
    # commands take no slots while one of them waits.
    server_fd = open_server(server) if extra else None
    lent = False
    tokens = b""
    child = None
    waiting = None

    def forward(number, frame):
        if child is not None:
            child.send_signal(number)
        else:
            raise KeyboardInterrupt

    signal.signal(signal.SIGTERM, forward)
    signal.signal(signal.SIGINT, forward)
    status = 1
    try:
        if extra:
            os.write(server_fd, b"+")
            lent = True
        if places:
            place = take_place(*places)
        first = server[5:] + ".first" if extra else None
        waiting = os.path.join(first, str(os.getpid())) if places and extra else None
        if waiting:
            os.makedirs(first, exist_ok=True)
            open(waiting, "w").close()
        while extra:
            if not waiting and others_first(first):
                time.sleep(1)
                continue
            fcntl.flock(server_fd, fcntl.LOCK_EX)
            try:
                while len(tokens) < extra + 1:
                    try:
                        tokens += os.read(server_fd, extra + 1 - len(tokens))
                    except BlockingIOError:
                        break
                if len(tokens) < extra + 1:
                    os.write(server_fd, tokens)
                    tokens = b""
            finally:
                fcntl.flock(server_fd, fcntl.LOCK_UN)
            if tokens:
                break
            time.sleep(1)
        if waiting:
            os.remove(waiting)
            waiting = None
        note(f"start {threads} {' '.join(command)[:240]}")
        started = time.time()
        try:
            child = subprocess.Popen(command)
        except OSError as error:
            fail(f"cannot run {command[0]}: {error.strerror}")
        status = child.wait()
        note(f"end {threads} exit {status} after {time.time() - started:.0f} s")
    except KeyboardInterrupt:
        status = 130
    finally:
        if waiting:
            os.remove(waiting)
        # The first slot taken is the make job's own again. A command stopped
        # before it took one leaves make one slot more until make ends.
        tokens = tokens[1:]
        if tokens:
            os.write(server_fd, tokens)
    sys.exit(status if status >= 0 else 128 - status)


if __name__ == "__main__":
    main()
