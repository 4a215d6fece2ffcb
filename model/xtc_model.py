"""Reference model of xtc_top, exact at its ports in every cycle of both clocks."""

import re
from dataclasses import dataclass
from pathlib import Path

PACKAGE_FILE = Path(__file__).resolve().parent.parent / "rtl" / "xtc_pkg.sv"


def read_taps(package_file=PACKAGE_FILE):
    text = Path(package_file).read_text()
    match = re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{package_file} defines no TAPS")
    return int(match.group(1))


class ModelError(Exception):
    """Stimulus for which the interface specification defines no outcome."""


# Edge times in ps (Verification, section Clocks in simulation)
CLK_PERIOD = 640
CLK_FIRST_EDGE = 320
CFG_PERIOD = 4000
CFG_FIRST_EDGE = 1100


def clk_edge_time(cycle):
    return CLK_FIRST_EDGE + CLK_PERIOD * cycle


def cfg_edge_time(cycle):
    return CFG_FIRST_EDGE + CFG_PERIOD * cycle


# Sizes (interface specification, sections Vector format, Datapath and Capture)
SUBCARRIERS = 4
PHASES = 8
PATHS = 10
VECTOR_WORDS = SUBCARRIERS * PHASES
FEEDBACK_WORDS = 2 * PHASES
CAPTURE_VECTORS = 256
CAPTURE_SAMPLES = CAPTURE_VECTORS * PHASES
CAPTURE_SRAMS = 4
LATENCY = 6
PASS_THROUGH_STAGES = 3

# Register map (interface specification, section Registers)
ID = 0x000
CTRL = 0x001
FB_DELAY = 0x002
MONITOR = 0x003
COMMAND = 0x004
STATUS = 0x005
PASS_CYCLES = 0x006
CAP_INDEX = 0x008
CAP_LOW = 0x009
CAP_HIGH = 0x00A
PENDING = 0x040
LIVE = 0x060
SAVED = 0x080

ID_VALUE = 0x58544300
CTRL_RESET = 0x00000080
MONITOR_RESET = 3

COMMAND_CAPTURE = 1
COMMAND_FIT = 2
COMMAND_SWAP = 4
COMMAND_LOAD_SAVED = 8


# Arithmetic

def round_half_even(value, fraction_bits=6):
    quotient, remainder = divmod(value, 1 << fraction_bits)
    half = 1 << (fraction_bits - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Samples and vectors (interface specification, section Vector format)

def pack_sample(sample):
    return (sample[0] & 0xFF) | ((sample[1] & 0xFF) << 8)


def unpack_sample(word):
    return to_signed(word, 8), to_signed(word >> 8, 8)


def unpack_words(data, count):
    return [unpack_sample(data >> (16 * word)) for word in range(count)]


def pack_words(samples):
    data = 0
    for word, sample in enumerate(samples):
        data |= pack_sample(sample) << (16 * word)
    return data


def vector_rows(data, rows=SUBCARRIERS):
    """Samples of a vector by subcarrier and phase."""
    words = unpack_words(data, rows * PHASES)
    return [words[PHASES * row:PHASES * (row + 1)] for row in range(rows)]


def rows_vector(rows):
    return pack_words([sample for row in rows for sample in row])


# Tap sets (interface specification, sections Datapath and Tap sets and swap)

def identity_entries(taps):
    entries = [0] * (PATHS * taps)
    for path in range(SUBCARRIERS):
        entries[taps * path] = 64
    return entries


def decode_entries(entries, taps):
    if any(entry is None for entry in entries):
        return None
    return [[unpack_sample(entries[taps * path + t]) for t in range(taps)] for path in range(PATHS)]


def entries_word(entries, index):
    low, high = entries[2 * index], entries[2 * index + 1]
    if low is None or high is None:
        return None
    return low | (high << 16)


def pair_paths(pair):
    """Paths m = 0 to 3 of a pair: direct a, direct b, cross a into b, cross b into a."""
    return pair, pair + 1, 4 + 2 * pair, 5 + 2 * pair


# (path, source subcarrier) of each output subcarrier
CONTRIBUTIONS = (
    ((0, 0), (5, 1)),
    ((1, 1), (4, 0), (7, 2)),
    ((2, 2), (6, 1), (9, 3)),
    ((3, 3), (8, 2)),
)


class DatapathStatistics:
    """Counts of rounding ties and saturations, for the vector generator."""

    def __init__(self):
        self.ties_even = 0
        self.ties_odd = 0
        self.negative_ties = 0
        self.saturated_high = 0
        self.saturated_low = 0

    def finish(self, value):
        quotient, remainder = divmod(value, 64)
        if remainder == 32:
            if quotient & 1:
                self.ties_odd += 1
            else:
                self.ties_even += 1
            if value < 0:
                self.negative_ties += 1
        rounded = round_half_even(value)
        if rounded > 127:
            self.saturated_high += 1
            return 127
        if rounded < -128:
            self.saturated_low += 1
            return -128
        return rounded


def finish_sum(value):
    return saturate(round_half_even(value), 8)


def filter_vector(taps, history, rows, tap_count, statistics=None):
    """Output rows of one vector and the history left for the next one.

    taps[path][t] is a complex tap, history[s] the last tap_count - 1 samples of
    subcarrier s before this vector (oldest first) and rows[s][p] the samples.
    """
    finish = finish_sum if statistics is None else statistics.finish
    streams = [history[s] + rows[s] for s in range(SUBCARRIERS)]
    outputs = []
    for contributions in CONTRIBUTIONS:
        row = []
        for phase in range(PHASES):
            n = tap_count - 1 + phase
            real = 0
            imaginary = 0
            for path, source in contributions:
                stream = streams[source]
                for t, (tap_real, tap_imaginary) in enumerate(taps[path]):
                    sample_real, sample_imaginary = stream[n - t]
                    real += tap_real * sample_real - tap_imaginary * sample_imaginary
                    imaginary += tap_real * sample_imaginary + tap_imaginary * sample_real
            row.append((finish(real), finish(imaginary)))
        outputs.append(row)
    keep = tap_count - 1
    new_history = [stream[len(stream) - keep:] if keep else [] for stream in streams]
    return outputs, new_history


# LMS (interface specification, section Arithmetic of a pass)

def lms_pass(weight_real, weight_imaginary, accumulator_real, accumulator_imaginary,
             x_a, x_b, y_a, y_b, k, tap_count):
    """One pass over a capture, updating the taps in use and the accumulators in place.

    Tap i = T m + t, with m = 0 direct a, 1 direct b, 2 cross a into b, 3 cross b into a.
    """
    shift = k - 4
    bias = 1 << (k - 5) if k > 4 else 0
    zero = (0, 0)
    taps = range(tap_count)
    for n in range(len(x_a)):
        inputs_a = [y_a[n - t] if n >= t else zero for t in taps]
        inputs_b = [y_b[n - t] if n >= t else zero for t in taps]

        # filter output from the taps left by the last sample
        za_real = za_imaginary = zb_real = zb_imaginary = 0
        for t in taps:
            ga_real, ga_imaginary = inputs_a[t]
            gb_real, gb_imaginary = inputs_b[t]
            direct_a = t
            direct_b = tap_count + t
            cross_ab = 2 * tap_count + t
            cross_ba = 3 * tap_count + t
            za_real += (weight_real[direct_a] * ga_real - weight_imaginary[direct_a] * ga_imaginary
                        + weight_real[cross_ba] * gb_real - weight_imaginary[cross_ba] * gb_imaginary)
            za_imaginary += (weight_real[direct_a] * ga_imaginary + weight_imaginary[direct_a] * ga_real
                             + weight_real[cross_ba] * gb_imaginary + weight_imaginary[cross_ba] * gb_real)
            zb_real += (weight_real[direct_b] * gb_real - weight_imaginary[direct_b] * gb_imaginary
                        + weight_real[cross_ab] * ga_real - weight_imaginary[cross_ab] * ga_imaginary)
            zb_imaginary += (weight_real[direct_b] * gb_imaginary + weight_imaginary[direct_b] * gb_real
                             + weight_real[cross_ab] * ga_imaginary + weight_imaginary[cross_ab] * ga_real)

        # errors
        error_a = (saturate(x_a[n][0] - round_half_even(za_real), 12),
                   saturate(x_a[n][1] - round_half_even(za_imaginary), 12))
        error_b = (saturate(x_b[n][0] - round_half_even(zb_real), 12),
                   saturate(x_b[n][1] - round_half_even(zb_imaginary), 12))

        # updates
        for m in range(4):
            error_real, error_imaginary = error_a if m in (0, 3) else error_b
            inputs = inputs_a if m in (0, 2) else inputs_b
            for t in taps:
                g_real, g_imaginary = inputs[t]
                product_real = error_real * g_real + error_imaginary * g_imaginary
                product_imaginary = error_imaginary * g_real - error_real * g_imaginary
                if shift:
                    product_real = (product_real + bias) >> shift
                    product_imaginary = (product_imaginary + bias) >> shift
                i = tap_count * m + t
                accumulator_real[i] = saturate(accumulator_real[i] + product_real, 20)
                accumulator_imaginary[i] = saturate(accumulator_imaginary[i] + product_imaginary, 20)
                weight_real[i] = saturate((accumulator_real[i] + 2048) >> 12, 8)
                weight_imaginary[i] = saturate((accumulator_imaginary[i] + 2048) >> 12, 8)


# Port values

@dataclass
class ClockInputs:
    rst_n: int = 0
    in_valid: int = 0
    in_data: int = 0
    fb_valid: int = 0
    fb_data: int = 0
    rx_in: int = 0


@dataclass
class ConfigInputs:
    cfg_rst_n: int = 0
    reg_req: int = 0
    reg_we: int = 0
    reg_addr: int = 0
    reg_wdata: int = 0


class Synchronizer:
    """Two flops in series; None stands for an unknown value."""

    def __init__(self, value=None):
        self.first = value
        self.second = value

    def clock(self, value):
        self.second = self.first
        self.first = value

    @property
    def low(self):
        return None if self.second is None else self.second == 0


# Interface specification, section Timing of the stream (rx_in to rx_out)
class PassThrough:
    def __init__(self):
        self.stages = [None] * PASS_THROUGH_STAGES
        self.cycles = 0

    def clock(self, rx_in):
        self.stages = [rx_in] + self.stages[:-1]
        self.cycles += 1

    @property
    def rx_out(self):
        # The first three cycles after power-up are unknown.
        return self.stages[-1] if self.cycles > PASS_THROUGH_STAGES else None


# Interface specification, sections Datapath and Timing of the stream
class Datapath:
    def __init__(self, taps):
        self.taps = taps
        self.stages = [None] * (LATENCY - 1)
        self.history = [[(0, 0)] * (taps - 1) for _ in range(SUBCARRIERS)]
        self.out_valid = None
        self.out_data = None
        self.statistics = DatapathStatistics()

    def reset(self):
        # out_data keeps its value, and a vector leaving the last stage in a reset cycle is dropped.
        self.stages = [None] * (LATENCY - 1)
        self.history = [[(0, 0)] * (self.taps - 1) for _ in range(SUBCARRIERS)]
        self.out_valid = 0

    def clock(self, accept, in_data, live_taps):
        last = self.stages[-1]
        if last is None:
            self.out_valid = 0
        else:
            self.out_valid = 1
            self.out_data = last

        vector = None
        if accept:
            if live_taps is None:
                raise ModelError("a valid vector meets an unknown live set")
            rows, self.history = filter_vector(live_taps, self.history, vector_rows(in_data),
                                               self.taps, self.statistics)
            vector = rows_vector(rows)
        self.stages = [vector] + self.stages[:-1]


# Interface specification, section Register port (clk side)
class BridgeClockSide:
    def __init__(self):
        # The specification gives no power-up state of the bridge; we start it idle with every level low.
        self.request = Synchronizer(0)
        self.seen = 0
        self.acknowledge = 0
        self.in_progress = False
        self.read_data = 0
        self.completion_data = 0

    @property
    def ready(self):
        return self.request.second == 1 and not self.acknowledge and not self.in_progress

    def clock(self, response):
        request = self.request.second == 1
        # A read that completes in the cycle after its action is never stopped by rst_n.
        if self.in_progress:
            self.acknowledge = 1
            self.read_data = self.completion_data
            self.in_progress = False
        elif response is not None:
            data, two_cycles = response
            if two_cycles:
                self.in_progress = True
                self.completion_data = data
            else:
                self.acknowledge = 1
                self.read_data = data
        elif not request:
            # The acknowledge level falls in the cycle after one with the synchronized request low.
            self.acknowledge = 0
        self.seen = 1 if request else 0


# Interface specification, section Register port (cfg_clk side)
class BridgeConfigSide:
    IDLE = "idle"
    WAITING = "waiting"
    ACKNOWLEDGED = "acknowledged"
    CANCELLING = "cancelling"
    CLOSING = "closing"

    def __init__(self):
        self.reset_sync = Synchronizer()
        self.acknowledge_sync = Synchronizer(0)
        self.seen_sync = Synchronizer(0)
        self.state = self.IDLE
        self.request_level = 0
        self.write = 0
        self.address = 0
        self.write_data = 0
        self.acknowledge = None
        self.read_data = None
        self.request_seen_low = False
        self.first_reset_ended = False
        self.cycle = -1
        self.events = []

    @property
    def in_reset(self):
        return self.reset_sync.low

    @property
    def reg_ack(self):
        # reg_ack and reg_rdata are flops: low from the end of the first cycle in reset.
        return self.acknowledge

    @property
    def reg_rdata(self):
        return self.read_data

    def clock(self, inputs, clock_side):
        cycle = self.cycle
        in_reset = self.reset_sync.low
        acknowledged = self.acknowledge_sync.second == 1
        seen = self.seen_sync.second == 1
        request = inputs.reg_req == 1

        if in_reset is None or (self.acknowledge is None and not in_reset):
            if request:
                raise ModelError("reg_req raised before the first configuration reset")

        elif in_reset:
            if request and not self.first_reset_ended:
                raise ModelError("reg_req raised before the end of the first configuration reset")
            self.acknowledge = 0
            self.read_data = 0
            # reg_req low in the last cycle in reset counts as seen low.
            self.request_seen_low = not request
            if self.state in (self.WAITING, self.CANCELLING):
                # A captured request is held until the clk side has seen it, then dropped.
                if seen:
                    self.request_level = 0
                    self.state = self.CLOSING
                    self.events.append(("dropped", cycle))
                else:
                    self.state = self.CANCELLING
            elif self.state == self.ACKNOWLEDGED:
                self.request_level = 0
                self.state = self.CLOSING
            elif self.state == self.CLOSING and not acknowledged and not seen:
                self.state = self.IDLE

        else:
            self.first_reset_ended = True
            seen_low_before = self.request_seen_low
            if not request:
                self.request_seen_low = True
            if self.state == self.IDLE:
                if request and seen_low_before:
                    self.write = inputs.reg_we
                    self.address = inputs.reg_addr
                    self.write_data = inputs.reg_wdata
                    self.request_level = 1
                    self.state = self.WAITING
                    self.events.append(("captured", cycle))
            elif self.state == self.WAITING:
                if acknowledged:
                    self.acknowledge = 1
                    self.read_data = clock_side.read_data
                    self.state = self.ACKNOWLEDGED
            elif self.state == self.ACKNOWLEDGED:
                if not request:
                    self.request_level = 0
                    self.state = self.CLOSING
            elif self.state == self.CANCELLING:
                if seen:
                    self.request_level = 0
                    self.state = self.CLOSING
                    self.events.append(("dropped", cycle))
            elif self.state == self.CLOSING:
                if not acknowledged and not seen:
                    self.acknowledge = 0
                    self.read_data = 0
                    self.state = self.IDLE

        self.acknowledge_sync.clock(clock_side.acknowledge)
        self.seen_sync.clock(clock_side.seen)
        self.reset_sync.clock(inputs.cfg_rst_n)
        self.cycle += 1


class CycleChanges:
    """Register updates and actions decided in one clk cycle, applied at its end."""

    def __init__(self):
        self.ctrl = None
        self.fb_delay = None
        self.monitor = None
        self.cap_index = None
        self.pending_word = None
        self.saved_word = None
        self.clear_refused = False
        self.clear_fit_done = False
        self.refused = False
        self.start_capture = False
        self.start_fit = False
        self.start_load = False
        self.swap = False
        self.pair_advance = False
        self.capture_complete = False
        self.fit_result = None
        self.fit_done = False
        self.load_word = None
        self.pass_cycles = None


# Capture states (interface specification, section Capture)
IDLE = "idle"
WAITING = "waiting"
ARMED = "armed"
STORING = "storing"

# Fit steps (interface specification, section Fit)
SEED = "seed"
PASS = "pass"
GAP = "gap"
RESULT = "result"


def ctrl_fields(data):
    pair = (data >> 2) & 3
    k = (data >> 4) & 15
    return {
        "loop": data & 1,
        "auto": (data >> 1) & 1,
        "pair": 0 if pair == 3 else pair,
        "k": 4 if k < 4 else k,
        "passes": (data >> 8) & 15,
    }


class ComputeDomain:
    """Everything clocked by clk: datapath, pass-through, registers, loop and the bridge's clk side."""

    def __init__(self, taps):
        self.taps = taps
        self.window = 5 * taps
        self.entries = PATHS * taps
        self.pair_taps = 4 * taps
        self.seed_cycles = 4 * taps + 1
        self.pass_length = 16384 * taps + 8

        self.reset_sync = Synchronizer()
        self.passthrough = PassThrough()
        self.datapath = Datapath(taps)
        self.bridge = BridgeClockSide()

        # Not reset: the saved set in the tap bank and the capture SRAMs
        self.saved = [None] * self.window
        self.capture_memory = [[[None] * CAPTURE_VECTORS for _ in range(CAPTURE_SRAMS)] for _ in range(2)]

        self.known = False
        self.cycle = -1
        self.events = []
        self.out_valid_previous = None

    # Interface specification, section Resets (compute reset). Until the first cycle in
    # reset has ended the domain is unknown, so out_valid is unknown up to that cycle.
    def apply_reset(self):
        self.known = True
        fields = ctrl_fields(CTRL_RESET)
        self.loop = fields["loop"]
        self.auto = fields["auto"]
        self.pair = fields["pair"]
        self.k = fields["k"]
        self.passes = fields["passes"]
        self.fb_delay = 0
        self.monitor = MONITOR_RESET
        self.cap_index = 0
        self.pass_cycles = 0
        self.refused = 0
        self.fit_done = 0
        self.swaps = 0
        self.capture_valid = 0
        self.capture_pair = 0

        self.pending = identity_entries(self.taps)
        self.live = identity_entries(self.taps)
        self.live_taps = decode_entries(self.live, self.taps)

        self.capture_state = IDLE
        self.capture_delay = 0
        self.capture_outputs = 0
        self.capture_feedbacks = 0
        self.capture_feedback_seen = 0

        self.fit_state = IDLE
        self.fit_count = 0
        self.fit_following = None
        self.fit_passes_done = 0
        self.fit_k = 0
        self.fit_passes = 0
        self.fit_pair = 0
        self.weight_real = [0] * self.pair_taps
        self.weight_imaginary = [0] * self.pair_taps
        self.accumulator_real = [0] * self.pair_taps
        self.accumulator_imaginary = [0] * self.pair_taps
        self.result_cycle = None

        self.load_count = None

        self.out_valid_previous = self.datapath.out_valid
        self.datapath.reset()

    # STATUS and busy flags
    @property
    def capture_busy(self):
        return self.capture_state != IDLE

    @property
    def fit_busy(self):
        return self.fit_state != IDLE

    @property
    def load_busy(self):
        return self.load_count is not None

    def status(self):
        return (int(self.capture_busy)
                | int(self.fit_busy) << 1
                | int(self.load_busy) << 2
                | int(self.capture_state == WAITING) << 3
                | self.capture_pair << 4
                | self.capture_valid << 6
                | self.refused << 8
                | self.fit_done << 9
                | self.swaps << 16)

    def ctrl_value(self):
        return self.loop | self.auto << 1 | self.pair << 2 | self.k << 4 | self.passes << 8

    def is_saved(self, address):
        # Only the 5T words of the SAVED window wait for the tap bank; 0x080 + 5T and up do not.
        return SAVED <= address < SAVED + self.window

    # Interface specification, section Conflicts (the tap bank belongs to a running fit or load)
    def bank_free(self):
        return not self.load_busy and (not self.fit_busy or self.fit_state == GAP)

    # Capture SRAM words (interface specification, section Registers, CAP_INDEX)
    def capture_word(self, index):
        return self.capture_memory[(index >> 10) & 1][(index >> 8) & 3][index & 0xFF]

    def store_capture(self, feedback, vector, rows):
        # A word is written in the cycle its vector is taken.
        lower, upper = rows
        for sram in range(CAPTURE_SRAMS):
            samples = (lower[2 * sram], upper[2 * sram], lower[2 * sram + 1], upper[2 * sram + 1])
            word = 0
            for position, sample in enumerate(samples):
                word |= pack_sample(sample) << (16 * position)
            self.capture_memory[feedback][sram][vector] = word

    def captured_samples(self, feedback):
        """Samples n = 0 to 2047 of subcarriers a and b of one capture set."""
        lower = []
        upper = []
        for vector in range(CAPTURE_VECTORS):
            for phase in range(PHASES):
                word = self.capture_memory[feedback][phase // 2][vector]
                if word is None:
                    raise ModelError("a fit reads a capture word that was never written")
                shift = 32 * (phase % 2)
                lower.append(unpack_sample(word >> shift))
                upper.append(unpack_sample(word >> (shift + 16)))
        return lower, upper

    # Edge of clk: end of the current cycle
    def clock(self, inputs, config):
        cycle = self.cycle
        in_reset = self.reset_sync.low

        # Interface specification, section Register port (when the register file acts)
        access = None
        waiting_saved = False
        refused = False
        if self.bridge.ready:
            if not self.known and in_reset is not True:
                raise ModelError("a register request reached the compute domain before its first reset")
            if in_reset:
                refused = True
                self.events.append(("refusal", cycle, config.write, config.address))
            elif self.is_saved(config.address) and not self.bank_free():
                waiting_saved = True
            else:
                access = (config.write, config.address, config.write_data)

        response = None
        if in_reset:
            self.apply_reset()
            if refused:
                # Answered at once with zero read data, and nothing acts.
                response = (0, False)
        elif self.known:
            response = self.step(cycle, inputs, access, waiting_saved)

        self.bridge.clock(response)
        self.passthrough.clock(inputs.rx_in)
        self.reset_sync.clock(inputs.rst_n)
        self.bridge.request.clock(config.request_level)
        self.cycle += 1

    def step(self, cycle, inputs, access, waiting_saved):
        changes = CycleChanges()
        after_result = self.result_cycle is not None and cycle == self.result_cycle + 1
        busy = self.capture_busy or self.fit_busy or self.load_busy

        response = None
        if access is not None:
            response = self.access(cycle, access, changes)

        # Interface specification, section Fit (cycle R + 1)
        if after_result:
            if self.auto:
                changes.swap = True
            if self.loop:
                if changes.ctrl is None:
                    changes.pair_advance = True
                if changes.monitor is None:
                    changes.monitor = MONITOR_RESET

        # Interface specification, section Fit (the loop starts a capture)
        if self.loop and not busy and not after_result:
            changes.start_capture = True
            self.events.append(("loop_capture", cycle))

        self.fit_step(cycle, waiting_saved, changes)
        self.load_step(changes)
        self.capture_step(cycle, inputs, changes)
        self.apply(cycle, inputs, changes)
        return response

    # Interface specification, sections Registers and Commands
    def access(self, cycle, access, changes):
        write, address, data = access
        self.events.append(("action", cycle, write, address, data))
        if not write:
            # Every read completes in the cycle after its action.
            return self.read(address), True
        if address == CTRL:
            changes.ctrl = ctrl_fields(data)
        elif address == FB_DELAY:
            changes.fb_delay = data & 0x3FF
        elif address == MONITOR:
            changes.monitor = data & 3
        elif address == COMMAND:
            self.command(cycle, data, changes)
        elif address == STATUS:
            changes.clear_refused = bool((data >> 8) & 1)
            changes.clear_fit_done = bool((data >> 9) & 1)
        elif address == CAP_INDEX:
            changes.cap_index = data & 0x7FF
        elif PENDING <= address < PENDING + self.window:
            changes.pending_word = (address - PENDING, data)
        elif self.is_saved(address):
            changes.saved_word = (address - SAVED, data)
        return 0, False

    def read(self, address):
        if address == ID:
            return ID_VALUE | self.taps
        if address == CTRL:
            return self.ctrl_value()
        if address == FB_DELAY:
            return self.fb_delay
        if address == MONITOR:
            return self.monitor
        if address == STATUS:
            return self.status()
        if address == PASS_CYCLES:
            return self.pass_cycles
        if address == CAP_INDEX:
            return self.cap_index
        if address in (CAP_LOW, CAP_HIGH):
            if self.capture_busy or self.fit_busy:
                return 0
            word = self.capture_word(self.cap_index)
            if word is None:
                return None
            return (word & 0xFFFFFFFF if address == CAP_LOW else word >> 32)
        if PENDING <= address < PENDING + self.window:
            return entries_word(self.pending, address - PENDING)
        if LIVE <= address < LIVE + self.window:
            return entries_word(self.live, address - LIVE)
        if self.is_saved(address):
            return self.saved[address - SAVED]
        return 0

    def command(self, cycle, data, changes):
        capture = data & COMMAND_CAPTURE
        fit = data & COMMAND_FIT
        load = data & COMMAND_LOAD_SAVED
        if bool(capture) + bool(fit) + bool(load) > 1:
            changes.refused = True
        elif capture:
            if self.capture_busy or self.fit_busy or self.loop:
                changes.refused = True
            else:
                changes.start_capture = True
        elif fit:
            if (not self.capture_valid or self.capture_busy or self.fit_busy or self.load_busy
                    or self.loop):
                changes.refused = True
            else:
                changes.start_fit = True
        elif load:
            if self.fit_busy or self.load_busy or self.loop:
                changes.refused = True
            else:
                changes.start_load = True
        if changes.refused:
            self.events.append(("refused", cycle))
        if data & COMMAND_SWAP:
            changes.swap = True

    # Interface specification, section Fit
    def fit_step(self, cycle, waiting_saved, changes):
        state = self.fit_state
        if state == SEED:
            if self.fit_count == 0:
                self.fit_k = self.k
                self.fit_passes = self.passes
                # The fit works on the pair of the held capture, not on CTRL.pair.
                self.fit_pair = self.capture_pair
                for m, path in enumerate(pair_paths(self.fit_pair)):
                    for t in range(self.taps):
                        i = self.taps * m + t
                        real, imaginary = unpack_sample(self.live[self.taps * path + t])
                        self.weight_real[i] = real
                        self.weight_imaginary[i] = imaginary
                        self.accumulator_real[i] = 4096 * real
                        self.accumulator_imaginary[i] = 4096 * imaginary
            if self.fit_count == self.seed_cycles - 1:
                self.fit_advance(cycle, PASS, waiting_saved)
            else:
                self.fit_count += 1
        elif state == PASS:
            if self.fit_count == self.pass_length - 1:
                self.run_pass()
                changes.pass_cycles = self.pass_length
                self.fit_passes_done += 1
                self.events.append(("pass_end", cycle))
                following = PASS if self.fit_passes_done <= self.fit_passes else RESULT
                self.fit_advance(cycle, following, waiting_saved)
            else:
                self.fit_count += 1
        elif state == GAP:
            self.fit_state = self.fit_following
            self.fit_count = 0
        elif state == RESULT:
            entries = list(self.live)
            for m, path in enumerate(pair_paths(self.fit_pair)):
                for t in range(self.taps):
                    i = self.taps * m + t
                    entries[self.taps * path + t] = pack_sample((self.weight_real[i], self.weight_imaginary[i]))
            changes.fit_result = entries
            changes.fit_done = True
            self.fit_state = IDLE
            self.result_cycle = cycle
            self.events.append(("result", cycle))

    def fit_advance(self, cycle, following, waiting_saved):
        # A SAVED access waiting in the last cycle of a step gets the next cycle.
        if waiting_saved:
            # The gap is taken even if the waiting access is cancelled before it acts.
            self.fit_state = GAP
            self.fit_following = following
            self.events.append(("gap", cycle + 1))
        else:
            self.fit_state = following
        self.fit_count = 0

    def run_pass(self):
        x_a, x_b = self.captured_samples(0)
        y_a, y_b = self.captured_samples(1)
        lms_pass(self.weight_real, self.weight_imaginary, self.accumulator_real,
                 self.accumulator_imaginary, x_a, x_b, y_a, y_b, self.fit_k, self.taps)

    # Interface specification, section Load of the saved set
    def load_step(self, changes):
        if self.load_count is None:
            return
        count = self.load_count
        if count >= 1:
            changes.load_word = (count - 1, self.saved[count - 1])
        self.load_count = None if count == self.window else count + 1

    # Interface specification, section Capture
    def capture_step(self, cycle, inputs, changes):
        state = self.capture_state
        out_valid = self.datapath.out_valid
        if state == WAITING:
            if self.monitor == self.capture_pair:
                self.capture_state = ARMED
                self.events.append(("armed", cycle + 1))
            return
        if state == ARMED:
            if not (out_valid and not self.out_valid_previous):
                return
            self.capture_state = STORING
            self.capture_delay = self.fb_delay
            self.capture_outputs = 0
            self.capture_feedbacks = 0
            self.capture_feedback_seen = 0
            self.events.append(("c0", cycle))
        if self.capture_state != STORING:
            return

        # output vectors are taken in the cycle they are on out_data
        pair = self.capture_pair
        if out_valid and self.capture_outputs < CAPTURE_VECTORS:
            rows = vector_rows(self.datapath.out_data)
            self.store_capture(0, self.capture_outputs, (rows[pair], rows[pair + 1]))
            self.capture_outputs += 1

        # feedback vectors are taken in the cycle after they are presented
        if self.capture_outputs == CAPTURE_VECTORS and self.capture_feedbacks == CAPTURE_VECTORS:
            self.capture_state = IDLE
            self.capture_valid = 1
            changes.capture_complete = True
            self.events.append(("capture_done", cycle))
            return
        if inputs.fb_valid:
            index = self.capture_feedback_seen - self.capture_delay
            if 0 <= index < CAPTURE_VECTORS:
                self.store_capture(1, index, vector_rows(inputs.fb_data, 2))
                self.capture_feedbacks += 1
            self.capture_feedback_seen += 1

    def apply(self, cycle, inputs, changes):
        loop_now = self.loop
        pair_now = self.pair

        # Interface specification, section Conflicts (pending set writers)
        pending_now = self.pending
        if changes.fit_result is not None:
            pending = changes.fit_result
        elif changes.load_word is not None or changes.pending_word is not None:
            pending = list(pending_now)
        else:
            pending = pending_now
        if changes.load_word is not None:
            index, word = changes.load_word
            pending[2 * index] = None if word is None else word & 0xFFFF
            pending[2 * index + 1] = None if word is None else word >> 16
        if changes.pending_word is not None:
            index, word = changes.pending_word
            pending[2 * index] = word & 0xFFFF
            pending[2 * index + 1] = (word >> 16) & 0xFFFF

        # Interface specification, section Tap sets and swap
        # A register swap and the automatic swap in one cycle are one swap and count once.
        if changes.swap:
            self.live = list(pending_now)
            self.live_taps = decode_entries(self.live, self.taps)
            self.swaps = (self.swaps + 1) & 0xFF
            self.events.append(("swap", cycle))
        self.pending = pending

        # registers
        # A CTRL write in R + 1 replaces the whole register, so the pair does not advance.
        if changes.ctrl is not None:
            for name, value in changes.ctrl.items():
                setattr(self, name, value)
        elif changes.pair_advance:
            self.pair = (self.pair + 1) % 3
        if changes.monitor is not None:
            self.monitor = changes.monitor
        if changes.fb_delay is not None:
            self.fb_delay = changes.fb_delay
        if changes.cap_index is not None:
            self.cap_index = changes.cap_index
        if changes.pass_cycles is not None:
            self.pass_cycles = changes.pass_cycles
        if changes.saved_word is not None:
            index, word = changes.saved_word
            self.saved[index] = word

        # sticky flags: set wins over clear
        if changes.refused:
            self.refused = 1
        elif changes.clear_refused:
            self.refused = 0
        if changes.fit_done:
            self.fit_done = 1
        elif changes.clear_fit_done:
            self.fit_done = 0

        # starts
        if changes.start_capture:
            self.capture_valid = 0
            self.capture_pair = pair_now
            self.capture_state = WAITING
            self.events.append(("capture_start", cycle))
        if changes.start_fit or (changes.capture_complete and loop_now):
            self.fit_state = SEED
            self.fit_count = 0
            self.fit_passes_done = 0
            self.events.append(("fit_start", cycle + 1))
        if changes.start_load:
            self.load_count = 0
            self.events.append(("load_start", cycle))

        # datapath, with the live set of the next cycle
        self.out_valid_previous = self.datapath.out_valid
        self.datapath.clock(inputs.in_valid == 1, inputs.in_data, self.live_taps)


class XtcTop:
    """Both clock domains of xtc_top. Call clk_edge and cfg_edge in the order of next_domain()."""

    def __init__(self, taps=None):
        self.taps = read_taps() if taps is None else taps
        self.compute = ComputeDomain(self.taps)
        self.config = BridgeConfigSide()

    @property
    def clk_cycle(self):
        return self.compute.cycle

    @property
    def cfg_cycle(self):
        return self.config.cycle

    def next_domain(self):
        clk_time = clk_edge_time(self.compute.cycle + 1)
        cfg_time = cfg_edge_time(self.config.cycle + 1)
        return "clk" if clk_time < cfg_time else "cfg"

    def clk_edge(self, inputs):
        """Edge of clk that samples the inputs presented in the current cycle."""
        self.compute.clock(inputs, self.config)

    def cfg_edge(self, inputs):
        self.config.clock(inputs, self.compute.bridge)

    # Outputs in the current cycle (None is unknown)
    @property
    def out_valid(self):
        return self.compute.datapath.out_valid

    @property
    def out_data(self):
        return self.compute.datapath.out_data

    @property
    def rx_out(self):
        return self.compute.passthrough.rx_out

    @property
    def reg_ack(self):
        return self.config.reg_ack

    @property
    def reg_rdata(self):
        return self.config.reg_rdata
