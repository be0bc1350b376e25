# Charlock-RCH reference model

import numpy as np

# Bank size
LANES = 48
REPLAYS = 512 // LANES
PHASES = 4 * LANES * REPLAYS
BANK_PHASES = LANES * REPLAYS

# Code
CODE_LEN = 261888
LAST_CHIP = CODE_LEN - 1
G1_SEED = 0x3FFFF
G2_SEED = 0x155D3
CHIP_MASK = 0x3FFFF

# Blocks, windows and dwells
BLOCK = 2048
WINDOW_CHIPS = 2048
SNAPSHOT_CHIP = 1024
DWELL_MIN = 135 + REPLAYS * 2048
DWELL_BOUND = 135 + REPLAYS * (2048 + 2 * LANES + 14)
ENERGY_MAX = 0xFFFFFFFF
RESULT_BYTES = 104
RESPONSE_BYTES = 6

# Pipelines fixed by the specification
LOOP_DELAY = 16
REGEN_DELAY = 5

# A dropped block is counted in OVERRUNS at E + 3, where the code NCO left
# the block's last half chip at E
OVERRUN_DELAY = 3

# Mixer and DAC tables
COS = (7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3, 0, 3, 5, 6)
SIN = tuple(COS[(p - 4) % 16] for p in range(16))
DAC_RAMP = (0, 181, 256, 256, 256, 256, 256, 256)

MASK32 = 0xFFFFFFFF

# Windows that the model keeps around edges that it does not fix.
# A swap, a search end, a result's last byte and a loop latch each happen
# within a few cycles of the model's nominal edge, so every command and read
# keeps these distances from them.
SWAP_SLACK = 16
DONE_SLACK = 64
PACKET_SLACK = 40
SCHEDULE_MARGIN = 300
LATCH_WINDOW = (-20, 40)

# Register map
ADDRESS = {
    'ID': 0x00, 'CTRL': 0x01, 'STATUS': 0x02, 'CAR_FREQ': 0x03,
    'IF_WORD': 0x04, 'CODE_RATE': 0x05, 'FE_SHIFT': 0x06, 'SRCH_CHIP': 0x07,
    'SRCH_G1': 0x08, 'SRCH_G2': 0x09, 'SRCH_START': 0x0A, 'TRK_AT': 0x0B,
    'TRK_CHIP': 0x0C, 'TRK_G1': 0x0D, 'TRK_G2': 0x0E, 'TRK_PHASE': 0x0F,
    'TRK_ARM': 0x10, 'TRK_CFG': 0x11, 'AID_RATIO': 0x12, 'CODE_NOW': 0x13,
    'CODE_LIVE': 0x14, 'TRK_PROMPT': 0x15, 'OVERRUNS': 0x16, 'DAC_AMP': 0x17,
    'DWELL_CYCLES': 0x18,
}
NAME = {address: name for name, address in ADDRESS.items()}
NOMINAL_RATE = 0x06DBD0A6

# ID holds the layout revision in bits 7:0. The RTL is at revision 6, and a
# model of a build at another revision gives it to Channel as layout_revision.
ID_PREFIX = 0x524348
LAYOUT_REVISION = 6

# Writable fields and reset values
FIELD = {
    'CTRL': 0x3, 'CAR_FREQ': MASK32, 'IF_WORD': MASK32, 'CODE_RATE': MASK32,
    'FE_SHIFT': 0xF, 'SRCH_CHIP': CHIP_MASK, 'SRCH_G1': CHIP_MASK,
    'SRCH_G2': CHIP_MASK, 'TRK_AT': CHIP_MASK, 'TRK_CHIP': CHIP_MASK,
    'TRK_G1': CHIP_MASK, 'TRK_G2': CHIP_MASK, 'TRK_PHASE': MASK32,
    'TRK_CFG': 0x0FFFFFFF, 'AID_RATIO': 0xFFFF, 'DAC_AMP': 0x1FF,
}
RESET = {
    'CTRL': 0, 'CAR_FREQ': 0, 'IF_WORD': 0, 'CODE_RATE': NOMINAL_RATE,
    'FE_SHIFT': 3, 'SRCH_CHIP': 0, 'SRCH_G1': G1_SEED, 'SRCH_G2': G2_SEED,
    'TRK_AT': 0, 'TRK_CHIP': 0, 'TRK_G1': G1_SEED, 'TRK_G2': G2_SEED,
    'TRK_PHASE': 0, 'TRK_CFG': 0x08C60400, 'AID_RATIO': 0, 'DAC_AMP': 400,
}
CHIP_REGISTERS = ('SRCH_CHIP', 'TRK_AT', 'TRK_CHIP')

# Status bits
SEARCHING = 0
START_WAITING = 1
RESULT_WAITING = 2
CHIP_REJECTED = 3
START_IGNORED = 4
BAD_OPCODE = 5
TRK_ARMED = 6
STICKY = (CHIP_REJECTED, START_IGNORED, BAD_OPCODE)


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def g1_step(state):
    return (state >> 1) | (((state ^ (state >> 7)) & 1) << 17)


def g2_step(state):
    return (state >> 1) | (((state ^ (state >> 5) ^ (state >> 7) ^ (state >> 10)) & 1) << 17)


def chip_step(count, g1, g2):
    if count >= LAST_CHIP:
        return 0, G1_SEED, G2_SEED
    return count + 1, g1_step(g1), g2_step(g2)


def chip_of(g1, g2):
    return (g1 ^ g2) & 1


def next_chip(count, g1, g2):
    if count >= LAST_CHIP:
        return chip_of(G1_SEED, G2_SEED)
    return ((g1 ^ g2) >> 1) & 1


class Code:
    # Both sequences run on past the code end, since a generator state near
    # the end holds bits beyond chip 261,887 until the restart.

    def __init__(self):
        length = CODE_LEN + 18
        a1 = np.zeros(length, dtype=np.uint8)
        a2 = np.zeros(length, dtype=np.uint8)
        for i in range(18):
            a1[i] = (G1_SEED >> i) & 1
            a2[i] = (G2_SEED >> i) & 1
        for k in range(length - 18):
            a1[k + 18] = a1[k] ^ a1[k + 7]
            a2[k + 18] = a2[k] ^ a2[k + 5] ^ a2[k + 7] ^ a2[k + 10]
        self.a1 = a1
        self.a2 = a2
        self.chips = (a1[:CODE_LEN] ^ a2[:CODE_LEN]).astype(np.uint8)

    def state(self, chip):
        if not 0 <= chip <= LAST_CHIP:
            raise ModelError(f'chip {chip} outside the code')
        weights = 1 << np.arange(18, dtype=np.int64)
        g1 = int(np.dot(self.a1[chip:chip + 18].astype(np.int64), weights))
        g2 = int(np.dot(self.a2[chip:chip + 18].astype(np.int64), weights))
        return g1, g2


_CODE = None


def code():
    global _CODE
    if _CODE is None:
        _CODE = Code()
    return _CODE


def window_chips(count, g1, g2, length=WINDOW_CHIPS):
    # Step the window generator one chip at a time, restarting after 261,887
    chips = np.zeros(length, dtype=np.uint8)
    states = []
    for i in range(length):
        if i == SNAPSHOT_CHIP:
            states.append((count, g1, g2))
        chips[i] = chip_of(g1, g2)
        count, g1, g2 = chip_step(count, g1, g2)
    return chips, states[0] if states else (count, g1, g2)


_PHASE_INDEX = None


def correlate(sample_i, sample_q, chips):
    # Lane p takes window chip floor((n + p) / 2) for stored sample n
    global _PHASE_INDEX
    if _PHASE_INDEX is None:
        n = np.arange(BLOCK, dtype=np.int32)
        p = np.arange(PHASES, dtype=np.int32)
        _PHASE_INDEX = (p[:, None] + n[None, :]) // 2
    sign = (1 - 2 * chips.astype(np.int32))[_PHASE_INDEX]
    acc_i = sign @ sample_i.astype(np.int32)
    acc_q = sign @ sample_q.astype(np.int32)
    return acc_i.astype(np.int64) ** 2 + acc_q.astype(np.int64) ** 2


def best_four(energy):
    # A new entry goes below equal energies, so a stable sort keeps the lower phase first
    lists = []
    for bank in range(4):
        base = bank * BANK_PHASES
        part = energy[base:base + BANK_PHASES]
        order = np.argsort(-part, kind='stable')
        entries = []
        for index in order[:4]:
            if part[index] > 0:
                entries.append((int(part[index]), base + int(index)))
        while len(entries) < 4:
            entries.append((0, 0))
        lists.append(entries)
    return lists


def result_packet(window, fill_count, fill_half, dwells, lists):
    data = [0xA0]
    data += [(window >> (8 * i)) & 0xFF for i in range(3)]
    fill = fill_count | (fill_half << 23)
    data += [(fill >> (8 * i)) & 0xFF for i in range(3)]
    data.append(dwells)
    for entries in lists:
        for energy, phase in entries:
            data += [(energy >> (8 * i)) & 0xFF for i in range(4)]
            data += [phase & 0xFF, (phase >> 8) & 0x07]
    assert len(data) == RESULT_BYTES
    return data


def response_packet(address, value):
    return [0x82, address] + [(value >> (8 * i)) & 0xFF for i in range(4)]


def dac_sample(chip, previous, phase, amplitude):
    sign = 1 if chip == 0 else -1
    if chip == previous:
        return 512 + sign * amplitude
    return 512 + sign * ((amplitude * DAC_RAMP[phase >> 29]) // 256)


class Channel:
    # Cycle model of the channel. The state "after edge e" is what the
    # registers hold in the cycle that follows edge e.

    def __init__(self, adc, last_edge, layout_revision=LAYOUT_REVISION):
        if not 0 <= layout_revision <= 0xFF:
            raise ModelError(f'layout revision {layout_revision} does not fit in 8 bits')
        self.id_value = (ID_PREFIX << 8) | layout_revision
        self.last_edge = last_edge
        size = last_edge + 8
        self.adc = np.zeros(size, dtype=np.int64)
        used = min(len(adc), size)
        self.adc[:used] = np.asarray(adc[:used], dtype=np.int64)

        # Register file
        self.reg = dict(RESET)
        self.reg_history = {name: [(-1, value)] for name, value in RESET.items()}

        # Commands and observations
        self.commands = []
        self.ready_changes = [(0, 1)]
        self.changes = {}
        self.actions = {}
        self.reads = []
        self.unsure = {}
        self.status_changes = {bit: [] for bit in range(7)}
        self.overrun_events = []

        # NCO state per edge
        self.count = np.zeros(size, dtype=np.int64)
        self.phase = np.zeros(size, dtype=np.int64)
        self.chip = np.zeros(size, dtype=np.int8)
        self.previous = np.full(size, -1, dtype=np.int8)
        self.car_live_at = np.zeros(size, dtype=np.int64)
        self.code_live_at = np.zeros(size, dtype=np.int64)
        self.dac_amp_at = np.zeros(size, dtype=np.int64)
        self.edge = -1

        # Live NCO values
        self.car_live = RESET['CAR_FREQ']
        self.code_live = RESET['CODE_RATE']
        self.aid = 0
        self.dll = 0
        self.state = (0, 0, G1_SEED, G2_SEED, -1)
        self.car_phase = 0
        self.running = False
        self.start_edge = None
        self.armed = False
        self.arm_edge = None
        self.loads = []

        # Integrate and dump
        self.dump_count = 0
        self.current_half = None
        self.sum_i = 0
        self.sum_q = 0
        self.fill_start = None
        self.block_i = np.zeros(BLOCK, dtype=np.int64)
        self.block_q = np.zeros(BLOCK, dtype=np.int64)
        self.blocks = []

        # Tracking correlators and loop
        self.corr = [0, 0, 0, 0, 0, 0]
        self.corr_known = True
        self.prompt_history = [(-1, (0, 0))]
        self.updates_due = {}
        self.updates = []
        self.interval_ends = []

        self.searcher = Searcher(self)

    # Commands

    def write(self, edge, name, value):
        address = ADDRESS[name] if isinstance(name, str) else name
        self._command(edge, 'W', address, value & MASK32)

    def read(self, edge, name):
        address = ADDRESS[name] if isinstance(name, str) else name
        self._command(edge, 'R', address, None)

    def ready(self, edge, level):
        if edge <= self.edge:
            raise ModelError(f'ready change at {edge} is in the past')
        self.commands.append((edge, 'O', None, level))
        self.ready_changes.append((edge, level))
        self.ready_changes.sort()

    def _command(self, edge, kind, address, value):
        # A read changes nothing in the channel, so it may lie behind the simulated edge
        if kind == 'W' and edge <= self.edge:
            raise ModelError(f'write at {edge} but the model is at edge {self.edge}')
        self.commands.append((edge, kind, address, value))
        if kind == 'W':
            self.changes.setdefault(edge + 1, []).append((address, value, edge))
            self.actions.setdefault(edge + 2, []).append((address, value, edge))
        else:
            self.reads.append((edge, address))

    def ready_at(self, edge):
        level = 1
        for change, value in self.ready_changes:
            if change <= edge:
                level = value
        return level

    def ready_edges_after(self, edge, needed):
        # Return the edge at which the needed count of ready edges after `edge` is reached
        t = edge
        while needed > 0:
            t += 1
            if self.ready_at(t):
                needed -= 1
            if t > self.last_edge + 10 ** 6:
                raise ModelError('status stream never released')
        return t

    def mark_unsure(self, key, low, high):
        self.unsure.setdefault(key, []).append((low, high))

    def is_unsure(self, key, edge):
        return any(low <= edge <= high for low, high in self.unsure.get(key, ()))

    def status_change(self, bit, low, high, value):
        self.status_changes[bit].append((low, high, value))

    # Register file, edge a + 1

    def _apply_change(self, address, value, accepted):
        name = NAME.get(address)
        edge = accepted + 1
        if name == 'STATUS':
            for bit in STICKY:
                if value >> bit & 1:
                    self.status_change(bit, edge, edge + 1, 0)
            return
        if name == 'OVERRUNS':
            self.overrun_events.append((edge, 'clear'))
            return
        if name not in FIELD:
            return
        field = value & FIELD[name]
        if name in CHIP_REGISTERS and field > LAST_CHIP:
            self.status_change(CHIP_REJECTED, edge, edge + 1, 1)
            return
        self.reg[name] = field
        self.reg_history[name].append((edge, field))

    def register_at(self, name, edge):
        value = None
        for change, field in self.reg_history[name]:
            if change <= edge:
                value = field
        return value

    def register_stable(self, name, low, high):
        return all(not low <= change <= high for change, _ in self.reg_history[name])

    # Actions, edge a + 2

    def _apply_action(self, address, value, accepted, edge):
        name = NAME.get(address)
        if name == 'CTRL':
            run = value & 1
            track = value >> 1 & 1
            if run and not self.running:
                self._start(edge)
            elif not run and self.running:
                raise ModelError('stopping the front end is not scheduled')
            if not track and (self.aid or self.dll):
                self.aid = 0
                self.dll = 0
                self.code_live = (self.reg['CODE_RATE'] + self.aid + self.dll) & MASK32
                self.mark_unsure('CODE_LIVE', edge - 4, edge + 4)
        elif name == 'CAR_FREQ':
            if self.running:
                raise ModelError('CAR_FREQ written while running is not scheduled')
            self.car_live = self.reg['CAR_FREQ']
        elif name == 'CODE_RATE':
            if self.running and (self.reg['CTRL'] >> 1 & 1 or self.aid or self.dll):
                raise ModelError('CODE_RATE written while tracking is not scheduled')
            self.code_live = (self.reg['CODE_RATE'] + self.aid + self.dll) & MASK32
        elif name == 'SRCH_START':
            self.searcher.start(edge, value & 0xF, accepted)
        elif name == 'TRK_ARM':
            self.armed = True
            self.arm_edge = edge
            self.status_change(TRK_ARMED, edge - 1, edge, 1)
        elif name == 'DAC_AMP':
            self.mark_unsure('DAC', edge - 2, edge + REGEN_DELAY + 4)

    def _start(self, edge):
        self.running = True
        self.start_edge = edge
        self.state = (0, 0, G1_SEED, G2_SEED, -1)
        self.car_phase = 0
        for name in ('TRK_CFG', 'FE_SHIFT'):
            if self.reg_history[name][-1][0] >= edge - 2:
                raise ModelError(f'{name} must be set before RUN')
        self.interval = self.reg['TRK_CFG'] & 0xFFFF
        self.fe_shift = self.reg['FE_SHIFT']
        if self.interval < 16:
            raise ModelError('INTERVAL below 16')

    # Simulation

    def run_to(self, last):
        if last > self.last_edge:
            raise ModelError(f'run past the last edge {self.last_edge}')
        adc = self.adc
        for e in range(self.edge + 1, last + 1):
            for entry in self.changes.pop(e, ()):
                self._apply_change(*entry)
            old_state = self.state
            old_car_live = self.car_live
            old_code_live = self.code_live
            was_running = self.running
            for address, value, accepted in self.actions.pop(e, ()):
                self._apply_action(address, value, accepted, e)
            started = self.running and not was_running
            update = self.updates_due.pop(e, None)

            # Advance both NCOs with the live words held before the edge
            if was_running:
                step = update['step'] if update else 0
                self.car_phase = (self.car_phase + old_car_live + step) & MASK32
                count, phase, g1, g2, previous = old_state
                phase += old_code_live
                if phase > MASK32:
                    phase &= MASK32
                    following = 0 if count >= LAST_CHIP else count + 1
                    if self.armed and following == self.reg['TRK_AT']:
                        self._load(e)
                        count = self.reg['TRK_CHIP']
                        phase = self.reg['TRK_PHASE']
                        g1 = self.reg['TRK_G1']
                        g2 = self.reg['TRK_G2']
                        previous = -1
                    else:
                        previous = (g1 ^ g2) & 1
                        count, g1, g2 = chip_step(count, g1, g2)
                self.state = (count, phase, g1, g2, previous)
            elif update:
                raise ModelError('loop update while stopped')
            count, phase, g1, g2, previous = self.state
            self.count[e] = count
            self.phase[e] = phase
            self.chip[e] = (g1 ^ g2) & 1
            self.previous[e] = previous

            # Take the loop's new values after the advance
            if update:
                self.car_live = update['frequency']
                self.aid = update['aid']
                self.dll = update['dll']
                self.code_live = (self.reg['CODE_RATE'] + self.aid + self.dll) & MASK32
            self.car_live_at[e] = self.car_live
            self.code_live_at[e] = self.code_live
            self.dac_amp_at[e] = self.reg['DAC_AMP']

            # Mix sample x[e-1] with the state after edge e
            if self.running:
                x = int(adc[e - 1])
                p = self.car_phase >> 28
                product_i = x * COS[p]
                product_q = -x * SIN[p]
                half = 2 * count + (phase >> 31)
                if started:
                    self.current_half = half
                    self.sum_i = product_i & 0x3FFFF
                    self.sum_q = product_q & 0x3FFFF
                elif half != self.current_half:
                    self._dump(e, old_state)
                    self.current_half = half
                    self.sum_i = product_i & 0x3FFFF
                    self.sum_q = product_q & 0x3FFFF
                else:
                    self.sum_i = (self.sum_i + product_i) & 0x3FFFF
                    self.sum_q = (self.sum_q + product_q) & 0x3FFFF
            self.edge = e
            self.searcher.advance(e)

    def _load(self, e):
        self.armed = False
        self.loads.append(e)
        self.corr_known = False
        if e - self.arm_edge < SCHEDULE_MARGIN:
            raise ModelError(f'tracking load at {e} too close to its arm at {self.arm_edge}')
        for name in ('TRK_AT', 'TRK_CHIP', 'TRK_G1', 'TRK_G2', 'TRK_PHASE'):
            if not self.register_stable(name, e - 20, e + 5):
                raise ModelError(f'{name} written near the load at {e}')
        self.status_change(TRK_ARMED, e - 2, e + 2, 0)

    # Integrate and dump, edge E where the NCO enters the next half chip

    def _dump(self, e, samples_state):
        n = self.dump_count
        self.dump_count += 1
        half = self.current_half
        dump_i = signed(self.sum_i, 18)
        dump_q = signed(self.sum_q, 18)

        # Quantize for the sample store
        j = n % BLOCK
        if j == 0:
            self.fill_start = half
        self.block_i[j] = saturate(dump_i >> self.fe_shift, -7, 7)
        self.block_q[j] = saturate(dump_q >> self.fe_shift, -7, 7)

        # Correlate with early, prompt and late chips
        count, _, g1, g2, previous = samples_state
        prompt = (g1 ^ g2) & 1
        if half & 1:
            early = next_chip(count, g1, g2)
            late = prompt
        else:
            early = prompt
            late = previous
        corr = self.corr
        if late < 0:
            self.corr_known = False
            late = 0
        for k, chip in ((0, early), (2, prompt), (4, late)):
            if chip:
                corr[k] -= dump_i
                corr[k + 1] -= dump_q
            else:
                corr[k] += dump_i
                corr[k + 1] += dump_q

        if (n + 1) % self.interval == 0:
            self._interval_end(e)
        if j == BLOCK - 1:
            block = {'index': n // BLOCK, 'fill_start': self.fill_start, 'end': e,
                     'i': self.block_i.copy(), 'q': self.block_q.copy()}
            self.blocks.append(block)
            self.searcher.fill_end(block)

    # Loop update

    def _interval_end(self, e):
        ie, qe, ip, qp, il, ql = (signed(v, 32) for v in self.corr)
        known = self.corr_known
        self.corr = [0, 0, 0, 0, 0, 0]
        self.corr_known = True
        self.prompt_history.append((e, (saturate(ip, -32768, 32767), saturate(qp, -32768, 32767))))
        self.mark_unsure('TRK_PROMPT', e + LATCH_WINDOW[0], e + LATCH_WINDOW[1])
        self.interval_ends.append(e)
        if not self.register_stable('CTRL', e - 30, e + LOOP_DELAY + 10):
            raise ModelError(f'CTRL written near the interval end at {e}')
        if not self.reg['CTRL'] >> 1 & 1:
            return
        for name in ('IF_WORD', 'AID_RATIO', 'CODE_RATE', 'CAR_FREQ', 'TRK_CFG'):
            if not self.register_stable(name, e - 30, e + LOOP_DELAY + 10):
                raise ModelError(f'{name} written near the loop update at {e}')
        if not known:
            raise ModelError(f'loop update at {e} uses an interval whose early or late chip is open')
        cfg = self.reg['TRK_CFG']
        k1 = cfg >> 16 & 0xF
        k2 = cfg >> 20 & 0xF
        k3 = cfg >> 24 & 0xF
        dc = qp if ip >= 0 else signed(-qp, 32)
        dd = (abs(ie) + abs(qe)) - (abs(il) + abs(ql))
        frequency = (self.car_live + (dc >> k2)) & MASK32
        doppler = signed(frequency - self.reg['IF_WORD'], 32)
        aid = (doppler * signed(self.reg['AID_RATIO'], 16)) >> 20
        effect = e + LOOP_DELAY
        update = {'interval_end': e, 'effect': effect, 'dc': dc, 'dd': dd, 'ip': ip, 'qp': qp,
                  'frequency': frequency, 'step': (dc << k1) & MASK32,
                  'aid': aid & MASK32, 'dll': (dd >> k3) & MASK32}
        self.updates_due[effect] = update
        self.updates.append(update)
        for key in ('CAR_FREQ', 'CODE_LIVE'):
            self.mark_unsure(key, effect - 10, effect + 10)

    # Reads, value after edge a + 2

    def read_value(self, accepted, address):
        e = accepted + 2
        name = NAME.get(address)
        if name is None or name in ('SRCH_START', 'TRK_ARM'):
            return 0
        if name == 'ID':
            return self.id_value
        if name == 'STATUS':
            return self.status_at(e)
        if name in ('CAR_FREQ', 'CODE_LIVE', 'TRK_PROMPT') and self.is_unsure(name, e):
            raise ModelError(f'read of {name} after edge {e} falls where its value is open')
        if name == 'CAR_FREQ':
            return int(self.car_live_at[e])
        if name == 'CODE_LIVE':
            return int(self.code_live_at[e])
        if name == 'TRK_PROMPT':
            value = (0, 0)
            for change, prompt in self.prompt_history:
                if change <= e:
                    value = prompt
            return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)
        if name == 'OVERRUNS':
            return self.overruns_at(e)
        if name == 'CODE_NOW':
            now = (self.count[e], self.phase[e] >> 31)
            for k in range(e - 6, e + 7):
                if (self.count[k], self.phase[k] >> 31) != now:
                    raise ModelError(f'read of CODE_NOW after edge {e} is near a half-chip change')
            return int(now[0]) | (int(now[1]) << 18)
        return self.register_at(name, e)

    def overruns_at(self, e):
        # Apply a clear (a + 1) ahead of a count (E + 3) at the same edge, so
        # that the count becomes 1. Both edges are exact, so no read is kept
        # away from them.
        value = 0
        events = sorted(self.overrun_events, key=lambda event: (event[0], event[1] != 'clear'))
        for edge, kind in events:
            if edge > e:
                break
            value = 0 if kind == 'clear' else min(value + 1, 0xFFFF)
        return value

    def status_at(self, e):
        value = 0
        for bit in range(7):
            level = 0
            for low, high, new in sorted(self.status_changes[bit]):
                if low - 4 <= e <= high + 4:
                    raise ModelError(f'read of STATUS bit {bit} after edge {e} falls where it is open')
                if high < e:
                    level = new
            value |= level << bit
        return value

    # Downlink regenerator outputs

    def telemetry(self, e):
        # tlm_phase and tlm_epoch after edge e
        s = e - REGEN_DELAY
        value = (int(self.count[s]) << 22) | (int(self.phase[s]) >> 10)
        epoch = int(self.count[s] == 0 and self.count[s - 1] != 0)
        return value, epoch

    def dac(self, e):
        s = e - REGEN_DELAY
        if self.previous[s] < 0 or self.is_unsure('DAC', e):
            return None
        return dac_sample(int(self.chip[s]), int(self.previous[s]), int(self.phase[s]),
                          int(self.dac_amp_at[s]))

    def epochs(self):
        first = self.start_edge + REGEN_DELAY
        shifted = self.count[first - REGEN_DELAY:self.last_edge + 1 - REGEN_DELAY]
        before = self.count[first - REGEN_DELAY - 1:self.last_edge - REGEN_DELAY]
        hits = np.nonzero((shifted == 0) & (before != 0))[0]
        return [int(first + k) for k in hits]

    # Packets

    def packets(self):
        # Return the expected packets, each with the edge it becomes ready
        items = []
        for accepted, address in self.reads:
            if NAME.get(address) == 'DWELL_CYCLES':
                raise ModelError('DWELL_CYCLES has no exact value, so the bench reads it after the case')
            items.append((accepted + 2, 'response', accepted,
                          response_packet(address, self.read_value(accepted, address))))
        for result in self.searcher.results:
            if result.get('done') is not None:
                items.append((result['done'][0], 'result', result['dwell_edges'][0], result['packet']))
        items.sort(key=lambda item: (item[0], item[1] != 'response'))
        return items

    def check_schedule(self):
        # Check the command stream against the bench's fixed byte edges
        busy = []
        for result in self.searcher.results:
            if result.get('done') is not None:
                low, high = self.searcher.sent_window(result)
                busy.append((result['done'][0] - 10, high + 10))
        commands = sorted(c for c in self.commands if c[1] != 'O')
        free_from = 40
        held = []
        for edge, kind, address, value in commands:
            first = edge - (5 if kind == 'W' else 1)
            if first < free_from:
                raise ModelError(f'command at {edge} starts before the stream is free at {free_from}')
            if kind == 'W':
                free_from = edge + 1
                continue
            stream_busy = any(low <= t <= high for low, high in busy for t in (edge, edge + 20))
            ahead = [sent for sent in held if sent >= edge]
            ready = self.ready_at(edge + 3)
            release = edge
            if not ready:
                release = min((c for c, level in self.ready_changes if c > edge and level), default=None)
                if release is None:
                    raise ModelError(f'read at {edge} is never answered')

            # Offer the response at once on a free stream, even when it is held
            if not ahead and not stream_busy:
                free_from = edge + 30
                if not ready:
                    held.append(release + RESPONSE_BYTES + 4)
                continue

            # Wait for the result being sent
            if ready and not ahead:
                free_from = max(high for low, high in busy if low <= edge + 20 and high >= edge) + 20
                continue

            # Queue behind the held response and any result that can go first.
            # The command stream stays held until this response is offered.
            results = sum(1 for low, high in busy if high >= edge and low <= release + 200)
            waiting = RESPONSE_BYTES * len(ahead) + RESULT_BYTES * results + PACKET_SLACK
            offered = self.ready_edges_after(edge, waiting)
            free_from = offered + 20
            held.append(offered + RESPONSE_BYTES + 4)


class Searcher:
    # Search sequencer at the level of swaps and dwells

    def __init__(self, channel):
        self.channel = channel
        self.active = None
        self.remembered = None
        self.results = []
        self.dwells = []

    def _busy(self, edge):
        if self.active is not None:
            return True
        if self.results:
            last = self.results[-1]
            low, high = self.sent_window(last)
            if low - SCHEDULE_MARGIN <= edge <= high + SCHEDULE_MARGIN:
                raise ModelError(f'search start at {edge} is near the end of the last result')
            return edge < low
        return False

    def start(self, edge, dwells, accepted):
        channel = self.channel
        if dwells == 0:
            channel.status_change(START_IGNORED, edge - 1, edge, 1)
            return
        search = {'dwells': dwells, 'start': edge, 'accepted': accepted, 'begin': None,
                  'dwell_edges': [], 'done': None}
        if self.remembered is not None:
            channel.status_change(START_IGNORED, edge - 1, edge, 1)
            return
        if self.active is not None and self.active['begin'] is None:
            raise ModelError(f'search start at {edge} while another waits for its first swap')
        if self._busy(edge):
            self.remembered = search
            channel.status_change(START_WAITING, edge - 1, edge, 1)
        else:
            self.active = search
            search['idle_start'] = True

    def _copy_parameters(self, search, edge):
        channel = self.channel
        for name in ('SRCH_CHIP', 'SRCH_G1', 'SRCH_G2'):
            if not channel.register_stable(name, search['start'] - 4, edge + SWAP_SLACK):
                raise ModelError(f'{name} written between a search start and its first dwell')
        search['window'] = channel.reg['SRCH_CHIP']
        search['state'] = (channel.reg['SRCH_CHIP'], channel.reg['SRCH_G1'], channel.reg['SRCH_G2'])

    def sent_window(self, result):
        # Edges between which the result's last byte can move
        channel = self.channel
        done_low, done_high = result['done']
        low = channel.ready_edges_after(done_low, RESULT_BYTES)
        held_from = done_low - 400
        for change, level in channel.ready_changes:
            if change <= done_low and not level:
                held_from = min(held_from, change)
        queued_until = done_high + 400

        # Count reads made while the stream stays held past the search end, which may go first
        if not channel.ready_at(done_high):
            release = min((c for c, level in channel.ready_changes if c > done_high and level),
                          default=done_high)
            queued_until = max(queued_until, release + 400)
        queued = sum(1 for edge, _ in channel.reads if held_from <= edge <= queued_until)
        high = channel.ready_edges_after(done_high, RESULT_BYTES + RESPONSE_BYTES * queued + PACKET_SLACK)
        return low, high

    def fill_end(self, block):
        channel = self.channel
        end = block['end']

        # Drop the block while a dwell runs
        if self.dwells:
            begin, done_low, done_high = self.dwells[-1]
            if begin < end <= done_high + SCHEDULE_MARGIN:
                if end < done_low - SCHEDULE_MARGIN:
                    channel.overrun_events.append((end + OVERRUN_DELAY, 'count'))
                    return
                raise ModelError(f'fill end at {end} is near the end of the dwell begun at {begin}')

        # Swap, then begin or continue a search
        search = self.active
        if search is None and self.remembered is not None:
            if self.results:
                low, high = self.sent_window(self.results[-1])
                if low - SCHEDULE_MARGIN <= end <= high + SCHEDULE_MARGIN:
                    raise ModelError(f'fill end at {end} is near the end of a result at {low}..{high}')
                if end < low:
                    return
            search = self.active = self.remembered
            self.remembered = None
        if search is None:
            return
        if search['begin'] is None:
            if end - search['start'] < SCHEDULE_MARGIN:
                raise ModelError(f'search start at {search["start"]} is near the fill end at {end}')
            search['begin'] = end
            self._copy_parameters(search, end)
            search['fill_start'] = block['fill_start']
            channel.status_change(SEARCHING, end, end + SWAP_SLACK, 1)
            if search.get('idle_start'):
                channel.status_change(START_WAITING, search['start'] - 1, end + SWAP_SLACK, 0)
            else:
                channel.status_change(START_WAITING, end, end + SWAP_SLACK, 0)
        self._dwell(search, block)

    def _dwell(self, search, block):
        channel = self.channel
        end = block['end']
        d = len(search['dwell_edges'])
        search['dwell_edges'].append(end)
        count, g1, g2 = search['state']
        chips, snapshot = window_chips(count, g1, g2)
        search['state'] = snapshot
        energy = correlate(block['i'], block['q'], chips)
        if d == 0:
            search['energy'] = energy
        else:
            search['energy'] = np.minimum(search['energy'] + energy, ENERGY_MAX)
        done = (end + DWELL_MIN, end + DWELL_BOUND + DONE_SLACK)
        self.dwells.append((end, done[0], done[1]))
        if d + 1 < search['dwells']:
            return
        search['lists'] = best_four(search['energy'])
        fill = search['fill_start']
        search['packet'] = result_packet(search['window'], fill >> 1, fill & 1, search['dwells'],
                                         search['lists'])
        search['done'] = done
        self.results.append(search)
        self.active = None
        channel.status_change(SEARCHING, done[0], done[1], 0)
        channel.status_change(RESULT_WAITING, done[0], done[1], 1)
        search['status_pending'] = True

    def advance(self, edge):
        # Post the result's last-byte window once the ready schedule up to it is fixed
        for search in self.results:
            if search.get('status_pending') and edge >= search['done'][1]:
                low, high = self.sent_window(search)
                self.channel.status_change(RESULT_WAITING, low, high, 0)
                search['sent'] = (low, high)
                search['status_pending'] = False

    def finish(self):
        for search in self.results:
            if search.get('status_pending'):
                self.advance(search['done'][1])
            if self.sent_window(search) != search['sent']:
                raise ModelError('a read or ready change was added after a result window was fixed')


def self_test():
    # Check the fast paths against literal forms of the specification
    rng = np.random.RandomState(77)
    table = code()

    # Generator states by literal stepping from the seeds
    g1, g2 = G1_SEED, G2_SEED
    for k in range(3000):
        if k in (0, 1, 17, 1000, 2999):
            assert table.state(k) == (g1, g2), f'generator state at chip {k}'
        g1, g2 = g1_step(g1), g2_step(g2)
    count, g1, g2 = LAST_CHIP, *table.state(LAST_CHIP)
    assert chip_step(count, g1, g2) == (0, G1_SEED, G2_SEED), 'restart after 261,887'
    assert table.chips[0] == 0 and next_chip(LAST_CHIP, g1, g2) == table.chips[0]

    # Windows across the code end, and the snapshot one block later
    for start in (0, 5, LAST_CHIP, 260864, 261000, 259856, 130000):
        chips, snapshot = window_chips(start, *table.state(start))
        expected = table.chips[(start + np.arange(WINDOW_CHIPS)) % CODE_LEN]
        assert np.array_equal(chips, expected), f'window at {start}'
        later = (start + SNAPSHOT_CHIP) % CODE_LEN
        assert snapshot == (later, *table.state(later)), f'snapshot of window {start}'

    # Correlation of a few lanes by the sum in the specification
    sample_i = rng.randint(-7, 8, size=BLOCK)
    sample_q = rng.randint(-7, 8, size=BLOCK)
    chips = rng.randint(0, 2, size=WINDOW_CHIPS).astype(np.uint8)
    energy = correlate(sample_i, sample_q, chips)
    for p in (0, 1, LANES - 1, LANES, BANK_PHASES - 1, BANK_PHASES, 1023, PHASES - 2, PHASES - 1):
        acc_i = acc_q = 0
        for n in range(BLOCK):
            sign = 1 - 2 * int(chips[(n + p) // 2])
            acc_i += sign * int(sample_i[n])
            acc_q += sign * int(sample_q[n])
        assert energy[p] == acc_i * acc_i + acc_q * acc_q, f'energy of phase {p}'

    # Best four by literal insertion, with ties and zeros
    energy = rng.randint(0, 6, size=PHASES).astype(np.int64)
    energy[600:700] = 0
    lists = best_four(energy)
    for bank in range(4):
        entries = [(0, 0)] * 4
        for index in range(BANK_PHASES):
            p = bank * BANK_PHASES + index
            value = int(energy[p])
            for slot in range(4):
                if entries[slot][0] < value:
                    entries = entries[:slot] + [(value, p)] + entries[slot:3]
                    break
        assert lists[bank] == entries, f'best four of bank {bank}'

    # Regenerator table
    assert dac_sample(0, 0, 0, 400) == 912 and dac_sample(1, 1, 0, 400) == 112
    assert dac_sample(0, 1, 0, 400) == 512 and dac_sample(0, 1, 1 << 29, 400) == 512 + 282
    assert dac_sample(1, 0, 7 << 29, 511) == 1
