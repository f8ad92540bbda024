#!/usr/bin/env python3
import argparse
import bisect
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import pea_model as model  # noqa: E402

ARRAY_CODES = {name: code for code, name in enumerate(model.ARRAY_OPS) if name != "reserved"}
SEQUENCER_CODES = {name: code for code, name in enumerate(model.SEQUENCER_OPS)}
START_MODES = {"acc": 0, "opr": 1, "zero": 2, "iter": 3}
TRACK_MODES = {"never": 0, "always": 1, "final": 2, "off": 3}
PRODUCTS = {"gxgx": 0, "gygy": 1, "gxgy": 2, "h0h1": 3, "h2h2": 4, "tt": 5, "iter": 6,
            "iter7": 7}
SCALES = {"h0": 0, "h1": 1, "h2": 2, "iter": 3}
DIRECTIONS = {"north": 0, "east": 1, "south": 2, "west": 3}
WAIVERS = {"raw", "war", "waw", "init", "mul"}


class AsmError(Exception):
    pass


class Source:
    def __init__(self, path, number, text):
        self.path = path
        self.number = number
        self.text = text

    def __str__(self):
        return "%s:%d" % (self.path, self.number)


class Program:
    def __init__(self):
        self.image = [0] * model.WORDS
        self.used = [None] * model.WORDS
        self.symbols = {}
        self.entries = []
        self.allow = {}


def number(text, symbols):
    text = text.strip()
    if text in symbols:
        return symbols[text]
    try:
        return int(text, 0)
    except ValueError:
        raise AsmError("unknown value %r" % text) from None


def operand(text):
    text = text.strip().lower()
    match = re.fullmatch(r"w(\d+)\.([lh])", text)
    if match:
        word = int(match.group(1))
        if word > 11:
            raise AsmError("register-file word %d out of range" % word)
        return 2 * word + (match.group(2) == "h")
    if text == "opr.l":
        return 24
    if text == "opr.h":
        return 25
    if text == "zero":
        return 26
    match = re.fullmatch(r"c(\d+)", text)
    if match and int(match.group(1)) < 32:
        return int(match.group(1))
    raise AsmError("bad operand %r" % text)


def address(text, symbols):
    match = re.fullmatch(r"a([0-3])\s*(?:\+\s*(\S+))?", text.strip().lower())
    if not match:
        raise AsmError("bad bank address %r" % text)
    offset = number(match.group(2), symbols) if match.group(2) else 0
    if not 0 <= offset <= 15:
        raise AsmError("address offset %d out of range" % offset)
    return int(match.group(1)), offset


def bank_field(text, symbols):
    match = re.fullmatch(r"(rd|wr)\s+(.+?)\s*->\s*(.+)", text.strip().lower())
    if not match:
        raise AsmError("bad bank operation %r" % text)
    kind, source, target = match.groups()
    if kind == "rd":
        register, offset = address(source, symbols)
        if target == "opr":
            word = 12
        else:
            found = re.fullmatch(r"w(\d+)", target)
            if not found or int(found.group(1)) > 15:
                raise AsmError("bad read target %r" % target)
            word = int(found.group(1))
        return model.BANK_READ, register, offset, word
    register, offset = address(target, symbols)
    if source == "s":
        return model.BANK_WRITE_S, register, offset, 0
    found = re.fullmatch(r"w(\d+)", source)
    if not found or int(found.group(1)) > 11:
        raise AsmError("bad write source %r" % source)
    return model.BANK_WRITE_RF, register, offset, int(found.group(1))


def split_arguments(text):
    return [part.strip() for part in text.split(",")] if text.strip() else []


def encode_array(name, arguments, bank, symbols):
    op = ARRAY_CODES[name]
    a = b = mod = 0
    flags = []

    def need(count):
        if len(arguments) < count:
            raise AsmError("%s needs %d operands" % (name, count))

    if name in ("absacc", "gradx", "grady", "padd", "psub", "pmin", "pmax"):
        need(2)
        a, b = operand(arguments[0]), operand(arguments[1])
        flags = arguments[2:]
    elif name == "nput":
        need(1)
        a = operand(arguments[0])
        flags = arguments[1:]
    elif name == "nget":
        need(2)
        a = operand(arguments[0])
        if arguments[1] not in DIRECTIONS:
            raise AsmError("bad direction %r" % arguments[1])
        mod = DIRECTIONS[arguments[1]]
        flags = arguments[2:]
    elif name == "mulacc":
        need(1)
        if arguments[0] not in PRODUCTS:
            raise AsmError("bad product %r" % arguments[0])
        mod = PRODUCTS[arguments[0]]
        flags = arguments[1:]
    elif name == "scale":
        need(1)
        if arguments[0] not in SCALES:
            raise AsmError("bad scale register %r" % arguments[0])
        mod = SCALES[arguments[0]]
        flags = arguments[1:]
    else:
        flags = arguments

    for flag in flags:
        key, _, value = flag.partition("=")
        key, value = key.strip(), value.strip()
        if name == "absacc" and key == "start":
            mod = (mod & ~3) | START_MODES[value]
        elif name == "absacc" and key == "last" and not value:
            mod |= 4
        elif name == "absacc" and key == "track":
            mod = (mod & ~24) | (TRACK_MODES[value] << 3)
        elif name == "mulacc" and key == "sub" and not value:
            mod |= 8
        elif key == "mod":
            mod = number(value, symbols) & 31
        else:
            raise AsmError("bad modifier %r for %s" % (flag, name))

    kind, register, offset, word = bank if bank else (0, 0, 0, 0)
    return (op << 27 | a << 22 | b << 17 | kind << 15 | register << 13 | offset << 9
            | word << 5 | mod)


def encode_sequencer(name, arguments, symbols):
    op = SEQUENCER_CODES[name]
    word = 1 << 31 | op << 27
    if name == "loop":
        if len(arguments) != 2:
            raise AsmError("loop needs a count and an end label")
        count = number(arguments[0], symbols)
        if not 0 <= count < 4096:
            raise AsmError("loop count %d out of range" % count)
        return word | count << 15 | number(arguments[1], symbols) & 0xFF
    if name in ("setar", "setstep"):
        register = re.fullmatch(r"a([0-3])", arguments[0].lower()) if arguments else None
        if not register:
            raise AsmError("%s needs an address register" % name)
        word |= int(register.group(1)) << 25
        if name == "setar":
            if len(arguments) != 2:
                raise AsmError("setar needs a register and a value")
            return word | number(arguments[1], symbols) & 0xFF
        if len(arguments) != 3:
            raise AsmError("setstep needs a register, a loop level and a step")
        level = number(arguments[1], symbols)
        if not 0 <= level <= 2:
            raise AsmError("loop level %d out of range" % level)
        return word | level << 23 | number(arguments[2], symbols) & 0xFF
    if name == "jump":
        if len(arguments) != 1:
            raise AsmError("jump needs a target")
        return word | number(arguments[0], symbols) & 0xFF
    if arguments:
        raise AsmError("%s takes no operands" % name)
    return word


def parse_lines(paths):
    lines = []
    for path in paths:
        for index, raw in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            text = raw.split("#", 1)[0].strip()
            if text:
                lines.append(Source(pathlib.Path(path).name, index, text))
    return lines


def assemble(paths):
    lines = parse_lines(paths)
    program = Program()

    # pass 1: labels
    location = 0
    for line in lines:
        text = line.text
        try:
            while True:
                match = re.match(r"([A-Za-z_]\w*):\s*", text)
                if not match:
                    break
                label = match.group(1)
                if label in program.symbols:
                    raise AsmError("label %s defined twice" % label)
                program.symbols[label] = location
                text = text[match.end():]
            line.text = text
            if not text:
                continue
            if text.startswith(".org"):
                location = number(text[4:], {})
            elif text.startswith(".equ"):
                name, value = split_arguments(text[4:])
                program.symbols[name] = number(value, program.symbols)
            elif not text.startswith("."):
                location += 1
        except (AsmError, ValueError) as error:
            raise AsmError("%s: %s" % (line, error)) from None

    # pass 2: encoding
    location = 0
    allow = set()
    for line in lines:
        text = line.text
        if not text:
            continue
        try:
            if text.startswith(".org"):
                location = number(text[4:], program.symbols)
                continue
            if text.startswith(".equ"):
                continue
            if text.startswith(".entry"):
                for name in split_arguments(text[6:]):
                    if name not in program.symbols:
                        raise AsmError("unknown entry %s" % name)
                    program.entries.append(name)
                continue
            if text.startswith(".allow"):
                kinds = set(split_arguments(text[6:]))
                if not kinds <= WAIVERS:
                    raise AsmError("unknown hazard kind in %r" % text)
                allow |= kinds
                continue
            if text.startswith(".word"):
                word = number(text[5:], program.symbols) & 0xFFFFFFFF
            else:
                body, _, bank_text = text.partition("|")
                parts = body.split(None, 1)
                name = parts[0].lower()
                arguments = split_arguments(parts[1]) if len(parts) > 1 else []
                bank = bank_field(bank_text, program.symbols) if bank_text.strip() else None
                if name in ARRAY_CODES:
                    word = encode_array(name, [x.lower() for x in arguments], bank,
                                        program.symbols)
                elif name in SEQUENCER_CODES:
                    if bank:
                        raise AsmError("a sequencer instruction has no bank operation")
                    word = encode_sequencer(name, arguments, program.symbols)
                else:
                    raise AsmError("unknown instruction %r" % name)
            if not 0 <= location < model.WORDS:
                raise AsmError("address %d outside the program store" % location)
            if program.used[location] is not None:
                raise AsmError("address %d already holds %s" % (location,
                                                                program.used[location]))
            program.image[location] = word
            program.used[location] = line
            if allow:
                program.allow[location] = allow
                allow = set()
            location += 1
        except (AsmError, KeyError, ValueError) as error:
            raise AsmError("%s: %s" % (line, error)) from None
    return program


# hazard checker

class TraceHost:
    def __init__(self):
        self.stopped = False

    def take_slot(self):
        return True

    def signal(self):
        pass

    def halted(self, by_program):
        self.stopped = True


def issue_trace(image, entry, rows, limit=200000):
    host = TraceHost()
    sequencer = model.Sequencer(image, rows, host)
    sequencer.start(entry)
    trace = []
    while not host.stopped:
        trace.append(sequencer.cycle())
        if len(trace) > limit:
            raise AsmError("program from %d does not halt within %d cycles" % (entry, limit))
    while trace and trace[0].kind == "bubble" and trace[0].pc is None:
        trace.pop(0)
    return trace, sequencer.faults


def effects(issue):
    reads, writes = [], []
    if issue.kind == "step":
        reads += [("acc", 1), ("best", 1)]
        writes.append(("news", 2, 0))
        return reads, writes
    if issue.kind != "array":
        return reads, writes
    i = issue.instruction
    op = i.op

    def use(code):
        if code < 24:
            reads.append((("rf", code), 1))
        elif code < 26:
            reads.append(("opr", 1))

    if op in (model.ABSACC, model.GRADX, model.GRADY, model.PADD, model.PSUB, model.PMIN,
              model.PMAX):
        use(i.a)
        use(i.b)
    if op == model.ABSACC:
        mode = i.mod & 3
        if mode == 0:
            reads.append(("acc", 2))
        elif mode == 1 or (mode == 3 and not issue.first):
            reads.append(("opr", 2))
        writes.append(("acc", 3, 2))
        if i.mod & 4:
            writes.append(("s", 3, 2))
        if issue.tracked():
            reads.append(("best", 3))
            writes.append(("best", 4, 2))
    elif op == model.GRADX:
        writes.append(("gx", 2, 0))
    elif op == model.GRADY:
        writes.append(("gy", 2, 0))
    elif op == model.MULACC:
        selection = i.mod & 7
        if selection >= 6:
            selection = min(issue.iteration, 2)
        sources = [["gx"], ["gy"], ["gx", "gy"], [("h", 0), ("h", 1)], [("h", 2)],
                   [("h", 0), ("h", 1)]][selection]
        reads += [(source, 1) for source in sources]
        reads.append(("acc", 6))
        writes.append(("acc", 7, 2))
    elif op == model.CLRACC:
        writes.append(("acc", 3, 2))
    elif op == model.SCORE:
        reads.append(("acc", 2))
        writes.append(("acc", 3, 2))
    elif op == model.SCALE:
        selection = i.mod & 3
        if selection == 3:
            selection = min(issue.iteration, 2)
        reads.append(("acc", 2))
        writes.append((("h", selection), 3, 2))
    elif op in (model.PADD, model.PSUB, model.PMIN, model.PMAX, model.NGET):
        if op == model.NGET:
            reads.append(("news", 1))
        if i.a < 24:
            writes.append((("rf", i.a), 2, 0))
    elif op == model.NPUT:
        use(i.a)
        writes.append(("news", 2, 0))
    elif op == model.BEST:
        writes.append(("best", 3, 2))

    if i.bank == model.BANK_READ:
        writes.append(("opr", 3, 1))
        if i.rfword < 12:
            writes += [(("rf", 2 * i.rfword), 4, 1), (("rf", 2 * i.rfword + 1), 4, 1)]
    elif i.bank == model.BANK_WRITE_S:
        reads.append(("s", 1))
    elif i.bank == model.BANK_WRITE_RF and i.rfword < 12:
        reads += [(("rf", 2 * i.rfword), 1), (("rf", 2 * i.rfword + 1), 1)]
    return reads, writes


ACC_OPS = (model.ABSACC, model.MULACC, model.CLRACC, model.SCALE, model.SCORE)


def resource_name(resource):
    if isinstance(resource, tuple):
        kind, index = resource
        if kind == "rf":
            return "w%d.%s" % (index >> 1, "h" if index & 1 else "l")
        return "H%d" % index
    return {"acc": "ACC", "opr": "OPR", "s": "S", "best": "BEST", "gx": "GX", "gy": "GY",
            "news": "NEWS"}[resource]


# every value an instruction reads, and every register it overwrites, must be what
# program order gives under the latencies of the PE timing table
def check_trace(trace, allow=None):
    allow = allow or {}
    writes = {}
    problems = []
    effect = [effects(issue) for issue in trace]
    for slot, (_, slot_writes) in enumerate(effect):
        for resource, edge, priority in slot_writes:
            writes.setdefault(resource, []).append((slot, slot + edge, priority))

    def report(kind, slot, text):
        pc = trace[slot].pc
        if kind in allow.get(pc, ()):
            return
        problems.append((kind, slot, pc, "%s: %s" % (kind, text)))

    slots = {resource: [entry[0] for entry in entries] for resource, entries in writes.items()}
    for slot, (reads, _) in enumerate(effect):
        for resource, offset in reads:
            cycle = slot + offset
            entries = writes.get(resource, [])
            position = bisect.bisect_left(slots.get(resource, []), slot)
            if position == 0:
                if not (resource == "news" and trace[slot].kind == "step"):
                    report("init", slot, "%s read before this program writes it"
                           % resource_name(resource))
                continue
            writer, edge, _ = entries[position - 1]
            if edge > cycle:
                report("raw", slot, "%s written by the instruction at pc %s (%d slots "
                       "earlier) is not there until edge %+d, read in cycle %+d"
                       % (resource_name(resource), trace[writer].pc, slot - writer,
                          edge - writer, cycle - writer))
            for later, later_edge, _ in entries[position:]:
                if later > cycle:
                    break
                if later > slot and later_edge <= cycle:
                    report("war", slot, "%s is overwritten by the instruction at pc %s "
                           "before this one reads it" % (resource_name(resource),
                                                         trace[later].pc))

    for resource, entries in writes.items():
        for index, (slot, edge, _) in enumerate(entries):
            for other, other_edge, _ in entries[index + 1:index + 8]:
                if other_edge <= edge and other != slot:
                    report("waw", other, "%s written here lands at or before the write "
                           "of the earlier instruction at pc %s"
                           % (resource_name(resource), trace[slot].pc))

    for slot, issue in enumerate(trace):
        if issue.kind == "array" and issue.instruction.op == model.MULACC:
            for later in range(slot + 1, min(slot + 5, len(trace))):
                other = trace[later]
                if other.kind == "array" and other.instruction.op in ACC_OPS:
                    report("mul", later, "accumulator operation %d slots after the "
                           "MULACC at pc %s" % (later - slot, issue.pc))
    return problems


def check_program(program, entry_names=None, rows=8):
    messages = []
    for name in entry_names or program.entries:
        entry = program.symbols[name]
        trace, faults = issue_trace(program.image, entry, rows)
        for pc, text in faults:
            messages.append("%s: sequencer: %s" % (where(program, pc), text))
        empty = sorted({issue.pc for issue in trace
                        if issue.pc is not None and program.used[issue.pc] is None})
        messages += ["pc %d: executes an empty word" % pc for pc in empty]
        seen = set()
        for kind, slot, pc, text in check_trace(trace, program.allow):
            if (pc, kind) in seen:
                continue
            seen.add((pc, kind))
            messages.append("%s: %s" % (where(program, pc), text))
        messages += delay_slot_rules(program, trace)
    return messages


def delay_slot_rules(program, trace):
    messages = []
    for slot, issue in enumerate(trace[:-1]):
        if issue.kind != "sequencer" or issue.instruction.op not in (model.LOOP, model.JUMP,
                                                                       model.HALT):
            continue
        following = trace[slot + 1]
        if following.instruction is not None and following.instruction.sequencer and \
                following.instruction.op in (model.LOOP, model.JUMP, model.HALT,
                                             model.COLLECT):
            messages.append("%s: %s in a delay slot" % (where(program, following.pc),
                                                         following.instruction.name()))
    return sorted(set(messages))


def where(program, pc):
    line = program.used[pc] if pc is not None else None
    return "pc %s (%s)" % (pc, line if line else "no source")


def write_image(image, path):
    pathlib.Path(path).write_text("".join("%08x\n" % word for word in image))


def main():
    parser = argparse.ArgumentParser(description="assembler for the PEA program store")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--image", help="write the 256-word image here")
    parser.add_argument("--rows", type=int, default=8)
    parser.add_argument("--symbols", action="store_true", help="print the labels")
    arguments = parser.parse_args()
    try:
        program = assemble(arguments.sources)
    except AsmError as error:
        print("error: %s" % error)
        return 1
    words = sum(1 for line in program.used if line is not None)
    print("%d words" % words)
    if arguments.symbols:
        for name, value in sorted(program.symbols.items(), key=lambda item: item[1]):
            print("%-20s %3d" % (name, value))
    if not program.entries:
        print("error: no .entry in the sources, nothing to check")
        return 1
    messages = check_program(program, rows=arguments.rows)
    for message in messages:
        print("error: %s" % message)
    if arguments.image:
        write_image(program.image, arguments.image)
    print("%d hazard%s" % (len(messages), "" if len(messages) == 1 else "s"))
    return 1 if messages else 0


if __name__ == "__main__":
    sys.exit(main())
