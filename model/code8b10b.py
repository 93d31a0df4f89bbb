# A code is held as a 10-bit integer with bit a in bit 0 and bit j in bit 9.

# SUB-BLOCK TABLES
# Codes for running disparity negative, in transmission order (abcdei, fghj).
# Codes that differ for positive disparity are listed separately.
SIX_MINUS = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
SIX_PLUS = {
    0: "011000", 1: "100010", 2: "010010", 4: "001010", 7: "000111", 8: "000110",
    15: "101000", 16: "100100", 23: "000101", 24: "001100", 27: "001001",
    29: "010001", 30: "100001", 31: "010100",
}
FOUR_MINUS = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
FOUR_PLUS = ["0100", "1001", "0101", "0011", "0010", "1010", "0110", "0001"]
ALTERNATE_SEVEN = {-1: "0111", 1: "1000"}
K28_FOUR_MINUS = ["0100", "1001", "0101", "0011", "0010", "1010", "0110", "1000"]
K_SEVEN = (23, 27, 29, 30)

COMMA_PATTERNS = ("0011111", "1100000")


def bits_to_code(text):
    return sum(int(bit) << index for index, bit in enumerate(text))


def code_to_bits(code, width=10):
    return "".join(str((code >> index) & 1) for index in range(width))


def complement(text):
    return "".join("1" if bit == "0" else "0" for bit in text)


def subblock_disparity(rd, text):
    """Running disparity after a sub-block by the Fibre Channel rule."""
    ones = text.count("1")
    half = len(text) // 2
    if ones > half or text in ("000111", "0011"):
        return 1
    if ones < half or text in ("111000", "1100"):
        return -1
    return rd


def disparity_after(rd, code):
    text = code_to_bits(code)
    return subblock_disparity(subblock_disparity(rd, text[:6]), text[6:])


# ENCODER
def _encode_data(byte, rd):
    x = byte & 31
    y = byte >> 5
    six = SIX_MINUS[x] if rd < 0 else SIX_PLUS.get(x, SIX_MINUS[x])
    rd = subblock_disparity(rd, six)
    if y == 7 and ((rd < 0 and x in (17, 18, 20)) or (rd > 0 and x in (11, 13, 14))):
        four = ALTERNATE_SEVEN[rd]
    else:
        four = FOUR_MINUS[y] if rd < 0 else FOUR_PLUS[y]
    rd = subblock_disparity(rd, four)
    return bits_to_code(six + four), rd


def _encode_control(byte, rd):
    x = byte & 31
    y = byte >> 5
    if x == 28:
        text = "001111" + K28_FOUR_MINUS[y]
    elif y == 7 and x in K_SEVEN:
        text = SIX_MINUS[x] + "1000"
    else:
        raise ValueError("no control character K.%d.%d" % (x, y))
    if rd > 0:
        text = complement(text)
    return bits_to_code(text), disparity_after(rd, bits_to_code(text))


def control_bytes():
    return [28 + 32 * y for y in range(8)] + [x + 224 for x in K_SEVEN]


# FULL TABLES
ENCODE = {}   # (is_control, byte, rd) -> (code, rd after)
DECODE = {-1: {}, 1: {}}   # rd -> {code: (is_control, byte, rd after)}
for _rd in (-1, 1):
    for _byte in range(256):
        _code, _after = _encode_data(_byte, _rd)
        ENCODE[(False, _byte, _rd)] = (_code, _after)
        DECODE[_rd][_code] = (False, _byte, _after)
    for _byte in control_bytes():
        _code, _after = _encode_control(_byte, _rd)
        ENCODE[(True, _byte, _rd)] = (_code, _after)
        DECODE[_rd][_code] = (True, _byte, _after)


def encode(byte, rd, control=False):
    return ENCODE[(control, byte, rd)]


OK, CODE_ERROR, DISPARITY_ERROR = 0, 1, 2


def decode(code, rd):
    """Return (status, is_control, byte, rd after) for a received character."""
    entry = DECODE[rd].get(code)
    if entry is not None:
        return OK, entry[0], entry[1], entry[2]
    entry = DECODE[-rd].get(code)
    if entry is not None:
        return DISPARITY_ERROR, entry[0], entry[1], disparity_after(rd, code)
    return CODE_ERROR, False, 0, disparity_after(rd, code)


def is_comma(code):
    return code_to_bits(code)[:7] in COMMA_PATTERNS


def data_byte(x, y):
    return 32 * y + x


K28_5 = data_byte(28, 5)

# Injected faults that leave every reading of running disparity where the
# transmitter has it, so the stream after them stays valid for the receiver.
CODE_ERROR_CHAR = {-1: bits_to_code("111100" + "0100"), 1: bits_to_code("000011" + "1011")}
DISPARITY_ERROR_CHAR = {-1: bits_to_code("101010" + "0100"), 1: bits_to_code("101010" + "1011")}
