from .corrector import cube, square
from .mixer import mix
from .sincos import sine_cosine


def basis_terms(reference, n, taps):
    return ([square(reference[n - m]) for m in range(taps)]
            + [cube(reference[n - m]) for m in range(taps)])


def filtered(reference, n, setting):
    return (setting.h_minus * reference[n - 1] + setting.h_zero * reference[n]
            + setting.h_plus * reference[n + 1] + (1 << 9)) >> 10


def update_shift(setting, index, taps):
    return 19 + (setting.second_step if index < taps else setting.third_step)


def edge_sum(quotient, shift, above):
    # above: the sum rounds up to quotient + 1, and one less rounds down to quotient
    return (quotient << shift) + (1 << (shift - 1)) - (0 if above else 1)


def block_sums(reference, feedback, offset, setting, taps):
    # reference[n] pairs with feedback[n + offset]; the block is n = 4 .. len(reference) - 5
    sums = [0] * (2 * taps)
    for n in range(4, len(reference) - 4):
        error = feedback[n + offset] - filtered(reference, n, setting)
        for index, term in enumerate(basis_terms(reference, n, taps)):
            sums[index] += error * term
    return sums


def least_norm(rows, residuals):
    # smallest real change of the variables that moves every row sum by its residual;
    # rows are {variable: coefficient}
    size = len(rows)
    gram = [[float(sum(coefficient * other.get(variable, 0) for variable, coefficient in row.items()))
             for other in rows] for row in rows]
    vector = [float(value) for value in residuals]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(gram[r][column]))
        if not gram[pivot][column]:
            raise ValueError("the free feedback samples cannot move every block sum")
        gram[column], gram[pivot] = gram[pivot], gram[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for r in range(size):
            if r != column and gram[r][column]:
                factor = gram[r][column] / gram[column][column]
                gram[r] = [a - factor * b for a, b in zip(gram[r], gram[column])]
                vector[r] -= factor * vector[column]
    weights = [vector[r] / gram[r][r] for r in range(size)]
    change = {}
    for weight, row in zip(weights, rows):
        for variable, coefficient in row.items():
            change[variable] = change.get(variable, 0.0) + weight * coefficient
    return change


def phase_zero_inputs():
    # the in-phase input that gives each mixer output at phase 0
    sine, cosine = sine_cosine(0)
    inputs = {}
    for i in range(-32768, 32768):
        inputs.setdefault(mix(i, 0, sine, cosine), i)
    return inputs
