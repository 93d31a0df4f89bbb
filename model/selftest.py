import pathlib
import random
import sys
import zlib

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))
    __package__ = "model"

from model import code8b10b as code  # noqa: E402
from model import link, pixels  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# 8B/10B
def test_code_tables():
    controls = code.control_bytes()
    for rd in (-1, 1):
        codes = [code.encode(byte, rd)[0] for byte in range(256)] + \
                [code.encode(byte, rd, True)[0] for byte in controls]
        check(len(set(codes)) == len(codes), "codes not distinct at rd %+d" % rd)
        for control, bytes_ in ((False, range(256)), (True, controls)):
            for byte in bytes_:
                value, after = code.encode(byte, rd, control)
                text = code.code_to_bits(value)
                ones = text.count("1")
                name = ("K" if control else "D") + ".%d.%d" % (byte & 31, byte >> 5)
                check(ones in (4, 5, 6), "%s rd %+d: %d ones" % (name, rd, ones))
                if ones != 5:
                    check((ones > 5) == (rd < 0), "%s rd %+d: wrong disparity" % (name, rd))
                check(after == code.disparity_after(rd, value),
                      "%s rd %+d: running disparity" % (name, rd))
                check("00000" not in text and "11111" not in text or
                      (control and byte & 31 == 28 and byte >> 5 in (1, 5, 7)),
                      "%s rd %+d: run of five" % (name, rd))
                status, is_control, decoded, rd_out = code.decode(value, rd)
                check(status == code.OK and is_control == control and decoded == byte
                      and rd_out == after, "%s rd %+d: decode(encode) differs" % (name, rd))
                wrong = code.decode(value, -rd)
                if value not in code.DECODE[-rd]:
                    check(wrong[0] == code.DISPARITY_ERROR,
                          "%s rd %+d: not a disparity error at the other rd" % (name, rd))
                comma = code.is_comma(value)
                expected = control and byte in (code.data_byte(28, 1), code.data_byte(28, 5),
                                                 code.data_byte(28, 7))
                check(comma == expected, "%s rd %+d: comma %s" % (name, rd, comma))
    valid = set(code.DECODE[-1]) | set(code.DECODE[1])
    for rd in (-1, 1):
        check(code.decode(code.CODE_ERROR_CHAR[rd], rd)[0] == code.CODE_ERROR,
              "injected code error is valid at rd %+d" % rd)
        check(code.CODE_ERROR_CHAR[rd] not in valid, "injected code error is a code")
        check(code.decode(code.DISPARITY_ERROR_CHAR[rd], rd)[0] == code.DISPARITY_ERROR,
              "injected disparity error at rd %+d" % rd)
        for fault in (code.CODE_ERROR_CHAR[rd], code.DISPARITY_ERROR_CHAR[rd]):
            check(code.disparity_after(rd, fault) == rd, "injected fault moves disparity")
    # known codes from the Fibre Channel tables
    known = {(False, code.data_byte(0, 0), -1): "1001110100",
             (False, code.data_byte(23, 7), 1): "0001011110",
             (True, code.data_byte(23, 7), 1): "0001010111",
             (False, code.data_byte(17, 7), -1): "1000110111",
             (False, code.data_byte(11, 7), 1): "1101001000",
             (True, code.data_byte(28, 5), -1): "0011111010",
             (True, code.data_byte(28, 5), 1): "1100000101",
             (True, code.data_byte(28, 1), 1): "1100000110",
             (True, code.data_byte(27, 7), -1): "1101101000"}
    for (control, byte, rd), text in known.items():
        check(code.code_to_bits(code.encode(byte, rd, control)[0]) == text,
              "known code %s%d rd %+d" % ("K" if control else "D", byte, rd))


# CRC
def test_crc():
    check(link.crc32_bytes(b"123456789") == 0xCBF43926, "CRC-32 check value")
    rng = random.Random("crc")
    for _ in range(50):
        data = bytes(rng.randrange(256) for _ in range(rng.randrange(1, 200)))
        check(link.crc32_bytes(data) == zlib.crc32(data), "CRC-32 against zlib")


# FRAME ROUND TRIP
def test_receiver():
    for offset in (0, 7, 19):
        stream = link.Stream(offset)
        stream.idle(8)
        stream.frame("sofi3", link.fc_header(), [0] * 11 + [0x52000001, 0x00123456])
        stream.idle(2)
        payload = [0x01020304, 0xA0B0C0D0]
        stream.frame("sofn3", link.fc_header(5), payload)
        stream.idle(2)
        stream.frame("sofn3", link.fc_header(6), payload, faults={"crc": True})
        stream.idle(4)
        events = link.Receiver(records=True).run(stream.finish())
        check(events.final_sync, "no sync at bit offset %d" % offset)
        check([line["number"] for line in events.lines] == [4],
              "line frames at bit offset %d" % offset)
        check([kind for _, kind in events.errors] == ["crc"], "CRC error at offset %d" % offset)
        check(events.headers and events.headers[0]["records"] == [(1, 0x123456)],
              "records at bit offset %d" % offset)


def test_alternate_and_disparity():
    alternate = code.bits_to_code(code.SIX_MINUS[11] + code.ALTERNATE_SEVEN[-1])
    for rd in (-1, 1):
        check(code.decode(alternate, rd)[0] == code.CODE_ERROR,
              "D11.7 alternate at negative disparity decodes at rd %+d" % rd)
    for start in (-1, 1):
        for lead in (0, 1, 2, 3):
            stream = link.Stream(0, start)
            stream.idle(8)
            stream.frame("sofi3", link.fc_header(), [0] * 11)
            stream.idle(2)
            stream.frame("sofn3", link.fc_header(3), [0x01020304] * lead + [0] * 8,
                         faults={"alternate": 6 + lead})
            stream.idle(2)
            stream.frame("sofn3", link.fc_header(4), [0x01020304] * 4)
            stream.idle(4)
            entries = stream.finish()
            events = link.Receiver().run(entries)
            check([kind for _, kind in events.errors] == ["code"],
                  "alternate fault, start %+d lead %d: errors %s" % (start, lead, events.errors))
            check([line["number"] for line in events.lines] == [3],
                  "alternate fault, start %+d lead %d: lines" % (start, lead))
            first = code.code_to_bits(entries[0] & 0x3FF)[:7]
            check(first == ("0011111" if start < 0 else "1100000"),
                  "stream at rd %+d starts with comma %s" % (start, first))


# COORDINATES
def test_coordinates(width=1024):
    rng = random.Random("coordinates")
    for trial in range(200):
        words = [rng.randrange(1 << 24) for _ in range(16)]
        if trial % 4 == 0:
            words = [rng.randrange(-(1 << 14), 1 << 14) & 0xFFFFFF for _ in range(16)]
        a = pixels.coefficient_matrix(words)
        y = rng.randrange(1024)
        c = pixels.line_coefficients(a, y)
        stepped = pixels.forward_differences(c, width)
        for x in range(0, width, 1 if trial < 20 else 37):
            if stepped[x] != pixels.direct_coordinate(c, x):
                check(False, "coordinate differs at trial %d x %d" % (trial, x))
                return


# BORDER LEVEL (ECO DESIGN)
def test_border_fetch():
    level = 0xB4
    window = np.arange(pixels.WINDOW_LINES * pixels.WINDOW_COLUMNS, dtype=np.int16)
    window = (window * 37 % 251).reshape(pixels.WINDOW_LINES, pixels.WINDOW_COLUMNS)
    check(pixels.held_lines(0, 32) == (0, 15), "held lines at display line 0")
    check(pixels.held_lines(20, 32) == (6, 31), "held lines at display line 20 of 32")
    check(pixels.held_lines(30, 64) == (16, 45), "held lines at display line 30 of 64")

    def one(u, v, y, h_active=64, v_active=64):
        sample, outside = pixels.fetch_border(window, [u], [v], y, h_active, v_active, level)
        return int(sample[0]), bool(outside[0])

    def cell(line, column):
        return int(window[line % pixels.WINDOW_LINES, column % pixels.WINDOW_COLUMNS])

    # Worked by hand from the interpolation with fu 4 and fv 0: column 64 is outside.
    y = 30
    expected = ((cell(y, 63) * 12 + level * 4) * 16 + 32) >> 6
    check(one((63 << 12) + 4 * 256, y << 12, y) == (expected, True), "last column, fu 4")
    # fu 0: column 64 has no weight, so the frozen fetch and no alarm
    frozen = int(pixels.fetch(window, [(63 << 12) + 255], [y << 12])[0])
    check(one((63 << 12) + 255, y << 12, y) == (frozen, False), "last column, fu 0")
    # one count below line y-14: line y-15 outside with fv 15
    v = ((y - 14) << 12) - 1
    expected = (((level * 16) * 1 + (cell(y - 14, 10) * 16) * 15) + 32) >> 6
    check(one(10 << 12, v, y) == (expected, True), "one count above the top edge line")
    check(one(10 << 12, (y - 14) << 12, y)[1] is False, "top edge line exactly")
    check(one(10 << 12, ((y + 15) << 12) + 255, y)[1] is False, "bottom edge line, fv 0")
    check(one(10 << 12, ((y + 15) << 12) + 256, y)[1] is True, "bottom edge line, fv 1")
    # lines above the frame are outside even inside the window's range
    expected = ((level * 16) * 8 + (cell(0, 5) * 16) * 8 + 32) >> 6
    check(one(5 << 12, -(1 << 12) + 8 * 256, 0) == (expected, True), "line -1 at display line 0")
    check(one(5 << 12, 62 << 12, 50)[1] is False, "line 62 of 64 at display line 50")
    check(one(5 << 12, 63 << 12 | 256, 50)[1] is True, "line 64 of 64 with fv 1")
    check(one(-(40 << 12), 9 << 12, 9) == (4 * level, True), "all four neighbours outside")
    check(one(-1, 9 << 12, 9)[1] is True, "one count left of column 0")
    # inside the window and the active width, the frozen fetch
    rng = random.Random("border")
    for _ in range(500):
        y = rng.randrange(14, 48)
        u = rng.randrange(0, 63 << 12)
        v = rng.randrange((y - 14) << 12, (y + 15) << 12)
        sample, outside = one(u, v, y)
        check(not outside and sample == int(pixels.fetch(window, [u], [v])[0]),
              "inside coordinate u %d v %d y %d" % (u, v, y))


def test_border_wrap():
    level = 0x3C
    window = np.zeros((pixels.WINDOW_LINES, pixels.WINDOW_COLUMNS), dtype=np.int16)
    y = 20
    lines = [y << 12] * 64

    # A map value of 4101 pixels wraps to 5 and reads inside without an alarm.
    c = [(4096 + 5) << 12, 1 << 22, 0, 0]
    u = pixels.forward_differences(c, 64)
    check(u[0] == 5 << 12, "a map value of 4101 pixels wraps to 5")
    check(all(u[x] == pixels.direct_coordinate(c, x) for x in range(64)), "wrapped steps")
    _, outside = pixels.fetch_border(window, u, lines, y, 64, 64, level)
    check(not outside[:59].any() and outside[59:].all(), "wrapped map inside up to x 58")

    # x + 2040 crosses +2048 at x 8 and lands at -2048, outside on both sides
    u = pixels.forward_differences([2040 << 12, 1 << 22, 0, 0], 64)
    flags = pixels.neighbour_flags(u, lines, y, 64, 64)
    check(int(flags["ui"][7]) == 2047 and int(flags["ui"][8]) == -2048, "wrap at +2048 pixels")
    sample, outside = pixels.fetch_border(window, u, lines, y, 64, 64, level)
    check(outside.all() and (sample == 4 * level).all(), "far columns on both sides of the wrap")

    # the whole 12-bit integer part counts, so -2043 is not column 5
    flags = pixels.neighbour_flags([-(2043 << 12)], [y << 12], y, 64, 64)
    check(bool(flags["columns_out"][0][0]), "column -2043 outside")
    flags = pixels.neighbour_flags([5 << 12], [(y - 2048) << 12], y, 64, 64)
    check(bool(flags["lines_out"][0][0]), "line y - 2048 outside")


def main():
    test_code_tables()
    test_crc()
    test_receiver()
    test_alternate_and_disparity()
    test_coordinates()
    test_border_fetch()
    test_border_wrap()
    for message in failures[:20]:
        print("FAIL " + message)
    if failures:
        print("selftest: %d failures" % len(failures))
        return 1
    print("selftest: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
