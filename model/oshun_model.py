#!/usr/bin/env python3
"""Bit-exact reference model of the oshun-cpd canceller, at register and sample level."""

import argparse
import cmath
import math
import sys

# Sizing
LANES = 4
LINES = 32
GROUPS = (LINES + LANES - 1) // LANES
BINS = 256
CARRIERS = 64
SWAP_CYCLES = 2 * BINS * GROUPS + 64

# Register map
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_CONFIG = 0x008
ADDR_STATUS = 0x00C
ADDR_PLAN_INFO = 0x010
ADDR_CARRIER = 0x100
ADDR_LINE = 0x200
ID_VALUE = 0x4F530001

CTRL_COMMIT = 1 << 1
CTRL_PLAN_START = 1 << 2
CTRL_BIST_START = 1 << 3

STATUS_PLAN_BUSY = 1 << 0
STATUS_PLAN_DONE = 1 << 1
STATUS_BIST_BUSY = 1 << 2
STATUS_BIST_DONE = 1 << 3
STATUS_BIST_FAIL = 0xF << 4
STATUS_BIST_REFUSED = 1 << 8
STATUS_COMMIT_PENDING = 1 << 9
STATUS_LOOP_ENABLED = 1 << 10
STATUS_PLAN_REFUSED = 1 << 11
STATUS_UPDATE_COUNT = 0xFFFF << 16

# Memory BIST fault model of the oshun-cpd specification, section Memory BIST:
# the classes that the sequence detects and those that escape it, and the
# macros in the order of their STATUS.BIST_FAIL bits from bit 4
BIST_MACROS = ("fold0", "fold1", "synthesis0", "synthesis1")
BIST_DETECTED = ("sa0", "sa1", "tf_up", "tf_down", "adf", "cfid_up0", "cfid_up1", "cfid_down0", "cfid_down1",
                 "cfst_00", "cfst_01", "cfst_10", "cfst_11")
BIST_ESCAPES = ("drdf",)

RESP_OKAY = 0
RESP_SLVERR = 2

# Register reset values
RESET_BLOCK_PERIODS = 16
RESET_FOLD_SHIFT = 0
RESET_STEP_SHIFT = 21

# Planner band, in 250 kHz codes (5 to 65 MHz), and the code of bin 0 (35 MHz)
BAND_LOW = 20
BAND_HIGH = 260
CENTER_CODE = 140


class ModelError(Exception):
    """Raised when a run asks for something the model cannot predict exactly."""


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def pack_sample(re, im):
    return ((im & 0xFFF) << 12) | (re & 0xFFF)


def unpack_sample(data):
    return signed(data, 12), signed(data >> 12, 12)


def make_phasors():
    cosine = [math.floor(2047 * math.cos(2 * math.pi * p / BINS) + 0.5) for p in range(BINS)]
    sine = [math.floor(2047 * math.sin(2 * math.pi * p / BINS) + 0.5) for p in range(BINS)]
    return cosine, sine


COS, SIN = make_phasors()


def plan_codes(carrier_codes):
    """Return the listed codes in list order, and how many second-order and third-order-only codes were marked."""
    count = len(carrier_codes)
    second = set()
    third = set()

    for i in range(count):
        for j in range(i, count):
            ci = carrier_codes[i]
            cj = carrier_codes[j]
            for value in (ci + cj, abs(ci - cj)):
                if BAND_LOW <= value <= BAND_HIGH:
                    second.add(value)

    for i in range(count):
        ci = carrier_codes[i]
        for j in range(i, count):
            cj = carrier_codes[j]
            for l in range(j, count):
                cl = carrier_codes[l]
                for value in (ci + cj + cl, abs(ci + cj - cl), abs(ci - cj + cl), abs(ci - cj - cl)):
                    if BAND_LOW <= value <= BAND_HIGH:
                        third.add(value)

    listed = sorted(second) + sorted(third - second)
    return listed[:LINES], len(second), len(third - second)


def code_to_bin(code):
    return (code - CENTER_CODE) % BINS


class OshunCpd:
    """One canceller: register domain, core shadow state, fold, lanes and comb playback.

    Time is counted in clk edges. The caller gives every accepted sample its acceptance
    edge, or says that the edge is not known relative to the previous sample (after a
    SYNC, a core reset or memory BIST). The model refuses to go on when such an unknown
    interval would decide which comb a later sample uses.
    """

    def __init__(self):
        self.saturations = {}
        self.events = []
        self.sample_count = 0
        self.fold_writes = []
        self.synthesis_writes = []
        self.register_reset()
        self.core_reset()

    # Register domain

    def register_reset(self):
        self.reg_enable = 0
        self.reg_block_periods = RESET_BLOCK_PERIODS
        self.reg_fold_shift = RESET_FOLD_SHIFT
        self.reg_step_shift = RESET_STEP_SHIFT
        self.reg_carriers = [0] * CARRIERS
        self.reg_lines = [0] * LINES
        self.commit_pending = False
        self.plan_done = False
        self.plan_refused = False

    def config_value(self):
        return (self.reg_enable
                | self.reg_block_periods << 4
                | self.reg_fold_shift << 16
                | self.reg_step_shift << 24)

    def status_value(self):
        value = 0
        if self.plan_busy:
            value |= STATUS_PLAN_BUSY
        if self.plan_done:
            value |= STATUS_PLAN_DONE
        if self.bist_busy:
            value |= STATUS_BIST_BUSY
        if self.bist_done:
            value |= STATUS_BIST_DONE
        value |= self.bist_fail << 4
        if self.bist_refused:
            value |= STATUS_BIST_REFUSED
        if self.commit_pending:
            value |= STATUS_COMMIT_PENDING
        if self.enable:
            value |= STATUS_LOOP_ENABLED
        if self.plan_refused:
            value |= STATUS_PLAN_REFUSED
        value |= (self.update_count & 0xFFFF) << 16
        return value

    def read(self, address):
        """Return (response, data) of an AXI4-Lite read."""
        if address == ADDR_ID:
            return RESP_OKAY, ID_VALUE
        if address == ADDR_CTRL:
            return RESP_OKAY, CTRL_COMMIT if self.commit_pending else 0
        if address == ADDR_CONFIG:
            return RESP_OKAY, self.config_value()
        if address == ADDR_STATUS:
            return RESP_OKAY, self.status_value()
        if address == ADDR_PLAN_INFO:
            return RESP_OKAY, self.plan_lines
        if ADDR_CARRIER <= address < ADDR_CARRIER + 4 * CARRIERS and address % 4 == 0:
            return RESP_OKAY, self.reg_carriers[(address - ADDR_CARRIER) // 4]
        if ADDR_LINE <= address < ADDR_LINE + 4 * LINES and address % 4 == 0:
            return RESP_OKAY, self.reg_lines[(address - ADDR_LINE) // 4]
        return RESP_SLVERR, 0

    def write(self, address, data, strobe=0xF):
        """Apply an AXI4-Lite write and return its response."""
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)

        if address == ADDR_CTRL:
            return self._write_ctrl(data & byte_mask)

        is_config = address == ADDR_CONFIG
        is_carrier = ADDR_CARRIER <= address < ADDR_CARRIER + 4 * CARRIERS and address % 4 == 0
        is_line = ADDR_LINE <= address < ADDR_LINE + 4 * LINES and address % 4 == 0
        if address in (ADDR_ID, ADDR_STATUS, ADDR_PLAN_INFO):
            raise ModelError("write to a read-only register 0x%03X has no specified response" % address)
        if not (is_config or is_carrier or is_line):
            return RESP_SLVERR
        if self.commit_pending or self.plan_busy:
            return RESP_SLVERR

        old = self.read(address)[1]
        value = (old & ~byte_mask) | (data & byte_mask)
        if is_config:
            self.reg_enable = value & 1
            self.reg_block_periods = min(max((value >> 4) & 0x1FF, 16), 256)
            self.reg_fold_shift = min((value >> 16) & 0xF, 8)
            self.reg_step_shift = (value >> 24) & 0x1F
        elif is_carrier:
            self.reg_carriers[(address - ADDR_CARRIER) // 4] = value & 0x80001FFF
        else:
            self.reg_lines[(address - ADDR_LINE) // 4] = value & 0x800000FF
        return RESP_OKAY

    def _write_ctrl(self, data):
        if data & CTRL_COMMIT:
            if self.plan_busy:
                return RESP_SLVERR
            self.commit_pending = True
        if data & CTRL_PLAN_START:
            self._plan_start()
        if data & CTRL_BIST_START:
            self._bist_start()
        return RESP_OKAY

    # Planner

    def _plan_start(self):
        if self.plan_busy or self.commit_pending:
            self.plan_refused = True
            return
        self.plan_refused = False
        self.plan_busy = True
        self.plan_done = False

    def plan_complete(self):
        """The planner run started earlier has finished (seen by polling PLAN_DONE)."""
        if not self.plan_busy:
            raise ModelError("planner completion without a running planner")
        codes = []
        for value in self.reg_carriers:
            if value >> 31:
                codes.append(value & 0x1FFF)
        listed, _, _ = plan_codes(codes)
        for index in range(LINES):
            if index < len(listed):
                self.reg_lines[index] = 0x80000000 | code_to_bin(listed[index])
            else:
                self.reg_lines[index] = 0
        self.plan_lines = len(listed)
        self.plan_busy = False
        self.plan_done = True
        self.commit_pending = True

    # Memory BIST

    def _bist_start(self):
        if self.enable or self.pending or self.bist_busy:
            self.bist_refused = True
            return
        self.bist_refused = False
        self.bist_busy = True
        self.bist_done = False
        self.bist_fail = 0
        self.folding = False
        self._record("bist_start")

    def bist_complete(self, fail=0):
        """The BIST run started earlier has finished, with the fail flags of BIST_FAIL."""
        if not self.bist_busy:
            raise ModelError("BIST completion without a running BIST")
        self.bist_busy = False
        self.bist_done = True
        self.bist_fail = fail
        self.playback_re = None
        self.playback_im = None
        self.comb_label = 0
        self.flush_next = True
        self.folding = False
        self._record("bist_end")

    @staticmethod
    def bist_fail_flags(fault_class, macro):
        """BIST_FAIL after a run with one fault of `fault_class` in `macro`."""
        if fault_class in BIST_ESCAPES:
            return 0
        if fault_class not in BIST_DETECTED:
            raise ModelError("fault class %s is outside the BIST fault model" % fault_class)
        return 1 << BIST_MACROS.index(macro)

    # Core domain

    def core_reset(self):
        self.enable = 0
        self.block_periods = RESET_BLOCK_PERIODS
        self.fold_shift = RESET_FOLD_SHIFT
        self.step_shift = RESET_STEP_SHIFT
        self.slots = [(0, 0)] * LINES
        self.amplitude_re = [0] * LINES
        self.amplitude_im = [0] * LINES
        self.forced_commit = True

        self.plan_busy = False
        self.plan_lines = 0
        self.bist_busy = False
        self.bist_done = False
        self.bist_fail = 0
        self.bist_refused = False

        self.update_count = 0
        self.playback_re = None
        self.playback_im = None
        self.comb_label = 0
        self.pending = []
        self.flush_next = True
        self.last_edge = None

        self.phase = 0
        self.folding = False
        self.period = 0
        self.fold_re = [0] * BINS
        self.fold_im = [0] * BINS
        self._record("core_reset")

    def _record(self, kind, **fields):
        entry = {"kind": kind, "sample": self.sample_count}
        entry.update(fields)
        self.events.append(entry)

    def _saturate(self, value, width, name):
        result = sat(value, width)
        if result != value:
            key = name + ("_high" if value > result else "_low")
            self.saturations[key] = self.saturations.get(key, 0) + 1
        return result

    def accept(self, edge, tdata, timing_known=True):
        """Process one sample accepted at clk edge `edge`; return (residual tdata, comb label)."""
        if self.bist_busy:
            raise ModelError("sample accepted while BIST runs")
        if timing_known and self.last_edge is not None and edge - self.last_edge < 2:
            raise ModelError("samples on consecutive cycles at edge %d" % edge)

        # Playback read, sampled at the edge after the previous acceptance
        if self.flush_next:
            play_re = None
            label = 0
            self.flush_next = False
        else:
            read_edge = self.last_edge + 1
            while self.pending and self.pending[0][0] <= read_edge:
                self._apply_comb_event(self.pending.pop(0))
            play_re = self.playback_re
            play_im = self.playback_im
            label = self.comb_label
        if not timing_known and self.pending:
            raise ModelError("comb change pending at edge %d across an interval of unknown length"
                             % self.pending[0][0])

        # Residual
        k = self.phase
        x_re, x_im = unpack_sample(tdata)
        if play_re is None:
            r_re = x_re
            r_im = x_im
        else:
            r_re = self._saturate(x_re - play_re[k], 12, "residual")
            r_im = self._saturate(x_im - play_im[k], 12, "residual")

        # Fold
        if not self.folding and k == 0:
            self.folding = True
            self.period = 0
            self.fold_re = [0] * BINS
            self.fold_im = [0] * BINS
        if self.folding:
            if self.period == 0:
                self.fold_re[k] = r_re
                self.fold_im[k] = r_im
            else:
                self.fold_re[k] = self._saturate(self.fold_re[k] + r_re, 24, "fold")
                self.fold_im[k] = self._saturate(self.fold_im[k] + r_im, 24, "fold")
            self.fold_writes.append((self.fold_re[k], self.fold_im[k]))
            if k == BINS - 1:
                self.period += 1
                if self.period == self.block_periods:
                    self._block_end(edge + 3)
        # Not folding only after BIST, up to the next k = 0. The samples accepted before the
        # stream is held still fold into the abandoned block, and which ones they are depends
        # on the timing of the start, so each sample gets the word its fold write would carry.
        elif self.period == 0:
            self.fold_writes.append((r_re, r_im))
        else:
            self.fold_writes.append((sat(self.fold_re[k] + r_re, 24), sat(self.fold_im[k] + r_im, 24)))

        self.phase = (k + 1) % BINS
        self.last_edge = edge
        self.sample_count += 1
        return pack_sample(r_re, r_im), label

    def _apply_comb_event(self, event):
        _, playback, label, kind = event
        if playback is None:
            self.playback_re = None
            self.playback_im = None
        else:
            self.playback_re, self.playback_im = playback
        self.comb_label = label
        if kind == "swap":
            self.update_count += 1
        self._record(kind + "_applied", label=label)

    def _block_end(self, edge):
        if self.pending:
            raise ModelError("block ended at edge %d while an update still runs" % edge)
        self._record("block_end", edge=edge, periods=self.block_periods)
        if self.forced_commit or self.commit_pending:
            self._commit(edge)
        elif self.enable:
            self._update(edge)
        self.folding = True
        self.period = 0
        self.fold_re = [0] * BINS
        self.fold_im = [0] * BINS

    def _commit(self, edge):
        self.enable = self.reg_enable
        self.block_periods = self.reg_block_periods
        self.fold_shift = self.reg_fold_shift
        self.step_shift = self.reg_step_shift
        self.slots = [(value >> 31, value & 0xFF) for value in self.reg_lines]
        self.amplitude_re = [0] * LINES
        self.amplitude_im = [0] * LINES
        self.forced_commit = False
        self.commit_pending = False
        self.pending.append((edge + 2, None, 0, "clear"))
        self._record("commit", edge=edge, periods=self.block_periods)

    def _update(self, edge):
        self._fit(self.fold_re, self.fold_im)
        playback = self._synthesize()
        label = self.update_count + 1
        self.pending.append((edge + SWAP_CYCLES, playback, label, "swap"))
        self._record("update", edge=edge, label=label, last_sample=self.sample_count)

    def _fit(self, fold_re, fold_im):
        folded_re = [self._saturate(rnd(value, self.fold_shift), 16, "folded") for value in fold_re]
        folded_im = [self._saturate(rnd(value, self.fold_shift), 16, "folded") for value in fold_im]
        for line in range(LINES):
            valid, bin_index = self.slots[line]
            if not valid:
                continue
            correlation_re = 0
            correlation_im = 0
            for k in range(BINS):
                p = (bin_index * k) % BINS
                correlation_re += folded_re[k] * COS[p] + folded_im[k] * SIN[p]
                correlation_im += folded_im[k] * COS[p] - folded_re[k] * SIN[p]
            self.amplitude_re[line] = self._saturate(self.amplitude_re[line] + rnd(correlation_re, self.step_shift), 16, "amplitude")
            self.amplitude_im[line] = self._saturate(self.amplitude_im[line] + rnd(correlation_im, self.step_shift), 16, "amplitude")

    def _synthesize(self):
        active = [(self.slots[line][1], self.amplitude_re[line], self.amplitude_im[line])
                  for line in range(LINES) if self.slots[line][0]]
        playback_re = [0] * BINS
        playback_im = [0] * BINS
        comb = []
        for k in range(BINS):
            sum_re = 0
            sum_im = 0
            for bin_index, a_re, a_im in active:
                p = (bin_index * k) % BINS
                sum_re += a_re * COS[p] - a_im * SIN[p]
                sum_im += a_re * SIN[p] + a_im * COS[p]
            comb_re = self._saturate(rnd(sum_re, 11), 16, "comb")
            comb_im = self._saturate(rnd(sum_im, 11), 16, "comb")
            comb.append((comb_re, comb_im))
            playback_re[k] = rnd(comb_re, 4)
            playback_im[k] = rnd(comb_im, 4)
        self.synthesis_writes.append(comb)
        return playback_re, playback_im


# Self-test

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed.append(message)


def self_test():
    checks = Checks()
    expect = checks.expect

    # Phasor table, including its distance from the rounding threshold
    expect(COS[0] == 2047 and SIN[0] == 0, "phasor at p = 0")
    expect(COS[64] == 0 and SIN[64] == 2047, "phasor at p = 64")
    expect(COS[128] == -2047 and SIN[128] == 0, "phasor at p = 128")
    expect(COS[192] == 0 and SIN[192] == -2047, "phasor at p = 192")
    expect(COS[32] == 1447 and SIN[32] == 1447, "phasor at p = 32")
    expect(COS[1] == 2046 and SIN[1] == 50, "phasor at p = 1")
    expect(all(COS[p] == COS[BINS - p] and SIN[p] == -SIN[BINS - p] for p in range(1, BINS)), "phasor symmetry")
    margin = min(abs((2047 * f(2 * math.pi * p / BINS)) % 1.0 - 0.5)
                 for p in range(BINS) for f in (math.cos, math.sin))
    expect(margin > 1e-6, "phasor value within 1e-6 of a rounding threshold")

    # Rounding and saturation at their edges
    expect(rnd(5, 0) == 5 and rnd(-5, 0) == -5, "rnd with shift 0")
    expect(rnd(1, 1) == 1 and rnd(-1, 1) == 0 and rnd(-3, 1) == -1, "rnd half-LSB ties")
    expect(rnd(7, 4) == 0 and rnd(8, 4) == 1 and rnd(-8, 4) == 0 and rnd(-9, 4) == -1, "rnd shift 4")
    expect(rnd((1 << 37) - 1, 31) == 64 and rnd(-(1 << 37), 31) == -64, "rnd shift 31")
    expect(sat(2047, 12) == 2047 and sat(2048, 12) == 2047, "sat12 high")
    expect(sat(-2048, 12) == -2048 and sat(-2049, 12) == -2048, "sat12 low")
    expect(sat(32768, 16) == 32767 and sat(-32769, 16) == -32768, "sat16")
    expect(sat(1 << 23, 24) == (1 << 23) - 1 and sat(-(1 << 23) - 1, 24) == -(1 << 23), "sat24")
    expect(unpack_sample(pack_sample(-2048, 2047)) == (-2048, 2047), "sample packing")

    # Planner: codes 100 and 130 valid, 500 invalid, worked by hand
    model = OshunCpd()
    model.write(ADDR_CARRIER + 0, 0x80000000 | 100)
    model.write(ADDR_CARRIER + 4, 0x80000000 | 130)
    model.write(ADDR_CARRIER + 8, 500)
    model.write(ADDR_CTRL, CTRL_PLAN_START)
    model.plan_complete()
    expected_bins = [146, 60, 90, 120, 186, 216, 246, 20]
    listed = [model.read(ADDR_LINE + 4 * index)[1] for index in range(LINES)]
    expect(model.read(ADDR_PLAN_INFO)[1] == 8, "planner count")
    expect(listed[:8] == [0x80000000 | value for value in expected_bins], "planner list %s" % listed[:8])
    expect(listed[8:] == [0] * 24, "planner unused entries")
    expect(model.read(ADDR_CTRL)[1] == CTRL_COMMIT, "planner sets COMMIT pending")

    # One update worked by hand: DC line of 100 LSB, B = 16, step_shift 20, two-cycle gaps.
    # Folded bins are 1600, C_re = 1600 * 2047 * 256, the amplitude steps to 800, the comb
    # is rnd(800 * 2047, 11) = 800 and the residual falls to 100 - 50 = 50. The block ends with
    # sample 8191 at edge 16382, so the swap edge is 16385 + 4160 and sample 10273 is the
    # first whose read (edge 2 * 10272 + 1) sees it.
    model = OshunCpd()
    model.write(ADDR_LINE, 0x80000000)
    model.write(ADDR_CONFIG, 1 | 16 << 4 | 20 << 24)
    model.write(ADDR_CTRL, CTRL_COMMIT)
    outputs = [model.accept(2 * n, pack_sample(100, 0)) for n in range(10400)]
    expect(outputs[10272] == (pack_sample(100, 0), 0), "residual before the swap")
    expect(outputs[10273] == (pack_sample(50, 0), 1), "residual after the swap %s" % (outputs[10273],))
    expect(model.amplitude_re[0] == 800 and model.amplitude_im[0] == 0, "amplitude after one update")

    # Line at bin 37 against a floating-point fit: the amplitude must come out with the
    # input's phase, and the comb must halve the line
    line = 500 * cmath.exp(2j * math.pi * 0.3)
    model = OshunCpd()
    model.write(ADDR_LINE + 4 * 5, 0x80000000 | 37)
    model.write(ADDR_CONFIG, 1 | 16 << 4 | 20 << 24)
    model.write(ADDR_CTRL, CTRL_COMMIT)
    residual_sum = 0
    for n in range(10600):
        x = line * cmath.exp(2j * math.pi * 37 * n / BINS)
        output, label = model.accept(2 * n, pack_sample(round(x.real), round(x.imag)))
        if label == 1:
            r_re, r_im = unpack_sample(output)
            residual_sum += complex(r_re, r_im) * cmath.exp(-2j * math.pi * 37 * n / BINS)
    amplitude = complex(model.amplitude_re[5], model.amplitude_im[5])
    expected = line * 16 * BINS * 2047 / 2 ** 20
    expect(abs(amplitude - expected) < 2, "amplitude %s against %s" % (amplitude, expected))
    residual_line = residual_sum / (10600 - 10273)
    expect(abs(residual_line - line * (1 - 2047 * 2047 * 256 * 16 / 2 ** 35)) < 1, "residual line %s" % residual_line)

    # Register rules
    model = OshunCpd()
    expect(model.read(ADDR_CONFIG) == (RESP_OKAY, 0x15000100), "CONFIG reset value")
    expect(model.write(ADDR_CONFIG, 0x0F0F0001) == RESP_OKAY, "CONFIG write")
    expect(model.read(ADDR_CONFIG)[1] == 0x0F080101, "CONFIG clamps")
    model.write(ADDR_CONFIG, 0x15000000, strobe=0x8)
    expect(model.read(ADDR_CONFIG)[1] == 0x15080101, "CONFIG byte strobe")
    model.write(ADDR_CTRL, CTRL_COMMIT)
    expect(model.write(ADDR_LINE, 0x80000005) == RESP_SLVERR, "LINE write refused while COMMIT pending")
    expect(model.read(0x014) == (RESP_SLVERR, 0), "unmapped read")

    for message in checks.failed:
        print("FAIL", message)
    print("%d passed, %d failed" % (checks.passed, len(checks.failed)))
    return 0 if not checks.failed else 1


def main():
    parser = argparse.ArgumentParser(description="oshun-cpd reference model")
    parser.add_argument("--self-test", action="store_true", help="check tables, arithmetic and the planner")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
