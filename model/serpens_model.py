"""Bit-exact reference model of Serpens-CSI, in plain Python integers."""

from dataclasses import dataclass

LEGAL_PORTS = (8, 12, 16, 24, 32)
ROWS = 8
POINTS = 4
ANTENNAS = 4
COMPONENT_MIN = -32768
COMPONENT_MAX = 32767


class BoundError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise BoundError(message)


# Configuration

@dataclass(frozen=True)
class Config:
    ports: int = 32
    step: int = 1
    subbands: int = 19
    rank: int = 2
    iterations: int = 8

    def encode(self):
        return (self.ports & 0x3F) \
            | (self.step & 0x7) << 8 \
            | (self.subbands & 0x1F) << 16 \
            | (self.rank & 0x3) << 24 \
            | (self.iterations & 0x1F) << 26

    @classmethod
    def decode(cls, value):
        return cls(ports=value & 0x3F,
                   step=(value >> 8) & 0x7,
                   subbands=(value >> 16) & 0x1F,
                   rank=(value >> 24) & 0x3,
                   iterations=(value >> 26) & 0x1F)

    def legal(self):
        return (self.ports in LEGAL_PORTS
                and 1 <= self.step <= 4
                and 1 <= self.subbands <= 19
                and self.rank in (1, 2)
                and 4 <= self.iterations <= 16)

    @property
    def groups(self):
        return -(-self.ports // (2 * self.step))

    @property
    def words_in(self):
        return self.subbands * POINTS * self.ports

    @property
    def words_out(self):
        return self.subbands + 1


RESET_CFG = 0x22130120


def cfg_legal(value):
    """True when every field of a CFG register value is legal."""
    return Config.decode(value).legal()


# Integer helpers

def rhaz(n, e):
    """n / 2^e rounded half away from zero."""
    if e < 0:
        raise ValueError("rhaz exponent must be >= 0")
    if e == 0:
        return n
    half = 1 << (e - 1)
    if n >= 0:
        return (n + half) >> e
    return -((-n + half) >> e)


def rhaz_c(z, e):
    return (rhaz(z[0], e), rhaz(z[1], e))


def lead(m):
    check(m > 0, "lead of a non-positive value")
    return m.bit_length() - 1


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a * conj(b)"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def conj(z):
    return (z[0], -z[1])


def mag2(z):
    return z[0] * z[0] + z[1] * z[1]


def sat16(n):
    return max(COMPONENT_MIN, min(COMPONENT_MAX, n))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(n, bits):
    return -(1 << (bits - 1)) <= n < (1 << (bits - 1))


# Estimate words

def unpack_word(word):
    """128-bit estimate word to four (re, im) antenna values."""
    return [(signed(word >> (32 * a), 16), signed(word >> (32 * a + 16), 16))
            for a in range(ANTENNAS)]


def pack_word(antennas):
    word = 0
    for a, (re, im) in enumerate(antennas):
        check(fits_signed(re, 16) and fits_signed(im, 16), "estimate outside 16 bits")
        word |= (re & 0xFFFF) << (32 * a) | (im & 0xFFFF) << (32 * a + 16)
    return word


def pack_rows(vector):
    """Eight (re, im) values to a covariance or coefficient word."""
    word = 0
    for r, (re, im) in enumerate(vector):
        check(fits_signed(re, 16) and fits_signed(im, 16), "row value outside 16 bits")
        word |= (re & 0xFFFF) << (32 * r) | (im & 0xFFFF) << (32 * r + 16)
    return word


def unpack_rows(word):
    return [(signed(word >> (32 * r), 16), signed(word >> (32 * r + 16), 16)) for r in range(ROWS)]


def word_index(cfg, s, k, p):
    return (s * POINTS + k) * cfg.ports + p


def estimates(words, cfg):
    """h[s][k][p][a] as (re, im) from the words in arrival order."""
    check(len(words) == cfg.words_in, "wrong number of estimate words")
    h = []
    for s in range(cfg.subbands):
        points = []
        for k in range(POINTS):
            points.append([unpack_word(words[word_index(cfg, s, k, p)])
                           for p in range(cfg.ports)])
        h.append(points)
    return h


# Energy and selection

def port_energies(words, cfg):
    energies = [0] * cfg.ports
    for index, word in enumerate(words):
        p = index % cfg.ports
        energies[p] += sum(mag2(z) for z in unpack_word(word))
    for energy in energies:
        check(energy < 1 << 40, "port energy beyond 40 bits")
    return energies


def group_ports(m, ports, step):
    half = ports // 2
    return [(m * step + (r % 4)) % half + (r // 4) * half for r in range(ROWS)]


def group_energies(energies, ports, step):
    count = -(-ports // (2 * step))
    totals = [sum(energies[p] for p in group_ports(m, ports, step)) for m in range(count)]
    for total in totals:
        check(total < 1 << 43, "group energy beyond 43 bits")
    return totals


def argmax(values):
    best = 0
    for index, value in enumerate(values):
        if value > values[best]:
            best = index
    return best


def select_group(energies, ports, step):
    """(m*, sel) with sel the eight ports of the selected group by row."""
    m = argmax(group_energies(energies, ports, step))
    return m, group_ports(m, ports, step)


# Covariance and block exponent

def covariance(words, cfg, sel, s):
    rows = []
    for r in range(ROWS):
        rows.append([unpack_word(words[word_index(cfg, s, k, sel[r])]) for k in range(POINTS)])
    A = [[(0, 0)] * ROWS for _ in range(ROWS)]
    for r in range(ROWS):
        for c in range(ROWS):
            re = im = 0
            for k in range(POINTS):
                for a in range(ANTENNAS):
                    pr, pi = cmul_conj(rows[r][k][a], rows[c][k][a])
                    re += pr
                    im += pi
            check(abs(re) < 1 << 36 and abs(im) < 1 << 36, "covariance beyond 36 bits")
            A[r][c] = (re, im)
    return A


def block_exponent(A):
    peak = max(A[r][r][0] for r in range(ROWS))
    e = 0
    while rhaz(peak, e) > COMPONENT_MAX:
        e += 1
    check(0 <= e <= 21, "block exponent outside 0 to 21")
    return e


def round_matrix(A, e):
    R = [[rhaz_c(A[r][c], e) for c in range(ROWS)] for r in range(ROWS)]
    for row in R:
        for re, im in row:
            check(fits_signed(re, 16) and fits_signed(im, 16), "rounded covariance beyond 16 bits")
    return R


def start_row(Q):
    return argmax([Q[r][r][0] for r in range(ROWS)])


# Power iteration

def components(vector):
    """Eight (re, im) values to 16 components, I of row r at 2r and Q at 2r + 1."""
    return [part for z in vector for part in z]


def complex_rows(flat):
    return [(flat[2 * r], flat[2 * r + 1]) for r in range(len(flat) // 2)]


def normalize(w):
    """(v, sh, zero) for a vector of eight complex values."""
    flat = components(w)
    mask = 0
    for x in flat:
        mask |= abs(x)
    if mask == 0:
        return [(0, 0)] * len(w), 0, True
    sh = lead(mask) - 13
    if sh > 0:
        out = [rhaz(x, sh) for x in flat]
    else:
        out = [x << -sh for x in flat]
    peak = max(abs(x) for x in out)
    check((1 << 13) <= peak <= (1 << 14), "normalized peak outside 2^13 to 2^14")
    return complex_rows(out), sh, False


def matrix_vector(Q, v):
    w = []
    for r in range(ROWS):
        re = im = 0
        for c in range(ROWS):
            pr, pi = cmul(Q[r][c], v[c])
            re += pr
            im += pi
        check(abs(re) < 1 << 34 and abs(im) < 1 << 34, "matrix-vector product beyond 34 bits")
        w.append((re, im))
    return w


def power_iteration(Q, iterations):
    """Runs one layer. Lists w and shifts are indexed n - 1, v from v_0."""
    k0 = start_row(Q)
    v = [(0, 0)] * ROWS
    v[k0] = (1 << 13, 0)
    vectors = [v]
    products = []
    shifts = []
    zeros = []
    for _ in range(iterations):
        w = matrix_vector(Q, vectors[-1])
        v, sh, zero = normalize(w)
        products.append(w)
        vectors.append(v)
        shifts.append(sh)
        zeros.append(zero)
    return {
        "k0": k0,
        "x": vectors[-1],
        "v_prev": vectors[-2],
        "sh": shifts[-1],
        "zero": zeros[-1],
        "v": vectors,
        "w": products,
        "shifts": shifts,
        "zeros": zeros,
        "skipped": False,
    }


def zero_layer():
    return {"k0": 0, "x": [(0, 0)] * ROWS, "v_prev": [(0, 0)] * ROWS, "sh": 0, "zero": True,
            "v": [], "w": [], "shifts": [], "zeros": [], "skipped": True}


# Deflation

def deflate_detail(R, v_prev, x, sh):
    """Every intermediate of the deflation. Q2 is None when it is skipped."""
    Dr = sum(v_prev[r][0] * x[r][0] + v_prev[r][1] * x[r][1] for r in range(ROWS))
    check(abs(Dr) < 1 << 33, "Dr beyond 33 bits")
    detail = {"Dr": Dr, "q": None, "Dm": None, "Y": None, "u": None, "n": None,
              "T": None, "Q2": None}
    if Dr <= 0:
        return detail

    q = lead(Dr) - 15
    Dm = rhaz(Dr, q) if q > 0 else Dr << -q
    check((1 << 15) <= Dm <= (1 << 16), "Dm outside 2^15 to 2^16")
    Y = ((1 << 30) // Dm + 1) // 2
    check(8192 <= Y <= 16384, "Y outside 8192 to 16384")
    u = [(rhaz(x[c][0] * Y, 14), rhaz(-x[c][1] * Y, 14)) for c in range(ROWS)]
    for re, im in u:
        check(fits_signed(re, 16) and fits_signed(im, 16), "u beyond 16 bits")
    n = min(max(q + 15 - sh, 0), 63)
    T = [[rhaz_c(cmul(x[r], u[c]), n) for c in range(ROWS)] for r in range(ROWS)]
    Q2 = [[(sat16(R[r][c][0] - T[r][c][0]), sat16(R[r][c][1] - T[r][c][1]))
           for c in range(ROWS)] for r in range(ROWS)]
    detail.update(q=q, Dm=Dm, Y=Y, u=u, n=n, T=T, Q2=Q2)
    return detail


def deflate(R, v_prev, x, sh):
    return deflate_detail(R, v_prev, x, sh)["Q2"]


# Wideband power

def wideband_power(vectors, exponents, e_min=None):
    """Pw[i] of one layer from its vector x[s] and the block exponents e[s]."""
    if e_min is None:
        e_min = min(exponents)
    power = [0] * ROWS
    for x, e in zip(vectors, exponents):
        for i in range(ROWS):
            power[i] += mag2(x[i]) << (e - e_min)
    for value in power:
        check(value < 1 << 56, "wideband power beyond 56 bits")
    return power


# Quantizer

def wideband_amplitude(power, strongest):
    """k1 of a coefficient with power P against P* of the strongest one."""
    for k1, scale, ratio in ((7, 4, 3), (6, 8, 3), (5, 16, 3), (4, 32, 3),
                             (3, 64, 3), (2, 128, 3), (1, 128, 1)):
        if scale * power >= ratio * strongest:
            return k1
    return 0


def subband_amplitude(xi, xstar, k1):
    return 1 if 4 * mag2(xi) << (7 - k1) >= 3 * mag2(xstar) else 0


def phase8(z):
    re, im = z
    if re == 0 and im == 0:
        return 0
    if re > 0 and im >= 0:
        x, y, base = re, im, 0
    elif re <= 0 and im > 0:
        x, y, base = im, -re, 2
    elif re < 0 and im <= 0:
        x, y, base = -re, -im, 4
    else:
        x, y, base = -im, re, 6
    total = (x + y) * (x + y)
    if total < 2 * x * x:
        offset = 0
    elif total < 2 * y * y:
        offset = 2
    else:
        offset = 1
    return (base + offset) % 8


def is_zero(vector):
    return all(re == 0 and im == 0 for re, im in vector)


def quantize_layer(power, vectors):
    """Fields of one layer: i*, k1[i], and k2[s][i], phase[s][i] per subband."""
    subbands = len(vectors)
    result = {"zero_layer": True, "istar": 0, "k1": [0] * ROWS,
              "k2": [[0] * ROWS for _ in range(subbands)],
              "phase": [[0] * ROWS for _ in range(subbands)]}
    if all(p == 0 for p in power):
        return result

    istar = argmax(power)
    k1 = [7 if i == istar else wideband_amplitude(power[i], power[istar]) for i in range(ROWS)]
    result.update(zero_layer=False, istar=istar, k1=k1)
    for s, x in enumerate(vectors):
        if is_zero(x):
            continue
        for i in range(ROWS):
            if i == istar:
                result["k2"][s][i] = 1
                continue
            if k1[i] == 0:
                continue
            z = cmul_conj(x[i], x[istar])
            check(abs(z[0]) < 1 << 30 and abs(z[1]) < 1 << 30, "phase operand beyond 30 bits")
            result["k2"][s][i] = subband_amplitude(x[i], x[istar], k1[i])
            result["phase"][s][i] = phase8(z)
    return result


# Report packing

def pack_report(m, rank, subbands, layers):
    """Header and subband words from the group, rank and two quantized layers."""
    header = (m & 0xF) | (rank - 1) << 4 | (subbands & 0x1F) << 5
    header |= layers[0]["istar"] << 10 | layers[1]["istar"] << 13
    for l, base in ((0, 16), (1, 40)):
        for i in range(ROWS):
            header |= layers[l]["k1"][i] << (base + 3 * i)
    words = [header]
    for s in range(subbands):
        word = 0
        for l, base in ((0, 0), (1, 32)):
            for i in range(ROWS):
                word |= (layers[l]["phase"][s][i] | layers[l]["k2"][s][i] << 3) << (base + 4 * i)
        words.append(word)
    return words


def unpack_report(words):
    header = words[0]
    fields = {"m": header & 0xF, "rank": ((header >> 4) & 1) + 1, "subbands": (header >> 5) & 0x1F,
              "istar": [(header >> 10) & 7, (header >> 13) & 7],
              "k1": [[(header >> (16 + 3 * i)) & 7 for i in range(ROWS)],
                     [(header >> (40 + 3 * i)) & 7 for i in range(ROWS)]],
              "phase": [[], []], "k2": [[], []]}
    for word in words[1:]:
        for l, base in ((0, 0), (1, 32)):
            fields["phase"][l].append([(word >> (base + 4 * i)) & 7 for i in range(ROWS)])
            fields["k2"][l].append([(word >> (base + 4 * i + 3)) & 1 for i in range(ROWS)])
    return fields


# Whole report

INT_DONE = 1 << 0
INT_CORE_RESET = 1 << 1
INT_DEGENERATE = 1 << 2


def run_report(words, cfg):
    """Every intermediate of one report, ending with its report words."""
    check(cfg.legal(), "illegal configuration")
    E = port_energies(words, cfg)
    G = group_energies(E, cfg.ports, cfg.step)
    m, sel = select_group(E, cfg.ports, cfg.step)

    A, e, R, layers, deflations, Q2 = [], [], [], [], [], []
    degenerate = False
    for s in range(cfg.subbands):
        A.append(covariance(words, cfg, sel, s))
        e.append(block_exponent(A[s]))
        R.append(round_matrix(A[s], e[s]))

        first = power_iteration(R[s], cfg.iterations)
        subband_layers = [first]
        degenerate |= first["zero"]
        if cfg.rank == 2:
            detail = deflate_detail(R[s], first["v_prev"], first["x"], first["sh"])
            deflations.append(detail)
            Q2.append(detail["Q2"])
            if detail["Q2"] is None:
                second = zero_layer()
                degenerate = True
            else:
                second = power_iteration(detail["Q2"], cfg.iterations)
                degenerate |= second["zero"]
            subband_layers.append(second)
        layers.append(subband_layers)

    e_min = min(e)
    Pw, quant = [], []
    for l in range(2):
        if l < cfg.rank:
            vectors = [layers[s][l]["x"] for s in range(cfg.subbands)]
            Pw.append(wideband_power(vectors, e, e_min))
            quant.append(quantize_layer(Pw[l], vectors))
        else:
            Pw.append([0] * ROWS)
            quant.append(quantize_layer(Pw[l], [[(0, 0)] * ROWS] * cfg.subbands))

    report = pack_report(m, cfg.rank, cfg.subbands, quant)
    return {
        "cfg": cfg,
        "E": E,
        "G": G,
        "m": m,
        "sel": sel,
        "A": A,
        "e": e,
        "e_min": e_min,
        "R": R,
        "start_rows": [[layers[s][l]["k0"] for l in range(cfg.rank)] for s in range(cfg.subbands)],
        "layers": layers,
        "deflation": deflations,
        "Q2": Q2,
        "Pw": Pw,
        "istar": [quant[l]["istar"] for l in range(2)],
        "k1": [quant[l]["k1"] for l in range(2)],
        "k2": [quant[l]["k2"] for l in range(2)],
        "phases": [quant[l]["phase"] for l in range(2)],
        "quant": quant,
        "degenerate": degenerate,
        "int_status": INT_DONE | (INT_DEGENERATE if degenerate else 0),
        "words": report,
    }
