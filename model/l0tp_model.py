#!/usr/bin/env python3
# Kajaani-L0TP reference model

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

NUM_PARTS = 4
NUM_DETECTORS = 8
BINS = 256
QUEUE_DEPTH = 512
CHUNK_BEATS = 32
SEGMENTS = 8
SEGMENT_BINS = BINS // SEGMENTS
WORD_MASK = 0xFFFFFFFF
HALF_RANGE = 1 << 31
RESTART_FRAME = 0xFFFFFFFF
NEIGHBOR_SPLIT = 125
BIN_TIME = 250
LARGEST_JUMP = 4096

# trailer fields
FLAG_OVERFLOW = 1 << 52
FLAG_ORDER = 1 << 53
FLAG_EMPTY = 1 << 54
FLAG_DROPPED = 1 << 55
FLAG_RESTART = 1 << 56
FLAG_DISABLED = 1 << 57
TRAILER_BIT = 1 << 63

# top station addresses
CONTROL = 0x0000
STATUS = 0x0001
BUILD = 0x0002
FRAME = 0x0003
MASK_CFG = 0x0010
FRAME_COUNT = 0x0040
CAND_COUNT = 0x0041
REQ_COUNT = 0x0042
QUEUE_DROPS = 0x0043
ORDER_DROPS = 0x0048
PACKET_ERRORS = 0x0050

# partition addresses within a mask block
MASK_BLOCK = 64
MASK_CTRL = 16
UPPER_CUT = 17

# writable bits
CONTROL_BITS = 0x00000701
MASK_CFG_BITS = 0x1F01FFFF
WINDOW_BITS = 0xF7FF07FF
MASK_CTRL_BITS = 0x00000001

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "l0tp_pkg.sv"


class ModelError(Exception):
    pass


def package_masks_per_part(path=PACKAGE):
    path = Path(path)
    if not path.exists():
        return None
    match = re.search(r"localparam\s+int\s+MASKS_PER_PART\s*=\s*(\d+)\s*;", path.read_text())
    if match is None:
        raise ModelError(f"no MASKS_PER_PART in {path}")
    return int(match.group(1))


def primitive(ids, bin_index, fine):
    return (fine & 0xFF) << 24 | (bin_index & 0xFF) << 16 | ids & 0xFFFF


def split_primitive(tdata):
    return tdata & 0xFFFF, (tdata >> 16) & 0xFF, (tdata >> 24) & 0xFF


def signed11(value):
    value &= 0x7FF
    return value - 0x800 if value & 0x400 else value


def window_register(low, high, min_mult):
    return (low & 0x7FF) | (high & 0x7FF) << 16 | (min_mult & 0xF) << 28


def ids_register(required, veto):
    return (required & 0xFFFF) | (veto & 0xFFFF) << 16


def mask_cfg_register(downscale, autopass, priority):
    return (downscale & 0xFFFF) | (autopass & 1) << 16 | (priority & 0x1F) << 24


def neighbor_bin(bin_index, fine):
    if bin_index == 0:
        return 1
    if bin_index == BINS - 1:
        return BINS - 2
    return bin_index - 1 if fine < NEIGHBOR_SPLIT else bin_index + 1


def is_ahead(header, expected):
    distance = (header - expected) & WORD_MASK
    return 0 < distance < HALF_RANGE


# ring messages

def ring_message(write, station, address, data=0, response=0):
    command = (write & 1) << 7 | (response & 1) << 6 | station & 0x3F
    return bytes([command, address >> 8 & 0xFF, address & 0xFF]) + (data & WORD_MASK).to_bytes(4, "big")


def split_message(message):
    if len(message) != 7:
        raise ModelError(f"ring message of {len(message)} bytes")
    command = message[0]
    return {
        "write": command >> 7,
        "response": command >> 6 & 1,
        "station": command & 0x3F,
        "address": message[1] << 8 | message[2],
        "data": int.from_bytes(message[3:7], "big"),
    }


# mask evaluation

def detector_passes(ids_value, window_value, reference_bin, reference_fine, words):
    required = ids_value & 0xFFFF
    veto = ids_value >> 16 & 0xFFFF
    min_mult = window_value >> 28 & 0xF
    if required == 0 and veto == 0 and min_mult == 0:
        return True
    low = signed11(window_value)
    high = signed11(window_value >> 16)
    flags = 0
    total = 0
    for bin_index, word in words:
        count = word >> 24 & 0xF
        if count == 0:
            continue
        offset = (bin_index - reference_bin) * BIN_TIME + (word >> 16 & 0xFF) - reference_fine
        if low <= offset <= high:
            flags |= word & 0xFFFF
            total = min(15, total + count)
    return (flags & required) == required and (flags & veto) == 0 and total >= min_mult


def mask_hits(registers, mask, candidate):
    if not registers.mask_ctrl[mask] & 1:
        return False
    _, reference_bin, reference_fine = split_primitive(candidate.reference)
    for detector in range(NUM_DETECTORS):
        words = [(candidate.bin, candidate.bin_words[detector]), (candidate.neighbor, candidate.neighbor_words[detector])]
        if not detector_passes(registers.ids[mask][detector], registers.window[mask][detector], reference_bin,
                               reference_fine, words):
            return False
    return True


@dataclass
class Candidate:
    reference: int
    bin: int
    neighbor: int
    bin_words: list
    neighbor_words: list


class Registers:
    def __init__(self, masks_per_part):
        self.masks_per_part = masks_per_part
        self.num_masks = NUM_PARTS * masks_per_part
        self.control = 0
        self.mask_cfg = [0] * self.num_masks
        self.ids = [[0] * NUM_DETECTORS for _ in range(self.num_masks)]
        self.window = [[0] * NUM_DETECTORS for _ in range(self.num_masks)]
        self.mask_ctrl = [0] * self.num_masks

    def copy(self):
        other = Registers(self.masks_per_part)
        other.control = self.control
        other.mask_cfg = list(self.mask_cfg)
        other.ids = [list(row) for row in self.ids]
        other.window = [list(row) for row in self.window]
        other.mask_ctrl = list(self.mask_ctrl)
        return other

    def partition_register(self, partition, address):
        local = address // MASK_BLOCK
        offset = address % MASK_BLOCK
        if local >= self.masks_per_part:
            return None
        mask = partition * self.masks_per_part + local
        if offset < 2 * NUM_DETECTORS:
            kind = "window" if offset & 1 else "ids"
            return kind, mask, offset // 2
        if offset == MASK_CTRL:
            return "ctrl", mask, None
        return None

    def read_partition(self, partition, address):
        target = self.partition_register(partition, address)
        if target is None:
            return 0
        kind, mask, detector = target
        if kind == "ids":
            return self.ids[mask][detector]
        if kind == "window":
            return self.window[mask][detector]
        return self.mask_ctrl[mask]

    def write_partition(self, partition, address, data):
        target = self.partition_register(partition, address)
        if target is None:
            return None
        kind, mask, detector = target
        if kind == "ids":
            self.ids[mask][detector] = data & WORD_MASK
        elif kind == "window":
            self.window[mask][detector] = data & WINDOW_BITS
        else:
            self.mask_ctrl[mask] = data & MASK_CTRL_BITS
        return mask


@dataclass
class Control:
    enable: int
    reference: int

    @classmethod
    def from_register(cls, value):
        return cls(value & 1, value >> 8 & 7)

    @property
    def value(self):
        return self.enable | self.reference << 8


@dataclass
class FrameState:
    control: Control = None
    flags: int = 0
    queue: list = field(default_factory=list)
    queue_drops: int = 0
    completion_phase: int = None


@dataclass
class StreamFrame:
    segment: int
    empty: bool
    words: dict = field(default_factory=dict)


@dataclass
class FrameResult:
    frame: int
    control: Control
    candidates: int
    records: list
    trailer: int
    bitmaps: list


@dataclass
class Result:
    beats: list
    responses: list
    reads: list
    frames: list
    start_frame: int
    timing_notes: list
    counters: dict


class Ingress:
    def __init__(self, model, index, beats):
        self.model = model
        self.index = index
        self.beats = beats
        self.position = 0
        self.packets_done = 0
        self.state = "discard"
        self.resume = "search"
        self.previous_header = None
        self.previous_dropped = False
        self.first_frame = None
        self.expected = None
        self.empty_until = None
        self.last_bin = None
        self.closed_through = -1
        self.segment_counters = [0, 0]
        self.frames = {}

    def step(self, limit):
        if self.position >= len(self.beats):
            return False
        if limit is not None and self.packets_done >= limit:
            return False
        tdata, tlast = self.beats[self.position]
        return getattr(self, "on_" + self.state)(tdata, tlast)

    def accept(self, tlast):
        self.position += 1
        if tlast:
            self.packets_done += 1

    def drop_packet(self, header, tlast, before_start):
        self.accept(tlast)
        # search drops are part of the start-up and are not errors
        if not before_start:
            self.model.count_packet_error(self.index)
            self.model.frame(self.expected).flags |= FLAG_DROPPED
        self.previous_header = header
        self.previous_dropped = True
        self.resume = "search" if before_start else "header"
        self.state = self.resume if tlast else "drop"

    def close(self):
        self.model.close_frame(self.index, self.expected)
        self.closed_through = self.expected
        self.expected += 1
        self.state = "header"

    # start-up
    def on_discard(self, tdata, tlast):
        self.accept(tlast)
        if tlast:
            self.state = "search"
        return True

    def on_search(self, header, tlast):
        if self.previous_header is not None and header == (self.previous_header + 1) & WORD_MASK:
            self.first_frame = header
            self.state = "hold"
            self.model.first_frame_found()
            return True
        self.drop_packet(header, tlast, before_start=True)
        return True

    def on_drop(self, tdata, tlast):
        self.accept(tlast)
        if tlast:
            self.state = self.resume
        return True

    def on_hold(self, header, tlast):
        if self.model.start_frame is None:
            return False
        self.expected = 0
        self.state = "header"
        return True

    # header rules
    def on_header(self, header, tlast):
        distance = (header - self.model.frame_number(self.expected)) & WORD_MASK
        if distance == 0:
            return self.admit(header, tlast)
        if distance < HALF_RANGE and self.previous_header == (header - 1) & WORD_MASK:
            if distance > LARGEST_JUMP:
                raise ModelError(f"stream {self.index}: jump of {distance} frames is beyond the model")
            self.empty_until = self.expected + distance
            self.state = "close_empty"
            return True
        if distance == 1 and self.previous_dropped:
            self.empty_until = self.expected + 1
            self.state = "close_empty"
            return True
        self.drop_packet(header, tlast, before_start=False)
        return True

    def on_close_empty(self, header, tlast):
        if self.expected == self.empty_until:
            self.state = "header"
            return True
        if not self.model.may_open(self.index, self.expected):
            return False
        self.model.open_frame(self.index, self.expected, empty=True)
        self.model.count_packet_error(self.index)
        self.model.frame(self.expected).flags |= FLAG_EMPTY
        self.close()
        return True

    def admit(self, header, tlast):
        if not self.model.may_open(self.index, self.expected):
            return False
        self.accept(tlast)
        self.model.open_frame(self.index, self.expected, empty=False)
        self.previous_header = header
        self.previous_dropped = False
        self.last_bin = None
        if tlast:
            self.close()
        else:
            self.state = "fold"
        return True

    # primitives
    def on_fold(self, tdata, tlast):
        ids, bin_index, fine = split_primitive(tdata)
        sequence = self.expected
        frame_state = self.model.frame(sequence)
        if self.last_bin is not None and bin_index < self.last_bin:
            self.accept(tlast)
            self.model.count_order_drop(self.index)
            frame_state.flags |= FLAG_ORDER
        else:
            if frame_state.control.enable and frame_state.control.reference == self.index:
                room = self.model.queue_room(sequence)
                if room == "wait":
                    return False
                if room == "room":
                    frame_state.queue.append(tdata)
                else:
                    frame_state.queue_drops += 1
                    frame_state.flags |= FLAG_OVERFLOW
                    self.model.count_queue_drop()
            self.accept(tlast)
            words = self.frames[sequence].words
            if bin_index in words:
                flags, earliest, count = words[bin_index]
                words[bin_index] = (flags | ids, min(earliest, fine), min(15, count + 1))
            else:
                words[bin_index] = (ids, fine, 1)
            self.last_bin = bin_index
        if tlast:
            self.close()
        return True


class Model:
    def __init__(self, masks_per_part=None, scrub=True):
        if masks_per_part is None:
            masks_per_part = package_masks_per_part()
        if masks_per_part is None:
            raise ModelError("no rtl/l0tp_pkg.sv: give MASKS_PER_PART")
        if not 2 <= masks_per_part <= 5:
            raise ModelError(f"MASKS_PER_PART {masks_per_part} outside 2 to 5")
        self.masks_per_part = masks_per_part
        self.num_masks = NUM_PARTS * masks_per_part
        self.scrub = scrub
        self.registers = Registers(masks_per_part)
        self.memories = [[0] * (2 * BINS) for _ in range(NUM_DETECTORS)]
        self.frames = {}
        self.streams = []
        self.start_frame = None
        self.found = 0
        self.newest = None
        self.phase = 0
        self.configs = []
        self.late_masks = set()
        self.counter_clears = {}
        self.timing_notes = []
        self.frame_count = 0
        self.cand_count = 0
        self.req_count = 0
        self.queue_drops = 0
        self.order_drops = [0] * NUM_DETECTORS
        self.packet_errors = [0] * NUM_DETECTORS
        self.downscale = [0] * self.num_masks
        self.built = False

    # frame bookkeeping
    def frame(self, sequence):
        if sequence not in self.frames:
            self.frames[sequence] = FrameState()
        return self.frames[sequence]

    def frame_number(self, sequence):
        return (self.start_frame + sequence) & WORD_MASK

    def complete(self, sequence):
        return all(stream.closed_through >= sequence for stream in self.streams)

    def first_frame_found(self):
        self.found += 1
        if self.found < NUM_DETECTORS:
            return
        start = self.streams[0].first_frame
        for stream in self.streams[1:]:
            if is_ahead(stream.first_frame, start):
                start = stream.first_frame
        self.start_frame = start

    def frame_control(self, sequence):
        frame_state = self.frames.get(sequence)
        if frame_state is not None and frame_state.control is not None:
            return frame_state.control
        return Control.from_register(self.registers.control)

    def may_open(self, detector, sequence):
        if sequence >= 2 and not self.complete(sequence - 2):
            return False
        control = self.frame_control(sequence)
        if sequence >= 1 and control.reference == detector:
            previous = self.frames[sequence - 1].control.reference
            if previous != detector and self.streams[previous].closed_through < sequence - 1:
                return False
        return True

    def open_frame(self, detector, sequence, empty):
        frame_state = self.frame(sequence)
        if frame_state.control is None:
            frame_state.control = Control.from_register(self.registers.control)
        if self.newest is None or sequence > self.newest:
            self.newest = sequence
        stream = self.streams[detector]
        slot = self.frame_number(sequence) & 1
        stream.frames[sequence] = StreamFrame(stream.segment_counters[slot], empty)
        stream.segment_counters[slot] = (stream.segment_counters[slot] + 1) % SEGMENTS

    def close_frame(self, detector, sequence):
        if all(stream.closed_through >= sequence or stream.index == detector for stream in self.streams):
            self.frames[sequence].completion_phase = self.phase

    def queue_room(self, sequence):
        pending = [key for key, frame_state in self.frames.items() if frame_state.queue and not self.complete(key)]
        if sum(len(self.frames[key].queue) for key in pending) < QUEUE_DEPTH:
            return "room"
        if any(key < sequence for key in pending):
            return "wait"
        return "drop"

    # counters
    def count_packet_error(self, detector):
        self.packet_errors[detector] = min(0xFFFF, self.packet_errors[detector] + 1)

    def count_order_drop(self, detector):
        self.order_drops[detector] = min(0xFFFF, self.order_drops[detector] + 1)

    def count_queue_drop(self):
        self.queue_drops = min(0xFFFF, self.queue_drops + 1)

    # configuration ring
    def status(self):
        value = 1 << 16
        if self.start_frame is not None:
            value |= 1 << 17
        if self.newest is not None:
            value |= self.frames[self.newest].control.value
        return value

    def read_top(self, address):
        if address == CONTROL:
            return self.registers.control
        if address == STATUS:
            return self.status()
        if address == BUILD:
            return self.masks_per_part | self.num_masks << 8
        if address == FRAME:
            return 0 if self.newest is None else self.frame_number(self.newest)
        if MASK_CFG <= address < MASK_CFG + self.num_masks:
            return self.registers.mask_cfg[address - MASK_CFG]
        if address in (FRAME_COUNT, CAND_COUNT, REQ_COUNT):
            if not self.built and any(frame_state.completion_phase is not None for frame_state in self.frames.values()):
                self.timing_notes.append(f"read of builder counter {address:#06x} while frames may be in flight")
            return {FRAME_COUNT: self.frame_count, CAND_COUNT: self.cand_count, REQ_COUNT: self.req_count}[address]
        if address == QUEUE_DROPS:
            return self.queue_drops
        if ORDER_DROPS <= address < ORDER_DROPS + NUM_DETECTORS:
            return self.order_drops[address - ORDER_DROPS]
        if PACKET_ERRORS <= address < PACKET_ERRORS + NUM_DETECTORS:
            return self.packet_errors[address - PACKET_ERRORS]
        return 0

    def write_top(self, address, data):
        if address == CONTROL:
            self.registers.control = data & CONTROL_BITS
        elif MASK_CFG <= address < MASK_CFG + self.num_masks:
            mask = address - MASK_CFG
            self.registers.mask_cfg[mask] = data & MASK_CFG_BITS
            self.downscale[mask] = 0
            if self.phase > 0:
                self.late_masks.add(mask)
                self.counter_clears.setdefault(self.phase, set()).add(mask)

    def ring(self, message):
        fields = split_message(message)
        if fields["response"]:
            return bytes(message)
        station = fields["station"]
        if station > NUM_PARTS:
            return bytes([message[0] & 0xC0 | (station - NUM_PARTS - 1)]) + bytes(message[1:])
        address = fields["address"]
        if station == 0:
            if fields["write"]:
                self.write_top(address, fields["data"])
            value = self.read_top(address)
        else:
            if fields["write"]:
                mask = self.registers.write_partition(station - 1, address, fields["data"])
                if mask is not None and self.phase > 0:
                    self.late_masks.add(mask)
            value = self.registers.read_partition(station - 1, address)
        return ring_message(fields["write"], 0, address, value, response=1)

    # ingress phases
    def advance(self, limit):
        progress = True
        while progress:
            progress = False
            for stream in self.streams:
                while stream.step(limit):
                    progress = True
        for stream in self.streams:
            if limit is None:
                if stream.position < len(stream.beats):
                    raise ModelError(f"stream {stream.index} stuck in state {stream.state} at beat {stream.position}")
            elif stream.packets_done < limit:
                raise ModelError(f"barrier {limit}: stream {stream.index} stuck in state {stream.state} "
                                 f"after {stream.packets_done} packets")

    # candidate builder
    def read_word(self, detector, sequence, bin_index):
        number = self.frame_number(sequence)
        word = self.memories[detector][(number & 1) * BINS + bin_index]
        if word >> 28 != number & 0xF or word >> 24 & 0xF == 0:
            return 0
        if bin_index not in self.streams[detector].frames[sequence].words:
            raise ModelError(f"stale word read as a hit: detector {detector} frame {number:#x} bin {bin_index}")
        return word & 0x0FFFFFFF

    def write_frame(self, sequence):
        number = self.frame_number(sequence)
        base = (number & 1) * BINS
        for detector in range(NUM_DETECTORS):
            record = self.streams[detector].frames[sequence]
            memory = self.memories[detector]
            if self.scrub:
                first = record.segment * SEGMENT_BINS
                for bin_index in range(first, first + SEGMENT_BINS):
                    if bin_index not in record.words:
                        memory[base + bin_index] = 0
            for bin_index, (ids, fine, count) in record.words.items():
                memory[base + bin_index] = ids | fine << 16 | count << 24 | (number & 0xF) << 28

    def candidate(self, sequence, reference):
        _, bin_index, fine = split_primitive(reference)
        neighbor = neighbor_bin(bin_index, fine)
        return Candidate(reference, bin_index, neighbor,
                         [self.read_word(detector, sequence, bin_index) for detector in range(NUM_DETECTORS)],
                         [self.read_word(detector, sequence, neighbor) for detector in range(NUM_DETECTORS)])

    def resolve(self, registers, candidate, check_registers):
        triggered = []
        for mask in range(self.num_masks):
            fires = bool(registers.mask_cfg[mask] >> 16 & 1) or mask_hits(registers, mask, candidate)
            if mask in self.late_masks:
                other = bool(check_registers.mask_cfg[mask] >> 16 & 1) or mask_hits(check_registers, mask, candidate)
                if fires or other:
                    self.timing_notes.append(f"mask {mask} written at a barrier fires")
            if not fires:
                continue
            downscale = registers.mask_cfg[mask] & 0xFFFF
            if self.downscale[mask] + 1 >= downscale:
                self.downscale[mask] = 0
                triggered.append(mask)
            else:
                self.downscale[mask] += 1
        return triggered

    def build_frame(self, sequence, phase_done):
        frame_state = self.frames[sequence]
        number = self.frame_number(sequence)
        for phase in range(phase_done + 1, frame_state.completion_phase + 1):
            for mask in self.counter_clears.get(phase, ()):
                self.downscale[mask] = 0
        registers = self.configs[frame_state.completion_phase]
        self.write_frame(sequence)
        records = []
        bitmaps = []
        for reference in frame_state.queue:
            candidate = self.candidate(sequence, reference)
            self.cand_count = (self.cand_count + 1) & WORD_MASK
            triggered = self.resolve(registers, candidate, self.configs[-1])
            if not triggered:
                continue
            bitmap = sum(1 << mask for mask in triggered)
            winner = max(triggered, key=lambda mask: (registers.mask_cfg[mask] >> 24 & 0x1F, -mask))
            records.append(reference | bitmap << 32 | winner << 52 | (number & 0x3F) << 57)
            bitmaps.append(bitmap)
        self.req_count = (self.req_count + len(records)) & WORD_MASK
        self.frame_count = (self.frame_count + 1) & WORD_MASK
        flags = frame_state.flags
        if not frame_state.control.enable:
            flags |= FLAG_DISABLED
        trailer = TRAILER_BIT | flags | (len(records) & 0x3FF) << 42 | (len(frame_state.queue) & 0x3FF) << 32 | number
        return FrameResult(number, frame_state.control, len(frame_state.queue), records, trailer, bitmaps)

    def build(self):
        beats = [(TRAILER_BIT | FLAG_RESTART | RESTART_FRAME, 1, 1)]
        results = []
        phase_done = 0
        sequence = 0
        while self.start_frame is not None and sequence in self.frames and self.complete(sequence):
            result = self.build_frame(sequence, phase_done)
            phase_done = max(phase_done, self.frames[sequence].completion_phase)
            packet = result.records + [result.trailer]
            for position, data in enumerate(packet):
                last = position == len(packet) - 1
                beats.append((data, int(last or (position + 1) % CHUNK_BEATS == 0), int(last)))
            results.append(result)
            sequence += 1
        self.built = True
        return beats, results

    # whole case
    def run(self, case):
        if self.streams:
            raise ModelError("a model instance runs one case")
        self.streams = [Ingress(self, detector, [(tdata, tlast) for tdata, tlast, _ in case.streams[detector]])
                        for detector in range(NUM_DETECTORS)]
        phases = [[]]
        limits = []
        for entry in case.ring:
            if entry[0] == "B":
                if limits and entry[1] < limits[-1]:
                    raise ModelError("barriers must not go back")
                limits.append(entry[1])
                phases.append([])
            else:
                phases[-1].append(entry[1])
        limits.append(None)
        responses = []
        for phase, messages in enumerate(phases):
            self.phase = phase
            for message in messages:
                responses.append(self.ring(message))
            self.configs.append(self.registers.copy())
            self.advance(limits[phase])
        beats, results = self.build()
        reads = []
        for station, address in case.reads:
            response = self.ring(ring_message(0, station, address))
            reads.append(int.from_bytes(response[3:7], "big"))
        counters = {
            "frame_count": self.frame_count,
            "cand_count": self.cand_count,
            "req_count": self.req_count,
            "queue_drops": self.queue_drops,
            "order_drops": list(self.order_drops),
            "packet_errors": list(self.packet_errors),
        }
        return Result(beats, responses, reads, results, self.start_frame, sorted(set(self.timing_notes)), counters)


# case folders

@dataclass
class Case:
    streams: list = field(default_factory=lambda: [[] for _ in range(NUM_DETECTORS)])
    ring: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    meta: dict = field(default_factory=dict)


def data_lines(path):
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line.split()


def read_case(folder):
    folder = Path(folder)
    case = Case()
    for detector in range(NUM_DETECTORS):
        case.streams[detector] = [(int(data, 16), int(last), int(gap))
                                  for data, last, gap in data_lines(folder / f"stream{detector}.txt")]
    expected_responses = []
    for fields in data_lines(folder / "ring.txt"):
        if fields[0] == "W":
            case.ring.append(("W", bytes.fromhex(fields[1])))
        elif fields[0] == "E":
            expected_responses.append(bytes.fromhex(fields[1]))
        elif fields[0] == "B":
            case.ring.append(("B", int(fields[1])))
        else:
            raise ModelError(f"unknown ring line {' '.join(fields)}")
    expected_beats = [(int(data, 16), int(last), int(user)) for data, last, user in data_lines(folder / "expected.txt")]
    expected_reads = []
    if (folder / "regs.txt").exists():
        for _, station, address, data in data_lines(folder / "regs.txt"):
            case.reads.append((int(station, 16), int(address, 16)))
            expected_reads.append(int(data, 16))
    if (folder / "meta.txt").exists():
        case.meta = {key: value for key, value in data_lines(folder / "meta.txt")}
    return case, expected_beats, expected_responses, expected_reads


def check_case(folder, masks_per_part):
    case, beats, responses, reads = read_case(folder)
    result = Model(masks_per_part).run(case)
    failures = []
    if result.beats != beats:
        index = next((i for i, (a, b) in enumerate(zip(result.beats, beats)) if a != b), min(len(beats), len(result.beats)))
        failures.append(f"request beat {index} differs ({len(result.beats)} modelled, {len(beats)} expected)")
    if result.responses != responses:
        failures.append("ring responses differ")
    if result.reads != reads:
        failures.append("final register reads differ")
    if result.timing_notes:
        failures.append("timing-dependent: " + "; ".join(result.timing_notes))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on test case folders and compare.")
    parser.add_argument("cases", nargs="+", type=Path)
    parser.add_argument("--masks-per-part", type=int, default=None)
    arguments = parser.parse_args()
    failed = 0
    for folder in arguments.cases:
        failures = check_case(folder, arguments.masks_per_part)
        print(f"{folder.name}: {'FAIL ' + '; '.join(failures) if failures else 'pass'}")
        failed += bool(failures)
    print(f"{len(arguments.cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
