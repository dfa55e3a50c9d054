# Lacebark-TCE reference model

import math
import os

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
GAPS = [8, 8, 8, 7]
CHANNELS = 8
WINDOW = 256
TEMPLATE = 128
LAGS = 64
DELAY_MAX = (1 << 20) - 1
AMPLITUDE_MAX = 4095
NO_SIGNAL_WORD = 0x00008000
MEAN_SAMPLE_DU = 32640


# Fixed-width helpers

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate_signed(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def check_signed(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} leaves its {bits}-bit signed range")
    return value


def check_unsigned(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise OverflowError(f"{name} = {value} leaves its {bits}-bit unsigned range")
    return value


# Register file

REGISTER_RESET = {
    0x010: 0x00000000,
    0x014: 0xFFFF0002,
    0x018: 0x00000000,
    0x01C: 0x00000000,
    0x020: 0x00000000,
    0x024: 0x00000000,
    0x028: 0x00002108,
    0x02C: 0x00000000,
    0x030: 0x0000000F,
}
REGISTER_MASK = {
    0x010: 0x00000FFF,
    0x014: 0xFFFFFF0F,
    0x018: 0x00000FFF,
    0x01C: 0x00FFFFFF,
    0x020: 0x07FFFFFF,
    0x024: 0x000FFFFF,
    0x028: 0x0000FFFF,
    0x02C: 0x0000FFFF,
    0x030: 0x0000000F,
}
for _channel in range(CHANNELS):
    for _base in (0x040, 0x060, 0x080):
        REGISTER_RESET[_base + 4 * _channel] = 0
        REGISTER_MASK[_base + 4 * _channel] = 0x000FFFFF


class Registers:
    def __init__(self, writes=()):
        self.words = dict(REGISTER_RESET)
        for address, data in writes:
            self.write(address, data)

    def write(self, address, data):
        address &= 0xFFFC
        if address not in REGISTER_MASK:
            raise ValueError(f"register write to unmodelled address 0x{address:04x}")
        self.words[address] = data & REGISTER_MASK[address]

    def field(self, address, low, width):
        return (self.words[address] >> low) & ((1 << width) - 1)

    @property
    def avg_log2(self):
        return self.field(0x014, 0, 3)

    @property
    def ref_select(self):
        return self.field(0x014, 3, 1)

    @property
    def first_element(self):
        return self.field(0x014, 8, 8)

    @property
    def last_element(self):
        return self.field(0x014, 16, 8)

    @property
    def channel_mask(self):
        return self.field(0x014, 24, 8)

    @property
    def window_delay(self):
        return self.field(0x018, 0, 12)

    @property
    def common_delay(self):
        return sign_extend(self.words[0x01C], 24)

    @property
    def ref_amplitude(self):
        return self.field(0x020, 0, 27)

    @property
    def carrier_period(self):
        return self.field(0x024, 0, 20)

    @property
    def sample_scale(self):
        return self.field(0x028, 0, 16)

    @property
    def half_pitch(self):
        return self.field(0x02C, 0, 16)

    @property
    def law_mask(self):
        return self.field(0x030, 0, 4)

    def receiver(self, channel):
        return tuple(sign_extend(self.words[base + 4 * channel], 20) for base in (0x040, 0x060, 0x080))


def firing_count(avg_log2):
    return 1 << min(avg_log2, 4)


def sweep_elements(first, last):
    if last < first:
        return [first]
    return list(range(first, last + 1))


# Capture

def arrival_edges(offset, phase, window_delay):
    # Return the edge of each window sample, counted from the code edge
    edge = offset + sum(GAPS[(phase + i) % 4] for i in range(window_delay))
    edges = []
    for k in range(WINDOW):
        edges.append(edge)
        edge += GAPS[(phase + window_delay + k) % 4]
    return edges


def capture_element(firings, window_delay):
    # Return the bank words of each channel and the summed arrival edges
    banks = [[0] * WINDOW for _ in range(CHANNELS)]
    arrival_sum = 0
    for index, (offset, phase, samples) in enumerate(firings):
        arrival_sum += sum(arrival_edges(offset, phase, window_delay))
        for k in range(WINDOW):
            word = samples[k]
            for channel in range(CHANNELS):
                new_i = sign_extend(word >> (24 * channel), 12)
                new_q = sign_extend(word >> (24 * channel + 12), 12)
                if index == 0:
                    sum_i = new_i & 0xFFFF
                    sum_q = new_q & 0xFFFF
                else:
                    old = banks[channel][k]
                    sum_i = (old + new_i) & 0xFFFF
                    sum_q = ((old >> 16) + new_q) & 0xFFFF
                banks[channel][k] = (sum_q << 16) | sum_i
    check_unsigned(arrival_sum, 28, "arrival_sum")
    return banks, arrival_sum


def split_word(word):
    return sign_extend(word, 16), sign_extend(word >> 16, 16)


# Correlation

def correlate(bank, reference, template):
    x = [split_word(word) for word in bank]
    r = [split_word(reference[(template << 7) | n]) for n in range(TEMPLATE)]
    result = []
    for lag in range(LAGS):
        real = 0
        imag = 0
        for n in range(TEMPLATE):
            x_i, x_q = x[lag + n]
            r_i, r_q = r[n]
            real += x_i * r_i + x_q * r_q
            imag += x_q * r_i - x_i * r_q
        result.append((check_signed(real, 40, "C.re"), check_signed(imag, 40, "C.im")))
    return result


# Peak

def cordic_vector(a, b):
    if a < 0:
        x, y, z = -a, -b, 32768
    else:
        x, y, z = a, b, 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        check_signed(x, 27, "CORDIC x")
        check_signed(y, 27, "CORDIC y")
    return x, z & 0xFFFF


def interpolate(power, k):
    if not 1 <= k <= LAGS - 2:
        return 0
    numerator = power[k - 1] - power[k + 1]
    denominator = 2 * power[k] - power[k - 1] - power[k + 1]
    if denominator == 0:
        return 0
    step = min(128, abs(numerator) * 128 // denominator)
    return -step if numerator > 0 else step


def peak(correlation):
    a = [check_signed(real >> 16, 24, "a") for real, _ in correlation]
    b = [check_signed(imag >> 16, 24, "b") for _, imag in correlation]
    power = [check_unsigned(a[m] ** 2 + b[m] ** 2, 48, "p") for m in range(LAGS)]
    k = power.index(max(power))
    lag_q8 = check_signed(256 * k + interpolate(power, k), 16, "lag_q8")
    amp, phase = cordic_vector(a[k], b[k])
    check_unsigned(amp, 26, "amp")
    return {"lag": k, "lag_q8": lag_q8, "amp": amp, "phase": phase, "power": power[k]}


# Solver

def cordic_rotate(magnitude, angle):
    x, y, z = magnitude, 0, sign_extend(angle, 16)
    if z >= 16384 or z < -16384:
        x, y, z = -x, -y, sign_extend(z - 32768, 16)
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return x, y


def geometric_delay(element, channel, registers):
    column = element & 0xF
    row = element >> 4
    element_x = (2 * column - 15) * registers.half_pitch
    element_y = (2 * row - 15) * registers.half_pitch
    receiver_x, receiver_y, receiver_z = registers.receiver(channel)
    dx = receiver_x - element_x
    dy = receiver_y - element_y
    dz = receiver_z
    return math.isqrt(dx * dx + dy * dy + dz * dz)


def sample_offset(arrival_sum, registers):
    # Take the mean arrival in du less the mean window sample index, 127.5 samples of 256 du
    shift = 16 + min(registers.avg_log2, 4)
    return ((arrival_sum * registers.sample_scale) >> shift) - MEAN_SAMPLE_DU


def measured_delays(peaks, arrival_sum, registers):
    offset = sample_offset(arrival_sum, registers)
    return [max(0, entry["lag_q8"] + offset) for entry in peaks]


def carrier_turns(tau, carrier_period):
    if carrier_period == 0:
        return 0
    return (tau * 65536 // carrier_period) % 65536


def solve(element, arrival_sum, peaks, registers):
    # Return the correction word, the no-signal flag and the fit's terms
    mask = registers.channel_mask
    channels = [c for c in range(CHANNELS) if (mask >> c) & 1]
    tau = measured_delays(peaks, arrival_sum, registers)
    detail = {"tau": tau}
    if not channels:
        return NO_SIGNAL_WORD, True, detail

    # Delay by weighted residual
    residual = {}
    weight_sum = 0
    weighted = 0
    for c in channels:
        residual[c] = tau[c] - geometric_delay(element, c, registers) - registers.common_delay
        weight = check_unsigned(peaks[c]["amp"] >> 10, 16, "w")
        weight_sum += weight
        weighted += weight * residual[c]
    detail["residual"] = residual

    # Gain against the reference amplitude
    amplitude_sum = sum(peaks[c]["amp"] for c in channels)
    if weight_sum == 0 or amplitude_sum == 0:
        return NO_SIGNAL_WORD, True, detail
    delay_error = trunc_div(weighted, weight_sum)
    delay_corr = saturate_signed(-delay_error, 16)
    gain_corr = min(255, registers.ref_amplitude * len(channels) * 128 // amplitude_sum)

    # Phase after carrier rotation
    sum_x = 0
    sum_y = 0
    for c in channels:
        phi = (peaks[c]["phase"] + carrier_turns(tau[c], registers.carrier_period)) % 65536
        x, y = cordic_rotate(peaks[c]["amp"] >> 4, phi)
        sum_x += x
        sum_y += y
    check_signed(sum_x, 28, "SX")
    check_signed(sum_y, 28, "SY")
    _, phase_error = cordic_vector(sum_x >> 4, sum_y >> 4)
    phase_corr = ((-phase_error) % 65536) >> 8
    detail.update(delay_error=delay_error, phase_error=phase_error)

    word = ((delay_corr & 0xFFFF) << 16) | (gain_corr << 8) | phase_corr
    return word, False, detail


# Fold

def fold(laws, corrections, law_mask, carrier_period):
    # Return the table-write data per law and the overflow flag per law
    writes = [[0] * 256 for _ in range(4)]
    overflow = [0] * 4
    for law in range(4):
        if not (law_mask >> law) & 1:
            continue
        for element in range(256):
            base = laws[256 * law + element]
            correction = corrections[element]
            delay = base >> 12
            amplitude = base & 0xFFF
            delay_corr = sign_extend(correction >> 16, 16)
            gain_corr = (correction >> 8) & 0xFF
            phase_corr = sign_extend(correction, 8)
            new_delay = delay + delay_corr - ((phase_corr * carrier_period) >> 8)
            if new_delay < 0:
                new_delay = 0
                overflow[law] = 1
            elif new_delay > DELAY_MAX:
                new_delay = DELAY_MAX
                overflow[law] = 1
            new_amplitude = (amplitude * gain_corr) >> 7
            if new_amplitude > AMPLITUDE_MAX:
                new_amplitude = AMPLITUDE_MAX
                overflow[law] = 1
            writes[law][element] = (new_delay << 12) | new_amplitude
    return writes, overflow


# Element and case

def calibrate_element(element, firings, reference, registers):
    banks, arrival_sum = capture_element(firings, registers.window_delay)
    peaks = [peak(correlate(banks[c], reference, registers.ref_select)) for c in range(CHANNELS)]
    word, no_signal, detail = solve(element, arrival_sum, peaks, registers)
    detail.update(peaks=peaks, arrival_sum=arrival_sum)
    return word, no_signal, detail


def read_hex(path, bits):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            value = int(text, 16)
            check_unsigned(value, bits, os.path.basename(path))
            words.append(value)
    return words


def load_case(directory):
    def read(name, bits):
        return read_hex(os.path.join(directory, name), bits)

    case = read("case.hex", 32)
    writes = []
    for word in read("regs.hex", 48):
        address = word >> 32
        if address == 0xFFFF:
            break
        writes.append((address, word & 0xFFFFFFFF))
    else:
        raise ValueError(f"{directory}: regs.hex has no terminating write")
    return {
        "case": case,
        "registers": Registers(writes),
        "reference": read("reference.hex", 32),
        "laws": read("laws.hex", 32),
        "cor_init": read("cor_init.hex", 32),
        "timing": read("timing.hex", 32),
        "samples": read("samples.hex", 192),
    }


def run_case(inputs):
    # Return the correction table, fold data, commit flags and per-element detail
    case = inputs["case"]
    registers = inputs["registers"]
    if len(case) != 8 or len(inputs["reference"]) != 256 or len(inputs["laws"]) != 1024:
        raise ValueError("case.hex, reference.hex or laws.hex has the wrong length")
    if len(inputs["cor_init"]) != 256:
        raise ValueError("cor_init.hex has the wrong length")
    expected_fields = [registers.first_element, registers.last_element, registers.avg_log2,
                       registers.window_delay, registers.law_mask]
    if case[:5] != expected_fields:
        raise ValueError(f"case.hex {case[:5]} disagrees with regs.hex {expected_fields}")

    corrections = list(inputs["cor_init"])
    results = {}
    if case[6]:
        count = firing_count(registers.avg_log2)
        elements = sweep_elements(registers.first_element, registers.last_element)
        if case[7] != count * len(elements) or len(inputs["timing"]) != case[7]:
            raise ValueError("timing.hex does not hold one line per firing")
        if len(inputs["samples"]) != WINDOW * case[7]:
            raise ValueError("samples.hex does not hold 256 lines per firing")
        for position, element in enumerate(elements):
            firings = []
            for f in range(count):
                index = position * count + f
                timing = inputs["timing"][index]
                if (timing >> 16) & 0xFF != element:
                    raise ValueError(f"timing.hex line {index} names the wrong element")
                offset = timing & 0xFF
                if not 1 <= offset <= 8:
                    raise ValueError(f"timing.hex line {index} has offset {offset}")
                phase = (timing >> 8) & 0x3
                firings.append((offset, phase, inputs["samples"][WINDOW * index:WINDOW * (index + 1)]))
            word, no_signal, detail = calibrate_element(element, firings, inputs["reference"], registers)
            corrections[element] = word
            results[element] = {"word": word, "no_signal": no_signal, "detail": detail}

    writes, overflow = fold(inputs["laws"], corrections, registers.law_mask, registers.carrier_period)
    return {"corrections": corrections, "fold": writes, "commit": overflow, "elements": results}
