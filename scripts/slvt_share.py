#!/usr/bin/env python3
import glob
import os
import re
import sys

LIMIT_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def finish(code):
    # openroad's python prints a traceback on SystemExit, so leave directly
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


def fail(message):
    print(f"slvt_share: {message}", file=sys.stderr)
    finish(1)


def lef_classes():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    files = glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef"))
    if not files:
        fail("no LEF files in the ASAP7 platform")
    classes = {}
    for path in files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 2 and words[0] == "CLASS":
                    classes[master] = "_".join(word.rstrip(";") for word in words[1:] if word != ";")
                    master = None
    return classes


def netlist_masters(path):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/", " ", netlist.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)", text)
    masters = []
    for statement in text.split(";"):
        statement = re.sub(r"\(\*.*?\*\)", " ", statement, flags=re.S).strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in KEYWORDS:
            continue
        match = re.match(r"(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?(\\\S+|[\w\[\]]+)\s*\(", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement in {path}: {statement[:80]}")
        masters.append(match.group(1))
    hierarchy = sorted(set(masters) & set(modules))
    if hierarchy:
        fail(f"{path} is hierarchical ({', '.join(hierarchy[:3])}), a flat netlist is needed")
    return masters


def database_masters(path):
    import odb
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        fail(f"{path} has no block")
    return [(inst.getMaster().getName(), inst.getMaster().getType()) for inst in block.getInsts()]


if len(sys.argv) != 2:
    fail("usage: slvt_share.py <netlist.v | design.odb>")
path = sys.argv[1]
if not os.path.isfile(path):
    fail(f"{path} not found")

if path.endswith(".odb"):
    try:
        import odb  # noqa: F401
    except ImportError:
        os.execvp("openroad", ["openroad", "-python", "-no_splash", os.path.abspath(__file__), path])
    cells = database_masters(path)
elif path.endswith(".v"):
    classes = lef_classes()
    cells = []
    for master in netlist_masters(path):
        if master not in classes:
            fail(f"{master} is in no ASAP7 LEF")
        cells.append((master, classes[master]))
else:
    fail(f"{path} is neither a Verilog netlist nor a database")

# standard cells by threshold flavour
counts = {}
excluded = 0
for master, kind in cells:
    if kind.startswith("BLOCK") or kind in ("CORE_WELLTAP", "CORE_SPACER") or re.match(r"(TAPCELL|FILLER|DECAP)", master):
        excluded += 1
        continue
    match = FLAVOUR.search(master)
    if not match:
        fail(f"{master} ({kind}) has no ASAP7 threshold flavour")
    counts[match.group(1)] = counts.get(match.group(1), 0) + 1

total = sum(counts.values())
if total == 0:
    fail(f"no standard cells in {path}")
share = 100.0 * counts.get("SL", 0) / total
flavours = ", ".join(f"{name} {counts.get(name, 0)}" for name in ("SL", "L", "R", "SRAM"))
print(f"slvt_share: {path}: {total} standard cells ({flavours}), {excluded} taps, fill and macros left out")
print(f"FIGURE slvt_share_pct {share:.1f}")
if share > LIMIT_PCT:
    print(f"slvt_share: {share:.1f}% SLVT is above the limit of {LIMIT_PCT:.0f}%")
    finish(1)
finish(0)
