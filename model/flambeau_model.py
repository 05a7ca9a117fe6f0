"""Layer-level reference model of the attention engine.

The model takes the input stream as a list of beats and returns the output
beats that the engine must give, with the number of error and done pulses.
Outputs of a layer that is aborted or cut by reset are marked optional: the
engine may give any prefix of them. A layer gives done when it completes and
when a configuration packet aborts it, but not when reset cuts it.
"""

from dataclasses import dataclass, field

import numerics

SPATIAL = 0
TEMPORAL = 1

CONFIG = 0
QUERY = 1
KEY = 2
VALUE = 3

# error event kinds, as the case files code them
PARTIAL_TOKEN = 1
CONFIG_WITHOUT_LAST = 2
BROKEN_GROUP = 3
DROPPED_TOKEN = 4
CONFIG_OUT_OF_RANGE = 5
ABORT = 6

TILE = 16
MAX_FRAMES = 8
MAX_PATCHES = 256
BEAT_BYTES = 32


@dataclass(frozen=True)
class Config:
    mode: int
    frames: int
    patches: int
    score_scale: int
    out_scale: int


@dataclass
class Beat:
    data: int
    kind: int
    last: int
    pause: bool = False
    reset: bool = False


@dataclass
class OutputBeat:
    data: int
    last: int
    optional: bool
    layer: int


@dataclass
class Event:
    beat: int
    kind: int
    bounded: bool


@dataclass
class Layer:
    number: int
    config: Config
    slots: list
    filled: dict = field(default_factory=dict)
    state: str = "active"

    def complete(self):
        return len(self.filled) == len(self.slots)


@dataclass
class Result:
    outputs: list
    errors: int
    dones: int
    layers: list
    events: list


def encode_config(config):
    word = config.mode & 1
    word |= (config.frames & 0xF) << 8
    word |= (config.patches & 0x1FF) << 16
    word |= (config.score_scale & 0xFFFF) << 32
    word |= (config.out_scale & 0xFFFFFFFF) << 64
    return word


def decode_config(word):
    """Config of a configuration beat, or None when a field is out of range."""
    mode = word & 1
    frames = (word >> 8) & 0xF
    patches = (word >> 16) & 0x1FF
    score_scale = (word >> 32) & 0xFFFF
    out_scale = (word >> 64) & 0xFFFFFFFF
    if not 1 <= frames <= MAX_FRAMES:
        return None
    if not 1 <= patches <= MAX_PATCHES:
        return None
    if score_scale >> 15 or not 100 <= (score_scale >> 7) & 0xFF <= 128:
        return None
    if out_scale >> 31 or not 104 <= (out_scale >> 23) & 0xFF <= 150:
        return None
    return Config(mode, frames, patches, score_scale, out_scale)


def token_beats(token):
    """Two beat words of a 64-byte INT8 token."""
    words = []
    for beat in range(2):
        word = 0
        for b in range(BEAT_BYTES):
            word |= (token[beat * BEAT_BYTES + b] & 0xFF) << (8 * b)
        words.append(word)
    return words


def beats_token(words):
    token = []
    for word in words:
        for b in range(BEAT_BYTES):
            byte = (word >> (8 * b)) & 0xFF
            token.append(byte - 256 if byte >= 128 else byte)
    return token


def tile_sizes(patches):
    return [min(TILE, patches - start) for start in range(0, patches, TILE)]


def token_sequence(config):
    """Expected token slots in stream order: (kind, frame, patch)."""
    frames, patches = config.frames, config.patches
    if config.mode == SPATIAL:
        slots = []
        for f in range(frames):
            for kind in (KEY, VALUE, QUERY):
                slots += [(kind, f, p) for p in range(patches)]
        return slots

    def tile_kv(t, kind):
        base = TILE * t
        return [(kind, f, base + p) for f in range(frames) for p in range(sizes[t])]

    def tile_queries(t):
        base = TILE * t
        return [(QUERY, f, base + p) for p in range(sizes[t]) for f in range(frames)]

    sizes = tile_sizes(patches)
    slots = tile_kv(0, KEY) + tile_kv(0, VALUE)
    for t in range(len(sizes)):
        keys = tile_kv(t + 1, KEY) if t + 1 < len(sizes) else []
        values = tile_kv(t + 1, VALUE) if t + 1 < len(sizes) else []
        for i, query in enumerate(tile_queries(t)):
            slots.append(query)
            if i < len(keys):
                slots += [keys[i], values[i]]
    return slots


def output_rows(config):
    """Output rows in stream order: (frame, patch, tlast)."""
    frames, patches = config.frames, config.patches
    rows = []
    if config.mode == SPATIAL:
        for f in range(frames):
            rows += [(f, p, int(p == patches - 1)) for p in range(patches)]
        return rows
    for t, size in enumerate(tile_sizes(patches)):
        base = TILE * t
        for f in range(frames):
            rows += [(f, base + p, int(p == size - 1)) for p in range(size)]
    return rows


def row_operands(config, frame, patch):
    """Slots of the query, keys and values of one row, keys in key order."""
    if config.mode == SPATIAL:
        keys = [(KEY, frame, k) for k in range(config.patches)]
        values = [(VALUE, frame, k) for k in range(config.patches)]
    else:
        keys = [(KEY, k, patch) for k in range(config.frames)]
        values = [(VALUE, k, patch) for k in range(config.frames)]
    return (QUERY, frame, patch), keys, values


def layer_outputs(layer, optional):
    """Output beats of a layer: all rows, or the prefix whose operands have arrived."""
    config = layer.config
    beats = []
    for frame, patch, last in output_rows(config):
        query, keys, values = row_operands(config, frame, patch)
        needed = [query] + keys + values
        if not all(slot in layer.filled for slot in needed):
            break
        out = numerics.attend_row(
            layer.filled[query],
            [layer.filled[slot] for slot in keys],
            [layer.filled[slot] for slot in values],
            config.score_scale,
            config.out_scale,
        )
        first, second = token_beats(out)
        beats.append(OutputBeat(first, 0, optional, layer.number))
        beats.append(OutputBeat(second, last, optional, layer.number))
    if not optional:
        assert len(beats) == 2 * len(output_rows(config))
    return beats


class Engine:
    def __init__(self):
        self.errors = 0
        self.dones = 0
        self.layers = []
        self.events = []
        self.current = None
        self.partial = []
        self.index = 0
        self.idle()

    def idle(self):
        """Nothing is held: start of the stream, after a reset, or after a pause with no layer active."""
        self.started = False
        self.config_held = False
        self.queries = 0
        self.buffered = 0

    def may_wait(self):
        """A token ahead of the current beat can be held, so its judgement can be late.

        A query waits for the prefetch register only behind another query of its layer, and a key or
        value token waits for the write buffer only once rows can read the stores, which needs a query.
        A legal configuration packet behind a started layer is held until done or waits for the abort.
        """
        return self.config_held or self.queries >= 2 or self.buffered >= 2

    def error(self, kind):
        self.errors += 1
        self.events.append(Event(self.index, kind, kind != ABORT and not self.may_wait()))

    def finish(self, layer, state):
        layer.state = state
        if state in ("done", "aborted"):
            self.dones += 1
        if self.current is layer:
            self.current = None

    def config_packet(self, word):
        config = decode_config(word)
        if config is None:
            self.error(CONFIG_OUT_OF_RANGE)
            return
        if self.current is not None:
            self.error(ABORT)
            self.finish(self.current, "aborted")
        if self.started:
            self.config_held = True
        self.started = True
        self.queries = 0
        self.buffered = 0
        layer = Layer(len(self.layers), config, token_sequence(config))
        self.layers.append(layer)
        self.current = layer

    def token(self, kind, token):
        layer = self.current
        if layer is None:
            self.error(DROPPED_TOKEN)
            return
        slot = layer.slots[len(layer.filled)]
        if slot[0] != kind:
            self.error(DROPPED_TOKEN)
            return
        layer.filled[slot] = token
        if kind == QUERY:
            self.queries += 1
        elif self.queries > 0:
            self.buffered += 1
        if layer.complete():
            self.finish(layer, "done")

    def reset(self):
        if self.current is not None:
            self.finish(self.current, "cut")
        self.partial = []
        self.idle()

    def beat(self, beat):
        if beat.kind == CONFIG:
            if self.partial:
                self.error(PARTIAL_TOKEN)
                self.partial = []
            if beat.last:
                self.config_packet(beat.data)
            else:
                self.error(CONFIG_WITHOUT_LAST)
            return
        self.partial.append(beat)
        if not beat.last:
            return
        group = self.partial
        self.partial = []
        if len(group) != 2 or group[0].kind != group[1].kind:
            self.error(BROKEN_GROUP)
            return
        self.token(beat.kind, beats_token([group[0].data, group[1].data]))


def run(beats):
    """Expected outputs, error and done counts and error events of an input stream.

    A beat marked as a reset point is offered right after a reset of the
    engine. The beat just before a reset point is never offered, so the
    layer that the reset cuts is never complete. Before a beat marked as a
    pause every started layer has given done, so with no layer active the
    engine holds nothing.
    """
    engine = Engine()
    for index, beat in enumerate(beats):
        if index + 1 < len(beats) and beats[index + 1].reset:
            continue
        if beat.reset:
            engine.reset()
        elif beat.pause and engine.current is None:
            engine.idle()
        engine.index = index
        engine.beat(beat)
    outputs = []
    for layer in engine.layers:
        outputs += layer_outputs(layer, layer.state != "done")
    return Result(outputs, engine.errors, engine.dones, engine.layers, engine.events)
