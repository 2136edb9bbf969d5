import copy

import solver

# stream and register formats
TYPE_LINE_GROUP = 0x0001
TYPE_CONFIG = 0x0002
GROUP_BEATS = 820
GROUP_WORDS = 4096
WORDS_PER_BEAT = 5
PAIRS_PER_BEAT = 5

REG_T0 = 0x0000
REG_SPACING = 0x0001
REG_COUNT = 0x0002
REG_SHIFT = 0x0003
REG_REGULARIZATION = 0x0004
REG_OFFSET = 0x0010
REG_DRIFT = 0x0014
REG_KERNEL = 0x0100
REG_COMMAND = 0x0200
REG_NONE = 0xFFFF
CMD_START = 0
CMD_SELECT = 1
CMD_CLEAR = 2

# block sizes
PARTITIONS = 4
CHANNELS = 4
TAPS = 8
SETS = 512
LINE_PRIS = 512
LAST_TAP_PRI = 510
KERNEL_ENTRIES = 256

# Bounds used to decide whether an outcome can depend on timing. The kernel
# port is read 36 times for every set, so no table can be ready sooner than
# 512 x 36 core cycles after its start. At most INGEST_DEPTH accepted beats
# can still be waiting in the ingest port, FIFO and router at any moment.
SOLVER_MIN_CYCLES = 18000
INGEST_DEPTH = 16
CORE_CYCLES_PER_BEAT = 1.3
ROUND_OVERHEAD = 64

# An idle wait settles the stream when it outlasts the beats still waiting.
# A configuration beat holds the decoder for at most eleven cycles (five
# pairs, a start taking two), and a beat takes well under STREAM_LATENCY core
# cycles from the ingest port to the decoder. A line group header or a held
# write can wait for a round, so no wait settles those.
CONFIG_BEAT_CYCLES = 12
STREAM_LATENCY = 24

TRACKED = ("table_ready", "solving", "err_packet", "err_refused", "err_dropped", "clamp", "pivot")
FLAGS = ("err_packet", "err_refused", "err_dropped", "clamp", "pivot")
# status_pivot reports on the weight tables, so only a core reset clears it
CLEARED = ("err_packet", "err_refused", "err_dropped", "clamp")


class CaseError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def reset_settings():
    return {"t0": 0, "spacing": 0, "count": 512, "shift": 0, "regularization": 0,
            "offset": [0] * CHANNELS, "drift": [0] * CHANNELS}


def settings_key(settings):
    return (settings["t0"], settings["spacing"], settings["count"], settings["shift"],
            settings["regularization"], tuple(settings["offset"]), tuple(settings["drift"]))


# packet building

def header_beat(packet_type):
    return packet_type << 240


def sample_bits(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def group_words(samples):
    words = []
    for w in range(GROUP_WORDS):
        partition = w % PARTITIONS
        channel = (w // PARTITIONS) % CHANNELS
        address = w // (PARTITIONS * CHANNELS)
        line = samples[partition][channel]
        low = sample_bits(*line[2 * address])
        high = sample_bits(*line[2 * address + 1])
        words.append(low | (high << 24))
    return words


def group_payload(samples):
    words = group_words(samples)
    beats = []
    for b in range(GROUP_BEATS):
        data = 0
        for k, word in enumerate(words[WORDS_PER_BEAT * b:WORDS_PER_BEAT * (b + 1)]):
            data |= word << (48 * k)
        beats.append(data)
    return beats


def config_payload(writes):
    beats = []
    for b in range(0, len(writes), PAIRS_PER_BEAT):
        chunk = list(writes[b:b + PAIRS_PER_BEAT])
        chunk += [(REG_NONE, 0)] * (PAIRS_PER_BEAT - len(chunk))
        data = 0
        for k, (address, value) in enumerate(chunk):
            data |= (((address & 0xFFFF) << 32) | (value & 0xFFFFFFFF)) << (48 * k)
        beats.append(data)
    return beats


# datapath

def unpack_sample(bits):
    return signed(bits >> 12, 12), signed(bits, 12)


def scale(acc, shift):
    if shift:
        acc = (acc + (1 << (shift - 1))) >> shift
    return max(-32768, min(32767, acc))


def round_outputs(settings, weights, banks):
    beats = []
    straddled = []
    for j in range(settings["count"]):
        pri = []
        for n, clamped, x in solver.geometry(settings, j):
            if not 0 <= n <= LAST_TAP_PRI:
                raise CaseError("solver.geometry gave tap index %d" % n)
            pri.append(n)
        value = 0
        for p in range(PARTITIONS):
            acc_i = 0
            acc_q = 0
            for c in range(CHANNELS):
                for k in range(2):
                    weight = weights[j][2 * c + k]
                    sample_i, sample_q = banks[p][c][pri[c] + k]
                    acc_i += weight * sample_i
                    acc_q += weight * sample_q
            lane = ((scale(acc_i, settings["shift"]) & 0xFFFF) << 16) | (scale(acc_q, settings["shift"]) & 0xFFFF)
            value |= lane << (32 * p)
        beats.append(value)
        straddled.append(any(n & 1 for n in pri))
    return beats, straddled


class Table:

    def __init__(self):
        self.state = "free"
        self.settings = None
        self.weights = None
        self.flags = (False, False)


class Block:

    def __init__(self):
        self.kernel = [None] * KERNEL_ENTRIES
        self.kernel_written = [0] * KERNEL_ENTRIES
        self.solve_cache = {}
        self.segments = [[]]
        self.segment_certain = True
        self.produced = 0
        self.beat_cause = []
        self.q_awaited = 0
        self.position = 0
        self.clock = 0.0
        self.explicit_sync = 0
        self.history = {name: [] for name in TRACKED}
        self.tready = "high"
        self.measuring = False
        self.measured_rounds = []
        self.hold = None
        self.ingest_in_packet = False
        self.ingest_header = 0
        self.ingest_dropping = False
        self.last_group_header = 0
        self.ended = False
        self.beats_sent = 0
        self.solves = 0
        self.beat_due = True
        self.records = 0
        self.reset_core()

    # state

    def reset_core(self):
        self.banks = [reset_settings(), reset_settings()]
        self.tables = [Table(), Table()]
        self.fill = 0
        self.last_started = None
        self.active = None
        self.solver_table = None
        self.solver_clock = 0.0
        self.solver_cleared = False
        self.select_pending = False
        self.group_complete = None
        self.packet = None
        self.current_round = None
        self.freed_by_select = None
        self.flags = {name: 0 for name in FLAGS}
        self.record_all(event=False)

    def status(self, name):
        if name == "table_ready":
            return int(any(t.state == "ready" for t in self.tables))
        if name == "solving":
            return int(self.solver_table is not None)
        return self.flags[name]

    def record_all(self, event):
        for name in TRACKED:
            self.record(name, event)

    def record(self, name, event):
        value = self.status(name)
        entries = self.history[name]
        if not entries or entries[-1][1] != value:
            entries.append((self.position, value, event))

    def set_flag(self, name):
        self.flags[name] = 1
        self.record(name, False)

    def raise_uncertain(self, name):
        if self.flags[name] != 1:
            self.flags[name] = None
        self.record(name, False)

    # outputs

    def emit(self, record):
        self.segments[-1].append(record)

    def start_round(self):
        banks, _ = self.group_complete
        self.group_complete = None
        table = self.tables[self.active]
        settings = self.banks[self.active]
        if settings_key(settings) != settings_key(table.settings):
            raise CaseError("active bank changed while its table was in use")
        beats, straddled = round_outputs(settings, table.weights, banks)
        count = settings["count"]
        for j, value in enumerate(beats):
            self.emit(("O", int(j == count - 1), value))
            self.beat_cause.append(self.position)
        self.produced += count
        if self.measuring:
            self.emit(("A", count, sum(straddled[:count - 1])))
            self.measured_rounds.append(self.position)
        factor = 8 if self.tready == "random" else 1
        self.clock += count * 4 * factor + ROUND_OVERHEAD
        self.current_round = {"position": self.position, "clock": self.clock, "count": count, "waited": False,
                              "end": self.produced}

    def try_round(self):
        if self.group_complete is not None and self.active is not None:
            self.start_round()

    def round_surely_running(self):
        current = self.current_round
        if current is None or current["waited"]:
            return False
        return self.clock - current["clock"] + 24 < current["count"]

    # tables and solver

    def solver_busy(self):
        if self.solver_table is None:
            return False
        if self.clock - self.solver_clock >= SOLVER_MIN_CYCLES:
            raise CaseError("at stream beat %d the solver may have finished: wait for it first" % self.position)
        return True

    def solve(self, settings):
        key = (settings_key(settings), tuple(self.kernel))
        if key not in self.solve_cache:
            self.solve_cache[key] = solver.solve_table(copy.deepcopy(settings), list(self.kernel))
        return self.solve_cache[key]

    def activate(self, index, event=False):
        other = self.tables[index ^ 1]
        if other.state == "solving":
            raise CaseError("select while the other table is solving")
        if other.state == "active":
            self.freed_by_select = (index ^ 1, self.current_round)
        other.state = "free"
        self.tables[index].state = "active"
        self.active = index
        self.select_pending = False
        self.record("table_ready", event)
        self.try_round()

    def finish_solver(self, event):
        self.solves += 1
        index = self.solver_table
        table = self.tables[index]
        table.state = "ready"
        self.solver_table = None
        for name, raised in zip(("clamp", "pivot"), table.flags):
            if raised:
                self.flags[name] = None if self.solver_cleared and name in CLEARED else 1
        self.record_all(event)
        if self.select_pending:
            self.activate(index, event)

    def note_hold(self, index):
        # the select already took effect here, but the block carries it out
        # only at the end of the round it found running, and holds this
        # request until then
        if self.freed_by_select and self.freed_by_select[0] == index:
            found = self.freed_by_select[1]
            sure = found is not None and found is self.current_round and self.round_surely_running()
            self.hold = {"position": self.position, "sure": sure, "seen": None,
                         "end": None if found is None else found["end"], "snapshot": self.snapshot()}
        self.freed_by_select = None

    # An ingest reset discards a held request and the rest of its beat, so
    # the state before the held request is kept until the hold is resolved.
    HELD_STATE = ("banks", "tables", "fill", "last_started", "active", "solver_table", "solver_clock",
                  "solver_cleared", "select_pending", "flags", "history", "solves", "kernel",
                  "kernel_written", "produced")

    def snapshot(self):
        return {name: copy.deepcopy(getattr(self, name)) for name in self.HELD_STATE}

    def restore(self, snapshot):
        if snapshot["produced"] != self.produced:
            raise CaseError("the discarded rest of a held beat started a round")
        for name, value in snapshot.items():
            setattr(self, name, value)

    def start(self):
        if self.solver_busy():
            self.set_flag("err_refused")
            return
        table = self.tables[self.fill]
        if table.state != "free":
            self.set_flag("err_refused")
            return
        self.note_hold(self.fill)
        if None in self.kernel:
            missing = self.kernel.index(None)
            raise CaseError("start with kernel entry %d unknown" % missing)
        table.settings = copy.deepcopy(self.banks[self.fill])
        weights, clamp_flag, pivot_flag = self.solve(table.settings)
        table.weights = weights
        table.flags = (bool(clamp_flag), bool(pivot_flag))
        table.state = "solving"
        self.solver_table = self.fill
        self.solver_clock = self.clock
        self.solver_cleared = False
        self.last_started = self.fill
        self.fill ^= 1
        for name, raised in zip(("clamp", "pivot"), table.flags):
            if raised:
                self.raise_uncertain(name)
        self.record("solving", False)

    def select(self):
        if self.last_started is None:
            self.set_flag("err_refused")
            return
        table = self.tables[self.last_started]
        if table.state == "solving":
            self.solver_busy()
            self.select_pending = True
        elif table.state == "ready":
            self.activate(self.last_started)
        elif any(t.state == "ready" for t in self.tables):
            raise CaseError("select with a ready table that was not the last started is unspecified")
        else:
            self.set_flag("err_refused")

    def clear(self):
        for name in CLEARED:
            self.flags[name] = 0
            self.record(name, False)
        if self.solver_table is not None:
            self.solver_cleared = True
            for name, raised in zip(("clamp", "pivot"), self.tables[self.solver_table].flags):
                if raised and name in CLEARED:
                    self.raise_uncertain(name)

    # registers

    def write(self, address, value):
        if address == REG_NONE:
            return
        if address == REG_COMMAND:
            if value >> CMD_CLEAR & 1:
                self.clear()
            if value >> CMD_SELECT & 1:
                self.select()
            if value >> CMD_START & 1:
                self.start()
            return
        if REG_KERNEL <= address < REG_KERNEL + KERNEL_ENTRIES:
            if self.solver_busy():
                self.set_flag("err_refused")
                return
            self.kernel[address - REG_KERNEL] = value
            self.kernel_written[address - REG_KERNEL] = self.position
            return
        field = self.settings_field(address)
        if field is None:
            self.set_flag("err_packet")
            return
        if self.solver_busy():
            self.set_flag("err_refused")
            return
        if self.tables[self.fill].state != "free":
            self.set_flag("err_refused")
            return
        self.note_hold(self.fill)
        if field == "count" and not 1 <= value <= SETS:
            self.set_flag("err_refused")
            return
        bank = self.banks[self.fill]
        name, channel = field if isinstance(field, tuple) else (field, None)
        if name in ("offset", "drift"):
            bank[name][channel] = signed(value, 32)
        elif name in ("t0", "spacing"):
            bank[name] = signed(value, 32)
        elif name == "shift":
            bank[name] = value & 0xF
        elif name == "regularization":
            bank[name] = value & 0xFFFF
        else:
            bank[name] = value

    @staticmethod
    def settings_field(address):
        names = {REG_T0: "t0", REG_SPACING: "spacing", REG_COUNT: "count", REG_SHIFT: "shift",
                 REG_REGULARIZATION: "regularization"}
        if address in names:
            return names[address]
        if REG_OFFSET <= address < REG_OFFSET + CHANNELS:
            return ("offset", address - REG_OFFSET)
        if REG_DRIFT <= address < REG_DRIFT + CHANNELS:
            return ("drift", address - REG_DRIFT)
        return None

    # packets

    def group_header(self):
        if self.group_complete is not None:
            if self.select_pending:
                # the router waits here until the solver is done, so the
                # table is ready before this header is decided
                self.finish_solver(event=False)
            else:
                self.set_flag("err_dropped")
                return False
        return True

    def route(self, last, data):
        field = data >> 240
        packet = self.packet
        if packet is None:
            if field == TYPE_LINE_GROUP:
                self.last_group_header = self.position
            if field == TYPE_LINE_GROUP and not last:
                if self.group_header():
                    self.packet = {"kind": "group", "beats": 0, "words": []}
                else:
                    self.packet = {"kind": "drop"}
            elif field == TYPE_CONFIG:
                if not last:
                    self.packet = {"kind": "config"}
            else:
                self.set_flag("err_packet")
                if not last:
                    self.packet = {"kind": "drop"}
            return
        if packet["kind"] == "drop":
            if last:
                self.packet = None
            return
        if field != 0:
            self.set_flag("err_packet")
            self.packet = None if last else {"kind": "drop"}
            return
        if packet["kind"] == "config":
            for k in range(PAIRS_PER_BEAT):
                pair = (data >> (48 * k)) & ((1 << 48) - 1)
                self.write(pair >> 32, pair & 0xFFFFFFFF)
            if last:
                self.packet = None
            return
        packet["beats"] += 1
        for k in range(WORDS_PER_BEAT):
            if len(packet["words"]) < GROUP_WORDS:
                packet["words"].append((data >> (48 * k)) & ((1 << 48) - 1))
        if packet["beats"] < GROUP_BEATS:
            if last:
                self.set_flag("err_packet")
                self.packet = None
            return
        if not last:
            self.set_flag("err_packet")
            self.packet = {"kind": "drop"}
            return
        self.packet = None
        banks = [[[None] * LINE_PRIS for _ in range(CHANNELS)] for _ in range(PARTITIONS)]
        for w, word in enumerate(packet["words"]):
            line = banks[w % PARTITIONS][(w // PARTITIONS) % CHANNELS]
            address = w // (PARTITIONS * CHANNELS)
            line[2 * address] = unpack_sample(word & 0xFFFFFF)
            line[2 * address + 1] = unpack_sample(word >> 24)
        self.group_complete = (banks, self.position)
        self.try_round()

    # records

    def sync_position(self):
        return max(self.position - INGEST_DEPTH, self.explicit_sync)

    def possible_values(self, name):
        entries = self.history[name]
        sync = self.sync_position()
        values = []
        start = 0
        for i, (position, value, event) in enumerate(entries):
            if position <= sync or event:
                start = i
        for position, value, event in entries[start:]:
            values.append((position, value))
        return values

    def check_status(self, name, value):
        if name not in TRACKED:
            raise CaseError("status_%s can't be checked at an arbitrary time" % name)
        values = self.possible_values(name)
        if any(v != value for _, v in values):
            raise CaseError("status_%s may be %s here, not %d" % (name, [v for _, v in values], value))

    def wait_status(self, name, value):
        if name == "table_ready" and value == 1:
            if self.solver_table is None or self.status("table_ready"):
                raise CaseError("S table_ready 1 needs a solving table and no ready one")
            if self.select_pending:
                # a remembered select may make the table active in the next
                # cycle, but the ready state still shows for one cycle
                self.finish_solver(event=True)
                self.explicit_sync = max(self.explicit_sync, self.position)
                self.wait_passed()
                return
            self.finish_solver(event=True)
        elif name == "solving" and value == 0 and self.solver_table is not None:
            if self.select_pending:
                raise CaseError("S solving 0 with a remembered select")
            self.finish_solver(event=True)
        if name == "wait":
            if value == 1:
                if not self.hold or not self.hold["sure"]:
                    raise CaseError("S wait 1 without a hold that is sure to happen")
                self.explicit_sync = max(self.explicit_sync, self.hold["position"])
                self.hold["seen"] = self.records
            else:
                self.hold = None
            self.wait_passed()
            return
        if name == "round_active":
            if value == 1 and self.group_complete is not None and self.select_pending:
                self.finish_solver(event=True)
            if value == 1:
                if self.current_round is None or self.current_round["waited"]:
                    raise CaseError("S round_active 1 without a fresh round")
                self.explicit_sync = max(self.explicit_sync, self.current_round["position"])
            self.wait_passed()
            return
        if name not in TRACKED:
            raise CaseError("unknown status %s" % name)
        values = self.possible_values(name)
        if not values or values[-1][1] != value:
            raise CaseError("status_%s never becomes %d here" % (name, value))
        rise = None
        for i, (position, v) in enumerate(values):
            if v is None:
                raise CaseError("status_%s is unknown here" % name)
            if v == value and (i == 0 or values[i - 1][1] != value):
                if rise is not None:
                    raise CaseError("status_%s may pass %d twice here" % (name, value))
                rise = position
        if rise is not None and values[0][1] != value:
            self.explicit_sync = max(self.explicit_sync, rise)
        self.wait_passed()

    def idle_wait(self, cycles):
        sync = self.sync_position()
        if self.hold is not None or self.last_group_header > sync:
            return
        if cycles >= STREAM_LATENCY + CONFIG_BEAT_CYCLES * (self.position - sync):
            self.explicit_sync = self.position

    def wait_passed(self):
        if self.current_round is not None:
            self.current_round["waited"] = True

    def wait_beats(self, count):
        if not self.segment_certain:
            raise CaseError("Q after a reset that may have cut outputs")
        if count > self.produced and self.solver_table is not None and self.select_pending:
            self.finish_solver(event=True)
        if count > self.produced:
            raise CaseError("Q %d waits for beats that never come (%d expected)" % (count, self.produced))
        self.q_awaited = max(self.q_awaited, count)
        if self.hold is not None and self.hold["end"] is not None and count >= self.hold["end"]:
            self.hold = None
        if count:
            self.explicit_sync = max(self.explicit_sync, self.beat_cause[count - 1])
        self.wait_passed()

    def unsynced_since(self):
        return max(self.explicit_sync, self.position - INGEST_DEPTH)

    def reset(self, domain):
        if domain == "core":
            self.segments.append([])
            if self.produced > self.q_awaited:
                self.segment_certain = False
            since = self.unsynced_since()
            for e in range(KERNEL_ENTRIES):
                if self.kernel_written[e] > since:
                    self.kernel[e] = None
            self.ingest_dropping = self.ingest_in_packet
            self.hold = None
            self.reset_core()
            self.explicit_sync = self.position
            return
        if domain != "ingest":
            raise CaseError("unknown reset %s" % domain)
        if self.hold is not None:
            # only a hold just seen in status_wait, in a round sure to run on,
            # is known to be pending when the reset arrives
            if not self.hold["sure"] or self.hold["seen"] != self.records - 1:
                raise CaseError("ingest reset while a held request may or may not be pending")
            self.restore(self.hold["snapshot"])
            self.hold = None
        since = self.unsynced_since()
        if self.ingest_in_packet:
            if self.packet is not None and self.packet["kind"] == "config":
                raise CaseError("ingest reset cuts a configuration packet")
            if self.ingest_header > since + 1:
                raise CaseError("ingest reset may lose beats before the packet it cuts")
        elif self.position > since:
            raise CaseError("ingest reset may lose unprocessed beats")
        self.packet = None
        self.ingest_in_packet = False
        self.ingest_dropping = False
        self.wait_passed()

    def beat(self, last, data):
        if data >> 256 or data < 0:
            raise CaseError("beat wider than 256 bits")
        self.position += 1
        self.beats_sent += 1
        self.clock += CORE_CYCLES_PER_BEAT
        if not self.ingest_in_packet:
            self.ingest_header = self.position
        self.ingest_in_packet = not last
        if self.ingest_dropping:
            if last:
                self.ingest_dropping = False
            return
        self.route(last, data)

    def measure(self, what):
        if what == "begin":
            current = self.current_round
            if current is not None and current["position"] > self.explicit_sync:
                raise CaseError("a round from beat %d may start after M begin" % current["position"])
            if self.tready != "high":
                raise CaseError("measured rounds need out_tready high")
            self.measuring = True
        elif what == "end":
            for position in self.measured_rounds:
                if position > self.explicit_sync:
                    raise CaseError("measured round from beat %d may start after M end" % position)
            self.measuring = False
        else:
            raise CaseError("unknown M %s" % what)

    def end(self):
        if self.solver_table is not None and self.select_pending:
            self.finish_solver(event=True)
        self.ended = True

    def apply(self, fields):
        kind = fields[0]
        self.records += 1
        if self.ended:
            raise CaseError("record after E")

        # the testbench offers a beat in the first cycle after every reset
        if kind in ("G", "D", "Q", "S", "R", "E") and self.beat_due:
            raise CaseError("%s record before the first beat after a reset" % kind)
        if kind == "B":
            self.beat_due = False
        elif kind == "R":
            self.beat_due = True

        if kind == "B":
            self.beat(int(fields[1]), int(fields[2], 16))
        elif kind == "G":
            self.clock += int(fields[1]) * CORE_CYCLES_PER_BEAT
        elif kind == "D":
            self.clock += int(fields[1])
            self.idle_wait(int(fields[1]))
            self.wait_passed()
        elif kind == "Q":
            self.wait_beats(int(fields[1]))
        elif kind == "S":
            self.wait_status(fields[1], int(fields[2]))
        elif kind == "K":
            self.check_status(fields[1], int(fields[2]))
        elif kind == "R":
            self.reset(fields[1])
        elif kind == "T":
            if fields[1] not in ("high", "random"):
                raise CaseError("unknown T %s" % fields[1])
            if self.measuring and fields[1] != "high":
                raise CaseError("out_tready must stay high while measuring")
            self.tready = fields[1]
        elif kind == "M":
            self.measure(fields[1])
        elif kind == "F":
            pass
        elif kind == "E":
            self.end()
        else:
            raise CaseError("unknown record %s" % kind)

    def expect_lines(self):
        lines = []
        for i, segment in enumerate(self.segments):
            if i:
                lines.append("X")
            for record in segment:
                if record[0] == "O":
                    lines.append("O %d %032x" % (record[1], record[2]))
                else:
                    lines.append("A %d %d" % (record[1], record[2]))
        return lines


def read_records(path):
    records = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].split()
            if line:
                records.append(line)
    return records


def replay(case_path):
    block = Block()
    for fields in read_records(case_path):
        block.apply(fields)
    if not block.ended:
        raise CaseError("%s has no E record" % case_path)
    return block.expect_lines()
