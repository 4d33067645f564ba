#!/usr/bin/env python3
import subprocess
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"check_power_sources: {message}", file=sys.stderr)
    sys.exit(1)


def sources(text, where):
    try:
        found = tomllib.loads(text).get("power", {}).get("sources")
    except tomllib.TOMLDecodeError as error:
        fail(f"{where} not parsed: {error}")
    if not found:
        fail(f"{where} has no [power] sources")
    return {net: [(layer, round(x * 1000), round(y * 1000)) for layer, x, y in points] for net, points in found.items()}


if len(sys.argv) != 3:
    print("usage: check_power_sources.py <config.toml> <routed.odb>", file=sys.stderr)
    sys.exit(2)
config, database = map(Path, sys.argv[1:])
if not config.is_file():
    fail(f"{config} not found")
if not database.is_file():
    fail(f"{database} not found")

generator = Path(__file__).with_name("power_sources.tcl")
run = subprocess.run([str(generator), str(database)], capture_output=True, text=True)
if run.returncode:
    fail(f"{generator.name} failed on {database}: {run.stderr.strip() or run.stdout.strip()}")
printed = sources(run.stdout, f"the output of {generator.name}")
committed = sources(config.read_text(), str(config))

# points in nm, by net
differences = 0
for net in sorted(committed.keys() | printed.keys()):
    old, new = committed.get(net, []), printed.get(net, [])
    for point in sorted(set(old) - set(new)):
        print(f"{net}: {point[0]} ({point[1] / 1000:.3f}, {point[2] / 1000:.3f}) is in {config} but not printed from {database}")
        differences += 1
    for point in sorted(set(new) - set(old)):
        print(f"{net}: {point[0]} ({point[1] / 1000:.3f}, {point[2] / 1000:.3f}) is printed from {database} but not in {config}")
        differences += 1
    if len(old) != len(set(old)):
        print(f"{net}: {config} lists a point twice")
        differences += 1

counts = ", ".join(f"{net} {len(points)}" for net, points in sorted(printed.items()))
if differences:
    fail(f"{differences} differences between {config} and {database} (printed: {counts})")
print(f"check_power_sources: {config} matches {database} ({counts} points)")
