"""Cycle-exact port model of lohr_dof."""

from dataclasses import dataclass, field

import numpy as np

from dof_arith import APRON, CORE_COLS, DRAIN_ROWS, STRIPE_COLS, stripe_outputs

LAG = 17
LATENCY = LAG * STRIPE_COLS + 26

IDLE, RUN, DISCARD, DRAIN, WAIT = range(5)

UNDERRUN = 1
TLAST_ERR = 2
TUSER_ERR = 4
BUSY = 256

FIELD_MASK = (1 << 52) - 1

FOCUS = 0x00
GAIN = 0x04
GEOMETRY = 0x08
STATUS = 0x0C
WEIGHT = (0x10, 0x14, 0x18, 0x1C)

RESET_VALUES = {
    FOCUS: 0x800,
    GAIN: 0x100,
    GEOMETRY: (2159 << 16) | 29,
    WEIGHT[0]: 0xFFFFFFFF,
    WEIGHT[1]: 0xFFFFFFFF,
    WEIGHT[2]: 0xFFFFFFFF,
    WEIGHT[3]: 0xFFFFFFFF,
}
WRITE_MASKS = {
    FOCUS: 0xFFF,
    GAIN: 0xFFF,
    GEOMETRY: (0xFFF << 16) | 0x1F,
    WEIGHT[0]: 0xFFFFFFFF,
    WEIGHT[1]: 0xFFFFFFFF,
    WEIGHT[2]: 0xFFFFFFFF,
    WEIGHT[3]: 0xFFFFFFFF,
}

# Event kinds of a case
WRITE_EVENT = 1
CORE_RESET_EVENT = 2
CTRL_RESET_EVENT = 3
END_EVENT = 4

# A write started by the bench in the ctrl cycle that begins at core cycle c
# (AWVALID and WVALID raised just after edge c) meets AWREADY and WREADY, which
# idle high and reset to 1, at the next ctrl edge c + 2. The register takes its
# new value at that edge. A STATUS clear reaches the core-domain bits one core
# edge later.
WRITE_DELAY = 2


@dataclass
class Config:
    focus: int
    gain: int
    weights: list
    stripes: int
    rows: int

    @classmethod
    def from_registers(cls, registers):
        weights = []
        for address in WEIGHT:
            word = registers[address]
            weights.extend((word >> (8 * byte)) & 0xFF for byte in range(4))
        geometry = registers[GEOMETRY]
        return cls(
            focus=registers[FOCUS],
            gain=registers[GAIN],
            weights=weights,
            stripes=(geometry & 0x1F) + 1,
            rows=((geometry >> 16) & 0xFFF) + 1,
        )


@dataclass
class Beat:
    gap: int
    tuser: int
    tlast: int
    tdata: int


@dataclass
class Stripe:
    frame: int
    index: int
    start: int
    config: Config
    slots: np.ndarray = None
    covered: np.ndarray = None
    cutoff: int = None

    def __post_init__(self):
        shape = (self.config.rows + DRAIN_ROWS, STRIPE_COLS)
        self.slots = np.zeros(shape, dtype=np.int64)
        self.covered = np.zeros(shape, dtype=bool)

    @property
    def run_slots(self):
        return self.config.rows * STRIPE_COLS

    @property
    def total_slots(self):
        return (self.config.rows + DRAIN_ROWS) * STRIPE_COLS

    def last_output_edge(self):
        return self.start + (self.config.rows - 1) * STRIPE_COLS + APRON + CORE_COLS - 1 + LATENCY


@dataclass
class Result:
    accept: list
    stripes: list
    status: int
    end: int
    state_trace: list = field(default_factory=list)


def expand_events(events):
    core_low = set()
    ctrl_low = set()
    writes = {}
    end = None
    for cycle, kind, argument in events:
        if kind == WRITE_EVENT:
            assert cycle % 2 == 0, "writes start at ctrl edges"
            writes[cycle + WRITE_DELAY] = argument
        elif kind == CORE_RESET_EVENT:
            core_low.update(range(cycle, cycle + argument))
        elif kind == CTRL_RESET_EVENT:
            assert cycle % 2 == 0 and argument % 2 == 0
            ctrl_low.update(range(cycle, cycle + argument))
        elif kind == END_EVENT:
            end = cycle
    assert end is not None, "case needs an end event"
    for edge in writes:
        assert edge not in ctrl_low, f"write lands in ctrl reset at {edge}"
    return core_low, ctrl_low, writes, end


def simulate_ports(beats, events, write_list, trace_states=False):
    """Run the port behaviour cycle by cycle; outputs are computed later."""
    core_low, ctrl_low, write_at, end = expand_events(events)
    registers = dict(RESET_VALUES)
    sticky = 0
    set_pending = 0
    clear_pending = 0
    state = IDLE
    tready_reg = 1
    stripe = None
    shadow = None
    tlasts = 0
    frame = -1
    stripes = []
    accept = []
    state_trace = []

    next_beat = 0
    offer_from = beats[0].gap if beats else None

    for edge in range(end + 1):
        set_now = 0

        # core domain
        # The sticky bits are core-domain control registers, so a core reset clears them.
        if edge in core_low:
            if edge - 1 not in core_low and state != IDLE and stripe.cutoff is None:
                stripe.cutoff = edge + 1
            state = IDLE
            tready_reg = 1
            sticky = 0
            stripe = None
        else:
            offered = next_beat < len(beats) and edge >= offer_from
            accepted = offered and tready_reg == 1
            beat = beats[next_beat] if accepted else None
            if accepted:
                accept.append(edge)
                next_beat += 1
                if next_beat < len(beats):
                    offer_from = edge + 1 + beats[next_beat].gap

            slot = edge - stripe.start if stripe is not None else None

            def take_slot(index, beat):
                nonlocal tlasts, set_now
                column = index % STRIPE_COLS
                stripe.slots.flat[index] = beat.tdata & FIELD_MASK
                stripe.covered.flat[index] = True
                if beat.tlast:
                    tlasts += 1
                    if column != STRIPE_COLS - 1:
                        set_now |= TLAST_ERR
                elif column == STRIPE_COLS - 1:
                    set_now |= TLAST_ERR

            if accepted and beat.tuser:
                if state != IDLE:
                    set_now |= TUSER_ERR
                    if stripe is not None and stripe.cutoff is None:
                        stripe.cutoff = edge + 3
                shadow = Config.from_registers(registers)
                frame += 1
                stripe = Stripe(frame, 0, edge, shadow)
                stripes.append(stripe)
                tlasts = 0
                slot = 0
                state = RUN
                take_slot(0, beat)
            elif state == WAIT:
                if accepted:
                    stripe = Stripe(frame, stripe.index + 1, edge, shadow)
                    stripes.append(stripe)
                    tlasts = 0
                    slot = 0
                    state = RUN
                    take_slot(0, beat)
            elif state == RUN:
                if accepted:
                    take_slot(slot, beat)
                elif tready_reg == 1:
                    set_now |= UNDERRUN
            elif state == DISCARD:
                # discarded beats only count TLASTs and set no status bit
                if accepted and beat.tlast:
                    tlasts += 1

            # stripe timeline
            rows = shadow.rows if shadow is not None else 0
            timeline = stripe is not None and slot is not None and slot < stripe.total_slots
            if state == RUN and slot == stripe.run_slots - 1:
                state = DRAIN if tlasts == rows else DISCARD
            elif state == DISCARD and timeline and tlasts == rows:
                state = DRAIN
            if state in (DRAIN, DISCARD) and (not timeline or slot == stripe.total_slots - 1):
                if tlasts == rows:
                    state = WAIT if stripe.index + 1 < shadow.stripes else IDLE

            if state == RUN:
                tready_reg = 1 if tlasts < rows else 0
            elif state == DRAIN:
                tready_reg = 0
            else:
                tready_reg = 1

        # ctrl domain, ctrl edges are the even core edges
        clear = 0
        if edge % 2 == 0:
            if edge in ctrl_low:
                registers = dict(RESET_VALUES)
            elif edge in write_at:
                address, data = write_list[write_at[edge]]
                if address == STATUS:
                    clear = data & 7
                elif address in WRITE_MASKS:
                    registers[address] = data & WRITE_MASKS[address]

        # status bits
        # Set at the core edge after the event, and cleared at the core edge after the write's ctrl edge,
        # where a set at that edge wins. A core reset drops both.
        if edge not in core_low:
            sticky = (sticky & ~clear_pending) | set_pending
        set_pending = set_now
        clear_pending = clear

        if trace_states:
            state_trace.append((state, tready_reg))

    status = sticky | (BUSY if state != IDLE else 0)
    return Result(accept, stripes, status, end, state_trace)


def expected_outputs(result):
    """Output transfers as (edge, tuser, tlast, tdata), sorted by edge."""
    transfers = []
    for stripe in result.stripes:
        rows = stripe.config.rows
        cutoff = stripe.cutoff if stripe.cutoff is not None else 1 << 62
        if cutoff <= stripe.start + APRON + LATENCY:
            continue
        pixels = stripe_outputs(stripe.slots, stripe.covered, stripe.index, stripe.config)
        for y in range(rows):
            for x in range(CORE_COLS):
                edge = stripe.start + y * STRIPE_COLS + x + APRON + LATENCY
                if edge >= cutoff:
                    break
                tuser = int(stripe.index == 0 and x == 0 and y == 0)
                tlast = int(x == CORE_COLS - 1)
                transfers.append((edge, tuser, tlast, int(pixels[y, x])))
    transfers.sort()
    for edge, *_ in transfers:
        assert edge <= result.end, f"output at {edge} after the end of the run"
    return transfers

