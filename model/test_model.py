"""Hand-worked checks of the reference model."""

import random

import pytest

from csc_model import (Config, Prbs7, Slice, SliceInputs, distance, join_symbol, modulo_argmin,
                       modulo_less, rotate, rotate_symbol)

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
