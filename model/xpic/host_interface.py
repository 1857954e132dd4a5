from dataclasses import dataclass, field

ADDRESS_BITS = 15
DATA_BITS = 32
TURNAROUND = 8
READ_FLAG = 1
WRITE_FRAME_BITS = 1 + ADDRESS_BITS + DATA_BITS
READ_FRAME_BITS = 1 + ADDRESS_BITS + TURNAROUND + DATA_BITS

IDENTITY = 0x58504943
IMAGE_SHIPPING = 0x01
IMAGE_MONITOR = 0x02
VERSION = 0x00000100
ORDERS = (2, 4, 6, 8, 10)


@dataclass(frozen=True)
class Field:
    name: str
    lsb: int
    width: int
    reset: int = 0

    @property
    def mask(self):
        return ((1 << self.width) - 1) << self.lsb


@dataclass(frozen=True)
class Register:
    name: str
    address: int
    access: str
    reset: int = 0
    fields: tuple = field(default_factory=tuple)
    built: bool = True


REGISTERS = (
    Register("IDENTITY", 0x0000, "RO", IDENTITY),
    Register("IMAGE", 0x0001, "RO", IMAGE_SHIPPING, (Field("image", 0, 8, IMAGE_SHIPPING),)),
    Register("VERSION", 0x0002, "RO", VERSION),
    Register("SCRATCH", 0x0003, "RW", 0, (Field("value", 0, 32),)),
    Register("INTERRUPT_STATUS", 0x0004, "W1C", 0, (Field("events", 0, 10),)),
    Register("INTERRUPT_ENABLE", 0x0005, "RW", 0, (Field("events", 0, 10),)),
    Register("STATUS", 0x0010, "RO", 0, (
        Field("pll_lock_dp", 0, 1), Field("pll_lock_adc_a", 1, 1), Field("pll_lock_adc_b", 2, 1),
        Field("pll_lock_dac", 3, 1), Field("adc_active_a", 4, 1), Field("adc_active_b", 5, 1),
        Field("sync_lock_a", 6, 1), Field("sync_lock_b", 7, 1), Field("mode_2x2", 8, 1),
        Field("current_adc_a", 12, 1), Field("current_adc_b", 13, 1), Field("current_dac", 14, 1),
        Field("snapshot_busy", 16, 1))),
    Register("ORDER_REQUEST", 0x0011, "RW", 0x22, (Field("request_a", 0, 4, 2), Field("request_b", 4, 4, 2))),
    Register("ORDER_IN_FORCE", 0x0012, "RO", 0, (
        Field("rx_a", 0, 4), Field("rx_b", 4, 4), Field("tx_a", 8, 4), Field("tx_b", 12, 4),
        Field("tx_blank_a", 16, 1), Field("tx_blank_b", 17, 1))),
    Register("ORDER_SCHEDULE", 0x0013, "RO", 0, (
        Field("next_a", 0, 4), Field("next_b", 4, 4), Field("pilot_cycle", 8, 8), Field("pending", 16, 1),
        Field("next_blank_a", 17, 1), Field("next_blank_b", 18, 1))),
    Register("FREQ_OFFSET_A", 0x0020, "RO"),
    Register("FREQ_OFFSET_B", 0x0021, "RO"),
    Register("TX_FREQ_DIFFERENCE", 0x0022, "RO"),
    Register("TX_FREQ_SHIFT_A", 0x0023, "RO", built=False),
    Register("TX_FREQ_SHIFT_B", 0x0024, "RO", built=False),
    Register("RX_CONTROL_A", 0x0030, "RW", 0, (Field("spectral_invert", 0, 1),)),
    Register("RX_CONTROL_B", 0x0031, "RW", 0, (Field("spectral_invert", 0, 1),)),
    Register("TX_CONTROL", 0x0032, "RW", 0, (Field("tx_enable", 0, 1),), built=False),
    Register("DAC_CONTROL", 0x0033, "RW", 0, (Field("output_enable", 0, 1), Field("spectral_invert", 1, 1)),
             built=False),
    Register("SNAPSHOT_CONTROL", 0x0040, "RW", 0x03FF0000, (
        Field("start", 0, 1), Field("stream", 4, 1), Field("length", 16, 10, 0x3FF))),
    Register("SNAPSHOT_STATUS", 0x0041, "RO", 0, (
        Field("busy", 0, 1), Field("done", 1, 1), Field("sequence", 8, 8))),
)

BY_NAME = {register.name: register for register in REGISTERS}
BY_ADDRESS = {register.address: register for register in REGISTERS}

COUNTER_BASE = 0x0100
COUNTERS = (
    "symbols_a", "symbols_b", "erased_a", "erased_b", "single_pol",
    "rx_overflow_a", "rx_overflow_b", "payload_overflow", "payload_stall",
    "tx_underflow_a", "tx_underflow_b", "coded_stall",
    "sat_front_end_a", "sat_front_end_b", "sat_symbol_sync_a", "sat_symbol_sync_b",
    "sat_estimator", "sat_pass_1", "sat_pass_2", "sat_pass_3",
    "clip_demapper_a", "clip_demapper_b", "sat_transmit_a", "sat_transmit_b",
    "slip_a", "slip_b", "sync_loss_a", "sync_loss_b", "adc_loss_a", "adc_loss_b",
    "reserved_30", "reserved_31",
)
INTERNAL_COUNTERS = (26, 27, 28, 29)

INTERRUPTS = (
    "sync_change_a", "sync_change_b", "mode_change", "pll_unlock", "adc_loss_a",
    "adc_loss_b", "snapshot_done", "overflow", "order_change", "monitor",
)

SNAPSHOT_BASE = 0x2000
SNAPSHOT_WORDS = 1024
MONITOR_REGISTER_BASE = 0x0200
MONITOR_DATA_BASE = 0x4000
MONITOR_DATA_WORDS = 0x1000


def counter_address(name):
    return COUNTER_BASE + COUNTERS.index(name)


def _bits(value, width):
    return [(value >> (width - 1 - n)) & 1 for n in range(width)]


def _value(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | (int(bit) & 1)
    return value


def _check_address(address):
    if not 0 <= address < (1 << ADDRESS_BITS):
        raise ValueError(f"address {address:#x} outside 15 bits")


def write_frame(address, data):
    """MOSI bits of a write frame, first bit first."""
    _check_address(address)
    return [1 - READ_FLAG] + _bits(address, ADDRESS_BITS) + _bits(data & 0xFFFFFFFF, DATA_BITS)


def read_frame(address, turnaround=TURNAROUND):
    """MOSI bits of a read frame; MOSI after the address is don't care and sent as 0."""
    _check_address(address)
    return [READ_FLAG] + _bits(address, ADDRESS_BITS) + [0] * (turnaround + DATA_BITS)


def decode_frame(mosi):
    """Request made by a frame of MOSI bits: (read, address, data) or None."""
    mosi = list(mosi)
    if len(mosi) < 1 + ADDRESS_BITS:
        return None
    read = mosi[0] == READ_FLAG
    address = _value(mosi[1:1 + ADDRESS_BITS])
    if read:
        return True, address, None
    if len(mosi) < WRITE_FRAME_BITS:
        return None
    return False, address, _value(mosi[1 + ADDRESS_BITS:WRITE_FRAME_BITS])


def read_data(miso, turnaround=TURNAROUND):
    """Read data from the MISO bits sampled on every rising edge of a read frame."""
    start = 1 + ADDRESS_BITS + turnaround
    miso = list(miso)
    if len(miso) < start + DATA_BITS:
        raise ValueError("read frame shorter than its data")
    return _value(miso[start:start + DATA_BITS])


def expected_miso(data, turnaround=TURNAROUND):
    """MISO bits of a read frame as the port drives them."""
    return [0] * (1 + ADDRESS_BITS + turnaround) + _bits(data, DATA_BITS)


class RegisterFile:
    """Host view of the register file, without counters, snapshot data or inputs."""

    def __init__(self, image=IMAGE_SHIPPING):
        self.image = image
        self.values = {register.address: register.reset for register in REGISTERS}
        self.values[BY_NAME["IMAGE"].address] = image

    def write(self, address, data):
        register = BY_ADDRESS.get(address)
        if register is None or register.access == "RO":
            return
        if register.name == "ORDER_REQUEST":
            value = self.values[address]
            for shift in (0, 4):
                order = (data >> shift) & 0xF
                if order in ORDERS:
                    value = (value & ~(0xF << shift)) | (order << shift)
            self.values[address] = value
        elif register.access == "W1C":
            self.values[address] &= ~data
        elif register.name == "SNAPSHOT_CONTROL":
            self.values[address] = data & 0x03FF0010
        else:
            mask = 0
            for item in register.fields:
                mask |= item.mask
            self.values[address] = data & mask

    def read(self, address):
        return self.values.get(address, 0)
