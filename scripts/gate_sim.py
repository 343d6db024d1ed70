"""Shared steps of the gate-level simulations: cell models, the package's constants and the simulator run."""

import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ROOT
PACKAGE = SOURCES / "rtl/common/ralu_pkg.sv"
OWN_MODELS = SOURCES / "tb/models"
MACRO_MODELS = SOURCES / "rtl/macros"

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(message):
    print(message, flush=True)
    sys.exit(1)


def use_sources(folder):
    """Take the package, models and benches from a copy of the sources, such as a late change's patched copy."""
    global SOURCES, PACKAGE, OWN_MODELS, MACRO_MODELS
    SOURCES = Path(folder).resolve()
    PACKAGE = SOURCES / "rtl/common/ralu_pkg.sv"
    OWN_MODELS = SOURCES / "tb/models"
    MACRO_MODELS = SOURCES / "rtl/macros"
    for path in (PACKAGE, OWN_MODELS, MACRO_MODELS):
        if not path.exists():
            fail(f"sources: {path} is missing")
    print(f"sources: package, models and benches from {SOURCES}", flush=True)


def routed_netlists(build, levels, given):
    """The routed netlist of each level: build/LEVEL/final.v, or the file given as LEVEL=FILE."""
    paths = {level: build / level / "final.v" for level in levels}
    for entry in given or []:
        level, separator, name = entry.partition("=")
        if not separator or level not in paths:
            fail(f"netlists: '{entry}' is not LEVEL=FILE with LEVEL one of {', '.join(levels)}")
        paths[level] = Path(name)
        print(f"netlists: {level} from {name}", flush=True)
    return paths


def package_constants():
    """Every integer localparam of the package, evaluated in order."""
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", PACKAGE.read_text()):
        if re.fullmatch(r"[\w\s+\-*/()]+", expression):
            try:
                values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
            except (NameError, SyntaxError, ZeroDivisionError):
                pass
    return values


def modules_of(path):
    return set(MODULE.findall(Path(path).read_text()))


def cell_types(netlist_text):
    """Module names instantiated in a netlist."""
    return {match.group(1) for match in INSTANCE.finditer(netlist_text)} - KEYWORDS


def strip_modules(text, names):
    """The text without the modules named."""
    kept = []
    skipping = False
    for line in text.splitlines(keepends=True):
        match = MODULE.match(line)
        if match and match.group(1) in names:
            skipping = True
        if not skipping:
            kept.append(line)
        elif line.strip().startswith("endmodule"):
            skipping = False
    return "".join(kept)


def prepare_cells(kit, folder):
    """Run-time copies of the kit's RVT cell models, with LVT and SLVT twins, less the cells that tb/models replaces.

    The kit ships RVT models only, and the LVT and SLVT cells have the same function, so each copy only renames the
    modules. Returns the model files and the set of modules they define.
    """
    folder.mkdir(parents=True, exist_ok=True)
    own = set()
    own_files = sorted(OWN_MODELS.glob("*.sv"))
    for path in own_files:
        own |= modules_of(path)
    sources = sorted(Path(kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"cells: no ASAP7 cell models in {kit}")
    files = []
    defined = set(own)
    for source in sources:
        text = source.read_text()
        for flavor, suffix in (("RVT", "_R"), ("LVT", "_L"), ("SLVT", "_SL")):
            flavored = text if flavor == "RVT" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t{suffix}", text)
            flavored = strip_modules(flavored, own)
            target = folder / source.name.replace("_RVT_", f"_{flavor}_")
            target.write_text(flavored)
            files.append(target)
            defined |= modules_of(target)
    macros = sorted(MACRO_MODELS.glob("*.sv"))
    for path in macros:
        defined |= modules_of(path)
    return files + own_files + macros, defined


def check_models(netlists, defined):
    """Fail on a cell of the netlists that no model defines."""
    own = set()
    used = set()
    for path in netlists:
        text = Path(path).read_text()
        own |= set(MODULE.findall(text))
        used |= cell_types(text)
    missing = sorted(used - own - defined)
    if missing:
        fail("cells: no model for " + ", ".join(missing))
    return sorted(used - own)


def write_file_list(path, files):
    path.write_text("".join(f"{Path(name).resolve()}\n" for name in files))


def simulate(template, file_list, top, log, label):
    """Run the simulator command of the template on a file list; returns its exit code and wall time."""
    command = shlex.split(template.format(files=file_list, top=top))
    print(f"{label}: simulating {top} ({file_list.parent}), log {log}", flush=True)
    started = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            code = -1
            handle.write("\ntimed out after 1800 s\n")
        except OSError as error:
            code = -1
            handle.write(f"\ncannot start the simulator: {error}\n")
    return code, time.time() - started
