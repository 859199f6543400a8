#!/usr/bin/env python3
"""Generate the testbench cases of Kabru-ME from the reference model, or a bad input for the flat timing check."""

import argparse
import dataclasses
import pathlib
import random
import re
import sys

CASES_ROOT = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(CASES_ROOT.parents[1] / "model"))

import kabru_model as model  # noqa: E402

SAMPLE_LIMIT = 4095
MARGIN = 64                 # scene border around level 0 for moved content


# IMAGE BUILDING
def clip(value, low=0, high=SAMPLE_LIMIT):
    return min(max(value, low), high)


def blank(width, height, value=0):
    return [[value] * width for _ in range(height)]


def smooth_texture(rng, width, height, spacing, amplitude):
    columns = width // spacing + 2
    rows = height // spacing + 2
    grid = [[rng.uniform(-amplitude, amplitude) for _ in range(columns)] for _ in range(rows)]

    # bilinear between grid points
    image = []
    for y in range(height):
        cell_y, weight_y = divmod(y, spacing)
        weight_y /= spacing
        row = []
        for x in range(width):
            cell_x, weight_x = divmod(x, spacing)
            weight_x /= spacing
            top = grid[cell_y][cell_x] * (1 - weight_x) + grid[cell_y][cell_x + 1] * weight_x
            bottom = grid[cell_y + 1][cell_x] * (1 - weight_x) + grid[cell_y + 1][cell_x + 1] * weight_x
            row.append(top * (1 - weight_y) + bottom * weight_y)
        image.append(row)
    return image


def add_discs(rng, image, count, radius_range, level_range):
    height = len(image)
    width = len(image[0])
    for _ in range(count):
        cx = rng.randrange(width)
        cy = rng.randrange(height)
        radius = rng.randint(*radius_range)
        level = rng.randint(*level_range)
        for y in range(max(cy - radius, 0), min(cy + radius + 1, height)):
            for x in range(max(cx - radius, 0), min(cx + radius + 1, width)):
                if (x - cx) ** 2 + (y - cy) ** 2 <= radius * radius:
                    image[y][x] = level


def scene(rng, width, height, base, highlights):
    """Return a textured scene with step edges and clipped highlights, in 12-bit samples."""
    coarse = smooth_texture(rng, width, height, 32, 900)
    fine = smooth_texture(rng, width, height, 8, 300)
    image = [[base + c + f for c, f in zip(coarse_row, fine_row)] for coarse_row, fine_row in zip(coarse, fine)]

    # step edges
    for _ in range(width * height // 4000 + 3):
        x0 = rng.randrange(width)
        y0 = rng.randrange(height)
        x1 = min(x0 + rng.randint(12, 60), width)
        y1 = min(y0 + rng.randint(12, 60), height)
        step = rng.choice((-1, 1)) * rng.randint(300, 900)
        for y in range(y0, y1):
            for x in range(x0, x1):
                image[y][x] += step

    image = [[clip(round(value)) for value in row] for row in image]
    add_discs(rng, image, highlights, (2, 6), (SAMPLE_LIMIT, SAMPLE_LIMIT))
    return image


def move(canvas, width, height, motion):
    """Sample a width x height frame from the scene so that the content moves by motion(x, y)."""
    frame = []
    for y in range(height):
        row = []
        for x in range(width):
            vx, vy = motion(x, y)
            row.append(canvas[MARGIN + y - vy][MARGIN + x - vx])
        frame.append(row)
    return frame


def motion_field(global_motion, local_motions):
    def motion(x, y):
        vx, vy = global_motion
        for x0, y0, x1, y1, extra_x, extra_y in local_motions:
            if x0 <= x < x1 and y0 <= y < y1:
                return vx + extra_x, vy + extra_y
        return vx, vy
    return motion


STILL = motion_field((0, 0), [])


def pad(image, width, height):
    rows = [row + [row[-1]] * (width - len(row)) for row in image]
    return rows + [list(rows[-1]) for _ in range(height - len(rows))]


def box_average(image):
    return [
        [
            (sum(image[4 * y + i][4 * x + j] for i in range(4) for j in range(4)) + 8) >> 4
            for x in range(len(image[0]) // 4)
        ]
        for y in range(len(image) // 4)
    ]


def pyramid(level0, sizes):
    """Return levels 0 to 2, each the rounded 4 x 4 box average of the finer one padded to its block grid."""
    levels = [level0]
    for width, height in sizes[1:]:
        levels.append(pad(box_average(levels[-1]), model.BLOCK * width, model.BLOCK * height))
    return levels


def lattice_image(rng, width, height, basis, low, high):
    """Return an image that repeats under every translation of the lattice spanned by basis."""
    (a, b), (c, d) = basis
    modulus = abs(a * d - b * c)
    values = {}
    image = []
    for y in range(height):
        row = []
        for x in range(width):
            coset = ((d * x - c * y) % modulus, (a * y - b * x) % modulus)
            if coset not in values:
                values[coset] = rng.randint(low, high)
            row.append(values[coset])
        image.append(row)
    return image


# CASES
def workload():
    rng = random.Random(1101)
    settings = model.make_settings(8, 8, 3900, 0, 975, 2, 64)
    sizes = model.level_sizes(settings.width, settings.height)
    width = model.BLOCK * settings.width
    height = model.BLOCK * settings.height

    canvas = scene(rng, width + 2 * MARGIN, height + 2 * MARGIN, 1700, 14)
    motion = motion_field((37, -22), [
        (32, 80, 64, 112, 5, 3),
        (80, 16, 112, 48, -4, 6),
        (0, 0, 32, 32, 3, -4),
        (96, 96, 128, 128, -6, -5),
    ])
    reference = move(canvas, width, height, STILL)

    # bracket two stops darker, with sensor noise
    bracket = [
        [clip(sample + rng.randint(-12, 12)) >> 2 for sample in row]
        for row in move(canvas, width, height, motion)
    ]
    return settings, pyramid(reference, sizes), pyramid(bracket, sizes)


def small():
    rng = random.Random(2203)
    settings = model.make_settings(5, 3, 1950, 1, 3800, 0, 200)
    sizes = model.level_sizes(settings.width, settings.height)
    width = model.BLOCK * settings.width
    height = model.BLOCK * settings.height

    canvas = scene(rng, width + 2 * MARGIN, height + 2 * MARGIN, 2000, 6)
    motion = motion_field((-6, 9), [(48, 16, 80, 48, 4, -3)])

    # reference one stop darker
    reference = [[sample >> 1 for sample in row] for row in move(canvas, width, height, STILL)]
    bracket = [[clip(sample + rng.randint(-8, 8)) for sample in row] for row in move(canvas, width, height, motion)]
    return settings, pyramid(reference, sizes), pyramid(bracket, sizes)


def white0():
    rng = random.Random(3307)
    settings = model.make_settings(4, 6, 4000, 0, 0, 3, 300)
    sizes = model.level_sizes(settings.width, settings.height)
    width = model.BLOCK * settings.width
    height = model.BLOCK * settings.height

    canvas = scene(rng, width + 2 * MARGIN, height + 2 * MARGIN, 1800, 6)
    reference = move(canvas, width, height, STILL)
    bracket = [[sample >> 3 for sample in row] for row in move(canvas, width, height, motion_field((5, 2), []))]
    return settings, pyramid(reference, sizes), pyramid(bracket, sizes)


def speckles(rng, width, height):
    """Return a scene of zero background, blobs of random nonzero samples and white specks."""
    texture = smooth_texture(rng, width, height, 8, 1000)
    image = [[rng.randint(1, SAMPLE_LIMIT - 1) if value > 250 else 0 for value in row] for row in texture]
    for _ in range(width * height // 60):
        image[rng.randrange(height)][rng.randrange(width)] = SAMPLE_LIMIT
    add_discs(rng, image, 2, (6, 10), (SAMPLE_LIMIT, SAMPLE_LIMIT))
    return image


def extremes():
    rng = random.Random(4409)
    settings = model.make_settings(6, 5, SAMPLE_LIMIT, 15, SAMPLE_LIMIT, 15, SAMPLE_LIMIT)
    sizes = model.level_sizes(settings.width, settings.height)

    # levels drawn separately, since averaging would remove the zero and white codes
    reference_levels = []
    bracket_levels = []
    for level, motion in zip(range(3), ((6, -5), (2, -1), (1, 0))):
        width = model.BLOCK * sizes[level][0]
        height = model.BLOCK * sizes[level][1]
        canvas = speckles(rng, width + 2 * MARGIN, height + 2 * MARGIN)
        reference_levels.append(move(canvas, width, height, STILL))
        bracket_levels.append(move(canvas, width, height, motion_field(motion, [])))
    return settings, reference_levels, bracket_levels


def shifts():
    rng = random.Random(8803)
    settings = model.make_settings(4, 3, 250, 4, 60, 6, 96)
    sizes = model.level_sizes(settings.width, settings.height)
    width = model.BLOCK * settings.width
    height = model.BLOCK * settings.height

    canvas = scene(rng, width + 2 * MARGIN, height + 2 * MARGIN, 1900, 5)
    motion = motion_field((-5, 7), [(16, 16, 48, 32, 3, -2)])

    # reference four stops darker and bracket six, so that each shift restores the scale
    reference = [[sample >> 4 for sample in row] for row in move(canvas, width, height, STILL)]
    bracket = [
        [clip(sample + rng.randint(-40, 40)) >> 6 for sample in row]
        for row in move(canvas, width, height, motion)
    ]
    return settings, pyramid(reference, sizes), pyramid(bracket, sizes)


def flat():
    settings = model.make_settings(3, 2, SAMPLE_LIMIT, 0, SAMPLE_LIMIT, 1, 255)
    sizes = model.level_sizes(settings.width, settings.height)

    # 1000 at shift 0 and 500 at shift 1 both convert to code 63
    reference_levels = [blank(model.BLOCK * w, model.BLOCK * h, 1000) for w, h in sizes]
    bracket_levels = [blank(model.BLOCK * w, model.BLOCK * h, 500) for w, h in sizes]
    return settings, reference_levels, bracket_levels


# Offsets whose lattice partners fall in other passes, tiles or lanes. Under the
# basis (15, -1), (8, -8) the pairs (-8, -7) and (7, -8), and (7, -2) and (-8, -1),
# are won by the later pass, which a pass-order reduction gets wrong.
TIE_TARGETS = [(-8, -7), (7, -2), (-8, 0), (-5, 3), (-8, -8), (-2, -3), (3, 1), (-6, 5)]
TIE_BASES = {
    "upper": ((15, -1), (8, -8)),
    "lower": ((5, 0), (0, 6)),
    "level1": ((6, 1), (-2, 5)),
}


def ties():
    rng = random.Random(5501)
    settings = model.make_settings(8, 8, SAMPLE_LIMIT, 0, SAMPLE_LIMIT, 0, 128)
    sizes = model.level_sizes(settings.width, settings.height)

    # bracket levels that repeat under small translations
    brackets = [None, None, None]
    width, height = (model.BLOCK * size for size in sizes[0])
    brackets[0] = (
        lattice_image(rng, width, height // 2, TIE_BASES["upper"], 0, SAMPLE_LIMIT - 1)
        + lattice_image(rng, width, height // 2, TIE_BASES["lower"], 0, SAMPLE_LIMIT - 1)
    )
    width, height = (model.BLOCK * size for size in sizes[1])
    brackets[1] = lattice_image(rng, width, height, TIE_BASES["level1"], 0, SAMPLE_LIMIT - 1)
    width, height = (model.BLOCK * size for size in sizes[2])
    brackets[2] = [[rng.randint(0, SAMPLE_LIMIT - 1) for _ in range(width)] for _ in range(height)]

    # reference blocks copied from the bracket at a chosen offset, every other one with noise
    references = [None, None, None]
    parents = None
    for level in model.LEVELS:
        width, height = sizes[level]
        bracket = brackets[level]
        reference = blank(model.BLOCK * width, model.BLOCK * height)
        for by in range(height):
            for bx in range(width):
                parent = (0, 0) if parents is None else parents[(bx >> 2, by >> 2)]
                block = by * width + bx
                target = TIE_TARGETS[block % len(TIE_TARGETS)] if level == 0 else (0, 0)
                shift_x = 4 * parent[0] + target[0]
                shift_y = 4 * parent[1] + target[1]
                noise = 20 if block % 2 else 0
                for y in range(model.BLOCK * by, model.BLOCK * (by + 1)):
                    row = bracket[clip(y + shift_y, 0, len(bracket) - 1)]
                    for x in range(model.BLOCK * bx, model.BLOCK * (bx + 1)):
                        sample = row[clip(x + shift_x, 0, len(row) - 1)]
                        reference[y][x] = clip(sample + rng.randint(-noise, noise), 0, SAMPLE_LIMIT - 1)
        references[level] = reference
        _, parents = model.run_level(settings, level, reference, bracket, parents)
    return settings, references, brackets


def lane_target(bx, by):
    """Return the level-0 offset that block (bx, by) is built to win, one tile and lane per block."""
    tile = by
    lane = (bx + 3 * by) % 8
    g = (bx + by) % 2
    k = (bx // 2 + by) % 2
    return 8 * k + lane - 8, 8 * g + tile - 8


def lanes():
    rng = random.Random(6607)
    settings = model.make_settings(8, 8, 4000, 0, SAMPLE_LIMIT, 0, 2700)
    sizes = model.level_sizes(settings.width, settings.height)
    brackets = []
    for width, height in sizes:
        brackets.append([[rng.randint(0, 3999) for _ in range(model.BLOCK * width)] for _ in range(model.BLOCK * height)])

    # Reference blocks are noisy copies of the bracket at the target offset. The
    # excluded reference pixels add the same penalty to every candidate, which
    # lifts the winning costs through the upper bits without moving the winner.
    references = [None, None, None]
    parents = None
    for level in model.LEVELS:
        width, height = sizes[level]
        bracket = brackets[level]
        reference = blank(model.BLOCK * width, model.BLOCK * height)
        for by in range(height):
            for bx in range(width):
                parent = (0, 0) if parents is None else parents[(bx >> 2, by >> 2)]
                target = lane_target(bx, by) if level == 0 else (0, 0)
                excluded = (5 * (by * width + bx)) % 23 if level == 0 else 0
                shift_x = 4 * parent[0] + target[0]
                shift_y = 4 * parent[1] + target[1]
                for y in range(model.BLOCK * by, model.BLOCK * (by + 1)):
                    row = bracket[clip(y + shift_y, 0, len(bracket) - 1)]
                    for x in range(model.BLOCK * bx, model.BLOCK * (bx + 1)):
                        sample = row[clip(x + shift_x, 0, len(row) - 1)]
                        reference[y][x] = clip(sample + rng.randint(-24, 24), 0, 3999)
                pixels = rng.sample(range(model.BLOCK * model.BLOCK), excluded)
                for pixel in pixels:
                    y, x = divmod(pixel, model.BLOCK)
                    reference[model.BLOCK * by + y][model.BLOCK * bx + x] = SAMPLE_LIMIT
        references[level] = reference
        _, parents = model.run_level(settings, level, reference, bracket, parents)
    return settings, references, brackets


# Excluded pairs in the winning candidates. Three reference rows of every
# level-0 block hold one run of excluded pixels each, of the lengths in
# EXCLUDED_RUNS, which adds the same penalty to every candidate, and up to
# EXCLUDED_WINDOW_PIXELS pixels of the winning candidate are excluded in the
# bracket alone. A bracket pixel is excluded only
# off the image edge, which the fetch repeats, and where no other block's
# winning candidate reads it, so that each winning cost has at most 15 penalties.
EXCLUDED_RUNS = ((5, 6), (2, 3), (2, 3))
EXCLUDED_WINDOW_PIXELS = 3


def winning_area(bx, by, width, height):
    """Return the bracket pixels that block (bx, by) reads at its lane_target offset."""
    dx, dy = lane_target(bx, by)
    xs = {clip(model.BLOCK * bx + dx + x, 0, model.BLOCK * width - 1) for x in range(model.BLOCK)}
    ys = {clip(model.BLOCK * by + dy + y, 0, model.BLOCK * height - 1) for y in range(model.BLOCK)}
    return {(x, y) for x in xs for y in ys}


def exclusion_case(seed, penalty, moved_share=0.0):
    rng = random.Random(seed)
    settings = model.make_settings(8, 8, 4000, 0, 4000, 0, penalty)
    sizes = model.level_sizes(settings.width, settings.height)

    # dark and bright samples, so that a wrong candidate costs about 100 per pair
    brackets = []
    for width, height in sizes:
        brackets.append([
            [rng.choice((rng.randint(0, 600), rng.randint(3400, 3999))) for _ in range(model.BLOCK * width)]
            for _ in range(model.BLOCK * height)
        ])

    width, height = sizes[0]
    areas = {(bx, by): winning_area(bx, by, width, height) for by in range(height) for bx in range(width)}
    runs = {}
    bracket = brackets[0]
    for bx, by in areas:
        rows = rng.sample(range(model.BLOCK), len(EXCLUDED_RUNS) + EXCLUDED_WINDOW_PIXELS)
        runs[(bx, by)] = []
        for row, lengths in zip(rows, EXCLUDED_RUNS):
            length = rng.randint(*lengths)
            runs[(bx, by)].append((row, rng.randint(0, model.BLOCK - length), length))

        # window pixels excluded in the bracket alone
        dx, dy = lane_target(bx, by)
        for row in rows[len(EXCLUDED_RUNS):]:
            x = model.BLOCK * bx + dx + rng.randrange(model.BLOCK)
            y = model.BLOCK * by + dy + row
            inside = 0 < x < model.BLOCK * width - 1 and 0 < y < model.BLOCK * height - 1
            if inside and not any((x, y) in other for block, other in areas.items() if block != (bx, by)):
                bracket[y][x] = SAMPLE_LIMIT

    # references copied from the bracket below the white level, then the runs
    references = [None, None, None]
    parents = None
    for level in model.LEVELS:
        width, height = sizes[level]
        bracket = brackets[level]
        reference = blank(model.BLOCK * width, model.BLOCK * height)
        for by in range(height):
            for bx in range(width):
                parent = (0, 0) if parents is None else parents[(bx >> 2, by >> 2)]
                target = lane_target(bx, by) if level == 0 else (0, 0)
                shift_x = 4 * parent[0] + target[0]
                shift_y = 4 * parent[1] + target[1]
                for y in range(model.BLOCK * by, model.BLOCK * (by + 1)):
                    row = bracket[clip(y + shift_y, 0, len(bracket) - 1)]
                    for x in range(model.BLOCK * bx, model.BLOCK * (bx + 1)):
                        sample = row[clip(x + shift_x, 0, len(row) - 1)]
                        reference[y][x] = clip(sample + rng.randint(-24, 24), 0, 3999)

                        # moved pixels put large differences into the winning row sums
                        if level == 0 and moved_share and rng.random() < moved_share:
                            step = rng.randint(512, 2000)
                            reference[y][x] += step if reference[y][x] < 2000 else -step
                if level == 0:
                    for row, start, length in runs[(bx, by)]:
                        for x in range(start, start + length):
                            reference[model.BLOCK * by + row][model.BLOCK * bx + x] = SAMPLE_LIMIT
        references[level] = reference
        _, parents = model.run_level(settings, level, reference, bracket, parents)
    return settings, references, brackets


def exclusions():
    return exclusion_case(7705, SAMPLE_LIMIT)


def penalty0():
    return exclusion_case(7717, 0, moved_share=0.3)


CASES = {
    "workload": workload,
    "small": small,
    "white0": white0,
    "extremes": extremes,
    "flat": flat,
    "shifts": shifts,
    "ties": ties,
    "lanes": lanes,
    "exclusions": exclusions,
    "penalty0": penalty0,
}


# CHECKS
class CaseError(Exception):
    pass


def tie_kinds(costs):
    """Return the ways in which the lowest cost is shared, or None if one candidate holds it."""
    lowest = min(costs)
    tied = [index for index, cost in enumerate(costs) if cost == lowest]
    if len(tied) < 2:
        return None

    places = []
    for index in tied:
        row, column = divmod(index, model.OFFSETS)
        places.append((row // 8, column // 8, row % 8, column % 8))  # g, k, tile, lane
    passes = {(g, k) for g, k, _, _ in places}
    return {
        "passes": len(passes) > 1,
        "tiles": any(len({t for g, k, t, _ in places if (g, k) == p}) > 1 for p in passes),
        "lanes": len({(g, k, t) for g, k, t, _ in places}) < len(places),
        "pass order": min(places) != min(places, key=lambda place: (place[0], place[2], place[1], place[3])),
    }


def shift_bits_matter(settings, reference_levels, bracket_levels, results):
    """Return whether clearing any set bit of either shift changes the vector words."""
    words = [result.word for result in results]
    for field in ("ref_conv", "bracket_conv"):
        register = getattr(settings, field)
        for bit in range(16, 20):
            if not register >> bit & 1:
                continue
            cleared = dataclasses.replace(settings, **{field: register & ~(1 << bit)})
            if [result.word for result in model.run_bracket(cleared, reference_levels, bracket_levels)] == words:
                return False
    return True


def summarize(name, settings, reference_levels, bracket_levels, results):
    sizes = model.level_sizes(settings.width, settings.height)
    counts = {level: sum(1 for result in results if result.level == level) for level in model.LEVELS}
    moved = {level: sum(1 for result in results if result.level == level and result.vector != (0, 0)) for level in model.LEVELS}
    kinds = [kind for kind in (tie_kinds(result.costs) for result in results) if kind]
    saturated = sum(result.costs.count(model.COST_LIMIT) for result in results)
    excluded_reference = sum(
        model.convert(sample, settings.reference_white, settings.reference_shift) == model.EXCLUDED
        for row in reference_levels[0] for sample in row
    )
    excluded_bracket = sum(
        model.convert(sample, settings.bracket_white, settings.bracket_shift) == model.EXCLUDED
        for row in bracket_levels[0] for sample in row
    )

    # word fields read back as written
    for result in results:
        request = model.unpack_request(result.request)
        vector = model.unpack_vector(result.word)
        if (request["origin_x"], request["origin_y"]) != result.origin:
            raise CaseError(f"{name}: origin {result.origin} does not fit the request word")
        if (vector["vector_x"], vector["vector_y"], vector["cost"]) != (*result.vector, result.cost):
            raise CaseError(f"{name}: vector {result.vector} does not fit the vector word")

    checks = {
        "workload": all(moved.values()) and excluded_reference > 0 and excluded_bracket > 0
        and any(result.offset != (0, 0) for result in results if result.level < 2),
        "white0": all(result.costs == [model.COST_LIMIT] * model.CANDIDATES for result in results),
        "flat": all(result.costs == [0] * model.CANDIDATES for result in results),
        "shifts": settings.reference_shift & 4 and settings.bracket_shift & 4
        and excluded_bracket > 0 and moved[1] and moved[0]
        and shift_bits_matter(settings, reference_levels, bracket_levels, results),
        "extremes": saturated > 0 and excluded_reference > 0 and excluded_bracket > 0,
        "ties": len(kinds) >= 4 and any(kind["pass order"] for kind in kinds),
        "lanes": all(result.offset == lane_target(result.bx, result.by) and result.cost < model.COST_LIMIT
                     for result in results if result.level == 0)
        and max(result.cost for result in results) >= 1 << 15,
        "exclusions": all(result.offset == lane_target(result.bx, result.by)
                          and 9 * settings.penalty <= result.cost < model.COST_LIMIT
                          for result in results if result.level == 0),
        "penalty0": all(result.offset == lane_target(result.bx, result.by) for result in results if result.level == 0),
    }
    if not checks.get(name, True):
        raise CaseError(f"{name}: generated data lacks the property the case is for")

    return (
        f"{name}: {settings.width}x{settings.height} blocks at level 0, "
        f"{len(results)} searches ({counts[2]}+{counts[1]}+{counts[0]}), "
        f"moved {moved[2]}/{moved[1]}/{moved[0]} at levels 2/1/0, "
        f"excluded level-0 pixels {excluded_reference} reference {excluded_bracket} bracket, "
        f"{saturated} saturated candidates, "
        f"{len(kinds)} tied "
        f"({sum(kind['passes'] for kind in kinds)} across passes, "
        f"{sum(kind['tiles'] for kind in kinds)} across tiles, "
        f"{sum(kind['lanes'] for kind in kinds)} across lanes, "
        f"{sum(kind['pass order'] for kind in kinds)} against pass order); "
        f"sizes {' '.join(f'{w}x{h}' for w, h in sizes)}"
    )


# OUTPUT
# The testbench builds each window from the level images below. A window pixel
# outside the level image takes the nearest edge pixel (coordinates clamped into
# the image), as kabru_model.fetch_window does, and the reference block of
# (bx, by) is pixels 16 bx to 16 bx + 15, 16 by to 16 by + 15 of the reference image.
def write_lines(path, lines):
    path.write_text("".join(f"{line}\n" for line in lines))


def write_image(path, image):
    write_lines(path, (f"{sample:03x}" for row in image for sample in row))


def generate_case(name, folder):
    settings, reference_levels, bracket_levels = CASES[name]()
    results = model.run_bracket(settings, reference_levels, bracket_levels)
    sizes = model.level_sizes(settings.width, settings.height)
    summary = summarize(name, settings, reference_levels, bracket_levels, results)

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "settings.hex", (f"{value:08x}" for value in settings.registers()))
    for level in range(3):
        write_image(folder / f"ref_l{level}.hex", reference_levels[level])
        write_image(folder / f"brk_l{level}.hex", bracket_levels[level])
    write_lines(folder / "requests.hex", (f"{result.request:016x}" for result in results))
    write_lines(folder / "vectors.hex", (f"{result.word:016x}" for result in results))
    write_lines(folder / "sizes.hex", (f"{w:02x}{h:02x}" for w, h in sizes))
    return summary


# CHECK INPUTS
FLAT_TILE_REFERENCE = """\
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]

# A port delay that counts from a flop inside a tile, which the flat timing
# check must refuse.
set tile_clock_pins [lsearch -all -inline -glob [lmap pin [all_registers -clock_pins] {get_full_name $pin}] u_tile_0/*]
set_input_delay 0 -clock clk -reference_pin [get_pins [lindex $tile_clock_pins 0]] [get_ports {win_tdata[10]}]
"""


def spef_without_net(spef, net, copy):
    """Copy a SPEF without one net's parasitics and return the number of nets left out."""
    # the net's index in the name map, or its own name where the map has none
    wanted = {net}
    with open(spef) as source:
        for line in source:
            if line.startswith("*D_NET"):
                break
            match = re.match(r"^(\*\d+) (\S+)$", line)
            if match and match.group(2).replace("\\", "") == net:
                wanted.add(match.group(1))

    dropped = 0
    skipping = False
    with open(spef) as source, open(copy, "w") as output:
        for line in source:
            if line.startswith("*D_NET"):
                skipping = line.split()[1].replace("\\", "") in wanted
                dropped += skipping
            if not skipping:
                output.write(line)
            elif line.startswith("*END"):
                skipping = False
    return dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=pathlib.Path, default=CASES_ROOT, help="folder that receives one folder per case")
    parser.add_argument("--flat-tile-reference", type=pathlib.Path, metavar="SDC",
                        help="write instead an SDC whose port delay counts from a tile flop")
    parser.add_argument("--spef-without-net", nargs=3, metavar=("SPEF", "NET", "COPY"),
                        help="write instead a copy of SPEF without the parasitics of NET")
    parser.add_argument("cases", nargs="*", metavar="CASE", help=f"cases to generate, all by default ({', '.join(CASES)})")
    arguments = parser.parse_args()

    if arguments.flat_tile_reference:
        arguments.flat_tile_reference.write_text(FLAT_TILE_REFERENCE)
        print(f"port delay counted from a tile flop: {arguments.flat_tile_reference}")
        return
    if arguments.spef_without_net:
        spef, net, copy = arguments.spef_without_net
        dropped = spef_without_net(spef, net, copy)
        if dropped != 1:
            sys.exit(f"{net}: {dropped} nets left out, not 1")
        print(f"{net}: left out of {copy}")
        return

    unknown = [name for name in arguments.cases if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    for name in arguments.cases or CASES:
        try:
            print(generate_case(name, arguments.output / name))
        except CaseError as error:
            sys.exit(str(error))


if __name__ == "__main__":
    main()
