#!/usr/bin/env python3
"""Find, check and write the rotation tile's modulo schedules for one and two units."""

import argparse
import pathlib
import re
import sys

TILES = 4
BANDS = 16
ENTRIES = 34
LEVEL_BOUND = 14
LATENCY = 11
FIRST_ROTATION = 2
LANES = 8
STORE_DELAY = 4
NO_ROW = 15
ARBITER_TURN = 4
SLOTS = 34
SIZES = (1, 2)
BUILT_UNITS = 1

SAMPLE = 0
STAGED = 1
BYPASS = 2

STORE = 0
INPUT_REGISTER = 1
DELAYED_REGISTER = 2

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "tile_schedule_pkg.sv"
TABLE = REPOSITORY / "doc" / "schedule_table.rst"


# Sizes
# The period is the pixel interval, one operation per entry and unit. A band
# stays on the sample bus for spacing cycles. The store keeps a row's word for
# one period, so a rotation may start until two cycles past it, as at two units.
# Staging registers are counted by column position (k, 7-k, 8+k, 15-k), since
# every tile has the same hardware.
class Size:
    def __init__(self, units, staging, fifo_depth):
        self.units = units
        self.period = ENTRIES // units
        self.spacing = 2 // units
        self.staging = staging
        self.fifo_depth = fifo_depth
        self.last_rotation = self.period + 2


SIZE = {1: Size(1, staging=(1, 1, 1, 2), fifo_depth=4), 2: Size(2, staging=(2, 2, 2, 2), fifo_depth=8)}


def columns(tile):
    return (tile, 7 - tile, 8 + tile, 15 - tile)


def entry_base(tile):
    return (0, tile + 1, 9, 18 + tile)


def entry_index(tile, column_index, row):
    return entry_base(tile)[column_index] + row


def direction_source(lag):
    if lag == 3:
        return INPUT_REGISTER
    if lag == 4:
        return DELAYED_REGISTER
    return STORE


def sample_cycles(size, j):
    return size.spacing * j, size.spacing * j + size.spacing - 1


def store_row(size, starts, slot, lane):
    for row in range(BANDS - 1):
        if (starts[row] + STORE_DELAY + lane) % size.period == slot:
            return row
    return NO_ROW


def wait_slots(period, produced, consumed):
    return {t % period for t in range(produced + 1, consumed + 1)}


# Search
# One constraint model covers the levels and all four tiles. A level takes 13
# or 14 cycles, and the model first keeps as many levels at 13 as it can, then
# the fewest cycles of waiting values. The rotation (i, i+1) is pinned 11
# cycles ahead of row i+1's vectoring, which then takes x straight from the
# unit. A staging register is taken again by the same value of the next pixel
# one period later, so every wait also stands in copies shifted by whole
# periods when the registers are counted.
def find_levels(size, seconds=600):
    from ortools.sat.python import cp_model

    period = size.period
    horizon = BANDS * LEVEL_BOUND + size.last_rotation + LATENCY
    model = cp_model.CpModel()
    longer = [model.NewBoolVar(f"long{i}") for i in range(BANDS - 1)]
    vectoring = [0]
    for i in range(BANDS - 1):
        vectoring.append(vectoring[-1] + (LEVEL_BOUND - 1) + longer[i])

    # Vectorings share the direction lanes
    lanes = []
    for i in range(BANDS):
        age = model.NewIntVar(0, horizon // period, f"vage{i}")
        slot = model.NewIntVar(0, period - 1, f"vslot{i}")
        model.Add(vectoring[i] == period * age + slot)
        lanes.append(slot)
    model.AddAllDifferent(lanes)

    waits = []
    starts = []
    for tile in range(TILES):
        owned = columns(tile)
        start = {}
        places = {s: [] for s in range(period)}
        for j in owned:
            for i in range(j + 1):
                t = model.NewIntVar(0, horizon, f"t{tile}_{i}_{j}")
                start[(i, j)] = t
                if i == j:
                    model.Add(t == vectoring[j])
                elif i == j - 1:
                    model.Add(t == vectoring[j] - LATENCY)
                    model.Add(t >= vectoring[i] + FIRST_ROTATION)
                else:
                    model.Add(t >= vectoring[i] + FIRST_ROTATION)
                    model.Add(t <= vectoring[i] + size.last_rotation)
            for i in range(j + 1):
                pick = [model.NewBoolVar(f"in{tile}_{i}_{j}_{s}") for s in range(period)]
                model.AddExactlyOne(pick)
                slot_of = model.NewIntVar(0, period - 1, f"pick{tile}_{i}_{j}")
                model.Add(slot_of == sum(s * b for s, b in enumerate(pick)))
                model.AddModuloEquality(slot_of, start[(i, j)], period)
                for s, b in enumerate(pick):
                    places[s].append(b)
        for s in range(period):
            model.Add(sum(places[s]) == size.units)

        # Waiting values and the column's staging registers
        for j in owned:
            intervals = []
            for i in range(j + 1):
                if i == 0:
                    last_direct = sample_cycles(size, j)[1]
                    model.Add(start[(0, j)] >= sample_cycles(size, j)[0])
                else:
                    last_direct = start[(i - 1, j)] + LATENCY
                    model.Add(start[(i, j)] >= last_direct)
                wait = model.NewIntVar(0, period, f"wait{tile}_{i}_{j}")
                if i == 0:
                    model.AddMaxEquality(wait, [start[(0, j)] - last_direct, 0])
                else:
                    model.Add(wait == start[(i, j)] - last_direct)
                waits.append(wait)
                for k in range(-(horizon // period) - 1, horizon // period + 2):
                    begin = model.NewIntVar(-2 * horizon, 3 * horizon, f"wb{tile}_{i}_{j}_{k}")
                    model.Add(begin == last_direct + 1 + k * period)
                    end = model.NewIntVar(-2 * horizon, 3 * horizon, f"we{tile}_{i}_{j}_{k}")
                    model.Add(end == begin + wait)
                    intervals.append(model.NewIntervalVar(begin, wait, end, f"w{tile}_{i}_{j}_{k}"))
            model.AddCumulative(intervals, [1] * len(intervals), size.staging[owned.index(j)])
        starts.append(start)

    model.Minimize(1000 * sum(longer) + sum(waits))
    solver = cp_model.CpSolver()
    solver.parameters.max_time_in_seconds = seconds
    solver.parameters.num_workers = 1
    solver.parameters.random_seed = 1
    status = solver.Solve(model)
    if status not in (cp_model.OPTIMAL, cp_model.FEASIBLE):
        return None, None
    times = [int(solver.Value(v)) if not isinstance(v, int) else v for v in vectoring]
    found = [{op: int(solver.Value(t)) for op, t in start.items()} for start in starts]
    return times, found


# Units
# Both operations of a slot go to different units. Where a tile leaves the
# choice open, an entry keeps the unit it has in the tiles before, which saves
# write selection in the factor bank.
def assign_units(size, starts):
    preferred = {}
    units = []
    for tile in range(TILES):
        by_slot = {}
        for (i, j), t in sorted(starts[tile].items()):
            by_slot.setdefault(t % size.period, []).append((i, j))
        assignment = {}
        for slot, ops in sorted(by_slot.items()):
            entries = [entry_index(tile, columns(tile).index(j), i) for i, j in ops]
            if len(ops) == 1:
                unit = preferred.get(entries[0], 0) if size.units > 1 else 0
                assignment[ops[0]] = unit
                continue
            straight = sum(preferred.get(e) == u for u, e in enumerate(entries))
            crossed = sum(preferred.get(e) == 1 - u for u, e in enumerate(entries))
            flip = crossed > straight
            for u, op in enumerate(ops):
                assignment[op] = (1 - u) if flip else u
        for (i, j), unit in assignment.items():
            preferred.setdefault(entry_index(tile, columns(tile).index(j), i), unit)
        units.append(assignment)
    return units


# Staging registers
def waits_of(size, start, j):
    waits = []
    if start[(0, j)] > sample_cycles(size, j)[1]:
        waits.append(("sample", sample_cycles(size, j)[1], start[(0, j)]))
    for i in range(1, j + 1):
        produced = start[(i - 1, j)] + LATENCY
        if start[(i, j)] > produced:
            waits.append(((i - 1, j), produced, start[(i, j)]))
    return waits


def assign_staging(size, tile, start):
    destination = {}
    sample = {}
    for c, j in enumerate(columns(tile)):
        waits = waits_of(size, start, j)
        slots = [wait_slots(size.period, a, b) for _, a, b in waits]
        choice = [None] * len(waits)

        def fill(n):
            if n == len(waits):
                return True
            for r in range(size.staging[c]):
                busy = set()
                for m in range(n):
                    if choice[m] == r:
                        busy |= slots[m]
                if busy & slots[n]:
                    continue
                choice[n] = r
                if fill(n + 1):
                    return True
            choice[n] = None
            return False

        if not fill(0):
            return None
        for (producer, _, _), r in zip(waits, choice):
            if producer == "sample":
                sample[c] = r
            else:
                destination[producer] = r
    return destination, sample


def build(size):
    vectoring, starts = find_levels(size)
    if vectoring is None:
        sys.exit(f"no schedule for {size.units} units")
    units = assign_units(size, starts)

    table = {"tiles": [], "units": size.units, "period": size.period, "spacing": size.spacing,
             "staging": size.staging, "fifo_depth": size.fifo_depth}
    for tile in range(TILES):
        start = starts[tile]
        staging = assign_staging(size, tile, start)
        if staging is None:
            sys.exit(f"tile {tile}: the waiting values need more staging registers than {size.staging}")
        destination, sample = staging
        slots = [[None] * size.units for _ in range(size.period)]
        for (i, j), t in start.items():
            c = columns(tile).index(j)
            lag = t - vectoring[i]
            if i == 0:
                first, last = sample_cycles(size, j)
                source, index = (SAMPLE, 0) if first <= t <= last else (STAGED, sample[c])
            elif t == start[(i - 1, j)] + LATENCY:
                source, index = BYPASS, units[tile][(i - 1, j)]
            else:
                source, index = STAGED, destination[(i - 1, j)]
            slots[t % size.period][units[tile][(i, j)]] = {
                "active": 1,
                "vectoring": int(i == j),
                "live": int(i != j and lag == FIRST_ROTATION),
                "direction_source": direction_source(lag) if i != j and lag > FIRST_ROTATION else STORE,
                "age": t // size.period,
                "row": i,
                "column": c,
                "x_source": source,
                "x_index": index,
                "x_destination": destination[(i, j)] + 1 if (i, j) in destination else 0,
            }
        for slot in slots:
            for u in range(size.units):
                if slot[u] is None:
                    slot[u] = idle_operation()
        sample_staging = [sample[c] + 1 if c in sample else 0 for c in range(4)]
        table["tiles"].append({"slots": slots, "sample_staging": sample_staging})
    table["max_age"] = max(op["age"] for t in table["tiles"] for s in t["slots"] for op in s)
    for tile in range(TILES):
        table["tiles"][tile]["entry_unit"] = entry_units(tile, table["tiles"][tile]["slots"])
    table["store_row"] = [[store_row(size, vectoring, slot, lane) for lane in range(LANES)]
                          for slot in range(size.period)]
    table["store_read"] = store_reads(table["tiles"])
    return table


def store_reads(tiles):
    rows = set()
    for tile in tiles:
        for slot in tile["slots"]:
            for op in slot:
                if op["active"] and not op["vectoring"] and not op["live"] and op["direction_source"] == STORE:
                    rows.add(op["row"])
    return rows


def idle_operation():
    return dict(active=0, vectoring=0, live=0, direction_source=0, age=0, row=0, column=0,
                x_source=0, x_index=0, x_destination=0)


def entry_units(tile, slots):
    unit_of = [0] * ENTRIES
    for slot in slots:
        for u, op in enumerate(slot):
            if op["active"]:
                unit_of[entry_index(tile, op["column"], op["row"])] = u
    return unit_of


# Package text
# Each table is indexed by UNITS first. Tables are padded to 34 slots and two
# units, and the padding is idle.
FIELDS = [("active", 1), ("vectoring", 1), ("live", 1), ("direction_source", 2), ("age", 4),
          ("row", 4), ("column", 2), ("x_source", 2), ("x_index", 1), ("x_destination", 2)]


def literal(width, value):
    return f"{width}'b{value}" if width == 1 else f"{width}'d{value}"


def describe(tile, op):
    if not op["active"]:
        return "idle"
    i = op["row"]
    j = columns(tile)[op["column"]]
    return f"{'vector' if op['vectoring'] else 'rotate'} ({i},{j}) age {op['age']}"


def by_size(tables, name):
    return "'{" + ", ".join(str(tables[s][name]) for s in SIZES) + "}"


def concatenation(counts):
    return "{" + ", ".join(f"2'd{v}" for v in reversed(counts)) + "}"


def package_text(tables):
    lines = [
        "// Generated by scripts/tile_schedule.py from the schedules it finds and checks. Do not edit.",
        "package tile_schedule_pkg;",
        "",
        "  // Units a tile in the built design, the default of every UNITS parameter",
        f"  localparam int BUILT_UNITS = {BUILT_UNITS};",
        "",
        "  // Sizes, indexed by UNITS",
        f"  localparam int PERIOD_OF [1:2] = {by_size(tables, 'period')};",
        f"  localparam int BAND_SPACING_OF [1:2] = {by_size(tables, 'spacing')};",
        f"  localparam int MAX_AGE_OF [1:2] = {by_size(tables, 'max_age')};",
        f"  localparam int DRAIN_DEPTH_OF [1:2] = {by_size(tables, 'fifo_depth')};",
        "",
        "  // Staging registers of each column position (k, 7-k, 8+k, 15-k), by size",
        "  function automatic int staging_of(int units, int column);",
        "    logic [3:0][1:0] counts;",
        f"    counts = (units == 1) ? {concatenation(tables[1]['staging'])} : {concatenation(tables[2]['staging'])};",
        "    return int'(counts[column]);",
        "  endfunction",
        "",
        f"  localparam int SLOTS = {SLOTS};",
        "",
        "  // Operand sources",
        "  localparam logic [1:0] FROM_SAMPLE = 2'd0;",
        "  localparam logic [1:0] FROM_STAGING = 2'd1;",
        "  localparam logic [1:0] FROM_UNIT = 2'd2;",
        "",
        "  // Direction sources of a rotation that does not take the bus live",
        "  localparam logic [1:0] FROM_STORE = 2'd0;",
        "  localparam logic [1:0] FROM_INPUT = 2'd1;",
        "  localparam logic [1:0] FROM_DELAYED = 2'd2;",
        "",
        "  // Tile k owns the columns k, 7-k, 8+k and 15-k",
        "  function automatic logic [3:0] column_number(logic [1:0] tile, logic [1:0] column);",
        "    case (column)",
        "      2'd0: return {2'd0, tile};",
        "      2'd1: return 4'd7 - {2'd0, tile};",
        "      2'd2: return 4'd8 + {2'd0, tile};",
        "      default: return 4'd15 - {2'd0, tile};",
        "    endcase",
        "  endfunction",
        "",
        "  // Factor bank entry of row i in a column, column by column",
        "  function automatic logic [5:0] entry_index(logic [1:0] tile, logic [1:0] column, logic [3:0] row);",
        "    case (column)",
        "      2'd0: return {2'd0, row};",
        "      2'd1: return 6'd1 + {4'd0, tile} + {2'd0, row};",
        "      2'd2: return 6'd9 + {2'd0, row};",
        "      default: return 6'd18 + {4'd0, tile} + {2'd0, row};",
        "    endcase",
        "  endfunction",
        "",
        "  typedef struct packed {",
    ]
    for name, width in FIELDS:
        kind = "logic      " if width == 1 else f"logic [{width - 1}:0]"
        lines.append(f"    {kind} {name};")
    idle = "'{" + ", ".join(literal(w, 0) for _, w in FIELDS) + "}"
    lines += [
        "  } operation_t;",
        "",
        "  // Operation started by each unit, by size, tile and slot",
        "  localparam operation_t OPERATION [1:2][4][SLOTS][2] = '{",
    ]
    for n, s in enumerate(SIZES):
        table = tables[s]
        lines.append(f"    '{{  // {s} unit{'s' if s > 1 else ''}, period {table['period']}")
        for tile in range(TILES):
            lines.append(f"      '{{  // tile {tile}")
            for slot in range(SLOTS):
                ops = table["tiles"][tile]["slots"][slot] if slot < table["period"] else []
                cells = ["'{" + ", ".join(literal(w, op[f]) for f, w in FIELDS) + "}" for op in ops]
                cells += [idle] * (2 - len(cells))
                notes = ", ".join(describe(tile, op) for op in ops) if ops else "beyond the period"
                comma = "," if slot < SLOTS - 1 else ""
                lines.append(f"        '{{{', '.join(cells)}}}{comma}  // slot {slot}: {notes}")
            lines.append("      }" + ("," if tile < TILES - 1 else ""))
        lines.append("    }" + ("," if n < len(SIZES) - 1 else ""))
    lines += [
        "  };",
        "",
        "  // Staging register that holds each column's sample, plus one (0: used from the bus)",
        "  localparam logic [1:0] SAMPLE_STAGING [1:2][4][4] = '{",
    ]
    for n, s in enumerate(SIZES):
        rows = ["'{" + ", ".join(literal(2, v) for v in tables[s]["tiles"][tile]["sample_staging"]) + "}"
                for tile in range(TILES)]
        lines.append("    '{" + ", ".join(rows) + "}" + ("," if n < len(SIZES) - 1 else ""))
    lines += [
        "  };",
        "",
        f"  // Row whose direction lane sits in the delayed input register, by size, slot and lane ({NO_ROW}: none)",
        f"  localparam logic [3:0] STORE_ROW [1:2][SLOTS][{LANES}] = '{{",
    ]
    for n, s in enumerate(SIZES):
        lines.append("    '{")
        for slot in range(SLOTS):
            rows = tables[s]["store_row"][slot] if slot < tables[s]["period"] else [NO_ROW] * LANES
            comma = "," if slot < SLOTS - 1 else ""
            lines.append("      '{" + ", ".join(literal(4, r) for r in rows) + "}" + comma)
        lines.append("    }" + ("," if n < len(SIZES) - 1 else ""))
    words = []
    for s in SIZES:
        read = tables[s]["store_read"]
        words.append(f"{BANDS - 1}'b" + "".join("1" if r in read else "0" for r in reversed(range(BANDS - 1))))
    lines += [
        "  };",
        "",
        "  // Rows whose word the rotations of some tile read from the direction store",
        f"  localparam logic [{BANDS - 2}:0] STORE_READ [1:2] = '{{{', '.join(words)}}};",
        "",
        "  // Unit that writes each factor bank entry",
        f"  localparam int ENTRY_UNIT [1:2][4][{ENTRIES}] = '{{",
    ]
    for n, s in enumerate(SIZES):
        rows = ["'{" + ", ".join(str(v) for v in tables[s]["tiles"][tile]["entry_unit"]) + "}"
                for tile in range(TILES)]
        lines.append("    '{" + ", ".join(rows) + "}" + ("," if n < len(SIZES) - 1 else ""))
    lines += ["  };", "", "endpackage", ""]
    return "\n".join(lines)


def parse_package(text):
    def block(name):
        found = re.search(rf"\b{name}\b[^=]*=\s*'\{{(.*?)\n  \}};", text, re.S)
        if not found:
            raise ValueError(f"{name} not found")
        return re.sub(r"//[^\n]*", "", found.group(1))

    def number(token):
        token = token.strip()
        value = re.fullmatch(r"(\d+)'([bd])(\d+)", token)
        if value:
            return int(value.group(3), 2 if value.group(2) == "b" else 10)
        return int(token)

    def leaves(name, width):
        found = [[number(v) for v in leaf.split(",")] for leaf in re.findall(r"'\{([^{}]*)\}", block(name))]
        if any(len(leaf) != width for leaf in found):
            raise ValueError(f"{name}: a group without {width} values")
        return found

    def by_size(name):
        found = re.search(rf"localparam int {name} \[1:2\] = '\{{(\d+), (\d+)\}};", text)
        if not found:
            raise ValueError(f"{name} not found")
        return {1: int(found.group(1)), 2: int(found.group(2))}

    built = re.search(r"localparam int BUILT_UNITS = (\d+);", text)
    if not built or int(built.group(1)) not in SIZES:
        raise ValueError("BUILT_UNITS not found or without a table")
    slots = re.search(r"localparam int SLOTS = (\d+);", text)
    if not slots or int(slots.group(1)) != SLOTS:
        raise ValueError("SLOTS not found or not 34")
    constants = {name: by_size(name.upper() + "_OF") for name in ("period", "band_spacing", "max_age", "drain_depth")}
    found = re.search(r"counts = \(units == 1\) \? \{([^}]*)\} : \{([^}]*)\};", text)
    if not found:
        raise ValueError("staging registers not found")
    constants["staging"] = {s: [number(v) for v in reversed(found.group(n + 1).split(","))]
                            for n, s in enumerate(SIZES)}
    if any(len(v) != 4 for v in constants["staging"].values()):
        raise ValueError("STAGING_OF does not give four columns")
    operations = [dict(zip((n for n, _ in FIELDS), leaf)) for leaf in leaves("OPERATION", len(FIELDS))]
    if len(operations) != len(SIZES) * TILES * SLOTS * 2:
        raise ValueError(f"{len(operations)} operations, expected {len(SIZES) * TILES * SLOTS * 2}")
    samples = leaves("SAMPLE_STAGING", 4)
    owners = leaves("ENTRY_UNIT", ENTRIES)
    store_rows = leaves("STORE_ROW", LANES)
    found = re.search(rf"localparam logic \[{BANDS - 2}:0\] STORE_READ \[1:2\] = "
                      rf"'\{{{BANDS - 1}'b([01]{{{BANDS - 1}}}), {BANDS - 1}'b([01]{{{BANDS - 1}}})\}};", text)
    if not found:
        raise ValueError("STORE_READ not found")
    if len(samples) != len(SIZES) * TILES or len(owners) != len(SIZES) * TILES \
            or len(store_rows) != len(SIZES) * SLOTS:
        raise ValueError("a table does not have two sizes of four tiles")

    tables = {}
    for n, s in enumerate(SIZES):
        table = {"tiles": [], "units": s, "period": constants["period"][s],
                 "spacing": constants["band_spacing"][s], "max_age": constants["max_age"][s],
                 "staging": constants["staging"][s], "fifo_depth": constants["drain_depth"][s],
                 "store_row": store_rows[n * SLOTS:(n + 1) * SLOTS],
                 "store_read": {row for row, bit in enumerate(reversed(found.group(n + 1))) if bit == "1"}}
        for tile in range(TILES):
            first = ((n * TILES) + tile) * SLOTS * 2
            slots = [operations[first + slot * 2: first + slot * 2 + 2] for slot in range(SLOTS)]
            table["tiles"].append({"slots": slots, "sample_staging": samples[n * TILES + tile],
                                   "entry_unit": owners[n * TILES + tile]})
        tables[s] = table
    return tables


# Check
# Everything below reads only the table as written, so it also judges a
# package that was edited by hand. The vectoring times come from the table.
def check(tables):
    faults = []
    for s in SIZES:
        faults += [f"{s} unit{'s' if s > 1 else ''}: {m}" for m in check_size(s, tables[s])]
    return faults


def check_size(units, table):
    faults = []

    def fault(message):
        faults.append(message)

    period = table["period"]
    spacing = table["spacing"]
    if period * units != ENTRIES or period > SLOTS:
        fault(f"a period of {period} does not give each of the {ENTRIES} entries one operation")
        return faults
    if spacing * BANDS > period:
        fault(f"bands {spacing} cycles apart do not fit the period of {period}")
    if any(count not in (1, 2) for count in table["staging"]):
        fault(f"the package claims {table['staging']} staging registers")
    last_rotation = period + 2

    ages = []
    vector_at = {}
    arrivals = []
    starts = []
    for tile in range(TILES):
        owned = columns(tile)
        slots = table["tiles"][tile]["slots"]
        start = {}
        operation = {}
        unit_of = {}
        for slot, ops in enumerate(slots):
            for u, op in enumerate(ops):
                if not op["active"]:
                    continue
                if slot >= period or u >= units:
                    fault(f"tile {tile} slot {slot} unit {u}: an operation beyond the period or the units")
                    continue
                if op["column"] > 3:
                    fault(f"tile {tile} slot {slot}: column index {op['column']}")
                    continue
                i, j = op["row"], owned[op["column"]]
                if (i, j) in start:
                    fault(f"tile {tile}: ({i},{j}) is started twice")
                start[(i, j)] = period * op["age"] + slot
                operation[(i, j)] = op
                unit_of[(i, j)] = u
                ages.append(op["age"])
                if slot == 0 and op["age"] == 0 and (i, j) != (0, 0):
                    fault(f"tile {tile}: ({i},{j}) starts with its pixel's first band, before the pixel's flags are known")
                if op["vectoring"]:
                    if i != j:
                        fault(f"tile {tile}: ({i},{j}) vectors off the diagonal")
                    vector_at[i] = start[(i, j)]
        expected = {(i, j) for j in owned for i in range(j + 1)}
        for missing in sorted(expected - set(start)):
            fault(f"tile {tile}: ({missing[0]},{missing[1]}) is never started")
        for extra in sorted(set(start) - expected):
            fault(f"tile {tile}: ({extra[0]},{extra[1]}) does not belong to the tile")
        starts.append((start, operation, unit_of))
    if faults:
        return faults
    if sorted(vector_at) != list(range(BANDS)):
        fault("not every row is vectored")
        return faults
    if vector_at[0] != 0:
        fault(f"row 0 vectors at {vector_at[0]}, not at time 0")

    for tile in range(TILES):
        owned = columns(tile)
        start, operation, unit_of = starts[tile]
        for (i, j), t in sorted(start.items()):
            op = operation[(i, j)]
            lag = t - vector_at[i]
            name = f"tile {tile} ({i},{j}) at {t}"
            if i == j:
                if op["live"] or op["direction_source"] or op["x_destination"]:
                    fault(f"{name}: vectoring fields")
            else:
                if not FIRST_ROTATION <= lag <= last_rotation:
                    fault(f"{name}: starts {lag} cycles after its row's vectoring")
                if j == i + 1 and t + LATENCY != vector_at[j]:
                    fault(f"{name}: row {j} must vector exactly when this rotation delivers x")
                if op["live"] != (lag == FIRST_ROTATION):
                    fault(f"{name}: live direction flag")
                wanted = direction_source(lag) if lag > FIRST_ROTATION else STORE
                if op["direction_source"] != wanted:
                    fault(f"{name}: direction source {op['direction_source']}, needs {wanted}")

            if i == 0:
                if t < spacing * j:
                    fault(f"{name}: starts before band {j} arrives")
            elif t < start[(i - 1, j)] + LATENCY:
                fault(f"{name}: starts before ({i - 1},{j}) delivers x")
            if op["age"] > table["max_age"]:
                fault(f"{name}: pixel age {op['age']} beyond the history")

        # Operand and staging register
        for c, j in enumerate(owned):
            busy = [set() for _ in range(table["staging"][c])]
            sample_register = table["tiles"][tile]["sample_staging"][c]
            waits = []
            t0 = start[(0, j)]
            op = operation[(0, j)]
            first, last = spacing * j, spacing * j + spacing - 1
            if t0 <= last:
                if op["x_source"] != SAMPLE or sample_register != 0:
                    fault(f"tile {tile} column {j}: band {j} is used from the bus but routed through staging")
            else:
                if op["x_source"] != STAGED or sample_register != op["x_index"] + 1:
                    fault(f"tile {tile} column {j}: band {j} waits but (0,{j}) does not read its staging register")
                waits.append((sample_register - 1, last, t0, f"band {j}"))
            for i in range(1, j + 1):
                produced = start[(i - 1, j)] + LATENCY
                op = operation[(i, j)]
                producer = operation[(i - 1, j)]
                if start[(i, j)] == produced:
                    if op["x_source"] != BYPASS or op["x_index"] != unit_of[(i - 1, j)]:
                        fault(f"tile {tile} ({i},{j}): must take x from unit {unit_of[(i - 1, j)]}")
                    if producer["x_destination"] != 0:
                        fault(f"tile {tile} ({i - 1},{j}): stages x that is used at once")
                else:
                    if op["x_source"] != STAGED or producer["x_destination"] != op["x_index"] + 1:
                        fault(f"tile {tile} ({i},{j}): x staging register does not match ({i - 1},{j})")
                    waits.append((op["x_index"], produced, start[(i, j)], f"x of ({i - 1},{j})"))
            for register, produced, consumed, what in waits:
                if register >= table["staging"][c]:
                    fault(f"tile {tile} column {j}: staging register {register}")
                    continue
                if consumed - produced > period:
                    fault(f"tile {tile} column {j}: {what} waits longer than a pixel interval")
                slots_held = wait_slots(period, produced, consumed)
                if busy[register] & slots_held:
                    fault(f"tile {tile} column {j}: staging register {register} is overwritten while {what} waits")
                busy[register] |= slots_held

        for (i, j) in start:
            if i == j and operation[(i, j)]["x_destination"] != 0:
                fault(f"tile {tile} ({i},{j}): vectoring result y is dropped, no destination")

        # Factor bank
        owners = table["tiles"][tile]["entry_unit"]
        for (i, j), u in unit_of.items():
            e = entry_index(tile, owned.index(j), i)
            if owners[e] != u:
                fault(f"tile {tile} entry {e}: written by unit {u}, package says {owners[e]}")
        if LATENCY + 1 > period:
            fault("a result is written after the next pixel reads its entry")

        arrivals.append(sorted(t + LATENCY for t in start.values()))

    if faults:
        return faults

    # Direction bus and levels
    slots_of = {}
    for row, t in vector_at.items():
        slots_of.setdefault(t % period, []).append(row)
    for slot, rows in slots_of.items():
        if len(rows) > 1:
            fault(f"slot {slot}: rows {rows} vector in the same slot and would share the direction lanes")
    for i in range(BANDS - 1):
        if vector_at[i + 1] - vector_at[i] > LEVEL_BOUND:
            fault(f"level {i} takes {vector_at[i + 1] - vector_at[i]} cycles, more than {LEVEL_BOUND}")
    if max(ages) != table["max_age"]:
        fault(f"the history depth {table['max_age']} does not match the oldest pixel age {max(ages)}")

    # Direction store
    # The delayed input register holds lane s of row i in cycle V_i + 4 + s.
    # Rows 0 to 14 are stored; row 15 has no rotation.
    rows = table["store_row"]
    for slot in range(period, SLOTS):
        if any(r != NO_ROW for r in rows[slot]):
            fault(f"direction store: slot {slot} is beyond the period but names a row")
    for row in range(BANDS):
        for lane in range(LANES):
            slot = (vector_at[row] + STORE_DELAY + lane) % period
            wanted = row if row < BANDS - 1 else NO_ROW
            if rows[slot][lane] != wanted:
                fault(f"direction store: lane {lane} of row {row} is in slot {slot}, table says {rows[slot][lane]}")
    written = sum(r != NO_ROW for slot in rows for r in slot)
    if written != (BANDS - 1) * LANES:
        fault(f"direction store: {written} lane writes per interval, needs {(BANDS - 1) * LANES}")

    # Only rows that some rotation reads from the store keep a word
    read = store_reads(table["tiles"])
    if table["store_read"] != read:
        fault(f"direction store: rows {sorted(table['store_read'])} keep a word, rotations read {sorted(read)}")

    # Drain
    for tile, written in enumerate(arrivals):
        for phase in range(ARBITER_TURN):
            deepest = drain_depth(written, phase)
            if deepest > table["fifo_depth"]:
                fault(f"tile {tile}: the drain FIFO holds {deepest} entries when served every {ARBITER_TURN} cycles")
    return faults


# The FIFO loads its head into the port register in a cycle in which the
# register is empty or popped. The arbiter grants a shown head in its turn,
# the tile registers the grant, and the head leaves a cycle later. A result
# is written at the end of its cycle, and the depth counts the FIFO without
# the port register, as the RTL's overflow assertion does.
def drain_depth(written, phase):
    stored = 0
    shown = False
    ready = False
    deepest = 0
    pending = list(written)
    t = min(written)
    while pending or stored or shown:
        popped = shown and ready
        load = (not shown or popped) and stored > 0
        ready = shown and not popped and not ready and t % ARBITER_TURN == phase
        shown = (shown and not popped) or load
        stored -= int(load)
        while pending and pending[0] == t:
            pending.pop(0)
            stored += 1
        deepest = max(deepest, stored)
        t += 1
    return deepest


# Table for the specification
def vectoring_times(table):
    found = {}
    for tile in range(TILES):
        for slot, ops in enumerate(table["tiles"][tile]["slots"]):
            for op in ops:
                if op["active"] and op["vectoring"]:
                    found[op["row"]] = table["period"] * op["age"] + slot
    return [found[row] for row in range(BANDS)]


def start_times(table):
    starts = {}
    for tile in range(TILES):
        for slot, ops in enumerate(table["tiles"][tile]["slots"]):
            for u, op in enumerate(ops):
                if op["active"]:
                    j = columns(tile)[op["column"]]
                    starts[(op["row"], j)] = (table["period"] * op["age"] + slot, tile, u)
    return starts


def table_text(tables):
    built = tables[1]
    vectoring = vectoring_times(built)
    levels = [vectoring[i + 1] - vectoring[i] for i in range(BANDS - 1)]
    longer = [i for i, level in enumerate(levels) if level == LEVEL_BOUND]
    period = built["period"]
    lines = [
        ".. Generated by scripts/tile_schedule.py from the schedules it finds and checks. Do not edit.",
        "",
        "Rotation tile schedule",
        "======================",
        "",
        f"With one unit each tile repeats one table every {period} cycles. Time counts in cycles from the",
        "cycle in which band 0 of a pixel (with the sync marker) sits in the tile's sample input register.",
        f"Band j is there in cycles {built['spacing']}j and {built['spacing']}j + 1. An operation started at time t reads its",
        f"operands in cycle t and has its results in the unit's output register in cycle t + {LATENCY}, where the",
        f"next operation on the same column can take them. It runs in slot t mod {period} on the pixel that is",
        f"t div {period} intervals old.",
        "",
        "Levels",
        "------",
        "",
        f"Row i is vectored at V_i. Levels take 13 cycles, except level{'s' if len(longer) > 1 else ''} "
        f"{', '.join(str(i) for i in longer)}, which take{'' if len(longer) > 1 else 's'} 14: with 13 everywhere",
        "the fixed operations of some tile fall into one slot. The rotation (i, i+1) starts 11 cycles",
        "before V_{i+1}, so that the vectoring takes x straight from the unit, which is 2 cycles after V_i",
        "on a level of 13 (each pair taken live from the direction input register) and 3 cycles after on a",
        "level of 14.",
        "",
    ]
    header = ["Row i", "V_i", "Slot", "Level i (cycles)"]
    rows = [[str(i), str(vectoring[i]), str(vectoring[i] % period), str(levels[i]) if i < BANDS - 1 else ""]
            for i in range(BANDS)]
    lines += grid(header, rows)
    lines += [
        "",
        f"A rotation (i, j) starts between 2 and {period + 2} cycles after row i's vectoring. At 2 cycles it",
        "takes each direction pair straight from the direction input register as the pair arrives. Later",
        "rotations take the pair from the input register (3 cycles), from its delayed copy (4 cycles) or",
        "from the row's word in the direction store (5 cycles or more). The store keeps one word per row",
        f"that some rotation reads from it, which the next pixel overwrites {period} cycles later.",
        unread_rows(built),
        "",
        "The direction bus takes one cycle from a tile's output register through the top's OR to",
        "every tile's input register. A vectoring started at time t shows pair s in its tile's output",
        "register in cycle t + 2 + s and in every input register in cycle t + 3 + s, with the row and",
        "parity on lane 0.",
        "",
        "Start times",
        "-----------",
        "",
        "Start time of every operation (i, j). The vectoring of row i is (i, i).",
        "",
    ]
    starts = start_times(built)
    header = ["Row"] + [f"j={j}" for j in range(BANDS)]
    rows = [[str(i)] + [str(starts[(i, j)][0]) if (i, j) in starts else "" for j in range(BANDS)]
            for i in range(BANDS)]
    lines += grid(header, rows)
    lines += [
        "",
        "Tile k owns the columns k, 7-k, 8+k and 15-k. Every tile starts an operation in every slot.",
        "",
        "Slot table",
        "----------",
        "",
        "Operation started in each slot. An entry reads (i, j) age a, with V for a vectoring and R for a",
        "rotation.",
        "",
    ]
    header = ["Slot"] + [f"Tile {t}" for t in range(TILES)]
    rows = []
    for slot in range(period):
        row = [str(slot)]
        for tile in range(TILES):
            op = built["tiles"][tile]["slots"][slot][0]
            if op["active"]:
                kind = "V" if op["vectoring"] else "R"
                row.append(f"{kind} ({op['row']},{columns(tile)[op['column']]}) {op['age']}")
            else:
                row.append("")
        rows.append(row)
    lines += grid(header, rows)
    lines += [
        "",
        "Waiting values",
        "--------------",
        "",
        "A column's x value waits in one of the column's staging registers when the next operation on the",
        "column does not start exactly when the value is ready. Columns k, 7-k and 8+k have one register",
        "and column 15-k has two. A band waits when its",
        "first rotation starts after the band has left the sample input register. A value is written at",
        "the end of its last ready cycle and read in the cycle in which it is used.",
        "",
    ]
    header = ["Tile", "Column", "Value", "Ready", "Used", "Register"]
    rows = []
    for tile in range(TILES):
        for c, j in enumerate(columns(tile)):
            t0 = starts[(0, j)][0]
            if t0 > built["spacing"] * j + built["spacing"] - 1:
                register = built["tiles"][tile]["sample_staging"][c] - 1
                rows.append([str(tile), str(j), f"band {j}", str(built["spacing"] * j + built["spacing"] - 1),
                             str(t0), str(register)])
            for i in range(1, j + 1):
                ready = starts[(i - 1, j)][0] + LATENCY
                used = starts[(i, j)][0]
                if used > ready:
                    producer = built["tiles"][tile]["slots"][starts[(i - 1, j)][0] % period][starts[(i - 1, j)][2]]
                    rows.append([str(tile), str(j), f"x for row {i}", str(ready), str(used),
                                 str(producer["x_destination"] - 1)])
    lines += grid(header, rows) if rows else ["No value waits."]
    lines += [
        "",
        "Drain",
        "-----",
        "",
        "Results of a block's last pixel are written into the tile's drain FIFO at the end of the",
        "cycles below, counted from that pixel's time 0. The check serves each tile only once every",
        f"{ARBITER_TURN} cycles, at every phase, and finds at most the depth shown in the FIFO, against",
        f"its {built['fifo_depth']} entries.",
        "",
    ]
    header = ["Tile", "Results written (end of cycle)", "Deepest FIFO"]
    rows = []
    for tile in range(TILES):
        written = sorted(starts[key][0] + LATENCY for key in starts if starts[key][1] == tile)
        deepest = max(drain_depth(written, phase) for phase in range(ARBITER_TURN))
        rows.append([str(tile), " ".join(str(t) for t in written), str(deepest)])
    lines += grid(header, rows)

    other = tables[2]
    other_levels = sorted({b - a for a, b in zip(vectoring_times(other), vectoring_times(other)[1:])})
    lines += [
        "",
        "Two units",
        "---------",
        "",
        f"The package also holds the table for two units a tile, with a period of {other['period']} cycles, bands",
        f"in consecutive cycles, {other['staging'][0]} staging registers a column and a drain FIFO of "
        f"{other['fifo_depth']} entries.",
        f"Every level takes {', '.join(str(v) for v in other_levels)} cycles there. The check holds it to the same rules.",
        "Three units have no table.",
        "",
    ]
    return "\n".join(lines)


def unread_rows(table):
    rows = sorted(set(range(BANDS - 1)) - table["store_read"])
    if len(rows) == 1:
        return f"Row {rows[0]} is never read from the store in any tile, so it keeps no word."
    return f"Rows {', '.join(str(r) for r in rows)} are never read from the store in any tile, so they keep no word."


def grid(header, rows):
    widths = [max(len(r[c]) for r in [header] + rows) for c in range(len(header))]
    rule = "+" + "+".join("-" * (w + 2) for w in widths) + "+"
    out = [rule, "| " + " | ".join(h.ljust(w) for h, w in zip(header, widths)) + " |",
           rule.replace("-", "=")]
    for r in rows:
        out.append("| " + " | ".join(v.ljust(w) for v, w in zip(r, widths)) + " |")
        out.append(rule)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", metavar="PACKAGE", type=pathlib.Path,
                        help="check an existing package instead of writing a new one")
    parser.add_argument("--package", type=pathlib.Path, default=PACKAGE)
    parser.add_argument("--table", type=pathlib.Path, default=TABLE)
    args = parser.parse_args()

    if args.check:
        try:
            tables = parse_package(args.check.read_text())
        except (OSError, ValueError) as error:
            print(f"{args.check}: {error}", file=sys.stderr)
            return 1
        faults = check(tables)
        for message in faults:
            print(f"{args.check}: {message}", file=sys.stderr)
        if faults:
            return 1
        for s in SIZES:
            times = vectoring_times(tables[s])
            levels = [b - a for a, b in zip(times, times[1:])]
            print(f"{args.check}: {s} unit{'s' if s > 1 else ''}, period {tables[s]['period']}, "
                  f"levels {' '.join(str(v) for v in levels)}: schedule holds")
        return 0

    text = package_text({s: build(SIZE[s]) for s in SIZES})
    tables = parse_package(text)
    faults = check(tables)
    for message in faults:
        print(message, file=sys.stderr)
    if faults:
        return 1
    args.package.write_text(text)
    args.table.write_text(table_text(tables))
    print(f"wrote {args.package} and {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
