import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import srx_model as model

# polynomials typed in again, so that the model's own constants are under test
G1_POLYNOMIAL = (3, 10)
G2_POLYNOMIAL = (2, 3, 6, 8, 9, 10)


def step_lfsr(stages, taps):
    feedback = 0
    for tap in taps:
        feedback ^= stages[tap - 1]
    return [feedback] + stages[:-1]


def stepped_chips(select, count):
    g1 = [1] * 10
    g2 = [1] * 10
    g2_outputs = []
    for _ in range(count + select):
        g2_outputs.append(g2[9])
        g2 = step_lfsr(g2, G2_POLYNOMIAL)
    chips = []
    for k in range(count):
        chips.append(g1[9] ^ g2_outputs[k + select])
        g1 = step_lfsr(g1, G1_POLYNOMIAL)
    return chips


def test_gold_first_chips():
    assert stepped_chips(0, 10) == [0] * 10
    assert model.gold_bits(0)[:10] == stepped_chips(0, 10)
    assert model.gold_bits(1018)[:10] == stepped_chips(1018, 10)

    # a G2 advance of 1018 is the GPS C/A code of PRN 1, first chips 1440 octal
    assert int("".join(map(str, stepped_chips(1018, 10))), 2) == 0o1440


def test_gold_whole_codes():
    for select in (0, 5, 1018):
        assert model.gold_bits(select) == stepped_chips(select, model.CHIPS)
    assert model.gold_bits(1023) == model.gold_bits(0)

    # cross-correlation of one Gold family takes three values only
    first = model.gold_code(17).astype(np.int64)
    second = model.gold_code(333).astype(np.int64)
    values = {int(np.dot(first, np.roll(second, lag))) for lag in range(model.CHIPS)}
    assert values <= {-65, -1, 63}, values


def test_generator_states():
    g1, g2 = model.generator_states(0, 0)
    assert g1 == 0x3FF and g2 == 0x3FF
    g1, g2 = model.generator_states(3, 5)
    assert g1 & 1 == 0 and g1 >> 3 == 0x7F
    assert model._G1_OUT[3] == g1 >> 9 & 1


def test_carrier_table():
    for a in range(16):
        angle = 2 * math.pi * (a + 0.5) / 16
        assert model.COS_TABLE[a] == round(8 * math.cos(angle))
        assert model.SIN_TABLE[a] == round(8 * math.sin(angle))


def tower(select, amplitude, code_phase, code_rate, carr_phase, carr_rate, start, count, bits=None):
    """Complex samples of one tower from sample number start on."""
    n = np.arange(start, start + count, dtype=np.int64)
    psi = code_phase + n * code_rate
    chips = model.gold_code(select)[(psi % model.CODE_MODULUS) >> 32]
    data = 1 if bits is None else bits[psi // model.CODE_MODULUS]
    theta = (carr_phase + n * carr_rate) % model.PHASE_MODULUS
    return amplitude * chips * data * np.exp(2j * np.pi * theta / 2**32)


def frame_samples(signal):
    sample_i = np.zeros(model.FRAME_LENGTH, dtype=np.int64)
    sample_q = np.zeros(model.FRAME_LENGTH, dtype=np.int64)
    sample_i[:model.FRAME_SAMPLES] = np.clip(np.round(signal.real), -128, 127)
    sample_q[:model.FRAME_SAMPLES] = np.clip(np.round(signal.imag), -128, 127)
    return sample_i, sample_q


def test_clean_pass():
    code_rate = 2**31 + 700
    carr_rate = 62977
    code_phase = 10 * model.CODE_MODULUS + (400 << 32)
    signal = tower(7, 40, code_phase, code_rate, 0x07000000, carr_rate, 0, model.FRAME_SAMPLES)
    raw_i, raw_q = frame_samples(signal)
    for taps in range(3, 8):
        slot = model.SlotState(enabled=True, code_select=7, code_phase=code_phase % model.CODE_MODULUS,
                               code_rate=code_rate, carr_phase=0x07000000, carr_rate=carr_rate)
        result = model.despread(slot, 0, raw_i, raw_q, taps)
        assert result.epochs == [1246] and result.segment_length == [1246, 800, 0]

        # the prompt holds the amplitude, the early and late taps half of it
        prompt = sum(result.prompt(s)[0] for s in range(3))
        assert 0.98 < prompt / (40 * model.FRAME_SAMPLES) < 1.08, prompt
        early = sum(result.early(s)[0] for s in range(3))
        late = sum(result.late(s)[0] for s in range(3))
        assert abs(early - late) < 0.01 * prompt and 0.45 < early / prompt < 0.55
        code_error, carr_error, magnitude = model.discriminators(result)
        assert abs(code_error) < 0.01 * magnitude and abs(carr_error) < 0.1 * magnitude

        replica_i, replica_q = model.regenerate(result)
        assert not replica_i[model.FRAME_SAMPLES:].any() and not replica_q[model.FRAME_SAMPLES:].any()
        out_i, out_q = model.cancel(raw_i, raw_q, [(replica_i, replica_q)])
        before = float(np.sum(raw_i ** 2 + raw_q ** 2))
        after = float(np.sum(out_i ** 2 + out_q ** 2))
        assert before / after > 100, before / after

    words = model.replica_words(replica_i, replica_q)
    assert len(words) == model.FRAME_WORDS
    back_i, back_q = model.unpack_samples(words, 8)
    assert np.array_equal(back_i, replica_i) and np.array_equal(back_q, replica_q)


def test_engine_period():
    code_rate = 2**31
    signal = tower(100, 30, 5 * model.CODE_MODULUS, code_rate, 0, 0, 0, model.FRAME_SAMPLES)
    raw_i, raw_q = frame_samples(signal)
    engines = [model.Engine(e) for e in range(model.ENGINES)]
    engines[2].write(model.REG_SLOT_BASE + model.SLOT_CTRL, 1 << 31 | 31 << 16 | 100)
    engines[2].write(model.REG_SLOT_BASE + model.SLOT_CODE_RATE, code_rate)
    trace = []
    records = model.process_period(engines, raw_i, raw_q, 0, 9, 2, trace)
    assert [len(r) for r in records] == [1, 1, 2, 1]
    measurement, status = records[2]
    assert measurement[0] == 2 << 28 | 2 << 26 | 0 << 23 | 1 << 20 | 9
    assert status == [4 << 28 | 2 << 26 | 9, 1]

    # pass 2 subtracts the replica of pass 1's despread
    first, second = trace
    assert not any(first["replicas"][e][0].any() for e in range(4))
    before = float(np.sum(first["corrected"][0] ** 2))
    after = float(np.sum(second["corrected"][0] ** 2))
    assert before / after > 100
    assert not second["corrected"][0][model.FRAME_SAMPLES:].any()


def run_frames(slot, frames, signal_args, bits):
    """Despread, track and demodulate one slot over contiguous frames."""
    engine = model.Engine(0)
    engine.slots[0] = slot
    epochs = []
    symbols = []
    for k in range(frames):
        start = k * model.FRAME_SAMPLES
        raw_i, raw_q = frame_samples(tower(*signal_args, start, model.FRAME_SAMPLES, bits))
        engine.write(model.REG_FRAME_START, start)
        engine.write(model.REG_PERIOD, k)
        output = engine.despread_pass(0, raw_i, raw_q)
        epochs.append(len(output["despread"].epochs))
        symbols += output["symbols"].completed
    return epochs, symbols


def test_drift_across_frame_start():
    rng = np.random.default_rng(5)
    bits = rng.choice([-1, 1], size=40)
    for sign, position, expected in ((1, 1.2, 2), (-1, model.FRAME_SAMPLES - 1.2, 0)):
        code_rate = 2**31 + sign * int(2**31 * 4e-4)
        chips_to_epoch = position * code_rate / 2**32
        code_phase = 10 * model.CODE_MODULUS - int(chips_to_epoch * 2**32)
        slot = model.SlotState(enabled=True, code_select=44, code_phase=code_phase % model.CODE_MODULUS,
                               code_rate=code_rate, carr_phase=0, carr_rate=0)
        slot.restart_symbols()
        epochs, symbols = run_frames(slot, 6, (44, 30, code_phase, code_rate, 0, 0), bits)
        assert expected in epochs and set(epochs) <= {0, 1, 2}, epochs

        # one symbol per code period, in order, each the sign of its data bit
        assert len(symbols) == sum(epochs) - 1, (epochs, len(symbols))
        assert [s[1] for s in symbols] == list(range(len(symbols)))
        # the first epoch opens code period 10, whose symbol the next one completes
        signs = [1 if s[2] > 0 else -1 for s in symbols]
        assert signs == list(bits[10:10 + len(symbols)]), (signs, bits[8:20])
        assert all(abs(s[2]) > 200 and abs(s[3]) < 0.3 * abs(s[2]) for s in symbols)


def test_symbol_block():
    slot = model.SlotState(enabled=True, first_position=30, code_select=44, code_rate=2**31)
    slot.restart_symbols()
    bits = np.ones(40, dtype=np.int64)
    code_phase = 10 * model.CODE_MODULUS + (500 << 32)
    engine = model.Engine(1)
    engine.slots[3] = slot
    blocks = []
    for k in range(4):
        start = k * model.FRAME_SAMPLES
        raw_i, raw_q = frame_samples(tower(44, 20, code_phase, 2**31, 0, 0, start, model.FRAME_SAMPLES, bits))
        engine.write(model.REG_FRAME_START, start)
        output = engine.despread_pass(3, raw_i, raw_q)
        blocks += [r for r in output["records"] if r[0] >> 28 == model.REC_SYMBOL_BLOCK]
    assert len(blocks) == 1 and len(blocks[0]) == 3
    assert blocks[0][0] == 3 << 28 | 1 << 26 | 3 << 23 | 30 << 16 | 0
    assert slot.position == 1 and slot.block_first == 0 and slot.sequence == 3


def quiet_scenario(beats, events, slots=5000):
    adc = np.full(slots, 1 << 16, dtype=np.int64)
    return model.Scenario(adc, beats, events)


def top_packet(slot, index, value):
    header = model.PACKET_TYPE << 24 | model.TARGET_TOP << 20 | index
    return [model.Beat(slot, header), model.Beat(slot, value, last=True)]


def test_timeline_and_races():
    end = model.Event(2051 + 1000, model.EVENT_END)
    timeline = model.Timeline(quiet_scenario(top_packet(1000, model.TOP_STATUS_CLEAR, 3), [end])).run()
    timeline.assert_no_races()
    status = [words for queue, words in timeline.expected if queue == model.STATUS_QUEUE]
    assert status == [[1 << 28, 0, 0, 0b0100]]  # the clear precedes the first record, so it waits

    # a packet that completes a few slots before a period start is refused
    timeline = model.Timeline(quiet_scenario(top_packet(2045, model.TOP_STATUS_CLEAR, 3), [end])).run()
    try:
        timeline.assert_no_races()
    except model.RaceError as error:
        assert "TLAST" in str(error)
    else:
        raise AssertionError("a packet racing a period start was accepted")


def test_core_reset_marker():
    events = [model.Event(2300, model.EVENT_CORE_RESET, 30), model.Event(5000, model.EVENT_END)]
    timeline = model.Timeline(quiet_scenario([], events, 6000)).run()
    timeline.assert_no_races()
    assert [(q, w) for q, w in timeline.expected if w == [model.SPLIT_MARKER]] == [
        (q, [model.SPLIT_MARKER]) for q in range(5)]
    statuses = [w for q, w in timeline.expected if q == model.STATUS_QUEUE and w != [model.SPLIT_MARKER]]
    assert statuses[0][3] == 0b0100 and statuses[-1] == [1 << 28, 0, 0, 0b0100]


def test_scan_mode_reset_timing():
    adc_reset = model.Event(3000, model.EVENT_ADC_RESET, 3)
    assert model.first_sample_slot(adc_reset, 0.15) == 3006
    assert model.first_sample_slot(adc_reset, 0.15, scan_mode=True) == 3004
    end = model.Event(3000, model.EVENT_END)
    for events, first in (([end], 2), ([model.Event(0, model.EVENT_SCAN, 1), end], 0)):
        timeline = model.Timeline(quiet_scenario([], events)).run()
        starts = [time for time, kind, _, _ in timeline.moments if kind == "frame_start"]
        assert starts[0] == first + model.SAMPLE_LATENCY, starts


def test_adc_reset_pulse_and_clear():
    pulse = model.Event(2300, model.EVENT_ADC_PULSE, 3000)
    assert model.first_sample_slot(pulse, 0.15) == 2303
    clear = top_packet(4500, model.TOP_STATUS_CLEAR, 2)
    end = model.Event(7500, model.EVENT_END)

    # the clear completes after the pulse has been reported, so it clears the flag
    timeline = model.Timeline(quiet_scenario(clear, [pulse, end], 8000)).run()
    timeline.assert_no_races()
    status = [words for queue, words in timeline.expected if queue == model.STATUS_QUEUE]
    assert [(words[1], words[3]) for words in status] == [(0, 0b0100), (0, 0x1_000C), (2046, 0b0100)]

    # a reset after that record and before the clear is applied keeps the flag set
    late = model.Event(4700, model.EVENT_ADC_RESET, 3)
    timeline = model.Timeline(quiet_scenario(clear, [pulse, late, end], 8000)).run()
    timeline.assert_no_races()
    status = [words for queue, words in timeline.expected if queue == model.STATUS_QUEUE]
    assert [(words[1], words[3]) for words in status] == [(0, 0b0100), (0, 0x1_000C), (0, 0x1_000C)]


def test_core_reset_pulse():
    pulse = model.Event(2300, model.EVENT_CORE_PULSE, 3000)
    assert model.first_sample_slot(pulse, 0.15) == 2303
    assert model.first_sample_slot(pulse, 0.15, scan_mode=True) == 2301
    end = model.Event(5000, model.EVENT_END)
    for events, first in (([pulse, end], 2303), ([model.Event(0, model.EVENT_SCAN, 1), pulse, end], 2301)):
        timeline = model.Timeline(quiet_scenario([], events, 6000)).run()
        timeline.assert_no_races()
        assert [w for q, w in timeline.expected if q == 0] == [[model.SPLIT_MARKER]]
        starts = [time for time, kind, _, _ in timeline.moments if kind == "frame_start" and time > pulse.slot]
        assert starts[0] == first + model.SAMPLE_LATENCY, starts
        statuses = [w for q, w in timeline.expected if q == model.STATUS_QUEUE and w != [model.SPLIT_MARKER]]
        assert statuses[-1] == [1 << 28, 0, 0, 0b0100]


def test_overlapping_resets():
    both = model.Event(2300, model.EVENT_BOTH_RESET, 30)
    assert model.first_sample_slot(both, 0.15) == 2311
    end = model.Event(5000, model.EVENT_END)
    timeline = model.Timeline(quiet_scenario([], [both, end], 6000)).run()
    timeline.assert_no_races()
    assert [w for q, w in timeline.expected if q == 0] == [[model.SPLIT_MARKER]]
    starts = [time for time, kind, _, _ in timeline.moments if kind == "frame_start" and time > both.slot]
    assert starts[0] == model.first_sample_slot(both, timeline.cycle) + model.SAMPLE_LATENCY, starts
    statuses = [w for q, w in timeline.expected if q == model.STATUS_QUEUE and w != [model.SPLIT_MARKER]]
    assert statuses[-1] == [1 << 28, 0, 0, 0b0100]


def test_inversion_values():
    values = [-128, -127, -1, 0, 127]
    assert [model.invert_q(q) for q in values] == [127, 127, 1, 0, -127]
    assert model.invert_q(np.array(values)).tolist() == [127, 127, 1, 0, -127]


# Q of sample slot n runs through every 8-bit value, and I is -1 - Q, which does too
def ramp_scenario(beats, events, slots=11000):
    q = np.arange(slots, dtype=np.int64) % 256 - 128
    adc = 1 << 16 | (q & 0xFF) << 8 | (-1 - q & 0xFF)
    return model.Scenario(adc, beats, events)


def inversion_frames(beats, events, idle=()):
    frames = {}

    def observe(entry, trace):
        frames[entry["period"]] = trace[0]["corrected"]

    scenario = ramp_scenario(beats, events)
    scenario.adc[list(idle)] &= ~(1 << 16)
    timeline = model.Timeline(scenario, observer=observe).run()
    timeline.assert_no_races()
    for entry in timeline.periods:
        sample_i, sample_q = (values[:model.FRAME_SAMPLES] for values in frames[entry["period"]])
        adc_q = -1 - sample_i
        assert np.array_equal(sample_q, model.invert_q(adc_q) if entry["invert"] else adc_q)
    return [(p["period"], p["frame_start"], p["invert"]) for p in timeline.periods]


def test_inversion_frames():
    end = model.Event(10500, model.EVENT_END)
    one_pass = top_packet(100, model.TOP_PASS_COUNT, 1)

    # applied at period 0 while frame 1 is captured, so it waits for the end of frame 1
    beats = one_pass + top_packet(1000, model.TOP_CAPTURE_CTRL, 3) + top_packet(3000, model.TOP_CAPTURE_CTRL, 0)
    assert inversion_frames(beats, [end]) == [(0, 0, False), (1, 2046, False), (2, 4092, True),
                                              (3, 6138, False), (4, 8184, False)]

    # the frame after a complete frame counts as captured from that frame's end, also while no
    # sample arrives in between
    beats = one_pass + top_packet(1000, model.TOP_CAPTURE_CTRL, 1)
    assert inversion_frames(beats, [end], range(2048, 2148))[:3] == [(0, 0, False), (1, 2046, False),
                                                                   (2, 4092, True)]

    # with the next frame 100 samples away, a value applied after a frame's end counts at once,
    # and one pending at an ADC reset counts from the reset
    beats = (one_pass + top_packet(1000, model.TOP_EPOCH_OFFSET, 100)
             + top_packet(3000, model.TOP_CAPTURE_CTRL, 1) + top_packet(5000, model.TOP_CAPTURE_CTRL, 0))
    reset = model.Event(6800, model.EVENT_ADC_RESET, 3)
    assert inversion_frames(beats, [reset, end]) == [(0, 0, False), (1, 2046, False), (2, 4192, True),
                                                     (4, 100, False)]
    assert inversion_frames(beats[:-2], [reset, end])[-1] == (4, 100, True)

    # a value applied by a period that waited for its frame is placed by cycles, here 20 samples
    # before the next frame
    beats = one_pass + top_packet(1000, model.TOP_EPOCH_OFFSET, 20) + top_packet(3000, model.TOP_CAPTURE_CTRL, 1)
    assert inversion_frames(beats, [end])[1:3] == [(1, 2046, False), (2, 4112, True)]

    # a period that took a frame waiting in a bank places the value by time, and next to a frame
    # start that is a race
    timeline = model.Timeline(ramp_scenario(one_pass, [end]))
    timeline._set_invert(4100.0, True)
    timeline.moment(4110.0, "frame_start", "period 2, sample 4112")
    try:
        timeline.assert_no_races()
    except model.RaceError as error:
        assert "spectrum inversion 1, at once and frame start" in str(error), error
    else:
        raise AssertionError("an inversion applied next to a frame start was accepted")

    # a core reset clears the setting
    beats = one_pass + top_packet(1000, model.TOP_CAPTURE_CTRL, 1)
    timeline = model.Timeline(ramp_scenario(beats, [model.Event(5000, model.EVENT_CORE_RESET, 30), end])).run()
    assert not timeline.invert and timeline.invert_pending is None


def test_inversion_staged():
    end = model.Event(10500, model.EVENT_END)
    first = (top_packet(100, model.TOP_PASS_COUNT, 1) + top_packet(100, model.TOP_EPOCH_OFFSET, 2)
             + top_packet(100, model.TOP_CAPTURE_CTRL, 1))
    # period 1 starts in the two samples before frame 2 and writes 0 and then 1, the value in effect
    staged = top_packet(3000, model.TOP_CAPTURE_CTRL, 0) + top_packet(3000, model.TOP_CAPTURE_CTRL, 1)
    assert inversion_frames(first + staged, [end]) == [(0, 0, False), (1, 2046, False), (2, 4094, True),
                                                       (3, 6140, True), (4, 8186, True)]
    # The other order changes the setting in cycle s+7, and the sample before frame 2 is read in
    # cycles s+12 to s+14, so frame 2 is upright. Ten entries put the change after that read, so
    # frame 2 keeps the old setting, and eight or nine are a race.
    assert inversion_frames(first + staged[2:] + staged[:2], [end])[2] == (2, 4094, False)
    offset = top_packet(100, model.TOP_PASS_COUNT, 1) + top_packet(100, model.TOP_EPOCH_OFFSET, 2)
    for entries, frames in ((7, (True, True)), (10, (False, True))):
        timed = offset + top_packet(3000, model.TOP_CAPTURE_CTRL, 1)
        timed += [beat for index in range(entries - 1) for beat in top_packet(3000, 4 + index, 0)]
        assert [invert for _, _, invert in inversion_frames(timed, [end])[2:4]] == list(frames), entries
    for entries in (8, 9):
        timed = offset + top_packet(3000, model.TOP_CAPTURE_CTRL, 1)
        timed += [beat for index in range(entries - 1) for beat in top_packet(3000, 4 + index, 0)]
        try:
            model.Timeline(ramp_scenario(timed, [end])).run().assert_no_races()
        except model.RaceError as error:
            assert "read of sample 4093 in cycles s+12 to s+14" in str(error), error
        else:
            raise AssertionError(f"{entries} entries next to the read before a frame were accepted")
    # the engines ignore their own index 0x003
    engines = []
    for target in (0, model.TARGET_ALL):
        header = model.PACKET_TYPE << 24 | target << 20 | model.TOP_CAPTURE_CTRL
        engines += [model.Beat(1000, header), model.Beat(1000, 1, last=True)]
    frames = inversion_frames(top_packet(100, model.TOP_PASS_COUNT, 1) + engines, [end])
    assert len(frames) == 5 and not any(invert for _, _, invert in frames)


def test_bist_words():
    write, read, mask = model.BIST_WRITE, model.BIST_READ, model.BIST_MASK
    accesses = [(write, 5, 7, 0xFFFF_0000_1234), (mask, 0, 0, 0xFF00FF), (write, 5, 7, 0xABCDEF),
                (read, 5, 7, None), (mask, 0, 0, (1 << 64) - 1), (write, 13, 33, 0x8000_7FFF),
                (mask, 0, 0, 0xFFFF), (write, 13, 33, 0x1111_0001), (read, 13, 33, None)]
    events = [model.Event(1000, model.EVENT_BIST), model.Event(3000, model.EVENT_END)]
    scenario = quiet_scenario([], events)
    scenario.bist = accesses
    timeline = model.Timeline(scenario).run()
    reads = [line for line in timeline.bist_lines if line[0] == read]
    assert reads == [(read, 5, 7, 0xFFFF_00AB_12EF), (read, 13, 33, 0x8000_0001)]
    assert timeline.engines[1].memory[1][1] == (-32768, 1)

    # a symbol word that no pass or write has stored cannot be read
    scenario.bist = [(read, 12, 40, None)]
    try:
        model.Timeline(scenario).run()
    except ValueError as error:
        assert "unknown bits" in str(error)
    else:
        raise AssertionError("a read of an unwritten word was accepted")


if __name__ == "__main__":
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
