# ============================================================================
# snn_model.py
# Untimed bit-exact model of the SNN array
# ============================================================================
"""Untimed reference model of the SNN array.
Gives the packets, memories and registers that the array must show."""

LANES        = 4
CORES        = 8
MARKER_LABEL = 0xFFFF

OKAY   = 0
SLVERR = 2

# Top registers (byte addresses)
TOP_ID     = 0x00000
TOP_STATUS = 0x00004
TOP_DROP   = 0x00008
TOP_ERRORS = 0x0000C
TOP_STEPS  = 0x00010
TOP_MATCH  = 0x01000
TOP_ROUTE  = 0x01004
TOP_CORES  = 0x80000
ID_VALUE   = 0x534E << 16 | CORES << 8 | LANES

# Core registers (word addresses)
LAYER_INPUT  = 0
LAYER_WEIGHT = 1
LAYER_OUTPUT = 2
LAYER_LABEL  = 3
LAYER_FIRE   = 4
CORE_STATUS  = 0x020
CORE_UPDATES = 0x021
CORE_CYCLES  = 0x022
CORE_LAST    = 0x023
MEMBRANE     = 0x800
WEIGHT       = 0x1000

LAYERS        = 4
ENTRIES       = 64
GROUP_SIZE    = 32
ROW_NEURONS   = 8
MEMBRANE_ROWS = 128
WEIGHT_ROWS   = 512
WORD_MAX      = 2**32 - 1


def core_address(core, word):
    """AXI4-Lite byte address of word address ``word`` in core ``core``."""
    return TOP_CORES | core << 16 | word << 2


def marker_packet():
    """The marker as the array sends it on spk_out."""
    return Packet(MARKER_LABEL, 0, [0] * GROUP_SIZE)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def _check(name, value, bits):
    if not isinstance(value, int) or not 0 <= value < 1 << bits:
        raise ValueError(f"{name} {value!r} does not fit {bits} bits")


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _merge(old, data, strb):
    mask = 0
    for byte in range(4):
        if strb >> byte & 1:
            mask |= 0xFF << 8 * byte
    return (old & ~mask) | (data & mask)


def _sat16(value):
    return max(-32768, min(32767, value))


def _pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << bits * index
    return word


def _unpack(word, bits, count):
    return [_signed(word >> bits * index, bits) for index in range(count)]


# ----------------------------------------------------------------------------
# Packet
# ----------------------------------------------------------------------------

class Packet:
    def __init__(self, label, bitmap, values):
        _check("label", label, 16)
        _check("bitmap", bitmap, 32)
        values = list(values)
        if len(values) != GROUP_SIZE:
            raise ValueError(f"a packet holds {GROUP_SIZE} values, not {len(values)}")
        for value in values:
            if not isinstance(value, int) or not -128 <= value <= 127:
                raise ValueError(f"value {value!r} is not a signed INT8")
        self.label = label
        self.bitmap = bitmap
        self.values = values

    def to_int(self):
        return self.label | self.bitmap << 16 | _pack(self.values, 8) << 48

    @staticmethod
    def from_int(x):
        _check("packet", x, 48 + 8 * GROUP_SIZE)
        return Packet(x & 0xFFFF, x >> 16 & WORD_MAX, _unpack(x >> 48, 8, GROUP_SIZE))

    def key(self):
        values = tuple(value if self.bitmap >> index & 1 else 0
                       for index, value in enumerate(self.values))
        return (self.label, self.bitmap, values)

    def __eq__(self, other):
        if not isinstance(other, Packet):
            return NotImplemented
        return self.key() == other.key()

    def __hash__(self):
        return hash(self.key())

    def __repr__(self):
        active = {index: value for index, value in enumerate(self.values)
                  if self.bitmap >> index & 1}
        return f"Packet(label=0x{self.label:04X}, bitmap=0x{self.bitmap:08X}, active={active})"


# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

class Layer:
    """One layer descriptor, held as fields and read back as register words."""

    MASKS = (0x807FFFFF, 0x000001FF, 0x0000FF7F, 0x0000FFFF, 0x0F0F7FFF)

    def __init__(self, words=(0, 0, 0, 0, 0)):
        self.words = [word & mask for word, mask in zip(words, self.MASKS)]
        self.input_base   = self.words[0] & 0xFFFF
        self.groups       = self.words[0] >> 16 & 0x7F
        self.enable       = self.words[0] >> 31 & 1
        self.weight_base  = self.words[1] & 0x1FF
        self.row_base     = self.words[2] & 0x7F
        self.rows         = self.words[2] >> 8 & 0xFF
        self.output_label = self.words[3] & 0xFFFF
        self.threshold    = self.words[4] & 0x7FFF
        self.leak_shift   = self.words[4] >> 16 & 0xF
        self.output_shift = self.words[4] >> 24 & 0xF

    def packets(self):
        return (self.rows + 3) // 4

    def legal(self):
        if self.rows > MEMBRANE_ROWS or self.row_base + self.rows > MEMBRANE_ROWS:
            return False
        return self.output_label + max(self.packets(), 1) - 1 < MARKER_LABEL

    def matches(self, label):
        return self.enable and self.input_base <= label < self.input_base + self.groups


class Core:
    def __init__(self, lanes=LANES):
        if lanes not in (1, 2, 4, 8):
            raise ValueError(f"lanes must divide {GROUP_SIZE} and be at most 8, not {lanes}")
        self.lanes = lanes
        self.slots = GROUP_SIZE // lanes
        self.weights = [[[0] * ROW_NEURONS for _ in range(WEIGHT_ROWS)] for _ in range(lanes)]
        self.membrane = [[0] * ROW_NEURONS for _ in range(MEMBRANE_ROWS)]
        self.reset()

    def reset(self):
        self.layers = [Layer() for _ in range(LAYERS)]
        self.updates = 0
        self.unmatched = 0
        self.markers = 0

    # Configuration access

    def _locate(self, addr):
        if addr < 8 * LAYERS and addr % 8 < len(Layer.MASKS):
            return ("layer",) + divmod(addr, 8)
        if addr in (CORE_STATUS, CORE_UPDATES, CORE_CYCLES, CORE_LAST):
            return ("counter", addr, 0)
        if MEMBRANE <= addr < MEMBRANE + 4 * MEMBRANE_ROWS:
            return ("membrane",) + divmod(addr - MEMBRANE, 4)
        if WEIGHT <= addr < WEIGHT + 1024 * self.lanes:
            return ("weight",) + divmod(addr - WEIGHT, 1024)
        return ("error", addr, 0)

    def cfg_write(self, addr, data, strb=0xF):
        _check("address", addr, 14)
        _check("data", data, 32)
        _check("strobe", strb, 4)
        kind, first, second = self._locate(addr)

        if kind == "layer":
            words = list(self.layers[first].words)
            words[second] = _merge(words[second], data, strb)
            layer = Layer(words)
            if not layer.legal():
                return True
            self.layers[first] = layer
        elif kind == "counter":
            # Any write clears CORE_UPDATES, whatever its data and strobes
            if first == CORE_UPDATES:
                self.updates = 0
        elif kind == "membrane":
            neurons = self.membrane[first]
            word = _merge(_pack(neurons[2 * second:2 * second + 2], 16), data, strb)
            neurons[2 * second:2 * second + 2] = _unpack(word, 16, 2)
        elif kind == "weight":
            row, half = divmod(second, 2)
            weights = self.weights[first][row]
            word = _merge(_pack(weights[4 * half:4 * half + 4], 8), data, strb)
            weights[4 * half:4 * half + 4] = _unpack(word, 8, 4)
        else:
            return True
        return False

    def cfg_read(self, addr):
        _check("address", addr, 14)
        kind, first, second = self._locate(addr)

        if kind == "layer":
            return self.layers[first].words[second], False
        if kind == "counter":
            if first == CORE_STATUS:
                return self.unmatched << 8 | self.markers, False
            if first == CORE_UPDATES:
                return self.updates, False
            return None, False
        if kind == "membrane":
            return _pack(self.membrane[first][2 * second:2 * second + 2], 16), False
        if kind == "weight":
            row, half = divmod(second, 2)
            return _pack(self.weights[first][row][4 * half:4 * half + 4], 8), False
        return 0, True

    # Packet update

    def packet(self, pkt):
        layer = next((layer for layer in self.layers if layer.matches(pkt.label)), None)
        if layer is None:
            self.unmatched = min(self.unmatched + 1, 255)
            return False

        group = pkt.label - layer.input_base
        inputs = [[] for _ in range(self.lanes)]
        for index in range(GROUP_SIZE):
            if pkt.bitmap >> index & 1:
                inputs[index % self.lanes].append(index)
        steps = max(len(lane_inputs) for lane_inputs in inputs)

        for r in range(layer.rows):
            neurons = self.membrane[layer.row_base + r]
            base = layer.weight_base + (group * layer.rows + r) * self.slots
            for step in range(steps):
                lane_sum = [0] * ROW_NEURONS
                active = 0
                for lane, lane_inputs in enumerate(inputs):
                    if step >= len(lane_inputs):
                        continue
                    index = lane_inputs[step]
                    weights = self.weights[lane][(base + index // self.lanes) % WEIGHT_ROWS]
                    for n in range(ROW_NEURONS):
                        lane_sum[n] += weights[n] * pkt.values[index]
                    active += 1
                for n in range(ROW_NEURONS):
                    neurons[n] = _sat16(neurons[n] + lane_sum[n])
                self.updates = (self.updates + ROW_NEURONS * active) & WORD_MAX
        return True

    # Fire sweep

    def marker(self):
        packets = []
        for layer in self.layers:
            if not layer.enable:
                continue
            for p in range(layer.packets()):
                bitmap = 0
                values = [0] * GROUP_SIZE
                for r in range(4 * p, min(4 * p + 4, layer.rows)):
                    neurons = self.membrane[layer.row_base + r]
                    for n in range(ROW_NEURONS):
                        leaked = neurons[n] - (neurons[n] >> layer.leak_shift)
                        if leaked >= layer.threshold:
                            bit = 8 * (r - 4 * p) + n
                            bitmap |= 1 << bit
                            values[bit] = min(max(leaked >> layer.output_shift, 1), 127)
                            leaked -= layer.threshold
                        neurons[n] = leaked
                if bitmap:
                    packets.append(Packet(layer.output_label + p, bitmap, values))
        self.markers = (self.markers + 1) & 0xFF
        return packets


# ----------------------------------------------------------------------------
# Array
# ----------------------------------------------------------------------------

class LabelEntry:
    """One label table entry, held as fields and read back as MATCH and ROUTE."""

    def __init__(self, match_word=0, route_word=0):
        self.match_word = match_word & WORD_MAX
        self.route_word = route_word & 0x80FFFFFF
        self.match = self.match_word & 0xFFFF
        self.care  = self.match_word >> 16
        self.next  = self.route_word & 0xFFFF
        self.mask  = self.route_word >> 16 & 0xFF
        self.valid = self.route_word >> 31 & 1

    def legal(self):
        return not (self.valid and (self.next | ~self.care) & 0xFFFF == 0xFFFF)

    def matches(self, label):
        return self.valid and (label & self.care) == (self.match & self.care)

    def next_label(self, label):
        return (self.next & self.care) | (label & ~self.care & 0xFFFF)


class Array:
    def __init__(self):
        self.cores = [Core() for _ in range(CORES)]
        self.reset_core_domain()

    def reset_core_domain(self):
        for core in self.cores:
            core.reset()
        self.table = [LabelEntry() for _ in range(ENTRIES)]
        self.drop = 0
        self.errors = 0
        self.steps = 0
        self.outputs = [[] for _ in range(CORES)]

    def reset_axi(self):
        pass

    # Register access

    def axi_write(self, addr, data, strb=0xF):
        _check("address", addr, 20)
        _check("data", data, 32)
        _check("strobe", strb, 4)
        resp = self._write(addr, data, strb)
        if resp == SLVERR:
            self.errors = min(self.errors + 1, WORD_MAX)
        return resp

    def _write(self, addr, data, strb):
        if addr & TOP_CORES:
            refused = self.cores[addr >> 16 & 7].cfg_write(addr >> 2 & 0x3FFF, data, strb)
            return SLVERR if refused else OKAY

        addr &= ~3
        if addr in (TOP_ID, TOP_STATUS):
            return OKAY

        # Any write clears a counter, whatever its data and strobes
        if addr == TOP_DROP:
            self.drop = 0
            return OKAY
        if addr == TOP_ERRORS:
            self.errors = 0
            return OKAY
        if addr == TOP_STEPS:
            self.steps = 0
            return OKAY

        if TOP_MATCH <= addr < TOP_MATCH + 8 * ENTRIES:
            index, offset = divmod(addr - TOP_MATCH, 8)
            old = self.table[index]
            if offset == 0:
                entry = LabelEntry(_merge(old.match_word, data, strb), old.route_word)
            else:
                entry = LabelEntry(old.match_word, _merge(old.route_word, data, strb))
            if not entry.legal():
                return SLVERR
            self.table[index] = entry
            return OKAY
        return SLVERR

    def axi_read(self, addr):
        _check("address", addr, 20)
        data, resp = self._read(addr)
        if resp == SLVERR:
            self.errors = min(self.errors + 1, WORD_MAX)
        return data, resp

    def _read(self, addr):
        if addr & TOP_CORES:
            data, refused = self.cores[addr >> 16 & 7].cfg_read(addr >> 2 & 0x3FFF)
            return (0, SLVERR) if refused else (data, OKAY)

        addr &= ~3
        registers = {
            TOP_ID:     ID_VALUE,
            TOP_STATUS: None,
            TOP_DROP:   self.drop,
            TOP_ERRORS: self.errors,
            TOP_STEPS:  self.steps,
        }
        if addr in registers:
            return registers[addr], OKAY
        if TOP_MATCH <= addr < TOP_MATCH + 8 * ENTRIES:
            index, offset = divmod(addr - TOP_MATCH, 8)
            entry = self.table[index]
            return (entry.route_word if offset else entry.match_word), OKAY
        return 0, SLVERR

    # Event path

    def route(self, pkt):
        if pkt.label == MARKER_LABEL:
            return marker_packet(), list(range(CORES))
        for entry in self.table:
            if entry.matches(pkt.label):
                routed = Packet(entry.next_label(pkt.label), pkt.bitmap, pkt.values)
                return routed, [core for core in range(CORES) if entry.mask >> core & 1]
        return None, []

    def event(self, pkt_or_marker):
        if isinstance(pkt_or_marker, str):
            if pkt_or_marker != "marker":
                raise ValueError(f"unknown event {pkt_or_marker!r}")
            pkt_or_marker = marker_packet()

        if pkt_or_marker.label == MARKER_LABEL:
            self.outputs = [core.marker() for core in self.cores]
            self.steps = (self.steps + 1) & WORD_MAX
            return list(range(CORES))

        routed, cores = self.route(pkt_or_marker)
        if routed is None:
            self.drop = min(self.drop + 1, WORD_MAX)
            return []
        for core in cores:
            self.cores[core].packet(routed)
        return cores

    def last_outputs(self):
        return [list(packets) for packets in self.outputs]
