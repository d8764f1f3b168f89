"""Run the PDK's latch-up rules LU.c and LU.c1 on a large layout in strips.

Usage: $PYTHON_EXE scripts/latchup_strips.py GDS TOP WORK [--strip UM]
           [--border UM] [--jobs N] [--timeout S] [--black-box PREFIX]
           [--strips FIRST LAST] [--same-as DIR]...

The two rules grow each abutted tie's contacts by 6 um inside the active
area in 29 steps, and judge whole polygons of active area. The tie strips
under the rails run the length of a row, so the run time grows faster than
the area: flat over a whole 3 x 2 mm die on one core, as the full deck runs
them, they had not finished after 6 h 40 min.

Here the die is cut into strips of the die's full width, each with a border
above and below; the rules run flat on each strip (the deck is generated
from the PDK's full deck by scripts/latchup_deck.py), and a marker counts
when it touches the strip's own band. Every layer that the rules judge
whole polygons of lies inside the active area, and no row is cut along its
length, so a strip judges a polygon exactly as the whole die would whenever
the polygon's piece of active area lies wholly inside the strip. A guard in
each strip's run finds every piece of active area that touches the band and
is at least as tall as the border, the only kind that could reach beyond
the strip; the script fails if there is one.

Cells whose names start with a --black-box prefix (the PDK's memories) are
left out, as the sign-off command's DRC reads the PDK's macros as black
boxes. The script fails when a strip's run stops, times out or writes no
report, when a report lacks a rule or the guard, when a marker cannot be
read, and when any marker or guard shape is found. --strips runs only the
strips FIRST to LAST (counted from 0 at the die's bottom), for instance to
run again those that timed out; the script then says that it judged only
part of the die. --same-as DIR takes a strip's report from an earlier run
in DIR instead of running it, when that run used the same deck and its
strip draws exactly the same shapes on every layer that the deck reads (an
exclusive or of each layer, with nothing left): the rules' result is then
the same. The script lists each strip so taken.
"""
import argparse
import collections
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as tree

import klayout.db as db

RULES = ["LU.c", "LU.c1"]
GUARD = "strip.guard"
DECK = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout",
                    "tech", "drc", "rule_decks", "sg13g2_maximal.drc")


def fail(message):
    print(f"LATCHUP FAIL: {message}")
    sys.exit(1)


def write_deck(work, border):
    """The two rules from the PDK's full deck, and the strip's guard."""
    deck = os.path.join(work, "latchup.drc")
    here = os.path.dirname(os.path.abspath(__file__))
    made = subprocess.run([sys.executable, os.path.join(here, "latchup_deck.py"), DECK, deck, *RULES])
    if made.returncode != 0:
        fail("the deck was not written")
    text = open(deck).read()
    closing = 'puts("Number of DRC errors'
    if text.count(closing) != 1:
        fail("the generated deck has no single closing line")
    guard = (f"Activ.merged.with_bbox_height({border}.um, nil)"
             f'.output("{GUARD}", "active area at least {border} um tall: the strip may cut it")\n\n')
    with open(deck, "w") as stream:
        stream.write(text.replace(closing, guard + closing))
    return deck


def rule_layers(deck):
    """The layers (number, datatype) that the deck reads."""
    return sorted({(int(number), int(datatype)) for number, datatype
                   in re.findall(r'source\.polygons\("([0-9]+)/([0-9]+)"\)', open(deck).read())})


def same_layers(first, second, layers):
    """True when two strip layouts draw the same shapes on each layer."""
    drawn = []
    layouts = []  # a region read from a layout needs the layout kept
    for path in (first, second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        tops = layout.top_cells()
        if len(tops) != 1:
            return False
        regions = {}
        for layer in layers:
            index = layout.find_layer(*layer)
            regions[layer] = db.Region() if index is None else db.Region(tops[0].begin_shapes_rec(index))
        drawn.append((layout.dbu, regions))
    if drawn[0][0] != drawn[1][0]:
        return False
    return all((drawn[0][1][layer] ^ drawn[1][1][layer]).is_empty() for layer in layers)


def run_strip(deck, work, name, timeout):
    """Run the deck on one strip; return (name, seconds, error or None)."""
    report = os.path.join(work, f"{name}.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={os.path.join(work, name + '.gds')}",
               "-rd", f"report={report}", "-rd", f"topcell={name}",
               "-rd", "run_mode=flat", "-rd", "threads=1",
               "-rd", f"log={os.path.join(work, name + '.klog')}"]
    start = time.time()
    with open(os.path.join(work, f"{name}.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return name, time.time() - start, f"not finished after {timeout} s"
    seconds = time.time() - start
    if result.returncode != 0:
        return name, seconds, f"klayout stopped with status {result.returncode}"
    if not os.path.exists(report) or os.path.getsize(report) == 0:
        return name, seconds, "no report written"
    return name, seconds, None


def markers(report, band):
    """Markers of the report that touch the strip's own band (um)."""
    root = tree.parse(report).getroot()
    rules = [category.findtext("name") for category in root.find("categories")]
    missing = [rule for rule in RULES + [GUARD] if rule not in rules]
    if missing:
        raise ValueError(f"the report lists no category {', '.join(missing)}")
    number = r"-?[0-9]+(?:\.[0-9]+)?(?:e-?[0-9]+)?"
    found = []
    for item in root.find("items"):
        rule = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        ys = [float(y) for text in values for _, y in re.findall(rf"({number}),({number})", text)]
        if not ys:
            raise ValueError(f"a marker of {rule} has no coordinates: {values}")
        if min(ys) <= band[1] and max(ys) >= band[0]:
            found.append((rule, tuple(values)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("work")
    parser.add_argument("--strip", type=float, default=100.0)
    parser.add_argument("--border", type=int, default=30)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--black-box", action="append", default=[])
    parser.add_argument("--strips", type=int, nargs=2, metavar=("FIRST", "LAST"))
    parser.add_argument("--same-as", action="append", default=[])
    args = parser.parse_args()
    if args.border < 12:
        fail("a border under 12 um does not hold a contact's 6 um on both sides")
    if not os.path.isfile(args.gds):
        fail(f"missing layout {args.gds}")
    if not os.path.isfile(DECK):
        fail(f"missing PDK deck {DECK}")
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    for old in os.listdir(work):
        if re.match(r"s[0-9]+\.(gds|lyrdb|log|klog)$", old):
            os.remove(os.path.join(work, old))
    deck = write_deck(work, args.border)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    left_out = collections.Counter()
    for prefix in args.black_box:
        doomed = [inst for inst in top.each_inst() if inst.cell.name.startswith(prefix)]
        if not doomed:
            fail(f"no instance of a cell named {prefix}* in {args.top}")
        for inst in doomed:
            left_out[inst.cell.name] += 1
            inst.delete()
    die = top.dbbox()
    strips = {}
    total = math.ceil(die.height() / args.strip)
    rows = range(total)
    if args.strips:
        first, last = args.strips
        if not 0 <= first <= last < total:
            fail(f"strips {first} to {last} are not among the {total} strips of the die")
        rows = range(first, last + 1)
    for row in rows:
        name = f"s{row:02d}"
        band = (die.bottom + row * args.strip, min(die.bottom + (row + 1) * args.strip, die.top))
        clip = db.DBox(die.left, band[0] - args.border, die.right, band[1] + args.border) & die
        index = layout.clip(top.cell_index(), clip.to_itype(layout.dbu))
        layout.rename_cell(index, name)
        options = db.SaveLayoutOptions()
        options.select_cell(index)
        layout.write(os.path.join(work, f"{name}.gds"), options)
        strips[name] = band
    print(f"LATCHUP: {args.gds}, die {die.width():.1f} x {die.height():.1f} um, "
          f"{len(strips)} strips of {args.strip:.0f} um with a border of {args.border} um")
    for cell, count in sorted(left_out.items()):
        print(f"LATCHUP: {count} instances of {cell} left out (black boxes)")

    to_run = list(strips)
    if args.same_as:
        layers = rule_layers(deck)
        if not layers:
            fail("the deck reads no layer")
        text = open(deck).read()
        for name in list(to_run):
            for earlier in args.same_as:
                earlier_deck = os.path.join(earlier, "latchup.drc")
                earlier_gds = os.path.join(earlier, f"{name}.gds")
                earlier_report = os.path.join(earlier, f"{name}.lyrdb")
                if not all(os.path.isfile(path) for path in (earlier_deck, earlier_gds, earlier_report)):
                    continue
                if open(earlier_deck).read() != text:
                    continue
                if same_layers(os.path.join(work, f"{name}.gds"), earlier_gds, layers):
                    shutil.copyfile(earlier_report, os.path.join(work, f"{name}.lyrdb"))
                    to_run.remove(name)
                    print(f"LATCHUP: {name} draws the same shapes as in {earlier}: its report is taken from there")
                    break

    start = time.time()
    errors = []
    times = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, seconds, error in pool.map(lambda n: run_strip(deck, work, n, args.timeout), to_run):
            times[name] = seconds
            if error:
                errors.append(f"{name}: {error}")
    if errors:
        fail("; ".join(errors))

    found = set()
    for name, band in strips.items():
        try:
            found.update(markers(os.path.join(work, f"{name}.lyrdb"), band))
        except (ValueError, tree.ParseError, AttributeError) as error:
            fail(f"{name}: {error}")
    if times:
        slowest = max(times, key=times.get)
        print(f"LATCHUP: {len(times)} strips run in {time.time() - start:.0f} s on {args.jobs} jobs, "
              f"slowest strip {slowest} {times[slowest]:.0f} s")
    print(f"LATCHUP: {len(strips) - len(times)} strips taken from earlier runs")
    count = collections.Counter(rule for rule, _ in found)
    for rule in RULES + [GUARD]:
        print(f"{rule}: {count[rule]} markers")
    if count[GUARD]:
        fail(f"{count[GUARD]} pieces of active area may reach beyond their strip: use a larger border")
    if found:
        fail(f"{len(found)} markers")
    part = f" (strips {args.strips[0]} to {args.strips[1]} of {total} only)" if args.strips else ""
    print(f"LATCHUP PASS: no marker of {' or '.join(RULES)} in {len(strips)} strips{part}")


main()
