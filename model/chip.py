import importlib

ID_BASE = 0xB2C0

REG_ID = 0x00
REG_CTRL = 0x01
REG_EQ_CFG0 = 0x02
REG_EQ_CFG1 = 0x03
REG_STATUS = 0x04
REG_SAMPLES_LO = 0x05
REG_SAMPLES_HI = 0x06
REG_SOLVE_CYCLES0 = 0x07
REG_SOLVE_CYCLES1 = 0x08
REG_BIST_STATUS = 0x09
REG_PS_ADDR = 0x0A
REG_PS_DATA = 0x0B
REG_RING_CTRL = 0x7E
REG_RING_STATUS = 0x7F

STATUS_OVERFLOW = 1 << 0
STATUS_DEFINED = 0x0FFF


def status_abandoned(chan):
    return 1 << (1 + chan)


def status_stale_taps(chan):
    return 1 << (3 + chan)


def status_strobe_in_burst(chan):
    return 1 << (5 + chan)


def status_abort(chan):
    return 1 << (7 + chan)


def _unit(name):
    try:
        return importlib.import_module(f"model.{name}")
    except ModuleNotFoundError as error:
        if error.name != f"model.{name}":
            raise
        raise RuntimeError(f"unit model model/{name}.py is not there yet") from None


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Burst:
    def __init__(self, chan, start_word, epoch, preamble, cfg, stale):
        self.chan = chan
        self.start_word = start_word
        self.end_word = None
        self.epoch = epoch
        self.preamble = preamble
        self.cfg = cfg
        self.stale = stale
        self.samples = []
        self.symbols = None
        self.may_abort = False
        self.cut = False


class Chip:
    # a reset up to this many words after a burst's last sample may still
    # catch it in the equalizer or the queue and abort it
    DRAIN_WORDS = 900

    def __init__(self, pred_order):
        if not 8 <= pred_order <= 12:
            raise ValueError("PRED_ORDER must be 8 to 12")
        self.pred_order = pred_order
        self.gap_acc = _unit("gap_acc")
        self.solver = _unit("solver")
        self.canceller = _unit("canceller")
        self.equalizer = _unit("equalizer")
        self.gap = self.gap_acc.GapAccumulator(pred_order)
        self.cancel = self.canceller.Canceller(pred_order)
        self.preamble_store = [0] * 256
        self.bursts = []
        self.word_index = 0
        self.epoch = 0
        self.solves = [0, 0]
        self.abandons = [0, 0]
        self.taps = [None, None]
        self.tap_history = [[], []]
        self.strobes_in_burst = [0, 0]
        self.hard_reset()

    # registers

    def eq_cfg_reset(self):
        for name in ("EQ_CFG_RESET", "CFG_RESET", "RESET_CFG"):
            if hasattr(self.equalizer, name):
                return getattr(self.equalizer, name)
        raise RuntimeError("model/equalizer.py gives no reset value of EQ_CFG")

    def effective_order(self, ctrl=None):
        field = (self.ctrl if ctrl is None else ctrl) & 0xF
        return field if 1 <= field <= self.pred_order else self.pred_order

    def avg_shift(self):
        return (self.ctrl >> 4) & 0x7

    def hard_reset(self):
        self.ctrl = self.pred_order + 0x20
        self.eq_cfg = [self.eq_cfg_reset()] * 2
        self.ps_addr = 0
        self.bist_status = 0
        self.datapath_reset()

    def datapath_reset(self):
        self.close_open_bursts()
        self.mark_draining_bursts()
        self.gap.reset()
        self.cancel.reset()
        self.apply_order_and_shift()
        self.status = 0
        self.samples = 0
        self.open = [None, None]
        self.epoch += 1

    def sample_reset(self):
        self.close_open_bursts()
        self.mark_draining_bursts()
        for unit in (self.gap, self.cancel):
            if hasattr(unit, "sample_reset"):
                unit.sample_reset()
        self.epoch += 1

    def bist_run(self):
        self.datapath_reset()
        self.preamble_store = [0] * 256

    def apply_order_and_shift(self):
        order = self.effective_order()
        self.gap.set_order(order)
        self.gap.set_avg_shift(self.avg_shift())
        self.cancel.set_order(order)
        self.order = order

    def write(self, address, data):
        data &= 0xFFFF
        if address == REG_CTRL:
            old_order = self.effective_order()
            old_shift = self.avg_shift()
            self.ctrl = data
            if self.effective_order() != old_order:
                self.gap.set_order(self.effective_order())
                self.cancel.set_order(self.effective_order())
                self.order = self.effective_order()
            if self.avg_shift() != old_shift:
                self.gap.set_avg_shift(self.avg_shift())
        elif address in (REG_EQ_CFG0, REG_EQ_CFG1):
            self.eq_cfg[address - REG_EQ_CFG0] = data
        elif address == REG_STATUS:
            self.status &= ~data
        elif address == REG_PS_ADDR:
            self.ps_addr = data & 0xFF
        elif address == REG_PS_DATA:
            self.preamble_store[self.ps_addr] = data
            self.ps_addr = (self.ps_addr + 1) & 0xFF

    def read(self, address):
        if address == REG_ID:
            return ID_BASE + self.pred_order
        if address == REG_CTRL:
            return (self.avg_shift() << 4) | self.effective_order()
        if address in (REG_EQ_CFG0, REG_EQ_CFG1):
            return self.eq_cfg[address - REG_EQ_CFG0]
        if address == REG_STATUS:
            return self.status
        if address == REG_SAMPLES_LO:
            return self.samples & 0xFFFF
        if address == REG_SAMPLES_HI:
            return (self.samples >> 16) & 0xFFFF
        if address == REG_BIST_STATUS:
            return self.bist_status
        if address == REG_PS_ADDR:
            return self.ps_addr
        if address == REG_PS_DATA:
            value = self.preamble_store[self.ps_addr]
            self.ps_addr = (self.ps_addr + 1) & 0xFF
            return value
        return 0

    def preamble(self, chan):
        words = self.preamble_store[chan * 128:(chan + 1) * 128]
        return [(to_signed(word >> 8, 8), to_signed(word, 8)) for word in words]

    # bursts

    def close_open_bursts(self):
        if not hasattr(self, "open"):
            return
        for chan in (0, 1):
            burst = self.open[chan]
            if burst is not None:
                burst.cut = True
                self.finish_burst(burst)
                self.open[chan] = None

    def mark_draining_bursts(self):
        for burst in self.bursts:
            if burst.end_word is None or burst.end_word >= self.word_index - self.DRAIN_WORDS:
                burst.may_abort = True

    def finish_burst(self, burst):
        burst.end_word = self.word_index
        burst.symbols = self.equalizer.equalize_burst(burst.samples, burst.preamble, burst.cfg,
                                                      burst.canceller_taps)
        for soft_i, soft_q in burst.symbols:
            if not (-127 <= soft_i <= 127 and -127 <= soft_q <= 127):
                raise ValueError("equalizer model gave a soft decision outside -127..127")

    # sample words, in pin order

    def word(self, chan, i, q, gate, strobes):
        i = to_signed(i, 10)
        q = to_signed(q, 10)
        self.samples = (self.samples + 1) & 0xFFFFFFFF

        result = self.cancel.word(chan, i, q, gate, strobes)
        if result["burst_start"]:
            if self.open[chan] is not None:
                raise RuntimeError(f"canceller model opened a second burst on channel {chan}")
            burst = Burst(chan, self.word_index, self.epoch, self.preamble(chan),
                          self.eq_cfg[chan], result["stale"])
            burst.canceller_taps = [tap if lag < self.cancel.order else (0, 0)
                                    for lag, tap in enumerate(self.cancel.taps[chan])]
            self.open[chan] = burst
            self.bursts.append(burst)
            if result["stale"]:
                self.status |= status_stale_taps(chan)
        if result["sample"] is not None:
            if self.open[chan] is None:
                raise RuntimeError(f"canceller model gave a sample outside a burst on channel {chan}")
            self.open[chan].samples.append(result["sample"])
        if result["burst_end"]:
            burst = self.open[chan]
            if burst is None:
                raise RuntimeError(f"canceller model closed no open burst on channel {chan}")
            self.finish_burst(burst)
            self.open[chan] = None

        for event, event_chan in self.gap.word(chan, i, q, gate, strobes):
            if event == "strobe_in_burst":
                self.strobes_in_burst[event_chan] += 1
                self.status |= status_strobe_in_burst(event_chan)
            elif event == "solve":
                self.solve(event_chan)
            else:
                raise RuntimeError(f"unknown gap accumulator event {event}")

        self.word_index += 1

    def solve(self, chan):
        lags = list(self.gap.average[chan][:self.order + 1])
        taps, abandoned = self.solver.solve(lags, self.order, self.pred_order)
        if abandoned:
            self.abandons[chan] += 1
            self.status |= status_abandoned(chan)
            return
        self.solves[chan] += 1
        self.taps[chan] = list(taps)
        self.tap_history[chan].append(list(taps))
        self.cancel.solve_done(chan, taps)


def self_check():
    import cmath
    import random

    from model import equalizer

    rng = random.Random(5)
    chip = Chip(10)
    assert chip.read(REG_ID) == ID_BASE + 10
    assert chip.read(REG_CTRL) == 0x2A
    chip.write(REG_CTRL, 0xFF3F)
    assert chip.read(REG_CTRL) == 0x3A
    chip.write(REG_CTRL, 0x2A)
    cfg = (4 << 13) | (4 << 10) | (16 << 2) | equalizer.QPSK
    chip.write(REG_EQ_CFG0, cfg)
    preamble = [(rng.choice((-64, 64)), rng.choice((-64, 64))) for _ in range(16)]
    chip.write(REG_PS_ADDR, 0)
    for soft_i, soft_q in preamble:
        chip.write(REG_PS_DATA, ((soft_i & 0xFF) << 8) | (soft_q & 0xFF))
    assert chip.read(REG_PS_ADDR) == 16

    # silence fills the window and its fold is abandoned
    for _ in range(2200):
        chip.word(0, 0, 0, 0, 0)
    chip.word(0, 0, 0, 0, 1)
    assert chip.status == status_abandoned(0)
    chip.write(REG_STATUS, status_abandoned(0))
    assert chip.status == 0

    # a tone in the gap, a strobe, then a burst that meets the solved taps
    sample = 0

    def tone(extra=0j):
        value = 300 * cmath.exp(0.7j * sample) + extra
        return max(-512, min(511, round(value.real))) & 0x3FF, max(-512, min(511, round(value.imag))) & 0x3FF

    for _ in range(1100):
        chip.word(0, *tone(), 0, 0)
        sample += 1
    chip.word(0, *tone(), 0, 1)
    sample += 1
    assert chip.solves[0] == 1 and chip.status == 0
    symbols = preamble + [(rng.choice((-64, 64)), rng.choice((-64, 64))) for _ in range(40)]
    for soft_i, soft_q in symbols:
        for _ in range(2):
            chip.word(0, *tone(complex(soft_i, soft_q)), 1, 0)
            sample += 1
    chip.word(0, *tone(), 0, 0)
    burst = chip.bursts[-1]
    assert not burst.stale and len(burst.symbols) == 40

    # a strobe after a datapath reset finds no window, so the burst is stale
    chip.datapath_reset()
    chip.word(0, 0, 0, 0, 1)
    for _ in range(120):
        chip.word(0, 0, 0, 1, 0)
    chip.word(0, 0, 0, 0, 0)
    assert chip.bursts[-1].stale and chip.status == status_stale_taps(0)
    assert burst.may_abort
    print("chip model self-check passed")


if __name__ == "__main__":
    self_check()
