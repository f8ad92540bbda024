#!/usr/bin/env python3
import argparse
import collections
import pathlib
import sys

import numpy as np

COLUMNS = 8
WORDS = 256
ROW_BEATS = 160
PASS_SLOTS = 4
MASK24 = (1 << 24) - 1

ARRAY_OPS = ["nop", "absacc", "gradx", "grady", "mulacc", "clracc", "scale", "score",
             "padd", "psub", "pmin", "pmax", "nput", "nget", "best", "reserved"]
SEQUENCER_OPS = ["snop", "loop", "setar", "setstep", "jump", "halt", "signal", "collect",
                 "cand"]

(NOP, ABSACC, GRADX, GRADY, MULACC, CLRACC, SCALE, SCORE,
 PADD, PSUB, PMIN, PMAX, NPUT, NGET, BEST, RESERVED) = range(16)
SNOP, LOOP, SETAR, SETSTEP, JUMP, HALT, SIGNAL, COLLECT, CAND = range(9)

BANK_NONE, BANK_READ, BANK_WRITE_S, BANK_WRITE_RF = range(4)

IRQ_SIGNAL, IRQ_HALTED, IRQ_FRAME, IRQ_FULL, IRQ_LOADED = (1, 2, 4, 8, 16)
CTRL_ARM, CTRL_REFILL = (4, 8)
COMMAND_START, COMMAND_HALT = (1, 2)


class Instruction:
    __slots__ = ("word", "sequencer", "op", "a", "b", "bank", "ar", "offset", "rfword",
                 "mod", "count", "end", "register", "level", "value")

    def __init__(self, word):
        word &= 0xFFFFFFFF
        self.word = word
        self.sequencer = bool(word >> 31)
        self.op = (word >> 27) & 15
        self.a = (word >> 22) & 31
        self.b = (word >> 17) & 31
        self.bank = (word >> 15) & 3
        self.ar = (word >> 13) & 3
        self.offset = (word >> 9) & 15
        self.rfword = (word >> 5) & 15
        self.mod = word & 31
        self.count = (word >> 15) & 0xFFF
        self.end = word & 0xFF
        self.register = (word >> 25) & 3
        self.level = (word >> 23) & 3
        self.value = word & 0xFF

    def name(self):
        if self.sequencer:
            return SEQUENCER_OPS[self.op] if self.op < len(SEQUENCER_OPS) else "snop"
        return ARRAY_OPS[self.op]


def tracking(instruction, last_iteration):
    mode = (instruction.mod >> 3) & 3
    return mode == 1 or (mode == 2 and last_iteration)


class Issue:
    __slots__ = ("kind", "pc", "instruction", "address", "first", "last", "iteration",
                 "candidate", "step", "data", "rows", "product")

    def __init__(self, kind, pc=None, instruction=None):
        self.kind = kind
        self.pc = pc
        self.instruction = instruction
        self.address = 0
        self.first = True
        self.last = True
        self.iteration = 0
        self.candidate = None
        self.step = None
        self.data = None
        self.rows = None
        self.product = None

    def tracked(self):
        i = self.instruction
        return (self.kind == "array" and i.op == ABSACC and bool(i.mod & 4)
                and tracking(i, self.last))


class Loop:
    __slots__ = ("start", "end", "count", "iteration")

    def __init__(self, start, end, count):
        self.start = start
        self.end = end
        self.count = count
        self.iteration = 0


class Fetched:
    __slots__ = ("instruction", "pc", "first", "last", "iteration", "ended")


class Sequencer:
    def __init__(self, program, rows, host):
        self.program = list(program)
        self.rows = rows
        self.host = host
        self.address = [0, 0, 0, 0]
        self.steps = [[0, 0, 0] for _ in range(4)]
        self.candidate = [-4, -4]
        self.running = False
        self.fetching = False
        self.pc = 0
        self.loops = []
        self.fetched = None
        self.collect_left = 0
        self.collect_waiting = False
        self.halt_request = False
        self.faults = []
        self.known = [False] * 4
        self.known_steps = [[False] * 3 for _ in range(4)]
        self.known_candidate = False

    def fault(self, pc, text):
        self.faults.append((pc, text))

    def start(self, pc):
        self.pc = pc & 0xFF
        self.running = True
        self.fetching = True
        self.loops = []
        self.fetched = None
        self.collect_left = 0
        self.collect_waiting = False
        self.halt_request = False

    def stop(self):
        self.running = False
        self.fetching = False
        self.loops = []
        self.fetched = None
        self.collect_waiting = False

    def facts(self):
        if not self.loops:
            return True, True, 0
        outer = self.loops[0]
        last = outer.count != 0 and outer.iteration == outer.count - 1
        return outer.iteration == 0, last, min(outer.iteration, 3)

    def fetch(self):
        pc = self.pc
        item = Fetched()
        item.instruction = Instruction(self.program[pc])
        item.pc = pc
        item.first, item.last, item.iteration = self.facts()
        item.ended = []
        next_pc = (pc + 1) & 0xFF
        for level, loop in enumerate(self.loops[:-1]):
            if loop.end == pc and self.loops[-1].end != pc:
                self.fault(pc, "loop level %d ends inside an inner loop" % level)
        level = len(self.loops) - 1
        while level >= 0 and self.loops[level].end == pc:
            loop = self.loops[level]
            item.ended.append(level)
            if loop.count == 0 or loop.iteration + 1 < loop.count:
                loop.iteration += 1
                next_pc = loop.start
                break
            self.loops.pop()
            level -= 1
        self.pc = next_pc
        return item

    def cycle(self):
        if not self.running:
            return Issue("bubble")
        item = self.fetched
        if item is None:
            if not self.fetching:
                self.running = False
                self.host.halted(True)
            else:
                self.fetched = self.fetch()
            return Issue("bubble")
        if self.halt_request and self.collect_left == 0:
            self.stop()
            self.host.halted(False)
            return Issue("bubble")

        # decode
        instruction = item.instruction
        consumed = True
        opened = None
        redirect = None
        halting = False
        if instruction.sequencer:
            issue = Issue("sequencer", item.pc, instruction)
            op = instruction.op
            if op == COLLECT:
                consumed, issue = self.collect(item, issue)
            elif op == LOOP:
                if instruction.end < item.pc + 2:
                    self.fault(item.pc, "loop end before its body")
                if len(self.loops) >= 3:
                    self.fault(item.pc, "fourth loop level, not opened")
                else:
                    opened = Loop((item.pc + 2) & 0xFF, instruction.end, instruction.count)
            elif op == SETAR:
                self.address[instruction.register] = instruction.value
                self.known[instruction.register] = True
            elif op == SETSTEP:
                if instruction.level > 2:
                    self.fault(item.pc, "step for loop level 3")
                else:
                    self.steps[instruction.register][instruction.level] = instruction.value
                    self.known_steps[instruction.register][instruction.level] = True
            elif op == JUMP:
                redirect = instruction.end
            elif op == HALT:
                halting = True
            elif op == SIGNAL:
                self.host.signal()
            elif op == CAND:
                self.candidate = [-4, -4]
                self.known_candidate = True
        else:
            issue = Issue("array", item.pc, instruction)
            issue.address = (self.address[instruction.ar] + instruction.offset) & 0xFF
            issue.first, issue.last, issue.iteration = item.first, item.last, item.iteration
            if instruction.bank and not self.known[instruction.ar]:
                self.fault(item.pc, "a%d used before this program sets it and its steps"
                           % instruction.ar)
            if issue.tracked() and not self.known_candidate:
                self.fault(item.pc, "tracked sum before CAND")
            if issue.tracked():
                issue.candidate = tuple(self.candidate)
                self.advance_candidate()

        # loop steps, then fetch
        if consumed:
            for level in item.ended:
                for register in range(4):
                    step = self.steps[register][level]
                    self.address[register] = (self.address[register] + step) & 0xFF
                    self.known[register] &= self.known_steps[register][level]
            flow = opened is not None or redirect is not None or halting
            if flow and item.ended:
                self.fault(item.pc, "flow instruction at a loop end")
            if self.fetching:
                if flow and self.pc_is_loop_end():
                    self.fault(self.pc, "delay slot at a loop end")
                self.fetched = self.fetch()
            else:
                self.fetched = None
        if opened is not None:
            self.loops.append(opened)
        if redirect is not None:
            self.pc = redirect
        if halting:
            self.fetching = False
        return issue

    def pc_is_loop_end(self):
        return any(loop.end == self.pc for loop in self.loops)

    def collect(self, item, issue):
        total = 63 + self.rows
        if self.collect_left > 0:
            step = Issue("step", item.pc, item.instruction)
            step.step = total - self.collect_left
            self.collect_left -= 1
            return self.collect_left == 0, step
        if self.host.take_slot():
            self.collect_waiting = False
            self.collect_left = total
            return False, issue
        self.collect_waiting = True
        return False, Issue("bubble", item.pc)

    def advance_candidate(self):
        dx, dy = self.candidate
        dx += 1
        if dx > 4:
            dx = -4
            dy = ((dy + 1 + 8) & 15) - 8
        self.candidate = [dx, dy]


def assign(target, value):
    target[...] = value


def assign_rows(target, rows, data):
    target[rows] = data[rows]


def sat12(values):
    return np.clip(values, -2048, 2047)


def signed24(values):
    return np.where(values >= 1 << 23, values - (1 << 24), values)


class PeArray:
    def __init__(self, rows):
        shape = (rows, COLUMNS)
        self.rows = rows
        self.rf = np.zeros(shape + (12,), np.int64)
        self.operand = np.zeros(shape, np.int64)
        self.difference = np.zeros(shape, np.int64)
        self.acc = np.zeros(shape, np.int64)
        self.sum = np.zeros(shape, np.int64)
        self.best = np.zeros(shape, np.int64)
        self.vector = np.zeros(shape, np.int64)
        self.valid = np.zeros(shape, np.int64)
        self.gx = np.zeros(shape, np.int64)
        self.gy = np.zeros(shape, np.int64)
        self.h = np.zeros(shape + (3,), np.int64)
        self.news = np.zeros(shape, np.int64)
        row_index, column_index = np.indices(shape)
        self.row_index = row_index
        self.column_index = column_index
        self.index = 8 * row_index + column_index

    def byte(self, code):
        if code < 24:
            return (self.rf[:, :, code >> 1] >> (8 * (code & 1))) & 0xFF
        if code == 24:
            return self.operand & 0xFF
        if code == 25:
            return (self.operand >> 8) & 0xFF
        return np.zeros_like(self.acc)

    def write_byte(self, code, values):
        if code > 23:
            return
        shift = 8 * (code & 1)
        word = self.rf[:, :, code >> 1]
        self.rf[:, :, code >> 1] = (word & ~(0xFF << shift)) | ((values & 0xFF) << shift)

    def neighbour(self, direction):
        out = np.zeros_like(self.news)
        if direction == 0:
            out[1:, :] = self.news[:-1, :]
        elif direction == 1:
            out[:, :-1] = self.news[:, 1:]
        elif direction == 2:
            out[:-1, :] = self.news[1:, :]
        else:
            out[:, 1:] = self.news[:, :-1]
        return out

    def record(self):
        return ((self.acc & MASK24) | (self.best << 24) | (self.vector << 40)
                | (self.index << 48) | (self.valid << 56))

    def product(self, selection, iteration):
        if selection >= 6:
            selection = min(iteration, 2)
        if selection == 0:
            return self.gx * self.gx
        if selection == 1:
            return self.gy * self.gy
        if selection == 2:
            return self.gx * self.gy
        h0, h1, h2 = self.h[:, :, 0], self.h[:, :, 1], self.h[:, :, 2]
        if selection == 3:
            return h0 * h1
        if selection == 4:
            return h2 * h2
        t = (h0 + h1) >> 2
        return t * t


class Loader:
    def __init__(self, block):
        self.block = block
        self.ready = False
        self.bank = None
        self.count = 0
        self.group = []
        self.writes = collections.deque()
        self.error = False
        self.dropping = False
        self.completing = set()
        self.flags = collections.deque()
        self.first_beat = None
        self.last_beat = None
        self.last_word = None
        self.accepted = 0

    def available(self):
        block = self.block
        for row in range(block.rows):
            if not (block.owner_loader[row] and block.request[row]):
                continue
            if block.loaded[row]:
                continue
            if row in self.completing and not block.refill:
                continue
            return row
        return None

    def idle(self):
        return self.bank is None and not self.writes

    def busy_rows(self):
        rows = {write[1] for write in self.writes}
        if self.bank is not None:
            rows.add(self.bank)
        return rows

    def transfer(self, cycle, data, last):
        self.accepted += 1
        if self.first_beat is None:
            self.first_beat = cycle
        self.last_beat = cycle
        if self.error:
            if self.dropping and last:
                self.dropping = False
            return
        if self.bank is None:
            self.bank = self.available()
            if self.bank is None:
                raise RuntimeError("beat accepted with no bank available")
        self.count += 1
        if (last and self.count != ROW_BEATS) or (self.count == ROW_BEATS and not last):
            self.framing_error(last)
            return
        self.group.append(data)
        if len(self.group) == 8:
            group = (self.count - 1) // 8
            row_end = self.count == ROW_BEATS
            for k in range(8):
                word = np.array([(beat >> (16 * k)) & 0xFFFF for beat in self.group], np.int64)
                self.writes.append((cycle + 3 + k, self.bank, 8 * group + k, word,
                                    row_end and k == 7))
            self.group = []
        if self.count == ROW_BEATS:
            if not self.block.refill:
                self.completing.add(self.bank)
                self.flags.append((cycle + 1, self.bank))
            self.bank = None
            self.count = 0

    def framing_error(self, last):
        block = self.block
        self.error = True
        self.dropping = not last
        self.group = []
        self.bank = None
        self.count = 0
        block.arm = False
        block.raise_irq(IRQ_FRAME)

    def clear_error(self):
        self.error = False
        self.dropping = False

    def commit(self, cycle):
        block = self.block
        while self.flags and self.flags[0][0] == cycle:
            _, row = self.flags.popleft()
            block.loaded[row] = True
        while self.writes and self.writes[0][0] == cycle:
            _, row, word, data, row_end = self.writes.popleft()
            block.bank[row, word, :] = data
            block.loader_writes += 1
            self.last_word = cycle
            if row_end:
                self.completing.discard(row)

    def decide(self):
        if self.error:
            self.ready = self.dropping
        elif self.bank is not None:
            self.ready = True
        else:
            self.ready = self.available() is not None


class Reducer:
    def __init__(self, block):
        self.block = block
        self.rows = block.rows
        self.store = [0] * WORDS
        self.free = PASS_SLOTS
        self.next_pass = 0
        self.current = None
        self.assembly = [0] * self.rows
        self.written = collections.Counter()
        self.ready_passes = collections.deque()
        self.store_writes = collections.deque()
        self.drain = None
        self.in_flight = collections.deque()
        self.skid = collections.deque()
        self.output = None
        self.records = []

    def take_slot(self):
        if self.free == 0:
            return False
        self.free -= 1
        self.current = self.next_pass
        self.next_pass = (self.next_pass + 1) & 3
        if self.free == 0:
            self.block.raise_irq(IRQ_FULL)
        return True

    def sample(self, step, column, cycle):
        for row in range(self.rows):
            position = step - row
            if not 0 <= position <= 63:
                continue
            byte = position % 8
            if byte == 0:
                self.assembly[row] = 0
            self.assembly[row] |= int(column[row]) << (8 * byte)
            if byte == 7:
                pe = 8 * row + position // 8
                record = (self.assembly[row] & ~(3 << 54)) | (self.current << 54)
                self.store_writes.append((cycle + 1, self.current, pe, record))

    def cycle(self, cycle, ready):
        port_busy = False
        while self.store_writes and self.store_writes[0][0] == cycle:
            _, number, pe, record = self.store_writes.popleft()
            self.store[64 * (number & 3) + pe] = record
            self.written[number] += 1
            port_busy = True
            if self.written[number] == 8 * self.rows:
                self.written[number] = 0
                self.ready_passes.append(number)

        if self.output is not None and ready:
            record, last, number = self.output
            self.records.append((cycle, record, last))
            self.output = None
            if last:
                self.free += 1
        if self.output is None and self.skid:
            self.output = self.skid.popleft()
        while self.in_flight and self.in_flight[0][0] == cycle:
            self.skid.append(self.in_flight.popleft()[1])

        if self.drain is None and self.ready_passes:
            self.drain = [self.ready_passes.popleft(), 0]
        room = 2 - len(self.skid) - len(self.in_flight)
        if self.drain is not None and not port_busy and room > 0:
            number, pe = self.drain
            record = self.store[64 * (number & 3) + pe]
            last = pe == 8 * self.rows - 1
            self.in_flight.append((cycle + 1, (record, last, number)))
            self.drain[1] += 1
            if last:
                self.drain = None

    def empty(self):
        return (self.drain is None and not self.ready_passes and not self.skid
                and not self.in_flight and self.output is None and not self.store_writes)


class Stream:
    def __init__(self, beats, start=0, cyclic_from=None):
        self.beats = beats
        self.index = 0
        self.start = start
        self.cyclic_from = cyclic_from

    def current(self, cycle):
        if cycle < self.start:
            return None
        if self.index >= len(self.beats):
            if self.cyclic_from is None or self.cyclic_from >= len(self.beats):
                return None
            self.index = self.cyclic_from
        return self.beats[self.index]

    def advance(self):
        self.index += 1


class Block:
    def __init__(self, program, rows=8, seed=None):
        self.rows = rows
        self.bank = np.zeros((rows, WORDS, COLUMNS), np.int64)
        if seed is not None:
            generator = np.random.default_rng(seed)
            self.bank[:] = generator.integers(0, 1 << 16, self.bank.shape)
        self.pe = PeArray(rows)
        self.reducer = Reducer(self)
        self.sequencer = Sequencer(program, rows, self)
        self.loader = Loader(self)
        self.owner_loader = np.zeros(rows, bool)
        self.request = np.zeros(rows, bool)
        self.request_seen = [None] * rows
        self.loaded = np.zeros(rows, bool)
        self.arm = False
        self.refill = False
        self.start_pc = 0
        self.irq_status = 0
        self.cycle = 0
        self.issued = {}
        self.pending = []
        self.stream = None
        self.res_ready = lambda cycle: True
        self.start_request = False
        self.load_complete = False
        self.signal_cycles = []
        self.start_cycles = []
        self.tracked_edges = []
        self.first_issue = None
        self.issue_log = []
        self.loader_writes = 0
        self.array_reads = collections.Counter()
        self.loader_write_cycles = collections.Counter()
        self.faults = []

    # host side
    def write(self, register, value):
        if register == "CTRL":
            self.arm = bool(value & CTRL_ARM)
            self.refill = bool(value & CTRL_REFILL)
        elif register == "COMMAND":
            if value & COMMAND_HALT and self.sequencer.running:
                self.sequencer.halt_request = True
            elif value & COMMAND_START and not self.sequencer.running:
                self.start_request = True
        elif register == "START_PC":
            self.start_pc = value & 0xFF
        elif register == "BANK_REQ":
            for row in range(self.rows):
                self.request[row] = bool((value >> row) & 1)
        elif register == "IRQ_STATUS":
            if value & IRQ_FRAME:
                self.loader.clear_error()
            self.irq_status &= ~value
        else:
            raise KeyError(register)

    # sequencer host interface
    def take_slot(self):
        return self.reducer.take_slot()

    def signal(self):
        self.signal_cycles.append(self.cycle + 1)
        self.raise_irq(IRQ_SIGNAL)

    def halted(self, by_program):
        if by_program:
            self.raise_irq(IRQ_HALTED)

    def raise_irq(self, bit):
        self.irq_status |= bit

    def array_access(self):
        return ~self.owner_loader & ~self.request

    def commit(self, priority, action, *arguments):
        self.pending.append((priority, action, arguments))

    def load_done(self):
        owned = self.owner_loader
        return owned.any() and self.loaded[owned].all() and self.loader.idle()

    def step(self):
        t = self.cycle
        sequencer = self.sequencer

        # run after load, decided on the state at the start of the cycle
        after_load = self.arm and not sequencer.running and self.load_done()
        start = after_load or self.start_request
        self.start_request = False

        # pixel port
        beat = self.stream.current(t) if self.stream is not None else None
        if beat is not None and self.loader.ready:
            data, last = beat
            self.loader.transfer(t, data, last)
            self.stream.advance()

        # sequencer and array
        issue = sequencer.cycle()
        self.issued[t + 1] = issue
        if issue.kind != "bubble":
            if self.first_issue is None:
                self.first_issue = t + 1
            self.issue_log.append((t + 1, issue.pc, issue.kind))
        self.pe_cycle(t)
        self.issued.pop(t - 7, None)

        # reducer
        self.reducer.cycle(t, self.res_ready(t))

        # edge at the end of the cycle
        self.pending.sort(key=lambda entry: entry[0])
        for _, action, arguments in self.pending:
            action(*arguments)
        self.pending = []
        self.loader.commit(t)
        self.loader_write_cycles[t] = self.loader_writes
        self.update_ownership(t)
        complete = self.load_done()
        if complete and not self.load_complete:
            self.raise_irq(IRQ_LOADED)
        self.load_complete = complete
        if after_load:
            loader_rows = self.owner_loader.copy()
            self.request[loader_rows] = False
            self.owner_loader[loader_rows] = False
            self.arm = False
        if start:
            sequencer.start(self.start_pc)
            self.start_cycles.append(t)
        self.loader.decide()
        self.cycle += 1

    def update_ownership(self, t):
        busy = self.loader.busy_rows()
        for row in range(self.rows):
            if self.request[row] and not self.owner_loader[row]:
                if self.request_seen[row] is None:
                    self.request_seen[row] = t
                elif t >= self.request_seen[row] + 1:
                    self.owner_loader[row] = True
                    self.loaded[row] = False
                    self.request_seen[row] = None
            elif not self.request[row]:
                self.request_seen[row] = None
                if self.owner_loader[row] and row not in busy:
                    self.owner_loader[row] = False

    def pe_cycle(self, t):
        pe = self.pe
        for offset in (1, 2, 3, 6):
            issue = self.issued.get(t - offset)
            if issue is None or issue.kind in ("bubble", "sequencer"):
                continue
            if issue.kind == "step":
                if offset == 1:
                    self.collect_stage(issue)
                elif offset == 2:
                    self.reducer.sample(issue.step, pe.news[:, 0].copy(), t)
                continue
            if offset == 1:
                self.stage_operands(issue, t)
            elif offset == 2:
                self.stage_accumulate(issue)
            elif offset == 3:
                self.stage_compare(issue, t)
            elif issue.instruction.op == MULACC:
                self.stage_multiply(issue)

    def collect_stage(self, issue):
        pe = self.pe
        position = issue.step - 7 * pe.column_index - pe.row_index
        own = (pe.record() >> (8 * np.clip(position, 0, 7))) & 0xFF
        east = np.zeros_like(pe.news)
        east[:, :-1] = pe.news[:, 1:]
        value = np.where((position >= 0) & (position <= 7), own, east)
        self.commit(0, assign, pe.news, value)

    def stage_operands(self, issue, t):
        pe = self.pe
        i = issue.instruction
        op = i.op
        a = pe.byte(i.a)
        b = pe.byte(i.b)
        if op == ABSACC:
            value = np.abs(a - b)
            self.commit(0, assign, pe.difference, value)
        elif op == GRADX:
            value = a - b
            self.commit(0, assign, pe.gx, value)
        elif op == GRADY:
            value = a - b
            self.commit(0, assign, pe.gy, value)
        elif op == MULACC:
            issue.product = pe.product(i.mod & 7, issue.iteration)
        elif op in (PADD, PSUB, PMIN, PMAX):
            if op == PADD:
                value = np.minimum(a + b, 255)
            elif op == PSUB:
                value = np.maximum(a - b, 0)
            elif op == PMIN:
                value = np.minimum(a, b)
            else:
                value = np.maximum(a, b)
            self.commit(0, pe.write_byte, i.a, value)
        elif op == NPUT:
            self.commit(0, assign, pe.news, a)
        elif op == NGET:
            value = pe.neighbour(i.mod & 3)
            self.commit(0, pe.write_byte, i.a, value)

        # bank access, captured by the SRAM at the end of this cycle
        allowed = self.array_access()
        address = issue.address
        if i.bank == BANK_READ:
            issue.data = self.bank[:, address, :].copy()
            issue.rows = allowed.copy()
            self.array_reads[t] += int(allowed.sum())
        elif i.bank == BANK_WRITE_S:
            value = pe.sum.copy()
            self.commit(0, self.bank_write, allowed, address, value)
        elif i.bank == BANK_WRITE_RF:
            if i.rfword > 11:
                self.faults.append((issue.pc, "write of register-file word %d" % i.rfword))
            else:
                value = pe.rf[:, :, i.rfword].copy()
                self.commit(0, self.bank_write, allowed, address, value)

    def bank_write(self, rows, address, value):
        self.bank[rows, address, :] = value[rows]

    def stage_accumulate(self, issue):
        pe = self.pe
        i = issue.instruction
        op = i.op
        if op == ABSACC:
            mode = i.mod & 3
            if mode == 0:
                base = pe.acc
            elif mode == 1 or (mode == 3 and not issue.first):
                base = pe.operand
            else:
                base = np.zeros_like(pe.acc)
            value = (base + pe.difference) & MASK24
            self.commit(2, assign, pe.acc, value)
            if i.mod & 4:
                self.commit(2, assign, pe.sum, value & 0xFFFF)
        elif op == CLRACC:
            self.commit(2, assign, pe.acc, 0)
        elif op == SCALE:
            selection = i.mod & 3
            if selection == 3:
                selection = min(issue.iteration, 2)
            value = sat12(signed24(pe.acc) >> 10)
            self.commit(2, assign, pe.h[:, :, selection], value)
        elif op == SCORE:
            value = np.maximum(signed24(pe.acc), 0)
            self.commit(2, assign, pe.acc, value)
        if i.bank == BANK_READ:
            rows, data = issue.rows, issue.data
            self.commit(1, assign_rows, pe.operand, rows, data)

    def stage_compare(self, issue, t):
        pe = self.pe
        i = issue.instruction
        # BEST acts in the stage of the tracked compare, so the two keep program order
        if i.op == BEST:
            self.commit(2, assign, pe.best, 0xFFFF)
            self.commit(2, assign, pe.vector, 0)
            self.commit(2, assign, pe.valid, 0)
        if issue.tracked():
            dx, dy = issue.candidate
            vector = ((dy & 15) << 4) | (dx & 15)
            better = pe.sum < pe.best
            best = np.where(better, pe.sum, pe.best)
            vectors = np.where(better, vector, pe.vector)
            valid = np.where(better, 1, pe.valid)
            self.commit(2, assign, pe.best, best)
            self.commit(2, assign, pe.vector, vectors)
            self.commit(2, assign, pe.valid, valid)
            self.tracked_edges.append((t + 1, issue))
        if i.bank == BANK_READ and i.rfword < 12:
            rows, data, word = issue.rows, issue.data, i.rfword
            self.commit(1, assign_rows, pe.rf[:, :, word], rows, data)

    def stage_multiply(self, issue):
        pe = self.pe
        product = issue.product
        if issue.instruction.mod & 8:
            value = (pe.acc - product) & MASK24
        else:
            value = (pe.acc + product) & MASK24
        self.commit(2, assign, pe.acc, value)


def beat_word(line):
    value = int(line, 16)
    return value & ((1 << 128) - 1), bool(value >> 128)


def read_hex(path, digits=None):
    values = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text:
            raise ValueError("%s:%d: empty line" % (path, number))
        if digits is not None and len(text) != digits:
            raise ValueError("%s:%d: expected %d hex digits" % (path, number, digits))
        try:
            values.append(int(text, 16))
        except ValueError:
            raise ValueError("%s:%d: not a hex number: %r" % (path, number, text)) from None
    return values


def wait(block, condition, limit, what):
    end = block.cycle + limit
    while not condition():
        if block.cycle >= end:
            raise RuntimeError("model timed out waiting for %s at cycle %d" % (what, block.cycle))
        block.step()


def run_case(program, beats, meta, rows, res_ready=None, seed=1):
    meta = list(meta) + [0] * (16 - len(meta))
    block = Block(program, rows, seed=seed)
    if res_ready is not None:
        block.res_ready = res_ready
    load_beats = rows * ROW_BEATS if meta[3] else 0
    figures = {}

    # first program, after a load when banks are requested
    block.write("START_PC", meta[2])
    block.write("BANK_REQ", meta[3])
    block.write("CTRL", meta[4])
    if load_beats:
        block.stream = Stream(beats[:load_beats])
        wait(block, lambda: block.sequencer.running, 20000, "run after load")
        figures["load_cycles"] = block.loader.last_beat - block.loader.first_beat + 1
        figures["last_beat"] = block.loader.last_beat
        figures["last_word"] = block.loader.last_word
        figures["start_decision"] = block.start_cycles[-1]
    else:
        block.write("COMMAND", COMMAND_START)
        wait(block, lambda: block.sequencer.running, 10, "start")
    wait(block, lambda: not block.sequencer.running, 200000, "halt")
    figures["first_issue"] = block.first_issue
    if block.tracked_edges and load_beats:
        edge, issue = block.tracked_edges[-1]
        figures["last_tracked_issue"] = edge - 4
        figures["search_cycles"] = edge - block.loader.last_beat

    # repeated passes
    if not meta[9]:
        for _ in range(max(meta[7], 1) - 1):
            block.write("COMMAND", COMMAND_START)
            wait(block, lambda: block.sequencer.running, 10, "start")
            wait(block, lambda: not block.sequencer.running, 200000, "halt")

    # power-virus loop program with the last bank refilled
    if meta[9]:
        block.write("BANK_REQ", 1 << (rows - 1))
        block.write("CTRL", CTRL_REFILL)
        block.stream = Stream(beats[load_beats:], start=block.cycle, cyclic_from=0)
        wait(block, lambda: block.owner_loader[rows - 1], 100, "refill grant")
        block.write("START_PC", meta[9])
        signals = len(block.signal_cycles)
        block.write("COMMAND", COMMAND_START)
        wait(block, lambda: block.sequencer.running, 10, "start")
        wait(block, lambda: not block.sequencer.running, 200000, "halt")
        if len(block.signal_cycles) < signals + 2:
            raise RuntimeError("virus program gave fewer than two SIGNALs")
        figures["virus_signals"] = tuple(block.signal_cycles[signals:signals + 2])

    wait(block, block.reducer.empty, 20000, "drain")
    figures["faults"] = block.sequencer.faults + block.faults
    records = [(record, last) for _, record, last in block.reducer.records]
    return block, records, figures


def first_issue_at(block, pc, after=0):
    for cycle, issued_pc, kind in block.issue_log:
        if cycle > after and issued_pc == pc and kind != "bubble":
            return cycle
    return None


def virus_window(block, begin, end):
    reads = [block.array_reads[c] for c in range(begin + 1, end + 1)]
    writes = [block.loader_write_cycles[c] - block.loader_write_cycles[c - 1]
              for c in range(begin + 1, end + 1)]
    return {"cycles": end - begin, "reads": (min(reads), max(reads)),
            "writes": (min(writes), max(writes))}


def load_case(directory):
    directory = pathlib.Path(directory)
    program = read_hex(directory / "program.hex", 8)
    if len(program) != WORDS:
        raise ValueError("%s: program.hex has %d lines" % (directory, len(program)))
    meta = read_hex(directory / "meta.hex", 8)
    if len(meta) != 16:
        raise ValueError("%s: meta.hex has %d lines" % (directory, len(meta)))
    beats_path = directory / "pixels.hex"
    text = beats_path.read_text()
    beats = [beat_word(line) for line in text.splitlines()] if text else []
    for number, line in enumerate(text.splitlines(), 1):
        if len(line) != 33:
            raise ValueError("%s:%d: expected 33 hex digits" % (beats_path, number))
    records_path = directory / "records.hex"
    records = read_hex(records_path, 16)
    if len(beats) != meta[0] or len(records) != meta[1]:
        raise ValueError("%s: counts disagree with meta.hex" % directory)
    return program, beats, records, meta


def print_figures(figures, outer_start=None):
    c = figures["last_beat"]
    tail = figures["last_word"] - c
    first = figures["first_issue"]
    start = first - figures["last_word"] - 1
    last = figures["last_tracked_issue"]
    program = last - first + 1
    best = figures["search_cycles"] - tail - start - program
    print("load_cycles %d" % figures["load_cycles"])
    print("search_cycles %d" % figures["search_cycles"])
    print("  last group's words into the bank     %5d" % tail)
    print("  run-after-load decision, fetch, decode %3d" % start)
    if outer_start is not None:
        setup = outer_start - first
        rest = last - outer_start + 1
        print("  program set-up                       %5d" % setup)
        print("  outer iterations to the last tracked %5d  (%d x 660 + %d)"
              % (rest, rest // 660, rest % 660))
    else:
        print("  issue slots to the last tracked sum  %5d" % program)
    print("  last tracked sum to BEST             %5d" % best)


def main():
    parser = argparse.ArgumentParser(description="Chattahoochee-PEA reference model")
    parser.add_argument("--check", action="store_true",
                        help="cross-check every case against a direct computation")
    parser.add_argument("--cases", help="case directory, tests/cases by default")
    parser.add_argument("--rows", type=int, default=8)
    arguments = parser.parse_args()
    here = pathlib.Path(__file__).resolve().parent
    sys.path.insert(0, str(here))
    import pea_asm
    import pea_check

    if arguments.check:
        cases = arguments.cases or here.parent / "tests" / "cases"
        return pea_check.check_all(cases)

    program = pea_asm.assemble([here / "programs" / "matching.pea"])
    rows = arguments.rows
    generator = np.random.default_rng(5)
    windows = generator.integers(0, 256, (8 * rows, 16, 16))
    templates = generator.integers(0, 256, (8 * rows, 8, 8))
    beats = pea_check.load_beats(windows, templates, rows)
    meta = [len(beats), 8 * rows, program.symbols["match"], (1 << rows) - 1, CTRL_ARM,
            0, 0, 1] + [0] * 8
    block, records, figures = run_case(program.image, beats, meta, rows)
    for pc, text in figures["faults"]:
        print("fault at pc %d: %s" % (pc, text))
    expected = pea_check.expected_workload(beats, rows)
    matches = sum(value == want for (value, _), want in zip(records, expected))
    print("PE_ROWS %d: %d records, %d match the direct computation"
          % (rows, len(records), matches))
    print_figures(figures, first_issue_at(block, program.symbols["row"]))
    return 0 if matches == len(expected) == len(records) and not figures["faults"] else 1


if __name__ == "__main__":
    sys.exit(main())
