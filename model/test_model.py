"""Hand-worked checks of the reference model."""

import random
import sys
from pathlib import Path

import pytest

from csc_model import (ID_VALUE, MACRO_SIZES, BistLog, BistUndetermined, Config, CscTop, Prbs7, Slice,
                       SliceInputs, bist_outcomes, distance, join_symbol, log_word, macro_failures,
                       march_operations, modulo_argmin, modulo_less, parse_sram_faults, rotate, rotate_symbol)

SLIP_STEP = 200
SYNC_STEP = 10


def test_rotation_saturates_negated_minimum():
    assert rotate(-128, 5, 2) == (127, -5)
    assert rotate(-128, 5, 1) == (-5, -128)
    assert rotate(-128, 5, 3) == (5, 127)
    word = join_symbol(-128, 5, 7, -128)
    assert rotate_symbol(word, 2, 1) == join_symbol(127, -5, 127, 7)


def test_distance():
    assert distance(256, 1) == 0
    assert distance(0, 2) == 512
    assert distance(1000, 0) == 24
    assert distance(300, 3) == 468


def test_branch_metrics_saturate():
    pilot = (0, 254, 508, 254)
    slice_model = Slice()
    slice_model.last_phase = [0, 0]
    branch = slice_model._branch_metrics(0, 1, 0, 300, pilot, Config())
    assert branch[1][1] == 300 + 254
    assert branch[0][1] == 44 + 100 + 254
    assert branch[0][2] == 212 + 200 + 508
    assert branch[3][2] == 1023

    slice_model.last_phase = [0, 0]
    branch = slice_model._branch_metrics(0, 1, 0, 300, pilot, Config(pen1=1023, pen2=1023))
    assert branch[0][0] == 300
    assert all(branch[p][s] == 1023 for p in range(4) for s in range(4) if p != s)


def test_marked_step_forces_nearest_quadrant():
    slice_model = Slice()
    slice_model.last_phase = [0, 0]
    branch = slice_model._branch_metrics(0, 1, 1, 1024 - 250, None, Config())
    assert branch[2][1] == 0
    assert branch[2][2] == 1023
    assert sum(value == 0 for row in branch for value in row) == 4

    # on a pilot step the kept step carries the destination state's pilot cost
    slice_model.last_phase = [0, 0]
    branch = slice_model._branch_metrics(0, 1, 1, 1024 - 250, (0, 254, 508, 254), Config())
    assert [branch[p][(p + 3) % 4] for p in range(4)] == [254, 0, 254, 508]
    assert sum(value == 1023 for row in branch for value in row) == 12


def test_modulo_compare_across_wrap():
    assert modulo_less(4095, 5)
    assert not modulo_less(5, 4095)
    assert not modulo_less(7, 7)
    assert modulo_argmin([10, 4090, 2000, 12]) == 1
    assert modulo_argmin([3, 3, 3, 3]) == 0


def test_prbs_start():
    generator = Prbs7(0x7F)
    assert [generator.shift() for _ in range(8)] == [0, 0, 0, 0, 0, 0, 1, 0]
    assert generator.state == 0b0000010
    generator = Prbs7(0x55)
    assert [generator.shift() for _ in range(7)] == [1, 1, 1, 1, 1, 1, 0]


# single slice with one +1 slip on X

def pilot_pairs(seed, count):
    generator = Prbs7(seed)
    pairs = []
    for _ in range(count):
        bit_i = generator.shift()
        bit_q = generator.shift()
        pairs.append((96 - 192 * bit_i, 96 - 192 * bit_q))
    return pairs


def single_slip_outputs(cycles=SLIP_STEP + 258 + 80):
    rng = random.Random(7)
    config = Config()
    pilots_x = pilot_pairs(config.seed_x, 127)
    pilots_y = pilot_pairs(config.seed_y, 127)
    slice_model = Slice()
    outputs = []
    sent = []
    for step in range(cycles):
        quadrant = 1 if step >= SLIP_STEP else 0
        words = []
        for lane in range(8):
            if step >= SYNC_STEP and (step - SYNC_STEP) % 8 == 0 and lane == 0:
                pilot = (step - SYNC_STEP) // 8
                x = pilots_x[pilot % 127]
                y = pilots_y[pilot % 127]
            else:
                x = (rng.choice((-96, -32, 32, 96)), rng.choice((-96, -32, 32, 96)))
                y = (rng.choice((-96, -32, 32, 96)), rng.choice((-96, -32, 32, 96)))
            xi, xq = rotate(x[0], x[1], (-quadrant) % 4)
            words.append(join_symbol(xi, xq, y[0], y[1]))
            sent.append(join_symbol(x[0], x[1], y[0], y[1]))
        phase = (40 + 256 * quadrant) | (700 << 10)
        inputs = SliceInputs(rst_n=1, valid=1, sync=int(step == SYNC_STEP), corr=0,
                             syms=tuple(words), phase=phase, config=config)
        outputs.append(slice_model.step(inputs))
    return outputs, sent


def check_single_slip(result, expected_cycle):
    outputs, sent = result
    slips = [(cycle, out.slip, out.fb_slip, out.fb_quad) for cycle, out in enumerate(outputs) if out.slip]
    assert slips == [(expected_cycle, 1, 1, 1)]
    assert outputs[SYNC_STEP + 257].valid == 0
    assert outputs[SYNC_STEP + 258].valid == 1
    for cycle in range(SYNC_STEP + 258, len(outputs)):
        step = cycle - 258
        assert outputs[cycle].syms == tuple(sent[8 * step:8 * step + 8])


@pytest.fixture(scope="module")
def slip_outputs():
    return single_slip_outputs()


def test_single_slip_reported_once(slip_outputs):
    check_single_slip(slip_outputs, SLIP_STEP + 258)


def test_wrong_expectation_fails(slip_outputs):
    with pytest.raises(AssertionError):
        check_single_slip(slip_outputs, SLIP_STEP + 257)


# memory BIST

def test_revision():
    assert ID_VALUE == 0x4353_4304
    assert CscTop().read(0x000) == 0x4353_4304


def single_reports(count, first_address=0):
    return [[(count_index % 8, 1 << 8, first_address + count_index, 0)] for count_index in range(count)]


def run_log(cycles):
    log = BistLog()
    for reports in cycles:
        log.cycle(reports)
    return log


def row_pair(address):
    return [(4, 1 << 9, address, 3), (5, 1 << 9, address, 3)]


def test_log_overflow_pair_past_fifteen():
    log = run_log(single_reports(15) + [row_pair(0x96)])
    assert len(log.entries) == 16
    assert log.entries[15] == log_word(4, 1 << 9, 0x96, 3)
    assert log.overflow and log.overflow_at_fill
    assert log.status() == 0x0011_100B


def test_log_overflow_pair_past_fourteen():
    log = run_log(single_reports(14) + [row_pair(0x96)])
    assert len(log.entries) == 16
    assert not log.overflow and not log.overflow_at_fill
    assert log.status() == 0x0010_1003


def test_log_overflow_single_reports():
    full = run_log(single_reports(16))
    assert not full.overflow
    over = run_log(single_reports(17))
    assert over.overflow and not over.overflow_at_fill
    assert over.fail_count == 17


def test_log_overflow_cleared_by_start():
    log = run_log(single_reports(20))
    assert log.status() & 0x8
    log.clear()
    assert log.status(done=False, running=True) == 0x0000_0004


def test_fail_count_saturates():
    log = run_log([[(slice_index, 0x3FF, address % 256, 0) for slice_index in range(8)]
                   for address in range(900)])
    assert log.fail_count == 0xFFFF
    assert len(log.entries) == 16


def test_wrong_overflow_expectation_fails():
    with pytest.raises(AssertionError):
        assert not run_log(single_reports(15) + [row_pair(0x96)]).overflow


def test_march_length():
    operations = list(march_operations())
    assert len(operations) == 5120
    assert operations[256] == (0, 1, 0, False, 0)
    assert operations[1280] == (0, 3, 255, False, 0)
    assert operations[-1] == (1, 5, 255, False, 0)


def test_fault_syntax():
    faults = parse_sram_faults("3:5:17:1,a:2:5:67:33,t:3:8:200:13:1,c:0:3:10:2:1:30:2:1")
    assert [fault.kind for fault in faults] == ["", "a", "t", "c"]
    assert faults[3].fields == (10, 2, 1, 30, 2, 1)
    with pytest.raises(ValueError):
        parse_sram_faults("t:3:8:200:13")
    with pytest.raises(ValueError):
        parse_sram_faults("a:2:10:1:2")


def entry(slice_index, macro, address, bit):
    return log_word(slice_index, 1 << macro, address, bit)


# Logs derived by hand from March C-, each failing read failing in one macro. The elements are M0 any(w0),
# M1 up(r0,w1), M2 up(r1,w0), M3 down(r0,w1), M4 down(r1,w0) and M5 any(r0), on bg0 (solid) and then bg1
# (checkerboard, bit i of address a is (i + a) mod 2). The 128-word lanes skip addresses of 128 and up.

def test_decoder_faults():
    # Slice 2 lane 5: address 0x43 reaches word 0x21. Both are odd, so both backgrounds fail alike in all
    # bits. The w1 of M1 at 0x21 lands in the shared word, so the r0 of M1 at 0x43 fails and M2 fails there
    # again. Descending, 0x43 comes first, so M3 and M4 fail at 0x21.
    # Slice 5 survivor Y: 0xB4 reaches no word and reads 0. On bg0 the r1 of M2 and M4 fail (bit 0), on bg1
    # all five reads: r0 at the odd bits (bit 1) and r1 at the even bits (bit 0).
    bg0 = [entry(2, 5, 0x43, 0), entry(2, 5, 0x43, 0), entry(5, 9, 0xB4, 0), entry(2, 5, 0x21, 0),
           entry(5, 9, 0xB4, 0), entry(2, 5, 0x21, 0)]
    bg1 = [entry(2, 5, 0x43, 0), entry(5, 9, 0xB4, 1), entry(2, 5, 0x43, 0), entry(5, 9, 0xB4, 0),
           entry(5, 9, 0xB4, 1), entry(2, 5, 0x21, 0), entry(5, 9, 0xB4, 0), entry(2, 5, 0x21, 0),
           entry(5, 9, 0xB4, 1)]
    [result] = bist_outcomes("a:2:5:67:33,n:5:9:180:0")
    assert list(result.entries) == bg0 + bg1
    assert result.status == 0x000F_0F03

    # A falling write at bit 4 of 0x40 sets bit 4 of 0xE0 in slice 0 survivor X. M4 does it after writing
    # 0xE0, so the r0 of M5 at 0xE0 fails on both backgrounds, last of all on bg1: the 17th read is dropped.
    [result] = bist_outcomes("a:2:5:67:33,n:5:9:180:0,c:0:8:64:4:0:224:4:1")
    assert list(result.entries) == bg0 + [entry(0, 8, 0xE0, 4)] + bg1
    assert result.status == 0x0011_100B and not result.overflow_at_fill


def test_transition_faults():
    # Slice 3 survivor X: bit 13 of 0xC8 cannot rise. On bg0 the r1 of M2 and M4 fail; on bg1 the bit's
    # background is 1 and the r0 of M1, M3 and M5 fail.
    # Slice 4 lane 2: bit 41 of 0x5A cannot fall. On bg0 the r0 of M3 and M5 fail, and the r0 of M1 too
    # when the traffic left the bit at 1 (the second outcome). On bg1 the r1 of M2 and M4 fail.
    survivor = entry(3, 8, 0xC8, 13)
    lane = entry(4, 2, 0x5A, 41)
    first = [survivor, lane, survivor, lane] + [survivor, lane, survivor, lane, survivor]
    outcomes = bist_outcomes("t:3:8:200:13:1,t:4:2:90:41:0")
    assert [list(result.entries) for result in outcomes] == [first, [lane] + first]
    [clean] = bist_outcomes("t:3:8:200:13:1,t:4:2:90:41:0", clean=True)
    assert list(clean.entries) == first


COUPLING_FAULTS = ("c:0:3:10:2:1:30:2:1,c:0:3:30:2:0:20:2:0,c:1:8:64:20:0:224:20:0,"
                   "c:6:7:17:3:1:49:3:0,c:6:7:49:3:1:33:3:0,c:7:9:240:6:0:144:7:0")


def test_coupling_faults():
    # Slice 0 lane 3: the w1 of M1 at 0x0A sets 0x1E before its r0 (M1), and the w0 of M4 at 0x1E clears
    # 0x14 (M4). Slice 6 lane 7: the w1 of M1 at 0x31 clears 0x21 (M2), the w1 of M3 at 0x11 clears 0x31 (M4).
    # Slice 1 survivor X: the w0 of M2 at 0x40 clears 0xE0 before M2 reads it. Slice 7 survivor Y: a falling
    # write at 0xF0 clears bit 7 of 0x90, seen by M4 on bg0 and by M3 on bg1.
    one = [entry(0, 3, 0x1E, 2), entry(6, 7, 0x21, 3), entry(1, 8, 0xE0, 20), entry(7, 9, 0x90, 7),
           entry(6, 7, 0x31, 3), entry(0, 3, 0x14, 2)]
    [result] = bist_outcomes(COUPLING_FAULTS)
    assert list(result.entries) == one + one

    # Slices 4 and 5 (row 2) fail together in M5 at 0xE0 on each background, the second time as
    # entries 15 and 16.
    pair = [entry(4, 8, 0xE0, 4), entry(5, 8, 0xE0, 4)]
    [result] = bist_outcomes(COUPLING_FAULTS + ",c:4:8:64:4:0:224:4:1,c:5:8:64:4:0:224:4:1")
    assert list(result.entries) == one + pair + one + pair
    assert result.status == 0x0010_1003
    assert result.reports[-1][1] == ((4, 1 << 8, 0xE0, 4), (5, 1 << 8, 0xE0, 4))


def test_pair_after_fifteen():
    # 7 reads of the none word in slice 1 and 8 of the pair before its last cycle, bg1 M5 at 0x96.
    [result] = bist_outcomes("n:1:8:100:0,t:4:9:150:3:1,t:5:9:150:3:1")
    assert sum(len(reports) for _, reports in result.reports) == 17
    assert result.reports[-1][1] == ((4, 1 << 9, 0x96, 3), (5, 1 << 9, 0x96, 3))
    assert result.entries[-1] == entry(4, 9, 0x96, 3)
    assert result.status == 0x0011_100B and result.overflow_at_fill


def test_sixteen_single_reads():
    [result] = bist_outcomes("n:2:4:40:1,n:3:9:200:1")
    assert [len(reports) for _, reports in result.reports] == [1] * 16
    assert result.entries[-1] == entry(3, 9, 0xC8, 0)
    assert result.status == 0x0010_1003


def test_stuck_lanes():
    [result] = bist_outcomes("3:5:17:1,1:2:40:1,0:7:28:1,0:7:45:1")
    assert result.status == 0x0980_100B and result.overflow_at_fill
    assert result.entries[:3] == (entry(0, 7, 0, 28), entry(1, 2, 0, 40), entry(3, 5, 0, 17))


def test_contents_before_the_run():
    # A bit that cannot fall keeps a 1 left by the traffic, which a read can see.
    words, bits = MACRO_SIZES[2]
    with pytest.raises(BistUndetermined):
        macro_failures(words, bits, 2, parse_sram_faults("t:4:2:90:41:0"), start={})


def test_results_file_is_current():
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests"))
    import gen_cases
    assert gen_cases.BIST_RESULTS.read_text() == gen_cases.bist_results_text()
