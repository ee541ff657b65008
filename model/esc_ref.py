#!/usr/bin/env python3
"""Reference model of the esc block at the level of whole frames."""

import argparse
import sys

ETHERTYPE_ECAT = 0x88A4
PREAMBLE = [0x55] * 7 + [0xD5]
MIN_FCS_OFFSET = 60
MAX_RECEIVE_BYTES = 1530
COMMIT_CYCLES = 50

(NOP, APRD, APWR, APRW, FPRD, FPWR, FPRW, BRD, BWR, BRW,
 LRD, LWR, LRW, ARMW, FRMW) = range(15)

POSITION_COMMANDS = (APRD, APWR, APRW, ARMW)
FIXED_COMMANDS = (FPRD, FPWR, FPRW, FRMW)
BROADCAST_COMMANDS = (BRD, BWR, BRW)
LOGICAL_COMMANDS = (LRD, LWR, LRW)
READ_COMMANDS = (APRD, FPRD, BRD, LRD)
WRITE_COMMANDS = (APWR, FPWR, BWR, LWR)
RMW_COMMANDS = (APRW, FPRW, BRW, LRW)
ADP_INCREMENT_COMMANDS = POSITION_COMMANDS + BROADCAST_COMMANDS

EMPTY, FULL = 0, 1

WRITE_MBX_BASE = 0x3000
READ_MBX_BASE = 0x3400
MBX_SIZE = 0x400

LOOP_OPEN = 2
LOOP_CLOSED = 3


# CRC-32, IEEE 802.3
def _crc_table():
    table = []
    for n in range(256):
        value = n
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def fcs_bytes(data):
    """FCS as sent on the wire, or four None when a byte is unknown."""
    if any(byte is None for byte in data):
        return [None] * 4
    crc = crc32(data)
    return [(crc >> (8 * k)) & 0xFF for k in range(4)]


def with_fcs(frame):
    return list(frame) + fcs_bytes(frame)


# Frame building
def datagram(cmd, address, data, index=0, more=False, circulating=False, irq=0, wkc=0):
    """Datagram bytes; address is the 32-bit address field (ADP | ADO << 16, or logical)."""
    data = list(data)
    length = len(data) | (0x4000 if circulating else 0) | (0x8000 if more else 0)
    header = [cmd, index,
              address & 0xFF, (address >> 8) & 0xFF, (address >> 16) & 0xFF, (address >> 24) & 0xFF,
              length & 0xFF, length >> 8, irq & 0xFF, irq >> 8]
    return header + data + [wkc & 0xFF, wkc >> 8]


def physical(adp, ado):
    return (adp & 0xFFFF) | ((ado & 0xFFFF) << 16)


def ecat_frame(datagrams, destination=None, source=None, pad_to=MIN_FCS_OFFSET, ecat_type=1,
               ethertype=ETHERTYPE_ECAT):
    """Frame bytes after the SFD, FCS included; the M bit is set on all but the last datagram."""
    destination = destination or [0xFF] * 6
    source = source or [0x02, 0x00, 0x00, 0x00, 0x00, 0x01]
    body = []
    for position, item in enumerate(datagrams):
        item = list(item)
        length = item[6] | (item[7] << 8)
        if position < len(datagrams) - 1:
            length |= 0x8000
        else:
            length &= 0x7FFF
        item[6] = length & 0xFF
        item[7] = length >> 8
        body += item
    header = (len(body) & 0x7FF) | (ecat_type << 12)
    frame = list(destination) + list(source) + [ethertype >> 8, ethertype & 0xFF]
    frame += [header & 0xFF, header >> 8] + body
    frame += [0] * max(0, pad_to - len(frame))
    return with_fcs(frame)


class Mailbox:
    def __init__(self, base):
        self.base = base
        self.last = base + MBX_SIZE - 1
        self.state = EMPTY
        self.settling = False
        self.owner = None
        self.ram = [None] * MBX_SIZE

    def holds(self, address):
        return self.base <= address <= self.last


class Result:
    """What one received frame did: route, transmitted bytes and status."""

    def __init__(self):
        self.port = None
        self.wire = None
        self.bad = False
        self.ecat = False
        self.discarded = False
        self.pass_port0 = False
        self.receive_errors = 0


class Esc:
    def __init__(self, windows=6):
        assert 6 <= windows <= 12
        self.windows = windows
        self.pm = [None] * 0x2000
        self.write_mbx = Mailbox(WRITE_MBX_BASE)
        self.read_mbx = Mailbox(READ_MBX_BASE)
        self.storage = {}
        self.storage_mask = {}
        self.event_al_control = 0
        self.event_al_status = 0
        self.frame_errors = [0] * 4
        self.rx_er_errors = [0] * 4
        self.receive_times_known = True
        self.time_difference_known = True
        self._define_storage()

    # register storage
    def _store(self, address, size, reset=0, mask=0xFF):
        for k in range(size):
            self.storage[address + k] = (reset >> (8 * k)) & 0xFF & mask
            self.storage_mask[address + k] = mask

    def _define_storage(self):
        self._store(0x0010, 2)
        self._store(0x0012, 2)
        self._store(0x0100, 2, 0x0001)
        self._store(0x0120, 2)
        self._store(0x0130, 2, 0x0001)
        self._store(0x0134, 2)
        self._store(0x0200, 2)
        self._store(0x0204, 4)
        for window in range(self.windows):
            base = 0x0600 + 16 * window
            self._store(base, 6)
            self._store(base + 8, 2)
            self._store(base + 0xB, 1, mask=0x03)
            self._store(base + 0xC, 1, mask=0x01)
        self._store(0x0920, 8)
        self._store(0x0928, 4)
        self._store(0x0930, 2, 0x1000)
        self._store(0x0981, 1)
        self._store(0x0982, 2)
        self._store(0x0990, 8)
        self._store(0x09A0, 8)
        self._store(0x0F00, 1, mask=0x0F)

    def _value(self, address, size):
        return sum(self.storage[address + k] << (8 * k) for k in range(size))

    # port state
    @property
    def dl_control(self):
        return self._value(0x0100, 2)

    @property
    def station_address(self):
        return self._value(0x0010, 2)

    @property
    def link(self):
        return self.storage[0x0F00] & 0x0F

    def loop_field(self, port):
        return (self.dl_control >> (8 + 2 * port)) & 3

    def port_open(self, port):
        loop = self.loop_field(port)
        if loop == LOOP_OPEN:
            return True
        if loop == LOOP_CLOSED:
            return False
        return bool((self.link >> port) & 1)

    def process_enabled(self, port):
        return bool((self.dl_control >> port) & 1)

    def route(self, port):
        """Transmit port for a frame received on port, and whether it passes a closed port 0."""
        order = [(port + step) % 4 for step in (1, 2, 3, 4)]
        chosen = next(candidate for candidate in order if self.port_open(candidate))
        skipped = order[:order.index(chosen)]
        auto_closed = self.loop_field(0) in (0, 1) and not self.link & 1
        return chosen, (0 in skipped and auto_closed)

    # events
    def ecat_event_request(self):
        return self.event_al_status << 3

    def al_event_request(self):
        value = self.event_al_control
        if self.write_mbx.state == FULL:
            value |= 1 << 8
        if self.read_mbx.state == EMPTY:
            value |= 1 << 9
        return value

    def irq(self):
        return int(bool(self.al_event_request() & self._value(0x0204, 4)))

    # register reads shared by both sides; None is a value that depends on time
    def _register_byte(self, address):
        constants = {0x0000: 0xE5, 0x0001: 0x01, 0x0004: self.windows, 0x0006: 8, 0x0007: 0x0F}
        if address in constants:
            return constants[address]
        if address in self.storage:
            return self.storage[address]
        if address == 0x0110:
            opened = sum(1 << port for port in range(4) if self.port_open(port))
            return self.link | (opened << 4)
        if 0x0210 <= address <= 0x0211:
            return (self.ecat_event_request() >> (8 * (address - 0x0210))) & 0xFF
        if 0x0220 <= address <= 0x0223:
            return (self.al_event_request() >> (8 * (address - 0x0220))) & 0xFF
        if 0x0300 <= address <= 0x0307:
            port, high = divmod(address - 0x0300, 2)
            return self.rx_er_errors[port] if high else self.frame_errors[port]
        if 0x0800 <= address <= 0x080F:
            mailbox = self.write_mbx if address < 0x0808 else self.read_mbx
            control = 0x26 if address < 0x0808 else 0x22
            offset = address & 7
            fields = [mailbox.base & 0xFF, mailbox.base >> 8, MBX_SIZE & 0xFF, MBX_SIZE >> 8,
                      control, 0x08 if mailbox.state == FULL else 0, 0, 0]
            return fields[offset]
        if 0x0900 <= address <= 0x090F:
            return 0 if self.receive_times_known else None
        if 0x0910 <= address <= 0x0917:
            return None
        if 0x0918 <= address <= 0x091F:
            return 0 if self.receive_times_known else None
        if 0x092C <= address <= 0x092F:
            return 0 if self.time_difference_known else None
        if address in (0x098E, 0x098F):
            return 0 if not self.storage[0x0981] else None
        return 0

    # datagram side of the registers
    def _ecat_register_read(self, address):
        if 0x0910 <= address <= 0x0917:
            return None
        value = self._register_byte(address)
        if address in (0x0130, 0x0131):
            self.event_al_status = 0
        return value

    def _ecat_register_write(self, address, value):
        writable = (0x0010 <= address <= 0x0013 or 0x0100 <= address <= 0x0101
                    or 0x0120 <= address <= 0x0121 or 0x0200 <= address <= 0x0201
                    or 0x0920 <= address <= 0x092B or 0x0930 <= address <= 0x0931
                    or 0x0981 <= address <= 0x0983 or 0x0990 <= address <= 0x0997
                    or 0x09A0 <= address <= 0x09A7
                    or (0x0600 <= address < 0x0600 + 16 * self.windows and address in self.storage))
        if writable:
            self.storage[address] = value & self.storage_mask[address]
        if 0x0120 <= address <= 0x0121:
            self.event_al_control = 1
        if address == 0x0900:
            self.receive_times_known = False
        if address == 0x0913:
            self.time_difference_known = False

    # MCU side of the registers
    def _host_register_read(self, address):
        value = self._register_byte(address)
        if address in (0x0120, 0x0121):
            self.event_al_control = 0
        return value

    def _host_register_write(self, address, value):
        writable = (0x0010 <= address <= 0x0013 or 0x0100 <= address <= 0x0101
                    or 0x0130 <= address <= 0x0131 or 0x0134 <= address <= 0x0135
                    or 0x0204 <= address <= 0x0207 or 0x0920 <= address <= 0x092B
                    or 0x0930 <= address <= 0x0931 or 0x0981 <= address <= 0x0983
                    or 0x0990 <= address <= 0x0997 or 0x09A0 <= address <= 0x09A7
                    or address == 0x0F00)
        if writable:
            self.storage[address] = value & self.storage_mask[address]
        if address in (0x0130, 0x0131):
            self.event_al_status = 1
        if 0x0300 <= address <= 0x0307:
            port = (address - 0x0300) // 2
            self.frame_errors[port] = 0
            self.rx_er_errors[port] = 0

    def host_write(self, address, be, data):
        """One register-port write; address is a byte address with bits 1:0 zero."""
        assert address % 4 == 0
        lanes = [address + k for k in range(4) if (be >> k) & 1]
        for lane_address in lanes:
            value = (data >> (8 * (lane_address - address))) & 0xFF
            if lane_address < 0x1000:
                self._host_register_write(lane_address, value)
            elif lane_address < 0x3000:
                self.pm[lane_address - 0x1000] = value
            elif self.read_mbx.holds(lane_address) and self.read_mbx.state == EMPTY:
                self.read_mbx.ram[lane_address - READ_MBX_BASE] = value
        if self.read_mbx.last in lanes and self.read_mbx.state == EMPTY:
            self.read_mbx.state = FULL

    def host_read(self, address, be=0xF):
        """One register-port read: (data, mask of known bits). Side effects act on enabled lanes."""
        assert address % 4 == 0
        data = 0
        known = 0
        empties_write_mbx = False
        for k in range(4):
            lane_address = address + k
            enabled = (be >> k) & 1
            if lane_address < 0x1000:
                if enabled:
                    value = self._host_register_read(lane_address)
                else:
                    value = self._register_byte(lane_address)
            elif lane_address < 0x3000:
                value = self.pm[lane_address - 0x1000]
            elif self.write_mbx.holds(lane_address):
                value = 0
                if self.write_mbx.state == FULL:
                    value = self.write_mbx.ram[lane_address - WRITE_MBX_BASE]
                if enabled and lane_address == self.write_mbx.last and self.write_mbx.state == FULL:
                    empties_write_mbx = True
            else:
                value = 0
            if value is not None:
                data |= value << (8 * k)
                known |= 0xFF << (8 * k)
        if empties_write_mbx:
            self.write_mbx.state = EMPTY
        return data, known

    # mapping windows
    def window_target(self, logical, write):
        enable = 2 if write else 1
        for window in range(self.windows):
            base = 0x0600 + 16 * window
            if not self.storage[base + 0xC] & 1 or not self.storage[base + 0xB] & enable:
                continue
            start = self._value(base, 4)
            length = self._value(base + 4, 2)
            offset = (logical - start) & 0xFFFFFFFF
            if offset < length:
                return (self._value(base + 8, 2) + offset) & 0xFFFF
        return None

    # datagram access to one physical byte: (accessed, value)
    # A free mailbox is taken only at its first byte, so a datagram that starts in its
    # middle is ignored as a whole and a master's message is never split between owners.
    def _mailbox_allowed(self, mailbox, thread, address, wanted_state):
        if mailbox.state != wanted_state or mailbox.settling:
            return False
        if mailbox.owner is None and address == mailbox.base:
            mailbox.owner = thread
        return mailbox.owner == thread

    def _datagram_read(self, thread, address):
        if address is None:
            return False, None
        if address < 0x1000:
            return True, self._ecat_register_read(address)
        if address < 0x3000:
            return True, self.pm[address - 0x1000]
        mailbox = self.read_mbx
        if mailbox.holds(address) and self._mailbox_allowed(mailbox, thread, address, FULL):
            if address == mailbox.last:
                mailbox.settling = True
            return True, mailbox.ram[address - mailbox.base]
        return False, None

    def _datagram_write(self, thread, address, value):
        if address is None:
            return False
        if address < 0x1000:
            self._ecat_register_write(address, value)
            return True
        if address < 0x3000:
            self.pm[address - 0x1000] = value
            return True
        mailbox = self.write_mbx
        if mailbox.holds(address) and self._mailbox_allowed(mailbox, thread, address, EMPTY):
            mailbox.ram[address - mailbox.base] = value
            if address == mailbox.last:
                mailbox.settling = True
            return True
        return False

    # one datagram, executed in byte order up to the limit; bytes from the limit on stay as they came
    def _execute_datagram(self, thread, frame, out, offset, limit):
        def field(position):
            return sum(frame[position + k] << (8 * k) for k in range(2) if position + k < limit)

        def store(position, value):
            for k in range(2):
                if position + k < limit:
                    out[position + k] = (value >> (8 * k)) & 0xFF

        cmd = frame[offset]
        adp = field(offset + 2)
        ado = field(offset + 4)
        logical = adp | (ado << 16)
        length = field(offset + 6) & 0x7FF

        if cmd in ADP_INCREMENT_COMMANDS:
            store(offset + 2, (adp + 1) & 0xFFFF)

        irq = self.ecat_event_request() & self._value(0x0200, 2)
        store(offset + 8, field(offset + 8) | irq)

        if cmd in POSITION_COMMANDS:
            addressed = adp == 0
        elif cmd in FIXED_COMMANDS:
            addressed = adp == self.station_address
        else:
            addressed = cmd in BROADCAST_COMMANDS + LOGICAL_COMMANDS

        reads = addressed and (cmd in READ_COMMANDS + RMW_COMMANDS or cmd in (ARMW, FRMW))
        writes = cmd in WRITE_COMMANDS + RMW_COMMANDS and addressed
        if cmd in (ARMW, FRMW) and not addressed:
            writes = True

        read_hit = False
        write_hit = False
        for i in range(length):
            position = offset + 10 + i
            if position >= limit:
                break
            incoming = frame[position]
            if cmd in LOGICAL_COMMANDS:
                read_address = self.window_target((logical + i) & 0xFFFFFFFF, write=False)
                write_address = self.window_target((logical + i) & 0xFFFFFFFF, write=True)
            else:
                read_address = write_address = (ado + i) & 0xFFFF
            if reads:
                accessed, value = self._datagram_read(thread, read_address)
                if accessed:
                    read_hit = True
                    if cmd in BROADCAST_COMMANDS:
                        value = None if value is None or incoming is None else value | incoming
                    out[position] = value
            if writes:
                if self._datagram_write(thread, write_address, incoming):
                    write_hit = True

        increment = 0
        if read_hit:
            increment += 1
        if write_hit:
            increment += 2 if cmd in RMW_COMMANDS else 1
        wkc_at = offset + 10 + length
        store(wkc_at, (field(wkc_at) + increment) & 0xFFFF)

    # a whole frame on one receive port
    def receive(self, port, wire, rx_er=False, extra_nibble=False, unknown_fcs_bad=False):
        """Run one frame (bytes from RX_DV rise) through the port; returns a Result.

        A frame that holds bytes of unknown value has an unknown FCS, so the caller says
        whether it was sent bad."""
        result = Result()

        # mii_rx
        if 0xD5 not in wire:
            self.frame_errors[port] = min(255, self.frame_errors[port] + 1)
            result.discarded = True
            return result
        sfd = wire.index(0xD5)
        preamble = list(wire[:sfd + 1])
        frame = list(wire[sfd + 1:])
        if None in frame:
            crc_error = unknown_fcs_bad
        else:
            crc_error = len(frame) < 4 or fcs_bytes(frame[:-4]) != frame[-4:]
        overlong = len(frame) > MAX_RECEIVE_BYTES
        if overlong:
            frame = frame[:MAX_RECEIVE_BYTES]
        receive_error = crc_error or overlong or extra_nibble or rx_er
        if crc_error or overlong or extra_nibble:
            self.frame_errors[port] = min(255, self.frame_errors[port] + 1)
        if rx_er:
            self.rx_er_errors[port] = min(255, self.rx_er_errors[port] + 1)
        result.receive_errors = receive_error

        # route
        if not self.port_open(port):
            result.discarded = True
            return result
        result.port, result.pass_port0 = self.route(port)

        # pass-through frames keep their own FCS; a frame too short for its tag gets a bad one
        ethertype = frame[12] << 8 | frame[13] if len(frame) >= 14 else None
        typed = ethertype == ETHERTYPE_ECAT and len(frame) >= 16
        if (ethertype is not None and ethertype != ETHERTYPE_ECAT) or (typed and frame[15] >> 4 != 1):
            result.wire = preamble + frame
            result.bad = receive_error
            return result
        if not typed:
            fcs = fcs_bytes(frame)
            if fcs[3] is not None:
                fcs[3] ^= 0xFF
            result.wire = preamble + frame + fcs
            result.bad = True
            return result
        result.ecat = True

        ecat_length = (frame[14] | (frame[15] << 8)) & 0x7FF
        tag = max(16 + ecat_length, MIN_FCS_OFFSET)
        out = list(frame)
        cut = None

        # datagrams; a thread that passes port 0 marks and cuts even without process enable
        enabled = self.process_enabled(port)
        if enabled or result.pass_port0:
            limit = min(len(frame), 16 + ecat_length)
            offset = 16
            while offset < limit:
                lenfield = frame[offset + 6] | (frame[offset + 7] << 8) if offset + 7 < limit else 0
                if result.pass_port0 and offset + 7 < limit:
                    if lenfield & 0x4000:
                        # ADP has already left by the time C arrives
                        if enabled and frame[offset] in ADP_INCREMENT_COMMANDS:
                            adp = (frame[offset + 2] | (frame[offset + 3] << 8)) + 1
                            out[offset + 2] = adp & 0xFF
                            out[offset + 3] = (adp >> 8) & 0xFF
                        cut = offset + 7
                        break
                    out[offset + 7] |= 0x40
                if enabled:
                    self._execute_datagram(port, frame, out, offset, limit)
                if not lenfield & 0x8000:
                    break
                offset += 12 + (lenfield & 0x7FF)

        # FCS and frame end
        if cut is not None:
            sent = out[:cut]
            result.bad = True
        elif len(frame) > tag:
            sent = out[:tag]
            result.bad = receive_error or len(frame) != tag + 4
        else:
            sent = out[:len(frame)]
            result.bad = True
        fcs = fcs_bytes(sent)
        if result.bad and fcs[3] is not None:
            fcs[3] ^= 0xFF
        result.wire = preamble + sent + fcs

        # mailbox hand-over once the frame has left whole
        for mailbox in (self.write_mbx, self.read_mbx):
            if mailbox.owner != port:
                continue
            if mailbox.settling and not result.bad:
                mailbox.state = FULL if mailbox.state == EMPTY else EMPTY
            mailbox.settling = False
            mailbox.owner = None
        return result

    def snapshot(self):
        """Everything that a later frame or MCU access can observe."""
        return (tuple(self.pm), tuple(sorted(self.storage.items())), self.event_al_control,
                self.event_al_status, tuple(self.frame_errors), tuple(self.rx_er_errors),
                self.receive_times_known, self.time_difference_known,
                tuple(self.write_mbx.ram), self.write_mbx.state, self.write_mbx.settling,
                tuple(self.read_mbx.ram), self.read_mbx.state, self.read_mbx.settling)


# self-test
def _open_all(model, enables=0xF):
    model.host_write(0x0100, 0x3, enables | 0xAA00)


def _payload(result):
    """Frame bytes after the SFD, FCS included."""
    return result.wire[len(PREAMBLE):]


def _known_answers(fault):
    checks = []

    def check(name, got, expected):
        checks.append((name, got == expected, got, expected))

    check("crc32 of 123456789", crc32(b"123456789"), 0xCBF43926)
    good = ecat_frame([datagram(NOP, 0, [1, 2, 3])])
    check("residue of a good frame", crc32(good) ^ 0xFFFFFFFF, 0xDEBB20E3)

    # BRD and APRD on a node whose port 0 loops back to itself
    model = Esc()
    model.host_write(0x0100, 0x3, 0x0001 | 0xFE00)
    model.host_write(0x0010, 0x3, 0x1001)
    frame = ecat_frame([datagram(BRD, physical(0x0000, 0x0000), [0, 0], wkc=5),
                        datagram(APRD, physical(0x0000, 0x0010), [0, 0]),
                        datagram(APRD, physical(0xFFFF, 0x0000), [0xAA])])
    result = model.receive(0, PREAMBLE + frame)
    out = _payload(result)
    check("BRD route", result.port, 0)
    check("BRD data", out[26:28], [0xE5, 0x01])
    check("BRD adp and wkc", (out[18], out[28]), (1, 7 if fault else 6))
    check("APRD addressed", (out[32], out[33], out[40:44]), (1, 0, [0x01, 0x10, 1, 0]))
    check("APRD passed", (out[46], out[47], out[54:57]), (0, 0, [0xAA, 0, 0]))
    check("good frame FCS", out[60:64], fcs_bytes(out[:60]))

    # overlapped windows and LRW
    model = Esc()
    _open_all(model)
    windows = ([0x00, 0x00, 0x02, 0x00, 8, 0, 0, 0, 0x00, 0x10, 0, 0x02, 1, 0, 0, 0]
               + [0x00, 0x00, 0x02, 0x00, 8, 0, 0, 0, 0x00, 0x11, 0, 0x01, 1, 0, 0, 0])
    model.host_write(0x0010, 0x3, 0x1001)
    model.receive(0, PREAMBLE + ecat_frame([datagram(FPWR, physical(0x1001, 0x0600), windows)]))
    for word in range(2):
        model.host_write(0x1100 + 4 * word, 0xF, 0x44332211 + 0x44444444 * word)
    outputs = [0xA0 + k for k in range(8)]
    result = model.receive(1, PREAMBLE + ecat_frame([datagram(LRW, 0x00020000, outputs)]))
    out = _payload(result)
    check("LRW route", result.port, 2)
    check("LRW inputs", out[26:34], [0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88])
    check("LRW wkc", out[34], 3)
    check("LRW outputs", model.host_read(0x1000)[0], 0xA3A2A1A0)

    # write mailbox, lost frame then retry
    model = Esc()
    _open_all(model)
    model.host_write(0x0010, 0x3, 0x1001)
    message = ecat_frame([datagram(FPWR, physical(0x1001, 0x3000), [1, 2, 3, 4]),
                          datagram(FPWR, physical(0x1001, 0x33FC), [5, 6, 7, 8])])
    corrupt = message[:-1] + [message[-1] ^ 0x01]
    result = model.receive(0, PREAMBLE + corrupt)
    out = _payload(result)
    check("lost frame wkc", (out[30], out[46]), (1, 1))
    check("lost frame FCS inverted", out[63], fcs_bytes(out[:60])[3] ^ 0xFF)
    check("lost frame leaves EMPTY", model.host_read(0x0804)[0] >> 8 & 0x08, 0)
    model.receive(0, PREAMBLE + message)
    check("retry makes FULL", model.host_read(0x0804)[0] >> 8 & 0x08, 0x08)
    check("MCU reads message", (model.host_read(0x3000)[0], model.host_read(0x33FC)[0]),
          (0x04030201, 0x08070605))
    check("MCU read empties", model.host_read(0x0804)[0] >> 8 & 0x08, 0)

    # a free mailbox is taken only at its first byte
    model = Esc()
    _open_all(model)
    model.host_write(0x0010, 0x3, 0x1001)
    middle = ecat_frame([datagram(FPWR, physical(0x1001, 0x3010), [0xEE] * 8, wkc=3)])
    out = _payload(model.receive(0, PREAMBLE + middle))
    check("write from mid-mailbox ignored, wkc unchanged", out[34], 3)
    check("write from mid-mailbox leaves it EMPTY and free",
          (model.write_mbx.state, model.write_mbx.owner, model.write_mbx.settling), (EMPTY, None, False))
    late = ecat_frame([datagram(FPWR, physical(0x1001, 0x3200), [0xDD] * 4),
                       datagram(FPWR, physical(0x1001, 0x3000), [1, 2, 3, 4], index=1),
                       datagram(FPWR, physical(0x1001, 0x33FC), [5, 6, 7, 8], index=2)])
    out = _payload(model.receive(0, PREAMBLE + late))
    check("first byte then takes it", (out[30], out[46], out[62]), (0, 1, 1))
    check("taken from the first byte makes FULL", model.host_read(0x0804)[0] >> 8 & 0x08, 0x08)
    check("mid-mailbox data never taken", (model.host_read(0x3010)[1], model.host_read(0x3200)[1]), (0, 0))
    model.host_read(0x33FC)
    for offset in range(0, MBX_SIZE, 4):
        model.host_write(READ_MBX_BASE + offset, 0xF, 0x30201000 + offset)
    middle = ecat_frame([datagram(FPRD, physical(0x1001, 0x3410), [0xA5] * 8)])
    out = _payload(model.receive(0, PREAMBLE + middle))
    check("read from mid-mailbox ignored", (out[26:34], out[34]), ([0xA5] * 8, 0))
    check("read from mid-mailbox leaves it FULL and free",
          (model.read_mbx.state, model.read_mbx.owner, model.read_mbx.settling), (FULL, None, False))
    fetch = ecat_frame([datagram(FPRD, physical(0x1001, 0x3400), [0] * 4),
                        datagram(FPRD, physical(0x1001, 0x3410), [0] * 4, index=1),
                        datagram(FPRD, physical(0x1001, 0x37FC), [0] * 4, index=2)])
    out = _payload(model.receive(0, PREAMBLE + fetch))
    check("owner reads on from mid-mailbox",
          (out[26:30], out[42:46], out[58:62], out[30], out[46], out[62]),
          ([0, 0x10, 0x20, 0x30], [0x10, 0x10, 0x20, 0x30], [0xFC, 0x13, 0x20, 0x30], 1, 1, 1))
    check("read mailbox taken from the first byte empties", model.host_read(0x080C)[0] >> 8 & 0x08, 0)

    # frame shorter than its header
    model = Esc()
    _open_all(model)
    short = ecat_frame([datagram(NOP, 0, [0] * 40)])[:50]
    out = _payload(model.receive(0, PREAMBLE + short))
    check("short frame length", len(out), 54)
    check("short frame FCS inverted", out[50:54], fcs_bytes(short)[:3] + [fcs_bytes(short)[3] ^ 0xFF])

    # processing stops at b16 + length: b46 on leaves as it came, and a split counter keeps its high byte
    model = Esc()
    _open_all(model)
    model.host_write(0x1010, 0xF, 0x44332211)
    reads = [datagram(APRD, physical(0x0000, 0x1000), [0] * 4),
             datagram(APRD, physical(0x0000, 0x1010), [0] * 4, wkc=0x00FF),
             datagram(APRD, physical(0x0000, 0x1020), [])]
    chained = ecat_frame(reads)[:-4]
    chained[14] = 30
    out = _payload(model.receive(0, PREAMBLE + with_fcs(chained)))
    check("limit at b46", (out[34], out[42:46], out[46:48], out[50]), (1, [0x11, 0x22, 0x33, 0x44], [0xFF, 0], 0))
    chained[14] = 31
    out = _payload(model.receive(0, PREAMBLE + with_fcs(chained)))
    check("limit at b47", (out[46:48], out[50]), ([0, 0], 0))

    # other EtherTypes pass unchanged
    model = Esc()
    _open_all(model)
    other = with_fcs([0xFF] * 6 + [2, 0, 0, 0, 0, 9] + [0x08, 0x00] + list(range(46)))
    result = model.receive(3, PREAMBLE + other)
    check("non-EtherCAT unchanged", (result.port, result.wire), (0, PREAMBLE + other))
    runt = [0xFF] * 6 + [2, 0, 0, 0]
    result = model.receive(3, PREAMBLE + runt)
    check("runt gets an appended bad FCS", _payload(result),
          runt + fcs_bytes(runt)[:3] + [fcs_bytes(runt)[3] ^ 0xFF])

    # circulating bit on a thread without process enable: port 3 turns the frame round past port 0
    model = Esc()
    model.host_write(0x0F00, 0x1, 0x0E)
    model.host_write(0x0100, 0x3, 0x7 | 0xBC00)
    probe = ecat_frame([datagram(BRD, physical(0x0000, 0x0000), [0, 0]),
                        datagram(APRD, physical(0x0000, 0x0010), [0, 0])])
    result = model.receive(3, PREAMBLE + probe)
    marked = _payload(result)
    check("turned round past port 0", (result.port, result.pass_port0, result.bad), (3, True, False))
    check("C set, nothing executed", (marked[23], marked[37], marked[18], marked[32], marked[26], marked[28]),
          (0x80 | 0x40, 0x40, 0, 0, 0, 0))
    check("marked frame FCS", marked[60:64], fcs_bytes(marked[:60]))
    result = model.receive(3, PREAMBLE + marked)
    out = _payload(result)
    check("second pass cut before the C byte", (len(out), out[18], result.bad), (27, 0, True))
    check("cut frame FCS inverted", out[23:27], fcs_bytes(out[:23])[:3] + [fcs_bytes(out[:23])[3] ^ 0xFF])
    model.host_write(0x0100, 0x1, 0xF)
    out = _payload(model.receive(3, PREAMBLE + marked))
    check("cut with process enable keeps the ADP increment", (len(out), out[18]), (27, 1))

    # receive error counters clear one counter at a time; AL event request after reset
    model = Esc()
    _open_all(model)
    check("AL event request reset value", model.host_read(0x0220)[0], 0x00000200)
    model.receive(0, PREAMBLE + corrupt)
    model.receive(1, PREAMBLE + message, rx_er=True, extra_nibble=True)
    check("error counters", model.host_read(0x0300)[0], 0x01010001)
    model.host_write(0x0300, 0x8, 0)
    check("write of port 1's high byte clears port 1 only", model.host_read(0x0300)[0], 0x00000001)
    model.host_write(0x0300, 0x1, 0)
    check("port 0 cleared", model.host_read(0x0300)[0], 0)

    # wrong-direction MCU mailbox accesses, DL control width
    model.host_write(0x0010, 0x3, 0x1001)
    model.receive(0, PREAMBLE + message)
    model.host_write(0x3000, 0xF, 0x12345678)
    check("MCU write of the write mailbox ignored", model.host_read(0x3000), (0x04030201, 0xFFFFFFFF))
    model.host_write(0x37FC, 0xF, 0x55AA55AA)
    check("MCU read of the read mailbox returns 0", model.host_read(0x37FC)[0], 0)
    model.host_write(0x0100, 0xF, 0xFFFFFFFF)
    check("DL control is 16 bits", model.host_read(0x0100)[0], 0x0000FFFF)
    return checks


def self_test(fault=False):
    checks = _known_answers(fault)
    failed = [item for item in checks if not item[1]]
    for name, passed, got, expected in checks:
        if not passed:
            print(f"FAIL {name}: got {got!r}, expected {expected!r}")
    print(f"{len(checks) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the known-answer checks")
    parser.add_argument("--wrong-expectation", action="store_true",
                        help="make one known answer wrong, so the self-test must fail")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.wrong_expectation)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
