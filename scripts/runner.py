"""Tool runs with a time limit, echoing the lines that tell progress."""

import os
import signal
import subprocess
import threading
import time


def run(command, log, timeout, echo=lambda line: False, cwd=None):
    """Run a shell command into a log. Return its exit code, or None after the time limit."""
    start = time.time()
    expired = threading.Event()
    with open(log, "w") as output:
        process = subprocess.Popen(command, shell=True, cwd=cwd, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace",
                                   start_new_session=True)

        def stop():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(timeout, stop)
        timer.start()
        for line in process.stdout:
            output.write(line)
            if echo(line):
                print(line.rstrip(), flush=True)
        process.wait()
        timer.cancel()
    elapsed = time.time() - start
    return (None if expired.is_set() else process.returncode), elapsed
