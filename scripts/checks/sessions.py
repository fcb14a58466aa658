"""Run one openroad session a corner (and mode) for a check, two at a time, and collect their RESULT lines."""

import concurrent.futures
import os
import subprocess


def run(script, jobs, work, timeout=3600):
    """jobs: {label: environment additions}; returns {label: (status, output lines)}."""
    os.makedirs(work, exist_ok=True)

    def one(label):
        environment = dict(os.environ, **jobs[label])
        log = os.path.join(work, f"{label}.log")
        try:
            done = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", script],
                                  env=environment, capture_output=True, text=True, timeout=timeout)
            output = done.stdout + done.stderr
            status = done.returncode
        except subprocess.TimeoutExpired:
            output, status = "timed out\n", -1
        with open(log, "w") as outfile:
            outfile.write(output)
        return label, status, output.splitlines()

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for label, status, lines in pool.map(one, jobs):
            results[label] = (status, lines)
    return results
