import zlib

from . import code8b10b as code

LINK_PERIOD_NS = 18.82
CLOCK_STOPPED = 1 << 20

# ORDERED SETS
D = code.data_byte
ORDERED_SETS = {
    "idle": (D(21, 4), D(21, 5), D(21, 5)),
    "sofi3": (D(21, 5), D(22, 2), D(22, 2)),
    "sofn3": (D(21, 5), D(22, 1), D(22, 1)),
    "eofn": (D(21, 5), D(21, 6), D(21, 6)),
    "eoft": (D(21, 5), D(21, 3), D(21, 3)),
}

HEADER_WORDS = 6
CONTAINER_HEADER_WORDS = 11
RECORD_TAG = 0x52
PENDING_ENTRIES = 32

# Payload words around an alternate-code fault. D21.4 turns the running
# disparity once, so one of the two D11.7 words starts positive.
ALTERNATE_WORDS = [0xEBEBEBEB, 0x95B5B5B5, 0xEBEBEBEB]


def crc32_bytes(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def word_bytes(words):
    out = bytearray()
    for word in words:
        out += (word & 0xFFFFFFFF).to_bytes(4, "big")
    return out


def fc_header(seq_cnt=0):
    """Fibre Channel header words with SEQ_CNT in bytes 14 and 15."""
    return [0x00000000, 0x00000000, 0x00000000, seq_cnt & 0xFFFF, 0x00000000, 0x00000000]


def classify_ordered_set(chars):
    tail = tuple(chars[1:])
    if tail == ORDERED_SETS["idle"]:
        return "idle"
    if tail == ORDERED_SETS["sofi3"]:
        return "sofi3"
    if tail == ORDERED_SETS["sofn3"]:
        return "sofn3"
    if tail[0] in (D(21, 4), D(21, 5)) and tail[1] == tail[2] == D(21, 6):
        return "eofn"
    if tail[0] in (D(21, 4), D(21, 5)) and tail[1] == tail[2] == D(21, 3):
        return "eoft"
    return None


# STREAM BUILDER
class Stream:
    """Code groups for one link, one entry a link clock period."""

    def __init__(self, bit_offset=0, disparity=-1):
        self.entries = []
        self.rd = disparity
        self.accumulator = 0
        self.pending_bits = 0
        if bit_offset:
            filler, _ = code.encode(D(21, 5), -1)
            filler |= filler << 10
            self._push_bits(filler >> (20 - bit_offset), bit_offset)

    def _push_bits(self, value, count):
        self.accumulator |= value << self.pending_bits
        self.pending_bits += count
        while self.pending_bits >= 20:
            self.entries.append(self.accumulator & 0xFFFFF)
            self.accumulator >>= 20
            self.pending_bits -= 20

    @property
    def position(self):
        """Entry index that the next character starts in."""
        return len(self.entries)

    @property
    def last_entry(self):
        """Entry index holding the last bit sent so far."""
        return len(self.entries) - (0 if self.pending_bits else 1)

    def char(self, byte, control=False):
        value, self.rd = code.encode(byte, self.rd, control)
        self._push_bits(value, 10)

    def raw_char(self, value):
        self._push_bits(value, 10)
        self.rd = code.disparity_after(self.rd, value)

    def ordered_set(self, name, chars=None):
        self.char(code.K28_5, control=True)
        for byte in chars or ORDERED_SETS[name]:
            self.char(byte)

    def idle(self, words=1):
        for _ in range(words):
            self.ordered_set("idle")

    def idle_until(self, entry):
        while self.position < entry:
            self.ordered_set("idle")

    def silence_until(self, entry):
        """All-zero groups, as from a deserializer with no transmitter, keeping
        the bit phase."""
        if self.position < entry:
            self._push_bits(0, 20 * (entry - self.position))

    def resync(self, entries, bit_offset):
        """All-zero groups, which hold no comma and no valid character, then as
        many zero bits as move the next character to bit_offset of its entry."""
        self._push_bits(0, 20 * entries + (bit_offset - self.pending_bits) % 20)

    def word(self, value, faults=None):
        """faults maps a character index of the word to the kind of fault sent there."""
        faults = faults or {}
        for index in range(4):
            byte = (value >> (24 - 8 * index)) & 0xFF
            fault = faults.get(index)
            if fault:
                if fault == "code":
                    self.raw_char(code.CODE_ERROR_CHAR[self.rd])
                elif fault == "disparity":
                    self.raw_char(code.DISPARITY_ERROR_CHAR[self.rd])
                elif fault == "control":
                    self.char(D(28, 2), control=True)
                else:
                    raise ValueError(fault)
            else:
                self.char(byte)

    def _alternate_word(self, value, may_wait):
        """D11.7 in character 1 in its A7 form at negative disparity, which is
        valid at neither. Returns False when the word went out unchanged because
        it starts at negative disparity; the word two further on then starts
        positive."""
        if self.rd < 0:
            if not may_wait:
                raise RuntimeError("no character at negative disparity for the alternate code")
            self.word(value)
            return False
        self.char(value >> 24)
        self.raw_char(code.bits_to_code(code.SIX_MINUS[11] + code.ALTERNATE_SEVEN[-1]))
        self.char((value >> 8) & 0xFF)
        self.char(value & 0xFF)
        return True

    def frame(self, sof, header, payload, eof="eofn", faults=None, stop_after=None):
        """One frame. Returns the entry index of the last group of its EOF."""
        faults = faults or {}
        if "sof_chars" in faults:
            self.ordered_set(sof, faults["sof_chars"])
        else:
            self.ordered_set(sof)
        words = list(header) + list(payload)
        if "alternate" in faults:
            first = faults["alternate"]
            words[first:first + 3] = ALTERNATE_WORDS
        crc = crc32_bytes(word_bytes(words))
        if faults.get("crc"):
            crc ^= 0x00010000
        words.append(int.from_bytes(crc.to_bytes(4, "little"), "big"))
        char_faults = {}
        for kind, word, char in ([faults["char"]] if "char" in faults else []) \
                + list(faults.get("chars", ())):
            char_faults.setdefault(word, {})[char] = kind
        alternate = faults.get("alternate")
        for index, value in enumerate(words):
            if stop_after is not None and index == stop_after:
                return None
            if index in char_faults:
                self.word(value, char_faults[index])
            elif alternate is not None and index == alternate:
                if self._alternate_word(value, index == faults["alternate"]):
                    alternate = None
                else:
                    alternate += 2
            else:
                self.word(value)
        if "eof_chars" in faults:
            self.ordered_set(eof, faults["eof_chars"])
        else:
            self.ordered_set(eof)
        return self.last_entry

    def stop_clock(self, periods):
        for _ in range(periods):
            self.entries.append(CLOCK_STOPPED)

    def finish(self):
        """End on Idles. The bench repeats the last two entries, which then
        hold one whole Idle word in any alignment."""
        self.idle(3)
        return self.entries


# RECEIVER
class LinkEvents:
    def __init__(self):
        self.sync = []          # (entry, state) on every change
        self.errors = []        # (entry, kind) in sync
        self.sofi3 = []         # entry of every SOFi3 received in sync
        self.lines = []         # dict per accepted line frame
        self.line_begins = []   # (SOF entry, end or drop entry) for buffer slots
        self.headers = []       # dict per container-header frame that ended
        self.final_sync = False


class Receiver:
    """Alignment, decoding, ordered sets, frames and records of one link."""

    LOSS, ACQUIRE, SYNC = 0, 1, 2

    def __init__(self, records=False):
        self.records = records
        self.events = LinkEvents()
        self.reset()

    def reset(self):
        self.previous = 0
        self.state = self.LOSS
        self.offset = 0
        self.count = 0
        self.error_run = 0
        self.rd = -1
        self.first_half = None
        self.word_phase = None
        self.seen_sofi3 = False
        self.frame = None
        self.container_first = False

    def _set_state(self, entry, state):
        if (state == self.SYNC) != (self.state == self.SYNC):
            self.events.sync.append((entry, state == self.SYNC))
        if state != self.SYNC and self.state == self.SYNC:
            self.frame = None
            self.seen_sofi3 = False
            self.word_phase = None
        self.state = state

    def _decode(self, value):
        status, control, byte, self.rd = code.decode(value, self.rd)
        return status, control, byte

    def run(self, entries, resets=()):
        """Receive every entry; resets are (first, end) entry ranges held in reset."""
        resets = sorted(resets)
        for entry, data in enumerate(entries):
            if any(first <= entry < end for first, end in resets):
                if self.state == self.SYNC:
                    self.events.sync.append((entry, False))
                self.reset()
                continue
            if data & CLOCK_STOPPED:
                continue
            self.step(entry, data & 0xFFFFF)
        self.events.final_sync = self.state == self.SYNC
        return self.events

    def step(self, entry, data):
        window = self.previous | (data << 20)
        self.previous = data
        if self.state == self.LOSS:
            for offset in range(20):
                if code.is_comma((window >> offset) & 0x3FF):
                    self.offset = offset
                    self.count = 1
                    prefix = code.code_to_bits((window >> offset) & 0x3FF)[:7]
                    self.rd = 1 if prefix == "0011111" else -1
                    self._decode((window >> (offset + 10)) & 0x3FF)
                    self.state = self.ACQUIRE
                    break
            return
        group = (window >> self.offset) & 0xFFFFF
        chars = [self._decode(group & 0x3FF), self._decode(group >> 10)]
        errors = [status for status, _, _ in chars if status != code.OK]
        comma_group = chars[0][0] == code.OK and chars[0][1] and chars[0][2] == code.K28_5
        if self.state == self.ACQUIRE:
            if errors:
                self.state = self.LOSS
            elif comma_group:
                self.count += 1
                if self.count == 3:
                    self._set_state(entry, self.SYNC)
                    self.error_run = 0
                    self._word_layer(entry, chars, comma_group)
            return
        if errors:
            for status in errors:
                self.events.errors.append(
                    (entry, "code" if status == code.CODE_ERROR else "disparity"))
            self.error_run += 1
            if self.error_run == 4:
                self._set_state(entry, self.LOSS)
                return
        else:
            self.error_run = 0
        self._word_layer(entry, chars, comma_group)

    # WORDS AND ORDERED SETS
    def _word_layer(self, entry, chars, comma_group):
        if comma_group:
            self.first_half = chars
            self.word_phase = 1
            return
        if self.word_phase is None:
            return
        if self.word_phase == 0:
            self.first_half = chars
            self.word_phase = 1
            return
        self.word_phase = 0
        word = self.first_half + chars
        self._word(entry, word)

    def _delimiter(self, entry):
        self.events.errors.append((entry, "delimiter"))
        if self.frame is not None:
            self._drop_frame(entry)

    def _word(self, entry, word):
        controls = [control for _, control, _ in word]
        bytes_ = [byte for _, _, byte in word]
        bad = any(status != code.OK for status, _, _ in word)
        if controls[0] and bytes_[0] == code.K28_5 and not any(controls[1:]):
            kind = classify_ordered_set(bytes_)
            if kind is None:
                self._delimiter(entry)
            elif kind in ("sofi3", "sofn3"):
                if self.frame is not None:
                    self._delimiter(entry)
                self._start_frame(entry, kind)
            elif kind == "idle":
                if self.frame is not None:
                    self._delimiter(entry)
            else:
                if self.frame is None:
                    self._delimiter(entry)
                else:
                    self._end_frame(entry)
            return
        if any(controls):
            self._delimiter(entry)
            return
        if self.frame is None:
            self._delimiter(entry)
            return
        if bad:
            self.frame["bad"] = True
        value = (bytes_[0] << 24) | (bytes_[1] << 16) | (bytes_[2] << 8) | bytes_[3]
        self.frame["words"].append(value)

    # FRAMES
    def _start_frame(self, entry, kind):
        begin = entry - 1
        if kind == "sofi3":
            self.seen_sofi3 = True
            self.container_first = True
            self.events.sofi3.append(begin)
        self.frame = {"kind": kind, "begin": begin, "words": [], "bad": False}
        if kind == "sofn3" and self.seen_sofi3:
            self.frame["slot"] = len(self.events.line_begins)
            self.events.line_begins.append([begin, None])

    def _drop_frame(self, entry):
        frame = self.frame
        self.frame = None
        if frame.get("slot") is not None:
            self.events.line_begins[frame["slot"]][1] = entry
        if frame["kind"] == "sofi3" and self.records:
            self.events.headers.append({"begin": frame["begin"], "end": entry, "good": False,
                                        "records": [], "overflow": None})

    def _end_frame(self, entry):
        frame = self.frame
        self.frame = None
        words = frame["words"]
        good = not frame["bad"]
        if len(words) < HEADER_WORDS + 1:
            self.events.errors.append((entry, "delimiter"))
            good = False
        elif good:
            body, crc_word = words[:-1], words[-1]
            crc = crc32_bytes(word_bytes(body))
            if int.from_bytes(crc.to_bytes(4, "little"), "big") != crc_word:
                self.events.errors.append((entry, "crc"))
                good = False
        if frame["kind"] == "sofn3":
            self._end_line(entry, frame, good)
        elif self.records:
            self._end_header(entry, frame, good)

    def _end_line(self, entry, frame, good):
        if frame.get("slot") is None:
            return
        self.events.line_begins[frame["slot"]][1] = entry
        if not good:
            return
        words = frame["words"]
        payload = words[HEADER_WORDS:-1]
        seq_cnt = words[3] & 0xFFFF
        if seq_cnt == 0 or seq_cnt > 1024:
            # A header with a bad SEQ_CNT never takes a slot.
            self.events.line_begins[frame["slot"]][1] = frame["begin"]
            self.events.errors.append((entry, "delimiter"))
            return
        if not payload or len(payload) > 256:
            self.events.errors.append((entry, "delimiter"))
            return
        self.events.line_begins[frame["slot"]][1] = None
        pixels = bytes(word_bytes(payload))
        self.events.lines.append({
            "begin": frame["begin"], "end": entry, "number": (seq_cnt - 1) & 0x3FF,
            "frame_start": self.container_first, "pixels": pixels, "words": len(payload),
            "slot": frame["slot"],
        })
        self.container_first = False

    def _end_header(self, entry, frame, good):
        words = frame["words"]
        ancillary = words[HEADER_WORDS + CONTAINER_HEADER_WORDS:-1]
        records = []
        overflow = None
        for index in range(0, len(ancillary) - 1, 2):
            first, second = ancillary[index], ancillary[index + 1]
            if first >> 24 != RECORD_TAG:
                continue
            address = first & 0xFFFF
            if address >= 0x80:
                continue
            records.append((address, second & 0xFFFFFF))
            if len(records) > PENDING_ENTRIES and overflow is None:
                # the 33rd record is seen about when its second word arrives
                overflow = frame["begin"] + 2 * (HEADER_WORDS + CONTAINER_HEADER_WORDS + index + 2)
        self.events.headers.append({"begin": frame["begin"], "end": entry, "good": good,
                                    "records": records if overflow is None else [],
                                    "overflow": overflow})
