"""Self-check of the reference model: python3 -m unittest model.test_model"""

import random
import unittest

from model import make_cases
from model.mip_model import (
    ABORT_COST, KIND_CTU, KIND_JOB, KIND_LINE, KIND_ORIG, SIZES, Job, LaneConfig, RegisterFile, StreamWriter,
    WeightMemory, block_to_column_order, block_to_raster, control_entry, cost_of, ctu_beat, decode_beat,
    dequantize, evaluate_candidate, evaluate_job, forward_transform, inverse_transform, job_beat, line_beat, matrix_input, matrix_multiply, orig_beat,
    predict, quantize, raster_to_block, result_entry, substitute_references, upsample,
)


def flat(width, height, value):
    return [[value] * height for _ in range(width)]


class FlatBlock(unittest.TestCase):
    """4x4, residual 100 everywhere, QpY 22: only the DC survives."""

    def test_forward(self):
        coeff = forward_transform(flat(4, 4, 100))
        self.assertEqual(coeff[0][0], 3200)
        self.assertEqual(sum(abs(v) for column in coeff for v in column), 3200)

    def test_round_trip(self):
        levels = quantize(forward_transform(flat(4, 4, 100)), 22)
        self.assertEqual(levels[0][0], 12)
        scaled = dequantize(levels, 22)
        self.assertEqual(scaled[0][0], 3072)
        self.assertEqual(inverse_transform(scaled), flat(4, 4, 96))

    def test_candidate(self):
        config = LaneConfig()
        for j in range(16):
            for i in range(4):
                config.weights.set_weight(0, 0, i, j, 32)
        result = evaluate_candidate(flat(4, 4, 600), [500] * 4, [500] * 4, 22, 0, config)
        self.assertEqual(result.prediction, flat(4, 4, 500))
        self.assertEqual(result.reconstruction, flat(4, 4, 596))
        self.assertEqual(result.sse, 16 * 16)


class Ramp(unittest.TestCase):
    """4x4, residual 10 * x: one row of coefficients, worked by hand."""

    def test_coefficients(self):
        residual = [[10 * x] * 4 for x in range(4)]
        coeff = forward_transform(residual)
        self.assertEqual([coeff[k][0] for k in range(4)], [480, -356, 0, -31])
        self.assertTrue(all(coeff[k][l] == 0 for k in range(4) for l in range(1, 4)))


class Quantizer(unittest.TestCase):

    def coefficient(self, width, height, value):
        block = flat(width, height, 0)
        block[0][0] = value
        return block

    def test_square_two_qps(self):
        self.assertEqual(quantize(self.coefficient(4, 4, 3200), 22)[0][0], 12)
        self.assertEqual(quantize(self.coefficient(4, 4, 3200), 37)[0][0], 2)
        self.assertEqual(quantize(self.coefficient(4, 4, -3200), 22)[0][0], -12)
        self.assertEqual(quantize(self.coefficient(4, 4, -3200), 37)[0][0], -2)

    def test_rounding_threshold(self):
        self.assertEqual(quantize(self.coefficient(4, 4, 191), 23)[0][0], 0)
        self.assertEqual(quantize(self.coefficient(4, 4, 192), 23)[0][0], 1)

    def test_rectangular(self):
        self.assertEqual(quantize(self.coefficient(8, 4, 3200), 22)[0][0], 18)

    def test_dequantized_saturation(self):
        self.assertEqual(dequantize(self.coefficient(4, 4, 16), 40)[0][0], 32767)
        self.assertEqual(dequantize(self.coefficient(4, 4, -16), 40)[0][0], -32768)

    def test_largest_levels(self):
        for (width, height), largest in {(4, 4): 1637, (4, 8): 2297, (8, 4): 2297, (8, 8): 3273}.items():
            levels = quantize(forward_transform(flat(width, height, -1023)), 0)
            self.assertEqual(levels[0][0], -largest)


class Prediction(unittest.TestCase):

    def test_matrix(self):
        weights = [64, 32, 32, 32]
        p, base = matrix_input([100, 200, 300, 400], [500, 600, 700, 800], 0)
        self.assertEqual((p, base), ([362, 200, 400, 600], 150))
        self.assertEqual(matrix_multiply(p, base, lambda i, j: weights[i]), flat(4, 4, 331))

        p, base = matrix_input([100, 200, 300, 400], [500, 600, 700, 800], 1)
        self.assertEqual((p, base), ([-38, 200, -400, -200], 550))
        self.assertEqual(matrix_multiply(p, base, lambda i, j: weights[i]), flat(4, 4, 531))

    def test_transposition(self):
        memory = WeightMemory()
        for j in range(16):
            memory.set_weight(0, 1, 0, j, 4 * j)
        forward = predict([0] * 4, [0] * 4, 2, memory)
        mirrored = predict([0] * 4, [0] * 4, 3, memory)
        self.assertEqual(mirrored, [list(column) for column in zip(*forward)])
        self.assertNotEqual(forward, mirrored)

    def test_upsampling_order(self):
        pred = upsample(flat(4, 4, 100), [0] * 8, [200] * 8)
        self.assertEqual(pred[0][1], 150)
        self.assertEqual(pred[0][0], 75)
        self.assertEqual(pred[1][0], 50)
        self.assertEqual(pred[2][2], 100)

    def test_substitution(self):
        top, left = [1, 2, 3, 4], [5, 6, 7, 8, 9, 10, 11, 12]
        self.assertEqual(substitute_references(top, left, 1, 0), (top, [1] * 8))
        self.assertEqual(substitute_references(top, left, 0, 1), ([5] * 4, left))
        self.assertEqual(substitute_references(top, left, 0, 0), ([512] * 4, [512] * 8))


class Cost(unittest.TestCase):

    def test_largest_cost(self):
        largest = cost_of(64 * 1023 ** 2, 64 * 255, 65535)
        self.assertEqual(largest, 71_155_712)
        self.assertLess(largest, 1 << 27)
        self.assertLess(largest, ABORT_COST)

    def test_result_width(self):
        self.assertEqual(result_entry(0xC3, 31, (1 << 27) - 1), 0xC31F07FFFFFF)
        with self.assertRaises(ValueError):
            result_entry(0, 0, 1 << 27)


class Encodings(unittest.TestCase):

    def test_job_fields(self):
        job = Job(tag=0xAB, size=2, x=0xF04, y=0x44, qp=0x2A, top_available=1, left_available=0,
                  mask=0x8000_0001, lane=5)
        self.assertEqual(job_beat(job), (0 << 110) | (5 << 107) | (0xAB << 99) | (2 << 97) | (0xF04 << 85)
                         | (0x44 << 78) | (0x2A << 72) | (1 << 71) | 0x8000_0001)

    def test_round_trip(self):
        generator = random.Random(7)
        for _ in range(200):
            size = generator.randrange(4)
            job = Job(tag=generator.randrange(256), size=size, x=4 * generator.randrange(960),
                      y=4 * generator.randrange(32), qp=generator.randrange(64),
                      top_available=generator.randrange(2), left_available=generator.randrange(2),
                      mask=generator.getrandbits(32), lane=generator.randrange(8))
            fields = decode_beat(job_beat(job))
            self.assertEqual(fields["kind"], KIND_JOB)
            for name in ("lane", "tag", "size", "x", "y", "qp", "top_available", "left_available", "mask"):
                self.assertEqual(fields[name], getattr(job, name))

            samples = [generator.randrange(1024) for _ in range(8)]
            fields = decode_beat(orig_beat(3, 0x5C, 6, samples))
            self.assertEqual((fields["kind"], fields["lane"], fields["tag"], fields["index"], fields["samples"]),
                             (KIND_ORIG, 3, 0x5C, 6, samples))
            fields = decode_beat(line_beat(479, samples))
            self.assertEqual((fields["kind"], fields["group"], fields["samples"]), (KIND_LINE, 479, samples))
            fields = decode_beat(ctu_beat(1, 31, samples[:4]))
            self.assertEqual((fields["kind"], fields["side"], fields["word"], fields["samples"]),
                             (KIND_CTU, 1, 31, samples[:4]))

    def test_orig_sample_position(self):
        self.assertEqual(orig_beat(0, 0, 0, [0] * 7 + [0x3FF]), 0x3FF << 70 | (1 << 110))

    def test_store_orders(self):
        block = [[10 * x + y for y in range(8)] for x in range(4)]
        self.assertEqual(block_to_column_order(block)[:10], [0, 1, 2, 3, 4, 5, 6, 7, 10, 11])
        self.assertEqual(block_to_raster(block)[:6], [0, 10, 20, 30, 1, 11])
        self.assertEqual(raster_to_block(block_to_raster(block), 4, 8), block)

    def test_weight_layout(self):
        self.assertEqual(WeightMemory.location(1, 2, 5, 5), (1, 82, 5))
        self.assertEqual(WeightMemory.location(0, 3, 1, 6), (0, 13, 5))
        self.assertEqual(WeightMemory.location(0, 15, 3, 15), (1, 63, 7))

    def test_control_replay(self):
        config = LaneConfig(lambda_value=0xBEEF, rate_table=list(range(16, 32)), enable=1, lane=6)
        config.weights.randomize(random.Random(11))
        writes = config.control_writes()
        self.assertEqual(len(writes), 512 + 18)
        self.assertEqual(control_entry(*writes[-1]), 0x200_00000061)
        registers = RegisterFile()
        for address, data in writes:
            registers.write(address, data)
        self.assertEqual(registers.config.weights.words, config.weights.words)
        self.assertEqual((registers.config.lambda_value, registers.config.rate_table, registers.config.enable,
                          registers.config.lane), (0xBEEF, list(range(16, 32)), 1, 6))


class Stores(unittest.TestCase):

    def test_job_sees_only_earlier_writes(self):
        writer = StreamWriter()
        writer.write_ctu(0, 1, [10, 11, 12, 13])
        writer.write_ctu(1, 2, [20, 21, 22, 23])
        job = writer.send_job(Job(tag=1, size=0, x=132, y=8, qp=30, top_available=1, left_available=1, mask=1))
        writer.write_ctu(0, 1, [0, 0, 0, 0])
        self.assertEqual((job.ref_top, job.ref_left), ([10, 11, 12, 13], [20, 21, 22, 23]))

    def test_top_row_uses_line_store(self):
        writer = StreamWriter()
        writer.write_line(1, list(range(100, 108)))
        writer.write_ctu(1, 0, [1, 2, 3, 4])
        job = writer.send_job(Job(tag=2, size=0, x=12, y=0, qp=30, top_available=1, left_available=1, mask=1))
        self.assertEqual(job.ref_top, [104, 105, 106, 107])

    def test_unwritten_reference_is_refused(self):
        writer = StreamWriter()
        with self.assertRaises(ValueError):
            writer.send_job(Job(tag=3, size=3, x=8, y=8, qp=30, top_available=1, left_available=0, mask=1))


class Cases(unittest.TestCase):

    def test_tie(self):
        config, writer = make_cases.build_tie()
        for job, (low, high) in zip(writer.jobs, ((5, 10), (6, 7))):
            best, results = evaluate_job(job, config)
            self.assertEqual([result.candidate for result in results], [low, high])
            self.assertEqual(results[0].cost, results[1].cost)
            self.assertEqual(best.candidate, low)

    def test_tie_depends_on_order(self):
        config, writer = make_cases.build_tie()
        job = writer.jobs[0]
        original = raster_to_block(job.original, 4, 4)
        low = evaluate_candidate(original, job.ref_top, job.ref_left, job.qp, 5, config)
        high = evaluate_candidate(original, job.ref_top, job.ref_left, job.qp, 10, config)
        self.assertEqual(low.prediction, high.prediction)
        self.assertGreater(len({v for column in low.prediction for v in column}), 1)

    def test_mixed_coverage(self):
        config, writer = make_cases.build_mixed()
        jobs = writer.jobs
        self.assertEqual(len({job.tag for job in jobs}), len(jobs))
        self.assertEqual({job.size for job in jobs}, set(SIZES))
        self.assertEqual({(job.top_available, job.left_available) for job in jobs}, {(0, 0), (0, 1), (1, 0), (1, 1)})
        self.assertTrue({0, 63} <= {job.qp for job in jobs})

        open_tags, held = set(), {}
        for beat in writer.beats:
            fields = decode_beat(beat)
            if fields["lane"] != 0 or fields["kind"] not in (KIND_JOB, KIND_ORIG):
                continue
            if fields["kind"] == KIND_JOB:
                job = next(job for job in jobs if job.tag == fields["tag"])
                held[job.tag] = job.width * job.height // 8
                open_tags.add(job.tag)
                self.assertLessEqual(len(open_tags), 4)
            else:
                held[fields["tag"]] -= 1
                if held[fields["tag"]] == 0:
                    open_tags.discard(fields["tag"])
        self.assertFalse(open_tags)

    def test_extremes_stay_below_cost_width(self):
        config, writer = make_cases.build_extremes()
        for job in writer.jobs:
            best, _ = evaluate_job(job, config)
            self.assertLess(best.cost, 71_155_712)

    def test_files_are_current(self):
        self.assertEqual(make_cases.compare(make_cases.CASES_DIRECTORY), [])


if __name__ == "__main__":
    unittest.main()
