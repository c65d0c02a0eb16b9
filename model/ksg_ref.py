#!/usr/bin/env python3
"""Transaction model of bisha_ksg and generator of the directed cases in tests/cases/."""

import argparse
import os
import random
import sys

# encodings
FIRM, DESK, ACCOUNT, SYMBOL, SESSION = range(5)
LEVEL_NAMES = ["firm", "desk", "account", "symbol", "session"]
NODE_LIMIT = [64, 256, 4096, 16384, 256]
OP_KILL, OP_RELEASE, OP_DROP, OP_INVALID = range(4)
DONE, SUPERSEDED, INVALID = range(3)
STATUS_NAMES = ["DONE", "SUPERSEDED", "INVALID"]
FREE, LIVE, OWED, SENT, UNKNOWN = "FREE", "LIVE", "OWED", "SENT", "UNKNOWN"
V_ACCEPT, V_HANDLE, V_RACE = 0, 6, 7
C_ORDERS, C_ACCEPTED, C_REJECTED, C_KILLS, C_RELEASES, C_DROPS = range(6)
C_CANCELS, C_RETIRES, C_HANDLE_BUSY, C_PASSES, C_FLUSHES, C_STALE, C_QUEUE_FULL = 6, 10, 11, 12, 13, 14, 15
CREDIT_LIMIT = 255
HANDLES = 2048

# case file steps
K = dict(END=0x00, ORDER=0x01, KILL=0x02, RETIRE=0x03, CREDIT=0x04, WAIT=0x05, SYNC=0x06, DRAIN=0x07,
         CANCEL=0x08, CANCEL_CHECK=0x09, ACCOUNT=0x0A, RING_WRITE=0x0B, RING_READ=0x0C, COUNT=0x0D,
         SNAP_CHECK=0x0E, MARK=0x0F, CREDIT_AUTO=0x10, ACCOUNT_WAIT=0x11, READY_CHECK=0x12, PRINT=0x13)
CHECK_SET, CHECK_ORDERED, CHECK_COUNT = 0, 1, 2


def kill_word(op, level, node, tag):
    return (op & 3) | (level & 7) << 2 | (node & 0x3FFF) << 5 | (tag & 0xFF) << 19


def command_invalid(op, level, node):
    if op == OP_INVALID:
        return True
    if op == OP_DROP:
        return node >= 256
    if level > SESSION:
        return True
    return node >= NODE_LIMIT[level]


class Span:
    """A count known to lie between low and high."""

    def __init__(self):
        self.low = 0
        self.high = 0

    def add(self, low, high=None):
        self.low += low
        self.high += low if high is None else high


class Order:
    def __init__(self, handle, session, account, symbol, port, desk, firm):
        self.handle = handle
        self.session = session
        self.account = account
        self.symbol = symbol
        self.port = port
        self.desk = desk
        self.firm = firm
        self.verdict = 0
        self.care = 0xFF
        self.racing = False
        self.may_cancel = False
        self.seed = 0

    def node(self, level):
        return [self.firm, self.desk, self.account, self.symbol, self.session][level]


class Model:
    """Block state at transaction level. Kills sweep at once; timing is left to the case's waits and syncs."""

    def __init__(self):
        self.state = [FREE] * HANDLES
        self.order = [None] * HANDLES
        self.flags = set()
        self.desk = {}
        self.firm = {}
        self.credits = [0] * 4
        self.credit_auto = [False] * 4
        self.queue = [[] for _ in range(4)]
        self.owed_port = {}
        self.unsettled = {}
        self.uncertain_ports = set()
        self.waiting_release = {}
        self.counts = [Span() for _ in range(16)]
        self.emitted = [[] for _ in range(4)]

    def account_fields(self, account):
        return self.desk.get(account, 0), self.firm.get(account, 0)

    def set_account(self, account, desk, firm):
        self.desk[account] = desk
        self.firm[account] = firm

    def verdict(self, order):
        verdict = 0
        for level in range(5):
            if (level, order.node(level)) in self.flags:
                verdict |= 1 << (level + 1)
        if self.state[order.handle] != FREE:
            verdict |= 1 << V_HANDLE
        return verdict or 1 << V_ACCEPT

    def order_in(self, handle, session, account, symbol, port):
        desk, firm = self.account_fields(account)
        order = Order(handle, session, account, symbol, port, desk, firm)
        if self.state[handle] == UNKNOWN:
            raise ValueError(f"handle {handle} reused while its state is unknown")
        order.verdict = self.verdict(order)
        self.counts[C_ORDERS].add(1)
        if order.verdict & 1 << V_ACCEPT:
            self.counts[C_ACCEPTED].add(1)
            self.state[handle] = LIVE
            self.order[handle] = order
        else:
            self.counts[C_REJECTED].add(1)
        if order.verdict & 1 << V_HANDLE:
            self.counts[C_HANDLE_BUSY].add(1)
        for level in range(5):
            key = (level, order.node(level))
            if key in self.unsettled:
                self.race(order, level, self.unsettled[key])
        return order

    # An order that meets a command of one of its nodes between two syncs may see it or not.
    def race(self, order, level, kind):
        order.care &= ~(1 << (level + 1) | 1 << V_ACCEPT | 1 << V_RACE)
        if not order.racing:
            order.racing = True
            if not order.verdict & order.care & ~(1 << V_ACCEPT):
                if order.verdict & 1 << V_ACCEPT:
                    self.counts[C_ACCEPTED].add(-1, 0)
                    self.counts[C_REJECTED].add(0, 1)
                else:
                    self.counts[C_REJECTED].add(-1, 0)
                    self.counts[C_ACCEPTED].add(0, 1)
                if self.state[order.handle] == OWED:
                    self.queue[order.port].remove(order.handle)
                    self.owed_port.pop(order.handle)
                self.state[order.handle] = UNKNOWN
                self.order[order.handle] = order
        if kind == "kill" and self.state[order.handle] == UNKNOWN and self.order[order.handle] is order:
            self.cancel_possible(order)

    def cancel_possible(self, order):
        self.uncertain_ports.add(order.port)
        if not order.may_cancel:
            order.may_cancel = True
            self.counts[C_CANCELS + order.port].add(0, 1)

    def under(self, order, level, node):
        return order.node(level) == node

    # kill, release or session drop; returns the expected status, or None when the case must say
    def command(self, op, level, node):
        if command_invalid(op, level, node):
            return INVALID
        if op == OP_DROP:
            level = SESSION
        key = (level, node)
        superseded = self.waiting_release.pop(key, False)
        if op == OP_RELEASE:
            if self.unsettled.get(key) != "kill":
                self.unsettled[key] = "release"
            return DONE, superseded
        self.unsettled[key] = "kill"
        self.flags.add(key)
        self.counts[C_KILLS if op == OP_KILL else C_DROPS].add(1)
        matched = []
        for handle in range(HANDLES):
            if self.state[handle] == LIVE and self.under(self.order[handle], level, node):
                matched.append(handle)
            elif self.state[handle] == UNKNOWN and self.under(self.order[handle], level, node):
                self.cancel_possible(self.order[handle])
        for handle in matched:
            port = self.order[handle].port
            self.state[handle] = OWED
            self.owed_port[handle] = port
            self.queue[port].append(handle)
        self.emit()
        return DONE, superseded

    def release_now(self, level, node):
        key = (level, node)
        self.flags.discard(key)
        self.counts[C_RELEASES].add(1)

    def retire(self, handle, kind):
        if kind == 3:
            return
        self.counts[C_RETIRES].add(1)
        self.state[handle] = FREE
        self.owed_port.pop(handle, None)

    def credit(self, port, count):
        self.credits[port] = min(CREDIT_LIMIT, self.credits[port] + count)
        self.emit()

    def emit(self):
        for port in range(4):
            while self.queue[port] and (self.credit_auto[port] or self.credits[port] > 0):
                handle = self.queue[port].pop(0)
                if self.state[handle] == OWED and self.owed_port.get(handle) == port:
                    self.state[handle] = SENT
                    self.owed_port.pop(handle)
                    self.emitted[port].append(handle)
                    self.counts[C_CANCELS + port].add(1)
                    if not self.credit_auto[port]:
                        self.credits[port] -= 1
                else:
                    self.counts[C_STALE].add(1)


class Case:
    """Writes the steps of one directed case while the model computes what the block must show."""

    def __init__(self, name, seed):
        self.name = name
        self.model = Model()
        self.lines = []
        self.tag = 0
        self.random = random.Random(seed)
        self.handle_cursor = 0
        self.bounds = {}
        self.pending_releases = []
        self.open_orders = []
        self.written = [0] * 4

    def step(self, op, value, comment):
        word = K[op] << 120 | value
        self.lines.append(f"{word:032x}  // {comment}")

    # stimulus
    def account(self, account, desk, firm, start_only=False):
        self.step("ACCOUNT", account | desk << 16 | firm << 24 | int(start_only) << 32,
                  f"account {account}: desk {desk}, firm {firm}{', start only' if start_only else ''}")
        if not start_only:
            self.model.set_account(account, desk, firm)

    def account_wait(self, account, desk, firm):
        self.step("ACCOUNT_WAIT", account | desk << 16 | firm << 24, f"account {account} write complete")
        self.model.set_account(account, desk, firm)

    def order_line(self, order):
        record = (order.handle | order.session << 11 | order.account << 19 | order.symbol << 31 | order.port << 45)
        word = K["ORDER"] << 120 | order.verdict << 112 | order.care << 104 | order.seed << 88 | record
        return (f"{word:032x}  // order handle {order.handle} session {order.session} account {order.account} "
                f"symbol {order.symbol} port {order.port}: verdict {order.verdict:08b} mask {order.care:08b}")

    def order(self, handle, session, account, symbol, port):
        order = self.model.order_in(handle, session, account, symbol, port)
        order.seed = self.random.randrange(1 << 16)
        self.lines.append(self.order_line(order))
        self.open_orders.append((len(self.lines) - 1, order))
        return order

    def command(self, op, level, node, status=None, min_latency=0, max_latency=0):
        if not command_invalid(op, level, node):
            swept = SESSION if op == OP_DROP else level
            for index, order in self.open_orders:
                if order.node(swept) == node:
                    self.model.race(order, swept, "release" if op == OP_RELEASE else "kill")
                    self.lines[index] = self.order_line(order)
        result = self.model.command(op, level, node)
        if result == INVALID:
            expect = INVALID
        else:
            expect, superseded = result
            if superseded:
                self.lines.append(f"// a waiting release of {LEVEL_NAMES[level]} {node} is superseded here")
        if status is not None:
            expect = status
        word = kill_word(op, level, node, self.tag)
        self.tag += 1
        self.step("KILL", word | expect << 32 | min_latency << 48 | max_latency << 64,
                  f"{['kill', 'release', 'drop', 'invalid'][op]} {LEVEL_NAMES[level] if level < 5 else level} {node}: "
                  f"{STATUS_NAMES[expect]}" + (f", latency {min_latency} to {max_latency or 'any'}"
                                               if min_latency or max_latency else ""))

    def kill(self, level, node, **kw):
        self.command(OP_KILL, level, node, **kw)

    def release(self, level, node, waits=False, superseded=False, **kw):
        """A release that waits for a sweep is acknowledged DONE later, or SUPERSEDED by a later command."""
        status = SUPERSEDED if superseded else DONE
        self.command(OP_RELEASE, level, node, status=status, **kw)
        key = (level, node)
        if waits:
            self.model.waiting_release[key] = True
            self.pending_releases.append(key)
        elif not superseded:
            self.model.release_now(level, node)

    def retire(self, port, handle, kind=1):
        self.model.retire(handle, kind)
        self.step("RETIRE", handle | kind << 11 | port << 16, f"retire port {port} handle {handle} kind {kind}")

    def retire_together(self, retires):
        """Retires in one cycle, one a port; a handle named by several ports is freed once and each retire counts."""
        for port, handle, kind in retires:
            self.model.retire(handle, kind)
            self.step("RETIRE", handle | kind << 11 | port << 16, f"retire port {port} handle {handle} kind {kind}")

    def credit(self, port, count):
        self.model.credit(port, count)
        self.step("CREDIT", port | count << 16, f"{count} credits on port {port}")

    def credit_auto(self, mask):
        for port in range(4):
            self.model.credit_auto[port] = bool(mask >> port & 1)
        self.model.emit()
        self.step("CREDIT_AUTO", mask, f"credits kept up on ports {mask:04b}")

    def wait(self, cycles):
        self.step("WAIT", cycles, f"wait {cycles} cycles")

    def sync(self, releases=False, limit=0):
        self.step("SYNC", int(releases) | limit << 32,
                  "sync: orders out, commands acknowledged" + (" including waiting releases" if releases else ""))
        self.model.unsettled.clear()
        self.open_orders = []
        if releases:
            for key in self.pending_releases:
                if self.model.waiting_release.pop(key, False):
                    self.model.release_now(*key)
            self.pending_releases.clear()

    def mark(self):
        self.step("MARK", 0, "mark: cancel lists and ready statistics start again")
        self.model.emitted = [[] for _ in range(4)]
        self.written = [0] * 4

    def cancel_check(self, mode=CHECK_ORDERED, quiet=200, limit=0, descents=None):
        """Expected cancels are those the model emitted since the last check."""
        for port in range(4):
            if port in self.model.uncertain_ports and self.model.emitted[port]:
                raise ValueError(f"{self.name}: port {port} has racing orders, its cancels can't be listed")
            for handle in self.model.emitted[port][self.written[port]:]:
                self.step("CANCEL", handle | port << 16, f"cancel expected: port {port} handle {handle}")
            self.written[port] = len(self.model.emitted[port])
        falls = 0xFF if descents is None else descents
        self.step("CANCEL_CHECK", mode | quiet << 16 | limit << 32 | falls << 64,
                  f"cancel check, {['as a set', 'in order', 'by count'][mode]}")
        if mode != CHECK_COUNT:
            self.model.emitted = [[] for _ in range(4)]
            self.written = [0] * 4

    def ready_check(self, min_order_low=0, max_kill_run=0, min_kill_low=0):
        self.step("READY_CHECK", min_order_low | max_kill_run << 32 | min_kill_low << 64,
                  f"ready check: ord_in_ready low at least {min_order_low}, kill_ready run at most "
                  f"{max_kill_run or 'any'}, kill_ready low at least {min_kill_low}")

    def ring_read(self, address, expect, mask=0xFFFF):
        self.step("RING_READ", address | expect << 16 | mask << 32, f"ring read {address:03x}: {expect:04x}/{mask:04x}")

    def ring_write(self, address, data):
        self.step("RING_WRITE", address | data << 16, f"ring write {address:03x}: {data:04x}")

    def bound(self, counter, low, high=0xFFFFFFFF):
        """Bounds of a count the model can't follow; they hold for every later snapshot too."""
        self.bounds[counter] = (low, high)
        self.model.counts[counter].low = max(self.model.counts[counter].low, low)
        self.model.counts[counter].high = max(self.model.counts[counter].high, high)

    def drain(self, quiet=300, limit=0):
        self.step("DRAIN", quiet | limit << 32, "drain: every owed cancel out, then quiet")
        self.model.uncertain_ports.clear()
        self.model.emitted = [[] for _ in range(4)]
        self.written = [0] * 4

    def snap_check(self):
        counts = self.model.counts
        for counter in range(16):
            if counter in self.bounds:
                low, high = self.bounds[counter]
            elif counter in (C_PASSES, C_FLUSHES):
                continue
            elif counter == C_STALE:
                low, high = counts[counter].low, counts[counter].high + sum(len(q) for q in self.model.queue)
            else:
                low, high = counts[counter].low, counts[counter].high
            self.step("COUNT", counter | low << 32 | high << 64, f"counter {counter}: {low} to {high}")
        self.bounds = {}
        self.step("SNAP_CHECK", 0, "snapshot and counter check")

    def note(self, number, text):
        self.step("PRINT", number, text)

    def free_handle(self, bank=None):
        """Next FREE handle in ascending order, in one bank if asked."""
        for _ in range(HANDLES):
            handle = self.handle_cursor
            self.handle_cursor = (self.handle_cursor + 1) % HANDLES
            if self.model.state[handle] == FREE and (bank is None or handle % 8 == bank):
                return handle
        raise ValueError("no free handle")

    def write(self, directory, script):
        path = os.path.join(directory, f"{self.name}.hex")
        with open(path, "w") as out:
            out.write(f"// Generated by {script} (case {self.name}); regenerate with it rather than editing.\n")
            out.write("// One step a line: opcode in bits 127:120, then the fields read by tb/ksg_tb_cases.svh.\n")
            for line in self.lines:
                out.write(line + "\n")
            out.write(f"{0:032x}  // end\n")
        return path


# Directed cases

def case_one_bank(seed):
    """Every handle in bank 0 while sweeps run back to back, then the rows all live and four more orders; then
    buffered rows of bank 5 read by a pass, and retires of a neighbouring row during the read of a matched one."""
    c = Case("one_bank", seed)
    c.credit_auto(0xF)
    rows = list(range(256))
    c.random.shuffle(rows)
    reserved, first = rows[:4], rows[4:]

    def bank0_order(row):
        c.order(row * 8, 10 + row % 4, 100 + row % 16, 200 + row % 32, row // 4 % 4)

    c.note(1, "sweeps over unused symbols while 252 orders name handles of bank 0")
    for i in range(40):
        c.kill(SYMBOL, 16000 + i)
    c.wait(20)
    c.mark()
    for row in first:
        bank0_order(row)
    c.sync()
    c.ready_check(min_order_low=1)

    c.note(2, "sweeps go on; the last four handles of bank 0 make every row live, then bank 1 follows")
    for i in range(24):
        c.kill(SYMBOL, 16040 + i)
    c.wait(40)
    for row in reserved:
        bank0_order(row)
    for port in range(4):
        c.order(c.free_handle(bank=1), 20, 120, 300, port)
    c.sync()

    c.note(3, "a session kill finds the orders of bank 0, including the last four")
    c.mark()
    c.kill(SESSION, 10)
    c.sync()
    c.cancel_check(CHECK_ORDERED, limit=12000)
    c.snap_check()

    # The four handles first hold orders under symbol 5000, which stay in the macro after their retires. The
    # new orders on them wait in the write buffer while the pass reads the live rows below, so the pass must
    # read their rows from the buffer and find no match.
    c.note(4, "a pass over bank 5 reads rows whose new orders are still in the write buffer")
    late = [row * 8 + 5 for row in range(250, 254)]
    for port, handle in enumerate(late):
        c.order(handle, 40, 140 + port, 5000, port)
    c.sync()
    for port, handle in enumerate(late):
        c.retire(port, handle, kind=0)
    c.wait(8)
    for row in range(256):
        if row * 8 + 5 not in late:
            c.order(row * 8 + 5, 41, 144 + row % 4, 5001, row % 4)
    c.sync()
    c.mark()
    c.kill(SYMBOL, 5000)
    c.wait(20)
    for port, handle in enumerate(late):
        c.order(handle, 42, 148 + port, 5002, port)
    c.wait(7)
    c.retire(1, late[1], kind=0)
    c.order(late[1], 43, 152, 5003, 3)
    c.sync()
    c.cancel_check(CHECK_SET, limit=4000)

    c.note(5, "retires of a neighbouring row on every cycle of a pass leave the match of row 34 of bank 0 alone")
    c.retire(0, 34 * 8, kind=0)
    c.retire(1, 42 * 8, kind=0)
    c.wait(8)
    c.order(34 * 8, 44, 156, 5100, 2)
    c.sync()
    c.mark()
    for _ in range(320):
        c.retire(1, 42 * 8, kind=0)
    c.kill(SYMBOL, 5100)
    c.sync()
    c.cancel_check(CHECK_SET, limit=4000)
    c.snap_check()
    return c


def case_reuse(seed):
    """Handle reuse against queued cancels: fill and reuse, reuse while owed, reuse on another port."""
    c = Case("reuse", seed)
    c.credit_auto(0b0100)
    for account, desk, firm in ((300, 30, 20), (301, 31, 21), (302, 32, 22), (303, 33, 23)):
        c.account(account, desk, firm)

    c.note(1, "DR-2: firm 20 killed behind port 0 without credits, handle 83 filled and reused by firm 21")
    for handle in (83, 84, 85, 91, 120):
        c.order(handle, 40, 300, 500, 0)
    c.sync()
    c.kill(FIRM, 20)
    c.sync()
    c.wait(800)
    c.retire(2, 83, kind=1)
    c.wait(4)
    c.order(83, 41, 301, 501, 0)
    c.sync()
    c.mark()
    c.credit(0, 4)
    c.cancel_check(CHECK_ORDERED)
    c.kill(FIRM, 21)
    c.sync()
    c.wait(800)
    c.credit(0, 1)
    c.cancel_check(CHECK_ORDERED)

    c.note(2, "SR-2: a handle whose cancel is owed or sent is not free; two orders on one handle back to back")
    c.order(200, 42, 302, 502, 3)
    c.order(8, 42, 302, 502, 0)
    c.order(40, 42, 302, 502, 0)
    c.sync()
    c.kill(FIRM, 22)
    c.sync()
    c.wait(800)
    c.order(200, 43, 303, 503, 1)
    c.order(500, 43, 303, 503, 1)
    c.order(500, 43, 303, 503, 1)
    c.sync()
    c.mark()
    c.credit(3, 1)
    c.cancel_check(CHECK_ORDERED)
    c.order(200, 43, 303, 503, 1)
    c.sync()
    c.retire(3, 200, kind=0)
    c.wait(4)
    c.order(200, 43, 303, 503, 1)
    c.sync()

    c.note(3, "SR-1: handle 40 owed on port 0 behind handle 8 is filled, reused on port 1 and matched there")
    c.retire(1, 40, kind=1)
    c.wait(4)
    c.order(40, 44, 303, 504, 1)
    c.sync()
    c.mark()
    c.kill(FIRM, 23)
    c.sync()
    c.wait(800)
    c.credit(0, 5)
    c.wait(200)
    c.cancel_check(CHECK_ORDERED)
    c.credit(1, 3)
    c.cancel_check(CHECK_ORDERED)

    c.note(4, "three retire ports name one live handle in one cycle")
    c.order(600, 45, 304, 505, 2)
    c.sync()
    c.retire_together([(0, 600, 0), (1, 600, 1), (2, 600, 2)])
    c.wait(4)
    c.order(600, 45, 304, 505, 2)
    c.sync()
    c.credit_auto(0xF)
    c.snap_check()
    return c


def case_release(seed):
    """Releases that wait for sweeps, are superseded, or meet no sweep; invalid commands; ack latencies."""
    c = Case("release", seed)
    c.credit_auto(0xF)
    for account in range(400, 404):
        c.account(account, 17, 30)
    c.account(404, 18, 30)

    c.note(1, "DR-4: desk 17 killed during a pass and released while its sweep waits")
    for i in range(12):
        c.order(c.free_handle(), 50, 400 + i % 4, 600 + i, i % 4)
    for i in range(4):
        c.order(c.free_handle(), 51, 404, 620 + i, i)
    c.sync()
    c.mark()
    c.kill(SYMBOL, 16100)
    c.wait(30)
    c.kill(DESK, 17)
    c.sync()
    c.release(DESK, 17, waits=True, min_latency=200)
    racing = []
    for i in range(6):
        c.wait(25)
        racing.append(c.order(c.free_handle(), 52, 400 + i % 4, 640 + i, i % 4).handle)
    c.sync(releases=True)
    c.cancel_check(CHECK_ORDERED)
    for i, handle in enumerate(racing):
        c.retire(i % 4, handle, kind=0)
    c.wait(8)
    for i in range(4):
        c.order(c.free_handle(), 52, 400 + i, 660 + i, i)
    c.sync()

    c.note(2, "SR-3: a second kill while the release waits supersedes it and the flag stays set")
    c.mark()
    c.kill(SYMBOL, 16101)
    c.wait(30)
    c.kill(DESK, 17)
    c.sync()
    c.release(DESK, 17, superseded=True)
    c.kill(DESK, 17)
    c.sync()
    for i in range(3):
        c.order(c.free_handle(), 53, 400 + i, 680 + i, i)
    c.sync()
    c.wait(1500)
    for i in range(3):
        c.order(c.free_handle(), 53, 400 + i, 690 + i, i)
    c.sync()
    c.cancel_check(CHECK_ORDERED)
    c.release(DESK, 17, max_latency=4)
    c.sync(releases=True)
    for i in range(3):
        c.order(c.free_handle(), 54, 400 + i, 700 + i, i)
    c.sync()

    c.note(3, "a second release while one waits supersedes the first")
    c.mark()
    c.kill(SYMBOL, 16102)
    c.wait(30)
    c.kill(DESK, 17)
    c.sync()
    c.release(DESK, 17, superseded=True)
    c.release(DESK, 17, waits=True, min_latency=100)
    c.sync(releases=True)
    c.cancel_check(CHECK_ORDERED)
    for i in range(3):
        c.order(c.free_handle(), 55, 400 + i, 720 + i, i)
    c.sync()

    c.note(4, "releases of nodes that are not killed are answered at once")
    for level, node, bound in ((DESK, 200, 4), (FIRM, 63, 4), (ACCOUNT, 4095, 12), (SYMBOL, 16383, 12),
                               (SESSION, 255, 4)):
        c.release(level, node, max_latency=bound)
        c.sync(releases=True)

    c.note(5, "invalid commands are answered INVALID and change nothing")
    c.command(OP_INVALID, FIRM, 0)
    for level in (5, 6, 7):
        c.command(OP_KILL, level, 1)
    c.command(OP_RELEASE, 7, 1)
    for level in (FIRM, DESK, ACCOUNT, SESSION):
        c.kill(level, NODE_LIMIT[level])
    c.command(OP_DROP, 0, 256)
    c.sync()
    c.order(c.free_handle(), 0, 405, 0, 0)
    c.order(c.free_handle(), 1, 406, 1, 1)
    c.sync()

    c.note(6, "acknowledgement bounds with the kill manager idle")
    for op, level, node, bound in ((OP_KILL, FIRM, 31, 4), (OP_KILL, DESK, 19, 4), (OP_KILL, ACCOUNT, 407, 12),
                                   (OP_KILL, SYMBOL, 900, 12), (OP_KILL, SESSION, 77, 4), (OP_DROP, 3, 78, 4)):
        c.command(op, level, node, max_latency=bound)
        c.sync()

    c.note(7, "a symbol killed during a pass and released while its sweep waits")
    for i in range(4):
        c.order(c.free_handle(), 56, 400 + i, 760, i)
    c.sync()
    c.mark()
    c.kill(DESK, 201)
    c.wait(30)
    c.kill(SYMBOL, 760)
    c.sync()
    c.release(SYMBOL, 760, waits=True, min_latency=100)
    c.sync(releases=True)
    c.cancel_check(CHECK_ORDERED)
    for i in range(4):
        c.order(c.free_handle(), 56, 400 + i, 760, i)
    c.sync()
    c.snap_check()
    return c


def case_rmw(seed):
    """Account and symbol kills and an account write under back-to-back orders to the same and other words."""
    c = Case("rmw", seed)
    c.credit_auto(0xF)
    killed_desks, live_desks = [40, 41, 42, 43], [50, 51, 52, 53]
    killed_firms, live_firms = [20, 21], [24, 25]
    for account in range(32, 64):
        if account in (37, 50):
            c.account(account, c.random.choice(live_desks), c.random.choice(live_firms))
        else:
            c.account(account, c.random.choice(killed_desks + live_desks), c.random.choice(killed_firms + live_firms))
    for desk in killed_desks:
        c.kill(DESK, desk)
    for firm in killed_firms:
        c.kill(FIRM, firm)
    c.sync()

    # a third of the orders name the accounts and a quarter the symbols that are killed in the burst
    def burst(count, accounts=range(32, 64), targets=(37, 50), symbols=(300, 600)):
        for _ in range(count):
            account = c.random.choice(targets) if c.random.random() < 0.33 else c.random.choice(list(accounts))
            symbol = c.random.choice(symbols) if c.random.random() < 0.25 else c.random.randrange(256, 768)
            c.order(c.free_handle(), c.random.randrange(5, 9), account, symbol, c.random.randrange(4))

    c.note(1, "DR-5: account kills in words 2 and 3 and symbol kills in words 1 and 2 under orders every cycle")
    burst(80)
    c.wait(10)
    c.kill(ACCOUNT, 37)
    c.wait(20)
    c.kill(SYMBOL, 300)
    burst(80)
    c.wait(10)
    c.kill(ACCOUNT, 50)
    burst(80)
    c.wait(10)
    c.kill(SYMBOL, 600)
    burst(80)
    c.sync()

    c.note(2, "every account of both words and the symbols around the killed ones, after the kills")
    for account in range(32, 64):
        c.order(c.free_handle(), 6, account, 400, account % 4)
    for symbol in list(range(296, 305)) + list(range(596, 605)) + [256, 511, 512, 767]:
        c.order(c.free_handle(), 7, 33, symbol, symbol % 4)
    c.sync()

    c.note(3, "an account write from the ring and a kill of the same account, under orders to its word")
    c.account(45, 41, 24, start_only=True)
    c.kill(ACCOUNT, 45)
    burst(60, [a for a in range(32, 48) if a != 45], targets=(33, 46), symbols=(401, 402))
    c.account_wait(45, 41, 24)
    c.sync()
    for account in range(32, 48):
        c.order(c.free_handle(), 6, account, 401, account % 4)
    c.sync()
    c.drain()
    c.snap_check()
    return c


def case_starve(seed):
    """Port 1 without credits and its queue full while kills on the other ports go on; then the credit limit; then
    port 3 with its queue full and a rescan."""
    c = Case("starve", seed)
    c.credit_auto(0b1101)
    c.account(500, 60, 40)
    for i in range(8):
        c.account(501 + i, 61 + i, 41 + i)
    c.account(509, 69, 49)
    c.account(510, 70, 50)

    c.note(1, "DR-6: an order of port 1 in every row, orders of ports 0, 2 and 3 in most rows")
    starved = [row * 8 + (row + 2) % 8 for row in range(256)]
    for handle in starved:
        c.order(handle, 90, 500, 1000, 1)
    for row in range(240):
        i = row % 8
        c.order(row * 8 + (row + 3) % 8, 91 + i, 501 + i, 1001 + i, (0, 2, 3)[row % 3])
    c.sync()
    c.mark()
    c.kill(FIRM, 40)
    for i in range(8):
        c.kill(DESK, 61 + i)
        c.kill(SESSION, 91 + i)
        c.kill(SYMBOL, 1001 + i)
    c.sync()
    c.ready_check(max_kill_run=1500, min_kill_low=1)
    c.cancel_check(CHECK_SET, limit=12000)
    c.bound(C_QUEUE_FULL, 1)
    c.snap_check()

    c.note(2, "credits return to port 1: each owed cancel leaves once, ascending within each pass")
    c.credit_auto(0xF)
    c.cancel_check(CHECK_SET, limit=12000, descents=3)
    for i, handle in enumerate(starved):
        c.retire(i % 4, handle, kind=0)
    c.wait(80)

    c.note(3, "a port holds at most 255 credits")
    c.credit_auto(0b0111)
    c.model.credits[3] = 0
    c.credit(3, 300)
    c.wait(320)
    for handle in starved:
        c.order(handle, 99, 509, 1009, 3)
    c.sync()
    c.mark()
    c.kill(FIRM, 49)
    c.sync()
    c.cancel_check(CHECK_COUNT, quiet=400, limit=12000)
    c.credit(3, 1)
    c.cancel_check(CHECK_SET, limit=4000, descents=3)
    c.credit_auto(0xF)
    c.snap_check()

    c.note(4, "port 3 starved with an order in every row, its queue full, then credits and a rescan")
    for i, handle in enumerate(starved):
        c.retire(i % 4, handle, kind=0)
    c.wait(80)
    for handle in starved:
        c.order(handle, 120, 510, 1010, 3)
    c.sync()
    c.mark()
    # Port 3 keeps the credits that the automatic return left it, so its queue fills only once they are spent.
    c.credit_auto(0b0111)
    c.kill(FIRM, 50)
    c.sync()
    c.wait(2000)
    c.credit_auto(0xF)
    c.cancel_check(CHECK_SET, limit=12000, descents=3)
    c.snap_check()
    return c


CASES = {"one_bank": case_one_bank, "reuse": case_reuse, "release": case_release, "rmw": case_rmw,
         "starve": case_starve}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder of the case files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=sorted(CASES), help="cases to write")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.cases:
        case = CASES[name](args.seed)
        path = case.write(args.out, "model/ksg_ref.py")
        print(f"{path}: {len(case.lines)} steps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
