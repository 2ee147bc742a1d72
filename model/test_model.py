"""Hand-computed checks of the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ldm_model  # noqa: E402
from ldm_model import LdmModel, PROFILES  # noqa: E402

M32 = 0xFFFFFFFF


def side(kind=0, tag=0, first=True, last=False):
    return tag << 5 | kind << 2 | int(first) << 1 | int(last)


def send(model, kind, tag, data0, data1):
    assert model.beat(side(kind, tag), data0) is None
    return model.beat(side(first=False, last=True), data1)


def rec(tag, kind, session, flags=0, error=0, payload=0):
    return tag | kind << 8 | error << 11 | flags << 12 | session << 16 | payload


def eth_lm(rx_near, tx_far, rx_far, tx_near, session):
    return session | rx_near << 32, tx_far | rx_far << 32 | tx_near << 64


def eth_ts(seconds, nanoseconds):
    return seconds << 32 | nanoseconds


def eth_dm(session, t4, t1, t2, t3):
    return session | eth_ts(*t4) << 32, eth_ts(*t1) | eth_ts(*t2) << 80 | eth_ts(*t3) << 160


def mpls_dm(session, t4, t1, t2, t3):
    return session | eth_ts(*t4) << 32, eth_ts(*t1) | eth_ts(*t2) << 64 | eth_ts(*t3) << 128


def prof_write(model, tag, session, index, thresholds):
    data1 = 0
    for k, threshold in enumerate(thresholds):
        data1 |= threshold << (32 * k)
    return send(model, 5, tag, session | index << 16, data1)


def test_eth_lm_wrap_and_clamp():
    model = LdmModel()
    assert send(model, 4, 0x01, 0x123, 0x13) == 0x0000001301230401
    assert send(model, 4, 0x02, 0x7FE, 0xABCDEF01) == 0x0000000107FE0402

    # First reply has no reference even though rx is ahead of tx
    first = eth_lm(0xFFFFFFF0, 0xFFFFFF00, 0xFFFFFF80, 0xFFFFFFFF, 0x123)
    assert send(model, 0, 0x03, *first) == 0x0000000001231003

    # far = 0x200 - 0x1F0, near = 10 - 16, clamped in 0x123 only
    second = eth_lm(0x00000000, 0x00000100, 0x00000170, 0x00000009, 0x123)
    assert send(model, 0, 0x04, *second) == 0x0000000000000010_01234004

    send(model, 0, 0x05, *eth_lm(0xFFFFFFF0, 0xFFFFFF00, 0xFFFFFF80, 0xFFFFFFFF, 0x7FE))
    second = eth_lm(0x00000000, 0x00000100, 0x00000170, 0x00000009, 0x7FE)
    assert send(model, 0, 0x06, *second) == 0xFFFFFFFA_00000010_07FE4006

    # Both losses negative, far exactly 0x80000000
    third = eth_lm(0x00000001, 0x00000100, 0x80000170, 0x00000009, 0x7FE)
    assert send(model, 0, 0x07, *third) == 0xFFFFFFFF_80000000_07FE6007


def test_mpls_lm_keeps_low_words():
    model = LdmModel()
    send(model, 4, 0, 0x002, 0x01)
    data0 = 0x002 | 100 << 32 | 0xDEAD << 64
    data1 = (0x11111111 << 32 | 1000) | (0x22222222 << 32 | 900) << 64 | (0x33333333 << 32 | 200) << 128
    assert send(model, 2, 0x10, data0, data1) == rec(0x10, 2, 0x002, flags=1)
    data0 = 0x002 | 150 << 32
    data1 = (0x44444444 << 32 | 1100) | (0x55555555 << 32 | 990) << 64 | (0x66666666 << 32 | 260) << 128
    assert send(model, 2, 0x11, data0, data1) == rec(0x11, 2, 0x002, payload=10 << 32 | 10 << 64)


def test_eth_dm_nanosecond_borrow():
    model = LdmModel()
    assert prof_write(model, 0x20, 0x001, 2, [100, 500, 1000, 2000, 4000]) == 0x0000000200010520
    send(model, 4, 0x21, 0x2A6, 0x21)

    # 600 ns out, 60 ns in the far end, both across a second
    data = eth_dm(0x2A6, (1000, 100), (999, 999_999_500), (499, 999_999_990), (500, 50))
    assert send(model, 1, 0x22, *data) == rec(0x22, 1, 0x2A6, flags=4, payload=540 << 32 | 2 << 96)

    data = eth_dm(0x2A6, (2000, 3), (1999, 999_999_000), (7, 999_999_999), (8, 0))
    assert send(model, 1, 0x23, *data) == rec(0x23, 1, 0x2A6, payload=1002 << 32 | 462 << 64 | 3 << 96)

    data = eth_dm(0x2A6, (3000, 40), (3000, 0), (9, 5), (9, 5))
    assert send(model, 1, 0x24, *data) == rec(0x24, 1, 0x2A6, payload=40 << 32 | 0xFFFFFC3E << 64)

    # A borrow in one difference only, so that a wrong borrow cannot cancel
    data = eth_dm(0x2A6, (5000, 100), (4999, 999_999_900), (10, 100), (10, 150))
    assert send(model, 1, 0x25, *data) == rec(0x25, 1, 0x2A6, payload=150 << 32 | 110 << 64 | 1 << 96)

    data = eth_dm(0x2A6, (6000, 500), (6000, 100), (10, 999_999_990), (11, 10))
    assert send(model, 1, 0x26, *data) == rec(0x26, 1, 0x2A6, payload=380 << 32 | 230 << 64 | 1 << 96)


def test_mpls_dm_widening():
    model = LdmModel()
    prof_write(model, 0, 0x7FF, 2, [100, 500, 1000, 2000, 4000])
    send(model, 4, 0, 0x135, 0x21)

    # T1 one epoch behind T4 across the wrap
    data = mpls_dm(0x135, (0x0006_0000_0001, 500), (0xFFFFFFFF, 999_999_000), (1, 0), (1, 300))
    assert send(model, 3, 0x30, *data) == rec(0x30, 3, 0x135, flags=4, payload=1_000_001_200 << 32 | 5 << 96)

    # T3 one epoch ahead of T4 across the wrap, T2 just before it
    data = mpls_dm(0x135, (0x0009_FFFF_FFFE, 0), (0xFFFFFFFD, 999_999_000), (0xFFFFFFFF, 999_999_900), (0, 300))
    assert send(model, 3, 0x31, *data) == rec(0x31, 3, 0x135, payload=600 << 32 | 0xC46533A8 << 64 | 2 << 96)

    # No wrap, behind and ahead
    data = mpls_dm(0x135, (0x0001_2345_6789, 10), (0x23456788, 999_999_990), (0x2345678A, 5), (0x2345678A, 10))
    assert send(model, 3, 0x32, *data) == rec(0x32, 3, 0x135, payload=15 << 32 | 0xFFFFFDB7 << 64)


def test_widening_epochs():
    widen = ldm_model.widen_seconds
    assert widen(0x1000_0005, 0x0005_1000_0000) == 0x0005_1000_0005
    assert widen(0x0FFF_FFFB, 0x0005_1000_0000) == 0x0005_0FFF_FFFB
    assert widen(0x0000_0003, 0x0005_FFFF_FFFE) == 0x0006_0000_0003
    assert widen(0xFFFF_FFFF, 0x0006_0000_0001) == 0x0005_FFFF_FFFF
    assert widen(0xFFFF_FFFF, 0x0000_0000_0001) == 0xFFFF_FFFF_FFFF
    assert widen(0x0000_0000, 0xFFFF_FFFF_FFFF) == 0x0000_0000_0000
    assert widen(0x8FFF_FFFF, 0x0002_1000_0000) == 0x0002_8FFF_FFFF
    assert widen(0x9000_0000, 0x0002_1000_0000) == 0x0001_9000_0000


def test_delay_limits_and_novar():
    model = LdmModel()
    send(model, 4, 0, 0x040, 0x01)

    def dm(tag, t4_ns, t1_ns):
        return send(model, 1, tag, *eth_dm(0x040, (50, t4_ns), (50, t1_ns), (0, 0), (0, 0)))

    assert dm(1, 1000, 1000) == rec(1, 1, 0x040, flags=4, payload=5 << 96)
    assert dm(2, 1000, 1001) == rec(2, 1, 0x040, flags=5, payload=5 << 96)
    assert dm(3, 7, 0) == rec(3, 1, 0x040, flags=4, payload=7 << 32 | 5 << 96)
    assert dm(4, 0x3FFFFFFF, 0) == rec(4, 1, 0x040, payload=0x3FFFFFFF << 32 | 0x3FFFFFF8 << 64 | 5 << 96)
    assert dm(5, 0x40000000, 0) == rec(5, 1, 0x040, flags=6, payload=0x3FFFFFFF << 32 | 5 << 96)
    assert dm(6, 3, 0) == rec(6, 1, 0x040, flags=4, payload=3 << 32 | 5 << 96)

    # Nanosecond fields of 10^9 and above count as they are
    data = eth_dm(0x040, (10, 1_000_000_000), (10, 999_999_000), (3, M32), (7, 294_967_395))
    assert send(model, 1, 7, *data) == rec(7, 1, 0x040, payload=900 << 32 | 897 << 64 | 5 << 96)


def test_binning_unsorted_and_equal():
    model = LdmModel()
    prof_write(model, 0, 0x003, 3, [5000, 1000, 4000, 2000, 3000 | 0xC000_0000])
    send(model, 4, 0, 0x004, 0x31)
    for tag, delay, expected in ((1, 999, 0), (2, 1000, 1), (3, 2999, 2), (4, 3000, 3), (5, 4999, 4), (6, 5000, 5)):
        record = send(model, 1, tag, *eth_dm(0x004, (0, delay), (0, 0), (0, 0), (0, 0)))
        assert record >> 96 & 7 == expected
    assert send(model, 6, 7, 0x004, 0) == rec(7, 6, 0x004, payload=sum(1 << (32 + 16 * k) for k in range(6)))
    assert send(model, 6, 8, 0x004, 0) == rec(8, 6, 0x004)


def test_bin_saturates():
    model = LdmModel()
    send(model, 4, 0, 0x300, 0x01)
    data = eth_dm(0x300, (0, 10), (0, 0), (0, 0), (0, 0))
    for _ in range(65_537):
        send(model, 1, 0, *data)
    assert send(model, 6, 9, 0x300, 0) == rec(9, 6, 0x300, payload=0xFFFF << 112)


def test_framing_errors_touch_nothing():
    model = LdmModel()
    send(model, 4, 0, 0x055, 0x01)
    send(model, 0, 1, *eth_lm(100, 100, 100, 100, 0x055))
    later = eth_lm(110, 130, 120, 110, 0x055)

    assert model.beat(side(0, 0x41, last=True), later[0]) == rec(0x41, 0, 0x055, flags=1, error=1)
    assert model.beat(side(7, 0x42, last=True), 0x055) == rec(0x42, 7, 0x055, flags=1, error=1)
    assert send(model, 7, 0x43, 0x055, 0) == rec(0x43, 7, 0x055, flags=3, error=1)
    assert model.beat(side(first=False, last=True), later[1]) is None
    assert model.beat(side(first=False), later[1]) is None

    assert model.beat(side(4, 0x44), 0x055) is None
    assert model.beat(side(4, 0x45), 0x21) is None
    assert model.beat(side(first=False, last=True), 0x21) == rec(0x44, 4, 0x055, flags=2, error=1)

    assert model.beat(side(0, 0x46), later[0]) is None
    for _ in range(2):
        assert model.beat(side(first=False), later[1]) is None
    assert model.beat(side(first=False, last=True), later[1]) == rec(0x46, 0, 0x055, flags=2, error=1)

    assert send(model, 0, 0x47, *later) == rec(0x47, 0, 0x055, payload=10 << 32)


def test_profile_errors_write_nothing():

    # With 16 profiles every 4-bit index is valid, so there is no error to provoke
    if PROFILES >= 16:
        return

    model = LdmModel()
    prof_write(model, 0, 0x000, PROFILES - 1, [10, 20, 30, 40, 50])
    prof_write(model, 0, 0x000, 0, [100] * 5)
    send(model, 4, 0, 0x010, 0x01 | (PROFILES - 1) << 4)
    send(model, 4, 0, 0x014, 0x01 | (0) << 4)
    send(model, 0, 0, *eth_lm(0, 0, 0, 0, 0x010))

    assert send(model, 4, 0x50, 0x010, 0x03 | PROFILES << 4) == rec(0x50, 4, 0x010, flags=4, error=1)
    assert send(model, 4, 0x51, 0x011, 0x01 | 15 << 4) == rec(0x51, 4, 0x011, flags=4, error=1)
    assert prof_write(model, 0x52, 0x012, PROFILES, [0] * 5) == rec(0x52, 5, 0x012, flags=4, error=1)
    assert prof_write(model, 0x53, 0x013, PROFILES - 1, [10, 20, 30, 40, 60]) == rec(0x53, 5, 0x013, payload=(PROFILES - 1) << 32)

    assert send(model, 0, 0x54, *eth_lm(1, 0, 0, 0, 0x010)) == rec(0x54, 0, 0x010, payload=M32 << 64, flags=4)
    assert send(model, 0, 0x55, *eth_lm(0, 0, 0, 0, 0x011)) == rec(0x55, 0, 0x011, flags=5, error=1)
    record = send(model, 1, 0x56, *eth_dm(0x010, (0, 55), (0, 0), (0, 0), (0, 0)))
    assert record >> 96 & 7 == 4

    # An aliased write of the rejected profile would have zeroed these thresholds
    record = send(model, 1, 0x57, *eth_dm(0x014, (0, 55), (0, 0), (0, 0), (0, 0)))
    assert record >> 96 & 7 == 0


def test_cfg_write_echo_and_clear():
    model = LdmModel()
    assert send(model, 4, 0x60, 0x1C1, 0xFFFFFF1F) == 0x0000001F_01C1_0460
    send(model, 0, 0x61, *eth_lm(1, 2, 3, 4, 0x1C1))
    send(model, 1, 0x62, *eth_dm(0x1C1, (0, 25), (0, 0), (0, 0), (0, 0)))
    assert send(model, 4, 0x63, 0x1C1, 0x0000000D) == 0x0000000D_01C1_0463
    assert send(model, 0, 0x64, *eth_lm(1, 2, 3, 4, 0x1C1)) == rec(0x64, 0, 0x1C1, flags=1)
    assert send(model, 1, 0x65, *eth_dm(0x1C1, (0, 25), (0, 0), (0, 0), (0, 0))) == rec(0x65, 1, 0x1C1, flags=4, payload=25 << 32 | 5 << 96)
    assert send(model, 6, 0x66, 0x1C1, 0) == rec(0x66, 6, 0x1C1, payload=1 << 112)


def test_disabled_and_hist_on_disabled():
    model = LdmModel()
    for kind in range(4):
        assert send(model, kind, kind, 0x7FF, 0) == rec(kind, kind, 0x7FF, flags=5, error=1)
    assert send(model, 6, 9, 0x7FF, 0) == rec(9, 6, 0x7FF)


def test_reset_clears_everything():
    model = LdmModel()
    prof_write(model, 0, 0x000, 1, [10, 20, 30, 40, 50])
    send(model, 4, 0, 0x020, 0x11)
    send(model, 1, 0, *eth_dm(0x020, (0, 25), (0, 0), (0, 0), (0, 0)))
    assert model.beat(side(0, 1), 0x020) is None

    model.reset()
    assert model.beat(side(first=False, last=True), 0) is None
    assert send(model, 1, 2, *eth_dm(0x020, (0, 25), (0, 0), (0, 0), (0, 0))) == rec(2, 1, 0x020, flags=5, error=1)
    assert send(model, 6, 3, 0x020, 0) == rec(3, 6, 0x020)
    send(model, 4, 4, 0x020, 0x11)
    assert send(model, 1, 5, *eth_dm(0x020, (0, 25), (0, 0), (0, 0), (0, 0))) == rec(5, 1, 0x020, flags=4, payload=25 << 32 | 5 << 96)


def test_profiles_match_package():
    text = (Path(__file__).resolve().parent.parent / "rtl" / "ldm_pkg.sv").read_text()
    assert f"localparam int PROFILES = {PROFILES};" in text


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
    print(f"{len(tests)} tests passed")
