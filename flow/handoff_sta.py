import gzip
import math
import re
import shlex
import shutil
import subprocess
from pathlib import Path

FLAVOURS = ("LVT", "SLVT")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
SRAM = "fakeram_256x64"

# The kit's clock gates carry a when condition on their clock arc, and OpenSTA
# then passes no clock edge once ENA or SE is constant (scan_en is 1 in the
# shift mode). The condition is taken out of a run-time copy, as sign-off does.
GATE_CONDITION = re.compile(r'^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$', re.M)


def libraries(platform, corner, work):
    nldm = Path(platform) / "lib" / "NLDM"
    lines = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted(nldm.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*"))
            if not found:
                raise FileNotFoundError(f"no {group} {flavour} library at {corner} in {nldm}")
            library = found[0]
            if group == "SEQ":
                opener = gzip.open if library.suffix == ".gz" else open
                with opener(library, "rt") as source:
                    text, count = GATE_CONDITION.subn(r"\1", source.read())
                if not count:
                    raise ValueError(f"{library} has no clock gate condition to take out")
                library = Path(work) / "lib" / library.name.removesuffix(".gz")
                library.parent.mkdir(parents=True, exist_ok=True)
                library.write_text(text)
            lines.append(f"read_liberty {library}")
    lines.append(f"read_liberty {nldm / (SRAM + '.lib')}")
    return "\n".join(lines) + "\n"


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def installation(command):
    """The folder that holds an installed command, as bin/COMMAND inside it."""
    found = shutil.which(command)
    if found is None:
        raise FileNotFoundError(f"{command} is not on PATH")
    return Path(found).resolve().parent.parent


def run(name, script, work, threads, timeout, hide=()):
    """Runs an OpenSTA script; returns the exit status (None on a time-out) and the lines it printed."""
    work = Path(work)
    tcl = work / f"{name}.tcl"
    log = work / f"{name}.log"
    tcl.write_text(script)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(tcl)]
    # each hidden folder is covered by an empty file system in the session's own mount namespace
    if hide:
        cover = "".join(f"mount -t tmpfs -o ro,size=4k hidden {shlex.quote(str(folder))} || exit 97; " for folder in hide)
        command = ["unshare", "--mount", "--propagation", "private", "sh", "-c", cover + 'exec "$@"', "sh"] + command
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        status, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        status = None
    log.write_text(output)
    return status, output.splitlines()
