# ============================================================================
# niwot_model.py : bit-exact reference model of Niwot-AGC
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and formats
# ----------------------------------------------------------------------------

PORTS = 4
BEAMS = 4
LANES_PER_PORT = 4
SUBS = 256
PAIRS = 128
FRAMES = 64

SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
GAIN_UNITY = 4096
GAIN_MAX = 16383
HOLD_MAX = 0xFFFF
POWER_LIMIT = 1 << 30

MANT = (4096, 4277, 4467, 4664, 4871, 5087, 5312, 5547,
        5793, 6049, 6317, 6597, 6889, 7194, 7512, 7845)

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID_VALUE = 0x4E414743

REG_ID           = 0x0000
REG_CONTROL      = 0x0004
REG_COMMAND      = 0x0008
REG_STATUS       = 0x000C
REG_EVENTS       = 0x0010
REG_AGC_TARGET   = 0x0014
REG_AGC_STEP     = 0x0018
REG_AGC_HOLDOFF  = 0x001C
REG_WINDOW_COUNT = 0x0020
REG_CYCLE_COUNT  = 0x0024
REG_FSYNC_STAMP  = 0x0028
REG_WINDOW_STAMP = 0x002C

GAIN_BASE    = 0x4000
HOLD_BASE    = 0x5000
ACC_BASE     = 0x6000
HIST_BASE    = 0x8000
MAP_BASE     = 0x9000

CONTROL_RESET     = 0xF0
AGC_TARGET_RESET  = 0xC0
AGC_STEP_RESET    = 64
AGC_HOLDOFF_RESET = 4

OKAY = 0
SLVERR = 2


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def gain_multiply(x, g):
    if not SAMPLE_MIN <= x <= SAMPLE_MAX:
        raise ValueError(f"sample {x} outside 12 bits")
    if not 0 <= g <= GAIN_MAX:
        raise ValueError(f"gain {g} outside 14 bits")

    y = (x * g + 2048) >> 12
    if y > SAMPLE_MAX:
        return SAMPLE_MAX, True
    if y < SAMPLE_MIN:
        return SAMPLE_MIN, True
    return y, False


def scale_sample(i, q, g):
    yi, ovl_i = gain_multiply(i, g)
    yq, ovl_q = gain_multiply(q, g)
    return yi, yq, ovl_i or ovl_q


def log_power(s):
    if not 0 <= s < POWER_LIMIT:
        raise ValueError(f"power sum {s} outside 30 bits")
    if s == 0:
        return 0

    e = s.bit_length() - 1
    if e >= 3:
        m = (s >> (e - 3)) & 7
    else:
        m = (s << (3 - e)) & 7
    return 8 * e + m


def planned_gain(p, target):
    d = target - p
    shift = d >> 4
    mant = MANT[d & 15]

    if shift >= 0:
        g = mant << shift
    else:
        g = mant >> -shift
    return min(g, GAIN_MAX)


def agc_update(s, ovl, gain, hold, target, step, holdoff, enable):
    plan = planned_gain(log_power(s), target)

    # A disabled engine writes neither the gain nor the hold-off count
    if not enable:
        return gain, hold

    if ovl:
        hold_new = holdoff
    else:
        hold_new = max(hold - 1, 0)

    if gain > plan:
        gain_new = plan
    elif hold == 0 and not ovl:
        gain_new = min(gain + step, plan)
    else:
        gain_new = gain
    return gain_new, hold_new


def _multiply_array(x, g):
    y = (x * g + 2048) >> 12
    ovl = (y > SAMPLE_MAX) | (y < SAMPLE_MIN)
    return np.clip(y, SAMPLE_MIN, SAMPLE_MAX), ovl


# ----------------------------------------------------------------------------
# Lane words
# ----------------------------------------------------------------------------

def to_signed12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def lane_word(data, marker):
    return ((1 if marker else 0) << 12) | (data & 0xFFF)


def frame_to_lanes(frame):
    lanes = [[0] * PAIRS for _ in range(LANES_PER_PORT)]
    for k in range(PAIRS):
        even_i, even_q = frame[2 * k]
        odd_i, odd_q = frame[2 * k + 1]
        marker = k == 0
        lanes[0][k] = lane_word(even_i, marker)
        lanes[1][k] = lane_word(even_q, marker)
        lanes[2][k] = lane_word(odd_i, marker)
        lanes[3][k] = lane_word(odd_q, marker)
    return lanes


def lanes_to_frame(lanes):
    frame = []
    for k in range(PAIRS):
        words = [lanes[n][k] for n in range(LANES_PER_PORT)]
        for word in words:
            if (word >> 12) & 1 != (k == 0):
                raise ModelError(f"marker wrong at slot pair {k}")
        frame.append((to_signed12(words[0]), to_signed12(words[1])))
        frame.append((to_signed12(words[2]), to_signed12(words[3])))
    return frame


def pack_pair(even_i, even_q, odd_i, odd_q):
    return ((even_i & 0xFFF)
            | (even_q & 0xFFF) << 12
            | (odd_i & 0xFFF) << 24
            | (odd_q & 0xFFF) << 36)


def unpack_pair(word):
    return tuple(to_signed12(word >> (12 * n)) for n in range(4))


# ----------------------------------------------------------------------------
# Window result
# ----------------------------------------------------------------------------

class WindowResult:

    def __init__(self):
        self.index = 0
        self.present = None
        self.page_valid = None
        self.source = None
        self.gain_start = None
        self.gain_new = None
        self.hold_start = None
        self.hold_new = None
        self.y_old = None
        self.y_new = None
        self.ovl_old = None
        self.ovl_new = None
        self.beam_old = None
        self.beam_new = None
        self.power = None
        self.overload = None
        self.log_power = None
        self.hist_counts = None
        self.hist_added = None
        self.gain_next = None
        self.hold_next = None

    def beam_word(self, frame, beam, k, even_new=False, odd_new=False):
        words = []
        for sub, new in ((2 * k, even_new), (2 * k + 1, odd_new)):
            port = self.source[frame, beam, sub]
            y = self.y_new if new else self.y_old
            words.append(y[port, frame, sub])
        return pack_pair(int(words[0][0]), int(words[0][1]),
                         int(words[1][0]), int(words[1][1]))

    def beam_options(self, frame, beam, k):
        options = {}
        for even_new in (False, True):
            for odd_new in (False, True):
                word = self.beam_word(frame, beam, k, even_new, odd_new)
                options.setdefault(word, (even_new, odd_new))
        return options

    def port_overload(self):
        certain = (self.ovl_old & self.ovl_new).any(axis=(1, 2))
        possible = (self.ovl_old | self.ovl_new).any(axis=(1, 2))
        return certain, possible

    def check_beams(self, observed):
        """Compare observed beam words [frame][beam][k] (None = not seen).

        Returns the mismatches and, per port and sub-channel, the range
        [low, high] of frames at which the switch to the new gain can lie.
        """
        mismatches = []
        low = np.zeros((PORTS, SUBS), dtype=np.int64)
        high = np.full((PORTS, SUBS), FRAMES, dtype=np.int64)

        for frame in range(FRAMES):
            for beam in range(BEAMS):
                for k in range(PAIRS):
                    word = observed[frame][beam][k]
                    if word is None:
                        continue
                    fields = unpack_pair(word)
                    for parity in range(2):
                        sub = 2 * k + parity
                        port = self.source[frame, beam, sub]
                        seen = fields[2 * parity:2 * parity + 2]
                        old = tuple(int(v) for v in self.y_old[port, frame, sub])
                        new = tuple(int(v) for v in self.y_new[port, frame, sub])
                        if seen == old and seen == new:
                            continue
                        if seen == old:
                            low[port, sub] = max(low[port, sub], frame + 1)
                        elif seen == new:
                            high[port, sub] = min(high[port, sub], frame)
                        else:
                            mismatches.append((frame, beam, k, parity, seen, old, new))

        for port, sub in zip(*np.nonzero(low > high)):
            mismatches.append(("order", int(port), int(sub), int(low[port, sub]),
                               int(high[port, sub])))
        return mismatches, low, high

    def sticky_overload(self, low, high):
        """Sticky overload per sub-channel for switch frames in [low, high].

        1 or 0 where every switch frame in the range gives the same bit,
        -1 where it depends on the switch frame.
        """
        before = np.zeros((FRAMES + 1, PORTS, SUBS), dtype=bool)
        after = np.zeros((FRAMES + 1, PORTS, SUBS), dtype=bool)
        for frame in range(FRAMES):
            before[frame + 1] = before[frame] | self.ovl_old[:, frame, :]
            after[FRAMES - frame - 1] = after[FRAMES - frame] | self.ovl_new[:, FRAMES - frame - 1, :]
        sticky = before | after

        frames = np.arange(FRAMES + 1)[:, None, None]
        low = np.broadcast_to(np.asarray(low), (PORTS, SUBS))
        high = np.broadcast_to(np.asarray(high), (PORTS, SUBS))
        inside = (frames >= low) & (frames <= high)
        any_set = (sticky & inside).any(axis=0)
        any_clear = (~sticky & inside).any(axis=0)

        result = np.full((PORTS, SUBS), -1, dtype=np.int64)
        result[any_set & ~any_clear] = 1
        result[any_clear & ~any_set] = 0
        return result


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:
    """State of the block between windows.

    Between two run_window calls the model stands late in the window just
    run: the engine's pass over the window before it has finished and the
    next window has not started.  Host accesses made during a window are
    given to the model after run_window of that window returns.
    """

    def __init__(self):
        self.map_pages = np.full((2, PAIRS), -1, dtype=np.int64)
        self.acc_finished = np.full((PORTS, SUBS), -1, dtype=np.int64)
        self.hist = np.zeros((2, 256), dtype=np.int64)
        self.reset()

    # Core reset
    def reset(self):
        self.control = CONTROL_RESET
        self.agc_target = AGC_TARGET_RESET
        self.agc_step = AGC_STEP_RESET
        self.agc_holdoff = AGC_HOLDOFF_RESET

        self.gains = np.full((PORTS, SUBS), GAIN_UNITY, dtype=np.int64)
        self.holds = np.zeros((PORTS, SUBS), dtype=np.int64)

        self.map_page = 0
        self.map_identity = True
        self.map_swap_pending = False

        self.touched = np.zeros((2, 256), dtype=bool)
        self.hist_bank = 0
        self.hist_swap_pending = False

        self.acc_finished[:] = -1
        self.pending = None
        self.window_count = 0

    # No port in lockstep: the next join starts a new window with no valid page
    def realign(self):
        self.pending = None

    # ------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------

    @property
    def agc_enable(self):
        return bool(self.control & 1)

    @property
    def port_enable(self):
        return (self.control >> 4) & 0xF

    def write_register(self, addr, data):
        return self.axi_write(addr, data)

    # ------------------------------------------------------------------
    # Beam map
    # ------------------------------------------------------------------

    def _sources(self):
        source = np.zeros((BEAMS, SUBS), dtype=np.int64)
        if self.map_identity:
            for beam in range(BEAMS):
                source[beam, :] = beam
            return source

        for k in range(PAIRS):
            word = int(self.map_pages[self.map_page, k])
            if word < 0:
                raise ModelError(f"beam map page {self.map_page} word {k} never written")
            for beam in range(BEAMS):
                source[beam, 2 * k] = (word >> (2 * beam)) & 3
                source[beam, 2 * k + 1] = (word >> (8 + 2 * beam)) & 3
        return source

    def _swap_map(self):
        self.map_page ^= 1
        self.map_identity = False
        self.map_swap_pending = False

    def request_map_swap(self):
        self.map_swap_pending = True

    def read_map(self, k):
        word = int(self.map_pages[self.map_page ^ 1, k])
        return None if word < 0 else word

    def write_map(self, k, word):
        self.map_pages[self.map_page ^ 1, k] = word & 0xFFFF

    # ------------------------------------------------------------------
    # Histogram
    # ------------------------------------------------------------------

    def _count(self, counts):
        bank = self.hist_bank
        for bin_index in np.nonzero(counts)[0]:
            n = int(counts[bin_index])
            if self.touched[bank, bin_index]:
                self.hist[bank, bin_index] = (self.hist[bank, bin_index] + n) & 0xFFFFFFFF
            else:
                self.hist[bank, bin_index] = n
                self.touched[bank, bin_index] = True

    def swap_histogram(self):
        self.hist_bank ^= 1
        self.touched[self.hist_bank, :] = False
        self.hist_swap_pending = False

    def request_histogram_swap(self):
        # The model stands where the engine is idle, so the swap is done at once
        self.swap_histogram()

    def read_histogram(self, bin_index):
        bank = self.hist_bank ^ 1
        if not self.touched[bank, bin_index]:
            return 0
        return int(self.hist[bank, bin_index])

    # ------------------------------------------------------------------
    # Gains, hold-off counts, accumulators
    # ------------------------------------------------------------------

    def read_gain(self, port, sub):
        return int(self.gains[port, sub])

    def write_gain(self, port, sub, value):
        self.gains[port, sub] = value & 0x3FFF

    def read_holdoff(self, port, sub):
        return int(self.holds[port, sub])

    def write_holdoff(self, port, sub, value):
        self.holds[port, sub] = value & HOLD_MAX

    def read_accumulator(self, port, sub):
        word = int(self.acc_finished[port, sub])
        return None if word < 0 else word

    # ------------------------------------------------------------------
    # AXI4-Lite view
    # ------------------------------------------------------------------

    def _decode(self, addr):
        if addr & 3 or not 0 <= addr <= 0xFFFF:
            return None, 0, 0
        if GAIN_BASE <= addr < GAIN_BASE + 0x1000:
            index = (addr - GAIN_BASE) >> 2
            return "gain", index >> 8, index & 0xFF
        if HOLD_BASE <= addr < HOLD_BASE + 0x1000:
            index = (addr - HOLD_BASE) >> 2
            return "hold", index >> 8, index & 0xFF
        if ACC_BASE <= addr < ACC_BASE + 0x1000:
            index = (addr - ACC_BASE) >> 2
            return "acc", index >> 8, index & 0xFF
        if HIST_BASE <= addr < HIST_BASE + 0x400:
            return "hist", 0, (addr - HIST_BASE) >> 2
        if MAP_BASE <= addr < MAP_BASE + 0x200:
            return "map", 0, (addr - MAP_BASE) >> 2
        if addr <= REG_WINDOW_STAMP:
            return "reg", 0, addr
        return None, 0, 0

    def axi_read(self, addr):
        """Returns (data, resp).  data is None where the model cannot know it."""
        kind, port, index = self._decode(addr)
        if kind == "gain":
            return self.read_gain(port, index), OKAY
        if kind == "hold":
            return self.read_holdoff(port, index), OKAY
        if kind == "acc":
            return self.read_accumulator(port, index), OKAY
        if kind == "hist":
            return self.read_histogram(index), OKAY
        if kind == "map":
            return self.read_map(index), OKAY
        if kind != "reg":
            return 0, SLVERR

        if index == REG_ID:
            return ID_VALUE, OKAY
        if index == REG_CONTROL:
            return self.control, OKAY
        if index == REG_COMMAND:
            return int(self.map_swap_pending) | int(self.hist_swap_pending) << 1, OKAY
        if index == REG_AGC_TARGET:
            return self.agc_target, OKAY
        if index == REG_AGC_STEP:
            return self.agc_step, OKAY
        if index == REG_AGC_HOLDOFF:
            return self.agc_holdoff, OKAY
        if index == REG_WINDOW_COUNT:
            return self.window_count & 0xFFFF, OKAY

        # STATUS, EVENTS and the stamps depend on lane timing
        return None, OKAY

    def axi_write(self, addr, data, strb=0xF):
        kind, port, index = self._decode(addr)
        if kind is None or strb != 0xF:
            return SLVERR
        if kind == "gain":
            self.write_gain(port, index, data)
            return OKAY
        if kind == "hold":
            self.write_holdoff(port, index, data)
            return OKAY
        if kind == "map":
            self.write_map(index, data)
            return OKAY
        if kind in ("acc", "hist"):
            return SLVERR

        if index == REG_CONTROL:
            self.control = data & 0xF1
        elif index == REG_COMMAND:
            if data & 1:
                self.request_map_swap()
            if data & 2:
                self.request_histogram_swap()
        elif index == REG_EVENTS:
            pass
        elif index == REG_AGC_TARGET:
            self.agc_target = data & 0xFF
        elif index == REG_AGC_STEP:
            self.agc_step = data & 0x3FFF
        elif index == REG_AGC_HOLDOFF:
            self.agc_holdoff = data & 0xFFFF
        else:
            return SLVERR
        return OKAY

    def status_fields(self):
        return {"map_page": self.map_page, "hist_bank": self.hist_bank, "init_done": 1}

    # ------------------------------------------------------------------
    # Overload resolution of the last window
    # ------------------------------------------------------------------

    def set_switch(self, low, high=None):
        """Give the frame at which each sub-channel switched to the new gain."""
        if self.pending is None:
            return
        if high is None:
            high = low
        resolved = self.pending["result"].sticky_overload(low, high)
        open_bits = self.pending["overload"] < 0
        self.pending["overload"][open_bits] = resolved[open_bits]

    def set_overload(self, port, sub, value):
        if self.pending is not None:
            self.pending["overload"][port, sub] = int(bool(value))

    def unresolved(self):
        if self.pending is None:
            return []
        overload = self.pending["overload"]
        valid = self.pending["valid"]
        return [(int(p), int(s)) for p, s in zip(*np.nonzero(overload < 0)) if valid[p]]

    # ------------------------------------------------------------------
    # Engine pass
    # ------------------------------------------------------------------

    def _engine_update(self, power, overload, valid):
        gains = self.gains.copy()
        holds = self.holds.copy()
        for port in range(PORTS):
            if not valid[port]:
                continue
            for sub in range(SUBS):
                gains[port, sub], holds[port, sub] = agc_update(
                    int(power[port, sub]), bool(overload[port, sub]),
                    int(self.gains[port, sub]), int(self.holds[port, sub]),
                    self.agc_target, self.agc_step, self.agc_holdoff,
                    self.agc_enable)
        return gains, holds

    def predict_update(self):
        """Gains and hold-off counts after the next pass, from the current state."""
        if self.pending is None or not self.pending["valid"].any():
            return self.gains.copy(), self.holds.copy()
        overload = np.where(self.pending["overload"] < 0, 0, self.pending["overload"])
        return self._engine_update(self.pending["power"], overload, self.pending["valid"])

    def _run_pass(self):
        counts = np.zeros(256, dtype=np.int64)
        if self.pending is None:
            return counts

        valid = self.pending["valid"]
        if valid.any():
            missing = self.unresolved()
            if missing:
                raise ModelError(f"overload of {len(missing)} sub-channels depends on the gain "
                                 f"switch frame, first {missing[0]}; call set_switch")
            self.gains, self.holds = self._engine_update(
                self.pending["power"], self.pending["overload"], valid)
            counts = self.pending["result"].hist_counts
            self._count(counts)

        # A page whose first frame was missed holds stale sums
        result = self.pending["result"]
        overload = self.pending["overload"]
        words = result.power | (overload << 30)
        words[(overload < 0) | ~result.present[:, :1]] = -1
        self.acc_finished = words
        self.pending = None
        return counts

    # ------------------------------------------------------------------
    # One window
    # ------------------------------------------------------------------

    def run_window(self, samples, switch=None, map_swap_at=None):
        """Run one window of 64 frames.

        samples[port][frame][sub] = (i, q); a port or a frame given as None
        was not in lockstep (zero samples, nothing accumulated).
        switch: optional frame (0..64) per port and sub-channel at which its
        samples change to the new gain.
        map_swap_at: frame at whose start a pending beam-map swap takes effect.
        """
        present = np.zeros((PORTS, FRAMES), dtype=bool)
        x = np.zeros((PORTS, FRAMES, SUBS, 2), dtype=np.int64)
        for port in range(PORTS):
            if samples[port] is None or not (self.port_enable >> port) & 1:
                continue
            for frame in range(FRAMES):
                data = samples[port][frame]
                if data is None:
                    continue
                values = np.asarray(data, dtype=np.int64).reshape(SUBS, 2)
                if values.min() < SAMPLE_MIN or values.max() > SAMPLE_MAX:
                    raise ValueError(f"port {port} frame {frame}: sample outside 12 bits")
                x[port, frame] = values
                present[port, frame] = True

        result = WindowResult()
        result.index = self.window_count
        result.present = present

        # Pass over the previous window
        result.gain_start = self.gains.copy()
        result.hold_start = self.holds.copy()
        result.hist_added = self._run_pass()
        result.gain_new = self.gains.copy()
        result.hold_new = self.holds.copy()
        self.window_count += 1

        # Beam sources per frame
        if map_swap_at is not None and not self.map_swap_pending:
            raise ModelError("map_swap_at given without a pending swap")
        result.source = np.zeros((FRAMES, BEAMS, SUBS), dtype=np.int64)
        for frame in range(FRAMES):
            if map_swap_at == frame:
                self._swap_map()
            result.source[frame] = self._sources()

        # Scaled samples under both gains
        g_old = result.gain_start[:, None, :, None]
        g_new = result.gain_new[:, None, :, None]
        result.y_old, ovl_old = _multiply_array(x, g_old)
        result.y_new, ovl_new = _multiply_array(x, g_new)
        result.ovl_old = ovl_old.any(axis=3)
        result.ovl_new = ovl_new.any(axis=3)

        # Beam samples [frame, beam, sub] = (i, q) under each gain
        frames = np.arange(FRAMES)[:, None, None]
        subs = np.arange(SUBS)[None, None, :]
        result.beam_old = result.y_old[result.source, frames, subs]
        result.beam_new = result.y_new[result.source, frames, subs]

        # Power sums and sticky overload
        squares = (x[..., 0] * x[..., 0] + x[..., 1] * x[..., 1]) * present[:, :, None]
        result.power = squares.sum(axis=1)
        if switch is None:
            result.overload = result.sticky_overload(0, FRAMES)
        else:
            result.overload = result.sticky_overload(switch, switch)

        result.page_valid = present.all(axis=1)

        # Log-power and histogram counts of this window
        result.log_power = np.zeros((PORTS, SUBS), dtype=np.int64)
        result.hist_counts = np.zeros(256, dtype=np.int64)
        for port in range(PORTS):
            for sub in range(SUBS):
                p = log_power(int(result.power[port, sub]))
                result.log_power[port, sub] = p
                if result.page_valid[port]:
                    result.hist_counts[p] += 1

        # Engine input for the next window
        self.pending = {
            "power": result.power,
            "overload": result.overload.copy(),
            "valid": result.page_valid,
            "result": result,
        }
        result.gain_next, result.hold_next = self.predict_update()
        return result
