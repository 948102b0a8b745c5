# Reference model of Oilbird-CTM at packet, tile and block level

from dataclasses import dataclass, replace

TYPE_DATA = 1
TYPE_CONFIG = 2
TYPE_STATUS = 3

MODE_BITS = {0: 2, 1: 3, 2: 4, 3: 8}
LEVELS = {
    2: [116, 387],
    3: [63, 194, 344, 551],
    4: [33, 99, 168, 241, 322, 414, 530, 700],
}
MAX_BEATS = 34
BEAT_BITS = 128
MASK128 = (1 << 128) - 1
IDENTITY_MAP = 0xE4

# pulse states in a tile
DATA = "data"
FILL = "fill"
EITHER = "either"


@dataclass(frozen=True)
class Config:
    p16: int = 1
    r256: int = 1
    mode: int = 2
    map: int = IDENTITY_MAP
    first: int = 0
    restart: int = 0

    @property
    def pulses(self):
        return 16 if self.p16 else 8

    @property
    def samples(self):
        return 256 if self.r256 else 128

    def partition(self, pol):
        return (self.map >> (2 * pol)) & 3

    def geometry(self):
        return (self.pulses, self.samples, self.mode)


# header beats

def header(kind, pol=0, tile=0, pulse=0, p16=0, r256=0, mode=0, map=0, restart=0):
    value = kind & 0xF
    value |= (pol & 3) << 4
    value |= (tile & 0xFF) << 8
    value |= (pulse & 0xF) << 16
    value |= (p16 & 1) << 20
    value |= (r256 & 1) << 21
    value |= (mode & 3) << 22
    value |= (map & 0xFF) << 24
    value |= (restart & 1) << 32
    return value


def config_header(cfg):
    return header(TYPE_CONFIG, tile=cfg.first, p16=cfg.p16, r256=cfg.r256,
                  mode=cfg.mode, map=cfg.map, restart=cfg.restart)


def data_header(pol, tile, pulse):
    return header(TYPE_DATA, pol=pol, tile=tile, pulse=pulse)


def status_header():
    return header(TYPE_STATUS)


def before(a, b):
    return 1 <= (b - a) & 0xFF <= 127


def is_permutation(map_value):
    return sorted((map_value >> (2 * k)) & 3 for k in range(4)) == [0, 1, 2, 3]


# packet lengths

def block_bits(mode):
    return 8 + 256 * MODE_BITS[mode]


def payload_beats(mode, samples):
    bits = (samples // 128) * block_bits(mode)
    return (bits + BEAT_BITS - 1) // BEAT_BITS


def packet_beats(mode, samples):
    return 1 + payload_beats(mode, samples)


# BAQ arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_code(mode, code, scale):
    n = MODE_BITS[mode]
    if mode == 3:
        return to_signed(code, 8) * scale
    magnitude = min((LEVELS[n][code & ((1 << (n - 1)) - 1)] * scale) >> 2, 32767)
    return -magnitude if code >> (n - 1) else magnitude


def sample_word(i_value, q_value):
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


# pulse payload: a list of blocks, each (scale, [(i_code, q_code)] * 128)

def encode_pulse(mode, blocks):
    n = MODE_BITS[mode]
    stream = 0
    position = 0
    for scale, codes in blocks:
        stream |= (scale & 0xFF) << position
        position += 8
        for i_code, q_code in codes:
            stream |= (i_code & ((1 << n) - 1)) << position
            position += n
            stream |= (q_code & ((1 << n) - 1)) << position
            position += n
    count = (position + BEAT_BITS - 1) // BEAT_BITS
    return [(stream >> (BEAT_BITS * k)) & MASK128 for k in range(count)]


def decode_pulse(mode, payload, samples):
    n = MODE_BITS[mode]
    stream = 0
    for k, beat in enumerate(payload):
        stream |= beat << (BEAT_BITS * k)
    position = 0
    words = []
    for _ in range(samples // 128):
        scale = (stream >> position) & 0xFF
        position += 8
        for _ in range(128):
            i_code = (stream >> position) & ((1 << n) - 1)
            position += n
            q_code = (stream >> position) & ((1 << n) - 1)
            position += n
            words.append(sample_word(decode_code(mode, i_code, scale),
                                     decode_code(mode, q_code, scale)))
    return words


# corner turn and beat order

def block_beats(pulses, samples, states, block):
    # states: one entry a pulse, (DATA or EITHER, words) or (FILL, None)
    beats = []
    bins = samples // 4
    halves = (0, 1) if pulses == 16 else (0,)
    for pair in range(bins // 2):
        for range_bin in (block * bins + 2 * pair, block * bins + 2 * pair + 1):
            for half in halves:
                data = 0
                fill = 0
                either = 0
                for j in range(8):
                    state, words = states[8 * half + j]
                    if state == FILL:
                        fill |= 1 << j
                        continue
                    data |= words[range_bin] << (32 * j)
                    if state == EITHER:
                        either |= 1 << j
                beats.append((data, fill, either))
    return beats


@dataclass
class Tile:
    number: int
    pulses: int
    samples: int
    mode: int
    pol: int
    states: dict

    def complete(self):
        return len(self.states) == self.pulses

    def blocks(self):
        ordered = [self.states[p] for p in range(self.pulses)]
        return [block_beats(self.pulses, self.samples, ordered, b) for b in range(4)]


@dataclass
class Forward:
    tile: int
    pulse: int
    pol: int
    cfg: Config
    words: list
    certain: bool = True


class Partition:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.base = 0
        self.open = {}
        self.done = []
        self.tiles = 0
        self.fills = 0
        self.stale = 0

    def _close_before(self, first, cfg, pol):
        while self.base != first:
            tile = self.open.pop(self.base, None)
            if tile is None:
                tile = Tile(self.base, cfg.pulses, cfg.samples, cfg.mode, pol, {})
            for pulse in range(tile.pulses):
                if pulse not in tile.states:
                    tile.states[pulse] = (FILL, None)
                    self.fills = (self.fills + 1) & 0xFFFF
            self._finish(tile)

    def _finish(self, tile):
        self.done.append(tile)
        self.tiles = (self.tiles + 1) & 0xFFFF
        self.base = (self.base + 1) & 0xFF

    def offer(self, packet):
        # returns False while the packet must wait at its link
        cfg = packet.cfg
        distance = (packet.tile - self.base) & 0xFF
        if distance >= 128:
            self.stale = (self.stale + 1) & 0xFFFF
            return True
        if distance >= 2:
            return False
        tile = self.open.get(packet.tile)
        if tile is None:
            tile = Tile(packet.tile, cfg.pulses, cfg.samples, cfg.mode, packet.pol, {})
            self.open[packet.tile] = tile
        if packet.pulse >= tile.pulses:
            return True
        if packet.pulse in tile.states:
            self.stale = (self.stale + 1) & 0xFFFF
            return True
        if (tile.pulses, tile.samples, tile.mode) != cfg.geometry() or packet.words is None:
            tile.states[packet.pulse] = (FILL, None)
            self.fills = (self.fills + 1) & 0xFFFF
        else:
            tile.states[packet.pulse] = (DATA if packet.certain else EITHER, packet.words)
        while self.base in self.open and self.open[self.base].complete():
            self._finish(self.open.pop(self.base))
        return True


class Model:
    def __init__(self):
        self.phases = []
        self.responses = [[] for _ in range(4)]
        self.core_reset()

    # resets

    def core_reset(self):
        self.configs = [Config() for _ in range(4)]
        self.drops = [0] * 4
        self.first_passed = [False] * 4
        self.fills_known = [True] * 4
        self.stale_known = [True] * 4
        self.partitions = [Partition(i) for i in range(4)]
        self.phases.append(self.partitions)
        self.drained = [0] * 4

    def ingest_reset(self, settled=False):
        # A reset after the links have been idle long enough loses nothing, because every
        # accepted packet has already been forwarded.
        if settled:
            return
        # pulses that were not drained yet may have been lost in the ingest FIFOs
        for part in self.partitions:
            tiles = part.done[self.drained[part.index]:] + list(part.open.values())
            for tile in tiles:
                self._weaken(tile)
            if tiles:
                self.in_flight(part.index)

    def in_flight(self, index):
        # A packet on its way to the partition at an ingest reset may be taken, cut and filled,
        # lost, or dropped as stale behind the restart's announcement, so the partition's fill
        # and stale counts stay open until the next core reset.
        self.fills_known[index] = False
        self.stale_known[index] = False

    @staticmethod
    def _weaken(tile):
        for pulse, (state, words) in tile.states.items():
            if state == DATA:
                tile.states[pulse] = (EITHER, words)

    def mark_drained(self):
        self.drained = [len(part.done) for part in self.partitions]

    # parser

    def parse(self, link, beats, certain=True, quiet=False):
        cfg = self.configs[link]
        kind = beats[0] & 0xF
        length = len(beats)
        if kind not in (TYPE_DATA, TYPE_CONFIG, TYPE_STATUS):
            return self._drop(link)
        if kind in (TYPE_CONFIG, TYPE_STATUS) and length != 1:
            return self._drop(link)
        if kind == TYPE_CONFIG:
            head = beats[0]
            new = Config(p16=(head >> 20) & 1, r256=(head >> 21) & 1, mode=(head >> 22) & 3,
                         map=(head >> 24) & 0xFF, first=(head >> 8) & 0xFF,
                         restart=(head >> 32) & 1)
            if not is_permutation(new.map):
                return self._drop(link)
            self.configs[link] = new
            self.first_passed[link] = False
            if new.restart:
                self._restart(new)
            return None
        if kind == TYPE_STATUS:
            self.responses[link].append(self.status(link, quiet))
            return None
        head = beats[0]
        pol = (head >> 4) & 3
        tile = (head >> 8) & 0xFF
        pulse = (head >> 16) & 0xF
        if pulse >= cfg.pulses:
            return self._drop(link)
        early = not self.first_passed[link] and before(tile, cfg.first)
        if not before(tile, cfg.first):
            self.first_passed[link] = True
        if cfg.restart and 2 <= (tile - cfg.first) & 0xFF < 128:
            self.configs[link] = replace(cfg, restart=0)
        if early or length > MAX_BEATS or length != packet_beats(cfg.mode, cfg.samples):
            self._drop(link)
            return cfg.partition(pol), Forward(tile, pulse, pol, cfg, None, certain)
        words = decode_pulse(cfg.mode, beats[1:], cfg.samples)
        return cfg.partition(pol), Forward(tile, pulse, pol, cfg, words, certain)

    def _restart(self, cfg):
        # The restart configuration itself closes the tiles before its first tile, with no
        # data packet needed. A partition that never saw a packet of a closed tile gives it
        # the polarization that the configuration's map sends to that partition.
        for pol in range(4):
            part = self.partitions[cfg.partition(pol)]
            if before(part.base, cfg.first):
                part._close_before(cfg.first, cfg, pol)

    def _drop(self, link):
        self.drops[link] = (self.drops[link] + 1) & 0xFFFF
        return None

    # link switch: round robin over links, one whole packet at a time

    def run(self, queues):
        pending = [None] * 4
        while any(queues) or any(pending):
            moved = False
            for link in range(4):
                if pending[link] is None and queues[link]:
                    beats, certain, quiet = queues[link].pop(0)
                    pending[link] = self.parse(link, beats, certain, quiet)
                    moved = True
                if pending[link] is not None:
                    index, packet = pending[link]
                    if self.partitions[index].offer(packet):
                        pending[link] = None
                        moved = True
            if not moved:
                raise RuntimeError("links deadlocked: a packet waits for a tile that never completes")

    # status response with its compare mask

    def status(self, link, quiet):
        cfg = self.configs[link]
        value = 0
        mask = 0
        field = 0xFFFF
        for k in range(4):
            value |= self.drops[k] << (16 * k)
            if quiet or k == link:
                mask |= field << (16 * k)
        # partition 3's stale counter would fall on the link and configuration fields at
        # [255:240], so the response carries the stale counters of partitions 0 to 2 only
        for i, part in enumerate(self.partitions):
            value |= part.tiles << (64 + 16 * i)
            value |= part.fills << (128 + 16 * i)
            if i < 3:
                value |= part.stale << (192 + 16 * i)
            if quiet:
                mask |= field << (64 + 16 * i)
                if i < 3 and self.stale_known[i]:
                    mask |= field << (192 + 16 * i)
                if self.fills_known[i]:
                    mask |= field << (128 + 16 * i)
        value |= link << 240
        value |= cfg.p16 << 242
        value |= cfg.r256 << 243
        value |= cfg.mode << 244
        value |= cfg.first << 248
        mask |= 0xFFFF << 240
        return value, mask

    # expected blocks per port

    def groups(self, partitions, final):
        # one group a tile number: the block of every polarization, in polarization order
        counts = [len(part.done) for part in partitions]
        total = max(counts) if not final else min(counts)
        if final and min(counts) != max(counts):
            raise RuntimeError("partitions end the run with different tile counts: %s" % counts)
        result = []
        for index in range(total):
            tiles = [part.done[index] for part in partitions if index < len(part.done)]
            for tile in tiles:
                if tile.number != index & 0xFF:
                    raise RuntimeError("tile %d read out in place of %d" % (tile.number, index & 0xFF))
            result.append(tiles)
        return result

    def complete_groups(self):
        return min(len(part.done) for part in self.partitions)
