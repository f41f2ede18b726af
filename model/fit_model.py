# rbd ground conversion and clothoid fit model

import random
import sys

WORD_MIN = -(1 << 31)
WORD_MAX = (1 << 31) - 1

# fraction bits
FRACTION_P = 20
FRACTION_THETA = 24
FRACTION_RECIPROCAL = 30

# one third in Q30
THIRD = 357913941

# initial s before the sum, 1.0 in Q20
S_ONE = 1 << FRACTION_P


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value):
    return max(WORD_MIN, min(WORD_MAX, value))


# product rounded half up, shifted by n and saturated
def multiply(a, b, n):
    return saturate((a * b + (1 << (n - 1))) >> n)


# seed table, 64 entries of 12 bits
def seed_entry(index):
    divisor = 129 + 2 * index
    return ((1 << 20) + divisor) // (2 * divisor)


SEED = [seed_entry(index) for index in range(64)]


# reciprocal of a positive integer: Q30 mantissa and exponent
def reciprocal(value):
    if value <= 0:
        raise ValueError("reciprocal of a value that is not positive")
    exponent = value.bit_length() - 1
    if exponent <= 30:
        mantissa = value << (30 - exponent)
    else:
        mantissa = value >> (exponent - 30)
    seed = SEED[(mantissa >> 24) & 63] << 18
    estimate = seed
    for _ in range(2):
        error = multiply(mantissa, estimate, 30)
        estimate = multiply(estimate, WORD_MAX - error, 30)
    return estimate, exponent


def is_horizon(d_road, fit_dmin):
    return d_road <= 0 or d_road < (fit_dmin & 0xFFFF)


# ground conversion and regressor of one row
def ground_item(d_road, column, fit_k1, fit_k2, fit_cx):
    k1 = to_signed(fit_k1, 32)
    k2 = to_signed(fit_k2, 32)
    estimate, exponent = reciprocal(d_road)
    road_inverse = estimate >> exponent
    column_offset = (column << 4) - (fit_cx & 0xFFFF)
    x = multiply(k1, road_inverse, 22)
    k1_third = multiply(k1, THIRD, 30)
    x_third = multiply(k1_third, road_inverse, 22)
    lateral = multiply(column_offset, road_inverse, 14)
    y = multiply(k2, lateral, 22)
    phi2 = multiply(x, x, 25)
    phi3 = multiply(phi2, x_third, 24)
    return {
        "phi": (x, phi2, phi3),
        "w11": saturate(2 * phi2),
        "w12": saturate(3 * phi3),
        "w13": multiply(x, phi3, 24),
        "w22": multiply(phi2, phi2, 24),
        "w23": multiply(phi2, phi3, 24),
        "w33": multiply(phi3, phi3, 24),
        "y": y,
    }


class FitState:
    def __init__(self, fit_lambda, fit_p0):
        self.mu = to_signed(fit_lambda, 32)
        p0 = to_signed(fit_p0, 32)
        self.p = [[p0 if i == j else 0 for j in range(4)] for i in range(4)]
        self.theta = [0, 0, 0, 0]
        self.rows_fitted = 0
        self.last = {}

    def covariance(self, i, j):
        return self.p[min(i, j)][max(i, j)]

    # one update, in the order of the cycle schedule
    def update(self, item):
        p = self.covariance
        phi1, phi2, phi3 = item["phi"]
        phi = (None, phi1, phi2, phi3)
        w = {(1, 1): item["w11"], (1, 2): item["w12"], (1, 3): item["w13"],
             (2, 2): item["w22"], (2, 3): item["w23"], (3, 3): item["w33"]}

        # quadratic form and first gain term
        head = [multiply(p(0, j), phi[j], 24) for j in (1, 2, 3)]
        cross = [multiply(p(i, j), w[(i, j)], 24) for (i, j) in ((1, 2), (1, 3), (2, 3))]
        square = [multiply(p(i, i), w[(i, i)], 24) for i in (1, 2, 3)]
        s = S_ONE + p(0, 0) + 2 * (sum(head) + sum(cross)) + sum(square)
        g = [saturate(p(0, 0) + sum(head))]

        # prediction error
        predicted = [multiply(self.theta[j], phi[j], 24) for j in (1, 2, 3)]
        e = saturate(item["y"] - self.theta[0] - sum(predicted))

        # remaining gain terms
        for i in (1, 2, 3):
            g.append(saturate(p(i, 0) + sum(multiply(p(i, j), phi[j], 24) for j in (1, 2, 3))))

        # reciprocal of s
        s = max(s, S_ONE)
        estimate, exponent = reciprocal(s)
        r = estimate >> (exponent - FRACTION_P)

        # scaled covariance and outer product
        q = [[multiply(self.mu, self.p[i][j], 30) if i <= j else 0 for j in range(4)] for i in range(4)]
        b = [multiply(self.mu, g[i], 30) for i in range(4)]
        outer = [[multiply(b[i], g[j], 20) if i <= j else 0 for j in range(4)] for i in range(4)]

        # covariance and parameters
        v = multiply(e, r, 30)
        for i in range(4):
            for j in range(i, 4):
                self.p[i][j] = saturate(q[i][j] - multiply(outer[i][j], r, 30))
        for i in range(4):
            self.theta[i] = saturate(self.theta[i] + multiply(g[i], v, 20))
        self.rows_fitted += 1
        self.last = {"s": s, "r": r, "e": e, "g": g, "v": v}


# one map: context dict and the emitted rows in order
def fit_map(context, items):
    state = FitState(context["fit_lambda"], context["fit_p0"])
    for item in items:
        if item["horizon"]:
            continue
        converted = ground_item(item["d_road"], item["column"], context["fit_k1"],
                                context["fit_k2"], context["fit_cx"])
        state.update(converted)
    y0, psi, k0, k1 = state.theta
    return {"y0": y0, "psi": psi, "k0": k0, "k1": k1, "rows_fitted": state.rows_fitted}


# synthetic road: rows, d_road and columns from a known clothoid
def synthetic_map(truth, rows=768, horizon_row=300, fit_k1=4 << 20, fit_k2=1 << 28,
                  fit_cx=512 << 4, noise=0.0, seed=1):
    generator = random.Random(seed)
    items = []
    for row in range(rows):
        d_road = (row - horizon_row) * 4
        if d_road <= 0:
            items.append({"row": row, "column": 0, "d_road": d_road, "horizon": True})
            continue
        d_pixels = d_road / 16.0
        x = (fit_k1 / 2 ** 20) / d_pixels
        y = truth[0] + truth[1] * x + truth[2] * x * x / 2 + truth[3] * x ** 3 / 6
        y += generator.gauss(0.0, noise)
        column = round(fit_cx / 16 + y * d_pixels / (fit_k2 / 2 ** 30))
        column = max(0, min(1023, column))
        items.append({"row": row, "column": column, "d_road": d_road, "horizon": d_road < 16})
    return items


def self_test():
    print("fit_model: reciprocal", flush=True)
    worst = 0.0
    for value in list(range(1, 5000)) + [random.Random(2).randrange(1, 1 << 35) for _ in range(5000)]:
        estimate, exponent = reciprocal(value)
        exact = (1 << 30) * (1 << exponent) / value
        worst = max(worst, abs(estimate - exact) / exact)
    print(f"  worst relative error {worst:.3g}", flush=True)
    assert worst < 2e-8

    print("fit_model: clean clothoid", flush=True)
    truth = (0.5, 0.1, 0.05, 0.01)
    context = {"fit_k1": 4 << 20, "fit_k2": 1 << 28, "fit_cx": 512 << 4,
               "fit_lambda": 1 << 30, "fit_p0": 64 << 20, "fit_dmin": 16}
    result = fit_map(context, synthetic_map(truth))
    fitted = [result[name] / 2 ** 24 for name in ("y0", "psi", "k0", "k1")]
    print(f"  rows {result['rows_fitted']}, fitted {['%.4f' % v for v in fitted]}", flush=True)
    assert result["rows_fitted"] > 400
    assert abs(fitted[0] - truth[0]) < 0.01 and abs(fitted[1] - truth[1]) < 0.01

    print("fit_model: forgetting factor 0.99 with noise", flush=True)
    context["fit_lambda"] = round((1 << 30) / 0.99)
    result = fit_map(context, synthetic_map(truth, noise=0.01))
    fitted = [result[name] / 2 ** 24 for name in ("y0", "psi", "k0", "k1")]
    print(f"  rows {result['rows_fitted']}, fitted {['%.4f' % v for v in fitted]}", flush=True)
    assert abs(fitted[0] - truth[0]) < 0.01 and abs(fitted[1] - truth[1]) < 0.01

    print("fit_model: self-test passed", flush=True)


if __name__ == "__main__":
    self_test()
    sys.exit(0)
