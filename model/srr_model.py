# Malaga-SRR reference model

"""Transaction-level model of Malaga-SRR.

Command words go in through command(), which returns the status-stream words
that the word completes. Tile requests go in through tile_request(), which
returns the core-link words of one tile. reset() is a core reset. A word is a
(last, data) pair with data as a 128-bit integer.

Input that the interface leaves undefined raises ModelError. Input whose
result depends on a reading of the interface that a design could take either
way is served with the model's reading and noted in SrrModel.ambiguities, so
a case generator can steer clear of it.
"""

BLOCKS = 32
BLOCK_BITS = 256
WORD_MASK = (1 << 128) - 1
VERSIONS = 1024
BUCKETS = 1024
DRAWS = 256
LINKS = 2048
BINS = 256
GRID = 16
CONFIGS = 4
ENGINES = 6

KIND_CONFIG = 0x01
KIND_PASS = 0x02
KIND_WRITE = 0x03
KIND_DRAW = 0x04
KIND_STATUS = 0x10
KIND_COMPLETE = 0x11
KIND_TOKEN = 0x20
KIND_TILE_END = 0x21

RECORD_WORDS = {KIND_WRITE: 5, KIND_DRAW: 2}

OVERFLOW_DRAWS = 1
OVERFLOW_LINKS = 2
OVERFLOW_VERSIONS = 4

RESULT_OVERFLOW = 1
RESULT_NO_CONFIG = 2
RESULT_BAD_RECORD = 4


class ModelError(Exception):
    pass


def bucket_of(data):
    bucket = 0
    for field in range(26):
        bucket ^= (data >> (10 * field)) & 0x3FF
    return bucket


def bank_of(version):
    bank = 0
    for field in range(5):
        bank ^= (version >> (2 * field)) & 3
    return bank


def merge_words(old, new, mask):
    for word in range(8):
        if mask >> word & 1:
            field = 0xFFFFFFFF << (32 * word)
            old = (old & ~field) | (new & field)
    return old


def block_words(data):
    return [data & WORD_MASK, data >> 128]


class Config:
    def __init__(self, width, height, base_version, restart):
        self.width = min(width, GRID)
        self.height = min(height, GRID)
        self.base_version = base_version
        self.restart = restart


class StateStore:
    def __init__(self):
        self.slots = [[0, 0] for _ in range(BLOCKS)]
        self.current = [0] * BLOCKS
        self.dirty = [False] * BLOCKS

    def current_data(self, block):
        return self.slots[block][self.current[block]]

    def pending_data(self, block):
        return self.slots[block][1 - self.current[block]]

    def latest(self, block):
        if self.dirty[block]:
            return self.pending_data(block)
        return self.current_data(block)

    def write(self, block, mask, data):
        pending = 1 - self.current[block]

        # Seed the pending slot of a clean block
        if not self.dirty[block]:
            self.slots[block][pending] = self.current_data(block)
            self.dirty[block] = True

        self.slots[block][pending] = merge_words(self.slots[block][pending], data, mask)

    def mark_all_dirty(self):
        for block in range(BLOCKS):
            if not self.dirty[block]:
                self.current[block] ^= 1
                self.dirty[block] = True

    def compact(self, block):
        self.current[block] ^= 1
        self.dirty[block] = False
        return self.current_data(block)


class Dictionary:
    """Bucket index and block store with the version ring."""

    def __init__(self, refuse_stale=False):
        self.store = [None] * VERSIONS
        self.valid = [False] * BUCKETS
        self.index = [0] * BUCKETS
        self.next_version = 0
        self.refuse_stale = refuse_stale

    def clear_index(self):
        self.valid = [False] * BUCKETS
        self.index = [0] * BUCKETS

    def free(self, base_version):
        return (base_version - self.next_version - 1) % VERSIONS

    def live(self, version, base_version):
        """Whether a version may be referenced. The base revision takes every version, and the
        first ECO only those allocated since base_version, which a compare with the base alone
        cannot tell, since up to 1,023 versions are live."""
        if not self.refuse_stale:
            return True
        return (version - base_version) % VERSIONS < (self.next_version - base_version) % VERSIONS

    def lookup(self, data, base_version):
        """Return (version, hit), or (None, False) for a miss that cannot allocate."""
        bucket = bucket_of(data)
        if self.valid[bucket] and self.store[self.index[bucket]] == data and self.live(self.index[bucket], base_version):
            return self.index[bucket], True

        if (self.next_version + 1) % VERSIONS == base_version:
            return None, False

        version = self.next_version
        self.store[version] = data
        self.index[bucket] = version
        self.valid[bucket] = True
        self.next_version = (version + 1) % VERSIONS
        return version, False


class Pass:
    def __init__(self, pass_id, config, base_version):
        self.pass_id = pass_id
        self.configured = config is not None
        self.width = config.width if config else 0
        self.height = config.height if config else 0
        self.base_version = base_version

        # Figures
        self.draws = 0
        self.links = 0
        self.versions = 0
        self.hits = 0
        self.lookups = 0
        self.overflow = 0
        self.bad_record = False

        # Binning. Links are numbered from 0 in each pass in the order they are taken, so link k
        # lies in link-pool macro k mod 8.
        self.chains = [[] for _ in range(BINS)]
        self.chain_links = [[] for _ in range(BINS)]
        self.references = []
        self.contents = []

    def in_grid(self, x, y):
        return x < self.width and y < self.height

    def covered_bins(self, x_min, y_min, x_max, y_max):
        return [16 * y + x
                for y in range(y_min, y_max + 1)
                for x in range(x_min, x_max + 1)
                if self.in_grid(x, y)]

    def result_flags(self):
        flags = 0
        if self.overflow:
            flags |= RESULT_OVERFLOW
        if not self.configured:
            flags |= RESULT_NO_CONFIG
        if self.bad_record:
            flags |= RESULT_BAD_RECORD
        return flags


class Engine:
    def __init__(self):
        self.sent = [None] * BLOCKS

    def invalidate(self):
        self.sent = [None] * BLOCKS

    def serve(self, replay, bin_number, store):
        words = []
        x, y = bin_number & 15, bin_number >> 4
        chain = replay.chains[bin_number] if replay.in_grid(x, y) else []

        for draw in chain:
            references = replay.references[draw]
            mask = 0
            payload = []
            for block in range(BLOCKS):
                version = references[block]
                if self.sent[block] == version:
                    continue
                mask |= 1 << block
                self.sent[block] = version

                # Stop on a version rewritten since its draw, which only a moved base_version can cause
                data = store[version]
                if data != replay.contents[draw][block]:
                    raise ModelError(f"version {version} of block {block} was rewritten before draw {draw} was replayed")
                payload += block_words(data)

            words += [KIND_TOKEN, draw, mask] + payload

        words += [KIND_TILE_END, bin_number]
        return [(position == len(words) - 1, word) for position, word in enumerate(words)]


class SrrModel:
    def __init__(self):
        self.ambiguities = []
        self.reset()

    def reset(self):
        """Core reset."""
        self.state = StateStore()
        self.dictionary = Dictionary()
        self.configs = [None] * CONFIGS
        self.base_version = 0
        self.references = [None] * BLOCKS
        self.engines = [Engine() for _ in range(ENGINES)]
        self.active = None
        self.replay = None
        self.completed = []
        self.mode = "idle"
        self.record = []

    # Command input

    def command(self, data, last):
        """Take one command word and return the status words it completes."""
        if self.mode == "drop":
            if last:
                self.mode = "idle"
            return []

        if self.mode == "idle":
            kind = data & 0xFF
            self.record = []
            if kind == KIND_CONFIG:
                self.mode = "config"
            elif kind == KIND_PASS:
                self.mode = "header"
                self.replay = None
            else:
                self.mode = "idle" if last else "drop"
                return []

        self.record.append(data)
        handler = {"config": self._config_word, "header": self._header_word,
                   "pass": self._pass_word, "bad": self._bad_word}[self.mode]
        return handler(last)

    def _config_word(self, last):
        words = self.record
        if len(words) == 5:
            config_id = words[1] & 3
            width = words[2] & 0x1F
            height = (words[2] >> 8) & 0x1F
            self.configs[config_id] = Config(width, height, words[3] & 0x3FF, bool(words[4] & 1))
            self.mode = "idle" if last else "drop"
        elif last:
            self.mode = "idle"
        return []

    def _header_word(self, last):
        words = self.record
        if len(words) < 3:
            if not last:
                return []

            # A header cut short is a pass without a configuration and with a bad record
            pass_id = words[1] & 0xFFFFFFFF if len(words) == 2 else 0
            self._take_header(pass_id, None)
            self.active.bad_record = True
            self.mode = "idle"
            self.record = []
            return self._complete()

        self._take_header(words[1] & 0xFFFFFFFF, words[2] & 3)
        self.mode = "pass"
        self.record = []
        return self._complete() if last else []

    def _pass_word(self, last):
        words = self.record
        kind = words[0] & 0xFF
        length = RECORD_WORDS.get(kind)

        # Drop a bad record and the rest of the packet
        if length is None or (last and len(words) < length):
            self.active.bad_record = True
            self.mode = "bad"
            return self._bad_word(last)

        if len(words) < length:
            return []

        if kind == KIND_WRITE:
            self.state.write(words[1] & 0x1F, words[2] & 0xFF, words[3] | (words[4] << 128))
        else:
            rectangle = words[1]
            self._draw(rectangle & 15, (rectangle >> 8) & 15, (rectangle >> 16) & 15, (rectangle >> 24) & 15)
        self.record = []
        return self._complete() if last else []

    def _bad_word(self, last):
        return self._complete() if last else []

    # Pass start and end

    def _take_header(self, pass_id, config_id):
        config = None if config_id is None else self.configs[config_id]
        if config is not None:
            self.base_version = config.base_version
            if config.restart:
                self.dictionary.clear_index()
                self.dictionary.next_version = config.base_version

        self.active = Pass(pass_id, config, self.base_version)
        for engine in self.engines:
            engine.invalidate()
        self.state.mark_all_dirty()

    def _complete(self):
        active = self.active
        status = [KIND_STATUS, active.pass_id, active.draws, active.links, active.versions,
                  active.hits, self.dictionary.free(active.base_version), active.overflow]
        completion = [KIND_COMPLETE, active.pass_id, active.result_flags()]

        self.completed.append(active)
        self.replay = active
        self.active = None
        self.mode = "idle"
        return ([(index == 7, word) for index, word in enumerate(status)]
                + [(index == 2, word) for index, word in enumerate(completion)])

    # Draws

    def _overflow_causes(self, active, bins):
        causes = 0
        if active.draws == DRAWS:
            causes |= OVERFLOW_DRAWS
        if len(bins) > LINKS - active.links:
            causes |= OVERFLOW_LINKS
        return causes

    def _note_link_reading(self, active, bins, x_min, y_min, x_max, y_max):
        rectangle = max(0, x_max - x_min + 1) * max(0, y_max - y_min + 1)
        remaining = LINKS - active.links
        if (len(bins) > remaining) != (rectangle > remaining):
            self.ambiguities.append(f"pass {active.pass_id:#x}: link overflow differs between clipped and whole rectangle")

    def _draw(self, x_min, y_min, x_max, y_max):
        active = self.active
        bins = active.covered_bins(x_min, y_min, x_max, y_max)

        # Drop before lookup without a configuration or after an overflow
        if not active.configured:
            return
        if active.overflow:
            late = self._overflow_causes(active, bins)
            if late & ~active.overflow:
                self.ambiguities.append(f"pass {active.pass_id:#x}: dropped draw would add overflow cause {late:#x}")
            return

        self._note_link_reading(active, bins, x_min, y_min, x_max, y_max)
        causes = self._overflow_causes(active, bins)
        if causes == OVERFLOW_DRAWS | OVERFLOW_LINKS:
            self.ambiguities.append(f"pass {active.pass_id:#x}: draw and link overflow at one draw")
        if causes:
            active.overflow |= causes
            return

        # Compact dirty blocks in ascending order
        starved = False
        for block in range(BLOCKS):
            if not self.state.dirty[block]:
                continue
            data = self.state.compact(block)
            version, hit = self.dictionary.lookup(data, active.base_version)
            active.lookups += 1
            if hit:
                active.hits += 1
            elif version is None:
                starved = True
                continue
            else:
                active.versions += 1
            self.references[block] = version

        if starved:
            active.overflow |= OVERFLOW_VERSIONS
            return

        # Store the reference vector and append links
        number = active.draws
        active.draws += 1
        active.references.append(tuple(self.references))
        active.contents.append(tuple(self.dictionary.store[version] for version in self.references))
        for position, bin_number in enumerate(bins):
            active.chains[bin_number].append(number)
            active.chain_links[bin_number].append(active.links + position)
        active.links += len(bins)

    # Replay

    def tile_request(self, engine, bin_number):
        """Serve one tile request and return the engine's core-link words."""
        if self.replay is None:
            raise ModelError("tile request while replay is closed")
        return self.engines[engine].serve(self.replay, bin_number & 0xFF, self.dictionary.store)
