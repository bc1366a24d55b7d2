"""Reference model of ambleside-acct at the level of its ports and registers."""

from itertools import combinations

COUNTERS = 4096
BITSTRING_BITS = 256
BYTE_BITS = 64
PACKET_BITS = 48
DATA_BITS = 120
WORD_BITS = 128
BYTE_MASK = (1 << BYTE_BITS) - 1
PACKET_MASK = (1 << PACKET_BITS) - 1
COUNT_MASK = 0xFFFF_FFFF

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

OKAY = 0
SLVERR = 2

# register map
ID = 0x000
CONFIG = 0x004
STATUS = 0x008
SET_ENABLE = 0x010
IRQ_ENABLE = 0x020
IRQ_STATUS = 0x024
ECC_CORR_LIMIT = 0x028
ECC_CORR_COUNT = 0x030
ECC_UNCORR_COUNT = 0x034
ECC_LAST_FAIL = 0x038
INJ_TARGET = 0x040
INJ_BITS = 0x044
INJ_CTRL = 0x048
CMD = 0x050
CMD_STATUS = 0x054
RESULT_BYTES_LO = 0x060
RESULT_BYTES_HI = 0x064
RESULT_PACKETS_LO = 0x068
RESULT_PACKETS_HI = 0x06C

ID_VALUE = 0x4143_0101
METAL_REVISION = ID_VALUE & 0xFF

CMD_BUSY = 1 << 0
CMD_DONE = 1 << 1
CMD_ERROR = 1 << 2
CMD_CORRECTED = 1 << 3
CMD_UNCORRECTABLE = 1 << 4

FAIL_VALID = 1 << 31

IRQ_UNCORR = 1 << 0
IRQ_LIMIT = 1 << 1
IRQ_BITS = IRQ_UNCORR | IRQ_LIMIT


# Hsiao (128,120) code

def _columns():
    by_weight = {}
    for value in range(256):
        by_weight.setdefault(bin(value).count("1"), []).append(value)
    return by_weight[3] + by_weight[5] + by_weight[7]


COLUMNS = _columns()
SYNDROME_TO_BIT = {column: j for j, column in enumerate(COLUMNS)}
SYNDROME_TO_BIT.update({1 << k: DATA_BITS + k for k in range(8)})


def check_bits(data):
    check = 0
    for j in range(DATA_BITS):
        if (data >> j) & 1:
            check ^= COLUMNS[j]
    return check


def encode(data):
    data &= (1 << DATA_BITS) - 1
    return (check_bits(data) << DATA_BITS) | data


def syndrome(word):
    data = word & ((1 << DATA_BITS) - 1)
    return check_bits(data) ^ (word >> DATA_BITS)


def decode(word):
    """Return (corrected word, status, syndrome) for a stored word."""
    value = syndrome(word)
    if value == 0:
        return word, CLEAN, value
    if bin(value).count("1") % 2:
        return word ^ (1 << SYNDROME_TO_BIT[value]), CORRECTED, value
    return word, UNCORRECTABLE, value


def pack(byte_count, packet_count):
    return (byte_count & BYTE_MASK) | ((packet_count & PACKET_MASK) << BYTE_BITS)


def unpack(word):
    return word & BYTE_MASK, (word >> BYTE_BITS) & PACKET_MASK


def flip_mask(inj_bits):
    mask = 1 << (inj_bits & 0x7F)
    if (inj_bits >> 16) & 1:
        mask ^= 1 << ((inj_bits >> 8) & 0x7F)
    return mask


def location(n):
    """Partition, bank and SRAM address of counter n."""
    return n & 3, (n >> 2) & 3, ((n >> 8) << 4) | ((n >> 4) & 0xF)


# unit

class Result:
    def __init__(self, byte_count, packet_count, corrected, uncorrectable):
        self.bytes = byte_count
        self.packets = packet_count
        self.corrected = corrected
        self.uncorrectable = uncorrectable

    def __repr__(self):
        return (f"Result(bytes={self.bytes}, packets={self.packets}, "
                f"corrected={self.corrected}, uncorrectable={self.uncorrectable})")


class AcctModel:
    """Counters, registers and ECC rules without cycle timing.

    Every bank operation reads the SRAM unless it is marked forwarded, in
    which case it takes the state of the previous operation on the same
    counter, which was still in flight when it issued.

    The corrected-error limit is the one part kept by ctl_clk edge, because
    its outcome depends on which edge sees the count. Call ctl_cycle() for
    each edge, or settle() once the inputs have stopped changing.
    """

    def __init__(self, width=8):
        self.width = width
        self.power_up()

    # resets

    def power_up(self):
        self.reset_core()
        self.reset_ctl()
        self.end_init()

    def reset_core(self):
        self.words = [0] * COUNTERS
        self.inflight = {}
        self.set_enable = 0xFFFF
        self.corr_count = 0
        self.uncorr_count = 0
        self.last_fail = 0
        self.armed = None
        self.core_in_reset = True
        self.init_done = False
        self.pending_core_writes = []

        # a command in flight ends with error and no result
        if getattr(self, "cmd_pending", None) is not None:
            self.cmd_pending = None
            self.cmd_status = CMD_ERROR

    def release_core(self):
        self.core_in_reset = False
        held = self.pending_core_writes
        self.pending_core_writes = []
        for addr, data, strobe in held:
            self._write_core(addr, data, strobe)

    def end_init(self):
        self.core_in_reset = False
        self.init_done = True

    def reset_ctl(self, command_sent=True):
        """A command already sent to the core still runs, and its result is dropped."""
        pending = getattr(self, "cmd_pending", None)
        if pending is not None and command_sent and self.core_ready():
            self._operate(pending[0], "clear" if pending[1] else "read")
        self.irq_enable = 0
        self.irq_status = 0
        self.irq_line = False
        self.corr_limit = 0
        self.at_limit = False
        self.limit_armed = True
        self.limit_written = False
        self.count_cleared = False
        self.inj_target = 0
        self.inj_bits = 0
        self.cmd = 0
        self.cmd_status = 0
        self.cmd_pending = None
        self.result = [0, 0, 0, 0]

    def core_ready(self):
        return not self.core_in_reset and self.init_done

    # traffic

    def descriptor(self, bitstring, si, length):
        """Apply one accepted descriptor, each update reading the SRAM."""
        if not (self.set_enable >> si) & 1:
            return []
        touched = []
        for i in range(BITSTRING_BITS):
            if (bitstring >> i) & 1:
                n = 256 * si + i
                self.update(n, length)
                touched.append(n)
        return touched

    def cycles(self, bitstring):
        ones = bin(bitstring).count("1")
        return max(1, -(-ones // self.width))

    def update(self, n, length, forwarded=False):
        return self._operate(n, "update", length, forwarded)

    def retire(self, n):
        """The counter goes idle: later operations read the SRAM."""
        self.inflight.pop(n, None)

    def _operate(self, n, kind, length=0, forwarded=False):
        if forwarded and n in self.inflight:
            value, bad, raw = self.inflight[n]
            status = UNCORRECTABLE if bad else CLEAN
        else:
            raw = self.words[n]
            word, status, _ = decode(raw)
            value = word & ((1 << DATA_BITS) - 1)
            bad = status == UNCORRECTABLE
            if status == CORRECTED:
                self.corr_count = min(self.corr_count + 1, COUNT_MASK)
            elif bad:
                self.uncorrectable_events([n])

        result = None
        if kind != "update":
            fields = raw if bad else value
            byte_count, packet_count = unpack(fields)
            result = Result(byte_count, packet_count, status == CORRECTED, bad)

        if kind == "clear":
            value, bad = 0, False
            written = encode(0)
        elif bad:
            written = raw
        else:
            if kind == "update":
                byte_count, packet_count = unpack(value)
                value = pack(byte_count + length, packet_count + 1)
            written = encode(value)

        if self.armed is not None and self.armed[0] == n:
            written ^= self.armed[1]
            self.armed = None
        self.words[n] = written
        self.inflight[n] = (value, bad, raw)
        return result

    # error reporting

    def uncorrectable_events(self, counters, ctl_in_reset=False):
        """Detections of one core cycle; the control side may be in reset.

        ECC_LAST_FAIL takes the lowest BFR-id of the cycle only while it is
        not valid, so it keeps the first failure since the count was cleared.
        """
        if not counters:
            return
        self.uncorr_count = min(self.uncorr_count + len(counters), COUNT_MASK)
        if not self.last_fail & FAIL_VALID:
            self.last_fail = FAIL_VALID | (min(counters) + 1)
        if not ctl_in_reset:
            self.irq_status |= IRQ_UNCORR

    def clear_uncorr(self):
        """A count clear drops the valid bit and keeps the BFR-id."""
        self.uncorr_count = 0
        self.last_fail &= ~FAIL_VALID

    def irq(self):
        """Level that irq takes one edge after the present state."""
        return bool(self.irq_status & self.irq_enable)

    def ctl_cycle(self, clear_status=0, error=False):
        """One ctl_clk edge, at which a write-1-to-clear and new sets may meet.

        clear_status is the mask of bits that a write clears at this edge
        (True stands for bit 0). A limit write or a count clear made since
        the previous edge counts as performed at this one.
        """
        limit_set = self.at_limit and self.limit_armed
        rearm = not self.at_limit or self.limit_written or self.count_cleared
        self.irq_line = self.irq()

        self.irq_status &= ~int(clear_status) & IRQ_BITS
        if error:
            self.irq_status |= IRQ_UNCORR
        if limit_set:
            self.irq_status |= IRQ_LIMIT

        # A limit write reads at_limit false for one edge, so the old
        # limit's result is never taken against the new one.
        if self.limit_written:
            self.at_limit = False
        else:
            self.at_limit = self.corr_limit != 0 and self.corr_count >= self.corr_limit
        self.limit_armed = rearm or (self.limit_armed and not limit_set)
        self.limit_written = False
        self.count_cleared = False

    def settle(self, edges=4):
        for _ in range(edges):
            self.ctl_cycle()

    def core_cycle(self, clear_corr=False, clear_uncorr=False, corr_events=0, uncorr_events=()):
        """One core cycle in which a count clear and new events may meet.

        The clear acts first, so the cleared count and ECC_LAST_FAIL take
        the detections of the clear's own cycle.
        """
        if clear_corr:
            self.corr_count = 0
            self.count_cleared = True
        if clear_uncorr:
            self.clear_uncorr()
        self.corr_count = min(self.corr_count + corr_events, COUNT_MASK)
        self.uncorrectable_events(list(uncorr_events))

    # commands

    def start_command(self, n, clear):
        if self.cmd_pending is not None:
            return SLVERR
        self.cmd = (n & 0xFFF) | ((1 << 16) if clear else 0)
        if not self.core_ready():
            self.cmd_status = CMD_ERROR
            return OKAY
        self.cmd_status = CMD_BUSY
        self.cmd_pending = (n & 0xFFF, clear)
        return OKAY

    def finish_command(self, forwarded=False):
        if self.cmd_pending is None:
            return None
        n, clear = self.cmd_pending
        self.cmd_pending = None
        result = self._operate(n, "clear" if clear else "read", 0, forwarded)
        self.result = [result.bytes & COUNT_MASK, result.bytes >> 32,
                       result.packets & COUNT_MASK, result.packets >> 32]
        self.cmd_status = CMD_DONE
        if result.corrected:
            self.cmd_status |= CMD_CORRECTED
        if result.uncorrectable:
            self.cmd_status |= CMD_UNCORRECTABLE
        return result

    def command(self, n, clear=False, forwarded=False):
        if self.start_command(n, clear) != OKAY or self.cmd_pending is None:
            return None
        return self.finish_command(forwarded)

    # registers

    def read(self, addr):
        if addr == ID:
            return ID_VALUE, OKAY
        if addr == CONFIG:
            return self.width & 0xF, OKAY
        if addr == STATUS:
            value = int(self.core_in_reset) | (int(self.init_done) << 1)
            value |= int(self.armed is not None) << 2
            return value, OKAY
        if addr == SET_ENABLE:
            return self.set_enable, OKAY
        if addr == IRQ_ENABLE:
            return self.irq_enable, OKAY
        if addr == IRQ_STATUS:
            return self.irq_status, OKAY
        if addr == ECC_CORR_LIMIT:
            return self.corr_limit, OKAY
        if addr == ECC_CORR_COUNT:
            return self.corr_count, OKAY
        if addr == ECC_UNCORR_COUNT:
            return self.uncorr_count, OKAY
        if addr == ECC_LAST_FAIL:
            return self.last_fail, OKAY
        if addr == INJ_TARGET:
            return self.inj_target, OKAY
        if addr == INJ_BITS:
            return self.inj_bits, OKAY
        if addr == INJ_CTRL:
            return 0, OKAY
        if addr == CMD:
            return self.cmd, OKAY
        if addr == CMD_STATUS:
            return self.cmd_status, OKAY
        results = {RESULT_BYTES_LO: 0, RESULT_BYTES_HI: 1,
                   RESULT_PACKETS_LO: 2, RESULT_PACKETS_HI: 3}
        if addr in results:
            return self.result[results[addr]], OKAY
        return 0, SLVERR

    def write(self, addr, data, strobe=0xF):
        mapped = {ID, CONFIG, STATUS, SET_ENABLE, IRQ_ENABLE, IRQ_STATUS,
                  ECC_CORR_LIMIT, ECC_CORR_COUNT, ECC_UNCORR_COUNT,
                  ECC_LAST_FAIL, INJ_TARGET, INJ_BITS, INJ_CTRL, CMD,
                  CMD_STATUS, RESULT_BYTES_LO, RESULT_BYTES_HI,
                  RESULT_PACKETS_LO, RESULT_PACKETS_HI}
        if addr not in mapped:
            return SLVERR
        if strobe == 0:
            return OKAY
        if addr == CMD:
            if self.cmd_pending is not None:
                return SLVERR
            value = merge(self.cmd, data, strobe) & 0x1_0FFF
            return self.start_command(value & 0xFFF, bool(value >> 16))
        if addr in (SET_ENABLE, ECC_CORR_COUNT, ECC_UNCORR_COUNT, INJ_CTRL):
            if self.core_in_reset:
                self.pending_core_writes.append((addr, data, strobe))
            else:
                self._write_core(addr, data, strobe)
            return OKAY
        if addr == IRQ_ENABLE:
            self.irq_enable = merge(self.irq_enable, data, strobe) & IRQ_BITS
        elif addr == IRQ_STATUS:
            self.irq_status &= ~(data & strobe_mask(strobe)) & IRQ_BITS
        elif addr == ECC_CORR_LIMIT:
            self.corr_limit = merge(self.corr_limit, data, strobe) & COUNT_MASK
            self.limit_written = True
        elif addr == INJ_TARGET:
            self.inj_target = merge(self.inj_target, data, strobe) & 0xFFF
        elif addr == INJ_BITS:
            self.inj_bits = merge(self.inj_bits, data, strobe) & 0x1_7F7F
        return OKAY

    def _write_core(self, addr, data, strobe):
        if addr == SET_ENABLE:
            self.set_enable = merge(self.set_enable, data, strobe) & 0xFFFF
        elif addr == ECC_CORR_COUNT:
            self.corr_count = 0
            self.count_cleared = True
        elif addr == ECC_UNCORR_COUNT:
            self.clear_uncorr()
        elif addr == INJ_CTRL:
            if data & strobe_mask(strobe) & 1:
                self.armed = (self.inj_target, flip_mask(self.inj_bits))


def strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if (strobe >> lane) & 1:
            mask |= 0xFF << (8 * lane)
    return mask


def merge(old, data, strobe):
    mask = strobe_mask(strobe)
    return (old & ~mask) | (data & mask)


def double_errors():
    """Every pair of distinct bit positions of a word."""
    return combinations(range(WORD_BITS), 2)
