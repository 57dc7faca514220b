"""Writes the lane vector files of tests/cases from the reference model."""

import argparse
import os
import random
import sys

from model.mip_model import (
    CTU_SIZE, PICTURE_WIDTH, SIZES, Job, LaneConfig, StreamWriter, candidate_count, control_entry,
    evaluate_job, orig_beat, result_entry,
)

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CONTROL_DIGITS = 12
BEAT_DIGITS = 28
RESULT_DIGITS = 12


def hex_file(entries, digits):
    lines = [f"{len(entries):0{digits}x}"] + [f"{entry:0{digits}x}" for entry in entries]
    return "\n".join(lines) + "\n"


def case_files(name, config, writer):
    expected = []
    for job in writer.jobs:
        best, _ = evaluate_job(job, config)
        expected.append(result_entry(job.tag, best.candidate, best.cost))
    controls = [control_entry(address, data) for address, data in config.control_writes()]
    return {
        f"{name}.cfg.hex": hex_file(controls, CONTROL_DIGITS),
        f"{name}.beats.hex": hex_file(writer.beats, BEAT_DIGITS),
        f"{name}.expect.hex": hex_file(expected, RESULT_DIGITS),
    }


def random_samples(generator, count):
    return [generator.randrange(1 << 10) for _ in range(count)]


def transposed_index(j):
    return (j % 4) * 4 + j // 4


def write_neighbours(writer, job, top, left, lane=0):
    if job.y == 0:
        for group in range(job.x // 8, (job.x + job.width - 1) // 8 + 1):
            samples = [0 if value is None else value for value in writer.line_store[8 * group:8 * group + 8]]
            for column in range(max(job.x, 8 * group), min(job.x + job.width, 8 * group + 8)):
                samples[column - 8 * group] = top[column - job.x]
            writer.write_line(group, samples, lane)
    else:
        column = job.x % CTU_SIZE
        for word in range(column // 4, (column + job.width - 1) // 4 + 1):
            writer.write_ctu(0, word, top[4 * word - column:4 * word - column + 4], lane)
    for word in range(job.y // 4, (job.y + job.height - 1) // 4 + 1):
        writer.write_ctu(1, word, left[4 * word - job.y:4 * word - job.y + 4], lane)


def random_position(generator, width, height, top_row):
    while True:
        x = 4 * generator.randrange(PICTURE_WIDTH // 4)
        if x % CTU_SIZE + width <= CTU_SIZE and x + width <= PICTURE_WIDTH:
            break
    y = 0 if top_row else 4 * generator.randrange(1, (CTU_SIZE - height) // 4 + 1)
    return x, y


def random_mask(generator, count):
    style = generator.randrange(4)
    if style == 0:
        mask = 1 << generator.randrange(count)
    elif style == 1:
        mask = (1 << count) - 1
    else:
        mask = generator.getrandbits(32)
    if mask & ((1 << count) - 1) == 0:
        mask |= 1 << generator.randrange(count)
    return mask


def random_config(generator):
    config = LaneConfig(enable=1, lane=0)
    config.weights.randomize(generator)
    config.lambda_value = generator.randrange(1 << 16)
    config.rate_table = [generator.randrange(1 << 8) for _ in range(16)]
    return config


# Mixed traffic

def build_mixed():
    generator = random.Random(0x4D495031)
    config = random_config(generator)
    writer = StreamWriter()

    job_count = 24
    tags = generator.sample(range(256), job_count)
    qps = [0, 63] + [generator.randrange(64) for _ in range(job_count - 2)]
    generator.shuffle(qps)
    specs = []
    for index in range(job_count):
        size = index % 4
        availability = (index // 4) % 4 if index < 16 else generator.randrange(4)
        width, height = SIZES[size]
        x, y = random_position(generator, width, height, generator.random() < 0.35)
        if index == 3:
            x, y = PICTURE_WIDTH - width, 0
        if index == 6:
            x = 0
        specs.append(Job(tag=tags[index], size=size, x=x, y=y, qp=qps[index],
                         top_available=availability >> 1, left_available=availability & 1,
                         mask=random_mask(generator, candidate_count(width, height)),
                         original=random_samples(generator, width * height)))

    # At most four lane-0 jobs may wait for their originals, or a bench that waits for a free slot
    # before each JOB beat could stall for good.
    open_jobs = []
    while specs or open_jobs:
        choice = generator.random()
        if specs and len(open_jobs) < 4 and (not open_jobs or choice < 0.3):
            job = specs.pop(0)
            write_neighbours(writer, job, random_samples(generator, job.width),
                             random_samples(generator, job.height), lane=generator.randrange(8))
            writer.send_job(job)
            indices = list(range(job.width * job.height // 8))
            generator.shuffle(indices)
            open_jobs.append((job, indices))
            if generator.random() < 0.5:
                write_neighbours(writer, job, random_samples(generator, job.width),
                                 random_samples(generator, job.height))
        elif choice < 0.42:
            other_lane = generator.randrange(1, 8)
            if open_jobs and generator.random() < 0.5:
                target = generator.choice(open_jobs)[0]
                writer.send_raw(orig_beat(other_lane, target.tag, generator.randrange(8),
                                          random_samples(generator, 8)))
            else:
                size = generator.randrange(4)
                width, height = SIZES[size]
                x, y = random_position(generator, width, height, False)
                writer.send_job(Job(tag=generator.randrange(256), size=size, x=x, y=y,
                                    qp=generator.randrange(64), top_available=1, left_available=1,
                                    mask=random_mask(generator, candidate_count(width, height)),
                                    lane=other_lane))
        else:
            entry = generator.choice(open_jobs)
            job, indices = entry
            writer.send_orig(job, indices.pop())
            if not indices:
                open_jobs.remove(entry)

    return config, writer


# Equal costs

def build_tie():
    generator = random.Random(0x4D495032)
    config = random_config(generator)
    weights = config.weights

    # Transposed mode 2 of sizeId 0 is the mirror image of mode 5, so c = 5 and c = 10 predict alike.
    for i in range(4):
        for j in range(16):
            weights.set_weight(0, 2, i, j, weights.weight(0, 5, i, transposed_index(j)))

    # Mode 3 of sizeId 1 is symmetric, so c = 6 and c = 7 predict alike.
    for i in range(8):
        for j in range(16):
            if j % 4 < j // 4:
                weights.set_weight(1, 3, i, j, weights.weight(1, 3, i, transposed_index(j)))

    writer = StreamWriter()
    jobs = [
        Job(tag=0x5A, size=0, x=1284, y=36, qp=27, top_available=1, left_available=1,
            mask=(1 << 5) | (1 << 10), original=random_samples(generator, 16)),
        Job(tag=0xA5, size=3, x=2056, y=72, qp=32, top_available=1, left_available=1,
            mask=(1 << 6) | (1 << 7), original=random_samples(generator, 64)),
    ]
    for job in jobs:
        references = random_samples(generator, job.width)
        write_neighbours(writer, job, references, references)
        writer.send_job(job)
        for index in range(job.width * job.height // 8):
            writer.send_orig(job, index)

    for job, expected in zip(jobs, (5, 6)):
        best, results = evaluate_job(job, config)
        if len({result.cost for result in results}) != 1 or best.candidate != expected:
            raise AssertionError(f"tie job {job.tag:#x} does not tie at candidate {expected}")

    return config, writer


# Extreme samples and settings

def build_extremes():
    generator = random.Random(0x4D495033)
    config = LaneConfig(enable=1, lane=0, lambda_value=0xFFFF, rate_table=[0xFF] * 16)
    config.weights.randomize(generator)

    # A zero first weight turns flat references into a flat prediction clipped to the rail.
    for j in range(16):
        config.weights.set_weight(0, 0, 0, j, 0)
        config.weights.set_weight(1, 0, 0, j, 0)

    writer = StreamWriter()
    tag = 0x10
    for size in range(4):
        width, height = SIZES[size]
        count = candidate_count(width, height)
        for original_value, reference_value in ((0, 1023), (1023, 0)):
            for qp in (0, 63):
                top_row = qp == 0
                x, y = random_position(generator, width, height, top_row)
                mask = 1 if original_value == 0 else (1 << count) - 1
                job = Job(tag=tag, size=size, x=x, y=y, qp=qp, top_available=1, left_available=1,
                          mask=mask, original=[original_value] * (width * height))
                write_neighbours(writer, job, [reference_value] * width, [reference_value] * height)
                writer.send_job(job)
                for index in range(width * height // 8):
                    writer.send_orig(job, index)
                tag += 1

    # A flat residual of 1023 at QpY 40 dequantizes its DC to 32768, which saturates.
    for size in range(4):
        width, height = SIZES[size]
        x, y = random_position(generator, width, height, False)
        job = Job(tag=tag, size=size, x=x, y=y, qp=40, top_available=1, left_available=1, mask=1,
                  original=[1023] * (width * height))
        write_neighbours(writer, job, [0] * width, [0] * height)
        writer.send_job(job)
        for index in range(width * height // 8):
            writer.send_orig(job, index)
        tag += 1

    for original_value in (0, 1023):
        x, y = random_position(generator, 8, 8, False)
        job = Job(tag=tag, size=3, x=x, y=y, qp=37, top_available=0, left_available=0,
                  mask=0xFFFF, original=[original_value] * 64)
        writer.send_job(job)
        for index in range(8):
            writer.send_orig(job, index)
        tag += 1

    return config, writer


CASES = {"mixed": build_mixed, "tie": build_tie, "extremes": build_extremes}


def generate_all():
    files = {}
    for name, build in CASES.items():
        files.update(case_files(name, *build()))
    return files


def compare(directory):
    differences = []
    for name, text in generate_all().items():
        path = os.path.join(directory, name)
        if not os.path.isfile(path):
            differences.append(f"{name}: missing")
            continue
        with open(path, encoding="ascii") as handle:
            if handle.read() != text:
                differences.append(f"{name}: differs from the generator")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=CASES_DIRECTORY, help="folder for the vector files")
    parser.add_argument("--check", action="store_true", help="compare the files in the folder instead of writing them")
    arguments = parser.parse_args()

    if arguments.check:
        differences = compare(arguments.output)
        for line in differences:
            print(line)
        print("FAIL" if differences else "PASS")
        return 1 if differences else 0

    os.makedirs(arguments.output, exist_ok=True)
    for name, text in generate_all().items():
        with open(os.path.join(arguments.output, name), "w", encoding="ascii", newline="\n") as handle:
            handle.write(text)
        print(f"{name}: {int(text.split(chr(10), 1)[0], 16)} entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
