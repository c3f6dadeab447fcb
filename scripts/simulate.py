import shlex
import subprocess
import time
from pathlib import Path


class SimulationError(Exception):
    pass


# Bench files follow a file that sets their timescale, since the sign-off bench sets none and would
# otherwise take the cell models' 10 ps precision.
def run_simulation(command, design_files, model_list, bench_files, top, plusargs, work, timeout, include=()):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    models = Path(model_list).read_text().split()
    if not models:
        raise SimulationError(f"{model_list} names no model")
    sources = models + [str(Path(name).resolve()) for name in design_files]
    sources += [str(timescale.resolve())] + [str(Path(name).resolve()) for name in bench_files]
    for source in sources:
        if not Path(source).is_file():
            raise SimulationError(f"missing file {source}")
    folders = {Path(name).resolve().parent for name in bench_files} | {Path(name).resolve() for name in include}
    files = work / "files.f"
    files.write_text("\n".join([f"+incdir+{folder}" for folder in sorted(folders)] + sources) + "\n")

    words = shlex.split(command.format(files=files.resolve(), top=top)) + list(plusargs)
    log = work / "simulation.log"
    start = time.time()
    try:
        result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log.write_text(" ".join(words) + "\n" + text)
        raise SimulationError(f"no result after {timeout} s, log in {log}")
    log.write_text(" ".join(words) + "\n" + result.stdout)
    print(f"simulation of {top}: exit {result.returncode} after {time.time() - start:.0f} s, log in {log}")
    return result.returncode, result.stdout
