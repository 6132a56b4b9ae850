# =============================================================================
# test_model.py    Self-test of the reference model and cases
# =============================================================================
"""Self-test of model/fec_model.py and the generated codeword cases."""

import os
import shutil
import sys
import tempfile
import unittest

MODEL_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model")
sys.path.insert(0, MODEL_FOLDER)

import fec_model as fec  # noqa: E402
import make_cases  # noqa: E402


def random_word(rng):
    return [rng.symbol() for _ in range(fec.N)]

# =============================================================================
# Field and code
# =============================================================================


class FieldTest(unittest.TestCase):

    def test_alpha_is_primitive(self):
        self.assertEqual(sorted(fec.EXP[:fec.FIELD_ORDER]), list(range(1, fec.FIELD_SIZE)))
        self.assertEqual(fec.gf_alpha(10), fec.gf_alpha(3) ^ 1)

    def test_multiply_and_divide(self):
        rng = make_cases.Random64(1)
        for _ in range(2000):
            a, b = rng.nonzero_symbol(), rng.nonzero_symbol()
            self.assertEqual(fec.gf_div(fec.gf_mul(a, b), b), a)
            self.assertEqual(fec.gf_mul(a, fec.gf_inv(a)), 1)
        with self.assertRaises(ZeroDivisionError):
            fec.gf_div(5, 0)

    def test_trace_matches_quadratic_roots(self):
        solvable = [c for c in range(fec.FIELD_SIZE) if fec.QUADRATIC_ROOT[c] is not None]
        self.assertEqual(len(solvable), fec.FIELD_SIZE // 2)
        for c in range(fec.FIELD_SIZE):
            self.assertIn(fec.gf_trace(c), (0, 1))
            self.assertEqual(fec.gf_trace(c) == 0, fec.QUADRATIC_ROOT[c] is not None)
            root = fec.QUADRATIC_ROOT[c]
            if root is not None:
                self.assertEqual(fec.gf_mul(root, root) ^ root, c)


class CodeTest(unittest.TestCase):

    def test_generator_roots(self):
        for root in fec.ROOTS:
            value = 0
            for coefficient in fec.GENERATOR:
                value = fec.gf_mul(value, root) ^ coefficient
            self.assertEqual(value, 0)

    def test_unit_data_gives_generator(self):
        word = fec.encode([0] * (fec.K - 1) + [1])
        self.assertEqual(tuple(word[fec.K - 1:]), fec.GENERATOR)

    def test_codewords_have_zero_syndromes(self):
        rng = make_cases.Random64(2)
        words = [fec.encode([0] * fec.K), fec.encode([fec.SYMBOL_MASK] * fec.K)]
        words += [make_cases.random_codeword(rng) for _ in range(1000)]
        for word in words:
            self.assertEqual(fec.syndromes(word), (0, 0, 0, 0))
            self.assertEqual(fec.check_codeword(word)[:2], (0, 0))

    def test_bad_input_is_rejected(self):
        with self.assertRaises(ValueError):
            fec.encode([0] * 155)
        with self.assertRaises(ValueError):
            fec.encode([0] * 155 + [1024])
        self.assertFalse(fec.is_codeword([1] + [0] * 159))

# =============================================================================
# Decoder
# =============================================================================


class DecoderTest(unittest.TestCase):

    def test_every_single_error_position(self):
        rng = make_cases.Random64(3)
        for position in range(fec.N):
            for value in [1, fec.SYMBOL_MASK] + [rng.nonzero_symbol() for _ in range(6)]:
                sent = make_cases.random_codeword(rng)
                received = fec.apply_errors(sent, [(position, value)])
                checked = fec.check_codeword(received)
                self.assertEqual((checked.corrected, checked.uncorrectable), (1, 0))
                self.assertEqual(checked.decode.errors, ((position, value),))
                self.assertEqual(checked.data, sent)
                self.assertEqual(fec.symbol_errors(checked), 1)

    def test_random_double_errors(self):
        rng = make_cases.Random64(4)
        for _ in range(2000):
            sent = make_cases.random_codeword(rng)
            errors = make_cases.random_errors(rng, 2)
            checked = fec.check_codeword(fec.apply_errors(sent, errors))
            self.assertEqual((checked.corrected, checked.uncorrectable), (1, 0))
            self.assertEqual(checked.decode.errors, tuple(sorted(errors)))
            self.assertEqual(checked.data, sent)
            self.assertEqual(fec.symbol_errors(checked), 2)

    def test_triples_miscorrect_into_codewords(self):
        rng = make_cases.Random64(5)
        tally = {"corrected": 0, "uncorrectable": 0}
        for _ in range(3000):
            sent = make_cases.random_codeword(rng)
            checked = fec.check_codeword(fec.apply_errors(sent, make_cases.random_errors(rng, 3)))
            self.assertNotEqual(checked.decode.outcome, fec.OUTCOME_NONE)
            if checked.corrected:
                tally["corrected"] += 1
                self.assertTrue(fec.is_codeword(checked.data))
                self.assertNotEqual(checked.data, sent)
            else:
                tally["uncorrectable"] += 1
                self.assertEqual(checked.uncorrectable, 1)
        self.assertGreater(tally["corrected"], 0)
        self.assertGreater(tally["uncorrectable"], 2500)

    def test_every_corrected_word_is_a_codeword(self):
        rng = make_cases.Random64(6)
        for _ in range(3000):
            received = random_word(rng)
            checked = fec.check_codeword(received)
            if checked.corrected:
                self.assertTrue(fec.is_codeword(checked.data))

    def test_rejection_branches(self):
        rng = make_cases.Random64(7)
        reasons = (fec.REASON_SINGLE_ZERO, fec.REASON_DEGENERATE, fec.REASON_REPEATED_ROOT,
                   fec.REASON_ZERO_ROOT, fec.REASON_NO_ROOTS)
        for reason in reasons:
            syndrome = make_cases.targeted_syndrome(rng, reason)
            errors = make_cases.pattern_for_syndrome(rng, syndrome)
            received = fec.apply_errors([0] * fec.N, errors)
            self.assertEqual(fec.syndromes(received), syndrome)
            checked = fec.check_codeword(received)
            self.assertEqual((checked.corrected, checked.uncorrectable), (0, 1))
            self.assertEqual(checked.decode.reason, reason)
            self.assertEqual(checked.data, received)

    def test_locators_outside_the_code(self):
        rng = make_cases.Random64(8)
        outside = fec.decode((1, fec.gf_alpha(fec.N), fec.gf_alpha(2 * fec.N), fec.gf_alpha(3 * fec.N)))
        self.assertEqual(outside.reason, fec.REASON_SINGLE_RANGE)
        inside = fec.decode((1, fec.gf_alpha(fec.N - 1), fec.gf_alpha(2 * fec.N - 2), fec.gf_alpha(3 * fec.N - 3)))
        self.assertEqual(inside.errors, ((0, 1),))
        for landing in ((1, 1), (0, 2)):
            errors = make_cases.landing_errors(rng, 3, *landing)
            self.assertEqual(fec.decode(fec.syndromes(fec.apply_errors([0] * fec.N, errors))).reason,
                             fec.REASON_PAIR_RANGE)
        errors = make_cases.landing_errors(rng, 4, 0, 1)
        self.assertEqual(fec.decode(fec.syndromes(fec.apply_errors([0] * fec.N, errors))).reason,
                         fec.REASON_SINGLE_RANGE)
        errors = make_cases.landing_errors(rng, 5, 0, 0)
        self.assertTrue(fec.is_codeword(fec.apply_errors([0] * fec.N, errors)))

    def test_checked_outcome_table(self):
        rng = make_cases.Random64(9)
        sent = make_cases.random_codeword(rng)
        received = fec.apply_errors(sent, make_cases.random_errors(rng, 2))
        self.assertEqual(fec.check_codeword(received).data, sent)
        bypass = fec.check_codeword(received, bypass=True)
        self.assertEqual((bypass.corrected, bypass.uncorrectable, bypass.data), (1, 0, received))
        cut = fec.check_codeword(sent, cut=True)
        self.assertEqual((cut.corrected, cut.uncorrectable, cut.data), (0, 1, sent))
        heavy = fec.apply_errors(sent, make_cases.landing_errors(rng, 3, 1, 1))
        self.assertEqual(fec.check_codeword(heavy, bypass=True)[:3], (0, 1, heavy))

# =============================================================================
# Striping, partial syndromes and lane stream
# =============================================================================


class LayoutTest(unittest.TestCase):

    def test_beats_and_lane_words(self):
        rng = make_cases.Random64(10)
        for _ in range(50):
            word = random_word(rng)
            beats = fec.codeword_beats(word)
            self.assertEqual(beats[0] | (beats[1] << fec.BEAT_BITS), fec.codeword_to_int(word))
            self.assertEqual(fec.beats_to_codeword(beats), word)
            for half in range(fec.BEATS):
                words = [fec.lane_word(word, lane, half) for lane in range(fec.LANES)]
                self.assertEqual(fec.beat_from_lane_words(words), beats[half])
                self.assertEqual(fec.lane_words_from_beat(beats[half]), words)

    def test_lane_symbol_placement(self):
        word = [0] * fec.N
        word[80 + 4 * 7 + 2] = 0x2A5
        self.assertEqual(fec.lane_word(word, 2, 1), 0x2A5 << 70)
        self.assertEqual(fec.codeword_beats(word)[1], 0x2A5 << (40 * 7 + 20))

    def test_partial_syndromes_sum_to_syndromes(self):
        rng = make_cases.Random64(11)
        for _ in range(300):
            word = random_word(rng)
            partials = fec.codeword_partial_syndromes(word)
            self.assertEqual(fec.combine_partial_syndromes(partials), fec.syndromes(word))
            for partial in partials:
                packed = fec.pack_partial_syndromes(partial)
                self.assertLess(packed, 1 << 40)
                self.assertEqual(fec.unpack_partial_syndromes(packed), partial)

    def test_partial_syndrome_definition(self):
        rng = make_cases.Random64(12)
        word = random_word(rng)
        for lane in range(fec.LANES):
            partial = fec.lane_partial_syndromes(*fec.lane_words(word, lane))
            for j in range(fec.PARITY):
                total = 0
                for n in range(fec.LANE_SYMBOLS):
                    total ^= fec.gf_mul(word[4 * n + lane], fec.gf_alpha(4 * j * (39 - n)))
                self.assertEqual(partial[j], total)

    def test_marker_and_lane_stream(self):
        self.assertLessEqual(fec.MARKER.bit_length(), fec.WORD_BITS)
        self.assertGreater(fec.MARKER.bit_length(), fec.WORD_BITS - 4)
        rng = make_cases.Random64(13)
        codewords = [random_word(rng) for _ in range(fec.CODEWORDS_PER_PERIOD + 3)]
        words = fec.lane_stream(codewords, 1)
        markers = [index for index, word in enumerate(words) if word.is_marker]
        self.assertEqual(markers, [0, fec.LANE_PERIOD_WORDS])
        self.assertEqual(len(words), 2 + 2 * len(codewords))
        self.assertEqual([index for index, word in enumerate(words) if word.marker],
                         [1, fec.LANE_PERIOD_WORDS + 1])
        self.assertEqual(words[1].value, fec.lane_word(codewords[0], 1, 0))
        self.assertTrue(words[1].first and not words[2].first)
        late = fec.lane_stream(codewords[:3], 0, phase=fec.CODEWORDS_PER_PERIOD - 1)
        self.assertEqual([word.is_marker for word in late], [False, False, True] + [False] * 4)

    def test_serdes_offset_round_trip(self):
        rng = make_cases.Random64(14)
        words = fec.lane_stream([random_word(rng) for _ in range(4)], 3)
        for offset in (0, 1, 37, 199):
            rx_values = fec.serdes_words(words, offset, lead=(1 << 200) - 1)
            self.assertEqual(len(rx_values), len(words) + (offset > 0))
            self.assertEqual(fec.deserialize(rx_values, offset), [word.value for word in words])
            self.assertEqual(rx_values[0] & ((1 << offset) - 1), (1 << offset) - 1)
        self.assertEqual(fec.serdes_words(words, 5)[0] >> 5, fec.MARKER & ((1 << 195) - 1))
        with self.assertRaises(ValueError):
            fec.serdes_words(words, 200)

# =============================================================================
# Ring messages, registers and constants
# =============================================================================


class RingTest(unittest.TestCase):

    def test_message_round_trip(self):
        rng = make_cases.Random64(15)
        for _ in range(1000):
            fields = {name: rng.below(1 << (msb - lsb + 1)) for name, msb, lsb in fec.RING_FIELDS}
            message = fec.RingMessage(**fields)
            value = fec.pack_message(message)
            self.assertLess(value, 1 << 64)
            self.assertEqual(fec.unpack_message(value), message)
            self.assertEqual(fec.pack_message(**fields), value)

    def test_message_layout(self):
        value = fec.pack_message(response=1, write=1, status=fec.STATUS_REFUSED, port=0xA5,
                                 node=fec.NODE_TOP, address=0x0A, tag=0x3C, data=0xDEADBEEF)
        self.assertEqual(value, 0xEA5_4_0A_3C_DEADBEEF)
        request = fec.unpack_message(0x0A5_2_03_11_00000000)
        response = fec.response_to(request, fec.STATUS_RESET, 0)
        self.assertEqual(fec.pack_message(response), 0x9A5_2_03_11_00000000)

    def test_bad_fields_are_rejected(self):
        with self.assertRaises(ValueError):
            fec.pack_message(status=4)
        with self.assertRaises(ValueError):
            fec.pack_message(data=1 << 32)
        with self.assertRaises(ValueError):
            fec.pack_message(opcode=1)
        with self.assertRaises(ValueError):
            fec.unpack_message(1 << 64)

    def test_register_maps(self):
        for node in range(5):
            registers = fec.node_registers(node)
            addresses = [register.address for register in registers]
            self.assertEqual(addresses, list(range(len(registers))))
            for register in registers:
                self.assertIn(register.access, ("RO", "RW"))
                self.assertIn(register.domain, ("ring", "lane", "core"))
                if register.reset is not None:
                    self.assertLess(register.reset, 1 << 32)
        self.assertEqual(fec.find_register(2, "CONTROL").reset, 0x3)
        self.assertEqual(fec.find_register(fec.NODE_TOP, 0x0A).name, "SEQ_ERRORS")
        self.assertIsNone(fec.find_register(0, 0x07))
        self.assertTrue(fec.request_refused(0, 0x07, False))
        self.assertTrue(fec.request_refused(fec.NODE_TOP, 0x04, True))
        self.assertFalse(fec.request_refused(fec.NODE_TOP, 0x02, True))
        self.assertEqual(fec.node_id_value(0x5A, 3), 0x5A3)
        with self.assertRaises(ValueError):
            fec.node_registers(5)

    def test_latency_constants(self):
        latency = fec.LATENCY
        self.assertEqual(latency["chk_last_beat"] - latency["spec_beat"], latency["chk_after_spec"])
        self.assertEqual(latency["chk_first_beat"] - (latency["spec_beat"] - 1), latency["chk_after_spec"])
        self.assertLessEqual(latency["spec_beat"], latency["spec_beat_limit"])
        self.assertLessEqual(latency["chk_last_beat"], latency["chk_limit"])

# =============================================================================
# Generated cases
# =============================================================================


def read_case_file(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]], lines[1:]


class CaseTest(unittest.TestCase):

    def test_cases_match_fresh_generation(self):
        self.assertEqual(make_cases.check(make_cases.CASE_FOLDER), [])

    def test_check_fails_on_a_corrupted_copy(self):
        with tempfile.TemporaryDirectory() as scratch:
            copy = os.path.join(scratch, "cases")
            shutil.copytree(make_cases.CASE_FOLDER, copy)
            path = os.path.join(copy, "double.exp.hex")
            with open(path) as handle:
                text = handle.read()
            position = text.index("\n") + 7
            digit = "1" if text[position] != "1" else "2"
            with open(path, "w") as handle:
                handle.write(text[:position] + digit + text[position + 1:])
            os.remove(os.path.join(copy, "mixed.rx.hex"))
            self.assertEqual(make_cases.check(copy), ["double.exp.hex differs from a fresh generation",
                                                      "mixed.rx.hex is missing"])

    def test_case_files_agree_with_the_model(self):
        for name, _, _ in make_cases.CASES:
            folder = make_cases.CASE_FOLDER
            rx_header, rx_values, rx_lines = read_case_file(os.path.join(folder, name + ".rx.hex"))
            exp_header, exp_values, exp_lines = read_case_file(os.path.join(folder, name + ".exp.hex"))
            self.assertTrue(rx_header.startswith("// ") and "make_cases.py" in rx_header)
            self.assertTrue(exp_header.startswith("// ") and "make_cases.py" in exp_header)
            self.assertEqual((len(rx_values), len(exp_values)), (256, 256))
            self.assertEqual({len(line) for line in rx_lines}, {400})
            self.assertEqual({len(line) for line in exp_lines}, {401})
            for rx_value, exp_value in zip(rx_values, exp_values):
                received = fec.int_to_symbols(rx_value, fec.N)
                checked = fec.check_codeword(received)
                flags = exp_value >> fec.CODEWORD_BITS
                self.assertIn(flags, (0, 1, 2))
                self.assertEqual(flags, (checked.uncorrectable << 1) | checked.corrected)
                data = fec.int_to_symbols(exp_value & ((1 << fec.CODEWORD_BITS) - 1), fec.N)
                self.assertEqual(data, checked.data)
                if flags == 1:
                    self.assertTrue(fec.is_codeword(data))

    def test_cases_cover_every_decoder_branch(self):
        seen = set()
        for name, _, _ in make_cases.CASES:
            for _, _, received in make_cases.received_words(name):
                result = fec.decode(fec.syndromes(received))
                seen.add(result.reason or result.outcome)
        expected = {fec.OUTCOME_NONE, fec.OUTCOME_ONE, fec.OUTCOME_TWO,
                    fec.REASON_SINGLE_ZERO, fec.REASON_SINGLE_RANGE, fec.REASON_DEGENERATE,
                    fec.REASON_REPEATED_ROOT, fec.REASON_NO_ROOTS, fec.REASON_ZERO_ROOT,
                    fec.REASON_PAIR_RANGE}
        self.assertEqual(seen, expected)


if __name__ == "__main__":
    unittest.main()
