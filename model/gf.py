M = 14
ORDER = (1 << M) - 1
PRIMITIVE = 0x4443
T = 24

EXP = [0] * (2 * ORDER)
LOG = [0] * (ORDER + 1)

value = 1
for power in range(ORDER):
    EXP[power] = value
    EXP[power + ORDER] = value
    LOG[value] = power
    value <<= 1
    if value >> M:
        value ^= PRIMITIVE
if value != 1 or len(set(EXP[:ORDER])) != ORDER:
    raise ValueError("x^14 + x^10 + x^6 + x + 1 is not primitive")


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of 0 in GF(2^14)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def power(exponent):
    return EXP[exponent % ORDER]


def evaluate(poly, x):
    # poly is a GF(2) polynomial packed in an int, bit k the coefficient of x^k
    result = 0
    k = poly.bit_length() - 1
    while k >= 0:
        result = mul(result, x) ^ ((poly >> k) & 1)
        k -= 1
    return result


def poly_mul_gf2(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def poly_mod_gf2(a, b):
    degree = b.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= b << (a.bit_length() - 1 - degree)
    return a


def minimal_polynomial(j):
    # product of (x + alpha^(j 2^c)) over the conjugacy class of alpha^j
    exponents = []
    e = j % ORDER
    while e not in exponents:
        exponents.append(e)
        e = (2 * e) % ORDER
    coefficients = [1]
    for e in exponents:
        root = EXP[e]
        shifted = [0] + coefficients
        for k in range(len(coefficients)):
            shifted[k] ^= mul(coefficients[k], root)
        coefficients = shifted
    result = 0
    for k, c in enumerate(coefficients):
        if c not in (0, 1):
            raise ValueError(f"minimal polynomial of alpha^{j} is not binary")
        result |= c << k
    return result


ODD_ROOTS = list(range(1, 2 * T, 2))
MINIMAL = [minimal_polynomial(j) for j in ODD_ROOTS]

GENERATOR = 1
for m in MINIMAL:
    GENERATOR = poly_mul_gf2(GENERATOR, m)
