import model.corrector as corrector
from model.cases_top import CASES, LAST_RUN
from model.convergence import run
from model.estimator import block_update
from model.params import RING_WORDS


def block_words(memory, pointer, oldest, newest):
    return [memory[(pointer - 1 - age) % RING_WORDS] for age in range(oldest, newest - 1, -1)]


# capture rings armed together and a block of gap-free words since the arm

def test_partly_refilled_rings_give_a_block_of_gap_free_words_only():
    CASES["top_iteration"](3)
    model = LAST_RUN["model"]
    full, last = model.estimator.iterations[-2:]
    feedback_ring = model.estimator.ring
    reference_ring = model.channels[last["setting"].channel].ring
    assert full["valid_words"] == RING_WORDS
    assert last["valid_words"] == 400
    assert 400 < feedback_ring.count < RING_WORDS
    assert reference_ring.write_pointer == feedback_ring.write_pointer == last["pointer"]

    # the same update over every word since the arm, or over the whole ring with the words
    # of the earlier capture, differs from the one over the gap-free words
    setting = last["setting"]
    results = {}
    for words in (last["valid_words"], feedback_ring.count, RING_WORDS):
        reference = block_words(reference_ring.memory, last["pointer"], words - 1, setting.word_offset)
        feedback = block_words(feedback_ring.memory, last["pointer"], words - 1 - setting.word_offset, 0)
        results[words], _ = block_update(reference, feedback, setting, last["active"], 3)
    assert results[last["valid_words"]] == last["result"]
    assert results[feedback_ring.count] != last["result"]
    assert results[RING_WORDS] != last["result"]


# corrector sum beyond 18 bits at full scale

def test_corner_case_needs_the_third_guard_bit(monkeypatch):
    sums = []
    original = corrector.corrector_sum

    def recorded(history, n, coefficients, taps):
        value = original(history, n, coefficients, taps)
        sums.append((value, list(coefficients[:2 * taps]), history[n]))
        return value

    monkeypatch.setattr(corrector, "corrector_sum", recorded)
    CASES["top_corners"](3)
    assert any(value > 2**17 - 1 and coefficients == [2047] * 6 and x == 32767
               for value, coefficients, x in sums)
    assert any(value < -2**17 for value, _, _ in sums)


# update sign and alignment of the error to the basis

def test_inverted_feedback_converges_with_the_sign_from_h_0():
    steps = (5, 2)
    direct, _, _ = run(3, 0.9, 70, 0.3, True, steps, 3, sinc=False)
    inverted, _, _ = run(3, -0.9, 70, 0.3, True, steps, 3, sinc=False)
    unreversed, _, _ = run(3, -0.9, 70, 0.3, True, steps, 3, sign_rule=False, sinc=False)
    assert direct[-1] < -60 and inverted[-1] < -60
    assert unreversed[-1] > direct[0]


def test_error_aligned_one_sample_off_diverges():
    steps = (5, 2)
    centred, _, _ = run(3, 0.9, 70, 0.3, True, steps, 6, sinc=False)
    early, _, _ = run(3, 0.9, 70, 0.3, True, steps, 6, sinc=False, shift_error=-1)
    assert centred[-1] < -60
    assert early[-1] > centred[0]
