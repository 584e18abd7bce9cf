TABLE_SIZE = 2048
QUARTER = TABLE_SIZE // 4


def radices(log2n):
    if log2n % 2:
        return [2] + [4] * (log2n // 2)
    return [4] * (log2n // 2)


def place_values(log2n):
    places = [1]
    for radix in radices(log2n):
        places.append(places[-1] * radix)
    return places


def digits(position, log2n):
    places = place_values(log2n)
    return [(position // places[t]) % radix for t, radix in enumerate(radices(log2n))]


def digit_reverse(position, log2n):
    radix_list = radices(log2n)
    result = 0
    for t, digit in enumerate(digits(position, log2n)):
        weight = 1
        for radix in radix_list[t + 1:]:
            weight *= radix
        result += digit * weight
    return result


def reverse_table(log2n):
    return [digit_reverse(position, log2n) for position in range(1 << log2n)]


def inverse_reverse_table(log2n):
    table = reverse_table(log2n)
    inverse = [0] * len(table)
    for position, index in enumerate(table):
        inverse[index] = position
    return inverse


def bank_map(position, log2n):
    odd = log2n % 2
    low = 1 if odd else 0
    rest = (position & ((1 << low) - 1)) | ((position >> (low + 2)) << low)

    digit_sum = 0
    value = position
    if odd:
        digit_sum += value & 1
        value >>= 1
    while value:
        digit_sum += value & 3
        value >>= 2

    bank = ((rest >> 8) & 1) * 4 + (digit_sum & 3)
    return bank, rest & 0xFF


def stage_sequence(log2n, transposed):
    stages = list(range(len(radices(log2n))))
    return stages if transposed else stages[::-1]


def butterfly_bases(log2n, stage):
    # ascending bases, digit `stage` held at zero
    radix = radices(log2n)[stage]
    place = place_values(log2n)[stage]
    count = (1 << log2n) // radix
    return [(index % place) + (index // place) * place * radix for index in range(count)]


def twiddle_exponent(log2n, stage, base, input_index, transposed):
    radix_list = radices(log2n)
    places = place_values(log2n)
    if transposed:
        return input_index * (base % places[stage]) * (TABLE_SIZE // places[stage + 1])

    span = (1 << log2n) // places[stage]
    base_digits = digits(base, log2n)
    k1 = 0
    for u in range(stage + 1, len(radix_list)):
        weight = 1
        for radix in radix_list[u + 1:]:
            weight *= radix
        k1 += base_digits[u] * weight
    return input_index * k1 * (TABLE_SIZE // span)


def twiddle_index(exponent):
    exponent %= TABLE_SIZE
    return exponent // QUARTER, exponent % QUARTER


def twiddle_bank(exponent):
    return twiddle_index(exponent)[1] & 1
