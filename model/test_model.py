import pathlib
import random
from dataclasses import replace

import pytest

import valley_tm_model as vtm
from valley_tm_model import Descriptor, Model, Stim

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

LOAD = 0x10
FIRST = 100
LENGTH = 48


def mid(slot_offset, length=LENGTH):
    # middle of slot FIRST + slot_offset when SLOT_NOW is written at LOAD
    return LOAD + slot_offset * length + length // 2


def load(slot=FIRST, cycle=LOAD):
    return Stim("C", cycle, vtm.config_write_word(vtm.REG_SLOT_NOW, slot))


def deep(cycle=LOAD + 4, lookahead=12):
    # eight 48-cycle slots do not cover a read held behind an all-bank refresh
    return Stim("C", cycle, vtm.config_write_word(vtm.REG_LOOKAHEAD, lookahead))


def bundle(cycle, slot, tag=0, meta=0x123, seed=0xCAFE0000, pc=0, bank=0, row=1):
    desc = Descriptor(slot % vtm.SLOT_MOD, pc, bank, row, 0, meta)
    return Stim("D", cycle, desc.word(), tag, seed)


def run(stims, margins=None):
    return Model(margins).run(stims)


def codes(result):
    return [(o.code, o.reason) for o in result.outcomes if o.code != "R"]


# word formats

def test_descriptor_fields_sit_where_the_bus_table_puts_them():
    desc = Descriptor(slot=0x3FF, pc=1, bank=0xA, row=0x2001, col=2, meta=0x20003)
    word = desc.word()
    assert word >> 62 == 0
    assert (word >> 52) & 0x3FF == 0x3FF
    assert (word >> 51) & 1 == 1
    assert (word >> 47) & 0xF == 0xA
    assert (word >> 33) & 0x3FFF == 0x2001
    assert (word >> 31) & 3 == 2
    assert (word >> 13) & 0x3FFFF == 0x20003
    assert word & 0x1FFF == 0
    assert Descriptor.from_word(word) == desc


def test_configuration_words():
    assert vtm.config_write_word(vtm.REG_SLOT_LENGTH, 40, 0x155) == 0x4155400000000028
    assert vtm.config_read_word(vtm.REG_DROP_COUNT) == 0x9500000000000000
    assert vtm.ecc_inject_value(bit_a=5, bit_b=40) == 0x6845


def test_beat_data_follows_the_stimulus_formula():
    assert vtm.beat_words(0, 0)[:2] == [0, 0x01000193]
    assert vtm.beat_words(0, 1)[0] == (8 * 0x01000193) & 0xFFFFFFFF
    assert vtm.beat_words(0xFFFFFFFF, 0)[1] == 0x01000192
    assert vtm.beat_value(7, 0) & 0xFFFFFFFF == 7


# SEC-DED

def test_secded_hand_worked_codewords():
    # payload bit 0 at position 3 sets checks 1 and 2 and the overall parity
    assert vtm.secded_encode(1) == 0b1111
    # payload bit 1 at position 5 sets checks 1 and 4
    assert vtm.secded_encode(2) == (1 << 5) | (1 << 4) | (1 << 1) | 1
    # payload bit 4 is the first one past check position 8
    assert vtm.secded_encode(1 << 4) == (1 << 9) | (1 << 8) | (1 << 1) | 1
    assert vtm.secded_encode(0) == 0


def test_secded_corrects_every_single_and_detects_every_double_flip():
    payload = random.Random(3).getrandbits(57)
    code = vtm.secded_encode(payload)
    assert vtm.secded_decode(code) == ("ok", payload)
    for a in range(64):
        assert vtm.secded_decode(code ^ (1 << a)) == ("corrected", payload)
        for b in range(a + 1, 64):
            assert vtm.secded_decode(code ^ (1 << a) ^ (1 << b))[0] == "double"


# acceptance rules in order

def test_descriptor_before_the_slot_number_is_loaded_is_dropped_no_slot():
    result = run([bundle(0x08, FIRST + 20), load()])
    assert codes(result) == [("X", vtm.RSN_NO_SLOT)]
    drop = result.of("X")[0]
    assert (drop.slot, drop.meta) == (FIRST + 20, 0x123)


def test_slot_past_on_both_sides_of_the_wheel_and_the_farthest_legal_slot():
    stims = [load(), deep(),
             bundle(mid(2), FIRST + 1),
             bundle(mid(3), FIRST + 3 + 512),
             bundle(mid(4), FIRST + 4 + 511)]
    result = run(stims)
    assert codes(result) == [("X", vtm.RSN_SLOT_PAST), ("X", vtm.RSN_SLOT_PAST), ("B", 0)]
    assert not result.dependent()


def test_fifth_bundle_for_a_slot_is_dropped_slot_full_counting_late_insertions():
    target = FIRST + 36
    stims = [load(), Stim("C", LOAD + 8, vtm.config_write_word(vtm.REG_LOOKAHEAD, 15))]
    stims += [bundle(mid(5), target, row=1), bundle(mid(6), target, row=2)]
    # inserted into the window after the slot has been fetched
    stims += [bundle(mid(22), target, row=3), bundle(mid(22) + 20, target, row=4)]
    stims += [bundle(mid(23), target, row=5, meta=0x777), bundle(mid(34), target, row=6)]
    result = run(stims)
    assert codes(result) == [("B", 0)] * 4 + [("X", vtm.RSN_SLOT_FULL)] * 2
    assert result.of("X")[0].meta == 0x777
    assert not result.dependent()


def test_slot_past_is_checked_before_slot_full():
    target = FIRST + 20
    stims = [load()] + [bundle(mid(2) + 20 * k, target, row=k) for k in range(4)]
    stims.append(bundle(mid(22), target, row=9))
    result = run(stims)
    assert codes(result) == [("B", 0)] * 4 + [("X", vtm.RSN_SLOT_PAST)]


def test_full_slot_that_is_due_is_reported_full_not_late():
    target = FIRST + 20
    stims = [load()] + [bundle(mid(2) + 20 * k, target, row=k) for k in range(4)]
    stims.append(bundle(mid(20), target, row=9))
    result = run(stims)
    assert codes(result) == [("B", 0)] * 4 + [("X", vtm.RSN_SLOT_FULL)]


def test_bundle_stamped_with_the_current_slot_is_accepted_and_released_late():
    # 24 cycles of the slot remain, and write, precharge, activate and read take at least 80
    result = run([load(), bundle(mid(21), FIRST + 21)])
    assert codes(result) == [("E", vtm.RSN_LATE)]
    assert not result.dependent()
    assert result.of("E")[0].line() == "E 079 00123 9"


def test_reserved_kind_is_dropped_bad_kind():
    result = run([load(), Stim("C", 0x40, (vtm.KIND_RESERVED << 62) | 0x155)])
    assert codes(result) == [("X", vtm.RSN_BAD_KIND)]
    assert result.of("X")[0].line() == "X 000 00000 5"


# tag realignment

def tagged(cycle, slot, tag, row):
    return vtm.DescItem(cycle, Descriptor(slot, 0, 0, row, 0, row).word(), tag)


def beats(tag, seed):
    return [vtm.Beat(tag, seed, k) for k in range(vtm.BEATS)]


def test_data_ahead_drops_the_descriptor_with_tag():
    descs = [vtm.DescItem(LOAD, vtm.config_write_word(vtm.REG_SLOT_NOW, FIRST)),
             tagged(mid(2), FIRST + 20, 3, 1),
             tagged(mid(3), FIRST + 21, 4, 2)]
    result = Model().run_streams(descs, beats(4, 0x44))
    assert [(o.code, o.reason, o.meta) for o in result.outcomes[1:]] == [("X", vtm.RSN_TAG, 1), ("B", 0, 2)]
    assert result.of("B")[0].seed == 0x44


def test_data_behind_is_discarded_silently():
    descs = [vtm.DescItem(LOAD, vtm.config_write_word(vtm.REG_SLOT_NOW, FIRST)),
             tagged(mid(2), FIRST + 20, 5, 1)]
    result = Model().run_streams(descs, beats(4, 0x44) + beats(5, 0x55))
    assert [(o.code, o.seed) for o in result.outcomes[1:]] == [("B", 0x55)]


def test_tag_distance_eight_counts_as_behind_and_seven_as_ahead():
    start = [vtm.DescItem(LOAD, vtm.config_write_word(vtm.REG_SLOT_NOW, FIRST))]
    behind = Model().run_streams(start + [tagged(mid(2), FIRST + 20, 2, 1)], beats(10, 0xA) + beats(2, 0x2))
    assert [(o.code, o.seed) for o in behind.outcomes[1:]] == [("B", 0x2)]
    ahead = Model().run_streams(start + [tagged(mid(2), FIRST + 20, 2, 1), tagged(mid(3), FIRST + 21, 9, 2)],
                                beats(9, 0x9))
    assert [(o.code, o.reason) for o in ahead.outcomes[1:]] == [("X", vtm.RSN_TAG), ("B", 0)]


def test_configuration_packets_run_during_realignment():
    descs = [vtm.DescItem(LOAD, vtm.config_write_word(vtm.REG_SLOT_NOW, FIRST)),
             tagged(mid(2), FIRST + 20, 3, 1),
             vtm.DescItem(mid(2) + 20, vtm.config_read_word(vtm.REG_LOOKAHEAD)),
             tagged(mid(3), FIRST + 21, 4, 2)]
    result = Model().run_streams(descs, beats(4, 0x44))
    assert [o.code for o in result.outcomes] == ["R", "X", "R", "B"]
    assert result.outcomes[2].value == 8


# slot length

def test_timeline_applies_a_new_length_from_the_apply_slot():
    timeline = vtm.Timeline(FIRST, 48)
    timeline.change(FIRST + 10, 64)
    assert timeline.start_of(FIRST + 10) == 480
    assert timeline.start_of(FIRST + 15) == 480 + 5 * 64
    assert timeline.slot_at(479) == FIRST + 9
    assert timeline.slot_at(480 + 64 * 5 + 10) == FIRST + 15


def test_slot_length_change_takes_effect_at_its_apply_slot():
    apply = FIRST + 10
    change = Stim("C", mid(1), vtm.config_write_word(vtm.REG_SLOT_LENGTH, 64, apply))
    # sent in slot FIRST + 15 under the new length; under the old one it would be FIRST + 17
    cycle = LOAD + 480 + 5 * 64 + 32
    result = run([load(), change, bundle(cycle, FIRST + 15), Stim("C", cycle + 20, vtm.config_read_word(1))])
    assert [o.code for o in result.outcomes] == ["R", "R", "E", "R"]
    assert result.outcomes[1].value == 64 and result.outcomes[1].error == 0
    assert result.outcomes[3].value == 64
    assert not result.dependent()


def test_descriptors_behind_a_slot_length_change_wait_for_its_apply_slot():
    apply = FIRST + 10
    change = Stim("C", mid(1), vtm.config_write_word(vtm.REG_SLOT_LENGTH, 64, apply))
    # sent at slot FIRST + 2 but held until FIRST + 10, so slot FIRST + 5 is past by then
    result = run([load(), change, bundle(mid(2), FIRST + 5)])
    assert codes(result) == [("X", vtm.RSN_SLOT_PAST)]


def test_slot_length_below_minimum_is_refused_and_nothing_changes():
    refuse = Stim("C", mid(1), vtm.config_write_word(vtm.REG_SLOT_LENGTH, 35, FIRST + 3))
    result = run([load(), refuse, Stim("C", mid(4), vtm.config_read_word(vtm.REG_SLOT_LENGTH))])
    assert [o.line() for o in result.of("R")] == ["R 00 00000064 0 1", "R 01 00000030 1 1", "R 01 00000030 0 0"]


def test_slot_length_of_the_current_slot_is_marked_timing_dependent():
    change = Stim("C", mid(1), vtm.config_write_word(vtm.REG_SLOT_LENGTH, 64, FIRST + 1))
    assert run([load(), change]).dependent()


# registers

def test_reset_values_read_back_in_packet_order():
    stims = [Stim("C", 0x10 + 4 * a, vtm.config_read_word(a)) for a in range(0x01, 0x12)]
    result = run(stims)
    assert [(o.address, o.value, o.error, o.write) for o in result.outcomes] == [
        (a, vtm.REGISTERS[a].reset, 0, 0) for a in range(0x01, 0x12)]
    assert result.outcomes[3].value == 3510


def test_unknown_address_and_refused_values():
    stims = [
        Stim("C", 0x10, vtm.config_read_word(0x16)),
        Stim("C", 0x14, vtm.config_write_word(0x3F, 7)),
        Stim("C", 0x18, vtm.config_write_word(vtm.REG_LOOKAHEAD, 0)),
        Stim("C", 0x1C, vtm.config_write_word(vtm.REG_LOOKAHEAD, 16)),
        Stim("C", 0x20, vtm.config_write_word(vtm.REG_WRITE_LATENCY, 2)),
        Stim("C", 0x24, vtm.config_write_word(vtm.REG_T_RCD, 15)),
        Stim("C", 0x28, vtm.config_read_word(vtm.REG_T_RCD)),
        Stim("C", 0x400, vtm.config_write_word(vtm.REG_LANE_STATUS, 0)),
        Stim("C", 0x404, vtm.config_write_word(vtm.REG_DROP_COUNT, 9)),
    ]
    assert [o.line() for o in run(stims).outcomes] == [
        "R 16 00000000 1 0",
        "R 3f 00000000 1 1",
        "R 02 00000008 1 1",
        "R 02 00000008 1 1",
        "R 0f 00000008 1 1",
        "R 07 0000000f 0 1",
        "R 07 0000000f 0 0",
        "R 14 00000003 1 1",
        "R 15 00000000 0 1",
    ]


def test_slot_now_reads_back_the_current_slot():
    result = run([load(), Stim("C", mid(7), vtm.config_read_word(vtm.REG_SLOT_NOW))])
    assert result.outcomes[1].value == FIRST + 7
    assert not result.dependent()


def test_slot_now_read_at_a_boundary_is_timing_dependent():
    result = run([load(), Stim("C", LOAD + 7 * LENGTH, vtm.config_read_word(vtm.REG_SLOT_NOW))])
    assert result.outcomes[1].dependent


def test_drop_count_counts_reports_and_clears():
    stims = [bundle(0x08, 5), load(), Stim("C", 0x40, 3 << 62),
             Stim("C", 0x200, vtm.config_read_word(vtm.REG_DROP_COUNT)),
             Stim("C", 0x204, vtm.config_write_word(vtm.REG_DROP_COUNT, 0)),
             Stim("C", 0x208, vtm.config_read_word(vtm.REG_DROP_COUNT))]
    assert [o.value for o in run(stims).of("R")] == [FIRST, 2, 0, 0]


# error injection

def inject(cycle, **bits):
    return Stim("C", cycle, vtm.config_write_word(vtm.REG_ECC_INJECT, vtm.ecc_inject_value(**bits)))


def counters(cycle):
    return [Stim("C", cycle, vtm.config_read_word(vtm.REG_ECC_COUNT)),
            Stim("C", cycle + 4, vtm.config_read_word(vtm.REG_DROP_COUNT))]


def test_single_flip_is_corrected_and_counted():
    stims = [load(), inject(mid(2) - 20, bit_a=17), bundle(mid(2), FIRST + 20, seed=0x5)] + counters(mid(24))
    result = run(stims)
    assert [o.line() for o in result.outcomes[2:]] == [
        "B 078 00123 00000005", "R 13 00000001 0 0", "R 15 00000000 0 0"]


def test_double_flip_drops_with_meta_zero_and_counts():
    stims = [load(), inject(mid(2) - 20, bit_a=3, bit_b=40), bundle(mid(2), FIRST + 20)] + counters(mid(24))
    result = run(stims)
    assert [o.line() for o in result.outcomes[2:]] == [
        "X 078 00000 3", "R 13 00010000 0 0", "R 15 00000001 0 0"]


def test_equal_bits_flip_nothing():
    stims = [load(), inject(mid(2) - 20, bit_a=9, bit_b=9), bundle(mid(2), FIRST + 20)] + counters(mid(24))
    assert [o.value for o in run(stims).of("R")[2:]] == [0, 0]
    assert codes(run(stims)) == [("B", 0)]


def test_injection_waits_for_a_descriptor_that_is_encoded():
    stims = [load(), inject(mid(2) - 20, bit_a=0),
             bundle(mid(2), FIRST + 1, row=1),
             Stim("C", mid(2) + 30, vtm.config_read_word(vtm.REG_ECC_INJECT)),
             bundle(mid(3), FIRST + 20, row=2),
             Stim("C", mid(3) + 30, vtm.config_read_word(vtm.REG_ECC_INJECT))] + counters(mid(24))
    result = run(stims)
    assert codes(result) == [("X", vtm.RSN_SLOT_PAST), ("B", 0)]
    assert [o.value for o in result.of("R")] == [FIRST, 0x40, 0x40, 0, 1, 1]


def test_counter_read_before_the_window_entry_is_timing_dependent():
    stims = [load(), inject(mid(2) - 20, bit_a=1), bundle(mid(2), FIRST + 20)] + counters(mid(13))
    assert run(stims).dependent()


# margins

def test_short_lead_is_timing_dependent_and_generous_lead_is_not():
    assert run([load(), deep(), bundle(mid(20), FIRST + 26)]).dependent()
    assert not run([load(), deep(), bundle(mid(20), FIRST + 34)]).dependent()


def test_short_lookahead_window_is_timing_dependent():
    assert run([load(), deep(lookahead=4), bundle(mid(20), FIRST + 40)]).dependent()
    assert run([load(), bundle(mid(20), FIRST + 40)]).dependent()
    assert not run([load(), deep(lookahead=10), bundle(mid(20), FIRST + 40)]).dependent()


# generated cases stay in step with the model

def expect_records(text):
    return [line for line in text.splitlines() if line and not line.startswith("#")]


def compare(stim_text, expect_text):
    return Model().run(vtm.parse_stim(stim_text)).lines() == expect_records(expect_text)


@pytest.mark.parametrize("stim", sorted(CASES.glob("*.stim")), ids=lambda p: p.stem)
def test_case_files_match_the_model(stim):
    expect = stim.with_suffix(".expect")
    for path in (stim, expect):
        assert path.read_text().splitlines()[0].startswith("# generated by model/gen_cases.py")
    assert compare(stim.read_text(), expect.read_text())


def test_comparison_fails_on_an_edited_expect_file():
    stim = CASES / "slot_outcomes.stim"
    expect = stim.with_suffix(".expect").read_text().replace("X 000 00000 5", "X 000 00000 6")
    assert not compare(stim.read_text(), expect)


def test_case_list_is_present():
    names = {p.stem for p in CASES.glob("*.stim")}
    assert {"basic_traffic", "slot_outcomes", "config_access", "ecc_inject"} <= names


# rate model

import rate  # noqa: E402


def test_read_return_pipeline_matches_the_budget_table():
    assert rate.read_return() == (7, 8)
    assert rate.read_return(release=1) == (8, 9)
    # launch half a cycle after a core edge: first synchroniser flop 1.5 cycles after the pointer moves
    assert rate.pipeline_latency(0.5) == 6.5


def test_single_bundle_follows_the_hand_worked_command_times():
    # start-up refresh ends at 13 + 315; write ACT 328, WRA 348, precharge 371, read ACT 384, RDA 404
    result = rate.run(rate.DramTiming(), rate.Policy(), 1000, 10**9)
    bundle = result.bundles[0]
    assert (bundle.write_last, bundle.read_last) == (348, 404)
    assert [op for _, _, op, _ in result.picker.log].count("ACT") == 2


@pytest.mark.parametrize("per_bank", [False, True])
def test_picker_keeps_every_dram_rule(per_bank):
    timing = rate.DramTiming()
    result = rate.run(timing, rate.Policy(per_bank=per_bank), 8000, 12.5, lead=900, lookahead=15)
    assert len(result.picker.log) > 8000
    assert any(op.startswith("REF") for _, _, op, _ in result.picker.log)
    assert rate.check_commands(result.picker.log, timing) == []


def test_command_check_catches_broken_rules():
    timing = rate.DramTiming()
    log = rate.run(timing, rate.Policy(), 3000, 12.5, lead=900, lookahead=15).picker.log
    first_write = next(i for i, entry in enumerate(log) if entry[2] == "W")
    cycle, pc, op, bank = log[first_write]
    early = log[:first_write] + [(cycle - 1, pc, op, bank)] + log[first_write + 1:]
    assert any("tRCD" in e or "two commands" in e for e in rate.check_commands(early, timing))
    other = [(c, 1 - p, "W", b) for c, p, o, b in log if o == "W"][:1]
    assert any("write-data bus" in e or "not open" in e for e in rate.check_commands(log + other, timing))
    acts = [entry for entry in log if entry[2] == "ACT"]
    crowded = log + [(acts[0][0] + 1, acts[0][1], "ACT", (acts[0][3] + 7) % 16)]
    assert any("tRRD" in e for e in rate.check_commands(crowded, timing))


# minimum-batch picker

BATCH = rate.Policy(batch=True)


def batch_run(policy, interval, cycles, lead=576, timing=rate.DramTiming(), banks="shuffled", seed=1):
    result = rate.run(timing, policy, cycles, interval, lead=lead, lookahead=policy.window_depth // 4, seed=seed,
                      banks=banks, spacing=4)
    late = rate.late_count(rate.slot_margins(result, timing, cycles - 2 * lead)) + result.stalls
    return result, late


@pytest.mark.parametrize("per_bank", [False, True])
def test_batch_picker_keeps_every_dram_rule(per_bank):
    timing = rate.DramTiming()
    result, _ = batch_run(rate.Policy(batch=True, per_bank=per_bank), 12.0, 3 * timing.refi)
    assert any(op.startswith("REF") for _, _, op, _ in result.picker.log)
    assert rate.check_commands(result.picker.log, timing) == []


def test_lone_write_at_light_load_is_not_held_for_a_batch():
    # one bundle every 60 cycles never fills a batch of eight, so only the slot distance turns the channel
    result, late = batch_run(BATCH, 60, 3 * rate.DramTiming().refi)
    assert len(result.bundles) > 150
    assert late == 0


def test_all_bank_refresh_starts_only_with_every_fetched_read_issued():
    timing = rate.DramTiming()
    result, _ = batch_run(BATCH, 16, 4 * timing.refi)
    chosen = [point for point in result.picker.refresh_points if not point[2]]
    assert len(chosen) >= 4
    assert all(unissued == 0 for _, _, _, unissued in chosen)


@pytest.mark.xfail(strict=True, reason="all-bank refresh at lead 576: 10 of 639 bundles late at one every 16 cycles")
def test_minimum_lead_bundle_around_an_all_bank_refresh_is_on_time():
    result, late = batch_run(BATCH, 16, 4 * rate.DramTiming().refi)
    assert sum(1 for _, _, op, _ in result.picker.log if op == "REFab") >= 4
    assert late == 0


def test_worst_bank_pattern_needs_six_banks_without_refresh():
    # five banks in a fixed cycle is the fewest the bank rule allows; a write bank is busy 56 cycles
    timing = replace(rate.DramTiming(), refi=10**9)
    cycles = 3 * rate.DramTiming().refi
    _, six = batch_run(BATCH, 12.0, cycles, timing=timing, banks="worst6")
    _, five = batch_run(BATCH, 12.0, cycles, timing=timing, banks="worst")
    assert six == 0
    assert five > 0
