"""Unit checks of the DIFRX reference model."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import difrx_model as model  # noqa: E402


@pytest.mark.parametrize("order", [2, 3])
def test_farrow_mu_zero_gives_x0(order):
    for window in [(0, 0, 0, 0), (-5, 1234, -32768, 32767), (32767, -32768, 100, -100)]:
        assert model.farrow(window, 0, order) == window[1]


@pytest.mark.parametrize("order", [2, 3])
def test_farrow_ramp_is_exact(order):
    for start, step in [(-1000, 8), (2000, -36), (-32768, 16384)]:
        window = tuple(start + step * i for i in range(4))
        for mu in (0x0000, 0x4000, 0x8000, 0xC000):
            assert model.farrow(window, mu, order) == window[1] + step * mu // 0x10000


def test_farrow_saturates():
    assert model.farrow((-32768, 32767, 32767, -32768), 0x8000, 3) == 32767
    assert model.farrow((32767, -32768, -32768, 32767), 0x8000, 3) == -32768


def test_farrow_word_splits_i_and_q():
    words = [model.pack_sample(10 * i, -7 * i) for i in range(4)]
    assert model.unpack_sample(model.farrow_word(words, 0x8000)) == (15, -10)


def test_position_difference():
    assert model.d(5, 3) == 2
    assert model.d(0, 0xFFFF) == 1
    assert model.d(0xFFFF, 0) == -1
    assert model.d(0x7FFF, 0) == 32767
    assert model.d(0x8000, 0) == -32768


def test_loop_arithmetic():
    assert model.loop_update(0, 0, 8, 16) == (0, model.NOMINAL_RATIO)
    assert model.loop_update(0, 4, 8, 16) == (4 << 14, model.NOMINAL_RATIO + (4 << 14) + (4 << 22))
    assert model.loop_update(0, 32767, 0, 31)[1] == model.RATIO_MAX
    assert model.loop_update(0, -32768, 0, 31)[1] == model.RATIO_MIN
    assert model.loop_integrate(0x7FFFFFFF, 1000, 0) == 0x7FFFFFFF
    assert model.loop_integrate(-0x80000000, -1000, 0) == -0x80000000
    assert model.loop_error(0x0010, 0x20, 0xFFE0) == 0x10


def acquisition_case(fill):
    samples = [(100 * i - 3000, 5 - 40 * i) for i in range(64)]
    setup = [
        (model.STREAM_ID, 0x1234),
        (model.STREAM_CTRL, 1),
        (model.TARGET_FILL, fill),
        (model.PORT_CTRL, 1),
    ]
    beats = model.schedule([model.config_packet(setup)], earliest=10)
    beats += model.schedule([model.data_packet(0x1234, 0x5000, samples)], earliest=40)
    case = {
        "pclk_period_ps": 9708,
        "pclk_offset_ps": 2000,
        "sclk_period_ps": [16276, 16276],
        "sclk_offset_ps": [5006, 9010],
        "n_pclk": 700,
        "beats": beats,
        "stops": [[], []],
        "resets": [(0, 30000)],
        "farrow_order": 3,
    }
    return case, samples


def test_acquisition_plays_after_the_fill():
    fill = 64
    case, samples = acquisition_case(fill)
    result = model.simulate(case)

    assert None not in result["transferred"]
    outcomes = [p["outcome"] for p in result["packets"]]
    assert outcomes == ["config", "acquire", "commit"]
    assert [m["kind"] for m in result["applied"][0]] == ["stop", "load"]

    # the port starts F samples behind the first written sample, one sample per two edges
    load_edge = result["applied"][0][1]["edge"]
    lines = result["out"][0]
    first_valid = next(m for m, line in enumerate(lines, 1) if line[0])
    assert first_valid - load_edge in (2 * fill + 8, 2 * fill + 9)

    # at the nominal ratio mu stays 0, so the port shows samples 1 .. 61 unchanged
    shown = [line for line in lines if line[0]]
    assert all(stream == 0 for _, stream, _ in shown)
    assert [model.unpack_sample(data) for _, _, data in shown] == samples[1:62]
    assert all(data == 0 for valid, _, data in lines if not valid)
    assert not any(line[0] for line in result["out"][1])


def stopped_case(after_edge, gap_ps):
    case, samples = acquisition_case(64)
    case["n_pclk"] = 1000
    case["stops"] = [[(after_edge, gap_ps)], []]
    return case, samples


def test_stall_reset_keeps_the_last_stage_and_the_stream():
    clean, _ = stopped_case(0, 0)
    lines = model.simulate(clean)["out"][0]
    first_valid = next(m for m, line in enumerate(lines, 1) if line[0])

    # a stop of 100 ns resumes, one of 1 us ends in a stall reset
    after_edge = next(m for m in range(first_valid + 20, first_valid + 24) if lines[m][0])
    short = model.simulate(stopped_case(after_edge, 100000)[0])["out"][0]
    stalled = model.simulate(stopped_case(after_edge, 1000000)[0])["out"][0]

    # the first edge after the stop shows the sample of the last Farrow stage either way
    assert short[after_edge] == lines[after_edge]
    assert stalled[after_edge] == lines[after_edge] and stalled[after_edge][0] == 1

    # then nothing valid and data 0, with stream toggling at every edge
    after = stalled[after_edge + 1:after_edge + 20]
    assert all(valid == 0 and data == 0 for valid, _, data in after)
    streams = [stream for _, stream, _ in stalled[first_valid:]]
    assert all(a != b for a, b in zip(streams, streams[1:]))


class Recorder:
    """Stands in for the simulator where a packet-domain step only records what it did."""

    def __init__(self):
        self.packets = []
        self.messages = []

    def record_packet(self, edge, beat, outcome, **fields):
        self.packets.append(dict(outcome=outcome, **fields))

    def record_message(self, edge, stream, kind, c, ratio):
        self.messages.append((stream, kind, ratio))


def packet_domain():
    domain = model.PacketDomain(Recorder())
    domain.edge = 0
    return domain, domain.r


def test_load_message_carries_the_integrator():
    domain, c = packet_domain()
    c.integ[0], c.ratio[0], c.load_pending[0] = 0x00100000, 0x50000000, 1
    c.integ[1], c.ratio[1], c.ratio_pending[1] = 0x00100000, 0x50000000, 1
    c.integ[2], c.load_pending[2] = 0x70000000, 1
    c.integ[3], c.load_pending[3] = -0x30000000, 1
    n = c.copy()
    domain.senders(c, n, [False] * 4, [False, False])
    assert n.msg_ratio == [0x40100000, 0x50000000, model.RATIO_MAX, model.RATIO_MIN]
    assert [kind for _, kind, _ in domain.sim.messages] == [model.LOAD, model.RATIO, model.LOAD, model.LOAD]


def bank_write(cursor, write_count, reff, acquiring=0, stalled=0, before=None):
    domain, c = packet_domain()
    c.cursor, c.write_count[0], c.acquiring, c.stalled[0] = cursor, write_count, acquiring, stalled
    if before is not None:
        # the beat registered at the edge before, at cursor - 2, written or skipped
        c.bank_write = (0, 0, 0, 0, before, before, cursor & 0xFFFF, 0)
    n = c.copy()
    domain.register_bank_write(c, n, 0, 0, 0, [reff, 0, 0, 0])
    enable, advance = n.bank_write[4:6]
    return enable, advance


def test_beats_at_the_write_count_keep_to_the_space_limit():
    # n + 2 may reach Reff + 2,048, across the position wrap too
    assert bank_write(0x1000, 0x1000, 0x0802) == (1, 1)
    assert bank_write(0xFFF0, 0xFFF0, 0xF7F2) == (1, 1)
    assert bank_write(0x1000, 0x1000, 0x0801) == (0, 0)
    assert bank_write(0xFFF0, 0xFFF0, 0xF7F1) == (0, 0)
    assert bank_write(0x1000, 0x1000, 0x0801, acquiring=1) == (1, 1)
    assert bank_write(0x1000, 0x1000, 0x0801, stalled=1) == (1, 1)


def test_beats_past_the_write_count_are_skipped():
    # Within the space limit, acquiring or stalled alike, and W stays where it is
    for offset in (2, 8, 0x7FE):
        assert bank_write(0x1000 + offset, 0x1000, 0x1000) == (0, 0)
        assert bank_write(0x1000 + offset, 0x1000, 0x1000, acquiring=1) == (0, 0)
        assert bank_write(0x1000 + offset, 0x1000, 0x1000, stalled=1) == (0, 0)
    assert bank_write(0x0002, 0xFFFE, 0xFFF0) == (0, 0)


def test_beats_behind_a_written_beat_are_in_order():
    # W moves for the beat before at this edge, so the next beat counts as at W
    assert bank_write(0x1002, 0x1000, 0x1000, before=1) == (1, 1)
    assert bank_write(0x1002, 0x1000, 0x1000, before=0) == (0, 0)
    assert bank_write(0x1802, 0x1000, 0x1000, before=1) == (0, 0)
    assert bank_write(0x1802, 0x1000, 0x1000, before=1, stalled=1) == (1, 1)


def test_late_beats_within_2048_of_the_write_count():
    assert bank_write(0x2000, 0x2010, 0x1FF0) == (1, 0)
    assert bank_write(0x2000, 0x2010, 0x1FF1) == (0, 0)
    assert bank_write(0x2000, 0x2800, 0x1000) == (1, 0)
    assert bank_write(0x2000, 0x2802, 0x1000) == (0, 0)
    assert bank_write(0x2000, 0x2010, 0x2000, stalled=1) == (1, 0)
    assert bank_write(0x2000, 0x2802, 0, stalled=1) == (0, 0)


def decide(time, write_count, reff, stalled=0):
    domain, c = packet_domain()
    c.header_stream, c.header_fault, c.packet_class = 3, None, "data"
    c.header_payload, c.st_data, c.acquired[3] = 32, time, 1
    c.write_count[3], c.stalled[1], c.rebase[3], c.acc = write_count, stalled, 0x1234, 0x00400000
    n = c.copy()
    domain.decide(c, n, [0, 0, 0, reff])
    return domain.sim.packets[-1]["outcome"], n.rebase[3]


def test_decision_old_late_and_rebase():
    # Outside a stall the read count tells an old packet, inside it the write count
    assert decide(0x2000, 0x2100, 0x2001) == ("old", 0x1234)
    assert decide(0x2000, 0x2100, 0x2000) == ("late", 0x1234)
    assert decide(0x2000, 0x2802, 0, stalled=1) == ("old", 0x1234)
    assert decide(0x2000, 0x2800, 0, stalled=1) == ("late", 0x1234)

    # A packet in order, with a gap or overflowing sets the base at T - F - acc[31:16]
    assert decide(0x2000, 0x2000, 0x1F00) == ("in_order", 0x2000 - 256 - 0x40)
    assert decide(0x2000, 0x1FF0, 0x1F00) == ("gap", 0x2000 - 256 - 0x40)
    assert decide(0x2000, 0x2000, 0x1000) == ("overflow", 0x2000 - 256 - 0x40)


def slot_edge(base, write_count, ratio=model.NOMINAL_RATIO, frac=0):
    case, _ = acquisition_case(64)
    sim = model.Simulator(case)
    sim.packet.r.port_enable[0] = 1
    port = sim.ports[0]
    port.sync = port.out_sync = (1, 1)
    r = port.r
    r.enable = r.enable_meta = 1
    r.valid[0] = r.primed[0] = 1
    r.base[0], r.write_count[0], r.ratio[0], r.frac[0] = base, write_count, ratio, frac
    port.prepare(1)
    return port.next


def slot_reads(base, write_count):
    return slot_edge(base, write_count).read_stage[0]


def test_port_reads_from_4_to_2048_behind_the_write_count():
    assert [slot_reads(0x1000, 0x1000 + distance) for distance in (3, 4, 2048, 2050)] == [0, 1, 1, 0]

    # A read position that has run 32,768 samples or more past the write count stays unread
    assert slot_reads(0x9004, 0x1000) == 0
    assert slot_reads(0xFFF0, 0x0010) == 1


def test_position_stops_2048_past_the_write_count():
    def step(base, write_count, ratio):
        n = slot_edge(base, write_count, ratio, frac=0x100)
        return n.base[0], n.frac[0], n.extra[0]

    # Up to d(W, base) = -2,047 the slot edge steps as usual, the rest of an advance of 2 at the next edge
    assert step(0x1000 + 2047, 0x1000, model.NOMINAL_RATIO) == (0x1000 + 2048, 0x100, 0)
    assert step(0x1000 + 2047, 0x1000, model.RATIO_MAX) == (0x1000 + 2048, 0xFF, 1)

    # From -2,048 on nothing of the position changes, across the position wrap too
    assert step(0x1000 + 2048, 0x1000, model.RATIO_MAX) == (0x1000 + 2048, 0x100, 0)
    assert step(0x0400, 0xFBF0, model.RATIO_MAX) == (0x0400, 0x100, 0)
    assert step(0x1000 + 0x7FFF, 0x1000, model.NOMINAL_RATIO) == (0x1000 + 0x7FFF, 0x100, 0)
