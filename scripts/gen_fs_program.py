#!/usr/bin/env python3
# Frame setup microprogram generator: writes rtl/fs_program_rom.sv, rtl/fs_trig_rom.sv and model/fs_program.hpp
import argparse
import math

# opcodes
OPS = ['NOP', 'LDI', 'LDP', 'LDS', 'ADD', 'SUB', 'ABS', 'MIN', 'MAX', 'MSKN',
       'MSKP', 'MUL', 'SCL', 'SIN', 'COS', 'DIVH', 'DIVS', 'DIVR', 'WRC', 'WRO', 'LDM']
OPCODE = {name: i for i, name in enumerate(OPS)}

# pipeline figures shared with rtl/frame_setup.sv
LATENCY = 7          # issue slots from a write to the first slot that reads it
DIV_EXTRA = 1        # slots from DIVS to DIVR beyond the quotient bits
QBITS_MAX = 34
NUM_REGS = 256       # register 0 reads as zero
ROM_DEPTH = 4608
WIDTH = 48           # register width
MUL_B_BITS = 35      # signed width of the second multiplier operand
MUL_SHIFTS = [0, 11, 14, 20, 22, 24, 26, 30]
WRC_SHIFT = 11       # WRC writes (a * b) >> 11, so b = 2**11 writes a unchanged
SCL_MAX = 33

# LDP options
LDP_SIGNED, LDP_BYTE, LDP_BIT = 1, 2, 4

# setup fields readable by LDS
SETUP_LANE_WIDTH, SETUP_V_ACTIVE, SETUP_CAM_WIDTH, SETUP_CAM_HEIGHT = range(4)

# lane constant map (svm_pkg)
LC_SEL_A, LC_SEL_B, LC_SEL_C = 128, 129, 130
LC_SLOPE, LC_ENABLE, LC_HATCH, LC_UNCOVERED = 136, 140, 141, 142
LC_LANE_BASE, LC_LANE_WIDTH, LC_V_ACTIVE = 143, 144, 145
LC_CAM_WIDTH, LC_CAM_HEIGHT, LC_INTRINSICS = 146, 147, 160
LC_FOOTPRINT = 149
LC_MATCH_OUTLINE, LC_MATCH_GAINS, LC_MATCH_WHITE, LC_MATCH_CLEAR, LC_MATCH_MESSAGE = range(150, 155)

# the update unit snoops LC_FOOTPRINT on the constant bus, and the lanes ignore it
MATCH_LANES = 1
# LC_MATCH_* go to no lane, the update unit decodes them by address
MATCH_ONLY = 0

# LDM selects of the update unit
SEL_COUNT, SEL_SUM_LO, SEL_SUM_HI, SEL_GAIN = 0x00, 0x08, 0x10, 0x18
SEL_VALID, SEL_MODE, SEL_OUTLINE = 0x1C, 0x1D, 0x1E
SEL_STEP, SEL_MIN_COUNT, SEL_GAIN_MIN, SEL_GAIN_MAX, SEL_CLIP_HIGH = range(0x20, 0x25)
TABLE_SELECTS = range(SEL_COUNT, SEL_GAIN)

# update rule
PAIR_CAMERAS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
GAIN_ONE = 512
MODE_AUTO, MODE_OFF, MODE_FREEZE, MODE_MANUAL = range(4)
# status message addresses in the reg_clk status RAM
MSG_STATUS, MSG_GAIN, MSG_COUNT, MSG_DIFF = 0, 4, 8, 16
MESSAGE_SPACING = 40
# events taken up to go are in the table two cycles after it
LOAD_FIRST_SLOT = 8

# overlay targets of WRO
EDGE_EN, EDGE_YS, EDGE_YE, EDGE_X0, EDGE_DX = range(5)
OVL_FILL, OVL_OUTLINE = 128, 129

# page offsets from 0x100
CAM_BLOCK = 0x20
CAM_YAW, CAM_PITCH, CAM_ROLL, CAM_POS_X, CAM_POS_Y, CAM_POS_Z = range(6)
CAM_FX, CAM_R2MAX, CAM_ENABLE = 6, 13, 14
BEV_X, BEV_Y, BEV_SCALE, BEV_ROTATION = 0x80, 0x81, 0x82, 0x83
EYE_X, EYE_Y, EYE_Z, VIEW_YAW, VIEW_PITCH, VIEW_FOCAL, BACKDROP = range(0x88, 0x8F)
FILL_RG, HATCH_RG, UNCOVERED_RG, OUTLINE_RG = 0x90, 0x92, 0x94, 0x96
MANUAL_GAIN = 0x98
OUTLINE_COUNT, OUTLINE_XY = 0x9F, 0xA0

NEAR_Q16 = 4096      # perspective near plane, 1/16 m
T_BITS = 24          # fraction bits of the clip parameter


class Op:
    def __init__(self, name, dst=None, srcs=(), imm=0, a_field=0, b_field=0, dst_field=0):
        self.name = name
        self.dst = dst
        self.srcs = list(srcs)
        self.imm = imm
        self.a_field = a_field
        self.b_field = b_field
        self.dst_field = dst_field
        self.follower = None   # DIVS issued in the slot after its DIVH
        self.result = None     # DIVR of a DIVH
        self.succ = []
        self.npred = 0
        self.prio = 0
        self.slot = None


class Program:
    def __init__(self):
        self.ops = []
        self.nvals = 1         # value 0 is the zero register
        self.const_cache = {}

    def _val(self):
        self.nvals += 1
        return self.nvals - 1

    def emit(self, name, srcs=(), **kw):
        op = Op(name, self._val(), srcs, **kw)
        self.ops.append(op)
        return op.dst

    def sink(self, name, srcs=(), **kw):
        op = Op(name, None, srcs, **kw)
        self.ops.append(op)
        return op

    # constants
    def ldi(self, value):
        if value == 0:
            return 0
        if value not in self.const_cache:
            if -32768 <= value <= 32767:
                field = value & 0xFFFF
                self.const_cache[value] = self.emit('LDI', a_field=field >> 8, b_field=field & 0xFF)
            else:
                zeros = (value & -value).bit_length() - 1
                odd = value >> zeros
                assert -32768 <= odd <= 32767, value
                self.const_cache[value] = (self.pow2(zeros) if odd == 1 else
                                           self.mul(self.ldi(odd), self.pow2(zeros), 0))
        return self.const_cache[value]

    def pow2(self, n):
        assert 0 <= n < MUL_B_BITS - 1, n
        if n <= 14:
            return self.ldi(1 << n)
        if (1 << n) not in self.const_cache:
            self.const_cache[1 << n] = self.mul(self.pow2(14), self.pow2(n - 14), 0)
        return self.const_cache[1 << n]

    def ldp(self, offset, signed=False, byte=False, bit=False):
        flags = (LDP_SIGNED if signed else 0) | (LDP_BYTE if byte else 0) | (LDP_BIT if bit else 0)
        return self.emit('LDP', imm=flags, a_field=offset)

    def lds(self, index):
        return self.emit('LDS', a_field=index)

    def ldm(self, select):
        return self.emit('LDM', a_field=select)

    # arithmetic
    def add(self, a, b):
        return self.emit('ADD', [a, b])

    def sub(self, a, b):
        return self.emit('SUB', [a, b])

    def neg(self, a):
        return self.emit('SUB', [0, a])

    def abs_(self, a):
        return self.emit('ABS', [0, a])

    def min_(self, a, b):
        return self.emit('MIN', [a, b])

    def max_(self, a, b):
        return self.emit('MAX', [a, b])

    def mskn(self, a, b):
        return self.emit('MSKN', [a, b])

    def mskp(self, a, b):
        return self.emit('MSKP', [a, b])

    def mul(self, a, b, shift, truncate=False):
        # b is the narrow operand
        return self.emit('MUL', [a, b], imm=MUL_SHIFTS.index(shift) | (8 if truncate else 0))

    def shl(self, a, n, truncate=False):
        return a if n == 0 else self.mul(a, self.pow2(n), 0, truncate)

    def sra(self, a, n):
        return a if n == 0 else self.mul(a, self.pow2(30 - n), 30)

    def scl(self, a, top):
        # 2**(top - msb(a)), the scale for WRC
        return self.emit('SCL', [a], imm=top)

    def sin(self, a):
        return self.emit('SIN', [a])

    def cos(self, a):
        return self.emit('COS', [a])

    def div(self, a, b, shift, qbits, signed=False):
        # (|a| << shift) / b; the high part goes to the remainder and the rest enters one bit a step
        x = self.abs_(a) if signed else a
        n = qbits - shift
        assert 0 <= n <= 30 and qbits <= QBITS_MAX
        high = x if n == 0 else self.sra(x, n)
        low = 0 if n == 0 else self.shl(x, QBITS_MAX - n, truncate=True)
        start = self.sink('DIVH', [high, b])
        go = self.sink('DIVS', [low], dst_field=qbits)
        result = Op('DIVR', self._val())
        self.ops.append(result)
        start.follower, start.result = go, result
        if not signed:
            return result.dst
        negative = self.mskn(result.dst, a)
        return self.sub(self.sub(result.dst, negative), negative)

    # composites
    def sel_neg(self, cond, a, b):
        # a where cond < 0, else b
        return self.add(b, self.mskn(self.sub(a, b), cond))

    def dot(self, u, v, shift):
        terms = [self.mul(x, y, shift) for x, y in zip(u, v) if x != 0 and y != 0]
        if not terms:
            return 0
        total = terms[0]
        for t in terms[1:]:
            total = self.add(total, t)
        return total

    def sdiv(self, a, b, shift, qbits):
        # signed numerator, positive divisor, quotient truncated toward zero
        return self.div(a, b, shift, qbits, True)

    # outputs
    def wrc(self, lanes, addr, value, scale=None):
        self.sink('WRC', [value, self.pow2(WRC_SHIFT) if scale is None else scale], imm=lanes, dst_field=addr)

    def wro(self, target, value):
        self.sink('WRO', [value], dst_field=target)


def build(p):
    ZERO = 0
    L = p.lds(SETUP_LANE_WIDTH)
    V = p.lds(SETUP_V_ACTIVE)
    one = p.ldi(1)
    # the update's chain of messages is the longest in the program, so it is written first
    build_update(p, one)

    # shared sizes
    two_l = p.shl(L, 1)
    lane_bases = [ZERO, L, two_l, p.add(two_l, L)]
    for k in range(4):
        p.wrc(1 << k, LC_LANE_BASE, lane_bases[k])
    p.wrc(15, LC_LANE_WIDTH, L)
    p.wrc(15, LC_V_ACTIVE, V)
    p.wrc(15, LC_CAM_WIDTH, p.lds(SETUP_CAM_WIDTH))
    p.wrc(15, LC_CAM_HEIGHT, p.lds(SETUP_CAM_HEIGHT))

    # colours
    def colour(offset):
        return p.add(p.shl(p.ldp(offset), 8), p.ldp(offset + 1, byte=True))

    p.wrc(15, LC_HATCH, colour(HATCH_RG))
    p.wrc(15, LC_UNCOVERED, colour(UNCOVERED_RG))
    p.wro(OVL_FILL, colour(FILL_RG))
    p.wro(OVL_OUTLINE, colour(OUTLINE_RG))

    # bird's-eye view, Q30 trig, Q24 metres
    bev_s = p.ldp(BEV_SCALE)
    rot = p.ldp(BEV_ROTATION)
    cr, sr = p.cos(rot), p.sin(rot)
    bx, by = p.ldp(BEV_X, True), p.ldp(BEV_Y, True)
    s32 = p.shl(bev_s, 16)
    # column and line steps of the ground point, Q32 metres
    ex = (p.mul(s32, cr, 30), p.mul(s32, sr, 30))
    ey = (ex[1], p.neg(ex[0]))
    bs7 = p.shl(bev_s, 7)
    a0 = [p.mul(p.sub(one, two_l), bs7, 0), bs7]
    b0 = p.mul(p.sub(V, one), bs7, 0)
    bx24, by24 = p.shl(bx, 16), p.shl(by, 16)
    p0 = []
    for k in range(2):
        px = p.sub(p.add(bx24, p.mul(a0[k], cr, 30)), p.mul(b0, sr, 30))
        py = p.add(p.add(by24, p.mul(a0[k], sr, 30)), p.mul(b0, cr, 30))
        p0.append((px, py))
    # view term of the bound, Q8 metres: S * (2L + V) + 1
    bev_extent = p.add(p.sra(p.mul(bev_s, p.add(two_l, V), 0), 8), one)

    # perspective view
    vyaw, vpitch = p.ldp(VIEW_YAW), p.ldp(VIEW_PITCH)
    cpsi, spsi = p.cos(vyaw), p.sin(vyaw)
    cth, sth = p.cos(vpitch), p.sin(vpitch)
    focal = p.ldp(VIEW_FOCAL)
    eye = [p.ldp(EYE_X, True), p.ldp(EYE_Y, True), p.ldp(EYE_Z, True)]
    backdrop = p.ldp(BACKDROP)
    f0v = [p.neg(p.mul(spsi, cth, 30)), p.mul(cpsi, cth, 30), p.neg(sth)]
    rightv = [cpsi, spsi, ZERO]
    downv = [p.mul(sth, spsi, 30), p.neg(p.mul(sth, cpsi, 30)), p.neg(cth)]
    # ray at lane column 0, line 0 of lanes 2 and 3, Q20 pixels
    one_m_2l = p.sub(one, two_l)
    one_m_v = p.sub(one, V)
    d0 = []
    for k in range(2):
        vec = []
        for axis in range(3):
            term = p.mul(focal, f0v[axis], 14)
            if rightv[axis] != ZERO:
                xo = p.mul(one_m_2l, rightv[axis], 11) if k == 0 else p.sra(rightv[axis], 11)
                term = p.add(term, xo)
            term = p.add(term, p.mul(one_m_v, downv[axis], 11))
            vec.append(term)
        d0.append(vec)
    # d0.n, the same for both lanes
    dn0 = p.add(p.mul(focal, cth, 14), p.mul(p.sub(V, one), sth, 11))
    ez24 = p.shl(eye[2], 16)
    dist24 = p.shl(backdrop, 16)
    # ray length bound, Q4 pixels
    dmax = p.add(p.add(focal, p.shl(L, 4)), p.shl(V, 3))
    abs_ez = p.abs_(eye[2])

    # selector, Q24 before scaling by 2**(33 - msb)
    sel_b = p.add(p.mul(dist24, cth, 30), p.mul(ez24, sth, 30))
    neg_d0z = p.neg(d0[0][2])
    sel_c = p.sub(p.mul(dist24, neg_d0z, 20), p.mul(ez24, dn0, 20))
    sel_scale = p.scl(p.mul(p.add(backdrop, abs_ez), dmax, 0), 33 + WRC_SHIFT)
    p.wrc(3, LC_SEL_A, ZERO)
    p.wrc(3, LC_SEL_B, ZERO)
    p.wrc(3, LC_SEL_C, ZERO)
    p.wrc(12, LC_SEL_A, ZERO)
    p.wrc(12, LC_SEL_B, sel_b, sel_scale)
    p.wrc(12, LC_SEL_C, sel_c, sel_scale)

    # the overlay goes first so that its divisions overlap the camera work
    build_overlay(p, L, V, one, two_l, cr, sr, bx, by, bev_s,
                  f0v, rightv, downv, eye, focal)

    # cameras
    enable_bits = ZERO
    for c in range(4):
        base = CAM_BLOCK * c
        yaw, pitch, roll = p.ldp(base + CAM_YAW), p.ldp(base + CAM_PITCH), p.ldp(base + CAM_ROLL)
        pos = [p.ldp(base + CAM_POS_X + i, True) for i in range(3)]
        cy_, sy_ = p.cos(yaw), p.sin(yaw)
        ct, st = p.cos(pitch), p.sin(pitch)
        cf, sf = p.cos(roll), p.sin(roll)
        st_sy, st_cy = p.mul(st, sy_, 30), p.mul(st, cy_, 30)
        f0 = [p.neg(p.mul(sy_, ct, 30)), p.mul(cy_, ct, 30), p.neg(st)]
        right = [p.add(p.mul(cf, cy_, 30), p.mul(sf, st_sy, 30)),
                 p.sub(p.mul(cf, sy_, 30), p.mul(sf, st_cy, 30)),
                 p.neg(p.mul(sf, ct, 30))]
        down = [p.sub(p.mul(cf, st_sy, 30), p.mul(sf, cy_, 30)),
                p.neg(p.add(p.mul(sf, sy_, 30), p.mul(cf, st_cy, 30))),
                p.neg(p.mul(cf, ct, 30))]
        axes = [right, down, f0]

        # bird's-eye, internal Q32 metres, written scaled by 2**(21 - msb)
        tz24 = p.shl(pos[2], 16)
        rel = [p.sub(bx, pos[0]), p.sub(by, pos[1])]
        e1 = p.add(p.add(p.abs_(rel[0]), p.abs_(rel[1])), p.abs_(pos[2]))
        scale = p.scl(p.add(e1, bev_extent), 21 + WRC_SHIFT)
        tx24, ty24 = p.shl(pos[0], 16), p.shl(pos[1], 16)
        diff = [(p.sub(p0[k][0], tx24), p.sub(p0[k][1], ty24), p.neg(tz24)) for k in range(2)]
        for i, u in enumerate(axes):
            a_val = p.dot(u[:2], ex, 30)
            b_val = p.dot(u[:2], ey, 30)
            p.wrc(3, c * 32 + i, a_val, scale)
            p.wrc(3, c * 32 + 3 + i, b_val, scale)
            for k in range(2):
                p.wrc(1 << k, c * 32 + 6 + i, p.dot(u, diff[k], 22), scale)
        for i in range(9):
            p.wrc(3, c * 32 + 16 + i, ZERO)

        # perspective, internal Q24 metre-pixels, written scaled by 2**(33 - msb)
        et = [p.sub(eye[i], pos[i]) for i in range(3)]
        e1p = p.add(p.add(p.abs_(et[0]), p.abs_(et[1])), p.abs_(et[2]))
        scale_g = p.scl(p.mul(p.add(e1p, abs_ez), dmax, 0), 33 + WRC_SHIFT)
        scale_b = p.scl(p.mul(p.add(e1p, backdrop), dmax, 0), 33 + WRC_SHIFT)
        for i, u in enumerate(axes):
            w = p.dot(u, et, 14)
            udx = p.dot(u, rightv, 30)
            udy = p.dot(u, downv, 30)
            ud0 = [p.dot(u, d0[k], 30) for k in range(2)]
            # ground, homogeneous scale -d.z
            p.wrc(12, c * 32 + i, p.mul(ez24, udx, 30), scale_g)
            p.wrc(12, c * 32 + 3 + i, p.add(p.mul(cth, w, 30), p.mul(ez24, udy, 30)), scale_g)
            wz = p.mul(neg_d0z, w, 20)
            for k in range(2):
                p.wrc(4 << k, c * 32 + 6 + i, p.add(wz, p.mul(ez24, ud0[k], 20)), scale_g)
            # backdrop, homogeneous scale d.n
            p.wrc(12, c * 32 + 16 + i, p.mul(dist24, udx, 30), scale_b)
            p.wrc(12, c * 32 + 19 + i,
                  p.sub(p.mul(dist24, udy, 30), p.mul(sth, w, 30)), scale_b)
            wn = p.mul(dn0, w, 20)
            for k in range(2):
                p.wrc(4 << k, c * 32 + 22 + i, p.add(wn, p.mul(dist24, ud0[k], 20)), scale_b)

        # pre-select slope: one more than the smallest M with 64 M**2 >= R2MAX, by a six-step search on
        # below = 8 * (M - 1) over the M with 64 (M - 1)**2 < R2MAX
        r2max = p.ldp(base + CAM_R2MAX)
        below = p.ldi(-8)
        for bit in range(5, -1, -1):
            step = p.ldi(8 << bit)
            trial = p.add(below, step)
            below = p.add(below, p.mskn(step, p.sub(p.mul(trial, trial, 0), r2max)))
        p.wrc(15, LC_SLOPE + c, p.add(p.sra(below, 3), p.ldi(2)))

        # intrinsics
        for k in range(8):
            p.wrc(15, LC_INTRINSICS + 8 * c + k, p.ldp(base + CAM_FX + k, 4 <= k <= 6))

        en = p.ldp(base + CAM_ENABLE, bit=True)
        enable_bits = p.add(enable_bits, p.shl(en, c)) if enable_bits != ZERO else en
    p.wrc(15, LC_ENABLE, enable_bits)


def build_update(p, one):
    # The brightness update of release 2.1, integer for integer, with the holds on no outline and on
    # used pairs that join the cameras in two groups. Flags are 0 or 1, and -f selects by its sign.
    def pack(values, bits):
        word = values[-1]
        for value in reversed(values[:-1]):
            word = p.add(p.shl(word, bits), value)
        return word

    # inputs
    n = [p.ldm(SEL_COUNT + k) for k in range(6)]
    s_lo = [p.ldm(SEL_SUM_LO + k) for k in range(6)]
    s_hi = [p.ldm(SEL_SUM_HI + k) for k in range(6)]
    gains = [p.ldm(SEL_GAIN + c) for c in range(4)]
    valid_set = p.ldm(SEL_VALID)
    mode = p.ldm(SEL_MODE)
    outline = p.ldm(SEL_OUTLINE)
    step_setting = p.ldm(SEL_STEP)
    min_count = p.ldm(SEL_MIN_COUNT)
    gain_min, gain_max = p.ldm(SEL_GAIN_MIN), p.ldm(SEL_GAIN_MAX)
    clip_high = p.ldm(SEL_CLIP_HIGH)
    manual = []
    for c in range(4):
        raw = p.ldp(MANUAL_GAIN + c)
        manual.append(p.sub(raw, p.shl(p.sra(raw, 10), 10)))
    p.wrc(MATCH_ONLY, LC_MATCH_OUTLINE, p.min_(p.ldp(OUTLINE_COUNT), one))

    # valid bits
    valid, upper = [], valid_set
    for c in range(3):
        rest = p.sra(upper, 1)
        valid.append(p.sub(upper, p.shl(rest, 1)))
        upper = rest
    valid.append(upper)
    members = p.add(p.add(valid[0], valid[1]), p.add(valid[2], valid[3]))

    # status of each pair: COUNT, and DIFF = 16 (s_hi - s_lo) / n toward zero, s16, 0 when n = 0
    count_top = p.sub(p.pow2(16), one)
    counts = [p.min_(n[k], count_top) for k in range(6)]
    diffs = []
    for k in range(6):
        quotient = p.sdiv(p.sub(s_hi[k], s_lo[k]), n[k], 4, 16)
        diff = p.min_(p.max_(quotient, p.ldi(-32768)), p.ldi(32767))
        diffs.append(p.mskn(diff, p.neg(n[k])))

    # used pairs, and the holds
    used = [p.min_(p.min_(valid[i], valid[j]), p.mskp(one, p.sub(n[k], min_count)))
            for k, (i, j) in enumerate(PAIR_CAMERAS)]
    unused = [p.neg(u) for u in used]
    has = []
    for c in range(4):
        mine = [used[k] for k, pair in enumerate(PAIR_CAMERAS) if c in pair]
        has.append(p.max_(p.max_(mine[0], mine[1]), mine[2]))
    no_pair = p.max_(p.max_(p.sub(valid[0], has[0]), p.sub(valid[1], has[1])),
                     p.max_(p.sub(valid[2], has[2]), p.sub(valid[3], has[3])))
    no_outline = p.min_(p.min_(valid_set, one), p.sub(one, outline))
    # on four cameras, two groups need exactly two used pairs without a camera in common
    used_total = p.add(p.add(p.add(used[0], used[1]), p.add(used[2], used[3])), p.add(used[4], used[5]))
    disjoint = p.max_(p.max_(p.min_(used[0], used[5]), p.min_(used[1], used[4])), p.min_(used[2], used[3]))
    split = p.min_(disjoint, p.mskn(one, p.sub(used_total, p.ldi(3))))
    held = p.max_(p.max_(no_pair, no_outline), split)

    # targets, half of the way toward the neighbours, over the used pairs
    lo_used = [p.mskn(s_lo[k], unused[k]) for k in range(6)]
    hi_used = [p.mskn(s_hi[k], unused[k]) for k in range(6)]
    gain256 = [p.shl(g, 8) for g in gains]
    rest = p.pow2(19)
    targets = []
    for c in range(4):
        own = [lo_used[k] if pair[0] == c else hi_used[k] for k, pair in enumerate(PAIR_CAMERAS) if c in pair]
        other = [hi_used[k] if pair[0] == c else lo_used[k] for k, pair in enumerate(PAIR_CAMERAS) if c in pair]
        own_sum = p.add(p.add(own[0], own[1]), own[2])
        both = p.add(own_sum, p.add(p.add(other[0], other[1]), other[2]))
        # min(2**17 - 1, (both << 15) / own), and 2**17 - 1 for own = 0, by the divider's saturation
        ratio = p.div(both, own_sum, 15, 17)
        target = p.mul(ratio, p.shl(gains[c], 3), 11)
        targets.append(target)
        # an invalid camera takes its share at its own gain
        rest = p.sub(rest, p.sel_neg(p.neg(valid[c]), target, gain256[c]))

    # shift to a sum of four, then the step and range clamps, the step toward zero
    delta = p.sdiv(rest, members, 0, 21)
    step2 = p.add(step_setting, step_setting)
    moved = []
    for c in range(4):
        move = p.sub(p.add(targets[c], delta), gain256[c])
        size = p.min_(p.sra(p.abs_(move), 8), p.mul(gains[c], step2, 11))
        down = p.mskn(size, move)
        gain = p.sub(p.sub(p.add(gains[c], size), down), down)
        moved.append(p.min_(p.max_(gain, gain_min), gain_max))

    # The mode carried by go picks moved gains only in auto with no hold on a valid camera, else ones,
    # the gains in use or the manual gains of the page.
    auto_miss = p.sub(mode, one)
    off_miss = p.sub(p.abs_(auto_miss), one)
    manual_miss = p.sub(mode, p.ldi(3))
    unit = p.ldi(GAIN_ONE)
    final = []
    for c in range(4):
        kept = p.sel_neg(manual_miss, p.sel_neg(off_miss, unit, gains[c]), manual[c])
        keep = p.max_(held, p.sub(one, valid[c]))
        final.append(p.sel_neg(p.add(auto_miss, keep), moved[c], kept))

    # white levels of the new gains
    clip4 = p.shl(clip_high, 2)
    white = [p.min_(p.mul(p.max_(g, gain_min), clip4, 11), p.ldi(255)) for g in final]
    p.wrc(MATCH_ONLY, LC_MATCH_WHITE, pack(white, 8))

    # the table is read, so it can go; then the gains in use
    p.wrc(MATCH_ONLY, LC_MATCH_CLEAR, 0)
    p.match_clear = p.ops[-1]
    p.wrc(MATCH_ONLY, LC_MATCH_GAINS, pack(final, 10))
    p.match_gains = p.ops[-1]

    # status messages {addr, value}, MATCH_STATUS last; the address fields step by one from a power of two
    status = p.add(pack([held, no_pair, no_outline, split], 1), p.shl(valid_set, 4))
    messages = ([(MSG_GAIN + c, final[c]) for c in range(4)] + [(MSG_COUNT + k, counts[k]) for k in range(6)] +
                [(MSG_DIFF + k, p.add(diffs[k], p.mskn(p.pow2(16), diffs[k]))) for k in range(6)] +
                [(MSG_STATUS, status)])
    p.match_messages = []
    field, last = None, None
    for addr, value in messages:
        if addr:
            field = p.add(field, p.pow2(16)) if last == addr - 1 else p.pow2(addr.bit_length() - 1 + 16)
            value = p.add(value, field)
        last = addr
        p.wrc(MATCH_ONLY, LC_MATCH_MESSAGE, value)
        p.match_messages.append(p.ops[-1])


def clip_edge(p, fa, fb, one):
    # Liang-Barsky on inside functions f >= 0, t in Q24; t0 >= t1 rejects
    t0, t1 = 0, one
    for a, b in zip(fa, fb):
        abs_a = p.abs_(a)
        t = p.div(abs_a, p.add(abs_a, p.abs_(b)), T_BITS, T_BITS + 1)
        t0 = p.max_(t0, p.mskn(t, a))
        t1 = p.min_(t1, p.add(t, p.mskp(one, b)))
    return t0, t1


def clip_points(p, qa, qb, t0, t1):
    first, second = [], []
    for a, b in zip(qa, qb):
        span = p.sub(b, a)
        first.append(p.add(a, p.mul(span, t0, T_BITS)))
        second.append(p.add(a, p.mul(span, t1, T_BITS)))
    return first, second


def edge_lines(p, edge, x1, y1, x2, y2, visible, vmax):
    # lines from the upper end down, dx spread evenly over them
    rise = p.sub(y2, y1)
    run = p.sub(x2, x1)
    x0 = p.add(x1, p.mskn(run, rise))
    run = p.sub(run, p.shl(p.mskn(run, rise), 1))
    ys = p.min_(p.max_(p.sra(p.min_(y1, y2), 8), 0), vmax)
    ye = p.min_(p.max_(p.sra(p.max_(y1, y2), 8), 0), vmax)
    lines = p.add(p.sub(ye, ys), p.ldi(1))
    # edges carry 16 fraction bits, the clipped ends 8
    dx = p.sdiv(run, lines, 8, 28)
    x0 = p.shl(x0, 8)
    p.wro(edge * 8 + EDGE_EN, visible)
    p.wro(edge * 8 + EDGE_YS, ys)
    p.wro(edge * 8 + EDGE_YE, ye)
    p.wro(edge * 8 + EDGE_X0, x0)
    p.wro(edge * 8 + EDGE_DX, dx)


def footprint(p, points, count):
    # Bounding box of the eight Q8 points in whole pixels, fields {y1, y0, x1, x0}. Each bound is
    # limited to 0..4095, and a box wholly left of or above the view is written empty (x0 = 4095,
    # x1 = 0), like the box of no outline, so that no bound wraps in its 12-bit field.
    none = p.neg(count)
    top = p.ldi(4095)
    fields = []
    for axis in range(2):
        low, high = points[0][axis], points[0][axis]
        for q in points[1:8]:
            low, high = p.min_(low, q[axis]), p.max_(high, q[axis])
        low, high = p.sra(low, 8), p.sra(high, 8)
        first = p.min_(p.max_(low, 0), top)
        last = p.max_(p.min_(high, top), 0)
        empty = p.max_(p.mskp(top, none), p.mskn(top, high))
        fields += [p.max_(first, empty), p.mskn(last, none)]
    x0, x1, y0, y1 = fields
    # y1 enters as a signed 12-bit field, so that the packed word stays inside 48 signed bits
    y1 = p.sub(y1, p.mskp(p.ldi(4096), p.sub(y1, p.ldi(2048))))
    packed = y1
    for field in (y0, x1, x0):
        packed = p.add(p.shl(packed, 12), field)
    p.wrc(MATCH_LANES, LC_FOOTPRINT, packed)


def build_overlay(p, L, V, one, two_l, cr, sr, bx, by, bev_s, f0v, rightv, downv, eye, focal):
    count = p.min_(p.ldp(OUTLINE_COUNT), p.ldi(8))
    vmax = p.sub(V, one)
    one16 = p.ldi(1 << T_BITS)

    # vertices past the count repeat vertex 0, so edge i always ends at vertex i+1
    first = (p.ldp(OUTLINE_XY, True), p.ldp(OUTLINE_XY + 1, True))
    verts = [first]
    for i in range(1, 8):
        beyond = p.sub(p.ldi(i), count)
        verts.append(tuple(p.sel_neg(beyond, p.ldp(OUTLINE_XY + 2 * i + k, True), first[k])
                           for k in range(2)))
    verts.append(first)
    live = [p.mskn(one, p.sub(p.ldi(i), count)) for i in range(8)]

    # bird's-eye: Q8 pixels through the reciprocal scale (Q18 pixels per metre)
    inv_s = p.div(p.ldi(1), bev_s, 34, 34)
    l256, v128 = p.shl(L, 8), p.shl(V, 7)
    x_hi, y_hi = p.shl(L, 9), p.shl(V, 8)
    bev_pts, bev_inside = [], []
    for vx, vy in verts[:8]:
        rx, ry = p.sub(vx, bx), p.sub(vy, by)
        a = p.add(p.mul(rx, cr, 22), p.mul(ry, sr, 22))
        b = p.sub(p.mul(ry, cr, 22), p.mul(rx, sr, 22))
        q = (p.add(l256, p.mul(inv_s, a, 26)), p.sub(v128, p.mul(inv_s, b, 26)))
        bev_pts.append(q)
        bev_inside.append([q[0], p.sub(x_hi, q[0]), q[1], p.sub(y_hi, q[1])])
    footprint(p, bev_pts, count)
    bev_pts.append(bev_pts[0])
    bev_inside.append(bev_inside[0])
    for i in range(8):
        t0, t1 = clip_edge(p, bev_inside[i], bev_inside[i + 1], one16)
        visible = p.mskn(live[i], p.sub(t0, t1))
        (x1, y1), (x2, y2) = clip_points(p, bev_pts[i], bev_pts[i + 1], t0, t1)
        edge_lines(p, i, x1, y1, x2, y2, visible, vmax)

    # perspective: eye coordinates in Q16 metres, planes in Q20 pixel-metres
    near = p.ldi(NEAR_Q16)
    l16, v8 = p.shl(L, 4), p.shl(V, 3)
    l3_256 = p.shl(p.add(two_l, L), 8)
    eye_pts, eye_inside = [], []
    for vx, vy in verts[:8]:
        rel = [p.sub(vx, eye[0]), p.sub(vy, eye[1]), p.neg(eye[2])]
        q = tuple(p.dot(axis, rel, 22) for axis in (rightv, downv, f0v))
        fx, fy = p.mul(focal, q[0], 0), p.mul(focal, q[1], 0)
        lz, vz = p.mul(l16, q[2], 0), p.mul(v8, q[2], 0)
        eye_pts.append(q)
        eye_inside.append([p.sub(q[2], near), p.add(fx, lz), p.sub(lz, fx), p.add(fy, vz), p.sub(vz, fy)])
    eye_pts.append(eye_pts[0])
    eye_inside.append(eye_inside[0])
    for i in range(8):
        t0, t1 = clip_edge(p, eye_inside[i], eye_inside[i + 1], one16)
        visible = p.mskn(live[i], p.sub(t0, t1))
        pts = []
        for q in clip_points(p, eye_pts[i], eye_pts[i + 1], t0, t1):
            z = p.max_(q[2], near)
            x = p.add(l3_256, p.sdiv(p.mul(focal, q[0], 0), z, 4, 18))
            y = p.add(v128, p.sdiv(p.mul(focal, q[1], 0), z, 4, 18))
            pts.append((x, y))
        edge_lines(p, 8 + i, pts[0][0], pts[0][1], pts[1][0], pts[1][1], visible, vmax)


def schedule(p, live_limit, release=None):
    ops = p.ops
    for index, op in enumerate(ops):
        op.index = index
        op.succ = []
        op.slot = None
    writer = {}
    readers = {}
    for op in ops:
        if op.dst is not None:
            writer[op.dst] = op
        for v in set(op.srcs):
            if v != 0:
                readers[v] = readers.get(v, 0) + 1
    preds = {id(op): [] for op in ops}

    def edge(before, after, latency):
        before.succ.append((after, latency))
        preds[id(after)].append(before)

    for op in ops:
        for s in op.srcs:
            if s != 0:
                edge(writer[s], op, LATENCY)
        if op.name == 'DIVH':
            edge(op, op.follower, 1)
            edge(op.follower, op.result, op.follower.dst_field + DIV_EXTRA)
            # the pair issues back to back, so DIVH also waits for the operand of its DIVS
            for s in op.follower.srcs:
                if s != 0:
                    edge(writer[s], op, LATENCY - 1)
    # update order: the table is read before it is cleared, the gains in use before the new ones are
    # written, and the status sender gets one message at a time
    loads = [op for op in ops if op.name == 'LDM']
    for op in loads:
        if op.a_field in TABLE_SELECTS:
            edge(op, p.match_clear, 1)
        edge(op, p.match_gains, 1)
    edge(p.match_clear, p.match_gains, 1)
    for before, after in zip(p.match_messages, p.match_messages[1:]):
        edge(before, after, MESSAGE_SPACING)

    for op in ops:
        op.npred = len(preds[id(op)])

    # priority: longest path to the end
    for op in reversed(ops):
        best = 0
        for s, lat in op.succ:
            best = max(best, s.prio + lat)
        op.prio = best + 1

    ready_at = {id(op): (release or {}).get(id(op), 0) for op in ops}
    for op in loads:
        ready_at[id(op)] = max(ready_at[id(op)], LOAD_FIRST_SLOT)
    remaining = {id(op): op.npred for op in ops}
    pending_reads = dict(readers)
    ready = [op for op in ops if op.npred == 0]
    slot = 0
    order = []
    unit_busy = False
    forced = None
    live = 0

    def pressure(op):
        freed = sum(1 for v in set(op.srcs) if v != 0 and pending_reads[v] == 1)
        return (1 if op.dst is not None else 0) - freed

    while len(order) < len(ops):
        best = forced
        if best is None:
            for op in ready:
                if ready_at[id(op)] > slot or op.name == 'DIVS':
                    continue
                if op.name == 'DIVH' and unit_busy:
                    continue
                # near the limit the oldest operation goes first, as in the written order
                if live >= live_limit:
                    key = (True, -op.index)
                else:
                    key = (op.name == 'DIVH', op.prio)
                if best is None or key > best_key:
                    best, best_key = op, key
        if best is None:
            slot += 1
            continue
        assert ready_at[id(best)] <= slot
        ready.remove(best)
        live += pressure(best)
        for v in set(best.srcs):
            if v != 0:
                pending_reads[v] -= 1
        best.slot = slot
        order.append(best)
        forced = best.follower
        if best.name == 'DIVH':
            unit_busy = True
        elif best.name == 'DIVR':
            unit_busy = False
        for s, lat in best.succ:
            ready_at[id(s)] = max(ready_at[id(s)], slot + lat)
            remaining[id(s)] -= 1
            if remaining[id(s)] == 0:
                ready.append(s)
        slot += 1
    return order, slot


def check_update_order(p, order):
    # the scheduler's edges, checked once more on the slots it chose
    loads = [op for op in order if op.name == 'LDM']
    table_last = max(op.slot for op in loads if op.a_field in TABLE_SELECTS)
    messages = [op.slot for op in p.match_messages]
    gains_writes = [op for op in order if op.name == 'WRC' and op.dst_field == LC_MATCH_GAINS]
    problems = []
    if min(op.slot for op in loads) < LOAD_FIRST_SLOT:
        problems.append(f'a load before slot {LOAD_FIRST_SLOT}')
    if not table_last < p.match_clear.slot < p.match_gains.slot:
        problems.append('the table clear is not between the last table load and the gain write')
    if max(op.slot for op in loads) > p.match_gains.slot:
        problems.append('a load after the gain write')
    if len(gains_writes) != 1:
        problems.append(f'{len(gains_writes)} gain writes')
    if any(b - a < MESSAGE_SPACING for a, b in zip(messages, messages[1:])):
        problems.append(f'messages closer than {MESSAGE_SPACING} slots')
    if problems:
        raise SystemExit('update order: ' + ', '.join(problems))


def releases(order, slack):
    # the divider is the one serial unit, so work that only feeds divisions is held back until shortly
    # before the division that needs it, which keeps those operands from filling the register file
    anchor = {}
    units = {id(op) for op in order if op.name in ('DIVH', 'DIVS', 'DIVR')}
    for op in reversed(order):
        if op.name == 'DIVH':
            anchor[id(op)] = op.slot - slack
        times = [anchor[id(s)] - lat for s, lat in op.succ if id(s) in anchor]
        if times and id(op) not in anchor:
            anchor[id(op)] = min(times)
    return {key: time for key, time in anchor.items() if key not in units}


def allocate(order):
    last_read = {}
    for op in order:
        for s in op.srcs:
            if s != 0:
                last_read[s] = max(last_read.get(s, -1), op.slot)
    free_at = {r: -1 for r in range(1, NUM_REGS)}
    phys = {0: 0}
    for op in order:
        if op.dst is None:
            continue
        if op.dst not in last_read:
            raise SystemExit(f'value written by {op.name} at slot {op.slot} is never read')
        # a register is reusable once its last reader has issued
        choices = [r for r, t in free_at.items() if t <= op.slot]
        if not choices:
            return None
        reg = min(choices, key=lambda r: (free_at[r], r))
        phys[op.dst] = reg
        free_at[reg] = last_read[op.dst]
    return phys


def encode(op, phys):
    def f(v):
        return phys[v] if v is not None else 0
    dst = op.dst_field if op.dst is None else f(op.dst)
    a = f(op.srcs[0]) if op.srcs else op.a_field
    b = f(op.srcs[1]) if len(op.srcs) > 1 else op.b_field
    return (OPCODE[op.name] << 31) | ((dst & 0xFF) << 23) | ((a & 0xFF) << 15) | ((b & 0xFF) << 7) | (op.imm & 0x7F)


def nop(count):
    return (OPCODE['NOP'] << 31) | (((count >> 8) & 0xFF) << 15) | ((count & 0xFF) << 7)


def assemble(order, phys):
    words = []
    slot = 0
    for op in order:
        gap = op.slot - slot
        while gap > 0:
            n = min(gap, 0xFFFF)
            words.append(nop(n))
            gap -= n
        words.append(encode(op, phys))
        slot = op.slot + 1
    return words


def trig_tables():
    sin_t, cos_t = [], []
    for i in range(512):
        beta = (16 * i + 7.5) * 2 * math.pi / 65536
        sin_t.append(round(math.sin(beta) * (1 << 30)))
        cos_t.append(round(math.cos(beta) * (1 << 30)))
    delta = [round((2 * j - 15) * math.pi * 2048) for j in range(17)]
    # half the squared step, Q38
    half_square = [round(((2 * j - 15) * math.pi / 65536) ** 2 / 2 * 2 ** 38) for j in range(17)]
    return sin_t, cos_t, delta, half_square


def write_hpp(path, words, cycles, regs_used):
    sin_t, cos_t, delta, half_square = trig_tables()
    lines = ['// Generated by scripts/gen_fs_program.py, do not edit',
             '#pragma once', '#include <cstdint>', '', 'namespace svm::fs {', '',
             f'constexpr int kProgramLength = {len(words)};',
             f'constexpr int kProgramSlots = {cycles};',
             f'constexpr int kRegistersUsed = {regs_used};',
             f'constexpr int kLatency = {LATENCY};',
             f'constexpr int kWidth = {WIDTH};',
             f'constexpr int kMulBBits = {MUL_B_BITS};',
             f'constexpr int kWrcShift = {WRC_SHIFT};',
             f'constexpr int kSclMax = {SCL_MAX};',
             f'constexpr int kQbitsMax = {QBITS_MAX};',
             'constexpr int kMulShifts[8] = {' + ', '.join(str(s) for s in MUL_SHIFTS) + '};', '']
    lines.append('enum Opcode {')
    lines.append('  ' + ', '.join(f'k{n.title()}' for n in OPS))
    lines.append('};')
    lines.append('')
    lines.append('constexpr uint64_t kProgram[kProgramLength] = {')
    for i in range(0, len(words), 4):
        lines.append('  ' + ' '.join(f'0x{w:09x}ull,' for w in words[i:i + 4]))
    lines.append('};')
    lines.append('')
    for name, table in (('kSinTable', sin_t), ('kCosTable', cos_t)):
        lines.append(f'constexpr int64_t {name}[512] = {{')
        for i in range(0, 512, 8):
            lines.append('  ' + ' '.join(f'{v},' for v in table[i:i + 8]))
        lines.append('};')
        lines.append('')
    lines.append('constexpr int64_t kDeltaTable[17] = {')
    lines.append('  ' + ' '.join(f'{v},' for v in delta))
    lines.append('};')
    lines.append('')
    lines.append('constexpr int64_t kHalfSquareTable[17] = {')
    lines.append('  ' + ' '.join(f'{v},' for v in half_square))
    lines.append('};')
    lines.append('')
    lines.append('}  // namespace svm::fs')
    with open(path, 'w') as f:
        f.write('\n'.join(lines) + '\n')


def write_rom(path, words, cycles):
    # A 4,608-word case ROM maps to 8,192 words of EBR, so the words past 4,096 go to a block of
    # their own, chosen by an address bit registered with the data.
    bits = (ROM_DEPTH - 1).bit_length()
    low_words = min(len(words), 4096)
    out = ['// Generated by scripts/gen_fs_program.py, do not edit', '',
           'module fs_program_rom (',
           '  input  logic        clk,',
           '  input  logic        en,',
           f'  input  logic [{bits - 1}:0] addr,',
           '  output logic [35:0] data,',
           '  output logic        last',
           ');', '',
           f'  // {len(words)} words, {cycles} issue slots', '',
           f"  assign last = addr == {bits}'d{len(words) - 1};", '',
           '  logic [35:0] low, high;',
           '  logic        upper;', '',
           '  always_ff @(posedge clk)',
           '    if (en)',
           f'      upper <= addr[{bits - 1}];', '',
           '  always_ff @(posedge clk)',
           '    if (en)',
           '      case (addr[11:0])']
    for i, w in enumerate(words[:low_words]):
        out.append(f"        12'd{i}: low <= 36'h{w:09x};")
    out += [f"        default: low <= 36'h{nop(1):09x};",
            '      endcase', '',
            '  always_ff @(posedge clk)',
            '    if (en)',
            f'      case (addr[{bits - 5}:0])']
    for i, w in enumerate(words[low_words:]):
        out.append(f"        {bits - 4}'d{i}: high <= 36'h{w:09x};")
    out += [f"        default: high <= 36'h{nop(1):09x};",
            '      endcase', '',
            '  assign data = upper ? high : low;', '', 'endmodule']
    with open(path, 'w') as f:
        f.write('\n'.join(out) + '\n')


def write_trig(path):
    # entry {swap, i} holds the base and the top 18 bits of the slope of a reduced angle, so the
    # datapath needs no select after the EBR
    sin_t, cos_t, delta, half_square = trig_tables()
    out = ['// Generated by scripts/gen_fs_program.py, do not edit', '',
           'module fs_trig_rom (',
           '  input  logic               clk,',
           '  input  logic        [9:0]  addr,',
           '  input  logic        [5:0]  step,',
           '  output logic        [30:0] base,',
           '  output logic        [17:0] slope,',
           '  output logic signed [17:0] delta,',
           '  output logic        [16:0] half_square',
           ');', '',
           '  always_ff @(posedge clk)',
           '    case (addr)']
    for swap in range(2):
        for i in range(512):
            b, s = (cos_t[i], sin_t[i]) if swap else (sin_t[i], cos_t[i])
            out.append(f"      10'd{swap * 512 + i}: {{base, slope}} <= {{31'd{b}, 18'd{s >> 13}}};")
    out += ["      default: {base, slope} <= '0;", '    endcase', '']
    # the cosine's slope is -S, so its step is negated
    out += ['  always_comb', '    case (step)']
    for swap in range(2):
        for j, v in enumerate(delta):
            v = -v if swap else v
            sign = '-' if v < 0 else ''
            out.append(f"      6'd{swap * 32 + j}: delta = {sign}18'sd{abs(v)};")
    out += ["      default: delta = 18'sd0;", '    endcase', '']
    out += ['  always_comb', '    case (step[4:0])']
    for j, v in enumerate(half_square):
        out.append(f"      5'd{j}: half_square = 17'd{v};")
    out += ["      default: half_square = 17'd0;", '    endcase', '', 'endmodule']
    with open(path, 'w') as f:
        f.write('\n'.join(out) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rom', required=True)
    parser.add_argument('--trig', required=True)
    parser.add_argument('--hpp', required=True)
    parser.add_argument('--live-limit', type=int, default=128)
    parser.add_argument('--slack', type=int, default=600)
    parser.add_argument('--rom-depth', type=int, default=ROM_DEPTH)
    args = parser.parse_args()

    # a lower limit on live values trades a few slots for registers
    for limit in range(args.live_limit, 32, -8):
        p = Program()
        build(p)
        order, _ = schedule(p, limit)
        order, cycles = schedule(p, limit, releases(order, args.slack))
        phys = allocate(order)
        if phys is not None:
            break
    else:
        raise SystemExit('no schedule fits the register file')
    check_update_order(p, order)
    words = assemble(order, phys)
    if len(words) > args.rom_depth:
        raise SystemExit(f'program of {len(words)} words does not fit the ROM of {args.rom_depth}')
    regs_used = len(set(phys.values()))
    write_hpp(args.hpp, words, cycles, regs_used)
    write_rom(args.rom, words, cycles)
    write_trig(args.trig)
    ndiv = sum(1 for op in order if op.name == 'DIVS')
    print(f'{len(order)} operations, {len(words)} words, {cycles} slots, '
          f'{ndiv} divisions, {regs_used} registers, live limit {limit}')
    loads = [op.slot for op in order if op.name == 'LDM']
    messages = [op.slot for op in p.match_messages]
    print(f'update: loads in slots {min(loads)} to {max(loads)}, table clear at {p.match_clear.slot}, '
          f'gain write at {p.match_gains.slot}, messages from {messages[0]} to {messages[-1]}')


if __name__ == '__main__':
    main()
