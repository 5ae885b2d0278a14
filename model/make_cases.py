#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Testbench stimulus and expected results from the model
# ============================================================================

import argparse
import math
import random
import re
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bp_model as model  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE_FILE = REPOSITORY / "rtl" / "bp_pkg.sv"
GENERATOR = "model/make_cases.py"


# ============================================================================
# Random numbers
# ============================================================================

class Stream:
    """Fixed-seed random numbers built on getrandbits only.

    getrandbits is the raw Mersenne Twister output, so the cases are the same
    on every Python 3 version. The higher-level methods of random are not
    guaranteed to be.
    """

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def integer(self, low, high):
        span = high - low + 1
        return low + self.generator.getrandbits(64) % span

    def uniform(self, low, high):
        return low + (high - low) * self.generator.getrandbits(53) / (1 << 53)

    def gauss(self, sigma):
        first = (self.generator.getrandbits(53) + 1) / ((1 << 53) + 1)
        second = self.generator.getrandbits(53) / (1 << 53)
        return sigma * math.sqrt(-2.0 * math.log(first)) * math.cos(2.0 * math.pi * second)


# ============================================================================
# Phantom and filtered views
# ============================================================================

# Disks (centre x, centre y, radius, density) in pixels of a 128-pixel image
PHANTOM = [
    (0.0, 0.0, 56.0, 1.0),
    (0.0, 0.0, 50.0, -0.8),
    (-18.0, 10.0, 12.0, 0.3),
    (20.0, -8.0, 9.0, 0.4),
    (5.0, 28.0, 5.0, 0.5),
    (-6.0, -30.0, 3.0, 0.6),
]


def ramp_kernel(taps):
    """Ram-Lak kernel in bin units, h[0] = 1/4, h[odd n] = -1/(pi n)^2."""
    kernel = {0: 0.25}
    for offset in range(1, taps + 1, 2):
        kernel[offset] = kernel[-offset] = -1.0 / (math.pi * offset) ** 2
    return kernel


def phantom_view(config, word, stream, peak, noise):
    """Filtered fan-beam projection of the phantom, with noise, as 512 bins."""
    sin_value, cos_value = model.table_sin_cos(word)
    sin_float = sin_value / (1 << model.TRIG_FRACTION_BITS)
    cos_float = cos_value / (1 << model.TRIG_FRACTION_BITS)
    u_center = config.u_center / (1 << model.U_FRACTION_BITS)
    u_step = config.u_step / (1 << model.U_FRACTION_BITS)
    t_step = config.t_step / (1 << model.T_FRACTION_BITS)
    s_center = config.s_center / (1 << model.T_FRACTION_BITS)
    source_axial = u_center / u_step
    scale = config.image_size / 128.0

    # Ray for bin b: lateral = slope * (axial + source_axial) in the view's frame
    projection = []
    for bin_index in range(model.BINS_PER_VIEW):
        slope = (bin_index - s_center) * u_step / t_step
        norm = math.sqrt(1.0 + slope * slope)
        total = 0.0
        for centre_x, centre_y, radius, density in PHANTOM:
            centre_x *= scale
            centre_y *= scale
            radius *= scale
            axial = centre_x * sin_float - centre_y * cos_float
            lateral = centre_x * cos_float + centre_y * sin_float
            distance = abs(lateral - slope * (axial + source_axial)) / norm
            if distance < radius:
                total += density * 2.0 * math.sqrt(radius * radius - distance * distance)
        projection.append(total)

    kernel = ramp_kernel(model.BINS_PER_VIEW - 1)
    filtered = []
    for bin_index in range(model.BINS_PER_VIEW):
        value = 0.0
        for offset, weight in kernel.items():
            source = bin_index - offset
            if 0 <= source < model.BINS_PER_VIEW:
                value += weight * projection[source]
        filtered.append(value)

    largest = max(abs(value) for value in filtered) or 1.0
    return [round(value * peak / largest + stream.gauss(noise)) for value in filtered]


def random_view(stream, low, high):
    return [stream.integer(low, high) for _ in range(model.BINS_PER_VIEW)]


# ============================================================================
# Geometry
# ============================================================================

def evenly_spaced_table(view_count, offset_degrees=0.0):
    return [model.table_word_from_angle(2.0 * math.pi * view / view_count
                                        + math.radians(offset_degrees))
            for view in range(view_count)]


def corner_u(config, table):
    """u at the four corners of every view; u is bilinear in (i, j)."""
    last = config.image_size - 1
    values = []
    for word in table:
        geometry = model.view_geometry(config, word)
        for column, row in ((0, 0), (last, 0), (0, last), (last, last)):
            values.append(model.pixel_ut(geometry, column, row)[0])
    return values


def u_in_range(value):
    return (1 << 29) <= value < (1 << 30)


def random_geometry(stream, image_size, view_count):
    """Geometry with u in [0.5, 1) and bins in 0..510 over the whole image."""
    half_diagonal = (image_size - 1) / 2.0 * math.sqrt(2.0)
    while True:
        u_center = stream.uniform(0.65, 0.85)
        margin = min(u_center - 0.5, 1.0 - u_center) * 0.95
        u_step = stream.uniform(0.3, 1.0) * margin / half_diagonal
        u_low = u_center - u_step * half_diagonal
        deviation = stream.uniform(100.0, 240.0)
        t_step = deviation * u_low / half_diagonal
        s_center = stream.uniform(deviation + 2.0, model.LAST_BIN - deviation - 2.0)
        config = model.Config(image_size=image_size, view_count=view_count,
                              u_center=model.q2_30(u_center),
                              u_step=model.q2_30(u_step),
                              t_step=model.q10_22(t_step),
                              s_center=model.q10_22(s_center))
        table = [model.table_word_from_angle(stream.uniform(0.0, 2.0 * math.pi))
                 for _ in range(view_count)]
        if all(u_in_range(value) for value in corner_u(config, table)):
            return config, table


# ============================================================================
# Cases
# ============================================================================

@dataclass
class Case:
    name: str
    description: str
    config: model.Config
    table: list
    views: list
    partial_sums: list
    pixel_limit: object = None


def case_workload():
    stream = Stream(1001)
    config = model.Config(image_size=128, view_count=8,
                          u_center=model.q2_30(0.75),
                          u_step=model.q2_30(0.0026),
                          t_step=model.q10_22(2.1),
                          s_center=model.q10_22(255.5))
    table = evenly_spaced_table(config.view_count)

    # Peak power needs samples of random sign over the whole sample range, so
    # that every bit of neighbouring bins differs as in random words
    views = [random_view(stream, model.PIXEL_MIN, model.PIXEL_MAX) for _ in table]
    bound = 1 << 28
    partial_sums = [stream.integer(-bound, bound) for _ in range(config.pixel_count)]
    return Case("workload", "sustained run, random full-range samples, two passes",
                config, table, views, partial_sums)


def random_case(name, description, seed, image_size):
    """Four views of random samples on a random geometry in range."""
    stream = Stream(seed)
    config, table = random_geometry(stream, image_size, 4)
    views = [random_view(stream, -(1 << 27), 1 << 27) for _ in table]
    partial_sums = [stream.integer(-(1 << 29), 1 << 29) for _ in range(config.pixel_count)]
    return Case(name, description, config, table, views, partial_sums)


def case_small():
    return random_case("small", "random geometry in range, random samples", 1002, 32)


def case_large():
    stream = Stream(1003)
    config = model.Config(image_size=512, view_count=4,
                          u_center=model.q2_30(0.75),
                          u_step=model.q2_30(0.00066),
                          t_step=model.q10_22(0.52),
                          s_center=model.q10_22(255.5))
    table = evenly_spaced_table(config.view_count, offset_degrees=10.0)
    views = [phantom_view(config, word, stream, peak=1 << 22, noise=1 << 12)
             for word in table]
    pixel_limit = 2 * config.image_size
    partial_sums = [stream.integer(-(1 << 28), 1 << 28) for _ in range(pixel_limit)]
    return Case("large", "largest image, first two rows checked",
                config, table, views, partial_sums, pixel_limit)


def case_range():
    stream = Stream(1004)
    config = model.Config(image_size=32, view_count=4,
                          u_center=model.q2_30(0.75),
                          u_step=model.q2_30(0.04),
                          t_step=model.q10_22(12.0),
                          s_center=model.q10_22(240.25))
    table = evenly_spaced_table(config.view_count, offset_degrees=20.0)
    views = [random_view(stream, -(1 << 24), 1 << 24) for _ in table]
    partial_sums = [stream.integer(-(1 << 24), 1 << 24) for _ in range(config.pixel_count)]
    return Case("range", "u and detector bins out of range",
                config, table, views, partial_sums)


def case_saturation():
    stream = Stream(1005)
    config, table = random_geometry(stream, 32, 4)
    views = [random_view(stream, model.PIXEL_MIN, model.PIXEL_MAX) for _ in table]

    # Extreme neighbours for the full 33-bit difference
    for view in views:
        for pair in range(0, model.BINS_PER_VIEW - 1, 64):
            view[pair] = model.PIXEL_MIN
            view[pair + 1] = model.PIXEL_MAX

    partial_sums = [stream.integer(model.PIXEL_MIN, model.PIXEL_MAX)
                    for _ in range(config.pixel_count)]
    return Case("saturation", "full-scale samples and sums, both limits",
                config, table, views, partial_sums)


def case_latency():
    return random_case("latency", "random geometry in range, pixel stall mid-pass", 1006, 64)


CASES = [case_workload, case_small, case_large, case_range, case_saturation, case_latency]


# ============================================================================
# Evaluation
# ============================================================================

@dataclass
class Statistics:
    recip_width: int
    u_low: float = math.inf
    u_high: float = -math.inf
    s_low: float = math.inf
    s_high: float = -math.inf
    engine_pixels: int = 0
    valid: int = 0
    u_out: int = 0
    bin_low: int = 0
    bin_high: int = 0

    def observe(self, pass_index, pixel_index, engine_index, u, t, engine):
        fraction_bits = model.widths(self.recip_width).fraction
        u_float = u / (1 << model.U_FRACTION_BITS)
        self.u_low = min(self.u_low, u_float)
        self.u_high = max(self.u_high, u_float)
        self.engine_pixels += 1
        if not engine.u_ok:
            self.u_out += 1
            return
        s_float = engine.s / (1 << fraction_bits)
        self.s_low = min(self.s_low, s_float)
        self.s_high = max(self.s_high, s_float)
        if engine.valid:
            self.valid += 1
        elif engine.i_bin < 0:
            self.bin_low += 1
        else:
            self.bin_high += 1


def evaluate(case, recip_width):
    statistics = Statistics(recip_width)
    job = model.run_job(case.config, case.table, case.views, case.partial_sums,
                        recip_width, case.pixel_limit, statistics.observe)
    events = job.events

    if case.pixel_limit is not None:
        events = whole_image_events(case, job, events)
    return job, events, statistics


def whole_image_events(case, job, events):
    """Events of the pixels beyond the limit, whose partial sums are 0.

    u is bilinear in the pixel position, so corners in range mean no range
    event anywhere. A contribution is smaller in magnitude than the largest
    sample because w < 4 and c = w q / 4.
    """
    if not all(u_in_range(value) for value in corner_u(case.config, case.table)):
        raise SystemExit(f"{case.name}: u leaves [0.5, 1) beyond the checked rows")
    largest = max(abs(value) for view in case.views for value in view)
    if model.VIEWS_PER_PASS * largest * case.config.pass_count > model.PIXEL_MAX:
        raise SystemExit(f"{case.name}: pixels beyond the checked rows may saturate")
    return events


def check_case(case, job, events, statistics):
    """Each case must exercise what it is named for."""
    expected_events = {
        "workload": model.EVENT_JOB_DONE | model.EVENT_SATURATION,
        "small": model.EVENT_JOB_DONE,
        "large": model.EVENT_JOB_DONE,
        "range": model.EVENT_JOB_DONE | model.EVENT_RANGE_ERROR,
        "saturation": model.EVENT_JOB_DONE | model.EVENT_SATURATION,
        "latency": model.EVENT_JOB_DONE,
    }[case.name]
    failures = []
    if events != expected_events:
        failures.append(f"events {events:#x}, expected {expected_events:#x}")
    if case.name in ("workload", "small", "large", "latency") and statistics.valid != statistics.engine_pixels:
        failures.append("some engine pixels are not valid")
    if case.name == "range":
        for label in ("u_out", "bin_low", "bin_high", "valid"):
            if getattr(statistics, label) == 0:
                failures.append(f"no engine pixel of kind {label}")
    if case.name == "saturation":
        high = sum(result.saturated_high for result in job.passes)
        low = sum(result.saturated_low for result in job.passes)
        if high == 0 or low == 0 or high + low == case.config.pixel_count:
            failures.append(f"saturation high {high} low {low}")
    if failures:
        raise SystemExit(f"{case.name}: " + "; ".join(failures))


# ============================================================================
# Output
# ============================================================================

def header(case, content, recip_width):
    return (f"// Generated by {GENERATOR}, do not edit.\n"
            f"// Case {case.name}, RECIP_WIDTH {recip_width}: {content}\n")


def write_hex(path, case, content, recip_width, words, digits):
    lines = [header(case, content, recip_width)]
    lines.extend(f"{word:0{digits}x}\n" for word in words)
    path.write_text("".join(lines))


def write_case(directory, case, job, events, recip_width):
    directory.mkdir(parents=True, exist_ok=True)
    pixels = [model.to_unsigned(pixel, 32)
              for result in job.passes for pixel in result.pixels]
    partial_sums = [model.to_unsigned(value, 32) for value in case.partial_sums]
    beats = [beat for view in case.views for beat in model.bins_to_beats(view)]

    write_hex(directory / "geometry.hex", case,
              "IMAGE_SIZE VIEW_COUNT U_CENTER U_STEP T_STEP S_CENTER",
              recip_width, case.config.register_words(), 8)
    write_hex(directory / "table.hex", case, "table word {sin, cos} per view",
              recip_width, case.table, 8)
    write_hex(directory / "views.hex", case, "view beats in job order",
              recip_width, beats, 16)
    write_hex(directory / "psums.hex", case, "partial sums of pass 0",
              recip_width, partial_sums, 8)
    write_hex(directory / "pixels.hex", case, "expected pixels of every pass",
              recip_width, pixels, 8)
    write_hex(directory / "events.hex", case, "EVENTS bits at job end",
              recip_width, [events], 8)
    write_hex(directory / "info.hex", case,
              "RECIP_WIDTH, psums.hex words, pixels.hex words",
              recip_width, [recip_width, len(partial_sums), len(pixels)], 8)
    return len(partial_sums), len(pixels)


def summary_row(case, events, statistics, partial_words, pixel_words):
    config = case.config
    s_range = (f"{statistics.s_low:.1f} to {statistics.s_high:.1f}"
               if statistics.s_low <= statistics.s_high else "none")
    return [case.name, str(config.image_size), str(config.view_count),
            str(partial_words), str(pixel_words), f"{events:08x}",
            f"{statistics.u_low:.4f} to {statistics.u_high:.4f}", s_range]


def table_rst(headings, rows):
    columns = list(zip(headings, *rows))
    sizes = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * size for size in sizes)
    lines = [rule, "  ".join(cell.ljust(size) for cell, size in zip(headings, sizes)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(size) for cell, size in zip(row, sizes)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_readme(directory, rows, recip_width):
    case_table = table_rst(
        ["Case", "N", "Views", "psums", "pixels", "Events", "u", "s (bins, u in range)"], rows)
    text = f"""\
..
   Generated by {GENERATOR}, do not edit.

Testbench cases
===============

Each folder holds one job for the top-level testbench, computed by the
bit-exact model in model/bp_model.py with RECIP_WIDTH {recip_width}. The cases
are regenerated by ``make cases`` and must be regenerated whenever
RECIP_WIDTH in rtl/bp_pkg.sv changes.

1. Cases
--------

The cases are listed below with the range of u over every engine pixel and
the range of the detector coordinate s over the pixels whose u is in range.

{case_table}
The workload case is the sustained run (two passes of a 128 x 128 image).
Its samples are random over the whole 32-bit range, so neighbouring bins
differ in sign at half of the bins and in 16 of 32 bits on average, as
random words do, and about 3% of the pixels of pass 0 and 12% of pass 1
saturate. The large case's views are fan-beam projections of a disk
phantom, ramp filtered, with noise. In the large case the bench feeds 0 as
the partial sum of every pixel after the first 1,024 and checks only those
first 1,024 pixels. The range
case has pixels with u outside [0.5, 1), which raise the range event, and
pixels whose bin lies outside 0 to 510, which contribute 0 without an event.
The saturation case saturates pixels at both limits. The latency case is
the image of 64 x 64 that the bench stalls on px_tready in mid-pass.

2. Files
--------

Every file is read with ``$readmemh``. It begins with ``//`` comment lines
and then holds one hexadecimal value per line, without a prefix, in the
order given below.

=============  =====  ==========================================================
File           Bits   Content
=============  =====  ==========================================================
geometry.hex   32     IMAGE_SIZE, VIEW_COUNT, U_CENTER, U_STEP, T_STEP, S_CENTER
table.hex      32     TABLE word of each view, {{sin, cos}}
views.hex      64     VIEW_COUNT x 256 beats in job order, bin 2b in [31:0]
psums.hex      32     partial sums of pass 0 in raster order
pixels.hex     32     expected px_tdata of every pass, pass after pass
events.hex     32     EVENTS bits set at the end of the job, JOB_DONE included
info.hex       32     RECIP_WIDTH, words in psums.hex, words in pixels.hex
=============  =====  ==========================================================

The view beats go to the loader in file order, with vs_tlast on beat 255 of
each view. Pass p reads views 4p to 4p+3 and is fed the pixels of pass p-1 as
its partial sums, with ps_tlast on pixel N x N - 1. px_tlast is expected on
the same pixel. The bench must check that info.hex gives the RECIP_WIDTH of
the design under test.
"""
    (directory / "README.rst").write_text(text)


# ============================================================================
# Verification of written cases
# ============================================================================

def read_hex(path):
    """Values of a $readmemh file with // comments. Fails on anything else."""
    values = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        for token in text.split():
            if not re.fullmatch(r"[0-9a-fA-F]+", token):
                raise ValueError(f"{path}:{number}: not a hexadecimal value: {token}")
            values.append(int(token, 16))
    return values


def verify_case(directory):
    """Recompute a written case from its input files; a list of faults."""
    faults = []
    try:
        words = {name: read_hex(directory / f"{name}.hex")
                 for name in ("geometry", "table", "views", "psums", "pixels",
                              "events", "info")}
    except ValueError as error:
        return [str(error)]

    if len(words["geometry"]) != 6 or len(words["events"]) != 1 or len(words["info"]) != 3:
        return [f"{directory}: wrong word count in geometry, events or info"]
    recip_width, partial_words, pixel_words = words["info"]
    config = model.Config.from_register_words(words["geometry"])
    view_count = config.view_count
    lengths = {"table": view_count,
               "views": view_count * model.BEATS_PER_VIEW,
               "psums": partial_words,
               "pixels": pixel_words}
    for name, length in lengths.items():
        if len(words[name]) != length:
            faults.append(f"{directory}: {name}.hex has {len(words[name])} words, expected {length}")
    if faults:
        return faults

    beats = words["views"]
    views = [model.beats_to_bins(beats[view * model.BEATS_PER_VIEW:(view + 1) * model.BEATS_PER_VIEW])
             for view in range(view_count)]
    partial_sums = [model.wrap32(value) for value in words["psums"]]
    pixel_limit = None if partial_words == config.pixel_count else partial_words
    if pixel_limit is not None:
        partial_sums += [0] * (config.pixel_count - partial_words)
    job = model.run_job(config, words["table"], views, partial_sums, recip_width, pixel_limit)

    pixels = [model.to_unsigned(pixel, 32) for result in job.passes for pixel in result.pixels]
    mismatches = [index for index, (got, want) in enumerate(zip(words["pixels"], pixels))
                  if got != want]
    if len(pixels) != pixel_words:
        faults.append(f"{directory}: model gives {len(pixels)} pixels, file {pixel_words}")
    if mismatches:
        faults.append(f"{directory}: {len(mismatches)} pixels differ, first at word {mismatches[0]}")
    if pixel_limit is None and words["events"][0] != job.events:
        faults.append(f"{directory}: events {words['events'][0]:#x}, model {job.events:#x}")
    return faults


# ============================================================================
# Main
# ============================================================================

def package_recip_width():
    try:
        text = PACKAGE_FILE.read_text()
    except OSError as error:
        raise SystemExit(f"cannot read {PACKAGE_FILE}: {error}")
    match = re.search(r"localparam\s+int\s+RECIP_WIDTH\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise SystemExit(f"no RECIP_WIDTH in {PACKAGE_FILE}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--output", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--recip-width", type=int, default=None,
                        help="default: RECIP_WIDTH of rtl/bp_pkg.sv")
    parser.add_argument("--case", action="append", default=None,
                        help="write only this case (repeatable)")
    parser.add_argument("--verify", type=Path, nargs="+", default=None,
                        help="recompute the given case folders instead of writing")
    arguments = parser.parse_args()

    if arguments.verify:
        faults = []
        for directory in arguments.verify:
            found = verify_case(directory)
            faults.extend(found)
            print(f"{directory}: {'FAIL' if found else 'PASS'}")
        for fault in faults:
            print(fault, file=sys.stderr)
        sys.exit(1 if faults else 0)

    recip_width = arguments.recip_width or package_recip_width()
    try:
        model.check_recip_width(recip_width)
    except ValueError as error:
        raise SystemExit(str(error))

    rows = []
    for make in CASES:
        case = make()
        if arguments.case and case.name not in arguments.case:
            continue
        job, events, statistics = evaluate(case, recip_width)
        check_case(case, job, events, statistics)
        partial_words, pixel_words = write_case(arguments.output / case.name,
                                                case, job, events, recip_width)
        row = summary_row(case, events, statistics, partial_words, pixel_words)
        rows.append(row)
        print("  ".join(row))

    if not arguments.case:
        write_readme(arguments.output, rows, recip_width)


if __name__ == "__main__":
    main()
