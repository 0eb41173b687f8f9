"""Register-level reference model of DIFRX, clock-exact at the ports."""

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
FRAC_MASK = (1 << 30) - 1

NOMINAL_RATIO = 0x40000000
RATIO_MIN = 0x20000000
RATIO_MAX = 0x7FFFFFFF
ACC_STEP = 19547

DATA_CLASS = (0x005A1C40, 0x00000001)
CONFIG_CLASS = (0x005A1C40, 0x000000C0)

# register map
STREAM_ID = 0x00
STREAM_CTRL = 0x04
LOOP_GAIN = 0x08
TARGET_FILL = 0x0C
PORT_CTRL = 0x10

# message kinds, as coded on msg_kind
RATIO, STOP, LOAD = 0, 1, 2
KIND_NAMES = {RATIO: "ratio", STOP: "stop", LOAD: "load"}

# writer states
HEADER = "HEADER"
WAIT = "WAIT"
DECIDE = "DECIDE"
STOPPING = "STOP"
OVERFLOW = "OVERFLOW"
FILL = "FILL"
PAYLOAD = "PAYLOAD"
CONFIG = "CONFIG"
DROP = "DROP"
READY_STATES = (HEADER, PAYLOAD, CONFIG, DROP)

REQUEST_CYCLES = 12
MOVED_MASK_CYCLES = 16
STALL_CYCLES = 64


# Numbers and positions

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def d(a, b):
    """Signed 16-bit distance from b to a."""
    value = (a - b) & MASK16
    return value - 0x10000 if value & 0x8000 else value


def gray(value):
    return value ^ (value >> 1)


def gray_decode(code):
    code ^= code >> 1
    code ^= code >> 2
    code ^= code >> 4
    code ^= code >> 8
    return code


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def loop_error(time, fill, read):
    return d((time - fill) & MASK16, read)


def loop_integrate(integ, error, ki):
    return saturate(integ + ((error << 30) >> ki), 32)


def loop_ratio(integ, error, kp):
    return max(RATIO_MIN, min(RATIO_MAX, NOMINAL_RATIO + integ + ((error << 30) >> kp)))


def load_ratio(integ):
    """Ratio of a load message: the integrator's ratio, without the proportional part."""
    return max(RATIO_MIN, min(RATIO_MAX, NOMINAL_RATIO + integ))


def loop_update(integ, error, kp, ki):
    """One loop update: returns the new (integ, ratio)."""
    integ = loop_integrate(integ, error, ki)
    return integ, loop_ratio(integ, error, kp)


# Farrow resampler

def farrow_coefficients(xm1, x0, x1, x2, order):
    if order == 3:
        return (-xm1 + 3 * x0 - 3 * x1 + x2,
                2 * xm1 - 5 * x0 + 4 * x1 - x2,
                x1 - xm1,
                2 * x0)
    return (0,
            xm1 - x0 - x1 + x2,
            -xm1 - x0 + 3 * x1 - x2,
            2 * x0)


def horner(h, mu, coefficient):
    return ((h * mu) >> 16) + coefficient


def farrow_output(h3):
    return saturate((h3 + 1) >> 1, 16)


def farrow(window, mu, order=3):
    """Interpolate the 16-bit samples (xm1, x0, x1, x2) at mu (16-bit, unsigned)."""
    c3, c2, c1, c0 = farrow_coefficients(*window, order)
    return farrow_output(horner(horner(horner(c3, mu, c2), mu, c1), mu, c0))


def farrow_word(words, mu, order=3):
    """Interpolate a window of four 32-bit {I, Q} words into one output word."""
    i = farrow([signed(w >> 16, 16) for w in words], mu, order)
    q = farrow([signed(w, 16) for w in words], mu, order)
    return ((i & MASK16) << 16) | (q & MASK16)


# Packets

def pack_sample(i, q):
    return ((i & MASK16) << 16) | (q & MASK16)


def unpack_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


def header_word(size, packet_type=1, class_present=1, trailer=0, tsi=0, tsf=1, count=0):
    return ((packet_type << 28) | (class_present << 27) | (trailer << 26) | (tsi << 22)
            | (tsf << 20) | ((count & 15) << 16) | (size & MASK16))


def packet_beats(header, stream_id, class_id, timestamp, payload):
    """Beats (last, data64) of a packet whose payload is given as (word0, word1) pairs."""
    words = [(header, stream_id), class_id, ((timestamp >> 32) & MASK32, timestamp & MASK32)]
    words += list(payload)
    beats = [(0, ((w0 & MASK32) << 32) | (w1 & MASK32)) for w0, w1 in words]
    beats[-1] = (1, beats[-1][1])
    return beats


def data_packet(stream_id, timestamp, samples, header=None, class_id=DATA_CLASS, count=0):
    """Beats of a data packet; samples are (I, Q) pairs or 32-bit words, an even number."""
    words = [s if isinstance(s, int) else pack_sample(*s) for s in samples]
    if len(words) % 2:
        raise ValueError("a data packet carries an even number of samples")
    payload = list(zip(words[0::2], words[1::2]))
    if header is None:
        header = header_word(6 + 2 * len(payload), count=count)
    return packet_beats(header, stream_id, class_id, timestamp, payload)


def config_packet(writes, stream_id=0, timestamp=0, header=None):
    """Beats of a configuration packet with one register write (address, data) per beat."""
    if header is None:
        header = header_word(6 + 2 * len(writes))
    return packet_beats(header, stream_id, CONFIG_CLASS, timestamp, list(writes))


def loop_gain(kp, ki):
    return (kp & 31) | ((ki & 31) << 8)


def schedule(packets, earliest=0):
    """Beats (earliest, last, data) for the case, all presented from pclk edge `earliest`."""
    return [(earliest, last, data) for packet in packets for last, data in packet]


# Registers

class Registers:
    """One domain's registers; copy() gives the set that the next edge writes."""

    def copy(self):
        other = object.__new__(Registers)
        other.__dict__ = {name: value[:] if type(value) is list else value
                          for name, value in self.__dict__.items()}
        return other

    def snapshot(self, names=None):
        items = self.__dict__.items()
        return {name: value[:] if type(value) is list else value
                for name, value in items if names is None or name in names}


class DesignFault(Exception):
    """The model found a condition the specification rules out, such as unknown data shown valid."""


# Packet domain (pclk)

def packet_reset_registers():
    r = Registers()

    # parser input and second stage
    r.in_accept = 0
    r.in_data = 0
    r.in_last = 0
    r.in_number = 0
    r.in_tag = None
    r.in_stream = 0
    r.in_beat = None
    r.st_accept = 0
    r.st_data = 0
    r.st_last = 0
    r.st_number = 0
    r.st_tag = None
    r.st_stream = 0
    r.st_beat = None
    r.beat_count = 0

    # header, class and arrival capture
    r.header_fault = "header"
    r.header_payload = 0
    r.header_stream = None
    r.header_beat = None
    r.packet_class = "unknown"
    r.capture_read = [0] * 4
    r.capture_usable = [0] * 4
    r.capture_moved = [0] * 2

    # configuration
    r.stream_id = [0] * 4
    r.stream_enable = [0] * 4
    r.kp = [8] * 4
    r.ki = [16] * 4
    r.target_fill = [256] * 4
    r.port_enable = [0] * 2

    # writer
    r.state = HEADER
    r.tready = 0
    r.cursor = 0
    r.packet_stream = 0
    r.packet_time = 0
    r.packet_fill = 0
    r.packet_payload = 0
    r.packet_gap = 0
    r.acquiring = 0
    r.fill_left = 0
    r.bank_write = None

    # per stream
    r.write_count = [0] * 4
    r.first = [0] * 4
    r.acquired = [0] * 4
    r.old_count = [0] * 4
    r.stop_pending = [0] * 4
    r.load_pending = [0] * 4
    r.ratio_pending = [0] * 4
    r.load_position = [0] * 4
    r.load_first = [0] * 4
    r.rebase = [0] * 4
    r.integ = [0] * 4
    r.ratio = [0] * 4

    # message channels
    r.req = [0] * 4
    r.kind = [RATIO] * 4
    r.msg_position = [0] * 4
    r.msg_first = [0] * 4
    r.msg_ratio = [0] * 4
    r.ack_meta = [0] * 4
    r.ack_sync = [0] * 4
    r.ack_unequal = [0] * 4

    # read counts
    r.rcount_meta = [0] * 4
    r.rcount_sync = [0] * 4
    r.rcount = [0] * 4

    # stall detection and reset requests, per port
    r.count_meta = [0] * 2
    r.count_sync = [0] * 2
    r.count_last = [0] * 2
    r.moved_history = [0] * 2
    r.moved_mask = [0] * 2
    r.stall_timer = [0] * 2
    r.stalled = [0] * 2
    r.stall_request = [0] * 2
    r.config_request = [0] * 2

    # loop datapath
    r.loop_start = None
    r.loop_error = None
    r.loop_integ = None
    r.acc = 0
    return r


class PacketDomain:
    name = "pclk"

    def __init__(self, sim):
        self.sim = sim
        self.r = packet_reset_registers()
        self.sync = (0, 0)

    def clear(self):
        self.r = packet_reset_registers()
        self.sync = (0, 0)

    def prepare(self, k):
        sim = self.sim
        c = self.r
        meta, out = self.sync
        self.next_sync = (1, meta) if sim.rst_n else (0, 0)
        self.writes = []
        self.transfer = None
        if not out:
            self.next = c
            return

        n = c.copy()
        self.edge = k
        beat, last, data = sim.source(k)
        accept = beat is not None and c.tready
        if accept:
            self.transfer = beat

        # channel state before the edge
        busy = [c.req[s] != c.ack_sync[s] or c.ack_unequal[s] for s in range(4)]
        load_flight = [busy[s] and c.kind[s] == LOAD for s in range(4)]
        reff = [c.load_position[s] if c.load_pending[s] or load_flight[s] else c.rcount[s]
                for s in range(4)]
        reset_request = [c.stall_request[p] > 0 or c.config_request[p] > 0 for p in range(2)]
        moved = [c.count_sync[p] != c.count_last[p] and not c.moved_mask[p] for p in range(2)]

        # Where two steps write the same flag at one edge the later step wins: a send clears
        # first, then restart and stall reset, loop, commit, decision and register writes.
        self.crossings(c, n)
        self.senders(c, n, busy, reset_request)
        self.stall_detection(c, n, moved)
        self.loop(c, n)
        self.parser(c, n, accept, beat, last, data, load_flight)
        self.bank_write_edge(c, n)
        self.writer(c, n, accept, beat, last, busy, load_flight, reff, reset_request)
        if c.st_accept and c.st_tag == CONFIG:
            self.register_write(c, n)

        n.acc = (c.acc + ACC_STEP) & MASK32
        n.tready = int(n.state in READY_STATES)
        self.next = n

    def commit(self):
        self.r = self.next
        self.sync = self.next_sync
        memory = self.sim.memory
        for stream, address, even, odd in self.writes:
            memory[stream][0][address] = even
            memory[stream][1][address] = odd

    # Crossings from the ports

    def crossings(self, c, n):
        ports = self.sim.ports
        for s in range(4):
            port = ports[s >> 1].r
            n.rcount_meta[s] = gray(port.base[s & 1])
            n.rcount_sync[s] = c.rcount_meta[s]
            n.rcount[s] = gray_decode(c.rcount_sync[s])
            n.ack_meta[s] = port.ack[s & 1]
            n.ack_sync[s] = c.ack_meta[s]
            n.ack_unequal[s] = int(c.req[s] != c.ack_sync[s])
        for p in range(2):
            n.count_meta[p] = gray(ports[p].r.count)
            n.count_sync[p] = c.count_meta[p]
            n.count_last[p] = c.count_sync[p]

    # Message senders

    def senders(self, c, n, busy, reset_request):
        for s in range(4):
            if busy[s] or reset_request[s >> 1]:
                continue
            if c.stop_pending[s]:
                kind = STOP
                n.stop_pending[s] = 0
            elif c.load_pending[s]:
                kind = LOAD
                n.load_pending[s] = 0
                n.msg_position[s] = c.load_position[s]
                n.msg_first[s] = c.load_first[s]
            elif c.ratio_pending[s]:
                kind = RATIO
            else:
                continue
            n.ratio_pending[s] = 0
            n.kind[s] = kind
            n.msg_ratio[s] = load_ratio(c.integ[s]) if kind == LOAD else c.ratio[s]
            n.req[s] = 1 - c.req[s]
            self.sim.record_message(self.edge, s, kind, c, n.msg_ratio[s])

    # Stall detection, stall reset and restart

    def stall_detection(self, c, n, moved):
        for p in range(2):
            n.moved_history[p] = ((c.moved_history[p] << 1) | moved[p]) & 15
            n.moved_mask[p] = max(c.moved_mask[p] - 1, 0)
            n.stall_request[p] = max(c.stall_request[p] - 1, 0)
            n.config_request[p] = max(c.config_request[p] - 1, 0)
            if moved[p]:
                n.stall_timer[p] = 0
                if c.stalled[p]:
                    self.restart(c, n, p)
                continue
            n.stall_timer[p] = (c.stall_timer[p] + 1) & (STALL_CYCLES - 1)
            if c.stall_timer[p] == STALL_CYCLES - 1:
                self.stall_reset(c, n, p)

    def restart(self, c, n, p):
        n.stalled[p] = 0
        loaded = []
        for s in (2 * p, 2 * p + 1):
            if c.acquired[s]:
                n.load_pending[s] = 1
                n.load_position[s] = (c.rebase[s] + (c.acc >> 16)) & MASK16
                n.load_first[s] = c.first[s]
                loaded.append((s, n.load_position[s]))
        self.sim.record_port_event(p, "restart", self.edge, loads=loaded)

    def stall_reset(self, c, n, p):
        n.stall_request[p] = REQUEST_CYCLES
        n.stalled[p] = 1
        n.moved_mask[p] = MOVED_MASK_CYCLES
        requeued = []
        for s in (2 * p, 2 * p + 1):
            # a message still waiting for its acknowledge is lost with the port reset
            if c.req[s] != c.ack_sync[s]:
                if c.kind[s] == STOP:
                    n.stop_pending[s] = 1
                elif c.kind[s] == LOAD:
                    n.load_pending[s] = 1
                else:
                    n.ratio_pending[s] = 1
                requeued.append((s, KIND_NAMES[c.kind[s]]))
            n.req[s] = 0
            n.kind[s] = STOP
        self.sim.record_port_event(p, "stall", self.edge, requeued=requeued)

    def config_reset(self, n, p):
        n.config_request[p] = REQUEST_CYCLES
        n.moved_mask[p] = MOVED_MASK_CYCLES
        for s in (2 * p, 2 * p + 1):
            n.acquired[s] = 0
            n.stop_pending[s] = 0
            n.load_pending[s] = 0
            n.ratio_pending[s] = 0
            n.req[s] = 0
            n.kind[s] = STOP
        self.sim.record_port_event(p, "config_reset", self.edge)

    # Loop datapath

    def loop(self, c, n):
        n.loop_start = None
        n.loop_error = None
        n.loop_integ = None
        if c.loop_start:
            s, time, fill, read, kp, ki = c.loop_start
            n.loop_error = (s, loop_error(time, fill, read), kp, ki)
        if c.loop_error:
            s, error, kp, ki = c.loop_error
            n.integ[s] = loop_integrate(c.integ[s], error, ki)
            n.loop_integ = (s, error, kp)
        if c.loop_integ:
            s, error, kp = c.loop_integ
            n.ratio[s] = loop_ratio(c.integ[s], error, kp)
            n.ratio_pending[s] = 1
            self.sim.loop_updates[s].append(
                {"edge": self.edge, "error": error, "integ": c.integ[s], "ratio": n.ratio[s]})

    # Parser

    def parser(self, c, n, accept, beat, last, data, load_flight):
        if c.state == PAYLOAD:
            tag = PAYLOAD
        elif c.state == CONFIG:
            tag = CONFIG
        else:
            tag = None
        n.in_accept = int(accept)
        n.in_data = data
        n.in_last = last
        n.in_number = c.beat_count
        n.in_tag = tag
        n.in_stream = c.packet_stream
        n.in_beat = beat
        if accept:
            n.beat_count = 0 if last else min(c.beat_count + 1, 511)

        n.st_accept = c.in_accept
        n.st_data = c.in_data
        n.st_last = c.in_last
        n.st_number = c.in_number
        n.st_tag = c.in_tag
        n.st_stream = c.in_stream
        n.st_beat = c.in_beat

        if not c.st_accept:
            return
        word0 = c.st_data >> 32
        word1 = c.st_data & MASK32
        if c.st_number == 0:
            size = word0 & MASK16
            if ((word0 >> 28) != 1 or not (word0 >> 27) & 1 or (word0 >> 26) & 1
                    or (word0 >> 22) & 3 or (word0 >> 20) & 3 != 1):
                n.header_fault = "header"
            elif size & 1 or not 8 <= size <= 518:
                n.header_fault = "size"
            else:
                n.header_fault = None
            n.header_payload = ((size - 6) >> 1) & 0x1FF
            n.header_stream = None
            for s in range(4):
                if c.stream_id[s] == word1 and c.stream_enable[s] and c.port_enable[s >> 1]:
                    n.header_stream = s
                    break
            n.header_beat = c.st_beat

            # arrival capture
            n.capture_read = c.rcount[:]
            n.capture_usable = [int(not (c.load_pending[s] or load_flight[s])) for s in range(4)]
            n.capture_moved = [int(c.moved_history[p] != 0) for p in range(2)]
        elif c.st_number == 1:
            if (word0, word1) == DATA_CLASS:
                n.packet_class = "data"
            elif (word0, word1) == CONFIG_CLASS:
                n.packet_class = "config"
            else:
                n.packet_class = "unknown"

    def register_write(self, c, n):
        address = (c.st_data >> 32) & 0xFF
        value = c.st_data & MASK32
        group, index = address & ~3, address & 3
        if group == STREAM_ID:
            n.stream_id[index] = value
            n.acquired[index] = 0
        elif group == STREAM_CTRL:
            n.stream_enable[index] = value & 1
            n.acquired[index] = 0
        elif group == LOOP_GAIN:
            n.kp[index] = value & 31
            n.ki[index] = (value >> 8) & 31
        elif group == TARGET_FILL:
            n.target_fill[index] = value & 0x7FF
        elif group == PORT_CTRL and index < 2:
            n.port_enable[index] = value & 1
            if not value & 1 or value & 2:
                n.acquired[2 * index] = 0
                n.acquired[2 * index + 1] = 0
            if value & 2:
                self.config_reset(n, index)

    # Writer

    def writer(self, c, n, accept, beat, last, busy, load_flight, reff, reset_request):
        state = c.state
        n.bank_write = None
        if state == HEADER:
            if accept and c.beat_count == 2:
                n.state = WAIT
            elif accept and last:
                self.sim.record_packet(self.edge, beat - c.beat_count, "discard",
                                       reason="tlast_in_header")
        elif state == WAIT:
            n.state = DECIDE
        elif state == DECIDE:
            self.decide(c, n, reff)
        elif state == STOPPING:
            s = c.packet_stream
            p = s >> 1
            stop_flight = busy[s] and c.kind[s] == STOP
            if (not c.stop_pending[s] and not stop_flight) or c.stalled[p]:
                n.write_count[s] = c.packet_time
                n.first[s] = c.packet_time
                n.cursor = c.packet_time
                n.state = PAYLOAD
        elif state == OVERFLOW:
            s = c.packet_stream
            p = s >> 1
            if (not c.load_pending[s] and not load_flight[s]) or c.stalled[p]:
                if c.packet_gap:
                    n.state = FILL
                    n.fill_left = c.packet_gap >> 1
                else:
                    n.state = PAYLOAD
        elif state == FILL:
            self.register_bank_write(c, n, c.packet_stream, 0, 0, reff)
            n.fill_left = c.fill_left - 1
            if c.fill_left == 1:
                n.state = PAYLOAD
        elif state in (PAYLOAD, CONFIG):
            if accept and (last or c.beat_count == c.packet_payload + 2):
                n.state = HEADER if last else DROP
        elif state == DROP:
            if accept and last:
                n.state = HEADER

        # payload beat at its edge 2
        if c.st_accept and c.st_tag == PAYLOAD:
            final = c.st_last or c.st_number == c.packet_payload + 2
            self.register_bank_write(c, n, c.st_stream, c.st_data, int(final and c.acquiring), reff)

    def decide(self, c, n, reff):
        s = c.header_stream
        time = c.st_data & MASK16
        record = {"stream": s, "time": time, "class": c.packet_class}
        if c.st_last:
            reason = "tlast"
        elif c.packet_class == "unknown":
            reason = "class"
        elif c.header_fault:
            reason = c.header_fault
        elif c.packet_class == "data" and s is None:
            reason = "unbound"
        elif c.packet_class == "data" and time & 1:
            reason = "odd_timestamp"
        else:
            reason = None
        if reason:
            n.state = HEADER if c.st_last else DROP
            self.sim.record_packet(self.edge, c.header_beat, "discard", reason=reason, **record)
            return
        n.packet_payload = c.header_payload
        if c.packet_class == "config":
            n.state = CONFIG
            self.sim.record_packet(self.edge, c.header_beat, "config", **record)
            return

        p = s >> 1
        write_count = c.write_count[s]
        read = reff[s]
        fill = c.target_fill[s]
        length = 2 * c.header_payload
        n.packet_stream = s
        n.packet_time = time
        n.packet_fill = fill
        n.acquiring = 0
        update = False

        # A stalled port's read count is held at 0, so only the write count tells an old packet
        if c.stalled[p]:
            old = d(time, write_count) < -2048
        else:
            old = d(time, read) < 0

        if not c.acquired[s] or d(time, write_count) >= 2048:
            outcome = "acquire"
            n.load_pending[s] = 0
            n.ratio_pending[s] = 0
            n.stop_pending[s] = 1
            n.acquiring = 1
            n.state = STOPPING
        elif old:
            count = c.old_count[s] + 1
            if count == 4:
                n.acquired[s] = 0
                count = 0
            n.old_count[s] = count
            n.state = DROP
            self.sim.record_packet(self.edge, c.header_beat, "old", old_count=c.old_count[s] + 1,
                                   reff=read, write_count=write_count, **record)
            return
        elif d(time, write_count) < 0:
            outcome = "late"
            n.state = PAYLOAD
            n.cursor = time
            update = True
        else:
            gap = d(time, write_count)
            n.packet_gap = gap
            n.cursor = write_count if gap else time
            record["gap"] = gap
            if not c.stalled[p] and d(time + length, read) > 2048:
                outcome = "overflow"
                n.load_pending[s] = 1
                n.load_position[s] = (time - fill) & MASK16
                n.load_first[s] = c.first[s]
                n.state = OVERFLOW
            else:
                outcome = "gap" if gap else "in_order"
                update = True
                if gap:
                    n.state = FILL
                    n.fill_left = gap >> 1
                else:
                    n.state = PAYLOAD

        # every accepted data packet, and the re-centring base for all but a late one
        n.old_count[s] = 0
        if outcome != "late":
            n.rebase[s] = (time - fill - (c.acc >> 16)) & MASK16
        exclusion = None
        if not c.acquired[s] or outcome == "acquire":
            exclusion = "not_acquired"
        elif not update:
            exclusion = "overflow"
        elif not c.capture_usable[s]:
            exclusion = "load"
        elif not c.capture_moved[p]:
            exclusion = "not_moved"
        elif c.stalled[p]:
            exclusion = "stalled"
        if exclusion is None:
            n.loop_start = (s, time, fill, c.capture_read[s], c.kp[s], c.ki[s])
        self.sim.record_packet(self.edge, c.header_beat, outcome, loop=exclusion is None,
                               exclusion=exclusion, read=c.capture_read[s], reff=read,
                               write_count=write_count, **record)

    def register_bank_write(self, c, n, s, data, commit, reff):
        position = c.cursor

        # The beat registered at the edge before moves W at this edge, so it counts as written
        write_count = c.write_count[s]
        if c.bank_write and c.bank_write[0] == s and c.bank_write[5]:
            write_count = c.bank_write[6]
        offset = d(position, write_count)
        stalled = c.stalled[s >> 1]
        if offset == 0:
            # A late packet running on past W is held to the same space limit as one in order
            enable = advance = int(c.acquiring or stalled or d(position + 2, reff[s]) <= 2048)
        elif offset > 0:
            # Only a skipped beat leaves the cursor past W, and a write here would leave a hole below it
            enable = advance = 0
        else:
            enable = int(offset >= -2048 and (d(position, reff[s]) >= 16 or stalled))
            advance = 0
        n.bank_write = (s, (position >> 1) & 1023, (data >> 32) & MASK32, data & MASK32,
                        enable, advance, (position + 2) & MASK16, commit)
        n.cursor = (position + 2) & MASK16

    def bank_write_edge(self, c, n):
        if not c.bank_write:
            return
        s, address, even, odd, enable, advance, position, commit = c.bank_write
        if enable:
            self.writes.append((s, address, even, odd))
        if advance:
            n.write_count[s] = position
            if d(position, c.first[s]) > 2048:
                n.first[s] = (c.first[s] + 2) & MASK16
        if commit:
            n.acquired[s] = 1
            n.integ[s] = 0
            n.ratio[s] = NOMINAL_RATIO
            n.load_pending[s] = 1
            n.load_position[s] = (c.packet_time - c.packet_fill) & MASK16
            n.load_first[s] = c.packet_time
            self.sim.record_commit(self.edge, s)


# Output port (sclk_a, sclk_b)

def port_reset_registers():
    r = Registers()

    # synchronisers
    r.enable_meta = 0
    r.enable = 0
    r.req_meta = [0, 0]
    r.req_sync = [0, 0]
    r.last_seen = [0, 0]
    r.ack = [0, 0]
    r.write_meta = [0, 0]
    r.write_sync = [0, 0]
    r.write_count = [0, 0]

    # position state
    r.base = [0, 0]
    r.frac = [0, 0]
    r.ratio = [0, 0]
    r.first = [0, 0]
    r.primed = [0, 0]
    r.valid = [0, 0]
    r.extra = [0, 0]
    r.slot = 0
    r.count = 0

    # read and Farrow pipeline
    r.second_read = None
    r.read_stage = (0, 0, 0, 0)
    r.word_stage = (0, 0, 0, 0, 0, 0)
    r.window_stage = (0, 0, (0, 0, 0, 0))
    r.coefficient_stage = (0, (0, 0, 0, 0), (0, 0, 0, 0))
    r.h1_stage = (0, (0, 0, 0), (0, 0, 0))
    r.h2_stage = (0, (0, 0), (0, 0))
    r.h3_stage = (0, 0)
    r.valid_pipe = (0, 0, 0, 0)

    # output register
    r.out_valid = 0
    r.out_stream = 0
    r.out_data = 0
    return r


# The output register, the slot, the enable synchroniser, the last two Farrow stages and h3_valid
# (the last valid flag) take the chip reset alone
CHIP_RESET_ONLY = ("out_valid", "out_stream", "out_data", "slot", "enable_meta", "enable", "h2_stage", "h3_stage")


def keep_chip_reset_only(source, target):
    for name in CHIP_RESET_ONLY:
        setattr(target, name, getattr(source, name))
    target.valid_pipe = target.valid_pipe[:3] + source.valid_pipe[3:]


def split_window(window):
    return ([signed(w >> 16, 16) for w in window], [signed(w, 16) for w in window])


class Port:

    def __init__(self, sim, index):
        self.sim = sim
        self.index = index
        self.name = "sclk_" + "ab"[index]
        self.r = port_reset_registers()
        self.sync = (0, 0)
        self.out_sync = (0, 0)
        self.read_data = [[None, None], [None, None]]

    # A stall reset leaves alone what only the chip reset clears
    def clear(self, outputs=True):
        held = self.r
        self.r = port_reset_registers()
        self.sync = (0, 0)
        if outputs:
            self.out_sync = (0, 0)
        else:
            keep_chip_reset_only(held, self.r)

    def prepare(self, m):
        sim = self.sim
        pk = sim.packet.r
        p = self.index
        c = self.r
        meta, out = self.sync
        if not sim.rst_n or pk.stall_request[p]:
            self.next_sync = (0, 0)
        else:
            self.next_sync = (int(not pk.config_request[p]), meta)
        out_meta, out_released = self.out_sync
        self.next_out_sync = (1, out_meta) if sim.rst_n else (0, 0)
        self.next_read_data = None
        if not out_released:
            self.next = port_reset_registers()
            return

        # A port in reset still clocks what only the chip reset clears
        n = c.copy()
        enable = c.enable
        j = c.slot
        other = 1 - j

        # synchronisers
        n.enable_meta = pk.port_enable[p]
        n.enable = c.enable_meta
        for i in (0, 1):
            s = 2 * p + i
            n.req_meta[i] = pk.req[s]
            n.req_sync[i] = c.req_meta[i]
            n.write_meta[i] = gray(pk.write_count[s] >> 1)
            n.write_sync[i] = c.write_meta[i]
            n.write_count[i] = gray_decode(c.write_sync[i]) << 1
            n.ack[i] = c.last_seen[i]

        # slot edge of stream j
        base = c.base[j]
        frac = c.frac[j]
        primed = c.primed[j] or d(base, c.first[j]) >= 0
        ahead = d(c.write_count[j], base)
        read = enable and c.valid[j] and primed and 4 <= ahead <= 2048
        # A position 2,048 past W stops there, so that d(W, base) cannot wrap back into the window
        if enable and c.valid[j] and ahead > -2048:
            total = frac + c.ratio[j]
            advance = total >> 30
            step = min(advance, 1)
            n.frac[j] = total & FRAC_MASK
            n.primed[j] = int(primed)
            n.base[j] = (base + step) & MASK16
            n.extra[j] = advance - step
        if c.extra[other]:
            n.base[other] = (c.base[other] + 1) & MASK16
            n.extra[other] = 0

        # messages win over the slot update
        for i in (0, 1):
            if c.req_sync[i] == c.last_seen[i]:
                continue
            s = 2 * p + i
            n.last_seen[i] = c.req_sync[i]
            n.ratio[i] = pk.msg_ratio[s]
            if pk.kind[s] == STOP:
                n.valid[i] = 0
            elif pk.kind[s] == LOAD:
                n.base[i] = pk.msg_position[s]
                n.frac[i] = 0
                n.first[i] = pk.msg_first[s]
                n.primed[i] = 0
                n.valid[i] = 1
                n.extra[i] = 0
            sim.applied[s].append({"edge": m, "kind": KIND_NAMES[pk.kind[s]]})
        if not enable:
            n.valid = [0, 0]

        # bank reads
        memory = sim.memory
        read_data = self.read_data
        new_read_data = None
        if read or c.second_read:
            new_read_data = [read_data[0][:], read_data[1][:]]
            if read:
                even = ((base + (base & 1)) >> 1) & 1023
                odd = (base >> 1) & 1023
                bank = memory[2 * p + j]
                new_read_data[j] = [bank[0][even], bank[1][odd]]
                n.second_read = (j, (even + 1) & 1023, (odd + 1) & 1023)
            else:
                n.second_read = None
            if c.second_read:
                i, even, odd = c.second_read
                bank = memory[2 * p + i]
                new_read_data[i] = [bank[0][even], bank[1][odd]]
        self.next_read_data = new_read_data

        # window
        n.read_stage = (int(read), (frac >> 14) & MASK16, base & 1, j)
        valid, mu, parity, i = c.read_stage
        n.word_stage = (valid, mu, parity, i, read_data[i][0], read_data[i][1])
        valid, mu, parity, i, even1, odd1 = c.word_stage
        even2, odd2 = read_data[i]
        if parity:
            window = (odd1, even1, odd2, even2)
        else:
            window = (even1, odd1, even2, odd2)
        n.window_stage = (valid, mu, window)

        # Farrow stages behind the clock gate
        if enable:
            self.farrow_stages(c, n)
        # a disabled port drops the slots entering the gated stages
        window_valid = c.window_stage[0]
        n.valid_pipe = tuple(int(v and enable) for v in (window_valid,) + c.valid_pipe[:3])

        # output register
        out_valid = c.valid_pipe[3]
        n.out_valid = out_valid
        n.out_stream = other
        if out_valid:
            if c.h3_stage is None:
                raise DesignFault(f"{self.name} edge {m}: valid sample from unwritten buffer words")
            n.out_data = (farrow_output(c.h3_stage[0]) & MASK16) << 16 | (
                farrow_output(c.h3_stage[1]) & MASK16)
        else:
            n.out_data = 0

        n.slot = other
        n.count = (c.count + 1) & 15
        if not out or not self.next_sync[1]:
            held = n
            n = port_reset_registers()
            keep_chip_reset_only(held, n)
        self.next = n

    def farrow_stages(self, c, n):
        order = self.sim.order
        _, mu, window = c.window_stage
        if None in window:
            n.coefficient_stage = None
        else:
            samples_i, samples_q = split_window(window)
            n.coefficient_stage = (mu, farrow_coefficients(*samples_i, order),
                                   farrow_coefficients(*samples_q, order))

        if c.coefficient_stage is None:
            n.h1_stage = None
        else:
            mu, (c3i, c2i, c1i, c0i), (c3q, c2q, c1q, c0q) = c.coefficient_stage
            n.h1_stage = (mu, (horner(c3i, mu, c2i), c1i, c0i), (horner(c3q, mu, c2q), c1q, c0q))

        if c.h1_stage is None:
            n.h2_stage = None
        else:
            mu, (h1i, c1i, c0i), (h1q, c1q, c0q) = c.h1_stage
            n.h2_stage = (mu, (horner(h1i, mu, c1i), c0i), (horner(h1q, mu, c1q), c0q))

        if c.h2_stage is None:
            n.h3_stage = None
        else:
            mu, (h2i, c0i), (h2q, c0q) = c.h2_stage
            n.h3_stage = (horner(h2i, mu, c0i), horner(h2q, mu, c0q))

    def commit(self):
        self.r = self.next
        self.sync = self.next_sync
        self.out_sync = self.next_out_sync
        if self.next_read_data is not None:
            self.read_data = self.next_read_data


# Simulation

class Simulator:

    def __init__(self, case, trace=False):
        self.case = case
        self.order = case.get("farrow_order", 3)
        if self.order not in (2, 3):
            raise ValueError(f"FARROW_ORDER must be 2 or 3, not {self.order}")
        self.beats = [(int(e), int(last), int(data)) for e, last, data in case["beats"]]
        self.next_beat = 0
        self.transferred = [None] * len(self.beats)
        # even and odd bank per stream; None marks a word never written
        self.memory = [([None] * 1024, [None] * 1024) for _ in range(4)]
        self.rst_n = 1
        self.packet = PacketDomain(self)
        self.ports = [Port(self, 0), Port(self, 1)]
        if trace is True:
            self.trace_names = None
        elif trace:
            self.trace_names = set(trace)
        self.trace = [] if trace else None

        self.packets = []
        self.loop_updates = [[] for _ in range(4)]
        self.port_events = [[], []]
        self.messages = [[] for _ in range(4)]
        self.applied = [[] for _ in range(4)]

    # Bench AXI source

    def source(self, k):
        b = self.next_beat
        if b < len(self.beats) and k >= self.beats[b][0]:
            return b, self.beats[b][1], self.beats[b][2]
        return None, 0, 0

    # Statistics

    def record_packet(self, edge, beat, outcome, **fields):
        self.packets.append(dict(edge=edge, beat=beat, outcome=outcome, **fields))

    def record_commit(self, edge, stream):
        self.packets.append(dict(edge=edge, beat=None, outcome="commit", stream=stream))

    def record_port_event(self, port, kind, edge, **fields):
        self.port_events[port].append(dict(kind=kind, edge=edge, **fields))

    def record_message(self, edge, stream, kind, c, ratio):
        message = {"edge": edge, "kind": KIND_NAMES[kind], "ratio": ratio}
        if kind == LOAD:
            message["position"] = c.load_position[stream]
            message["first"] = c.load_first[stream]
        self.messages[stream].append(message)

    # Clocks

    def sample_edges(self, port, t_end):
        period = self.case["sclk_period_ps"][port]
        stops = dict(self.case["stops"][port]) if self.case.get("stops") else {}
        t = self.case["sclk_offset_ps"][port]
        m = 1
        while t < t_end:
            yield m, t
            t += period + stops.get(m, 0)
            m += 1

    def run(self):
        case = self.case
        n_pclk = case["n_pclk"]
        period = case["pclk_period_ps"]
        offset = case["pclk_offset_ps"]
        t_end = offset + n_pclk * period
        never = float("inf")

        resets = []
        for assert_ps, release_ps in case.get("resets", []):
            resets.append((assert_ps, 0))
            resets.append((release_ps, 1))
        resets.sort()
        reset_index = 0

        ready = []
        out = [[], []]
        edge_times = {"pclk": [], "sclk_a": [], "sclk_b": []}
        sample_clocks = [self.sample_edges(p, t_end) for p in range(2)]
        next_sample = [next(clock, (None, never)) for clock in sample_clocks]
        k = 0
        domains = [self.packet] + self.ports

        while True:
            t_pclk = offset + k * period if k < n_pclk else never
            t_reset = resets[reset_index][0] if reset_index < len(resets) else never
            t = min(t_pclk, next_sample[0][1], next_sample[1][1], t_reset)
            if t >= t_end:
                break

            # Every domain with an edge at t computes from the state before t, then all commit.
            # Asynchronous events at t (stall clear, rst_n) act after the edges.
            edges = []
            if t_pclk == t:
                edges.append((self.packet, k))
            for p in range(2):
                if next_sample[p][1] == t:
                    edges.append((self.ports[p], next_sample[p][0]))
            for domain, edge in edges:
                domain.prepare(edge)
            for domain, edge in edges:
                domain.commit()

            if t_pclk == t:
                if self.packet.transfer is not None:
                    self.transferred[self.packet.transfer] = k
                    self.next_beat += 1
                for p in range(2):
                    if self.packet.r.stall_request[p] == REQUEST_CYCLES:
                        self.ports[p].clear(outputs=False)

            # chip reset pin
            while reset_index < len(resets) and resets[reset_index][0] == t:
                self.rst_n = resets[reset_index][1]
                if not self.rst_n:
                    for domain in domains:
                        domain.clear()
                reset_index += 1

            # outputs after the edges
            for domain, edge in edges:
                if domain is self.packet:
                    ready.append(self.packet.r.tready)
                    edge_times["pclk"].append(t)
                    k += 1
                else:
                    r = domain.r
                    out[domain.index].append((r.out_valid, r.out_stream, r.out_data))
                    edge_times[domain.name].append(t)
                    next_sample[domain.index] = next(sample_clocks[domain.index], (None, never))
                if self.trace is not None:
                    state = domain.r.snapshot(self.trace_names)
                    state["reset_sync"] = domain.sync
                    self.trace.append({"clock": domain.name, "edge": edge, "time": t,
                                       "state": state})

        return {
            "ready": ready,
            "out": out,
            "edge_times": edge_times,
            "transferred": self.transferred,
            "packets": self.packets,
            "loop": self.loop_updates,
            "messages": self.messages,
            "applied": self.applied,
            "port_events": self.port_events,
            "first_valid": self.first_valid(out, edge_times),
            "trace": self.trace,
        }

    def first_valid(self, out, edge_times):
        """Per stop, the first valid output edge after the clock returns."""
        result = [[], []]
        for p in range(2):
            name = "sclk_" + "ab"[p]
            stops = sorted(self.case.get("stops", [[], []])[p])
            lines = out[p]
            for number, (after_edge, gap) in enumerate(stops):
                end = stops[number + 1][0] if number + 1 < len(stops) else len(lines)
                # The first edge after the return still shows the sample of the last Farrow stage
                # from before the stop, so the search starts at the second
                found = None
                for m in range(after_edge + 2, min(end, len(lines)) + 1):
                    if lines[m - 1][0]:
                        found = m
                        break
                result[p].append({
                    "after_edge": after_edge,
                    "gap_ps": gap,
                    "edge": found,
                    "edges": None if found is None else found - after_edge,
                    "time": None if found is None else edge_times[name][found - 1],
                })
        return result


def simulate(case, trace=None):
    """Run one case and predict every output of the block.

    case: pclk_period_ps, pclk_offset_ps, sclk_period_ps [a, b], sclk_offset_ps [a, b], n_pclk,
    beats [(earliest, last, data64)], stops [[(after_edge, gap_ps)], [...]],
    resets [(assert_ps, release_ps)], farrow_order (2 or 3).

    The result holds `ready` (s_axis_tready after pclk edge k = 0 .. n_pclk-1) and `out`
    ([port A, port B] lists of (valid, stream, data) after sample-clock edge m = 1 .. M, the
    values right after the edge), `edge_times`, `transferred` (pclk edge per beat or None),
    `packets` (one record per decision, discard or commit, with its pclk edge), `loop` (per
    stream, every loop update), `messages` (per stream, every message sent, pclk edge),
    `applied` (per stream, every message applied, sample-clock edge), `port_events` (per port:
    stall, config_reset and restart, pclk edge) and `first_valid` (per port and stop). With
    trace set (True, or a list of register names; also read from case["trace"]) `trace` lists
    the registers after every edge.
    """
    if trace is None:
        trace = case.get("trace", False)
    return Simulator(case, trace).run()
