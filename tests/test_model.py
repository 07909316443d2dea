# ============================================================================
# test_model.py
# Hand-computed checks of the SNN array reference model
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.snn_model import (CORES, MARKER_LABEL, Array, Core, Packet,  # noqa: E402
                             core_address, marker_packet)

OKAY   = 0
SLVERR = 2


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def values_at(pairs):
    values = [0] * 32
    for index, value in pairs.items():
        values[index] = value
    return values


def packet(label, pairs):
    bitmap = 0
    for index in pairs:
        bitmap |= 1 << index
    return Packet(label, bitmap, values_at(pairs))


def layer_words(input_base=0, groups=1, enable=1, weight_base=0, row_base=0, rows=1,
                output_label=0, threshold=0, leak_shift=15, output_shift=0):
    return [input_base | groups << 16 | enable << 31,
            weight_base,
            row_base | rows << 8,
            output_label,
            threshold | leak_shift << 16 | output_shift << 24]


def configure(core, layer, **fields):
    for k, word in enumerate(layer_words(**fields)):
        assert core.cfg_write(8 * layer + k, word) is False


def configure_axi(array, core, layer, **fields):
    for k, word in enumerate(layer_words(**fields)):
        assert array.axi_write(core_address(core, 8 * layer + k), word) == OKAY


def add_entry(array, index, match, care, next_label, mask):
    assert array.axi_write(0x01000 + 8 * index, care << 16 | match) == OKAY
    assert array.axi_write(0x01004 + 8 * index, 1 << 31 | mask << 16 | next_label) == OKAY


# ----------------------------------------------------------------------------
# Packet format
# ----------------------------------------------------------------------------

def test_packet_bits():
    values = values_at({0: -1, 1: 7, 31: 5})
    pkt = Packet(0x1234, 0x80000001, values)
    expected = 0x1234 | 0x80000001 << 16 | 0xFF << 48 | 0x07 << 56 | 0x05 << 296
    assert pkt.to_int() == expected
    assert Packet.from_int(expected).values == values

    # value 1 is inactive, so the key drops it
    assert pkt.key() == (0x1234, 0x80000001, (-1,) + (0,) * 30 + (5,))
    assert pkt.key() == Packet(0x1234, 0x80000001, values_at({0: -1, 31: 5})).key()


def test_packet_rejects_bad_fields():
    with pytest.raises(ValueError):
        Packet(0x10000, 0, [0] * 32)
    with pytest.raises(ValueError):
        Packet(0, 0, [128] + [0] * 31)
    with pytest.raises(ValueError):
        Packet(0, 0, [0] * 31)


# ----------------------------------------------------------------------------
# Label table
# ----------------------------------------------------------------------------

def test_label_match_lowest_index_and_next_label():
    array = Array()
    assert array.axi_write(0x01008, 0x00000000) == OKAY
    assert array.axi_write(0x0100C, 0x00FF5555) == OKAY
    add_entry(array, 2, match=0x0120, care=0xFFF0, next_label=0x3000, mask=0x06)
    add_entry(array, 3, match=0x0100, care=0xFF00, next_label=0x2000, mask=0x01)
    pairs = {2: -3, 17: 100}

    # both match 0x0123, entry 2 wins, entry 1 is not valid
    routed, cores = array.route(packet(0x0123, pairs))
    assert routed.key() == packet(0x3003, pairs).key()
    assert cores == [1, 2]

    routed, cores = array.route(packet(0x0133, pairs))
    assert routed.key() == packet(0x2033, pairs).key()
    assert cores == [0]

    assert array.route(packet(0x0233, pairs)) == (None, [])
    assert array.drop == 0


def test_drop_counting():
    array = Array()
    add_entry(array, 0, match=0x0400, care=0xFF00, next_label=0x0400, mask=0x00)
    add_entry(array, 1, match=0x0010, care=0xFFF0, next_label=0x0200, mask=0x28)
    configure_axi(array, 3, 0, input_base=0x0205, groups=1, rows=0)

    assert array.event(packet(0x0233, {0: 1})) == []
    assert array.drop == 1

    # empty core mask drops without counting
    assert array.event(packet(0x0401, {0: 1})) == []
    assert array.drop == 1

    # a core without a matching layer counts the packet itself
    assert array.event(packet(0x0015, {0: 1})) == [3, 5]
    assert array.cores[3].unmatched == 0
    assert array.cores[5].unmatched == 1
    assert array.axi_read(core_address(5, 0x020)) == (0x0100, OKAY)

    assert array.axi_read(0x00008) == (1, OKAY)
    assert array.axi_write(0x00008, 0, strb=0) == OKAY
    assert array.drop == 0

    array.drop = 2**32 - 1
    array.event(packet(0x0233, {0: 1}))
    assert array.drop == 2**32 - 1


def test_core_counters_saturate_and_wrap():
    core = Core()
    configure(core, 0, input_base=0x10, groups=2, rows=0)
    assert core.packet(packet(0x11, {0: 1})) is True
    assert core.packet(packet(0x12, {0: 1})) is False
    for _ in range(299):
        core.packet(packet(0x0F, {0: 1}))
    for _ in range(257):
        core.marker()
    assert core.unmatched == 255
    assert core.markers == 1
    assert core.cfg_read(0x020) == (0xFF01, False)


def test_marker_bypasses_table():
    array = Array()
    add_entry(array, 0, match=0xFFFF, care=0xFFFF, next_label=0x0001, mask=0x01)
    configure_axi(array, 0, 0, input_base=0x0001, groups=1, rows=1)

    assert array.event(packet(MARKER_LABEL, {0: 5, 3: -2})) == list(range(CORES))
    assert array.event("marker") == list(range(CORES))
    assert array.route(packet(MARKER_LABEL, {0: 5})) == (marker_packet(), list(range(CORES)))
    assert array.drop == 0
    assert array.steps == 2
    assert array.cores[0].updates == 0
    assert [core.markers for core in array.cores] == [2] * CORES
    assert marker_packet().to_int() == 0xFFFF


# ----------------------------------------------------------------------------
# Packet update
# ----------------------------------------------------------------------------

def test_lowest_layer_wins():
    core = Core()
    configure(core, 0, enable=0, input_base=0x10, groups=8, row_base=0)
    configure(core, 1, input_base=0x12, groups=4, row_base=1, rows=1)
    configure(core, 2, input_base=0x10, groups=4, row_base=2, rows=1)
    core.weights[0][1 * 8] = [1] * 8
    core.packet(packet(0x13, {0: 5}))
    assert core.membrane[1] == [5] * 8
    assert core.membrane[2] == [0] * 8


def test_weight_address():
    core = Core()
    configure(core, 0, input_base=0x100, groups=4, weight_base=500, row_base=10, rows=3)

    # input 13 is lane 1 slot 3, so row 1 of group 2 reads (500 + 7*8 + 3) mod 512 = 47
    assert core.cfg_write(0x1000 + 1024 * 1 + 2 * 47 + 1, 0x0000_0700, strb=0x2) is False
    assert core.weights[1][47] == [0, 0, 0, 0, 0, 7, 0, 0]
    assert core.cfg_read(0x1000 + 1024 * 1 + 2 * 47 + 1) == (0x0000_0700, False)
    core.weights[0][47][5] = 100
    core.weights[1][46][5] = 100

    assert core.packet(packet(0x102, {13: 3})) is True
    assert core.membrane[11] == [0, 0, 0, 0, 0, 21, 0, 0]
    assert core.membrane[10] == [0] * 8
    assert core.membrane[12] == [0] * 8
    assert core.cfg_read(0x800 + 4 * 11 + 2) == (21 << 16, False)
    assert core.updates == 24


def test_step_order_and_saturation():
    core = Core()
    configure(core, 0, rows=1)
    assert core.cfg_write(0x800, 32000, strb=0x3) is False
    core.weights[0][0][0] = 100
    core.weights[0][1][0] = -100
    core.weights[1][0][0] = -100

    # lane 0 takes input 0 in step 0 and input 4 in step 1
    core.packet(packet(0, {0: 100, 4: 100}))
    assert core.membrane[0][0] == 32767 - 10000
    assert core.updates == 16

    # inputs 0 and 1 share step 0, so their sum is 0 before saturation
    core.membrane[0][0] = 32000
    core.packet(packet(0, {0: 100, 1: 100}))
    assert core.membrane[0][0] == 32000

    core.membrane[0][0] = -32000
    core.packet(packet(0, {0: -100}))
    assert core.membrane[0][0] == -32768
    assert core.cfg_read(0x800) == (0x8000, False)


def test_lane_sum_full_precision():
    core = Core()
    configure(core, 0, rows=1)
    for lane in range(4):
        core.weights[lane][0] = [-128] * 8
    core.packet(packet(0, {0: -128, 1: -128, 2: -128, 3: -128}))
    assert core.membrane[0] == [32767] * 8
    assert core.updates == 32


def test_empty_bitmap_changes_nothing():
    core = Core()
    configure(core, 0, rows=4)
    core.weights[0][0] = [1] * 8
    assert core.packet(Packet(0, 0, [9] * 32)) is True
    assert core.membrane[0] == [0] * 8
    assert core.updates == 0


# ----------------------------------------------------------------------------
# Fire sweep
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("threshold, leak_shift, output_shift, before, value, after", [
    (256,   15, 0, 256,   127,  0),
    (256,    8, 0, 256,   None, 255),
    (1,     15, 4, 5,     1,    4),
    (100,    3, 1, 1000,  127,  775),
    (40,     1, 2, 100,   12,   10),
    (0,      0, 0, 1000,  1,    0),
    (0,      2, 0, -100,  None, -75),
    (0,     15, 0, -1,    1,    0),
    (32767, 15, 0, 32767, 127,  0),
])
def test_fire(threshold, leak_shift, output_shift, before, value, after):
    core = Core()
    configure(core, 0, rows=1, output_label=0x0050, threshold=threshold,
              leak_shift=leak_shift, output_shift=output_shift)
    core.membrane[0] = [before] * 8
    packets = core.marker()
    assert core.membrane[0] == [after] * 8
    if value is None:
        assert packets == []
    else:
        assert [p.key() for p in packets] == [packet(0x0050, dict.fromkeys(range(8), value)).key()]


def test_fire_driven_by_packet():
    core = Core()
    configure(core, 0, rows=1, output_label=0x0060, threshold=256, leak_shift=15)
    core.weights[0][0][0] = 16
    core.packet(packet(0, {0: 16}))
    assert core.membrane[0][0] == 256
    assert [p.key() for p in core.marker()] == [packet(0x0060, {0: 127}).key()]
    assert core.membrane[0][0] == 0


def test_packing_and_labels():
    core = Core()
    configure(core, 0, row_base=20, rows=10, output_label=0x0040, threshold=50)
    configure(core, 1, row_base=0, rows=3, output_label=0x0100, threshold=50)
    configure(core, 2, enable=0, row_base=40, rows=1, threshold=50)
    core.membrane[20][1] = 60
    core.membrane[23][0] = 200
    core.membrane[29][7] = 51
    core.membrane[2][0] = 90
    core.membrane[40][0] = 1000

    # rows 4 to 7 of layer 0 stay quiet, so its packet 1 is not sent
    packets = core.marker()
    assert [p.key() for p in packets] == [
        packet(0x0040, {1: 60, 24: 127}).key(),
        packet(0x0042, {15: 51}).key(),
        packet(0x0100, {16: 90}).key(),
    ]
    assert packets[0].values == values_at({1: 60, 24: 127})
    assert core.membrane[23][0] == 150
    assert core.membrane[40][0] == 1000


def test_packet_bound_of_four_layers():
    array = Array()
    layers = [(0, 33), (33, 33), (66, 33), (99, 29)]
    for core in range(CORES):
        for layer, (row_base, rows) in enumerate(layers):
            configure_axi(array, core, layer, row_base=row_base, rows=rows,
                          output_label=0x1000 * core + 0x100 * layer, threshold=0)

    # threshold 0 fires every neuron at zero with value 1
    array.event("marker")
    outputs = array.last_outputs()
    assert [len(packets) for packets in outputs] == [35] * CORES
    assert sum(len(packets) for packets in outputs) == 8 * 35

    labels = [0x100 * layer + p for layer, count in enumerate([9, 9, 9, 8]) for p in range(count)]
    for core, packets in enumerate(outputs):
        assert [p.label for p in packets] == [0x1000 * core + label for label in labels]
        bitmaps = [p.bitmap for p in packets]
        assert bitmaps == ([0xFFFFFFFF] * 8 + [0xFF]) * 3 + [0xFFFFFFFF] * 7 + [0xFF]
        assert all(p.values == [1] * 32 for p in packets if p.bitmap == 0xFFFFFFFF)
        assert all(p.values == [1] * 8 + [0] * 24 for p in packets if p.bitmap == 0xFF)
    assert array.steps == 1


# ----------------------------------------------------------------------------
# Core registers
# ----------------------------------------------------------------------------

def test_core_layer_refusals():
    core = Core()
    assert core.cfg_write(2, 0x8100) is True
    assert core.cfg_read(2) == (0, False)
    assert core.cfg_write(2, 0x8000) is False
    assert core.cfg_write(2, 0x1D64) is True
    assert core.cfg_write(2, 0x1C64) is False

    # the strobes merge before the check: rows 29 on row base 100 is refused
    assert core.cfg_write(2, 0x1D00, strb=0x2) is True
    assert core.cfg_read(2) == (0x1C64, False)
    assert core.cfg_write(2, 0x1D00, strb=0x3) is False
    assert core.cfg_read(2) == (0x1D00, False)

    # output labels, on a layer that is not enabled
    assert core.cfg_write(8 + 2, 0x0800) is False
    assert core.cfg_write(8 + 3, 0xFFFE) is True
    assert core.cfg_write(8 + 3, 0xFFFD) is False
    assert core.cfg_write(8 + 2, 0x0900) is True
    assert core.cfg_write(8 + 2, 0x0000) is False
    assert core.cfg_write(8 + 3, 0xFFFF) is True
    assert core.cfg_write(8 + 3, 0xFFFE) is False
    assert core.cfg_write(8 + 2, 0x0400) is False
    assert core.cfg_write(8 + 2, 0x0500) is True
    assert core.cfg_read(8 + 3) == (0xFFFE, False)


def test_core_register_bits_and_map():
    core = Core()
    writes = [0xFFFFFFFF, 0xFFFFFFFF, 0xFFFF00FF, 0xFFFFFFFE, 0xFFFFFFFF]
    for k, word in enumerate(writes):
        assert core.cfg_write(24 + k, word) is False
    reads = [0x807FFFFF, 0x000001FF, 0x0000007F, 0x0000FFFE, 0x0F0F7FFF]
    assert [core.cfg_read(24 + k) for k in range(5)] == [(word, False) for word in reads]

    for addr in [5, 6, 7, 13, 31, 0x024, 0x7FF, 0xA00, 0xFFF, 0x2000, 0x3FFF]:
        assert core.cfg_write(addr, 0xFFFFFFFF) is True
        assert core.cfg_read(addr) == (0, True)
    assert core.cfg_read(0x022) == (None, False)
    assert core.cfg_read(0x023) == (None, False)

    core.updates = 77
    assert core.cfg_write(0x020, 0xFFFFFFFF) is False
    assert core.cfg_read(0x020) == (0, False)
    assert core.cfg_read(0x021) == (77, False)
    assert core.cfg_write(0x021, 0x1234, strb=0) is False
    assert core.updates == 0


def test_core_memory_strobes():
    core = Core()
    assert core.cfg_write(0x800 + 4 * 5 + 1, 0xFFFF_1234) is False
    assert core.membrane[5] == [0, 0, 0x1234, -1, 0, 0, 0, 0]
    assert core.cfg_write(0x800 + 4 * 5 + 1, 0x0042_0000, strb=0x4) is False
    assert core.membrane[5] == [0, 0, 0x1234, -190, 0, 0, 0, 0]

    # lane 3, row 511, half 0, byte 2 is the weight to neuron 2
    assert core.cfg_write(0x1000 + 3 * 1024 + 2 * 511, 0x0080_0000, strb=0x4) is False
    assert core.weights[3][511] == [0, 0, -128, 0, 0, 0, 0, 0]
    assert core.cfg_read(0x1000 + 3 * 1024 + 2 * 511) == (0x0080_0000, False)


# ----------------------------------------------------------------------------
# Top registers
# ----------------------------------------------------------------------------

def test_top_registers_and_errors():
    array = Array()
    assert array.axi_read(0x00000) == (0x534E0804, OKAY)
    assert array.axi_read(0x00003) == (0x534E0804, OKAY)
    assert array.axi_write(0x00000, 0) == OKAY
    assert array.axi_read(0x00004) == (None, OKAY)
    assert array.errors == 0

    assert array.axi_read(0x00014) == (0, SLVERR)
    assert array.axi_write(0x01200, 1) == SLVERR
    assert array.axi_write(0x7FFFC, 1) == SLVERR
    assert array.axi_write(core_address(6, 0x024), 1) == SLVERR
    assert array.axi_read(core_address(6, 0x2000)) == (0, SLVERR)
    assert array.axi_read(core_address(6, 0x022)) == (None, OKAY)
    assert array.axi_read(0x0000C) == (5, OKAY)
    assert array.axi_write(0x0000C, 0) == OKAY
    assert array.errors == 0

    array.errors = 2**32 - 1
    array.axi_read(0x00014)
    assert array.errors == 2**32 - 1

    array.steps = 2**32 - 1
    array.event("marker")
    assert array.axi_read(0x00010) == (0, OKAY)
    array.event("marker")
    assert array.axi_write(0x00010, 0, strb=0x1) == OKAY
    assert array.steps == 0


def test_label_table_refusals():
    array = Array()
    route, match = 0x01004 + 8 * 5, 0x01000 + 8 * 5

    # care of zero passes the label through, so a valid entry is refused
    assert array.axi_write(route, 0x8001FFFE) == SLVERR
    assert array.axi_write(match, 0xFFFF0010) == OKAY
    assert array.axi_write(route, 0x8001FFFF) == SLVERR
    assert array.axi_write(route, 0xFF01FFFE) == OKAY
    assert array.axi_read(route) == (0x8001FFFE, OKAY)

    assert array.axi_write(match, 0x00FE0000, strb=0x4) == SLVERR
    assert array.axi_read(match) == (0xFFFF0010, OKAY)
    assert array.axi_write(match, 0x00000000, strb=0x8) == OKAY
    assert array.axi_read(match) == (0x00FF0010, OKAY)
    assert array.axi_write(route, 0x000000FF, strb=0x1) == SLVERR
    assert array.axi_write(route, 0x00000000, strb=0x8) == OKAY
    assert array.axi_write(route, 0x000000FF, strb=0x1) == OKAY
    assert array.axi_read(route) == (0x0001FFFF, OKAY)
    assert array.errors == 4


# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

def test_resets_keep_memories():
    array = Array()
    add_entry(array, 0, match=0x0000, care=0xFFFF, next_label=0x0000, mask=0x01)
    configure_axi(array, 0, 0, rows=1)
    array.cores[0].weights[0][0] = [2] * 8
    array.event(packet(0, {0: 3}))
    array.event(packet(9, {0: 3}))
    array.axi_read(0x00014)

    array.reset_axi()
    assert array.cores[0].membrane[0] == [6] * 8
    assert (array.drop, array.errors, array.cores[0].updates) == (1, 1, 8)

    array.reset_core_domain()
    assert (array.drop, array.errors, array.steps) == (0, 0, 0)
    assert array.axi_read(0x01004) == (0, OKAY)
    assert array.axi_read(core_address(0, 0)) == (0, OKAY)
    assert array.cores[0].updates == 0
    assert array.cores[0].membrane[0] == [6] * 8
    assert array.cores[0].weights[0][0] == [2] * 8
    assert array.event(packet(0, {0: 3})) == []
    assert array.drop == 1
