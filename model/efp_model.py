from dataclasses import dataclass, field
from math import ceil

WINDOW_BINS = 1024
WINDOW_PAIRS = WINDOW_BINS // 2
SAMPLE_MAX = 1023
WORD_MAX = 0xFFFF_FFFF
INTERVAL_MAX = 0xFFFF
DEPTHS = (3, 4, 5)
SAMPLES_PER_WORD = 4


def shortest_interval(depth):
    return ceil(WINDOW_PAIRS / depth)


def histogram_count(depth):
    return 2 * depth


class RefusedStart(Exception):
    """A start that the chip refuses, with the flags it sets."""

    def __init__(self, reason, interval_short):
        super().__init__(reason)
        self.interval_short = interval_short


@dataclass
class Setting:
    depth: int
    intervals: list
    frames: int = 1
    baseline_even: int = 0
    baseline_odd: int = 0
    threshold: int = 0

    @property
    def histograms(self):
        return histogram_count(self.depth)

    def check(self):
        if self.depth not in DEPTHS:
            raise ValueError(f"overlap depth {self.depth} outside 3 to 5")
        if len(self.intervals) != self.histograms:
            raise ValueError(f"{self.histograms} intervals needed, got {len(self.intervals)}")
        for value in self.intervals + [self.baseline_even, self.baseline_odd, self.threshold]:
            if value != int(value) or value < 0:
                raise ValueError("register fields are unsigned integers")
        if any(value > INTERVAL_MAX for value in self.intervals):
            raise ValueError("intervals are 16-bit pair counts")
        if max(self.baseline_even, self.baseline_odd, self.threshold) > SAMPLE_MAX:
            raise ValueError("baselines and threshold are 10-bit")

    def start(self):
        """Raise RefusedStart where the chip refuses the start."""
        self.check()
        if any(value < shortest_interval(self.depth) for value in self.intervals):
            raise RefusedStart("interval shorter than the window allows", True)
        if self.frames == 0:
            raise RefusedStart("FRAMES is 0", False)

    def baseline_register(self):
        return self.baseline_even | (self.baseline_odd << 16)


# PUSH SEQUENCE

def push_pairs(setting):
    """Pair index of every push, counted from the first pair after the start."""
    setting.start()
    pairs = [0]
    for k in range(setting.histograms * setting.frames - 1):
        pairs.append(pairs[-1] + setting.intervals[k % setting.histograms])
    return pairs


def push_samples(setting):
    return [2 * pair for pair in push_pairs(setting)]


def pairs_needed(setting):
    return push_pairs(setting)[-1] + WINDOW_PAIRS


def coverage(setting):
    """Number of pushes whose window covers each pair up to the last window's end."""
    starts = push_pairs(setting)
    count = [0] * (starts[-1] + WINDOW_PAIRS)
    for start in starts:
        for pair in range(start, start + WINDOW_PAIRS):
            count[pair] += 1
    return count


def column_use(setting):
    """For each pair, the (column, macro row) of every push that covers it.

    Push k sits in column k mod D, and its two lanes go to the even and the odd
    macro of that column, so two pushes collide only when they share a column.
    """
    starts = push_pairs(setting)
    use = [[] for _ in range(starts[-1] + WINDOW_PAIRS)]
    for k, start in enumerate(starts):
        column = k % setting.depth
        for pair in range(start, start + WINDOW_PAIRS):
            use[pair].append(column)
    return use


# LANES

def lane(sample, baseline, threshold):
    value = sample - baseline if sample > baseline else 0
    return 0 if value < threshold else value


def lane_outputs(samples, setting):
    result = []
    for index, sample in enumerate(samples):
        if not 0 <= sample <= SAMPLE_MAX:
            raise ValueError(f"sample {index} = {sample} is not 10-bit")
        baseline = setting.baseline_even if index % 2 == 0 else setting.baseline_odd
        result.append(lane(sample, baseline, setting.threshold))
    return result


# ACCUMULATION AND READOUT

@dataclass
class Result:
    histograms: list
    spectrum: list
    saturated: bool
    pushes: list = field(default_factory=list)


def accumulate(samples, setting, preload=None):
    """Histograms after one acquisition.

    samples[0] is the even sample of the first pair after the start. preload
    maps (histogram, bin) to the word already in memory; words not named are
    zero, as the clear pass leaves them.
    """
    starts = push_samples(setting)
    needed = starts[-1] + WINDOW_BINS
    if len(samples) < needed:
        raise ValueError(f"{needed} samples needed, got {len(samples)}")
    values = lane_outputs(samples[:needed], setting)

    histograms = [[0] * WINDOW_BINS for _ in range(setting.histograms)]
    for (histogram, bin_index), word in (preload or {}).items():
        histograms[histogram][bin_index] = word

    saturated = False
    for k, start in enumerate(starts):
        row = histograms[k % setting.histograms]
        for bin_index in range(WINDOW_BINS):
            total = row[bin_index] + values[start + bin_index]
            if total > WORD_MAX:
                total = WORD_MAX
                saturated = True
            row[bin_index] = total

    spectrum = readout(histograms)
    return Result(histograms, spectrum, saturated, starts)


def readout(histograms):
    return [min(row[bin_index] for row in histograms) for bin_index in range(WINDOW_BINS)]


def beats(spectrum):
    stream = []
    for word in spectrum:
        stream.append(word & 0xFFFF)
        stream.append(word >> 16)
    return stream


# MEMORY MAP

def memory_location(histogram, bin_index, depth):
    """Macro index and word address of one histogram bin (MEM_ADDR fields)."""
    column = histogram % depth
    macro = 2 * column + (bin_index & 1)
    address = ((1 if histogram >= depth else 0) << 9) | (bin_index >> 1)
    return macro, address


def mem_addr_register(macro, address):
    return (macro << 16) | address


# ADC WORDS

def words_from_samples(samples):
    """40-bit ADC words {s3, s2, s1, s0}; s0 and s1 on the rising edge, s2 and s3 on the falling edge."""
    if len(samples) % SAMPLES_PER_WORD:
        raise ValueError("sample count must be a multiple of four")
    words = []
    for index in range(0, len(samples), SAMPLES_PER_WORD):
        s0, s1, s2, s3 = samples[index:index + SAMPLES_PER_WORD]
        words.append(s0 | (s1 << 10) | (s2 << 20) | (s3 << 30))
    return words


def samples_from_words(words):
    samples = []
    for word in words:
        for slot in range(SAMPLES_PER_WORD):
            samples.append((word >> (10 * slot)) & SAMPLE_MAX)
    return samples


# THROUGHPUT FIGURES

def rate_window(setting):
    """Pushes that bound the throughput window, and the work inside it.

    The window runs from push D-1, the first one after which every pair is
    covered by D pushes, to the last push. Returns (first push, last push,
    pairs, read-modify-writes).
    """
    starts = push_pairs(setting)
    first = setting.depth - 1
    last = len(starts) - 1
    count = coverage(setting)
    pairs = starts[last] - starts[first]
    rmw = 2 * sum(count[starts[first]:starts[last]])
    return first, last, pairs, rmw


# MEMORY BIST

MACRO_WORDS = 1024
MBIST_PORTS = 2
MBIST_LEAD_CYCLES = 14
MBIST_TAIL_CYCLES = 4
MBIST_CYCLE_LIMIT = 40000

# March C-, one tuple per element: address order, then its operations on every word.
MARCH_C_MINUS = [
    ("any", "w0"),
    ("up", "r0", "w1"),
    ("up", "r1", "w0"),
    ("down", "r0", "w1"),
    ("down", "r1", "w0"),
    ("any", "r0"),
]


def march_cycles(words=MACRO_WORDS):
    """One operation per core cycle, port A and then port B."""
    per_word = sum(len(element) - 1 for element in MARCH_C_MINUS)
    return MBIST_PORTS * per_word * words


def mbist_cycles():
    """Core cycles from the rise of RUN at the controller to DONE, with the datapath idle."""
    return MBIST_LEAD_CYCLES + march_cycles() + MBIST_TAIL_CYCLES


def mbist_completes(run_high_cycles):
    """Whether a run ends with DONE set, given how long RUN stays high at the controller.

    A fall stops the run only while the march still has operations to issue.
    """
    return run_high_cycles >= MBIST_LEAD_CYCLES + march_cycles()
