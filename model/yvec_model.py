#!/usr/bin/env python3
import argparse
import random
import sys

BANDS = 4
LINES = 8
LAGS = 4
DISTURBERS = 7
FRACTION_BITS = 11
RAM_WORDS = 256
NODE_ID = 0x59564543

# ring operations
REG_READ, REG_WRITE, TAP_WRITE, TAP_READ, SWITCH, ENGINE_STATUS = 1, 2, 3, 4, 5, 6
TAP_OPS = (TAP_WRITE, TAP_READ, SWITCH, ENGINE_STATUS)

# reply codes
REPLY_DONE, REPLY_QUEUED, REPLY_BUSY, REPLY_CORE_RESET, REPLY_BAD_OP = 1, 2, 3, 4, 5

# outcome results
OK, REFUSED_LIVE, REFUSED_PENDING, BAD_ADDRESS, CORE_RESET = 0, 1, 2, 3, 4

# node registers
ID, CONTROL, QUEUE, RETIRE, OUTCOME0, SCRATCH = 0x00, 0x01, 0x02, 0x03, 0x04, 0x08


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-32768, min(32767, value))


def disturber_line(victim, index):
    return index if index < victim else index + 1


def finish(acc):
    # Round half up, then floor-shift: Python's >> floors negative numbers. A tie (fraction
    # exactly one half) goes to the even neighbour, so the upper one loses bit 0.
    half = 1 << (FRACTION_BITS - 1)
    rounded = (acc + half) >> FRACTION_BITS
    if acc & ((1 << FRACTION_BITS) - 1) == half:
        rounded &= ~1
    return saturate16(rounded)


def precode(history, taps):
    """history[k][line] is the vector k steps back; taps[v][k][j] or None when no set is live."""
    result = []
    for victim in range(LINES):
        acc = history[0][victim] << FRACTION_BITS
        if taps is not None:
            for lag in range(LAGS):
                for index in range(DISTURBERS):
                    sample = history[lag][disturber_line(victim, index)]
                    tap = taps[victim][lag][index]
                    if tap is None:
                        if sample:
                            raise ValueError(f"unwritten tap v{victim} k{lag} j{index} meets a nonzero sample")
                        continue
                    acc += tap * sample
        result.append(finish(acc))
    return result


class TapMemory:
    """Two single-port RAMs: A holds lanes 0 to 3, B lanes 4 and up."""

    def __init__(self, lanes=7):
        if lanes not in (5, 6, 7):
            raise ValueError("LANES must be 5, 6 or 7")
        self.lanes = lanes
        self.sets = 8 if lanes == 7 else 4
        self.words = -(-DISTURBERS * LAGS // lanes)
        self.ram = [[None] * lanes for _ in range(RAM_WORDS)]

    def locate(self, tap_set, victim, lag, line):
        if not 0 <= line < DISTURBERS or not 0 <= tap_set < self.sets:
            return None
        word, lane = divmod(DISTURBERS * lag + line, self.lanes)
        if self.lanes == 7:
            address = tap_set << 5 | victim << 2 | word
        else:
            address = tap_set << 6 | victim << 3 | word
        return address, lane

    def write(self, tap_set, victim, lag, line, value):
        address, lane = self.locate(tap_set, victim, lag, line)
        self.ram[address][lane] = signed(value, 12)

    def read(self, tap_set, victim, lag, line):
        address, lane = self.locate(tap_set, victim, lag, line)
        return self.ram[address][lane]

    def taps(self, tap_set):
        return [[[self.read(tap_set, victim, lag, line) for line in range(DISTURBERS)]
                 for lag in range(LAGS)] for victim in range(LINES)]

    def words_of(self, address):
        """(RAM A word, RAM B word) as stored, unwritten lanes as zero."""
        lanes = [(value or 0) & 0xFFF for value in self.ram[address]]
        ram_a = sum(value << 12 * lane for lane, value in enumerate(lanes[:4]))
        ram_b = sum(value << 12 * lane for lane, value in enumerate(lanes[4:]))
        return ram_a, ram_b


class Engine:
    def __init__(self, lanes=7):
        self.memory = TapMemory(lanes)
        self.reset()

    def reset(self):
        self.history = [[0] * LINES for _ in range(LAGS)]
        self.live = None
        self.pending = None

    def write(self, tap_set, victim, lag, line, value):
        if self.memory.locate(tap_set, victim, lag, line) is None:
            return BAD_ADDRESS
        if tap_set == self.live:
            return REFUSED_LIVE
        if tap_set == self.pending:
            return REFUSED_PENDING
        self.memory.write(tap_set, victim, lag, line, value)
        return OK

    def read(self, tap_set, victim, lag, line):
        if self.memory.locate(tap_set, victim, lag, line) is None:
            return BAD_ADDRESS, 0
        value = self.memory.read(tap_set, victim, lag, line)
        if value is None:
            raise ValueError(f"read of unwritten tap s{tap_set} v{victim} k{lag} j{line}")
        return OK, value & 0xFFFF

    def switch(self, tap_set):
        if not 0 <= tap_set < self.memory.sets:
            return BAD_ADDRESS
        self.pending = None if tap_set == self.live else tap_set
        return OK

    def status(self):
        data = 0
        if self.live is not None:
            data |= 0x80 | self.live << 4
        if self.pending is not None:
            data |= 0x08 | self.pending
        return data

    def vector(self, samples, first):
        if first and self.pending is not None:
            self.live, self.pending = self.pending, None
        self.history = [[signed(sample, 16) for sample in samples]] + self.history[:LAGS - 1]
        taps = self.memory.taps(self.live) if self.live is not None else None
        return precode(self.history, taps)


def header(op, hop=0, served=0, band=0, tap_set=0, victim=0, lag=0, line=0, address=0):
    word = served << 31 | (hop & 0x7F) << 24 | (op & 0xF) << 20
    if op in (REG_READ, REG_WRITE):
        return word | address & 0xFF
    return word | (band & 3) << 18 | (tap_set & 7) << 15 | (victim & 7) << 12 | (lag & 3) << 10 | (line & 7) << 7


def fields(word):
    return {"served": word >> 31 & 1, "hop": word >> 24 & 0x7F, "op": word >> 20 & 0xF, "band": word >> 18 & 3,
            "set": word >> 15 & 7, "victim": word >> 12 & 7, "lag": word >> 10 & 3, "line": word >> 7 & 7,
            "address": word & 0xFF}


def reply_word(code, sequence=0):
    return (code & 0xF) << 28 | sequence & 0xFF


def outcome_word(done, waiting, result, sequence, data):
    return done << 31 | waiting << 30 | (result & 0xF) << 24 | (sequence & 0xFF) << 16 | data & 0xFFFF


class Node:
    """The ring node at transaction level. Queued commands run when the block settles."""

    def __init__(self):
        self.core_in_reset = False
        self.ring_reset()

    def ring_reset(self):
        self.sequence = 0
        self.entries = [None] * 4
        self.scratch = 0
        self.flag = True

    def core_reset(self):
        self.flag = True
        for entry in self.entries:
            if entry is not None and not entry["done"]:
                entry.update(done=True, result=CORE_RESET, data=0)

    def register(self, address):
        if address == ID:
            return NODE_ID
        if address == CONTROL:
            return int(self.flag) | int(self.core_in_reset) << 1
        if address == QUEUE:
            return self.sequence | sum(entry is not None for entry in self.entries) << 8
        if OUTCOME0 <= address < OUTCOME0 + 4:
            entry = self.entries[address - OUTCOME0]
            if entry is None:
                return 0
            return outcome_word(int(entry["done"]), int(not entry["done"]), entry["result"], entry["sequence"], entry["data"])
        if address == SCRATCH:
            return self.scratch
        return 0

    def write_register(self, address, value):
        if address == CONTROL and value & 1 and not self.core_in_reset:
            self.flag = False
        elif address == RETIRE:
            for index in range(4):
                entry = self.entries[index]
                if value >> index & 1 and entry is not None and entry["done"]:
                    self.entries[index] = None
        elif address == SCRATCH:
            self.scratch = value & 0xFFFFFFFF

    def serve(self, head, data):
        """The reply word of a frame addressed to this node."""
        op = head >> 20 & 0xF
        if op == REG_READ:
            return self.register(head & 0xFF)
        if op == REG_WRITE:
            self.write_register(head & 0xFF, data)
            return reply_word(REPLY_DONE, self.sequence)
        if op not in TAP_OPS:
            return reply_word(REPLY_BAD_OP, self.sequence)
        if self.flag or self.core_in_reset:
            return reply_word(REPLY_CORE_RESET, self.sequence)
        index = self.sequence % 4
        if self.entries[index] is not None:
            return reply_word(REPLY_BUSY, self.sequence)
        self.entries[index] = {"sequence": self.sequence, "header": head, "data": data, "done": False,
                               "result": 0, "executed": False}
        self.sequence = (self.sequence + 1) % 256
        return reply_word(REPLY_QUEUED, self.entries[index]["sequence"])

    def waiting(self):
        return sorted((entry for entry in self.entries if entry is not None and not entry["done"]),
                      key=lambda entry: (entry["sequence"] - self.sequence) % 256)


class Block:
    def __init__(self, lanes=7):
        self.engines = [Engine(lanes) for _ in range(BANDS)]
        self.node = Node()

    def core_reset(self):
        for engine in self.engines:
            engine.reset()
        self.node.core_reset()

    def ring_reset(self):
        self.node.ring_reset()

    def frame(self, words):
        """Three ring words in, three out. Only frames addressed here are served."""
        head, data, reply = words
        if head >> 31 & 1:
            return [head, data, reply]
        if head >> 24 & 0x7F:
            return [head - (1 << 24), data, reply]
        return [head | 1 << 31, data, self.node.serve(head, data)]

    def execute(self, entry):
        info = fields(entry["header"])
        engine = self.engines[info["band"]]
        address = (info["set"], info["victim"], info["lag"], info["line"])
        data = 0
        if info["op"] == TAP_WRITE:
            result = engine.write(*address, entry["data"] & 0xFFF)
        elif info["op"] == TAP_READ:
            result, data = engine.read(*address)
        elif info["op"] == SWITCH:
            result = engine.switch(info["set"])
        else:
            result, data = OK, engine.status()
        entry.update(done=True, result=result, data=data)

    def settle(self):
        for entry in self.node.waiting():
            self.execute(entry)

    def vector(self, band, samples, first):
        return self.engines[band].vector(samples, first)


# HELPERS FOR CASES

def pack_lanes(samples, bits=16):
    return sum((sample & ((1 << bits) - 1)) << bits * lane for lane, sample in enumerate(samples))


def unpack_lanes(word, count=LINES, bits=16):
    return [signed(word >> bits * lane, bits) for lane in range(count)]


def self_check():
    # rounding ties go to the even neighbour, saturation both ways
    assert finish(1024) == 0 and finish(-1024) == 0 and finish(3072) == 2 and finish(-3072) == -2
    assert finish(1025) == 1 and finish(1023) == 0 and finish(-1025) == -1 and finish(-1023) == 0
    assert finish((32766 << 11) + 1024) == 32766 and finish((32767 << 11) + 1024) == 32767
    assert finish((32768 << 11) + 1024) == 32767
    assert finish((-32767 << 11) - 1024) == -32768 and finish((-32768 << 11) - 1024) == -32768
    assert finish((-32769 << 11) - 1024) == -32768
    assert finish(32767 << 11) == 32767 and finish(-32768 << 11) == -32768
    assert finish(40000 << 11) == 32767 and finish(-40000 << 11) == -32768

    # full scale taps and samples stay within 33 bits
    history = [[-32768] * LINES for _ in range(LAGS)]
    worst = -32768 * (1 << FRACTION_BITS) + LAGS * DISTURBERS * (-2048) * -32768
    assert abs(worst) < 1 << 32
    assert precode(history, [[[-2048] * 7] * 4] * 8) == [32767] * 8
    assert precode(history, [[[2047] * 7] * 4] * 8) == [-32768] * 8

    # word and lane map for every LANES value
    for lanes in (5, 6, 7):
        memory = TapMemory(lanes)
        seen = set()
        for tap_set in range(memory.sets):
            for victim in range(LINES):
                for lag in range(LAGS):
                    for line in range(DISTURBERS):
                        place = memory.locate(tap_set, victim, lag, line)
                        assert place not in seen and place[0] < RAM_WORDS and place[1] < lanes
                        seen.add(place)
        assert memory.locate(0, 0, 0, 7) is None
        assert (memory.locate(4, 0, 0, 0) is None) == (lanes != 7)
    assert TapMemory(7).locate(5, 3, 2, 6) == (5 << 5 | 3 << 2 | 2, 6)
    assert TapMemory(6).locate(1, 2, 3, 6) == (1 << 6 | 2 << 3 | 4, 3)

    # no set live after reset, refusals, switch rules
    engine = Engine()
    samples = [1000, -2000, 3000, -4000, 5000, -6000, 7000, -8000]
    assert engine.vector(samples, True) == samples and engine.status() == 0
    assert engine.write(3, 0, 0, 0, 512) == OK
    assert engine.switch(3) == OK and engine.status() == 0x0B
    assert engine.write(3, 0, 0, 1, 1) == REFUSED_PENDING
    assert engine.write(3, 0, 0, 7, 1) == BAD_ADDRESS
    assert engine.vector(samples, False) == samples
    block_taps = engine.memory
    for victim in range(LINES):
        for lag in range(LAGS):
            for line in range(DISTURBERS):
                if block_taps.read(3, victim, lag, line) is None:
                    block_taps.write(3, victim, lag, line, 0)
    assert engine.vector(samples, True)[0] == 1000 - 500 and engine.status() == 0xB0
    assert engine.write(3, 0, 0, 2, 1) == REFUSED_LIVE
    assert engine.switch(5) == OK and engine.switch(3) == OK and engine.status() == 0xB0
    engine.reset()
    assert engine.status() == 0 and engine.vector(samples, True) == samples
    assert engine.read(3, 0, 0, 0) == (OK, 512)

    # ring node: queueing, busy, retire, flag
    block = Block()
    assert block.frame([header(REG_READ, address=ID), 0, 0])[2] == NODE_ID
    assert block.frame([header(ENGINE_STATUS), 0, 0])[2] >> 28 == REPLY_CORE_RESET
    block.frame([header(REG_WRITE, address=CONTROL), 1, 0])
    replies = [block.frame([header(ENGINE_STATUS, band=band % 4), 0, 0])[2] for band in range(5)]
    assert [reply >> 28 for reply in replies] == [REPLY_QUEUED] * 4 + [REPLY_BUSY]
    assert block.frame([header(REG_READ, address=QUEUE), 0, 0])[2] == 4 << 8 | 4
    block.settle()
    block.frame([header(REG_WRITE, address=RETIRE), 0xF, 0])
    assert block.frame([header(REG_READ, address=QUEUE), 0, 0])[2] == 4
    assert block.frame([header(7), 0, 0])[2] >> 28 == REPLY_BAD_OP
    assert block.frame([header(REG_READ, hop=3, address=ID), 5, 6]) == [header(REG_READ, hop=2, address=ID), 5, 6]


def print_map(lanes):
    memory = TapMemory(lanes)
    for victim in range(LINES):
        for lag in range(LAGS):
            places = [memory.locate(0, victim, lag, line) for line in range(DISTURBERS)]
            print(f"v{victim} k{lag}: " + " ".join(f"{address:3d}.{lane}" for address, lane in places))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Yeoville-VEC reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check", help="run the model's own consistency checks")
    mapping = commands.add_parser("map", help="print word.lane of every tap of set 0")
    mapping.add_argument("--lanes", type=int, default=7, choices=(5, 6, 7))
    vector = commands.add_parser("precode", help="precode random vectors with random taps")
    vector.add_argument("--seed", type=int, default=1)
    vector.add_argument("--count", type=int, default=4)
    arguments = parser.parse_args(argv)

    if arguments.command == "check":
        self_check()
        print("model check passed")
    elif arguments.command == "map":
        print_map(arguments.lanes)
    else:
        generator = random.Random(arguments.seed)
        engine = Engine()
        for victim in range(LINES):
            for lag in range(LAGS):
                for line in range(DISTURBERS):
                    engine.write(0, victim, lag, line, generator.randrange(-2048, 2048))
        engine.switch(0)
        for number in range(arguments.count):
            samples = [generator.randrange(-32768, 32768) for _ in range(LINES)]
            result = engine.vector(samples, number == 0)
            print(f"{pack_lanes(samples):032x} -> {pack_lanes(result):032x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
