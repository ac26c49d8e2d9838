import collections

ROWS = 256
ROW_BITS = 256
PASS_CYCLES = 264
EVALUATION_END = 261
HELD_ROWS = 1
EXTRACT_LATENCY = 2
HOLD_OFF = 12
COUNTER_MAX = 15
INPUT_FIFO_DEPTH = 2
RECORD_FIFO_DEPTH = 4
NODE_FIFO_DEPTH = 2
UPSTREAM_BUFFER_DEPTH = 2
OUTPUT_FIFO_DEPTH = 2
ALL_ROWS = (1 << ROWS) - 1

KIND_ROW = 0
KIND_COLUMN = 1
KIND_FAIL = 2
KIND_END = 3

STATUS_REPAIRABLE = 0
STATUS_UNREPAIRABLE = 1
STATUS_OVER_BOUND = 2

Beat = collections.namedtuple("Beat", "gap first last tag row data")


# RECORDS

def make_record(kind, tag, payload, engine=0):
    return (kind << 38) | (tag << 32) | (engine << 29) | payload


def end_payload(status, short, cut, repeated, passes, rows_used, columns_used, survivors):
    return ((status << 27) | (int(short) << 26) | (int(cut) << 25) | (int(repeated) << 24)
            | (passes << 19) | (rows_used << 15) | (columns_used << 11) | survivors)


def decode_record(word):
    fields = {
        "kind": (word >> 38) & 3,
        "tag": (word >> 32) & 0x3F,
        "engine": (word >> 29) & 7,
    }
    if fields["kind"] in (KIND_ROW, KIND_COLUMN):
        fields["line"] = word & 0xFF
    elif fields["kind"] == KIND_FAIL:
        fields["row"] = (word >> 8) & 0xFF
        fields["column"] = word & 0xFF
    else:
        fields["status"] = (word >> 27) & 3
        fields["short"] = (word >> 26) & 1
        fields["cut"] = (word >> 25) & 1
        fields["repeated"] = (word >> 24) & 1
        fields["passes"] = (word >> 19) & 0x1F
        fields["rows_used"] = (word >> 15) & 0xF
        fields["columns_used"] = (word >> 11) & 0xF
        fields["survivors"] = word & 0xFF
    return fields


def record_text(word):
    fields = decode_record(word)
    if fields["kind"] == KIND_ROW:
        return "row %d tag %d" % (fields["line"], fields["tag"])
    if fields["kind"] == KIND_COLUMN:
        return "column %d tag %d" % (fields["line"], fields["tag"])
    if fields["kind"] == KIND_FAIL:
        return "fail %d,%d tag %d" % (fields["row"], fields["column"], fields["tag"])
    return ("end tag %(tag)d status %(status)d short %(short)d cut %(cut)d repeated %(repeated)d "
            "passes %(passes)d rows %(rows_used)d columns %(columns_used)d fails %(survivors)d"
            % fields)


def set_bits(value):
    while value:
        low = value & -value
        yield low.bit_length() - 1
        value ^= low


# ALGORITHMIC REFERENCE

AnalysisResult = collections.namedtuple(
    "AnalysisResult",
    "status passes rows_used columns_used repair_rows repair_columns fails new_lines")


def analyse_region(rows, spare_rows, spare_columns):
    rows_left = spare_rows
    columns_left = spare_columns
    row_mask = 0
    column_mask = 0
    passes = 0
    new_lines = []

    while True:
        passes += 1
        new_rows = 0
        counts = [0] * ROW_BITS
        for row in range(ROWS):
            if (row_mask >> row) & 1:
                continue
            bits = rows[row] & ~column_mask
            if bits.bit_count() > columns_left:
                new_rows |= 1 << row
            for column in set_bits(bits):
                counts[column] = min(COUNTER_MAX, counts[column] + 1)
        new_columns = 0
        for column in range(ROW_BITS):
            if counts[column] > rows_left:
                new_columns |= 1 << column
        row_count = new_rows.bit_count()
        column_count = new_columns.bit_count()
        new_lines.append((row_count, column_count))

        if row_count > rows_left or column_count > columns_left:
            return AnalysisResult(STATUS_UNREPAIRABLE, passes, spare_rows - rows_left,
                                  spare_columns - columns_left, [], [], [], new_lines)
        if row_count + column_count == 0:
            break
        rows_left -= row_count
        columns_left -= column_count
        row_mask |= new_rows
        column_mask |= new_columns

    bound = 2 * rows_left * columns_left
    fails = []
    for row in range(ROWS):
        if (row_mask >> row) & 1:
            continue
        for column in set_bits(rows[row] & ~column_mask):
            fails.append((row, column))
    status = STATUS_REPAIRABLE
    if len(fails) > bound:
        fails = fails[:bound + 1]
        status = STATUS_OVER_BOUND
    return AnalysisResult(status, passes, spare_rows - rows_left, spare_columns - columns_left,
                          list(set_bits(row_mask)), list(set_bits(column_mask)), fails, new_lines)


def reference_records(rows, spare_rows, spare_columns, tag=0, short=False, cut=False,
                      repeated=False):
    """Records of one region, engine field zero, from its bitmap and spare counts."""
    result = analyse_region(rows, spare_rows, spare_columns)
    return region_records(result, tag, short, cut, repeated)


def region_records(result, tag, short, cut, repeated, engine=0):
    records = [make_record(KIND_ROW, tag, row, engine) for row in result.repair_rows]
    records += [make_record(KIND_COLUMN, tag, column, engine) for column in result.repair_columns]
    records += [make_record(KIND_FAIL, tag, (row << 8) | column, engine)
                for row, column in result.fails]
    payload = end_payload(result.status, short, cut, repeated, result.passes,
                          result.rows_used, result.columns_used, len(result.fails))
    records.append(make_record(KIND_END, tag, payload, engine))
    return records


Region = collections.namedtuple("Region", "tag rows written short cut repeated")


def frame_regions(beats):
    """Regions in admission order as the framing rules build them from the beat order."""
    regions = []
    dropped = 0
    current = None

    def close(cut):
        regions.append(Region(current["tag"], current["rows"], current["written"],
                              current["written"] != ALL_ROWS, cut, current["repeated"]))

    for beat in beats:
        if beat.first:
            if current is not None:
                close(True)
            current = {"tag": beat.tag, "rows": [0] * ROWS, "written": 0, "repeated": False}
        elif current is None:
            dropped += 1
            continue
        if (current["written"] >> beat.row) & 1:
            current["repeated"] = True
        current["written"] |= 1 << beat.row
        current["rows"][beat.row] = beat.data
        if beat.last:
            close(False)
            current = None
    if current is not None:
        raise ValueError("stream ends inside an open region")
    return regions, dropped


# ENGINE

FREE = 0
CAPTURE = 1
FULL = 2
ANALYSIS = 3

IDLE = 0
PASS = 1
ROWS_STEP = 2
COLUMNS_STEP = 3
SURVIVORS_STEP = 4
END_STEP = 5

NEXT_PASS = 0
SETTLED = 1
UNREPAIRABLE = 2


class Buffer:
    def __init__(self):
        self.state = FREE
        self.rows = [0] * ROWS
        self.written = 0
        self.tag = 0
        self.spare_rows = 0
        self.spare_columns = 0
        self.short = False
        self.cut = False
        self.repeated = False
        self.region = None
        self.closed_at = None

    def read(self, row):
        if (self.written >> row) & 1:
            return self.rows[row]
        return 0


class Engine:
    def __init__(self, number):
        self.number = number
        self.port_register = None
        self.buffers = [Buffer(), Buffer()]
        self.capture = None
        self.fifo = collections.deque()
        self.phase = IDLE
        self.active = None
        self.log = []
        self.dropped_rows = 0
        self.trace = None

    def note(self, cycle, text):
        if self.trace is not None:
            self.trace.append((cycle, "engine %d %s" % (self.number, text)))

    @property
    def buffer_free(self):
        return any(buffer.state == FREE for buffer in self.buffers)

    @property
    def idle(self):
        return (self.port_register is None and self.phase == IDLE and not self.fifo
                and all(buffer.state == FREE for buffer in self.buffers))

    def step(self, cycle, ports, pop):
        room = len(self.fifo) < RECORD_FIFO_DEPTH
        was_idle = self.phase == IDLE
        full = [index for index, buffer in enumerate(self.buffers) if buffer.state == FULL]

        self.write_port_register(cycle)
        push = self.advance(cycle, room)

        if was_idle and full:
            oldest = min(full, key=lambda index: (self.buffers[index].closed_at,
                                                  self.buffers[index].region))
            self.start_analysis(cycle, oldest)

        self.port_register = ports
        if pop:
            self.fifo.popleft()
        if push is not None:
            self.fifo.append(push)
            self.log[-1]["records"] += 1
            self.note(cycle, "push %s" % record_text(push))

    # CAPTURE

    def write_port_register(self, cycle):
        ports = self.port_register
        if ports is None:
            return

        # A close and the first row of the next region can arrive together.
        # The close is applied first, so the new region takes the other buffer.
        if ports["close"]:
            self.close_buffer(cycle, cut=True)

        if not ports["valid"]:
            return
        if ports["first"]:
            free = [index for index, buffer in enumerate(self.buffers) if buffer.state == FREE]
            assert free, "region assigned to engine %d with no free buffer" % self.number
            self.capture = free[0]
            buffer = self.buffers[self.capture]
            buffer.state = CAPTURE
            buffer.written = 0
            buffer.tag = ports["tag"]
            buffer.spare_rows = ports["spare_rows"]
            buffer.spare_columns = ports["spare_columns"]
            buffer.short = False
            buffer.cut = False
            buffer.repeated = False
            buffer.region = ports["region"]
        assert self.capture is not None, \
            "row written to engine %d with no open region" % self.number

        buffer = self.buffers[self.capture]
        self.note(cycle, "write row %d buffer %d" % (ports["row"], self.capture))
        if (buffer.written >> ports["row"]) & 1:
            buffer.repeated = True
        buffer.written |= 1 << ports["row"]
        buffer.rows[ports["row"]] = ports["data"]
        if ports["last"]:
            self.close_buffer(cycle, cut=False)

    def close_buffer(self, cycle, cut):
        assert self.capture is not None, \
            "close sent to engine %d with no open region" % self.number
        buffer = self.buffers[self.capture]
        buffer.state = FULL
        buffer.cut = cut
        buffer.short = buffer.written != ALL_ROWS
        buffer.closed_at = cycle
        self.note(cycle, "close buffer %d%s, full from the next cycle" % (self.capture,
                                                                      " as cut" if cut else ""))
        self.capture = None

    # ANALYSIS

    def start_analysis(self, cycle, index):
        buffer = self.buffers[index]
        buffer.state = ANALYSIS
        self.active = index
        self.phase = PASS
        self.cycle = 0
        self.pass_number = 0
        self.rows_left = buffer.spare_rows
        self.columns_left = buffer.spare_columns
        self.row_mask = 0
        self.column_mask = 0
        self.macro_output = None
        self.row_register = None
        self.clear_pass()
        self.note(cycle, "buffer %d analysis starts in the next cycle" % index)
        self.log.append({"region": buffer.region, "engine": self.number, "start": cycle + 1,
                         "records": 0})

    def clear_pass(self):
        self.new_rows = 0
        self.new_columns = 0
        self.counters = [0] * ROW_BITS
        self.occupied = 0
        self.new_row_count = 0
        self.new_column_count = 0
        self.outcome = None

    def masked_read(self, row):
        if (self.row_mask >> row) & 1:
            return 0
        return self.buffers[self.active].read(row) & ~self.column_mask

    def advance(self, cycle, room):
        if self.phase == PASS:
            self.advance_pass(cycle)
            return None
        if self.phase == ROWS_STEP:
            return self.advance_lines(self.repair_rows, KIND_ROW, COLUMNS_STEP, room)
        if self.phase == COLUMNS_STEP:
            return self.advance_lines(self.repair_columns, KIND_COLUMN, SURVIVORS_STEP, room)
        if self.phase == SURVIVORS_STEP:
            return self.advance_survivors(room)
        if self.phase == END_STEP:
            return self.advance_end(cycle, room)
        return None

    def advance_pass(self, cycle):
        step = self.cycle - PASS_CYCLES * self.pass_number

        # counting stage, row k in the row register in cycle k + 2
        if self.row_register is not None:
            row, bits = self.row_register
            if bits.bit_count() > self.columns_left:
                self.new_rows |= 1 << row
            if bits:
                self.occupied |= 1 << row
            counters = self.counters
            for column in set_bits(bits):
                if counters[column] < COUNTER_MAX:
                    counters[column] += 1

        # macro output to row register
        row_register = None
        if self.macro_output is not None:
            row_register = (self.macro_output, self.masked_read(self.macro_output))
        self.row_register = row_register

        # read issue
        self.macro_output = step if step < ROWS else None

        # end-of-pass evaluation
        if step == EVALUATION_END - 3:
            for column in range(ROW_BITS):
                if self.counters[column] > self.rows_left:
                    self.new_columns |= 1 << column
        elif step == EVALUATION_END - 2:
            self.new_row_count = self.new_rows.bit_count()
            self.new_column_count = self.new_columns.bit_count()
        elif step == EVALUATION_END - 1:
            if self.new_row_count > self.rows_left or self.new_column_count > self.columns_left:
                self.outcome = UNREPAIRABLE
            elif self.new_row_count + self.new_column_count == 0:
                self.outcome = SETTLED
            else:
                self.outcome = NEXT_PASS
        elif step == EVALUATION_END and self.outcome == NEXT_PASS:
            self.rows_left -= self.new_row_count
            self.columns_left -= self.new_column_count
            self.row_mask |= self.new_rows
            self.column_mask |= self.new_columns

        self.cycle += 1
        if step < PASS_CYCLES - 1:
            return

        # pass end
        self.pass_number += 1
        self.note(cycle, "pass %d ends, %s, rows left %d, columns left %d"
                  % (self.pass_number, ("next pass", "settled", "unrepairable")[self.outcome],
                     self.rows_left, self.columns_left))
        if self.outcome == NEXT_PASS:
            self.clear_pass()
            return
        entry = self.log[-1]
        entry["passes"] = self.pass_number
        entry["extraction_start"] = cycle + 1
        self.status = STATUS_REPAIRABLE
        self.survivors = 0
        if self.outcome == UNREPAIRABLE:
            self.status = STATUS_UNREPAIRABLE
            self.phase = END_STEP
            return
        self.repair_rows = list(set_bits(self.row_mask))
        self.repair_columns = list(set_bits(self.column_mask))
        self.fetch_rows = list(set_bits(self.occupied))
        self.bound = 2 * self.rows_left * self.columns_left
        self.bound_reached = False
        self.in_flight = []
        self.arrived = None
        self.held = []
        self.current = None
        self.phase = ROWS_STEP

    # EXTRACTION

    def record(self, kind, payload):
        return make_record(kind, self.buffers[self.active].tag, payload)

    def advance_lines(self, lines, kind, following, room):
        if not lines:
            self.phase = following
            return None
        if room:
            return self.record(kind, lines.pop(0))
        return None

    def advance_survivors(self, room):
        current = self.current
        held = self.held
        arrived = self.arrived
        if self.bound_reached or (not self.fetch_rows and not self.in_flight and arrived is None
                                  and not held and current is None):
            self.in_flight = []
            self.arrived = None
            self.phase = END_STEP
            return None

        # emit
        push = None
        current_free = current is None
        if current is not None and room:
            row, bits = current
            low = bits & -bits
            push = self.record(KIND_FAIL, (row << 8) | (low.bit_length() - 1))
            self.survivors += 1
            if self.survivors == self.bound + 1:
                self.bound_reached = True
                self.status = STATUS_OVER_BOUND
            bits ^= low
            if bits:
                self.current = (row, bits)
            else:
                self.current = None
                current_free = True

        # the arriving row goes to current or the held row; with both busy it is dropped, with the
        # fetch behind it, and both are fetched again in order
        if current_free and held:
            self.current = held.pop(0)
        elif current_free and arrived is not None:
            self.current = arrived
            arrived = None
        if arrived is not None and len(held) < HELD_ROWS:
            held.append(arrived)
        elif arrived is not None:
            self.dropped_rows += 1
            self.fetch_rows = [arrived[0]] + [entry[0] for entry in self.in_flight] + self.fetch_rows
            self.in_flight = []

        # fetch, one row a cycle: a row fetched in cycle t leaves the macros in cycle t + 2
        issue = None
        if self.fetch_rows:
            row = self.fetch_rows.pop(0)
            issue = [row, self.masked_read(row), EXTRACT_LATENCY - 1]
        self.arrived = None
        for entry in self.in_flight:
            entry[2] -= 1
        if self.in_flight and self.in_flight[0][2] == 0:
            row, bits, _ = self.in_flight.pop(0)
            self.arrived = (row, bits)
        if issue is not None:
            self.in_flight.append(issue)
        return push

    def advance_end(self, cycle, room):
        if not room:
            return None
        buffer = self.buffers[self.active]
        payload = end_payload(self.status, buffer.short, buffer.cut, buffer.repeated,
                              self.pass_number, buffer.spare_rows - self.rows_left,
                              buffer.spare_columns - self.columns_left, self.survivors)
        self.log[-1]["end"] = cycle
        self.note(cycle, "buffer %d free from the next cycle" % self.active)
        buffer.state = FREE
        self.phase = IDLE
        self.active = None
        return make_record(KIND_END, buffer.tag, payload)


# MERGE

class MergeNode:
    def __init__(self, column):
        self.column = column
        self.slots = ["upstream"] * (2 * column) + [2 * column, 2 * column + 1]
        self.pointer = 0
        self.fifo = collections.deque()
        self.buffer = collections.deque()

    def choose(self, valid):
        """Slot taken in this cycle, given the valid input names, or None."""
        if len(self.fifo) >= NODE_FIFO_DEPTH:
            return None
        count = len(self.slots)
        for offset in range(count):
            slot = (self.pointer + offset) % count
            if self.slots[slot] in valid:
                return slot
        return None


# TOP

class Prefilter:
    def __init__(self, engines=8, spare_rows=8, spare_columns=8, enable=None):
        assert engines in (6, 8)
        self.engine_count = engines
        self.columns = engines // 2
        self.spare_rows = min(spare_rows, 8)
        self.spare_columns = min(spare_columns, 8)
        self.enable = ((1 << engines) - 1) if enable is None else enable & ((1 << engines) - 1)

        self.input_fifo = collections.deque()
        self.open_engine = None
        self.last = engines - 1
        self.hold_off = [0] * engines
        self.dispatch_register = None
        self.stages = [None] * self.columns
        self.engines = [Engine(number) for number in range(engines)]
        self.flag_pipes = [[True] * (number // 2 + 1) for number in range(engines)]
        self.nodes = [MergeNode(column) for column in range(self.columns)]
        self.output_fifo = collections.deque()

        self.regions = []
        self.dropped = 0
        self.waiting_cycles = 0
        self.hold_off_waits = 0
        self.closes = []
        self.trace = None

    def enable_trace(self):
        self.trace = []
        for engine in self.engines:
            engine.trace = self.trace

    def note(self, cycle, text):
        if self.trace is not None:
            self.trace.append((cycle, text))

    @property
    def fr_ready(self):
        return len(self.input_fifo) < INPUT_FIFO_DEPTH

    @property
    def res_valid(self):
        return bool(self.output_fifo)

    def idle(self):
        return (not self.input_fifo and self.dispatch_register is None
                and all(stage is None for stage in self.stages)
                and all(engine.idle for engine in self.engines)
                and all(all(pipe) for pipe in self.flag_pipes)
                and not any(self.hold_off)
                and all(not node.fifo and not node.buffer for node in self.nodes)
                and not self.output_fifo)

    def available(self, engine):
        return ((self.enable >> engine) & 1 and self.flag_pipes[engine][-1]
                and self.hold_off[engine] == 0)

    def wait_reason(self):
        for engine in range(self.engine_count):
            if (self.enable >> engine) & 1 and self.flag_pipes[engine][-1] \
                    and self.hold_off[engine]:
                return "hold_off"
        return "buffer"

    def dispatch(self, cycle):
        """Decision on the head row: (pop, dispatch register value, engine assigned)."""
        if not self.input_fifo:
            return False, None, None
        head = self.input_fifo[0]
        close = None

        if head.first:
            if self.open_engine is not None:
                close = self.open_engine
                self.open_engine = None
            chosen = None
            for offset in range(1, self.engine_count + 1):
                engine = (self.last + offset) % self.engine_count
                if self.available(engine):
                    chosen = engine
                    break
            if close is not None:
                self.closes.append({"cycle": cycle, "engine": close, "assigned": chosen,
                                    "reason": self.wait_reason()})
            if close is not None:
                self.note(cycle, "dispatch close engine %d" % close)
            if chosen is None:
                self.waiting_cycles += 1
                self.note(cycle, "dispatch region start waits (%s)" % self.wait_reason())
                if self.wait_reason() == "hold_off":
                    self.hold_off_waits += 1
                if close is None:
                    return False, None, None
                return False, {"valid": False, "close": close}, None
            self.last = chosen
            region = len(self.regions)
            self.note(cycle, "dispatch assign region %d to engine %d, row %d" % (region, chosen,
                                                                                head.row))
            self.regions.append({"region": region, "engine": chosen, "assigned": cycle,
                                 "tag": head.tag})
            register = {"valid": True, "close": close, "engine": chosen, "first": True,
                        "tag": head.tag, "spare_rows": self.spare_rows,
                        "spare_columns": self.spare_columns, "region": region}
            if not head.last:
                self.open_engine = chosen
        elif self.open_engine is not None:
            register = {"valid": True, "close": None, "engine": self.open_engine,
                        "first": False, "tag": head.tag, "spare_rows": 0,
                        "spare_columns": 0, "region": None}
            chosen = None
            self.note(cycle, "dispatch send row %d to engine %d" % (head.row, self.open_engine))
            if head.last:
                self.open_engine = None
        else:
            self.dropped += 1
            self.note(cycle, "dispatch drop row %d" % head.row)
            return True, None, None

        register.update({"row": head.row, "data": head.data, "last": head.last})
        return True, register, chosen

    def engine_ports(self, number):
        stage = self.stages[number // 2]
        if stage is None:
            return None
        valid = stage["valid"] and stage["engine"] == number
        close = stage["close"] == number
        if not valid and not close:
            return None
        ports = {"valid": valid, "close": close}
        if valid:
            for name in ("row", "data", "first", "last", "tag", "spare_rows",
                         "spare_columns", "region"):
                ports[name] = stage[name]
        return ports

    def step(self, cycle, beat, res_ready):
        """One clk_core cycle. beat is the row presented (fr_valid high) or None."""
        fr_ready = self.fr_ready
        accepted = beat is not None and fr_ready
        res_valid = self.res_valid
        transfer = self.output_fifo[0] if res_valid and res_ready else None
        if accepted:
            self.note(cycle, "accept row %d%s%s tag %d" % (beat.row, " first" if beat.first else "",
                                                          " last" if beat.last else "", beat.tag))
        if transfer is not None:
            self.note(cycle, "res transfer engine %d %s" % ((transfer >> 29) & 7,
                                                           record_text(transfer)))

        # dispatcher decision on the head row
        pop, register, assigned = self.dispatch(cycle)

        # merge decisions
        engine_pops = [False] * self.engine_count
        node_pops = [False] * self.columns
        node_pushes = [None] * self.columns
        buffer_pops = [False] * self.columns
        buffer_pushes = [None] * self.columns
        pointers = [node.pointer for node in self.nodes]

        # hops into the upstream buffers, on the counts at the start of the cycle
        for node in self.nodes[1:]:
            upstream = self.nodes[node.column - 1]
            if upstream.fifo and len(node.buffer) < UPSTREAM_BUFFER_DEPTH:
                node_pops[upstream.column] = True
                buffer_pushes[node.column] = upstream.fifo[0]

        # grants, each from its own node's state
        for node in self.nodes:
            valid = set()
            if node.buffer:
                valid.add("upstream")
            for number in (2 * node.column, 2 * node.column + 1):
                if self.engines[number].fifo:
                    valid.add(number)
            slot = node.choose(valid)
            if slot is None:
                continue
            source = node.slots[slot]
            pointers[node.column] = (slot + 1) % len(node.slots)
            self.note(cycle, "node %d takes slot %d (%s)" % (node.column, slot,
                                                            "engine %s" % source
                                                            if source != "upstream"
                                                            else source))
            if source == "upstream":
                buffer_pops[node.column] = True
                node_pushes[node.column] = node.buffer[0]
            else:
                engine_pops[source] = True
                node_pushes[node.column] = self.engines[source].fifo[0] | (source << 29)
        last_node = self.nodes[-1]
        output_take = len(self.output_fifo) < OUTPUT_FIFO_DEPTH and bool(last_node.fifo)
        if output_take:
            node_pops[-1] = True

        # engines and returning flags
        flags = [engine.buffer_free for engine in self.engines]
        for engine in self.engines:
            engine.step(cycle, self.engine_ports(engine.number), engine_pops[engine.number])
        for number, pipe in enumerate(self.flag_pipes):
            pipe.insert(0, flags[number])
            pipe.pop()

        # merge and output update
        if transfer is not None:
            self.output_fifo.popleft()
        if output_take:
            self.output_fifo.append(last_node.fifo[0])
        for node in self.nodes:
            if node_pops[node.column]:
                node.fifo.popleft()
            if node_pushes[node.column] is not None:
                node.fifo.append(node_pushes[node.column])
            if buffer_pops[node.column]:
                node.buffer.popleft()
            if buffer_pushes[node.column] is not None:
                node.buffer.append(buffer_pushes[node.column])
            node.pointer = pointers[node.column]

        # spine
        self.stages = [self.dispatch_register] + self.stages[:-1]
        self.dispatch_register = register

        # hold-off, 12 in the cycle after an assignment and available again at 0
        self.hold_off = [max(0, count - 1) for count in self.hold_off]
        if assigned is not None:
            self.hold_off[assigned] = HOLD_OFF

        # input buffer
        if pop:
            self.input_fifo.popleft()
        if accepted:
            self.input_fifo.append(beat)

        return accepted, fr_ready, res_valid, transfer


# CASE RUN

CaseRun = collections.namedtuple(
    "CaseRun",
    "records fr_ready_changes res_valid_changes accept_cycles last_cycle regions dropped "
    "engine_logs dropped_rows waiting_cycles model")


def run_case(beats, ready, spare_rows, spare_columns, enable, engines=8, cycle_limit=200000,
             trace=False):
    model = Prefilter(engines, spare_rows, spare_columns, enable)
    if trace:
        model.enable_trace()
    records = []
    fr_ready_changes = []
    res_valid_changes = []
    accept_cycles = []
    previous_ready = True
    previous_valid = False
    index = 0
    present_from = beats[0].gap if beats else None
    cycle = 0
    last_cycle = None

    while last_cycle is None or cycle <= last_cycle:
        beat = None
        if index < len(beats) and cycle >= present_from:
            beat = beats[index]
        accepted, fr_ready, res_valid, transfer = model.step(cycle, beat,
                                                             ready[cycle % len(ready)])
        if fr_ready != previous_ready:
            fr_ready_changes.append(cycle)
            previous_ready = fr_ready
        if res_valid != previous_valid:
            res_valid_changes.append(cycle)
            previous_valid = res_valid
        if transfer is not None:
            records.append((cycle, transfer))
        if accepted:
            accept_cycles.append(cycle)
            index += 1
            if index < len(beats):
                present_from = cycle + 1 + beats[index].gap
        cycle += 1
        if last_cycle is None and index == len(beats) and model.idle():
            idle_cycle = cycle
            last_cycle = cycle + 20
        if cycle > cycle_limit:
            raise RuntimeError("case did not drain within %d cycles" % cycle_limit)

    logs = sorted((entry for engine in model.engines for entry in engine.log),
                  key=lambda entry: entry["region"])
    assert not records or records[-1][0] < idle_cycle
    assert not res_valid_changes or res_valid_changes[-1] <= idle_cycle
    assert not fr_ready_changes or fr_ready_changes[-1] < idle_cycle
    return CaseRun(records, fr_ready_changes, res_valid_changes, accept_cycles, last_cycle,
                   model.regions, model.dropped, logs,
                   sum(engine.dropped_rows for engine in model.engines),
                   model.waiting_cycles, model)


def check_case(beats, run, spare_rows, spare_columns):
    """Holds the cycle model's record stream to the algorithmic reference."""
    regions, dropped = frame_regions(beats)
    assert len(regions) == len(run.regions), \
        "model admitted %d regions, framing gives %d" % (len(run.regions), len(regions))
    assert dropped == run.dropped, \
        "model dropped %d rows, framing gives %d" % (run.dropped, dropped)

    expected = collections.defaultdict(list)
    results = []
    for region, admitted in zip(regions, run.regions):
        result = analyse_region(region.rows, min(spare_rows, 8), min(spare_columns, 8))
        results.append(result)
        expected[admitted["engine"]] += region_records(result, region.tag, region.short,
                                                       region.cut, region.repeated,
                                                       admitted["engine"])
    seen = collections.defaultdict(list)
    for cycle, word in run.records:
        seen[(word >> 29) & 7].append(word)
    for engine in set(expected) | set(seen):
        assert seen[engine] == expected[engine], \
            "engine %d records differ from the reference" % engine
    for log, result in zip(run.engine_logs, results):
        assert log["passes"] == result.passes
    return regions, results
