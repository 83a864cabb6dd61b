"""IM2 canceller reference model"""

# Numeric core

def rnd(v, k):
    if k > 0:
        return (v + (1 << (k - 1))) >> k
    return v << (-k)


def sat(v, width):
    top = (1 << (width - 1)) - 1
    bottom = -(1 << (width - 1))
    return max(bottom, min(top, v))


def lead(v):
    if v < 0:
        v = ~v
    return v.bit_length() - 1


def clamp(v, low, high):
    return max(low, min(high, v))


def product_term(a, b):
    return sat(rnd(a * b, 7), 16)


def decimate(p0, p1, p2, acc, k):
    c = rnd(p0 + 2 * p1 + p2, 2)
    mean = rnd(acc, k)
    e = c - mean
    return sat(e, 16), acc + e


def seed_table():
    return [((1 << 39) // (129 + 2 * i) + 1) // 2 for i in range(64)]


SEEDS = seed_table()


def reciprocal(dd):
    p = lead(dd)
    if p <= 31:
        m = dd << (31 - p)
    else:
        m = min(rnd(dd, p - 31), (1 << 32) - 1)
    y0 = SEEDS[(m >> 25) & 63]
    ys = [y0]
    y = y0
    for _ in range(2):
        t = rnd(m * y, 31)
        y = min(rnd(y * ((1 << 32) - t), 31), 1 << 31)
        ys.append(y)
    return {"p": p, "m": m, "y0": y0, "y1": ys[1], "y": ys[2]}


def replica(w, x):
    return sat(rnd(sum(wk * xk for wk, xk in zip(w, x)), 20), 16)


def normalize(M, E, lead_max, reinit, init_scale):
    """Return (n, E', M') as the page is read."""
    size = len(M)
    if reinit:
        m_prime = [[(1 << 28) if i == j else 0 for j in range(size)]
                   for i in range(size)]
        return 0, init_scale - 28, m_prime
    n = clamp(28 - lead_max, -2, 28)
    if n >= 0:
        m_prime = [[v << n for v in row] for row in M]
    else:
        m_prime = [[rnd(v, -n) for v in row] for row in M]
    return n, E - n, m_prime


def page_lead(M):
    return max(lead(v) for row in M for v in row)


def half_step(M, E, lead_max, reinit, init_scale, x, d_i, d_q, w_i, w_q,
              downdate):
    size = len(x)
    sign = -1 if downdate else 1

    # Normalize the page as it is read
    n, e_prime, m_prime = normalize(M, E, lead_max, reinit, init_scale)

    # Px pass and alpha
    acc = [sum(m_prime[i][j] * x[i] for i in range(size))
           for j in range(size)]
    alpha_acc = sum(x[j] * acc[j] for j in range(size))
    a = sat(rnd(alpha_acc, 6 - e_prime), 40)
    dd = (1 << 24) + sign * a

    # A-priori errors from the weights at the start of the half-step
    eps_i = d_i * (1 << 20) - sum(w * v for w, v in zip(w_i, x))
    eps_q = d_q * (1 << 20) - sum(w * v for w, v in zip(w_q, x))
    e_i = sat(rnd(eps_i, 13), 24)
    e_q = sat(rnd(eps_q, 13), 24)

    result = {
        "n": n, "e_prime": e_prime, "m_prime": m_prime, "acc": acc,
        "alpha_acc": alpha_acc, "a": a, "dd": dd,
        "eps_i": eps_i, "eps_q": eps_q, "e_i": e_i, "e_q": e_q,
    }

    # Pivot floor
    if dd <= (1 << 22):
        result.update({
            "skipped": True, "p": None, "m": None, "y": None,
            "lu": None, "su": None, "u": None, "sg": None, "g": None,
            "dw_i": [0] * size, "dw_q": [0] * size,
            "w_i": list(w_i), "w_q": list(w_q),
            "m_new": [list(row) for row in M], "e_new": E,
            "lead_new": lead_max,
        })
        return result

    # Reciprocal
    recip = reciprocal(dd)
    p = recip["p"]
    y = recip["y"]

    # Normalize u
    lu = max(lead(v) for v in acc)
    su = clamp(lu - 29, -29, 19)
    u = [rnd(v, su) for v in acc]

    # Gain
    sg = e_prime + 2 * su - p - 9
    g = [sat(rnd(y * v, -sg), 32) for v in u]

    # Rank-1 update of the page
    m_new = [[sat(m_prime[i][j] - sign * rnd(g[i] * u[j], 28), 32)
              for j in range(size)] for i in range(size)]

    # Weights
    dw_i = [sat(rnd(gk * e_i, 15 + su), 32) for gk in g]
    dw_q = [sat(rnd(gk * e_q, 15 + su), 32) for gk in g]
    new_w_i = [sat(w + sign * dw, 24) for w, dw in zip(w_i, dw_i)]
    new_w_q = [sat(w + sign * dw, 24) for w, dw in zip(w_q, dw_q)]

    result.update({
        "skipped": False, "p": p, "m": recip["m"], "y": y,
        "lu": lu, "su": su, "u": u, "sg": sg, "g": g,
        "dw_i": dw_i, "dw_q": dw_q, "w_i": new_w_i, "w_q": new_w_q,
        "m_new": m_new, "e_new": e_prime, "lead_new": page_lead(m_new),
    })
    return result


# Block constants

TX_LATENCY = 18
LOCK_MARGIN = 4
WINDOW = 64
QUEUE_DEPTH = 4

# Latest capture after its boundary pair on a locked stream
CAPTURE_LEAD = 35
NODE_ID = 5
DSP_PERIOD_PS = 7518
RING_PERIOD_PS = 25000

# Register landing, in clk_dsp cycles after a frame starts
WRITE_LANDING = 28
WRITE_WINDOW = (15, 45)
READ_LANDING = 15
READ_WINDOW = (8, 40)
BOUNDARY_GUARD = 40

# Request of a frame that starts at ring edge r: a write at edge r + 6,
# after its last byte, and a read at edge r + 2, after its address byte
WRITE_REQUEST_EDGE = 6
READ_REQUEST_EDGE = 2

# Times in ps from clk_dsp edge 0. A reset event of cycle c changes
# rst_dsp_n 1 ns after edge c - 1, and clk_ring leads by 1 ps.
DRIVE_DELAY_PS = 1000
RING_LEAD_PS = 1

# Requests taken or not without a rule: within the first six clk_ring
# cycles after both domains are out of reset, and while an access may still
# be in flight when a reset port falls (its six-cycle budget and one more)
RECOVERY_PS = 6 * 25000
IN_FLIGHT_PS = 7 * 25000

# Addresses
CONTROL = 0x00
STEP_INTERVAL = 0x01
ALIGN_OFFSET = 0x02
DC_SHIFT = 0x03
INIT_SCALE = 0x04
REINIT_INTERVAL = 0x05
STATUS = 0x08
SLIP_COUNT = 0x09
SKIP_COUNT = 0x0A
STEP_COUNT = 0x0B
RESIDUAL_POWER = 0x0C
REINIT_COUNT = 0x0D
REJECT_COUNT = 0x0E
STEP_CYCLES = 0x0F
KERNEL_I = 0x40
KERNEL_Q = 0x60

BOUNDARY_FIELDS = (CONTROL, STEP_INTERVAL, DC_SHIFT, INIT_SCALE,
                   REINIT_INTERVAL)

# Registers whose write may be left open (a free done bit) and read back
FREE_WRITE_FIELDS = (STEP_INTERVAL, ALIGN_OFFSET, DC_SHIFT, INIT_SCALE,
                     REINIT_INTERVAL)

# Event kinds
EV_TX = 1
EV_RX = 2
EV_DSP_RESET = 3
EV_FRAME = 4
EV_RING_RESET = 5
EV_CHECK = 6
EV_END = 15


def min_step_interval(size):
    return -(-5 * size * size // 16)


def step_budget(size):
    return 5 * size * size // 2


def term_pairs(size):
    """Lag pairs (a, b) of the product terms, each (component, lag)."""
    table = [
        (("i", 0), ("i", 0)), (("q", 0), ("q", 0)), (("i", 0), ("q", 0)),
        (("i", 0), ("i", 1)), (("q", 0), ("q", 1)), (("i", 0), ("q", 1)),
        (("q", 0), ("i", 1)),
        (("i", 0), ("i", 2)), (("q", 0), ("q", 2)), (("i", 0), ("q", 2)),
        (("q", 0), ("i", 2)),
        (("i", 0), ("i", 3)), (("q", 0), ("q", 3)), (("i", 0), ("q", 3)),
        (("q", 0), ("i", 3)),
    ]
    return table[:size - 1]


def to_signed(v, width):
    v &= (1 << width) - 1
    return v - (1 << width) if v >> (width - 1) else v


def ring_edge_after(cycle):
    """Index of the first clk_ring rising edge after clk_dsp edge cycle."""
    return cycle * DSP_PERIOD_PS // RING_PERIOD_PS + 1


def ring_to_dsp(edge):
    """First clk_dsp edge at or after clk_ring edge edge."""
    return -(-edge * RING_PERIOD_PS // DSP_PERIOD_PS)


class ModelError(Exception):
    pass


class Im2cModel:
    def __init__(self, size=16):
        self.size = size
        self.pairs = term_pairs(size)
        self.log = []
        self.violations = []
        self.reset_dsp(0)
        self.slip_total = 0
        self.window_hits = {"last": 0, "before": 0, "next": 0}
        self.window_log = []

    # DSP reset state

    def reset_dsp(self, cycle):
        size = self.size
        self.regs = {
            CONTROL: 0b011, STEP_INTERVAL: 80, ALIGN_OFFSET: 3,
            DC_SHIFT: 8, INIT_SCALE: 8, REINIT_INTERVAL: 4096,
        }
        self.restart_request = False
        self.latched = {
            "cancel": 1, "adapt": 1, "step_interval": 80, "dc_shift": 8,
            "init_scale": 8, "reinit_interval": 4096,
        }
        self.lag_i = [0, 0, 0]
        self.lag_q = [0, 0, 0]
        self.p1 = [0] * (size - 1)
        self.p2 = [0] * (size - 1)
        self.acc = [0] * (size - 1)
        self.last_rx = None
        self.rx_interval = None
        self.locked = False
        self.d0 = None
        self.tx_since_pair = 0
        self.first_pair_cycle = None
        self.queue = []
        self.pair_count = 0
        self.pair_index = 0
        self.last_boundary = None
        self.last_capture = None
        self.active_i = [0] * size
        self.active_q = [0] * size
        self.shadow_i = [0] * size
        self.shadow_q = [0] * size
        self.slip_count = 0
        self.skip_count = 0
        self.reinit_count = 0
        self.reject_count = 0
        self.step_count = 0
        self.residual_power = 0
        self.since_init = 0
        self.init_pending = True
        self.init_restart = True
        self.matrix = [[0] * size for _ in range(size)]
        self.exponent = 0
        self.lead_max = -1
        self.window = [None] * WINDOW
        self.busy_until = -1
        self.step_start = None
        self.ignore_until = -1

    # Register file

    def status(self, cycle):
        idle = self.latched["adapt"] == 0 and cycle > self.busy_until
        holdoff = self.since_init < WINDOW
        return int(self.locked) | (int(idle) << 1) | (int(holdoff) << 2)

    def read_reg(self, addr, cycle):
        size = self.size
        if addr in (CONTROL,):
            return self.regs[CONTROL] & 0b011
        if addr in (STEP_INTERVAL, ALIGN_OFFSET, DC_SHIFT, REINIT_INTERVAL):
            return self.regs[addr]
        if addr == INIT_SCALE:
            return self.regs[INIT_SCALE] & 0x3F
        if addr == STATUS:
            return self.status(cycle)
        if addr == SLIP_COUNT:
            return self.slip_count
        if addr == SKIP_COUNT:
            return self.skip_count
        if addr == STEP_COUNT:
            return self.step_count & 0xFFFFFFFF
        if addr == RESIDUAL_POWER:
            return self.residual_power
        if addr == REINIT_COUNT:
            return self.reinit_count
        if addr == REJECT_COUNT:
            return self.reject_count
        if addr == STEP_CYCLES:
            return None
        if KERNEL_I <= addr < KERNEL_I + size:
            return self.shadow_i[addr - KERNEL_I] & 0xFFFFFFFF
        if KERNEL_Q <= addr < KERNEL_Q + size:
            return self.shadow_q[addr - KERNEL_Q] & 0xFFFFFFFF
        return 0

    def write_reg(self, addr, value, cycle):
        size = self.size
        if addr == CONTROL:
            self.regs[CONTROL] = value & 0b011
            if value & 0b100:
                self.restart_request = True
        elif addr == STEP_INTERVAL:
            self.regs[addr] = max(value & 0xFFFF, min_step_interval(size))
        elif addr == ALIGN_OFFSET:
            self.regs[addr] = value & 0xF
        elif addr == DC_SHIFT:
            self.regs[addr] = max(value & 0xF, 1)
        elif addr == INIT_SCALE:
            self.regs[addr] = value & 0x3F
        elif addr == REINIT_INTERVAL:
            self.regs[addr] = value & 0xFFFF
        elif KERNEL_I <= addr < KERNEL_I + size or \
                KERNEL_Q <= addr < KERNEL_Q + size:
            if not self.status(cycle) & 0b010:
                self.reject_count = min(self.reject_count + 1, 0xFFFF)
                return "rejected"
            weight = to_signed(value, 24)
            if addr < KERNEL_Q:
                self.shadow_i[addr - KERNEL_I] = weight
            else:
                self.shadow_q[addr - KERNEL_Q] = weight
        return "written"

    # Transmit path

    def boundary_latch(self):
        regs = self.regs
        self.active_i = list(self.shadow_i)
        self.active_q = list(self.shadow_q)
        self.latched = {
            "cancel": regs[CONTROL] & 1,
            "adapt": (regs[CONTROL] >> 1) & 1,
            "step_interval": regs[STEP_INTERVAL],
            "dc_shift": regs[DC_SHIFT],
            "init_scale": to_signed(regs[INIT_SCALE], 6),
            "reinit_interval": regs[REINIT_INTERVAL],
        }
        if self.restart_request:
            self.restart_request = False
            self.step_count = 0
            self.residual_power = 0
            self.since_init = 0
            self.init_pending = True
            self.init_restart = True
            self.window = [None] * WINDOW

    def complete_pair(self, cycle, products):
        # A zero count within the step budget of the last boundary, or
        # within the budget less CAPTURE_LEAD of the last capture, stays
        # zero and is judged again at the next pair
        budget = step_budget(self.size)
        boundary = self.pair_count == 0 and (
            self.last_boundary is None or
            (cycle - self.last_boundary >= budget and
             (self.last_capture is None or
              cycle - self.last_capture >= budget - CAPTURE_LEAD)))
        if boundary:
            self.boundary_latch()
            self.boundaries.append(cycle)
            self.last_boundary = cycle
        elif self.pair_count == 0:
            self.held_boundaries.append(cycle)
        interval = self.latched["step_interval"]
        if self.pair_count != 0 or boundary:
            self.pair_count = (self.pair_count + 1) % interval

        # Decimate and remove DC
        shift = self.latched["dc_shift"]
        x = []
        raw = []
        for k in range(self.size - 1):
            c = rnd(products[k] + 2 * self.p1[k] + self.p2[k], 2)
            raw.append(c)
            value, self.acc[k] = decimate(products[k], self.p1[k],
                                          self.p2[k], self.acc[k], shift)
            x.append(value)
        x.append(16384)

        entry = {
            "pair": self.pair_index, "tx_cycle": cycle,
            "usable": cycle + TX_LATENCY,
            "rep_i": replica(self.active_i, x),
            "rep_q": replica(self.active_q, x),
            "cancel": self.latched["cancel"],
            "capture": boundary and self.latched["adapt"] == 1,
            "x": x, "raw": raw, "boundary": boundary,
        }
        self.pair_index += 1
        self.queue.append(entry)
        self.pair_log.append(entry)
        return entry

    def slip(self, cycle, reason):
        self.queue = []
        self.slip_count = min(self.slip_count + 1, 0xFFFF)
        self.slip_total += 1
        self.locked = False
        self.first_pair_cycle = None
        self.slips.append((cycle, reason))

    def tx_sample(self, cycle, tx_i, tx_q):
        lags_i = [tx_i] + self.lag_i
        lags_q = [tx_q] + self.lag_q
        comp = {"i": lags_i, "q": lags_q}
        products = [product_term(comp[a[0]][a[1]], comp[b[0]][b[1]])
                    for a, b in self.pairs]

        flags = 0
        completes = False
        d = None if self.last_rx is None else cycle - self.last_rx
        if self.locked:
            self.tx_since_pair += 1
            if self.tx_since_pair == 2:
                found = self.lock_window(d)
                if found is not None:
                    completes = True
                    self.window_hits[found] += 1
                    if found != "last":
                        self.window_log.append((cycle, found, d))
                else:
                    self.slip(cycle, "completion d=%d d0=%d" % (d, self.d0))
        if not self.locked and d is not None and \
                d >= self.regs[ALIGN_OFFSET]:
            completes = True
            self.locked = True
            self.d0 = d
            self.first_pair_cycle = cycle
            flags |= 1 << 31

        if completes:
            self.tx_since_pair = 0
            self.complete_pair(cycle, products)
            flags |= 1 << 30

        self.p2 = list(self.p1)
        self.p1 = products
        self.lag_i = lags_i[:3]
        self.lag_q = lags_q[:3]
        return flags

    def lock_window(self, d):
        """Which distance puts a completion in the window: from the last
        receive sample, from the one before it, or against the next one at
        the shortest interval. None for a slip."""
        def near(distance):
            return abs(distance - self.d0) <= 2
        if near(d):
            return "last"
        if self.rx_interval is not None and near(d + self.rx_interval):
            return "before"
        if d <= 8 and near(d - 8):
            return "next"
        return None

    # Receive path

    def rx_sample(self, cycle, rx_i, rx_q):
        # The interval counts from the second receive sample after a reset
        if self.last_rx is not None:
            self.rx_interval = min(cycle - self.last_rx, 65535)
        self.last_rx = cycle
        entry = None
        if self.locked:
            if self.first_pair_cycle is not None:
                if cycle >= self.first_pair_cycle + TX_LATENCY + LOCK_MARGIN:
                    entry = self.queue.pop(0)
                    self.first_pair_cycle = None
            elif self.queue and self.queue[0]["usable"] <= cycle:
                entry = self.queue.pop(0)
            else:
                self.slip(cycle, "queue empty")
        ready = sum(1 for e in self.queue if e["usable"] <= cycle)
        if ready > QUEUE_DEPTH:
            raise ModelError("replica queue overflow at cycle %d" % cycle)

        if entry is not None and entry["cancel"]:
            out_i = sat(rx_i - entry["rep_i"], 16)
            out_q = sat(rx_q - entry["rep_q"], 16)
        else:
            out_i, out_q = rx_i, rx_q

        if entry is not None and entry["capture"]:
            self.last_capture = cycle
            self.captures.append(cycle)
            self.run_step(cycle, entry["x"], rx_i, rx_q, out_i, out_q)
        return out_i, out_q, entry

    # Solver step

    def run_step(self, cycle, x, d_i, d_q, c_i, c_q):
        latched = self.latched
        restart_init = self.init_restart
        self.init_restart = False
        reinit = self.init_pending
        interval = latched["reinit_interval"]
        if not reinit and interval != 0 and self.since_init >= interval:
            reinit = True
        if reinit:
            if not restart_init:
                self.reinit_count = min(self.reinit_count + 1, 0xFFFF)
            self.since_init = 0
            self.init_pending = False
        run_downdate = self.since_init >= WINDOW

        slot = self.step_count % WINDOW
        leaving = self.window[slot]
        self.window[slot] = (x, d_i, d_q, c_i, c_q)

        record = {"step": self.step_count, "cycle": cycle, "reinit": reinit,
                  "downdate": False, "skip": None}

        # Update
        result = half_step(self.matrix, self.exponent, self.lead_max, reinit,
                           latched["init_scale"], x, d_i, d_q,
                           self.shadow_i, self.shadow_q, False)
        if result["skipped"]:
            record["skip"] = "update"
            self.init_pending = True
            self.since_init = 0
        else:
            self.matrix = result["m_new"]
            self.exponent = result["e_new"]
            self.lead_max = result["lead_new"]
            self.shadow_i = result["w_i"]
            self.shadow_q = result["w_q"]

            # Downdate
            if run_downdate:
                record["downdate"] = True
                x_o, do_i, do_q = leaving[0], leaving[1], leaving[2]
                result = half_step(self.matrix, self.exponent, self.lead_max,
                                   False, latched["init_scale"], x_o, do_i,
                                   do_q, self.shadow_i, self.shadow_q, True)
                if result["skipped"]:
                    record["skip"] = "downdate"
                    self.skip_count = min(self.skip_count + 1, 0xFFFF)
                    self.init_pending = True
                    self.since_init = 0
                else:
                    self.matrix = result["m_new"]
                    self.exponent = result["e_new"]
                    self.lead_max = result["lead_new"]
                    self.shadow_i = result["w_i"]
                    self.shadow_q = result["w_q"]
        if not self.init_pending:
            self.since_init += 1

        # Residual power over the window
        self.residual_power += rnd(c_i * c_i + c_q * c_q, 8)
        if self.step_count >= WINDOW:
            old_i, old_q = leaving[3], leaving[4]
            self.residual_power -= rnd(old_i * old_i + old_q * old_q, 8)
        self.step_count = (self.step_count + 1) & 0xFFFFFFFF
        self.busy_until = cycle + step_budget(self.size)
        self.step_start = cycle

        record.update({"residual_power": self.residual_power,
                       "w_i": list(self.shadow_i),
                       "w_q": list(self.shadow_q)})
        self.steps.append(record)

    # Whole run

    def run(self, events, frames, free=(), depends=None):
        """Play events [(cycle, kind, payload)] and frames
        [(nbytes, idle, bytes)] and return what leaves the block. Frames in
        free may have their access left open by the rule, and depends maps
        a read's frame to the open write whose value it may see."""
        self.free = set(free)
        self.depends = dict(depends or {})
        self.open_writes = []
        self.boundaries = []
        self.held_boundaries = []
        self.captures = []
        self.pair_log = []
        self.slips = []
        self.steps = []
        self.locks = []
        events = sorted(events, key=lambda e: e[0])
        ring = RingPlan(events, frames)

        # Pause windows and DSP resets
        pauses = []
        pause_start = None
        resets = []
        for cycle, kind, payload in events:
            if kind == EV_CHECK and payload == 0:
                pause_start = cycle
            elif kind == EV_CHECK and payload == 1:
                pauses.append((pause_start, cycle))
                pause_start = None
            elif kind == EV_DSP_RESET:
                resets.append((cycle, cycle + payload + 4))

        # Resets of both domains in ps, from the fall of the reset port to
        # the edge from which the domain works again: for clk_dsp the
        # fourth edge after the one that first samples rst_dsp_n high, for
        # clk_ring the third edge after rst_ring_n rises
        self.dsp_resets = [(c, p) for c, k, p in events if k == EV_DSP_RESET]
        self.reset_spans = []
        for cycle, kind, payload in events:
            if kind == EV_DSP_RESET:
                fall = (cycle - 1) * DSP_PERIOD_PS + DRIVE_DELAY_PS
                ends = (cycle + payload + 4) * DSP_PERIOD_PS
                self.reset_spans.append((fall, ends, True))
        for fall_cycle, first, release in ring.reset_edges:
            self.reset_spans.append(
                (fall_cycle * DSP_PERIOD_PS,
                 (release + 3) * RING_PERIOD_PS - RING_LEAD_PS, False))

        # Timeline of DSP-side actions
        timeline = []
        for index, (cycle, kind, payload) in enumerate(events):
            if kind == EV_DSP_RESET:
                timeline.append((cycle, 0, "reset", payload, index))
            elif kind == EV_RX:
                timeline.append((cycle, 3, "rx", payload, index))
            elif kind == EV_TX:
                timeline.append((cycle, 4, "tx", payload, index))
        # A read right behind a write is served after it
        last_write = -1
        for frame in ring.accesses:
            start = frame["start_dsp"]
            if frame["write"]:
                last_write = start + WRITE_LANDING
                timeline.append((last_write, 1, "write", frame, 0))
                for offset in WRITE_WINDOW:
                    timeline.append((start + offset, 2, "probe", frame, 0))
            else:
                landing = max(start + READ_LANDING, last_write + 1)
                timeline.append((landing, 2, "read", frame, 0))
                low = max(start + READ_WINDOW[0], last_write + 1)
                for cycle in (low, start + READ_WINDOW[1]):
                    timeline.append((cycle, 2, "probe", frame, 0))
        timeline.sort(key=lambda item: (item[0], item[1]))

        tx_flags = {}
        outputs = []
        self.stepped_since_reset = False
        for cycle, _, action, data, index in timeline:
            in_reset = any(begin <= cycle < end for begin, end in resets)
            if action == "reset":
                self.reset_dsp(cycle)
                self.stepped_since_reset = False
                self.ignore_until = cycle + data + 4
            elif action == "rx":
                if cycle < self.ignore_until:
                    continue
                rx_i = to_signed(data >> 16, 16)
                rx_q = to_signed(data, 16)
                steps_before = len(self.steps)
                out_i, out_q, entry = self.rx_sample(cycle, rx_i, rx_q)
                if len(self.steps) > steps_before:
                    self.stepped_since_reset = True
                paused = False
                for begin, end in pauses:
                    if cycle in (begin, end):
                        self.violations.append(
                            "rx_valid at pause edge %d" % cycle)
                    if begin <= cycle <= end:
                        paused = True
                for begin, end in resets:
                    if begin - 3 <= cycle < end and not paused:
                        self.violations.append(
                            "rx_valid at %d near a DSP reset unpaused" % cycle)
                outputs.append({"cycle": cycle, "rx": (rx_i, rx_q),
                                "out": (out_i, out_q), "paused": paused,
                                "pair": None if entry is None
                                else entry["pair"]})
            elif action == "tx":
                if cycle < self.ignore_until:
                    continue
                was_locked = self.locked
                flags = self.tx_sample(cycle, to_signed(data >> 12, 12),
                                       to_signed(data, 12))
                if flags >> 31:
                    self.locks.append(cycle)
                tx_flags[index] = flags
            elif action in ("write", "read", "probe"):
                self.access(cycle, action, data, in_reset, resets)

        self.check_guards(ring)
        self.check_open_writes(ring)
        departures = ring.departures()
        return {"outputs": outputs, "tx_flags": tx_flags,
                "departures": departures, "ring": ring}

    def request_class(self, frame):
        """Whether an access is made: "made", "dropped" (never made, the
        frame leaves with done clear) or "open" (the rule leaves it open and
        the done bit tells), from the time of its request against the
        resets."""
        edge = frame["start_edge"] + (WRITE_REQUEST_EDGE if frame["write"]
                                      else READ_REQUEST_EDGE)
        request = edge * RING_PERIOD_PS - RING_LEAD_PS
        result = "made"
        for fall, rise, _ in self.reset_spans:
            if fall <= request <= rise:
                return "dropped"
            if fall - IN_FLIGHT_PS <= request < fall or \
                    rise < request <= rise + RECOVERY_PS:
                result = "open"
        return result

    def access(self, cycle, action, frame, in_reset, resets):
        if "served" not in frame:
            self.classify_access(frame)
        if not (frame["served"] or frame["free"]):
            return
        addr = frame["addr"]
        if action == "write" and frame["free"]:
            frame["landed"] = cycle
            self.open_writes.append(frame)
            return
        if action == "write":
            frame["result"] = self.write_reg(addr, frame["data"], cycle)
            frame["landed"] = cycle
            return
        if action == "probe" and frame["write"]:
            if KERNEL_I <= addr < KERNEL_I + self.size or \
                    KERNEL_Q <= addr < KERNEL_Q + self.size:
                frame.setdefault("idle_probes", []).append(
                    (self.status(cycle) >> 1) & 1)
            return
        if addr == STEP_CYCLES:
            value = None if self.stepped_since_reset else 0
        else:
            value = self.read_reg(addr, cycle)
        if action == "read":
            frame["value"] = value
            frame["read_cycle"] = cycle
            source = self.depends.get(frame["index"])
            if any(f["index"] == source for f in self.open_writes):
                frame["depends"] = source
                frame["alternative"] = self.value_if_written(source, addr,
                                                             cycle)
        else:
            frame.setdefault("probes", []).append(value)

    def classify_access(self, frame):
        """Made, dropped, or left open where the scenario allows it."""
        kind = self.request_class(frame)
        frame["served"] = kind == "made"
        frame["free"] = False
        if kind != "open":
            return
        name = "frame %d (addr 0x%02x at %d)" % (
            frame["index"], frame["addr"], frame["start_dsp"])
        if frame["index"] not in self.free:
            self.violations.append("%s: request at a reset or within six "
                                   "clk_ring cycles after one" % name)
            return
        if frame["write"] and frame["addr"] not in FREE_WRITE_FIELDS:
            self.violations.append("%s: open write to a register that is "
                                   "not a plain field" % name)
            return
        frame["free"] = True

        # A write in flight when a reset falls is undone by that reset
        edge = frame["start_edge"] + WRITE_REQUEST_EDGE
        request = edge * RING_PERIOD_PS - RING_LEAD_PS
        frame["undone"] = any(fall - IN_FLIGHT_PS <= request < fall
                              for fall, _, dsp in self.reset_spans if dsp)

    def value_if_written(self, index, addr, cycle):
        """What a read of addr returns if the open write of frame index was
        made."""
        writes = [f for f in self.open_writes if f["index"] == index]
        if writes[0]["addr"] != addr:
            self.violations.append("read of 0x%02x at %d depends on frame "
                                   "%d, which is no open write to it" %
                                   (addr, cycle, index))
            return None
        if writes[0]["undone"]:
            return self.read_reg(addr, cycle)
        saved = dict(self.regs)
        self.write_reg(addr, writes[0]["data"], cycle)
        value = self.read_reg(addr, cycle)
        self.regs = saved
        return value

    def check_open_writes(self, ring):
        """An open write may change nothing but the reads that depend on
        it, up to the next DSP reset: no boundary or lock takes its field,
        and every other read of its register waits for that reset."""
        falls = sorted(cycle for cycle, _ in self.dsp_resets)
        for frame in self.open_writes:
            landed = frame["landed"]
            until = min([c for c in falls if c > landed] + [1 << 40])
            addr = frame["addr"]
            name = "open write %d (addr 0x%02x at %d)" % (
                frame["index"], addr, frame["start_dsp"])
            marks = self.locks if addr == ALIGN_OFFSET else \
                self.boundaries if addr in BOUNDARY_FIELDS else []
            for mark in marks:
                if landed - 12 <= mark <= until:
                    self.violations.append("%s: boundary or lock at %d" %
                                           (name, mark))
            for other in ring.accesses:
                if other["write"] or other["addr"] != addr or \
                        not landed - 40 < other["start_dsp"] < until or \
                        not (other.get("served") or other.get("free")):
                    continue
                if self.depends.get(other["index"]) != frame["index"]:
                    self.violations.append("%s: read %d does not depend on "
                                           "it" % (name, other["index"]))

    def check_guards(self, ring):
        size = self.size
        step_spans = [(s["cycle"] - 2, s["cycle"] + step_budget(size) + 10)
                      for s in self.steps]
        for frame in ring.accesses:
            if not frame.get("served") and \
                    not (frame.get("free") and not frame["write"]):
                continue
            start = frame["start_dsp"]
            addr = frame["addr"]
            kernel = KERNEL_I <= addr < KERNEL_I + size or \
                KERNEL_Q <= addr < KERNEL_Q + size
            name = "frame %d (addr 0x%02x at %d)" % (frame["index"], addr,
                                                     start)
            if frame["write"]:
                low, high = start - 12, start + 68
                if addr in BOUNDARY_FIELDS or kernel:
                    for b in self.boundaries:
                        if low <= b <= high:
                            self.violations.append(
                                "%s: write near boundary %d" % (name, b))
                if kernel and len(set(frame.get("idle_probes", []))) > 1:
                    self.violations.append("%s: idle changes" % name)
                if addr == ALIGN_OFFSET:
                    for lock in self.locks:
                        if low <= lock <= high:
                            self.violations.append(
                                "%s: write near lock %d" % (name, lock))
            else:
                probes = frame.get("probes", [])
                if any(v != frame["value"] for v in probes):
                    self.violations.append(
                        "%s: read value changes (%s, %s)" %
                        (name, frame["value"], probes))
                if "depends" in frame and frame["alternative"] is None:
                    self.violations.append("%s: no value for the open "
                                           "write it depends on" % name)
                if kernel or addr in (STATUS, SKIP_COUNT, STEP_COUNT,
                                      RESIDUAL_POWER, REINIT_COUNT):
                    for low, high in step_spans:
                        if low <= start + READ_WINDOW[1] and \
                                start + READ_WINDOW[0] <= high:
                            self.violations.append(
                                "%s: read during a step" % name)


class RingPlan:
    """Clock-ring side of the frames: start edges, decoding, departure."""

    def __init__(self, events, frames):
        self.frames = frames
        self.starts = []
        free = 0
        order = []
        self.resets = []
        self.reset_edges = []
        for cycle, kind, payload in events:
            if kind == EV_FRAME:
                order.append((cycle, payload & 0xFFFF))
            elif kind == EV_RING_RESET:
                first = ring_edge_after(cycle)
                self.resets.append((first, first + (payload & 0xFFFF) - 1))
                self.reset_edges.append((cycle, first,
                                         first + (payload & 0xFFFF) - 1))
        self.start_edge = {}
        for cycle, index in order:
            nbytes, idle, data = frames[index]
            start = max(ring_edge_after(cycle), free)
            self.start_edge[index] = (start, cycle)
            free = start + nbytes + idle
        self.order = [index for _, index in order]
        self.simulate()

    def in_reset(self, edge):
        """Edges whose sample the node drops: from the first edge after
        the assertion until two edges after rst_ring_n rises."""
        return any(first <= edge <= release + 2
                   for first, release in self.resets)

    def simulate(self):
        samples = {}
        for index in self.order:
            start, _ = self.start_edge[index]
            nbytes, idle, data = self.frames[index]
            for position in range(nbytes):
                samples[start + 1 + position] = (index, position,
                                                 data[position])
        last = max(samples) if samples else 0
        armed = True
        position = 0
        decodable = False
        current = []
        forwarded = []
        self.accesses = []
        for edge in range(0, last + 2):
            if self.in_reset(edge):
                armed = False
                position = 0
                current = []
                continue
            sample = samples.get(edge)
            if sample is None:
                armed = True
                position = 0
                current = []
                continue
            forwarded.append((edge, sample))
            if position == 0:
                decodable = armed
            current.append(sample)
            position += 1
            if position == 6:
                self.decode(current, decodable)
                position = 0
                current = []
        self.forwarded = forwarded

    def decode(self, samples, decodable):
        indices = {index for index, _, _ in samples}
        positions = [position for _, position, _ in samples]
        if not decodable or len(indices) != 1 or positions != list(range(6)):
            return
        index = samples[0][0]
        data = [value for _, _, value in samples]
        header = data[0]
        if header & 0x3F != NODE_ID or header & 0x40:
            return
        start, _ = self.start_edge[index]
        self.accesses.append({
            "index": index, "start_edge": start,
            "start_dsp": ring_to_dsp(start),
            "write": bool(header & 0x80), "addr": data[1],
            "data": (data[2] << 24) | (data[3] << 16) | (data[4] << 8) |
            data[5],
        })

    def departures(self):
        """Departing frames as (bytes, mask) in order, after the accesses.
        Also lists the departures whose done bit is free and, for each,
        the departure whose data bytes differ when that access was made."""
        served = {f["index"]: f for f in self.accesses if f.get("served")}
        free = {f["index"]: f for f in self.accesses if f.get("free")}
        result = []
        current = []
        starts = []
        previous_edge = None
        for edge, (index, position, value) in self.forwarded:
            if current and (edge != previous_edge + 1 or len(current) == 6):
                result.append(current)
                current = []
            if not current:
                starts.append(index if position == 0 else None)
            frame = served.get(index)
            mask = 1
            if frame is not None:
                if position == 0:
                    value |= 0x40
                elif position >= 2 and not frame["write"]:
                    word = frame.get("value")
                    if word is None:
                        mask = 0
                    else:
                        value = (word >> (8 * (5 - position))) & 0xFF
            current.append((value, mask))
            previous_edge = edge
        if current:
            result.append(current)

        # Free done bits and the data that follows from them
        departure_of = {index: n for n, index in enumerate(starts)
                        if index is not None}
        self.free_departures = sorted(departure_of[index] for index in free
                                      if index in departure_of)
        self.alternatives = []
        for frame in self.accesses:
            source = None
            if frame.get("free") and not frame["write"]:
                source = frame["index"]
                value = frame.get("value")
            elif "alternative" in frame:
                source = frame["depends"]
                value = frame["alternative"]
            if source is None or value is None:
                continue
            self.alternatives.append((departure_of[source],
                                      departure_of[frame["index"]], value))
        self.alternatives.sort()
        return result
