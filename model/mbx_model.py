#!/usr/bin/env python3
# ==========================================================================
# mbx_model.py -- reference model of Baikal-MBX at its ports
# ==========================================================================

import argparse
import random
import sys

SLICES = 8
SETS = 32
WAYS = 4

LOAD, STORE, ARM, RESERVED = range(4)
OK, MISS, FIRED, FAULT = range(4)
EQ, NE, GE, ANY = range(4)
SUBSCRIBE, UNSUBSCRIBE, STATUS = 1, 2, 3
CODE_OK, CODE_FULL, CODE_ABSENT, CODE_FAULT = range(4)

KIND_END, KIND_COMMAND, KIND_REQUEST, KIND_WAKE, KIND_SYNC = range(5)


def byte_mask(mask):
    return sum(0xFF << (8 * i) for i in range(8) if mask >> i & 1)


def condition_holds(cond, word, value, mask):
    m = byte_mask(mask)
    if cond == EQ:
        return word & m == value & m
    if cond == NE:
        return word & m != value & m
    if cond == GE:
        return word & m >= value & m
    return True


class Slice:
    def __init__(self):
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.words = [[0] * 8 for _ in range(SETS * WAYS)]
        self.watch = [None] * (SETS * WAYS)
        self.drops = 0

    def lookup(self, line):
        index = line >> 3 & (SETS - 1)
        for way, tag in enumerate(self.tags[index]):
            if tag == line:
                return index * WAYS + way
        return None

    def install(self, line):
        slot = self.lookup(line)
        if slot is not None:
            return slot
        index = line >> 3 & (SETS - 1)
        for way, tag in enumerate(self.tags[index]):
            if tag is None:
                slot = index * WAYS + way
                self.tags[index][way] = line
                self.words[slot] = [0] * 8
                self.watch[slot] = None
                return slot
        return None

    def remove(self, line):
        slot = self.lookup(line)
        if slot is not None:
            self.tags[slot // WAYS][slot % WAYS] = None
            self.watch[slot] = None
        return slot


class Mailbox:
    """Timing-free behaviour: every operation completes before the next."""

    def __init__(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.masks = [0] * 4096

    def command(self, word):
        op = word >> 28 & 0xF
        target = word >> 24 & 7
        line = word & 0xFFF
        unit = self.slices[target]
        code, slot, mask, drops = CODE_OK, None, 0, 0
        if op == SUBSCRIBE:
            slot = unit.install(line)
            if slot is None:
                code = CODE_FULL
            else:
                self.masks[line] |= 1 << target
        elif op == UNSUBSCRIBE:
            self.masks[line] &= ~(1 << target)
            slot = unit.remove(line)
        elif op == STATUS:
            slot = unit.lookup(line)
            mask, drops = self.masks[line], unit.drops
        else:
            code = CODE_FAULT
        if code == CODE_OK and slot is None:
            code = CODE_ABSENT
        slot = slot if code == CODE_OK else 0
        return op << 28 | code << 24 | slot << 16 | mask << 8 | drops

    def request(self, core, op, addr, data=0, mask=0, cond=EQ):
        """Returns (status, load data, wakes as (slice, slot) pairs)."""
        line, word = addr >> 3, addr & 7
        unit = self.slices[core]
        if op == STORE:
            wakes = []
            for target in range(SLICES):
                if self.masks[line] >> target & 1:
                    wakes += self.update(target, line, word, data)
            return OK, 0, wakes
        if op == RESERVED:
            return FAULT, 0, []
        slot = unit.lookup(line)
        if slot is None:
            return MISS, 0, []
        if op == LOAD:
            return OK, unit.words[slot][word], []
        current = unit.words[slot][word]
        if cond != ANY and condition_holds(cond, current, data, mask):
            unit.watch[slot] = None
            return FIRED, 0, [(core, slot)]
        unit.watch[slot] = (word, mask, cond, data)
        return OK, 0, []

    def update(self, target, line, word, data):
        unit = self.slices[target]
        slot = unit.lookup(line)
        if slot is None:
            unit.drops = min(unit.drops + 1, 255)
            return []
        unit.words[slot][word] = data
        watch = unit.watch[slot]
        if watch and watch[0] == word and condition_holds(watch[2], data, watch[3], watch[1]):
            unit.watch[slot] = None
            return [(target, slot)]
        return []


# ==========================================================================
# Generated case
# ==========================================================================

class Case:
    """Writes records of eight hex words that the testbench replays.

    Commands run one at a time. Core requests between two sync records
    run concurrently, so a group never touches one line from two sides:
    a line is either stored to (one core per word) or loaded and armed.
    """

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.model = Mailbox()
        self.records = []

    def emit(self, fields, note):
        text = " ".join(f"{value:x}" for value in fields)
        self.records.append(f"{text:<60} // {note}")

    def command(self, op, target, line):
        noise = self.rng.getrandbits(32) & 0x08FFF000
        word = op << 28 | target << 24 | noise | line
        response = self.model.command(word)
        self.emit([KIND_COMMAND, 0, word, 0, 0, 0, 0, response], f"command {op} slice {target} line {line:03x}")

    def request(self, core, op, line, word, data=0, mask=0, cond=EQ):
        addr = line << 3 | word
        status, value, wakes = self.model.request(core, op, addr, data, mask, cond)
        fields = [KIND_REQUEST, core, op, addr, data, mask << 2 | cond, status, value]
        self.emit(fields, f"core {core} op {op} line {line:03x} word {word}")
        for target, slot in wakes:
            self.emit([KIND_WAKE, target, slot, 0, 0, 0, 0, 0], f"wake slice {target} slot {slot}")

    def sync(self):
        self.emit([KIND_SYNC, 0, 0, 0, 0, 0, 0, 0], "sync")

    def arm_value(self, current, cond, mask):
        """Compare value that makes the condition hold at once or not, at random."""
        m = byte_mask(mask)
        fire = self.rng.random() < 0.4
        junk = self.rng.getrandbits(64) & ~m
        if cond == EQ:
            return (current & m if fire else (current ^ m) & m) | junk
        if cond == NE:
            return (current & m) | junk if not fire else ((current ^ m) & m) | junk
        if cond == GE:
            base = current & m
            return (base if fire else m) | junk
        return current

    def build(self, groups):
        lines = [self.rng.randrange(4096) for _ in range(16)]
        for line in lines:
            for target in self.rng.sample(range(SLICES), self.rng.randint(1, 4)):
                self.command(SUBSCRIBE, target, line)

        # full set, repeated subscribe, absent and reserved commands
        crowded = [(t << 8) | (9 << 3) | h for t, h in [(1, 2), (3, 5), (7, 0), (12, 6), (14, 1)]]
        for line in crowded:
            self.command(SUBSCRIBE, 4, line)
        self.command(SUBSCRIBE, 4, crowded[1])
        self.command(STATUS, 4, crowded[4])
        self.command(UNSUBSCRIBE, 4, crowded[4])
        self.command(0, 2, lines[0])
        self.command(9, 5, lines[1])
        for line in lines[:6]:
            self.command(STATUS, self.rng.randrange(SLICES), line)

        for _ in range(groups):
            self.group(lines)
            if self.rng.random() < 0.3:
                line = self.rng.choice(lines)
                target = self.rng.randrange(SLICES)
                self.command(self.rng.choice([SUBSCRIBE, UNSUBSCRIBE, STATUS]), target, line)

        self.resubscribe(lines)

        for line in lines:
            mask = self.model.masks[line]
            outside = [t for t in range(SLICES) if not mask >> t & 1]
            for target in [t for t in range(SLICES) if mask >> t & 1] + outside[:1]:
                self.command(STATUS, target, line)
        self.emit([KIND_END, 0, 0, 0, 0, 0, 0, 0], "end")

    def group(self, lines):
        stored = sorted(self.rng.sample(lines, 6))
        watched = [line for line in lines if line not in stored]
        for core in range(SLICES):
            local = [line for line in watched if self.model.slices[core].lookup(line) is not None]
            if local and self.rng.random() < 0.85:
                watched_here = local
            else:
                watched_here = watched
            for _ in range(self.rng.randint(1, 4)):
                choice = self.rng.random()
                if choice < 0.45:
                    line = self.rng.choice(stored)
                    word = (core - line) % 8
                    self.request(core, STORE, line, word, self.store_value(line, word))
                elif choice < 0.7:
                    self.request(core, LOAD, self.rng.choice(watched_here), self.rng.randrange(8))
                elif choice < 0.95:
                    line = self.rng.choice(watched_here)
                    word = self.rng.randrange(8)
                    mask = self.rng.choice([0xFF, 0x0F, 0xF0, 0x81, self.rng.randrange(1, 256)])
                    cond = self.rng.randrange(4)
                    unit = self.model.slices[core]
                    slot = unit.lookup(line)
                    current = unit.words[slot][word] if slot is not None else 0
                    self.request(core, ARM, line, word, self.arm_value(current, cond, mask), mask, cond)
                else:
                    self.request(core, RESERVED, self.rng.randrange(4096), self.rng.randrange(8))
        self.sync()

    def resubscribe(self, lines):
        """A repeated subscribe keeps the slot, the words and a sleeping watch."""
        line = lines[-1]
        target = self.rng.randrange(SLICES)
        self.command(SUBSCRIBE, target, line)
        for word in range(8):
            self.request(word, STORE, line, word, self.rng.getrandbits(64))
        self.sync()
        value = self.rng.getrandbits(64)
        self.request(target, ARM, line, 5, value, 0xFF, EQ)
        self.sync()
        self.command(SUBSCRIBE, target, line)
        self.command(STATUS, target, line)
        for word in range(8):
            self.request(target, LOAD, line, word)
        self.sync()
        self.request((target + 3) % SLICES, STORE, line, 5, value ^ 1 << 40)
        self.sync()
        self.request((target + 4) % SLICES, STORE, line, 5, value)
        self.sync()

    def store_value(self, line, word):
        """A random word, or one that meets an armed watch with its masked-out bytes changed."""
        for unit in self.model.slices:
            slot = unit.lookup(line)
            watch = unit.watch[slot] if slot is not None else None
            if watch and watch[0] == word and self.rng.random() < 0.5:
                junk = self.rng.getrandbits(64) & ~byte_mask(watch[1])
                return (watch[3] & byte_mask(watch[1])) | junk
        return self.rng.getrandbits(64)


def main():
    parser = argparse.ArgumentParser(description="Baikal-MBX reference model")
    parser.add_argument("--write", metavar="FILE", help="write a generated case for the testbench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--groups", type=int, default=30)
    args = parser.parse_args()
    if not args.write:
        parser.print_help()
        return 1
    case = Case(args.seed)
    case.build(args.groups)
    header = (f"// Generated by model/mbx_model.py --write {args.write} --seed {args.seed} "
              f"--groups {args.groups}; do not edit\n"
              "// kind unit op/command addr data mask-cond status expected "
              "(1 command, 2 request, 3 wake, 4 sync, 0 end)\n")
    with open(args.write, "w") as out:
        out.write(header + "\n".join(case.records) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
