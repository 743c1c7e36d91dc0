import argparse
import os
import random
import sys
from itertools import accumulate

from model import qoc
from model.casefiles import HalfQuery, split_frames, write_row_file

PARTITIONS = 1024
ORDERS = {"highest": qoc.ORDER_HIGHEST, "lowest": qoc.ORDER_LOWEST}


def _value(rng):
    # a narrow range now and then, so that values tie and row ids decide
    return rng.randrange(16) if rng.random() < 0.2 else rng.getrandbits(32)


def _row_id(rng, used):
    if used and rng.random() < 0.05:
        return rng.choice(used)
    row_id = rng.getrandbits(32)
    used.append(row_id)
    return row_id


def _random_rows(rng, keys, count, weights=None):
    used = []
    rows = []
    cumulative = list(accumulate(weights)) if weights else None
    for _ in range(count):
        key = rng.choices(keys, cum_weights=cumulative)[0] if weights else rng.choice(keys)
        if rows and rng.random() < 0.03:
            rows.append(rng.choice(rows))
        else:
            rows.append((key, _value(rng), _row_id(rng, used)))
    return rows


def _split_halves(rng, rows):
    halves = ([], [])
    for row in rows:
        halves[rng.getrandbits(1)].append(row)
    return halves


def _query(rng, limit, rows):
    half_a, half_b = _split_halves(rng, rows)
    return limit, split_frames(half_a), split_frames(half_b)


def _default_groups(rows, rows_per_group, least=1):
    # capped to keep long runs free of evictions
    return max(least, min(300, rows // rows_per_group))


def _random_keys(rng, count):
    return sorted({rng.getrandbits(64) for _ in range(count)})


def _best_first(value, order):
    # a value that ranks high in the highest order ranks as high in the lowest once inverted
    return value ^ qoc.MASK32 if order == qoc.ORDER_LOWEST else value


def _rank_zero(order):
    return qoc.row_of_rank(0, order)


# patterns

def random_groups(rng, rows, limit, groups):
    keys = _random_keys(rng, groups or _default_groups(rows, 8))
    weights = [rng.choice((1, 1, 1, 4, 16)) for _ in keys]
    return [_query(rng, limit or 4, _random_rows(rng, keys, rows, weights))]


def hot_group(rng, rows, limit, groups, order=qoc.ORDER_HIGHEST):
    # each half leads with its N best rows and the rest rank below all of them
    limit = limit or 4
    key = rng.getrandbits(64)
    halves = []
    for share in (rows // 2, rows - rows // 2):
        head = [(key, _best_first(0xF0000000 | rng.getrandbits(28), order), rng.getrandbits(32))
                for _ in range(min(limit, share))]
        tail = [(key, _best_first(rng.getrandbits(31), order), rng.getrandbits(32)) for _ in range(share - len(head))]
        halves.append(split_frames(head + tail))
    return [(limit, halves[0], halves[1])]


def back_to_back(rng, rows, limit, groups):
    queries = []
    for query_limit in (1, limit or 4):
        keys = _random_keys(rng, groups or _default_groups(rows, 24, 2))
        values = {key: 0x100 for key in keys}
        halves = ([], [])
        for half in halves:
            while len(half) < rows // 4:
                key = rng.choice(keys)
                for _ in range(rng.randint(2, 6)):
                    values[key] += rng.randint(1, 0x1000)
                    half.append((key, values[key], rng.getrandbits(32)))
        if query_limit == 1:
            key = rng.getrandbits(64)
            halves[0].extend([(key, 10, 1), (key, 20, 2), (key, 15, 3)])
        queries.append((query_limit, split_frames(halves[0]), split_frames(halves[1])))
    return queries


def remainder(rng, rows, limit, groups):
    keys = _random_keys(rng, groups or 12)
    scale = max(1, rows // 80)
    shapes = [(13 * scale, 21 * scale), (16 * scale, 1), (0, 7 * scale), (8 * scale + 5, 0)]
    queries = []
    for count_a, count_b in shapes:
        halves = []
        for count in (count_a, count_b):
            half = _random_rows(rng, keys, count)
            breaks = set(rng.sample(range(count), 2)) if count > 8 and count % 8 else set()
            halves.append(split_frames(half, breaks))
        queries.append((limit or 3, halves[0], halves[1]))
    return queries


def same_tag(rng, rows, limit, groups):
    keys = qoc.keys_sharing_tag(groups or 3, rng)
    return [_query(rng, limit or 4, _random_rows(rng, keys, rows))]


def shared_set(rng, rows, limit, groups):
    keys = qoc.keys_sharing_set(groups or 6, rng)
    return [_query(rng, limit or 4, _random_rows(rng, keys, rows))]


def rank_zero(rng, rows, limit, groups, order=qoc.ORDER_HIGHEST):
    limit = limit or 8
    rows_out = []
    for _ in range(groups or _default_groups(rows, 12, 4)):
        key = rng.getrandbits(64)
        zeros = rng.randint(1, limit + 2)
        others = rng.choice((0, rng.randint(0, limit - 1), rng.randint(limit, 2 * limit)))
        group = [(key,) + _rank_zero(order)] * zeros + [(key, rng.getrandbits(32), rng.getrandbits(32)) for _ in range(others)]
        rng.shuffle(group)
        rows_out += group
    return [_query(rng, limit, rows_out)]


def limit_one(rng, rows, limit, groups):
    return random_groups(rng, rows, 1, groups)


def limit_max(rng, rows, limit, groups):
    keys = _random_keys(rng, groups or _default_groups(rows, 50))
    return [_query(rng, qoc.LIMIT_MAX, _random_rows(rng, keys, max(rows, 40 * len(keys))))]


def many_groups(rng, rows, limit, groups):
    # load one engine past its 128 heaps, so the query must evict
    groups = groups or 700
    crowded = qoc.HEAPS_PER_ENGINE + 12
    keys = qoc.keys_on_engine(min(groups, crowded), rng, rng.randrange(qoc.ENGINES))
    keys += _random_keys(rng, groups - len(keys))
    rows_out = [(key, _value(rng), rng.getrandbits(32)) for key in keys]
    rows_out += _random_rows(rng, keys, max(0, rows - len(keys)))
    rng.shuffle(rows_out)
    return [_query(rng, limit or 2, rows_out)]


def key_sorted(rng, rows, limit, groups):
    keys = _random_keys(rng, groups or _default_groups(rows, 10))
    limit, half_a, half_b = _query(rng, limit or 4, _random_rows(rng, keys, rows))
    ordered = []
    for frames in (half_a, half_b):
        flat = sorted(row for frame in frames for row in frame)
        ordered.append(split_frames(flat))
    return [(limit, ordered[0], ordered[1])]


def evict_stream(rng, rows, limit, groups, period=100):
    # one row in each period goes to the next of many cold groups with a rising value,
    # so it misses, evicts a heap and is accepted into the new one
    hot = _random_keys(rng, 300)
    cold = _random_keys(rng, groups or 2000)
    rng.shuffle(cold)
    rows_out = []
    for index in range(rows):
        if index % period == period - 1:
            cold_index = index // period
            rows_out.append((cold[cold_index % len(cold)], 0x1000 + cold_index, rng.getrandbits(32)))
        else:
            rows_out.append((rng.choice(hot), rng.getrandbits(32), rng.getrandbits(32)))
    return [_query(rng, limit or 8, rows_out)]


FILL_NEW_GROUPS = 848
PAUSE_QUIET_US = 20


def filling(rng, rows, limit, groups, period=140, values="random"):
    # New groups and three rows of each busy group fill every engine, and after a pause
    # the busy heaps grow towards N while every period-th row is a new group. The rate
    # window starts at the first frame after the pause.
    busy_count = groups or 300
    keys = _random_keys(rng, FILL_NEW_GROUPS + busy_count + rows // period)
    if len(keys) != FILL_NEW_GROUPS + busy_count + rows // period:
        raise ValueError("two groups drew the same key")
    rng.shuffle(keys)
    fill_new = keys[:FILL_NEW_GROUPS]
    busy = keys[FILL_NEW_GROUPS:FILL_NEW_GROUPS + busy_count]
    window_new = keys[FILL_NEW_GROUPS + busy_count:]
    per_engine = [0] * qoc.ENGINES
    for key in fill_new + busy:
        per_engine[qoc.hash_fields(key).engine] += 1
    if min(per_engine) < qoc.HEAPS_PER_ENGINE:
        raise ValueError(f"the fill leaves an engine with {min(per_engine)} groups, not full")

    # fill, the busy groups last so that their heaps are resident at the pause
    fill = [(key, rng.getrandbits(32), rng.getrandbits(32)) for key in fill_new]
    for _ in range(3):
        rng.shuffle(busy)
        fill += [(key, rng.getrandbits(32), rng.getrandbits(32)) for key in busy]
    fill_halves = (fill[0::2], fill[1::2])

    # window, new groups alternating between the halves and busy rows on the shorter half
    halves = ([], [])
    for index in range(rows):
        if index % period == period - 1:
            new = index // period
            halves[new % 2].append((window_new[new], rng.getrandbits(32), rng.getrandbits(32)))
            continue
        value = qoc.MASK32 - index if values == "descending" else rng.getrandbits(32)
        half = halves[0] if len(halves[0]) <= len(halves[1]) else halves[1]
        half.append((rng.choice(busy), value, rng.getrandbits(32)))

    frames = []
    marks = []
    for fill_half, half in zip(fill_halves, halves):
        fill_frames = split_frames(fill_half)
        frames.append(fill_frames + split_frames(half))
        marks.append(((len(fill_frames), f"P {PAUSE_QUIET_US}"), (len(fill_frames), "W")))
    return [(limit or 31, frames[0], frames[1], marks)]


def spill_store_layout(groups):
    """Fragments per partition, each partition's tail chunk left with one fragment."""
    if groups < PARTITIONS:
        raise ValueError(f"{groups} groups cannot reach all {PARTITIONS} partitions")
    chunks, extra = divmod(groups - PARTITIONS, 4)
    share, more = divmod(chunks, PARTITIONS)
    counts = [1 + 4 * (share + (partition < more)) + (partition < extra) for partition in range(PARTITIONS)]
    return counts, PARTITIONS + chunks


def spill_store(rng, rows, limit, groups):
    # every group is one heap and one fragment, since its rows follow each other on one half
    counts, _ = spill_store_layout(groups or PARTITIONS)
    hashes = set()
    for partition, count in enumerate(counts):
        placed = 0
        while placed < count:
            h = (rng.getrandbits(64) & ~(0x3FF << 41)) | (partition << 41)
            if h not in hashes:
                hashes.add(h)
                placed += 1
    keys = [qoc.group_hash_inverse(h) for h in sorted(hashes)]
    rng.shuffle(keys)

    sizes = [1] * len(keys)
    extra = max(0, rows - len(keys))
    while extra:
        burst = min(extra, rng.randint(1, 2 * (limit or 8)))
        sizes[rng.randrange(len(keys))] += burst
        extra -= burst

    halves = ([], [])
    for key, size in zip(keys, sizes):
        half = halves[rng.getrandbits(1)]
        half.extend((key, _value(rng), rng.getrandbits(32)) for _ in range(size))
    return [(limit or 8, split_frames(halves[0]), split_frames(halves[1]))]


def many_queries(rng, rows, limit, groups):
    queries = []
    for _ in range(34):
        keys = _random_keys(rng, rng.randint(1, 4))
        count = rng.randint(0, max(1, rows // 17))
        queries.append(_query(rng, limit or rng.randint(1, qoc.LIMIT_MAX), _random_rows(rng, keys, count)))
    return queries


def ties(rng, rows, limit, groups):
    # few values and few row ids per group, with the extreme rows of both orders, so that
    # equal values rank by row id and the row of rank word zero of either order is real
    limit = limit or 4
    extremes = [(0, qoc.MASK32), (qoc.MASK32, qoc.MASK32), (0, 0), (qoc.MASK32, 0)]
    rows_out = []
    for _ in range(groups or _default_groups(rows, 3 * limit, 4)):
        key = rng.getrandbits(64)
        values = [rng.getrandbits(32) for _ in range(rng.randint(1, 3))]
        row_ids = [rng.getrandbits(32) for _ in range(rng.randint(2, limit + 4))] + [0, qoc.MASK32]
        size = rng.choice((rng.randint(1, limit), rng.randint(limit + 1, 3 * limit + 2)))
        group = [(key, rng.choice(values), rng.choice(row_ids)) for _ in range(size)]
        group += [(key,) + row for row in rng.sample(extremes, rng.randint(1, len(extremes)))]
        rng.shuffle(group)
        rows_out += group
    for order in (qoc.ORDER_HIGHEST, qoc.ORDER_LOWEST):
        rows_out += [(rng.getrandbits(64),) + _rank_zero(order)] * rng.randint(1, 2)
    return [_query(rng, limit, rows_out)]


def revisit(rng, rows, limit, groups):
    # more groups than the engines hold, each visited in several rounds with a burst of
    # rows, so that a group is evicted between visits and spills several fragments
    limit = limit or 8
    keys = _random_keys(rng, groups or 1000)
    total = max(3, rows // len(keys))
    bursts = {}
    for key in keys:
        cuts = sorted(rng.sample(range(1, total), 2))
        bursts[key] = [end - start for start, end in zip([0] + cuts, cuts + [total])]
    halves = ([], [])
    for visit in range(3):
        order = list(keys)
        rng.shuffle(order)
        for key in order:
            half = halves[rng.getrandbits(1)]
            half.extend((key, _value(rng), rng.getrandbits(32)) for _ in range(bursts[key][visit]))
    return [(limit, split_frames(halves[0]), split_frames(halves[1]))]


def count_flip(rng, rows, limit, groups):
    # the hot group is alone on engine 0, and its first row is the first row of the query
    # on that engine, followed by a gap of rows for other engines on both halves
    limit = limit or 4
    hot = qoc.keys_on_engine(1, rng, 0)[0]
    others = []
    while len(others) < (groups or 40):
        key = rng.getrandbits(64)
        if qoc.hash_fields(key).engine != 0:
            others.append(key)
    gap = 12 * qoc.ROWS_PER_FRAME
    halves = ([(hot, _value(rng), rng.getrandbits(32))], [])
    for half in halves:
        half.extend((rng.choice(others), _value(rng), rng.getrandbits(32)) for _ in range(gap))
    tail = [(hot if rng.random() < 0.6 else rng.choice(others), _value(rng), rng.getrandbits(32))
            for _ in range(max(0, rows - 1 - 2 * gap))]
    for row in tail:
        halves[rng.getrandbits(1)].append(row)
    return [(limit, split_frames(halves[0]), split_frames(halves[1]))]


PATTERNS = {
    "random": (random_groups, "random groups of uneven size"),
    "hot": (hot_group, "one group, rejected at the root after the first N rows of each half"),
    "back-to-back": (back_to_back, "runs of rising rows of new and accepted groups, N = 1 and N"),
    "remainder": (remainder, "row totals not a multiple of eight, early frame ends, empty halves"),
    "same-tag": (same_tag, "groups on one engine, set and tag"),
    "shared-set": (shared_set, "groups on one set with different tags"),
    "rank-zero": (rank_zero, "rows of rank word zero, groups with f < N"),
    "limit-one": (limit_one, "random groups with N = 1"),
    "limit-max": (limit_max, "groups of 40 or more rows with N = 31"),
    "many-groups": (many_groups, "700 groups, one engine past 128, so the query evicts"),
    "key-sorted": (key_sorted, "random groups, each half sorted by key"),
    "many-queries": (many_queries, "34 small queries back to back"),
    "evict": (evict_stream, "300 hot groups, and every period-th row for the next of many cold groups"),
    "spill-store": (spill_store, "one fragment per group over all 1,024 partitions, each tail chunk holding one"),
    "ties": (ties, "few values and row ids per group, with the extreme rows of both orders"),
    "revisit": (revisit, "groups visited in rounds of bursts, more than the engines hold, so each spills often"),
    "count-flip": (count_flip, "a hot group alone on engine 0, its first row followed by a gap"),
    "filling": (filling, "every engine filled, a pause, then busy heaps growing while every period-th row is a new group"),
}

# patterns whose rows depend on the order of the query
ORDER_AWARE = {"hot", "rank-zero"}


def partitions_used(queries):
    keys = {row[0] for query in queries for half in query[1:3] for frame in half for row in frame}
    return len({qoc.hash_fields(key).partition for key in keys})


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen", description="Generate a pair of row files.")
    parser.add_argument("pattern", choices=sorted(PATTERNS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows", type=int, default=240, help="about this many rows in the case")
    parser.add_argument("--limit", type=int, help="N, 1 to 31 (the pattern chooses if omitted)")
    parser.add_argument("--groups", type=int, help="number of groups (the pattern chooses if omitted)")
    parser.add_argument("--period", type=int,
                        help="rows per cold or new row (evict pattern, default 100, filling pattern, default 140)")
    parser.add_argument("--values", choices=("random", "descending"),
                        help="values of the busy rows after the pause (filling pattern, default random)")
    parser.add_argument("--tag", type=lambda text: int(text, 16), default=0x01, help="first query tag, hex")
    parser.add_argument("--order", choices=sorted(ORDERS), default="highest", help="order of every query")
    parser.add_argument("--out", required=True, help="folder for half_a.rows and half_b.rows")
    args = parser.parse_args(argv)
    if args.limit is not None and not 1 <= args.limit <= qoc.LIMIT_MAX:
        parser.error("--limit must be 1 to 31")
    if args.rows < 1 or (args.groups is not None and args.groups < 1):
        parser.error("--rows and --groups must be positive")
    if args.period is not None and (args.period < 1 or args.pattern not in ("evict", "filling")):
        parser.error("--period must be positive and is taken by the evict and filling patterns only")
    if args.values is not None and args.pattern != "filling":
        parser.error("--values is taken by the filling pattern only")
    if args.pattern == "spill-store" and args.groups is not None and args.groups < PARTITIONS:
        parser.error(f"spill-store needs at least {PARTITIONS} groups")

    rng = random.Random(args.seed)
    function, _ = PATTERNS[args.pattern]
    order = ORDERS[args.order]
    options = {}
    if args.period is not None:
        options["period"] = args.period
    if args.pattern in ORDER_AWARE:
        options["order"] = order
    if args.values is not None:
        options["values"] = args.values
    queries = function(rng, args.rows, args.limit, args.groups, **options)

    comment = f"generated by model/gen.py: {args.pattern} seed {args.seed} rows {args.rows}"
    if args.limit is not None:
        comment += f" limit {args.limit}"
    if args.groups is not None:
        comment += f" groups {args.groups}"
    if args.period is not None:
        comment += f" period {args.period}"
    if args.values is not None:
        comment += f" values {args.values}"
    if order != qoc.ORDER_HIGHEST:
        comment += f" order {args.order}"
    os.makedirs(args.out, exist_ok=True)
    # a query may carry the marks of each half as a fourth item
    for half in (0, 1):
        half_queries = [HalfQuery((args.tag + index) & 0xFF, query[0], None, query[1 + half], order,
                                  query[3][half] if len(query) > 3 else ())
                        for index, query in enumerate(queries)]
        write_row_file(os.path.join(args.out, ("half_a.rows", "half_b.rows")[half]), half_queries, [comment])
    total = sum(len(frame) for query in queries for half in query[1:3] for frame in half)
    print(f"gen: {args.pattern}, {len(queries)} queries, {total} rows in {args.out}")
    if args.pattern == "spill-store":
        _, chunks = spill_store_layout(args.groups or PARTITIONS)
        print(f"gen: {args.groups or PARTITIONS} fragments need {chunks} chunks")
    if args.pattern == "revisit":
        print(f"gen: groups in {partitions_used(queries)} partitions, so at least as many chunks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
