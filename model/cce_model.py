# ============================================================================
# cce_model.py               Ferrara-CCE bit-exact reference model
# ============================================================================

import copy

FLOWS = 512
HOPS  = 5

MASK_TS    = (1 << 24) - 1
MASK_BYTES = (1 << 20) - 1
MASK_SEQ   = (1 << 24) - 1
RATE_MAX   = (1 << 24) - 1
WINDOW_MAX = (1 << 24) - 1
U_MAX      = 65535
WEIGHT_MAX = 4095
FACTOR_MAX = 65535
STAGE_MAX  = 15

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

CTRL        = 0x000
STATUS      = 0x004
DROP_COUNT  = 0x008
FLOW_CLEAR  = 0x00C
BASE_RTT    = 0x010
TARGET_U    = 0x014
ADD_STEP    = 0x018
STAGE_LIMIT = 0x01C
INIT_WINDOW = 0x020
RATE_RECIP  = 0x040
QUEUE_RECIP = 0x080

# name: (address, field mask, reset value)
CONFIG_REGISTERS = {
    "base_rtt":    (BASE_RTT,    0x00FFFFFF, 10000),
    "target_u":    (TARGET_U,    0x0000FFFF, 3891),
    "add_step":    (ADD_STEP,    0x00FFFFFF, 2000),
    "stage_limit": (STAGE_LIMIT, 0x0000000F, 5),
    "init_window": (INIT_WINDOW, 0x00FFFFFF, 250000),
}
RATE_RECIP_MASK  = 0x0000FFFF
QUEUE_RECIP_MASK = 0xFFFFFFFF


class Config:
    """The core's copy of the configuration."""

    def __init__(self, **values):
        for name, (_, _, reset) in CONFIG_REGISTERS.items():
            setattr(self, name, reset)
        self.rate_recip = [0] * 16
        self.queue_recip = [0] * 16
        for name, value in values.items():
            setattr(self, name, value)

    def copy(self):
        other = Config()
        other.__dict__.update(self.__dict__)
        other.rate_recip = list(self.rate_recip)
        other.queue_recip = list(self.queue_recip)
        return other


# ----------------------------------------------------------------------------
# APB register file
# ----------------------------------------------------------------------------

class Registers:
    """APB-side register file: word access, field masks and error responses."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.config = Config()

    def decode(self, address):
        word = address & 0xFFC
        for name, (where, mask, _) in CONFIG_REGISTERS.items():
            if word == where:
                return ("config", name, mask)
        if RATE_RECIP <= word < RATE_RECIP + 64:
            return ("rate_recip", (word - RATE_RECIP) >> 2, RATE_RECIP_MASK)
        if QUEUE_RECIP <= word < QUEUE_RECIP + 64:
            return ("queue_recip", (word - QUEUE_RECIP) >> 2, QUEUE_RECIP_MASK)
        if word in (CTRL, STATUS, DROP_COUNT, FLOW_CLEAR):
            return ("special", word, 0xFFFFFFFF)
        return None

    def write_error(self, address, data):
        """True when a write gets an error response."""
        target = self.decode(address)
        if target is None:
            return True
        kind, name, mask = target
        if kind == "special":
            if name in (STATUS, DROP_COUNT):
                return True
            if name == FLOW_CLEAR:
                return (data & 0x3FF) >= FLOWS
            return False
        if name in ("base_rtt", "target_u") and (data & mask) == 0:
            return True
        return False

    def write(self, address, data):
        """Config write; returns False when the write gets an error response."""
        if self.write_error(address, data):
            return False
        kind, name, mask = self.decode(address)
        if kind == "config":
            setattr(self.config, name, data & mask)
        elif kind == "rate_recip":
            self.config.rate_recip[name] = data & mask
        elif kind == "queue_recip":
            self.config.queue_recip[name] = data & mask
        return True

    def read(self, address):
        """Value of a configuration register, or None for the others."""
        target = self.decode(address)
        if target is None:
            return None
        kind, name, mask = target
        if kind == "config":
            return getattr(self.config, name)
        if kind == "rate_recip":
            return self.config.rate_recip[name]
        if kind == "queue_recip":
            return self.config.queue_recip[name]
        if name in (CTRL, FLOW_CLEAR):
            return 0
        return None


# ----------------------------------------------------------------------------
# Hop records
# ----------------------------------------------------------------------------

def pack_record(speed, ts, nbytes, queue):
    return ((speed & 0xF) << 60) | ((ts & MASK_TS) << 36) | ((nbytes & MASK_BYTES) << 16) | (queue & 0xFFFF)


def unpack_record(word):
    return ((word >> 60) & 0xF, (word >> 36) & MASK_TS, (word >> 16) & MASK_BYTES, word & 0xFFFF)


def pack_hops(records):
    """Five records (speed, ts, bytes, queue) into the 320-bit ack_hop bus."""
    bus = 0
    for index, record in enumerate(records):
        bus |= pack_record(*record) << (64 * index)
    return bus


def unpack_hops(bus):
    return [unpack_record((bus >> (64 * index)) & ((1 << 64) - 1)) for index in range(HOPS)]


# ----------------------------------------------------------------------------
# Flow state
# ----------------------------------------------------------------------------

class Flow:
    def __init__(self):
        self.seen = False
        self.hops = 0
        self.records = [(0, 0, 0)] * HOPS
        self.utilization = 0
        self.reference = 0
        self.stage = 0
        self.last_update = 0


def serial_after(sequence, reference):
    distance = (sequence - reference) & MASK_SEQ
    return 0 < distance < (1 << 23)


# ----------------------------------------------------------------------------
# Core
# ----------------------------------------------------------------------------

class Core:
    """The core: ACKs one at a time, in order, with its own copy of the configuration."""

    def __init__(self, config=None):
        self.config = (config or Config()).copy()
        self.reset()

    def reset(self):
        self.flows = [Flow() for _ in range(FLOWS)]
        self.drop_count = 0

    def load(self, config):
        self.config = config.copy() if config else None

    def clear(self, flow):
        if flow < FLOWS:
            self.flows[flow] = Flow()

    def rate(self, db, dt):
        return min((db << 16) // dt, RATE_MAX) if dt else RATE_MAX

    def lane(self, record, stored):
        speed, ts, nbytes, queue = record
        ts_prev, bytes_prev, queue_prev = stored
        dt = (ts - ts_prev) & MASK_TS
        db = (nbytes - bytes_prev) & MASK_BYTES
        qmin = min(queue, queue_prev)
        rate = self.rate(db, dt)
        rate_term = min((rate * self.config.rate_recip[speed]) >> 20, U_MAX)
        queue_term = min((qmin * self.config.queue_recip[speed]) >> 20, U_MAX)
        return dt, min(rate_term + queue_term, U_MAX)

    def bottleneck(self, state, hops, records):
        """(u, dt) of the valid lane with the largest u, the lower index on a tie."""
        best = None
        for index in range(HOPS):
            if not (index < hops and index < state.hops):
                continue
            dt, utilization = self.lane(records[index], state.records[index])
            if dt == 0:
                continue
            if best is None or utilization > best[0]:
                best = (utilization, dt)
        return best or (0, 0)

    def ack(self, flow, seq, snd_nxt, hops, records):
        """Process one taken ACK. Returns W, or None for a dropped ACK."""
        if flow >= FLOWS or hops > HOPS:
            self.drop_count = (self.drop_count + 1) & 0xFFFFFFFF
            return None

        config = self.config
        if config is None:
            raise ValueError("ACK of flow %d while the core configuration is undetermined" % flow)
        state = self.flows[flow]
        stored = [(ts, nbytes, queue) for _, ts, nbytes, queue in records]

        # First ACK of a flow
        if not state.seen:
            state.seen = True
            state.hops = hops
            state.records = stored
            state.utilization = 0
            state.reference = config.init_window
            state.stage = 0
            state.last_update = snd_nxt & MASK_SEQ
            return config.init_window

        # Bottleneck and utilization
        utilization, dt = self.bottleneck(state, hops, records)
        rtt = config.base_rtt
        weight = min((min(dt, rtt) << 12) // rtt, WEIGHT_MAX) if rtt else WEIGHT_MAX
        smoothed = ((4096 - weight) * state.utilization + weight * utilization) >> 12

        # Window
        if smoothed == 0:
            factor = FACTOR_MAX
        else:
            factor = min((config.target_u << 12) // smoothed, FACTOR_MAX)
        multiplicative = smoothed >= config.target_u or state.stage >= config.stage_limit
        if multiplicative:
            window = min(((state.reference * factor) >> 12) + config.add_step, WINDOW_MAX)
        else:
            window = min(state.reference + config.add_step, WINDOW_MAX)

        # Once per round trip
        if serial_after(seq, state.last_update):
            state.reference = window
            state.last_update = snd_nxt & MASK_SEQ
            state.stage = 0 if multiplicative else min(state.stage + 1, STAGE_MAX)

        state.utilization = smoothed
        state.hops = hops
        state.records = stored
        return window


# ----------------------------------------------------------------------------
# Hand-computed cases
# ----------------------------------------------------------------------------

def self_test():
    """Cases worked by hand from the arithmetic of the specification."""
    config = Config(rate_recip=[2621] + [0] * 15, queue_recip=[17179] + [0] * 15)
    core = Core(config)

    # Queue term of 60,000 bytes at 200G and 10 us: 1,030,740,000 >> 20 = 982
    assert core.lane((0, 1000, 0, 60000), (0, 0, 60000)) == (1000, 982)

    # Line rate: 25 bytes per ns gives a rate of 1,638,400 and u = 4095
    assert core.lane((0, 1000, 25000, 0), (0, 0, 0)) == (1000, 4095)

    # First ACK reports INIT_WINDOW
    hops = [(0, 10000, 250000, 0)] + [(0, 0, 0, 0)] * 4
    assert core.ack(3, 100, 5000, 1, hops) == 250000

    # dt = T = 10,000 ns gives w = 4095, U' = (1 x 0 + 4095 x 4095) >> 12 = 4094
    # f = (3891 << 12) / 4094 = 3892, W = (250000 x 3892) >> 12 + 2000 = 239548
    # ack_seq 200 is not after last_update 5000, so Wc, stage and last_update hold
    hops = [(0, 20000, 500000, 0)] + [(0, 0, 0, 0)] * 4
    assert core.ack(3, 200, 6000, 1, hops) == 239548
    state = core.flows[3]
    assert (state.utilization, state.reference, state.stage, state.last_update) == (4094, 250000, 0, 5000)

    # Half an RTT at half rate: w = 2048, u = 2047
    # U' = (2048 x 4094 + 2048 x 2047) >> 12 = 3070, additive, W = 252000
    # ack_seq 5001 is after 5000: Wc = 252000, stage 1, last_update 9000
    hops = [(0, 25000, 562500, 0)] + [(0, 0, 0, 0)] * 4
    assert core.ack(3, 5001, 9000, 1, hops) == 252000
    assert (state.utilization, state.reference, state.stage, state.last_update) == (3070, 252000, 1, 9000)

    # Zero time difference: no valid lane, w = 0, U' = U
    assert core.ack(3, 5002, 9001, 1, hops) == 254000
    assert state.utilization == 3070

    # Dropped: flow index 512 and hop count 6
    assert core.ack(512, 0, 0, 1, hops) is None
    assert core.ack(4, 0, 0, 6, hops) is None
    assert core.drop_count == 2

    # U' = 0 gives f = 65535, and stage 0 at STAGE_LIMIT 0 is multiplicative
    # W = (250000 x 65535) >> 12 + 2000 = 4001938
    core.config.stage_limit = 0
    core.clear(5)
    zero = [(0, 0, 0, 0)] * 5
    assert core.ack(5, 0, 10, 0, zero) == 250000
    assert core.ack(5, 1, 20, 0, zero) == 4001938

    # FLOW_CLEAR: the next ACK is the flow's first, and no other flow moves
    other = copy.deepcopy(core.flows[3])
    core.clear(5)
    assert core.ack(5, 2, 30, 0, zero) == 250000
    assert vars(core.flows[3]) == vars(other)

    # Serial compare at the half-range boundary
    assert serial_after(1 << 23, 1) and not serial_after((1 << 23) + 1, 1)
    assert serial_after(0, MASK_SEQ) and not serial_after(7, 7)

    # Tie: lanes 0 and 1 both saturate u, lane 0 gives dt
    core.config.rate_recip[1] = 65535
    state = core.flows[6]
    state.seen, state.hops = True, 2
    state.records = [(0, 0, 0), (0, 0, 0)] + [(0, 0, 0)] * 3
    assert core.bottleneck(state, 2, [(1, 100, 60000, 0), (1, 300, 60000, 0)] + [(0, 0, 0, 0)] * 3) == (65535, 100)
    return True


if __name__ == "__main__":
    print("cce_model self test", "passed" if self_test() else "failed")
