# rbd reference model

import argparse
import json
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

try:
    import fit_model
except ImportError:
    fit_model = None

LANES = 16
INVALID_PIXEL = 0xFFFF
COST_MAX = 65535
COST_BIAS = 32768
CONTEXT_RING = 4

# framing error bits of a map
TLAST_EARLY = 1
TLAST_LATE = 2
TUSER_MID = 4
TUSER_MISSING = 8

# writable set, in the order the testbench writes it
REGISTER_ORDER = [
    ("MAP_SIZE", 0x020),
    ("PENALTY", 0x024),
    ("SHIFT_LO", 0x028),
    ("SHIFT_HI", 0x02C),
    ("POLARITY", 0x030),
    ("FIT_DMIN", 0x034),
    ("FIT_K1", 0x038),
    ("FIT_K2", 0x03C),
    ("FIT_CX", 0x040),
    ("FIT_LAMBDA", 0x044),
    ("FIT_P0", 0x048),
] + [
    (f"PAIR{n}_{name}", 0x080 + 16 * n + offset)
    for n in range(4)
    for name, offset in (("A0", 0), ("A1", 4), ("A2", 8))
]

DEFAULT_FIELDS = {
    "width": 64,
    "rows": 32,
    "penalty": 64,
    "shift": [4] * 16,
    "polarity": 0,
    "fit_dmin": 0x0010,
    "fit_k1": 0x00400000,
    "fit_k2": 0x10000000,
    "fit_cx": 0x2000,
    "fit_lambda": 0x40000000,
    "fit_p0": 0x04000000,
    "a0": [0, 0, 0, 0],
    "a1": [0, 0, 0, 0],
    "a2": [0, 0, 0, 0],
}


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return np.minimum(np.maximum(value, low), high)


# committed writable set, all four pairs
class Registers:

    def __init__(self, fields=None):
        self.fields = json.loads(json.dumps(DEFAULT_FIELDS))
        if fields:
            self.update(fields)

    def update(self, fields):
        for key, value in fields.items():
            if key not in self.fields:
                raise KeyError(f"unknown register field {key}")
            if key in ("a0", "a1", "a2"):
                if isinstance(value, dict):
                    for pair, coefficient in value.items():
                        self.fields[key][int(pair)] = coefficient
                else:
                    self.fields[key] = list(value)
            else:
                self.fields[key] = value
        return self

    def copy(self):
        return Registers(json.loads(json.dumps(self.fields)))

    def check(self):
        width = self.fields["width"]
        rows = self.fields["rows"]
        if width % 16 or not 16 <= width <= 1024:
            raise ValueError(f"width {width} would be refused (CONFIG_INVALID)")
        if not 16 <= rows <= 1024:
            raise ValueError(f"rows {rows} would be refused (CONFIG_INVALID)")
        if len(self.fields["shift"]) != 16 or any(not 0 <= s <= 15 for s in self.fields["shift"]):
            raise ValueError("shift needs 16 bands of 0..15")
        if not 0 <= self.fields["penalty"] <= 255:
            raise ValueError("penalty is u8")

    def words(self):
        f = self.fields
        shift_lo = sum(f["shift"][band] << (4 * band) for band in range(8))
        shift_hi = sum(f["shift"][band + 8] << (4 * band) for band in range(8))
        values = {
            "MAP_SIZE": (f["width"] & 0x7FF) | ((f["rows"] & 0x7FF) << 16),
            "PENALTY": f["penalty"] & 0xFF,
            "SHIFT_LO": shift_lo,
            "SHIFT_HI": shift_hi,
            "POLARITY": f["polarity"] & 0xF,
            "FIT_DMIN": f["fit_dmin"] & 0xFFFF,
            "FIT_K1": f["fit_k1"] & 0xFFFFFFFF,
            "FIT_K2": f["fit_k2"] & 0xFFFFFFFF,
            "FIT_CX": f["fit_cx"] & 0xFFFF,
            "FIT_LAMBDA": f["fit_lambda"] & 0xFFFFFFFF,
            "FIT_P0": f["fit_p0"] & 0xFFFFFFFF,
        }
        for n in range(4):
            for name in ("a0", "a1", "a2"):
                values[f"PAIR{n}_{name.upper()}"] = f[name][n] & 0xFFFFFFFF
        return [(address, values[name]) for name, address in REGISTER_ORDER]


# settings of one map, taken at its first beat
class MapContext:

    def __init__(self, registers, pair):
        registers.check()
        f = registers.fields
        self.pair = pair
        self.width = f["width"]
        self.rows = f["rows"]
        self.beats = self.width // LANES
        self.penalty = f["penalty"]
        self.shift = list(f["shift"])
        self.polarity = (f["polarity"] >> pair) & 1
        self.a0 = to_signed(f["a0"][pair], 32)
        self.a1 = to_signed(f["a1"][pair], 32)
        self.a2 = to_signed(f["a2"][pair], 32)
        self.fit_dmin = f["fit_dmin"] & 0xFFFF
        self.fit = {
            "pair": pair,
            "fit_dmin": f["fit_dmin"] & 0xFFFF,
            "fit_k1": f["fit_k1"] & 0xFFFFFFFF,
            "fit_k2": f["fit_k2"] & 0xFFFFFFFF,
            "fit_cx": f["fit_cx"] & 0xFFFF,
            "fit_lambda": f["fit_lambda"] & 0xFFFFFFFF,
            "fit_p0": f["fit_p0"] & 0xFFFFFFFF,
        }


# road profile by forward differences
def road_profile(a0, a1, a2, rows):
    accumulator_limit = 1 << 55
    value = a0 << 16
    step = (a1 << 8) + a2
    road = []
    for _ in range(rows):
        assert -accumulator_limit <= value < accumulator_limit
        road.append(int(saturate((value + (1 << 27)) >> 28, -131072, 131071)))
        value += step
        step += 2 * a2
    return np.array(road, dtype=np.int64)


# residual of one row
def residual_row(disparity, road):
    disparity = np.asarray(disparity, dtype=np.int64)
    residual = saturate(disparity - road, -32768, 32767)
    return np.where(disparity == INVALID_PIXEL, 0, residual)


# four-row residual ring, kept across maps as the macros keep it
class StripRing:
    def __init__(self, fill=0):
        self.rows = np.full((4, LANES * 64), fill, dtype=np.int64)

    def write(self, y, residual):
        self.rows[y % 4, :residual.shape[0]] = residual

    # rows before the map's first row and beats past the row's end read as zeros
    def read(self, y, width):
        if y < 0:
            return np.zeros(width, dtype=np.int64)
        return self.rows[y % 4, :width].copy()


# step cost of one row from the four newest residual rows
def score_row(ring, y, context):
    width = context.width
    column_sum = np.zeros(width, dtype=np.int64)
    for age in range(4):
        column_sum += ring.read(y - age, width)
    padded = np.concatenate([np.zeros(8, dtype=np.int64), column_sum, np.zeros(8, dtype=np.int64)])
    prefix = np.concatenate([[0], np.cumsum(padded)])
    columns = np.arange(width) + 8
    left = prefix[columns] - prefix[columns - 8]
    right = prefix[columns + 8] - prefix[columns]
    difference = right - left if context.polarity else left - right
    shift = context.shift[y // 64]
    return saturate(COST_BIAS - (difference >> shift), 0, COST_MAX)


# path costs and decisions of one row
def dp_row(score, previous_cost, previous_minimum, penalty):
    width = score.shape[0]
    if previous_cost is None:
        return score.copy(), np.full(width, 2, dtype=np.int64)
    best = np.full(width, np.iinfo(np.int64).max, dtype=np.int64)
    decision = np.zeros(width, dtype=np.int64)
    columns = np.arange(width)

    # ties keep the earlier entry: 0, -1, +1, -2, +2
    for d in (0, -1, 1, -2, 2):
        source = columns + d
        inside = (source >= 0) & (source < width)
        candidate = np.full(width, np.iinfo(np.int64).max, dtype=np.int64)
        candidate[inside] = previous_cost[source[inside]] + penalty * abs(d)
        better = candidate < best
        best = np.where(better, candidate, best)
        decision = np.where(better, d + 2, decision)

    cost = np.minimum(COST_MAX, score + best - previous_minimum)
    return cost, decision


def row_minimum(cost):
    column = int(np.argmin(cost))
    return int(cost[column]), column


# columns found by the traceback of row y, and the rows it emits
def traceback(decisions, y, column, rows):
    walk = {y: column}
    for j in range(y, max(y - 16, 0), -1):
        walk[j - 1] = walk[j] + int(decisions[j][walk[j]]) - 2
    emitted = []
    if y >= 16:
        emitted.append((y - 16, walk[y - 16], False))
    if y == rows - 1:
        for row in range(max(rows - 16, 0), rows):
            emitted.append((row, walk[row], True))
    return emitted


# tlast and tuser of each beat
def framing_flags(context, framing):
    flags = {}
    for row in range(context.rows):
        for beat in range(context.beats):
            flags[(row, beat)] = (beat == context.beats - 1, row == 0 and beat == 0)
    for entry in framing or []:
        key = (entry["row"], entry["beat"])
        if key not in flags:
            raise ValueError(f"framing entry outside the map: {entry}")
        last, user = flags[key]
        flags[key] = (bool(entry.get("tlast", last)), bool(entry.get("tuser", user)))
    return flags


# first row of each framing error, as the counters judge it
def framing_errors(context, flags):
    first_row = {}
    for (row, beat), (last, user) in sorted(flags.items()):
        row_last = beat == context.beats - 1
        map_first = row == 0 and beat == 0
        bits = 0
        if last and not row_last:
            bits |= TLAST_EARLY
        if row_last and not last:
            bits |= TLAST_LATE
        if user and not map_first:
            bits |= TUSER_MID
        if map_first and not user:
            bits |= TUSER_MISSING
        for bit in (TLAST_EARLY, TLAST_LATE, TUSER_MID, TUSER_MISSING):
            if bits & bit and bit not in first_row:
                first_row[bit] = row
    return first_row


def horizon_flag(road, fit_dmin):
    return road <= 0 or road < fit_dmin


def pack_beat(cost, column, row, pair, horizon, flush, errors):
    return (
        (cost & 0xFFFF)
        | ((column & 0x3FF) << 16)
        | ((row & 0x3FF) << 26)
        | ((pair & 0x3) << 36)
        | (int(horizon) << 38)
        | (int(flush) << 39)
        | ((errors & 0xF) << 40)
    )


# Stop when the fit model is missing, so that no result file is written
# without a fit behind it.
def fit_result(fit_context, items):
    if fit_model is None:
        raise NotImplementedError("model/fit_model.py is missing, so the map result has no fit yet")
    return fit_model.fit_map(fit_context, items)


class MapOutput:
    def __init__(self):
        self.beats = []
        self.masks = []
        self.lasts = []
        self.fit_items = []
        self.result = None
        self.errors = 0
        self.flags = {}
        self.row_minima = []
        self.road = None
        self.decisions = None


# one map, end to end
def run_map(context, disparity, framing=None, with_fit=True, progress=None, ring=None):
    disparity = np.asarray(disparity, dtype=np.int64)
    if disparity.shape != (context.rows, context.width):
        raise ValueError(f"disparity is {disparity.shape}, map is {(context.rows, context.width)}")
    if disparity.min() < 0 or disparity.max() > 0xFFFF:
        raise ValueError("disparity is u16")

    output = MapOutput()
    flags = framing_flags(context, framing)
    first_error_row = framing_errors(context, flags)
    output.errors = sum(first_error_row)
    output.flags = flags

    road = road_profile(context.a0, context.a1, context.a2, context.rows)
    ring = ring if ring is not None else StripRing()
    decisions = np.zeros((context.rows, context.width), dtype=np.int64)
    minima = []
    previous_cost = None
    previous_minimum = 0

    def errors_seen(found_row):
        certain = sum(bit for bit, row in first_error_row.items() if row <= found_row)
        return certain, output.errors & ~certain

    def emit(row, column, cost, found_row, flush):
        horizon = horizon_flag(int(road[row]), context.fit_dmin)
        certain, unsure = errors_seen(found_row)
        output.beats.append(pack_beat(cost, column, row, context.pair, horizon, flush, certain))
        output.masks.append(((1 << 64) - 1) & ~(unsure << 40))
        output.lasts.append(row == context.rows - 1)
        output.fit_items.append(
            {"row": row, "column": column, "d_road": int(road[row]), "horizon": horizon, "flush": flush}
        )

    for y in range(context.rows):
        ring.write(y, residual_row(disparity[y], road[y]))
        score = score_row(ring, y, context)
        cost, decisions[y] = dp_row(score, previous_cost, previous_minimum, context.penalty)
        minimum, column = row_minimum(cost)
        minima.append((minimum, column))
        previous_cost, previous_minimum = cost, minimum

        for row, found, flush in traceback(decisions, y, column, context.rows):
            emit(row, found, minimum, y, flush)

        if progress and (y + 1) % progress == 0:
            print(f"  row {y + 1} of {context.rows}", flush=True)

    output.row_minima = minima
    output.road = road
    output.decisions = decisions
    if with_fit:
        fitted = fit_result(dict(context.fit), output.fit_items)
        output.result = dict(fitted)
        output.result["pair"] = context.pair
        output.result["errors"] = output.errors
    return output


# synthetic disparity maps
def make_disparity(spec, context):
    kind = spec.get("kind", "road")
    rows, width = context.rows, context.width
    rng = np.random.default_rng(spec.get("seed", 0))
    if kind == "explicit":
        data = np.array(spec["rows"], dtype=np.int64)
    elif kind == "constant":
        data = np.full((rows, width), spec.get("value", 0), dtype=np.int64)
    elif kind == "random":
        data = rng.integers(0, 0x10000, size=(rows, width), dtype=np.int64)
    elif kind == "road":
        road = road_profile(context.a0, context.a1, context.a2, rows)
        y = np.arange(rows, dtype=np.float64)
        curb = spec.get("curb", width / 4) + spec.get("drift", 0.0) * y + spec.get("bend", 0.0) * y * y
        columns = np.arange(width)[None, :]
        raised = columns < curb[:, None] if spec.get("side", "left") == "left" else columns >= curb[:, None]
        data = road[:, None] + np.where(raised, spec.get("step", 64), 0)
        noise = spec.get("noise", 8)
        if noise:
            data = data + rng.integers(-noise, noise + 1, size=(rows, width))
        data = saturate(data, 0, 0xFFFE)
    else:
        raise ValueError(f"unknown disparity kind {kind}")
    invalid = spec.get("invalid", 0.0)
    if invalid:
        data = np.where(rng.random((rows, width)) < invalid, INVALID_PIXEL, data)
    if data.shape != (rows, width):
        raise ValueError(f"disparity is {data.shape}, map is {(rows, width)}")
    return data


def beat_hex(disparity_row, beat, last, user, pair):
    lanes = disparity_row[beat * LANES:(beat + 1) * LANES]
    side = (pair << 2) | (int(user) << 1) | int(last)
    return f"{side:x}" + "".join(f"{int(value):04x}" for value in lanes[::-1])


# whole case from its description
def run_case(case, out_dir=None, with_fit=True, progress_rows=256):
    registers = Registers(case.get("registers"))
    ring = StripRing(case.get("strip_fill", 0))
    files = {"disp": [], "bnd": [], "bnd_mask": [], "registers": [], "counts": [], "results": []}
    outputs = []
    start = time.time()
    maps = case["maps"]
    for index, entry in enumerate(maps):
        if entry.get("registers"):
            registers.update(entry["registers"])
        pair = entry.get("pair", 0)
        context = MapContext(registers, pair)
        disparity = make_disparity(entry.get("disparity", {}), context)
        print(
            f"map {index + 1} of {len(maps)}: pair {pair}, {context.width} columns, {context.rows} rows",
            flush=True,
        )
        output = run_map(context, disparity, entry.get("framing"), with_fit, progress_rows, ring)
        outputs.append(output)
        print(f"  {len(output.beats)} boundary beats, framing errors 0x{output.errors:x}", flush=True)

        if out_dir is None:
            continue
        for address, word in registers.words():
            files["registers"].append(f"{address:04x}{word:08x}")
        for row in range(context.rows):
            for beat in range(context.beats):
                last, user = output.flags[(row, beat)]
                files["disp"].append(beat_hex(disparity[row], beat, last, user, pair))
        for beat, mask, last in zip(output.beats, output.masks, output.lasts):
            files["bnd"].append(f"{int(last):x}{beat:016x}")
            files["bnd_mask"].append(f"1{mask:016x}")
        files["counts"].append(f"{context.rows * context.beats:08x}{len(output.beats):08x}")
        if output.result is not None:
            result = output.result
            info = ((pair & 3) << 30) | ((result["rows_fitted"] & 0x7FF) << 16) | ((output.errors & 0xF) << 2)
            files["results"].append(f"{info:08x}")
            for name in ("y0", "psi", "k0", "k1"):
                files["results"].append(f"{result[name] & 0xFFFFFFFF:08x}")

    if out_dir is not None:
        os.makedirs(out_dir, exist_ok=True)
        for name, lines in files.items():
            if name == "results" and not with_fit:
                continue
            with open(os.path.join(out_dir, f"{name}.hex"), "w") as handle:
                handle.write("\n".join(lines) + ("\n" if lines else ""))
            print(f"wrote {name}.hex ({len(lines)} lines)", flush=True)
    print(f"case done in {time.time() - start:.1f} s", flush=True)
    return outputs


def main(argv=None):
    parser = argparse.ArgumentParser(description="rbd reference model: expected outputs of a case")
    parser.add_argument("case", help="case description (JSON)")
    parser.add_argument("out_dir", help="folder for the hex files")
    parser.add_argument("--no-fit", action="store_true", help="leave out the map results (fit model not needed)")
    parser.add_argument("--progress-rows", type=int, default=256)
    args = parser.parse_args(argv)
    with open(args.case) as handle:
        case = json.load(handle)
    print(f"case {case.get('name', os.path.basename(args.case))}", flush=True)
    run_case(case, args.out_dir, with_fit=not args.no_fit, progress_rows=args.progress_rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
