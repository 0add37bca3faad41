#!/usr/bin/env python3
import collections
import dataclasses
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pea_model import IDLE_WORD, LATENCY, Tile, encode_context  # noqa: E402

ROWS = 4
COLUMNS = 4
ADDRESSES = 256


def tail_steps(columns=COLUMNS):
    return LATENCY * (columns - 1)


@dataclasses.dataclass
class Settings:
    inner_first: int = 0
    inner_last: int = 0
    outer_first: int = 0
    outer_last: int = 0
    inner_repeat: int = 0
    outer_repeat: int = 0
    tail_first: int = 0
    row_enable: int = (1 << ROWS) - 1

    def registers(self):
        body = (self.inner_first & 0xFF) | (self.inner_last & 0xFF) << 8
        body |= (self.outer_first & 0xFF) << 16 | (self.outer_last & 0xFF) << 24
        repeat = (self.inner_repeat & 0xFFFF) | (self.outer_repeat & 0xFFFF) << 16
        tail = (self.tail_first & 0xFF) | (self.row_enable & 0xF) << 16
        return body, repeat, tail

    @classmethod
    def from_registers(cls, body, repeat, tail):
        return cls(inner_first=body & 0xFF, inner_last=body >> 8 & 0xFF,
                   outer_first=body >> 16 & 0xFF, outer_last=body >> 24 & 0xFF,
                   inner_repeat=repeat & 0xFFFF, outer_repeat=repeat >> 16 & 0xFFFF,
                   tail_first=tail & 0xFF, row_enable=tail >> 16 & 0xF)


def program(settings, limit=1 << 20):
    # popping steps of a run, without its tail
    addresses = []
    address = settings.outer_first
    inner = settings.inner_repeat
    outer = settings.outer_repeat
    while True:
        addresses.append(address)
        if len(addresses) > limit:
            raise ValueError("program longer than %d steps" % limit)
        if address == settings.inner_last and inner != 0:
            inner -= 1
            address = settings.inner_first
        elif address == settings.outer_last and outer != 0:
            outer -= 1
            inner = settings.inner_repeat
            address = settings.outer_first
        elif address == settings.outer_last:
            break
        else:
            address = (address + 1) % ADDRESSES
    return addresses


def steps(settings, stop_after=None, columns=COLUMNS):
    # (address, pops) for every step of a run; a stop ends the program
    # after stop_after steps and the tail follows
    body = program(settings)
    if stop_after is not None:
        body = body[:max(1, stop_after)]
    tail = [(settings.tail_first + i) % ADDRESSES for i in range(tail_steps(columns))]
    return [(address, True) for address in body] + [(address, False) for address in tail]


def staging_index(row, column):
    return 4 * column + row


class Array:
    # Only advancing cycles are modelled, since a hold changes no result. All
    # columns load a context step into S0 together, and a word leaving column c
    # enters column c + 1 one cycle later.
    def __init__(self, columns=COLUMNS, tile=Tile):
        self.columns = columns
        self.memory = {}
        self.tiles = [[tile() for _ in range(columns)] for _ in range(ROWS)]
        self.reset_core()

    def reset_core(self):
        # the context memory keeps its contents
        for row in self.tiles:
            for tile in row:
                tile.reset()
        self.links = [[IDLE_WORD] * self.columns for _ in range(ROWS)]
        self.queues = [collections.deque() for _ in range(ROWS)]
        self.outputs = [[] for _ in range(ROWS)]
        self.cycles = 0

    def commit(self, address, staging):
        if len(staging) != 4 * self.columns:
            raise ValueError("a context holds %d staging words" % (4 * self.columns))
        self.memory[address % ADDRESSES] = [word & 0xFFFF_FFFF for word in staging]

    def context(self, address, row, column):
        address %= ADDRESSES
        if address not in self.memory:
            raise KeyError("context address %d read before any commit" % address)
        return self.memory[address][staging_index(row, column)]

    def push(self, row, words):
        self.queues[row].extend(word & 0xFFFF_FFFF for word in words)

    def tick(self, address, pops, row_enable):
        # one advancing cycle; address None is the idle context of a stopped sequencer
        for row in range(ROWS):
            word, valid = 0, 0
            if pops and row_enable >> row & 1:
                if not self.queues[row]:
                    raise RuntimeError("row %d has no word for a popping step" % row)
                word, valid = self.queues[row].popleft(), 1

            west = [(word, valid, word, valid)]
            west.extend(self.links[row][:-1])
            leaving = []
            for column in range(self.columns):
                op_word, op_valid, res_word, res_valid = west[column]
                if address is None:
                    context, context_valid = 0, 0
                else:
                    context, context_valid = self.context(address, row, column), 1
                leaving.append(self.tiles[row][column].step(op_word, op_valid, res_word, res_valid,
                                                            context, context_valid))
            self.links[row] = leaving
            last = leaving[-1]
            if last.res_valid:
                self.outputs[row].append(last.res_word)
        self.cycles += 1

    def idle(self, cycles):
        for _ in range(cycles):
            self.tick(None, False, 0)

    def drain(self):
        self.idle(LATENCY * self.columns)

    def run(self, settings, stop_after=None, drain=True):
        for address, pops in steps(settings, stop_after, self.columns):
            self.tick(address, pops, settings.row_enable)
        if drain:
            self.drain()

    def take_outputs(self):
        outputs = self.outputs
        self.outputs = [[] for _ in range(ROWS)]
        return outputs


def self_test():
    def check(name, seen, expected):
        if seen != expected:
            raise AssertionError(f"{name}: expected {expected!r}, seen {seen!r}")

    check("plain walk", program(Settings(outer_first=3, outer_last=6, inner_first=9, inner_last=9)),
          [3, 4, 5, 6])
    check("inner loop", program(Settings(outer_first=0, outer_last=3, inner_first=1, inner_last=2,
                                         inner_repeat=1)),
          [0, 1, 2, 1, 2, 3])
    check("inner loop ending on OUTER_LAST repeats",
          program(Settings(outer_first=0, outer_last=2, inner_first=1, inner_last=2, inner_repeat=1,
                           outer_repeat=1)),
          [0, 1, 2, 1, 2, 0, 1, 2, 1, 2])
    check("wrap", program(Settings(outer_first=254, outer_last=1, inner_first=0, inner_last=0)),
          [254, 255, 0, 1])
    check("stop", [a for a, pops in steps(Settings(outer_first=0, outer_last=9), stop_after=3) if pops],
          [0, 1, 2])
    check("tail length", len([a for a, pops in steps(Settings()) if not pops]), 27)

    # idle contexts pass every word
    array = Array()
    for address in range(40):
        array.commit(address, [0] * 16)
    words = [[0x1000 * row + n for n in range(5)] for row in range(ROWS)]
    for row in range(ROWS):
        array.push(row, words[row])
    array.run(Settings(outer_first=0, outer_last=4, tail_first=10))
    check("pass through", array.take_outputs(), words)

    # a swap at step s in column c marks word s - 9c
    swap = encode_context(op=(7, 7, 0, 0), asel=(1, 0, 0, 0))
    for column in range(COLUMNS):
        array = Array()
        for address in range(40):
            array.commit(address, [0] * 16)
        staging = [0] * 16
        staging[staging_index(1, column)] = swap
        array.commit(30, staging)
        words = [(0x4000 + n) << 16 | n for n in range(31)]
        array.push(1, words)
        array.run(Settings(outer_first=0, outer_last=30, tail_first=0, row_enable=0b0010))
        outputs = array.take_outputs()
        marked = [n for n, word in enumerate(outputs[1]) if word != words[n]]
        check("probe column %d" % column, marked, [30 - 9 * column])

    # a disabled row pops nothing
    array = Array()
    for address in range(40):
        array.commit(address, [0] * 16)
    array.push(0, [1, 2, 3])
    array.push(3, [7])
    array.run(Settings(outer_first=0, outer_last=2, row_enable=0b0001))
    check("row mask", array.take_outputs(), [[1, 2, 3], [], [], []])
    check("word left for the next run", list(array.queues[3]), [7])

    print("array_model self-test passed")


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        self_test()
    else:
        print("usage: array_model.py --self-test")
