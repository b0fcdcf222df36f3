#!/usr/bin/env python3
"""Find, check and write the rotation tile's modulo schedule."""

import argparse
import pathlib
import re
import sys

PERIOD = 17
UNITS = 2
TILES = 4
BANDS = 16
LEVEL = 13
LEVEL_BOUND = 14
LATENCY = 11
FIRST_ROTATION = 2
LAST_ROTATION = 19
STAGING = 2
LANES = 8
STORE_DELAY = 4
NO_ROW = 15
FIFO_DEPTH = 8
ARBITER_TURN = 4

SAMPLE = 0
STAGED = 1
BYPASS = 2

STORE = 0
INPUT_REGISTER = 1
DELAYED_REGISTER = 2

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "tile_schedule_pkg.sv"
TABLE = REPOSITORY / "doc" / "schedule_table.rst"


def columns(tile):
    return (tile, 7 - tile, 8 + tile, 15 - tile)


def vectoring_start(row):
    return LEVEL * row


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


def store_row(slot, lane):
    for row in range(BANDS - 1):
        if (vectoring_start(row) + STORE_DELAY + lane) % PERIOD == slot:
            return row
    return NO_ROW


def wait_slots(produced, consumed):
    return {t % PERIOD for t in range(produced + 1, consumed + 1)}


# Search
# Rows are placed in order, and every column's waiting values are counted
# against the staging registers as they are placed, so that a dead end shows
# early.
def search_tile(tile):
    owned = columns(tile)
    used = [0] * PERIOD
    waiting = {j: [0] * PERIOD for j in owned}
    fixed = {}
    for j in owned:
        fixed[(j, j)] = vectoring_start(j)
        used[vectoring_start(j) % PERIOD] += 1
        if j > 0:
            fixed[(j - 1, j)] = vectoring_start(j - 1) + FIRST_ROTATION
            used[fixed[(j - 1, j)] % PERIOD] += 1
    if max(used) > UNITS:
        return None

    order = sorted((i, j) for j in owned for i in range(j + 1))
    start = {}

    def hold(j, produced, consumed, step):
        for t in range(produced + 1, consumed + 1):
            waiting[j][t % PERIOD] += step
        return max(waiting[j]) <= STAGING

    def place(n):
        if n == len(order):
            return True
        i, j = order[n]
        ready = start[(i - 1, j)] + LATENCY if i > 0 else j
        if (i, j) in fixed:
            candidates = [fixed[(i, j)]]
        else:
            low = max(vectoring_start(i) + FIRST_ROTATION, ready)
            high = min(vectoring_start(i) + LAST_ROTATION, low + PERIOD - 1)
            candidates = range(low, high + 1)
        for t in candidates:
            if t < ready:
                continue
            pinned = (i, j) in fixed
            if not pinned:
                if used[t % PERIOD] >= UNITS:
                    continue
                used[t % PERIOD] += 1
            start[(i, j)] = t
            if hold(j, ready, t, 1) and place(n + 1):
                return True
            hold(j, ready, t, -1)
            if not pinned:
                used[t % PERIOD] -= 1
            del start[(i, j)]
        return False

    return dict(start) if place(0) else None


# Units
# Both operations of a slot go to different units. Where a tile leaves the
# choice open, an entry keeps the unit it has in the tiles before, which saves
# write selection in the factor bank.
def assign_units(starts):
    preferred = {}
    units = []
    for tile in range(TILES):
        by_slot = {}
        for (i, j), t in sorted(starts[tile].items()):
            by_slot.setdefault(t % PERIOD, []).append((i, j))
        assignment = {}
        for slot, ops in sorted(by_slot.items()):
            entries = [entry_index(tile, columns(tile).index(j), i) for i, j in ops]
            if len(ops) == 1:
                unit = preferred.get(entries[0], 0)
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
def assign_staging(tile, start):
    owned = columns(tile)
    destination = {}
    sample = {}
    for c, j in enumerate(owned):
        waits = []
        if start[(0, j)] > j:
            waits.append(("sample", j, start[(0, j)]))
        for i in range(1, j + 1):
            produced = start[(i - 1, j)] + LATENCY
            if start[(i, j)] > produced:
                waits.append(((i - 1, j), produced, start[(i, j)]))
        slots = [wait_slots(a, b) for _, a, b in waits]
        choice = [None] * len(waits)

        def fill(n):
            if n == len(waits):
                return True
            for r in range(STAGING):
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


def build():
    starts = []
    for tile in range(TILES):
        start = search_tile(tile)
        if start is None:
            sys.exit(f"no schedule for tile {tile}")
        starts.append(start)
    units = assign_units(starts)

    table = {"tiles": []}
    for tile in range(TILES):
        start = starts[tile]
        staging = assign_staging(tile, start)
        if staging is None:
            sys.exit(f"tile {tile}: the waiting values need more than {STAGING} staging registers")
        destination, sample = staging
        slots = [[None] * UNITS for _ in range(PERIOD)]
        for (i, j), t in start.items():
            c = columns(tile).index(j)
            lag = t - vectoring_start(i)
            if i == 0:
                source, index = (SAMPLE, 0) if t == j else (STAGED, sample[c])
            elif t == start[(i - 1, j)] + LATENCY:
                source, index = BYPASS, units[tile][(i - 1, j)]
            else:
                source, index = STAGED, destination[(i - 1, j)]
            slots[t % PERIOD][units[tile][(i, j)]] = {
                "active": 1,
                "vectoring": int(i == j),
                "live": int(i != j and lag == FIRST_ROTATION),
                "direction_source": direction_source(lag) if i != j and lag > FIRST_ROTATION else STORE,
                "age": t // PERIOD,
                "row": i,
                "column": c,
                "x_source": source,
                "x_index": index,
                "x_destination": destination[(i, j)] + 1 if (i, j) in destination else 0,
            }
        for slot in slots:
            for u in range(UNITS):
                if slot[u] is None:
                    slot[u] = idle_operation()
        sample_staging = [sample[c] + 1 if c in sample else 0 for c in range(4)]
        table["tiles"].append({"slots": slots, "sample_staging": sample_staging})
    table["max_age"] = max(op["age"] for t in table["tiles"] for s in t["slots"] for op in s)
    for tile in range(TILES):
        table["tiles"][tile]["entry_unit"] = entry_units(tile, table["tiles"][tile]["slots"])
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
    unit_of = [0] * 34
    for slot in slots:
        for u, op in enumerate(slot):
            if op["active"]:
                unit_of[entry_index(tile, op["column"], op["row"])] = u
    return unit_of


# Package text
FIELDS = [("active", 1), ("vectoring", 1), ("live", 1), ("direction_source", 2), ("age", 4),
          ("row", 4), ("column", 2), ("x_source", 2), ("x_index", 1), ("x_destination", 2)]


def literal(width, value):
    return f"{width}'b{value}" if width == 1 else f"{width}'d{value}"


def describe(tile, op):
    if not op["active"]:
        return "idle"
    i = op["row"]
    j = columns(tile)[op["column"]]
    return f"{'vector' if op['vectoring'] else 'rotate'} ({i},{j}) pixel age {op['age']}"


def package_text(table):
    lines = [
        "// Generated by scripts/tile_schedule.py from the schedule it finds and checks. Do not edit.",
        "package tile_schedule_pkg;",
        "",
        f"  localparam int SCHEDULE_UNITS = {UNITS};",
        f"  localparam int PERIOD = {PERIOD};",
        f"  localparam int MAX_AGE = {table['max_age']};",
        f"  localparam int STAGING = {STAGING};",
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
    lines += [
        "  } operation_t;",
        "",
        "  // Operation started by each unit, by tile and slot",
        "  localparam operation_t OPERATION [4][PERIOD][SCHEDULE_UNITS] = '{",
    ]
    for tile in range(TILES):
        lines.append(f"    '{{  // tile {tile}")
        slots = table["tiles"][tile]["slots"]
        for slot, ops in enumerate(slots):
            cells = []
            for op in ops:
                cells.append("'{" + ", ".join(literal(w, op[n]) for n, w in FIELDS) + "}")
            comma = "," if slot < PERIOD - 1 else ""
            notes = ", ".join(describe(tile, op) for op in ops)
            lines.append(f"      '{{{', '.join(cells)}}}{comma}  // slot {slot}: {notes}")
        lines.append("    }" + ("," if tile < TILES - 1 else ""))
    lines += [
        "  };",
        "",
        "  // Staging register that holds each column's sample, plus one (0: used at once)",
        "  localparam logic [1:0] SAMPLE_STAGING [4][4] = '{",
    ]
    for tile in range(TILES):
        values = ", ".join(literal(2, v) for v in table["tiles"][tile]["sample_staging"])
        lines.append(f"    '{{{values}}}" + ("," if tile < TILES - 1 else ""))
    lines += [
        "  };",
        "",
        f"  // Row whose direction lane sits in the delayed input register, by slot and lane ({NO_ROW}: none stored)",
        f"  localparam logic [3:0] STORE_ROW [PERIOD][{LANES}] = '{{",
    ]
    for slot in range(PERIOD):
        values = ", ".join(literal(4, store_row(slot, lane)) for lane in range(LANES))
        lines.append(f"    '{{{values}}}" + ("," if slot < PERIOD - 1 else ""))
    read = store_reads(table["tiles"])
    bits = "".join("1" if row in read else "0" for row in reversed(range(BANDS - 1)))
    lines += [
        "  };",
        "",
        "  // Rows whose word the rotations of some tile read from the direction store",
        f"  localparam logic [{BANDS - 2}:0] STORE_READ = {BANDS - 1}'b{bits};",
        "",
        "  // Unit that writes each factor bank entry",
        "  localparam int ENTRY_UNIT [4][34] = '{",
    ]
    for tile in range(TILES):
        values = ", ".join(str(v) for v in table["tiles"][tile]["entry_unit"])
        lines.append(f"    '{{{values}}}" + ("," if tile < TILES - 1 else ""))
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

    def constant(name):
        found = re.search(rf"localparam int {name} = (\d+);", text)
        if not found:
            raise ValueError(f"{name} not found")
        return int(found.group(1))

    table = {"tiles": [], "max_age": constant("MAX_AGE"), "units": constant("SCHEDULE_UNITS"),
             "period": constant("PERIOD"), "staging": constant("STAGING")}
    leaves = re.findall(r"'\{([^{}]*)\}", block("OPERATION"))
    operations = []
    for leaf in leaves:
        values = [number(v) for v in leaf.split(",")]
        if len(values) != len(FIELDS):
            raise ValueError(f"operation with {len(values)} fields")
        operations.append(dict(zip((n for n, _ in FIELDS), values)))
    units = table["units"]
    period = table["period"]
    if len(operations) != TILES * period * units:
        raise ValueError(f"{len(operations)} operations for {TILES} tiles")
    samples = [[number(v) for v in leaf.split(",")] for leaf in re.findall(r"'\{([^{}]*)\}", block("SAMPLE_STAGING"))]
    owners = [[number(v) for v in leaf.split(",")] for leaf in re.findall(r"'\{([^{}]*)\}", block("ENTRY_UNIT"))]
    table["store_row"] = [[number(v) for v in leaf.split(",")] for leaf in re.findall(r"'\{([^{}]*)\}", block("STORE_ROW"))]
    found = re.search(rf"localparam logic \[{BANDS - 2}:0\] STORE_READ = {BANDS - 1}'b([01]{{{BANDS - 1}}});", text)
    if not found:
        raise ValueError("STORE_READ not found")
    table["store_read"] = {row for row, bit in enumerate(reversed(found.group(1))) if bit == "1"}
    for tile in range(TILES):
        first = tile * period * units
        slots = [operations[first + s * units: first + (s + 1) * units] for s in range(period)]
        table["tiles"].append({"slots": slots, "sample_staging": samples[tile], "entry_unit": owners[tile]})
    return table


# Check
# Everything below reads only the table as written, so it also judges a
# package that was edited by hand.
def check(table):
    faults = []

    def fault(message):
        faults.append(message)

    if table.get("units", UNITS) != UNITS or table.get("period", PERIOD) != PERIOD:
        fault("the package is not for two units and a period of 17")
        return faults
    if table.get("staging", STAGING) != STAGING:
        fault(f"the package claims {table['staging']} staging registers")

    ages = []
    vector_slots = {}
    arrivals = []
    for tile in range(TILES):
        owned = columns(tile)
        slots = table["tiles"][tile]["slots"]
        start = {}
        operation = {}
        unit_of = {}
        for slot, ops in enumerate(slots):
            if sum(op["active"] for op in ops) > UNITS:
                fault(f"tile {tile} slot {slot}: more operations than units")
            for u, op in enumerate(ops):
                if not op["active"]:
                    continue
                if op["column"] > 3:
                    fault(f"tile {tile} slot {slot}: column index {op['column']}")
                    continue
                i, j = op["row"], owned[op["column"]]
                if (i, j) in start:
                    fault(f"tile {tile}: ({i},{j}) is started twice")
                start[(i, j)] = PERIOD * op["age"] + slot
                operation[(i, j)] = op
                unit_of[(i, j)] = u
                ages.append(op["age"])
                if slot == 0 and op["age"] == 0 and (i, j) != (0, 0):
                    fault(f"tile {tile}: ({i},{j}) starts with its pixel's first band, before the pixel's flags are known")

        expected = {(i, j) for j in owned for i in range(j + 1)}
        for missing in sorted(expected - set(start)):
            fault(f"tile {tile}: ({missing[0]},{missing[1]}) is never started")
        for extra in sorted(set(start) - expected):
            fault(f"tile {tile}: ({extra[0]},{extra[1]}) does not belong to the tile")
        if faults:
            continue

        for (i, j), t in sorted(start.items()):
            op = operation[(i, j)]
            lag = t - vectoring_start(i)
            name = f"tile {tile} ({i},{j}) at {t}"
            if i == j:
                vector_slots.setdefault(t % PERIOD, []).append(i)
                if t != vectoring_start(i):
                    fault(f"{name}: row {i} must vector at {vectoring_start(i)}")
                if op["vectoring"] != 1 or op["live"] or op["direction_source"] or op["x_destination"]:
                    fault(f"{name}: vectoring fields")
            else:
                if op["vectoring"]:
                    fault(f"{name}: marked as vectoring")
                if not FIRST_ROTATION <= lag <= LAST_ROTATION:
                    fault(f"{name}: starts {lag} cycles after its row's vectoring")
                if j == i + 1 and lag != FIRST_ROTATION:
                    fault(f"{name}: the first rotation of a row must start {FIRST_ROTATION} cycles after the vectoring")
                if op["live"] != (lag == FIRST_ROTATION):
                    fault(f"{name}: live direction flag")
                wanted = direction_source(lag) if lag > FIRST_ROTATION else STORE
                if op["direction_source"] != wanted:
                    fault(f"{name}: direction source {op['direction_source']}, needs {wanted}")

            if i == 0:
                if t < j:
                    fault(f"{name}: starts before band {j} arrives")
            elif t < start[(i - 1, j)] + LATENCY:
                fault(f"{name}: starts before ({i - 1},{j}) delivers x")
            if op["age"] > table["max_age"]:
                fault(f"{name}: pixel age {op['age']} beyond the history")

        # Operand and staging register
        for c, j in enumerate(owned):
            busy = [set() for _ in range(STAGING)]
            sample_register = table["tiles"][tile]["sample_staging"][c]
            waits = []
            t0 = start[(0, j)]
            op = operation[(0, j)]
            if t0 == j:
                if op["x_source"] != SAMPLE or sample_register != 0:
                    fault(f"tile {tile} column {j}: band {j} is used at once but routed through staging")
            else:
                if op["x_source"] != STAGED or sample_register != op["x_index"] + 1:
                    fault(f"tile {tile} column {j}: band {j} waits but (0,{j}) does not read its staging register")
                waits.append((sample_register - 1, j, t0, f"band {j}"))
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
                if register >= STAGING:
                    fault(f"tile {tile} column {j}: staging register {register}")
                    continue
                if consumed - produced > PERIOD:
                    fault(f"tile {tile} column {j}: {what} waits longer than a pixel interval")
                slots_held = wait_slots(produced, consumed)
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
        if LATENCY + 1 > PERIOD:
            fault("a result is written after the next pixel reads its entry")

        arrivals.append(sorted(t + LATENCY for t in start.values()))

    if faults:
        return faults

    # Direction bus
    for slot, rows in vector_slots.items():
        if len(rows) > 1:
            fault(f"slot {slot}: rows {rows} vector in the same slot and would share the direction lanes")
    for i in range(BANDS - 1):
        if vectoring_start(i + 1) - vectoring_start(i) > LEVEL_BOUND:
            fault(f"level {i} takes more than {LEVEL_BOUND} cycles")
    if max(ages) != table["max_age"]:
        fault(f"the history depth {table['max_age']} does not match the oldest pixel age {max(ages)}")

    # Direction store
    # The delayed input register holds lane s of row i in cycle V_i + 4 + s.
    # Rows 0 to 14 are stored; row 15 has no rotation.
    rows = table["store_row"]
    if len(rows) != PERIOD or any(len(r) != LANES for r in rows):
        fault("the direction store table is not 17 slots by 8 lanes")
    else:
        for row in range(BANDS):
            for lane in range(LANES):
                slot = (vectoring_start(row) + STORE_DELAY + lane) % PERIOD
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
            if deepest > FIFO_DEPTH:
                fault(f"tile {tile}: the drain FIFO holds {deepest} entries when served every {ARBITER_TURN} cycles")
    return faults


def drain_depth(written, phase):
    stored = 0
    shown = False
    deepest = 0
    pending = list(written)
    t = min(written)
    while pending or stored or shown:
        popped = shown and t % ARBITER_TURN == phase
        if popped:
            shown = False
        if not shown and stored:
            stored -= 1
            shown = True
        while pending and pending[0] == t:
            pending.pop(0)
            stored += 1
        deepest = max(deepest, stored)
        t += 1
    return deepest


# Table for the specification
def table_text(table):
    lines = [
        ".. Generated by scripts/tile_schedule.py from the schedule it finds and checks. Do not edit.",
        "",
        "Rotation tile schedule",
        "======================",
        "",
        f"Each tile repeats one table every {PERIOD} cycles. Time counts in cycles from the cycle in which",
        "band 0 of a pixel (with the sync marker) sits in the tile's sample input register.",
        f"Row i is vectored at {LEVEL} i, so a level of the diagonal chain takes {LEVEL} cycles against",
        f"the bound of {LEVEL_BOUND}. An operation started at time t reads its operands in cycle t and has",
        f"its results in the unit's output register in cycle t + {LATENCY}, where the next operation on the",
        "same column can take them. It runs in slot t mod 17 on the pixel that is t div 17 intervals old.",
        "",
        "A rotation (i, j) starts between 2 and 19 cycles after row i's vectoring. At 2 cycles it takes",
        "each direction pair straight from the direction input register as the pair arrives. Later",
        "rotations take the pair from the input register (3 cycles), from its delayed copy (4 cycles)",
        "or from the row's word in the direction store (5 cycles or more). The store keeps one word per",
        "row that some rotation reads from it, which the next pixel overwrites 17 cycles later. Rows",
        f"{', '.join(str(r) for r in sorted(set(range(BANDS - 1)) - table['store_read']))} are never read from the store in any tile, so they keep no word.",
        "",
        "The direction bus takes one cycle from a tile's output register through the top's OR to",
        "every tile's input register. A vectoring started at time t shows pair s in its tile's output",
        "register in cycle t + 2 + s and in every input register in cycle t + 3 + s, with the row and",
        "parity on lane 0.",
        "",
        "Start times",
        "-----------",
        "",
        "Start time of every operation (i, j), by tile. The vectoring of row i is (i, i).",
        "",
    ]
    starts = {}
    for tile in range(TILES):
        for slot, ops in enumerate(table["tiles"][tile]["slots"]):
            for u, op in enumerate(ops):
                if op["active"]:
                    j = columns(tile)[op["column"]]
                    starts[(op["row"], j)] = (PERIOD * op["age"] + slot, tile, u)
    header = ["Row"] + [f"j={j}" for j in range(BANDS)]
    rows = []
    for i in range(BANDS):
        rows.append([str(i)] + [str(starts[(i, j)][0]) if (i, j) in starts else "" for j in range(BANDS)])
    lines += grid(header, rows)
    lines += [
        "",
        "Tile k owns the columns k, 7-k, 8+k and 15-k. Every tile has an operation in every slot for",
        "each unit.",
        "",
        "Slot table",
        "----------",
        "",
        "Operation started by each unit in each slot. An entry reads (i, j) age a, with V for a",
        "vectoring and R for a rotation.",
        "",
    ]
    header = ["Slot"] + [f"Tile {t} unit {u}" for t in range(TILES) for u in range(UNITS)]
    rows = []
    for slot in range(PERIOD):
        row = [str(slot)]
        for tile in range(TILES):
            for op in table["tiles"][tile]["slots"][slot]:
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
        f"A column's x value waits in one of the column's {STAGING} staging registers when the next",
        "operation on the column does not start exactly when the value is ready. A band waits when",
        "its first rotation starts after the band has left the sample input register. A value is",
        "written at the end of its ready cycle and read in the cycle in which it is used.",
        "",
    ]
    header = ["Tile", "Column", "Value", "Ready", "Used", "Register"]
    rows = []
    for tile in range(TILES):
        for c, j in enumerate(columns(tile)):
            t0 = starts[(0, j)][0]
            if t0 > j:
                register = table["tiles"][tile]["sample_staging"][c] - 1
                rows.append([str(tile), str(j), f"band {j}", str(j), str(t0), str(register)])
            for i in range(1, j + 1):
                ready = starts[(i - 1, j)][0] + LATENCY
                used = starts[(i, j)][0]
                if used > ready:
                    producer = table["tiles"][tile]["slots"][starts[(i - 1, j)][0] % PERIOD][starts[(i - 1, j)][2]]
                    rows.append([str(tile), str(j), f"x for row {i}", str(ready), str(used),
                                 str(producer["x_destination"] - 1)])
    lines += grid(header, rows)
    lines += [
        "",
        "Drain",
        "-----",
        "",
        "Results of a block's last pixel are written into the tile's drain FIFO at the end of the",
        "cycles below, counted from that pixel's time 0. The check serves each tile only once every",
        f"{ARBITER_TURN} cycles, at every phase, and finds at most the depth shown in the FIFO, against",
        f"its {FIFO_DEPTH} entries.",
        "",
    ]
    header = ["Tile", "Results written (end of cycle)", "Deepest FIFO"]
    rows = []
    for tile in range(TILES):
        written = sorted(starts[key][0] + LATENCY for key in starts if starts[key][1] == tile)
        deepest = max(drain_depth(written, phase) for phase in range(ARBITER_TURN))
        rows.append([str(tile), " ".join(str(t) for t in written), str(deepest)])
    lines += grid(header, rows)
    lines += [
        "",
        "Other sizes",
        "-----------",
        "",
        "Only two units per tile have a table. The tile stops elaboration for any other value of",
        "UNITS.",
        "",
    ]
    return "\n".join(lines)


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
            table = parse_package(args.check.read_text())
        except (OSError, ValueError) as error:
            print(f"{args.check}: {error}", file=sys.stderr)
            return 1
        faults = check(table)
        for message in faults:
            print(f"{args.check}: {message}", file=sys.stderr)
        if faults:
            return 1
        print(f"{args.check}: schedule holds")
        return 0

    text = package_text(build())
    table = parse_package(text)
    faults = check(table)
    for message in faults:
        print(message, file=sys.stderr)
    if faults:
        return 1
    args.package.write_text(text)
    args.table.write_text(table_text(table))
    print(f"wrote {args.package} and {args.table}")
    print("Only UNITS = 2 has a table. One unit (34 cycles) and three units (12 cycles, two")
    print("direction channels) are not searched, and the tile stops elaboration for them.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
